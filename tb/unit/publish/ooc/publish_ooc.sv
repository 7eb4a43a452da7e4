// ============================================================================
// publish_ooc.sv
// Publish port without its ODDR stage, for timing
// ============================================================================

// The ODDRX1F cells can only drive top-level pins, so the port cannot be
// placed out of context. Their inputs leave this wrapper as ports instead.
module publish_ooc
  import cda_pkg::*;
(
  input  logic              clk_eng,
  input  logic              rst_eng,
  input  logic              delta_valid,
  output logic              delta_ready,
  input  publish_delta_t    delta,
  output logic [7:0]        used,
  output logic              tx_in_reset,

  input  logic              clk_tx,
  input  logic              rst_tx,
  output logic [7:0]        tx_byte,
  output logic              tx_enable,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output reg_status_e       reg_status
);

  publish_core #(.PORT(1)) core (
    .clk_eng     (clk_eng),
    .rst_eng     (rst_eng),
    .delta_valid (delta_valid),
    .delta_ready (delta_ready),
    .delta       (delta),
    .used        (used),
    .tx_in_reset (tx_in_reset),
    .clk_tx      (clk_tx),
    .rst_tx      (rst_tx),
    .tx_byte     (tx_byte),
    .tx_enable   (tx_enable),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_status  (reg_status)
  );

endmodule
