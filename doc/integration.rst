Russet-ACN integration notes
============================

These notes are for the chip top that places 16 copies of ``acn``, one per memory partition. The pins and
their behaviour are in the interface note (Russet-ACN interface). The implementation is described in the
specification (Russet-ACN specification).

Clocks
------

* ``core_clk`` is 1.0 GHz in release 1.0 and 1.1 GHz in the faster speed grade. Its pin is at the centre of
  the south edge.
* ``cfg_clk`` is half of ``core_clk`` (500 or 550 MHz), divided from ``core_clk`` by the top. Its rising edges must fall on every other
  ``core_clk`` rising edge, because paths between the two clocks are timed at one ``core_clk`` period and
  have no synchronizer. The block's ``cfg_clk`` tree is balanced to the ``core_clk`` insertion delay at
  the crossing registers, so the top must deliver the two clocks to the block's pins in phase, within the
  phase error that the table below allows.
* In the shift mode both pins carry the 100 MHz shift clock in phase.

The insertion delays below are the mean arrival at the registers, from each grade's routed and extracted base
revision of release 1.4, by the project's skew script (``make skew``). Revision B keeps the same tree, and its
own check holds every sink's arrival to the base's within 5 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - 1.0 GHz, SS
     - 1.0 GHz, FF
     - 1.1 GHz, SS
     - 1.1 GHz, FF
   * - ``core_clk`` registers
     - 372.8 ps
     - 197.7 ps
     - 299.5 ps
     - 168.5 ps
   * - ``cfg_clk`` registers
     - 332.2 ps
     - 168.4 ps
     - 312.6 ps
     - 161.7 ps
   * - macro clock pins, ahead of the ``core_clk`` mean
     - 27.2 to 61.4 ps
     - 10.7 to 33.7 ps
     - 37.7 to 45.2 ps
     - 16.7 to 26.8 ps

The 1.1 GHz grade's tree takes SLVT buffers, so its insertion delay is about a fifth shorter. A top that
carries both grades must balance to the grade that it places.

The paths between ``cfg_clk`` and ``core_clk`` are internal, so the hand-off Liberty, which models the port
arcs alone, gives the top no limit for them. The table below gives how far ``cfg_clk`` may reach its pin
after (late) or before (early) the ``core_clk`` edge that it must meet, with the block's own 30 ps setup and
8 ps hold uncertainty already taken. It is the worst crossing slack in each direction, at SS and at FF, over
the base and revision B of each grade and over the compact derivative for 1.0 GHz, measured by the project's
script (``make clock-phase``) on the layout and parasitics of each configuration's sign-off run of release 1.4.
Late ``cfg_clk`` costs setup on the paths into ``core_clk`` and hold on the paths out of it, early the reverse.
The top's own skew and jitter between the two pins must fit inside these figures.

.. list-table::
   :header-rows: 1

   * - layout
     - SS, late
     - SS, early
     - FF, late
     - FF, early
   * - 1.0 GHz base and revision B
     - 36.9 ps
     - 101.1 ps
     - 49.7 ps
     - 41.9 ps
   * - compact derivative
     - 63.1 ps
     - 93.6 ps
     - 32.3 ps
     - 33.7 ps
   * - 1.1 GHz base and revision B
     - 49.3 ps
     - 104.1 ps
     - 40.6 ps
     - 43.3 ps

Late ``cfg_clk`` is bound at SS by setup from THRESHOLD's register into the update pipelines and at FF by
hold from the control's flush answer, or at 1.1 GHz from the queue level, into the CSR. Early ``cfg_clk`` is
bound by hold from THRESHOLD's register into the update pipelines at FF. The metal change's new crossing paths,
from PORT_DISABLE to the ports, keep more than 90 ps of hold at FF and 150 ps of setup at SS by the ECO's
own report, so they set none of these figures.

