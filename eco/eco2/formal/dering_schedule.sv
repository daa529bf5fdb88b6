// Length of a deringing slot, bound into its RTL for the proofs of eco2-prove-survivors

module dering_schedule (
  input logic       clk,
  input logic       rst_n,
  input logic       d_start,
  input logic       d_done,
  input logic       f1_valid,
  input logic       f1_take,
  input logic [5:0] f1_index,
  input logic       group,
  input logic       out_last,
  input logic       cur_valid,
  input logic [5:0] cur_index,
  input logic [5:0] read_index,
  input logic [3:0] reserved,
  input logic       d_db_re,
  input logic       read_d1,
  input logic       read_d2,
  input logic [3:0] count,
  input logic [5:0] push_index,
  input logic [5:0] pop_index
);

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

  // Cycles and filter takes since the last start, the cycle count 1 in the first cycle after it
  logic [7:0] since_q;
  logic [6:0] takes_q;
  logic       started_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_q <= 8'd0;
      takes_q <= 7'd0;
      started_q <= 1'b0;
    end else if (d_start) begin
      since_q <= 8'd1;
      takes_q <= 7'd0;
      started_q <= 1'b1;
    end else begin
      if (since_q != 8'd255) begin
        since_q <= since_q + 8'd1;
      end
      if (f1_take && takes_q != 7'd127) begin
        takes_q <= takes_q + 7'd1;
      end
    end
  end

  // Reads of the deblocked buffer in flight
  logic [6:0] in_flight;

  assign in_flight = 7'(d_db_re) + 7'(read_d1) + 7'(read_d2);

  // At 4 lanes a row leaves the filter at most every second cycle, and done needs all 56 rows, so D
  // is done no earlier than cycle 113 of its slot. The counts of reads, queue and rows make the
  // property inductive.
  always_comb begin
    if (rst_n && reset_seen_q) begin
      assert (!(group && !f1_valid));
      assert (7'(reserved) == 7'(count) + in_flight);
      assert (7'(read_index) == 7'(push_index) + in_flight);
      assert (7'(push_index) == 7'(pop_index) + 7'(count));
      assert (read_index <= 6'd56);
      assert (!cur_valid || 7'(cur_index) + 7'd1 == 7'(pop_index));
      assert (!(f1_valid && cur_valid) || f1_index < cur_index);
      assert (!f1_valid || f1_index < pop_index);
      assert (!out_last || (!f1_valid && !cur_valid && count == 4'd0 && pop_index == 6'd56 && in_flight == 7'd0));
      assert (!d_done || (!out_last && !f1_valid && !cur_valid && count == 4'd0 && in_flight == 7'd0));
      if (started_q) begin
        assert (since_q == 8'd255 || {1'b0, since_q} >= {takes_q, 1'b0} + 8'(group));
        assert (!f1_valid || 7'(f1_index) == takes_q);
        assert (7'(pop_index) == takes_q + 7'(f1_valid) + 7'(cur_valid));
        assert (!out_last || takes_q == 7'd56);
        assert (!d_done || takes_q == 7'd56);
        assert (!d_done || since_q >= 8'd113);
      end
    end
  end

endmodule

bind dbf_dering dering_schedule u_schedule (.*);
