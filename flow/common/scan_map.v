module \$_DFF_P_ (
  input  C,
  input  D,
  output Q
);

  wire state_n;

  // Scan pins are joined to scan_en once the design is flat.
  SDFHx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (D),
    .SE  (1'b0),
    .SI  (1'b0),
    .QN  (state_n)
  );

  // SDFHx1 has only an inverted output.
  \$_NOT_ output_inverter (
    .A (state_n),
    .Y (Q)
  );

endmodule
