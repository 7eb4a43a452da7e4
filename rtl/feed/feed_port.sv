// ============================================================================
// feed_port.sv
// Feed port top, one per venue
// ============================================================================

module feed_port
  import cda_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic [3:0]   rgmii_rxd,
  input  logic         rgmii_rx_ctl,

  input  logic         clk_eng,
  input  logic         rst_eng,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic         rec_in_reset,
  output feed_record_t rec,
  output logic         port_fault,
  output logic         link_up,
  output logic         clock_alive,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output reg_status_e  reg_status
);

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic       byte_valid;
  logic       byte_error;
  logic [7:0] byte_data;
  logic       link_up_rx;

  feed_rgmii_rx rgmii (
    .rx_clk       (rx_clk),
    .rx_rst       (rx_rst),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .byte_valid   (byte_valid),
    .byte_error   (byte_error),
    .byte_data    (byte_data),
    .link_up      (link_up_rx)
  );

  // ==========================================================================
  // Parser
  // ==========================================================================

  logic [47:0]  feed_mac;
  logic [31:0]  feed_ip;
  logic [15:0]  feed_udp_port;
  logic         write_valid;
  feed_record_t write_entry;
  logic         write_commit;
  logic         write_rollback;
  logic         write_busy;
  logic         write_full;
  logic         write_in_reset;
  logic [31:0]  expected_seq;
  logic         synchronized;
  logic         frame_accepted;
  logic         frame_error;
  logic         frame_fcs;
  logic         frame_filtered;
  logic         frame_malformed;
  logic         frame_fifo_full;
  logic [6:0]   added_records;
  logic [6:0]   added_duplicates;
  logic [6:0]   added_gaps;
  logic [6:0]   added_limits;
  logic [6:0]   added_bad;

  feed_parser #(.PORT(PORT)) parser (
    .rx_clk           (rx_clk),
    .rx_rst           (rx_rst),
    .byte_valid       (byte_valid),
    .byte_error       (byte_error),
    .byte_data        (byte_data),
    .feed_mac         (feed_mac),
    .feed_ip          (feed_ip),
    .feed_udp_port    (feed_udp_port),
    .write_valid      (write_valid),
    .write_entry      (write_entry),
    .write_commit     (write_commit),
    .write_rollback   (write_rollback),
    .write_busy       (write_busy),
    .write_full       (write_full),
    .write_in_reset   (write_in_reset),
    .expected_seq     (expected_seq),
    .synchronized     (synchronized),
    .frame_accepted   (frame_accepted),
    .frame_error      (frame_error),
    .frame_fcs        (frame_fcs),
    .frame_filtered   (frame_filtered),
    .frame_malformed  (frame_malformed),
    .frame_fifo_full  (frame_fifo_full),
    .added_records    (added_records),
    .added_duplicates (added_duplicates),
    .added_gaps       (added_gaps),
    .added_limits     (added_limits),
    .added_bad        (added_bad)
  );

  // ==========================================================================
  // Port FIFO
  // ==========================================================================

  feed_fifo fifo (
    .rx_clk         (rx_clk),
    .rx_rst         (rx_rst),
    .write_valid    (write_valid),
    .write_entry    (write_entry),
    .write_commit   (write_commit),
    .write_rollback (write_rollback),
    .write_busy     (write_busy),
    .write_full     (write_full),
    .write_in_reset (write_in_reset),
    .clk_eng        (clk_eng),
    .rst_eng        (rst_eng),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec            (rec),
    .read_in_reset  (rec_in_reset)
  );

  // ==========================================================================
  // Link and clock monitor
  // ==========================================================================

  feed_monitor monitor (
    .rx_clk      (rx_clk),
    .rx_rst      (rx_rst),
    .link_up_rx  (link_up_rx),
    .clk_eng     (clk_eng),
    .rst_eng     (rst_eng),
    .link_up     (link_up),
    .clock_alive (clock_alive),
    .port_fault  (port_fault)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  feed_registers registers (
    .rx_clk           (rx_clk),
    .rx_rst           (rx_rst),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_status       (reg_status),
    .feed_mac         (feed_mac),
    .feed_ip          (feed_ip),
    .feed_udp_port    (feed_udp_port),
    .link_up          (link_up_rx),
    .synchronized     (synchronized),
    .expected_seq     (expected_seq),
    .frame_accepted   (frame_accepted),
    .frame_error      (frame_error),
    .frame_fcs        (frame_fcs),
    .frame_filtered   (frame_filtered),
    .frame_malformed  (frame_malformed),
    .frame_fifo_full  (frame_fifo_full),
    .added_records    (added_records),
    .added_duplicates (added_duplicates),
    .added_gaps       (added_gaps),
    .added_limits     (added_limits),
    .added_bad        (added_bad)
  );

endmodule
