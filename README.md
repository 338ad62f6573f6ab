# Russet-ACN

Russet-ACN is the access-counter migration notifier of one GPU memory partition. Four link-ingress ports
carry remote accesses into four set-associative counter-cache banks, which count them per 2 MB region, and
a region whose count reaches the programmed threshold is posted as a 64-bit record on a valid/ready stream
to the ring writer. Control is AXI4-Lite. The block is one flat level, `acn`, in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C), with 18 `fakeregfile_128x64` macros.

<img src="runs/acn_routed.png" alt="routed layout" width="180">

Both revisions are signed off. The base revision (request ports on the west edge) and revision B (ports 2 and
3 on the north edge, made by ECO on the routed base) each gave **SIGNOFF PASS** in the sign-off runs recorded
in `runs/signoff.csv`, on the layouts that the flow builds from commit cf8bcb9 on (later commits change no flow
input), and the project's own checks pass on both final layouts. This is **release 1.0**: `signoff run --release` gave SIGNOFF PASS on both configurations in a clean checkout of commit c52809c, whose design, constraints, flow and sign-off configuration are those of this commit. Figures that rest on the
macro's typical-only Liberty are estimates. The records are [runs/outline_56.rst](runs/outline_56.rst) for the
base and [runs/eco_revb.rst](runs/eco_revb.rst) for revision B.

## Targets and results

| target | requirement | base revision | revision B | run |
|---|---|---|---|---|
| core_clk setup | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | +34.3 ps | +24.3 ps | sign-off |
| hold | SS and FF, 8 ps uncertainty | +17.2 ps at SS, +8.7 ps at FF | +17.2 ps at SS, +8.7 ps at FF | sign-off |
| cfg_clk | 500 MHz, related to core_clk | timed together, crossings at one core_clk period | same | sign-off |
| shift mode | 100 MHz | setup and hold met | met | sign-off |
| request inputs | 400 ps (base), 520 ps (revision B) | met | met | sign-off |
| reqP_ready outputs | 400 ps | met | met | sign-off |
| notification outputs | 400 ps (base), 500 ps (revision B) | met | met, +119.1 ps at SS | sign-off |
| ntf_ready input | 400 ps | met | met | sign-off |
| AXI4-Lite | 900 ps in and out | met | met | sign-off |
| port register skew | sign-off's bound of 50 ps | 14.9 ps at SS | 14.3 ps at SS | sign-off |
| updates | 4 a cycle | 4.000 | same RTL | bench `test=workload` |
| notifications | 1 a cycle | 1.000 | same RTL | bench `test=workload` |
| port-to-notification latency | at most 12 cycles | 9 (10 after a one-cycle stall) | same RTL, no stage added | bench `test=latency` |
| cells | about 48,000 | 47,419 at synthesis (`COALESCE_ENTRIES` = 9) | same netlist | synthesis |
| utilization | 56% | 56.4% (cells, taps and macros over the core) | 56.4% | own check |
| die | at most 25,300 um2 (locked goal) | 125.1 x 202.0 um, 25,258 um2 | same outline | sign-off goal |
| outline | 1.6:1, long side north-south | 1.615:1 | same | own check |
| pin sides | west, north after the ECO, east, south | 264 west, 66 east, 143 south | 132 west, 132 north, 66 east, 143 south | own check |
| routing layers | M1 to M7 | nothing above M7 | same | sign-off |
| SLVT | at most 28% of cells | 6.8% | 6.8% | own check |
| clock skew | 80 ps | 68.4 ps at SS, 44.6 ps at FF over all sinks | 68.5 ps at SS, 44.6 ps at FF | own check |
| static IR drop | 3% per rail, 3 mW per macro | VDD 1.65%, VSS 1.95% (aim 2%) | VDD 1.66%, VSS 1.95% | sign-off |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | same | sign-off |
| coverage | 90% lines and branches | 100% and 100% | same RTL | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 100%, 90% | same RTL | sign-off |
| scan | 16 chains, shift through each | 11,362 flops, each in its place in its chain | same chains | own check |
| ECO changes | at most 3% of instances | not applicable | 166 of 63,693 (0.26%); sign-off counts 169 against a goal of 1,910 | own check, sign-off |
| ECO clock tree | matches the base | not applicable | same cells, places, sinks and wires; insertion within 2.6 ps at SS and 1.3 ps at FF | own check, sign-off frozen |
| ECO equivalence | ECO netlist equal to the frozen RTL | not applicable | proved | equivalence, sign-off |

## Status

Closed:
- specification (`doc/spec.rst`), interface note (`doc/interface.rst`), design review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`);
- the reference model (`model/`), the RTL (`rtl/`, frozen at 406d9d4: [runs/rtl_freeze.rst](runs/rtl_freeze.rst))
  and the self-checking testbench (`tb/`), passing on the RTL and on the netlists of both revisions;
- constraints for the functional and shift modes, and revision B's functional constraints (`constraints/`);
- the flow from synthesis to GDS (`flow/`) at the 56% outline, and revision B's ECO (`eco/`);
- the full sign-off of both revisions and the project's own checks on each final layout: scan shift through
  every chain with each flop's place checked against the stitching order, four-state reset simulations, SLVT
  share, skew, routed utilization (at least 55.5%), outline and pin sides, and for revision B the clock tree
  match and the changed-instance count, each shown to refuse a bad input;
- hand-off views of both revisions (`make views`), with pin maps and scan order, a check of the Liberty
  models against the block's own port timing and a check of the interface note's pin tables.

Open:
- `make signoff` built both revisions from a clean checkout and ran every own check, but the recorded and
  release sign-off runs were started by hand in that checkout, and the target has not run end to end since it
  was changed to run the two sign-offs side by side;
- two control mutants survive, and the specification's Verification section gives the reasons: the flush
  drop during the walk, which no pin or register can show, and a statistics counter's bit 26, which needs
  2^24 cycles or a preload that the testbench rules forbid;
- the VSS drop is 1.95%, close to the grid's 2% aim (the limit is 3%), and the macros lead the register
  mean by up to 53 ps at SS against a plan of 45;
- the Liberty models were compared with the layout flow's timer, not the sign-off timer (integration notes,
  What is not checked);
- the equivalence proof lets registers without a reset take any value after the reset.

The block is one flat level, so no flat timing across levels applies.

## Using it

The sign-off command `signoff` must be installed; it judges what the project builds, and only its
SIGNOFF PASS counts as signed off. The tools that run each step, and their versions, are in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), then synthesis, floorplan, placement, scan stitching, the equivalence proof, the early sign-off run and the floorplan and scan check (about 10 minutes) |
| `make` | the flow through detailed placement, the layout picture and the floorplan check |
| `make gds` | the base revision to the routed database, DEF and GDS (about 5 minutes) |
| `make revb` | revision B by ECO on the routed base, to GDS (about 2 minutes more) |
| `make signoff` | both revisions to GDS, the full sign-off run of each, side by side (about 80 minutes and 29 GB together), the own checks on each final layout with revision B's clock tree, change count and equivalence, then the views and their checks (about 40 minutes) |
| `make views` | for each revision: Liberty at SS, TT and FF, LEF, netlist, SDC of both modes, SPEF, GDS, pin map and scan order, in `build/acn/views` and `build/acn_revb/views` |
| `make synth-trials` | synthesis at several coalescing sizes, with cell counts by unit |

`build/` holds every result and is not committed. The runs that decided something are recorded in
[runs/](runs/runs.rst).
