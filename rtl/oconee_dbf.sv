// Oconee-DBF deblocking and deringing post-processor
//
// The top holds the units, the eight memory wrappers, the clock gates and the
// reset synchronisers. The input and deblocked buffers swap at every step of
// the sequencer: in a step with phase k, W fills input buffer k, P reads the
// other input buffer and writes deblocked buffer 1-k, and D reads deblocked
// buffer k. Store writes from P and D take the store port ahead of W's reads,
// and W sees a grant low in that cycle.

module oconee_dbf
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data,

  input  logic        meta_valid,
  output logic        meta_ready,
  input  logic [31:0] meta_data,

  output logic        fbw_valid,
  input  logic        fbw_ready,
  output logic [31:0] fbw_addr,
  output logic [63:0] fbw_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  dbf_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  dbf_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Sequencer and stage controls
  logic        set_valid;
  dbf_cfg_t    set_cfg;
  logic        set_take;
  logic        apb_reset_seen;
  logic        set_wait;
  logic        core_idle;
  logic        picture_dropped;
  logic        meta_head_valid;
  logic        meta_head_sop;
  logic        w_start;
  dbf_slot_t   w_slot;
  dbf_cfg_t    w_cfg;
  logic        w_drop;
  logic        ctx_ok;
  logic        w_done;
  logic        m_done;
  dbf_vedge_t  m_vedge;
  dbf_hedge_t  m_hedge;
  dbf_dparam_t m_dparam;
  logic        p_start;
  dbf_slot_t   p_slot;
  dbf_cfg_t    p_cfg;
  dbf_vedge_t  p_vedge;
  dbf_hedge_t  p_hedge;
  logic        p_done_v;
  logic        p_done_t;
  logic        p_done_h;
  logic        d_start;
  dbf_slot_t   d_slot;
  dbf_cfg_t    d_cfg;
  dbf_dparam_t d_dparam;
  logic        d_done;
  logic        fbw_idle;
  logic        phase;

  // Memory ports of the units
  logic        w_ib_we;
  logic [7:0]  w_ib_addr;
  logic [63:0] w_ib_wdata;
  logic [2:0]  w_st_re;
  logic [9:0]  w_st_addr0;
  logic [9:0]  w_st_addr1;
  logic [9:0]  w_st_addr2;
  logic [2:0]  w_st_gnt;
  logic [63:0] w_st_rdata0;
  logic [63:0] w_st_rdata1;
  logic [63:0] w_st_rdata2;
  logic        p_ib_re;
  logic [7:0]  p_ib_addr;
  logic [63:0] p_ib_rdata;
  logic        p_cw_we;
  logic [7:0]  p_cw_addr;
  logic [63:0] p_cw_wdata;
  logic        p_db_we;
  logic [7:0]  p_db_addr;
  logic [63:0] p_db_wdata;
  logic        p_st_we;
  logic        p_st_sel;
  logic [9:0]  p_st_addr;
  logic [63:0] p_st_wdata;
  logic        d_db_re;
  logic [7:0]  d_db_addr;
  logic [63:0] d_db_rdata;
  logic        d_st_we;
  logic [9:0]  d_st_addr;
  logic [63:0] d_st_wdata;
  logic        ms_en;
  logic        ms_we;
  logic [7:0]  ms_addr;
  logic [15:0] ms_wdata;
  logic [15:0] ms_rdata;

  // Deringing to write port
  logic        d_out_valid;
  logic        d_out_ready;
  logic [1:0]  d_out_plane;
  logic [9:0]  d_out_cw;
  logic [11:0] d_out_y;
  logic [63:0] d_out_data;

  // Clock gates
  logic test_enable;
  logic clk_window;
  logic clk_pass_v;
  logic clk_transpose;
  logic clk_pass_h;
  logic clk_dering;

  assign test_enable = scan_en | test_mode;

  // The gates also open while the core is in reset. A simulation that starts
  // with the reset already low sees no reset edge, and a unit whose clock is
  // stopped would then keep its power-up state.
  logic core_in_reset;

  assign core_in_reset = ~core_rst_n;

  dbf_clock_gate u_cg_window (
    .clk         (clk),
    .enable      (w_start | ~w_done | core_in_reset),
    .test_enable (test_enable),
    .gclk        (clk_window)
  );

  dbf_clock_gate u_cg_pass_v (
    .clk         (clk),
    .enable      (p_start | ~p_done_v | core_in_reset),
    .test_enable (test_enable),
    .gclk        (clk_pass_v)
  );

  dbf_clock_gate u_cg_transpose (
    .clk         (clk),
    .enable      (p_start | ~p_done_t | core_in_reset),
    .test_enable (test_enable),
    .gclk        (clk_transpose)
  );

  dbf_clock_gate u_cg_pass_h (
    .clk         (clk),
    .enable      (p_start | ~p_done_h | core_in_reset),
    .test_enable (test_enable),
    .gclk        (clk_pass_h)
  );

  dbf_clock_gate u_cg_dering (
    .clk         (clk),
    .enable      (d_start | ~d_done | core_in_reset),
    .test_enable (test_enable),
    .gclk        (clk_dering)
  );

  // APB registers
  dbf_apb u_apb (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .set_valid       (set_valid),
    .set_cfg         (set_cfg),
    .set_take        (set_take),
    .apb_reset_seen  (apb_reset_seen),
    .set_wait        (set_wait),
    .picture_dropped (picture_dropped),
    .core_idle       (core_idle)
  );

  // Sequencer
  dbf_seq u_seq (
    .clk             (clk),
    .test_enable     (test_enable),
    .rst_n           (core_rst_n),
    .set_valid       (set_valid),
    .set_cfg         (set_cfg),
    .set_take        (set_take),
    .apb_reset_seen  (apb_reset_seen),
    .set_wait        (set_wait),
    .core_idle       (core_idle),
    .picture_dropped (picture_dropped),
    .meta_head_valid (meta_head_valid),
    .meta_head_sop   (meta_head_sop),
    .w_start         (w_start),
    .w_slot          (w_slot),
    .w_cfg           (w_cfg),
    .w_drop          (w_drop),
    .ctx_ok          (ctx_ok),
    .w_done          (w_done),
    .m_done          (m_done),
    .m_vedge         (m_vedge),
    .m_hedge         (m_hedge),
    .m_dparam        (m_dparam),
    .p_start         (p_start),
    .p_slot          (p_slot),
    .p_cfg           (p_cfg),
    .p_vedge         (p_vedge),
    .p_hedge         (p_hedge),
    .p_done_v        (p_done_v),
    .p_done_t        (p_done_t),
    .p_done_h        (p_done_h),
    .d_start         (d_start),
    .d_slot          (d_slot),
    .d_cfg           (d_cfg),
    .d_dparam        (d_dparam),
    .d_done          (d_done),
    .fbw_idle        (fbw_idle),
    .phase           (phase)
  );

  // Metadata unit and its store
  dbf_meta u_meta (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .meta_valid      (meta_valid),
    .meta_ready      (meta_ready),
    .meta_data       (meta_data),
    .meta_head_valid (meta_head_valid),
    .meta_head_sop   (meta_head_sop),
    .m_start         (w_start),
    .m_slot          (w_slot),
    .m_cfg           (w_cfg),
    .m_drop          (w_drop),
    .m_done          (m_done),
    .m_vedge         (m_vedge),
    .m_hedge         (m_hedge),
    .m_dparam        (m_dparam),
    .ms_en           (ms_en),
    .ms_we           (ms_we),
    .ms_addr         (ms_addr),
    .ms_wdata        (ms_wdata),
    .ms_rdata        (ms_rdata)
  );

  dbf_sram_256x16 u_meta_store (
    .clk   (clk),
    .en    (ms_en),
    .we    (ms_we),
    .addr  (ms_addr),
    .wdata (ms_wdata),
    .rdata (ms_rdata)
  );

  // Window unit
  dbf_window u_window (
    .clk         (clk_window),
    .rst_n       (core_rst_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .w_ib_we     (w_ib_we),
    .w_ib_addr   (w_ib_addr),
    .w_ib_wdata  (w_ib_wdata),
    .p_cw_we     (p_cw_we),
    .p_cw_addr   (p_cw_addr),
    .p_cw_wdata  (p_cw_wdata),
    .w_st_re     (w_st_re),
    .w_st_addr0  (w_st_addr0),
    .w_st_addr1  (w_st_addr1),
    .w_st_addr2  (w_st_addr2),
    .w_st_gnt    (w_st_gnt),
    .w_st_rdata0 (w_st_rdata0),
    .w_st_rdata1 (w_st_rdata1),
    .w_st_rdata2 (w_st_rdata2),
    .ctx_ok      (ctx_ok),
    .w_start     (w_start),
    .w_slot      (w_slot),
    .w_cfg       (w_cfg),
    .w_drop      (w_drop),
    .w_done      (w_done)
  );

  // P stage
  // P stage
  logic               p_tw_we;
  logic [2:0]         p_tw_column;
  logic               p_tw_half;
  logic [8*LANES-1:0] p_tw_data;
  logic               p_tr_re;
  logic [2:0]         p_tr_row;
  logic               p_tr_half;
  logic [8*LANES-1:0] p_tr_data;

  dbf_edge_pass #(
    .VERTICAL (1'b1)
  ) u_pass_v (
    .clk         (clk_pass_v),
    .clk_free    (clk),
    .test_enable (test_enable),
    .rst_n       (core_rst_n),
    .p_start     (p_start),
    .p_slot      (p_slot),
    .p_cfg       (p_cfg),
    .p_vedge     (p_vedge),
    .p_hedge     (p_hedge),
    .done        (p_done_v),
    .p_ib_re     (p_ib_re),
    .p_ib_addr   (p_ib_addr),
    .p_ib_rdata  (p_ib_rdata),
    .p_cw_we     (p_cw_we),
    .p_cw_addr   (p_cw_addr),
    .p_cw_wdata  (p_cw_wdata),
    .p_tw_we     (p_tw_we),
    .p_tw_column (p_tw_column),
    .p_tw_half   (p_tw_half),
    .p_tw_data   (p_tw_data),
    .p_tr_re     (),
    .p_tr_row    (),
    .p_tr_half   (),
    .p_tr_data   ('0),
    .p_db_we     (),
    .p_db_addr   (),
    .p_db_wdata  (),
    .p_st_we     (),
    .p_st_sel    (),
    .p_st_addr   (),
    .p_st_wdata  ()
  );

  dbf_transpose u_transpose (
    .clk         (clk_transpose),
    .clk_free    (clk),
    .test_enable (test_enable),
    .rst_n       (core_rst_n),
    .p_start     (p_start),
    .done        (p_done_t),
    .p_tw_we     (p_tw_we),
    .p_tw_column (p_tw_column),
    .p_tw_half   (p_tw_half),
    .p_tw_data   (p_tw_data),
    .p_tr_re     (p_tr_re),
    .p_tr_row    (p_tr_row),
    .p_tr_half   (p_tr_half),
    .p_tr_data   (p_tr_data)
  );

  dbf_edge_pass #(
    .VERTICAL (1'b0)
  ) u_pass_h (
    .clk         (clk_pass_h),
    .clk_free    (clk),
    .test_enable (test_enable),
    .rst_n       (core_rst_n),
    .p_start     (p_start),
    .p_slot      (p_slot),
    .p_cfg       (p_cfg),
    .p_vedge     (p_vedge),
    .p_hedge     (p_hedge),
    .done        (p_done_h),
    .p_ib_re     (),
    .p_ib_addr   (),
    .p_ib_rdata  (p_ib_rdata),
    .p_cw_we     (),
    .p_cw_addr   (),
    .p_cw_wdata  (),
    .p_tw_we     (),
    .p_tw_column (),
    .p_tw_half   (),
    .p_tw_data   (),
    .p_tr_re     (p_tr_re),
    .p_tr_row    (p_tr_row),
    .p_tr_half   (p_tr_half),
    .p_tr_data   (p_tr_data),
    .p_db_we     (p_db_we),
    .p_db_addr   (p_db_addr),
    .p_db_wdata  (p_db_wdata),
    .p_st_we     (p_st_we),
    .p_st_sel    (p_st_sel),
    .p_st_addr   (p_st_addr),
    .p_st_wdata  (p_st_wdata)
  );

  // D stage and write port
  dbf_dering u_dering (
    .clk         (clk_dering),
    .clk_free    (clk),
    .test_enable (test_enable),
    .rst_n       (core_rst_n),
    .d_start     (d_start),
    .d_slot      (d_slot),
    .d_cfg       (d_cfg),
    .d_dparam    (d_dparam),
    .d_done      (d_done),
    .d_db_re     (d_db_re),
    .d_db_addr   (d_db_addr),
    .d_db_rdata  (d_db_rdata),
    .d_st_we     (d_st_we),
    .d_st_addr   (d_st_addr),
    .d_st_wdata  (d_st_wdata),
    .d_out_valid (d_out_valid),
    .d_out_ready (d_out_ready),
    .d_out_plane (d_out_plane),
    .d_out_cw    (d_out_cw),
    .d_out_y     (d_out_y),
    .d_out_data  (d_out_data)
  );

  dbf_fbw u_fbw (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .d_cfg       (d_cfg),
    .d_out_valid (d_out_valid),
    .d_out_ready (d_out_ready),
    .d_out_plane (d_out_plane),
    .d_out_cw    (d_out_cw),
    .d_out_y     (d_out_y),
    .d_out_data  (d_out_data),
    .fbw_valid   (fbw_valid),
    .fbw_ready   (fbw_ready),
    .fbw_addr    (fbw_addr),
    .fbw_data    (fbw_data),
    .fbw_idle    (fbw_idle)
  );

  // Input buffers
  logic [1:0]  ib_en;
  logic [1:0]  ib_we;
  logic [7:0]  ib_addr [2];
  logic [63:0] ib_rdata [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (phase == k[0]) begin
        ib_en[k] = w_ib_we;
        ib_we[k] = w_ib_we;
        ib_addr[k] = w_ib_addr;
      end else begin
        ib_en[k] = p_ib_re;
        ib_we[k] = 1'b0;
        ib_addr[k] = p_ib_addr;
      end
    end
  end

  assign p_ib_rdata = phase ? ib_rdata[0] : ib_rdata[1];

  dbf_sram_256x64 u_in_buf0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .en          (ib_en[0]),
    .we          (ib_we[0]),
    .addr        (ib_addr[0]),
    .wdata       (w_ib_wdata),
    .rdata       (ib_rdata[0])
  );

  dbf_sram_256x64 u_in_buf1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .en          (ib_en[1]),
    .we          (ib_we[1]),
    .addr        (ib_addr[1]),
    .wdata       (w_ib_wdata),
    .rdata       (ib_rdata[1])
  );

  // Deblocked buffers
  logic [1:0]  db_en;
  logic [1:0]  db_we;
  logic [7:0]  db_addr [2];
  logic [63:0] db_rdata [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (phase == k[0]) begin
        db_en[k] = d_db_re;
        db_we[k] = 1'b0;
        db_addr[k] = d_db_addr;
      end else begin
        db_en[k] = p_db_we;
        db_we[k] = p_db_we;
        db_addr[k] = p_db_addr;
      end
    end
  end

  assign d_db_rdata = phase ? db_rdata[1] : db_rdata[0];

  dbf_sram_256x64 u_dbk_buf0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .en          (db_en[0]),
    .we          (db_we[0]),
    .addr        (db_addr[0]),
    .wdata       (p_db_wdata),
    .rdata       (db_rdata[0])
  );

  dbf_sram_256x64 u_dbk_buf1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .en          (db_en[1]),
    .we          (db_we[1]),
    .addr        (db_addr[1]),
    .wdata       (p_db_wdata),
    .rdata       (db_rdata[1])
  );

  // Top-neighbour stores
  logic [2:0]  st_we;
  logic [2:0]  st_en;
  logic [9:0]  st_addr [3];
  logic [63:0] st_wdata [3];

  assign st_we[0] = p_st_we & ~p_st_sel;
  assign st_we[1] = p_st_we & p_st_sel;
  assign st_we[2] = d_st_we;
  assign st_en = st_we | w_st_re;
  assign w_st_gnt = ~st_we;
  assign st_addr[0] = st_we[0] ? p_st_addr : w_st_addr0;
  assign st_addr[1] = st_we[1] ? p_st_addr : w_st_addr1;
  assign st_addr[2] = st_we[2] ? d_st_addr : w_st_addr2;
  assign st_wdata[0] = p_st_wdata;
  assign st_wdata[1] = p_st_wdata;
  assign st_wdata[2] = d_st_wdata;

  dbf_sram_1024x64 u_top_store0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .en          (st_en[0]),
    .we          (st_we[0]),
    .addr        (st_addr[0]),
    .wdata       (st_wdata[0]),
    .rdata       (w_st_rdata0)
  );

  dbf_sram_1024x64 u_top_store1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .en          (st_en[1]),
    .we          (st_we[1]),
    .addr        (st_addr[1]),
    .wdata       (st_wdata[1]),
    .rdata       (w_st_rdata1)
  );

  dbf_sram_1024x64 u_top_store2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .en          (st_en[2]),
    .we          (st_we[2]),
    .addr        (st_addr[2]),
    .wdata       (st_wdata[2]),
    .rdata       (w_st_rdata2)
  );

endmodule
