// Property of every load gate, bound into its RTL for lp-prove-survivors

module load_gate_props (
  input logic clk,
  input logic rst_n,
  input logic slot,
  input logic load
);

  // Checking starts at the first reset
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end else begin
      reset_seen_q <= reset_seen_q;
    end
  end

  // A word loads only while its unit holds a slot, so the slot term of the
  // gate's enable never closes a gate that a load needs (mutant 9 of the
  // default draw).
  always_comb begin
    if (rst_n && reset_seen_q) begin
      assert (slot || !load);
    end
  end

endmodule

bind dbf_load_gate load_gate_props u_slot_props (.*);
