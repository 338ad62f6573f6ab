# Russet-ACN

Russet-ACN is the access-counter migration notifier of one GPU memory partition. Four link-ingress ports
carry remote accesses into four set-associative counter-cache banks, which count them per 2 MB region, and
a region whose count reaches the programmed threshold is posted as a 64-bit record on a valid/ready stream
to the ring writer. Control is AXI4-Lite. The block is one flat level, `acn`, in ASAP7 with 18
`fakeregfile_128x64` macros, built in two speed grades from one RTL: 1.0 GHz and 1.1 GHz (SS, 0.63 V, 100 C).

<img src="runs/acn_routed.png" alt="routed layout" width="180">

The picture is release 1.0's base; [runs/acn_1100_routed.png](runs/acn_1100_routed.png) is the 1.1 GHz grade's,
and [runs/acn_metal_routed.png](runs/acn_metal_routed.png) the 1.0 GHz base with the metal change.

Release 1.0 (1.0 GHz) and the 1.1 GHz speed grade each have two configurations: the base revision, with the
request ports on the west edge, and revision B, with ports 2 and 3 on the north edge, made by ECO on the
routed base. Release 1.2 adds spare cells to every base and, on each of the four, a metal-only change that
adds per-port disables to CONTROL (the interface note's Per-port disables), which makes eight configurations.
Release 1.3 adds a compact derivative of the 1.0 GHz base in a smaller outline at 64% (die 22,086 um2, 12.6%
below the released 25,258 um2), with its metal change: `acn_compact` and `acn_compact_metal`.

**Release 1.3 is signed off and declared.** Its two new configurations, `acn_compact` and
`acn_compact_metal`, gave SIGNOFF PASS with the release bars (`signoff run --release`) in a clean checkout of
commit 5d3b65a inside the project's folder, with the lock compared, on a build that came out the same as the
layouts of the full runs. The eight configurations of release 1.2 rebuild unchanged by checksum at every later
commit, so their release runs stand. Checking out 5d3b65a or a later commit rebuilds release 1.3's layouts.

**Release 1.2 is signed off and declared.** Each of its eight configurations gave SIGNOFF PASS with the
release bars (`signoff run --release`) in a clean checkout inside the project's folder, so that the lock was
compared. Five ran on the build of commit 273dfdb, in checkouts of 273dfdb and 0f89485, and `acn_eco_metal`,
`acn_1100_eco` and `acn_1100_metal` on a build of commit 9099de0 made from an empty build folder. The commits
after 273dfdb change only documents and records, so both builds have the same inputs. The second one made the
committed pictures and feed-point files again byte for byte, and its runs gave the figures of the full runs
again. Checking out 9099de0 or a later commit rebuilds release 1.2's layouts, and checking out c832f12
rebuilds release 1.1's. Figures that rest on the macro's typical-only Liberty are estimates. The records are
[runs/spares.rst](runs/spares.rst) for the bases laid out again, [runs/metal_eco.rst](runs/metal_eco.rst)
for the metal change, and the earlier ones listed in [runs/](runs/runs.rst).

## Targets and results

Sign-off figures are from full sign-off runs (SS, 0.63 V, 100 C for setup), one for each configuration;
own checks ran on the same layouts.

| target | requirement | 1.0 GHz base | 1.0 GHz revision B | 1.1 GHz base | 1.1 GHz revision B | run |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** with the release bars | **PASS** with the release bars | **PASS** with the release bars | **PASS** with the release bars | sign-off |
| core_clk setup | 1.0 GHz, or 1.1 GHz for the grade, at SS, 5% OCV, 30 ps uncertainty | +32.8 ps | +19.1 ps | +65.5 ps | +21.5 ps | sign-off |
| hold | SS and FF, 8 ps uncertainty | +22.5 ps at SS, +8.4 ps at FF (+12.4 ps at TT) | +22.5, +8.4 ps (+12.4 ps at TT) | +25.9 ps at SS, +8.2 ps at FF (+14.8 ps at TT) | +25.9, +8.2 ps (+14.8 ps at TT) | sign-off |
| cfg_clk | half of core_clk, related | crossings at one core_clk period | same | same | same | sign-off |
| shift mode | 100 MHz | met | met | met | met | sign-off |
| port budgets | 400 ps, 520 ps inputs and 500 ps notification outputs (revision B), 900 ps AXI4-Lite; 91% of these at 1.1 GHz | met | met | met | met | sign-off |
| updates, notifications | 4 and 1 a cycle | 4.000, 1.000 | same RTL | 4.000, 1.000 | same RTL | bench `test=workload` |
| port-to-notification latency | at most 12 cycles | 9 (10 after a one-cycle stall) | same | 9 | same | bench `test=latency` |
| cells | about 48,000 | 47,419 at synthesis (`COALESCE_ENTRIES` = 9), and 686 spare cells | same netlist | 47,572 at synthesis, and 686 spare cells | same netlist | synthesis |
| utilization | 56% | 56.1% (spares 90.0 um2 of it) | 56.1% | 56.3% | 56.3% | own check |
| die | at most 25,300 um2 | 125.1 x 202.0 um, 25,258 um2 | same | same outline, pins and macros | same | sign-off goal |
| outline, pin sides | 1.6:1, long side north-south; west, north after the ECO, east, south | 1.615:1; 264 west, 66 east, 143 south | 132 west, 132 north, 66 east, 143 south | as 1.0 GHz | as 1.0 GHz | own check |
| routing layers | M1 to M7 | nothing above M7 | same | same | same | sign-off |
| SLVT | at most 28% of cells | 3.3% | 3.3% | 16.4% | 16.4% | own check |
| clock skew | 80 ps | 57.7 ps at SS, 36.2 ps at FF over all sinks | 57.1, 36.2 ps | 56.6, 38.3 ps | 56.6, 38.3 ps | own check |
| static IR drop | 3% per rail, 3 mW per macro (3.3 mW at 1.1 GHz) | VDD 1.71%, VSS 1.84% (aim 2%) | VDD 1.71%, VSS 1.84% | VDD 1.99%, VSS 2.26% (aim 2%) | VDD 1.99%, VSS 2.26% | sign-off |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | same | 0 router violations, DRC and LVS pass | same | sign-off |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | 100%, 100%; 100%, 90% | same RTL | same | same | sign-off |
| scan | 16 chains, shift through each | 11,470 flops (108 of them spare), each in its place in its chain | same chains | 11,470 flops | same chains | own check |
| spare cells | every spare of its type, in its place, unused | 686 | 686 | 686 | 686 | own check |
| ECO changes | at most 3% of instances | not applicable | 178 of 62,081 (0.29%); sign-off counts 186 against a goal of 1,862 | not applicable | 166 of 62,128 (0.27%); sign-off counts 186 against 1,863 | own check, sign-off |
| ECO clock tree | matches the base | not applicable | same cells, places, sinks and wires; insertion within 2.6 ps at SS and 1.4 ps at FF | not applicable | same cells, places, sinks and wires; insertion within 1.3 ps at SS and 0.7 ps at FF | own check, sign-off frozen |
| ECO equivalence | ECO netlist equal to the frozen RTL | not applicable | proved | not applicable | proved | equivalence, sign-off |

The metal change of the per-port disables, on each of the four above. Its targets are those of its start,
with the patched RTL as the reference.

| target | requirement | 1.0 GHz base | 1.0 GHz revision B | 1.1 GHz base | 1.1 GHz revision B | run |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** with the release bars | **PASS** with the release bars | **PASS** with the release bars | **PASS** with the release bars | sign-off |
| setup at SS, hold at FF, IR | as the start's | +32.8 ps, +9.6 ps (+12.8 ps at TT), VDD 1.71%, VSS 1.84% | +19.4 ps, +9.7 ps (+12.8 ps at TT), VDD 1.71%, VSS 1.84% | +65.0 ps, +8.2 ps (+14.8 ps at TT), VDD 1.99%, VSS 2.26% | +21.5 ps, +8.2 ps (+14.8 ps at TT), VDD 1.99%, VSS 2.26% | sign-off |
| metal only | no instance added, removed, moved or resized | 50 spares used; 0 cells added, removed, resized or moved, 82 nets routed again | 50 spares; 0 cells changed, 82 nets | 51 spares; 0 cells changed, 84 nets | 51 spares; 0 cells changed, 84 nets | ECO script, sign-off frozen |
| masks | as few as the change allows | M1 to M7 and their cuts | same | same | same | [runs/metal_eco.rst](runs/metal_eco.rst) |
| new paths, setup at SS | as the start's | +256.7 ps | +237.1 ps | +159.6 ps | +157.9 ps | ECO report |
| new paths, hold at FF | as the start's | +22.5 ps | +20.4 ps | +25.9 ps | +28.8 ps | ECO report |
| equivalence | equal to the patched RTL | proved in two steps | proved | proved | proved | own proof; sign-off equiv |
| bench | the patched bench's runs pass, on the RTL and on the changed netlists | 12 of 12 on the patched RTL; gatesim 24 of 24 | gatesim 24 of 24 | 12 of 12; gatesim 24 of 24 | gatesim 24 of 24 | sign-off bench, gatesim |
| coverage, mutants | as the base | 100%, 100%; 100%, 90% | same RTL | same | same | sign-off |
| own checks | scan, reset, skew, utilization, SLVT, pins, spares | pass | pass | pass | pass | own checks |

The compact derivative, from full sign-off runs (SS, 0.63 V, 100 C for setup) at commit c475b57 with the
configurations of the commit after it, and own checks on the same layouts
([runs/compact.rst](runs/compact.rst)). Its targets are the base revision's, with the die goal of its own.

<img src="runs/acn_compact_routed.png" alt="compact routed layout" width="160">

| target | requirement | compact base | compact base with the metal change | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** with the release bars | **PASS** with the release bars | sign-off |
| core_clk setup | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | +72.6 ps | +72.6 ps | sign-off |
| hold | SS and FF, 8 ps uncertainty | +12.8 ps at SS, +6.9 ps at FF (+8.1 ps at TT) | +12.5 ps at SS, +8.2 ps at FF (+7.9 ps at TT) | sign-off |
| port budgets, shift mode, cfg_clk | as the base revision | met | met | sign-off |
| die | at most 22,200 um2 | 116.86 x 189.00 um, 22,086 um2 | same | sign-off goal |
| utilization | 63.5% to 66% for the compact outline | 64.3% (spares 90.0 um2 of it) | 64.3% | own check |
| outline, pin sides | 1.6:1, long side north-south; base revision's edges and order | 1.617:1; 264 west, 66 east, 143 south | same | own check |
| loop channels | at least 15.5 um | 16.26 um at the narrowest | same | own check |
| SLVT | at most 28% of cells | 11.5% | 11.5% | own check |
| clock skew | 80 ps | 65.8 ps at SS, 42.3 ps at FF over all sinks | 65.8, 42.3 ps | own check |
| static IR drop | 3% per rail, 3 mW per macro, in the compact slot's M8 phase | VDD 1.11%, VSS 1.67% (aim 2%) | VDD 1.11%, VSS 1.67% | sign-off |
| DRC, LVS, routing | clean, M1 to M7 | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | sign-off |
| scan | 16 chains, shift through each | 11,470 flops, each in its place in its chain | same chains | own check |
| spare cells | every spare of its type, in its place | 686, unused | 50 used | own check |
| metal only | no instance added, moved or resized | not applicable | 50 spares, 82 nets; sign-off frozen check | ECO script, sign-off |
| new paths of the change | setup at SS, hold at FF | not applicable | +265.4 ps, +19.3 ps | ECO report |
| equivalence | netlist equal to the RTL, or to the patched RTL for the change | proved | proved in two steps | own proof; sign-off equiv |

## Status

Release 1.3 (compact derivative):
- closed: the outline from the flow's own derivation at 64%, the floorplan with the cut taken from the
  coalescing area, the compact slot's M8 phase in the feed points and the integration notes, each macro clock
  buffer on its strap pair, the metal change by the unchanged script, the design review's four faults
  (`doc/design_review.rst`), the views of both compact layouts, and CI through global placement with the
  early sign-off run and the floorplan and scan check, the whole test command in 9.2 minutes (commit 8b1f332);
- the eight released configurations rebuild from an empty folder to the same routed DEFs and netlists, by
  checksum, as before the change ([runs/compact.rst](runs/compact.rst)), so release 1.2's sign-off runs stand
  for them; both compact configurations gave SIGNOFF PASS in full runs with `--record` at c475b57 and
  with the release bars in a clean checkout of 5d3b65a, and our own checks passed again on all ten layouts,
  each refusing its bad inputs;
- our two-step proof of the metal changes had a first step that proved the base's stitched netlist against
  the frozen RTL instead of the patched RTL's netlist against the patched RTL (a make variable set after the
  rules that named it); sign-off's equivalence check had proved each changed netlist against the patched RTL
  directly, so release 1.2 stands, and the corrected step now proves both grades' patched netlists.

