Trial placement
===============

The first full-size netlist was placed on the designed floorplan at 1.0 GHz, to check the outline, the
spread of cells over the regions and the long paths before the clock tree.

Synthesis counted 47,419 cells (buffers and ties aside) at nine coalescing entries, with 11,362 flops, 181
clock gates and 6.9% SLVT. Trials at other sizes gave:

.. list-table::
   :header-rows: 1

   * - COALESCE_ENTRIES
     - 8
     - 9
     - 10
     - 11
     - 12
     - 16
   * - cells
     - 44,935
     - 47,419
     - 49,618
     - 51,844
     - 54,928
     - 63,882

Nine entries come nearest the planned 48,000 cells. By unit, the four coalescing buffers take 21,820 cells,
the update pipelines 14,704, the record FIFOs 2,528, the statistics 1,872 and the notification queue 1,752.
The plan's table had underestimated the record FIFOs and the coalescing compare logic.

The outline came to 126.8 x 204.1 um (1.61:1). After detailed placement the core is 53.0% full, which
projects to 56.9% after 12% layout growth. The fill of each region, from scripts/region_density.tcl on the
placed DEF, is even, so the over-full stripes of the first plan did not return:

.. code-block:: text

   control        126.8 x  14.0 um  cells     809 um2  free    1775 um2  fill  45.6%
   ports           10.0 x 190.1 um  cells     821 um2  free    1901 um2  fill  43.2%
   notification    18.0 x 190.1 um  cells    1118 um2  free    2860 um2  fill  39.1%
   stripe_0        98.8 x  47.5 um  cells    1450 um2  free    3572 um2  fill  40.6%
   stripe_1        98.8 x  47.5 um  cells    1458 um2  free    3572 um2  fill  40.8%
   stripe_2        98.8 x  47.5 um  cells    1468 um2  free    3572 um2  fill  41.1%
   stripe_3        98.8 x  47.5 um  cells    1337 um2  free    3572 um2  fill  37.4%

Placed setup slack at SS, with scan flops, clock gates, 5% OCV and 30 ps uncertainty and ideal clocks, is
+88.0 ps with no failing endpoint. The ten worst paths are the record FIFO count into the queue's room flags,
the coalescing compare into the tail pointer (22 to 25 levels) and the E loop of the update pipeline:

.. code-block:: text

   slack    levels start                                              end
   88.0     18     u_bank_0.u_record_fifo.count[3]                    u_ntf_queue.room_two_q
   91.7     22     u_bank_0.u_coalesce.g_entry[3].key[11]             u_bank_0.u_coalesce.tail[0]
   93.5     25     u_bank_1.u_coalesce.g_entry[4].key[28]             u_bank_1.u_coalesce.tail[1]
   98.7     22     u_bank_1.u_update.d_select_count[15]               u_bank_1.u_update.w_ways[203]
   98.9     23     u_bank_1.u_update.w_ways[200]                      u_bank_1.u_update.w_ways[204]

The E loop (w_ways back to w_ways) keeps about 100 ps before the clock tree, against the 800 ps budget of
logic that the plan derived. No RTL change was needed for timing.

The stitched netlist was proved equal to the RTL, the early sign-off run passed (constraints, exceptions and
taps in both modes), and the floorplan and scan check passed, with 16 chains, chain 15 on cfg_clk.

Not checked in this run: the clock tree, hold, routing congestion (no global route yet), parasitics from
extraction and the fast corner.
