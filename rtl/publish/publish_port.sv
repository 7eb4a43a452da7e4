// ============================================================================
// publish_port.sv
// Publish framer, MAC and RGMII transmit
// ============================================================================

// The unit testbench compiles only this file of the port, so the core that
// the out-of-context timing run places lives here too.
module publish_port
  import cda_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk_eng,
  input  logic              rst_eng,
  input  logic              delta_valid,
  output logic              delta_ready,
  input  publish_delta_t    delta,
  output logic [7:0]        used,
  output logic              tx_in_reset,

  input  logic              clk_tx,
  input  logic              rst_tx,
  input  logic              clk_tx90,
  output logic              rgmii_txc,
  output logic [3:0]        rgmii_txd,
  output logic              rgmii_tx_ctl,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output reg_status_e       reg_status
);

  logic [7:0]               tx_byte;
  logic                     tx_enable;

  publish_core #(.PORT(PORT)) core (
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

  // RGMII: low nibble in the high half of TXC, TX_CTL carries TX_EN on both
  // edges because TX_ER is never used.
  for (genvar i = 0; i < 4; i++) begin : g_txd
    cda_oddr txd (.clk(clk_tx), .rst(rst_tx), .d0(tx_byte[i]), .d1(tx_byte[i+4]), .q(rgmii_txd[i]));
  end

  cda_oddr tx_ctl (.clk(clk_tx), .rst(rst_tx), .d0(tx_enable), .d1(tx_enable), .q(rgmii_tx_ctl));

  // TXC keeps running through a transmit reset so the PHY never loses its
  // clock, while TX_CTL is held low.
  cda_oddr txc (.clk(clk_tx90), .rst(1'b0), .d0(1'b1), .d1(1'b0), .q(rgmii_txc));

endmodule

// ============================================================================
// Core, everything but the ODDR stage
// ============================================================================

/* verilator lint_off DECLFILENAME */
module publish_core
  import cda_pkg::*;
#(
  parameter int PORT = 0
) (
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
/* verilator lint_on DECLFILENAME */

  localparam int FIFO_ADDR_W  = 9;
  localparam int MAX_DELTAS   = 20;
  localparam int DELTA_BYTES  = 10;
  localparam int HEADER_BYTES = 50;
  localparam int GAP_BYTES    = 12;

  // Header byte of the IPv4 total length, frame byte 24 with the preamble.
  // The delta count is fixed as the framer reaches it.
  localparam int LENGTH_BYTE  = 16;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction

  // ==========================================================================
  // Delta FIFO
  // ==========================================================================

  // A delta is stored as three 32-bit words, most significant first, with the
  // low half of the third word unused, so the FIFO fits one block RAM.
  logic                     write_valid;
  logic [31:0]              write_data;
  logic                     read_valid;
  logic                     read_ready;
  logic [31:0]              read_data;
  logic                     write_side_reset;
  logic                     read_side_reset;

  cda_async_fifo #(.WIDTH(32), .ADDR_WIDTH(FIFO_ADDR_W)) fifo (
    .write_clk        (clk_eng),
    .write_rst        (rst_eng),
    .write_valid      (write_valid),
    .write_ready      (),
    .write_data       (write_data),
    .write_used       (),
    .read_clk         (clk_tx),
    .read_rst         (rst_tx),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_data        (read_data),
    .read_used        (),
    .write_side_reset (write_side_reset),
    .read_side_reset  (read_side_reset)
  );

  assign tx_in_reset = write_side_reset;

  // --------------------------------------------------------------------------
  // Word serializer, clk_eng
  // --------------------------------------------------------------------------

  // The delta is registered on acceptance and leaves as three words in the
  // next three cycles. The FIFO write_ready is left open, because the
  // serializer only accepts a delta while the FIFO has room for it.
  logic                     accept;
  logic                     accept_ready;
  logic [2:0]               words_left;
  logic [95:0]              word_shift;
  logic                     room;

  assign delta_ready = accept_ready && !write_side_reset;
  assign accept      = delta_valid && delta_ready;
  assign write_valid = words_left != '0;
  assign write_data  = word_shift[95:64];

  always_ff @(posedge clk_eng) begin
    word_shift <= accept ? {delta, 16'd0} : {word_shift[63:0], 32'd0};
  end

  always_ff @(posedge clk_eng) begin
    if (write_side_reset) begin
      words_left   <= '0;
      accept_ready <= 1'b0;
    end else begin
      words_left   <= accept ? 3'b100 : words_left >> 1;
      accept_ready <= !accept && !words_left[2] && room;
    end
  end

  // --------------------------------------------------------------------------
  // Delta counts, clk_eng
  // --------------------------------------------------------------------------

  // The framer counts deltas from the accepted count and not from the FIFO
  // words, which arrive later and would need a division. The words of a
  // counted delta reach the FIFO output more than 25 clk_tx cycles before the
  // framer reads them, which the unit testbench checks.
  logic [7:0]               accepted;
  logic [7:0]               accepted_gray;

  always_ff @(posedge clk_eng) begin
    if (write_side_reset) begin
      accepted      <= '0;
      accepted_gray <= '0;
    end else if (accept) begin
      accepted      <= accepted + 1'b1;
      accepted_gray <= (accepted + 1'b1) ^ ((accepted + 1'b1) >> 1);
    end
  end

  // used counts a delta from its handshake until the framer has read its
  // last word. The read count arrives four cycles late, so used may stay
  // high that long after a read. The FIFO holds 170 deltas, and room keeps
  // the serializer at 162 or fewer.
  (* async_reg = "true" *) logic [7:0] read_deltas_stage [2];
  logic [7:0]               read_deltas_gray;
  logic [7:0]               read_deltas_at_eng;
  logic [7:0]               held;

  assign held = accepted - read_deltas_at_eng;

  always_ff @(posedge clk_eng) begin
    if (write_side_reset) begin
      read_deltas_stage[0] <= '0;
      read_deltas_stage[1] <= '0;
      read_deltas_at_eng   <= '0;
      room                 <= 1'b0;
      used                 <= '0;
    end else begin
      read_deltas_stage[0] <= read_deltas_gray;
      read_deltas_stage[1] <= read_deltas_stage[0];
      read_deltas_at_eng   <= gray_to_binary(read_deltas_stage[1]);
      room                 <= held < 8'd160;
      used                 <= held + 8'(accept);
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // rst_tx arrives from across the die, so it is registered here first.
  // Register requests cannot arrive before the second cycle after its
  // release, by which time this copy has released too. The copy is kept,
  // because synthesis would otherwise share one flop between both ports.
  logic                     tx_reset;

  (* keep *)
  always_ff @(posedge clk_tx) tx_reset <= rst_tx;

  // Requests are decoded into one hit per register as they are registered
  localparam int REGISTERS = 10;
  localparam int WRITABLE  = 7;

  localparam logic [7:0] OFFSET [REGISTERS] = '{
    8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h10, 8'h11
  };

  logic                     request;
  logic                     request_write;
  logic [REGISTERS-1:0]     request_hit;
  logic [31:0]              request_data;

  always_ff @(posedge clk_tx) begin
    request_write <= reg_write;
    request_data  <= reg_wdata;
    for (int k = 0; k < REGISTERS; k++) request_hit[k] <= reg_addr == OFFSET[k];
    if (tx_reset) request <= 1'b0;
    else          request <= reg_req;
  end

  logic [47:0]              dst_mac;
  logic [47:0]              src_mac;
  logic [31:0]              src_ip;
  logic [31:0]              dst_ip;
  logic [31:0]              udp_ports;
  logic [31:0]              frame_seq;
  logic [31:0]              tx_frames;
  logic [31:0]              tx_deltas;

  logic [31:0]              register_value [REGISTERS];
  logic [31:0]              read_value;
  logic                     refused;

  assign register_value = '{
    {16'd0, dst_mac[47:32]}, dst_mac[31:0], {16'd0, src_mac[47:32]}, src_mac[31:0],
    src_ip, dst_ip, udp_ports, frame_seq, tx_frames, tx_deltas
  };

  always_comb begin
    read_value = '0;
    for (int k = 0; k < REGISTERS; k++) read_value |= {32{request_hit[k]}} & register_value[k];
    refused = request_hit == '0 || (request_write && request_hit[WRITABLE-1:0] == '0);
  end

  always_ff @(posedge clk_tx) begin
    if (tx_reset) begin
      dst_mac    <= '0;
      src_mac    <= '0;
      src_ip     <= '0;
      dst_ip     <= '0;
      udp_ports  <= '0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      reg_status <= STATUS_OK;
    end else begin
      reg_ack    <= request;
      reg_rdata  <= request ? read_value : '0;
      reg_status <= request && refused ? STATUS_ADDRESS : STATUS_OK;

      if (request && request_write) begin
        if (request_hit[0]) dst_mac[47:32] <= request_data[15:0];
        if (request_hit[1]) dst_mac[31:0]  <= request_data;
        if (request_hit[2]) src_mac[47:32] <= request_data[15:0];
        if (request_hit[3]) src_mac[31:0]  <= request_data;
        if (request_hit[4]) src_ip         <= request_data;
        if (request_hit[5]) dst_ip         <= request_data;
        if (request_hit[6]) udp_ports      <= request_data;
      end
    end
  end

  // ==========================================================================
  // Framer
  // ==========================================================================

  typedef enum logic [2:0] {
    FRAME_IDLE     = 3'd0,
    FRAME_PREAMBLE = 3'd1,
    FRAME_HEADER   = 3'd2,
    FRAME_DATA     = 3'd3,
    FRAME_FCS      = 3'd4,
    FRAME_GAP      = 3'd5
  } frame_state_e;

  frame_state_e             frame_state;
  logic [7:0]               position;
  logic [3:0]               delta_byte;
  logic [4:0]               count;
  logic [7:0]               length_low;
  logic [7:0]               data_last;
  logic [7:0]               data_before_last;
  logic                     decide;
  logic                     length_slot;
  logic                     frame_bad;
  logic                     frame_end;
  logic                     frame_counted;

  assign decide = frame_state == FRAME_HEADER && position == 8'(LENGTH_BYTE);

  // Addresses follow the registers while the framer is idle and are frozen
  // from the first preamble byte, so a register write cannot split a header
  // from its checksum. The copies load on a registered idle flag, because
  // their 192 enables sit beside the register file, and a shared idle
  // decode there put the framer's own state loop across the die.
  logic [47:0]              frame_dst_mac;
  logic [47:0]              frame_src_mac;
  logic [31:0]              frame_src_ip;
  logic [31:0]              frame_dst_ip;
  logic [31:0]              frame_ports;
  logic [7:0]               udp_length_low;
  logic [15:0]              checksum;
  logic                     addresses_open;

  always_ff @(posedge clk_tx) begin
    addresses_open <= frame_state == FRAME_IDLE;
  end

  always_ff @(posedge clk_tx) begin
    if (addresses_open) begin
      frame_dst_mac <= dst_mac;
      frame_src_mac <= src_mac;
      frame_src_ip  <= src_ip;
      frame_dst_ip  <= dst_ip;
      frame_ports   <= udp_ports;
    end
  end

  // --------------------------------------------------------------------------
  // Deltas waiting, clk_tx
  // --------------------------------------------------------------------------

  // waiting is the number of accepted deltas not yet given to a frame. It is
  // stale for two cycles after a frame takes its count, long before the next
  // frame can start.
  (* async_reg = "true" *) logic [7:0] accepted_stage [2];
  logic [7:0]               waiting;
  logic [7:0]               framed;
  logic [4:0]               ready_count;
  logic [7:0]               ready_length;

  always_ff @(posedge clk_tx) begin
    if (read_side_reset) begin
      accepted_stage[0] <= '0;
      accepted_stage[1] <= '0;
      waiting           <= '0;
      framed            <= '0;
      ready_count       <= '0;
      ready_length      <= '0;
    end else begin
      accepted_stage[0] <= accepted_gray;
      accepted_stage[1] <= accepted_stage[0];
      waiting           <= gray_to_binary(accepted_stage[1]) - framed;
      ready_count       <= waiting > 8'(MAX_DELTAS) ? 5'(MAX_DELTAS) : waiting[4:0];
      ready_length      <= waiting > 8'(MAX_DELTAS) ? 8'(36 + DELTA_BYTES * MAX_DELTAS)
                         : 8'd36 + {waiting[4:0], 3'd0} + {2'd0, waiting[4:0], 1'b0};
      if (decide && !frame_bad) framed <= framed + 8'(ready_count);
    end
  end

  // Deltas whose last word has been read, for used in clk_eng
  logic [7:0]               read_deltas;

  always_ff @(posedge clk_tx) begin
    if (read_side_reset) begin
      read_deltas      <= '0;
      read_deltas_gray <= '0;
    end else if (read_ready && frame_state == FRAME_DATA && delta_byte == 4'd7) begin
      read_deltas      <= read_deltas + 1'b1;
      read_deltas_gray <= (read_deltas + 1'b1) ^ ((read_deltas + 1'b1) >> 1);
    end
  end

  // IPv4 header checksum, pipelined over four cycles from the count. The
  // result is first read at header byte 22.
  logic [17:0]              checksum_low;
  logic [17:0]              checksum_high;
  logic [18:0]              checksum_sum;
  logic [16:0]              checksum_fold;

  always_ff @(posedge clk_tx) begin
    checksum_low  <= 18'h4500 + 18'h4000 + 18'h4011 + 18'(length_low);
    checksum_high <= 18'(frame_src_ip[31:16]) + 18'(frame_src_ip[15:0])
                   + 18'(frame_dst_ip[31:16]) + 18'(frame_dst_ip[15:0]);
    checksum_sum  <= 19'(checksum_low) + 19'(checksum_high);
    checksum_fold <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[18:16]);
    checksum      <= ~(checksum_fold[15:0] + 16'(checksum_fold[16]));
  end

  // Lengths follow the count, which is fixed from LENGTH_BYTE on. The high
  // bytes of both lengths are 0 for every count.
  always_ff @(posedge clk_tx) begin
    udp_length_low   <= length_low - 8'd20;
    data_last        <= ({3'd0, count} << 3) + ({3'd0, count} << 1) - 8'd1;
    data_before_last <= ({3'd0, count} << 3) + ({3'd0, count} << 1) - 8'd2;
  end

  // --------------------------------------------------------------------------
  // Header bytes
  // --------------------------------------------------------------------------

  // The header is read through two registered mux stages, eight bytes wide
  // and then seven groups wide, so the pointer runs two bytes ahead. The low
  // byte of the total length is too late for that and joins at the byte stage.
  localparam int HEADER_GROUPS = (HEADER_BYTES + 7) / 8;

  logic [8*8*HEADER_GROUPS-1:0] header_image;
  logic [5:0]               header_pointer;
  logic [7:0]               header_group [HEADER_GROUPS];
  logic [2:0]               header_select;
  logic [7:0]               header_q;

  assign header_image = {
    frame_dst_mac, frame_src_mac, 16'h0800,
    8'h45, 8'h00, 8'h00, length_low, 16'h0000, 16'h4000, 8'd64, 8'd17, checksum,
    frame_src_ip, frame_dst_ip,
    frame_ports, 8'h00, udp_length_low, 16'h0000,
    8'd1, 8'(PORT), 3'd0, count, 8'h00, frame_seq,
    {(8 * (8 * HEADER_GROUPS - HEADER_BYTES)){1'b0}}
  };

  always_ff @(posedge clk_tx) begin
    for (int g = 0; g < HEADER_GROUPS; g++)
      header_group[g] <= header_image[8 * (8 * (HEADER_GROUPS - g) - 32'(header_pointer[2:0])) - 1 -: 8];
    header_select <= header_pointer[5:3];
    header_q      <= header_group[header_select];
  end

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  // A word is taken from the FIFO on the last header byte and on the last
  // byte of every word but the final one, and held in data_word while its
  // bytes go out. read_slot marks those cycles one cycle ahead. Within a
  // delta the words start at bytes 0, 4 and 8, so delta_byte[1:0] is the byte
  // of the word.
  // A FIFO reset during a frame leaves the frame without its data, so it runs
  // to its length without reading and ends with a bad FCS.
  logic                     read_slot;
  logic [31:0]              data_word;

  assign read_ready = read_slot && read_valid && !frame_bad && !read_side_reset;

  always_ff @(posedge clk_tx) begin
    if (read_ready) data_word <= read_data;
  end

  always_ff @(posedge clk_tx) begin
    if (tx_reset) begin
      frame_state   <= FRAME_GAP;
      position      <= '0;
      delta_byte    <= '0;
      frame_seq     <= '0;
      tx_frames     <= '0;
      tx_deltas     <= '0;
      frame_bad     <= 1'b0;
      frame_end     <= 1'b0;
      frame_counted <= 1'b0;
      read_slot     <= 1'b0;
    end else begin
      position      <= position + 1'b1;
      frame_end     <= 1'b0;
      frame_counted <= 1'b0;
      read_slot     <= 1'b0;

      // Counters, a cycle after the frame
      if (frame_end)     frame_seq <= frame_seq + 1'b1;
      if (frame_counted) begin
        tx_frames <= tx_frames + 1'b1;
        tx_deltas <= tx_deltas + 32'(count);
      end

      // FIFO reset inside a frame
      if (read_side_reset && frame_state != FRAME_IDLE && frame_state != FRAME_GAP)
        frame_bad <= 1'b1;

      case (frame_state)
        FRAME_IDLE: begin
          position <= '0;
          if (waiting != '0 && !read_side_reset) begin
            frame_state <= FRAME_PREAMBLE;
            frame_bad   <= 1'b0;
          end
        end

        FRAME_PREAMBLE: begin
          if (position == 8'd7) begin
            position    <= '0;
            frame_state <= FRAME_HEADER;
          end
        end

        FRAME_HEADER: begin
          // None ready here only follows a FIFO reset
          if (decide && ready_count == '0)
            frame_bad <= 1'b1;

          if (position == 8'(HEADER_BYTES - 2))
            read_slot <= 1'b1;

          if (position == 8'(HEADER_BYTES - 1)) begin
            position    <= '0;
            delta_byte  <= '0;
            frame_state <= FRAME_DATA;
          end
        end

        FRAME_DATA: begin
          delta_byte <= delta_byte == 4'(DELTA_BYTES - 1) ? '0 : delta_byte + 1'b1;

          if ((delta_byte == 4'd2 || delta_byte == 4'd6 || delta_byte == 4'd8)
              && position != data_before_last)
            read_slot <= 1'b1;

          if (position == data_last) begin
            position    <= '0;
            frame_state <= FRAME_FCS;
          end
        end

        FRAME_FCS: begin
          if (position == 8'd3) begin
            position      <= '0;
            frame_state   <= FRAME_GAP;
            frame_end     <= 1'b1;
            frame_counted <= !frame_bad && !read_side_reset;
          end
        end

        default: begin
          if (position == 8'(GAP_BYTES - 2)) frame_state <= FRAME_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_tx) begin
    if (frame_state == FRAME_PREAMBLE)
      header_pointer <= position == 8'd6 ? 6'd1 : position == 8'd7 ? 6'd2 : 6'd0;
    else
      header_pointer <= header_pointer + 1'b1;

    length_slot <= decide;
    if (decide) begin
      count      <= ready_count == '0 ? 5'd1 : ready_count;
      length_low <= ready_count == '0 ? 8'(36 + DELTA_BYTES) : ready_length;
    end
  end

  // --------------------------------------------------------------------------
  // Byte stage, one byte per clk_tx cycle
  // --------------------------------------------------------------------------

  logic                     stage_enable;
  logic [7:0]               stage_byte;
  logic                     stage_crc;
  logic                     stage_crc_start;
  logic                     stage_fcs;
  logic [1:0]               stage_fcs_index;
  logic                     stage_bad;

  always_ff @(posedge clk_tx) begin
    if (tx_reset) begin
      stage_enable    <= 1'b0;
      stage_crc       <= 1'b0;
      stage_crc_start <= 1'b0;
      stage_fcs       <= 1'b0;
    end else begin
      stage_enable    <= frame_state inside {FRAME_PREAMBLE, FRAME_HEADER, FRAME_DATA, FRAME_FCS};
      stage_crc       <= frame_state inside {FRAME_HEADER, FRAME_DATA};
      stage_crc_start <= frame_state == FRAME_PREAMBLE && position == 8'd7;
      stage_fcs       <= frame_state == FRAME_FCS;
    end
  end

  always_ff @(posedge clk_tx) begin
    stage_fcs_index <= position[1:0];
    stage_bad       <= frame_bad || read_side_reset;
    case (frame_state)
      FRAME_PREAMBLE: stage_byte <= position == 8'd7 ? 8'hD5 : 8'h55;
      FRAME_HEADER:   stage_byte <= length_slot ? length_low : header_q;
      FRAME_DATA: begin
        case (delta_byte[1:0])
          2'd0:    stage_byte <= data_word[31:24];
          2'd1:    stage_byte <= data_word[23:16];
          2'd2:    stage_byte <= data_word[15:8];
          default: stage_byte <= data_word[7:0];
        endcase
      end
      default:        stage_byte <= 8'h00;
    endcase
  end

  // ==========================================================================
  // MAC output
  // ==========================================================================

  logic [31:0]              crc;

  always_ff @(posedge clk_tx) begin
    if (stage_crc_start) crc <= '1;
    else if (stage_crc)  crc <= crc_byte(crc, stage_byte);
  end

  // A bad frame sends the FCS uncomplemented, which never matches
  always_ff @(posedge clk_tx) begin
    if (tx_reset) tx_enable <= 1'b0;
    else          tx_enable <= stage_enable;

    tx_byte <= stage_byte;
    if (stage_fcs) begin
      case (stage_fcs_index)
        2'd0:    tx_byte <= crc[7:0]   ^ {8{!stage_bad}};
        2'd1:    tx_byte <= crc[15:8]  ^ {8{!stage_bad}};
        2'd2:    tx_byte <= crc[23:16] ^ {8{!stage_bad}};
        default: tx_byte <= crc[31:24] ^ {8{!stage_bad}};
      endcase
    end
  end

endmodule
