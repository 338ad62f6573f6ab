Russet-ACN design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They
worked concrete cases through it and reported the faults they could show. A second reading of the plan
against the requirements added three cases. Every fault below was fixed in the specification before the
RTL was written, and no requirement was eased. Each has a bench run, an assertion or a flow check that fails
if the fault comes back. The last row is the one part of the revision B ECO that went beyond moving pins and
their buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A repeat access that merges into the coalescing entry that issues in the same cycle is lost, or counted twice if the entry is kept.
     - high
     - The issuing entry takes no merge in that cycle; a matching lane allocates a new entry with its credit.
     - bench run ``test=merge`` (repeats one cycle apart from one port and from two, statistics identity)
   * - The walks write rank 0 to every way, so after four misses no way has rank 3 and a fifth miss has no victim; a crossing that zeroes its rank does the same.
     - medium
     - The walks write rank equal to the way index and a crossing keeps every rank.
     - permutation assertion in E; bench run ``test=sameset`` (sets filled past four regions after the walk and after a crossing)
   * - The plan understated the latency through the queue: a second record of a stream goes through the SRAM and is seen at edge 13, over the limit of 12.
     - low
     - The empty-queue bypass is required and taken whenever the queue path is empty and the output stage has room.
     - bench run ``test=latency`` (figure ``latency_cycles`` over a stream of one record a cycle)
   * - With flush sent as a toggle, a reset of one domain alone starts a flush or a second walk.
     - high
     - Flush is a request level held until the core answers; a reset of either side drops or completes it and never starts one.
     - bench run ``test=flush`` (flush followed by each reset alone in traffic, counts checked against the model)
   * - Clock gates stop the synchronous resets: a gated counter keeps its value through reset, and gated valid bits survive while the credits reset.
     - high
     - Every gated group with a reset opens its gate while the reset or a walk's clear is active.
     - bench runs ``test=core_reset`` and ``test=cfg_reset`` (counters and buffer state read after each reset); the four-state reset simulation
   * - With ready registered from the registered reset, a port accepts a transfer on the edge at which the logic behind it resets.
     - medium
     - The port-facing ready and valid flops take the reset pin itself; the interface note states what happens to a transfer on the first reset edge.
     - bench assertion that no handshake completes from the edge after a reset is first sampled until the port reopens
   * - Flush never ends while ``ntf_ready`` is low, because issue waits for record credits that never return.
     - medium
     - Flush drops the coalescing entries, waits only for the updates in flight and walks, so it ends in a fixed number of cycles.
     - bench run ``test=flush`` (flush with the queue full and ``ntf_ready`` low, bound of 150 cycles)
   * - At threshold 8, a full set at count 7 and a new region arriving with a merged count of 8 evicts a live way for nothing.
     - low
     - A miss whose own count reaches the threshold posts its record and leaves the set unchanged.
     - bench run ``test=threshold`` (exactly that case, and the same at threshold 4)
   * - The bank stripes were over-full while the side columns stayed nearly empty, and the control band overlapped stripe 0.
     - medium
     - Port column 10 um, notification column 18 um, control band 14 um, stripes 46 um, about 50% in every region at synthesis.
     - the trial placement's run record, with density and congestion pictures
   * - The outline gave 56% only at synthesis; layout adds 8 to 24% of cell area.
     - medium
     - The outline is sized for 56% after layout and fixed at RTL freeze from measured area.
     - the floorplan check script (placed utilization) and the utilization script on the routed design
   * - The E loop's budget assumed a lightly loaded fast flop.
     - medium
     - The budget is 800 ps; the loop flops are LVT and their macro and record loads hang off a buffer.
     - the loop path in the placed timing report; sign-off setup slack at SS
   * - The whole IR-drop limit was spent inside the block, though the top's M8 and M9 add their own drop.
     - low
     - The locked limit stays 3% per rail; the grid is designed for 2% from its M7 pins and the integration notes leave 1% to the top.
     - sign-off's IR figure, reported against the 2% aim
   * - Flush does not cover requests already accepted into the skid and bank input registers, so they issue during the walk and a flushed count survives.
     - high
     - Flush also discards the skid and bank input registers, returns their credits and blocks grants and issue until the walk ends.
     - bench run ``test=flush`` (four ports loading one bank, nothing accepted before the flush counted after it)
   * - A one-cycle reset lets the port flops reload their old next state, so a stale record appears and a request is accepted during the walk.
     - high
     - The port-facing ready and valid flops are cleared while either the reset pin or the registered reset is low.
     - bench runs ``test=core_reset`` and ``test=cfg_reset`` (one-cycle resets in mid-traffic)
   * - After a one-cycle stall of ``ntf_ready`` a steady record stream stays on the SRAM path at 13 cycles.
     - medium
     - The output stage is a four-entry flop FIFO and the bypass is taken whenever the SRAM path is empty and the FIFO has room.
     - bench run ``test=latency`` (stream with a one-cycle stall, latency back to 10)
   * - Revision B: with the pins of ports 2 and 3 on the north edge and 520 ps of input delay, 14 paths from those pins into the port registers miss setup by up to 83 ps at SS once the port buffers sit under the new pins.
     - medium
     - Beyond moving the 132 port buffers, the ECO resizes 34 cells on those paths and 3 port buffers, most of them to a faster threshold voltage. No register moves, no buffer is added and no stage is added.
     - revision B's sign-off setup slack at SS, and the ECO's report of the north-pin paths before and after routing

