// Property of the window buffer and metadata store wrappers with the kit's macro model, for the proofs
// of eco2-prove-survivors

module sram_props #(
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             read_q,
  input logic [WIDTH-1:0] rdata_q,
  input logic [WIDTH-1:0] macro_dout
);

  // The macro's output changes only at a read, so the capture register already holds it in every
  // cycle without a read in flight, and loading it then changes nothing (mutants 93 and 94 of the
  // draws --seed 5 and --seed 4).
  always_comb begin
    assert (read_q || rdata_q == macro_dout);
  end

endmodule

`ifdef BUFFER
bind dbf_sram_256x64 sram_props #(.WIDTH (64)) u_props (.*);
`endif
`ifdef METADATA
bind dbf_sram_256x16 sram_props #(.WIDTH (16)) u_props (.*);
`endif
