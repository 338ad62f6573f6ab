# Russet-ACN

Russet-ACN is the access-counter migration notifier of one GPU memory partition. Four link-ingress ports
carry remote accesses into four set-associative counter-cache banks, which count them per 2 MB region, and
a region whose count reaches the programmed threshold is posted as a 64-bit record on a valid/ready stream
to the ring writer. Control is AXI4-Lite. The block is one flat level, `acn`, in ASAP7 with 18
`fakeregfile_128x64` macros, built in two speed grades from one RTL: 1.0 GHz and 1.1 GHz (SS, 0.63 V, 100 C).

<img src="runs/acn_routed.png" alt="routed layout" width="180">

The picture is release 1.0's base; [runs/acn_1100_routed.png](runs/acn_1100_routed.png) is the 1.1 GHz grade's.

Release 1.0 (1.0 GHz) and the 1.1 GHz speed grade each have two configurations: the base revision, with the
request ports on the west edge, and revision B, with ports 2 and 3 on the north edge, made by ECO on the
routed base. This is **release 1.1**: `signoff run --release` gave **SIGNOFF PASS** on all four configurations in a
clean checkout of commit c832f12, with the lock compared (LOCK PASS). There the layouts of both grades were
built from an empty build folder (`make revb`, then `make revb GRADE=1100`), and `make signoff` then ran to its
end: the base's GDS, both sign-off runs, every own check and the views. `make signoff-1100` ran beside it, and its own checks and views passed, but its revision B sign-off run stopped
when the system ended one of the router's rule checks for want of memory (four full runs side by side); that
run was repeated alone in the same checkout, on the same layouts, and passed. The design, constraints, flow and
sign-off configurations of that commit are those of this commit; later commits change documents and records
only. Revision B's figures were recorded in the working tree on layouts equal to the checkout's (their DEFs
compared). Figures that rest on the macro's typical-only Liberty are estimates. The records are
[runs/grade_1100.rst](runs/grade_1100.rst) for the grade, [runs/hold_buffers.rst](runs/hold_buffers.rst) for
the change to the base that both grades share, and [runs/eco_revb.rst](runs/eco_revb.rst) for revision B.

## Targets and results

Sign-off figures are from the runs named in the last column (SS, 0.63 V, 100 C for setup); own checks ran
on the same layouts.

