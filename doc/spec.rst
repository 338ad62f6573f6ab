Russet-ACN specification
========================

Russet-ACN is the access-counter migration notifier of one GPU memory partition. It takes remote accesses
from four link-ingress ports, counts them per 2 MB region in four set-associative counter-cache banks, and
posts a 64-bit record to the ring writer when a region's count reaches the programmed threshold. The driver
uses the records to migrate hot pages. The GPU has 16 partitions, so the block is repeated 16 times and its
area counts 16 times.

The block is one flat level, ``acn``, built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C). It holds
18 ``fakeregfile_128x64`` macros (two-clock 1R1W, 128 x 64) and about 48,000 standard cells. What is seen at
the pins and registers is fixed in the interface note (Russet-ACN interface). This note covers the
implementation: units, pipeline, memories, clocking, floorplan and budgets.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``core_clk``
     - 1.0 ns
     - everything but the configuration registers, macros included (both clock pins)
   * - ``cfg_clk``
     - 2.0 ns
     - AXI4-Lite slave and configuration registers
   * - shift clock
     - 10 ns
     - both clock pins, in phase, in the shift mode

The top divides ``cfg_clk`` from ``core_clk`` and delivers it on its own pin, its rising edges aligned with
every other ``core_clk`` rising edge. The two clocks are related and timed together. A path between them is
timed at one ``core_clk`` period, which is the nearest pair of edges, so no synchronizer is needed and there
are no asynchronous crossings. We balance the ``cfg_clk`` tree to the ``core_clk`` insertion delay at the
registers that cross.

Because one ``cfg_clk`` cycle spans two ``core_clk`` cycles, the flush command is a request level
(``flush_req``) that the cfg side holds until the core side answers with ``flush_ack``, in a four-phase
handshake. A reset of either side drops or completes a pending request and never starts one.

Both resets are synchronous and active low. Each is registered once in its own domain, and the registered
reset clears the domain's logic. The port-facing ready and valid flops are cleared while either the reset pin
or the registered reset is low, so they fall one edge ahead of the logic behind them, and a reset of a single
cycle cannot leave them high on stale state. The scan flops have no reset pin, which is why every reset is
synchronous.

In the ``func`` mode ``scan_en`` is 0. In the ``shift`` mode ``scan_en`` is 1 and both clock pins carry the
100 MHz shift clock.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - count
     - role
   * - ``acn``
     - 1
     - top
   * - ``acn_req_port``
     - 4
     - two-entry skid buffer with registered ready, field split, reserved check, enable check, hash
   * - ``acn_xbar``
     - 1
     - grants each port's head to its bank against the bank's credits, round-robin per bank
   * - ``acn_bank``
     - 4
     - bank input register, coalescing buffer, update pipeline, record FIFO, four SRAM wrappers
   * - ``acn_coalesce``
     - 4
     - ``COALESCE_ENTRIES`` flop entries, four insert lanes a cycle, oldest-first issue
   * - ``acn_update``
     - 4
     - update pipeline with forwarding
   * - ``acn_record_fifo``
     - 4
     - eight records, issue credits
   * - ``acn_ntf_queue``
     - 1
     - record arbiter, 256-entry queue in two SRAMs, four-entry output stage with bypass
   * - ``acn_csr``
     - 1
     - AXI4-Lite slave and configuration registers (``cfg_clk``)
   * - ``acn_stats``
     - 1
     - eleven 32-bit counters (``core_clk``)
   * - ``acn_ctrl``
     - 1
     - reset register, initialization walk, flush handshake and walk
   * - ``acn_sram_128x64``
     - 18
     - wrapper around ``fakeregfile_128x64``
   * - ``acn_clock_gate``
     - many
     - wrapper around the integrated clock gate, test enable from ``scan_en``

Request path
------------

Each port registers the request in its skid buffer beside the pins. The head of the buffer is split into
fields, checked and hashed. Malformed requests and requests accepted while disabled are dropped there. Lane P
of every bank carries port P's head, so the crossbar is four broadcast buses running north-south beside the
banks and a grant per port. A port is granted when its bank has a credit for it. The bank's credit count
starts at ``COALESCE_ENTRIES``, falls by one for each lane granted and rises by one for each entry issued and
each lane that merges instead of allocating. A lane in the bank input register therefore always finds an
entry. When more ports want one bank than it has credits, they are served round-robin. After a cycle in
which the bank refused a port while it had credit, the first refused port in the current order comes first,
so ports that are idle take no turn from those that wait.