A top that balances its own registers to the block should use these figures or the Liberty views, whose
clock-to-output and setup arcs already carry the tree.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are synchronous and active low. Each must meet setup and hold to its own
clock at the pin (40% of the period is budgeted outside the block, in either grade). Either may be asserted alone, for one
cycle or more. A reset never starts a flush.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - 1.0 GHz, base revision
     - 1.0 GHz, revision B
     - 1.1 GHz, base revision
     - 1.1 GHz, revision B
   * - request inputs
     - 400 ps input delay
     - 520 ps for all four ports
     - 364 ps
     - 473 ps for all four ports
   * - ``reqP_ready``
     - 400 ps output delay
     - 400 ps
     - 364 ps
     - 364 ps
   * - ``ntf_valid``, ``ntf_data``
     - 400 ps output delay
     - 500 ps
     - 364 ps
     - 455 ps
   * - ``ntf_ready``
     - 400 ps input delay
     - 400 ps
     - 364 ps
     - 364 ps
   * - AXI4-Lite
     - 900 ps in and out on ``cfg_clk``
     - 900 ps
     - 818 ps
     - 818 ps
   * - resets, scan ports
     - 40% of their clock's period
     - the same
     - the same
     - the same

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

The 1.1 GHz grade draws 3.3 mW a macro and 186 mW in all in the workload, against 169 mW at 1.0 GHz, on the
same grid. The drops of release 1.4's layouts come from their sign-off runs. The metal change of the
per-port disables leaves the grid as it is.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - left to the top of the 3% limit
   * - 1.0 GHz base and revision B
     - 1.63%
     - 1.95%
     - 1.05%
   * - 1.1 GHz base
     - 1.95%
     - 2.10%
     - 0.90%
   * - compact derivative, in its own slot's M8 phase
     - 1.08%
     - 1.68%
     - 1.32%

The 1.1 GHz grade's VSS drop lies above the 2% aim. The peaks of the released outline stand at the clock
buffers of bank 3's tag macro ``u_bank_3.u_tag0`` (VDD) and of the queue macro ``u_ntf_queue.u_queue1``
(VSS), which stand between a macro's halo and the first core M5 strap, where the rails are fed from one side
only. The compact derivative places each of those buffers on the nearest strap pair. The released outline's
layouts do not, because release 1.4 was laid out for the RTL mends alone.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold ``core_clk``
registers and chain 15 holds the ``cfg_clk`` registers, so no chain changes clock. From release 1.2 the chains
also hold the 108 spare flops (11,471 flops in all), and the chain order delivered with the views lists them. ``scan_en`` is 1 in the
shift mode and 0 otherwise. The scan flops have no reset.

Revision B
----------

The top's floorplan revision B moves the link-ingress neighbour north of the block. Revision B of the block
moves the data, valid and ready pins of ports 2 and 3 to the west half of the north edge, in the order the
interface note gives, with the tighter budgets above. RTL, latency, SRAM placement and the clock tree are the
same in both revisions. Both are delivered, each with its own pin map, until the partition review decides.

Revision B is an ECO on the routed base of each grade. It moves the 132 pins and their port buffers, and
swaps the threshold voltage of some cells on the paths between the request and notification ports and their
registers (60 at 1.0 GHz, 37 at 1.1 GHz). It adds no cell and sizes none, and its clock cells, clock wires and
every other cell are those of the base.

Views
-----

``make views`` writes the views of both revisions of both grades: release 1.0's in ``build/acn/views`` and
``build/acn_revb/views``, the 1.1 GHz grade's in ``build/acn_1100/views`` and ``build/acn_1100_revb/views``,
and those of the compact derivative in ``build/acn_compact/views``, each with its metal change's beside it.
Each grade's Liberty holds only its own grade's timing. The pins are the same in both grades, and each
LEF's obstructions follow its own grade's routing.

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
port (``make check-port-timing``).

Port timing against the sign-off timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We compared release 1.0's SS and FF models of the base with the sign-off timer on the same layout. A session
with the sign-off timer's settings reproduced the slacks of its reports to 0.001 ps, and each model was read
at a one-instance top with the same constraints.

The layout tool times the inputs of a gate that carry one signal as switching together, and the sign-off
timer times them one by one. The models took the layout tool's way and were pessimistic by up to 14.2 ps at
SS and 8.5 ps at FF on some AXI4-Lite inputs and on ``ntf_ready``. The views and their port check now time
gates input by input.

