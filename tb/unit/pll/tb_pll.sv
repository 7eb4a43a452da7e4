// ============================================================================
// tb_pll.sv
// PLL cell model against the RTL clock model
// ============================================================================

`timescale 1ps/1ps

module tb_pll;

  localparam int     SRAM_PHASE_STEPS = 11;
  localparam longint RUN_PS           = 2_000_000;

  logic clk_in = 1'b0;

  always #20000 clk_in = ~clk_in;

  // ==========================================================================
  // RTL model and device primitive with the same settings
  // ==========================================================================

  logic [4:0] rtl_clocks;
  logic [4:0] cell_clocks;

  cda_pll #(.SRAM_PHASE_STEPS(SRAM_PHASE_STEPS)) behaviour (
    .clk_in (clk_in), .clk_tx (rtl_clocks[0]), .clk_eng (rtl_clocks[1]),
    .clk_sram (rtl_clocks[2]), .clk_tx90 (rtl_clocks[3]), .locked (rtl_clocks[4])
  );

  cda_pll_device #(.SRAM_PHASE_STEPS(SRAM_PHASE_STEPS)) device (
    .clk_in (clk_in), .clk_tx (cell_clocks[0]), .clk_eng (cell_clocks[1]),
    .clk_sram (cell_clocks[2]), .clk_tx90 (cell_clocks[3]), .locked (cell_clocks[4])
  );

  // ==========================================================================
  // Every change on the same picosecond
  // ==========================================================================

  int changes    = 0;
  int mismatches = 0;

  always @(rtl_clocks or cell_clocks) begin
    #0;
    changes++;
    if (rtl_clocks !== cell_clocks) begin
      mismatches++;
      if (mismatches <= 10)
        $display("FAIL %0d ps: RTL model %b, cell model %b", $time, rtl_clocks, cell_clocks);
    end
  end

  initial begin
    #(RUN_PS);
    $display("%0d changes over %0d ps, %0d mismatches", changes, RUN_PS, mismatches);
    if (mismatches == 0 && changes > 1000) $display("1 passed, 0 failed");
    else                                   $display("0 passed, 1 failed");
    $finish;
  end

endmodule
