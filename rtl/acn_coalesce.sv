// Coalescing buffer of one bank: four insert lanes a cycle, oldest-first issue.
module acn_coalesce #(
  parameter int ENTRIES = 8
) (
  input  logic            core_clk,
  input  logic            scan_en,
  input  logic            rst,
  input  logic [3:0]      lane_valid,
  input  logic [3:0][31:0] lane_region,
  input  logic [3:0][6:0] lane_set,
  input  logic [3:0][3:0] lane_granule,
  input  logic [3:0][3:0] lane_source,
  output logic [2:0]      grant_limit,
  input  logic            flush_drop,
  input  logic            issue_ready,
  output logic            issue_valid,
  output logic [22:0]     issue_tag,
  output logic [6:0]      issue_set,
  output logic [1:0]      issue_low,     // region bits 1:0
  output logic [11:0]     issue_count,
  output logic [15:0]     issue_bitmap,
  output logic [3:0]      issue_source,
  output logic [2:0]      stat_merges
);

  localparam int PointerBits = $clog2(ENTRIES);
  localparam int CreditBits = $clog2(ENTRIES + 1);
  localparam int KeyBits = 30;                    // tag and set identify a region within a bank

  // BANK INPUT REGISTER
  logic [3:0]               in_valid;
  logic [3:0][KeyBits-1:0]  in_key;
  logic [3:0][1:0]          in_low;
  logic [3:0][3:0]          in_granule;
  logic [3:0][3:0]          in_source;
  logic [3:0]               lane_clk;

  always_ff @(posedge core_clk) begin
    if (rst || flush_drop) begin
      in_valid <= 4'b0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_lane
    acn_clock_gate u_gate (.clk(core_clk), .enable(lane_valid[p]), .scan_en(scan_en), .gclk(lane_clk[p]));

    logic [KeyBits-1:0] key;
    logic [1:0]         low;
    logic [3:0]         granule;
    logic [3:0]         source;

    always_ff @(posedge lane_clk[p]) begin
      key <= {lane_region[p][31:9], lane_set[p]};
      low <= lane_region[p][1:0];
      granule <= lane_granule[p];
      source <= lane_source[p];
    end

    assign in_key[p] = key;
    assign in_low[p] = low;
    assign in_granule[p] = granule;
    assign in_source[p] = source;
  end

  // ENTRY STATE
  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0][KeyBits-1:0] entry_key;
  logic [ENTRIES-1:0][1:0]         entry_low;
  logic [ENTRIES-1:0][11:0]        entry_count;
  logic [ENTRIES-1:0][15:0]        entry_bitmap;
  logic [ENTRIES-1:0][3:0]         entry_source;
  logic [PointerBits-1:0]          head;
  logic [PointerBits-1:0]          tail;
  logic [CreditBits-1:0]           credit;

  // ISSUE
  logic [ENTRIES-1:0] head_one_hot;
  logic [ENTRIES-1:0] issuing;
  logic [KeyBits-1:0] head_key;

  always_comb begin
    head_key = '0;
    issue_low = 2'b0;
    issue_count = 12'b0;
    issue_bitmap = 16'b0;
    issue_source = 4'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      head_one_hot[k] = head == PointerBits'(k);
      head_key = head_key | ({KeyBits{head_one_hot[k]}} & entry_key[k]);
      issue_low = issue_low | ({2{head_one_hot[k]}} & entry_low[k]);
      issue_count = issue_count | ({12{head_one_hot[k]}} & entry_count[k]);
      issue_bitmap = issue_bitmap | ({16{head_one_hot[k]}} & entry_bitmap[k]);
      issue_source = issue_source | ({4{head_one_hot[k]}} & entry_source[k]);
    end
  end

  assign issue_valid = ((head_one_hot & entry_valid) != '0) & issue_ready & ~flush_drop;
  assign issue_tag = head_key[KeyBits-1:7];
  assign issue_set = head_key[6:0];
  assign issuing = head_one_hot & {ENTRIES{issue_valid}};

  // LANE GROUPS
  // Lanes of one region form a group led by its lowest lane. Only a leader merges or allocates, carrying the
  // group's count, granule OR and the source of its highest lane.
  logic [3:0][3:0]  same;          // same[p][q]: lanes p and q are valid and carry one region
  logic [3:0][15:0] granule_bit;
  logic [3:0]       follower;
  logic [3:0][2:0]  group_count;
  logic [3:0][15:0] group_bitmap;
  logic [3:0][3:0]  group_source;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      granule_bit[p] = 16'b1 << in_granule[p];
      for (int q = 0; q < 4; q++) begin
        same[p][q] = in_valid[p] && in_valid[q] && (in_key[p] == in_key[q]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      follower[p] = 1'b0;
      group_count[p] = 3'd0;
      group_bitmap[p] = 16'b0;
      group_source[p] = in_source[p];
      for (int q = 0; q < 4; q++) begin
        if (q < p) begin
          follower[p] = follower[p] | same[q][p];
        end else if (same[p][q]) begin
          group_count[p] = group_count[p] + 3'd1;
          group_bitmap[p] = group_bitmap[p] | granule_bit[q];
          group_source[p] = in_source[q];
        end
      end
    end
  end

  // MERGE COMPARE
  // The issuing entry takes no merge, so a lane of its region allocates a new entry with its own credit.
  // The entry's count, bitmap and source are computed without that exclusion, since an issuing entry is
  // freed and its data is not loaded.
  logic [3:0][ENTRIES-1:0] same_region;   // same_region[p][k]: lane p and entry k carry one region
  logic [3:0][ENTRIES-1:0] match;         // match[p][k]: lane p merges into entry k
  logic [3:0]              matched;
  logic [3:0]              alloc;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        same_region[p][k] = in_valid[p] && entry_valid[k] && (in_key[p] == entry_key[k]);
        match[p][k] = same_region[p][k] && ~issuing[k];
      end
      matched[p] = match[p] != '0;
      alloc[p] = in_valid[p] & ~follower[p] & ~matched[p];
    end
  end

  // ALLOCATION AT THE TAIL
  // Leaders that allocate take consecutive entries from the tail in lane order. The tail is decoded to
  // one-hot from its register, so the lane's offset only rotates that decode.
  logic [3:0][1:0]         offset;
  logic [ENTRIES-1:0]      tail_one_hot;
  logic [ENTRIES-1:0][3:0] place;       // place[k][p]: lane p allocates entry k
  logic [2:0]              alloc_total;

  assign offset[0] = 2'd0;
  assign offset[1] = 2'(alloc[0]);
  assign offset[2] = 2'(alloc[0]) + 2'(alloc[1]);
  assign offset[3] = 2'(alloc[0]) + 2'(alloc[1]) + 2'(alloc[2]);
  assign alloc_total = 3'(alloc[0]) + 3'(alloc[1]) + 3'(alloc[2]) + 3'(alloc[3]);

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      tail_one_hot[k] = tail == PointerBits'(k);
    end
    for (int k = 0; k < ENTRIES; k++) begin
      for (int p = 0; p < 4; p++) begin
        place[k][p] = 1'b0;
        for (int j = 0; j < 4; j++) begin
          if (offset[p] == 2'(j)) begin
            place[k][p] = alloc[p] & tail_one_hot[(k + ENTRIES - (j % ENTRIES)) % ENTRIES];
          end
        end
      end
    end
  end

  // ENTRY UPDATE
  logic [ENTRIES-1:0]        allocate;
  logic [ENTRIES-1:0]        merge;
  logic [ENTRIES-1:0][KeyBits-1:0] alloc_key;
  logic [ENTRIES-1:0][1:0]   alloc_low;
  logic [ENTRIES-1:0][11:0]  next_count;
  logic [ENTRIES-1:0][15:0]  next_bitmap;
  logic [ENTRIES-1:0][3:0]   next_source;
  logic [ENTRIES-1:0][2:0]   merge_count;
  logic [ENTRIES-1:0][3:0]   low_sum;
  logic [ENTRIES-1:0][8:0]   high_next;
  logic [ENTRIES-1:0]        saturate;

  // The merge add is split at bit 3: the upper count bits are incremented from the register in parallel
  // with the compare, and the low sum's carry only selects.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      allocate[k] = place[k] != 4'b0;
      merge[k] = 1'b0;
      merge_count[k] = 3'd0;
      alloc_key[k] = '0;
      alloc_low[k] = 2'b0;
      next_count[k] = 12'b0;
      next_bitmap[k] = entry_bitmap[k];
      next_source[k] = entry_source[k];
      for (int p = 0; p < 4; p++) begin
        merge[k] = merge[k] | match[p][k];
        merge_count[k] = merge_count[k] + 3'(same_region[p][k]);
        if (same_region[p][k]) begin
          next_bitmap[k] = next_bitmap[k] | granule_bit[p];
          next_source[k] = in_source[p];
        end
      end
      low_sum[k] = {1'b0, entry_count[k][2:0]} + {1'b0, merge_count[k]};
      high_next[k] = low_sum[k][3] ? entry_count[k][11:3] + 9'd1 : entry_count[k][11:3];
      saturate[k] = low_sum[k][3] && (entry_count[k][11:3] == 9'h1ff);
      if (!allocate[k]) begin
        next_count[k] = saturate[k] ? 12'hfff : {high_next[k], low_sum[k][2:0]};
      end else begin
        next_bitmap[k] = 16'b0;
        for (int p = 0; p < 4; p++) begin
          alloc_key[k] = alloc_key[k] | ({KeyBits{place[k][p]}} & in_key[p]);
          alloc_low[k] = alloc_low[k] | ({2{place[k][p]}} & in_low[p]);
          next_count[k] = next_count[k] | ({12{place[k][p]}} & 12'(group_count[p]));
          next_bitmap[k] = next_bitmap[k] | ({16{place[k][p]}} & group_bitmap[p]);
        end
        next_source[k] = 4'b0;
        for (int p = 0; p < 4; p++) begin
          next_source[k] = next_source[k] | ({4{place[k][p]}} & group_source[p]);
        end
      end
    end
  end

  // ENTRY REGISTERS
  logic [ENTRIES-1:0] key_clk;
  logic [ENTRIES-1:0] data_clk;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    acn_clock_gate u_key_gate (.clk(core_clk), .enable(allocate[k]), .scan_en(scan_en), .gclk(key_clk[k]));
    acn_clock_gate u_data_gate (.clk(core_clk), .enable(allocate[k] | merge[k]), .scan_en(scan_en), .gclk(data_clk[k]));

    logic [KeyBits-1:0] key;
    logic [1:0]         low;
    logic [11:0]        count;
    logic [15:0]        bitmap;
    logic [3:0]         source;

    always_ff @(posedge key_clk[k]) begin
      key <= alloc_key[k];
      low <= alloc_low[k];
    end

    always_ff @(posedge data_clk[k]) begin
      count <= next_count[k];
      bitmap <= next_bitmap[k];
      source <= next_source[k];
    end

    assign entry_key[k] = key;
    assign entry_low[k] = low;
    assign entry_count[k] = count;
    assign entry_bitmap[k] = bitmap;
    assign entry_source[k] = source;
  end

  // POINTERS AND CREDITS
  // A credit is a free entry not yet promised to a granted lane. Lanes that merge give theirs back.
  logic [PointerBits:0] tail_sum;
  logic [PointerBits:0] head_sum;
  logic [2:0]           granted;
  logic [2:0]           arrived;
  logic [2:0]           merged;
  logic [CreditBits-1:0] credit_base;
  logic [CreditBits-1:0] credit_next;

  assign tail_sum = {1'b0, tail} + (PointerBits + 1)'(alloc_total);
  assign head_sum = {1'b0, head} + (PointerBits + 1)'(issue_valid);
  assign granted = 3'(lane_valid[0]) + 3'(lane_valid[1]) + 3'(lane_valid[2]) + 3'(lane_valid[3]);
  assign arrived = 3'(in_valid[0]) + 3'(in_valid[1]) + 3'(in_valid[2]) + 3'(in_valid[3]);
  assign merged = arrived - alloc_total;
  // The allocation count arrives last, so it is subtracted from a sum of everything else.
  assign credit_base = credit - CreditBits'(granted) + CreditBits'(issue_valid) + CreditBits'(arrived);
  assign credit_next = credit_base - CreditBits'(alloc_total);

  always_ff @(posedge core_clk) begin
    if (rst || flush_drop) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      credit <= CreditBits'(ENTRIES);
      stat_merges <= 3'd0;
    end else begin
      entry_valid <= (entry_valid & ~issuing) | allocate;
      head <= (head_sum >= (PointerBits + 1)'(ENTRIES)) ? PointerBits'(head_sum - (PointerBits + 1)'(ENTRIES)) : PointerBits'(head_sum);
      tail <= (tail_sum >= (PointerBits + 1)'(ENTRIES)) ? PointerBits'(tail_sum - (PointerBits + 1)'(ENTRIES)) : PointerBits'(tail_sum);
      credit <= credit_next;
      stat_merges <= merged;
    end
  end

  assign grant_limit = (credit >= CreditBits'(4)) ? 3'd4 : 3'(credit);

  // ASSERTIONS
  // The start state is random, so the checks wait for the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  logic [CreditBits:0] free_entries;
  logic [CreditBits:0] reserved;

  always_comb begin
    free_entries = (CreditBits + 1)'(ENTRIES);
    for (int k = 0; k < ENTRIES; k++) begin
      free_entries = free_entries - (CreditBits + 1)'(entry_valid[k]);
    end
  end

  assign reserved = {1'b0, credit} + (CreditBits + 1)'(arrived);

  grant_within_limit: assert property (@(posedge core_clk) disable iff ($sampled(rst || !reset_seen || flush_drop)) granted <= grant_limit);
  credit_matches_free: assert property (@(posedge core_clk) disable iff ($sampled(rst || !reset_seen || flush_drop)) reserved == free_entries);
  allocate_free_entry: assert property (@(posedge core_clk) disable iff ($sampled(rst || !reset_seen || flush_drop)) (allocate & entry_valid) == '0);
  one_entry_per_region: assert property (@(posedge core_clk) disable iff ($sampled(rst || !reset_seen || flush_drop)) ($onehot0(match[0]) && $onehot0(match[1]) && $onehot0(match[2]) && $onehot0(match[3])));

endmodule
