Crossbar round-robin and the flush on the walk's last edge
==========================================================

Two defects of the RTL showed at the pins of every configuration, at both ``cfg_clk`` phases. Neither lost
or changed a count or a record. Both mends change the RTL of every configuration, so all ten layouts were
made again from commit ae5e3cd and signed off again. This record covers the mends, their tests, the two
layout faults that the new layouts showed, and the sign-off runs.

Defects and mends
-----------------

- Crossbar. The one-hot priority pointer of each bank moved one place in every cycle that refused a port
  while the bank had credit, whichever port was granted. With an idle port just before a contender in port
  order, the contender behind it won the turns of the idle port too: ports 0 and 1 on one bank took 600 and
  200 of 800 transfers. The pointer now moves to the first refused port in the current order, which lies
  past the last port granted (``acn_xbar``, PRIORITY ROTATION).
- Flush at the end of the walk. A FLUSH written on the walk's last edge reaches the core's ``flush_req``
  one cycle later, after the walk had answered only a request seen on that edge. The control then drained
  and walked again, and the ports opened on E0+264 instead of by E0+134. A request seen in the first cycle
  after a walk, before any port has opened, is now answered by that walk (``acn_ctrl``, ``after_walk_q``).

Tests
-----

Two tests were added to the testbench and to the per-port disables' bench patch, each in an existing run
entry, since sign-off allows twelve: ``contention`` with ``merge`` and ``walk_flush`` with ``core_reset``.
Both fail on the RTL before the mend (084d4bc) and pass after it.

.. code-block:: text

   ERROR cycle 50453: ports 0,1 on bank 0: port 0 took 600 of 800 transfers, an even share is 400.0
   ERROR cycle 50453: ports 0,1 on bank 0: port 1 took 200 of 800 transfers, an even share is 400.0
   ERROR cycle 53259: ports 0,1,2 on bank 0: port 0 took 400 of 800 transfers, an even share is 266.7
   ERROR cycle 13961: flush written on E0+128, E0 on a cfg_clk edge: ports opened on E0+264, later than E0+134
   ERROR cycle 13961: flush written on E0+128, E0 on a cfg_clk edge: FLUSH_BUSY read 1 until E0+266

.. list-table::
   :header-rows: 1

   * - contending ports
     - transfers in 800 cycles, before
     - after
   * - 0,1 / 1,2 / 2,3
     - 600, 200
     - 400, 400
   * - 0,3
     - 200, 600
     - 400, 400
   * - 0,2 / 1,3
     - 400, 400
     - 400, 400
   * - 0,1,2 / 1,2,3
     - 400, 200, 200
     - 267, 267, 266
   * - 0,1,3
     - 200, 200, 400
     - 267, 266, 267
   * - 0,2,3
     - 200, 400, 200
     - 267, 266, 267
   * - all four
     - 200 each
     - 200 each

For a flush written on E0+115 to E0+128 the ports now open on E0+131 (E0 between ``cfg_clk`` edges) or
E0+132 (E0 on an edge). A write on E0+129 or E0+130 comes after the walk and runs a flush of its own, as
the interface note asks. The function checks (lock, design, bench, coverage, mutants) passed for the base
and the patched bench: 12 of 12 runs, lines and branches 100%, mutants 29 of 30 and 18 of 20. One new
control survivor, ``after_walk_q`` stuck at 0 where it gates ``drop_q``, adds one cycle of ``flush_drop``
while the ports are closed; the specification's Verification section lists it with the other two.

Layout faults found and mended
------------------------------

The flow ran unchanged on the mended RTL. Synthesis gave 47,654 cells (47,419 before). Two faults showed.

- The 1.1 GHz revision B ECO left setup at -7.2 ps after routing, on port 0's reserved-bit check, which
  carries two of the base's hold buffers, under the 473 ps input budget. Setup repair had stopped at the
  clock gate enable of port 3 and left other ends short. The ECO now walks each request-input path still
  under 25 ps and gives its free cells their SLVT form one by one, keeping a swap only while the path's end
  meets hold at FF by 10 ps. The 1.1 GHz revision B took 64 swaps, the 1.0 GHz one 22.
- Sign-off's timing check on the first 1.0 GHz base found hold at FF at -1.2 ps, from ``scan_in[7]`` to the
  first flop of its chain (``u_bank_1.u_update.d_read[221]``), whose leaf clocks it 38 ps after the register
  that sign-off takes the input budget from. The flow had seen +5.4 ps at its worst end, above the 5 ps at
  which its repair on the extracted routes runs. That repair now runs below 10 ps and aims at 10 ps.

.. code-block:: text

   fail hold/func/FF: -0.001159 ns (at least 0), scan_in[7] to u_bank_1.u_update.d_read[221]$_DFF_P_/SI; 1 of 24331 endpoints miss, by 0.001159 ns in all

.. list-table:: Flow's own figures on the final layouts (ps)
   :header-rows: 1

   * - layout
     - setup SS, first build
     - hold FF, first build
     - setup SS, after the mends
     - hold FF, after the mends
   * - 1.0 GHz base
     - +19.8
     - +5.4
     - +19.8
     - +12.3
   * - 1.0 GHz revision B
     - +19.8
     - +1.8
     - +19.8
     - +10.7
   * - 1.1 GHz base
     - +20.7
     - +9.6
     - +20.8
     - +12.5
   * - 1.1 GHz revision B
     - -7.2
     - +9.6
     - +15.0
     - +12.5
   * - compact base
     - +36.8
     - +10.9
     - +36.6
     - +11.9

