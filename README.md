# Russet-ACN

Russet-ACN is the access-counter migration notifier of one GPU memory partition. Four link-ingress ports
carry remote accesses into four set-associative counter-cache banks, which count them per 2 MB region, and
a region whose count reaches the programmed threshold is posted as a 64-bit record on a valid/ready stream
to the ring writer. Control is AXI4-Lite. The block is one flat level, `acn`, in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C), with 18 `fakeregfile_128x64` macros.

<img src="runs/acn_routed.png" alt="routed layout" width="180">

The base revision is signed off: the full sign-off run gave **SIGNOFF PASS** on the layout of commit
49eb7f9, and the project's own checks pass. Revision B (the ECO) is not done yet. Every figure below comes
from that commit's `make signoff` (record: [runs/port_buffers_and_grid.rst](runs/port_buffers_and_grid.rst)),
unless its row names another run. Figures that rest on the macro's typical-only Liberty are estimates.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core_clk setup | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | +37.5 ps (TT +222.7, FF +302.3) | sign-off |
| hold | SS and FF, 8 ps uncertainty | +5.2 ps at SS, +3.6 ps at FF | sign-off |
| cfg_clk | 500 MHz, related to core_clk | timed together, crossings at one core_clk period | sign-off |
| shift mode | 100 MHz | setup and hold met in both modes | sign-off |
| request port budgets | 400 ps in, 400 ps ready out | met; port registers within 13.5 ps of the mean arrival | sign-off |
| notification budgets | 400 ps out, 400 ps ready in | met | sign-off |
| AXI4-Lite budgets | 900 ps in and out | met | sign-off |
| updates | 4 a cycle | 4.000 | bench `test=workload` |
| notifications | 1 a cycle | 1.000 | bench `test=workload` |
| port-to-notification latency | at most 12 cycles | 9 (10 after a one-cycle stall) | bench `test=latency` |
| cells | about 48,000 | 47,419 at synthesis (`COALESCE_ENTRIES` = 9) | trial placement |
| utilization | 56% | 54.7% (cells, taps and macros over the core) | sign-off, own check |
| outline | 1.6:1, long side north-south | 126.8 x 204.1 um, 1.61:1 | own check |
| routing layers | M1 to M7 | signals on M2 to M7, nothing above M7 | sign-off |
| SLVT | at most 28% of cells | 7.1% (5.5% with taps and fill) | own check |
| clock skew | 80 ps | 66.6 ps over all sinks at SS, 41.0 ps at FF (sign-off's register skew 30.9 ps) | own check |
| static IR drop | 3% per rail, 3 mW per macro | VDD 1.69%, VSS 1.75% (aim 2%) | sign-off |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | sign-off |
| coverage | 90% lines and branches | 100% and 100% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 100%, 90% | sign-off |
| scan | 16 chains, shift through each | 16 chains, 11,362 flops, all shift correctly | own check |
| revision B | ECO within 3% of instances, 520/500 ps budgets | pin map written; ECO not run | open |

## Status

Closed:
- specification (`doc/spec.rst`), interface note (`doc/interface.rst`), design review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`);
- the reference model (`model/`), the RTL (`rtl/`, frozen at 406d9d4: [runs/rtl_freeze.rst](runs/rtl_freeze.rst))
  and the self-checking testbench (`tb/`), passing on the RTL and on both netlists;
- constraints for the functional and shift modes (`constraints/`);
- the flow from synthesis to GDS (`flow/`), the full sign-off run and the project's own checks
  (`scripts/`, `checks.mk`): scan shift through every chain, a four-state reset simulation, SLVT share,
  skew, routed utilization, outline and pin sides, each shown to refuse a bad input;
- hand-off views of the base revision (`make views`).

Open:
- revision B: the ECO script, its sign-off configuration with the 520 ps and 500 ps budgets and the
  instance count, and its views;
- the locked planned size, `cells = 96000`, is twice the specification's 48,000 (row `lock_cells` in
  `signoff/pending`);
- hold at FF has 3.6 ps of margin, and the macros lead the register mean by 37 to 48 ps at SS, against a
  plan of 45;
- two control mutants survive: the flush drop during the walk, which no pin can show, and a statistics
  counter's bit 26, which needs millions of events.

The block is one flat level, so no flat timing across levels applies.

## Using it

The sign-off command `signoff` must be installed; it judges what the project builds, and only its
SIGNOFF PASS counts as signed off. The tools that run each step, and their versions, are in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), then synthesis, floorplan, placement, scan stitching, the equivalence proof, the early sign-off run and the floorplan and scan check (about 10 minutes) |
| `make` | the flow through detailed placement, the layout picture and the floorplan check |
| `make gds` | the flow to the routed database, DEF and GDS (about 4 minutes) |
| `make signoff` | the flow to GDS, the full sign-off run (about 50 minutes, up to 36 GB) and the own checks |
| `make views` | Liberty at SS, TT and FF, LEF, netlist, constraints, parasitics and GDS in `build/acn/views` |
| `make synth-trials` | synthesis at several coalescing sizes, with cell counts by unit |

`build/` holds every result and is not committed. The runs that decided something are recorded in
[runs/](runs/runs.rst).