Coalescing buffer
-----------------

An entry holds valid, the region, the bitmap, a merged count (12 bits, saturating) and the last source. The
four lanes of a cycle first merge with each other: lanes with one region form a group, whose source is the
highest-numbered lane's. A group then merges into a valid entry of its region, unless that entry issues in
this cycle, in which case the group allocates a new entry with its credit. This keeps an access from being
lost when it arrives while its entry leaves, or counted twice. The remaining groups allocate entries at the
tail. Only issue frees entries, and issue is oldest first, so the buffer is a circular list with associative
compare.

The head entry issues when it is valid, the bank's record FIFO has a free slot for every update in flight
and this one, and no flush or walk is active.

Update pipeline and the same-set loop
-------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - I
     - issue register, drives the read address of all four macros
   * - R
     - macros read the set
   * - D
     - read data (256 bits) registered beside the macros; one-hot forward selects from the set indices
   * - E
     - forward select, tag compare, per-way add and saturate, bitmap OR, threshold compare, clear, victim select, LRU update
   * - W
     - E's result register drives the write port; a crossing pushes its record

The macro captures the write one edge after E, so three older updates can be missing from what an update
reads. E therefore forwards from its own result register and from two further copies of it (two and three
cycles older). The update three cycles older is written on the same edge at which the younger one is read,
and the macro model returns X for that case, so it is always forwarded. The youngest matching copy wins. The
walks write through the same path and are forwarded like updates.

The loop from E's result register through the forward mux back to itself is the block's critical loop and
cannot be pipelined. Per-way sums and threshold tests are computed for all four ways in parallel and chosen by
the hit vector, so no way mux sits in front of the adders. The pipeline never stalls.

The walks write rank equal to the way index, and a crossing keeps every rank, so the four ranks of a set
always form a permutation and the rank-3 victim always exists. An assertion in E checks it.

Memories
--------

Each bank has four ``acn_sram_128x64`` instances, all read and written with the set index.

.. list-table::
   :header-rows: 1

   * - macro
     - ways
     - 32-bit slot per way
   * - T0, T1
     - 0 and 1, 2 and 3
     - tag [22:0], valid [23], rank [25:24], zero [31:26]
   * - C0, C1
     - 0 and 1, 2 and 3
     - count [11:0], bitmap [27:12], source [31:28]

The lower way of a pair is in bits 31:0. Every update writes the whole set. The notification queue uses two
more macros, with entry i in macro i mod 2 at address i/2, so that two records can be written in a cycle and
one read. The platform ships no usable model for this macro, so the project has its own, in which a read of an
address written on the same edge returns X. The macro's Liberty is typical only (clock to output 218 ps,
setup and hold 50 ps). Sign-off derates it by 10%, and every figure that rests on it is an estimate.

Notification queue
------------------

An arbiter takes up to two records a cycle from the four record FIFOs, one per bank at most, round-robin.
The output stage is a four-entry flop FIFO built as a shift register, whose first entry drives ``ntf_valid``
and ``ntf_data``. Records go straight into it whenever the SRAM queue is empty, no SRAM read is in flight and
the output stage has room. Otherwise they go into the SRAM queue, which refills the output stage one record a
cycle. A one-cycle stall of ``ntf_ready`` in a stream of one record a cycle therefore leaves the stream on the
bypass and costs one cycle.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - request accepted into the skid buffer
   * - 1
     - bank input register (lane P)
   * - 2
     - coalescing entry written
   * - 3
     - I
   * - 4
     - macro read
   * - 5
     - D
   * - 6
     - E result, record formed
   * - 7
     - record FIFO
   * - 8
     - output stage through the bypass, ``ntf_valid`` high
   * - 9
     - record transferred

The latency is 9 cycles against the limit of 12, for which the ring writer's credit pool is sized. Through
the SRAM queue the same record would take 13, so the bypass is required.

Each bank retires one update a cycle, same-set sequences included, so the block takes four requests a cycle
when they go to four different banks. The credit loop of a coalescing entry is three cycles, so four entries
sustain one lane a cycle. The output stage sustains one record a cycle. When the queue fills, the arbiter
stops, the record FIFOs fill, issue stops, the coalescing buffers fill and the ports drop ready.

Control
-------

