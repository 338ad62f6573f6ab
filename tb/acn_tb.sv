`timescale 1ns/1ps

module acn_tb;
  import acn_model_pkg::*;

  // SETTINGS
  string test_name;
  string tests[$];
  int unsigned seed;
  real period_ns;
  longint watchdog_cycles;
  int errors;
  int error_limit = 40;
  int checks;

  localparam int DEFER = 12;          // cycles before an access is applied to the model
  localparam int RECORD_WAIT = 40;    // cycles a record may wait for its prediction
  localparam int FLUSH_LIMIT = 150;
  localparam int WALK = 128;
  localparam int REOPEN_LIMIT = 134;
  localparam int FEWEST_ENTRIES = 4;  // smallest COALESCE_ENTRIES the plan allows
  localparam int MOST_ENTRIES = 16;
  localparam int RECORD_SLOTS = 8;    // per-bank record FIFO
  localparam int FAIR_WAIT = 4;
  localparam int SHARE_WINDOW = 800;
  localparam int SHARE_TOLERANCE = 4;  // transfers from an even share, two skid entries at each end

  typedef enum int {MODE_EXACT, MODE_MANUAL, MODE_LOOSE} bank_mode_t;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // DUT
  logic [3:0] req_valid = '0;
  logic [63:0] req_data[4];
  wire [3:0] req_ready;
  logic ntf_ready = 1'b1;
  wire ntf_valid;
  wire [63:0] ntf_data;
  logic axil_awvalid = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bready = 1'b0;
  logic axil_arvalid = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_rready = 1'b0;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  initial foreach (req_data[p]) req_data[p] = '0;

  acn dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .req0_valid(req_valid[0]),
    .req0_data(req_data[0]),
    .req0_ready(req_ready[0]),
    .req1_valid(req_valid[1]),
    .req1_data(req_data[1]),
    .req1_ready(req_ready[1]),
    .req2_valid(req_valid[2]),
    .req2_data(req_data[2]),
    .req2_ready(req_ready[2]),
    .req3_valid(req_valid[3]),
    .req3_data(req_data[3]),
    .req3_ready(req_ready[3]),
    .ntf_valid(ntf_valid),
    .ntf_data(ntf_data),
    .ntf_ready(ntf_ready),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == error_limit) $display("ERROR further errors not shown");
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  // MODEL AND SCOREBOARD STATE
  acn_cache_model model = new();

  typedef struct {
    record_t record;
    bit optional;
    longint accept;
    int epoch;
    bit probe;
  } expect_t;

  typedef struct {
    record_t record;
    longint stamp;
  } seen_t;

  typedef struct {
    longint accept;
    int epoch;
    logic [31:0] region;
    logic [11:0] count;
    logic [15:0] bitmap;
    logic [3:0] source;
    bit probe;
  } update_t;

  typedef struct {
    int unsigned pending;
    logic [15:0] granules;
    logic [15:0] sources;
    longint first;
  } account_t;

  typedef struct {
    longint stamp;
    logic [11:0] value;
  } threshold_change_t;

  typedef struct {
    longint accept;
    longint transfer;
    int latency;
  } latency_t;

  expect_t expected[BANKS][$];
  seen_t received[BANKS][$];
  update_t deferred[$];
  account_t accounts[longint];
  threshold_change_t threshold_history[$];
  latency_t latencies[$];
  bank_mode_t bank_mode[BANKS];
  bit loose_epoch[BANKS][int];
  int arrival_epoch[BANKS];
  int credit[BANKS];
  int lanes_before[BANKS];
  int groups_before[BANKS];
  int groups_before_2[BANKS];
  int epoch = 0;
  bit latency_probe = 1'b0;
  bit flush_backlog = 1'b0;

  // Shadow registers, changed at the handshake edge
  logic shadow_enable = 1'b0;
  logic [11:0] shadow_threshold = 12'd64;

  // Counts since the last core reset
  int unsigned accepted_count[4];
  int unsigned malformed_count;
  int unsigned counted_count;
  int unsigned records_count;
  int unsigned accepted_ring[4][32];
  int unsigned malformed_ring[32];
  int unsigned records_ring[32];

  // Statistics window
  int unsigned base_register[COUNTERS];
  int unsigned base_accepted[4];
  int unsigned base_malformed;
  int unsigned base_counted;
  int unsigned base_records;
  longint unsigned base_updates;
  longint unsigned base_hits;
  longint unsigned base_misses;
  longint unsigned base_evictions;
  longint unsigned base_model_records;
  bit window_flush;
  bit window_loose;

  // Port and reset state
  bit core_in_reset = 1'b0;
  longint reset_first_edge = 0;
  longint reset_release_edge = -1;
  longint ports_open_edge = -1;
  bit closed_by_reset = 1'b1;
  bit reset_flush_pending = 1'b0;
  bit flush_in_walk = 1'b0;             // the pending flush was written during the reset or walk
  bit closed_by_flush = 1'b0;
  longint flush_close_from;
  longint flush_open_deadline;
  bit reopen_reported = 1'b0;
  bit expect_no_stall = 1'b0;
  int ntf_random_percent = -1;
  bit loose_after_flush = 1'b0;
  longint open_edge_transfer = -1;
  longint last_transfer_edge = 0;
  logic ntf_hold_valid = 1'b0;
  logic [63:0] ntf_hold_data;
  longint handshakes = 0;
  longint transfers = 0;

  // Flush state
  bit flush_active = 1'b0;
  longint flush_write_edge = -1;
  longint flush_boundary_edge = -1;
  longint flush_one_until = -1;
  longint flush_zero_from = 0;
  int flushes = 0;

  // Configuration domain state
  bit cfg_in_reset = 1'b0;
  bit cfg_reset_due = 1'b0;            // the registered cfg reset clears the registers at the next cfg edge
  longint cfg_release_edge = -1;

  // THRESHOLD HISTORY
  function automatic logic [11:0] threshold_for(longint accept);
    logic [11:0] value;
    value = 12'd64;
    foreach (threshold_history[i])
      if (threshold_history[i].stamp < accept) value = threshold_history[i].value;
    return value;
  endfunction

  function automatic int unsigned threshold_floor(longint since);
    int unsigned lowest;
    lowest = effective_threshold(threshold_for(since));
    foreach (threshold_history[i])
      if (threshold_history[i].stamp >= since && effective_threshold(threshold_history[i].value) < lowest)
        lowest = effective_threshold(threshold_history[i].value);
    return lowest;
  endfunction

  // INVARIANTS FOR MERGED TRAFFIC
  function automatic longint account_key(int epoch_id, logic [31:0] region);
    return (longint'(epoch_id) << 32) | longint'(region);
  endfunction

  function automatic void account_access(logic [31:0] region, logic [3:0] granule, logic [3:0] source,
                                         longint stamp);
    longint key;
    key = account_key(epoch, region);
    if (!accounts.exists(key)) accounts[key] = '{0, 16'h0, 16'h0, -1};
    if (accounts[key].pending == 0) accounts[key].first = stamp;
    accounts[key].pending++;
    accounts[key].granules[granule] = 1'b1;
    accounts[key].sources[source] = 1'b1;
  endfunction

  // Record of merged traffic: region had accesses, count within them and the threshold, bitmap and source from them
  function automatic bit record_plausible(int epoch_id, record_t record, bit report);
    longint key;
    account_t account;
    string reason;
    key = account_key(epoch_id, record.region);
    reason = "";
    if (!accounts.exists(key)) reason = "region had no access";
    else begin
      account = accounts[key];
      if (record.count == 0) reason = "count 0";
      else if (record.count > account.pending)
        reason = $sformatf("count above the %0d accesses not yet in a record", account.pending);
      else if (record.count != COUNT_MAX && record.count < threshold_floor(account.first))
        reason = $sformatf("count below threshold %0d", threshold_floor(account.first));
      else if (record.bitmap == 0 || (record.bitmap & ~account.granules) != 0)
        reason = $sformatf("bitmap outside granules %04h", account.granules);
      else if (!account.sources[record.source])
        reason = $sformatf("source outside sources %04h", account.sources);
    end
    if (reason != "" && report) fail($sformatf("record %s: %s", record_text(record), reason));
    return reason == "";
  endfunction

  function automatic void account_record(int epoch_id, record_t record);
    longint key;
    key = account_key(epoch_id, record.region);
    if (!accounts.exists(key)) return;
    if (accounts[key].pending > record.count) accounts[key].pending -= record.count;
    else begin
      accounts[key].pending = 0;
      accounts[key].granules = '0;
      accounts[key].sources = '0;
      accounts[key].first = -1;
    end
  endfunction

  // EXACT PREDICTION
  function automatic void set_loose(int bank, string reason);
    if (bank_mode[bank] != MODE_LOOSE) $display("NOTE cycle %0d: bank %0d checked by invariants: %s", cycle, bank,
                                                reason);
    bank_mode[bank] = MODE_LOOSE;
    loose_epoch[bank][epoch] = 1'b1;
    window_loose = 1'b1;
  endfunction

  function automatic void push_expected(record_t record, bit optional, longint accept, bit probe);
    int bank;
    bank = region_bank(record.region);
    expected[bank].push_back('{record, optional, accept, epoch, probe});
  endfunction

  function automatic void apply_update(update_t update, bit optional);
    int bank;
    logic [11:0] threshold;
    outcome_t outcome;
    bank = region_bank(update.region);
    if (update.epoch != epoch || bank_mode[bank] != MODE_EXACT) return;
    threshold = threshold_for(update.accept);
    // Threshold written while the access was in flight
    foreach (threshold_history[i])
      if (threshold_history[i].stamp >= update.accept &&
          !model.threshold_neutral(update.region, update.count, update.bitmap, update.source, threshold,
                                   threshold_history[i].value)) begin
        set_loose(bank, $sformatf("threshold changed while region %08h was in flight", update.region));
        return;
      end
    outcome = model.update(update.region, update.count, update.bitmap, update.source, threshold);
    if (outcome.post) push_expected(outcome.record, optional, update.accept, update.probe);
  endfunction

  function automatic void apply_deferred(longint now, bit all, longint optional_after, bit all_optional);
    while (deferred.size() > 0 && (all || deferred[0].accept + DEFER <= now)) begin
      apply_update(deferred[0], all_optional || deferred[0].accept > optional_after);
      void'(deferred.pop_front());
    end
  endfunction

  function automatic void manual_update(logic [31:0] region, int count, logic [15:0] bitmap, logic [3:0] source,
                                        logic [11:0] threshold, bit optional = 1'b0);
    outcome_t outcome;
    if (bank_mode[region_bank(region)] != MODE_MANUAL) fail("bench: manual update to a bank not in manual mode");
    outcome = model.update(region, saturate(count), bitmap, source, threshold);
    if (outcome.post) push_expected(outcome.record, optional, cycle, 1'b0);
  endfunction

  function automatic void record_matched(expect_t item, seen_t seen);
    if (item.record != seen.record)
      fail($sformatf("bank %0d record mismatch: expected %s, seen %s", region_bank(seen.record.region),
                     record_text(item.record), record_text(seen.record)));
    void'(record_plausible(item.epoch, seen.record, 1'b1));
    account_record(item.epoch, seen.record);
    if (item.probe) latencies.push_back('{item.accept, seen.stamp, int'(seen.stamp - item.accept)});
  endfunction

  function automatic void drop_epoch(int bank, int epoch_id);
    while (expected[bank].size() > 0 && expected[bank][0].epoch == epoch_id) begin
      if (!expected[bank][0].optional)
        fail($sformatf("bank %0d record missing: %s (accepted at %0d)", bank,
                       record_text(expected[bank][0].record), expected[bank][0].accept));
      void'(expected[bank].pop_front());
    end
  endfunction

  function automatic void record_arrived(record_t record, longint stamp);
    int bank;
    int old;
    bank = region_bank(record.region);
    forever begin
      if (arrival_epoch[bank] < epoch) begin
        old = arrival_epoch[bank];
        if (expected[bank].size() > 0 && expected[bank][0].epoch == old) begin
          if (expected[bank][0].record == record) begin
            record_matched(expected[bank][0], '{record, stamp});
            void'(expected[bank].pop_front());
            return;
          end
          // Entries dropped by a flush form the tail of the epoch
          if (expected[bank][0].optional) begin
            drop_epoch(bank, old);
            continue;
          end
          record_matched(expected[bank][0], '{record, stamp});
          void'(expected[bank].pop_front());
          return;
        end
        if (loose_epoch[bank].exists(old) && record_plausible(old, record, 1'b0)) begin
          account_record(old, record);
          return;
        end
        drop_epoch(bank, old);
        arrival_epoch[bank] = old + 1;
        continue;
      end
      received[bank].push_back('{record, stamp});
      return;
    end
  endfunction

  function automatic bit deferred_for_bank(int bank);
    foreach (deferred[i]) if (region_bank(deferred[i].region) == bank) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void match_current(int bank, longint now, bit final_pass);
    while (received[bank].size() > 0) begin
      if (expected[bank].size() > 0) begin
        record_matched(expected[bank][0], received[bank][0]);
        void'(expected[bank].pop_front());
        void'(received[bank].pop_front());
        continue;
      end
      if (loose_epoch[bank].exists(epoch)) begin
        void'(record_plausible(epoch, received[bank][0].record, 1'b1));
        account_record(epoch, received[bank][0].record);
        void'(received[bank].pop_front());
        continue;
      end
      if (final_pass || (now - received[bank][0].stamp > RECORD_WAIT && !deferred_for_bank(bank))) begin
        fail($sformatf("bank %0d unexpected record %s", bank, record_text(received[bank][0].record)));
        void'(record_plausible(epoch, received[bank][0].record, 1'b1));
        void'(received[bank].pop_front());
        continue;
      end
      break;
    end
  endfunction

  function automatic void reset_credits();
    for (int bank = 0; bank < BANKS; bank++) begin
      credit[bank] = FEWEST_ENTRIES;
      lanes_before[bank] = 0;
      groups_before[bank] = 0;
      groups_before_2[bank] = 0;
    end
  endfunction

  function automatic void new_epoch();
    epoch++;
    model.walk();
    reset_credits();
    for (int bank = 0; bank < BANKS; bank++) bank_mode[bank] = MODE_EXACT;
    if (loose_after_flush)
      for (int bank = 0; bank < BANKS; bank++) set_loose(bank, "random traffic");
  endfunction

  // Flush boundary: accesses up to the write are applied, later ones may have been dropped
  function automatic void flush_boundary(longint write_edge);
    apply_deferred(cycle, 1'b1, write_edge - 8, flush_backlog);
    if (flush_backlog)
      for (int bank = 0; bank < BANKS; bank++)
        for (int i = 0; i < expected[bank].size(); i++)
          if (expected[bank][i].epoch == epoch) expected[bank][i].optional = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) match_current(bank, cycle, 1'b0);
    for (int bank = 0; bank < BANKS; bank++)
      if (received[bank].size() > 0) match_current(bank, cycle, 1'b1);
    new_epoch();
    window_flush = 1'b1;
  endfunction

  function automatic void core_reset_boundary();
    apply_deferred(cycle, 1'b1, -1, 1'b1);
    // Records still queued are lost with the reset
    for (int bank = 0; bank < BANKS; bank++) begin
      while (expected[bank].size() > 0 && expected[bank][0].epoch < epoch) void'(expected[bank].pop_front());
      arrival_epoch[bank] = epoch;
      for (int i = 0; i < expected[bank].size(); i++) expected[bank][i].optional = 1'b1;
      match_current(bank, cycle, 1'b1);
      expected[bank].delete();
    end
    new_epoch();
    for (int bank = 0; bank < BANKS; bank++) arrival_epoch[bank] = epoch;
    accepted_count = '{default: 0};
    malformed_count = 0;
    counted_count = 0;
    records_count = 0;
    base_register = '{default: 0};
    base_accepted = '{default: 0};
    base_malformed = 0;
    base_counted = 0;
    base_records = 0;
    model.clear_statistics();
    base_updates = 0;
    base_hits = 0;
    base_misses = 0;
    base_evictions = 0;
    base_model_records = 0;
    window_flush = 1'b0;
    window_loose = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) if (bank_mode[bank] == MODE_LOOSE) window_loose = 1'b1;
  endfunction

  // REQUEST DRIVERS
  typedef struct {
    logic [63:0] word;
    int gap;
  } item_t;

  item_t port_queue[4][$];
  int port_wait[4];
  bit port_abort[4];

  // CORE MONITOR
  always @(posedge core_clk) begin
    longint now;
    bit first_reset_edge;
    bit accepted;
    logic [63:0] word;
    logic [31:0] region;
    int bank;
    bit group_valid[BANKS];
    update_t group[BANKS];
    int lanes;
    bit closed_now;
    record_t record;
    now = cycle;
    first_reset_edge = 1'b0;

    // Record stream
    if (ntf_hold_valid && !(core_in_reset && now > reset_first_edge))
      check(ntf_valid === 1'b1 && ntf_data === ntf_hold_data, "ntf_valid or ntf_data changed before transfer");
    if (core_in_reset && now > reset_first_edge)
      check(ntf_valid === 1'b0, "ntf_valid high during core reset");
    if (reset_release_edge >= 0 && closed_by_reset && now <= reset_release_edge + WALK - 1)
      check(ntf_valid === 1'b0, "ntf_valid high during the initialization walk");
    // Nothing is judged before the first reset has acted
    if (ntf_valid === 1'b1 && ntf_ready && now > 0) begin
      record = unpack_record(ntf_data);
      records_count++;
      record_arrived(record, now);
    end
    ntf_hold_valid = ntf_valid === 1'b1 && !ntf_ready;
    ntf_hold_data = ntf_data;

    // Core reset
    if (!core_rst_n) begin
      if (!core_in_reset) begin
        first_reset_edge = 1'b1;
        core_in_reset = 1'b1;
        reset_first_edge = now;
        reset_release_edge = -1;
        $display("NOTE cycle %0d: core reset", now);
        closed_by_reset = 1'b1;
        closed_by_flush = 1'b0;
        reopen_reported = 1'b0;
        reset_flush_pending = flush_active;
        flush_in_walk = 1'b0;
        flush_boundary_edge = -1;
        ntf_hold_valid = 1'b0;
        core_reset_boundary();
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      reset_release_edge = now;
    end

    // FLUSH_BUSY must have fallen, even if no read saw it
    if (flush_active && !reset_flush_pending && now >= flush_zero_from) flush_active = 1'b0;

    // Flush boundary
    if (flush_boundary_edge >= 0 && now == flush_boundary_edge) begin
      flush_boundary(flush_write_edge);
      flush_boundary_edge = -1;
    end

    // Request handshakes
    for (int p = 0; p < 4; p++) group_valid[p] = 1'b0;
    for (int p = 0; p < 4; p++) begin
      accepted = req_valid[p] && req_ready[p] === 1'b1;
      if (!accepted || first_reset_edge) continue;
      handshakes++;
      word = req_data[p];
      // Transfer one edge into reset: nothing from the edge after a reset is first sampled until the port reopens
      closed_now = closed_by_reset && (core_in_reset || reset_release_edge < 0 ||
                                       now <= reset_release_edge + WALK - 1);
      no_transfer_in_reset: assert (!closed_now)
        else fail($sformatf("port %0d accepted a request during core reset or walk", p));
      if (closed_by_reset && !closed_now) open_edge_transfer = now;
      // Flush leaves skid and input registers: the ports take nothing while the flush runs
      no_transfer_in_flush: assert (!(closed_by_flush && now >= flush_close_from && now <= flush_close_from + WALK - 1))
        else fail($sformatf("port %0d accepted a request during a flush", p));
      accepted_count[p]++;
      transfers++;
      last_transfer_edge = now;
      if (word[63:40] != 0) begin
        malformed_count++;
        continue;
      end
      if (!shadow_enable) continue;
      counted_count++;
      region = word[31:0];
      bank = region_bank(region);
      account_access(region, word[35:32], word[39:36], now);
      if (!group_valid[bank]) begin
        group_valid[bank] = 1'b1;
        group[bank] = '{now, epoch, region, 12'd1, 16'h0, word[39:36], latency_probe};
        group[bank].bitmap[word[35:32]] = 1'b1;
      end else if (group[bank].region == region) begin
        group[bank].count++;
        group[bank].bitmap[word[35:32]] = 1'b1;
        group[bank].source = word[39:36];
      end else if (bank_mode[bank] == MODE_EXACT) begin
        set_loose(bank, "two regions reached one bank in one cycle");
      end
    end
    // Lanes reach the bank together only while its credits cover them
    for (int b = 0; b < BANKS; b++) begin
      lanes = group_valid[b] ? int'(group[b].count) : 0;
      if (lanes > credit[b] && bank_mode[b] == MODE_EXACT)
        set_loose(b, $sformatf("%0d lanes against %0d credits", lanes, credit[b]));
      credit[b] = credit[b] - lanes + (lanes_before[b] - groups_before[b]) + groups_before_2[b];
      if (credit[b] > FEWEST_ENTRIES) credit[b] = FEWEST_ENTRIES;
      groups_before_2[b] = groups_before[b];
      lanes_before[b] = lanes;
      groups_before[b] = group_valid[b];
      if (group_valid[b] && bank_mode[b] == MODE_EXACT) deferred.push_back(group[b]);
    end

    // Ready against the port state
    for (int p = 0; p < 4; p++) begin
      if (closed_by_reset && !first_reset_edge) begin
        if (core_in_reset || now <= reset_release_edge + WALK - 1) begin
          check(req_ready[p] === 1'b0, $sformatf("port %0d ready during core reset or walk", p));
        end else if (req_ready[p] === 1'b1) begin
          if (ports_open_edge < reset_release_edge) ports_open_edge = now;
        end else if (now > reset_release_edge + REOPEN_LIMIT + 1 +
                           (reset_flush_pending && !flush_in_walk ? 8 : 0) &&
                     !closed_by_flush && !reopen_reported) begin
          fail($sformatf("port %0d still closed %0d cycles after core reset", p, now - reset_release_edge));
          reopen_reported = 1'b1;
        end
      end
      if (closed_by_flush) begin
        if (now >= flush_close_from && now <= flush_close_from + WALK - 1)
          check(req_ready[p] === 1'b0, $sformatf("port %0d ready during flush", p));
        else if (now > flush_open_deadline && req_ready[p] !== 1'b1 && !reopen_reported) begin
          fail($sformatf("port %0d still closed %0d cycles after the flush write", p, now - flush_write_edge));
          reopen_reported = 1'b1;
        end
      end
      if (expect_no_stall && !closed_by_reset && !closed_by_flush && !core_in_reset)
        check(req_ready[p] === 1'b1, $sformatf("port %0d stalled in traffic that must flow", p));
    end
    if (closed_by_reset && !core_in_reset && ports_open_edge >= reset_release_edge && req_ready === 4'hF) begin
      closed_by_reset = 1'b0;
      reopen_reported = 1'b0;
      check(ports_open_edge >= reset_release_edge + WALK, "ports opened before the initialization walk ended");
      if (reset_flush_pending) begin
        reset_flush_pending = 1'b0;
        flush_in_walk = 1'b0;
        flush_one_until = -1;
        flush_zero_from = now + 12;
      end
    end
    if (closed_by_flush && now > flush_close_from + WALK - 1 && req_ready === 4'hF) begin
      closed_by_flush = 1'b0;
      reopen_reported = 1'b0;
    end

    // Histories for counter reads
    for (int p = 0; p < 4; p++) accepted_ring[p][now % 32] = accepted_count[p];
    malformed_ring[now % 32] = malformed_count;
    records_ring[now % 32] = records_count;

    // Model and record matching
    apply_deferred(now, 1'b0, -1, 1'b0);
    for (int b = 0; b < BANKS; b++) match_current(b, now, 1'b0);

    // Drivers
    for (int p = 0; p < 4; p++) begin
      if (port_abort[p]) begin
        port_queue[p].delete();
        req_valid[p] <= 1'b0;
        port_abort[p] = 1'b0;
        port_wait[p] = 0;
      end else if (!req_valid[p] || req_ready[p] === 1'b1) begin
        if (port_queue[p].size() == 0) req_valid[p] <= 1'b0;
        else if (port_wait[p] < port_queue[p][0].gap) begin
          port_wait[p]++;
          req_valid[p] <= 1'b0;
        end else begin
          req_valid[p] <= 1'b1;
          req_data[p] <= port_queue[p][0].word;
          void'(port_queue[p].pop_front());
          port_wait[p] = 0;
        end
      end
    end
    if (ntf_random_percent >= 0) ntf_ready <= random_below(100) < ntf_random_percent;
  end

  // WATCHDOG
  always @(posedge core_clk)
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // CONFIGURATION MONITOR
  typedef struct {
    bit valid;
    logic [11:0] address;
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] mask;
    longint stamp;
    int counter;
    int unsigned low;                 // counter bounds at the address handshake
    int unsigned high;
  } read_expect_t;

  read_expect_t read_expect;
  bit write_expect_valid = 1'b0;
  logic [1:0] write_expect_response;
  longint write_response_due = -1;
  longint read_response_due = -1;
  logic bvalid_hold = 1'b0;
  logic [1:0] bresp_hold;
  logic rvalid_hold = 1'b0;
  logic [31:0] rdata_hold;
  logic [1:0] rresp_hold;

  function automatic int flush_busy_expect(longint now);
    if (!flush_active) return 0;
    if (reset_flush_pending) begin
      // A flush written in the walk falls as the ports open, which the bench sees on that same edge
      if (flush_in_walk && !core_in_reset && now > reset_release_edge + WALK) return 2;
      return (core_in_reset || now <= reset_first_edge + 2) ? 2 : 1;
    end
    if (now >= flush_zero_from) return 0;
    if (now <= flush_one_until) return 1;
    return 2;
  endfunction

  function automatic int init_busy_expect(longint now);
    if (core_in_reset && now >= reset_first_edge + 2) return 1;
    if (!core_in_reset && reset_release_edge >= 0 && now <= reset_release_edge + WALK - 2 &&
        now >= reset_first_edge + 2) return 1;
    if (!closed_by_reset && ports_open_edge >= 0 && now >= ports_open_edge + 4) return 0;
    return 2;
  endfunction

  function automatic void start_flush(longint now);
    flush_active = 1'b1;
    flushes++;
    flush_write_edge = now;
    // Written up to the edge that ends the walk: the walk completes it, with no second walk
    if (closed_by_reset && (core_in_reset || reset_release_edge < 0 || now <= reset_release_edge + WALK)) begin
      reset_flush_pending = 1'b1;
      flush_in_walk = 1'b1;
      $display("NOTE cycle %0d: flush written during the reset or walk", now);
      return;
    end
    flush_boundary_edge = now + 2;
    flush_one_until = now + WALK;
    flush_zero_from = now + FLUSH_LIMIT;
    closed_by_flush = 1'b1;
    flush_close_from = now + 2;
    flush_open_deadline = now + FLUSH_LIMIT + 4;
    reopen_reported = 1'b0;
    $display("NOTE cycle %0d: flush written", now);
  endfunction

  function automatic read_expect_t expect_read(logic [11:0] address, longint now);
    read_expect_t item;
    int state;
    item.valid = 1'b1;
    item.address = address;
    item.stamp = now;
    item.counter = -1;
    item.response = acn_register_model::response(address, 1'b0);
    item.data = '0;
    item.mask = '1;
    if (item.response != RESP_OKAY) return item;
    case (address)
      ADDR_CONTROL: begin
        item.data = {30'b0, 1'b0, shadow_enable};
        state = flush_busy_expect(now);
        if (state == 2) item.mask[1] = 1'b0;
        else item.data[1] = state[0];
      end
      ADDR_THRESHOLD: item.data = {20'b0, shadow_threshold};
      ADDR_STATUS: begin
        item.mask[24:16] = '0;
        state = init_busy_expect(now);
        if (state == 2) item.mask[0] = 1'b0;
        else item.data[0] = state[0];
        state = flush_busy_expect(now);
        if (state == 2) item.mask[1] = 1'b0;
        else item.data[1] = state[0];
        if (core_in_reset && now >= reset_first_edge + 3) item.mask[24:16] = '1;
      end
      default: begin
        item.counter = acn_register_model::counter_index(address);
        if (!(core_in_reset && now >= reset_first_edge + 3)) item.mask = '0;
        counter_bounds(item);
      end
    endcase
    return item;
  endfunction

  // The bounds are taken at the address handshake, because a response held back by rready can outlast the
  // 32-cycle history.
  function automatic void counter_bounds(inout read_expect_t item);
    item.low = 0;
    item.high = 32'hFFFF_FFFF;
    if (item.stamp < 12) return;
    if (item.counter < 4) begin
      item.low = accepted_ring[item.counter][(item.stamp - 12) % 32];
      item.high = accepted_ring[item.counter][(item.stamp - 1) % 32];
    end else if (item.counter == 4) begin
      item.low = malformed_ring[(item.stamp - 12) % 32];
      item.high = malformed_ring[(item.stamp - 1) % 32];
    end else if (item.counter == 10) begin
      item.low = records_ring[(item.stamp - 2) % 32];
    end
  endfunction

  // Counter reads in traffic: within what the bench has seen in the last cycles
  function automatic void check_counter_range(read_expect_t item, logic [31:0] data);
    if (item.counter < 0 || item.mask != 0) return;
    if (core_in_reset || item.stamp < reset_first_edge + 40 || reset_release_edge < 0 ||
        item.stamp < reset_release_edge + 40) return;
    if (item.counter > 4 && item.counter != 10) return;
    check(data >= item.low && data <= item.high,
          $sformatf("counter %03h read %0d outside %0d to %0d", item.address, data, item.low, item.high));
  endfunction

  always @(posedge cfg_clk) begin
    longint now;
    bit write_handshake;
    bit read_handshake;
    logic [11:0] threshold_next;
    logic enable_next;
    now = cycle;
    write_handshake = axil_awvalid && axil_awready === 1'b1 && axil_wvalid && axil_wready === 1'b1;
    read_handshake = axil_arvalid && axil_arready === 1'b1;

    // CONTROL and THRESHOLD take their reset values one cfg edge after the reset is first sampled
    if (cfg_reset_due) begin
      cfg_reset_due = 1'b0;
      shadow_enable <= 1'b0;
      shadow_threshold <= 12'd64;
      threshold_history.push_back('{now, 12'd64});
    end

    if (!cfg_rst_n) begin
      if (!cfg_in_reset) begin
        cfg_in_reset = 1'b1;
        $display("NOTE cycle %0d: cfg reset", now);
        cfg_release_edge = -1;
        cfg_reset_due = 1'b1;
        flush_one_until = -1;
        read_expect.valid = 1'b0;
        write_expect_valid = 1'b0;
        write_response_due = -1;
        read_response_due = -1;
        bvalid_hold = 1'b0;
        rvalid_hold = 1'b0;
      end else begin
        // AXI outputs low during cfg reset
        check(axil_awready === 1'b0 && axil_wready === 1'b0 && axil_arready === 1'b0 && axil_bvalid === 1'b0 &&
              axil_rvalid === 1'b0, "AXI ready or valid high during cfg reset");
      end
    end else begin
      if (cfg_in_reset) begin
        cfg_in_reset = 1'b0;
        cfg_release_edge = now;
      end
      if (now <= cfg_release_edge + 2)
        check(axil_awready === 1'b0 && axil_wready === 1'b0 && axil_arready === 1'b0 && axil_bvalid === 1'b0 &&
              axil_rvalid === 1'b0, "AXI ready or valid high while the registered cfg reset is active");

      // Write channel
      check(axil_awready === axil_wready, "awready and wready differ");
      check(!(axil_awready === 1'b1 && axil_bvalid === 1'b1), "awready high with a write response pending");
      check(!(axil_arready === 1'b1 && axil_rvalid === 1'b1), "arready high with a read response pending");
      if (write_response_due == now) check(axil_bvalid === 1'b1, "bvalid late after the write handshake");
      if (read_response_due == now) check(axil_rvalid === 1'b1, "rvalid late after the read handshake");
      if (bvalid_hold) check(axil_bvalid === 1'b1 && axil_bresp === bresp_hold, "bvalid dropped before bready");
      if (rvalid_hold)
        check(axil_rvalid === 1'b1 && axil_rdata === rdata_hold && axil_rresp === rresp_hold,
              "rvalid or rdata changed before rready");

      if (axil_bvalid === 1'b1 && axil_bready) begin
        check(write_expect_valid, "write response without a write");
        if (write_expect_valid)
          check(axil_bresp === write_expect_response,
                $sformatf("bresp %0d, expected %0d", axil_bresp, write_expect_response));
        write_expect_valid = 1'b0;
      end
      if (axil_rvalid === 1'b1 && axil_rready) begin
        check(read_expect.valid, "read response without a read");
        if (read_expect.valid) begin
          check(axil_rresp === read_expect.response,
                $sformatf("rresp %0d at %03h, expected %0d", axil_rresp, read_expect.address, read_expect.response));
          check(((axil_rdata ^ read_expect.data) & read_expect.mask) == 0,
                $sformatf("rdata %08h at %03h, expected %08h under mask %08h", axil_rdata, read_expect.address,
                          read_expect.data, read_expect.mask));
          if (read_expect.address == ADDR_STATUS) begin
            check(axil_rdata[24:16] <= QUEUE_DEPTH, $sformatf("QUEUE_LEVEL %0d", axil_rdata[24:16]));
            if (flush_active && read_expect.mask[1] == 1'b0 && axil_rdata[1] == 1'b0 && !reset_flush_pending)
              flush_active = 1'b0;
          end
          if (read_expect.address == ADDR_CONTROL && flush_active && read_expect.mask[1] == 1'b0 &&
              axil_rdata[1] == 1'b0 && !reset_flush_pending)
            flush_active = 1'b0;
          check_counter_range(read_expect, axil_rdata);
        end
        read_expect.valid = 1'b0;
      end
      bvalid_hold = axil_bvalid === 1'b1 && !axil_bready;
      bresp_hold = axil_bresp;
      rvalid_hold = axil_rvalid === 1'b1 && !axil_rready;
      rdata_hold = axil_rdata;
      rresp_hold = axil_rresp;

      if (write_handshake) begin
        write_expect_valid = 1'b1;
        write_expect_response = acn_register_model::response(axil_awaddr, 1'b1);
        write_response_due = now + 2;
        if (write_expect_response == RESP_OKAY && axil_awaddr == ADDR_CONTROL && axil_wstrb[0]) begin
          shadow_enable <= axil_wdata[0];
          if (axil_wdata[1]) begin
            case (flush_busy_expect(now))
              0: start_flush(now);
              1: $display("NOTE cycle %0d: flush written while busy", now);
              default: fail("bench: flush written while its busy state is unknown");
            endcase
          end
        end
        if (write_expect_response == RESP_OKAY && axil_awaddr == ADDR_THRESHOLD && axil_wstrb[1:0] != 0) begin
          threshold_next = shadow_threshold;
          if (axil_wstrb[0]) threshold_next[7:0] = axil_wdata[7:0];
          if (axil_wstrb[1]) threshold_next[11:8] = axil_wdata[11:8];
          shadow_threshold <= threshold_next;
          threshold_history.push_back('{now, threshold_next});
        end
      end
      if (read_handshake) begin
        read_expect = expect_read(axil_araddr, now);
        read_response_due = now + 2;
      end
    end
  end

  // AXI MASTER
  bit axi_random_ready = 1'b0;
  longint axi_write_edge;
  longint axi_read_edge;

  // Inputs change at core_clk falling edges, so no input moves on an edge that samples it
  task automatic before_cfg_edge();
    @(negedge core_clk);
    if (cfg_clk) @(negedge core_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    response = 2'bxx;
    before_cfg_edge();
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_bready = 1'b0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        @(negedge core_clk);
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        return;
      end
      if (axil_awready === 1'b1 && axil_wready === 1'b1) break;
    end
    axi_write_edge = cycle;
    @(negedge core_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = axi_random_ready ? random_below(2) == 0 : 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) break;
      if (axil_bvalid === 1'b1 && axil_bready) begin
        response = axil_bresp;
        break;
      end
      @(negedge core_clk);
      axil_bready = axi_random_ready ? random_below(2) == 0 : 1'b1;
    end
    @(negedge core_clk);
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    data = 'x;
    response = 2'bxx;
    before_cfg_edge();
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        @(negedge core_clk);
        axil_arvalid = 1'b0;
        return;
      end
      if (axil_arready === 1'b1) break;
    end
    axi_read_edge = cycle;
    @(negedge core_clk);
    axil_arvalid = 1'b0;
    axil_rready = axi_random_ready ? random_below(2) == 0 : 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) break;
      if (axil_rvalid === 1'b1 && axil_rready) begin
        data = axil_rdata;
        response = axil_rresp;
        break;
      end
      @(negedge core_clk);
      axil_rready = axi_random_ready ? random_below(2) == 0 : 1'b1;
    end
    @(negedge core_clk);
    axil_rready = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
  endtask

  // Settled first, so that no access in flight sees the change
  task automatic set_threshold(int value);
    ports_idle();
    while (cycle < last_transfer_edge + DEFER + 2) @(negedge core_clk);
    write_register(ADDR_THRESHOLD, value);
  endtask

  task automatic set_enable(bit value);
    write_register(ADDR_CONTROL, {31'b0, value});
  endtask

  // TEST HELPERS
  logic [22:0] next_tag = 23'h00_1000;

  function automatic logic [31:0] fresh_region(int bank, int set = -1);
    logic [6:0] index;
    index = (set < 0) ? 7'(random_below(SETS)) : 7'(set);
    next_tag++;
    return make_region(2'(bank), index, next_tag);
  endfunction

  function automatic void send(int port, logic [31:0] region, int granule = -1, int gap = 0,
                               logic [23:0] reserved = 24'b0);
    logic [3:0] granule_bits;
    granule_bits = (granule < 0) ? 4'(random_below(16)) : 4'(granule);
    port_queue[port].push_back('{make_request(region, granule_bits, 4'(port * 4 + random_below(4)), reserved),
                                 gap});
  endfunction

  function automatic void send_word(int port, logic [63:0] word, int gap = 0);
    port_queue[port].push_back('{word, gap});
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ports_idle();
    while (port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size() > 0 ||
           req_valid != 0)
      @(negedge core_clk);
  endtask

  // Wait until the block is empty and every prediction is settled
  task automatic drain();
    int quiet;
    longint start;
    logic [31:0] status;
    ports_idle();
    ntf_random_percent = -1;
    ntf_ready = 1'b1;
    start = cycle;
    quiet = 0;
    while (quiet < 40 || deferred.size() > 0) begin
      @(negedge core_clk);
      quiet = (ntf_valid === 1'b1) ? 0 : quiet + 1;
      if (cycle - start > 5000) begin
        fail("drain: records still flowing after 5000 cycles");
        break;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      while (arrival_epoch[bank] < epoch) begin
        drop_epoch(bank, arrival_epoch[bank]);
        arrival_epoch[bank]++;
      end
      match_current(bank, cycle, 1'b1);
      for (int i = 0; i < expected[bank].size(); i++)
        if (!expected[bank][i].optional)
          fail($sformatf("bank %0d record never seen: %s (accepted at %0d)", bank,
                         record_text(expected[bank][i].record), expected[bank][i].accept));
      expected[bank].delete();
    end
    read_register(ADDR_STATUS, status);
    check(status[24:16] == 0, $sformatf("QUEUE_LEVEL %0d after drain", status[24:16]));
  endtask

  // Statistics over the window since the last check, read at a quiet point
  task automatic check_statistics(string label);
    logic [31:0] value[COUNTERS];
    int unsigned delta[COUNTERS];
    int unsigned flow;
    for (int i = 0; i < COUNTERS; i++) begin
      read_register(12'(ADDR_ACCEPTED0 + 4 * i), value[i]);
      delta[i] = value[i] - base_register[i];
    end
    for (int p = 0; p < 4; p++)
      check(delta[p] == accepted_count[p] - base_accepted[p],
            $sformatf("%s: ACCEPTED%0d moved by %0d, %0d transfers seen", label, p, delta[p],
                      accepted_count[p] - base_accepted[p]));
    check(delta[4] == malformed_count - base_malformed,
          $sformatf("%s: MALFORMED moved by %0d, %0d sent", label, delta[4], malformed_count - base_malformed));
    check(delta[10] == records_count - base_records,
          $sformatf("%s: RECORDS moved by %0d, %0d received", label, delta[10], records_count - base_records));
    check(delta[7] + delta[8] == delta[6],
          $sformatf("%s: HITS %0d + MISSES %0d differ from UPDATES %0d", label, delta[7], delta[8], delta[6]));
    flow = counted_count - base_counted;
    // Statistics identity: every counted access is an update or a merge
    if (window_flush)
      check(delta[6] + delta[5] <= flow,
            $sformatf("%s: UPDATES %0d + MERGES %0d above %0d counted accesses", label, delta[6], delta[5], flow));
    else
      check(delta[6] + delta[5] == flow,
            $sformatf("%s: UPDATES %0d + MERGES %0d differ from %0d counted accesses", label, delta[6], delta[5],
                      flow));
    if (!window_flush && !window_loose) begin
      check(delta[6] == model.updates - base_updates,
            $sformatf("%s: UPDATES %0d, model %0d", label, delta[6], model.updates - base_updates));
      check(delta[7] == model.hits - base_hits,
            $sformatf("%s: HITS %0d, model %0d", label, delta[7], model.hits - base_hits));
      check(delta[8] == model.misses - base_misses,
            $sformatf("%s: MISSES %0d, model %0d", label, delta[8], model.misses - base_misses));
      check(delta[9] == model.evictions - base_evictions,
            $sformatf("%s: EVICTIONS %0d, model %0d", label, delta[9], model.evictions - base_evictions));
      check(delta[10] == model.records - base_model_records,
            $sformatf("%s: RECORDS %0d, model %0d", label, delta[10], model.records - base_model_records));
    end
    $display("NOTE cycle %0d: %s statistics: updates %0d merges %0d hits %0d misses %0d evictions %0d records %0d%s",
             cycle, label, delta[6], delta[5], delta[7], delta[8], delta[9], delta[10],
             (window_flush || window_loose) ? " (invariants)" : " (exact)");
    restart_window();
    for (int i = 0; i < COUNTERS; i++) base_register[i] = value[i];
  endtask

  function automatic void restart_window();
    base_accepted = accepted_count;
    base_malformed = malformed_count;
    base_counted = counted_count;
    base_records = records_count;
    base_updates = model.updates;
    base_hits = model.hits;
    base_misses = model.misses;
    base_evictions = model.evictions;
    base_model_records = model.records;
    window_flush = 1'b0;
    window_loose = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) if (bank_mode[bank] == MODE_LOOSE) window_loose = 1'b1;
  endfunction

  task automatic set_mode(int bank, bank_mode_t mode);
    if (mode == MODE_LOOSE) set_loose(bank, "test traffic");
    else begin
      bank_mode[bank] = mode;
      if (loose_epoch[bank].exists(epoch)) fail("bench: a bank cannot leave invariant checks inside an epoch");
    end
  endtask

  // Poll FLUSH_BUSY until it falls
  task automatic wait_flush(output longint done_edge);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_register(ADDR_STATUS, status);
      if (cycle - start > 2000) begin
        fail("FLUSH_BUSY never fell");
        break;
      end
    end while (status[1]);
    done_edge = axi_read_edge;
  endtask

  task automatic flush(bit backlog = 1'b0);
    longint done_edge;
    flush_backlog = backlog;
    write_register(ADDR_CONTROL, {30'b0, 1'b1, shadow_enable});
    wait_flush(done_edge);
    // Flush that never ends with ntf_ready low: FLUSH_BUSY falls within the bound
    check(done_edge - flush_write_edge <= FLUSH_LIMIT + 8,
          $sformatf("flush took %0d cycles", done_edge - flush_write_edge));
    cycles(8);
    flush_backlog = 1'b0;
  endtask

  task automatic wait_ports_open();
    longint start;
    start = cycle;
    while (req_ready !== 4'hF || closed_by_reset || closed_by_flush) begin
      @(negedge core_clk);
      if (cycle - start > 3000) begin
        fail("ports never opened");
        break;
      end
    end
  endtask

  // Both resets at once, then the walk
  task automatic reset_all(int length = 6);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cycles(length);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_ports_open();
    cycles(4);
  endtask

  task automatic core_reset(int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(length);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int cfg_cycles);
    before_cfg_edge();
    cfg_rst_n = 1'b0;
    cycles(2 * cfg_cycles - 1);
    cfg_rst_n = 1'b1;
  endtask

  task automatic start(int threshold, bit enable = 1'b1);
    set_threshold(threshold);
    if (enable) set_enable(1'b1);
    cycles(2);
  endtask

  // Leave ntf_ready low with the queue and the record FIFO of one bank full, so that bank stops issuing
  task automatic block_issue(int bank);
    logic [31:0] status;
    ntf_random_percent = -1;
    ntf_ready = 1'b0;
    set_threshold(1);
    cycles(2);
    for (int other = 0; other < BANKS; other++)
      if (other != bank) repeat (92) send(other, fresh_region(other));
    ports_idle();
    cycles(30);
    repeat (8) send(bank, fresh_region(bank));
    ports_idle();
    cycles(30);
    read_register(ADDR_STATUS, status);
    check(status[24:16] == QUEUE_DEPTH, $sformatf("QUEUE_LEVEL %0d with the queue full", status[24:16]));
  endtask

  // The same with every bank: the queue takes an equal share from each, then each record FIFO fills, so
  // every coalescing buffer is left empty
  task automatic block_all_banks();
    logic [31:0] status;
    longint start_edge;
    ntf_random_percent = -1;
    ntf_ready = 1'b0;
    set_threshold(1);
    cycles(2);
    for (int bank = 0; bank < BANKS; bank++) repeat (QUEUE_DEPTH / BANKS) send(bank, fresh_region(bank));
    ports_idle();
    start_edge = cycle;
    do begin
      cycles(10);
      read_register(ADDR_STATUS, status);
    end while (status[24:16] != QUEUE_DEPTH && cycle < start_edge + 400);
    check(status[24:16] == QUEUE_DEPTH, $sformatf("QUEUE_LEVEL %0d with the queue full", status[24:16]));
    for (int bank = 0; bank < BANKS; bank++) repeat (RECORD_SLOTS) send(bank, fresh_region(bank));
    ports_idle();
    cycles(30);
  endtask

  // Accesses sent to an entry that waits, summed as the update it must become
  typedef struct {
    logic [31:0] region;
    int count;
    logic [15:0] bitmap;
    logic [3:0] source;
  } waiting_t;

  waiting_t waiting[BANKS][2];

  function automatic void send_waiting(int port, int bank, int slot, int granule, int source);
    send_word(port, make_request(waiting[bank][slot].region, 4'(granule), 4'(source)));
    waiting[bank][slot].count++;
    waiting[bank][slot].bitmap[granule] = 1'b1;
    waiting[bank][slot].source = 4'(source);
  endfunction

  // Four different banks in every cycle, regions from pools with hot entries
  logic [31:0] pool[BANKS][$];

  task automatic build_pools(int size, int sets = SETS);
    for (int bank = 0; bank < BANKS; bank++) begin
      pool[bank].delete();
      repeat (size) pool[bank].push_back(fresh_region(bank, random_below(sets)));
    end
  endtask

  function automatic logic [31:0] pick(int bank, int hot);
    if (random_below(100) < 40) return pool[bank][random_below(hot)];
    return pool[bank][random_below(pool[bank].size())];
  endfunction

  task automatic spread_traffic(int length, int hot = 8);
    int order[4];
    int swap;
    int other;
    for (int i = 0; i < length; i++) begin
      order = '{0, 1, 2, 3};
      for (int p = 3; p > 0; p--) begin
        other = random_below(p + 1);
        swap = order[p];
        order[p] = order[other];
        order[other] = swap;
      end
      for (int p = 0; p < 4; p++) send(p, pick(order[p], hot));
      @(negedge core_clk);
    end
  endtask

  task automatic note_figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  // TESTS
  function automatic logic [63:0] request(logic [31:0] region, int granule, int source);
    return make_request(region, 4'(granule), 4'(source));
  endfunction

  // Throughput with four banks busy, then notifications with every update crossing
  task automatic test_workload();
    logic [31:0] updates_first;
    logic [31:0] updates_last;
    longint edge_first;
    longint edge_last;
    longint transfers_first;
    longint cycle_first;
    longint records_first;
    real updates_rate;
    real handshake_rate;
    real record_rate;
    int order[4];
    int swap;
    int other;
    build_pools(256);
    start(16);
    expect_no_stall = 1'b1;
    fork
      spread_traffic(2700, 12);
      begin
        cycles(300);
        transfers_first = transfers;
        cycle_first = cycle;
        read_register(ADDR_UPDATES, updates_first);
        edge_first = axi_read_edge;
        repeat (10) begin
          cycles(200);
          read_register(ADDR_STATUS, updates_last);
        end
        read_register(ADDR_UPDATES, updates_last);
        edge_last = axi_read_edge;
        handshake_rate = real'(transfers - transfers_first) / real'(cycle - cycle_first);
      end
    join
    expect_no_stall = 1'b0;
    updates_rate = real'(updates_last - updates_first) / real'(edge_last - edge_first);
    // Four updates a cycle
    check(updates_last - updates_first == 4 * (edge_last - edge_first),
          $sformatf("UPDATES rose by %0d over %0d cycles", updates_last - updates_first, edge_last - edge_first));
    check(handshake_rate == 4.0, $sformatf("%0.3f transfers a cycle", handshake_rate));
    note_figure("updates_per_cycle", updates_rate);
    drain();
    check_statistics("workload");

    // Every update posts a record
    for (int bank = 0; bank < BANKS; bank++) set_mode(bank, MODE_LOOSE);
    set_threshold(1);
    fork
      for (int i = 0; i < 1200; i++) begin
        order = '{0, 1, 2, 3};
        for (int p = 3; p > 0; p--) begin
          other = random_below(p + 1);
          swap = order[p];
          order[p] = order[other];
          order[other] = swap;
        end
        for (int p = 0; p < 4; p++) if (port_queue[p].size() < 2) send(p, pick(order[p], 12));
        @(negedge core_clk);
      end
      begin
        cycles(200);
        records_first = records_count;
        cycle_first = cycle;
        cycles(800);
        record_rate = real'(records_count - records_first) / real'(cycle - cycle_first);
      end
    join
    // One notification a cycle
    check(record_rate == 1.0, $sformatf("%0.3f records a cycle with ntf_ready high", record_rate));
    note_figure("notifications_per_cycle", record_rate);
  endtask

  // Records of many counts and bitmaps while the output stage is full: one record a cycle after stalls of
  // three and two cycles, then two a cycle with ntf_ready random
  task automatic held_stream();
    logic [31:0] regions[72];
    int counts[72];
    set_threshold(4095);
    foreach (regions[i]) begin
      regions[i] = fresh_region(i % 4, 8 + i / 4);
      counts[i] = 30 + random_below(72);
    end
    foreach (regions[i]) for (int k = 0; k < counts[i]; k++) send(i % 4, regions[i], (i + 5 * (k % 3)) % 16);
    ports_idle();
    set_threshold(2);
    fork
      for (int i = 0; i < 48; i++) begin
        send(i % 4, regions[i]);
        @(negedge core_clk);
      end
      begin
        cycles(16);
        ntf_ready = 1'b0;
        cycles(3);
        ntf_ready = 1'b1;
        cycles(14);
        ntf_ready = 1'b0;
        cycles(2);
        ntf_ready = 1'b1;
      end
    join
    ports_idle();
    cycles(30);
    fork
      for (int i = 48; i < 72; i += 2) begin
        send(i % 4, regions[i]);
        send((i + 1) % 4, regions[i + 1]);
        @(negedge core_clk);
      end
      begin
        cycles(8);
        ntf_random_percent = 60;
        cycles(16);
        ntf_random_percent = -1;
        ntf_ready = 1'b1;
      end
    join
  endtask

  // Accept-to-record latency
  task automatic test_latency();
    int worst;
    longint stall_edge;
    int late;
    start(1);
    latency_probe = 1'b1;
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      send(i % 4, fresh_region(random_below(BANKS)));
      cycles(30);
    end
    check(latencies.size() == 8, $sformatf("%0d of 8 isolated records", latencies.size()));
    foreach (latencies[i]) begin
      check(latencies[i].latency == 9, $sformatf("isolated request accepted at %0d seen after %0d cycles",
                                                 latencies[i].accept, latencies[i].latency));
      if (latencies[i].latency > worst) worst = latencies[i].latency;
    end
    latencies.delete();

    // Stream of one record a cycle
    for (int i = 0; i < 40; i++) begin
      send(i % 4, fresh_region(i % 4));
      @(negedge core_clk);
    end
    cycles(30);
    // Second record of a stream through the queue: the bypass must keep every record at 9
    check(latencies.size() == 40, $sformatf("%0d of 40 stream records", latencies.size()));
    foreach (latencies[i]) begin
      check(latencies[i].latency == 9, $sformatf("stream request accepted at %0d seen after %0d cycles",
                                                 latencies[i].accept, latencies[i].latency));
      if (latencies[i].latency > worst) worst = latencies[i].latency;
    end
    latencies.delete();

    // The same stream with ntf_ready low for one cycle
    stall_edge = -1;
    fork
      for (int i = 0; i < 40; i++) begin
        send((i + 1) % 4, fresh_region((i + 1) % 4));
        @(negedge core_clk);
      end
      begin
        cycles(20);
        ntf_ready = 1'b0;
        stall_edge = cycle;
        @(negedge core_clk);
        ntf_ready = 1'b1;
      end
    join
    cycles(30);
    check(latencies.size() == 40, $sformatf("%0d of 40 stalled stream records", latencies.size()));
    late = 0;
    foreach (latencies[i]) begin
      check(latencies[i].latency <= 12, $sformatf("latency %0d after a one-cycle stall", latencies[i].latency));
      // Stream left on the SRAM path after a one-cycle stall: back to 10, never above 12
      if (latencies[i].transfer <= stall_edge)
        check(latencies[i].latency == 9, $sformatf("record before the stall seen after %0d cycles",
                                                   latencies[i].latency));
      else begin
        late++;
        check(latencies[i].latency == 10, $sformatf("record after the stall seen after %0d cycles",
                                                    latencies[i].latency));
      end
    end
    check(late >= 20, $sformatf("only %0d records after the stall", late));
    latency_probe = 1'b0;
    latencies.delete();
    check(worst <= 12, $sformatf("worst latency %0d", worst));
    note_figure("latency_cycles", worst);
    held_stream();
  endtask

  // Updates to one set and one region at every distance of the forwarding window
  task automatic test_sameset();
    logic [31:0] region;
    logic [31:0] regions[6];
    logic [31:0] fill[6];
    start(10);

    // Back to back on one region, then one to three cycles apart
    for (int gap = 0; gap < 4; gap++) begin
      region = fresh_region(1, 37);
      repeat (10) send(1, region, -1, gap);
    end
    ports_idle();

    // Back to back over six regions of one set
    foreach (regions[i]) regions[i] = fresh_region(1, 37);
    for (int i = 0; i < 400; i++)
      send(1, regions[random_below(10) < 7 ? random_below(4) : 4 + random_below(2)], -1, random_below(4));
    // Two sets of another bank at the same time from another port
    foreach (fill[i]) fill[i] = fresh_region(2, 90 + i % 2);
    for (int i = 0; i < 300; i++) send(2, fill[random_below(6)], -1, random_below(3));
    ports_idle();
    cycles(20);
    check_statistics("same set");

    // Walk ranks: a fifth region of a set filled after the walk still finds its rank-3 victim
    foreach (fill[i]) fill[i] = fresh_region(3, 100);
    for (int i = 0; i < 6; i++) send(3, fill[i]);
    for (int i = 0; i < 6; i++) repeat (9) send(3, fill[i]);
    ports_idle();

    // Crossing keeps its rank: the set still finds a victim after a way was cleared
    foreach (fill[i]) fill[i] = fresh_region(0, 101);
    for (int i = 0; i < 4; i++) send(0, fill[i]);
    repeat (9) send(0, fill[1]);
    send(0, fill[4]);
    send(0, fill[5]);
    for (int i = 0; i < 6; i++) repeat (9) send(0, fill[i], -1, i % 3);
    ports_idle();
    cycles(20);
    check_statistics("fill past four");

    // Saturation: four lanes a cycle up to 4095
    set_threshold(4095);
    region = fresh_region(0, 12);
    for (int i = 0; i < 1024; i++) begin
      for (int p = 0; p < 4; p++) send(p, region);
      cycles(3);
    end
    ports_idle();
    cycles(20);
    // Below saturation from one port, then one past it
    region = fresh_region(1, 13);
    set_threshold(4095);
    for (int i = 0; i < 1023; i++) begin
      for (int p = 0; p < 4; p++) send(p, region);
      cycles(3);
    end
    send(2, region);
    send(3, region);
    ports_idle();
    cycles(20);
    send(1, region);
    ports_idle();
    set_threshold(10);
  endtask

  // Threshold values and changes in traffic
  task automatic test_threshold();
    logic [31:0] hot[4];
    logic [31:0] region;
    logic [31:0] residents[4];
    logic [31:0] arriving;
    bit switched;
    int granule;
    int source;
    logic [15:0] bitmap;

    // Threshold 0 acts as 1
    start(0);
    for (int i = 0; i < 12; i++) send(i % 4, fresh_region(i % 4), -1, random_below(3));
    region = fresh_region(2);
    repeat (3) send(2, region);
    ports_idle();
    cycles(20);
    set_threshold(1);
    for (int i = 0; i < 12; i++) send(i % 4, fresh_region(i % 4), -1, random_below(3));
    ports_idle();
    cycles(20);

    // Threshold 4095 holds, then a lower threshold takes the next hit
    set_threshold(4095);
    region = fresh_region(1, 44);
    for (int i = 0; i < 50; i++) begin
      for (int p = 0; p < 4; p++) send(p, region);
      cycles(3);
    end
    ports_idle();
    cycles(20);
    set_threshold(100);
    cycles(4);
    send(0, region);
    ports_idle();
    cycles(20);

    // Lowered in traffic: accesses after the W handshake use the new value
    set_threshold(20);
    foreach (hot[p]) begin
      hot[p] = fresh_region(p);
      repeat (8) send(p, hot[p]);
    end
    ports_idle();
    cycles(20);
    switched = 1'b0;
    fork
      write_register(ADDR_THRESHOLD, 5);
      for (int i = 0; i < 60; i++) begin
        if (axil_awvalid && axil_awready === 1'b1 && axil_wvalid && !cfg_clk) switched = 1'b1;
        for (int p = 0; p < 4; p++)
          if (port_queue[p].size() == 0) send(p, switched ? hot[p] : fresh_region(p));
        if (switched) for (int p = 0; p < 4; p++) hot[p] = fresh_region(p);
        @(negedge core_clk);
      end
    join
    ports_idle();
    cycles(20);

    // Raised in traffic
    foreach (hot[p]) begin
      hot[p] = fresh_region(p);
      repeat (4) send(p, hot[p]);
    end
    ports_idle();
    cycles(20);
    switched = 1'b0;
    fork
      write_register(ADDR_THRESHOLD, 30);
      for (int i = 0; i < 60; i++) begin
        if (axil_awvalid && axil_awready === 1'b1 && axil_wvalid && !cfg_clk) switched = 1'b1;
        for (int p = 0; p < 4; p++)
          if (port_queue[p].size() == 0) send(p, switched ? hot[p] : fresh_region(p));
        @(negedge core_clk);
      end
    join
    ports_idle();
    cycles(20);
    for (int bank = 0; bank < BANKS; bank++)
      check(bank_mode[bank] == MODE_EXACT, $sformatf("bank %0d left exact checking in the threshold change", bank));
    check_statistics("threshold changes");

    // Miss that crosses on arrival evicts a live way: threshold 8, a full set at count 7 and a new region
    // arriving with a merged count of 8 posts its record, and the four residents cross on their next access
    set_threshold(8);
    foreach (residents[i]) begin
      residents[i] = fresh_region(2, 50);
      repeat (7) send(2, residents[i]);
    end
    ports_idle();
    cycles(20);
    block_issue(2);
    set_threshold(8);
    cycles(4);
    set_mode(2, MODE_MANUAL);
    arriving = fresh_region(2, 50);
    bitmap = '0;
    source = 0;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++) begin
        granule = random_below(16);
        source = p * 4 + round;
        bitmap[granule] = 1'b1;
        send_word(p, request(arriving, granule, source));
      end
      @(negedge core_clk);
    end
    ports_idle();
    cycles(10);
    manual_update(arriving, 8, bitmap, 4'(source), 8);
    ntf_ready = 1'b1;
    cycles(400);
    set_mode(2, MODE_EXACT);
    foreach (residents[i]) send(2, residents[i]);
    ports_idle();
    cycles(20);

    // Threshold 4: the same with four ports sending the new region in one cycle
    set_threshold(4);
    foreach (residents[i]) begin
      residents[i] = fresh_region(3, 60);
      repeat (3) send(3, residents[i]);
    end
    ports_idle();
    arriving = fresh_region(3, 60);
    cycles(4);
    for (int p = 0; p < 4; p++) send(p, arriving);
    ports_idle();
    foreach (residents[i]) send(3, residents[i]);
    ports_idle();
  endtask

  // A blocked bank takes one request for each coalescing entry and two more into the skid buffer of the port
  task automatic measure_entries(output int entries);
    int first_count;
    block_all_banks();
    first_count = accepted_count[0];
    repeat (40) send(0, fresh_region(0));
    cycles(60);
    port_abort[0] = 1'b1;
    cycles(2);
    entries = accepted_count[0] - first_count - 2;
    check(entries >= FEWEST_ENTRIES && entries <= MOST_ENTRIES,
          $sformatf("a blocked bank took %0d requests from one port", entries + 2));
    $display("NOTE cycle %0d: a blocked bank holds %0d entries", cycle, entries);
    ntf_ready = 1'b1;
    cycles(400);
  endtask

  // Every bank blocked with two waiting entries a round. The first takes merges from each lane alone and in
  // groups, some while lane 0 carries the other region, and both then count past 4095. The first crosses on
  // arrival and the second hits a way that holds count 1, so that sum passes 4095 too. A round allocates
  // entries so that the pair moves on by two, and the second entry hits way 0 to 3 in turn.
  task automatic waiting_rounds();
    localparam int Threshold = 16;
    localparam int SaturationCycles = 2 * (COUNT_MAX + 5);
    logic [31:0] residents[BANKS][16];
    int first_granule[BANKS];
    int granule;
    int bank;
    int entries;
    int rounds;
    int extra;
    string steps[11];
    steps = '{".A..", "..A.", "...A", "BAA.", "B..A", ".AAA", "AAAA", "A...", "BBBB", "BA.A", ".BAB"};

    measure_entries(entries);
    rounds = (entries + 1) / 2;
    extra = (2 - (QUEUE_DEPTH / BANKS + RECORD_SLOTS + 2)) % entries;
    if (extra < 0) extra += entries;

    // One resident a way, four to a set
    set_threshold(Threshold);
    for (int round = 0; round < rounds; round++)
      for (int b = 0; b < BANKS; b++) begin
        residents[b][round] = fresh_region(b, 77 + round / 4);
        send(b, residents[b][round]);
      end
    ports_idle();
    cycles(20);

    for (int round = 0; round < rounds; round++) begin
      set_threshold(1);
      ntf_ready = 1'b1;
      for (int b = 0; b < BANKS; b++) repeat (extra) send(b, fresh_region(b));
      ports_idle();
      cycles(80);
      block_all_banks();
      set_threshold(Threshold);
      cycles(4);
      for (int b = 0; b < BANKS; b++) set_mode(b, MODE_MANUAL);

      // Lanes alone and in groups, granules 0 to 11 for the first entry and 12 to 15 for the second
      for (int b = 0; b < BANKS; b++) begin
        waiting[b][0] = '{fresh_region(b), 0, 16'h0, 4'h0};
        waiting[b][1] = '{residents[b][round], 0, 16'h0, 4'h0};
        first_granule[b] = random_below(12);
        granule = first_granule[b];
        send_waiting(round % 4, b, 0, granule, random_below(16));
        ports_idle();
        send_waiting(0, b, 1, 12, random_below(16));
        ports_idle();
        foreach (steps[i]) begin
          for (int p = 0; p < 4; p++) begin
            if (steps[i][p] == "A") begin
              granule = (granule + 1) % 12;
              send_waiting(p, b, 0, granule, random_below(16));
            end else if (steps[i][p] == "B") begin
              send_waiting(p, b, 1, 12 + (i + p) % 4, random_below(16));
            end
          end
          cycles(3);
        end
        ports_idle();
      end

      // Past saturation: one lane a cycle into every bank, three cycles on each entry in turn, so that in each
      // bank lane 0 is sometimes the last lane before the other entry takes merges
      for (int t = 0; t < SaturationCycles; t++) begin
        for (int p = 0; p < 4; p++) begin
          bank = (p + t) % 4;
          if ((t / 3) % 2 == 0) send_waiting(p, bank, 0, first_granule[bank], random_below(16));
          else send_waiting(p, bank, 1, 12 + p, random_below(16));
        end
        @(negedge core_clk);
      end
      ports_idle();

      // Last access of each entry from one port, which fixes its source
      for (int b = 0; b < BANKS; b++) begin
        send_waiting(3, b, 0, first_granule[b], 4 * round + b);
        send_waiting(2, b, 1, 12, 15 - 4 * round - b);
      end
      ports_idle();
      cycles(10);
      for (int b = 0; b < BANKS; b++)
        for (int slot = 0; slot < 2; slot++) begin
          check(waiting[b][slot].count > COUNT_MAX, "bench: waiting entry below saturation");
          manual_update(waiting[b][slot].region, waiting[b][slot].count, waiting[b][slot].bitmap,
                        waiting[b][slot].source, Threshold);
        end
      ntf_ready = 1'b1;
      cycles(400);
      for (int b = 0; b < BANKS; b++) set_mode(b, MODE_EXACT);
    end
    check_statistics("waiting entries");
  endtask

  // Every lane subset of two or more, one region a cycle, each lane through all sixteen granules
  task automatic lane_groups();
    logic [31:0] region;
    int group;
    set_threshold(1);
    group = 0;
    for (int lanes = 3; lanes < 16; lanes++) begin
      if ($countones(4'(lanes)) < 2) continue;
      for (int rotation = 0; rotation < 16; rotation++) begin
        region = fresh_region(group % 4);
        for (int p = 0; p < 4; p++) if (lanes[p]) send(p, region, (rotation + 4 * p) % 16);
        group++;
        @(negedge core_clk);
      end
    end
    ports_idle();
    cycles(20);
    check_statistics("lane groups");
  endtask

  // Round-robin bound
  logic [31:0] contended[$];
  bit fairness_on = 1'b0;
  int service_wait[4];
  int worst_wait;

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (fairness_on && req_valid[p] && req_ready[p] !== 1'b1) service_wait[p]++;
      else service_wait[p] = 0;
      if (service_wait[p] > worst_wait) worst_wait = service_wait[p];
      // With a credit every cycle one head is granted a cycle and the order moves past every refused port,
      // so each of four ports is granted, and its skid buffer takes a request, at least once in four cycles
      if (fairness_on)
        check(service_wait[p] <= FAIR_WAIT,
              $sformatf("port %0d waited %0d cycles under contention", p, service_wait[p]));
    end
  end

  // Four ports on one bank with distinct regions at threshold 1, in bursts after pauses of 0 to 15 cycles,
  // then a long burst under the round-robin bound. Every access must come back in exactly one record.
  task automatic contention(int bank);
    logic [31:0] region;
    set_threshold(1);
    set_mode(bank, MODE_LOOSE);
    contended.delete();
    for (int pause = 0; pause < 16; pause++) begin
      for (int p = 0; p < 4; p++)
        repeat (1 + pause % 3) begin
          region = fresh_region(bank);
          contended.push_back(region);
          send(p, region);
        end
      ports_idle();
      cycles(pause);
    end
    ports_idle();
    cycles(20);
    for (int p = 0; p < 4; p++)
      repeat (24) begin
        region = fresh_region(bank);
        contended.push_back(region);
        send(p, region);
      end
    cycles(4);
    fairness_on = 1'b1;
    while (port_queue[0].size() > 0 && port_queue[1].size() > 0 && port_queue[2].size() > 0 &&
           port_queue[3].size() > 0)
      @(negedge core_clk);
    fairness_on = 1'b0;
    ports_idle();
    cycles(30);
    foreach (contended[i])
      check(accounts[account_key(epoch, contended[i])].pending == 0,
            $sformatf("region %08h: access not in any record at threshold 1", contended[i]));
  endtask

  // Merges within a cycle, across cycles and one cycle apart
  task automatic test_merge();
    logic [31:0] region;
    logic [31:0] other;
    logic [31:0] regions[6];
    int granule;
    int source;
    logic [15:0] bitmap;
    start(2);
    waiting_rounds();
    lane_groups();
    set_threshold(2);

    // Merge into the issuing entry: repeats one cycle apart from one port are two updates
    for (int i = 0; i < 16; i++) begin
      region = fresh_region(i % 4);
      send(i % 4, region);
      send(i % 4, region);
    end
    ports_idle();
    // Merge into the issuing entry: the same from two ports
    for (int i = 0; i < 16; i++) begin
      region = fresh_region(random_below(BANKS));
      send(i % 4, region);
      send((i + 1) % 4, region, -1, 1);
      ports_idle();
    end
    // Chains of five, one cycle apart, alternating ports
    set_threshold(5);
    for (int i = 0; i < 8; i++) begin
      region = fresh_region(i % 4);
      for (int k = 0; k < 5; k++) begin
        send((i + k % 2) % 4, region);
        @(negedge core_clk);
      end
      ports_idle();
    end
    cycles(20);

    // Two, three and four ports in one cycle
    set_threshold(6);
    for (int lanes = 2; lanes <= 4; lanes++)
      for (int i = 0; i < 6; i++) begin
        region = fresh_region(random_below(BANKS));
        for (int k = 0; k < 3; k++) begin
          for (int p = 0; p < lanes; p++) send((p + i) % 4, region);
          cycles(3);
        end
        ports_idle();
        cycles(3);
      end
    cycles(20);
    check_statistics("merges in exact traffic");

    // Across cycles while the bank waits
    block_issue(1);
    set_threshold(6);
    cycles(4);
    set_mode(1, MODE_MANUAL);
    region = fresh_region(1);
    other = fresh_region(1);
    bitmap = '0;
    for (int k = 0; k < 3; k++) begin
      granule = random_below(16);
      bitmap[granule] = 1'b1;
      send_word(1, request(region, granule, 1));
    end
    ports_idle();
    for (int p = 2; p < 4; p++) begin
      granule = random_below(16);
      bitmap[granule] = 1'b1;
      send_word(p, request(region, granule, p * 4));
    end
    ports_idle();
    send_word(0, request(other, 3, 2));
    ports_idle();
    granule = random_below(16);
    bitmap[granule] = 1'b1;
    send_word(1, request(region, granule, 7));
    ports_idle();
    cycles(10);
    manual_update(region, 6, bitmap, 4'd7, 6);
    manual_update(other, 1, 16'h0008, 4'd2, 6);
    ntf_ready = 1'b1;
    cycles(400);
    set_mode(1, MODE_EXACT);
    send(1, other);
    repeat (4) send(2, other, -1, 1);
    ports_idle();
    cycles(20);
    check_statistics("merges across cycles");

    // Crossbar limits and round-robin order
    worst_wait = 0;
    for (int bank = 0; bank < BANKS; bank++) contention(bank);
    $display("NOTE cycle %0d: longest wait for a port under contention %0d cycles", cycle, worst_wait);
    check_statistics("contention");

    // Four ports on one bank: merging depends on timing
    set_threshold(7);
    set_mode(2, MODE_LOOSE);
    foreach (regions[i]) regions[i] = fresh_region(2, i % 3);
    ntf_random_percent = 80;
    for (int i = 0; i < 400; i++) begin
      for (int p = 0; p < 4; p++)
        if (port_queue[p].size() < 2 && random_below(4) != 0) send(p, regions[random_below(6)]);
      @(negedge core_clk);
    end
  endtask

  // A blocked bank with two or three free entries is offered four new regions at once, one from each port.
  // It grants as many as it has free entries, whichever ports are ahead in its order, so the ports take two
  // requests each into their skid buffers and one more for each grant. A flush then empties the buffers,
  // and eight trials a bank move the order on.
  task automatic credit_limits();
    int entries;
    int free_entries;
    int first_count;
    int taken;
    measure_entries(entries);
    block_all_banks();
    for (int bank = 0; bank < BANKS; bank++)
      for (int trial = 0; trial < 8; trial++) begin
        free_entries = 2 + trial / 4;
        repeat (entries - free_entries) send(0, fresh_region(bank));
        ports_idle();
        cycles(10);
        first_count = accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3];
        for (int p = 0; p < 4; p++) repeat (3) send(p, fresh_region(bank));
        cycles(30);
        taken = accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3] - first_count;
        check(taken == 8 + free_entries, $sformatf("bank %0d with %0d free entries took %0d of 12 new regions",
                                                   bank, free_entries, taken));
        for (int p = 0; p < 4; p++) port_abort[p] = 1'b1;
        cycles(2);
        flush(1'b1);
      end
    ntf_ready = 1'b1;
    drain();
    check_statistics("credit limits");
  endtask

  // Flush in traffic, with a loaded bank, with the queue full, and with each reset alone
  task automatic test_flush();
    logic [31:0] regions[12];
    logic [31:0] status;
    logic [31:0] value;
    longint done_edge;
    start(20);
    build_pools(40);

    // In traffic
    fork
      spread_traffic(400, 8);
      begin
        cycles(150);
        flush();
      end
    join
    drain();
    check_statistics("flush in traffic");

    // Flush leaves skid and input registers, and flush that never ends with ntf_ready low: four ports
    // loading one bank that cannot issue, with the queue full
    block_issue(0);
    set_threshold(10);
    cycles(4);
    set_mode(0, MODE_MANUAL);
    foreach (regions[i]) regions[i] = fresh_region(0, 20 + i % 3);
    for (int i = 0; i < 12; i++) for (int p = 0; p < 4; p++) send(p, regions[(3 * i + p) % 12]);
    cycles(30);
    check(req_ready == 4'h0, "ports still ready with bank 0 full");
    for (int p = 0; p < 4; p++) port_abort[p] = 1'b1;
    cycles(2);
    flush();
    read_register(ADDR_STATUS, status);
    check(status[24:16] == QUEUE_DEPTH, $sformatf("QUEUE_LEVEL %0d after a flush with the queue full",
                                                 status[24:16]));
    ntf_ready = 1'b1;
    drain();
    // Flush leaves skid and input registers: nothing accepted before the flush is counted after it
    foreach (regions[i]) repeat (9) send(0, regions[i], -1, 1);
    ports_idle();
    cycles(20);
    foreach (regions[i]) send(0, regions[i]);
    drain();
    check_statistics("flush of a loaded bank");
    credit_limits();
    set_threshold(10);

    // Reset starts a flush: flush, then cfg reset alone in traffic, then no second closing of the ports
    fork
      spread_traffic(500, 8);
      begin
        cycles(100);
        write_register(ADDR_CONTROL, 32'h3);
        cycles(10);
        cfg_reset(2);
        wait_flush(done_edge);
        check(done_edge - flush_write_edge <= FLUSH_LIMIT + 8, "flush with a cfg reset did not end");
        start(20);
        expect_no_stall = 1'b1;
      end
    join
    expect_no_stall = 1'b0;
    drain();
    check_statistics("flush and cfg reset");

    // Reset starts a flush: flush, then core reset alone in traffic, ended by the walk with no second walk
    fork
      spread_traffic(500, 8);
      begin
        cycles(100);
        write_register(ADDR_CONTROL, 32'h3);
        cycles(20);
        core_reset(3);
        wait_ports_open();
        wait_flush(done_edge);
        check(done_edge - reset_release_edge <= REOPEN_LIMIT + 16,
              $sformatf("flush pending at core reset ended %0d cycles after it", done_edge - reset_release_edge));
        read_register(ADDR_THRESHOLD, value);
        read_register(ADDR_CONTROL, value);
        expect_no_stall = 1'b1;
      end
    join
    expect_no_stall = 1'b0;
    drain();
    check_statistics("flush and core reset");

    // A second flush write while busy has no effect
    fork
      spread_traffic(500, 8);
      begin
        cycles(50);
        write_register(ADDR_CONTROL, 32'h3);
        write_register(ADDR_CONTROL, 32'h3);
        wait_flush(done_edge);
        cycles(10);
        expect_no_stall = 1'b1;
      end
    join
    expect_no_stall = 1'b0;
    check(flushes == 5 + 8 * BANKS,
          $sformatf("%0d flushes started, %0d written while idle", flushes, 5 + 8 * BANKS));
  endtask

  // ENABLE toggled in traffic
  task automatic test_enable();
    logic [31:0] region;
    start(6);
    build_pools(24);
    expect_no_stall = 1'b1;
    fork
      spread_traffic(1500, 6);
      for (int i = 0; i < 10; i++) begin
        cycles(40 + random_below(80));
        set_enable(i % 2);
      end
    join
    expect_no_stall = 1'b0;
    ports_idle();
    cycles(20);
    check_statistics("enable toggles");

    // Disabled: well-formed and malformed requests are discarded
    set_enable(1'b0);
    for (int i = 0; i < 20; i++) begin
      send(i % 4, fresh_region(i % 4));
      send_word((i + 1) % 4, make_request(fresh_region(0), 4'd1, 4'd1, 24'h1 << (i % 24)));
    end
    ports_idle();
    set_enable(1'b1);
    region = fresh_region(3);
    repeat (6) send(3, region);
    ports_idle();
  endtask

  // Core reset alone in traffic, long and for one cycle
  task automatic test_core_reset();
    logic [31:0] value;
    start(5);
    build_pools(32);
    fork
      spread_traffic(700, 8);
      begin
        cycles(250);
        fork
          core_reset(20);
          begin
            cycles(8);
            read_register(ADDR_UPDATES, value);
            read_register(ADDR_STATUS, value);
          end
        join
        wait_ports_open();
        cycles(2);
        // The first ready cycle takes the waiting request
        check(open_edge_transfer == ports_open_edge, "no transfer in the first cycle after the walk");
        read_register(ADDR_THRESHOLD, value);
        read_register(ADDR_CONTROL, value);
      end
    join
    drain();
    // Clock gate stops the reset: counters and buffers start from zero after the reset
    check_statistics("long core reset");

    // One-cycle reset with stale port state: no stale record and no transfer during the walk
    fork
      spread_traffic(700, 8);
      begin
        cycles(100);
        ntf_ready = 1'b0;
        cycles(100);
        core_reset(1);
        cycles(5);
        ntf_ready = 1'b1;
        wait_ports_open();
        cycles(2);
        check(open_edge_transfer == ports_open_edge, "no transfer in the first cycle after a one-cycle reset");
        read_register(ADDR_CONTROL, value);
      end
    join
    drain();
    check_statistics("one-cycle core reset");
  endtask

  // Cfg reset alone in traffic: the core keeps counting
  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [1:0] response;
    start(64);

    // ENABLE falls at the first edge at which the reset is sampled
    fork
      for (int i = 0; i < 16; i++) send(0, fresh_region(i % 4));
      begin
        cycles(6);
        cfg_reset(2);
      end
    join
    ports_idle();
    cycles(20);
    check_statistics("requests around a cfg reset");
    start(64);

    build_pools(6);
    // Reset starts a flush: the ports never close on a cfg reset and the counts survive it
    expect_no_stall = 1'b1;
    fork
      spread_traffic(1800, 4);
      begin
        cycles(400);
        // A read left waiting for rready when the reset comes
        before_cfg_edge();
        axil_arvalid = 1'b1;
        axil_araddr = ADDR_THRESHOLD;
        axil_rready = 1'b0;
        do @(posedge cfg_clk); while (axil_arready !== 1'b1);
        @(negedge core_clk);
        axil_arvalid = 1'b0;
        do @(posedge cfg_clk); while (axil_rvalid !== 1'b1);
        cfg_reset(6);
        axi_read(ADDR_CONTROL, value, response);
        check(response == RESP_OKAY && value == 0, "CONTROL after cfg reset");
        axi_read(ADDR_THRESHOLD, value, response);
        check(response == RESP_OKAY && value == 64, "THRESHOLD after cfg reset");
        cycles(100);
        set_enable(1'b1);
        cycles(400);
        cfg_reset(1);
        axi_write(ADDR_CONTROL, 32'h1, 4'hF, response);
        check(response == RESP_OKAY, "write in the first cycle after a one-cycle cfg reset");
        cycles(400);
      end
    join
    expect_no_stall = 1'b0;
  endtask

  // Queue full with ntf_ready low, then drained in order, twice
  task automatic test_queue_full();
    logic [31:0] status;
    int stalled;
    start(1);
    for (int round = 0; round < 2; round++) begin
      ntf_ready = 1'b0;
      for (int p = 0; p < 4; p++) repeat (100) send(p, fresh_region(p));
      stalled = 0;
      while (stalled < 20) begin
        @(negedge core_clk);
        stalled = (req_ready == 4'h0 && req_valid == 4'hF) ? stalled + 1 : 0;
        if (cycle > watchdog_cycles - 100) break;
      end
      read_register(ADDR_STATUS, status);
      check(status[24:16] == QUEUE_DEPTH, $sformatf("QUEUE_LEVEL %0d with the queue full", status[24:16]));
      cycles(50);
      read_register(ADDR_STATUS, status);
      check(status[24:16] == QUEUE_DEPTH, $sformatf("QUEUE_LEVEL %0d later", status[24:16]));
      ntf_ready = 1'b1;
      drain();
      check_statistics("queue full");
    end

    // Random ntf_ready with the queue in use
    ntf_random_percent = 45;
    for (int i = 0; i < 400; i++) begin
      for (int p = 0; p < 4; p++) if (port_queue[p].size() < 2) send(p, fresh_region(p));
      if (i % 50 == 0) read_register(ADDR_STATUS, status);
      else @(negedge core_clk);
    end
  endtask

  // Malformed requests and AXI errors
  task automatic test_errors();
    logic [31:0] value;
    logic [1:0] response;
    logic [31:0] region;
    logic [11:0] misaligned[6];
    logic [11:0] unmapped[6];
    start(1);

    // Each reserved bit, beside well-formed requests
    for (int bit_index = 40; bit_index < 64; bit_index++) begin
      send_word(bit_index % 4, make_request(fresh_region(bit_index % 4), 4'(bit_index % 16), 4'd3,
                                            24'h1 << (bit_index - 40)));
      send((bit_index + 1) % 4, fresh_region((bit_index + 1) % 4));
    end
    send_word(0, make_request(fresh_region(0), 4'd0, 4'd0, 24'hFF_FFFF));
    ports_idle();
    cycles(20);
    check_statistics("malformed");

    // Misaligned and unmapped
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h10B, 12'h129};
    unmapped = '{12'h00C, 12'h0FC, 12'h12C, 12'h200, 12'h800, 12'hFFC};
    foreach (misaligned[i]) begin
      axi_read(misaligned[i], value, response);
      axi_write(misaligned[i], 32'h5, 4'hF, response);
    end
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], value, response);
      axi_write(unmapped[i], 32'h5, 4'hF, response);
    end
    read_register(ADDR_THRESHOLD, value);
    check(value == 1, "THRESHOLD changed by an error write");

    // Read-only registers
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, response);
    for (int i = 0; i < COUNTERS; i++) axi_write(12'(ADDR_ACCEPTED0 + 4 * i), 32'h0, 4'hF, response);
    check_statistics("after read-only writes");

    // Byte strobes
    axi_write(ADDR_THRESHOLD, 32'hFFFF_F3A5, 4'b0001, response);
    axi_write(ADDR_THRESHOLD, 32'hFFFF_F6FF, 4'b0010, response);
    axi_write(ADDR_THRESHOLD, 32'hFFFF_FFFF, 4'b1100, response);
    axi_write(ADDR_THRESHOLD, 32'h0000_0000, 4'b0000, response);
    read_register(ADDR_THRESHOLD, value);
    check(value == 32'h6A5, $sformatf("THRESHOLD %03h after byte writes", value));
    axi_write(ADDR_CONTROL, 32'h0000_0000, 4'b0000, response);
    axi_write(ADDR_CONTROL, 32'h0000_0002, 4'b0010, response);
    axi_write(ADDR_CONTROL, 32'h0000_0001, 4'b0001, response);
    read_register(ADDR_CONTROL, value);
    check(value == 1, $sformatf("CONTROL %08h after strobe writes", value));
    check(flushes == 0, "a flush started from a write without FLUSH");

    // Write and read of one register taken on one edge
    fork
      write_register(ADDR_THRESHOLD, 3);
      read_register(ADDR_THRESHOLD, value);
    join
    if (axi_write_edge == axi_read_edge) check(value == 32'h6A5, "a read saw a write taken on its own edge");
    else $display("NOTE write at %0d and read at %0d were not on one edge", axi_write_edge, axi_read_edge);
    region = fresh_region(1);
    repeat (3) send(1, region);
    ports_idle();
  endtask

  // Mixed random traffic checked by invariants
  task automatic test_random();
    logic [31:0] value;
    logic [11:0] address;
    int flush_at;
    start(1 + random_below(12));
    build_pools(10, 3);
    loose_after_flush = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) set_mode(bank, MODE_LOOSE);
    axi_random_ready = 1'b1;
    ntf_random_percent = 75;
    flush_at = 1500 + random_below(1000);
    fork
      for (int i = 0; i < 4000; i++) begin
        for (int p = 0; p < 4; p++)
          if (port_queue[p].size() < 3 && random_below(100) < 60) begin
            if (random_below(100) < 3)
              send_word(p, make_request(pick(random_below(BANKS), 4), 4'(random_below(16)), 4'(p),
                                        24'(random_below(256)) << random_below(17) | 24'h1));
            else send(p, pick(random_below(BANKS), 4), -1, random_below(2));
          end
        @(negedge core_clk);
      end
      while (cycle < 4200) begin
        case (random_below(10))
          0: write_register(ADDR_THRESHOLD, 1 + random_below(12));
          1: set_enable(random_below(4) != 0);
          default: begin
            address = random_below(4) == 0 ? ADDR_STATUS : 12'(ADDR_ACCEPTED0 + 4 * random_below(COUNTERS));
            read_register(address, value);
          end
        endcase
        if (flushes == 0 && cycle > flush_at) flush();
        cycles(random_below(30));
      end
    join
    set_enable(1'b1);
  endtask

  // CONTENTION AND WALK FLUSH
  // Every subset of two or more ports holds a new bank 0 region at its pins in every cycle, at threshold 4095
  // so that nothing posts. Once the coalescing entries are full the bank takes one update a cycle, and the
  // round-robin order must share those grants evenly among the ports that want them.
  task automatic test_contention();
    localparam int Settle = 40;
    int unsigned counts_before[4];
    int unsigned taken[4];
    int total;
    int members;
    string ports;
    string shares;
    start(4095);
    set_mode(0, MODE_LOOSE);
    for (int subset = 3; subset < 16; subset++) begin
      members = $countones(4'(subset));
      if (members < 2) continue;
      ports = "";
      for (int p = 0; p < 4; p++) if (subset[p]) ports = {ports, ports == "" ? "" : ",", $sformatf("%0d", p)};

      for (int t = 0; t < Settle + SHARE_WINDOW; t++) begin
        if (t == Settle) counts_before = accepted_count;
        for (int p = 0; p < 4; p++) if (subset[p] && port_queue[p].size() < 3) send(p, fresh_region(0));
        @(negedge core_clk);
      end
      total = 0;
      shares = "";
      for (int p = 0; p < 4; p++) begin
        taken[p] = accepted_count[p] - counts_before[p];
        total += taken[p];
        if (subset[p]) shares = {shares, shares == "" ? "" : ", ", $sformatf("%0d", taken[p])};
      end
      $display("NOTE cycle %0d: ports %s on bank 0 took %s transfers in %0d cycles", cycle, ports, shares,
               SHARE_WINDOW);

      // One grant a cycle, spread evenly
      check(total >= SHARE_WINDOW - 2 && total <= SHARE_WINDOW + 2,
            $sformatf("ports %s on bank 0: %0d transfers in %0d cycles", ports, total, SHARE_WINDOW));
      for (int p = 0; p < 4; p++)
        if (subset[p])
          check(taken[p] * members >= total - SHARE_TOLERANCE * members &&
                taken[p] * members <= total + SHARE_TOLERANCE * members,
                $sformatf("ports %s on bank 0: port %0d took %0d of %0d transfers, an even share is %0.1f", ports,
                          p, taken[p], total, real'(total) / members));
      ports_idle();
      cycles(20);
      check_statistics($sformatf("contention of ports %s", ports));
    end
  endtask

  // The handshake must fall on a cfg_clk edge, and the valids rise before the cfg_clk edge two cycles ahead
  task automatic write_on_edge(longint target, logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    if (cycle > target - 3 || target % 2 != 0) fail($sformatf("bench: no write can meet edge %0d", target));
    while (cycle < target - 3) @(negedge core_clk);
    axi_write(address, data, 4'hF, response);
    check(axi_write_edge == target, $sformatf("bench: write handshake on %0d, meant for %0d", axi_write_edge,
                                              target));
  endtask

  // STATUS read with INIT_BUSY held to the walk: 1 up to the edge that ends it, 0 after
  task automatic read_status_walk(longint release_edge, output logic [31:0] status);
    read_register(ADDR_STATUS, status);
    if (axi_read_edge <= release_edge + WALK)
      check(status[0] == 1'b1, $sformatf("INIT_BUSY 0 on E0+%0d, before the walk ended",
                                         axi_read_edge - release_edge));
    else
      check(status[0] == 1'b0, $sformatf("INIT_BUSY 1 on E0+%0d, after the walk ended",
                                         axi_read_edge - release_edge));
  endtask

  // First edge from which every port is ready, and whether every port took a request on it
  task automatic watch_open(longint from, output longint open_edge, output bit all_took);
    int unsigned counts_before[4];
    open_edge = -1;
    all_took = 1'b0;
    while (cycle < from || req_ready !== 4'hF) begin
      @(negedge core_clk);
      if (cycle > from + 600) return;
    end
    open_edge = cycle;
    counts_before = accepted_count;
    @(negedge core_clk);
    all_took = 1'b1;
    for (int p = 0; p < 4; p++) if (accepted_count[p] == counts_before[p]) all_took = 1'b0;
  endtask

  // FLUSH with ENABLE written on each edge from E0+115 to E0+130, where E0 is the first edge at which a core
  // reset of one to three cycles is sampled high. cfg_clk edges are the even edges, so an odd offset needs E0
  // between two of them. The walk completes a flush written up to its last edge (E0+128) and the ports open
  // by E0+134. A later write runs a flush of its own.
  task automatic test_walk_flush();
    localparam int FirstOffset = 115;
    localparam int LastOffset = 130;
    int length;
    bit in_walk;
    bit all_took;
    longint release_edge;
    longint write_edge;
    longint open_edge;
    longint busy_edge;
    longint first_ready;
    logic [31:0] status;
    string label;
    start(6);
    build_pools(24);
    for (int offset = FirstOffset; offset <= LastOffset; offset++) begin
      length = 1 + offset % 3;
      in_walk = offset <= WALK;
      while ((cycle + 1 + length) % 2 != offset % 2) @(negedge core_clk);
      core_reset(length);
      release_edge = cycle;
      if (release_edge % 2 == 0) label = $sformatf("flush written on E0+%0d, E0 on a cfg_clk edge", offset);
      else label = $sformatf("flush written on E0+%0d, E0 between cfg_clk edges", offset);

      // Requests wait at every port through the walk, four banks in every cycle
      for (int i = 0; i < 6; i++) for (int p = 0; p < 4; p++) send(p, pick((p + i) % 4, 6));
      read_status_walk(release_edge, status);
      check(reset_release_edge == release_edge, $sformatf("bench: E0 at %0d, reset released for %0d",
                                                          reset_release_edge, release_edge));

      // Ports and FLUSH_BUSY, watched from before the write
      busy_edge = -1;
      fork
        watch_open(release_edge + (in_walk ? WALK : offset + 2), open_edge, all_took);
        begin
          write_on_edge(release_edge + offset, ADDR_CONTROL, 32'h3);
          write_edge = axi_write_edge;
          do begin
            read_status_walk(release_edge, status);
            if (!status[1]) busy_edge = axi_read_edge;
          end while (busy_edge < 0 && cycle < write_edge + 600);
        end
      join
      first_ready = ports_open_edge;
      if (in_walk) begin
        $display("NOTE cycle %0d: %s: ports opened on E0+%0d, FLUSH_BUSY read 0 on E0+%0d", cycle, label,
                 open_edge - release_edge, busy_edge - release_edge);
        check(open_edge >= 0 && open_edge - release_edge <= REOPEN_LIMIT,
              $sformatf("%s: ports opened on E0+%0d, later than E0+%0d", label, open_edge - release_edge,
                        REOPEN_LIMIT));
        check(busy_edge >= 0 && busy_edge - release_edge <= REOPEN_LIMIT + 16,
              $sformatf("%s: FLUSH_BUSY read 1 until E0+%0d", label, busy_edge - release_edge));
      end else begin
        $display("NOTE cycle %0d: %s: ports first ready on E0+%0d, open after the flush on E0+%0d", cycle, label,
                 first_ready - release_edge, open_edge - release_edge);
        $display("NOTE cycle %0d: %s: FLUSH_BUSY read 0 on E0+%0d", cycle, label, busy_edge - release_edge);
        check(open_edge >= 0 && open_edge - write_edge <= FLUSH_LIMIT + 4,
              $sformatf("%s: ports opened %0d cycles after the write", label, open_edge - write_edge));
        check(busy_edge >= 0 && busy_edge - write_edge <= FLUSH_LIMIT + 8,
              $sformatf("%s: FLUSH_BUSY read 1 for %0d cycles after the write", label, busy_edge - write_edge));
      end
      check(all_took, $sformatf("%s: a waiting port took no request when the ports opened", label));

      // No second walk: traffic flows, then counts and records against the model
      expect_no_stall = 1'b1;
      spread_traffic(300, 6);
      expect_no_stall = 1'b0;
      drain();
      check_statistics(label);
      spread_traffic(200, 6);
      drain();
      check_statistics({label, ", later traffic"});
    end
  endtask

  // A run takes one test or a list, as in +test=merge,contention
  function automatic void split_tests(string list, ref string names[$]);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    errors = 0;
    checks = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("errors=%d", error_limit));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    watchdog_cycles = 120000;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_mode[bank] = MODE_EXACT;
      arrival_epoch[bank] = 0;
    end
    reset_credits();
    for (int p = 0; p < 4; p++) begin
      port_wait[p] = 0;
      port_abort[p] = 1'b0;
    end
    flush_close_from = 0;
    flush_open_deadline = 0;
    read_expect.valid = 1'b0;
    $display("NOTE test %s seed %0d core_clk period %0.3f ns", test_name, seed, period_ns);
    reset_all();
    split_tests(test_name, tests);
    foreach (tests[i]) begin
      if (i > 0) begin
        drain();
        check_statistics(tests[i - 1]);
      end
      case (tests[i])
        "workload": test_workload();
        "latency": test_latency();
        "sameset": test_sameset();
        "threshold": test_threshold();
        "merge": test_merge();
        "flush": test_flush();
        "enable": test_enable();
        "core_reset": test_core_reset();
        "cfg_reset": test_cfg_reset();
        "queue_full": test_queue_full();
        "errors": test_errors();
        "random": test_random();
        "contention": test_contention();
        "walk_flush": test_walk_flush();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    drain();
    check_statistics("final");
    $display("NOTE %0d checks, %0d request transfers, %0d records", checks, handshakes, records_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
