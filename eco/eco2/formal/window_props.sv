// Properties of the window unit, bound into its RTL for the proofs of eco2-prove-survivors

module window_props (
  input logic clk,
  input logic rst_n,
  input logic w_start,
  input logic w_done
);

  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end else begin
      reset_seen_q <= reset_seen_q;
    end
  end

  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end
  end

  // context_need_q loaded since the last reset
  logic loaded_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
    end else if (w_done && w_start) begin
      loaded_q <= 1'b1;
    end
  end

  // The unit's state moves only while it is busy, and then context_need_q holds what the slot's start
  // loaded (mutant 8 of the draw --seed 5).
  always_comb begin
    if (rst_n && reset_seen_q) begin
      assert (w_done || loaded_q);
    end
  end

endmodule

bind dbf_window window_props u_props (.*);
