// Notification queue: record arbiter, SRAM queue with an empty-queue bypass, and the output stage.
module acn_ntf_queue (
  input  logic            core_clk,
  input  logic            scan_en,
  input  logic            rst,
  input  logic            rst_pin_n,
  input  logic [3:0]      rec_valid,
  input  logic [3:0][63:0] rec_data,
  output logic [3:0]      rec_ready,
  output logic            ntf_valid,
  output logic [63:0]     ntf_data,
  input  logic            ntf_ready,
  output logic [8:0]      queue_level
);

  // QUEUE STATE
  logic [8:0] queue_count_q;            // records held in the SRAMs, 0 to 256
  logic       queue_empty_q;
  logic       room_one_q;               // room for one more record
  logic       room_two_q;               // room for two more records
  logic [7:0] write_ptr_q;
  logic [7:0] read_ptr_q;
  logic       read_busy_q;              // a read lands in the output stage this cycle
  logic       read_macro_q;
  logic [3:0] out_valid_q;              // thermometer, bit 0 drives ntf_valid
  logic [3:0][63:0] out_entry_q;

  // ARBITER
  logic [3:0]      first_q;             // one-hot bank of highest priority
  logic [3:0][3:0] ahead;
  logic [3:0]      pick_a;
  logic [3:0]      pick_b;
  logic [3:0]      take_a;
  logic [3:0]      take_b;
  logic            taken_a;
  logic            taken_b;
  logic [63:0]     record_a;
  logic [63:0]     record_b;

  // Bank q is ahead of bank b when the first bank lies in the cyclic range b+1 .. q.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int q = 0; q < 4; q++) begin
        ahead[b][q] = 1'b0;
        for (int k = 1; k < 4; k++) begin
          if (k <= ((q - b + 4) % 4)) begin
            ahead[b][q] = ahead[b][q] | first_q[(b + k) % 4];
          end
        end
      end
    end
  end

  // The first two waiting banks in order are picked, each taken if the SRAM queue could hold it.
  logic [3:0] waiting_ahead;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      waiting_ahead = rec_valid & ahead[b];
      pick_a[b] = rec_valid[b] & ~|waiting_ahead;
      pick_b[b] = rec_valid[b] & (waiting_ahead == 4'b0001 || waiting_ahead == 4'b0010
                                  || waiting_ahead == 4'b0100 || waiting_ahead == 4'b1000);
    end
  end

  assign take_a = pick_a & {4{room_one_q}};
  assign take_b = pick_b & {4{room_two_q}};
  assign taken_a = |take_a;
  assign taken_b = |take_b;
  assign rec_ready = take_a | take_b;

  always_comb begin
    record_a = '0;
    record_b = '0;
    for (int b = 0; b < 4; b++) begin
      record_a = record_a | (rec_data[b] & {64{pick_a[b]}});
      record_b = record_b | (rec_data[b] & {64{pick_b[b]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      first_q <= 4'b0001;
    end else if (taken_b) begin
      first_q <= {take_b[2:0], take_b[3]};
    end else if (taken_a) begin
      first_q <= {take_a[2:0], take_a[3]};
    end
  end

  // BYPASS OR SRAM QUEUE
  // Both outcomes of ntf_ready are worked out ahead and the pop picks one late, because ntf_ready
  // arrives late in the cycle.
  logic       pop;
  logic       queue_idle;
  logic [1:0] bypass_if;                // without, with a pop
  logic [1:0] to_queue_if;
  logic       to_queue;

  assign pop = out_valid_q[0] & ntf_ready;
  assign queue_idle = queue_empty_q & ~read_busy_q;

  // The entry leaving on this edge counts as room, so a one-cycle stall keeps a stream on the bypass.
  logic [1:0] room_for_one;
  logic [1:0] room_for_two;

  assign room_for_one[0] = queue_idle & ~out_valid_q[3];
  assign room_for_one[1] = queue_idle;
  assign room_for_two[0] = queue_idle & ~out_valid_q[2];
  assign room_for_two[1] = queue_idle & ~out_valid_q[3];
  assign bypass_if = taken_b ? room_for_two : room_for_one;
  assign to_queue_if = {2{taken_a}} & ~bypass_if;
  assign to_queue = pop ? to_queue_if[1] : to_queue_if[0];

  // SRAM WRITE
  // Entry i lies in macro i mod 2 at address i / 2, so two records go to different macros.
  logic [1:0]       mem_wen;
  logic [1:0][6:0]  mem_waddr;
  logic [1:0][63:0] mem_wdata;
  logic [1:0]       mem_ren;
  logic [1:0][63:0] mem_rdata;
  logic [6:0]       write_row_next;

  assign write_row_next = write_ptr_q[7:1] + 7'd1;

  always_comb begin
    if (write_ptr_q[0]) begin
      mem_wen[0] = to_queue & taken_b;
      mem_waddr[0] = write_row_next;
      mem_wdata[0] = record_b;
      mem_wen[1] = to_queue;
      mem_waddr[1] = write_ptr_q[7:1];
      mem_wdata[1] = record_a;
    end else begin
      mem_wen[0] = to_queue;
      mem_waddr[0] = write_ptr_q[7:1];
      mem_wdata[0] = record_a;
      mem_wen[1] = to_queue & taken_b;
      mem_waddr[1] = write_ptr_q[7:1];
      mem_wdata[1] = record_b;
    end
  end

  // SRAM READ
  // A read is started only if the output stage has room for it without counting a pop, which
  // keeps ntf_ready off the macro read pins.
  logic read_start;

  assign read_start = ~queue_empty_q & ~out_valid_q[3] & ~(out_valid_q[2] & read_busy_q);
  assign mem_ren[0] = read_start & ~read_ptr_q[0];
  assign mem_ren[1] = read_start & read_ptr_q[0];

  acn_sram_128x64 u_queue0 (
    .clk   (core_clk),
    .ren   (mem_ren[0]),
    .raddr (read_ptr_q[7:1]),
    .rdata (mem_rdata[0]),
    .wen   (mem_wen[0]),
    .waddr (mem_waddr[0]),
    .wdata (mem_wdata[0])
  );

  acn_sram_128x64 u_queue1 (
    .clk   (core_clk),
    .ren   (mem_ren[1]),
    .raddr (read_ptr_q[7:1]),
    .rdata (mem_rdata[1]),
    .wen   (mem_wen[1]),
    .waddr (mem_waddr[1]),
    .wdata (mem_wdata[1])
  );

  // QUEUE POINTERS
  logic       write_gclk;
  logic       read_gclk;
  logic       count_gclk;

  acn_clock_gate u_gate_write_ptr (
    .clk     (core_clk),
    .enable  (rst | to_queue),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  acn_clock_gate u_gate_read_ptr (
    .clk     (core_clk),
    .enable  (rst | read_start),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  acn_clock_gate u_gate_count (
    .clk     (core_clk),
    .enable  (rst | to_queue | read_start),
    .scan_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge write_gclk) begin
    if (rst) begin
      write_ptr_q <= 8'd0;
    end else begin
      write_ptr_q <= write_ptr_q + (taken_b ? 8'd2 : 8'd1);
    end
  end

  always_ff @(posedge read_gclk) begin
    if (rst) begin
      read_ptr_q <= 8'd0;
    end else begin
      read_ptr_q <= read_ptr_q + 8'd1;
    end
  end

  // Every candidate is formed from the registers alone, for both outcomes of ntf_ready, and the
  // pop selects last. The empty and room flags are registered beside the count for the same reason.
  logic [8:0]      count_less_one;
  logic [8:0]      count_plus_one;
  logic [8:0]      count_plus_two;
  logic [1:0][8:0] count_if;
  logic [1:0]      empty_if;
  logic [1:0]      room_one_if;
  logic [1:0]      room_two_if;
  logic [8:0]      count_next;
  logic            empty_next;
  logic            room_one_next;
  logic            room_two_next;

  assign count_less_one = queue_count_q - 9'd1;
  assign count_plus_one = queue_count_q + 9'd1;
  assign count_plus_two = queue_count_q + 9'd2;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if ((!to_queue_if[p] && !read_start) || (to_queue_if[p] && !taken_b && read_start)) begin
        count_if[p] = queue_count_q;
        empty_if[p] = queue_empty_q;
        room_one_if[p] = room_one_q;
        room_two_if[p] = room_two_q;
      end else if (!to_queue_if[p]) begin
        count_if[p] = count_less_one;
        empty_if[p] = queue_count_q == 9'd1;
        room_one_if[p] = 1'b1;
        room_two_if[p] = ~queue_count_q[8];
      end else if (!taken_b || read_start) begin
        count_if[p] = count_plus_one;
        empty_if[p] = 1'b0;
        room_one_if[p] = room_two_q;
        room_two_if[p] = queue_count_q <= 9'd253;
      end else begin
        count_if[p] = count_plus_two;
        empty_if[p] = 1'b0;
        room_one_if[p] = queue_count_q <= 9'd253;
        room_two_if[p] = queue_count_q <= 9'd252;
      end
    end
  end

  assign count_next = pop ? count_if[1] : count_if[0];
  assign empty_next = pop ? empty_if[1] : empty_if[0];
  assign room_one_next = pop ? room_one_if[1] : room_one_if[0];
  assign room_two_next = pop ? room_two_if[1] : room_two_if[0];

  always_ff @(posedge count_gclk) begin
    if (rst) begin
      queue_count_q <= 9'd0;
      queue_empty_q <= 1'b1;
      room_one_q <= 1'b1;
      room_two_q <= 1'b1;
    end else begin
      queue_count_q <= count_next;
      queue_empty_q <= empty_next;
      room_one_q <= room_one_next;
      room_two_q <= room_two_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_busy_q <= 1'b0;
    end else begin
      read_busy_q <= read_start;
    end
  end

  // The read pointer moves only after a read, so its old low bit names the macro being read.
  always_ff @(posedge core_clk) begin
    read_macro_q <= read_ptr_q[0];
  end

  // OUTPUT STAGE
  // A four-entry shift register. New records fill the first free entries after the pop, from the
  // SRAM read or from the bypass (never both in one cycle). Free entries may load anything.
  logic [63:0]     new_first;
  logic [63:0]     new_second;
  logic [1:0][3:0] shifted_if;
  logic [1:0][3:0] valid_if;
  logic [3:0]      valid_next;
  logic            arriving;

  assign new_first = read_busy_q ? mem_rdata[read_macro_q] : record_a;
  assign new_second = record_b;
  assign shifted_if[0] = out_valid_q;
  assign shifted_if[1] = {1'b0, out_valid_q[3:1]};

  // The arbiter's outcome selects among sums formed from the registers.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (read_busy_q || (taken_a && !taken_b && room_for_one[p])) begin
        valid_if[p] = {shifted_if[p][2:0], 1'b1};
      end else if (taken_b && room_for_two[p]) begin
        valid_if[p] = {shifted_if[p][1:0], 2'b11};
      end else begin
        valid_if[p] = shifted_if[p];
      end
    end
  end

  assign valid_next = pop ? valid_if[1] : valid_if[0];

  // The output valid flop also takes the reset pin, so it falls on the first edge of a reset.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      out_valid_q <= 4'd0;
    end else begin
      out_valid_q <= {valid_next[3:1], valid_next[0] & rst_pin_n};
    end
  end

  assign arriving = read_busy_q | (|rec_valid);

  for (genvar i = 0; i < 4; i++) begin : g_out
    logic [63:0] from_pop;
    logic [63:0] from_hold;
    logic        gclk;

    if (i < 3) begin : g_shift
      assign from_pop = out_valid_q[i + 1] ? out_entry_q[i + 1] : (out_valid_q[i] ? new_first : new_second);
    end else begin : g_last
      assign from_pop = out_valid_q[i] ? new_first : new_second;
    end

    if (i > 0) begin : g_fill
      assign from_hold = out_valid_q[i - 1] ? new_first : new_second;
    end else begin : g_head
      assign from_hold = new_first;
    end

    acn_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (pop | (~out_valid_q[i] & arriving)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      out_entry_q[i] <= pop ? from_pop : from_hold;
    end
  end

  assign ntf_valid = out_valid_q[0];
  assign ntf_data = out_entry_q[0];

  // QUEUE LEVEL
  assign queue_level = queue_count_q + 9'(out_valid_q[0]) + 9'(out_valid_q[1]) + 9'(out_valid_q[2])
                     + 9'(out_valid_q[3]) + 9'(read_busy_q);

  // CHECKS
  queue_within_size: assert property (@(posedge core_clk) disable iff ($sampled(rst || !rst_pin_n)) queue_count_q <= 9'd256);
  flags_match_count: assert property (@(posedge core_clk) disable iff ($sampled(rst || !rst_pin_n))
                                      queue_empty_q == (queue_count_q == 9'd0) && room_one_q == (queue_count_q <= 9'd255)
                                      && room_two_q == (queue_count_q <= 9'd254));
  output_thermometer: assert property (@(posedge core_clk) disable iff ($sampled(rst || !rst_pin_n))
                                       out_valid_q inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});
  output_no_overflow: assert property (@(posedge core_clk) disable iff ($sampled(rst || !rst_pin_n))
                                       !(shifted_if[pop][3] && read_busy_q));
  read_excludes_bypass: assert property (@(posedge core_clk) disable iff ($sampled(rst || !rst_pin_n)) read_busy_q |-> !(bypass_if[pop] && taken_a));

endmodule