After ``core_rst_n`` the initialization walk clears set 0 to 127 of all four banks, one set a cycle, and then
opens the ports. A flush closes the ports, drops the skid buffers, the bank input registers and the
coalescing entries (their counts are about to be cleared), waits for the updates in flight (whose record
slots are reserved), then runs the same walk without posting records. It therefore ends in a fixed number of
cycles even while ``ntf_ready`` is low. The flush request is a ``cfg_clk`` register, so a write on the walk's
last edge reaches the core one cycle later. A request seen on that edge or in the cycle after it, before any
port has opened, is completed by the walk that is ending.

A clock gate must not stop a reset. Every gated register group that has a reset opens its gate while the
domain's reset or a walk's clear is active, and valid bits, pointers, credits and counters are reset by every
reset.

Size
----

``COALESCE_ENTRIES`` sets the coalescing buffer, which moves size more than anything else. Synthesis of the
full design counted these cells, buffers and ties aside:

.. list-table::
   :header-rows: 1

   * - COALESCE_ENTRIES
     - 8
     - 9
     - 10
     - 12
     - 16
   * - cells
     - 44,935
     - 47,419
     - 49,618
     - 54,928
     - 63,882

Nine entries come nearest the planned 48,000 cells and are the RTL's default. At that size the four
coalescing buffers take 21,820 cells, the update pipelines 14,704, the record FIFOs 2,528, the statistics
1,872 and the notification queue 1,752. The design has 11,362 flops and 181 clock gates. Four entries would
already sustain one lane a cycle, so the extra entries absorb bursts of several ports to one bank.

Floorplan
---------

The outline is a rectangle 1.6 times as tall as it is wide. Sign-off counts routed cells, taps and macros
over the core, so the outline is sized for 56% after layout. The plan's first estimate took 12% of layout
growth over the scan netlist. The first routed layout measured 10.2% (repair, hold and port buffers and the
clock tree), and the flow now derives the outline from the synthesized netlist with that figure, every flop
counted at its scan twin's area.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - scan cells at synthesis
     - 7,931 um2
   * - after 10.2% layout growth
     - 8,740 um2
   * - taps
     - 161 um2
   * - 18 macros of 8.36 x 33.6 um
     - 5,056 um2
   * - core area at 56%
     - 24,923 um2
   * - core height, rounded up to 2.16 um (eight rows)
     - 200.88 um
   * - core width, rounded down to 0.432 um (a site and M5 track step)
     - 123.98 um
   * - die, with 0.54 um margins
     - 125.06 x 201.96 um, 25,258 um2, 1.615:1
   * - bank stripe pitch, (201.96 - 14) / 4
     - 46.99 um
   * - logic channel between T0 and C0, and between T1 and C1
     - 16.81 um each
   * - gap between the macros of neighbouring stripes
     - 13.39 um
   * - revision B strip along the west half of the north edge
     - 5.4 um tall, 62.5 um long, filled to 30% at most by placement

Rounding both sides up would add half a point of core, so the height is rounded up to the row grid and the
width down to the site grid. The outline was sized with release 1.0's 4,688 hold buffers in the growth.
Restitching the scan chains by clock leaf took 2,428 of them away, and the utilization check holds every
routed layout of this outline to 55.5% to 58%. The README's table of results gives each layout's figure. The
outline stays, because the top's floorplan holds the slot for both grades.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - port column
     - 0 to 10
     - 14 to 202
     - port P's registers and hash beside bank P's stripe, the crossbar's north-south buses
   * - bank stripe P
     - 10 to 107.1
     - 14 + 47.0P to 61.0 + 47.0P
     - coalescing buffer (about 30 um), then the macros and way logic
   * - notification column
     - 107.1 to 125.1
     - 14 to 202
     - record FIFOs at each stripe's east end, arbiter, queue macros at mid-height, output stage at the pins
   * - control band
     - 0 to 125.1
     - 0 to 14
     - CSR, statistics, control, AXI, clock and scan pins

Bank 0 is at the south and bank 3 at the north. The macros stand upright, because their M4 pins are on one
long edge and need horizontal access. In each stripe they form two facing pairs: T0 (pins east) and C0 (pins
west) around the ways 0 and 1 logic, then T1 (pins east) and C1 (pins west) around the ways 2 and 3 logic,
with C0 and T1 back to back. Each pair of ways has its loop logic between its own macros, and only the hit,
victim and LRU signals cross. The gaps between stripes carry east-west routing. The queue macros stand upright
with their pins facing west. Keep-outs around the macros leave room for the D registers and hold buffers at
the pin edges.