| target | requirement | 1.0 GHz base | 1.0 GHz revision B | 1.1 GHz base | 1.1 GHz revision B | run |
|---|---|---|---|---|---|---|
| core_clk setup | 1.0 GHz, or 1.1 GHz for the grade, at SS, 5% OCV, 30 ps uncertainty | +31.5 ps | +27.4 ps | +38.6 ps | +35.0 ps | sign-off |
| hold | SS and FF, 8 ps uncertainty | +6.9 ps at SS, +4.4 ps at FF (+2.9 ps at TT) | +6.9, +4.4 ps (+2.9 ps at TT) | +16.0 ps at SS, +8.2 ps at FF | +16.0, +8.1 ps | sign-off |
| cfg_clk | half of core_clk, related | crossings at one core_clk period | same | same | same | sign-off |
| shift mode | 100 MHz | met | met | met | met | sign-off |
| request inputs | 400 ps, 520 ps (revision B); 364 ps, 473 ps at 1.1 GHz | met | met | met | met | sign-off |
| reqP_ready outputs | 400 ps; 364 ps at 1.1 GHz | met | met | met | met | sign-off |
| notification outputs | 400 ps, 500 ps (revision B); 364 ps, 455 ps at 1.1 GHz | met | met | met | met | sign-off |
| ntf_ready input | 400 ps; 364 ps at 1.1 GHz | met | met | met | met | sign-off |
| AXI4-Lite | 900 ps in and out; 818 ps at 1.1 GHz | met | met | met | met | sign-off |
| updates | 4 a cycle | 4.000 | same RTL | 4.000 | same RTL | bench `test=workload` |
| notifications | 1 a cycle | 1.000 | same RTL | 1.000 | same RTL | bench `test=workload` |
| port-to-notification latency | at most 12 cycles | 9 (10 after a one-cycle stall) | same | 9 | same | bench `test=latency` |
| cells | about 48,000 | 47,419 at synthesis (`COALESCE_ENTRIES` = 9) | same netlist | 47,572 at synthesis, from the same RTL at 909 ps | same netlist | synthesis |
| utilization | 56% | 55.7% | 55.7% | 55.8% | 55.8% | own check |
| die | at most 25,300 um2 | 125.1 x 202.0 um, 25,258 um2 | same | same outline, pins and macros | same | sign-off goal |
| outline | 1.6:1, long side north-south | 1.615:1 | same | same | same | own check |
| pin sides | west, north after the ECO, east, south | 264 west, 66 east, 143 south | 132 west, 132 north, 66 east, 143 south | as 1.0 GHz | as 1.0 GHz | own check |
| routing layers | M1 to M7 | nothing above M7 | same | same | same | sign-off |
| SLVT | at most 28% of cells | 6.3% | 6.4% | 12.6% | 12.6% | own check |
| clock skew | 80 ps | 62.9 ps at SS, 42.6 ps at FF over all sinks | 63.0, 42.7 ps | 57.0, 40.4 ps | 57.0, 40.5 ps | own check |
| static IR drop | 3% per rail, 3 mW per macro (3.3 mW at 1.1 GHz) | VDD 1.70%, VSS 2.00% (aim 2%) | VDD 1.70%, VSS 2.00% | VDD 1.82%, VSS 2.16% (aim 2%) | VDD 1.83%, VSS 2.16% | sign-off |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | same | same | same | sign-off |
| coverage | 90% lines and branches | 100% and 100% | same RTL | same | same | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 100%, 90% | same RTL | same | same | sign-off |
| scan | 16 chains, shift through each | 11,362 flops, each in its place in its chain | same chains | 11,362 flops | same chains | own check |
| ECO changes | at most 3% of instances | not applicable | 180 of 61,549 (0.29%); sign-off counts 192 against a goal of 1,846 | not applicable | 156 of 61,206 (0.25%); sign-off counts 169 against 1,836 | own check, sign-off |
| ECO clock tree | matches the base | not applicable | same cells, places, sinks and wires; insertion within 2.5 ps at SS and 1.4 ps at FF | not applicable | same cells, places, sinks and wires; insertion within 1.2 ps at SS and 0.7 ps at FF | own check, sign-off frozen |
| ECO equivalence | ECO netlist equal to the frozen RTL | not applicable | proved | not applicable | proved | equivalence, sign-off |

## Status

