// ============================================================================
// feed_parser.sv
// Frame checks, feed records and sequence check
// ============================================================================

module feed_parser
  import cda_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  input  logic         rx_rst,

  input  logic         byte_valid,
  input  logic         byte_error,
  input  logic [7:0]   byte_data,

  input  logic [47:0]  feed_mac,
  input  logic [31:0]  feed_ip,
  input  logic [15:0]  feed_udp_port,

  output logic         write_valid,
  output feed_record_t write_entry,
  output logic         write_commit,
  output logic         write_rollback,
  input  logic         write_busy,
  input  logic         write_full,
  input  logic         write_in_reset,

  output logic [31:0]  expected_seq,
  output logic         synchronized,

  output logic         frame_accepted,
  output logic         frame_error,
  output logic         frame_fcs,
  output logic         frame_filtered,
  output logic         frame_malformed,
  output logic         frame_fifo_full,
  output logic [6:0]   added_records,
  output logic [6:0]   added_duplicates,
  output logic [6:0]   added_gaps,
  output logic [6:0]   added_limits,
  output logic [6:0]   added_bad
);

  localparam logic [31:0] CRC_POLY    = 32'hEDB8_8320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  localparam int FIRST_RECORD = 50;

  // Wire record kinds
  localparam logic [7:0] KIND_LEVEL       = 8'd1;
  localparam logic [7:0] KIND_SNAP_BEGIN  = 8'd2;
  localparam logic [7:0] KIND_SNAP_END    = 8'd3;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] result;
    result = crc;
    for (int i = 0; i < 8; i++)
      result = (result >> 1) ^ ((result[0] ^ data[i]) ? CRC_POLY : 32'd0);
    return result;
  endfunction

  // ==========================================================================
  // Byte stream
  // ==========================================================================

  logic        in_frame;
  logic        sfd_seen;
  logic        preamble_seen;
  logic        error_seen;
  logic [10:0] offset;
  logic [31:0] crc;
  logic [39:0] recent;
  logic [47:0] window;
  logic        frame_start;
  logic        frame_end;
  logic        data_byte;

  assign window      = {recent, byte_data};
  assign frame_start = byte_valid && !in_frame;
  assign frame_end   = !byte_valid && in_frame;
  assign data_byte   = byte_valid && sfd_seen;

  always_ff @(posedge rx_clk) begin
    if (byte_valid) recent <= window[39:0];
  end

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      in_frame      <= 1'b0;
      sfd_seen      <= 1'b0;
      preamble_seen <= 1'b0;
      error_seen    <= 1'b0;
      offset        <= '0;
      crc           <= '1;
    end else if (byte_valid) begin
      in_frame <= 1'b1;

      // Preamble and SFD
      if (frame_start) begin
        sfd_seen      <= 1'b0;
        preamble_seen <= byte_data == 8'h55;
        error_seen    <= byte_error || byte_data != 8'h55;
        offset        <= '0;
        crc           <= '1;
      end else if (!sfd_seen) begin
        if (byte_data == 8'hD5 && preamble_seen) sfd_seen <= 1'b1;
        else if (byte_data != 8'h55)             error_seen <= 1'b1;
        if (byte_error) error_seen <= 1'b1;
      end else begin
        if (byte_error) error_seen <= 1'b1;
        if (offset != '1) offset <= offset + 11'd1;
        crc <= crc_byte(crc, byte_data);
      end
    end else begin
      in_frame <= 1'b0;
    end
  end

  // ==========================================================================
  // Header checks
  // ==========================================================================

  logic        filtered;
  logic        malformed;
  logic [19:0] checksum;
  logic [16:0] checksum_carry;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [6:0]  record_count;
  logic [10:0] required_length;

  logic        mac_differs;
  logic        type_differs;
  logic        ihl_differs;
  logic        fragmented;
  logic        protocol_differs;
  logic        ip_differs;
  logic        port_differs;
  logic        version_differs;
  logic        venue_differs;
  logic        count_invalid;
  logic        ip_length_differs;
  logic        udp_length_differs;

  // Header compares, each applied one byte after its field
  always_ff @(posedge rx_clk) begin
    if (data_byte) begin
      mac_differs        <= window[47:0] != feed_mac;
      type_differs       <= window[15:0] != 16'h0800;
      ihl_differs        <= byte_data != 8'h45;
      fragmented         <= (window[15:0] & 16'h3FFF) != 16'd0;
      protocol_differs   <= byte_data != 8'd17;
      ip_differs         <= window[31:0] != feed_ip;
      port_differs       <= window[15:0] != feed_udp_port;
      version_differs    <= byte_data != 8'd1;
      venue_differs      <= byte_data != 8'(PORT);
      count_invalid      <= byte_data == 8'd0 || byte_data > 8'd64;
      ip_length_differs  <= ip_length  != 16'd36 + {5'd0, record_count, 4'd0};
      udp_length_differs <= udp_length != 16'd16 + {5'd0, record_count, 4'd0};
    end
  end

  always_ff @(posedge rx_clk) begin
    if (frame_start) begin
      filtered        <= 1'b0;
      malformed       <= 1'b0;
      checksum        <= '0;
      record_count    <= '0;
      required_length <= '1;
    end else if (data_byte) begin
      case (offset)
        11'd6:  if (mac_differs)        filtered  <= 1'b1;
        11'd14: if (type_differs)       filtered  <= 1'b1;
        11'd15: if (ihl_differs)        filtered  <= 1'b1;
        11'd17: ip_length <= window[15:0];
        11'd22: if (fragmented)         filtered  <= 1'b1;
        11'd24: if (protocol_differs)   filtered  <= 1'b1;
        11'd34: if (ip_differs)         filtered  <= 1'b1;
        11'd38: if (port_differs)       filtered  <= 1'b1;
        11'd39: udp_length <= window[15:0];
        11'd43: if (version_differs)    malformed <= 1'b1;
        11'd44: begin
          if (venue_differs) malformed <= 1'b1;
          record_count <= byte_data[6:0];
        end
        11'd45: begin
          if (count_invalid) malformed <= 1'b1;
          required_length <= 11'd54 + {record_count, 4'd0};
        end
        11'd46: if (ip_length_differs || udp_length_differs) malformed <= 1'b1;
        default: ;
      endcase

      // IPv4 header checksum over offsets 14 to 33
      if (offset >= 11'd15 && offset <= 11'd33 && offset[0])
        checksum <= checksum + 20'(window[15:0]);
      if (offset == 11'd34)
        checksum_carry <= {1'b0, checksum[15:0]} + 17'(checksum[19:16]);

      // Ten header words stay below 2^20, so the folded sum is 0xFFFF only
      // when the first carry sum is exactly 0xFFFF.
      if (offset == 11'd35 && checksum_carry != 17'h0FFFF)
        malformed <= 1'b1;
    end
  end

  // ==========================================================================
  // Record collection
  // ==========================================================================

  logic         records_open;
  logic         collecting;
  logic [3:0]   record_byte;
  logic [6:0]   record_index;
  logic [119:0] record_bytes;
  logic         record_ready;
  logic [31:0]  record_seq;
  logic [31:0]  next_seq;

  assign collecting = data_byte && records_open;

  always_ff @(posedge rx_clk) begin
    if (collecting) record_bytes <= {record_bytes[111:0], byte_data};

    if (data_byte && offset == 11'(FIRST_RECORD - 1)) begin
      next_seq <= window[31:0];
    end else if (collecting && record_byte == 4'd15) begin
      record_seq <= next_seq;
      next_seq   <= next_seq + 32'd1;
    end
  end

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      records_open <= 1'b0;
      record_byte  <= '0;
      record_index <= '0;
      record_ready <= 1'b0;
    end else begin
      record_ready <= 1'b0;
      if (frame_start) begin
        records_open <= 1'b0;
        record_byte  <= '0;
        record_index <= '0;
      end else if (data_byte && offset == 11'(FIRST_RECORD - 1)) begin
        records_open <= !filtered && !malformed && !error_seen;
      end else if (collecting) begin
        record_byte <= record_byte + 4'd1;
        if (record_byte == 4'd15) begin
          records_open <= record_index + 7'd1 != record_count;
          record_ready <= 1'b1;
          record_index <= record_index + 7'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence check and entries
  // ==========================================================================

  // The range checks read the fields as their bytes arrive, so only the low
  // bits of the fields and the sign of the difference are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]         field_side;
  logic [15:0]        field_instrument;
  logic [31:0]        field_old;
  logic [31:0]        field_new;
  logic [31:0]        seq_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]        field_price;
  logic               accept;
  logic               gap;
  logic               bad;
  logic               over_limit;

  logic               is_level;
  logic               snapshot_begin;
  logic               snapshot_end;
  logic               side_bad;
  logic               instrument_bad;
  logic               old_over;
  logic               new_over;
  logic               seq_behind;
  logic               seq_equal;

  logic [31:0]        working_expected;
  logic               working_synchronized;

  assign {field_side, field_instrument, field_price, field_old, field_new} = record_bytes;

  // Field checks as the bytes arrive
  always_ff @(posedge rx_clk) begin
    if (collecting) begin
      case (record_byte)
        4'd0: begin
          is_level       <= byte_data == KIND_LEVEL;
          snapshot_begin <= byte_data == KIND_SNAP_BEGIN;
          snapshot_end   <= byte_data == KIND_SNAP_END;
        end
        4'd1:  side_bad       <= byte_data > 8'd1;
        4'd2:  instrument_bad <= byte_data > 8'd1;
        // Above the limit of 2^28 - 1 exactly when the top nibble is set
        4'd8:  old_over       <= byte_data[7:4] != 4'd0;
        4'd12: new_over       <= byte_data[7:4] != 4'd0;
        default: ;
      endcase
    end
  end

  // The compare is registered from next_seq, which holds the record's number
  // until its last byte. working_expected cannot move in that cycle, because
  // the previous record ended 16 cycles earlier and the previous frame
  // resolves within the header of this one.
  assign seq_difference = next_seq - working_expected;

  always_ff @(posedge rx_clk) begin
    seq_behind <= seq_difference[31];
    seq_equal  <= next_seq == working_expected;
  end

  assign accept     = snapshot_begin || !working_synchronized || !seq_behind;
  assign gap        = !snapshot_begin && working_synchronized && !seq_behind && !seq_equal;
  assign bad        = !(is_level || snapshot_begin || snapshot_end)
                      || (is_level && (side_bad || instrument_bad));
  assign over_limit = is_level && (old_over || new_over);

  feed_record_t gap_entry;
  feed_record_t main_entry;
  logic         gap_pending;
  logic         main_pending;
  logic         push;
  logic         refused;
  logic [6:0]   count_records;
  logic [6:0]   count_duplicates;
  logic [6:0]   count_gaps;
  logic [6:0]   count_limits;
  logic [6:0]   count_bad;
  logic         end_pending;
  logic         resolve;
  logic         frame_good;

  // Entry builder
  always_ff @(posedge rx_clk) begin
    if (record_ready) begin
      gap_entry            <= '0;
      gap_entry.kind       <= FEED_GAP;
      gap_entry.record_seq <= record_seq;

      main_entry            <= '0;
      main_entry.record_seq <= record_seq;
      if (is_level) begin
        if (over_limit) main_entry.kind <= FEED_LIMIT;
        else            main_entry.kind <= FEED_LEVEL;
        main_entry.side       <= field_side[0];
        main_entry.instrument <= field_instrument[INSTR_W-1:0];
        main_entry.raw_price  <= field_price;
        if (!over_limit) begin
          main_entry.old_qty <= field_old[QTY_W-1:0];
          main_entry.new_qty <= field_new[QTY_W-1:0];
        end
      end else begin
        if (snapshot_begin) main_entry.kind <= FEED_SNAP_BEGIN;
        else                main_entry.kind <= FEED_SNAP_END;
      end
    end
  end

  // Entry push
  assign push        = (gap_pending || main_pending) && !write_busy;
  assign write_valid = push && !refused && !write_full;
  assign write_entry = gap_pending ? gap_entry : main_entry;

  assign resolve = end_pending && !record_ready && !gap_pending && !main_pending && !write_busy;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      working_expected     <= '0;
      working_synchronized <= 1'b0;
      expected_seq         <= '0;
      synchronized         <= 1'b0;
      gap_pending          <= 1'b0;
      main_pending         <= 1'b0;
      refused              <= 1'b0;
      count_records        <= '0;
      count_duplicates     <= '0;
      count_gaps           <= '0;
      count_limits         <= '0;
      count_bad            <= '0;
    end else begin

      // Sequence check
      if (record_ready) begin
        if (accept) begin
          working_expected     <= record_seq + 32'd1;
          working_synchronized <= 1'b1;
          gap_pending          <= gap;
          main_pending         <= !bad;
          if (gap)             count_gaps    <= count_gaps + 7'd1;
          if (bad)             count_bad     <= count_bad + 7'd1;
          else if (over_limit) count_limits  <= count_limits + 7'd1;
          else                 count_records <= count_records + 7'd1;
        end else begin
          count_duplicates <= count_duplicates + 7'd1;
        end
      end else if (push) begin
        if (gap_pending) gap_pending  <= 1'b0;
        else             main_pending <= 1'b0;
      end

      // A full FIFO or a reset of either FIFO side drops the whole frame.
      if ((push && write_full) || (write_in_reset && (in_frame || end_pending)))
        refused <= 1'b1;

      // Frame outcome
      if (resolve) begin
        if (frame_good && !refused) begin
          expected_seq <= working_expected;
          synchronized <= working_synchronized;
        end else begin
          working_expected     <= expected_seq;
          working_synchronized <= synchronized;
        end
        refused          <= 1'b0;
        count_records    <= '0;
        count_duplicates <= '0;
        count_gaps       <= '0;
        count_limits     <= '0;
        count_bad        <= '0;
      end
    end
  end

  // ==========================================================================
  // Frame verdict
  // ==========================================================================

  logic verdict_error;
  logic verdict_fcs;
  logic verdict_filtered;
  logic verdict_malformed;

  // A receive pulse that ends while the previous frame still has entries to
  // write is too short to be a frame. It is ignored, so that it cannot take
  // over the previous frame's verdict.
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      end_pending       <= 1'b0;
      frame_good        <= 1'b0;
      verdict_error     <= 1'b0;
      verdict_fcs       <= 1'b0;
      verdict_filtered  <= 1'b0;
      verdict_malformed <= 1'b0;
    end else if (frame_end && (!end_pending || resolve)) begin
      end_pending       <= 1'b1;
      verdict_error     <= error_seen || !sfd_seen;
      verdict_fcs       <= crc != CRC_RESIDUE || offset < 11'd64 || offset > 11'd1518;
      verdict_filtered  <= filtered;
      verdict_malformed <= malformed || offset < required_length;
      frame_good        <= !error_seen && sfd_seen && crc == CRC_RESIDUE
                           && offset >= 11'd64 && offset <= 11'd1518
                           && !filtered && !malformed && offset >= required_length;
    end else if (resolve) begin
      end_pending <= 1'b0;
    end
  end

  assign write_commit   = resolve && frame_good && !refused;
  assign write_rollback = resolve && !(frame_good && !refused);

  // Counter events. A dropped frame is counted once, under the first check
  // it fails in the order below.
  assign frame_accepted  = write_commit;
  assign frame_error     = resolve && verdict_error;
  assign frame_fcs       = resolve && !verdict_error && verdict_fcs;
  assign frame_filtered  = resolve && !verdict_error && !verdict_fcs && verdict_filtered;
  assign frame_malformed = resolve && !verdict_error && !verdict_fcs && !verdict_filtered
                           && verdict_malformed;
  assign frame_fifo_full = resolve && frame_good && refused;

  assign added_records    = count_records;
  assign added_duplicates = count_duplicates;
  assign added_gaps       = count_gaps;
  assign added_limits     = count_limits;
  assign added_bad        = count_bad;

endmodule
