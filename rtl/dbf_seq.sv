// Sequencer
//
// The sequencer walks each picture through its slots, (mx, my) with mx from 0
// to width_mb and my from 0 to height_mb, and moves them in lockstep through
// the three stages: W (window and metadata) runs slot s while P runs s-1 and D
// runs s-2, and a step happens once every busy stage is done. Each picture
// takes one of two configuration entries at its start and frees it when its
// last slot has left D and the write port is empty. Metadata words that arrive
// between pictures without a start flag, or that start a picture for which no
// set exists, are taken in dropped slots that only W and the metadata unit see.
// After a core reset a picture start waits at the head of the metadata until
// the APB side has sent its committed set again or has none (set_wait).

module dbf_seq
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  input  logic        set_valid,
  input  dbf_cfg_t    set_cfg,
  output logic        set_take,
  input  logic        apb_reset_seen,
  input  logic        set_wait,
  output logic        core_idle,
  output logic        picture_dropped,

  input  logic        meta_head_valid,
  input  logic        meta_head_sop,

  output logic        w_start,
  output dbf_slot_t   w_slot,
  output dbf_cfg_t    w_cfg,
  output logic        w_drop,
  output logic        ctx_ok,
  input  logic        w_done,
  input  logic        m_done,
  input  dbf_vedge_t  m_vedge,
  input  dbf_hedge_t  m_hedge,
  input  dbf_dparam_t m_dparam,

  output logic        p_start,
  output dbf_slot_t   p_slot,
  output dbf_cfg_t    p_cfg,
  output dbf_vedge_t  p_vedge,
  output dbf_hedge_t  p_hedge,
  input  logic        p_done_v,
  input  logic        p_done_t,
  input  logic        p_done_h,

  output logic        d_start,
  output dbf_slot_t   d_slot,
  output dbf_cfg_t    d_cfg,
  output dbf_dparam_t d_dparam,
  input  logic        d_done,
  input  logic        fbw_idle,

  output logic        phase
);

  // Configuration entries
  dbf_cfg_t entry_q [2];
  logic [1:0] entry_busy_q;
  logic       last_index_q;
  logic       last_valid_q;

  assign core_idle = ~(|entry_busy_q);

  // Stage positions
  logic        w_valid_q;
  logic        w_drop_q;
  dbf_slot_t   w_slot_q;
  logic        w_pending_q;
  logic        p_valid_q;
  dbf_slot_t   p_slot_q;
  dbf_vedge_t  p_vedge_q;
  dbf_hedge_t  p_hedge_q;
  dbf_dparam_t p_dparam_q;
  logic        p_pending_q;
  logic        d_valid_q;
  dbf_slot_t   d_slot_q;
  dbf_dparam_t d_dparam_q;
  logic        d_pending_q;
  logic        start_q;

  assign w_slot = w_slot_q;
  assign w_drop = w_drop_q;
  assign w_cfg = entry_q[w_slot_q.tag];
  assign p_slot = p_slot_q;
  assign p_cfg = entry_q[p_slot_q.tag];
  assign p_vedge = p_vedge_q;
  assign p_hedge = p_hedge_q;
  assign d_slot = d_slot_q;
  assign d_cfg = entry_q[d_slot_q.tag];
  assign d_dparam = d_dparam_q;
  assign phase = w_slot_q.number[0];

  // A picture one macroblock wide reads context that D writes in the same step
  assign ctx_ok = (w_cfg.width_mb != 8'd1) | ~d_pending_q;

  // Stage completion, ignoring the done flags in the cycle of a start
  logic w_clear;
  logic p_clear;
  logic d_clear;
  logic d_finished;

  assign d_finished = d_done & (~d_slot_q.last | fbw_idle);
  assign w_clear = ~w_pending_q | (~start_q & w_done & m_done);
  assign p_clear = ~p_pending_q | (~start_q & p_done_v & p_done_t & p_done_h);
  assign d_clear = ~d_pending_q | (~start_q & d_finished);

  // Slot generator
  logic       picture_q;
  logic       tag_q;
  logic [7:0] mx_q;
  logic [6:0] my_q;
  logic [15:0] step_count_q;
  dbf_cfg_t   picture_cfg;
  logic       row_end;
  logic       picture_end;

  assign picture_cfg = entry_q[tag_q];
  assign row_end = (mx_q == picture_cfg.width_mb);
  assign picture_end = row_end & (my_q == picture_cfg.height_mb);

  // Next W position
  logic       set_exists;
  logic       entry_free;
  logic       free_index;
  logic       new_valid;
  logic       new_drop;
  logic       new_picture;
  logic       new_dropped_picture;
  dbf_slot_t  new_slot;
  logic       step;

  assign set_exists = set_valid | last_valid_q;
  assign entry_free = ~(&entry_busy_q);
  assign free_index = entry_busy_q[~last_index_q] ? last_index_q : ~last_index_q;

  always_comb begin
    new_valid = 1'b0;
    new_drop = 1'b0;
    new_picture = 1'b0;
    new_dropped_picture = 1'b0;
    new_slot = '0;
    new_slot.number = step_count_q + 16'd1;
    if (picture_q) begin
      new_valid = 1'b1;
      new_slot.mx = mx_q;
      new_slot.my = my_q;
      new_slot.tag = tag_q;
      new_slot.has_mb = (mx_q < picture_cfg.width_mb) & ({1'b0, my_q} < {1'b0, picture_cfg.height_mb});
      new_slot.last = picture_end;
    end else if (meta_head_valid) begin
      if (!meta_head_sop) begin
        new_valid = 1'b1;
        new_drop = 1'b1;
      end else if (set_wait) begin
        // The start waits for the set after a core reset
      end else if (!set_exists) begin
        new_valid = 1'b1;
        new_drop = 1'b1;
        new_dropped_picture = 1'b1;
      end else if (entry_free) begin
        new_valid = 1'b1;
        new_picture = 1'b1;
        new_slot.tag = free_index;
        new_slot.has_mb = 1'b1;
      end
    end
  end

  assign step = ~start_q & w_clear & p_clear & d_clear & (new_valid | w_valid_q | p_valid_q | d_valid_q);
  assign set_take = step & new_picture & set_valid;

  // Lockstep positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      w_start <= 1'b0;
      p_start <= 1'b0;
      d_start <= 1'b0;
      w_valid_q <= 1'b0;
      w_drop_q <= 1'b0;
      w_slot_q <= '0;
      w_pending_q <= 1'b0;
      p_valid_q <= 1'b0;
      p_slot_q <= '0;
      p_vedge_q <= '0;
      p_hedge_q <= '0;
      p_dparam_q <= '0;
      p_pending_q <= 1'b0;
      d_valid_q <= 1'b0;
      d_slot_q <= '0;
      d_dparam_q <= '0;
      d_pending_q <= 1'b0;
      step_count_q <= '0;
    end else begin
      start_q <= step;
      w_start <= step & new_valid;
      p_start <= step & w_valid_q & ~w_drop_q;
      d_start <= step & p_valid_q;
      if (step) begin
        step_count_q <= step_count_q + 16'd1;

        d_valid_q <= p_valid_q;
        d_slot_q <= p_slot_q;
        d_dparam_q <= p_dparam_q;
        d_pending_q <= p_valid_q;

        p_valid_q <= w_valid_q & ~w_drop_q;
        p_slot_q <= w_slot_q;
        p_vedge_q <= m_vedge;
        p_hedge_q <= m_hedge;
        p_dparam_q <= m_dparam;
        p_pending_q <= w_valid_q & ~w_drop_q;

        w_valid_q <= new_valid;
        w_drop_q <= new_drop;
        w_slot_q <= new_slot;
        w_pending_q <= new_valid;
      end else begin
        if (w_clear) begin
          w_pending_q <= 1'b0;
        end
        if (p_clear) begin
          p_pending_q <= 1'b0;
        end
        if (d_clear) begin
          d_pending_q <= 1'b0;
        end
      end
    end
  end

  // Pictures and entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_q <= 1'b0;
      tag_q <= 1'b0;
      mx_q <= '0;
      my_q <= '0;
      entry_busy_q <= '0;
      last_index_q <= 1'b0;
      last_valid_q <= 1'b0;
      picture_dropped <= 1'b0;
    end else begin
      picture_dropped <= step & new_dropped_picture;

      if (step & d_valid_q & d_slot_q.last) begin
        entry_busy_q[d_slot_q.tag] <= 1'b0;
      end

      if (step & new_picture) begin
        picture_q <= 1'b1;
        tag_q <= free_index;
        mx_q <= 8'd1;
        my_q <= 7'd0;
        entry_busy_q[free_index] <= 1'b1;
        last_index_q <= free_index;
        last_valid_q <= 1'b1;
      end else if (step & picture_q) begin
        if (picture_end) begin
          picture_q <= 1'b0;
        end
        if (row_end) begin
          mx_q <= 8'd0;
          my_q <= my_q + 7'd1;
        end else begin
          mx_q <= mx_q + 8'd1;
        end
      end

      // An APB reset clears the last set but never an entry in use
      if (apb_reset_seen) begin
        last_valid_q <= 1'b0;
      end
    end
  end

  // Entry contents stay after release, so the newest entry is the last set
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic     load;
    logic     entry_clk;
    dbf_cfg_t cfg_q;

    assign load = step & new_picture & (free_index == 1'(index));
    assign entry_q[index] = cfg_q;

    dbf_load_gate u_load_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .slot        (1'b1),
      .load        (load),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_q <= '0;
      end else if (load) begin
        cfg_q <= set_valid ? set_cfg : entry_q[last_index_q];
      end
    end
  end

endmodule
