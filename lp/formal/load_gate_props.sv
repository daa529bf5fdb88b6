// Property of every load gate, bound into its RTL for lp-prove-survivors

module load_gate_props (
  input logic clk,
  input logic rst_n,
  input logic slot,
  input logic load,
  input logic enable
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
  // default draw). With ENABLE_CHECK it is taken as proved, and the enable
  // at the gate cell must be the RTL's. The proofs' gate cell passes its
  // clock through, so a mutant of the enable shows only there.
`ifdef ENABLE_CHECK
  always_comb begin
    if (rst_n && reset_seen_q) begin
      assume (slot || !load);
    end
  end

  always_comb begin
    if (reset_seen_q) begin
      assert (enable == ((slot & load) | ~rst_n));
    end
  end
`else
  always_comb begin
    if (rst_n && reset_seen_q) begin
      assert (slot || !load);
    end
  end
`endif

endmodule

bind dbf_load_gate load_gate_props u_slot_props (
  .clk    (clk),
  .rst_n  (rst_n),
  .slot   (slot),
  .load   (load),
  .enable (u_gate.enable)
);
