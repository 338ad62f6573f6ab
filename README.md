# Russet-ACN

Russet-ACN is the access-counter migration notifier of one GPU memory partition. Four link-ingress ports
carry remote accesses into four set-associative counter-cache banks, which count them per 2 MB region, and
a region whose count reaches the programmed threshold is posted as a 64-bit record on a valid/ready stream
to the ring writer. Control is AXI4-Lite. The block is one flat level, `acn`, in ASAP7 with 18
`fakeregfile_128x64` macros, built in two speed grades from one RTL: 1.0 GHz and 1.1 GHz (SS, 0.63 V, 100 C).

<img src="runs/acn_routed.png" alt="routed layout" width="180">

The picture is the 1.0 GHz base of release 1.4; [runs/acn_1100_routed.png](runs/acn_1100_routed.png) is the
1.1 GHz grade's, and [runs/acn_metal_routed.png](runs/acn_metal_routed.png) the 1.0 GHz base with the metal change.

The 1.0 GHz grade and the 1.1 GHz grade each have two configurations: the base revision, with the request
ports on the west edge, and revision B, with ports 2 and 3 on the north edge, made by ECO on the routed base.
Every base carries spare cells, and on each of the four a metal-only change adds per-port disables to CONTROL
(the interface note's Per-port disables). A compact derivative of the 1.0 GHz base stands in a smaller outline
at 64% (die 22,086 um2, 12.6% below the released 25,258 um2), with its own metal change. That makes ten
configurations.

**Release 1.4 is signed off in all ten configurations.** It mends two defects of the RTL that showed at
the pins: the crossbar's priority passed over idle ports, so contending ports were not served in turn, and a
flush written on the last edge of the initialization walk ran a second walk. The mends change the RTL of every
configuration (commit ae5e3cd), so all ten were laid out again, and the flow and revision B's ECO each gained
one fix on the way ([runs/mended_rtl.rst](runs/mended_rtl.rst)). The layouts and figures below come from the
build of commit 509b209; the commits after it change documents, records and comments only. Full sign-off
runs with `--record`, in clean checkouts of 509b209 inside the project's folder with the lock compared, gave
SIGNOFF PASS for every configuration. The release bars (`--release`) then ran on all ten, in clean checkouts of
6b796be and 755c924 inside the project's folder on the same build, with the lock compared and each
run's figures held to its record: every one gave SIGNOFF PASS, so release 1.4 is declared.

Releases 1.2 and 1.3 were signed off and declared on the RTL before the mends. Checking out 5d3b65a rebuilds
their ten layouts, and [runs/metal_eco.rst](runs/metal_eco.rst) and [runs/compact.rst](runs/compact.rst) hold
their runs. Figures that rest on the macro's typical-only Liberty are estimates.

## Targets and results

Sign-off figures are from full sign-off runs with `--record` (SS, 0.63 V, 100 C for setup), one for each
configuration, on the build of commit 509b209; own checks ran on the same layouts.

| target | requirement | 1.0 GHz base | 1.0 GHz revision B | 1.1 GHz base | 1.1 GHz revision B | run |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** | **PASS** | **PASS** | **PASS** | sign-off |
| core_clk setup | 1.0 GHz, or 1.1 GHz for the grade, at SS, 5% OCV, 30 ps uncertainty | +36.9 ps | +30.4 ps | +30.0 ps | +18.6 ps | sign-off |
| hold | SS and FF, 8 ps uncertainty | +28.4 ps at SS, +11.0 ps at FF (+18.8 ps at TT) | +27.4, +9.9 ps (+18.2 ps at TT) | +30.1 ps at SS, +12.0 ps at FF (+18.1 ps at TT) | +30.1, +12.0 ps (+18.1 ps at TT) | sign-off |
| cfg_clk | half of core_clk, related | crossings at one core_clk period | same | same | same | sign-off |
| shift mode | 100 MHz | met | met | met | met | sign-off |
| port budgets | 400 ps, 520 ps inputs and 500 ps notification outputs (revision B), 900 ps AXI4-Lite; 91% of these at 1.1 GHz | met | met | met | met | sign-off |
| updates, notifications | 4 and 1 a cycle | 4.000, 1.000 | same RTL | 4.000, 1.000 | same RTL | bench `test=workload` |
| port-to-notification latency | at most 12 cycles | 9 (10 after a one-cycle stall) | same | 9 | same | bench `test=latency` |
| contending ports | served round-robin | even shares for every subset of 2, 3 and 4 ports | same RTL | same RTL | same RTL | bench `test=merge,contention` |
| flush on the walk's last edges | completed by the walk, ports open by the 134th edge | ports open on the 131st or 132nd edge | same RTL | same RTL | same RTL | bench `test=core_reset,walk_flush` |
| cells | about 48,000 | 47,654 at synthesis (`COALESCE_ENTRIES` = 9), and 686 spare cells | same netlist | 47,528 at synthesis, and 686 spare cells | same netlist | synthesis |
| utilization | 56% | 56.4% (spares 90.0 um2 of it) | 56.4% | 56.3% | 56.3% | own check |
| die | at most 25,300 um2 | 125.1 x 202.0 um, 25,258 um2 | same | same outline, pins and macros | same | sign-off goal |
| outline, pin sides | 1.6:1, long side north-south; west, north after the ECO, east, south | 1.615:1; 264 west, 66 east, 143 south | 132 west, 132 north, 66 east, 143 south | as 1.0 GHz | as 1.0 GHz | own check |
| routing layers | M1 to M7 | nothing above M7 | same | nothing above M7 | same | sign-off |
| SLVT | at most 28% of cells | 6.9% | 7.0% | 6.3% | 6.4% | own check |
| clock skew | 80 ps | 79.5 ps at SS, 48.6 ps at FF over all sinks | 79.1, 48.3 ps | 58.6, 37.2 ps | 60.1, 38.1 ps | own check |
| static IR drop | 3% per rail, 3 mW per macro (3.3 mW at 1.1 GHz) | VDD 1.63%, VSS 1.95% (aim 2%) | VDD 1.63%, VSS 1.95% | VDD 1.95%, VSS 2.10% (aim 2%) | VDD 1.96%, VSS 2.10% | sign-off |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | same | 0 router violations, DRC and LVS pass | same | sign-off |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | 100%, 100%; 97%, 90% | same RTL | same | same | sign-off |
| scan | 16 chains, shift through each | 11,471 flops (108 of them spare), each in its place in its chain | same chains | 11,471 flops | same chains | own check |
| spare cells | every spare of its type, in its place, unused | 686 | 686 | 686 | 686 | own check |
| ECO changes | at most 3% of instances | not applicable | 185 of 63,341 (0.29%); sign-off counts 201 against a goal of 1,862 | not applicable | 216 of 62,531 (0.35%); sign-off counts 240 against a goal of 1,863 | own check, sign-off |
| ECO clock tree | matches the base | not applicable | same cells, places, sinks and wires; insertion within 2.6 ps at SS and 1.4 ps at FF | not applicable | same cells, places, sinks and wires; insertion within 2.0 ps at SS and 1.2 ps at FF | own check, sign-off frozen |
| ECO equivalence | ECO netlist equal to the frozen RTL | not applicable | proved | not applicable | proved | equivalence, sign-off |

The metal change of the per-port disables, on each of the four above. Its targets are those of its start,
with the patched RTL as the reference.

| target | requirement | 1.0 GHz base | 1.0 GHz revision B | 1.1 GHz base | 1.1 GHz revision B | run |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** | **PASS** | **PASS** | **PASS** | sign-off |
| setup at SS, hold at FF, IR | as the start's | +35.8 ps, +10.5 ps (+18.8 ps at TT), VDD 1.63%, VSS 1.95% | +29.5 ps, +10.5 ps (+18.2 ps at TT), VDD 1.63%, VSS 1.95% | +30.0 ps, +12.0 ps (+18.1 ps at TT), VDD 1.95%, VSS 2.10% | +19.5 ps, +12.0 ps (+18.1 ps at TT), VDD 1.96%, VSS 2.10% | sign-off |
| metal only | no instance added, removed, moved or resized | 51 spares used; 0 cells added, removed, resized or moved, 84 nets routed again | 51 spares; 0 cells changed, 84 nets | 51 spares; 0 cells changed, 83 nets | 51 spares; 0 cells changed, 83 nets | ECO script, sign-off frozen |
| masks | as few as the change allows | M1 to M7 and their cuts | same | same | same | [runs/metal_eco.rst](runs/metal_eco.rst) |
| new paths, setup at SS | as the start's | +280.8 ps | +336.7 ps | +180.9 ps | +204.2 ps | ECO report |
| new paths, hold at FF | as the start's | +34.0 ps | +31.7 ps | +32.1 ps | +30.4 ps | ECO report |
| equivalence | equal to the patched RTL | proved in two steps | proved | proved | proved | own proof, sign-off equiv |
| bench | the patched bench's runs pass, on the RTL and on the changed netlists | 12 of 12 on the patched RTL and on the changed netlist | same | same | same | sign-off bench, gatesim |
| coverage, mutants | as the base | 100%, 100%; 97%, 90% | same RTL | same | same | sign-off function checks |
| own checks | scan, reset, skew, utilization, SLVT, pins, spares | pass | pass | pass | pass | own checks |

The compact derivative. Its targets are the base revision's, with the die goal of its own
([runs/compact.rst](runs/compact.rst) for its outline).

<img src="runs/acn_compact_routed.png" alt="compact routed layout" width="160">

| target | requirement | compact base | compact base with the metal change | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** | **PASS** | sign-off |
| core_clk setup | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | +46.6 ps | +46.1 ps | sign-off |
| hold | SS and FF, 8 ps uncertainty | +30.1 ps at SS, +11.6 ps at FF (+17.7 ps at TT) | +30.1, +11.6 ps (+17.7 ps at TT) | sign-off |
| port budgets, shift mode, cfg_clk | as the base revision | met | met | sign-off |
| die | at most 22,200 um2 | 116.86 x 189.00 um, 22,086 um2 | same | sign-off goal |
| utilization | 63.5% to 66% for the compact outline | 64.6% (spares 90.0 um2 of it) | 64.6% | own check |
| outline, pin sides | 1.6:1, long side north-south; base revision's edges and order | 1.617:1; 264 west, 66 east, 143 south | same | own check |
| loop channels | at least 15.5 um | 16.26 um at the narrowest | same | own check |
| SLVT | at most 28% of cells | 6.5% | 6.5% | own check |
| clock skew | 80 ps | 63.3 ps at SS, 45.1 ps at FF over all sinks | 63.3, 45.1 ps | own check |
| static IR drop | 3% per rail, 3 mW per macro, in the compact slot's M8 phase | VDD 1.08%, VSS 1.68% (aim 2%) | VDD 1.08%, VSS 1.68% | sign-off |
| DRC, LVS, routing | clean, M1 to M7 | 0 router violations, DRC and LVS pass | same | sign-off |
| scan | 16 chains, shift through each | 11,471 flops, each in its place in its chain | same chains | own check |
| spare cells | every spare of its type, in its place | 686, unused | 51 used | own check |
| metal only | no instance added, moved or resized | not applicable | 51 spares, 84 nets | ECO script |
| new paths of the change | setup at SS, hold at FF | not applicable | +154.1 ps, +25.3 ps | ECO report |
| equivalence | netlist equal to the RTL, or to the patched RTL for the change | proved | proved in two steps | own proof; sign-off equiv |

## Status

`make signoff` builds and signs off all ten configurations from a clean checkout. Its run in a clean clone
of commit 2cbebfc rebuilt release 1.4's layouts (the pictures and feed points came out as committed, and
every sign-off figure equals its recorded row), passed every own check and view check on all ten layouts,
and gave SIGNOFF PASS for the eight configurations of both grades; the compact base and its metal change
passed in a second clean clone of the same commit, by the same targets
([runs/make_signoff.rst](runs/make_signoff.rst)).

