// The kit's clock gate cell for the survivor proofs of release 2.0
// The proofs step every clock as one and refuse a clock made by logic, so the
// cell passes its clock straight through. Each register behind a gate then
// loads under its own load enable, as on its unit's clock in release 1.3.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
