Outline for 56%
===============

The base revision passed sign-off at 54.7% on a 126.8 x 204.1 um die (25,881 um2). The specification asks
for 56%, and the locked limits now hold the die to 25,300 um2. The RTL stays frozen, so only the outline and
the closure changed.

Cause and fix
-------------

The outline came from the scan cell area grown by 12%, the plan's allowance for repair, hold buffers and the
clock tree, and from 220 um2 of taps. The sign-off layout measured 8,742.6 um2 of cells on 7,931 um2 of scan
cells (10.2%) and 160.9 um2 of taps, so the core was sized for 1.7 points more cell area than layout added.
Both sides were also rounded up to their grids, which added half a point of core.

The flow now takes 10.2% and 161 um2, rounds the height up to the row grid and the width down to the site
grid. The core is 123.98 x 200.88 um and the die 125.06 x 201.96 um (25,258 um2, 1.615:1). The regions keep
their widths: the stripes lose 0.5 um of height each and the two logic channels 0.9 um of width each.

We judged the new outline at placement and global route before routing it:

- placed timing at SS with ideal clocks: +46.3 ps, worst to a scan output, then +64.2 ps on the threshold
  path into bank 0's update unit;
- region fill at placement (``scripts/region_density.tcl``): control band 47.0%, port column 44.8%,
  notification column 39.9%, stripes 42.0, 42.0, 42.4 and 38.2%;
- global route: setup +24.0 ps, no overflow and no congestion report written.

The first routed layout on it (run A in the table below) met setup with +29.3 ps and came out at 56.0%, but
extraction took 3 ps of hold at FF from the global route's estimate, and hold at FF was +3.3 ps against
+3.6 ps at the last sign-off. Revision B re-times the moved ports from this database, so hold repair now aims
at 6 ps after global route, and the ECO stage repairs the extracted routes wherever hold is below 5 ps. In
run C that stage ran for the first time: it found 11 endpoints under 6 ps (the worst ``axil_wdata[4]`` into
the threshold register at FF), inserted 1,103 hold buffers and resized 136 cells, and the router ended with
0 violations. Utilization rose to 56.4%.

Figures
-------

Flow figures are from the stage reports of the layout flow. Sign-off figures are from ``make signoff`` on
the layout of run C (commit 19cf122), whose only failing check was the record of the old outline's core
and die areas, before ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - last sign-off (49eb7f9)
     - run A (flow)
     - run C (flow)
     - run C (sign-off)
   * - die (um), area (um2)
     - 126.8 x 204.1, 25,881
     - 125.1 x 202.0, 25,258
     - 125.1 x 202.0, 25,258
     - 25,258 (goal at most 25,300)
   * - utilization (own check)
     - 54.7%
     - 56.0%
     - 56.4%
     - 56.4%
   * - setup WNS at SS, TNS (ps)
     - +37.5, 0
     - +29.3, 0
     - +30.6, 0
     - +34.3, 0
   * - hold at SS and FF (ps)
     - +5.2, +3.6
     - +10.3, +3.3
     - +17.8, +8.4
     - +17.2, +8.7
   * - IR drop VDD, VSS
     - 1.69%, 1.75%
     - not run
     - not run
     - 1.65%, 1.95%
   * - skew at SS and FF (own check, ps)
     - 66.6, 41.0
     - 70.8, 44.4 (flow)
     - 70.3, 44.6 (flow)
     - 68.4, 44.6
   * - macros ahead of the register mean, SS and FF (ps)
     - 37 to 48, 20 to 32
     - 38 to 53, 20 to 35
     - 38 to 53, 20 to 35
     - 37.8 to 52.9, 19.8 to 34.8
   * - global route overflow
     - 0
     - 0
     - 0
     - not applicable
   * - router violations
     - 0
     - 0
     - 0
     - 0 (routing rules)

The sign-off lines of run C:

.. code-block:: text

   PASS  goals        4 of 4 items passed
   goals die_area_um2 | 25258 (at most 25300)
   slack setup/func/SS | 0.034324 ns, u_csr.threshold_q[3]$_DFFE_PP_/QN to u_bank_3.u_update.d_need[11]$_DFF_P_/D
   slack hold/func/FF | 0.008677 ns, u_bank_3.u_record_fifo.g_slot[7].record[63]$_DFF_P_/QN to ...g_slot[5].record[63]$_DFF_P_/SI
   ir drop/VDD | 1.6526 % (at most 3), 11.6 mV at u_bank_3.u_tag0.u_macro_clock_buffer (50.598, 194.13)
   ir drop/VSS | 1.9507 % (at most 3), 13.7 mV at u_ntf_queue.u_queue1.u_macro_clock_buffer (112.698, 133.92)
   FAIL  record       15 of 17 items passed
           fail core_area_um2: 24906, recorded as 25525 (within 510)
           fail die_area_um2: 25258, recorded as 25881 (within 518)

The utilization check now holds the routed design to at least 55.5%. On the 54.7% layout of the last
sign-off it printed ``FAIL  utilization: 54.7% (target 56%, at least 55.5%, at most 58%)``.

Open
----

- The VSS drop rose from 1.75% to 1.95%, close to the 2% that the grid is designed for, at the clock buffer of
  the upper queue macro. It is within the 3% limit, and the grid was not changed.
- The macros lead the register mean by up to 53 ps at SS, against the plan's 45 ps. Setup and hold both pass
  with it, and the tree was not changed.
