// The P stage on one clock, as the proof sees it. Starts come only while all
// three units are done, as the sequencer gives them. DELAY holds back pass
// 2's reads of the transpose buffer, so that the proof can be shown to fail.

module handoff_top
  import dbf_pkg::*;
#(
  parameter int DELAY = 0
) (
  input  logic        clk,
  input  logic        reset_request,
  input  logic        start_request,
  input  dbf_slot_t   p_slot,
  input  dbf_cfg_t    p_cfg,
  input  dbf_vedge_t  p_vedge,
  input  dbf_hedge_t  p_hedge,
  input  logic [63:0] p_ib_rdata
);

  // Reset for the first two cycles, and again on request
  logic [1:0] boot_q = 2'b00;
  logic       rst_n;

  always_ff @(posedge clk) begin
    boot_q <= {boot_q[0], 1'b1};
  end

  assign rst_n = boot_q[1] & ~reset_request;

  logic done_v;
  logic done_t;
  logic done_h;
  logic p_start;

  assign p_start = start_request & done_v & done_t & done_h;

  logic               p_tw_we;
  logic [2:0]         p_tw_column;
  logic               p_tw_half;
  logic [8*LANES-1:0] p_tw_data;
  logic               read_enable;
  logic [2:0]         read_row;
  logic               read_half;
  logic               p_tr_re;
  logic [2:0]         p_tr_row;
  logic               p_tr_half;
  logic [8*LANES-1:0] p_tr_data;

  dbf_edge_pass #(
    .VERTICAL (1'b1)
  ) u_pass_v (
    .clk         (clk),
    .clk_free    (clk),
    .test_enable (1'b0),
    .rst_n       (rst_n),
    .p_start     (p_start),
    .p_slot      (p_slot),
    .p_cfg       (p_cfg),
    .p_vedge     (p_vedge),
    .p_hedge     (p_hedge),
    .done        (done_v),
    .p_ib_re     (),
    .p_ib_addr   (),
    .p_ib_rdata  (p_ib_rdata),
    .p_cw_we     (),
    .p_cw_addr   (),
    .p_cw_wdata  (),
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
    .clk         (clk),
    .clk_free    (clk),
    .test_enable (1'b0),
    .rst_n       (rst_n),
    .p_start     (p_start),
    .done        (done_t),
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
    .clk         (clk),
    .clk_free    (clk),
    .test_enable (1'b0),
    .rst_n       (rst_n),
    .p_start     (p_start),
    .p_slot      (p_slot),
    .p_cfg       (p_cfg),
    .p_vedge     (p_vedge),
    .p_hedge     (p_hedge),
    .done        (done_h),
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
    .p_tr_re     (read_enable),
    .p_tr_row    (read_row),
    .p_tr_half   (read_half),
    .p_tr_data   (p_tr_data),
    .p_db_we     (),
    .p_db_addr   (),
    .p_db_wdata  (),
    .p_st_we     (),
    .p_st_sel    (),
    .p_st_addr   (),
    .p_st_wdata  ()
  );

  if (DELAY == 0) begin : g_direct
    assign p_tr_re = read_enable;
    assign p_tr_row = read_row;
    assign p_tr_half = read_half;
  end else begin : g_delayed
    logic [4:0] read_q [DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < DELAY; i++) begin
          read_q[i] <= 5'd0;
        end
      end else begin
        read_q[0] <= {read_enable, read_row, read_half};
        for (int i = 1; i < DELAY; i++) begin
          read_q[i] <= read_q[i - 1];
        end
      end
    end

    assign {p_tr_re, p_tr_row, p_tr_half} = read_q[DELAY - 1];
  end

endmodule
