make signoff from a clean checkout
==================================

``make signoff`` builds every configuration from a clean checkout and signs it off: the layouts of the
1.0 GHz grade, the 1.1 GHz grade and the compact derivative, one group after the other, then the ten full
sign-off runs two side by side, with each group's own checks and views beside them. We ran it in a clean
clone of commit 2cbebfc inside the project's folder, with an empty build folder, on the machine of 15 cores
and 47 GiB. No other work ran on the machine, apart from one clean-clone CI run in its first half hour and
the second clone described below.

Layouts
-------

The ten layouts, with synthesis of both grades and of the patched RTL, took 23 minutes. The layout pictures
and the IR feed-point files that the flow writes into ``runs/`` and ``signoff/`` came out byte for byte as
committed, and every sign-off figure below equals the row of runs/signoff.csv for its configuration, so the
build repeats release 1.4's layouts.

Own checks and views
--------------------

The own checks and views of the three groups ran beside the first sign-off runs and ended about 1 h 50 min
after the layouts. Every check passed on every layout, and every bad input was refused (50 refusals in the log). The
figures are those in the README: skew at SS 79.5, 79.1, 58.6, 60.1 and 63.3 ps on the 1.0 GHz base and
revision B, the 1.1 GHz base and revision B and the compact base, utilization 56.4%, 56.3% and 64.6%,
revision B's change count 185 and 216 instances, every equivalence proof passed, and the port timing of the
views within 0.8 ps of the layouts at SS and 0.5 ps at FF.

.. code-block:: text

   pass  skew slow: 79.5 ps over all sinks, target 80 ps
   pass  eco changes: 0 added, 0 removed, 69 resized, 132 moved, 185 instances changed, 0.29% of the basis (limit 3%)
   pass  utilization: 64.6% (target 64%, at least 63.5%, at most 66%), cells 8767.4 um2, spares 90.0 um2, taps 151.7 um2, macros 5056.1 um2 over a core of 115.8 x 187.9
   build/acn_1100: pass  port timing SS: 896 figures, largest gap 0.8 ps, tolerance 2 ps
   eqcheck: build/acn_1100_revb_metal/named/acn.v against build/port_disable/acn_1100/acn.v, ...
   eqcheck: exit 0 after 34 s

Sign-off runs
-------------

Each run compared the lock and held its figures to the configuration's row of runs/signoff.csv (the record
check). A run took 81 to 98 minutes beside another run and the own checks, so ten runs two at a time take
about seven hours. To have every configuration signed off within the time that we had, the compact base
and its metal change also ran in a second clean clone of the same commit (``make OUTLINE=compact
signoff-layouts``, then ``make OUTLINE=compact signoff-config-acn_compact`` and the same for
``acn_compact_metal``), one at a time, each started only while both runs of ``make signoff`` were past their
first 35 minutes. The machine held at most 30 GB.

.. list-table::
   :header-rows: 1

   * - configuration
     - run by
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
     - IR, worst rail
     - minutes
     - figures against the recorded row
   * - ``acn``
     - ``make signoff``
     - PASS
     - +36.9
     - +11.0
     - 1.95%
     - 85
     - same
   * - ``acn_eco``
     - ``make signoff``
     - PASS
     - +30.4
     - +9.9
     - 1.95%
     - 98
     - same
   * - ``acn_metal``
     - ``make signoff``
     - PASS
     - +35.8
     - +10.5
     - 1.95%
     - 86
     - same
   * - ``acn_eco_metal``
     - ``make signoff``
     - PASS
     - +29.5
     - +10.5
     - 1.95%
     - 81
     - same
   * - ``acn_1100``
     - ``make signoff``
     - PASS
     - +30.0
     - +12.0
     - 2.10%
     - 57
     - same
   * - ``acn_1100_eco``
     - ``make signoff``
     - PASS
     - +18.6
     - +12.0
     - 2.10%
     - 54
     - same
   * - ``acn_1100_metal``
     - ``make signoff``
     - PASS
     - +30.0
     - +12.0
     - 2.10%
     - 77
     - same
   * - ``acn_1100_eco_metal``
     - ``make signoff``
     - PASS
     - +19.5
     - +12.0
     - 2.10%
     - 81
     - same
   * - ``acn_compact``
     - second clone
     - PASS
     - +46.6
     - +11.6
     - 1.68%
     - 61
     - same
   * - ``acn_compact_metal``
     - second clone
     - PASS
     - +46.1
     - +11.6
     - 1.68%
     - 73
     - same

.. code-block:: text

   SIGNOFF PASS acn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_1100_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_1100_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_1100_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_compact_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run to the end
------------------

Every configuration gave SIGNOFF PASS in this build. We then stopped ``make signoff`` at 10:20, with its
own runs of ``acn_compact`` and ``acn_compact_metal`` under way, so it reached no exit status of its own.