Closed in release 1.2:
- spare cells in every base: 18 islands of 686 cells (90 um2, 1.0% of the cell area) beside the ports, the
  banks' coalescing buffers and update pipelines, the notification queue, the CSR, control and statistics,
  placed by `flow/spares.tcl` from the units' registers, fixed, with gates, buffers and ties dont_touch and
  the flops in their leaf's chain; the plan, with its sizes derived, is in the specification's Spare cells
  section, and our own check holds every final layout to it and refuses a moved or resized spare;
- the bases and revision B of both grades laid out again with the spares, in the same outline, pins and macro
  places; all four give SIGNOFF PASS with the release bars; release 1.0's hold at TT, open
  in release 1.1 at +2.9 ps, is now +12.4 ps, and its VSS drop fell from 2.00% to 1.84%; revision B of both
  grades moves or uses no spare;
- the per-port disables as a patch to copies of the frozen RTL, model and testbench (`eco/`), with six new
  bench tests, which pass on the patched RTL with full coverage and the base's mutant bars;
- the metal-only change on all four configurations by one script (`eco/port_disable.tcl`), 50 or 51 spares,
  no instance added, moved or resized (sign-off's frozen check on all four), 0 router violations, its netlist
  proved equal to the patched RTL in two steps by our own proof and by sign-off's equivalence check on all
  four, the patched bench passing on the changed netlists, SIGNOFF PASS with the release bars on each of the four,
  and the design review's four faults in `doc/design_review.rst`;
- the own checks on all eight layouts (scan shift, four-state reset on the netlist and on the frozen or
  patched RTL, skew, utilization, SLVT share, outline and pins, spares), revision B's clock tree, change count
  and equivalence, each check shown to refuse a bad input on the bases; the hand-off views of all eight.

Open:
- the change reaches every metal mask from M1 to M7: the ~ENABLE nets that it cuts run on M6 and M7, and a
  cheaper insertion that kept M6 and M7 cost the request inputs their setup margin
  ([runs/metal_eco.rst](runs/metal_eco.rst));
- the grade's drop is VDD 1.99% and VSS 2.26% against the grid's 2% aim (limit 3%), worst at the clock
  buffers of the queue macro `u_ntf_queue.u_queue1` and of bank 3's count macro, and the integration notes
  give what is left to the top; the cause is the buffers' place at the end of rails fed from one side, and
  a fix that costs no track (each buffer on the nearest pair of core straps) gave 1.86% and 1.81%, and SIGNOFF
  PASS in a full run with setup +78.9 ps, on a build of the 1.1 GHz base outside the release
  ([runs/spares.rst](runs/spares.rst)); it moves cells of both grades, so it waits for the next base of the
  released outline; release 1.2's layouts do not have it, and the flow applies it only to the compact
  derivative (`OUTLINE=compact`), where the drops are 1.11% and 1.67%;
- the compact derivative's metal change, like the released ones, reaches every mask from M1 to M7; its hold
  at FF (+6.9 ps on the base) is 1.5 ps below the released base's; only one outline (64%) was tried for it,
  since the first closed, and its routing demand by region comes from route guides that count pin access in
  full, which ranks regions but is not an overflow figure;
- two control mutants survive, and the specification's Verification section gives the reasons: the flush
  drop during the walk, which no pin or register can show, and a statistics counter's bit 26, which needs
  2^24 cycles or a preload that the testbench rules forbid; only one drawn mutant lands in the per-port
  disables' logic, so eight faulty copies of it were run by hand and each was caught, but no check repeats
  them; the random run does not write the disables, and the strobe combinations are checked only with the
  ports idle;
- the models of `scan_in[1]`, `[2]` and `[5]` to `[14]` differed from the sign-off timer by up to 8.9 ps when
  the top drives them with a BUFx2, on release 1.1's layouts (integration notes); the views of all eight
  layouts of release 1.2 were built (`make views`), and on the bases and revision B of both grades their
  Liberty agrees with the layout within 1.2 ps at SS and 0.4 ps at FF, but the figures of
  those pins with a BUFx2 driving them were not measured again;
- the equivalence proof lets registers without a reset take any value after the reset.

The block is one flat level, so no flat timing across levels applies.

## Using it

The sign-off command `signoff` must be installed; it judges what the project builds, and only its
SIGNOFF PASS counts as signed off. The tools that run each step, and their versions, are in
[tools/README.rst](tools/README.rst). `GRADE=1100` on any make command builds the 1.1 GHz grade instead of
release 1.0's, in folders of its own (`build/acn_1100`, `build/acn_1100_revb`, and `_metal` beside each for the
metal change). The patched sources of the metal change are made in `build/port_disable`.