Clock reconvergence pessimism removal, the clock network's derates and the budgets' reference register move
no figure between the two timers. The sign-off timer gives no credit on any port path, both derate the clock
tree alike, and every figure counts from the block's clock pin. The ports' driving cells move every figure,
because a BUFx2 on ``core_clk`` makes the tree 13.4 ps later at SS, but a model takes its clock pin's slew
from the top and agrees once the top drives the pins alike.

.. list-table::
   :header-rows: 1

   * - corner
     - figures beyond 2 ps, before
     - after
     - worst port before (model, sign-off timer)
   * - SS
     - 18 of 896
     - none, largest 0.9 ps
     - ``axil_araddr[5]`` hold, 193.8 ps against 179.6 ps
   * - FF
     - 17 of 896
     - none, largest 0.5 ps
     - ``axil_araddr[2]`` setup, 158.9 ps against 150.3 ps

The figures above are without driving cells on the inputs, as the views are written. With the sign-off
timer's BUFx2 drivers at the top, every figure agrees within 0.7 ps except those of ``scan_in[1]``,
``scan_in[2]`` and ``scan_in[5]`` to ``scan_in[14]``. Their unbuffered nets of up to 18 fF and 2.1 kOhm are a
lumped capacitance in Liberty, so the models differ by up to 8.9 ps at SS and 7.8 ps at FF in either
direction. A top should keep 9 ps of hold margin on those inputs.

What is not checked
-------------------

* The comparison with the sign-off timer above was made once, on release 1.0's base. Revision B and the
  1.1 GHz grade are compared with the layout flow's timer, set as above, by ``make check-port-timing``.
* The TT model, the shift mode's timing in the models and the written SDC files are not compared with
  anything.
* Flat timing of the block inside the top, and the drop of the top's M8 and M9, are the top's to check.
* The macro's timing is typical only, derated by 10%, so every figure that rests on it is an estimate.

Per-port disables
-----------------

Release 1.2 delivers each base and revision B in two forms: as built, and with the per-port disables made in
metal alone (the interface note's Per-port disables). The changed form has the same pins, outline, clock
tree and base layers, so a top can take either in the same slot, and its views replace the unchanged
form's. A driver that writes CONTROL as a full word keeps every port counting on both forms. The change uses
spare cells that every base carries (686 of them in 18 islands), which stay unused in the unchanged form.

Compact derivative
------------------

The compact derivative is the 1.0 GHz base revision in a smaller slot, with the same pins, edges, pin order,
budgets, latency, 16 scan chains and spare plan. It is delivered as built and with the per-port disables made in
metal alone, as for the released base. Revision B and the 1.1 GHz grade exist only in the released slot.

.. list-table::
   :header-rows: 1

   * - item
     - released slot
     - compact slot
   * - die
     - 125.06 x 201.96 um, 25,258 um2
     - 116.86 x 189.00 um, 22,086 um2
   * - request port P on the west edge
     - within y = 14 + 46.99P to 60.99 + 46.99P um
     - within y = 14 + 43.75P to 57.75 + 43.75P um
   * - top's M8 pairs, in the block's coordinates
     - VDD at y = 10 + 40k um, VSS at y = 30 + 40k um
     - VDD at y = 2 + 40k um, VSS at y = 22 + 40k um
   * - feed points of the drop analysis
     - 115 VDD, 115 VSS
     - 105 VDD, 110 VSS
   * - views
     - ``build/acn/views``, ``build/acn_metal/views``
     - ``build/acn_compact/views``, ``build/acn_compact_metal/views``

The top must place the compact slot so that its M8 pairs fall at the compact phase above. At the released
phase the VSS row at 190 um would lie outside the die, VSS would keep four rows instead of five, and the
block's drop analysis would no longer hold. The pin map delivered with the compact views gives each pin's
place, and the chain order is that of the compact build's own clock tree stage.

The compact base's timing models agree with the layout within 0.9 ps at SS and 0.7 ps at FF over its 896
port figures (``make OUTLINE=compact check-port-timing``). The figures of the scan inputs with a BUFx2 driving
them were not measured on the compact layouts.
