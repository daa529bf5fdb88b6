// set_wait of both copies of the APB unit, which release 1.2's environment
// leaves open, bound into it for the revision proof

module apb_set_wait_props (
  input logic original,
  input logic changed
);

  always_comb begin
    assert (changed == original);
  end

endmodule

bind apb_env apb_set_wait_props u_set_wait_props (
  .original (u_original.set_wait),
  .changed  (u_changed.set_wait)
);