Pins are placed by script from the port tables, on the edges the interface note gives. For revision B,
ports 2 and 3 keep their registers in the north-west part of their stripes, the notification output flops
sit at the east pins with at least 100 ps of base slack, and the north-west corner keeps free rows for the
ECO's input buffers.

Routing uses M1 to M7. M8 and M9 carry the top level's power.

Clock tree, scan and clock gates
--------------------------------

``core_clk`` enters at the south centre and drives about 11,300 flops, 181 clock gates and 18 macros. The macro
clock pins are taken off the tree before it is built and hung on the register tree afterwards, each behind
its own buffer, at a tap that clocks them about 45 ps early. That covers their 50 ps hold at the inputs
without thousands of hold buffers and gives the read path the same time. The tree is then evened out with
the macros on it. Our own skew script measures every sink, macros included, against the 80 ps target. The
integration notes (Clocks) give the insertion delay and the macros' lead of the released layouts, and the
README's table of results the spread of all sinks.

Every register group with an enable has an ``acn_clock_gate`` instance in the RTL. Synthesis maps plain
flops. The layout flow swaps every flop for a scan flop after the floorplan and stitches 16 chains by
placement after global placement. The ``cfg_clk`` flops form their own chain, so no chain changes clock.

A shift from one clock leaf to another sees the skew between the two leaves as hold, and chains stitched by
place hop between leaves at most flops. Once the tree is built, the clock tree stage therefore takes each
chain's flops leaf by leaf, in the order in which the chain first met each leaf, and stitches them again
before any hold repair. Each chain keeps its flops, its ports and its last flop, whose path to ``scan_out``
may share buffers with its functional loads. The hops between leaves fall from 8,058 to about 1,250, and the
hold buffers of the base from 4,688 to 2,260. The stage writes the final order, which the scan check and the
hand-off view read.

Power grid
----------

M1 and M2 carry the rails. M5 vertical straps cross the macros and reach their M4 supply pins, M6 straps run
horizontally, and M7 vertical straps are the block's supply pins. M8 and M9 belong to the top.

The top's M8 straps run east-west, one pair of VDD and VSS every 40 um, VDD at y = 10 + 40k um and VSS at
y = 30 + 40k um. The static drop is computed with each rail fed only where its M7 straps cross the top's M8
straps of the same rail. The limit is 3% per rail (21 mV at 0.70 V) with 3 mW per macro. The top's M8 and M9
add their own drop, so the grid is designed for 2% from the M7 pins, and the integration notes leave 1% to
the top.

Sign-off adds the 3 mW to each macro's own Liberty power, so the macros draw 153 mW of the block's 169 mW in
the workload. For that current the grid has:

* M7 straps of 0.544 um, the widest that the layer allows, at a 5.4 um pitch, which also doubles the feed
  points;
* M6 straps of 0.288 um at a 2.7 um pitch;
* over each macro, five M5 straps of 0.6 um of its own, clear of the pin column in either orientation, each
  joined to the macro's M4 rails and to M6 with ten cuts.

The integration notes (Power) give the drop of each released layout from its sign-off run. The worst places
are the macro clock buffers at the north end of bank 3, which is fed from one side only, and at the queue
macros.

Spare cells
-----------

Every base carries spare cells, so that a change found after the base layers are made can be built in
metal alone. They stand in 18 islands beside the units that a late change is likely to touch, and revision
B takes the same islands, since ports 2 and 3 keep their registers in place.

.. list-table::
   :header-rows: 1

   * - islands
     - beside the registers of
     - clock of the flops
   * - 4
     - each request port (``u_port_P``), in the port column
     - ``core_clk``
   * - 8
     - each bank's coalescing buffer and update pipeline
     - ``core_clk``
   * - 2
     - the notification queue's pointers and count, and its output stage
     - ``core_clk``
   * - 2
     - the CSR's write side (ENABLE, THRESHOLD, FLUSH) and read side (read data, responses)
     - ``cfg_clk``
   * - 2
     - the control unit and the statistics
     - ``core_clk``

We sized an island from the changes that such a block most often needs: a control field of a few bits, an
enable, a small compare and one more counted event. A 4-bit field takes four flops, four AO22 hold muxes,
inverters and NOR2 clears, and its read-back takes NOR2 and OR2 gates. An enable takes an AND2 or OR2, a
compare XOR2 gates and a NAND2 or NOR2 to combine them, and an event an OR2 into the counter's step.