Closed:
- specification (`doc/spec.rst`, with the 1.1 GHz grade's clocking and budgets), interface note
  (`doc/interface.rst`), design review table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, with both grades' budgets, insertion delays and views);
- the reference model (`model/`), the RTL (`rtl/`, frozen at 406d9d4: [runs/rtl_freeze.rst](runs/rtl_freeze.rst))
  and the self-checking testbench (`tb/`), locked as released, passing on the RTL and on every netlist;
- constraints for the functional and shift modes of both grades and revisions (`constraints/`);
- the flow from synthesis to GDS (`flow/`) and revision B's ECO (`eco/`), one flow and one ECO script for both
  grades, selected by `GRADE`;
- the 1.1 GHz grade, closed in release 1.0's outline, pins and macro places by synthesis and repair at 909 ps
  (SLVT on 12.6% of the cells) and by macro clock buffers of all three threshold voltages; the leaf nets of
  the clock tree keep the default spacing (the specification's Speed grade section gives the cost);
- hold buffers: the scan chains are stitched again by clock leaf once the tree stands, which took the base's
  hold buffers from 4,688 to 2,260 (372.8 to 186.8 um2 of the cells) and the grade's to 1,290;
- the Liberty models now time gates input by input as the sign-off timer does; against it they agree within
  0.9 ps at SS and 0.5 ps at FF on release 1.0's base, where they were up to 14.2 ps pessimistic;
- the project's own checks on all four final layouts: scan shift through every chain with each flop's place
  checked against the final order, four-state reset simulations, SLVT share, skew, routed utilization
  (55.5% to 58%), outline and pin sides, the equivalence of the base's final netlist, and for revision B the
  clock tree match, the changed-instance count and the equivalence of its netlist, each check shown to refuse
  a bad input; hand-off views of all four configurations (`make views`) with their checks;
- revision B keeps every clock wire of its base: the ECO holds the clock nets as special nets while it routes,
  and routes its own nets at double spacing, so that they keep a free track beside the held clock wires
  ([runs/eco_revb.rst](runs/eco_revb.rst), three tries with their figures);
- run times, now given with the machine that they were measured on (below).

Open:
- hold at TT on release 1.0's base is +2.9 ps (the flow repairs hold at SS and FF);
- two control mutants survive, and the specification's Verification section gives the reasons: the flush
  drop during the walk, which no pin or register can show, and a statistics counter's bit 26, which needs
  2^24 cycles or a preload that the testbench rules forbid;
- the VSS drop is 2.00% at 1.0 GHz, at the grid's 2% aim, and 2.16% at 1.1 GHz, above it, at the clock buffer of
  the queue macro `u_ntf_queue.u_queue1` (the limit is 3%); the integration notes give what is left to the top;
- the models of `scan_in[1]`, `[2]` and `[5]` to `[14]` differ from the sign-off timer by up to 8.9 ps when
  the top drives them with a BUFx2, because their unbuffered nets are a lumped capacitance in Liberty
  (integration notes);
- the equivalence proof lets registers without a reset take any value after the reset. The netlist of the
  first chain restitching, which had moved a buffer shared by `scan_out` and functional loads, was refused by
  the equivalence job only because no proof was found in 530 s, not by a counterexample; the four-state reset
  check found the fault.

The block is one flat level, so no flat timing across levels applies.

## Using it

The sign-off command `signoff` must be installed; it judges what the project builds, and only its
SIGNOFF PASS counts as signed off. The tools that run each step, and their versions, are in
[tools/README.rst](tools/README.rst). `GRADE=1100` on any make command builds the 1.1 GHz grade instead of
release 1.0's, in folders of its own (`build/acn_1100`, `build/acn_1100_revb`).

Times were measured on one machine of 15 cores and 47 GiB. The sign-off's timing audits run on one thread each,
so its runs take about as long with fewer jobs. Two full runs side by side, with other work, used up to 32 GB.
`make signoff` and `make signoff-1100` started together run four full runs side by side, and on that machine
the system stopped one of the router's rule checks when memory ran out, so run the two targets one after the
other.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), then for each grade synthesis, floorplan, placement, scan stitching, the equivalence proof, the early sign-off run and the floorplan and scan check (12 minutes alone, 16 to 20 beside other runs, on the machine above) |
| `make` | the flow through detailed placement, the layout picture and the floorplan check |
| `make gds` | the base revision to the routed database, DEF and GDS (about 5 minutes) |
| `make revb` | revision B by ECO on the routed base, to GDS (about 2 minutes more) |
| `make signoff` | release 1.0's two configurations to GDS, the full sign-off run of each side by side, the own checks on each final layout with revision B's clock tree, change count and equivalence, then the views and their checks; one full sign-off run took 60 to 90 minutes beside other runs and up to 160 with four runs side by side, and the own checks and views of one grade about 40 more |
| `make signoff-1100` | the same for the 1.1 GHz grade's two configurations |
| `make views` | for both revisions of both grades: Liberty at SS, TT and FF, LEF, netlist, SDC of both modes, SPEF, GDS, pin map and scan order, in `build/acn*/views` (about 5 minutes) |
| `make synth-trials` | synthesis at several coalescing sizes, with cell counts by unit |

`build/` holds every result and is not committed. The runs that decided something are recorded in
[runs/](runs/runs.rst).
