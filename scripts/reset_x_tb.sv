// Four-state reset test, in which every control output must be known once its reset has been sampled.
`timescale 1ns/1ps

module reset_x_tb;
  localparam int ERROR_LIMIT = 20;
  localparam int OPEN_LIMIT = 200;    // core cycles from the end of a core reset until the ports are ready
  localparam int HANDSHAKE_LIMIT = 20;

  // CLOCKS
  // cfg_clk rises with every other core_clk edge. The testbench drives inputs and checks outputs a quarter
  // period after each rising edge.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  initial forever begin
    #0.5;
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #0.5;
    core_clk = 1'b0;
  end

  // DUT
  logic [3:0] req_valid = '0;
  logic [63:0] req_data[4] = '{default: '0};
  wire [3:0] req_ready;
  logic ntf_ready = 1'b0;
  wire ntf_valid;
  wire [63:0] ntf_data;
  logic axil_awvalid = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bready = 1'b1;
  logic axil_arvalid = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_rready = 1'b1;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire [15:0] scan_out;       // may stay unknown after reset in the functional mode, so not checked

  acn dut (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n),
    .req0_valid(req_valid[0]), .req0_data(req_data[0]), .req0_ready(req_ready[0]),
    .req1_valid(req_valid[1]), .req1_data(req_data[1]), .req1_ready(req_ready[1]),
    .req2_valid(req_valid[2]), .req2_data(req_data[2]), .req2_ready(req_ready[2]),
    .req3_valid(req_valid[3]), .req3_data(req_data[3]), .req3_ready(req_ready[3]),
    .ntf_valid(ntf_valid), .ntf_data(ntf_data), .ntf_ready(ntf_ready),
    .axil_awvalid(axil_awvalid), .axil_awready(axil_awready), .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid), .axil_wready(axil_wready), .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid), .axil_bready(axil_bready), .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid), .axil_arready(axil_arready), .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid), .axil_rready(axil_rready), .axil_rdata(axil_rdata), .axil_rresp(axil_rresp),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // CHECKS
  // A domain's outputs are checked from the first rising edge at which its reset is sampled low.
  bit core_checked;
  bit cfg_checked;
  bit started_unknown;
  int errors;
  int checks;
  int records;
  int responses;
  longint cycle;

  function automatic void expect_known(string name, logic [3:0] value);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= ERROR_LIMIT) $display("reset x: cycle %0d: %s is %b", cycle, name, value);
    end
  endfunction

  always @(posedge cfg_clk) if (cfg_rst_n === 1'b0) cfg_checked = 1'b1;

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n === 1'b0) core_checked = 1'b1;
    if (ntf_valid === 1'b1 && ntf_ready === 1'b1) records++;
    if (cfg_clk && (axil_bvalid === 1'b1 || axil_rvalid === 1'b1)) responses++;
    #0.25;
    if (cycle == 1) begin
      started_unknown = $isunknown({req_ready, ntf_valid, axil_awready, axil_wready, axil_bvalid, axil_arready,
                                    axil_rvalid});
    end
    if (core_checked) begin
      expect_known("req_ready", req_ready);
      expect_known("ntf_valid", ntf_valid);
    end
    if (cfg_checked) begin
      expect_known("axil_awready", axil_awready);
      expect_known("axil_wready", axil_wready);
      expect_known("axil_bvalid", axil_bvalid);
      expect_known("axil_arready", axil_arready);
      expect_known("axil_rvalid", axil_rvalid);
      if (axil_bvalid === 1'b1) expect_known("axil_bresp", axil_bresp);
      if (axil_rvalid === 1'b1) expect_known("axil_rresp", axil_rresp);
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("reset x: cycle %0d: %s", cycle, message);
  endfunction

  // RESETS
  task automatic reset_core(int cycles);
    @(negedge core_clk) core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_cfg(int cycles);
    @(negedge core_clk) cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    @(negedge core_clk) cfg_rst_n = 1'b1;
  endtask

  task automatic reset_both(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // The initialization walk keeps the ports closed for up to 134 cycles.
  task automatic wait_open();
    for (int waited = 0; waited < OPEN_LIMIT; waited++) begin
      @(posedge core_clk) #0.25;
      if (req_ready === 4'hf) return;
    end
    fail($sformatf("the request ports are still closed %0d cycles after reset", OPEN_LIMIT));
  endtask

  // AXI4-LITE
  // Ready is looked at a quarter period after an edge, so a high ready means a handshake at the next edge.
  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    @(posedge cfg_clk) #0.25;
    {axil_awvalid, axil_wvalid, axil_awaddr, axil_wdata, axil_wstrb} = {2'b11, address, data, 4'hf};
    for (int waited = 0; axil_awready !== 1'b1; waited++) begin
      if (waited == HANDSHAKE_LIMIT) begin
        fail($sformatf("write to 0x%03h not taken", address));
        break;
      end
      @(posedge cfg_clk) #0.25;
    end
    @(posedge cfg_clk) #0.25;
    {axil_awvalid, axil_wvalid} = 2'b00;
    repeat (2) @(posedge cfg_clk);
  endtask

  task automatic axil_read(logic [11:0] address);
    @(posedge cfg_clk) #0.25;
    {axil_arvalid, axil_araddr} = {1'b1, address};
    for (int waited = 0; axil_arready !== 1'b1; waited++) begin
      if (waited == HANDSHAKE_LIMIT) begin
        fail($sformatf("read of 0x%03h not taken", address));
        break;
      end
      @(posedge cfg_clk) #0.25;
    end
    @(posedge cfg_clk) #0.25;
    axil_arvalid = 1'b0;
    repeat (2) @(posedge cfg_clk);
  endtask

  // Threshold 2 and enable, so that records follow, then reads of the status, a counter, a misaligned and an
  // unmapped address, and a write to the read-only status.
  task automatic register_traffic();
    axil_write(12'h004, 32'd2);
    axil_write(12'h000, 32'd1);
    axil_read(12'h008);
    axil_read(12'h128);
    axil_read(12'h003);
    axil_read(12'h200);
    axil_write(12'h008, 32'd0);
  endtask

  // REQUESTS
  // Valid and data are drawn anew each cycle from eight regions, with an occasional reserved bit set.
  task automatic request_traffic(int cycles);
    repeat (cycles) begin
      @(posedge core_clk) #0.25;
      foreach (req_data[port]) begin
        req_valid[port] = $urandom_range(0, 2) != 0;
        req_data[port] = {$urandom_range(0, 15) == 0 ? 24'h000100 : 24'h0, 4'(port), 4'($urandom),
                          32'h1000 + 32'($urandom_range(0, 7)) * 32'h0040_0003};
      end
      ntf_ready = $urandom_range(0, 3) != 0;
    end
    @(posedge core_clk) #0.25;
    req_valid = '0;
    ntf_ready = 1'b1;
  endtask

  task automatic traffic();
    fork
      register_traffic();
      request_traffic(120);
    join
    repeat (40) @(posedge core_clk);
  endtask

  // SEQUENCES
  // Each order starts from an unknown state. A reset alone follows the release of the other.
  initial begin
    string order;
    if (!$value$plusargs("order=%s", order)) order = "both";
    case (order)
      "both": begin
        reset_both(3);
        wait_open();
        traffic();
        reset_core(2);
        wait_open();
        traffic();
        reset_cfg(1);
        traffic();
      end
      "core_first": begin
        reset_core(2);
        reset_cfg(2);
        wait_open();
        traffic();
      end
      "cfg_first": begin
        reset_cfg(2);
        repeat (4) @(posedge core_clk);
        reset_core(1);
        wait_open();
        traffic();
      end
      default: $fatal(1, "reset x: unknown order %s", order);
    endcase

    if (!started_unknown) fail("the control outputs were known before any reset");
    if (!core_checked || !cfg_checked) fail("a reset was never sampled");
    if (records == 0 || responses == 0) fail($sformatf("%0d records, %0d AXI responses", records, responses));
    if (errors) $fatal(1, "reset x: FAIL, order %s, %0d errors in %0d checks", order, errors, checks);
    $display("reset x: PASS, order %s, %0d checks over %0d cycles, %0d records, %0d AXI responses", order, checks,
             cycle, records, responses);
    $finish;
  end
endmodule