.. list-table::
   :header-rows: 1

   * - cells of one island
     - count
     - area (um2)
   * - SDFHx1 scan flops (a 4-bit field and two single bits)
     - 6
     - 2.187
   * - AO22x1
     - 4
     - 0.525
   * - INVx1
     - 4
     - 0.175
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 4 each
     - 1.400
   * - XOR2x2
     - 2
     - 0.321
   * - BUFx2
     - 2
     - 0.146
   * - TIELOx1 (two) and TIEHIx1
     - 3
     - 0.131
   * - total
     - 37
     - 4.885

The nets of the per-port disables below run up to 230 um from the CSR to port 3, which no flop or small
gate drives within the 320 ps slew limit, and a metal-only change can add no repair buffer. The two CSR
islands therefore carry four BUFx4 each and every port island three, so that a net bound for port P is
driven at the CSR and again at each port island that it passes. The 18 islands hold 686 cells and 90.0 um2,
1.0% of the function's 8,678 um2 of cells in release 1.0's base.

The placement stage puts the islands after global placement. Each is five rows tall and about 4.7 um wide,
in the nearest free window to the median of its unit's registers, outside taps, macro halos and the keep-outs
at the macros' pin edges. Every spare is fixed. Gates, buffers and tie cells are also dont_touch, and so are
their tie nets, so that no repair, resizing or buffering uses them. The flops are left free of dont_touch,
because the tree builder stops on a dont_touch sink. Their clock pins are on the clock port's net from the
start, and the scan stitching and the clock tree stage's restitching take them into the chain of their
leaf, with D tied low. Using a flop therefore changes no clock net and no chain. Gate inputs are tied low
and outputs are open. The placement stage writes the plan of every spare, and our own check holds the final
layout of every configuration to it (type, place, orientation and fixed status) and, in a base and in
revision B, finds every spare still unused.

Spares are counted apart from the function's cells in every cell and area figure. They count in the
utilization, which stays within 55.5% and 58% in the same outline.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - request inputs, ``ntf_ready``
     - 400 ps input delay (revision B 520 ps for the request inputs), first flop beside the pin
   * - ``reqP_ready``, ``ntf_valid``, ``ntf_data``
     - 400 ps output delay (revision B 500 ps for the notification stream), driven from a flop beside the pin
   * - AXI4-Lite
     - 900 ps in and out on ``cfg_clk``
   * - other ports (resets, scan)
     - 40% of their clock's period
   * - SRAM read to D
     - 218 ps plus 10% derate, D within a few um of the pins
   * - E loop
     - one cycle, about 800 ps of logic after uncertainty, derate and a scan flop's clock to output and setup
   * - uncertainty
     - 30 ps setup, 8 ps hold, with 5% OCV; setup at SS, hold at SS and FF

Port budgets count from the mean clock arrival at the registers. SLVT cells are used only where a path needs
them, at most 28% of cells.

Revision B
----------

The top's floorplan revision B moves the link-ingress neighbor north of the block. The data, valid and ready
pins of ports 2 and 3 move to the west half of the north edge in the neighbor's order, the request input
budget becomes 520 ps and the notification output budget 500 ps. RTL, latency, SRAM placement and the clock
tree stay frozen, and at most 3% of instances may be added or moved. The ECO is a script on the routed base
database with its own sign-off configuration.

The script works on a copy of the base's final database. It moves the pins by query from the revision B pin
table and each moved port's buffer under its pin, and lets repair change only the cells between the moved
ports and their first registers, with every other cell locked. The wires of each changed net are destroyed
and routed again at double spacing, while every clock wire is held where it is, and the rows are filled once
more. An own check holds the clock tree to the base's (cells,
masters, places, sinks and wires, and each sink's insertion within 5 ps at SS and FF) and counts the changed
instances against 3% of the base's placed instances, fill and decap aside. The equivalence checker proves the
ECO's netlist equal to the RTL.


Speed grade at 1.1 GHz
----------------------

The block has a faster speed grade that takes the same slot in the top's floorplan. It is built from the same
RTL and bench, with the same latency and throughput, and keeps release 1.0's outline (125.06 x 201.96 um),
pins, and the place and orientation of all 18 macros.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``core_clk``
     - 909 ps
     - as at 1.0 GHz
   * - ``cfg_clk``
     - 1,818 ps, divided by the top as at 1.0 GHz
     - as at 1.0 GHz
   * - shift clock
     - 10 ns, unchanged
     - as at 1.0 GHz

The port budgets keep the base revision's share of the period, and revision B keeps its own shares.

