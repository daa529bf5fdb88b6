// Properties of the sequencer, bound into its RTL for the proofs of eco2-prove-survivors

module seq_props
  import dbf_pkg::*;
(
  input logic      clk,
  input logic      rst_n,
  input logic      step,
  input logic      new_picture,
  input logic      set_valid,
  input logic      free_index,
  input logic      last_index_q,
  input logic      picture_q,
  input logic      tag_q,
  input logic      w_valid_q,
  input logic      w_drop_q,
  input dbf_slot_t w_slot_q,
  input logic      p_valid_q,
  input dbf_slot_t p_slot_q,
  input logic      d_valid_q,
  input dbf_slot_t d_slot_q,
  input logic      ctx_ok,
  input logic      d_done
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

  // Entries written since the last reset
  logic [1:0] written_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= 2'b00;
    end else if (step & new_picture) begin
      written_q[free_index] <= 1'b1;
    end
  end

  // ctx_ok and d_done one cycle back, and whether a step happened there
  logic step_q;
  logic ctx_ok_q;
  logic d_done_q;
  logic past_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= 1'b0;
      ctx_ok_q <= 1'b0;
      d_done_q <= 1'b0;
      past_q <= 1'b0;
    end else begin
      step_q <= step;
      ctx_ok_q <= ctx_ok;
      d_done_q <= d_done;
      past_q <= 1'b1;
    end
  end

  // Every read of an entry that reaches a unit finds it written since the reset, so its reset value
  // is never seen (mutant 1 of the draw --seed 4).
  always_comb begin
    if (rst_n && reset_seen_q) begin
      assert (!picture_q || written_q[tag_q]);
      assert (!(step & new_picture & !set_valid) || written_q[last_index_q]);
      assert (!(w_valid_q & !w_drop_q) || written_q[w_slot_q.tag]);
      assert (!p_valid_q || written_q[p_slot_q.tag]);
      assert (!d_valid_q || written_q[d_slot_q.tag]);

      // Between two steps ctx_ok never falls, and it rises only in the cycle after D was done
      // (for the proof of the window unit's store reads).
      if (past_q && !step_q) begin
        assert (!ctx_ok_q || ctx_ok);
        assert (ctx_ok_q || !ctx_ok || d_done_q);
      end
    end
  end

endmodule

bind dbf_seq seq_props u_props (.*);
