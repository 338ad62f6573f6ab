// One counter-cache bank: coalescing buffer, update pipeline, record FIFO and the set macros.
module acn_bank #(
  parameter int COALESCE_ENTRIES = 8
) (
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic             rst,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][31:0] lane_region,
  input  logic [3:0][6:0]  lane_set,
  input  logic [3:0][3:0]  lane_granule,
  input  logic [3:0][3:0]  lane_source,
  output logic [2:0]       grant_limit,
  input  logic [11:0]      threshold,
  input  logic             flush_drop,
  output logic             idle,
  input  logic             walk_valid,
  input  logic [6:0]       walk_set,
  output logic             rec_valid,
  output logic [63:0]      rec_data,
  input  logic             rec_ready,
  output logic             stat_update,
  output logic             stat_hit,
  output logic             stat_miss,
  output logic             stat_evict,
  output logic             stat_record,
  output logic [2:0]       stat_merges
);

  logic             issue_ready;
  logic             issue_valid;
  logic [22:0]      issue_tag;
  logic [6:0]       issue_set;
  logic [1:0]       issue_low;
  logic [11:0]      issue_count;
  logic [15:0]      issue_bitmap;
  logic [3:0]       issue_source;
  logic [3:0]       fifo_count;
  logic             push;
  logic [63:0]      push_data;
  logic             mem_ren;
  logic [6:0]       mem_raddr;
  logic [3:0][63:0] mem_rdata;
  logic             mem_wen;
  logic [6:0]       mem_waddr;
  logic [3:0][63:0] mem_wdata;

  // COALESCING BUFFER
  acn_coalesce #(
    .ENTRIES (COALESCE_ENTRIES)
  ) u_coalesce (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .lane_valid   (lane_valid),
    .lane_region  (lane_region),
    .lane_set     (lane_set),
    .lane_granule (lane_granule),
    .lane_source  (lane_source),
    .grant_limit  (grant_limit),
    .flush_drop   (flush_drop),
    .issue_ready  (issue_ready),
    .issue_valid  (issue_valid),
    .issue_tag    (issue_tag),
    .issue_set    (issue_set),
    .issue_low    (issue_low),
    .issue_count  (issue_count),
    .issue_bitmap (issue_bitmap),
    .issue_source (issue_source),
    .stat_merges  (stat_merges)
  );

  // UPDATE PIPELINE
  acn_update u_update (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .threshold    (threshold),
    .record_pop   (rec_valid & rec_ready),
    .fifo_count   (fifo_count),
    .issue_ready  (issue_ready),
    .issue_valid  (issue_valid),
    .issue_tag    (issue_tag),
    .issue_set    (issue_set),
    .issue_low    (issue_low),
    .issue_count  (issue_count),
    .issue_bitmap (issue_bitmap),
    .issue_source (issue_source),
    .walk_valid   (walk_valid),
    .walk_set     (walk_set),
    .mem_ren      (mem_ren),
    .mem_raddr    (mem_raddr),
    .mem_rdata    (mem_rdata),
    .mem_wen      (mem_wen),
    .mem_waddr    (mem_waddr),
    .mem_wdata    (mem_wdata),
    .push         (push),
    .push_data    (push_data),
    .idle         (idle),
    .stat_update  (stat_update),
    .stat_hit     (stat_hit),
    .stat_miss    (stat_miss),
    .stat_evict   (stat_evict),
    .stat_record  (stat_record)
  );

  // RECORD FIFO
  acn_record_fifo u_record_fifo (
    .core_clk  (core_clk),
    .scan_en   (scan_en),
    .rst       (rst),
    .push      (push),
    .push_data (push_data),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready),
    .count     (fifo_count)
  );

  // SET MACROS
  acn_sram_128x64 u_tag0 (
    .clk   (core_clk),
    .ren   (mem_ren),
    .raddr (mem_raddr),
    .rdata (mem_rdata[0]),
    .wen   (mem_wen),
    .waddr (mem_waddr),
    .wdata (mem_wdata[0])
  );

  acn_sram_128x64 u_tag1 (
    .clk   (core_clk),
    .ren   (mem_ren),
    .raddr (mem_raddr),
    .rdata (mem_rdata[1]),
    .wen   (mem_wen),
    .waddr (mem_waddr),
    .wdata (mem_wdata[1])
  );

  acn_sram_128x64 u_count0 (
    .clk   (core_clk),
    .ren   (mem_ren),
    .raddr (mem_raddr),
    .rdata (mem_rdata[2]),
    .wen   (mem_wen),
    .waddr (mem_waddr),
    .wdata (mem_wdata[2])
  );

  acn_sram_128x64 u_count1 (
    .clk   (core_clk),
    .ren   (mem_ren),
    .raddr (mem_raddr),
    .rdata (mem_rdata[3]),
    .wen   (mem_wen),
    .waddr (mem_waddr),
    .wdata (mem_wdata[3])
  );

endmodule
