// Transpose buffer between the passes. Pass 1 writes a block into one of two
// 8x8 byte arrays a column slice at a time while pass 2 reads the other
// array a row slice at a time. Each side moves to the other array after the
// last slice of a block, and the buffer is done once pass 2 has read the six
// blocks of the slot.

module dbf_transpose
  import dbf_pkg::*;
(
  input  logic               clk,
  input  logic               clk_free,
  input  logic               test_enable,
  input  logic               rst_n,
  input  logic               p_start,
  output logic               done,

  input  logic               p_tw_we,
  input  logic [2:0]         p_tw_column,
  input  logic               p_tw_half,
  input  logic [8*LANES-1:0] p_tw_data,

  input  logic               p_tr_re,
  input  logic [2:0]         p_tr_row,
  input  logic               p_tr_half,
  output logic [8*LANES-1:0] p_tr_data
);

  localparam int SPAN = 8 / LANES;

  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("dbf_transpose: LANES must be 4 or 8");
  end

  // Bytes of both arrays by side, row and column
  logic [7:0] array_q [2][8][8];

  logic       write_side_q;
  logic       read_side_q;
  logic [1:0] full_q;
  logic [2:0] blocks_read_q;
  logic       done_q;
  logic       last_write;
  logic       last_read;
  logic       first_read;

  assign last_write = p_tw_we && (p_tw_column == 3'd7) && (SPAN == 1 || p_tw_half);
  assign last_read = p_tr_re && (p_tr_row == 3'd7) && (SPAN == 1 || p_tr_half);
  assign first_read = p_tr_re && (p_tr_row == 3'd0) && !p_tr_half;

  // Every byte has its own write enable. Written with a variable part-select
  // into an array word, this store was read wrongly by Yosys (only one byte of
  // each row kept), which the sign-off mutant runs simulate. Each column of
  // a side is a register of its own, with a gate on the free clock that is
  // open while the unit holds its slot and writes that column.
  logic slot;

  assign slot = p_start | ~done_q;

  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar column = 0; column < 8; column++) begin : g_column
      logic       load;
      logic       column_clk;
      logic [7:0] column_q [8];

      assign load = p_tw_we && write_side_q == 1'(side) && int'(p_tw_column) == column;

      dbf_load_gate u_load_gate (
        .clk         (clk_free),
        .rst_n       (rst_n),
        .slot        (slot),
        .load        (load),
        .test_enable (test_enable),
        .gclk        (column_clk)
      );

      always_ff @(posedge column_clk) begin
        for (int half = 0; half < SPAN; half++) begin
          for (int k = 0; k < LANES; k++) begin
            if (load && int'(p_tw_half) == half) begin
              column_q[LANES * half + k] <= p_tw_data[8 * k +: 8];
            end
          end
        end
      end

      for (genvar row = 0; row < 8; row++) begin : g_row
        assign array_q[side][row][column] = column_q[row];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      p_tr_data[8 * k +: 8] = array_q[read_side_q][p_tr_row][LANES * int'(p_tr_half) + k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_side_q <= 1'b0;
      read_side_q <= 1'b0;
      full_q <= 2'b00;
      blocks_read_q <= 3'd0;
    end else if (p_start) begin
      write_side_q <= 1'b0;
      read_side_q <= 1'b0;
      full_q <= 2'b00;
      blocks_read_q <= 3'd0;
    end else begin
      if (last_write) begin
        write_side_q <= !write_side_q;
      end
      if (last_read) begin
        read_side_q <= !read_side_q;
        blocks_read_q <= blocks_read_q + 3'd1;
      end
      for (int side = 0; side < 2; side++) begin
        if (last_write && write_side_q == 1'(side)) begin
          full_q[side] <= 1'b1;
        end else if (last_read && read_side_q == 1'(side)) begin
          full_q[side] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b1;
    end else if (p_start) begin
      done_q <= 1'b0;
    end else if (last_read && blocks_read_q == 3'd5) begin
      done_q <= 1'b1;
    end
  end

  assign done = done_q;

  // Hand-off bound: pass 2 takes the first row slice of a block at most 5
  // cycles after pass 1 wrote its last column slice. The counters only feed
  // the assertions.
  logic [2:0] wait_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q[0] <= 3'd0;
      wait_q[1] <= 3'd0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (p_start || (first_read && read_side_q == 1'(side))) begin
          wait_q[side] <= 3'd0;
        end else if (last_write && write_side_q == 1'(side)) begin
          wait_q[side] <= 3'd1;
        end else if (wait_q[side] != 3'd0 && wait_q[side] != 3'd7) begin
          wait_q[side] <= wait_q[side] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!p_start) begin
      assert (wait_q[0] <= 3'd5 && wait_q[1] <= 3'd5)
        else $error("dbf_transpose: pass 2 took a block more than 5 cycles after pass 1 finished it");
      assert (!(p_tw_we && full_q[write_side_q]))
        else $error("dbf_transpose: write into a block that pass 2 has not read");
      assert (!(p_tr_re && !full_q[read_side_q]))
        else $error("dbf_transpose: read of a block that pass 1 has not finished");
    end
  end

endmodule
