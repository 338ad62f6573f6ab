// Scan shift test of a stitched netlist, with a random stream into every chain and loads that check its order.
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MARGIN = 256;      // cycles compared after the longest chain has filled
  localparam int ERROR_LIMIT = 20;

  // DUT
  // Shift mode: scan_en high and one 100 MHz clock on both clock pins. The functional inputs are held low.
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  acn dut (
    .core_clk(clock), .cfg_clk(clock), .core_rst_n(1'b0), .cfg_rst_n(1'b0), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .req0_valid(1'b0), .req0_data(64'd0), .req1_valid(1'b0), .req1_data(64'd0),
    .req2_valid(1'b0), .req2_data(64'd0), .req3_valid(1'b0), .req3_data(64'd0),
    .ntf_ready(1'b0),
    .axil_awvalid(1'b0), .axil_awaddr(12'd0), .axil_wvalid(1'b0), .axil_wdata(32'd0), .axil_wstrb(4'd0),
    .axil_bready(1'b0), .axil_arvalid(1'b0), .axil_araddr(12'd0), .axil_rready(1'b0)
  );

  // CHAIN ORDER
  // The include lists every flop of the stitching stage's order file with its chain, position and QN pin.
  `include "scan_order.svh"

  // STREAMS
  // Each chain gets its own xorshift sequence, so a chain wired to another chain's input or output is seen.
  logic [31:0] state[CHAINS];
  bit sent[CHAINS][$];
  int length[CHAINS];
  bit inverting[CHAINS];
  int flops;
  int errors;

  function automatic bit next_bit(int chain);
    logic [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  // ORDER LOADS
  // Every flop gets a code made of its chain and position, one bit of it in each load and then each bit
  // inverted, so that any two flops differ in some load and every flop holds both values once. Each hop from
  // QN to SI inverts, so the bit meant for an odd position is sent inverted. A flop holding bit v shows !v
  // on its QN.
  function automatic bit wanted(int chain, int position, int load, int code_bits, int position_bits);
    int code = (chain << position_bits) | position;
    return code[load % code_bits] ^ (load >= code_bits);
  endfunction

  task automatic check_order();
    int listed[CHAINS];
    int longest;
    int position_bits;
    int code_bits;
    int misplaced;
    bit wrong[];

    listed = '{default: 0};
    for (int flop = 0; flop < ORDER_FLOPS; flop++) begin
      if (ORDER_CHAIN[flop] >= CHAINS) $fatal(1, "scan order: %s is listed in chain %0d, the design has %0d",
                                              ORDER_NAME[flop], ORDER_CHAIN[flop], CHAINS);
      listed[ORDER_CHAIN[flop]]++;
    end
    longest = 0;
    foreach (listed[chain]) begin
      if (listed[chain] != length[chain]) begin
        errors++;
        $display("scan order: chain %0d: %0d flops listed, %0d found by the shift", chain, listed[chain],
                 length[chain]);
      end
      if (listed[chain] > longest) longest = listed[chain];
    end
    if (errors) begin
      $display("scan order: not loaded, because the chains do not shift as listed");
      return;
    end
    position_bits = $clog2(longest);
    code_bits = position_bits + $clog2(CHAINS);

    wrong = new[ORDER_FLOPS];
    misplaced = 0;
    for (int load = 0; load < 2 * code_bits; load++) begin
      for (int cycle = 1; cycle <= longest; cycle++) begin
        int position = longest - cycle;
        foreach (listed[chain]) begin
          scan_in[chain] = position < listed[chain] ? wanted(chain, position, load, code_bits, position_bits)
                                                      ^ position[0] : 1'b0;
        end
        #5 clock = 1'b1;
        #5 clock = 1'b0;
      end
      #1;
      for (int flop = 0; flop < ORDER_FLOPS; flop++) begin
        bit value = wanted(ORDER_CHAIN[flop], ORDER_POSITION[flop], load, code_bits, position_bits);
        if (order_qn[flop] !== !value && !wrong[flop]) begin
          wrong[flop] = 1'b1;
          misplaced++;
          if (misplaced <= ERROR_LIMIT) begin
            $display("scan order: chain %0d position %0d, %s: QN is %b in load %0d, expected %b",
                     ORDER_CHAIN[flop], ORDER_POSITION[flop], ORDER_NAME[flop], order_qn[flop], load, !value);
          end
        end
      end
      #4;
    end
    errors += misplaced;
    $display("scan order: %0d of %0d flops out of place after %0d loads", misplaced, ORDER_FLOPS, 2 * code_bits);
  endtask

  // SHIFT
  // The flops start unknown, so a chain's output stays X until the first bit has passed all of its flops. The
  // cycle at which it becomes known is the chain's length, and the first bit gives its inversion.
  initial begin
    int longest;
    int unknown;
    int total;
    if (!$value$plusargs("flops=%d", flops)) $fatal(1, "scan shift: no +flops=N given");
    foreach (state[chain]) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      length[chain] = 0;
    end

    for (int cycle = 1; cycle <= flops + MARGIN; cycle++) begin
      foreach (state[chain]) begin
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      #5 clock = 1'b1;
      #1;
      longest = 0;
      unknown = 0;
      foreach (length[chain]) begin
        if (length[chain] == 0) begin
          if (!$isunknown(scan_out[chain])) begin
            length[chain] = cycle;
            inverting[chain] = scan_out[chain] ^ sent[chain][0];
          end
        end else if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverting[chain])) begin
          errors++;
          if (errors <= ERROR_LIMIT) begin
            $display("scan shift: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle,
                     scan_out[chain], sent[chain][cycle - length[chain]] ^ inverting[chain]);
          end
        end
        if (length[chain] == 0) unknown++;
        if (length[chain] > longest) longest = length[chain];
      end
      #4 clock = 1'b0;
      if (unknown == 0 && cycle >= longest + MARGIN) break;
    end

    // ORDER
    check_order();

    // VERDICT
    total = 0;
    foreach (length[chain]) begin
      if (length[chain] == 0) begin
        errors++;
        $display("scan shift: chain %0d: scan_out[%0d] stayed unknown after %0d cycles", chain, chain,
                 flops + MARGIN);
      end else begin
        $display("scan shift: chain %0d: %0d flops, %s", chain, length[chain],
                 inverting[chain] ? "inverting" : "not inverting");
      end
      total += length[chain];
    end
    if (total != flops) begin
      errors++;
      $display("scan shift: the chains hold %0d flops, the netlist %0d", total, flops);
    end
    if (ORDER_FLOPS != flops) begin
      errors++;
      $display("scan order: the order file lists %0d flops, the netlist has %0d", ORDER_FLOPS, flops);
    end
    if (errors) $fatal(1, "scan shift: FAIL, %0d errors", errors);
    $display("scan shift: PASS, %0d chains, %0d flops, each compared over %0d cycles", CHAINS, total, MARGIN);
    $finish;
  end
endmodule
