// Core reset register, initialization walk and the flush handshake.
module acn_ctrl (
  input  logic       core_clk,
  input  logic       scan_en,
  input  logic       rst_pin_n,
  output logic       rst,
  input  logic       flush_req,
  output logic       flush_ack,
  input  logic [3:0] bank_idle,
  output logic       open,
  output logic       flush_drop,
  output logic       walk_valid,
  output logic [6:0] walk_set,
  output logic       init_busy
);

  // RESET REGISTER
  always_ff @(posedge core_clk) begin
    rst <= ~rst_pin_n;
  end

  // STATE
  logic init_q;                         // the current or last walk follows a reset
  logic run_q;
  logic drain_q;
  logic walk_q;
  logic after_walk_q;                   // first cycle after a walk, no port open yet
  logic ack_q;
  logic drop_q;
  logic [6:0] set_q;
  logic walk_last;
  logic drain_done;

  assign walk_last = walk_q & (&set_q);
  assign drain_done = drain_q & (&bank_idle);

  // The walk starts on the edge that ends the reset, so no cycle is lost between them.
  // A flush request seen at the end of any walk, or in the cycle after it, is answered by that
  // walk. A request written on the walk's last edge reaches flush_req one cycle late, and no port
  // has accepted since the walk, so a second walk would clear nothing new.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      init_q <= 1'b1;
      run_q <= 1'b0;
      drain_q <= 1'b0;
      walk_q <= rst_pin_n;
      after_walk_q <= 1'b0;
      ack_q <= 1'b0;
      drop_q <= rst_pin_n;
      set_q <= 7'd0;
    end else begin
      if (walk_last) begin
        init_q <= 1'b0;
      end
      run_q <= (run_q & ~flush_req) | (ack_q & ~flush_req) | (walk_last & ~flush_req);
      drain_q <= (drain_q & ~drain_done) | (run_q & ~after_walk_q & flush_req);
      walk_q <= (walk_q & ~walk_last) | drain_done;
      after_walk_q <= walk_last & ~flush_req;
      ack_q <= (ack_q & flush_req) | (walk_last & flush_req) | (after_walk_q & flush_req);
      drop_q <= (drain_q & ~drain_done) | (run_q & ~after_walk_q & flush_req) | (walk_q & ~walk_last) | drain_done;
      set_q <= (walk_q & ~walk_last) ? set_q + 7'd1 : 7'd0;
    end
  end

  // OUTPUTS
  assign flush_ack = ack_q;
  assign flush_drop = drop_q;
  assign walk_valid = walk_q;
  assign walk_set = set_q;
  assign init_busy = rst | init_q;

  // Ports may accept from the next edge on, and close as soon as a flush request is seen.
  assign open = (run_q | ack_q) & ~flush_req;

  // CHECKS
  state_one_hot: assert property (@(posedge core_clk) disable iff ($sampled(rst || !rst_pin_n)) $onehot({run_q, drain_q, walk_q, ack_q}));
  drop_covers_flush: assert property (@(posedge core_clk) disable iff ($sampled(rst || !rst_pin_n)) flush_drop == (drain_q | walk_q));

endmodule
