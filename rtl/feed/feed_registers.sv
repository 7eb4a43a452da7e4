// ============================================================================
// feed_registers.sv
// Feed port filter registers, status and counters
// ============================================================================

module feed_registers
  import cda_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output reg_status_e reg_status,

  output logic [47:0] feed_mac,
  output logic [31:0] feed_ip,
  output logic [15:0] feed_udp_port,

  input  logic        link_up,
  input  logic        synchronized,
  input  logic [31:0] expected_seq,

  input  logic        frame_accepted,
  input  logic        frame_error,
  input  logic        frame_fcs,
  input  logic        frame_filtered,
  input  logic        frame_malformed,
  input  logic        frame_fifo_full,
  input  logic [6:0]  added_records,
  input  logic [6:0]  added_duplicates,
  input  logic [6:0]  added_gaps,
  input  logic [6:0]  added_limits,
  input  logic [6:0]  added_bad
);

  // ==========================================================================
  // Offsets
  // ==========================================================================

  localparam logic [7:0] FEED_MAC_HI       = 8'h00;
  localparam logic [7:0] FEED_MAC_LO       = 8'h01;
  localparam logic [7:0] FEED_IP           = 8'h02;
  localparam logic [7:0] FEED_UDP_PORT     = 8'h03;
  localparam logic [7:0] FEED_STATUS       = 8'h04;
  localparam logic [7:0] FEED_EXPECTED_SEQ = 8'h05;
  localparam logic [7:0] RX_FRAMES         = 8'h10;
  localparam logic [7:0] RX_ERROR          = 8'h11;
  localparam logic [7:0] RX_FCS            = 8'h12;
  localparam logic [7:0] RX_FILTERED       = 8'h13;
  localparam logic [7:0] RX_MALFORMED      = 8'h14;
  localparam logic [7:0] RX_RECORDS        = 8'h15;
  localparam logic [7:0] RX_DUPLICATE      = 8'h16;
  localparam logic [7:0] RX_GAP            = 8'h17;
  localparam logic [7:0] RX_LIMIT          = 8'h18;
  localparam logic [7:0] RX_BAD_RECORD     = 8'h19;
  localparam logic [7:0] RX_FIFO_FULL      = 8'h1A;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  // The bus fields come from the host side and are stable from before
  // reg_req until the answer, so they are captured without a valid.
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge rx_clk) begin
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
  end

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) request <= 1'b0;
    else        request <= reg_req;
  end

  // ==========================================================================
  // Filter registers
  // ==========================================================================

  // The filter is not cleared by a port reset, so a port comes back from a
  // reset without the host writing it again. Its power-up value is zero.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] mac_high   = '0;
  logic [31:0] mac_low    = '0;
  logic [31:0] ip_value   = '0;
  logic [15:0] port_value = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) begin
    if (request && request_write) begin
      case (request_addr)
        FEED_MAC_HI:   mac_high   <= request_wdata[15:0];
        FEED_MAC_LO:   mac_low    <= request_wdata;
        FEED_IP:       ip_value   <= request_wdata;
        FEED_UDP_PORT: port_value <= request_wdata[15:0];
        default: ;
      endcase
    end
  end

  assign feed_mac      = {mac_high, mac_low};
  assign feed_ip       = ip_value;
  assign feed_udp_port = port_value;

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] rx_frames;
  logic [31:0] rx_error;
  logic [31:0] rx_fcs;
  logic [31:0] rx_filtered;
  logic [31:0] rx_malformed;
  logic [31:0] rx_records;
  logic [31:0] rx_duplicate;
  logic [31:0] rx_gap;
  logic [31:0] rx_limit;
  logic [31:0] rx_bad_record;
  logic [31:0] rx_fifo_full;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      rx_frames     <= '0;
      rx_error      <= '0;
      rx_fcs        <= '0;
      rx_filtered   <= '0;
      rx_malformed  <= '0;
      rx_records    <= '0;
      rx_duplicate  <= '0;
      rx_gap        <= '0;
      rx_limit      <= '0;
      rx_bad_record <= '0;
      rx_fifo_full  <= '0;
    end else begin
      if (frame_error)     rx_error     <= rx_error + 32'd1;
      if (frame_fcs)       rx_fcs       <= rx_fcs + 32'd1;
      if (frame_filtered)  rx_filtered  <= rx_filtered + 32'd1;
      if (frame_malformed) rx_malformed <= rx_malformed + 32'd1;
      if (frame_fifo_full) rx_fifo_full <= rx_fifo_full + 32'd1;
      if (frame_accepted) begin
        rx_frames     <= rx_frames + 32'd1;
        rx_records    <= rx_records + 32'(added_records);
        rx_duplicate  <= rx_duplicate + 32'(added_duplicates);
        rx_gap        <= rx_gap + 32'(added_gaps);
        rx_limit      <= rx_limit + 32'(added_limits);
        rx_bad_record <= rx_bad_record + 32'(added_bad);
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  // The read mux is split into a configuration bank and a counter bank,
  // both registered. The bank is chosen with the answer a cycle later.
  logic [31:0] config_value;
  logic [31:0] counter_value;
  logic        known;
  logic        writable;

  assign known    = request_addr <= FEED_EXPECTED_SEQ
                    || (request_addr >= RX_FRAMES && request_addr <= RX_FIFO_FULL);
  assign writable = request_addr <= FEED_UDP_PORT;

  always_comb begin
    case (request_addr[2:0])
      FEED_MAC_HI[2:0]:       config_value = {16'd0, mac_high};
      FEED_MAC_LO[2:0]:       config_value = mac_low;
      FEED_IP[2:0]:           config_value = ip_value;
      FEED_UDP_PORT[2:0]:     config_value = {16'd0, port_value};
      FEED_STATUS[2:0]:       config_value = {30'd0, synchronized, link_up};
      FEED_EXPECTED_SEQ[2:0]: config_value = expected_seq;
      default:                config_value = '0;
    endcase

    case (request_addr[3:0])
      RX_FRAMES[3:0]:     counter_value = rx_frames;
      RX_ERROR[3:0]:      counter_value = rx_error;
      RX_FCS[3:0]:        counter_value = rx_fcs;
      RX_FILTERED[3:0]:   counter_value = rx_filtered;
      RX_MALFORMED[3:0]:  counter_value = rx_malformed;
      RX_RECORDS[3:0]:    counter_value = rx_records;
      RX_DUPLICATE[3:0]:  counter_value = rx_duplicate;
      RX_GAP[3:0]:        counter_value = rx_gap;
      RX_LIMIT[3:0]:      counter_value = rx_limit;
      RX_BAD_RECORD[3:0]: counter_value = rx_bad_record;
      RX_FIFO_FULL[3:0]:  counter_value = rx_fifo_full;
      default:            counter_value = '0;
    endcase
  end

  logic        answer;
  logic [31:0] answer_config;
  logic [31:0] answer_counter;
  logic        answer_counter_bank;
  logic        answer_known;
  logic        answer_writable;

  always_ff @(posedge rx_clk) begin
    answer_config       <= config_value;
    answer_counter      <= counter_value;
    answer_counter_bank <= request_addr[4];
    answer_known        <= known;
    answer_writable     <= writable;
  end

  // A write to a read-only register changes nothing and answers ADDRESS.
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      answer     <= 1'b0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      reg_status <= STATUS_OK;
    end else begin
      answer  <= request;
      reg_ack <= answer;
      if (answer) begin
        if (request_write || !answer_known) reg_rdata <= '0;
        else if (answer_counter_bank)       reg_rdata <= answer_counter;
        else                                reg_rdata <= answer_config;

        if (!answer_known || (request_write && !answer_writable)) reg_status <= STATUS_ADDRESS;
        else                                                      reg_status <= STATUS_OK;
      end
    end
  end

endmodule
