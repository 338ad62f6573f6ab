// Crossbar grants from the port heads to the banks against each bank's credit limit.
module acn_xbar (
  input  logic            core_clk,
  input  logic            rst,
  input  logic [3:0]      head_valid,
  input  logic [3:0][1:0] head_bank,
  input  logic [3:0][2:0] grant_limit,
  output logic [3:0]      head_pop,
  output logic [3:0][3:0] lane_valid
);

  // REQUESTS AND LIMITS
  logic [3:0][3:0] want;                // bank, port
  logic [3:0][3:0] limit_at_least;      // bank, limit >= index + 1

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        want[b][p] = head_valid[p] & (head_bank[p] == 2'(b));
      end
      limit_at_least[b][0] = |grant_limit[b];
      limit_at_least[b][1] = grant_limit[b][2] | grant_limit[b][1];
      limit_at_least[b][2] = grant_limit[b][2] | (grant_limit[b][1] & grant_limit[b][0]);
      limit_at_least[b][3] = grant_limit[b][2];
    end
  end

  // ROUND-ROBIN ORDER
  logic [3:0][3:0] first_q;             // one-hot port of highest priority, per bank
  logic [3:0][3:0][3:0] ahead;          // bank, port, other port that is served first

  // Port q is ahead of port p when the first port lies in the cyclic range p+1 .. q.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 4; q++) begin
          ahead[b][p][q] = 1'b0;
          for (int k = 1; k < 4; k++) begin
            if (k <= ((q - p + 4) % 4)) begin
              ahead[b][p][q] = ahead[b][p][q] | first_q[b][(p + k) % 4];
            end
          end
        end
      end
    end
  end

  // GRANTS
  logic [3:0][3:0] grant;
  logic [3:0][3:0] ahead_want;
  logic [3:0]      none_ahead;
  logic [3:0]      under_two;
  logic [3:0]      under_three;
  logic [3:0]      refused;
  logic [3:0][3:0] refused_port;        // bank, port
  logic [3:0][3:0] first_refused;       // bank, one-hot port

  // A port is granted when fewer ports ahead of it want the bank than the limit allows.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        ahead_want[p] = want[b] & ahead[b][p];
        none_ahead[p] = ~|ahead_want[p];
        under_two[p] = ~((ahead_want[p][0] & ahead_want[p][1]) | (ahead_want[p][0] & ahead_want[p][2]) | (ahead_want[p][0] & ahead_want[p][3])
                       | (ahead_want[p][1] & ahead_want[p][2]) | (ahead_want[p][1] & ahead_want[p][3]) | (ahead_want[p][2] & ahead_want[p][3]));
        under_three[p] = ~((ahead_want[p][0] & ahead_want[p][1] & ahead_want[p][2]) | (ahead_want[p][0] & ahead_want[p][1] & ahead_want[p][3])
                         | (ahead_want[p][0] & ahead_want[p][2] & ahead_want[p][3]) | (ahead_want[p][1] & ahead_want[p][2] & ahead_want[p][3]));
        grant[b][p] = want[b][p] & (limit_at_least[b][3]
                                    | (limit_at_least[b][2] & under_three[p])
                                    | (limit_at_least[b][1] & under_two[p])
                                    | (limit_at_least[b][0] & none_ahead[p]));
      end
      refused_port[b] = want[b] & ~grant[b];
      refused[b] = |refused_port[b];
      for (int p = 0; p < 4; p++) begin
        first_refused[b][p] = refused_port[b][p] & ~|(refused_port[b] & ahead[b][p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_pop[p] = grant[0][p] | grant[1][p] | grant[2][p] | grant[3][p];
    end
  end

  assign lane_valid = grant;

  // PRIORITY ROTATION
  // After a cycle that refused a port while the bank had credit, the first refused port leads.
  // It lies past the last port granted, so idle ports in between take no turn.
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        first_q[b] <= 4'b0001;
      end else if (refused[b] && limit_at_least[b][0]) begin
        first_q[b] <= first_refused[b];
      end
    end
  end

  // CHECKS
  // The start state is random, so the checks wait for the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_check
    grants_within_limit: assert property (@(posedge core_clk) disable iff ($sampled(rst || !reset_seen)) $countones(lane_valid[b]) <= grant_limit[b]);
    order_one_hot: assert property (@(posedge core_clk) disable iff ($sampled(rst || !reset_seen)) (|head_valid) |-> $onehot(first_q[b]));
  end

endmodule
