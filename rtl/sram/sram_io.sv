// ============================================================================
// sram_io.sv
// SRAM pins, I/O flops and forwarded clock
// ============================================================================

module sram_io (
  input  logic        clk_sram,
  input  logic        clk_sram_forward,
  input  logic        rst_sram,

  // Controller side, next values
  input  logic [19:0] bus_address,
  input  logic        bus_select,
  input  logic        bus_write,
  input  logic [35:0] bus_write_data,
  input  logic        bus_drive,
  output logic [35:0] bus_read_data,

  // Pins
  output logic        sram_clk,
  output logic        sram_clk_fb_out,
  // Returned clock, kept on its pin and not used by the read capture
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        sram_clk_fb_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_adv_ld,
  output logic        sram_we_n,
  output logic        sram_cke_n,
  output logic        sram_oe_n,
  output logic        sram_ce1_n,
  output logic        sram_ce2,
  output logic        sram_ce3_n,
  output logic [3:0]  sram_bw_n
);

  // --------------------------------------------------------------------------
  // Forwarded clocks
  // --------------------------------------------------------------------------

  // D0 = 0, D1 = 1 puts the SRAM clock's rising edge half a period after
  // launch (clock and reset plan, SRAM budget)
  cda_oddr forward_clock (
    .clk (clk_sram_forward), .rst (rst_sram), .d0 (1'b0), .d1 (1'b1), .q (sram_clk)
  );

  cda_oddr forward_feedback (
    .clk (clk_sram_forward), .rst (rst_sram), .d0 (1'b0), .d1 (1'b1), .q (sram_clk_fb_out)
  );

  // --------------------------------------------------------------------------
  // Address and control
  // --------------------------------------------------------------------------

  // ADV/LD stays low so every cycle loads a new address or deselects. OE#
  // stays low because the SRAM turns its own drivers off for write cycles.
  logic [30:0] control_next;
  logic [30:0] control_pins;

  assign control_next = {
    bus_address,
    1'b0,                           // adv_ld
    !(bus_select && bus_write),     // we_n
    1'b0,                           // cke_n
    1'b0,                           // oe_n
    !bus_select,                    // ce1_n
    1'b1,                           // ce2
    1'b0,                           // ce3_n
    4'b0000                         // bw_n
  };

  cda_out_reg #(.WIDTH(31)) control_flops (
    .clk (clk_sram), .d (control_next), .q (control_pins)
  );

  assign sram_a      = control_pins[30:11];
  assign sram_adv_ld = control_pins[10];
  assign sram_we_n   = control_pins[9];
  assign sram_cke_n  = control_pins[8];
  assign sram_oe_n   = control_pins[7];
  assign sram_ce1_n  = control_pins[6];
  assign sram_ce2    = control_pins[5];
  assign sram_ce3_n  = control_pins[4];
  assign sram_bw_n   = control_pins[3:0];

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  // The release flop drives each pad's tristate input directly
  cda_io_reg #(.WIDTH(36)) data_pads (
    .clk         (clk_sram),
    .out_data    (bus_write_data),
    .out_release (!bus_drive),
    .in_data     (bus_read_data),
    .pad         (sram_dq)
  );

endmodule
