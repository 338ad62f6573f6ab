--- a/model/acn_model.sv
+++ b/model/acn_model.sv
@@ -25,6 +25,11 @@
   localparam logic [11:0] ADDR_RECORDS = 12'h128;
   localparam int COUNTERS = 11;
 
+  // CONTROL fields
+  localparam int CONTROL_ENABLE = 0;
+  localparam int CONTROL_FLUSH = 1;
+  localparam int CONTROL_PORT_DISABLE = 8;   // four bits, one a port
+
   typedef struct packed {
     logic [22:0] tag;
     logic valid;
@@ -280,6 +285,28 @@
     static function int counter_index(logic [11:0] address);
       return (int'(address) - int'(ADDR_ACCEPTED0)) / 4;
     endfunction
+
+    // Strobe 0 writes ENABLE and FLUSH, strobe 1 the port disables
+    static function void control_write(logic [31:0] data, logic [3:0] strobe, inout logic enable,
+                                       inout logic [3:0] port_disable, output bit flush);
+      flush = strobe[0] && data[CONTROL_FLUSH];
+      if (strobe[0]) enable = data[CONTROL_ENABLE];
+      if (strobe[1]) port_disable = data[CONTROL_PORT_DISABLE+:4];
+    endfunction
+
+    static function logic [31:0] control_value(logic enable, logic flush_busy, logic [3:0] port_disable);
+      logic [31:0] value;
+      value = '0;
+      value[CONTROL_ENABLE] = enable;
+      value[CONTROL_FLUSH] = flush_busy;
+      value[CONTROL_PORT_DISABLE+:4] = port_disable;
+      return value;
+    endfunction
+
+    // A well-formed request is counted while ENABLE is 1 and its port is not disabled
+    static function bit port_counts(logic enable, logic [3:0] port_disable, int port);
+      return enable && !port_disable[port];
+    endfunction
   endclass
 
 endpackage
--- a/tb/acn_tb.sv
+++ b/tb/acn_tb.sv
@@ -208,6 +208,7 @@
 
   // Shadow registers, changed at the handshake edge
   logic shadow_enable = 1'b0;
+  logic [3:0] shadow_port_disable = 4'b0;
   logic [11:0] shadow_threshold = 12'd64;
 
   // Counts since the last core reset
@@ -218,6 +219,8 @@
   int unsigned accepted_ring[4][32];
   int unsigned malformed_ring[32];
   int unsigned records_ring[32];
+  longint accept_stamp[4][64];       // edge of each port's last transfers
+  bit run_flush;                     // a flush since the last core reset
 
   // Statistics window
   int unsigned base_register[COUNTERS];
@@ -500,6 +503,7 @@
       if (received[bank].size() > 0) match_current(bank, cycle, 1'b1);
     new_epoch();
     window_flush = 1'b1;
+    run_flush = 1'b1;
   endfunction
 
   function automatic void core_reset_boundary();
@@ -531,6 +535,7 @@
     base_model_records = 0;
     window_flush = 1'b0;
     window_loose = 1'b0;
+    run_flush = 1'b0;
     for (int bank = 0; bank < BANKS; bank++) if (bank_mode[bank] == MODE_LOOSE) window_loose = 1'b1;
   endfunction
 
@@ -624,13 +629,14 @@
       no_transfer_in_flush: assert (!(closed_by_flush && now >= flush_close_from && now <= flush_close_from + WALK - 1))
         else fail($sformatf("port %0d accepted a request during a flush", p));
       accepted_count[p]++;
+      accept_stamp[p][now % 64] = now;
       transfers++;
       last_transfer_edge = now;
       if (word[63:40] != 0) begin
         malformed_count++;
         continue;
       end
-      if (!shadow_enable) continue;
+      if (!shadow_enable || shadow_port_disable[p]) continue;
       counted_count++;
       region = word[31:0];
       bank = region_bank(region);
@@ -819,7 +825,7 @@
     if (item.response != RESP_OKAY) return item;
     case (address)
       ADDR_CONTROL: begin
-        item.data = {30'b0, 1'b0, shadow_enable};
+        item.data = acn_register_model::control_value(shadow_enable, 1'b0, shadow_port_disable);
         state = flush_busy_expect(now);
         if (state == 2) item.mask[1] = 1'b0;
         else item.data[1] = state[0];
@@ -877,6 +883,8 @@
     bit read_handshake;
     logic [11:0] threshold_next;
     logic enable_next;
+    logic [3:0] port_disable_next;
+    bit flush_written;
     now = cycle;
     write_handshake = axil_awvalid && axil_awready === 1'b1 && axil_wvalid && axil_wready === 1'b1;
     read_handshake = axil_arvalid && axil_arready === 1'b1;
@@ -885,6 +893,7 @@
     if (cfg_reset_due) begin
       cfg_reset_due = 1'b0;
       shadow_enable <= 1'b0;
+      shadow_port_disable <= 4'b0;
       shadow_threshold <= 12'd64;
       threshold_history.push_back('{now, 12'd64});
     end
@@ -964,9 +973,13 @@
         write_expect_valid = 1'b1;
         write_expect_response = acn_register_model::response(axil_awaddr, 1'b1);
         write_response_due = now + 2;
-        if (write_expect_response == RESP_OKAY && axil_awaddr == ADDR_CONTROL && axil_wstrb[0]) begin
-          shadow_enable <= axil_wdata[0];
-          if (axil_wdata[1]) begin
+        if (write_expect_response == RESP_OKAY && axil_awaddr == ADDR_CONTROL) begin
+          enable_next = shadow_enable;
+          port_disable_next = shadow_port_disable;
+          acn_register_model::control_write(axil_wdata, axil_wstrb, enable_next, port_disable_next, flush_written);
+          shadow_enable <= enable_next;
+          shadow_port_disable <= port_disable_next;
+          if (flush_written) begin
             case (flush_busy_expect(now))
               0: start_flush(now);
               1: $display("NOTE cycle %0d: flush written while busy", now);
@@ -1189,6 +1202,15 @@
       check(delta[6] + delta[5] == flow,
             $sformatf("%s: UPDATES %0d + MERGES %0d differ from %0d counted accesses", label, delta[6], delta[5],
                       flow));
+    // The same since the core reset
+    if (run_flush)
+      check(value[6] + value[5] <= counted_count,
+            $sformatf("%s: UPDATES %0d + MERGES %0d since the core reset above %0d counted accesses", label,
+                      value[6], value[5], counted_count));
+    else
+      check(value[6] + value[5] == counted_count,
+            $sformatf("%s: UPDATES %0d + MERGES %0d since the core reset differ from %0d counted accesses", label,
+                      value[6], value[5], counted_count));
     if (!window_flush && !window_loose) begin
       check(delta[6] == model.updates - base_updates,
             $sformatf("%s: UPDATES %0d, model %0d", label, delta[6], model.updates - base_updates));
@@ -2667,6 +2689,399 @@
     end
   endtask
 
+  // PORT DISABLES
+  typedef struct {
+    logic [31:0] data;
+    logic [3:0] strobe;
+  } control_write_t;
+
+  task automatic set_port_disable(logic [3:0] value);
+    write_register(ADDR_CONTROL, 32'(value) << CONTROL_PORT_DISABLE, 4'b0010);
+  endtask
+
+  task automatic expect_control(logic [31:0] expected, string label);
+    logic [31:0] value;
+    read_register(ADDR_CONTROL, value);
+    check(value == expected, $sformatf("%s: CONTROL %08h, expected %08h", label, value, expected));
+  endtask
+
+  // Every port took a request at the write's W handshake edge and at the edge after it
+  function automatic void check_edge_transfers(longint write_edge, string label);
+    for (int p = 0; p < 4; p++)
+      check(accept_stamp[p][write_edge % 64] == write_edge &&
+            accept_stamp[p][(write_edge + 1) % 64] == write_edge + 1,
+            $sformatf("%s: port %0d idle at the write edge %0d or the edge after it", label, p, write_edge));
+  endfunction
+
+  // Every port took its waiting request in the first cycle after the walk
+  function automatic void check_open_transfers(string label);
+    for (int p = 0; p < 4; p++)
+      check(accept_stamp[p][ports_open_edge % 64] == ports_open_edge,
+            $sformatf("%s: port %0d took no request when the ports opened at %0d", label, p, ports_open_edge));
+  endfunction
+
+  // Six accesses to a new region from each port at threshold 6: one record for each port that counts
+  task automatic probe_ports(logic [31:0] control, string label);
+    logic [31:0] region;
+    int unsigned records_before;
+    int counting;
+    records_before = records_count;
+    counting = 0;
+    for (int p = 0; p < 4; p++) begin
+      counting += acn_register_model::port_counts(control[CONTROL_ENABLE], control[CONTROL_PORT_DISABLE+:4], p);
+      region = fresh_region(p);
+      repeat (6) send(p, region);
+    end
+    ports_idle();
+    cycles(20);
+    check(records_count - records_before == counting,
+          $sformatf("%s: %0d records from the probe, %0d ports count", label, records_count - records_before,
+                    counting));
+    check_statistics(label);
+  endtask
+
+  // Each port disabled and enabled again in traffic, checked over a window for every write
+  task automatic test_port_edges();
+    control_write_t steps[$];
+    string label;
+    logic enable;
+    start(6);
+    build_pools(24);
+    for (int p = 0; p < 4; p++) begin
+      steps.push_back('{32'h100 << p, 4'b0010});
+      steps.push_back('{32'h000, 4'b0010});
+    end
+    // Two ports off and two on at one edge, all four at once, and ENABLE with the disables
+    steps.push_back('{32'h600, 4'b0010});
+    steps.push_back('{32'h900, 4'b0010});
+    steps.push_back('{32'hF00, 4'b0010});
+    steps.push_back('{32'h000, 4'b0010});
+    steps.push_back('{32'h500, 4'b0011});
+    steps.push_back('{32'hA01, 4'b0011});
+    steps.push_back('{32'h001, 4'b0011});
+    enable = 1'b1;
+    foreach (steps[i]) begin
+      label = $sformatf("CONTROL %03h with strobe %04b", steps[i].data, steps[i].strobe);
+      if (steps[i].strobe[0]) enable = steps[i].data[0];
+      expect_no_stall = 1'b1;
+      fork
+        spread_traffic(160, 6);
+        begin
+          cycles(40 + random_below(60));
+          write_register(ADDR_CONTROL, steps[i].data, steps[i].strobe);
+          check_edge_transfers(axi_write_edge, label);
+        end
+      join
+      expect_no_stall = 1'b0;
+      ports_idle();
+      cycles(20);
+      expect_control(acn_register_model::control_value(enable, 1'b0, steps[i].data[11:8]), label);
+      check_statistics(label);
+    end
+  endtask
+
+  // All four ports disabled with ENABLE at 1
+  task automatic test_port_all();
+    localparam int TrafficCycles = 300;
+    logic [31:0] updates_before;
+    logic [31:0] merges_before;
+    logic [31:0] updates_after;
+    logic [31:0] merges_after;
+    logic [31:0] regions[4];
+    int unsigned accepted_before[4];
+    int unsigned records_before;
+    start(6);
+    build_pools(24);
+    set_port_disable(4'hF);
+    expect_control(32'h0000_0F01, "all ports disabled");
+    read_register(ADDR_UPDATES, updates_before);
+    read_register(ADDR_MERGES, merges_before);
+    accepted_before = accepted_count;
+    records_before = records_count;
+
+    // Pool traffic, then six accesses to one region a port and a malformed request
+    foreach (regions[p]) regions[p] = fresh_region(p);
+    expect_no_stall = 1'b1;
+    spread_traffic(TrafficCycles, 6);
+    for (int p = 0; p < 4; p++) begin
+      repeat (6) send(p, regions[p]);
+      send_word(p, make_request(fresh_region(p), 4'd0, 4'd0, 24'h80_0000));
+    end
+    ports_idle();
+    expect_no_stall = 1'b0;
+    cycles(30);
+    read_register(ADDR_UPDATES, updates_after);
+    read_register(ADDR_MERGES, merges_after);
+    for (int p = 0; p < 4; p++)
+      check(accepted_count[p] - accepted_before[p] == TrafficCycles + 7,
+            $sformatf("port %0d took %0d of %0d requests with every port disabled", p,
+                      accepted_count[p] - accepted_before[p], TrafficCycles + 7));
+    check(updates_after == updates_before && merges_after == merges_before,
+          $sformatf("UPDATES %0d to %0d and MERGES %0d to %0d with every port disabled", updates_before,
+                    updates_after, merges_before, merges_after));
+    check(records_count == records_before, "a record was posted with every port disabled");
+    check_statistics("all ports disabled");
+
+    // The regions start from zero once the ports count again
+    set_port_disable(4'h0);
+    for (int p = 0; p < 4; p++) repeat (5) send(p, regions[p]);
+    ports_idle();
+    cycles(20);
+    check(records_count == records_before, "a record after five counted accesses at threshold 6");
+    for (int p = 0; p < 4; p++) send(p, regions[p]);
+    ports_idle();
+    cycles(20);
+    check(records_count - records_before == 4,
+          $sformatf("%0d records from four regions at their sixth counted access", records_count - records_before));
+    check_statistics("ports enabled again");
+  endtask
+
+  // Full-word CONTROL writes in traffic write 0 to the disables
+  task automatic test_port_words();
+    start(6);
+    build_pools(24);
+
+    // ENABLE word
+    set_port_disable(4'b0101);
+    expect_no_stall = 1'b1;
+    fork
+      spread_traffic(300, 6);
+      begin
+        cycles(120);
+        set_enable(1'b1);
+        check_edge_transfers(axi_write_edge, "enable word");
+      end
+    join
+    expect_no_stall = 1'b0;
+    ports_idle();
+    cycles(20);
+    expect_control(32'h0000_0001, "enable word");
+    check_statistics("enable word");
+
+    // ENABLE 0 as a word, then ENABLE alone on strobe 0
+    set_port_disable(4'b1100);
+    expect_no_stall = 1'b1;
+    fork
+      spread_traffic(300, 6);
+      begin
+        cycles(80);
+        set_enable(1'b0);
+        cycles(60);
+        write_register(ADDR_CONTROL, 32'h0000_0001, 4'b0001);
+        check_edge_transfers(axi_write_edge, "ENABLE after a disable word");
+      end
+    join
+    expect_no_stall = 1'b0;
+    ports_idle();
+    cycles(20);
+    expect_control(32'h0000_0001, "ENABLE after a disable word");
+    check_statistics("disable word");
+
+    // FLUSH word, then traffic on every port
+    set_port_disable(4'b1010);
+    fork
+      spread_traffic(400, 6);
+      begin
+        cycles(120);
+        flush();
+      end
+    join
+    ports_idle();
+    cycles(20);
+    expect_control(32'h0000_0001, "flush word");
+    check_statistics("flush word");
+    expect_no_stall = 1'b1;
+    spread_traffic(300, 6);
+    expect_no_stall = 1'b0;
+    ports_idle();
+    cycles(20);
+    check_statistics("after the flush word");
+
+    // A word that carries disables, then the enable word again
+    expect_no_stall = 1'b1;
+    fork
+      spread_traffic(400, 6);
+      begin
+        cycles(100);
+        write_register(ADDR_CONTROL, 32'hFFFF_F4F1);
+        check_edge_transfers(axi_write_edge, "word with disables");
+        expect_control(32'h0000_0401, "word with disables");
+        cycles(100);
+        set_enable(1'b1);
+        check_edge_transfers(axi_write_edge, "enable word after disables");
+      end
+    join
+    expect_no_stall = 1'b0;
+    ports_idle();
+    cycles(20);
+    expect_control(32'h0000_0001, "enable word after disables");
+    check_statistics("word with disables");
+  endtask
+
+  // Byte strobes and read-back of CONTROL
+  task automatic test_port_strobes();
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [3:0] port_disable;
+    logic enable;
+    int flushes_before;
+    longint done_edge;
+    start(6);
+    flushes_before = flushes;
+
+    // Strobe 1 alone leaves ENABLE and FLUSH
+    write_register(ADDR_CONTROL, 32'h0000_0603, 4'b0010);
+    expect_control(32'h0000_0601, "strobe 1 with ENABLE and FLUSH set");
+    probe_ports(32'h0000_0601, "strobe 1");
+    write_register(ADDR_CONTROL, 32'h0000_F0FE, 4'b0010);
+    expect_control(32'h0000_0001, "strobe 1 with ENABLE clear");
+    probe_ports(32'h0000_0001, "strobe 1 clearing the disables");
+    write_register(ADDR_CONTROL, 32'h0000_0600, 4'b0010);
+
+    // Strobe 0 alone leaves the disables
+    write_register(ADDR_CONTROL, 32'h0000_0F00, 4'b0001);
+    expect_control(32'h0000_0600, "strobe 0 clearing ENABLE");
+    probe_ports(32'h0000_0600, "strobe 0 clearing ENABLE");
+    write_register(ADDR_CONTROL, 32'hFFFF_F0F1, 4'b0001);
+    expect_control(32'h0000_0601, "strobe 0 setting ENABLE");
+    probe_ports(32'h0000_0601, "strobe 0 setting ENABLE");
+
+    // The upper bytes and an empty strobe write nothing
+    write_register(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b1100);
+    write_register(ADDR_CONTROL, 32'h0000_0F03, 4'b0000);
+    expect_control(32'h0000_0601, "strobes 2 and 3 and no strobe");
+    check(flushes == flushes_before, "a flush started from a write without strobe 0");
+    probe_ports(32'h0000_0601, "strobes 2 and 3 and no strobe");
+
+    // Both bytes at once
+    write_register(ADDR_CONTROL, 32'h0000_0901, 4'b0011);
+    expect_control(32'h0000_0901, "strobes 0 and 1");
+    probe_ports(32'h0000_0901, "strobes 0 and 1");
+
+    // FLUSH on strobe 0 alone keeps the disables through the flush
+    write_register(ADDR_CONTROL, 32'h0000_0003, 4'b0001);
+    check(flushes == flushes_before + 1, "no flush from FLUSH on strobe 0");
+    read_register(ADDR_CONTROL, value);
+    check((value & 32'hFFFF_FFFD) == 32'h0000_0901, $sformatf("CONTROL %08h while the flush runs", value));
+    wait_flush(done_edge);
+    cycles(8);
+    expect_control(32'h0000_0901, "after a flush on strobe 0");
+    probe_ports(32'h0000_0901, "after a flush on strobe 0");
+
+    // Every disable value beside both ENABLE values, with the other bits of the bytes set at random
+    enable = 1'b1;
+    for (int v = 0; v < 16; v++) begin
+      port_disable = 4'(v);
+      data = random_word();
+      data[11:8] = port_disable;
+      write_register(ADDR_CONTROL, data, 4'b0010);
+      expect_control({20'b0, port_disable, 7'b0, enable}, $sformatf("disables %04b", port_disable));
+      enable = ~enable;
+      data = random_word();
+      data[1:0] = {1'b0, enable};
+      write_register(ADDR_CONTROL, data, 4'b0001);
+      expect_control({20'b0, port_disable, 7'b0, enable}, $sformatf("disables %04b with ENABLE %0d", port_disable,
+                                                                      enable));
+    end
+    check(flushes == flushes_before + 1, "a flush started from a write without FLUSH on strobe 0");
+
+    // A full word with the disables and every unused bit set
+    write_register(ADDR_CONTROL, 32'hFFFF_F5F1);
+    expect_control(32'h0000_0501, "full word with disables");
+    probe_ports(32'h0000_0501, "full word with disables");
+    set_enable(1'b1);
+    expect_control(32'h0000_0001, "enable word");
+  endtask
+
+  // Core reset alone with the disables set, long and for one cycle
+  task automatic test_port_core_reset();
+    start(6);
+    build_pools(32);
+    set_port_disable(4'b1001);
+    fork
+      spread_traffic(700, 8);
+      begin
+        cycles(200);
+        fork
+          core_reset(20);
+          begin
+            cycles(8);
+            expect_control(32'h0000_0901, "during a core reset");
+          end
+        join
+        expect_control(32'h0000_0901, "in the first cycle after a core reset");
+        wait_ports_open();
+        cycles(2);
+        check_open_transfers("long core reset");
+      end
+    join
+    drain();
+    check_statistics("disables across a long core reset");
+
+    // A write to the disables during the walk is used by the first access after it
+    set_port_disable(4'b0110);
+    fork
+      spread_traffic(600, 8);
+      begin
+        cycles(150);
+        core_reset(1);
+        expect_control(32'h0000_0601, "in the first cycle after a one-cycle core reset");
+        set_port_disable(4'b0011);
+        check(closed_by_reset, "bench: disables written after the walk");
+        wait_ports_open();
+        cycles(2);
+        check_open_transfers("one-cycle core reset");
+        expect_control(32'h0000_0301, "after a write during the walk");
+      end
+    join
+    drain();
+    check_statistics("disables across a one-cycle core reset");
+  endtask
+
+  // Cfg reset alone with the disables set: the core keeps running, ENABLE and the disables clear
+  task automatic test_port_cfg_reset();
+    logic [31:0] value;
+    logic [1:0] response;
+    start(64);
+    build_pools(6);
+    set_port_disable(4'b0110);
+    expect_no_stall = 1'b1;
+    fork
+      spread_traffic(900, 4);
+      begin
+        cycles(200);
+        cfg_reset(2);
+        axi_read(ADDR_CONTROL, value, response);
+        check(response == RESP_OKAY && value == 0,
+              $sformatf("CONTROL %08h, response %0d in the first cycle after a cfg reset", value, response));
+        cycles(60);
+        write_register(ADDR_CONTROL, 32'h0000_0001, 4'b0001);
+        expect_control(32'h0000_0001, "ENABLE alone after a cfg reset");
+      end
+    join
+    expect_no_stall = 1'b0;
+    ports_idle();
+    cycles(20);
+    check_statistics("disables across a cfg reset");
+
+    set_port_disable(4'b1001);
+    expect_no_stall = 1'b1;
+    fork
+      spread_traffic(900, 4);
+      begin
+        cycles(200);
+        cfg_reset(1);
+        axi_write(ADDR_CONTROL, 32'h0000_0001, 4'b0001, response);
+        check(response == RESP_OKAY, "write in the first cycle after a one-cycle cfg reset");
+        expect_control(32'h0000_0001, "ENABLE alone after a one-cycle cfg reset");
+      end
+    join
+    expect_no_stall = 1'b0;
+    ports_idle();
+    cycles(20);
+    check_statistics("disables across a one-cycle cfg reset");
+  endtask
+
   // A run takes one test or a list, as in +test=merge,contention
   function automatic void split_tests(string list, ref string names[$]);
     int first;
@@ -2698,6 +3113,7 @@
     end
     flush_close_from = 0;
     flush_open_deadline = 0;
+    foreach (accept_stamp[p, i]) accept_stamp[p][i] = -1;
     read_expect.valid = 1'b0;
     $display("NOTE test %s seed %0d core_clk period %0.3f ns", test_name, seed, period_ns);
     reset_all();
@@ -2722,6 +3138,12 @@
         "random": test_random();
         "contention": test_contention();
         "walk_flush": test_walk_flush();
+        "port_edges": test_port_edges();
+        "port_all": test_port_all();
+        "port_words": test_port_words();
+        "port_strobes": test_port_strobes();
+        "port_core_reset": test_port_core_reset();
+        "port_cfg_reset": test_port_cfg_reset();
         default: fail($sformatf("unknown test %s", tests[i]));
       endcase
     end
