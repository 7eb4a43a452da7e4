// ============================================================================
// ecp5_clock_io.sv
// Simulation models of the PLL and I/O primitives
// ============================================================================

// ============================================================================
// EHXPLLL
// ============================================================================

// The outputs are ideal clocks derived from the instance's own dividers and
// phases, not from the CLKI edges, which the harness dithers. The VCO is
// taken as CLKI_PERIOD_PS * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV) with the
// feedback on CLKOP, and every output's phase is counted in VCO periods
// (CPHASE + FPHASE / 8) from CLKOP's, as the clock and reset plan does.
// Every output starts low and LOCK rises after LOCK_EDGES edges of CLKI, both
// as in the RTL model of cda_pll.
module EHXPLLL (
  input  CLKI, CLKFB,
  input  PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST,
  input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output       CLKOP, CLKOS, CLKOS2, CLKOS3,
  output logic LOCK,
  output INTLOCK, REFCLK, CLKINTFB
);

  parameter CLKI_DIV         = 1;
  parameter CLKFB_DIV        = 1;
  parameter CLKOP_DIV        = 8;
  parameter CLKOS_DIV        = 8;
  parameter CLKOS2_DIV       = 8;
  parameter CLKOS3_DIV       = 8;
  parameter CLKOP_ENABLE     = "ENABLED";
  parameter CLKOS_ENABLE     = "DISABLED";
  parameter CLKOS2_ENABLE    = "DISABLED";
  parameter CLKOS3_ENABLE    = "DISABLED";
  parameter CLKOP_CPHASE     = 0;
  parameter CLKOS_CPHASE     = 0;
  parameter CLKOS2_CPHASE    = 0;
  parameter CLKOS3_CPHASE    = 0;
  parameter CLKOP_FPHASE     = 0;
  parameter CLKOS_FPHASE     = 0;
  parameter CLKOS2_FPHASE    = 0;
  parameter CLKOS3_FPHASE    = 0;
  parameter FEEDBK_PATH      = "CLKOP";
  parameter CLKOP_TRIM_POL   = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL   = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA  = "DIVA";
  parameter OUTDIVIDER_MUXB  = "DIVB";
  parameter OUTDIVIDER_MUXC  = "DIVC";
  parameter OUTDIVIDER_MUXD  = "DIVD";
  parameter PLL_LOCK_MODE    = 0;
  parameter PLL_LOCK_DELAY   = 200;
  parameter STDBY_ENABLE     = "DISABLED";
  parameter REFIN_RESET      = "DISABLED";
  parameter SYNC_ENABLE      = "DISABLED";
  parameter INT_LOCK_STICKY  = "ENABLED";
  parameter DPHASE_SOURCE    = "DISABLED";
  parameter PLLRST_ENA       = "DISABLED";
  parameter INTFB_WAKE       = "DISABLED";

  // Model settings, not device parameters
  parameter real CLKI_PERIOD_PS = 40000.0;
  parameter int  LOCK_EDGES     = 50;

  localparam real VCO_PS = CLKI_PERIOD_PS * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  initial begin
    if (FEEDBK_PATH != "CLKOP")
      $fatal(1, "EHXPLLL %m: FEEDBK_PATH %s not modelled", FEEDBK_PATH);
    if (OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB" ||
        OUTDIVIDER_MUXC != "DIVC" || OUTDIVIDER_MUXD != "DIVD")
      $fatal(1, "EHXPLLL %m: output multiplexers not modelled");
    $display("EHXPLLL %m: VCO %0.3f MHz, CLKOP %0.3f, CLKOS %0.3f, CLKOS2 %0.3f, CLKOS3 %0.3f MHz",
             1.0e6 / VCO_PS, 1.0e6 / (VCO_PS * CLKOP_DIV), 1.0e6 / (VCO_PS * CLKOS_DIV),
             1.0e6 / (VCO_PS * CLKOS2_DIV), 1.0e6 / (VCO_PS * CLKOS3_DIV));
  end

  // --------------------------------------------------------------------------
  // Lock
  // --------------------------------------------------------------------------

  int input_edges = 0;

  initial LOCK = 1'b0;

  always @(posedge CLKI) begin
    if (input_edges < LOCK_EDGES) input_edges <= input_edges + 1;
    else                          LOCK <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  localparam real BASE_PHASE = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;

  ehxplll_output #(.ENABLED(CLKOP_ENABLE == "ENABLED"), .HALF_PS(VCO_PS * CLKOP_DIV / 2.0),
                   .PHASE_PS((CLKOP_CPHASE + CLKOP_FPHASE / 8.0 - BASE_PHASE) * VCO_PS))
    output_op (.clock(CLKOP));
  ehxplll_output #(.ENABLED(CLKOS_ENABLE == "ENABLED"), .HALF_PS(VCO_PS * CLKOS_DIV / 2.0),
                   .PHASE_PS((CLKOS_CPHASE + CLKOS_FPHASE / 8.0 - BASE_PHASE) * VCO_PS))
    output_os (.clock(CLKOS));
  ehxplll_output #(.ENABLED(CLKOS2_ENABLE == "ENABLED"), .HALF_PS(VCO_PS * CLKOS2_DIV / 2.0),
                   .PHASE_PS((CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 - BASE_PHASE) * VCO_PS))
    output_os2 (.clock(CLKOS2));
  ehxplll_output #(.ENABLED(CLKOS3_ENABLE == "ENABLED"), .HALF_PS(VCO_PS * CLKOS3_DIV / 2.0),
                   .PHASE_PS((CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0 - BASE_PHASE) * VCO_PS))
    output_os3 (.clock(CLKOS3));

