// The APB unit against its copy before the COMMIT retry mend, both on the
// same inputs and from a start of zeros, in functional mode, with both clocks
// free and each reset pin behind its own reset synchroniser, as in the top.
// Each reset pin starts low, and every reset lasts at least 9 clk and 4 pclk
// edges, the interface's minimum. Unless CORE_RESET_FREE is defined, rst_pin
// rises once and never falls again, so the core is reset only at the start.

module apb_retry_env
  import dbf_pkg::*;
(
  input logic        pclk,
  input logic        presetn_pin,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic        clk,
  input logic        rst_pin,
  input logic        test_mode,
  input logic        test_enable,
  input logic        set_take,
  input logic        picture_dropped,
  input logic        core_idle
);

  logic presetn;
  logic rst_n;

  dbf_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_pin),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  dbf_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (presetn_pin),
    .test_mode (test_mode),
    .rst_out_n (presetn)
  );

  always_comb assume (!test_mode);

  // Reset lengths
  // Each count is of clock edges since the pin last fell, up to the minimum,
  // and is sampled when the pin rises.
  logic       presetn_fell_q;
  logic       presetn_fell_seen_q;
  logic       presetn_fell_seen_p_q;
  logic [3:0] presetn_clk_edges_q;
  logic [2:0] presetn_pclk_edges_q;
  logic       presetn_rise_ok_q;
  logic       rst_fell_q;
  logic       rst_fell_seen_q;
  logic       rst_fell_seen_p_q;
  logic [3:0] rst_clk_edges_q;
  logic [2:0] rst_pclk_edges_q;
  logic       rst_rise_ok_q;
  logic       rst_fell_again_q;

  always_ff @(negedge presetn_pin) presetn_fell_q <= ~presetn_fell_q;
  always_ff @(negedge rst_pin) rst_fell_q <= ~rst_fell_q;
  always_ff @(negedge rst_pin) rst_fell_again_q <= 1'b1;

  always_ff @(posedge clk) begin
    presetn_fell_seen_q <= presetn_fell_q;
    rst_fell_seen_q     <= rst_fell_q;
    if (presetn_fell_seen_q != presetn_fell_q) begin
      presetn_clk_edges_q <= 4'd1;
    end else if (presetn_clk_edges_q != 4'd9) begin
      presetn_clk_edges_q <= presetn_clk_edges_q + 4'd1;
    end
    if (rst_fell_seen_q != rst_fell_q) begin
      rst_clk_edges_q <= 4'd1;
    end else if (rst_clk_edges_q != 4'd9) begin
      rst_clk_edges_q <= rst_clk_edges_q + 4'd1;
    end
  end

  always_ff @(posedge pclk) begin
    presetn_fell_seen_p_q <= presetn_fell_q;
    rst_fell_seen_p_q     <= rst_fell_q;
    if (presetn_fell_seen_p_q != presetn_fell_q) begin
      presetn_pclk_edges_q <= 3'd1;
    end else if (presetn_pclk_edges_q != 3'd4) begin
      presetn_pclk_edges_q <= presetn_pclk_edges_q + 3'd1;
    end
    if (rst_fell_seen_p_q != rst_fell_q) begin
      rst_pclk_edges_q <= 3'd1;
    end else if (rst_pclk_edges_q != 3'd4) begin
      rst_pclk_edges_q <= rst_pclk_edges_q + 3'd1;
    end
  end

  always_ff @(posedge presetn_pin) begin
    presetn_rise_ok_q <= presetn_clk_edges_q == 4'd9 && presetn_pclk_edges_q == 3'd4
                      && presetn_fell_seen_q == presetn_fell_q && presetn_fell_seen_p_q == presetn_fell_q;
  end

  always_ff @(posedge rst_pin) begin
    rst_rise_ok_q <= rst_clk_edges_q == 4'd9 && rst_pclk_edges_q == 3'd4
                  && rst_fell_seen_q == rst_fell_q && rst_fell_seen_p_q == rst_fell_q;
  end

  always_comb begin
    assume (!presetn_pin || presetn_rise_ok_q);
    assume (!rst_pin || rst_rise_ok_q);
  end

`ifndef CORE_RESET_FREE
  always_comb assume (!rst_fell_again_q);
`endif

  // Outputs of both copies
  typedef struct packed {
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        set_valid;
    dbf_cfg_t    set_cfg;
    logic        apb_reset_seen;
    logic        set_wait;
  } apb_outputs_t;

  apb_outputs_t mended;
  apb_outputs_t earlier;

  dbf_apb u_mended (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (mended.apb_prdata),
    .apb_pready      (mended.apb_pready),
    .apb_pslverr     (mended.apb_pslverr),
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .set_valid       (mended.set_valid),
    .set_cfg         (mended.set_cfg),
    .set_take        (set_take),
    .apb_reset_seen  (mended.apb_reset_seen),
    .set_wait        (mended.set_wait),
    .picture_dropped (picture_dropped),
    .core_idle       (core_idle)
  );

  dbf_apb_earlier u_earlier (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (earlier.apb_prdata),
    .apb_pready      (earlier.apb_pready),
    .apb_pslverr     (earlier.apb_pslverr),
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .set_valid       (earlier.set_valid),
    .set_cfg         (earlier.set_cfg),
    .set_take        (set_take),
    .apb_reset_seen  (earlier.apb_reset_seen),
    .set_wait        (earlier.set_wait),
    .picture_dropped (picture_dropped),
    .core_idle       (core_idle)
  );

  // Every output equal at every step
  always_comb begin
    assert (mended == earlier);
  end

endmodule
