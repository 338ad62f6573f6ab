Spare cells in every base
=========================

Release 1.1 had no spare cells, so a change found after the base layers were made would have needed a full
respin. The specification's Spare cells section gives the plan and its sizes. This record keeps the bases
laid out again with the spares, at commit 361f196 for the flow, with figures before and after.

Placement
---------

The placement stage puts the 18 islands after global placement, at the nearest free window of five rows to
the median of each unit's registers. At 1.0 GHz the port islands stand at x = 0.65 um beside their ports,
the bank and control islands within 2 to 4 um of their medians, except three update islands and the
notification queue's: the update logic of banks 1 to 3 sits between the macros, where the pin keep-outs leave
no window of five rows, and those islands stand 4 to 16 um to the west or east. The grade's islands follow
its own placement (the CSR's read side and the statistics, for example, sit near x = 104 um there).

.. code-block:: text

   spare island port_3            40 cells at 0.65 145.80, unit median 2.08 146.35
   spare island bank_2_update     37 cells at 55.51 128.25, unit median 68.47 129.04
   spare island csr_write         41 cells at 54.43 2.16, unit median 56.79 2.77
   spare cells: 686

The first trial took islands three rows tall (7.8 um wide), and the update islands then stood up to 24 um
from their units, since few windows that wide lie between the macros. Five rows (4.7 um) brought them closer.

Before and after
----------------

Release 1.1's figures are from its sign-off at c832f12. The figures after are from this layout: the flow's
own reports for cells and routing, sign-off's runs for timing and IR, and our own checks for utilization
and skew. Cells count the function's cells without taps and fill; the spares are the 686 beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz before
     - 1.0 GHz after
     - 1.1 GHz before
     - 1.1 GHz after
   * - setup at SS (sign-off)
     - +31.5 ps
     - +32.8 ps
     - +38.6 ps
     - +65.5 ps
   * - hold at SS and FF (sign-off)
     - +6.9, +4.4 ps (+2.9 at TT)
     - +22.5, +8.4 ps (+12.4 at TT)
     - +16.0, +8.2 ps
     - +25.9, +8.2 ps (+14.8 at TT)
   * - utilization (own check)
     - 55.7%
     - 56.1%
     - 55.8%
     - 56.3%
   * - cells (flow), and spares
     - 54,863
     - 54,655 and 686
     - 54,520
     - 54,702 and 686
   * - global route overflow (no congestion report written), router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - IR drop, VDD and VSS (sign-off)
     - 1.70%, 2.00%
     - 1.71%, 1.84%
     - 1.82%, 2.16%
     - 1.99%, 2.26%
   * - skew at SS and FF (own check)
     - 62.9, 42.6 ps
     - 57.7, 36.2 ps
     - 57.0, 40.4 ps
     - 56.6, 38.3 ps

Revision B's ECO left every spare in place and unused on both grades (the own spare check), and its change
counts are 178 of 62,081 placed instances at 1.0 GHz and 166 of 62,128 at 1.1 GHz, where the limits are now
1,862 and 1,863.

The grade's drop
----------------

The grade's VSS drop was 2.16% at the queue macro's clock buffer; with the spares it reads 2.26% there, and
VDD 1.99% at bank 3's count macro clock buffer. Both lie under the 3% limit and above the grid's 2% aim.

We binned the voltage files of sign-off's IR check by 10 um. Over the banks the drop is a bowl of 6 to 9 mV,
and each macro's clock buffer stands 4 to 7 mV deeper than the cells around it. The buffer sits on the pin
side of its macro, between the halo and the first core M5 strap. The core straps stop over a macro and its
halo, so the rails in that strip are fed from one end only, through up to 5 um of M1 and M2 rail (18 nm wide,
about 28 ohm/um for the pair). A BUFx16f there draws about 37 uW at 1.1 GHz.

The fix costs no track: the macro clock script puts each buffer on the nearest pair of core M5 straps outside
the halo, found by query, which lengthens the buffer's net to the macro by 2 to 5 um. We built the 1.1 GHz
base with it in a separate checkout at 9099de0, ran sign-off's power and IR checks alone on it
(``--only power,ir``), and then a full run (``--record``, so that the record check had nothing to compare):

.. code-block:: text

   SIGNOFF PASS acn_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - 1.1 GHz base (sign-off)
     - VDD drop, worst place
     - VSS drop, worst place
     - setup at SS
     - hold at SS, TT, FF
   * - as released
     - 1.99%, 13.9 mV, ``u_bank_3.u_count1`` clock buffer
     - 2.26%, 15.8 mV, ``u_ntf_queue.u_queue1`` clock buffer
     - +65.5 ps
     - +25.9, +14.8, +8.2 ps
   * - buffers on the straps
     - 1.86%, 13.0 mV, clock tree buffer ``clkbuf_2_1__f_core_clk``
     - 1.81%, 12.7 mV, ``u_bank_2.u_tag1``'s macro supply pin
     - +78.9 ps
     - +26.5, +15.1, +8.5 ps

The worst VDD place left is a clock tree buffer in the same kind of strip beside ``u_bank_0.u_tag0``. The
change moves the macro clock buffers of both grades, and every later stage with them, so each of the eight
configurations would need its layout, its full run and its release run again. Release 1.2 keeps its
signed-off layouts without it, and the drop stays listed, with what is left to the top in the integration
notes. The change is not in the committed flow, and the next base takes it.

What went wrong
---------------

The metal change's own checks were first started with the patched design description. Their scan order
depends on the clock tree stage, so make rebuilt release 1.0's base from the patched RTL up to the clock tree
stage before it was stopped, while the sign-off run of that base, which had already passed its equivalence
checks, went on reading its untouched final layout. The checks now give the patched RTL to the simulator
alone, and the base was rebuilt from the frozen RTL; its final DEF came out identical.
