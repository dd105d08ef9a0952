module \$_DFF_P_ (
  input  C,
  input  D,
  output Q
);

  wire data_n;

  // A flop that drives a port stores its data inverted, so that QN drives
  // the port with no gate after the flop.
  \$_NOT_ input_inverter (
    .A (D),
    .Y (data_n)
  );

  SDFHx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (data_n),
    .SE  (1'b0),
    .SI  (1'b0),
    .QN  (Q)
  );

endmodule
