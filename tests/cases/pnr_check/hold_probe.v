// ============================================================================
// hold_probe.v
// Two flops on a clock and its delayed copy
// ============================================================================

// The delayed clock reaches r4 later than r3's clock by the LUT chain, so
// nextpnr reports a hold violation from r3 to r4.
module top (
  input  clk,
  input  a,
  input  b,
  output q,
  output p
);

  wire [16:0] chain;
  assign chain[0] = clk;

  genvar i;
  for (i = 0; i < 16; i = i + 1) begin : buffer
    (* keep *) LUT4 #(.INIT(16'haaaa)) stage (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i+1]));
  end

  wire clk_late = chain[16];
  reg  r1, r2, r3, r4;

  always @(posedge clk)      r1 <= a;
  always @(posedge clk_late) r2 <= r1;
  always @(posedge clk_late) r3 <= b;
  always @(posedge clk)      r4 <= r3;

  assign q = r2;
  assign p = r4;

endmodule
