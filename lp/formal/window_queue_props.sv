// Property of the window unit's pixel queue, bound into its RTL for lp-prove-survivors

module window_queue_props (
  input logic       clk,
  input logic       rst_n,
  input logic       w_start,
  input logic       w_done,
  input logic       pixels_wanted,
  input logic       queue_write_q,
  input logic       queue_read_q,
  input logic [1:0] queue_count_q
);

  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end else begin
      reset_seen_q <= reset_seen_q;
    end
  end

  // The sequencer moves w_slot and w_drop only at a step, which waits for
  // the unit to be done, so what the unit wants holds through its slot.
  logic wanted_q;

  always_ff @(posedge clk) begin
    if (w_done && w_start) begin
      wanted_q <= pixels_wanted;
    end
  end

  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end
    if (rst_n && reset_seen_q && !w_done) begin
      assume (pixels_wanted == wanted_q);
    end
  end

  // A slot takes an even number of pixel words, so the queue's write pointer
  // is back at 0 whenever the unit is done, and clearing it at a start changes
  // nothing (mutant 26 of the draw --seed 3). The pointers and the count make
  // the property inductive.
  always_comb begin
    if (rst_n && reset_seen_q) begin
      assert (!w_done || !queue_write_q);
      assert ((queue_write_q ^ queue_read_q) == queue_count_q[0]);
    end
  end

endmodule

bind dbf_window window_queue_props u_queue_props (.*);
