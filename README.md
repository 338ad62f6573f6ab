# Russet-ACN

Russet-ACN is the access-counter migration notifier of one GPU memory partition. Four link-ingress ports
carry remote accesses into four set-associative counter-cache banks, which count them per 2 MB region, and
a region whose count reaches the programmed threshold is posted as a 64-bit record on a valid/ready stream
to the ring writer. Control is AXI4-Lite. The block is one flat level, `acn`, in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C), with 18 `fakeregfile_128x64` macros.

<img src="runs/acn_placed.png" alt="placed layout" width="180">

The design is **not signed off**. The flow reaches detailed placement; clock tree, routing, GDS and the
full sign-off run are open. Figures below come from commit 406d9d4.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock | core_clk 1.0 GHz, cfg_clk 500 MHz | placed setup slack +88.0 ps at SS, ideal clocks | trial placement |
| cells | about 48,000 | 47,419 at synthesis (COALESCE_ENTRIES = 9) | trial placement |
| updates | 4 a cycle | 4.000 | bench `test=workload` |
| notifications | 1 a cycle | 1.000 | bench `test=workload` |
| port-to-notification latency | at most 12 cycles | 9 (10 after a one-cycle stall) | bench `test=latency` |
| utilization | 56% | 53.0% placed, 56.9% projected after layout | trial placement |
| outline | 1.6:1, long side north-south | 126.8 x 204.1 um, 1.61:1 | trial placement |
| SLVT | at most 28% of cells | 6.9% at synthesis | trial placement |
| routing layers | M1 to M7 | M2 to M7 signals set; not routed yet | open |
| clock skew | 80 ps | no clock tree yet | open |
| hold | SS and FF | not timed yet | open |
| static IR drop | 3% per rail | not run | open |
| revision B | ECO within 3% of instances | pin map written; ECO not run | open |

## Status

Closed:
- specification (`doc/spec.rst`), interface note (`doc/interface.rst`) and design review table
  (`doc/design_review.rst`);
- the reference model (`model/`), the RTL (`rtl/`) and the self-checking testbench (`tb/`): all twelve
  runs pass, with coverage above 90% of lines and branches;
- constraints for the functional and shift modes (`constraints/`);
- the flow through detailed placement, with the stitched netlist proved equal to the RTL.

Open:
- mutants: 12 of 20 control mutants are caught, 14 are needed;
- clock trees, repair at both corners, routing, GDS and the full sign-off run;
- the project's own scripts for scan shift, four-state reset, SLVT share, skew and routed utilization;
- revision B by ECO, the hand-off views and the integration notes;
- the locked planned size, `cells = 96000`, is twice the specification's 48,000 (listed in
  `signoff/pending`).

## Using it

The sign-off command `signoff` must be installed; it judges what the project builds, and only its
SIGNOFF PASS counts as signed off. The tools that run each step, and their versions, are in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), then synthesis, floorplan, placement, scan stitching, the equivalence proof, the early sign-off run and the floorplan and scan check |
| `make` | the flow through detailed placement, the layout picture and the floorplan check |
| `make synth-trials` | synthesis at several coalescing sizes, with cell counts by unit |

`build/` holds every result and is not committed. The runs that decided something are recorded in
[runs/](runs/runs.rst).
