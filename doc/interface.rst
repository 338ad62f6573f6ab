Russet-ACN interface
====================

This note fixes what is seen at the pins and registers of ``acn``. A testbench can be written from it alone.
The block counts remote accesses per 2 MB region and posts a 64-bit record to the ring writer when a
region's count reaches the programmed threshold.

Ports
-----

All request and notification ports are on ``core_clk``. The AXI4-Lite port is on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``reqP_valid`` (P = 0 to 3)
     - 1
     - in
     - core_clk
     - request valid
   * - ``reqP_data``
     - 64
     - in
     - core_clk
     - request word
   * - ``reqP_ready``
     - 1
     - out
     - core_clk
     - request ready, driven by a flop
   * - ``ntf_valid``
     - 1
     - out
     - core_clk
     - record valid, driven by a flop
   * - ``ntf_data``
     - 64
     - out
     - core_clk
     - record word, driven by flops
   * - ``ntf_ready``
     - 1
     - in
     - core_clk
     - ring writer ready
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - see below
     - both
     - cfg_clk
     - AXI4-Lite slave, 32-bit data, 12-bit address
   * - ``core_clk``
     - 1
     - in
     -
     - 1.0 GHz, or 1.1 GHz in the faster speed grade
   * - ``cfg_clk``
     - 1
     - in
     -
     - half of core_clk (500 or 550 MHz), divided from core_clk by the top, rising edges aligned with every
       other core_clk edge
   * - ``core_rst_n``
     - 1
     - in
     - core_clk
     - synchronous reset of the core domain, active low
   * - ``cfg_rst_n``
     - 1
     - in
     - cfg_clk
     - synchronous reset of the cfg domain, active low
   * - ``scan_en``
     - 1
     - in
     -
     - 1 in the shift mode, 0 in the functional mode
   * - ``scan_in``
     - 16
     - in
     -
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     -
     - scan chain outputs (0 in the RTL, chains stitched by the layout flow)

The AXI4-Lite inputs are ``axil_awvalid``, ``axil_awaddr[11:0]``, ``axil_wvalid``, ``axil_wdata[31:0]``,
``axil_wstrb[3:0]``, ``axil_bready``, ``axil_arvalid``, ``axil_araddr[11:0]`` and ``axil_rready``. The outputs
are ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_bresp[1:0]``, ``axil_arready``, ``axil_rvalid``,
``axil_rdata[31:0]`` and ``axil_rresp[1:0]``. There is no AXI protection or ID signal.

Request word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - region
     - physical address bits 52:21 (one 2 MB region)
   * - 35:32
     - granule
     - one of sixteen 128 KB granules of the region
   * - 39:36
     - source
     - requester
   * - 63:40
     - reserved
     - must be 0

A request with any reserved bit set is accepted, discarded and counted as malformed.

