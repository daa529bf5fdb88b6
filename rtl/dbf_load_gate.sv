// Clock gate of a register that loads as a unit

module dbf_load_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic slot,
  input  logic load,
  input  logic test_enable,
  output logic gclk
);

  // Open in reset for the same reason as the unit gates: a run that starts
  // with the reset already low must still clock the registers behind it.
  dbf_clock_gate u_gate (
    .clk         (clk),
    .enable      ((slot & load) | ~rst_n),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

endmodule
