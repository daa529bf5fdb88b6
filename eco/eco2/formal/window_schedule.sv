// Store reads of the window unit against the write windows of the passes, bound into its RTL for the
// proofs of eco2-prove-survivors

`ifndef CARRY_FROM
`define CARRY_FROM 51
`endif
`ifndef STORE_FROM
`define STORE_FROM 69
`endif

module window_schedule (
  input logic       clk,
  input logic       rst_n,
  input logic       w_start,
  input logic       w_done,
  input logic       ctx_ok,
  input logic       p_cw_we,
  input logic [2:0] w_st_re,
  input logic [2:0] w_st_gnt,
  input logic [2:0] held_q
);

  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end else begin
      reset_seen_q <= reset_seen_q;
    end
  end

  // Cycles since the slot's start, 1 in the first cycle after it, and ctx_ok at that cycle
  logic [7:0] since_q;
  logic       ctx_ok_q;
  logic       ctx_late_q;
  logic       busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_q <= 8'd0;
      ctx_ok_q <= 1'b0;
      ctx_late_q <= 1'b0;
    end else begin
      ctx_ok_q <= ctx_ok;
      if (w_done && w_start) begin
        since_q <= 8'd1;
      end else if (since_q != 8'd255) begin
        since_q <= since_q + 8'd1;
      end
      if (since_q == 8'd1) begin
        ctx_late_q <= !ctx_ok;
      end
    end
  end

  assign busy = !w_done && since_q != 8'd0;

  // The passes start with W, write their carry and the stores only in their windows, and ctx_ok is
  // high from the first cycle or rises once, after D is done (cycle 113 or later).
  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end
    if (rst_n && busy) begin
      assume (!p_cw_we || (since_q >= 8'd`CARRY_FROM && since_q <= 8'd113));
      assume (w_st_gnt[0] || (since_q >= 8'd`STORE_FROM && since_q <= 8'd113));
      assume (w_st_gnt[1] || (since_q >= 8'd`STORE_FROM && since_q <= 8'd113));
      if (since_q >= 8'd2 && ctx_ok_q) begin
        assume (ctx_ok);
      end
      if (since_q >= 8'd2 && since_q <= 8'd113 && ctx_late_q) begin
        assume (!ctx_ok);
      end
    end
  end

  // No held word of store 0 ever waits for a carry write (mutant 3 of the draw --seed 4), and W
  // never asks stores 0 and 1 for a read while a pass writes them (mutants 4 and 97 of the draw
  // --seed 2 and the default draw).
  always_comb begin
    if (rst_n && reset_seen_q) begin
      assert (!(busy && held_q[0] && p_cw_we));
      assert (!(w_st_re[0] && !w_st_gnt[0]));
      assert (!(w_st_re[1] && !w_st_gnt[1]));
    end
  end

endmodule

bind dbf_window window_schedule u_schedule (.*);