endmodule

// Edge n (from 1, odd edges rising) falls at the phase rounded to the
// picosecond plus n half periods rounded down, which is where the RTL model
// of cda_pll puts it. A fractional period then keeps its exact mean, and the
// netlist and the RTL copy in netlist mode see their clocks on the same
// picosecond. A negative phase is moved on by whole periods.
module ehxplll_output #(
  parameter bit  ENABLED  = 1'b1,
  parameter real HALF_PS  = 4000.0,
  parameter real PHASE_PS = 0.0
) (
  output logic clock
);

  real    start;
  longint edge_count;
  longint next_edge;

  initial begin
    clock = 1'b0;
    if (ENABLED) begin
      start = PHASE_PS;
      while (start < 0.0) start = start + 2.0 * HALF_PS;
      start = $floor(start + 0.5);
      edge_count = 1;
      forever begin
        next_edge = longint'(start + $floor(edge_count * HALF_PS + 0.001));
        #(next_edge - $time);
        clock = edge_count % 2 == 1;
        edge_count++;
      end
    end
  end

endmodule

// ============================================================================
// IDDRX1F and ODDRX1F
// ============================================================================

// As described for the generic x1 DDR elements in the ECP5 and ECP5-5G
// High-Speed I/O Interface guide, section Generic DDR: the input element
// presents the rising-edge sample on Q0 and the following falling-edge sample
// on Q1 after the next rising edge, and the output element sends D0 in the
// high half and D1 in the low half of the cycle after it samples them. RST
// clears the output stage asynchronously.
module IDDRX1F (
  input        D,
  input        SCLK,
  input        RST,
  output logic Q0,
  output logic Q1
);

  parameter GSR = "ENABLED";

  logic rise;
  logic fall;

  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end
  end

endmodule

module ODDRX1F (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  parameter GSR = "ENABLED";

  logic high;
  logic low;
  logic low_late;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      high <= 1'b0;
      low  <= 1'b0;
    end else begin
      high <= D0;
      low  <= D1;
    end
  end

  always @(negedge SCLK) low_late <= low;

  assign Q = SCLK ? high : low_late;

endmodule

// ============================================================================
// DELAYG
// ============================================================================

// The input delay passes its input through without delay. The testbench's
// pin models already lump the pad, delay line and board into their own
// timing, as the RTL models of cda_in_reg and cda_iddr do.
module DELAYG (
  input  A,
  output Z
);

  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  assign Z = A;

endmodule
