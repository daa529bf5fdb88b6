// The APB unit against a changed copy, both on the same inputs and from a start of zeros. As in the
// top, each reset pin reaches the unit through its own reset synchroniser, so in functional mode a
// core reset spans at least one clk edge.

module apb_env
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

`ifdef FUNCTIONAL_MODE
  always_comb assume (!test_mode);
`endif

  // Outputs of both copies
  typedef struct packed {
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        set_valid;
    dbf_cfg_t    set_cfg;
    logic        apb_reset_seen;
  } apb_outputs_t;

  apb_outputs_t original;
  apb_outputs_t changed;

  dbf_apb u_original (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (original.apb_prdata),
    .apb_pready      (original.apb_pready),
    .apb_pslverr     (original.apb_pslverr),
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .set_valid       (original.set_valid),
    .set_cfg         (original.set_cfg),
    .set_take        (set_take),
    .apb_reset_seen  (original.apb_reset_seen),
    .picture_dropped (picture_dropped),
    .core_idle       (core_idle)
  );

  dbf_apb_changed u_changed (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (changed.apb_prdata),
    .apb_pready      (changed.apb_pready),
    .apb_pslverr     (changed.apb_pslverr),
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .set_valid       (changed.set_valid),
    .set_cfg         (changed.set_cfg),
    .set_take        (set_take),
    .apb_reset_seen  (changed.apb_reset_seen),
    .picture_dropped (picture_dropped),
    .core_idle       (core_idle)
  );

  // Every output equal at every step
  always_comb begin
    assert (changed == original);
  end

endmodule
