// Write windows of the edge passes, bound into their RTL for the proofs of eco2-prove-survivors

module pass_schedule (
  input logic       clk,
  input logic       rst_n,
  input logic       p_start,
  input logic       done_q,
  input logic [7:0] cycle_q,
  input logic       p_cw_we,
  input logic       p_st_we
);

  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end else begin
      reset_seen_q <= reset_seen_q;
    end
  end

  // The run starts in reset, and the sequencer starts a pass only when it is done.
  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end
    assume (!p_start || done_q);
  end

  // cycle_q is 1 in the first cycle after the start. Pass 1 writes its carry in cycles 51 to 113 of
  // a slot, and pass 2 writes the top-neighbour store in cycles 69 to 113.
  always_comb begin
    if (rst_n && reset_seen_q) begin
      assert (!p_cw_we || (!done_q && cycle_q >= 8'd51 && cycle_q <= 8'd113));
      assert (!p_st_we || (!done_q && cycle_q >= 8'd69 && cycle_q <= 8'd113));
    end
  end

endmodule

bind dbf_edge_pass pass_schedule u_schedule (.*);
