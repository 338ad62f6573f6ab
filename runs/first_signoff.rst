First sign-off run
==================

The routed design (final DEF and GDS from ``make signoff``) went through ``signoff run signoff/acn.toml``
in full with ``-j 4``, which took 51 minutes. Timing, clocks, routing, DRC, LVS, the grid, power and the
function checks passed. The verdict was:

.. code-block:: text

   SIGNOFF FAIL acn (not signed off): 25 passed; failed: mutants, ir, electrical, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - SS
     - FF
     - TT
   * - setup slack, func (ps)
     - +56.0
     - +307.7
     - +221.9
   * - hold slack, func and shift (ps)
     - +12.9
     - +5.0
     - +9.8
   * - mean core_clk arrival (ps)
     - 322.3
     - 179.2
     - 230.6
   * - mean cfg_clk arrival (ps)
     - 334.2
     - 171.4
     - 230.8

The clocks check gave a clock skew of 31.7 ps, a port skew of 12.5 ps and a clock slew of 30.0 ps. The
core is 54.9% full, with 8,791 um2 of cells and 0 router violations.

Port buffers
------------

The electrical check failed one item:

.. code-block:: text

   fail port_buffers: 155 ports meet logic with no buffer or pad between: axil_araddr[0], ...

A count on the final database shows where. The reserved bits of every request port go straight into the
OR4 and OR5 of the reserved check, ``reqP_valid`` into an AND2, ``reqP_ready`` and a few AXI address and data
bits leave or enter through logic gates. Neither synthesis nor any layout stage buffers the ports. The
fix is ``buffer_ports`` in the clock tree stage ahead of repair, and a buffer by ``insert_buffer`` for
``scan_en``, which ``buffer_ports`` skips under case analysis. It was not run before this record.

IR drop
-------

.. code-block:: text

   fail drop/VDD: 4.427 % (at most 3), 31 mV at u_bank_3.u_count0.u_macro (70.276, 181.104)
   fail drop/VSS: 4.0614 % (at most 3), 28.4 mV at u_bank_2.u_count0.u_macro (70.276, 133.2)

Each rail is fed at 60 points, where its twelve M7 straps cross the top level's M8 straps of that rail.
The standard cells beside the worst VDD macro sit at 0.6724 V, so most of the drop lies in the grid above
the macro pins, which add about 3 mV. The worst VDD place is at the north edge of bank 3, above the last
VDD row of the top level (y = 170 um), so it is fed from one side only over 34 um of M7. The grid was
designed for 2% from its M7 pins with 54 mW from the macros, but the power check counts 153 mW of its 169 mW
in the macros: the 3 mW of each macro come on top of what the macro's Liberty gives for its clock pins. The
specification's budget of the drop rests on the smaller figure. Beside that, the M7 straps (0.544 um at a 10.8 um pitch) and the M5 straps over the
macros (0.12 um) need more metal. This is a change of the floorplan's grid and was not tried here.

Mutants
-------

``mutants`` failed on the pending list alone: the row ``acn:mutants:control`` no longer matches a failure
and has to be removed from ``signoff/pending``.

Record
------

The record check needs ``runs/signoff.csv``, which a run with ``--record`` writes
(``make signoff SIGNOFF_ARGS=--record``), to be committed. It was left for a run whose figures are to be kept.

What was not checked: the port buffers and the grid change were not run, so their effect on port timing,
the clocks check and the drop is unknown.
