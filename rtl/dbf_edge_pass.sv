// One deblocking pass of the P stage, pass 1 with VERTICAL set and pass 2
// without. Pass 1 filters the vertical edge of each block row by row and sends
// the region's blocks to the transpose buffer a column slice a cycle, in the
// order UL, LL, UR, LR, Cb, Cr. Pass 2 reads each block back in row slices,
// filters the horizontal edges down its columns and writes the deblocked
// buffer and the top-neighbour store. Both instances follow one table of slot
// cycles from p_start, and the lanes share the filters: one in pass 1, whose
// rows arrive a cycle apart, and LANES / 4 in pass 2.
//
// Schedule, in cycles after p_start
//   input buffer reads  UL, context 0, LL, UR, context 1, LR, Cb, Cb context,
//                       Cr, Cr context, raw context rows, one a cycle
//                       (at 4 lanes the raw rows follow context 1)
//   pass 1 filter       a row one cycle after its right word lands
//   pass 1 slices       tick + SPAN * column + half, and columns 0 to 3 of
//                       UL and LL as soon as their left words are in
//   carry               four cycles after the right word lands
//   pass 2 block        tick + 8 * SPAN, row slices at + SPAN * row + half
//   pass 2 filter       group g at block + 4 * SPAN + 1 + g
//   slot length         123 cycles at 8 lanes, 150 at 4 lanes

module dbf_edge_pass
  import dbf_pkg::*;
