Hold buffers
============

Release 1.0's base layout held 4,688 hold buffers (3,625 BUFx2 and 1,063 BUFx4, 372.8 um2, 4.2% of the cell
area). The clock tree stage inserted 2,315 of them, hold repair after global route 1,270, and the ECO stage
1,103, where only 11 endpoints of the extracted routes were under the 6 ps margin.

Where they went
---------------

We traced every buffer forward to the registers that it feeds and back to the cell that drives it
(release 1.0's final DEF, commit 8f5291a):

.. list-table::
   :header-rows: 1

   * - endpoints
     - release 1.0
     - base, this change
     - 1.1 GHz grade
   * - scan shift, QN to the next flop's SI
     - 3,250
     - 383
     - 256
   * - request inputs, from the port buffers to the skid registers
     - 612
     - 803
     - 469
   * - skid registers, from inside the block
     - 294
     - 298
     - 206
   * - bank registers
     - 284
     - 343
     - 126
   * - logic ahead of registers, and the control, CSR and queue registers
     - 248
     - 433
     - 233
   * - total
     - 4,688
     - 2,260
     - 1,290
   * - area (um2)
     - 372.8
     - 186.8
     - 108.4

The shift hops were the cause. The stitching stage orders each chain by place, in rows, before the clock tree
exists, so that neighbours in a chain often hang on different clock leaves. A hop from QN to SI has little
delay of its own, and the skew between two leaves falls on it as hold. Of release 1.0's 11,346 hops, the
8,045 between different leaves carried 3,469 hold buffers and the 3,301 within one leaf carried 40. The fast
corner is the one that binds: on a sample of 362 buffered endpoints, every one had less hold slack at FF than
at SS (medians 23.6 and 71.5 ps after repair).

Fix
---

The clock tree stage now takes each chain's flops leaf by leaf, in the order in which the stitched chain first
met each leaf, and stitches them again before any hold repair (``flow/scan_reorder.tcl``). Chains keep their
flops, their ports and their clock, so the shift length and the equivalence are unchanged. The hops between
leaves fell from 8,058 to 1,249, and the stage writes the final order beside its database, which the scan
check and the hand-off view read.

We also tried to spend the 6 ps margin only where the extracted routes need it: repair after global route
aiming at 3 ps, and the ECO stage repairing every endpoint below 5 ps on the extracted routes up to 6 ps. On
the base that drew 1,062 buffers after global route and 458 more in the ECO stage, against 1,232 after global
route and none in the ECO stage with the 6 ps aim kept at global route. The 6 ps aim therefore stays. It leaves
5.3 ps at FF on the extracted base, and flat timing at the top can take 4 to 6 ps from hold inside a block.

The request inputs keep their buffers. Their minimum input delay is 0 from the mean clock arrival, which is
the most that the specification's port budgets allow, and the skid registers' D pins lie beside the pins, so
at FF the path from the port buffer is shorter than the registers' hold and the 8 ps uncertainty.

The first restitching ran the chain's last flop through the new order too, and moved the pin that led from
the old last flop's QN to ``scan_out``. Where that pin was a buffer's input, the buffer's functional loads
moved with it, to another register. The four-state reset check caught it on the base at 1.0 GHz
(``req_ready`` went unknown in the ``core_first`` order, from ``u_bank_2.u_coalesce.g_entry[8].key[23]``
driving a gate that ``g_entry[7].key[24]`` had driven), while the grade's netlist passed the same check by
chance. The equivalence job, run on that netlist, found no proof in its 530 s budget and failed. Each chain
now keeps its last flop, and the base's final netlist is proved equal to the RTL in the own checks
(``make equiv-final``, 13 s).

Figures
-------

Flow figures from the stage reports of the base at 1.0 GHz, release 1.0 (commit 8f5291a) against this change
(commit 8f43a11). The margin trial above ran with the first restitching, whose fault does not touch hold.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this change
   * - hold buffers inserted, cts / global route / ECO stage
     - 2,315 / 1,270 / 1,103
     - 1,371 / 1,020 / 0
   * - cells, taps and macros (um2)
     - 14,047
     - 13,867
   * - utilization (own check)
     - 56.4%
     - 55.7%
   * - setup at SS, extracted (ps)
     - +30.7
     - +23.8
   * - hold at SS / FF, extracted (ps)
     - +17.8 / +8.4
     - +6.6 / +5.3
   * - skew over all sinks at SS / FF, own check (ps)
     - 68.4 / 44.6
     - 62.9 / 42.6

Sign-off on this base gave setup +31.5 ps at SS and hold +6.9 ps at SS, +4.4 ps at FF and +2.9 ps at TT.
The flow repairs hold at SS and FF only, so TT is now the closest corner. By the flow's timer setup is 7 ps
below release 1.0's, and the worst path is now the threshold compare from ``u_csr.threshold_q`` into bank 1's
``d_need`` (+23.8 ps).
