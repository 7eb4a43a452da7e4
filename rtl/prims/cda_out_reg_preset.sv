// ============================================================================
// cda_out_reg_preset.sv
// Output flops in the I/O cells, preset by reset
// ============================================================================

// One kept OFS1P3BX per pad. The preset is asynchronous, so the pad is high
// from the reset on, whether or not the clock runs yet.
module cda_out_reg_preset #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

`ifdef CDA_SYNTH
  for (genvar i = 0; i < WIDTH; i++) begin : pad
    (* keep *) OFS1P3BX #(.GSR("DISABLED")) flop (
      .D(d[i]), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(q[i])
    );
  end
`else
  always_ff @(posedge clk or posedge rst) begin
    if (rst) q <= '1;
    else     q <= d;
  end
`endif

endmodule
