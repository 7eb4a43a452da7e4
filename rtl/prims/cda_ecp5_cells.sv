// ============================================================================
// cda_ecp5_cells.sv
// Black boxes for ECP5 I/O cells used by name
// ============================================================================

// The installed cell library lacks these three. Synthesis reads them as empty
// black boxes, and nextpnr packs the instances into the pad and its IOLOGIC.
`ifdef CDA_SYNTH
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule

module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  CD,
  input  D,
  input  SP,
  input  SCLK,
  output Q
);
endmodule

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  PD,
  input  D,
  input  SP,
  input  SCLK,
  output Q
);
endmodule
`endif