Times were measured on one machine of 15 cores and 47 GiB. The sign-off's timing audits run on one thread each,
so its runs take about as long with fewer jobs. A full run holds 12 to 14 GB in its first half hour and about
7 GB for the rest, which is the timing audits. Three runs started together used up to 44 GB. With four started
together the system stopped one of the router's rule checks when memory ran out, twice, so run `make signoff`
and `make signoff-1100` one after the other. A fourth run started beside three that were in their audits
took the machine to 45.5 GB, so three at a time is the safe number.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants) of the frozen RTL and, beside them, of the patched RTL of the metal change, and beside those, for each grade and for the compact derivative, synthesis, floorplan, placement with the spare cells, scan stitching, the equivalence proof, the early sign-off run and the floorplan and scan check, four make jobs side by side (9.2 minutes at commit 8b1f332 in a clean clone with an empty home folder, alone on the machine above; run one after the other, they took 28.7 minutes at commit 9fc0823) |
| `make` | the flow through detailed placement, the layout picture and the floorplan check |
| `make gds` | the base revision to the routed database, DEF and GDS (about 5 minutes) |
| `make revb` | revision B by ECO on the routed base, to GDS (about 2 minutes more) |
| `make metal` | the metal change of the per-port disables on the base and on revision B, to GDS (about 2 minutes each) |
| `make equiv-metal` | the changed layouts' netlists proved equal to the patched RTL, through its synthesis (about 5 minutes) |
| `make signoff` | release 1.0's four configurations to GDS, the full sign-off runs two side by side, the own checks on each final layout with revision B's clock tree, change count and equivalence and the metal change's equivalence, then the views and their checks; one full sign-off run took 60 to 130 minutes beside two or three others, and the own checks and views of one grade about an hour more |
| `make signoff-1100` | the same for the 1.1 GHz grade's four configurations |
| `make views` | for every configuration of both grades: Liberty at SS, TT and FF, LEF, netlist, SDC of both modes, SPEF, GDS, pin map and scan order, in `build/acn*/views` |
| `make OUTLINE=compact ...` | any target above for the compact derivative of the 1.0 GHz base, in `build/acn_compact` and `build/acn_compact_metal` |
| `make signoff-compact` | the compact base and its metal change to GDS, both full sign-off runs side by side, the own checks on both layouts, the views and their checks |
| `make regions` | region fill at placement and routing demand by region at placement and global route, in `build/acn*/reports` |
| `make synth-trials` | synthesis at several coalescing sizes, with cell counts by unit |

`build/` holds every result and is not committed. The runs that decided something are recorded in
[runs/](runs/runs.rst).
