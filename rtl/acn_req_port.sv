// Request port with a two-entry skid register, reserved-bit check and bank hash.
module acn_req_port (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        rst_pin_n,
  input  logic        open,
  input  logic        enable,
  input  logic        flush_drop,
  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_ready,
  output logic        head_valid,
  output logic [31:0] head_region,
  output logic [1:0]  head_bank,
  output logic [6:0]  head_set,
  output logic [3:0]  head_granule,
  output logic [3:0]  head_source,
  input  logic        head_pop,
  output logic        stat_accepted,
  output logic        stat_malformed
);

  // INPUT FIELDS
  logic [31:0] in_region;
  logic        in_reserved;
  logic        in_keep;
  logic [1:0]  in_bank;
  logic [42:0] in_entry;                // keep, bank, source, granule, region

  assign in_region = req_data[31:0];
  assign in_reserved = |req_data[63:40];
  assign in_keep = enable & ~in_reserved;

  // The bank bits are hashed before the skid so that the grant path starts at a flop.
  assign in_bank = in_region[1:0] ^ in_region[10:9] ^ in_region[19:18] ^ in_region[28:27];
  assign in_entry = {in_keep, in_bank, req_data[39:32], in_region};

  // SKID REGISTER
  logic        ready_q;
  logic        valid0_q;                // entry 0 is the head
  logic        valid1_q;
  logic [42:0] entry0_q;
  logic [42:0] entry1_q;
  logic        keep0;
  logic        push;
  logic        pop;
  logic        valid0_next;
  logic        valid1_next;
  logic        load0;
  logic        gclk0;
  logic        gclk1;

  assign keep0 = entry0_q[42];
  assign push = req_valid & ready_q;

  // A discarded head leaves on its own without a grant.
  assign pop = valid0_q & (~keep0 | head_pop);

  // Ready is high only while entry 1 is empty, so a push finds entry 1 free.
  assign valid0_next = valid1_q | push | (valid0_q & ~pop);
  assign valid1_next = ~pop & (valid1_q | (valid0_q & push));
  assign load0 = pop | (~valid0_q & push);

  acn_clock_gate u_gate_entry0 (
    .clk     (core_clk),
    .enable  (load0),
    .scan_en (scan_en),
    .gclk    (gclk0)
  );

  acn_clock_gate u_gate_entry1 (
    .clk     (core_clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk0) begin
    entry0_q <= valid1_q ? entry1_q : in_entry;
  end

  always_ff @(posedge gclk1) begin
    entry1_q <= in_entry;
  end

  always_ff @(posedge core_clk) begin
    if (rst || flush_drop) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
    end else begin
      valid0_q <= valid0_next;
      valid1_q <= valid1_next;
    end
  end

  // The pin term drops ready on the first edge of a reset, one edge ahead of the logic behind it.
  always_ff @(posedge core_clk) begin
    ready_q <= rst_pin_n & ~rst & open & ~valid1_next;
  end

  assign req_ready = ready_q;

  // STATISTICS EVENTS
  always_ff @(posedge core_clk) begin
    if (rst) begin
      stat_accepted <= 1'b0;
      stat_malformed <= 1'b0;
    end else begin
      stat_accepted <= push;
      stat_malformed <= push & in_reserved;
    end
  end

  // HEAD TO CROSSBAR
  logic [8:0] head_hash;

  assign head_region = entry0_q[31:0];
  assign head_granule = entry0_q[35:32];
  assign head_source = entry0_q[39:36];
  assign head_bank = entry0_q[41:40];
  assign head_hash = head_region[8:0] ^ head_region[17:9] ^ head_region[26:18] ^ {4'b0, head_region[31:27]};
  assign head_set = head_hash[8:2];
  assign head_valid = valid0_q & keep0 & ~flush_drop;

  // CHECKS
  ready_leaves_room: assert property (@(posedge core_clk) disable iff ($sampled(rst || !rst_pin_n)) ready_q |-> !valid1_q);
  pop_needs_head: assert property (@(posedge core_clk) disable iff ($sampled(rst || !rst_pin_n)) head_pop |-> head_valid);
  bank_matches_hash: assert property (@(posedge core_clk) disable iff ($sampled(rst || !rst_pin_n)) head_valid |-> head_bank == head_hash[1:0]);

endmodule
