// Top-neighbour store macro, 1024 words of 64 bits

module dbf_sram_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        read_q;
  logic        read_late_q;
  logic [63:0] macro_dout;
  logic [63:0] rdata_q;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read data capture two edges after the read
  // The macro's access does not fit one cycle at 120 MHz, so its data is
  // taken at the second edge after the read, under a two-cycle path in the
  // constraints. A_DOUT changes only at a read, and the window unit never
  // reads a store at two edges in a row, so the data is still in the
  // macro's output when it is taken.
  always_ff @(posedge clk) begin
    read_q <= en & ~we;
    read_late_q <= read_q;
  end

  logic capture_clk;

  dbf_load_gate u_load_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot        (1'b1),
    .load        (read_late_q),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (read_late_q) begin
      rdata_q <= macro_dout;
    end
  end

  // Flops without a reset start unknown in four-state runs, so the checks
  // wait for known values.
  always_ff @(posedge clk) begin
    if (rst_n && (^{en, we, read_q, read_late_q}) !== 1'bx) begin
      assert (!(en && !we && read_q))
        else $error("dbf_sram_1024x64: read in the cycle after a read");
      assert (!(read_q && read_late_q))
        else $error("dbf_sram_1024x64: reads at two edges in a row");
    end
  end

  assign rdata = rdata_q;

endmodule
