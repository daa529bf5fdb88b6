// Properties of the deringing stage, bound into its RTL for the proofs of eco2-prove-survivors

module dering_props (
  input logic       clk,
  input logic       rst_n,
  input logic       d_start,
  input logic       d_done,
  input logic       f1_valid,
  input logic [5:0] f1_index,
  input logic       group,
  input logic       out_last,
  input logic       cur_valid,
  input logic [5:0] cur_index,
  input logic       pop,
  input logic [5:0] read_index,
  input logic [3:0] reserved,
  input logic       d_db_re,
  input logic       read_d1,
  input logic       read_d2,
  input logic [3:0] count,
  input logic [5:0] push_index,
  input logic [5:0] pop_index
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

  // The run starts in reset, and the sequencer starts D only when it is done.
  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end
    assume (!d_start || d_done);
  end

  // cur_visible loaded by a pop since the last reset
  logic visible_loaded_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visible_loaded_q <= 1'b0;
    end else if (!d_start && pop) begin
      visible_loaded_q <= 1'b1;
    end
  end

  // Reads of the deblocked buffer in flight
  logic [6:0] in_flight;

  assign in_flight = 7'(d_db_re) + 7'(read_d1) + 7'(read_d2);

  always_comb begin
    if (rst_n && reset_seen_q) begin
      // Mutant 33 of the draw --seed 3: the second filter group of a row is never selected without a
      // row in the filter, so f1_take needs no f1_valid term at 4 lanes.
      assert (!(group && !f1_valid));

      // Mutant 92 of the draw --seed 4: when D is done its pipeline is empty, so a start never finds
      // out_last or a row in the filter, and clearing out_last at the start changes nothing. The
      // counts of reads, queue and rows make the property inductive.
      assert (7'(reserved) == 7'(count) + in_flight);
      assert (7'(read_index) == 7'(push_index) + in_flight);
      assert (7'(push_index) == 7'(pop_index) + 7'(count));
      assert (read_index <= 6'd56);
      assert (!cur_valid || 7'(cur_index) + 7'd1 == 7'(pop_index));
      assert (!(f1_valid && cur_valid) || f1_index < cur_index);
      assert (!f1_valid || f1_index < pop_index);
      assert (!out_last || (!f1_valid && !cur_valid && count == 4'd0 && pop_index == 6'd56 && in_flight == 7'd0));
      assert (!d_done || (!out_last && !f1_valid && !cur_valid && count == 4'd0 && in_flight == 7'd0));

      // Mutant 32 of the draw --seed 4: every use of cur_visible is under cur_valid, and a row in
      // the window was loaded by a pop after the reset.
      assert (!cur_valid || visible_loaded_q);
    end
  end

endmodule

bind dbf_dering dering_props u_props (.*);
