// Tie cell
module dlc_tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both masters have one footprint, so an ECO can swap one for the other in place.
  if (VALUE) begin : g_cell
    TIEHIx1_ASAP7_75t_R u_tie (
      .H (value)
    );
  end else begin : g_cell
    TIELOx1_ASAP7_75t_R u_tie (
      .L (value)
    );
  end

endmodule