.. list-table::
   :header-rows: 1

   * - ports
     - base revision
     - revision B
   * - request inputs
     - 364 ps (40%)
     - 473 ps (52%) on all four ports
   * - ``reqP_ready``
     - 364 ps (40%)
     - 364 ps
   * - ``ntf_valid``, ``ntf_data``
     - 364 ps (40%)
     - 455 ps (50%)
   * - ``ntf_ready``
     - 364 ps (40%)
     - 364 ps
   * - AXI4-Lite, in and out
     - 818 ps (45% of ``cfg_clk``)
     - 818 ps
   * - resets, scan ports
     - 40% of their clock's period (364 ps, or 728 ps on ``cfg_clk``)
     - the same

The uncertainties (30 ps setup, 8 ps hold), the 5% OCV, the corners, the 28% SLVT share, the 80 ps skew
target, M1 to M7 and the 3% static drop per rail apply as at 1.0 GHz. The macro's 3 mW is scaled with the
clock to 3.3 mW. The grade's constraints are ``constraints/func_1100.sdc`` and ``func_1100_revb.sdc``. The
shift constraints serve both grades.

Synthesis and every repair aim at 909 ps, which takes SLVT cells where the E stage and the coalescing compare
need them. The tree builder then also picks SLVT clock buffers, so the insertion delay is about a third
shorter than at 1.0 GHz and the tree's taps lie further apart in time. With the RVT macro clock buffers alone
the macros came out from 19 ps ahead of their target to 38 ps behind it, and the skew over all sinks reached
79.7 ps. Their buffers are therefore chosen from the RVT, LVT and SLVT versions of the three sizes, on taps up
to 60 um away, which puts the macros 30 to 45 ps ahead of the register mean at SS. Every other setting of the
flow is the base's. Revision B at 1.1 GHz is the same ECO
script on the grade's routed base.

The clock tree's leaf nets keep the default spacing in both grades. Double spacing on the 785 leaf nets
(27.5 mm of wire, mostly on M3 and M4) would block one more track along each of them, about 6% of the routed
signal wire, and cost 6 ps of setup at SS in a trial run of the grade. It cut the largest change of insertion
delay that revision B's new routes cause from 1.7 to 1.3 ps at SS, against the ECO check's 5 ps tolerance,
which is too little to pay for.

Per-port disables by metal change
---------------------------------

The spares are proved on one functional change, made in metal alone on all four configurations (the base
and revision B of both grades). CONTROL gains ``PORT_DISABLE[3:0]`` at bits 11:8, which the interface note
specifies. The frozen RTL, the locked testbench and the locked model keep judging the bases. The change is
a patch to copies of the RTL (``eco/port_disable_rtl.patch``) and of the model and testbench
(``eco/port_disable_bench.patch``), which make applies in ``build/port_disable``, and the changed
configurations name that copy as their design (``eco/port_disable.json``).

In the RTL the change takes four ``cfg_clk`` flops in the CSR with a hold mux for a write of CONTROL with
strobe 1 and a clear, a gate on ``enable`` at each port, and the read-back of bits 11:8. In the layout it is
built from spares alone:

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - connected to
   * - PORT_DISABLE[3:0], D = ~rst & (write ? wdata : q), stored in QN's sense
     - 4 SDFHx1, 4 AO22, 4 INV, 4 NOR2, 2 INV for the reset and the write's complement
     - ``axil_wdata[11:8]`` behind their input buffers, the CSR's registered reset
   * - write of byte 1
     - a chain of AND2 (3 at 1.0 GHz, 4 at 1.1 GHz)
     - the terms of the AND gate ahead of ENABLE that takes ``axil_wstrb[0]``, with ``axil_wstrb[1]`` in its place
   * - read-back of bits 11:8
     - NOR2 and AND2 for alignment and reset, a NAND2 with the CONTROL decode, 4 NOR2, 4 OR2 into the D of ``axil_rdata[11:8]``
     - ``axil_araddr[1:0]``, the CONTROL decode (the term that ENABLE's read-back ANDs with ENABLE before ``axil_rdata[0]``)
   * - gate at each port: ~ENABLE OR PORT_DISABLE[P] at the keep term
     - 1 INV and 1 or 2 OR2 in port P's island
     - the ~ENABLE pins of the keep term's gates in port P
   * - drive along the port column
     - BUFx4 at the CSR, and one in each port island that the net passes
     - from each flop's QN

The script ``eco/port_disable.tcl`` finds every connection by query on the routed database of its start.
It follows the ENABLE register's output through buffers and inverters to its loads, and takes as port P's
the loads whose cone reaches port P's entry registers. Each spare is the free one of its type nearest to the
point that it serves, in the islands of the control band for the CSR's logic and in port P's island for the
port's gate. No instance is added, removed, moved or resized, which the script checks before routing. Only
the touched nets are routed again, incrementally and at double spacing, while every other wire is held as
special wiring. The README's table of results gives the spares used and the nets routed on each layout.

The path from a PORT_DISABLE flop to a port's entry register crosses from ``cfg_clk`` to ``core_clk`` at one
``core_clk`` period, as ENABLE's does, and is about 230 um long to port 3. Its new cells sit on the early
~ENABLE input of the keep term, not on the reserved bits, which come from the request pins and bind the
port's timing. An OR on one of those pins (which would have kept the ~ENABLE nets' wires) left the request
inputs 6.7 ps of setup at 1.0 GHz, which revision B's 520 ps inputs could not have met.

