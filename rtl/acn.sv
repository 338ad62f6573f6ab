// Access-counter migration notifier of one memory partition.
module acn #(
  parameter int COALESCE_ENTRIES = 9
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic        req0_valid,
  input  logic [63:0] req0_data,
  output logic        req0_ready,
  input  logic        req1_valid,
  input  logic [63:0] req1_data,
  output logic        req1_ready,
  input  logic        req2_valid,
  input  logic [63:0] req2_data,
  output logic        req2_ready,
  input  logic        req3_valid,
  input  logic [63:0] req3_data,
  output logic        req3_ready,

  output logic        ntf_valid,
  output logic [63:0] ntf_data,
  input  logic        ntf_ready,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CONTROL
  logic        rst;
  logic        open;
  logic        flush_req;
  logic        flush_ack;
  logic        flush_drop;
  logic        walk_valid;
  logic [6:0]  walk_set;
  logic        init_busy;
  logic [3:0]  bank_idle;
  logic        enable;
  logic [11:0] threshold;

  acn_ctrl u_ctrl (
    .core_clk   (core_clk),
    .scan_en    (scan_en),
    .rst_pin_n  (core_rst_n),
    .rst        (rst),
    .flush_req  (flush_req),
    .flush_ack  (flush_ack),
    .bank_idle  (bank_idle),
    .open       (open),
    .flush_drop (flush_drop),
    .walk_valid (walk_valid),
    .walk_set   (walk_set),
    .init_busy  (init_busy)
  );

  // REQUEST PORTS
  logic [3:0]       req_valid;
  logic [3:0][63:0] req_data;
  logic [3:0]       req_ready;
  logic [3:0]       head_valid;
  logic [3:0][31:0] head_region;
  logic [3:0][1:0]  head_bank;
  logic [3:0][6:0]  head_set;
  logic [3:0][3:0]  head_granule;
  logic [3:0][3:0]  head_source;
  logic [3:0]       head_pop;
  logic [3:0]       stat_accepted;
  logic [3:0]       stat_malformed;

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_data = {req3_data, req2_data, req1_data, req0_data};
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign req2_ready = req_ready[2];
  assign req3_ready = req_ready[3];

  acn_req_port u_port_0 (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .rst_pin_n      (core_rst_n),
    .open           (open),
    .enable         (enable),
    .flush_drop     (flush_drop),
    .req_valid      (req_valid[0]),
    .req_data       (req_data[0]),
    .req_ready      (req_ready[0]),
    .head_valid     (head_valid[0]),
    .head_region    (head_region[0]),
    .head_bank      (head_bank[0]),
    .head_set       (head_set[0]),
    .head_granule   (head_granule[0]),
    .head_source    (head_source[0]),
    .head_pop       (head_pop[0]),
    .stat_accepted  (stat_accepted[0]),
    .stat_malformed (stat_malformed[0])
  );

  acn_req_port u_port_1 (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .rst_pin_n      (core_rst_n),
    .open           (open),
    .enable         (enable),
    .flush_drop     (flush_drop),
    .req_valid      (req_valid[1]),
    .req_data       (req_data[1]),
    .req_ready      (req_ready[1]),
    .head_valid     (head_valid[1]),
    .head_region    (head_region[1]),
    .head_bank      (head_bank[1]),
    .head_set       (head_set[1]),
    .head_granule   (head_granule[1]),
    .head_source    (head_source[1]),
    .head_pop       (head_pop[1]),
    .stat_accepted  (stat_accepted[1]),
    .stat_malformed (stat_malformed[1])
  );

  acn_req_port u_port_2 (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .rst_pin_n      (core_rst_n),
    .open           (open),
    .enable         (enable),
    .flush_drop     (flush_drop),
    .req_valid      (req_valid[2]),
    .req_data       (req_data[2]),
    .req_ready      (req_ready[2]),
    .head_valid     (head_valid[2]),
    .head_region    (head_region[2]),
    .head_bank      (head_bank[2]),
    .head_set       (head_set[2]),
    .head_granule   (head_granule[2]),
    .head_source    (head_source[2]),
    .head_pop       (head_pop[2]),
    .stat_accepted  (stat_accepted[2]),
    .stat_malformed (stat_malformed[2])
  );

  acn_req_port u_port_3 (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .rst_pin_n      (core_rst_n),
    .open           (open),
    .enable         (enable),
    .flush_drop     (flush_drop),
    .req_valid      (req_valid[3]),
    .req_data       (req_data[3]),
    .req_ready      (req_ready[3]),
    .head_valid     (head_valid[3]),
    .head_region    (head_region[3]),
    .head_bank      (head_bank[3]),
    .head_set       (head_set[3]),
    .head_granule   (head_granule[3]),
    .head_source    (head_source[3]),
    .head_pop       (head_pop[3]),
    .stat_accepted  (stat_accepted[3]),
    .stat_malformed (stat_malformed[3])
  );

  // CROSSBAR
  logic [3:0][2:0] grant_limit;
  logic [3:0][3:0] lane_valid;

  acn_xbar u_xbar (
    .core_clk    (core_clk),
    .rst         (rst),
    .head_valid  (head_valid),
    .head_bank   (head_bank),
    .grant_limit (grant_limit),
    .head_pop    (head_pop),
    .lane_valid  (lane_valid)
  );

  // BANKS
  logic [3:0]       rec_valid;
  logic [3:0][63:0] rec_data;
  logic [3:0]       rec_ready;
  logic [3:0]       stat_update;
  logic [3:0]       stat_hit;
  logic [3:0]       stat_miss;
  logic [3:0]       stat_evict;
  logic [3:0]       stat_record;
  logic [3:0][2:0]  stat_merges;

  acn_bank #(
    .COALESCE_ENTRIES (COALESCE_ENTRIES)
  ) u_bank_0 (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .lane_valid   (lane_valid[0]),
    .lane_region  (head_region),
    .lane_set     (head_set),
    .lane_granule (head_granule),
    .lane_source  (head_source),
    .grant_limit  (grant_limit[0]),
    .threshold    (threshold),
    .flush_drop   (flush_drop),
    .idle         (bank_idle[0]),
    .walk_valid   (walk_valid),
    .walk_set     (walk_set),
    .rec_valid    (rec_valid[0]),
    .rec_data     (rec_data[0]),
    .rec_ready    (rec_ready[0]),
    .stat_update  (stat_update[0]),
    .stat_hit     (stat_hit[0]),
    .stat_miss    (stat_miss[0]),
    .stat_evict   (stat_evict[0]),
    .stat_record  (stat_record[0]),
    .stat_merges  (stat_merges[0])
  );

  acn_bank #(
    .COALESCE_ENTRIES (COALESCE_ENTRIES)
  ) u_bank_1 (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .lane_valid   (lane_valid[1]),
    .lane_region  (head_region),
    .lane_set     (head_set),
    .lane_granule (head_granule),
    .lane_source  (head_source),
    .grant_limit  (grant_limit[1]),
    .threshold    (threshold),
    .flush_drop   (flush_drop),
    .idle         (bank_idle[1]),
    .walk_valid   (walk_valid),
    .walk_set     (walk_set),
    .rec_valid    (rec_valid[1]),
    .rec_data     (rec_data[1]),
    .rec_ready    (rec_ready[1]),
    .stat_update  (stat_update[1]),
    .stat_hit     (stat_hit[1]),
    .stat_miss    (stat_miss[1]),
    .stat_evict   (stat_evict[1]),
    .stat_record  (stat_record[1]),
    .stat_merges  (stat_merges[1])
  );

  acn_bank #(
    .COALESCE_ENTRIES (COALESCE_ENTRIES)
  ) u_bank_2 (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .lane_valid   (lane_valid[2]),
    .lane_region  (head_region),
    .lane_set     (head_set),
    .lane_granule (head_granule),
    .lane_source  (head_source),
    .grant_limit  (grant_limit[2]),
    .threshold    (threshold),
    .flush_drop   (flush_drop),
    .idle         (bank_idle[2]),
    .walk_valid   (walk_valid),
    .walk_set     (walk_set),
    .rec_valid    (rec_valid[2]),
    .rec_data     (rec_data[2]),
    .rec_ready    (rec_ready[2]),
    .stat_update  (stat_update[2]),
    .stat_hit     (stat_hit[2]),
    .stat_miss    (stat_miss[2]),
    .stat_evict   (stat_evict[2]),
    .stat_record  (stat_record[2]),
    .stat_merges  (stat_merges[2])
  );

  acn_bank #(
    .COALESCE_ENTRIES (COALESCE_ENTRIES)
  ) u_bank_3 (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .lane_valid   (lane_valid[3]),
    .lane_region  (head_region),
    .lane_set     (head_set),
    .lane_granule (head_granule),
    .lane_source  (head_source),
    .grant_limit  (grant_limit[3]),
    .threshold    (threshold),
    .flush_drop   (flush_drop),
    .idle         (bank_idle[3]),
    .walk_valid   (walk_valid),
    .walk_set     (walk_set),
    .rec_valid    (rec_valid[3]),
    .rec_data     (rec_data[3]),
    .rec_ready    (rec_ready[3]),
    .stat_update  (stat_update[3]),
    .stat_hit     (stat_hit[3]),
    .stat_miss    (stat_miss[3]),
    .stat_evict   (stat_evict[3]),
    .stat_record  (stat_record[3]),
    .stat_merges  (stat_merges[3])
  );

  // NOTIFICATION QUEUE
  logic [8:0] queue_level;

  acn_ntf_queue u_ntf_queue (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .rst         (rst),
    .rst_pin_n   (core_rst_n),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .ntf_valid   (ntf_valid),
    .ntf_data    (ntf_data),
    .ntf_ready   (ntf_ready),
    .queue_level (queue_level)
  );

  // STATISTICS
  logic [10:0][31:0] counters;

  acn_stats u_stats (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .stat_accepted  (stat_accepted),
    .stat_malformed (stat_malformed),
    .stat_update    (stat_update),
    .stat_hit       (stat_hit),
    .stat_miss      (stat_miss),
    .stat_evict     (stat_evict),
    .stat_record    (stat_record),
    .stat_merges    (stat_merges),
    .counters       (counters)
  );

  // CONFIGURATION
  acn_csr u_csr (
    .cfg_clk      (cfg_clk),
    .scan_en      (scan_en),
    .cfg_rst_n    (cfg_rst_n),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .enable       (enable),
    .threshold    (threshold),
    .flush_req    (flush_req),
    .flush_ack    (flush_ack),
    .init_busy    (init_busy),
    .queue_level  (queue_level),
    .counters     (counters)
  );

  // SCAN
  // The chains are stitched after placement, so scan_in stays unread here.
  assign scan_out = 16'd0;

endmodule
