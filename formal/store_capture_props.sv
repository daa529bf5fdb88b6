// The store wrapper never loads its read data in the first cycle of a read

// The macro's output may be anything in the cycle after a read: the stub
// leaves it undriven, and the proof makes it free in every cycle.
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
endmodule

module store_capture_props (
  input logic        clk,
  input logic        en,
  input logic        we,
  input logic        read_q,
  input logic [63:0] rdata_q
);

  // The read flags start in any state, and two edges under the assumption
  // below bring them to one that the wrapper can reach.
  logic [1:0]  edges_q = 2'd0;
  logic        first_q;
  logic [63:0] before_q;

  always_ff @(posedge clk) begin
    if (edges_q != 2'd3) begin
      edges_q <= edges_q + 2'd1;
    end
    first_q <= read_q;
    before_q <= rdata_q;
  end

  // No read follows a read (the window unit's proof), and the register holds
  // at every edge that ends the first cycle of a read.
  always_comb begin
    assume (!(en && !we && read_q));
    if (edges_q == 2'd3 && first_q) begin
      assert (rdata_q == before_q);
    end
  end

endmodule

bind dbf_sram_1024x64 store_capture_props u_capture (.*);