The repair on the extracted routes added 1,068 hold buffers on the 1.0 GHz base, and the routed core went
from 56.1% to 56.4%. The timing checks alone (``--only slack,clocks,electrical``) then passed on the 1.0 GHz
base and revision B, and on the 1.1 GHz base and revision B.

Sign-off runs
-------------

Each configuration ran ``signoff run --record -j 3`` in a clean checkout of 509b209 inside the project's
folder, so that the lock was compared, on the build of that commit. Up to four ran side by side, started
apart so that at most two were in their first half hour. Used memory reached 46.8 of 47 GB once, with four
runs and the views being written, and four with two in their first half hour ran out of memory once (below),
so a fourth run is started only when the other three are past their first half hour. A first start
of the compact base read a GDS that a stopped make had left behind its DEF, and failed LVS (8,970 cells
differ); the GDS was made again and the run started over. The metal change's new crossing paths were taken
from the ECO's own report.

.. code-block:: text

   SIGNOFF PASS acn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acn_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acn_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acn_1100_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acn_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acn_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acn_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acn_1100_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acn_1100_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acn_compact_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - configuration
     - setup, SS
     - hold, SS, TT, FF
     - drop, VDD and VSS
     - run time
   * - ``acn``
     - +36.9 ps
     - +28.4, +18.8, +11.0 ps
     - 1.63%, 1.95%
     - 87 minutes
   * - ``acn_eco``
     - +30.4 ps
     - +27.4, +18.2, +9.9 ps
     - 1.63%, 1.95%
     - 81 minutes
   * - ``acn_1100``
     - +30.0 ps
     - +30.1, +18.1, +12.0 ps
     - 1.95%, 2.10%
     - 66 minutes
   * - ``acn_1100_eco``
     - +18.6 ps
     - +30.1, +18.1, +12.0 ps
     - 1.96%, 2.10%
     - 67 minutes
   * - ``acn_compact``
     - +46.6 ps
     - +30.1, +17.7, +11.6 ps
     - 1.08%, 1.68%
     - 62 minutes
   * - ``acn_metal``
     - +35.8 ps
     - +30.7, +18.8, +10.5 ps
     - 1.63%, 1.95%
     - 80 minutes
   * - ``acn_eco_metal``
     - +29.5 ps
     - +27.4, +18.2, +10.5 ps
     - 1.63%, 1.95%
     - 76 minutes
   * - ``acn_1100_metal``
     - +30.0 ps
     - +30.1, +18.1, +12.0 ps
     - 1.95%, 2.10%
     - 63 minutes
   * - ``acn_1100_eco_metal``
     - +19.5 ps
     - +30.1, +18.1, +12.0 ps
     - 1.96%, 2.10%
     - 57 minutes
   * - ``acn_compact_metal``
     - +46.1 ps
     - +30.1, +17.7, +11.6 ps
     - 1.08%, 1.68%
     - 66 minutes

The first full run of ``acn_1100_eco_metal`` failed its routing check. Four runs were side by side, two of
them in their first half hour, and the system stopped one tile of the router's rule check when memory ran
out. Every other check of that run passed, with the figures above. The run was repeated beside two others,
both past their first half hour, and passed.

.. code-block:: text

   ERROR routing      5 of 6 items passed, 452 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 83 STEP 2428 ;; see .../routing/tile17.log
   Out of memory: Killed process 7048 (openroad.bin) total-vm:8248412kB, anon-rss:7830256kB

Against its start, each metal change moved setup at SS by -1.1 to +0.9 ps and hold at FF by -0.5 to +0.6 ps.

Against release 1.2's layouts, setup at SS rose on the 1.0 GHz base (+32.8 to +36.9 ps) and fell on the
1.1 GHz base (+65.5 to +30.0 ps), and hold at FF rose on every layout (+8.4 to +11.0 ps on the 1.0 GHz base)
with the new repair margin. The 1.0 GHz drops moved from 1.71% and 1.84% to 1.63% and 1.95%, and the skew of
the 1.0 GHz base from 57.7 to 79.5 ps at SS, 0.5 ps inside the target: one macro's clock buffer leads the
register mean by 61.4 ps. Revision B's ECO changed 185 instances at 1.0 GHz and 216 at 1.1 GHz (0.29% and
0.35%), and sign-off counted 201 and 240 against its goals.

Release bars
------------

``signoff run --release -j 3`` then ran in clean checkouts inside the project's folder, with the lock
compared, on the same build of 509b209: the six configurations recorded first in a checkout of 6b796be,
and the four metal changes in a checkout of 755c924, which adds their records. The commits after 509b209
change documents, records, pictures and comments only. Each run held its figures to the row of its full
run (the record check) and found nothing open.

.. code-block:: text

   SIGNOFF PASS acn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_1100_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_1100_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_1100_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_compact_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4 is declared on these ten runs.
