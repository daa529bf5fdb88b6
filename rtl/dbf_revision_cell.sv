// One bit of the revision, set by metal

module dbf_revision_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both tie cells drive the bit's logic whatever its value, so that no cell
  // is ever left without a load. The bit is its first input and not its
  // second: from the tie-high and the tie-low in that order it gives 1, and
  // with the two wires swapped it gives 0. An edit of metal and via layers
  // alone swaps them.
  (* dont_touch = "true" *)
  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* dont_touch = "true" *)
  sg13g2_tielo u_low (
    .L_LO (low)
  );

  logic first;
  logic second;

  assign first = VALUE ? high : low;
  assign second = VALUE ? low : high;
  assign value = first & ~second;

endmodule