Closed in release 1.4:
- the crossbar's priority now passes to the first port that a bank refused, so contending ports are served
  in turn whatever ports are idle, and a flush that reaches the core in the cycle after a walk is completed
  by that walk; two tests (`contention`, `walk_flush`) fail on the RTL before the mends and pass after them,
  in the testbench and in the per-port disables' bench patch ([runs/mended_rtl.rst](runs/mended_rtl.rst));
- all ten configurations laid out again from the mended RTL by the same flow, in the same outlines, pins,
  macro places and spare islands; revision B's ECO now gives the free cells of request-input paths that
  repair leaves short their SLVT form (the 1.1 GHz revision B was at -7.2 ps without it), and the repair on
  the extracted routes now aims at 10 ps of hold (sign-off had found -1.2 ps at FF on a scan input);
- SIGNOFF PASS in full runs with `--record` for all ten configurations, and SIGNOFF PASS with the
  release bars (`--release`) on all ten, so release 1.4 is declared;
- our own checks passed on all ten layouts, each refusing its bad inputs: scan shift through every chain,
  the four-state reset simulation on the netlist and the RTL, skew, utilization, SLVT share, outline and pins,
  spares, the loop channels of the compact outline, revision B's clock tree and change count, the
  equivalence of each final netlist and the two-step proof of each metal change; the views of all ten
  layouts were written again, and the port timing and pin tables of the bases, revision B and the compact
  base checked against their layouts;
