// Scan shift test of a stitched netlist, with a random stream of its own into every chain.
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
    if (errors) $fatal(1, "scan shift: FAIL, %0d errors", errors);
    $display("scan shift: PASS, %0d chains, %0d flops, each compared over %0d cycles", CHAINS, total, MARGIN);
    $finish;
  end
endmodule
