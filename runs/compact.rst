Compact derivative at 64%
=========================

The released outline of the 1.0 GHz base holds 56%, and its regions were 34 to 49% full at placement. The
compact derivative builds the same netlist at 64% (``OUTLINE=compact``), on a die of 116.86 x 189.00 um
(22,086 um2, 12.6% below the released 25,258 um2). The first trial closed every target, so no second outline
was tried. Its derivation is in the specification's Compact derivative section.

Outline and floorplan
---------------------

The flow derived the outline from the synthesized netlist as for the released one (``outline:`` line of the
floorplan log), and the macro script cut the coalescing area rather than the loop channels::

   outline: scan cells 7931 um2, macros 5056 um2, core 115.8 x 187.9 um, die 116.9 x 189.0 um
   stripes: coalescing area 21.82 um, loop channels 16.80 um

After snapping, the loop channels are 16.70 and 16.26 um in both outlines, and the gaps between stripes are
9.6, 9.6 and 11.8 um, with 3.7 um north of bank 3. The netlist is the released one: the synthesized
``acn.v`` of ``build/acn_compact`` and ``build/acn`` have the same checksum.

We judged the trial at placement and global route before routing it. Region fill is cell area over the free
area of each region at detailed placement (``make regions``, ``scripts/region_density.tcl``). Each stripe is
split at the west edge of its T0 macro into the coalescing area and the macro span with the loop channels.

.. list-table::
   :header-rows: 1

   * - region at placement
     - released fill
     - compact fill
   * - control band
     - 48.0%
     - 58.0%
   * - port column
     - 45.8%
     - 57.2%
   * - notification column
     - 40.1%
     - 47.7%
   * - coalescing areas, banks 0 to 3
     - 49.2, 49.3, 49.4, 44.1%
     - 58.9, 58.6, 58.4, 57.3%
   * - macro spans, banks 0 to 3
     - 37.6, 37.6, 38.0, 34.5%
     - 43.1, 43.0, 44.0, 41.7%

Routing demand is the global route's guides over the tracks that the supply straps leave, per 0.57 um
gcell, as a mean over each region and its 95th percentile, for the horizontal layers (M2, M4, M6) and the
vertical ones (M3, M5, M7) (``scripts/guide_usage.py``). At placement the design is routed for the purpose
with ideal clocks; at global route the figures come from the stage's own guides after repair. Guides count
pin access on M2 and M3 in full, so the figures rank regions and do not predict overflow.

.. list-table::
   :header-rows: 1

   * - region
     - released, placement
     - compact, placement
     - released, global route
     - compact, global route
   * - port column, H and V mean
     - 34.4, 43.7%
     - 44.5, 55.9%
     - 39.0, 48.2%
     - 50.2, 60.6%
   * - coalescing area of bank 2 (the fullest), H and V mean
     - 53.6, 55.9%
     - 61.0, 66.0%
     - 57.6, 59.2%
     - 64.6, 69.1%
   * - coalescing area of bank 2, V 95th percentile
     - 96.2%
     - 107.9%
     - 99.1%
     - 110.8%
   * - macro spans, V mean
     - 18.4 to 20.6%
     - 19.6 to 23.1%
     - 19.8 to 21.9%
     - 21.2 to 24.6%

The crossbar's buses in the port column and the coalescing areas carry the demand, as the plan expected, and
the macro spans with the read-to-compare channels stay near their released figures. The global route
stage wrote no congestion report (no overflow), so the regions' bounds and channel widths were kept.
Placed slack at SS with ideal clocks was +73.9 ps, on the victim select in bank 2's update pipeline, against
+47.5 ps for the released base, whose worst path ran to a scan output.

Power grid
----------

The compact slot puts the top's M8 pairs at VDD y = 2 + 40k and VSS y = 22 + 40k, so each rail keeps five
rows (105 VDD and 110 VSS feed points, against 115 each in the released slot, because the die is narrower).
Every macro clock buffer stands on its strap pair: each buffer's cell spans the VDD and VSS M5 straps
nearest its macro's pin edge beyond the halo, as read from the routed DEF. Sign-off's power and IR checks ran
alone on the first routed layout (``--only power,ir``), before anything else:

.. code-block:: text

   PASS  power        4 of 4 items passed, 591 s
   PASS  ir           2 of 2 items passed, 805 s
   figures: power_mw=169.25

VDD dropped 7.8 mV (1.11%), worst at a filler beside bank 1's C1 macro at (100.0, 68.9) um, and VSS 11.7 mV
(1.67%), worst at the supply pin of ``u_bank_2.u_tag1``, both under the 2% aim. The released base drops
1.71% and 1.84%, so the compact slot's phase and the buffers on the straps more than offset the 12% less
area.

Sign-off
--------

The layout of this trial went to sign-off as built, at commit c475b57 with the configurations of the commit
after it. Both runs used ``--record``:

.. code-block:: text

   SIGNOFF PASS acn_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acn_compact_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   acn_compact        setup_slack_ns=0.072596 hold_slack_ns=0.006938 power_mw=169.25 die_area_um2=22086
   acn_compact_metal  setup_slack_ns=0.072588 hold_slack_ns=0.007929 power_mw=169.25 die_area_um2=22086

Release 1.3 was then declared from ``signoff run --release`` on both, in a clean checkout of 5d3b65a inside
the project's folder, with the lock compared and the record rows of the full runs. The clean build gave the
same routed DEFs and changed netlist by checksum:

.. code-block:: text

   SIGNOFF PASS acn_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acn_compact_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The metal change of the per-port disables ran on the compact base by ``eco/port_disable.tcl`` unchanged:
50 spares used, 82 nets routed with 58,550 held, 0 router violations. Its sign-off figures are setup +72.6 ps
at SS and hold +12.5, +7.9 and +8.2 ps at SS, TT and FF, with the base's drops. Its new paths, routed and extracted
(``metal_paths_routed.rpt``), keep at least +265.4 ps of setup at SS and +19.3 ps of hold at FF, against
+256.7 and +22.5 ps on the released base. Our own checks passed on both layouts,
each refusing its bad inputs (``make signoff-compact`` runs them), and the netlist of the change was proved
equal to the patched RTL.

Before and after
----------------

Sign-off figures of the released base are release 1.2's (``acn``); flow figures come from the stage
reports of both builds.

.. list-table::
   :header-rows: 1

   * - figure
     - released base
     - compact base
   * - die
     - 125.06 x 201.96 um, 25,258 um2
     - 116.86 x 189.00 um, 22,086 um2
   * - utilization (own check)
     - 56.1%
     - 64.3%
   * - setup at SS (sign-off)
     - +32.8 ps
     - +72.6 ps
   * - hold at SS, TT, FF (sign-off)
     - +22.5, +12.4, +8.4 ps
     - +12.8, +8.1, +6.9 ps
   * - global route overflow, router violations
     - none, 0
     - none, 0
   * - IR drop VDD, VSS (sign-off)
     - 1.71%, 1.84%
     - 1.11% at a filler beside bank 1's C1, 1.67% at ``u_bank_2.u_tag1``
   * - skew over all sinks at SS, FF (own check)
     - 57.7, 36.2 ps
     - 65.8, 42.3 ps
   * - SLVT (own check)
     - 3.3%
     - 11.5%
   * - logic cells after routing, spares
     - 55,341, 686
     - 56,054, 686
   * - wirelength (router)
     - 465.3 mm
     - 437.5 mm
   * - power in the workload (sign-off)
     - 168.9 mW
     - 169.3 mW

The shorter wires gave setup margin, and repair spent it on hold and on a faster threshold voltage: the
compact flow met setup after the clock tree at +45.7 ps where the released one had +9.7 ps, and its SLVT
share rose from 3.3 to 11.5%, still under 28%. Hold at FF is 1.5 ps smaller than in the released base,
worst from ``axil_araddr[0]`` into the CSR's read response.