- the interface note settles the open cases that verification had to guess at (the response to an
  unaligned unmapped address, strobes, the edge at which a counter takes its event, the busy bits and the
  ports opening, requests accepted on a flush write's edge, the walk's bound, writes and records on a
  reset's first edge), and the integration notes give the phase error of `cfg_clk` that the crossing paths
  allow, from the sign-off runs' parasitics (`make clock-phase`);
- CI passed in a clean clone with an empty home folder at commit 509b209 in 10.2 minutes, beside two
  full sign-off runs and our own checks.

Open:
- `make signoff` has not yet run to its end in one piece: ten runs two at a time take about seven hours on
  this machine, and its run at 2cbebfc was stopped during its own compact runs;
- the 1.0 GHz base's skew is 79.5 ps at SS against the 80 ps target: the macro clock buffer of one macro
  leads the register mean by 61.4 ps, where the plan asks for about 45;
- the grid's 2% aim: the 1.0 GHz layouts drop 1.95% on VSS, and the 1.1 GHz grade's drop is given above
  against the aim (limit 3%); the peaks lie at the clock buffers of the queue macro `u_ntf_queue.u_queue1`
  and of bank 3's macros, at the end of rails fed from one side; each buffer on the nearest pair of core
  straps (no track spent) is applied only in the compact flow, where the drops stay well under the aim;
  release 1.4 was laid out for the RTL mends alone and does not take it into the released outline;
- every metal change, the compact one included, reaches every mask from M1 to M7: the ~ENABLE nets that it
  cuts run on M6 and M7, and a cheaper insertion that kept M6 and M7 cost the request inputs their setup
  margin ([runs/metal_eco.rst](runs/metal_eco.rst));
- the compact derivative: only one outline (64%) was tried, since the first closed, and its routing demand
  by region comes from route guides that count pin access in full, which ranks regions but is not an
  overflow figure;
- three mutants survive, two of them in the control draw, and the specification's Verification section
  gives the reasons: the flush drop during the walk and the drop gate of the cycle after it, which no pin or
  register can show, and a
  statistics counter's bit 26, which needs 2^24 cycles or a preload that the testbench rules forbid; only one
  drawn mutant lands in the per-port disables' logic, so eight faulty copies of it were run by hand in
  release 1.2 and each was caught, but no check repeats them; the random run does not write the disables,
  and the strobe combinations are checked only with the ports idle;
- the models of `scan_in[1]`, `[2]` and `[5]` to `[14]` differed from the sign-off timer by up to 8.9 ps when
  the top drives them with a BUFx2, on release 1.1's layouts (integration notes); the views of release 1.4
  agree with the layout within 0.8 ps at SS and 0.5 ps at FF, but the figures of those pins with a BUFx2
  driving them were not measured again;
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
together the system stopped one of the router's rule checks when memory ran out, twice. A fourth run started
beside three that were in their audits took the machine to 45.5 GB, so three at a time is the safe number,
and `make signoff` runs two at a time beside the own checks.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants) of the RTL and, beside them, of the patched RTL of the metal change, and beside those, for each grade and for the compact derivative, synthesis, floorplan, placement with the spare cells, scan stitching, the equivalence proof, the early sign-off run and the floorplan and scan check, four make jobs side by side (10.2 minutes at commit 509b209 in a clean clone with an empty home folder, beside two full sign-off runs; 9.2 minutes alone on the machine at commit 8b1f332) |
| `make` | the flow through detailed placement, the layout picture and the floorplan check |
| `make gds` | the base revision to the routed database, DEF and GDS (about 5 minutes) |
| `make revb` | revision B by ECO on the routed base, to GDS (about 2 minutes more) |
| `make metal` | the metal change of the per-port disables on the base and on revision B, to GDS (about 2 minutes each) |
| `make equiv-metal` | the changed layouts' netlists proved equal to the patched RTL, through its synthesis (about 5 minutes) |
| `make signoff` | every configuration: the layouts of the 1.0 GHz grade, the 1.1 GHz grade and the compact derivative to GDS, one group after the other, then the ten full sign-off runs two side by side, and beside them each group's own checks (revision B's clock tree, change count and equivalence, and the metal changes' equivalence among them), views and view checks; one full sign-off run took 60 to 130 minutes beside two or three others, and the own checks and views of one grade about an hour |
| `make signoff-1000`, `make signoff-1100`, `make signoff-compact` | the same for one group alone: the 1.0 GHz grade's four configurations, the 1.1 GHz grade's four, or the compact base and its metal change |
| `make views` | for every configuration of both grades: Liberty at SS, TT and FF, LEF, netlist, SDC of both modes, SPEF, GDS, pin map and scan order, in `build/acn*/views` |
| `make OUTLINE=compact ...` | any target above for the compact derivative of the 1.0 GHz base, in `build/acn_compact` and `build/acn_compact_metal` |
| `make clock-phase PHASE_RUN=build/signoff/acn` | the phase error of `cfg_clk` against `core_clk` that the crossing paths allow, at SS and FF, on a sign-off run's layout and parasitics |
| `make regions` | region fill at placement and routing demand by region at placement and global route, in `build/acn*/reports` |
| `make synth-trials` | synthesis at several coalescing sizes, with cell counts by unit |

`build/` holds every result and is not committed. The runs that decided something are recorded in
[runs/](runs/runs.rst).
