// Properties of the edge passes, bound into their RTL for the proofs of eco2-prove-survivors

module pass_props (
  input logic clk,
  input logic rst_n,
  input logic p_start,
  input logic done_q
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

  // cycle_q loaded by a start since the last reset
  logic loaded_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
    end else if (p_start) begin
      loaded_q <= 1'b1;
    end
  end

  // Every use of cycle_q is under !done_q, and a busy pass has loaded it at its start (mutant 99 of the
  // draw --seed 5).
  always_comb begin
    if (rst_n && reset_seen_q) begin
      assert (done_q || loaded_q);
    end
  end

endmodule

bind dbf_edge_pass pass_props u_props (.*);