Released configurations
-----------------------

Every flow change reaches the compact build through ``OUTLINE``. The eight released configurations were
built from an empty folder at 7822ca7 (before) and at c475b57 (after), and every file that sign-off reads
from them came out the same. The base's netlist is the one that our checks write from its final DEF.

.. code-block:: text

   file                                 before (SHA-256, first 16)  after
   build/acn/synth/acn.v                  d13b4558f8eab6cd            d13b4558f8eab6cd
   build/acn/final/acn.def                1cb528666e1d9652            1cb528666e1d9652
   build/acn_revb/final/acn.def           cdcf1d8b39bcd1f5            cdcf1d8b39bcd1f5
   build/acn_revb/final/acn.v             4134369e7a2a5a6f            4134369e7a2a5a6f
   build/acn_metal/final/acn.def          3c6b11f7f1252e55            3c6b11f7f1252e55
   build/acn_metal/final/acn.v            a131a194ef632d5f            a131a194ef632d5f
   build/acn_revb_metal/final/acn.def     fccb9159e08f694c            fccb9159e08f694c
   build/acn_revb_metal/final/acn.v       09043e78d6269977            09043e78d6269977
   build/acn_1100/synth/acn.v             c2816b36eef444fb            c2816b36eef444fb
   build/acn_1100/final/acn.def           5cdb8255a06d4adb            5cdb8255a06d4adb
   build/acn_1100_revb/final/acn.def      1401ab8504877743            1401ab8504877743
   build/acn_1100_revb/final/acn.v        7187f1479c12fa96            7187f1479c12fa96
   build/acn_1100_metal/final/acn.def     9d2c559608703b88            9d2c559608703b88
   build/acn_1100_metal/final/acn.v       c60f96210d18278f            c60f96210d18278f
   build/acn_1100_revb_metal/final/acn.def 2d5fe095aa9fba71            2d5fe095aa9fba71
   build/acn_1100_revb_metal/final/acn.v  d5b12dff11744b6a            d5b12dff11744b6a
   build/checks/netlist/acn.v             139e782311e464b2            139e782311e464b2
   build/checks_1100/netlist/acn.v        0a2dfcdd862cbaaf            0a2dfcdd862cbaaf
   build/port_disable/acn/acn.v           25bf2246818703e9            25bf2246818703e9
   build/port_disable/acn_1100/acn.v      4946f11439dc8e26            4946f11439dc8e26

The feed-point files of all eight, written again by the changed script, equal the committed ones byte for
byte, so release 1.2's sign-off runs stand for them. Our own checks ran again on all ten layouts on this
build (scan shift, four-state reset, skew, utilization against each outline's range, SLVT, outline and pins,
spares, revision B's clock tree, change count and equivalence, the metal changes' equivalence, and the views of
the bases and revision B with their port timing and pin tables), and each passed and refused its bad inputs.

What went wrong
---------------

Running the own checks of all ten layouts on a new build exposed a fault in our two-step proof of the metal
changes. Its first step, the patched RTL's netlist against the patched RTL, named its target with a make
variable that was set only further down the file, so the rule was read with an empty folder. The step then
fell to the general rule and proved the base's stitched netlist against the frozen RTL, and the 1.1 GHz
grade's patched netlist was never built in this tree, so the second step stopped at its missing sources.
Release 1.2's two-step proofs therefore rested on a first step that proved something else. Sign-off's own
equivalence check proved each changed netlist against the patched RTL directly on all four, so their sign-off
stands. The variable is now set before the rules, and the first step proved ``build/port_disable/acn/acn.v``
and ``build/port_disable/acn_1100/acn.v`` against the patched RTL (exit 0 in 18 and 16 s); the second steps
of the 1.1 GHz changes were then run again and passed.

What was not run
----------------

* No second outline was tried, because the first closed. A smaller outline than 64% was not judged.
* The routing demand figures rest on guides that count pin access in full; they were used to rank regions,
  not as an overflow figure, and the router's own global route reported none.
