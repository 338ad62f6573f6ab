Port buffers and a stronger grid
================================

The first sign-off run failed on two items of the layout: 155 ports met logic with no buffer between, and
the static drop was 4.43% on VDD and 4.06% on VSS against a limit of 3%. Both were fixed in the layout
flow, and the design went through sign-off again with its figures recorded.

Port buffers
------------

The clock tree stage now runs ``buffer_ports -inputs -outputs`` ahead of repair. It put 309 input and 126
output buffers at the pins. It leaves out ``scan_en``, which the constraints hold at 0, so that port gets a
``BUFx4`` by ``insert_buffer`` beside its pin.

On the first try setup repair put an inverter pair between ``scan_in[9]`` and its buffer, and ``scan_in[10]``,
``[12]`` and ``[14]`` met an inverter as well. The nets from the ports to their buffers are now marked do not
touch before repair. In the final DEF every one of the 451 ports in use meets exactly one buffer. The 22
unread write-data and strobe inputs have no load.

IR drop
-------

We estimated the drop with OpenROAD's ``analyze_power_grid``, fed at the same points (``-vsrc``, from
``scripts/power_sources.py``), with each instance's power from the sign-off's power report and 3 mW more
on each macro. Sheet and cut resistances were taken from the platform's per-micron figures. On the layout of
the first sign-off the estimate gave 31.0 mV (4.42%) on VDD and 28.4 mV (4.05%) on VSS, against 4.43% and
4.06% from sign-off.

Three parts of the grid carried the drop:

- M7 carries most of the current in y from the feed rows, and its straps were already at 0.544 um, the
  widest in its width table, on a 10.8 um pitch. The north end of bank 3 is fed from one side over 34 um.
- Each macro had one 0.12 um M5 strap a rail over it, which took the macro's 12 mA from six M6 crossings
  with two V5 cuts each.
- The M4 rails of a macro met that strap with two V4 cuts each.

Each grid below was built by ``pdngen`` on the placed design of the first sign-off and solved for both
rails.

.. list-table::
   :header-rows: 1

   * - grid (placed design of the first sign-off)
     - VDD (mV)
     - VSS (mV)
   * - first grid: M7 at 10.8 um, M6 at 5.4 um, core M5 over the macros
     - 31.0 (4.42%)
     - 28.4 (4.05%)
   * - M7 at 5.4 um
     - 22.8 (3.26%)
     - 21.9 (3.13%)
   * - and five 0.6 um M5 straps over each macro
     - 15.8 (2.26%)
     - 15.1 (2.16%)
   * - and M6 at 2.7 um (taken)
     - 13.7 (1.95%)
     - 12.3 (1.76%)
   * - M7 at 3.6 um as well
     - 12.0 (1.72%)
     - 9.8 (1.40%)

Halving the M7 pitch doubles both the straps and their feed points. The macro straps sit 0.88 um inside
both edges of the macro, so that neither orientation puts metal over the pin column, and VDD takes three of
the five. Each meets the macro's M4 rails and the M6 straps with ten cuts. M6 at half the pitch crosses them
twice as often. M7 at 3.6 um gained 0.2% on VDD and 0.4% on VSS for half as many M7 straps again, and was
not taken, to leave M7 to the router.

On the routed layout with the new grid the estimate gave 12.3 mV (1.76%) on both rails. The worst VDD place
is still the north end of bank 3, and the worst VSS place is now the queue macro ``u_queue0``.

Routing and timing
------------------

Global route closed without overflow and the detailed route ended with 0 violations. The flow's own
figures after the ECO stage:

.. list-table::
   :header-rows: 1

   * - figure (flow, after ECO)
     - first sign-off layout
     - this run
   * - setup WNS at SS (ps)
     - +41.3
     - +24.8
   * - hold WNS at SS and FF (ps)
     - +9.8, +5.4
     - +2.8, +2.6
   * - design area (um2), utilization
     - 14,008, 55%
     - 13,960, 55%
   * - macro clock pins ahead of the register mean at SS (ps)
     - 29 to 49
     - 39 to 50
   * - the same at FF (ps)
     - 16 to 36
     - 21 to 33
   * - router violations
     - 0
     - 0

The worst setup path runs inside bank 2's update unit, away from the ports. The macro lead came closer to
its 45 ps aim without any change to the tree, so the tree was left as it is.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` rebuilt nothing but the feed points and the picture, and ran the
sign-off in full with ``-j 4`` in about 48 minutes. It wrote ``runs/signoff.csv``. The verdict was:

.. code-block:: text

   SIGNOFF PASS acn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass port_buffers: 0 ports meet logic with no buffer or pad between
   pass drop/VDD: 1.6929 % (at most 3), 11.8 mV at u_bank_3.u_tag0.u_macro_clock_buffer (50.598, 195.75)
   pass drop/VSS: 1.7531 % (at most 3), 12.3 mV at u_ntf_queue.u_queue0.u_macro (120.82, 85.68)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first sign-off
     - this run
   * - IR drop, VDD
     - 4.43% (31.0 mV)
     - 1.69% (11.8 mV)
   * - IR drop, VSS
     - 4.06% (28.4 mV)
     - 1.75% (12.3 mV)
   * - ports with no buffer
     - 155
     - 0
   * - setup slack, func, SS / TT / FF (ps)
     - +56.0 / +221.9 / +307.7
     - +37.5 / +222.7 / +302.3
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +12.9 / +9.8 / +5.0
     - +5.2 / +5.0 / +3.6
   * - mean core_clk arrival, SS / FF (ps)
     - 322.3 / 179.2
     - 308.9 / 174.8
   * - mean cfg_clk arrival, SS / FF (ps)
     - 334.2 / 171.4
     - 312.5 / 163.0
   * - cells placed, cell area (um2)
     - 57,672, 8,791
     - 56,952, 8,743
   * - utilization
     - 54.9%
     - 54.7%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - power (mW), of which macros
     - 169.0, 153.3
     - 169.1, 153.3

The worst setup path is the one that the flow found in bank 2's update unit. The worst hold path at FF,
3.6 ps, ends at the scan input of ``u_bank_0.u_coalesce.stat_merges[1]``. The project's own skew check put the
macros 36.8 to 48.1 ps ahead of the register mean at SS and 20.4 to 31.6 ps at FF, with 66.6 and 41.0 ps
over all sinks against its 80 ps target.

What was not checked: the hold margin at FF is thin, and nothing was done to widen it. The ECO stage's
repair branch still has not run, because no violation reached it. The floorplan check passed on the new
grid, but the early sign-off that ``make ci`` runs was not repeated.
