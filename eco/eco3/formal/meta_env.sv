// The metadata unit against a changed copy, both driven by the sequencer, for eco3-prove-survivors.
// The store is cut out. Each copy keeps the macro's output register and the wrapper's capture, and
// every read loads the output from one free word that both copies share, so the proof holds for any
// store contents. That is sound while both copies write alike and read one address whenever both read,
// which the proof also asserts.

module meta_env
  import dbf_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        set_valid,
  input dbf_cfg_t    set_cfg,
  input logic        apb_reset_seen,
  input logic        set_wait,
  input logic        meta_valid,
  input logic [31:0] meta_data,
  input logic        w_done,
  input logic        p_done_v,
  input logic        p_done_t,
  input logic        p_done_h,
  input logic        d_done,
  input logic        fbw_idle,
  input logic [15:0] store_word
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

  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end
  end

  // Sequencer
  logic        m_start;
  dbf_slot_t   m_slot;
  dbf_cfg_t    m_cfg;
  logic        m_drop;
  logic        meta_head_valid;
  logic        meta_head_sop;
  logic        m_done;
  dbf_vedge_t  m_vedge;
  dbf_hedge_t  m_hedge;
  dbf_dparam_t m_dparam;

  dbf_seq u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .set_valid       (set_valid),
    .set_cfg         (set_cfg),
    .set_take        (),
    .apb_reset_seen  (apb_reset_seen),
    .set_wait        (set_wait),
    .core_idle       (),
    .picture_dropped (),
    .meta_head_valid (meta_head_valid),
    .meta_head_sop   (meta_head_sop),
    .w_start         (m_start),
    .w_slot          (m_slot),
    .w_cfg           (m_cfg),
    .w_drop          (m_drop),
    .ctx_ok          (),
    .w_done          (w_done),
    .m_done          (m_done),
    .m_vedge         (m_vedge),
    .m_hedge         (m_hedge),
    .m_dparam        (m_dparam),
    .p_start         (),
    .p_slot          (),
    .p_cfg           (),
    .p_vedge         (),
    .p_hedge         (),
    .p_done_v        (p_done_v),
    .p_done_t        (p_done_t),
    .p_done_h        (p_done_h),
    .d_start         (),
    .d_slot          (),
    .d_cfg           (),
    .d_dparam        (),
    .d_done          (d_done),
    .fbw_idle        (fbw_idle),
    .phase           ()
  );

  // Outputs of both copies
  typedef struct packed {
    logic        meta_ready;
    logic        meta_head_valid;
    logic        meta_head_sop;
    logic        m_done;
    dbf_vedge_t  m_vedge;
    dbf_hedge_t  m_hedge;
    dbf_dparam_t m_dparam;
  } meta_outputs_t;

  typedef struct packed {
    logic        en;
    logic        we;
    logic [7:0]  addr;
    logic [15:0] wdata;
  } store_pins_t;

  meta_outputs_t original;
  meta_outputs_t changed;
  store_pins_t   original_pins;
  store_pins_t   changed_pins;
  logic [15:0]   original_rdata;
  logic [15:0]   changed_rdata;

  assign meta_head_valid = original.meta_head_valid;
  assign meta_head_sop = original.meta_head_sop;
  assign m_done = original.m_done;
  assign m_vedge = original.m_vedge;
  assign m_hedge = original.m_hedge;
  assign m_dparam = original.m_dparam;

  dbf_meta u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .meta_valid      (meta_valid),
    .meta_ready      (original.meta_ready),
    .meta_data       (meta_data),
    .meta_head_valid (original.meta_head_valid),
    .meta_head_sop   (original.meta_head_sop),
    .m_start         (m_start),
    .m_slot          (m_slot),
    .m_cfg           (m_cfg),
    .m_drop          (m_drop),
    .m_done          (original.m_done),
    .m_vedge         (original.m_vedge),
    .m_hedge         (original.m_hedge),
    .m_dparam        (original.m_dparam),
    .ms_en           (original_pins.en),
    .ms_we           (original_pins.we),
    .ms_addr         (original_pins.addr),
    .ms_wdata        (original_pins.wdata),
    .ms_rdata        (original_rdata)
  );

  dbf_meta_changed u_changed (
    .clk             (clk),
    .rst_n           (rst_n),
    .meta_valid      (meta_valid),
    .meta_ready      (changed.meta_ready),
    .meta_data       (meta_data),
    .meta_head_valid (changed.meta_head_valid),
    .meta_head_sop   (changed.meta_head_sop),
    .m_start         (m_start),
    .m_slot          (m_slot),
    .m_cfg           (m_cfg),
    .m_drop          (m_drop),
    .m_done          (changed.m_done),
    .m_vedge         (changed.m_vedge),
    .m_hedge         (changed.m_hedge),
    .m_dparam        (changed.m_dparam),
    .ms_en           (changed_pins.en),
    .ms_we           (changed_pins.we),
    .ms_addr         (changed_pins.addr),
    .ms_wdata        (changed_pins.wdata),
    .ms_rdata        (changed_rdata)
  );

  // Macro output and the wrapper's capture, one set a copy, from a start of zeros
  logic [15:0] original_dout_q = '0;
  logic        original_read_q = 1'b0;
  logic [15:0] original_rdata_q = '0;
  logic [15:0] changed_dout_q = '0;
  logic        changed_read_q = 1'b0;
  logic [15:0] changed_rdata_q = '0;

  always_ff @(posedge clk) begin
    if (original_pins.en & ~original_pins.we) begin
      original_dout_q <= store_word;
    end
    original_read_q <= original_pins.en & ~original_pins.we;
    if (original_read_q) begin
      original_rdata_q <= original_dout_q;
    end

    if (changed_pins.en & ~changed_pins.we) begin
      changed_dout_q <= store_word;
    end
    changed_read_q <= changed_pins.en & ~changed_pins.we;
    if (changed_read_q) begin
      changed_rdata_q <= changed_dout_q;
    end
  end

  assign original_rdata = original_rdata_q;
  assign changed_rdata = changed_rdata_q;

  // Every output equal at every step, writes alike, and one address when both read
  always_comb begin
    if (reset_seen_q) begin
      assert (changed == original);
      assert ((original_pins.en & original_pins.we) == (changed_pins.en & changed_pins.we));
      if (original_pins.en & original_pins.we) begin
        assert (changed_pins.addr == original_pins.addr && changed_pins.wdata == original_pins.wdata);
      end
      if (original_pins.en & ~original_pins.we & changed_pins.en & ~changed_pins.we) begin
        assert (changed_pins.addr == original_pins.addr);
      end
    end
  end

endmodule
