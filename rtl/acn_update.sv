// Update pipeline of one bank: read the set, count, post crossings, write the set back.
module acn_update (
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic             rst,
  input  logic [11:0]      threshold,
  input  logic             record_pop,    // a record leaves the record FIFO
  input  logic [3:0]       fifo_count,    // records held in the record FIFO, for the assertions
  output logic             issue_ready,
  input  logic             issue_valid,
  input  logic [22:0]      issue_tag,
  input  logic [6:0]       issue_set,
  input  logic [1:0]       issue_low,     // region bits 1:0
  input  logic [11:0]      issue_count,
  input  logic [15:0]      issue_bitmap,
  input  logic [3:0]       issue_source,
  input  logic             walk_valid,
  input  logic [6:0]       walk_set,
  output logic             mem_ren,
  output logic [6:0]       mem_raddr,
  input  logic [3:0][63:0] mem_rdata,     // T0, T1, C0, C1
  output logic             mem_wen,
  output logic [6:0]       mem_waddr,
  output logic [3:0][63:0] mem_wdata,
  output logic             push,
  output logic [63:0]      push_data,
  output logic             idle,
  output logic             stat_update,
  output logic             stat_hit,
  output logic             stat_miss,
  output logic             stat_evict,
  output logic             stat_record
);

  typedef struct packed {
    logic [3:0]  source;
    logic [15:0] bitmap;
    logic [11:0] count;
    logic [1:0]  rank;
    logic        valid;
    logic [22:0] tag;
  } way_t;

  localparam int RecordSlots = 8;

  // ISSUE
  // A crossing never waits for the record FIFO, so an update issues only while every update in flight,
  // this one included, has a free slot. The slots held by records and promised to updates in flight are
  // kept in one counter, which gives the issue condition straight from a register bit.
  logic             i_valid;
  logic             r_valid;
  logic             d_valid;
  logic             w_valid;
  logic             d_walk;
  logic             i_update;
  logic             r_update;
  logic             d_update;
  logic [3:0]       reserved;       // record slots held or promised
  logic             release_slot;   // an update leaves W without a record
  logic             load_i;

  assign issue_ready = ~walk_valid & ~reserved[3];
  assign release_slot = stat_update & ~push;
  assign load_i = walk_valid | issue_valid;
  assign d_walk = d_valid & ~d_update;

  // STAGE VALIDS
  // A walk is valid but no update, so it is forwarded and written but never counted or posted.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      i_valid <= 1'b0;
      r_valid <= 1'b0;
      d_valid <= 1'b0;
      w_valid <= 1'b0;
      i_update <= 1'b0;
      r_update <= 1'b0;
      d_update <= 1'b0;
      reserved <= 4'd0;
    end else begin
      i_valid <= load_i;
      r_valid <= i_valid;
      d_valid <= r_valid;
      w_valid <= d_valid;
      i_update <= issue_valid;
      r_update <= i_update;
      d_update <= r_update;
      reserved <= reserved + 4'(issue_valid) - 4'(record_pop) - 4'(release_slot);
    end
  end

  // I REGISTER
  logic        i_clk;
  logic [22:0] i_tag;
  logic [6:0]  i_set;
  logic [1:0]  i_low;
  logic [11:0] i_count;
  logic [15:0] i_bitmap;
  logic [3:0]  i_source;

  acn_clock_gate u_i_gate (.clk(core_clk), .enable(load_i), .scan_en(scan_en), .gclk(i_clk));

  always_ff @(posedge i_clk) begin
    i_set <= walk_valid ? walk_set : issue_set;
    i_tag <= issue_tag;
    i_low <= issue_low;
    i_count <= issue_count;
    i_bitmap <= issue_bitmap;
    i_source <= issue_source;
  end

  assign mem_ren = i_update;
  assign mem_raddr = i_set;

  // R REGISTER
  logic        r_clk;
  logic [22:0] r_tag;
  logic [6:0]  r_set;
  logic [1:0]  r_low;
  logic [11:0] r_count;
  logic [15:0] r_bitmap;
  logic [3:0]  r_source;

  acn_clock_gate u_r_gate (.clk(core_clk), .enable(i_valid), .scan_en(scan_en), .gclk(r_clk));

  always_ff @(posedge r_clk) begin
    r_set <= i_set;
    r_tag <= i_tag;
    r_low <= i_low;
    r_count <= i_count;
    r_bitmap <= i_bitmap;
    r_source <= i_source;
  end

  // D REGISTER
  logic        d_clk;
  logic        d_read_clk;
  logic [22:0] d_tag;
  logic [6:0]  d_set;
  logic [1:0]  d_low;
  logic [11:0] d_count;
  logic [15:0] d_bitmap;
  logic [3:0]  d_source;
  logic [11:0] d_need;       // threshold minus the update's count
  logic        d_always;     // the update's count alone reaches the threshold
  logic [3:0][3:0] d_select; // per way, one-hot: result, copy 1, copy 2, read data
  logic [3:0][3:0] d_select_count;
  logic [6:0]  d_count_high_carry;   // update's count bits 11:6 plus one
  way_t [3:0]  d_read;
  way_t [3:0]  read_ways;
  logic [11:0] threshold_min;
  logic [6:0]  w_set;
  logic [6:0]  c1_set;
  logic        c1_valid;
  logic [3:0]  select_next;

  // Threshold 0 acts as 1.
  assign threshold_min = (threshold == 12'd0) ? 12'd1 : threshold;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_ways[w].tag = mem_rdata[w / 2][32 * (w % 2) +: 23];
      read_ways[w].valid = mem_rdata[w / 2][32 * (w % 2) + 23];
      read_ways[w].rank = mem_rdata[w / 2][32 * (w % 2) + 24 +: 2];
      read_ways[w].count = mem_rdata[2 + w / 2][32 * (w % 2) +: 12];
      read_ways[w].bitmap = mem_rdata[2 + w / 2][32 * (w % 2) + 12 +: 16];
      read_ways[w].source = mem_rdata[2 + w / 2][32 * (w % 2) + 28 +: 4];
    end
  end

  // Forward selects, youngest first: D moves to the result register, the result register to copy 1 and
  // copy 1 to copy 2 at the same edge as R moves to D. Walks are forwarded like updates. Each way has its
  // own copy of the selects, and its count field another, to keep their fan-out off the loop.
  assign select_next[0] = d_valid && (d_set == r_set);
  assign select_next[1] = ~select_next[0] && w_valid && (w_set == r_set);
  assign select_next[2] = ~select_next[0] && ~select_next[1] && c1_valid && (c1_set == r_set);
  assign select_next[3] = ~(select_next[0] | select_next[1] | select_next[2]);

  acn_clock_gate u_d_gate (.clk(core_clk), .enable(r_valid), .scan_en(scan_en), .gclk(d_clk));
  acn_clock_gate u_d_read_gate (.clk(core_clk), .enable(r_update), .scan_en(scan_en), .gclk(d_read_clk));

  always_ff @(posedge d_clk) begin
    d_set <= r_set;
    d_tag <= r_tag;
    d_low <= r_low;
    d_count <= r_count;
    d_bitmap <= r_bitmap;
    d_source <= r_source;
    d_need <= threshold_min - r_count;
    d_always <= r_count >= threshold_min;
    d_select <= {4{select_next}};
    d_select_count <= {4{select_next}};
    d_count_high_carry <= {1'b0, r_count[11:6]} + 7'd1;
  end

  always_ff @(posedge d_read_clk) begin
    d_read <= read_ways;
  end

  // E: FORWARD
  way_t [3:0] w_ways;
  way_t [3:0] c1_ways;
  way_t [3:0] c2_ways;
  way_t [3:0] ways;
  way_t [3:0][3:0] select_mask;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int k = 0; k < 4; k++) begin
        select_mask[w][k] = {$bits(way_t){d_select[w][k]}};
        select_mask[w][k].count = {12{d_select_count[w][k]}};
      end
      ways[w] = (select_mask[w][0] & w_ways[w])
              | (select_mask[w][1] & c1_ways[w])
              | (select_mask[w][2] & c2_ways[w])
              | (select_mask[w][3] & d_read[w]);
    end
  end

  // E: PER-WAY COMPARE, ADD, THRESHOLD
  // Every way adds and tests in parallel, and the hit vector picks the result afterwards. The threshold test
  // compares the stored count with the remainder precomputed in D, which needs no carry from the adder. The
  // add is a carry select at bit 6 whose upper half with carry uses the increment made in D.
  logic [3:0]       hit;
  logic [3:0]       reaches;
  logic [3:0][11:0] sum;
  logic [3:0][6:0]  low_sum;
  logic [3:0][6:0]  high_plain;
  logic [3:0][6:0]  high_carry;
  logic [3:0][6:0]  high_sum;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit[w] = ways[w].valid && (ways[w].tag == d_tag);
      low_sum[w] = {1'b0, ways[w].count[5:0]} + {1'b0, d_count[5:0]};
      high_plain[w] = {1'b0, ways[w].count[11:6]} + {1'b0, d_count[11:6]};
      high_carry[w] = {1'b0, ways[w].count[11:6]} + d_count_high_carry;
      high_sum[w] = low_sum[w][6] ? high_carry[w] : high_plain[w];
      sum[w] = high_sum[w][6] ? 12'hfff : {high_sum[w][5:0], low_sum[w][5:0]};
      reaches[w] = d_always || (ways[w].count >= d_need);
    end
  end

  // E: VICTIM AND RANKS
  logic [3:0]       invalid;
  logic [3:0]       lowest_invalid;
  logic [3:0]       oldest;
  logic [3:0]       victim;
  logic [3:0][3:0]  younger;   // younger[w][p]: way w has a lower rank than way p

  assign invalid = {~ways[3].valid, ~ways[2].valid, ~ways[1].valid, ~ways[0].valid};
  assign lowest_invalid = invalid & ~(invalid << 1) & ~(invalid << 2) & ~(invalid << 3);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      oldest[w] = ways[w].rank == 2'd3;
      for (int p = 0; p < 4; p++) begin
        younger[w][p] = ways[w].rank < ways[p].rank;
      end
    end
  end

  assign victim = (invalid != 4'b0) ? lowest_invalid : oldest;

  // E: DECISION
  logic       any_hit;
  logic       post;
  logic       place;
  logic       evict;
  logic [3:0] promote;

  assign any_hit = hit != 4'b0;
  assign post = any_hit ? ((hit & reaches) != 4'b0) : d_always;
  assign place = d_update & ~post;
  assign promote = any_hit ? hit : victim;
  assign evict = place & ~any_hit & (invalid == 4'b0);

  // E: NEXT SET
  way_t [3:0] next_ways;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      next_ways[w] = ways[w];
      if (d_walk) begin
        next_ways[w] = '0;
        next_ways[w].rank = 2'(w);
      end else if (hit[w] && reaches[w]) begin
        next_ways[w] = '0;
        next_ways[w].rank = ways[w].rank;
      end else if (place && promote[w]) begin
        next_ways[w].tag = d_tag;
        next_ways[w].valid = 1'b1;
        next_ways[w].rank = 2'd0;
        next_ways[w].count = hit[w] ? sum[w] : d_count;
        next_ways[w].bitmap = (hit[w] ? ways[w].bitmap : 16'b0) | d_bitmap;
        next_ways[w].source = d_source;
      end else if (place && ((promote & younger[w]) != 4'b0)) begin
        next_ways[w].rank = ways[w].rank + 2'd1;
      end
    end
  end

  // E: RECORD
  logic [6:0]  fold;
  logic [31:0] region;
  logic [11:0] record_count;
  logic [15:0] record_bitmap;

  // Region bits 8:2 are the set folded back with the upper region bits; bits 1:0 travel with the update.
  assign fold = d_tag[8:2] ^ d_tag[17:11] ^ {4'b0, d_tag[22:20]};
  assign region = {d_tag, d_set ^ fold, d_low};

  always_comb begin
    record_count = any_hit ? 12'b0 : d_count;
    record_bitmap = d_bitmap;
    for (int w = 0; w < 4; w++) begin
      record_count = record_count | ({12{hit[w]}} & sum[w]);
      record_bitmap = record_bitmap | ({16{hit[w]}} & ways[w].bitmap);
    end
  end

  // W: RESULT REGISTER AND COPIES
  logic w_clk;
  logic w_record_clk;
  logic c1_clk;
  logic c2_clk;

  acn_clock_gate u_w_gate (.clk(core_clk), .enable(d_valid), .scan_en(scan_en), .gclk(w_clk));
  acn_clock_gate u_w_record_gate (.clk(core_clk), .enable(d_update), .scan_en(scan_en), .gclk(w_record_clk));
  acn_clock_gate u_c1_gate (.clk(core_clk), .enable(w_valid), .scan_en(scan_en), .gclk(c1_clk));
  acn_clock_gate u_c2_gate (.clk(core_clk), .enable(c1_valid), .scan_en(scan_en), .gclk(c2_clk));

  always_ff @(posedge w_clk) begin
    w_set <= d_set;
    w_ways <= next_ways;
  end

  always_ff @(posedge w_record_clk) begin
    push_data <= {d_source, record_count, record_bitmap, region};
  end

  always_ff @(posedge c1_clk) begin
    c1_set <= w_set;
    c1_ways <= w_ways;
  end

  always_ff @(posedge c2_clk) begin
    c2_ways <= c1_ways;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      push <= 1'b0;
      stat_update <= 1'b0;
      stat_hit <= 1'b0;
      stat_miss <= 1'b0;
      stat_evict <= 1'b0;
    end else begin
      c1_valid <= w_valid;
      push <= d_update & post;
      stat_update <= d_update;
      stat_hit <= d_update & any_hit;
      stat_miss <= d_update & ~any_hit;
      stat_evict <= evict;
    end
  end

  assign stat_record = push;

  // WRITE PORT
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      mem_wdata[w / 2][32 * (w % 2) +: 32] = {6'b0, w_ways[w].rank, w_ways[w].valid, w_ways[w].tag};
      mem_wdata[2 + w / 2][32 * (w % 2) +: 32] = {w_ways[w].source, w_ways[w].bitmap, w_ways[w].count};
    end
  end

  assign mem_wen = w_valid;
  assign mem_waddr = w_set;
  assign idle = ~(i_valid | r_valid | d_valid | w_valid);

  // ASSERTIONS
  // The start state is random, so the checks wait for the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  logic [3:0] rank_seen;
  logic [3:0] in_flight;

  assign in_flight = 4'(i_update) + 4'(r_update) + 4'(d_update) + 4'(stat_update);

  always_comb begin
    rank_seen = 4'b0;
    for (int w = 0; w < 4; w++) begin
      rank_seen[ways[w].rank] = 1'b1;
    end
  end

  rank_permutation: assert property (@(posedge core_clk) disable iff ($sampled(rst || !reset_seen)) d_update |-> rank_seen == 4'b1111);
  hit_unique: assert property (@(posedge core_clk) disable iff ($sampled(rst || !reset_seen)) d_update |-> $onehot0(hit));
  select_one_hot: assert property (@(posedge core_clk) disable iff ($sampled(rst || !reset_seen)) d_update |-> $onehot(d_select[0]));
  reserved_count: assert property (@(posedge core_clk) disable iff ($sampled(rst || !reset_seen)) reserved == fifo_count + in_flight && reserved <= 4'(RecordSlots));
  record_room: assert property (@(posedge core_clk) disable iff ($sampled(rst || !reset_seen)) push |-> fifo_count < 4'(RecordSlots));

endmodule
