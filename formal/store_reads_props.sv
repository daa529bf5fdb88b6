// No top-neighbour store is read at two edges in a row

module store_reads_props (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] w_st_re,
  input logic [2:0] w_st_gnt
);

  // The top enables a store for a read where the window unit asks and no
  // pass writes it (en & ~we), and the wrapper's read_q follows that.
  logic       reset_seen_q = 1'b0;
  logic [2:0] read_q = '0;

  always_ff @(posedge clk) begin
    read_q <= w_st_re & w_st_gnt;
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end
    if (rst_n && reset_seen_q) begin
      assert ((w_st_re & w_st_gnt & read_q) == 3'd0);
    end
  end

endmodule

bind dbf_window store_reads_props u_store_reads (.*);
