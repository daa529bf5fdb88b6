// Window unit
//
// In each slot the unit takes the 48 pixel words of the macroblock into the
// input buffer that is being filled (words 0 to 47) and copies the top context
// from the three top-neighbour stores (words 48 to 71). Pass 1 writes its
// left-context carry through the same buffer port, and those writes always win,
// so pixel words wait in a two-word queue and store words in one register per
// store. A held store word stays in its store wrapper's read-data register,
// which loads two edges after the read and holds until the next read of that
// store, so the unit writes it from there. A dropped slot takes its 48 words
// and writes none of them.

module dbf_window
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data,

  output logic        w_ib_we,
  output logic [7:0]  w_ib_addr,
  output logic [63:0] w_ib_wdata,

  input  logic        p_cw_we,
  input  logic [7:0]  p_cw_addr,
  input  logic [63:0] p_cw_wdata,

  output logic [2:0]  w_st_re,
  output logic [9:0]  w_st_addr0,
  output logic [9:0]  w_st_addr1,
  output logic [9:0]  w_st_addr2,
  input  logic [2:0]  w_st_gnt,
  input  logic [63:0] w_st_rdata0,
  input  logic [63:0] w_st_rdata1,
  input  logic [63:0] w_st_rdata2,

  input  logic        ctx_ok,
  input  logic        w_start,
  input  dbf_slot_t   w_slot,
  input  dbf_cfg_t    w_cfg,
  input  logic        w_drop,
  output logic        w_done
);

  localparam logic [5:0] MB_WORDS = 6'd48;

  // Slot shape
  logic       pixels_wanted;
  logic [2:0] context_wanted;
  logic [6:0] column;
  logic [6:0] left_column;

  assign pixels_wanted = w_slot.has_mb | w_drop;
  assign column = w_slot.mx[6:0];
  assign left_column = w_slot.mx[6:0] - 7'd1;

  // Store 0 holds block column h=1, store 1 h=0, store 2 the chroma block
  assign context_wanted[0] = ~w_drop & (w_slot.my != 7'd0) & (w_slot.mx < w_cfg.width_mb);
  assign context_wanted[1] = ~w_drop & (w_slot.my != 7'd0) & (w_slot.mx != 8'd0);
  assign context_wanted[2] = context_wanted[1];

  // Pixel queue
  logic [63:0] queue_data_q [2];
  logic [1:0]  queue_count_q;
  logic        queue_read_q;
  logic        queue_write_q;
  logic [5:0]  taken_q;
  logic [5:0]  pixel_word_q;
  logic        accept;
  logic        pop;
  logic [5:0]  taken_next;
  logic [1:0]  queue_count_next;
  logic [5:0]  pixel_total;

  assign accept = pix_valid & pix_ready;
  assign taken_next = taken_q + {5'd0, accept};
  assign queue_count_next = queue_count_q + {1'b0, accept} - {1'b0, pop};
  assign pixel_total = pixels_wanted ? MB_WORDS : 6'd0;

  // Context reads
  logic [2:0]  context_need_q;
  logic [3:0]  read_count_q [3];
  logic [2:0]  write_count_q [3];
  logic [2:0]  flight1_q;
  logic [2:0]  flight2_q;
  logic [2:0]  held_q;
  logic [2:0]  issue;
  logic [2:0]  reads_left;
  logic [63:0] store_rdata [3];

  assign store_rdata[0] = w_st_rdata0;
  assign store_rdata[1] = w_st_rdata1;
  assign store_rdata[2] = w_st_rdata2;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      reads_left[j] = context_need_q[j] & ~read_count_q[j][3];
      w_st_re[j] = reads_left[j] & ctx_ok & ~flight1_q[j] & ~flight2_q[j] & ~held_q[j];
    end
  end

  assign issue = w_st_re & w_st_gnt;
  assign w_st_addr0 = {column, read_count_q[0][2:0]};
  assign w_st_addr1 = {left_column, read_count_q[1][2:0]};
  assign w_st_addr2 = {left_column, read_count_q[2][2:0]};

  // Buffer port, carry writes first, then held store words, then pixels
  logic       port_free;
  logic [2:0] write_held;
  logic       write_pixel;
  logic       own_we;
  logic [7:0] own_addr;
  logic [63:0] own_wdata;

  assign port_free = ~p_cw_we;
  assign write_held[0] = port_free & held_q[0];
  assign write_held[1] = port_free & held_q[1] & ~held_q[0];
  assign write_held[2] = port_free & held_q[2] & ~held_q[1] & ~held_q[0];
  assign write_pixel = port_free & ~(|held_q) & (queue_count_q != 2'd0) & ~w_drop;
  assign pop = write_pixel | ((queue_count_q != 2'd0) & w_drop);

  always_comb begin
    own_we = 1'b1;
    own_addr = {2'b00, pixel_word_q};
    own_wdata = queue_data_q[queue_read_q];
    if (held_q[0]) begin
      own_addr = {5'd7, write_count_q[0]};
      own_wdata = store_rdata[0];
    end else if (held_q[1]) begin
      own_addr = {5'd6, write_count_q[1]};
      own_wdata = store_rdata[1];
    end else if (held_q[2]) begin
      own_addr = {5'd8, write_count_q[2]};
      own_wdata = store_rdata[2];
    end else if (queue_count_q == 2'd0 || w_drop) begin
      own_we = 1'b0;
    end
  end

  assign w_ib_we = p_cw_we | own_we;
  assign w_ib_addr = p_cw_we ? p_cw_addr : own_addr;
  assign w_ib_wdata = p_cw_we ? p_cw_wdata : own_wdata;

  // End of slot
  logic finished;
  logic context_finished;

  assign context_finished = ~(|reads_left) & ~(|flight1_q) & ~(|flight2_q) & ~(|held_q);
  assign finished = (taken_q == pixel_total) & (queue_count_q == 2'd0) & context_finished;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_done <= 1'b1;
      pix_ready <= 1'b0;
      taken_q <= '0;
      pixel_word_q <= '0;
      queue_count_q <= '0;
      queue_read_q <= 1'b0;
      queue_write_q <= 1'b0;
      context_need_q <= '0;
      flight1_q <= '0;
      flight2_q <= '0;
      held_q <= '0;
      for (int j = 0; j < 3; j++) begin
        read_count_q[j] <= '0;
        write_count_q[j] <= '0;
      end
    end else if (w_done) begin
      if (w_start) begin
        w_done <= 1'b0;
        pix_ready <= pixels_wanted;
        taken_q <= '0;
        pixel_word_q <= '0;
        context_need_q <= context_wanted;
        for (int j = 0; j < 3; j++) begin
          read_count_q[j] <= '0;
          write_count_q[j] <= '0;
        end
      end
    end else begin
      taken_q <= taken_next;
      queue_count_q <= queue_count_next;
      pix_ready <= (taken_next < pixel_total) & (queue_count_next != 2'd2);
      if (accept) begin
        queue_write_q <= ~queue_write_q;
      end
      if (pop) begin
        queue_read_q <= ~queue_read_q;
      end
      if (write_pixel) begin
        pixel_word_q <= pixel_word_q + 6'd1;
      end

      flight1_q <= issue;
      flight2_q <= flight1_q;
      for (int j = 0; j < 3; j++) begin
        if (issue[j]) begin
          read_count_q[j] <= read_count_q[j] + 4'd1;
        end
        if (flight2_q[j]) begin
          held_q[j] <= 1'b1;
        end else if (write_held[j]) begin
          held_q[j] <= 1'b0;
        end
        if (write_held[j]) begin
          write_count_q[j] <= write_count_q[j] + 3'd1;
        end
      end

      if (finished) begin
        w_done <= 1'b1;
      end
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    if (accept) begin
      queue_data_q[queue_write_q] <= pix_data;
    end
  end

endmodule
