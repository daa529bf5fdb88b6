// Metadata unit
//
// The unit takes one metadata word for each slot that has a macroblock, keeps
// its 16-bit record in the metadata store at 128*(my mod 2) + mx and the left
// neighbour in a register, and reads the two records above from the store.
// From the four records around the slot it forms the edge enables and
// quantizers, which the sequencer hands to pass 1 and pass 2 one slot later
// and to deringing two slots later. Records of macroblocks outside the picture
// are read as zero so that no stale or unknown store word reaches the passes.

module dbf_meta
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        meta_valid,
  output logic        meta_ready,
  input  logic [31:0] meta_data,

  output logic        meta_head_valid,
  output logic        meta_head_sop,

  input  logic        m_start,
  input  dbf_slot_t   m_slot,
  input  dbf_cfg_t    m_cfg,
  input  logic        m_drop,
  output logic        m_done,
  output dbf_vedge_t  m_vedge,
  output dbf_hedge_t  m_hedge,
  output dbf_dparam_t m_dparam,

  output logic        ms_en,
  output logic        ms_we,
  output logic [7:0]  ms_addr,
  output logic [15:0] ms_wdata,
  input  logic [15:0] ms_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ_UP_LEFT,
    READ_UP,
    CAPTURE_UP_LEFT,
    CAPTURE_UP,
    TAKE,
    EVALUATE,
    DROP
  } state_t;

  state_t state_q;

  logic [13:0] head_q;
  logic        head_valid_q;
  logic        head_valid_next;
  logic        head_take;

  logic [12:0] current_q;
  logic [12:0] left_q;
  logic [12:0] up_left_q;
  logic [12:0] up_q;

  // Quantizer, 0 read as 1
  function automatic logic [4:0] quant(input logic [12:0] record);
    logic [4:0] qp;
    qp = record[4:0];
    if (qp == 5'd0) begin
      qp = 5'd1;
    end
    return qp;
  endfunction

  // Rounded mean of two quantizers
  function automatic logic [4:0] mean_quant(input logic [12:0] a, input logic [12:0] b);
    logic [5:0] sum;
    sum = {1'b0, quant(a)} + {1'b0, quant(b)} + 6'd1;
    return sum[5:1];
  endfunction

  // Intra, or block k coded in a macroblock that is not skipped
  function automatic logic active(input logic [12:0] record, input int k);
    logic intra;
    logic skipped;
    intra = (record[6:5] == 2'd0);
    skipped = (record[6:5] == 2'd2);
    return intra | (record[7 + k] & ~skipped);
  endfunction

  // Head of the metadata stream
  assign meta_head_valid = head_valid_q;
  assign meta_head_sop = head_q[13];

  assign head_valid_next = (meta_valid & meta_ready) | (head_valid_q & ~head_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_q <= '0;
      meta_ready <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      meta_ready <= ~head_valid_next;
      if (meta_valid & meta_ready) begin
        head_q <= meta_data[13:0];
      end
    end
  end

  // Neighbours of the slot
  logic has_up_left;
  logic has_up;
  logic inside_x;
  logic inside_y;

  assign inside_x = (m_slot.mx < m_cfg.width_mb);
  assign inside_y = ({1'b0, m_slot.my} < {1'b0, m_cfg.height_mb});
  assign has_up_left = (m_slot.mx != 8'd0) & (m_slot.my != 7'd0);
  assign has_up = inside_x & (m_slot.my != 7'd0);

  // Store port
  logic       above_row;
  logic [6:0] left_column;

  assign above_row = ~m_slot.my[0];
  assign left_column = m_slot.mx[6:0] - 7'd1;

  always_comb begin
    ms_en = 1'b0;
    ms_we = 1'b0;
    ms_addr = {m_slot.my[0], m_slot.mx[6:0]};
    ms_wdata = {3'b000, head_q[12:0]};
    case (state_q)
      READ_UP_LEFT: begin
        ms_en = has_up_left;
        ms_addr = {above_row, left_column};
      end
      READ_UP: begin
        ms_en = has_up;
        ms_addr = {above_row, m_slot.mx[6:0]};
      end
      TAKE: begin
        ms_en = head_valid_q;
        ms_we = head_valid_q;
      end
      default: begin
      end
    endcase
  end

  assign head_take = ((state_q == TAKE) | (state_q == DROP)) & head_valid_q;

  // Slot sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      m_done <= 1'b1;
    end else begin
      case (state_q)
        IDLE: begin
          if (m_start) begin
            m_done <= 1'b0;
            if (m_drop) begin
              state_q <= DROP;
            end else begin
              state_q <= READ_UP_LEFT;
            end
          end
        end
        READ_UP_LEFT: begin
          state_q <= READ_UP;
        end
        READ_UP: begin
          state_q <= CAPTURE_UP_LEFT;
        end
        CAPTURE_UP_LEFT: begin
          state_q <= CAPTURE_UP;
        end
        CAPTURE_UP: begin
          if (m_slot.has_mb) begin
            state_q <= TAKE;
          end else begin
            state_q <= EVALUATE;
          end
        end
        TAKE: begin
          if (head_valid_q) begin
            state_q <= EVALUATE;
          end
        end
        EVALUATE: begin
          state_q <= IDLE;
          m_done <= 1'b1;
        end
        DROP: begin
          if (head_valid_q) begin
            state_q <= IDLE;
            m_done <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
          m_done <= 1'b1;
        end
      endcase
    end
  end

  // Records around the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q <= '0;
      left_q <= '0;
      up_left_q <= '0;
      up_q <= '0;
    end else begin
      if (state_q == CAPTURE_UP_LEFT) begin
        up_left_q <= has_up_left ? ms_rdata[12:0] : 13'd0;
      end
      if (state_q == CAPTURE_UP) begin
        up_q <= has_up ? ms_rdata[12:0] : 13'd0;
        current_q <= 13'd0;
      end
      if (head_take & (state_q == TAKE)) begin
        current_q <= head_q[12:0];
      end
      if (state_q == EVALUATE) begin
        left_q <= current_q;
      end
    end
  end

  // Border terms
  logic        deblock;
  logic        deblock_chroma;
  logic        col_left;
  logic        col_inside;
  logic        row_up;
  logic        row_inside;
  logic [11:0] line_base;
  logic        luma_edge_ok;
  logic        luma_inner_ok;
  logic        chroma_edge_ok;
  logic        vertical_ok;

  assign deblock = m_cfg.dbk_en;
  assign deblock_chroma = m_cfg.dbk_en & ~m_cfg.c_dbk_off;
  assign col_left = (m_slot.mx != 8'd0);
  assign col_inside = inside_x;
  assign row_up = (m_slot.my != 7'd0);
  assign row_inside = inside_y;
  assign line_base = {1'b0, m_slot.my, 4'd0};
  assign luma_edge_ok = (line_base + 12'd4) < {1'b0, m_cfg.height};
  assign luma_inner_ok = (line_base + 12'd12) < {1'b0, m_cfg.height};
  assign chroma_edge_ok = ({2'b00, m_slot.my, 3'd0} + 12'd4) < {2'b00, m_cfg.height[10:1]};
  assign vertical_ok = col_left & col_inside & row_inside;

  // Edge records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_vedge <= '0;
      m_hedge <= '0;
      m_dparam <= '0;
    end else if (state_q == EVALUATE) begin
      m_vedge.en_b_up <= deblock & vertical_ok & (active(left_q, 1) | active(current_q, 0));
      m_vedge.en_b_lo <= deblock & vertical_ok & (active(left_q, 3) | active(current_q, 2));
      m_vedge.qp_b <= mean_quant(left_q, current_q);
      m_vedge.en_i_up <= deblock & col_inside & row_inside & (active(current_q, 0) | active(current_q, 1));
      m_vedge.en_i_lo <= deblock & col_inside & row_inside & (active(current_q, 2) | active(current_q, 3));
      m_vedge.qp_i <= quant(current_q);
      m_vedge.en_cb <= deblock_chroma & vertical_ok & (active(left_q, 4) | active(current_q, 4));
      m_vedge.en_cr <= deblock_chroma & vertical_ok & (active(left_q, 5) | active(current_q, 5));
      m_vedge.qp_c <= mean_quant(left_q, current_q);

      m_hedge.en_b0 <= deblock & col_left & row_up & luma_edge_ok & (active(up_left_q, 3) | active(left_q, 1));
      m_hedge.qp_b0 <= mean_quant(up_left_q, left_q);
      m_hedge.en_b1 <= deblock & col_inside & row_up & luma_edge_ok & (active(up_q, 2) | active(current_q, 0));
      m_hedge.qp_b1 <= mean_quant(up_q, current_q);
      m_hedge.en_i0 <= deblock & col_left & luma_inner_ok & (active(left_q, 1) | active(left_q, 3));
      m_hedge.qp_i0 <= quant(left_q);
      m_hedge.en_i1 <= deblock & col_inside & luma_inner_ok & (active(current_q, 0) | active(current_q, 2));
      m_hedge.qp_i1 <= quant(current_q);
      m_hedge.en_cb <= deblock_chroma & col_left & row_up & chroma_edge_ok & (active(up_left_q, 4) | active(left_q, 4));
      m_hedge.en_cr <= deblock_chroma & col_left & row_up & chroma_edge_ok & (active(up_left_q, 5) | active(left_q, 5));
      m_hedge.qp_c <= mean_quant(up_left_q, left_q);

      m_dparam.qp_ul <= quant(up_left_q);
      m_dparam.qp_ur <= quant(up_q);
      m_dparam.qp_ll <= quant(left_q);
      m_dparam.qp_lr <= quant(current_q);
      m_dparam.qp_c <= quant(left_q);
    end
  end

endmodule
