// AXI4-Lite slave and configuration registers on cfg_clk.
module acn_csr (
  input  logic              cfg_clk,
  input  logic              scan_en,
  input  logic              cfg_rst_n,
  input  logic              axil_awvalid,
  output logic              axil_awready,
  input  logic [11:0]       axil_awaddr,
  input  logic              axil_wvalid,
  output logic              axil_wready,
  input  logic [31:0]       axil_wdata,
  input  logic [3:0]        axil_wstrb,
  output logic              axil_bvalid,
  input  logic              axil_bready,
  output logic [1:0]        axil_bresp,
  input  logic              axil_arvalid,
  output logic              axil_arready,
  input  logic [11:0]       axil_araddr,
  output logic              axil_rvalid,
  input  logic              axil_rready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,
  output logic              enable,
  output logic [11:0]       threshold,
  output logic              flush_req,
  input  logic              flush_ack,
  input  logic              init_busy,
  input  logic [8:0]        queue_level,
  input  logic [10:0][31:0] counters
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [9:0] WORD_CONTROL = 10'h000;
  localparam logic [9:0] WORD_THRESHOLD = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_COUNTER0 = 10'h040;
  localparam logic [9:0] WORD_COUNTER10 = 10'h04A;

  localparam logic [11:0] THRESHOLD_RESET = 12'd64;

  // RESET REGISTER
  logic rst;
  logic live;

  always_ff @(posedge cfg_clk) begin
    rst <= ~cfg_rst_n;
  end

  // Handshake flops also take the pin, so they fall on the first edge of a reset.
  assign live = cfg_rst_n & ~rst;

  // WRITE CHANNEL
  logic       write_ready_q;
  logic       bvalid_q;
  logic [1:0] bresp_q;
  logic       write_fire;
  logic [9:0] write_word;
  logic       write_aligned;
  logic       write_control;
  logic       write_threshold;
  logic       write_mapped;
  logic [1:0] write_resp;

  assign write_fire = write_ready_q & axil_awvalid & axil_wvalid;
  assign write_word = axil_awaddr[11:2];
  assign write_aligned = axil_awaddr[1:0] == 2'b00;
  assign write_control = write_aligned & (write_word == WORD_CONTROL);
  assign write_threshold = write_aligned & (write_word == WORD_THRESHOLD);
  assign write_mapped = (write_word <= WORD_STATUS) | ((write_word >= WORD_COUNTER0) & (write_word <= WORD_COUNTER10));

  always_comb begin
    if (!write_aligned) begin
      write_resp = RESP_SLVERR;
    end else if (!write_mapped) begin
      write_resp = RESP_DECERR;
    end else if (!(write_control || write_threshold)) begin
      write_resp = RESP_SLVERR;
    end else begin
      write_resp = RESP_OKAY;
    end
  end

  logic write_gclk;

  always_ff @(posedge cfg_clk) begin
    write_ready_q <= live & axil_awvalid & axil_wvalid & ~write_ready_q & ~bvalid_q;
    bvalid_q <= live & (write_fire | (bvalid_q & ~axil_bready));
  end

  acn_clock_gate u_gate_write (
    .clk     (cfg_clk),
    .enable  (rst | write_fire),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    if (rst) begin
      bresp_q <= RESP_OKAY;
    end else begin
      bresp_q <= write_resp;
    end
  end

  assign axil_awready = write_ready_q;
  assign axil_wready = write_ready_q;
  assign axil_bvalid = bvalid_q;
  assign axil_bresp = bresp_q;

  // CONFIGURATION REGISTERS
  logic        enable_q;
  logic [11:0] threshold_q;
  logic        flush_req_q;
  logic        flush_busy;
  logic        control_write;
  logic [1:0]  threshold_bytes;
  logic        threshold_gclk;

  assign flush_busy = flush_req_q | flush_ack;
  assign control_write = write_fire & write_control & axil_wstrb[0];
  assign threshold_bytes = {2{write_fire & write_threshold}} & axil_wstrb[1:0];

  acn_clock_gate u_gate_threshold (
    .clk     (cfg_clk),
    .enable  (rst | (|threshold_bytes)),
    .scan_en (scan_en),
    .gclk    (threshold_gclk)
  );

  always_ff @(posedge threshold_gclk) begin
    if (rst) begin
      threshold_q <= THRESHOLD_RESET;
    end else begin
      if (threshold_bytes[0]) begin
        threshold_q[7:0] <= axil_wdata[7:0];
      end
      if (threshold_bytes[1]) begin
        threshold_q[11:8] <= axil_wdata[11:8];
      end
    end
  end

  // The request is held until the core echoes it, and a write while busy is ignored.
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      flush_req_q <= 1'b0;
    end else begin
      if (control_write) begin
        enable_q <= axil_wdata[0];
      end
      flush_req_q <= ~flush_ack & (flush_req_q | (control_write & axil_wdata[1] & ~flush_busy));
    end
  end

  assign enable = enable_q;
  assign threshold = threshold_q;
  assign flush_req = flush_req_q;

  // READ CHANNEL
  logic        read_ready_q;
  logic        rvalid_q;
  logic        read_fire;
  logic [9:0]  read_word;
  logic        read_aligned;
  logic        read_counter;
  logic [31:0] read_value;
  logic [1:0]  read_resp;
  logic        read_gclk;

  assign read_fire = read_ready_q & axil_arvalid;
  assign read_word = axil_araddr[11:2];
  assign read_aligned = axil_araddr[1:0] == 2'b00;
  assign read_counter = (read_word >= WORD_COUNTER0) & (read_word <= WORD_COUNTER10);

  always_comb begin
    read_value = 32'd0;
    read_resp = RESP_OKAY;
    if (!read_aligned) begin
      read_resp = RESP_SLVERR;
    end else if (read_word == WORD_CONTROL) begin
      read_value = {30'd0, flush_busy, enable_q};
    end else if (read_word == WORD_THRESHOLD) begin
      read_value = {20'd0, threshold_q};
    end else if (read_word == WORD_STATUS) begin
      read_value = {7'd0, queue_level, 14'd0, flush_busy, init_busy};
    end else if (read_counter) begin
      for (int i = 0; i < 11; i++) begin
        if (read_word[3:0] == 4'(i)) begin
          read_value = counters[i];
        end
      end
    end else begin
      read_resp = RESP_DECERR;
    end
  end

  acn_clock_gate u_gate_read (
    .clk     (cfg_clk),
    .enable  (rst | read_fire),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (rst) begin
      axil_rdata <= 32'd0;
      axil_rresp <= RESP_OKAY;
    end else begin
      axil_rdata <= read_value;
      axil_rresp <= read_resp;
    end
  end

  always_ff @(posedge cfg_clk) begin
    read_ready_q <= live & axil_arvalid & ~read_ready_q & ~rvalid_q;
    rvalid_q <= live & (read_fire | (rvalid_q & ~axil_rready));
  end

  assign axil_arready = read_ready_q;
  assign axil_rvalid = rvalid_q;

endmodule