The ~ENABLE nets run the length of the port column on M6 and M7, and a net is routed again whole, so the
change reaches every signal layer and cut from M1 to M7. The frozen check therefore proves it metal-only by
its base layers (every cell, fill included, in its place), with the clock tree, ports, pins and outline of
its start. The changed configurations are ``signoff/acn_metal.toml`` and ``acn_eco_metal.toml`` at 1.0 GHz
and ``acn_1100_metal.toml`` and ``acn_1100_eco_metal.toml`` at 1.1 GHz, each with the limits of its start.
Equivalence is proved against the patched RTL's own synthesis.

Compact derivative
------------------

The block repeats 16 times, so its die area counts 16 times. The released outline was sized for 56%, and its
regions were only 34 to 49% full at placement. The compact derivative builds the 1.0 GHz base revision in a
smaller outline at 64%, from the same RTL (``COALESCE_ENTRIES`` = 9), netlist, constraints, bench, model, pin
edges, aspect and spare plan. Revision B and the 1.1 GHz grade are built only in the released outline.
``OUTLINE=compact`` on a make command builds it in ``build/acn_compact``, with the sign-off configurations
``acn_compact`` and ``acn_compact_metal``.

The flow derives the outline as for the released one, from the synthesized netlist, with only the
utilization changed.

.. list-table::
   :header-rows: 1

   * - item
     - released
     - compact
   * - scan cells after 10.2% growth, taps and macros
     - 13,957 um2
     - 13,957 um2
   * - utilization after routing
     - 56%
     - 64%
   * - core area
     - 24,923 um2
     - 21,808 um2
   * - core height, rounded up to 2.16 um
     - 200.88 um
     - 187.92 um
   * - core width, rounded down to 0.432 um
     - 123.98 um
     - 115.78 um
   * - die, with 0.54 um margins
     - 125.06 x 201.96 um, 25,258 um2, 1.615:1
     - 116.86 x 189.00 um, 22,086 um2, 1.617:1
   * - bank stripe pitch
     - 46.99 um
     - 43.75 um
   * - coalescing area, west of T0
     - 30.2 um
     - 22.0 um
   * - loop channels, T0 to C0 and T1 to C1, after snapping
     - 16.70 and 16.26 um
     - 16.70 and 16.26 um
   * - gaps between the macros of neighbouring stripes, after snapping
     - 13.4 um
     - 9.6, 9.6 and 11.8 um, 3.7 um north of bank 3
   * - revision B strip on the north edge
     - 5.4 um tall
     - none

The 8.2 um of width come out of the coalescing area, whose fill at placement was the highest of the stripe
(49%). The loop channels keep their width, because each holds two 1.08 um halos, the 4.32 um pin keep-out,
the loop logic and a spare island of 4.7 um. Taking the cut from the channels would leave 1.6 um of full
rows between the keep-outs, where no island fits. The floorplan check holds each channel to at least 15.5 um.
The macros snap to the row grid, so the gaps between stripes follow from their places. The regions keep the
data flow of the released floorplan:

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - port column
     - 0 to 10
     - 14 to 189
   * - bank stripe P
     - 10 to 98.9
     - 14 + 43.75P to 57.75 + 43.75P
   * - notification column
     - 98.9 to 116.9
     - 14 to 189
   * - control band
     - 0 to 116.9
     - 0 to 14

Pins keep the base revision's edges and order, with each port's 66 pins spread over its 43.75 um stripe.

