Speed grade at 1.1 GHz
======================

The grade runs the frozen RTL with core_clk at 909 ps and cfg_clk at 1,818 ps, in release 1.0's outline,
pins and macro places. Its functional constraints are ``constraints/func_1100.sdc`` (base pins) and
``constraints/func_1100_revb.sdc`` (revision B pins), and ``make GRADE=1100`` builds it in
``build/acn_1100`` and ``build/acn_1100_revb``.

Release 1.0 at 909 ps
---------------------

Before the first run we timed release 1.0's final database (commit 8f5291a, its extracted SPEF) with the
grade's constraints at SS. Setup came out at -60.4 ps, with a TNS of -9.46 ns over 646 endpoints. The
worst 100 endpoints by start and end register group:

.. list-table::
   :header-rows: 1

   * - path
     - endpoints in the worst 100
     - worst (ps)
     - endpoints below 0
   * - E stage: forward select (``d_select_count``) to the E result (``w_ways``)
     - 42
     - -53.2
     - 155
   * - E stage: forward select to the record (``push_data``)
     - 11
     - -43.3
     - 20
   * - E result to the record (``w_ways`` to ``push_data``)
     - 8
     - -57.2
     - 27
   * - same-set loop (``w_ways`` to ``w_ways``)
     - 1
     - -36.5
     - 1
   * - D read data to E (``d_read``, ``d_select``)
     - 2
     - -29.3
     - 28
   * - coalescing buffer: lane and entry keys to the entries, tail and credits
     - 28
     - -50.3
     - 377
   * - threshold compare from ``u_csr.threshold_q`` (cfg_clk) to ``d_need`` (core_clk)
     - 4
     - -60.4
     - 5
   * - flush drop (``u_ctrl.drop_q``) to the coalescing credits
     - 3
     - -43.3
     - 6
   * - record FIFOs to the queue and its macros
     - 0
     - -23.2
     - 8
   * - ports (``ntf_ready`` into the queue count)
     - 0
     - -10.3
     - 3

The SRAM read to D is not among them: its worst path keeps 382 ps, because the D registers sit at the
macro pins. The worst path into a bank macro's inputs is -23.2 ps, from a record FIFO into a queue macro.
The request, notification and AXI ports keep 249 ps and more.

Plan
----

- Synthesis and every repair aim at 909 ps. Release 1.0 used 6.8% SLVT because 1.0 GHz asked for no more,
  and 28% is allowed. The E stage and the coalescing compare are short logic between registers, where a
  faster threshold voltage and sizing pay directly. We expect most of the 646 endpoints to close this way.
- The threshold path crosses from the south control band to bank 3 (about 150 um) and is a wire, which
  repair buffers once it is asked to. Its launch register is on cfg_clk, whose tree is balanced to the
  core_clk registers that it exchanges data with. Moving the cfg_clk alignment earlier would help this path
  and hurt the statistics reads into cfg_clk, so it stays unless the path is still short after repair.
- The macro clock lead (45 ps at SS) stays: the read paths have hundreds of ps to spare, and the lead covers
  the macros' 50 ps input hold. A later macro clock would only move hold buffers to the macro inputs.
- The E registers stand between their D registers and the macros already. They move only if the E loop is
  still short after the first run.
- The grade's own checks are the base's: utilization 55.5 to 58%, SLVT at most 28%, skew 80 ps.

Each idea is judged at placement and global route, and detailed routing starts only with no overflow and
setup nearly met.

Runs
----

Run G1 took release 1.0's flow as it was, with synthesis and repair at 909 ps. It met setup at every stage
after the tree, but the tree builder now chose SLVT buffers, whose taps lie further apart in time, and the
macros' RVT clock buffers could not reach their target from the taps within 40 um. The macros came out from
19 ps ahead of their target to 38 ps behind it (``u_bank_3.u_tag0`` 52.6 ps off at the first try), and the
skew over all sinks was 79.7 ps at SS against 80 ps. Run G2 let the macros take LVT and SLVT buffers as well,
from taps up to 60 um away: the macros then lead the register mean by 31 to 45 ps and the skew fell to 57 ps.

Runs G1 to G3 also carried a fault of the first chain restitching (hold buffer record), which moved the
buffer that led from each chain's last flop to ``scan_out`` together with that buffer's functional loads. The
base's four-state reset check found it, and the figures of those runs are the flow's only. Run G4 is the
grade as it stands, with the restitching that keeps each chain's last flop.

The placed design with ideal clocks was 7.9 ps short on two endpoints (-15.6 ps in all), and global route
met setup with 12.0 ps and no overflow, so it went on to detailed routing. The routed and extracted design
met setup by 25.2 ps. The E stage and the coalescing buffer closed by synthesis and repair alone, with SLVT
on 12.9% of the cells against release 1.0's 6.5%, so the macro lead, the placement of the E registers and the
``cfg_clk`` alignment stayed as they were.

