// Record FIFO of one bank, eight records deep.
module acn_record_fifo (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  output logic [3:0]  count
);

  localparam int Depth = 8;

  logic [Depth-1:0][63:0] slot;
  logic [Depth-1:0]       slot_clk;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic                   pop;

  assign rec_valid = count != 4'd0;
  assign rec_data = slot[read_pointer];
  assign pop = rec_valid & rec_ready;

  // SLOTS
  for (genvar k = 0; k < Depth; k++) begin : g_slot
    acn_clock_gate u_gate (.clk(core_clk), .enable(push && write_pointer == 3'(k)), .scan_en(scan_en), .gclk(slot_clk[k]));

    logic [63:0] record;

    always_ff @(posedge slot_clk[k]) begin
      record <= push_data;
    end

    assign slot[k] = record;
  end

  // POINTERS
  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // ASSERTIONS
  // The start state is random, so the checks wait for the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge core_clk) disable iff ($sampled(rst || !reset_seen)) push |-> count < 4'(Depth));

endmodule
