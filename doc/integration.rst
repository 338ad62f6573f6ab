Russet-ACN integration notes
============================

These notes are for the chip top that places 16 copies of ``acn``, one per memory partition. The pins and
their behaviour are in the interface note (Russet-ACN interface). The implementation is described in the
specification (Russet-ACN specification).

Clocks
------

* ``core_clk`` is 1.0 GHz. Its pin is at the centre of the south edge.
* ``cfg_clk`` is 500 MHz, divided from ``core_clk`` by the top. Its rising edges must fall on every other
  ``core_clk`` rising edge, because paths between the two clocks are timed at one ``core_clk`` period and
  have no synchronizer. The block's ``cfg_clk`` tree is balanced to the ``core_clk`` insertion delay at
  the crossing registers, so the top must deliver the two clocks to the block's pins in phase.
* In the shift mode both pins carry the 100 MHz shift clock in phase.

The insertion delays below are the mean arrival at the registers, from the routed and extracted base
revision by the project's skew script. Revision B keeps the same tree, and its own check holds every sink's
arrival to the base's within 2 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - ``core_clk`` registers
     - 333.2 ps
     - 182.5 ps
   * - ``cfg_clk`` registers
     - 318.3 ps
     - 165.0 ps
   * - macro clock pins, ahead of the ``core_clk`` mean
     - 37.8 to 52.9 ps
     - 19.8 to 34.8 ps

A top that balances its own registers to the block should use these figures or the Liberty views, whose
clock-to-output and setup arcs already carry the tree.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are synchronous and active low. Each must meet setup and hold to its own
clock at the pin (40% of the period is budgeted outside the block). Either may be asserted alone, for one
cycle or more. A reset never starts a flush.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - base revision
     - revision B
   * - request inputs
     - 400 ps input delay
     - 520 ps for all four ports
   * - ``reqP_ready``
     - 400 ps output delay
     - 400 ps
   * - ``ntf_valid``, ``ntf_data``
     - 400 ps output delay
     - 500 ps
   * - ``ntf_ready``
     - 400 ps input delay
     - 400 ps
   * - AXI4-Lite
     - 900 ps in and out on ``cfg_clk``
     - 900 ps

Budgets count from the mean clock arrival at the block's port registers. Every such register is a flop
beside its pin, so the block's own share of each port path is short.

Latency
-------

The port-to-notification latency is 9 cycles without contention and never more than 12 with ``ntf_ready``
high and no contention, which is what the ring writer's credit pool is sized for.

Power
-----

M7 straps are the block's supply pins. M8 and M9 belong to the top. The block is analysed with each rail fed
where its M7 straps cross the top's M8 straps of the same rail, taken as one pair every 40 um with VDD at
y = 10 + 40k um and VSS at y = 30 + 40k um in the block's coordinates. The block's grid is designed for 2%
static drop from those points, with 3 mW for each of its 18 macros, and leaves 1% of the 3% limit to the top's
M8 and M9. A top whose M8 pitch or alignment differs must repeat the block's drop analysis.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold ``core_clk``
registers and chain 15 holds the ``cfg_clk`` registers, so no chain changes clock. ``scan_en`` is 1 in the
shift mode and 0 otherwise. The scan flops have no reset.

Revision B
----------

The top's floorplan revision B moves the link-ingress neighbour north of the block. Revision B of the block
moves the data, valid and ready pins of ports 2 and 3 to the west half of the north edge, in the order the
interface note gives, with the tighter budgets above. RTL, latency, SRAM placement and the clock tree are the
same in both revisions. Both are delivered, each with its own pin map, until the partition review decides.

Revision B is an ECO on the routed base. It moves the 132 pins and their port buffers, and resizes 37 cells on
the paths from the moved pins to the port registers, most of them to a faster threshold voltage. It adds no cell, and its
clock cells, clock wires and every other cell are those of the base.

Views
-----

``make views`` writes each revision's views, the base's in ``build/acn/views`` and revision B's in
``build/acn_revb/views``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``acn_SS.lib``, ``acn_TT.lib``, ``acn_FF.lib``
     - timing models, each written with only its own corner loaded and from constraints without the ports'
       driving cell
   * - ``acn.lef``
     - abstract with pins and obstructions up to M7
   * - ``acn.v``
     - netlist of the final layout, fill and tap cells included
   * - ``acn_func.sdc``, ``acn_shift.sdc``
     - the block's constraints of each mode
   * - ``acn.spef``
     - parasitics with the extraction rules that sign-off uses, which hold one model, so one file serves SS,
       TT and FF
   * - ``acn.gds``
     - layout, with the ``fakeregfile_128x64`` macros as empty cells
   * - ``acn_pins.tsv``
     - pin map: pin, direction, edge, layer, x and y of the pin's centre in um, and its order along the edge
   * - ``scan_chains.txt``
     - chain, position and flop of every scan flop, the same in both revisions

The setup and hold arcs of the timing models carry the block's 5% derates. Their clock-to-output and clock
arcs do not, so the top's own derates apply to them. Read at a one-instance top with the block's budgets, the
models give each port's setup, hold and clock-to-output within 2 ps of the block's own timing of the same
port by the layout flow's timer (``make check-port-timing``).

What is not checked
-------------------

* The port timing of the models was compared with the layout flow's timer, not with the sign-off timer. On
  the earlier base layout a comparison with the sign-off timer found the models pessimistic by up to 17 ps on
  12 of 896 figures at SS and by up to 10 ps on 20 figures at FF, and never optimistic.
* The TT model, the shift mode's timing in the models and the written SDC files are not compared with
  anything.
* Flat timing of the block inside the top, and the drop of the top's M8 and M9, are the top's to check.
* The macro's timing is typical only, derated by 10%, so every figure that rests on it is an estimate.
