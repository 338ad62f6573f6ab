// Statistics counters of the core, in register-map order.
module acn_stats (
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic             rst,
  input  logic [3:0]       stat_accepted,     // per port
  input  logic [3:0]       stat_malformed,    // per port
  input  logic [3:0]       stat_update,       // per bank
  input  logic [3:0]       stat_hit,
  input  logic [3:0]       stat_miss,
  input  logic [3:0]       stat_evict,
  input  logic [3:0]       stat_record,
  input  logic [3:0][2:0]  stat_merges,
  output logic [10:0][31:0] counters
);

  // INCREMENTS
  // Every event input comes from a flop, so the sums are formed on the way in and registered
  // here, away from the 32-bit adders.
  logic [10:0][4:0] step;
  logic [10:0][4:0] step_q;

  function automatic logic [4:0] ones(input logic [3:0] events);
    ones = 5'(events[0]) + 5'(events[1]) + 5'(events[2]) + 5'(events[3]);
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      step[p] = 5'(stat_accepted[p]);
    end
    step[4] = ones(stat_malformed);
    step[5] = 5'(stat_merges[0]) + 5'(stat_merges[1]) + 5'(stat_merges[2]) + 5'(stat_merges[3]);
    step[6] = ones(stat_update);
    step[7] = ones(stat_hit);
    step[8] = ones(stat_miss);
    step[9] = ones(stat_evict);
    step[10] = ones(stat_record);
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      step_q <= '0;
    end else begin
      step_q <= step;
    end
  end

  // COUNTERS
  // The upper bits take a carry-select increment, so the 32-bit carry chain is off the step path.
  for (genvar i = 0; i < 11; i++) begin : g_counter
    logic [31:0] count_q;
    logic [5:0]  low_sum;
    logic [26:0] high_plus_one;
    logic        gclk;

    assign low_sum = {1'b0, count_q[4:0]} + {1'b0, step_q[i]};
    assign high_plus_one = count_q[31:5] + 27'd1;

    acn_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (rst | (|step_q[i])),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        count_q <= '0;
      end else begin
        count_q <= {low_sum[5] ? high_plus_one : count_q[31:5], low_sum[4:0]};
      end
    end

    assign counters[i] = count_q;
  end

endmodule
