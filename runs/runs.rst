Runs
====

One row for each run that decided something. Slack is setup at SS with 5% OCV and 30 ps uncertainty, in
ps; hold is the worst of SS and FF. Area is cells, taps and macros in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - trial placement
     - 406d9d4
     - detailed placement, ideal clocks
     - +88.0
     - 0
     - not timed
     - not routed
     - not routed
     - 13,515
     - Trial placement
   * - first route
     - before 1e96923
     - detailed route, does not close
     - +19.9 (global route)
     - 0
     - +4.8 (global route)
     - 0
     - 3,436
     - 14,010
     - Clock tree and first route
   * - routed, M5 kept off the macro pin columns
     - 1e96923
     - detailed route, fill, extracted
     - +41.3
     - 0
     - +5.4
     - 0
     - 0
     - 14,008
     - Clock tree and first route
   * - first sign-off
     - 1e96923
     - GDS, sign-off in full
     - +56.0
     - 0
     - +5.0
     - 0
     - 0
     - 14,008
     - First sign-off run
   * - ports buffered, grid strengthened
     - before 49eb7f9
     - detailed route, fill, extracted
     - +24.8
     - 0
     - +2.6
     - 0
     - 0
     - 13,960
     - Port buffers and a stronger grid
   * - second sign-off
     - 49eb7f9
     - GDS, sign-off in full
     - +37.5
     - 0
     - +3.6
     - 0
     - 0
     - 13,960
     - Port buffers and a stronger grid
   * - outline for 56%, run A
     - before 19cf122
     - detailed route, fill, extracted
     - +29.3
     - 0
     - +3.3
     - 0
     - 0
     - 13,946
     - Outline for 56%
   * - outline for 56%, run C (hold margin, ECO stage repair)
     - 19cf122
     - GDS, sign-off in full
     - +34.3
     - 0
     - +8.7
     - 0
     - 0
     - 14,047
     - Outline for 56%
   * - revision B by ECO
     - 0b1c7c2
     - ECO, detailed route, GDS, sign-off in full
     - +24.3
     - 0
     - +8.7
     - 0
     - 0
     - 14,047
     - Revision B by ECO
   * - release 1.0, both configurations with --release
     - c52809c
     - sign-off in full with the release bars
     - +34.3 (base), +24.3 (revision B)
     - 0
     - +8.7
     - 0
     - 0
     - 14,047
     - Revision B by ECO
   * - base, chains restitched by clock leaf (hold buffers 4,688 to 2,260)
     - 8f43a11
     - detailed route, fill, extracted; sign-off's slack, placement, routing and power recorded
     - +31.5
     - 0
     - +2.9 (TT), +4.4 (FF)
     - 0
     - 0
     - 13,867
     - Hold buffers
   * - revision B on the new base, 15 ps setup margin with sizing
     - before 0e1ecbe
     - ECO, detailed route; sign-off's frozen placement failed (two cells moved by a site)
     - +17.0 (flow)
     - 0
     - +4.4 (flow, FF)
     - 0
     - 0
     - 13,867
     - Revision B by ECO
   * - revision B on the new base, no sizing
     - 0e1ecbe
     - ECO, detailed route, GDS; own clock wire check fails on one leaf
     - +23.8 (flow)
     - 0
     - +4.4 (flow, FF)
     - 0
     - 0
     - 13,867
     - Revision B by ECO
   * - 1.1 GHz grade, run G1 (release 1.0's flow at 909 ps)
     - before 8f43a11
     - detailed route, fill, extracted; skew 79.7 ps at SS
     - +45.1 (flow)
     - 0
     - +5.8 (flow, FF)
     - 0
     - 0
     - 13,899
     - Speed grade at 1.1 GHz
   * - 1.1 GHz grade, run G2 (macro clock buffers of three threshold voltages)
     - before 8f43a11
     - detailed route, fill, extracted; skew 57.1 ps at SS
     - +47.8 (flow)
     - 0
     - +9.1 (flow, FF)
     - 0
     - 0
     - 13,882
     - Speed grade at 1.1 GHz
   * - 1.1 GHz grade, run G4 (chains keep their last flop)
     - 8f43a11
     - GDS, sign-off in full with --record (power and IR again at the grade's period)
     - +38.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 13,888
     - Speed grade at 1.1 GHz
   * - 1.1 GHz grade, revision B
     - 0e1ecbe
     - ECO, detailed route, GDS, sign-off in full with --record
     - +34.1
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 13,888
     - Speed grade at 1.1 GHz
   * - release 1.1, base revisions of both grades with --release
     - 151f1ae
     - sign-off in full with the release bars
     - +31.5 (1.0 GHz), +38.6 (1.1 GHz)
     - 0
     - +2.9 (1.0 GHz, TT), +8.2 (1.1 GHz, FF)
     - 0
     - 0
     - 13,867 and 13,888
     - Speed grade at 1.1 GHz
   * - release 1.1, revisions B of both grades with --release
     - 8b01f3d
     - sign-off in full with the release bars
     - +26.3 (1.0 GHz), +34.1 (1.1 GHz)
     - 0
     - +2.9 (1.0 GHz, TT), +8.2 (1.1 GHz, FF)
     - 0
     - 0
     - 13,867 and 13,888
     - Revision B by ECO
   * - revision B, every routed net held while routing (restart at the route step)
     - before 0cda3ee
     - ECO, detailed route; not checked further
     - +22.0 (flow, 1.0 GHz), +12.4 (flow, 1.1 GHz)
     - 0
     - +4.4 (flow, FF, 1.0 GHz)
     - 0
     - 0
     - 13,867 and 13,888
     - Revision B by ECO
   * - revision B, clock nets held while routing
     - 0cda3ee
     - ECO, detailed route, GDS; own clock tree check failed at 1.0 GHz (266 sinks up to 8.6 ps later)
     - +23.8 (flow, 1.0 GHz), +25.2 (flow, 1.1 GHz)
     - 0
     - +4.4 (flow, FF, 1.0 GHz), +8.3 (flow, FF, 1.1 GHz)
     - 0
     - 0
     - 13,867 and 13,888
     - Revision B by ECO
   * - revision B, clock nets held, routed nets at double spacing
     - c7a38af
     - ECO, detailed route, GDS, own ECO check passed on both grades; sign-off's placement, routing, power,
       slack, frozen and goals recorded
     - +27.4 (1.0 GHz), +35.0 (1.1 GHz)
     - 0
     - +2.9 (1.0 GHz, TT), +8.1 (1.1 GHz, FF)
     - 0
     - 0
     - 13,867 and 13,888
     - Revision B by ECO
   * - release 1.1 again, all four configurations with --release, lock compared
     - c832f12
     - layouts from an empty build folder, ``make signoff`` and ``make signoff-1100``, sign-off in full with the
       release bars (the 1.1 GHz revision B repeated alone after running out of memory)
     - +31.5 and +27.4 (1.0 GHz), +38.6 and +35.0 (1.1 GHz)
     - 0
     - +2.9 (1.0 GHz, TT), +8.1 (1.1 GHz, FF)
     - 0
     - 0
     - 13,867 and 13,888
     - Revision B by ECO
   * - spare cells in every base, both grades, base and revision B
     - 361f196
     - layouts to GDS, own checks, sign-off in full: PASS on three, release 1.0's revision B failing only the
       record, which was renewed
     - +32.8 and +19.1 (1.0 GHz), +65.5 and +21.5 (1.1 GHz)
     - 0
     - +8.4 (1.0 GHz, FF), +8.2 (1.1 GHz, FF)
     - 0
     - 0
     - 13,981 and 14,015 (flow), spares 90 of it
     - Spare cells in every base
   * - per-port disables, OR on a reserved-bit pin of the keep term
     - before 9ee2bfd
     - metal ECO on release 1.0's base, detailed route; M6 and M7 unchanged
     - +6.7 (flow, 1.0 GHz)
     - 0
     - +8.7 (flow, FF)
     - 0
     - 0
     - 13,981
     - Per-port disables by metal change
   * - per-port disables, ~ENABLE gated at each port's keep term
     - 9ee2bfd
     - metal ECO on all four, GDS, own checks and equivalence; sign-off in full of the 1.1 GHz base's change
       (PASS); frozen, equivalence, gate simulation, LVS, slack, electrical, routing and power alone on the
       other three
     - +21.8 and +18.6 (flow, 1.0 GHz), +65.0 (sign-off) and +20.9 (flow, 1.1 GHz)
     - 0
     - +8.7 (flow, 1.0 GHz, FF), +8.9 (flow, 1.1 GHz, FF)
     - 0
     - 0
     - 13,981 and 14,015
     - Per-port disables by metal change
   * - release 1.2 sign-off: full runs of three metal changes, then the release bars
     - 273dfdb, 0f89485
     - full runs with ``--record`` of ``acn_metal``, ``acn_eco_metal`` and ``acn_1100_eco_metal`` (PASS);
       ``--release`` in clean checkouts on ``acn``, ``acn_eco``, ``acn_1100``, ``acn_metal`` and ``acn_1100_eco_metal`` (PASS)
     - +32.8 and +19.4 (1.0 GHz changes), +21.5 (1.1 GHz revision B's change)
     - 0
     - +9.6 and +9.7 (1.0 GHz, FF), +8.2 (1.1 GHz, FF)
     - 0
     - 0
     - 13,981 and 14,015
     - Per-port disables by metal change
   * - release 1.2 declared: the release bars on the last three configurations
     - 9099de0
     - build from an empty folder; ``--release`` in a clean checkout on ``acn_eco_metal``, ``acn_1100_eco``
       and ``acn_1100_metal`` (PASS), so that all eight have passed with the release bars
     - +19.4 (1.0 GHz revision B's change), +21.5 (1.1 GHz revision B), +65.0 (1.1 GHz base's change)
     - 0
     - +9.7 (1.0 GHz, FF), +8.2 and +8.2 (1.1 GHz, FF)
     - 0
     - 0
     - 13,981 and 14,015
     - Per-port disables by metal change
   * - 1.1 GHz base with the macro clock buffers on core strap pairs, outside the release
     - 9099de0 and a change to the macro clock script that is not committed
     - sign-off's power and IR checks alone, then a full run with ``--record`` (PASS); drops 1.86% and 1.81%
     - +78.9
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 14,029
     - Spare cells in every base, section on the grade's drop
   * - compact derivative at 64%, first trial: IR check alone
     - c475b57
     - routed, sign-off's power and IR checks alone (PASS); drops 1.11% and 1.67%
     - +61.6 (flow)
     - 0
     - +8.2 (flow, FF)
     - 0
     - 0
     - 14,000
     - Compact derivative at 64%
   * - compact derivative and its metal change, full runs
     - c475b57
     - full runs with ``--record`` of ``acn_compact`` and ``acn_compact_metal`` (PASS, both)
     - +72.6 (base), +72.6 (change)
     - 0
     - +6.9 (base, FF), +8.2 (change, FF)
     - 0
     - 0
     - 14,000
     - Compact derivative at 64%
   * - release 1.3 declared: the release bars on the compact base and its metal change
     - 5d3b65a
     - build in a clean checkout; ``--release`` on ``acn_compact`` and ``acn_compact_metal`` (PASS)
     - +72.6 (base and change)
     - 0
     - +6.9 (base, FF), +8.2 (change, FF)
     - 0
     - 0
     - 14,000
     - Compact derivative at 64%
   * - mended RTL, first layouts of all ten configurations
     - 29e102a
     - GDS; sign-off timing alone on the 1.0 GHz base (FAIL, hold at FF -1.2 ps on ``scan_in[7]``)
     - +36.9 (1.0 GHz base)
     - 0
     - -1.2 (FF)
     - 0
     - 0
     - 13,972
     - Crossbar round-robin and the flush on the walk's last edge
   * - mended RTL, extracted routes repaired to 10 ps of hold
     - 04eb099
     - GDS; sign-off timing alone on both grades' base and revision B (PASS)
     - +36.9 (1.0 GHz base), +30.0 (1.1 GHz base)
     - 0
     - +11.0 (1.0 GHz base, FF)
     - 0
     - 0
     - 14,056
     - Crossbar round-robin and the flush on the walk's last edge
   * - release 1.4, full runs
     - 509b209
     - full runs with ``--record`` in clean checkouts (PASS: ``acn``, ``acn_eco``, ``acn_1100``, ``acn_1100_eco``, ``acn_compact``, ``acn_metal``, ``acn_eco_metal``, ``acn_1100_metal``, ``acn_1100_eco_metal``, ``acn_compact_metal``; a first run of ``acn_1100_eco_metal`` failed its routing check when memory ran out)
     - +36.9, +30.4, +30.0, +18.6, +46.6, +35.8, +29.5, +30.0, +19.5, +46.1
     - 0
     - +11.0, +9.9, +12.0, +12.0, +11.6, +10.5, +10.5, +12.0, +12.0, +11.6 (FF)
     - 0
     - 0
     - 14,056 (released outline)
     - Crossbar round-robin and the flush on the walk's last edge
   * - release 1.4, the release bars
     - 6b796be, 755c924
     - ``--release`` in clean checkouts on the build of 509b209 (all ten PASS)
     - as the full runs
     - 0
     - as the full runs
     - 0
     - 0
     - 14,056 (released outline)
     - Crossbar round-robin and the flush on the walk's last edge
   * - ``make signoff``, clean checkout
     - 2cbebfc
     - all ten layouts, own checks and views of all ten (pass), full runs (PASS: ``acn``, ``acn_eco``, ``acn_metal``, ``acn_eco_metal``, ``acn_1100``, ``acn_1100_eco``, ``acn_1100_metal``; ``acn_1100_eco_metal``; ``acn_compact`` and ``acn_compact_metal`` in a second clone)
     - as release 1.4's full runs
     - 0
     - as release 1.4's full runs
     - 0
     - 0
     - 14,056 (released outline)
     - make signoff from a clean checkout