The bank and set of a region ``r`` come from the 9-bit hash
``h = r[8:0] ^ r[17:9] ^ r[26:18] ^ {4'b0, r[31:27]}``. The bank is ``h[1:0]`` and the set is ``h[8:2]``.

Record word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - region
     - the region that crossed the threshold
   * - 47:32
     - bitmap
     - granules accessed since the region was allocated (bit g for granule g)
   * - 59:48
     - count
     - the region's count after the update that crossed, saturated at 4095
   * - 63:60
     - source
     - source of the last access counted

Transfers
---------

A transfer takes place at a rising edge of ``core_clk`` at which valid and ready are both high. Every request
that is transferred is accepted: the block never drops a transfer silently, except as stated for reset.

The request ports are ready (``reqP_ready`` high) whenever their two-entry input buffer has room and the
port is open. A port is closed while ``core_rst_n`` is low, during the initialization walk that follows a
core reset, and during a flush. ``ntf_valid`` stays high with unchanged ``ntf_data`` until the record is
transferred.

Counting
--------

Each well-formed request accepted while ``ENABLE`` is 1 adds one access to its region. Accesses to one region
are counted in a set-associative counter cache of four banks, 128 sets and four ways. Each way holds a tag,
valid, an LRU rank (0 most recent, 3 least), a 12-bit saturating count, the granule bitmap and the last
source.

Accesses reach the cache as updates. An update carries one region, a count of one or more accesses, the OR of
their granule bits and the source of the last of them. Within a bank, accesses that wait in the coalescing
buffer for the same region merge into one update. An update is applied to its set as follows, where ``T`` is
the threshold in force (``THRESHOLD``, with 0 acting as 1).

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - hit, new count (saturated) below ``T``
     - count, bitmap OR, source replaced; the way becomes rank 0, ways with a lower rank than its old rank go up by one
   * - hit, new count at or above ``T``
     - record posted with the new count; the way's valid, tag, count, bitmap and source are cleared, every rank is kept
   * - miss, update count at or above ``T``
     - record posted with the update's own count, bitmap and source; the set is unchanged
   * - miss, update count below ``T``
     - victim is the lowest invalid way, else the way of rank 3 (its count is dropped and counted as an eviction); the victim takes the region with rank 0, ways with a lower rank than the victim's old rank go up by one

The walks after reset and for flush leave every way invalid with count, bitmap and source 0 and rank equal to
the way index.

When every bank receives at most one access a cycle and no back-pressure reaches the coalescing buffers,
every access is its own update and updates are applied in acceptance order within each bank. Accesses to
one region from several ports that reach one bank in the same cycle always form one update, whose source is
that of the highest-numbered port. Under heavier traffic, which accesses merge depends on buffer occupancy
and is free, within these rules:

* no access is lost or counted twice, except counts dropped by an eviction or cleared by a flush or reset;
* an access merges only with accesses to the same region that have not yet reached the cache;
* a record's bitmap and source come only from accesses counted in it.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - one region from several ports in one cycle
     - counted together; the source kept is that of the highest-numbered port
   * - one region in the coalescing buffer and in the update pipeline
     - the later accesses form a later update that sees the earlier one's result; nothing is lost
   * - back-to-back updates to one set or one region, or updates one to three cycles apart
     - each update sees the result of every earlier update of its bank, exactly as if applied one at a time
   * - several ports to one bank with too few free buffer entries
     - ports are served round-robin; a port that is not served keeps ready low until it is
   * - records of one bank
     - transferred in the order their updates were applied
   * - records of different banks
     - order free
   * - threshold write in traffic
     - an update uses the threshold in force as it passes the update pipeline (it is sampled one cycle before the compare); accesses accepted on the write's W handshake edge or later always use the new value, accesses accepted earlier and still in flight may use either
   * - ENABLE write in traffic
     - ``ENABLE`` changes at the write's W handshake edge; a request accepted at that edge or before uses the old value, one accepted later the new value
   * - flush in traffic
     - see Flush
   * - an access in the first cycle after each reset
     - accepted and counted normally as soon as the port is ready again

Register map
------------

Byte addresses within the 4 KB space. Every register is 32 bits wide; unused bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CONTROL
     - RW
     - 0
     - bit 0 ENABLE; bit 1 FLUSH (write 1 to start a flush, reads 1 while FLUSH_BUSY)
   * - 0x004
     - THRESHOLD
     - RW
     - 64
     - bits 11:0 threshold (0 acts as 1)
   * - 0x008
     - STATUS
     - RO
     - see fields
     - bit 0 INIT_BUSY (core reset or initialization walk); bit 1 FLUSH_BUSY; bits 24:16 QUEUE_LEVEL
   * - 0x100 to 0x10C
     - ACCEPTED0 to ACCEPTED3
     - RO
     - 0
     - transfers at port 0 to 3, malformed and discarded ones included
   * - 0x110
     - MALFORMED
     - RO
     - 0
     - requests with a reserved bit set, all ports
   * - 0x114
     - MERGES
     - RO
     - 0
     - accesses counted in another access's update
   * - 0x118
     - UPDATES
     - RO
     - 0
     - updates applied to the cache (walks excluded)
   * - 0x11C
     - HITS
     - RO
     - 0
     - updates that hit
   * - 0x120
     - MISSES
     - RO
     - 0
     - updates that missed
   * - 0x124
     - EVICTIONS
     - RO
     - 0
     - misses that replaced a valid way
   * - 0x128
     - RECORDS
     - RO
     - 0
     - records posted

The counters run on ``core_clk``, wrap at 2^32 and are cleared by a core reset only. They read 0 while the
core is in reset. Once traffic has drained and no flush has dropped entries,
UPDATES + MERGES equals the well-formed requests accepted while enabled, and HITS + MISSES equals UPDATES.

A counter includes an event from the second ``core_clk`` edge after the event's edge. The event's edge is the
transfer for ACCEPTEDP and MALFORMED, the coalescing write (edge 2 of the specification's latency table) for
MERGES, and the E edge (edge 6) for UPDATES, HITS, MISSES, EVICTIONS and RECORDS.

QUEUE_LEVEL counts the records held in the notification queue and its output stage (0 to 260). Records in
the four per-bank record FIFOs (eight each) are not counted.

Writing 0 to FLUSH has no effect, nor has writing 1 while FLUSH_BUSY is 1.

A port can accept from the edge at which STATUS first reads INIT_BUSY and FLUSH_BUSY both 0, or one cycle
later.

Per-port disables
~~~~~~~~~~~~~~~~~

The four configurations of the metal change (the base and revision B of each grade, changed in metal
alone) add one field to CONTROL. Everything else in this note holds for them unchanged.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - access
     - reset
     - meaning
   * - 11:8
     - PORT_DISABLE[3:0]
     - RW, written with strobe 1
     - 0
     - bit P set: requests accepted at port P are not counted

A well-formed request accepted at port P is counted only while ENABLE is 1 and PORT_DISABLE[P] is 0.
Otherwise it is accepted, counted in ACCEPTEDP and discarded, as with ENABLE at 0. The driver can so stop
counting one link, for example while its peer is reset, and keep the other links' counts.

* The bits follow ENABLE's rules. They change at the write's W handshake edge; a request accepted at or
  before that edge uses the old value and a later one the new value.
* ENABLE and FLUSH are written with strobe 0 and PORT_DISABLE with strobe 1, so a write with strobe 0 alone
  leaves the disables, and one with strobe 1 alone leaves ENABLE and FLUSH.
* A full-word write of the kind that drivers make (0x1 to enable, 0x3 to flush while enabled) writes 0 to
  the disables, and every port keeps counting. CONTROL reads 0 after a reset, as before.
* CONTROL reads ``{20'b0, PORT_DISABLE, 6'b0, FLUSH_BUSY, ENABLE}``.
* A ``cfg_rst_n`` reset clears the disables, at the same edge as ENABLE. A ``core_rst_n`` reset alone leaves
  them.

The statistics identity becomes: once traffic has drained and no flush has dropped entries, UPDATES +
MERGES equals the well-formed requests accepted while ENABLE was 1 and their port was not disabled.

AXI4-Lite behaviour
-------------------

The slave handles one write and one read at a time, independently.

* Write: when ``axil_awvalid`` and ``axil_wvalid`` are both high and no write response is pending,
  ``axil_awready`` and ``axil_wready`` rise together for one cycle. The register takes the new value at the
  handshake edge. ``axil_bvalid`` rises in the next cycle and stays high until ``axil_bready``.
* Read: when ``axil_arvalid`` is high and no read response is pending, ``axil_arready`` rises for one
  cycle. ``axil_rvalid`` rises in the next cycle with the registers' values as they stood at the handshake
  edge, so a write taken on the same edge is not seen. It stays high until ``axil_rready``.
* ``axil_wstrb`` selects the bytes of an RW register that are written. A write with no strobe set to an RW
  register changes nothing and answers OKAY.

.. list-table::
   :header-rows: 1

   * - access
     - response
     - effect
   * - mapped, aligned
     - OKAY (00)
     - read data or write
   * - address bits 1:0 not zero, mapped or not
     - SLVERR (10)
     - none, read data 0
   * - write to a read-only register
     - SLVERR (10)
     - none
   * - address not in the map
     - DECERR (11)
     - none, read data 0

Flush
-----

Writing 1 to CONTROL.FLUSH sets FLUSH_BUSY at the write's handshake edge. The block then:

1. closes the request ports, so no request is accepted from the write's B handshake until FLUSH_BUSY falls;
2. discards every accepted request that has not yet reached the update pipeline (port buffers, bank input
   registers and coalescing buffers);
3. lets the updates already in the pipeline finish (their records are posted);
4. clears all 128 sets of every bank without posting records;
5. clears FLUSH_BUSY and opens the ports.

Records posted before or during step 3 are kept and delivered in order. Every request accepted before the
flush write either belongs to such a record or is discarded; none is counted after the flush. Requests
accepted from the write's W handshake edge on are discarded. FLUSH_BUSY falls within 150 ``core_clk`` cycles
of the write, or, for a flush written during a core reset or its walk, when that walk ends, whatever
``ntf_ready`` does. A flush does not clear the statistics.

Resets
------

Both resets are synchronous and active low, and each may be asserted alone, for any number of cycles down to
one.

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - cfg domain
   * - ``core_rst_n`` low
     - ports close at the first edge at which it is sampled low; a transfer completed on that edge is discarded with everything in flight, and a record transferred on that edge is delivered; the skid and input registers, coalescing buffers, pipelines, record FIFOs, the queue and the counters are cleared; ``ntf_valid`` falls at that edge
     - unaffected; CONTROL and THRESHOLD keep their values; counters and QUEUE_LEVEL read 0
   * - ``core_rst_n`` high again
     - the initialization walk clears all sets in 128 cycles; a port can accept at the latest on the 134th edge after the first edge at which the reset is sampled high; a flush requested before or during the walk is completed by it, with no second walk
     - INIT_BUSY falls when the walk ends
   * - ``cfg_rst_n`` low
     - keeps running, with ENABLE 0 and THRESHOLD 64 from the ``cfg_clk`` edge after the first one at which the reset is sampled low (the registered reset clears them), and a request accepted on that edge or before uses the old values; a running flush completes
     - all AXI ready and valid outputs low; a transaction in flight is abandoned, with no response; a write handshaken on the first edge at which the reset is sampled low takes effect, and a FLUSH in it runs, with no response; ENABLE 0, THRESHOLD 64, FLUSH request dropped, and FLUSH_BUSY may read 0 before a flush that the core is completing ends
   * - ``cfg_rst_n`` high again
     - unaffected
     - an access in the first cycle after the reset is served normally

A reset never starts a flush. A core reset during a flush's drain or walk leaves the flush to the walk after
the reset, and FLUSH_BUSY falls when that walk ends.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - condition
   * - port-to-notification latency
     - 9 cycles, at most 12
     - from the accepting edge to the edge at which the record is transferred, no contention, ``ntf_ready`` high
   * - latency after a one-cycle stall
     - 10 cycles
     - a stream of one record a cycle, ``ntf_ready`` low for one cycle
   * - updates
     - 4 a cycle
     - each cycle's four requests to four different banks
   * - notifications
     - 1 a cycle
     - while records are waiting and ``ntf_ready`` is high

Pin maps
--------

The base revision places the request ports on the west edge, each port within its bank stripe. Revision B
moves ports 2 and 3 to the west half of the north edge, in the neighbor's order. The notification stream
leaves the east edge south of the queue macros, and ``core_clk`` enters at the centre of the south edge,
between the write and read halves of the AXI4-Lite port. Pins are listed from south to north on the west and
east edges, and from west to east on the north and south edges. A range such as ``req0_data[0]`` to
``req0_data[63]`` runs in index order. The pin map delivered with each revision's views gives the layer and
position of every pin. The compact derivative keeps the base revision's edges and order, with each port's
pins spread over its narrower stripe.

.. list-table::
   :header-rows: 1

   * - edge
     - base revision
     - revision B
     - compact derivative
   * - west
     - ``req0_valid``, ``req0_ready``, ``req0_data[0]`` to ``req0_data[63]``, ``req1_valid``, ``req1_ready``,
       ``req1_data[0]`` to ``req1_data[63]``, ``req2_valid``, ``req2_ready``, ``req2_data[0]`` to
       ``req2_data[63]``, ``req3_valid``, ``req3_ready``, ``req3_data[0]`` to ``req3_data[63]``
     - ``req0_valid``, ``req0_ready``, ``req0_data[0]`` to ``req0_data[63]``, ``req1_valid``, ``req1_ready``,
       ``req1_data[0]`` to ``req1_data[63]``
     - as in the base revision
   * - north
     - none
     - ``req2_valid``, ``req2_ready``, ``req2_data[0]`` to ``req2_data[63]``, ``req3_valid``, ``req3_ready``,
       ``req3_data[0]`` to ``req3_data[63]``
     - as in the base revision
   * - east
     - ``ntf_valid``, ``ntf_ready``, ``ntf_data[0]`` to ``ntf_data[63]``
     - as in the base revision
     - as in the base revision
   * - south
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``, ``core_rst_n``, ``axil_awvalid``, ``axil_awaddr[0]`` to
       ``axil_awaddr[11]``, ``axil_wvalid``, ``axil_wdata[0]`` to ``axil_wdata[31]``, ``axil_wstrb[0]`` to
       ``axil_wstrb[3]``, ``axil_bready``, ``axil_awready``, ``axil_wready``, ``axil_bvalid``,
       ``axil_bresp[0]`` to ``axil_bresp[1]``, ``core_clk``, ``cfg_clk``, ``cfg_rst_n``, ``axil_arvalid``,
       ``axil_araddr[0]`` to ``axil_araddr[11]``, ``axil_rready``, ``axil_arready``, ``axil_rvalid``,
       ``axil_rdata[0]`` to ``axil_rdata[31]``, ``axil_rresp[0]`` to ``axil_rresp[1]``, ``scan_out[0]`` to
       ``scan_out[15]``
     - as in the base revision
     - as in the base revision
