// The sequencer against a changed copy, both on the same inputs, from the first core reset on

// Every input is a register output of another unit in the top, so both copies
// see the same values there until one of their outputs differs. That first
// difference is what the proof looks for.

module survivor_seq
  import dbf_pkg::*;
#(
  parameter bit FREE_DONE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        set_valid,
  input  dbf_cfg_t    set_cfg,
  input  logic        apb_reset_seen,
  input  logic        set_wait,
  input  logic        meta_head_valid,
  input  logic        meta_head_sop,
  input  logic        w_done,
  input  logic        m_done,
  input  dbf_vedge_t  m_vedge,
  input  dbf_hedge_t  m_hedge,
  input  dbf_dparam_t m_dparam,
  input  logic        p_done_v,
  input  logic        p_done_t,
  input  logic        p_done_h,
  input  logic        d_done_any,
  input  logic        d_done_next,
  input  logic        fbw_idle
);

  // d_done as the deringing unit drives it: a flop that the core reset sets
  // and whose clock is clk through a gate. A free next value on every clk edge
  // covers every value and every gated edge pattern that unit can give. With
  // FREE_DONE, d_done is a free input, as for the sequencer on its own.
  logic done_q;
  logic d_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b1;
    end else begin
      done_q <= d_done_next;
    end
  end

  assign d_done = FREE_DONE ? d_done_any : done_q;

  // Checking starts at the first reset
  logic reset_seen_q = 1'b0;
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end else begin
      reset_seen_q <= reset_seen_q;
    end
  end

  assign checking = reset_seen_q | ~rst_n;

  // Outputs of both copies
  typedef struct packed {
    logic        set_take;
    logic        core_idle;
    logic        picture_dropped;
    logic        w_start;
    dbf_slot_t   w_slot;
    dbf_cfg_t    w_cfg;
    logic        w_drop;
    logic        ctx_ok;
    logic        p_start;
    dbf_slot_t   p_slot;
    dbf_cfg_t    p_cfg;
    dbf_vedge_t  p_vedge;
    dbf_hedge_t  p_hedge;
    logic        d_start;
    dbf_slot_t   d_slot;
    dbf_cfg_t    d_cfg;
    dbf_dparam_t d_dparam;
    logic        phase;
  } seq_outputs_t;

  seq_outputs_t original;
  seq_outputs_t changed;

  dbf_seq u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .set_valid       (set_valid),
    .set_cfg         (set_cfg),
    .set_take        (original.set_take),
    .apb_reset_seen  (apb_reset_seen),
    .set_wait        (set_wait),
    .core_idle       (original.core_idle),
    .picture_dropped (original.picture_dropped),
    .meta_head_valid (meta_head_valid),
    .meta_head_sop   (meta_head_sop),
    .w_start         (original.w_start),
    .w_slot          (original.w_slot),
    .w_cfg           (original.w_cfg),
    .w_drop          (original.w_drop),
    .ctx_ok          (original.ctx_ok),
    .w_done          (w_done),
    .m_done          (m_done),
    .m_vedge         (m_vedge),
    .m_hedge         (m_hedge),
    .m_dparam        (m_dparam),
    .p_start         (original.p_start),
    .p_slot          (original.p_slot),
    .p_cfg           (original.p_cfg),
    .p_vedge         (original.p_vedge),
    .p_hedge         (original.p_hedge),
    .p_done_v        (p_done_v),
    .p_done_t        (p_done_t),
    .p_done_h        (p_done_h),
    .d_start         (original.d_start),
    .d_slot          (original.d_slot),
    .d_cfg           (original.d_cfg),
    .d_dparam        (original.d_dparam),
    .d_done          (d_done),
    .fbw_idle        (fbw_idle),
    .phase           (original.phase)
  );

  dbf_seq_changed u_changed (
    .clk             (clk),
    .rst_n           (rst_n),
    .set_valid       (set_valid),
    .set_cfg         (set_cfg),
    .set_take        (changed.set_take),
    .apb_reset_seen  (apb_reset_seen),
    .set_wait        (set_wait),
    .core_idle       (changed.core_idle),
    .picture_dropped (changed.picture_dropped),
    .meta_head_valid (meta_head_valid),
    .meta_head_sop   (meta_head_sop),
    .w_start         (changed.w_start),
    .w_slot          (changed.w_slot),
    .w_cfg           (changed.w_cfg),
    .w_drop          (changed.w_drop),
    .ctx_ok          (changed.ctx_ok),
    .w_done          (w_done),
    .m_done          (m_done),
    .m_vedge         (m_vedge),
    .m_hedge         (m_hedge),
    .m_dparam        (m_dparam),
    .p_start         (changed.p_start),
    .p_slot          (changed.p_slot),
    .p_cfg           (changed.p_cfg),
    .p_vedge         (changed.p_vedge),
    .p_hedge         (changed.p_hedge),
    .p_done_v        (p_done_v),
    .p_done_t        (p_done_t),
    .p_done_h        (p_done_h),
    .d_start         (changed.d_start),
    .d_slot          (changed.d_slot),
    .d_cfg           (changed.d_cfg),
    .d_dparam        (changed.d_dparam),
    .d_done          (d_done),
    .fbw_idle        (fbw_idle),
    .phase           (changed.phase)
  );

  // Every output equal at every step
  always_comb begin
    if (checking) begin
      assert (changed.set_take == original.set_take);
      assert (changed.core_idle == original.core_idle);
      assert (changed.picture_dropped == original.picture_dropped);
      assert (changed.w_start == original.w_start);
      assert (changed.w_slot == original.w_slot);
      assert (changed.w_cfg == original.w_cfg);
      assert (changed.w_drop == original.w_drop);
      assert (changed.ctx_ok == original.ctx_ok);
      assert (changed.p_start == original.p_start);
      assert (changed.p_slot == original.p_slot);
      assert (changed.p_cfg == original.p_cfg);
      assert (changed.p_vedge == original.p_vedge);
      assert (changed.p_hedge == original.p_hedge);
      assert (changed.d_start == original.d_start);
      assert (changed.d_slot == original.d_slot);
      assert (changed.d_cfg == original.d_cfg);
      assert (changed.d_dparam == original.d_dparam);
      assert (changed.phase == original.phase);
    end
  end

endmodule