#(
  parameter bit VERTICAL = 1'b1
) (
  input  logic                 clk,
  input  logic                 clk_free,
  input  logic                 test_enable,
  input  logic                 rst_n,
  input  logic                 p_start,
  input  dbf_slot_t            p_slot,
  input  dbf_cfg_t             p_cfg,
  input  dbf_vedge_t           p_vedge,
  input  dbf_hedge_t           p_hedge,
  output logic                 done,

  output logic                 p_ib_re,
  output logic [7:0]           p_ib_addr,
  input  logic [63:0]          p_ib_rdata,

  output logic                 p_cw_we,
  output logic [7:0]           p_cw_addr,
  output logic [63:0]          p_cw_wdata,

  output logic                 p_tw_we,
  output logic [2:0]           p_tw_column,
  output logic                 p_tw_half,
  output logic [8*LANES-1:0]   p_tw_data,

  output logic                 p_tr_re,
  output logic [2:0]           p_tr_row,
  output logic                 p_tr_half,
  input  logic [8*LANES-1:0]   p_tr_data,

  output logic                 p_db_we,
  output logic [7:0]           p_db_addr,
  output logic [63:0]          p_db_wdata,

  output logic                 p_st_we,
  output logic                 p_st_sel,
  output logic [9:0]           p_st_addr,
  output logic [63:0]          p_st_wdata
);

  localparam int SPAN = 8 / LANES;
  localparam int FILTERS = LANES / 4;
  localparam int GROUPS = 8 / FILTERS;

  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("dbf_edge_pass: LANES must be 4 or 8");
  end

  // Phases of a slot, in pass 1 emission order
  localparam int UL = 0;
  localparam int LL = 1;
  localparam int UR = 2;
  localparam int LR = 3;
  localparam int CB = 4;
  localparam int CR = 5;

  // Read kinds
  localparam logic [1:0] READ_LEFT = 2'd0;
  localparam logic [1:0] READ_RIGHT = 2'd1;
  localparam logic [1:0] READ_CONTEXT = 2'd2;
  localparam logic [1:0] READ_RAW = 2'd3;

  // Schedule table. At 8 lanes the reads run back to back. At 4 lanes the
  // ticks are 16 cycles apart and wait for pass 2 to empty an array, and the
  // right words of UL and LL come 4 cycles after their left words to leave
  // room for the early slices.
  function automatic int left_start(input int phase);
    if (SPAN == 1) begin
      case (phase)
        UL: return 0;
        LL: return 21;
        CB: return 58;
        default: return 78;
      endcase
    end
    case (phase)
      UL: return 0;
      LL: return 25;
      CB: return 72;
      default: return 92;
    endcase
  endfunction

  function automatic int right_start(input int phase);
    if (SPAN == 1) begin
      case (phase)
        UL: return 8;
        LL: return 29;
        UR: return 37;
        LR: return 50;
        CB: return 66;
        default: return 86;
      endcase
    end
    case (phase)
      UL: return 12;
      LL: return 37;
      UR: return 45;
      LR: return 64;
      CB: return 80;
      default: return 100;
    endcase
  endfunction

  function automatic int tick_start(input int phase);
    if (SPAN == 1) begin
      case (phase)
        UL: return 17;
        LL: return 38;
        UR: return 46;
        LR: return 59;
        CB: return 75;
        default: return 95;
      endcase
    end
    case (phase)
      UL: return 17;
      LL: return 42;
      UR: return 58;
      LR: return 74;
      CB: return 90;
      default: return 106;
    endcase
  endfunction

  function automatic int context_start(input int group);
    if (SPAN == 1) begin
      case (group)
        0: return 16;
        1: return 45;
        2: return 74;
        default: return 94;
      endcase
    end
    case (group)
      0: return 20;
      1: return 53;
      2: return 88;
      default: return 120;
    endcase
  endfunction

  localparam int RAW_START = (SPAN == 1) ? 98 : 58;

  function automatic bit has_left(input int phase);
    return (phase != UR) && (phase != LR);
  endfunction

  function automatic int context_count(input int group);
    return (group < 2) ? 5 : 4;
  endfunction

  function automatic int maximum(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  localparam int BLOCK_DELAY = 8 * SPAN;
  localparam int LAST_READ = maximum(maximum(RAW_START + 5, context_start(3) + 3), right_start(CR) + 7);
  localparam int LAST_PASS_V = maximum(maximum(LAST_READ, tick_start(CR) + BLOCK_DELAY - 1), right_start(CR) + 13);
  localparam int QUIET_PASS_H = tick_start(CR) + BLOCK_DELAY + maximum(BLOCK_DELAY, 4 * SPAN + 3 + GROUPS);

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [2:0] group;
    logic [3:0] index;
  } read_slot_t;

  // The slot of cycle + ahead. Groups never overlap, so their fields are ORed.
  function automatic read_slot_t read_slot(input logic [7:0] cycle, input int ahead);
    read_slot_t slot;
    logic [7:0] offset;
    slot = '0;
    for (int phase = 0; phase < 6; phase++) begin
      if (has_left(phase)) begin
        offset = cycle - 8'(left_start(phase) - ahead);
        if (offset < 8'd8) begin
          slot = slot | {1'b1, READ_LEFT, 3'(phase), offset[3:0]};
        end
      end
      offset = cycle - 8'(right_start(phase) - ahead);
      if (offset < 8'd8) begin
        slot = slot | {1'b1, READ_RIGHT, 3'(phase), offset[3:0]};
      end
    end
    for (int group = 0; group < 4; group++) begin
      offset = cycle - 8'(context_start(group) - ahead);
      if (offset < 8'(context_count(group))) begin
        slot = slot | {1'b1, READ_CONTEXT, 3'(group), offset[3:0]};
      end
    end
    offset = cycle - 8'(RAW_START - ahead);
    if (offset < 8'd6) begin
      slot = slot | {1'b1, READ_RAW, 3'd0, offset[3:0]};
    end
    return slot;
  endfunction

  // Slot counter
  logic [7:0] cycle_q;
  logic [7:0] cycle_next;
  logic       done_q;
  logic       finish;

  assign cycle_next = p_start ? 8'd1 : (done_q ? 8'd0 : cycle_q + 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= 8'd0;
    end else begin
      cycle_q <= cycle_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b1;
    end else if (p_start) begin
      done_q <= 1'b0;
    end else if (!done_q && finish) begin
      done_q <= 1'b1;
    end
  end

  assign done = done_q;

  // Cycles of the unit's own gate, for the row and block stores' gates on
  // the free clock
  logic slot;

  assign slot = p_start | ~done_q;

  always_ff @(posedge clk) begin
    if (p_start) begin
      assert (done_q) else $error("dbf_edge_pass: start while busy");
    end
  end

  read_slot_t landing;

  assign landing = done_q ? '0 : read_slot(cycle_q, -2);

  if (VERTICAL) begin : g_vertical

    // Read port
    read_slot_t issue;
    logic [7:0] issue_address;

    assign issue = p_start ? read_slot(8'd1, 0) : (done_q ? '0 : read_slot(cycle_q, 1));

    always_comb begin
      issue_address = 8'd0;
      case (issue.kind)
        READ_LEFT: begin
          case (int'(issue.group))
            UL: issue_address = 8'd72 + 8'(issue.index);
            LL: issue_address = 8'd80 + 8'(issue.index);
            CB: issue_address = 8'd88 + 8'(issue.index);
            default: issue_address = 8'd96 + 8'(issue.index);
          endcase
        end
        READ_RIGHT: begin
          case (int'(issue.group))
            UL: issue_address = {4'd0, issue.index[2:0], 1'b0};
            LL: issue_address = 8'd16 + {4'd0, issue.index[2:0], 1'b0};
            UR: issue_address = {4'd0, issue.index[2:0], 1'b1};
            LR: issue_address = 8'd16 + {4'd0, issue.index[2:0], 1'b1};
            CB: issue_address = 8'd32 + 8'(issue.index[2:0]);
            default: issue_address = 8'd40 + 8'(issue.index[2:0]);
          endcase
        end
        READ_CONTEXT: begin
          case (issue.group)
            3'd0: issue_address = 8'd51 + 8'(issue.index);
            3'd1: issue_address = 8'd59 + 8'(issue.index);
            3'd2: issue_address = 8'd64 + 8'(issue.index);
            default: issue_address = 8'd68 + 8'(issue.index);
          endcase
        end
        default: begin
          issue_address = (issue.index < 4'd3) ? 8'd48 + 8'(issue.index) : 8'd53 + 8'(issue.index);
        end
      endcase
    end

    logic       read_q;
    logic [7:0] read_address_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_q <= 1'b0;
        read_address_q <= 8'd0;
      end else begin
        read_q <= issue.valid;
        read_address_q <= issue_address;
      end
    end

    // The first read goes out in the start cycle itself, straight from
    // p_start, which the sequencer drives from a register.
    assign p_ib_re = read_q | p_start;
    assign p_ib_addr = p_start ? 8'd72 : read_address_q;

    // Left words and kept right halves, rows 0 to 7 of UL, UR and Cb in
    // entries 0 to 7 and those of LL, LR and Cr in entries 8 to 15
    logic [63:0] save_q [16];

    // Filtered pixels 4 to 7 of the left words. There are two sets, by phase
    // parity, because a block's rows are filtered while the block before
    // still leaves.
    logic [31:0] edge_q [2][8];

    function automatic logic [3:0] region(input int phase);
      return (phase == LL || phase == LR || phase == CR) ? 4'd8 : 4'd0;
    endfunction

    // Segment of the row whose right word lands
    logic        operand_q;
    logic [2:0]  operand_phase_q;
    logic [2:0]  operand_row_q;
    logic [79:0] segment_q;
    logic [31:0] operand_rest_q;
    logic        right_lands;
    logic [63:0] landing_left;

    assign right_lands = !done_q && landing.valid && (landing.kind == READ_RIGHT);
    assign landing_left = save_q[region(int'(landing.group)) + landing.index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_q <= 1'b0;
        operand_phase_q <= 3'd0;
        operand_row_q <= 3'd0;
      end else begin
        operand_q <= right_lands;
        operand_phase_q <= landing.group;
        operand_row_q <= landing.index[2:0];
      end
    end

    always_ff @(posedge clk) begin
      if (right_lands) begin
        segment_q <= {p_ib_rdata[39:0], landing_left[63:24]};
        operand_rest_q <= p_ib_rdata[63:32];
      end
    end

    // Edge of each phase
    logic       edge_enable;
    logic [4:0] edge_qp;

    always_comb begin
      case (int'(operand_phase_q))
        UL: begin
          edge_enable = p_vedge.en_b_up;
          edge_qp = p_vedge.qp_b;
        end
        LL: begin
          edge_enable = p_vedge.en_b_lo;
          edge_qp = p_vedge.qp_b;
        end
        UR: begin
          edge_enable = p_vedge.en_i_up;
          edge_qp = p_vedge.qp_i;
        end
        LR: begin
          edge_enable = p_vedge.en_i_lo;
          edge_qp = p_vedge.qp_i;
        end
        CB: begin
          edge_enable = p_vedge.en_cb;
          edge_qp = p_vedge.qp_c;
        end
        default: begin
          edge_enable = p_vedge.en_cr;
          edge_qp = p_vedge.qp_c;
        end
      endcase
    end

    logic [63:0] filtered;

    dbf_edge_lane u_filter (
      .clk      (clk),
      .load     (operand_q),
      .segment  (segment_q),
      .enable   (edge_enable),
      .qp       (edge_qp),
      .thr1     (p_cfg.thr1),
      .thr2     (p_cfg.thr2),
      .filtered (filtered)
    );

    logic        middle_q;
    logic [2:0]  middle_phase_q;
    logic [2:0]  middle_row_q;
    logic [31:0] middle_rest_q;
    logic        result_q;
    logic [2:0]  result_phase_q;
    logic [2:0]  result_row_q;
    logic [31:0] result_rest_q;
    logic [63:0] right_out;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        middle_q <= 1'b0;
        middle_phase_q <= 3'd0;
        middle_row_q <= 3'd0;
        result_q <= 1'b0;
        result_phase_q <= 3'd0;
        result_row_q <= 3'd0;
      end else begin
        middle_q <= operand_q;
        middle_phase_q <= operand_phase_q;
        middle_row_q <= operand_row_q;
        result_q <= middle_q;
        result_phase_q <= middle_phase_q;
        result_row_q <= middle_row_q;
      end
    end

    // The last four pixels of the right word skip the filter
    always_ff @(posedge clk) begin
      if (operand_q) begin
        middle_rest_q <= operand_rest_q;
      end
      if (middle_q) begin
        result_rest_q <= middle_rest_q;
      end
    end

    assign right_out = {result_rest_q, filtered[63:32]};

    for (genvar parity = 0; parity < 2; parity++) begin : g_edge_set
      for (genvar row = 0; row < 8; row++) begin : g_edge_row
        logic        load;
        logic        edge_clk;
        logic [31:0] pixels_q;

        assign load = result_q && result_phase_q[0] == 1'(parity) && result_row_q == 3'(row);
        assign edge_q[parity][row] = pixels_q;

        dbf_load_gate u_load_gate (
          .clk         (clk_free),
          .rst_n       (rst_n),
          .slot        (slot),
          .load        (load),
          .test_enable (test_enable),
          .gclk        (edge_clk)
        );

        always_ff @(posedge edge_clk) begin
          if (load) begin
            pixels_q <= filtered[31:0];
          end
        end
      end
    end

    // Right halves of UL and LL replace their left words, which the early
    // slices have read by then
    logic first_blocks;

    assign first_blocks = (int'(result_phase_q) == UL) || (int'(result_phase_q) == LL);

    logic       left_lands;
    logic [3:0] left_entry;
    logic [3:0] right_entry;

    assign left_lands = !done_q && landing.valid && landing.kind == READ_LEFT;
    assign left_entry = region(int'(landing.group)) + landing.index;
    assign right_entry = region(int'(result_phase_q)) + 4'(result_row_q);

    for (genvar entry = 0; entry < 16; entry++) begin : g_save
      logic        left_load;
      logic        right_load;
      logic        save_clk;
      logic [63:0] row_q;

      assign left_load = left_lands && left_entry == 4'(entry);
      assign right_load = result_q && first_blocks && right_entry == 4'(entry);
      assign save_q[entry] = row_q;

      dbf_load_gate u_load_gate (
        .clk         (clk_free),
        .rst_n       (rst_n),
        .slot        (slot),
        .load        (left_load | right_load),
        .test_enable (test_enable),
        .gclk        (save_clk)
      );

      always_ff @(posedge save_clk) begin
        if (left_load) begin
          row_q <= p_ib_rdata;
        end
        if (right_load) begin
          row_q <= right_out;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!done_q && landing.valid && landing.kind == READ_LEFT && result_q && first_blocks) begin
        assert (region(int'(landing.group)) + landing.index != region(int'(result_phase_q)) + 4'(result_row_q))
          else $error("dbf_edge_pass: left word and right half on one row");
      end
    end

    // Carry of the right halves of UR, LR, Cb and Cr
    logic [7:0] carry_address;

    always_comb begin
      case (int'(result_phase_q))
        UR: carry_address = 8'd72 + 8'(result_row_q);
        LR: carry_address = 8'd80 + 8'(result_row_q);
        CB: carry_address = 8'd88 + 8'(result_row_q);
        default: carry_address = 8'd96 + 8'(result_row_q);
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p_cw_we <= 1'b0;
        p_cw_addr <= 8'd0;
      end else begin
        p_cw_we <= result_q && !first_blocks;
        p_cw_addr <= carry_address;
      end
    end

    always_ff @(posedge clk) begin
      if (result_q && !first_blocks) begin
        p_cw_wdata <= right_out;
      end
    end

    // Column slices to the transpose buffer
    logic       emit;
    logic [2:0] emit_phase;
    logic [2:0] emit_column;
    logic       emit_half;
    logic [7:0] early_offset [2];
    logic [7:0] tick_offset [6];
    logic [2:0] emit_phase_q;

    // Decoded a cycle ahead for the registered port. Blocks never overlap.
    always_comb begin
      emit = 1'b0;
      emit_phase = 3'd0;
      emit_column = 3'd0;
      emit_half = 1'b0;
      for (int phase = 0; phase < 6; phase++) begin
        tick_offset[phase] = cycle_q - 8'(tick_start(phase) - 1);
        if (!done_q && tick_offset[phase] < 8'(BLOCK_DELAY) && (phase > LL || tick_offset[phase] >= 8'(4 * SPAN))) begin
          emit = 1'b1;
          emit_phase = emit_phase | 3'(phase);
          emit_column = emit_column | ((SPAN == 1) ? tick_offset[phase][2:0] : tick_offset[phase][3:1]);
          emit_half = emit_half | ((SPAN == 1) ? 1'b0 : tick_offset[phase][0]);
        end
      end
      for (int phase = 0; phase < 2; phase++) begin
        early_offset[phase] = cycle_q - 8'(left_start(phase) + 9);
        if (!done_q && early_offset[phase] < 8'(4 * SPAN)) begin
          emit = 1'b1;
          emit_phase = emit_phase | 3'(phase);
          emit_column = emit_column | ((SPAN == 1) ? early_offset[phase][2:0] : early_offset[phase][3:1]);
          emit_half = emit_half | ((SPAN == 1) ? 1'b0 : early_offset[phase][0]);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p_tw_we <= 1'b0;
        p_tw_column <= 3'd0;
        p_tw_half <= 1'b0;
        emit_phase_q <= 3'd0;
      end else begin
        p_tw_we <= emit;
        p_tw_column <= emit_column;
        p_tw_half <= emit_half;
        emit_phase_q <= emit_phase;
      end
    end

    // Columns 0 to 3 are unchanged by the edge, so they leave from the left
    // words while the filter still works on columns 4 to 7.
    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        if (!p_tw_column[2]) begin
          p_tw_data[8 * k +: 8] = save_q[region(int'(emit_phase_q)) + 4'(LANES * int'(p_tw_half) + k)][8 * p_tw_column[1:0] +: 8];
        end else begin
          p_tw_data[8 * k +: 8] = edge_q[emit_phase_q[0]][LANES * int'(p_tw_half) + k][8 * p_tw_column[1:0] +: 8];
        end
      end
    end

    assign finish = (cycle_q == 8'(LAST_PASS_V));

    // Pass 2 ports are not used here
    assign p_tr_re = 1'b0;
    assign p_tr_row = 3'd0;
    assign p_tr_half = 1'b0;
    assign p_db_we = 1'b0;
    assign p_db_addr = 8'd0;
    assign p_db_wdata = 64'd0;
    assign p_st_we = 1'b0;
    assign p_st_sel = 1'b0;
    assign p_st_addr = 10'd0;
    assign p_st_wdata = 64'd0;

  end else begin : g_horizontal

    // Context rows (v0 to v4 of the first edge of a column), the upper half
    // of the second edge, the block rows and the filter results, all as row
    // words with column j in byte j
    logic [63:0] context_q [5];
    logic [63:0] upper_q [5];
    logic [63:0] block_q [8];
    logic [63:0] result_q [8];

    // Block reads from the transpose buffer
    logic       fetch;
    logic [2:0] fetch_phase;
    logic [2:0] fetch_row;
    logic       fetch_half;
    logic [7:0] fetch_offset [6];
    logic [2:0] fetch_phase_q;

    always_comb begin
      fetch = 1'b0;
      fetch_phase = 3'd0;
      fetch_row = 3'd0;
      fetch_half = 1'b0;
      for (int phase = 0; phase < 6; phase++) begin
        fetch_offset[phase] = cycle_q - 8'(tick_start(phase) + BLOCK_DELAY - 1);
        if (!done_q && fetch_offset[phase] < 8'(BLOCK_DELAY)) begin
          fetch = 1'b1;
          fetch_phase = fetch_phase | 3'(phase);
          fetch_row = fetch_row | ((SPAN == 1) ? fetch_offset[phase][2:0] : fetch_offset[phase][3:1]);
          fetch_half = fetch_half | ((SPAN == 1) ? 1'b0 : fetch_offset[phase][0]);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p_tr_re <= 1'b0;
        p_tr_row <= 3'd0;
        p_tr_half <= 1'b0;
        fetch_phase_q <= 3'd0;
      end else begin
        p_tr_re <= fetch;
        p_tr_row <= fetch_row;
        p_tr_half <= fetch_half;
        fetch_phase_q <= fetch_phase;
      end
    end

    logic fetch_last_half;
    logic first_block;

    assign fetch_last_half = (SPAN == 1) ? 1'b1 : p_tr_half;
    assign first_block = (int'(fetch_phase_q) == UL) || (int'(fetch_phase_q) == UR);

    // The row stores below use constant part-selects under decoded enables.
    // Yosys, which the sign-off mutant runs read the RTL with, kept only one
    // part of an array word written with a variable part-select.
    for (genvar row = 0; row < 8; row++) begin : g_block_row
      logic        load;
      logic        block_clk;
      logic [63:0] row_q;

      assign load = p_tr_re && int'(p_tr_row) == row;
      assign block_q[row] = row_q;

      dbf_load_gate u_load_gate (
        .clk         (clk_free),
        .rst_n       (rst_n),
        .slot        (slot),
        .load        (load),
        .test_enable (test_enable),
        .gclk        (block_clk)
      );

      always_ff @(posedge block_clk) begin
        for (int half = 0; half < SPAN; half++) begin
          if (load && int'(p_tr_half) == half) begin
            row_q[8 * LANES * half +: 8 * LANES] <= p_tr_data;
          end
        end
      end
    end

    // Context rows from the read data. The store keeps no row 3 of a chroma
    // block, so the v0 of a chroma edge repeats v1.
    logic context_lands;

    assign context_lands = !done_q && landing.valid && landing.kind == READ_CONTEXT;

    for (genvar row = 0; row < 5; row++) begin : g_context
      logic        load;
      logic        context_clk;
      logic [63:0] row_q;

      assign context_q[row] = row_q;

      assign load = context_lands && (landing.group < 3'd2 ? landing.index[2:0] == 3'(row)
                                                             : landing.index[2:0] + 3'd1 == 3'(row)
                                                               || (row == 0 && landing.index == 4'd0));

      dbf_load_gate u_load_gate (
        .clk         (clk_free),
        .rst_n       (rst_n),
        .slot        (slot),
        .load        (load),
        .test_enable (test_enable),
        .gclk        (context_clk)
      );

      always_ff @(posedge context_clk) begin
        if (load) begin
          row_q <= p_ib_rdata;
        end
      end
    end

    // Filter group g takes columns FILTERS * g to FILTERS * g + FILTERS - 1.
    // The group and the edge are decoded a cycle ahead, so that the column
    // choice in front of the filters starts from registers.
    logic       stage1_next;
    logic [2:0] stage1_phase_next;
    logic [2:0] stage1_group_next;
    logic [7:0] stage1_offset [6];
    logic       stage1_q;
    logic [2:0] stage1_phase_q;
    logic [2:0] stage1_group_q;
    logic       stage2_q;
    logic [2:0] stage2_phase_q;
    logic [2:0] stage2_group_q;
    logic       stage3_q;
    logic [2:0] stage3_phase_q;
    logic [2:0] stage3_group_q;

    always_comb begin
      stage1_next = 1'b0;
      stage1_phase_next = 3'd0;
      stage1_group_next = 3'd0;
      for (int phase = 0; phase < 6; phase++) begin
        stage1_offset[phase] = cycle_q - 8'(tick_start(phase) + BLOCK_DELAY + 4 * SPAN);
        if (!done_q && stage1_offset[phase] < 8'(GROUPS)) begin
          stage1_next = 1'b1;
          stage1_phase_next = stage1_phase_next | 3'(phase);
          stage1_group_next = stage1_group_next | stage1_offset[phase][2:0];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_q <= 1'b0;
        stage1_phase_q <= 3'd0;
        stage1_group_q <= 3'd0;
        stage2_q <= 1'b0;
        stage2_phase_q <= 3'd0;
        stage2_group_q <= 3'd0;
        stage3_q <= 1'b0;
        stage3_phase_q <= 3'd0;
        stage3_group_q <= 3'd0;
      end else begin
        stage1_q <= stage1_next;
        stage1_phase_q <= stage1_phase_next;
        stage1_group_q <= stage1_group_next;
        stage2_q <= stage1_q;
        stage2_phase_q <= stage1_phase_q;
        stage2_group_q <= stage1_group_q;
        stage3_q <= stage2_q;
        stage3_phase_q <= stage2_phase_q;
        stage3_group_q <= stage2_group_q;
      end
    end

    logic       edge_enable;
    logic [4:0] edge_qp;
    logic       second_edge;
    logic       edge_enable_q;
    logic [4:0] edge_qp_q;
    logic       second_edge_q;

    assign second_edge = (int'(stage1_phase_next) == LL) || (int'(stage1_phase_next) == LR);

    always_comb begin
      case (int'(stage1_phase_next))
        UL: begin
          edge_enable = p_hedge.en_b0;
          edge_qp = p_hedge.qp_b0;
        end
        LL: begin
          edge_enable = p_hedge.en_i0;
          edge_qp = p_hedge.qp_i0;
        end
        UR: begin
          edge_enable = p_hedge.en_b1;
          edge_qp = p_hedge.qp_b1;
        end
        LR: begin
          edge_enable = p_hedge.en_i1;
          edge_qp = p_hedge.qp_i1;
        end
        CB: begin
          edge_enable = p_hedge.en_cb;
          edge_qp = p_hedge.qp_c;
        end
        default: begin
          edge_enable = p_hedge.en_cr;
          edge_qp = p_hedge.qp_c;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      edge_enable_q <= edge_enable;
      edge_qp_q <= edge_qp;
      second_edge_q <= second_edge;
    end

    logic [63:0] filtered [FILTERS];

    for (genvar unit = 0; unit < FILTERS; unit++) begin : g_filter
      logic [2:0]  column;
      logic [79:0] segment;

      assign column = 3'(FILTERS * int'(stage1_group_q) + unit);

      always_comb begin
        for (int i = 0; i < 5; i++) begin
          segment[8 * i +: 8] = second_edge_q ? upper_q[i][8 * column +: 8] : context_q[i][8 * column +: 8];
          segment[40 + 8 * i +: 8] = block_q[i][8 * column +: 8];
        end
      end

      dbf_edge_lane u_filter (
        .clk      (clk),
        .load     (stage1_q),
        .segment  (segment),
        .enable   (edge_enable_q),
        .qp       (edge_qp_q),
        .thr1     (p_cfg.thr1),
        .thr2     (p_cfg.thr2),
        .filtered (filtered[unit])
      );
    end

    // A filter group writes its columns of all eight result rows at once,
    // so the result words are gated by column group.
    for (genvar group = 0; group < GROUPS; group++) begin : g_result
      logic                 load;
      logic                 result_clk;
      logic [8*FILTERS-1:0] column_q [8];

      assign load = stage3_q && int'(stage3_group_q) == group;

      for (genvar k = 0; k < 8; k++) begin : g_row
        assign result_q[k][8 * FILTERS * group +: 8 * FILTERS] = column_q[k];
      end

      dbf_load_gate u_load_gate (
        .clk         (clk_free),
        .rst_n       (rst_n),
        .slot        (slot),
        .load        (load),
        .test_enable (test_enable),
        .gclk        (result_clk)
      );

      always_ff @(posedge result_clk) begin
        if (load) begin
          for (int unit = 0; unit < FILTERS; unit++) begin
            for (int k = 0; k < 8; k++) begin
              column_q[k][8 * unit +: 8] <= filtered[unit][8 * k +: 8];
            end
          end
        end
      end
    end

    // The second edge's v0 is the first edge's v8, and v1 to v4 are rows 4
    // to 7 of the upper block as they came from pass 1.
    logic        first_results;
    logic        first_clk;
    logic [63:0] upper_first_q;

    assign first_results = stage3_q && (int'(stage3_phase_q) == UL || int'(stage3_phase_q) == UR);
    assign upper_q[0] = upper_first_q;

    dbf_load_gate u_first_gate (
      .clk         (clk_free),
      .rst_n       (rst_n),
      .slot        (slot),
      .load        (first_results),
      .test_enable (test_enable),
      .gclk        (first_clk)
    );

    always_ff @(posedge first_clk) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (first_results && int'(stage3_group_q) == group) begin
          for (int unit = 0; unit < FILTERS; unit++) begin
            upper_first_q[8 * (FILTERS * group + unit) +: 8] <= filtered[unit][63:56];
          end
        end
      end
    end

    for (genvar row = 0; row < 4; row++) begin : g_upper_row
      logic        load;
      logic        upper_clk;
      logic [63:0] row_q;

      assign load = p_tr_re && first_block && p_tr_row[2] && int'(p_tr_row[1:0]) == row;
      assign upper_q[row + 1] = row_q;

      dbf_load_gate u_load_gate (
        .clk         (clk_free),
        .rst_n       (rst_n),
        .slot        (slot),
        .load        (load),
        .test_enable (test_enable),
        .gclk        (upper_clk)
      );

      always_ff @(posedge upper_clk) begin
        for (int half = 0; half < SPAN; half++) begin
          if (load && int'(p_tr_half) == half) begin
            row_q[8 * LANES * half +: 8 * LANES] <= p_tr_data;
          end
        end
      end
    end

    // Pending writes: the filter results of the last block, and rows 4 to 7
    // of a lower luma block or a chroma block, which skip the filter
    logic [7:0] result_pending_q;
    logic [2:0] result_phase_q;
    logic [3:0] raw_pending_q;
    logic [2:0] raw_phase_q;
    logic [7:0] result_grant;
    logic [3:0] raw_grant;
    logic [7:0] result_pending_next;
    logic [3:0] raw_pending_next;
    logic       result_new;
    logic       raw_new;
    logic       result_lower;
    logic       raw_lower;

    assign result_new = stage3_q && (int'(stage3_group_q) == GROUPS - 1);
    assign raw_new = p_tr_re && fetch_last_half && p_tr_row[2] && !first_block;
    assign result_lower = (int'(result_phase_q) == LL) || (int'(result_phase_q) == LR);
    assign raw_lower = (int'(raw_phase_q) == LL) || (int'(raw_phase_q) == LR);

    // Write port choices
    logic        direct;
    logic [7:0]  direct_address;
    logic        db_write;
    logic [7:0]  db_address;
    logic [63:0] db_data;
    logic        st_write;
    logic        st_allowed;
    logic        st_select;
    logic [9:0]  st_base;
    logic [9:0]  st_address;
    logic [63:0] st_data;
    logic [2:0]  db_pick;
    logic [2:0]  st_pick;
    logic        db_found;
    logic        st_found;

    // Context row 3 of a luma column and the raw context rows go straight from
    // the read data, which is held for one cycle only, so they win the port.
    always_comb begin
      direct = 1'b0;
      direct_address = 8'd0;
      if (!done_q && landing.valid && landing.kind == READ_CONTEXT && landing.group < 3'd2 && landing.index == 4'd0) begin
        direct = 1'b1;
        direct_address = {3'd0, landing.group[0], 4'd3};
      end
      if (!done_q && landing.valid && landing.kind == READ_RAW) begin
        direct = 1'b1;
        direct_address = (landing.index < 4'd3) ? 8'(landing.index) : 8'd13 + 8'(landing.index);
      end
    end

    always_comb begin
      result_grant = 8'd0;
      raw_grant = 4'd0;
      db_write = 1'b0;
      db_address = 8'd0;
      db_data = p_ib_rdata;
      db_pick = 3'd0;
      db_found = 1'b0;
      st_write = 1'b0;
      st_data = 64'd0;
      st_pick = 3'd0;
      st_found = 1'b0;

      // Deblocked buffer
      if (direct) begin
        db_write = 1'b1;
        db_address = direct_address;
      end else if (!raw_lower && raw_pending_q != 4'd0) begin
        for (int i = 3; i >= 0; i--) begin
          if (raw_pending_q[i]) begin
            db_pick = 3'(i);
          end
        end
        raw_grant[db_pick[1:0]] = 1'b1;
        db_write = 1'b1;
        db_address = ((int'(raw_phase_q) == CB) ? 8'd40 : 8'd52) + 8'(db_pick);
        db_data = block_q[4 + int'(db_pick)];
      end else begin
        for (int k = 7; k >= 0; k--) begin
          if (result_pending_q[k] && !(result_lower && k >= 4)) begin
            db_pick = 3'(k);
            db_found = 1'b1;
          end
        end
        if (db_found) begin
          result_grant[db_pick] = 1'b1;
          db_write = 1'b1;
          db_data = result_q[db_pick];
          case (int'(result_phase_q))
            UL: db_address = 8'd4 + 8'(db_pick);
            LL: db_address = 8'd12 + 8'(db_pick);
            UR: db_address = 8'd20 + 8'(db_pick);
            LR: db_address = 8'd28 + 8'(db_pick);
            CB: db_address = 8'd32 + 8'(db_pick);
            default: db_address = 8'd44 + 8'(db_pick);
          endcase
        end
      end

      // Top-neighbour store
      if (raw_lower && raw_pending_q != 4'd0) begin
        for (int i = 3; i >= 0; i--) begin
          if (raw_pending_q[i]) begin
            st_pick = 3'(i + 4);
          end
        end
        raw_grant[st_pick[1:0]] = 1'b1;
        st_write = 1'b1;
        st_data = block_q[st_pick];
      end else if (result_lower) begin
        for (int k = 7; k >= 4; k--) begin
          if (result_pending_q[k]) begin
            st_pick = 3'(k - 4);
            st_found = 1'b1;
          end
        end
        if (st_found) begin
          result_grant[4 + int'(st_pick)] = 1'b1;
          st_write = 1'b1;
          st_data = result_q[4 + int'(st_pick)];
        end
      end
    end

    // Rows of the lower block of column h = 0 go to store 1 at the previous
    // MB's words, those of column h = 1 to store 0.
    assign st_select = raw_lower ? (int'(raw_phase_q) == LL) : (int'(result_phase_q) == LL);
    assign st_base = st_select ? 10'({p_slot.mx - 8'd1, 3'd0}) : 10'({p_slot.mx, 3'd0});
    assign st_allowed = (p_slot.my < p_cfg.height_mb) && (st_select ? (p_slot.mx != 8'd0) : (p_slot.mx < p_cfg.width_mb));
    assign st_address = st_base + 10'(st_pick);

    assign result_pending_next = result_new ? 8'hFF : (result_pending_q & ~result_grant);
    assign raw_pending_next = raw_new ? ((raw_pending_q & ~raw_grant) | (4'd1 << p_tr_row[1:0])) : (raw_pending_q & ~raw_grant);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_pending_q <= 8'd0;
        result_phase_q <= 3'd0;
        raw_pending_q <= 4'd0;
        raw_phase_q <= 3'd0;
      end else if (p_start) begin
        result_pending_q <= 8'd0;
        raw_pending_q <= 4'd0;
      end else begin
        result_pending_q <= result_pending_next;
        raw_pending_q <= raw_pending_next;
        if (result_new) begin
          result_phase_q <= stage3_phase_q;
        end
        if (raw_new) begin
          raw_phase_q <= fetch_phase_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!p_start) begin
        assert (!(stage3_q && (result_pending_q & ~result_grant) != 8'd0))
          else $error("dbf_edge_pass: filter result overwritten before it was written");
        assert (!(p_tr_re && p_tr_row[2] && raw_pending_q[p_tr_row[1:0]] && !raw_grant[p_tr_row[1:0]]))
          else $error("dbf_edge_pass: raw row overwritten before it was written");
        assert (!(raw_new && raw_pending_q != 4'd0 && raw_phase_q != fetch_phase_q))
          else $error("dbf_edge_pass: raw rows of two blocks pending");
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p_db_we <= 1'b0;
        p_db_addr <= 8'd0;
        p_st_we <= 1'b0;
        p_st_sel <= 1'b0;
        p_st_addr <= 10'd0;
      end else begin
        p_db_we <= db_write && !done_q;
        p_db_addr <= db_address;
        p_st_we <= st_write && st_allowed && !done_q;
        p_st_sel <= st_select;
        p_st_addr <= st_address;
      end
    end

    always_ff @(posedge clk) begin
      if (db_write) begin
        p_db_wdata <= db_data;
      end
      if (st_write) begin
        p_st_wdata <= st_data;
      end
    end

    // Done rises at the edge that ends the last write, once nothing is pending
    assign finish = (cycle_q >= 8'(QUIET_PASS_H)) && (result_pending_q == 8'd0) && (raw_pending_q == 4'd0)
                  && !direct && !stage2_q && !stage3_q && !raw_new;

    // Pass 1 ports are not used here
    assign p_ib_re = 1'b0;
    assign p_ib_addr = 8'd0;
    assign p_cw_we = 1'b0;
    assign p_cw_addr = 8'd0;
    assign p_cw_wdata = 64'd0;
    assign p_tw_we = 1'b0;
    assign p_tw_column = 3'd0;
    assign p_tw_half = 1'b0;
    assign p_tw_data = '0;

  end

endmodule