The grid keeps its layers, widths and pitches. The compact slot is placed in the top so that the top's M8
pairs fall at VDD y = 2 + 40k um and VSS y = 22 + 40k um from the block's origin. At the released phase the
VSS row at 190 um would fall outside the 189 um die, and VSS would keep four rows over bank 3's macros
instead of five. The feed-point script takes the phase from the outline and stops if the rails would get
different numbers of rows. Each macro's clock buffer stands on the nearest pair of core M5 straps beyond
the halo on the pin side, because between the halo and the first strap the rails are fed from one end only.
The clock tree, the spare plan and the metal change of the per-port disables are those of the base revision,
made by the same scripts.

Verification
------------

The reference model (``model/``) is an exact model of the counter cache fed with updates, written from this
note and the interface note. The self-checking testbench (``tb/``) compares every record, ready and AXI
response with it. Where merging depends on timing, it checks the invariants that the interface note states.
Its runs are listed in the design review table with the faults they cover.

Two tests share run entries with older ones. ``contention`` runs with ``merge``. Each subset of two, three
and four ports holds a new bank 0 region in every cycle at threshold 4095, and over 800 cycles the bank must
take one request a cycle, with each port's transfers within 4 of an even share. ``walk_flush`` runs with
``core_reset``. After a core reset of one to three cycles, FLUSH is written with ENABLE so that the handshake
falls on each edge from 115 to 130 cycles after the release, with the release both on and between ``cfg_clk``
edges. A write up to the walk's last edge (128) must let the ports open within 134 cycles of the release,
with no second walk, and INIT_BUSY must fall as the walk ends. A later write runs a flush of its own. Counts
and records are then checked against the model.

The changed configurations of the per-port disables run a patched copy of the model and testbench. It adds
six tests to the twelve run entries, which sign-off allows no more of (``port_edges`` and ``port_all`` with
``enable``, ``port_words`` with ``flush``, ``port_strobes`` with ``errors``, and one for each reset), and it
checks after every test that UPDATES + MERGES equals the requests counted since the last core reset. It
runs ``contention`` and ``walk_flush`` as the base does, the latter after ``port_core_reset``. Only one
drawn mutant lands in the new logic. The random run does not write the disables, strobe combinations other
than strobe 1 alone, strobes 0 and 1 together and full words are checked with the ports idle, and the exact
edge at which a ``cfg_clk`` reset clears the disables cannot be seen, because ENABLE falls at the same edge.

Three mutants survive every run, two of them drawn in control logic. We keep them as survivors and do not
add logic to the RTL for them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - mutant
     - effect
     - why no run catches it
   * - bit 26 of HITS (counter 7 in ``acn_stats``) stuck at 0
     - HITS reads 2^26 low whenever its bit 26 should be set
     - reaching bit 26 takes at least 2^24 cycles
   * - ``walk_last`` inverted in the next value of ``drop_q`` in ``acn_ctrl``
     - ``flush_drop`` is low from the second cycle of a walk to its last, and high for one cycle after it
     - no pin or register shows it
   * - ``after_walk_q`` stuck at 0 where it gates ``drop_q`` in ``acn_ctrl``
     - ``flush_drop`` is high for one cycle when FLUSH is written on the last edge of a reset walk
     - the ports have stayed closed since the reset, so the stages it clears are empty

Only counting reaches bit 26, because the counters have no write path or test mode and the RTL has no
scan chain. HITS counts at most four a cycle, one per bank. At the testbench's speed on the RTL (about
33,000 cycles a second) such a run would take about 500 s, against 40 s for all runs together, and gate
simulation repeats every run eight times. A preload of the counter state would reach inside the design,
which the sign-off rules for the testbench do not allow, and the netlists have none of the RTL names. The
same holds for the top bits of every counter.

``flush_drop`` only clears the port skid buffers, the bank input registers and the coalescing entries
(valid bits, pointers and credits) and holds back their outputs. It is high through the whole drain and the
first cycle of the walk, so these stages are empty when the mutant lowers it. The ports drop ready on the
edge that sees the flush request and raise it again only at the end of the first cycle after the walk.
Nothing enters the stages before the extra cycle of ``flush_drop`` has passed. A reset walk behaves the
same, because the reset has already cleared these stages. Clearing and gating stages that are already empty
changes nothing at the pins. The assertion in ``acn_ctrl`` that ``flush_drop`` equals the drain or walk
state fails on this mutant in the first walk of every run, but mutation testing reads the RTL without
assertions.