.. list-table::
   :header-rows: 1

   * - figure (flow, SS unless noted)
     - release 1.0 at 909 ps
     - G1
     - G2
     - G4
   * - setup WNS after placement, ideal clocks (ps)
     - not run
     - -7.9
     - -7.9
     - -7.9
   * - setup WNS after global route (ps)
     - not run
     - +28.5
     - +24.5
     - +12.0
   * - setup WNS, extracted (ps)
     - -60.4
     - +45.1
     - +47.8
     - +25.2
   * - setup TNS, extracted (ps)
     - -9,465
     - 0
     - 0
     - 0
   * - hold WNS at SS / FF, extracted (ps)
     - +17.8 / +8.4
     - +17.5 / +5.8
     - +17.0 / +9.1
     - +17.5 / +8.3
   * - SLVT share of logic cells
     - 6.8%
     - 14.8%
     - 14.9%
     - 12.9%
   * - cells and macros (um2)
     - 14,047
     - 13,899
     - 13,882
     - 13,888
   * - skew over all sinks, SS / FF (ps)
     - 70.3 / 44.6
     - 79.7 / 62.1
     - 57.1 / 41.3
     - 57.3 / 40.6
   * - hold buffers
     - 4,688
     - 1,503
     - 1,285
     - 1,290
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Revision B at 1.1 GHz is the same ECO script on G4's routed base: 157 instances new, resized or moved,
0 removed, setup +25.2 ps and hold +8.3 ps at FF by the flow's extraction.

Spacing of the clock leaf nets
------------------------------

Revision B's new routes run beside clock leaf wires and move their insertion delay by coupling. Release
1.0's clock tree check allows 5 ps for that. In the grade the tree's double-spacing rule covers 20 of its 1,052
nets, two of them leaf nets. We tried double spacing on every leaf net in a copy of run G4
before global route, and made revision B on it:

.. list-table::
   :header-rows: 1

   * - figure
     - default spacing (G4)
     - double spacing on the leaf nets
   * - leaf nets, their routed wire
     - 785, 27.5 mm
     - 785, 28.2 mm
   * - tracks taken by the spacing
     - none
     - one more along each leaf wire, about 28 mm, 6% of the routed signal wire, mostly on M3 and M4
   * - setup at SS, extracted (flow, ps)
     - +47.9 (before the restitching fix), +25.2
     - +41.9 (before the restitching fix)
   * - hold at FF, extracted (flow, ps)
     - +8.8
     - +9.4
   * - router violations
     - 0
     - 0
   * - revision B: largest change of insertion delay, SS / FF (ps)
     - 1.7 / 0.9
     - 1.3 / 0.7

The rule bought 0.4 ps of insertion stability for 6% more track use and 6 ps of setup, so the leaf nets keep
the default spacing and the ECO check's 5 ps tolerance stays as it is. On release 1.0's revision B the router
moved one leaf wire beside a new north pin, which the spacing rule would not have prevented. The ECO now holds
the clock wires while it routes, and routes its own nets at double spacing (Revision B by ECO, section Clock
wires held while routing).

Sign-off
--------

The recorded run of G4 (``--record``, in the working tree) failed two checks, both on the workload's period:

.. code-block:: text

   FAIL  power        3 of 4 items passed
           fail period/core_clk: the workload test=workload runs core_clk at 1 ns, and the mode func signs it off at 0.909 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed

The configurations now pass the bench ``+period_ns=0.909`` for the workload, and a run of the power and IR
checks alone recorded the grade's power. Revision B's recorded run gave SIGNOFF PASS. The release runs were
made in a clean checkout, on layouts equal to the recorded ones (their DEFs compared line for line).

.. code-block:: text

   SIGNOFF PASS acn_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_1100_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.1 GHz base
     - 1.1 GHz revision B
   * - setup at SS (ps)
     - +38.6
     - +34.1
   * - hold at SS / FF / TT (ps)
     - +16.0 / +8.2 / +9.8
     - +16.0 / +8.2 / +9.8
   * - static IR drop, VDD / VSS
     - 1.82% / 2.16%
     - 1.83% / 2.16%
   * - power in the workload
     - 186.1 mW
     - 186.2 mW
   * - cell area, utilization
     - 8,674.4 um2, 55.8%
     - 8,674.4 um2, 55.8%
   * - wire length, router violations
     - 461.7 mm, 0
     - 471.9 mm, 0
   * - ECO changes (goal at most 1,836)
     - not applicable
     - 169
