// Deringing stage
//
// Each slot reads the 56 words of the deblocked buffer in order and derings
// the four luma blocks and the two chroma blocks among them, one 8x8 block at
// a time. A block's rows wait in a short row queue while its max, min and
// threshold are found, then pass through a three-row window, the column sums
// and the clip, and leave as one word a row for the write port or the chroma
// store. Chroma rows taken from the block above go through unchanged.

module dbf_dering
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        clk_free,
  input  logic        test_enable,
  input  logic        rst_n,

  input  logic        d_start,
  input  dbf_slot_t   d_slot,
  input  dbf_cfg_t    d_cfg,
  input  dbf_dparam_t d_dparam,
  output logic        d_done,

  output logic        d_db_re,
  output logic [7:0]  d_db_addr,
  input  logic [63:0] d_db_rdata,

  output logic        d_st_we,
  output logic [9:0]  d_st_addr,
  output logic [63:0] d_st_wdata,

  output logic        d_out_valid,
  input  logic        d_out_ready,
  output logic [1:0]  d_out_plane,
  output logic [9:0]  d_out_cw,
  output logic [11:0] d_out_y,
  output logic [63:0] d_out_data
);

  localparam int WORDS   = 56;
  localparam int DEPTH   = 8;
  localparam int FILTERS = (LANES >= 8) ? 8 : 4;
  localparam int GROUPS  = 8 / FILTERS;

  // Rows of a slot
  typedef struct packed {
    logic       chroma;
    logic [1:0] plane;
    logic       filtered;
    logic       first;
    logic       last;
    logic [3:0] line;
    logic       high;
    logic [2:0] block;
    logic       store;
  } row_info_t;

  function automatic row_info_t decode(input logic [5:0] index);
    row_info_t  info;
    logic [5:0] offset;
    info = '0;
    if (index < 6'd32) begin
      info.plane    = 2'd0;
      info.filtered = 1'b1;
      info.first    = (index[2:0] == 3'd0);
      info.last     = (index[2:0] == 3'd7);
      info.line     = index[3:0];
      info.high     = index[4];
      info.block    = {1'b0, index[4:3]};
    end else begin
      offset        = (index < 6'd44) ? index - 6'd32 : index - 6'd44;
      info.chroma   = 1'b1;
      info.plane    = (index < 6'd44) ? 2'd1 : 2'd2;
      info.filtered = (offset >= 6'd4);
      info.first    = (offset == 6'd0) || (offset == 6'd4);
      info.last     = (offset == 6'd11);
      info.line     = offset[3:0];
      info.block    = 3'd4;
      info.store    = (offset >= 6'd8);
    end
    return info;
  endfunction

  // Line of a row in its plane, signed
  function automatic logic [12:0] line_y(input row_info_t info, input logic [6:0] my);
    if (info.chroma) begin
      return {3'b0, my, 3'b0} + {9'b0, info.line} - 13'd4;
    end
    return {2'b0, my, 4'b0} + {9'b0, info.line} - 13'd8;
  endfunction

  function automatic logic [7:0] byte_max(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [7:0] byte_min(input logic [7:0] a, input logic [7:0] b);
    return (a < b) ? a : b;
  endfunction

  logic [10:0] luma_height;
  logic [10:0] chroma_height;

  assign luma_height   = d_cfg.height;
  assign chroma_height = {1'b0, d_cfg.height[10:1]};

  logic stall;
  logic pop;

  // Reads of the deblocked buffer
  logic [5:0]  read_index;
  logic [3:0]  reserved;
  logic        read_d1;
  logic        read_d2;
  logic        issue;

  // A read is issued only when its row is sure of a queue entry, counting
  // the reads in flight, because buffer data cannot be held off once asked for.
  assign issue = !d_done && (read_index != 6'(WORDS)) && ((reserved != 4'(DEPTH)) || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      reserved   <= '0;
      d_db_re    <= 1'b0;
      d_db_addr  <= '0;
      read_d1    <= 1'b0;
      read_d2    <= 1'b0;
    end else if (d_start) begin
      read_index <= '0;
      reserved   <= '0;
      d_db_re    <= 1'b0;
      read_d1    <= 1'b0;
      read_d2    <= 1'b0;
    end else begin
      d_db_re  <= issue;
      read_d1  <= d_db_re;
      read_d2  <= read_d1;
      reserved <= reserved + 4'(issue) - 4'(pop);
      if (issue) begin
        d_db_addr  <= {2'b0, read_index};
        read_index <= read_index + 6'd1;
      end
    end
  end

  // Row queue
  logic [63:0] queue [DEPTH];
  logic [3:0]  count;
  logic [5:0]  push_index;
  logic [5:0]  pop_index;
  logic        push;

  assign push = read_d2;

  // Cycles of the unit's own gate, for the gates of the row registers
  logic slot;

  assign slot = d_start | ~d_done;

  // Each entry loads at a push into it and, while a pop shifts the queue, from
  // the entry above.
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic        push_here;
    logic        shift_here;
    logic        entry_clk;
    logic [63:0] row_q;

    assign push_here = push && (pop ? 4'(i) == count - 4'd1 : 4'(i) == count);
    assign shift_here = pop && !push_here && i < DEPTH - 1;
    assign queue[i] = row_q;

    dbf_load_gate u_load_gate (
      .clk         (clk_free),
      .rst_n       (rst_n),
      .slot        (slot),
      .load        (push_here | shift_here),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push_here) begin
        row_q <= d_db_rdata;
      end else if (shift_here) begin
        row_q <= queue[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      push_index <= '0;
      pop_index  <= '0;
    end else if (d_start) begin
      count      <= '0;
      push_index <= '0;
      pop_index  <= '0;
    end else begin
      count <= count + 4'(push) - 4'(pop);
      if (push) begin
        push_index <= push_index + 6'd1;
      end
      if (pop) begin
        pop_index <= pop_index + 6'd1;
      end
    end
  end

  // Row max and min
  row_info_t  push_info;
  logic [7:0] pair_max [4];
  logic [7:0] pair_min [4];
  logic [7:0] half_max [2];
  logic [7:0] half_min [2];

  assign push_info = decode(push_index);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (d_db_rdata[16*i +: 8] > d_db_rdata[16*i + 8 +: 8]) begin
        pair_max[i] = d_db_rdata[16*i +: 8];
        pair_min[i] = d_db_rdata[16*i + 8 +: 8];
      end else begin
        pair_max[i] = d_db_rdata[16*i + 8 +: 8];
        pair_min[i] = d_db_rdata[16*i +: 8];
      end
    end
    for (int i = 0; i < 2; i++) begin
      half_max[i] = byte_max(pair_max[2*i], pair_max[2*i + 1]);
      half_min[i] = byte_min(pair_min[2*i], pair_min[2*i + 1]);
    end
  end

  logic [12:0] push_y;
  logic [10:0] push_height;
  logic        push_visible;
  logic [4:0]  push_qp;

  assign push_y       = line_y(push_info, d_slot.my);
  assign push_height  = push_info.chroma ? chroma_height : luma_height;
  assign push_visible = $signed(push_y) < $signed({2'b0, push_height});

  always_comb begin
    case (push_info.block)
      3'd0:    push_qp = d_dparam.qp_ul;
      3'd1:    push_qp = d_dparam.qp_ll;
      3'd2:    push_qp = d_dparam.qp_ur;
      3'd3:    push_qp = d_dparam.qp_lr;
      default: push_qp = d_dparam.qp_c;
    endcase
  end

  logic       row_valid;
  logic       row_first;
  logic       row_last;
  logic       row_visible;
  logic [3:0] row_md;
  logic [7:0] half_max_q [2];
  logic [7:0] half_min_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid   <= 1'b0;
      row_first   <= 1'b0;
      row_last    <= 1'b0;
      row_visible <= 1'b0;
    end else if (d_start) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= push && push_info.filtered;
      if (push) begin
        row_first   <= push_info.first;
        row_last    <= push_info.last;
        row_visible <= push_visible;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      row_md     <= push_qp[4:1];
      half_max_q <= half_max;
      half_min_q <= half_min;
    end
  end

  // Block max, min and threshold
  logic [7:0] row_max;
  logic [7:0] row_min;
  logic [7:0] block_max;
  logic [7:0] block_min;
  logic       block_any;
  logic [7:0] sum_max;
  logic [7:0] sum_min;
  logic       sum_any;
  logic [8:0] sum_range;

  assign row_max = byte_max(half_max_q[0], half_max_q[1]);
  assign row_min = byte_min(half_min_q[0], half_min_q[1]);

  always_comb begin
    if (row_first) begin
      sum_max = row_max;
      sum_min = row_min;
      sum_any = row_visible;
    end else if (row_visible) begin
      sum_max = byte_max(block_max, row_max);
      sum_min = byte_min(block_min, row_min);
      sum_any = block_any;
    end else begin
      sum_max = block_max;
      sum_min = block_min;
      sum_any = block_any;
    end
    sum_range = {1'b0, sum_max} - {1'b0, sum_min};
  end

  logic       ready_valid;
  logic [7:0] ready_thr;
  logic       ready_active;
  logic [3:0] ready_md;
  logic       ready_take;
  logic       ready_set;

  assign ready_set = row_valid && row_last;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      block_max <= sum_max;
      block_min <= sum_min;
    end
    if (ready_set) begin
      ready_thr <= 8'(({1'b0, sum_max} + {1'b0, sum_min} + 9'd1) >> 1);
      ready_md  <= row_md;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid  <= 1'b0;
      ready_active <= 1'b0;
      block_any    <= 1'b0;
    end else if (d_start) begin
      ready_valid <= 1'b0;
    end else begin
      if (row_valid) begin
        block_any <= sum_any;
      end
      if (ready_set) begin
        ready_valid  <= 1'b1;
        ready_active <= d_cfg.dr_en && sum_any && (sum_range >= {1'b0, d_cfg.dr_range});
      end else if (ready_take) begin
        ready_valid <= 1'b0;
      end
    end
  end

  // Window of three rows
  logic [63:0] prev_row;
  logic [7:0]  prev_bits;
  logic [63:0] cur_row;
  logic [7:0]  cur_bits;
  logic        cur_valid;
  logic [5:0]  cur_index;
  logic        cur_first;
  logic        cur_visible;
  logic        cur_last_visible;
  logic [7:0]  window_thr;
  logic        window_active;
  logic [3:0]  window_md;
  logic        need_down;
  logic        step;
  logic        f1_free;

  logic [63:0] head;
  logic        head_valid;
  row_info_t   head_info;
  logic [12:0] head_y;
  logic [10:0] head_height;
  logic        head_visible;
  logic        head_last_visible;
  logic        head_waits;
  logic [7:0]  head_thr;
  logic [7:0]  head_bits;

  assign head       = queue[0];
  assign head_valid = (count != 4'd0);
  assign head_info  = decode(pop_index);
  assign head_waits = head_info.filtered && head_info.first;
  assign head_thr   = head_waits ? ready_thr : window_thr;

  assign head_y            = line_y(head_info, d_slot.my);
  assign head_height       = head_info.chroma ? chroma_height : luma_height;
  assign head_visible      = $signed(head_y) < $signed({2'b0, head_height});
  assign head_last_visible = head_info.last || ($signed(head_y + 13'd1) >= $signed({2'b0, head_height}));

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      head_bits[c] = (head[8*c +: 8] >= head_thr);
    end
  end

  assign need_down  = window_active && cur_visible && !cur_last_visible;
  assign step       = cur_valid && f1_free && (!need_down || head_valid);
  assign pop        = head_valid && (!cur_valid || step) && (!head_waits || ready_valid);
  assign ready_take = pop && head_waits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid        <= 1'b0;
      cur_index        <= '0;
      cur_first        <= 1'b0;
      cur_visible      <= 1'b0;
      cur_last_visible <= 1'b0;
      window_active    <= 1'b0;
    end else if (d_start) begin
      cur_valid <= 1'b0;
    end else begin
      if (pop) begin
        cur_valid        <= 1'b1;
        cur_index        <= pop_index;
        cur_first        <= head_info.first;
        cur_visible      <= head_visible;
        cur_last_visible <= head_last_visible;
      end else if (step) begin
        cur_valid <= 1'b0;
      end
      if (pop && head_info.first) begin
        window_active <= head_info.filtered && ready_active && !(head_info.chroma && d_cfg.c_dr_off);
      end
    end
  end

  logic step_clk;
  logic pop_clk;

  dbf_load_gate u_step_gate (
    .clk         (clk_free),
    .rst_n       (rst_n),
    .slot        (slot),
    .load        (step),
    .test_enable (test_enable),
    .gclk        (step_clk)
  );

  dbf_load_gate u_pop_gate (
    .clk         (clk_free),
    .rst_n       (rst_n),
    .slot        (slot),
    .load        (pop),
    .test_enable (test_enable),
    .gclk        (pop_clk)
  );

  always_ff @(posedge step_clk) begin
    if (step) begin
      prev_row  <= cur_row;
      prev_bits <= cur_bits;
    end
  end

  always_ff @(posedge pop_clk) begin
    if (pop) begin
      cur_row  <= head;
      cur_bits <= head_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_info.first) begin
      window_thr <= ready_thr;
      window_md  <= ready_md;
    end
  end

  // Column sums and uniformity
  logic [63:0] up_row;
  logic [7:0]  up_bits;
  logic [63:0] down_row;
  logic [7:0]  down_bits;
  logic [9:0]  column_sum [8];
  logic [7:0]  smooth;

  assign up_row    = cur_first ? cur_row : prev_row;
  assign up_bits   = cur_first ? cur_bits : prev_bits;
  assign down_row  = need_down ? head : cur_row;
  assign down_bits = need_down ? head_bits : cur_bits;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      column_sum[c] = {2'b0, up_row[8*c +: 8]} + {1'b0, cur_row[8*c +: 8], 1'b0} + {2'b0, down_row[8*c +: 8]};
    end
    for (int c = 0; c < 8; c++) begin
      logic [8:0] bits;
      int         left;
      int         right;
      left  = (c == 0) ? 0 : c - 1;
      right = (c == 7) ? 7 : c + 1;
      bits  = {up_bits[left], up_bits[c], up_bits[right],
               cur_bits[left], cur_bits[c], cur_bits[right],
               down_bits[left], down_bits[c], down_bits[right]};
      smooth[c] = window_active && cur_visible && ((bits == 9'h000) || (bits == 9'h1ff));
    end
  end

  logic        f1_valid;
  logic [9:0]  f1_sum [8];
  logic [63:0] f1_row;
  logic [7:0]  f1_smooth;
  logic [3:0]  f1_md;
  logic [5:0]  f1_index;
  logic        f1_take;

  assign f1_free = !f1_valid || f1_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid  <= 1'b0;
      f1_smooth <= '0;
      f1_index  <= '0;
    end else if (d_start) begin
      f1_valid <= 1'b0;
    end else if (step) begin
      f1_valid  <= 1'b1;
      f1_smooth <= smooth;
      f1_index  <= cur_index;
    end else if (f1_take) begin
      f1_valid <= 1'b0;
    end
  end

  always_ff @(posedge step_clk) begin
    if (step) begin
      f1_sum <= column_sum;
      f1_row <= cur_row;
      f1_md  <= window_md;
    end
  end

  // Filter and clip
  logic                   group;
  logic [2:0]             column_base;
  logic [8*FILTERS - 1:0] result;

  assign column_base = (GROUPS == 2 && group) ? 3'd4 : 3'd0;

  always_comb begin
    for (int u = 0; u < FILTERS; u++) begin
      logic [2:0]  c;
      logic [2:0]  left;
      logic [2:0]  right;
      logic [11:0] total;
      logic [7:0]  mean;
      logic [7:0]  pixel;
      logic [8:0]  upper;
      logic [8:0]  floor_sum;
      c         = column_base + 3'(u);
      left      = (c == 3'd0) ? 3'd0 : c - 3'd1;
      right     = (c == 3'd7) ? 3'd7 : c + 3'd1;
      total     = {2'b0, f1_sum[left]} + {1'b0, f1_sum[c], 1'b0} + {2'b0, f1_sum[right]} + 12'd8;
      mean      = total[11:4];
      pixel     = f1_row[8*c +: 8];
      upper     = {1'b0, pixel} + {5'b0, f1_md};
      floor_sum = {1'b0, mean} + {5'b0, f1_md};
      if (!f1_smooth[c]) begin
        result[8*u +: 8] = pixel;
      end else if (floor_sum < {1'b0, pixel}) begin
        result[8*u +: 8] = pixel - {4'b0, f1_md};
      end else if ({1'b0, mean} > upper) begin
        result[8*u +: 8] = upper[7:0];
      end else begin
        result[8*u +: 8] = mean;
      end
    end
  end

  // Destination of a finished row
  row_info_t   f1_info;
  logic [12:0] f1_y;
  logic [9:0]  f1_cw;
  logic [6:0]  chroma_column;
  logic        store_allowed;
  logic        last_group;

  assign f1_info       = decode(f1_index);
  assign f1_y          = line_y(f1_info, d_slot.my);
  assign f1_cw         = f1_info.chroma ? {2'b0, d_slot.mx} - 10'd1 : {1'b0, d_slot.mx, 1'b0} - 10'd1 + {9'b0, f1_info.high};
  assign chroma_column = 7'(d_slot.mx - 8'd1);
  assign store_allowed = (d_slot.mx != 8'd0) && (d_slot.my < d_cfg.height_mb);
  assign last_group    = (GROUPS == 1) || group;
  assign f1_take       = f1_valid && !stall && last_group;
  assign stall         = d_out_valid && !d_out_ready;

  logic out_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group       <= 1'b0;
      d_out_valid <= 1'b0;
      d_st_we     <= 1'b0;
      out_last    <= 1'b0;
      d_done      <= 1'b1;
      d_out_plane <= '0;
      d_out_cw    <= '0;
      d_out_y     <= '0;
      d_st_addr   <= '0;
    end else if (d_start) begin
      group       <= 1'b0;
      d_out_valid <= 1'b0;
      d_st_we     <= 1'b0;
      out_last    <= 1'b0;
      d_done      <= 1'b0;
    end else if (!stall) begin
      d_out_valid <= f1_take && !f1_info.store;
      d_st_we     <= f1_take && f1_info.store && store_allowed;
      out_last    <= f1_take && (f1_index == 6'(WORDS - 1));
      if (out_last) begin
        d_done <= 1'b1;
      end
      if (f1_valid) begin
        group <= !last_group;
      end
      if (f1_take) begin
        d_out_plane <= f1_info.plane;
        d_out_cw    <= f1_cw;
        d_out_y     <= f1_y[11:0];
        d_st_addr   <= {chroma_column, f1_info.plane[1], f1_info.line[1:0]};
      end
    end
  end

  // Constant part-selects under decoded enables: Yosys, which the sign-off
  // mutant runs read the RTL with, lost the upper half when this was one
  // variable part-select.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (f1_valid && !stall && int'(column_base) == FILTERS * g) begin
        d_out_data[8 * FILTERS * g +: 8 * FILTERS] <= result;
      end
    end
  end

  assign d_st_wdata = d_out_data;

  // Queue and parameter hazards
  always_ff @(posedge clk) begin
    if (rst_n && !d_start) begin
      assert (!(push && !pop && count == 4'(DEPTH)));
      assert (!(ready_set && ready_valid && !ready_take));
      assert (!(cur_valid && need_down && !head_valid));
    end
  end

endmodule
