// Digest of the block's outputs in every cycle, bound into the design

module port_trace (
  input logic        clk,
  input logic        pclk,
  input logic        rst_n,
  input logic        presetn,
  input logic        pix_ready,
  input logic        meta_ready,
  input logic        fbw_valid,
  input logic [31:0] fbw_addr,
  input logic [63:0] fbw_data,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr
);

  localparam logic [63:0] PRIME = 64'h0000_0100_0000_01B3;
  localparam logic [11:0] ADDR_COMMIT = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [11:0] ADDR_ID = 12'h028;

  bit [63:0] digest = 64'hCBF2_9CE4_8422_2325;
  longint      cycles = 0;

  // Core reset windows
  // The head keeps BUSY high after a core reset until the core holds the
  // committed set again, where release 3.0 lets it fall for a while. From the
  // fall of rst_n after the power-on reset, the BUSY bit of COMMIT and STATUS
  // reads is left out until a read of STATUS shows CORE_SET rise again (a
  // read with it clear, then one with it set), or until an APB reset, which
  // clears the committed set. CORE_SET still reads 1 for a few cycles after
  // rst_n falls, so the first reads do not end the window. Every other
  // output bit still counts in those cycles.
  bit          started = 0;
  bit          window = 0;
  bit          set_lost = 0;
  int          masked = 0;

  always @(posedge rst_n) started = 1;

  always @(negedge rst_n) begin
    if (started) begin
      window = 1;
      set_lost = 0;
    end
  end

  always @(negedge presetn) window = 0;

  // The write port's address and data count only while valid, and read data
  // only in a read's access phase. ID reads differ between releases by
  // design, so their data is left out.
  always @(posedge clk) begin
    bit [63:0] value;
    value = {61'd0, pix_ready, meta_ready, fbw_valid};
`ifdef FLIP_PORT_CYCLE
    if (cycles == `FLIP_PORT_CYCLE) value[2] = ~value[2];
`endif
    digest = (digest ^ value) * PRIME;
    if (fbw_valid) begin
      value = {32'd0, fbw_addr};
      digest = (digest ^ value) * PRIME;
      value = fbw_data;
      digest = (digest ^ value) * PRIME;
    end
    cycles++;
  end

  // Unknown bits before the reset fold in as 0, the same on both sides.
  always @(posedge pclk) begin
    bit [63:0] value;
    value = {62'd0, apb_pready, apb_pslverr};
    digest = (digest ^ value) * PRIME;
    if (apb_psel && apb_penable && !apb_pwrite && apb_paddr != ADDR_ID) begin
      value = {32'd0, apb_prdata};
      if (window && (apb_paddr == ADDR_COMMIT || apb_paddr == ADDR_STATUS)) begin
        value[0] = 1'b0;
        masked++;
      end
      digest = (digest ^ value) * PRIME;
      if (window && apb_paddr == ADDR_STATUS) begin
        if (!apb_prdata[2]) set_lost = 1;
        else if (set_lost) window = 0;
      end
    end
  end

  final begin
    $display("PORTS %0d %016h", cycles, digest);
    $display("PORTS BUSY left out of %0d reads after core resets", masked);
  end

endmodule

bind oconee_dbf port_trace u_port_trace (.*);
