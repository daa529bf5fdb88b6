// A revision bit against a changed copy of itself, for lp-prove-survivors

module revision_env #(
  parameter bit VALUE = 1'b0
);

  logic original;
  logic changed;

  dbf_revision_cell #(
    .VALUE (VALUE)
  ) u_original (
    .value (original)
  );

  dbf_revision_cell_changed #(
    .VALUE (VALUE)
  ) u_changed (
    .value (changed)
  );

  always_comb begin
    assert (changed == original);
  end

endmodule