Release 1.2: spare cells and the per-port disables
--------------------------------------------------

The plan's section on spare cells and the metal-only change was reviewed once, by a review that had only
the requirements, the plan and the design as built. It worked the change through operation, resets and mode
changes and the budgets, and found four faults. Each was fixed in the plan, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Per-port enables at CONTROL bits 11:8 with reset 0xF are cleared by the full-word writes that drivers and the testbench make (0x1 to enable, 0x3 to flush), so every port stops counting, and CONTROL reads 0xF00 after a reset. A read-modify-write is no way out, because bit 1 reads FLUSH_BUSY and could start a second flush.
     - high
     - The bits are ``PORT_DISABLE[3:0]`` with reset 0, so existing writes leave every port counting.
     - the changed configurations' bench: ``test=workload`` and the reset runs unchanged, ``test=port_words`` (full-word enable and flush writes in traffic) and ``test=port_strobes``
   * - The frozen layer list named the layers that the change may use, but the frozen check holds every listed layer unchanged, so the first new wire would fail it.
     - medium
     - ``base_layers`` proves the change metal-only, and ``layers`` may name only layers that the change leaves unchanged. Every other net is held as special wiring while the touched nets route.
     - the frozen check of each changed configuration (``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``outline``)
   * - Making every spare dont_touch while the spare flops must be clock sinks from the start stops the tree builder on a dont_touch sink.
     - medium
     - Every spare is fixed; only spare gates, buffers and tie cells are dont_touch, and our own check confirms the flops' types and places after routing.
     - the clock tree stage of each base, and the own spare check on every final layout
   * - ``PORT_DISABLE[3]`` runs about 230 um from the CSR to port 3 (about 40 fF of wire), which no spare flop or small gate drives within the 320 ps slew limit, and a metal-only change can add no repair buffer.
     - low
     - The CSR and port islands carry BUFx4, and the nets are budgeted as buffered at the CSR and at each port island that they pass.
     - the electrical and timing checks of each changed configuration, and the ECO's report of the new paths

Release 1.3: the compact derivative
-----------------------------------

The plan's section on the compact derivative was reviewed once, by a review that had only the requirements,
the plan and the design as built. It worked the outline, the floorplan, the power grid, the spares and the
released configurations against the budgets, and found four faults. Each was fixed in the plan, and no
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - At the released M8 phase (VDD at y = 10 + 40k, VSS at 30 + 40k) the VSS row at 190 um lies outside the 189 um die. VSS keeps four rows and 84 feed points instead of 115, and bank 3's macros (y = 151 to 185) stand north of the last VSS row, which puts the VSS drop at 2.3 to 3.3% by a strap estimate.
     - high
     - The compact slot is placed with VDD at y = 2 + 40k and VSS at 22 + 40k, five rows each, stated as a placement rule in the integration notes. The feed-point script takes the phase from the outline and stops when the rails get different numbers of rows. Sign-off's power and IR checks ran alone on the first routed compact layout.
     - the IR check of ``acn_compact`` and ``acn_compact_metal``; the feed-point script refuses the released phase on the compact DEF (``make OUTLINE=compact check-sources-bad``)
   * - With the coalescing area kept at 30 um, the 8.2 um come out of the two loop channels (16.7 to 12.4 um). After the halos and the pin keep-out 1.6 um of full rows remain against a 4.7 um island, so the spare script finds no window, and the loop logic's room falls from 343 to 198 um2.
     - medium
     - Each loop channel keeps its released width and the cut comes out of the coalescing area. The floorplan check holds each channel to at least 15.5 um.
     - the spare placement stage and the spare check on the compact layout, its placed slack at SS, and the floorplan check (refuses a macro moved into its channel)
   * - The utilization check holds every layout to 55.5% to 58%, so the script must change for the compact layout, and the released configurations' own-check results would come from a script that no longer exists.
     - low
     - The range is a setting of each outline (55.5% to 58% released, 63.5% to 66% compact), and our own checks run again on all ten layouts. The released configurations are not signed off again, because their layouts are shown unchanged by checksum.
     - the checksum comparison of the released builds before and after the change, and the own checks of release 1.3
   * - The plan gave gaps of about 10.1 um between stripes, but the macros snap to the 2.16 um row grid, so the gaps are 9.6, 9.6 and 11.8 um, with 3.7 um north of bank 3.
     - low
     - The plan gives the snapped figures, and the flow derives the gaps from the snapped places.
     - global route of the compact layout (no overflow, no congestion report)
