// ============================================================================
// eng_regs.sv
// Engine-domain registers, port table and cost access
// ============================================================================

module eng_regs
  import cda_pkg::*;
(
  input  logic                        clk_eng,
  input  logic                        rst_eng,

  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,
  output reg_status_e                 reg_status,

  // Venue control
  input  logic [3*NUM_VENUES-1:0]     venue_state,
  input  logic [NUM_VENUES-1:0]       venue_fault_event,
  input  logic [NUM_VENUES-1:0]       snapshot_ignored_event,
  input  logic [NUM_VENUES-1:0]       port_fault,

  // Host READ
  output logic                        host_read_valid,
  input  logic                        host_read_ready,
  output logic [INSTR_W-1:0]          host_read_instrument,
  output logic                        host_read_side,
  input  logic                        host_beat_valid,
  // Only the level fields, last and merge_seq of a READ beat are kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  completion_t                 host_beat,
  /* verilator lint_on UNUSEDSIGNAL */

  // Delta unit
  output logic [31:0]                 high_water,
  output logic [NUM_INSTRUMENTS-1:0]  port_table,
  output logic                        port_table_write,
  output logic [INSTR_W-1:0]          port_table_instrument,

  // Cost tables
  output logic                        cost_req,
  output logic                        cost_write,
  output logic [VENUE_W-1:0]          cost_venue,
  output logic [INSTR_W-1:0]          cost_instrument,
  output logic                        cost_side,
  output logic [COST_W-1:0]           cost_wdata,
  input  logic                        cost_ack,
  input  logic [COST_W-1:0]           cost_rdata,
  input  reg_status_e                 cost_status,

  // Counters
  input  logic [SEQ_W-1:0]            merge_seq_next,
  input  logic [31:0]                 adjust_range,
  input  logic [31:0]                 depth_drop_bid,
  input  logic [31:0]                 depth_drop_ask,
  input  logic [31:0]                 correct_stale_bid,
  input  logic [31:0]                 correct_stale_ask,
  input  logic [31:0]                 correct_unsure_bid,
  input  logic [31:0]                 correct_unsure_ask,
  input  logic [31:0]                 delta_negative,
  input  logic [31:0]                 delta_marks,
  input  logic [31:0]                 delta_refreshes,
  input  logic [31:0]                 purge_sweeps,
  input  logic [31:0]                 snapshot_ignored_count,
  input  logic [31:0]                 merge_ops
);

  localparam logic [7:0] ADDR_VENUE_STATE      = 8'h00;
  localparam logic [7:0] ADDR_VENUE_STATUS     = 8'h01;
  localparam logic [7:0] ADDR_HOST_READ        = 8'h02;
  localparam logic [7:0] ADDR_HOST_READ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_HIGH_WATER       = 8'h04;
  localparam logic [7:0] ADDR_MERGE_SEQ        = 8'h05;
  localparam logic [7:0] ADDR_RESULT_FIRST     = 8'h10;
  localparam logic [7:0] ADDR_RESULT_LAST      = 8'h2D;
  localparam logic [7:0] ADDR_COUNTER_FIRST    = 8'h40;
  localparam logic [7:0] ADDR_COUNTER_LAST     = 8'h49;

  localparam logic [31:0] HIGH_WATER_RESET = 32'd40;

  // ==========================================================================
  // Address blocks
  // ==========================================================================

  logic in_registers;
  logic in_port_table;
  logic in_cost;

  assign in_registers  = reg_addr[15:8] == 8'h20;
  assign in_port_table = reg_addr[15:9] == 7'b0011_000;
  assign in_cost       = reg_addr >= 16'h4000 && reg_addr <= 16'h57FF;

  // ==========================================================================
  // Host READ results
  // ==========================================================================

  // Kept in LUT RAM and not cleared by a reset, so results read before the
  // first READ after a reset are stale
  logic [31:0]           result_price    [16];
  logic [AGG_W-1:0]      result_quantity [16];
  logic [NUM_VENUES-1:0] result_map      [16];
  logic [3:0]            result_rank;
  logic                  read_busy;
  logic [SEQ_W-1:0]      read_seq;

  always_ff @(posedge clk_eng) begin
    if (host_beat_valid) begin
      result_price[result_rank]    <= {host_beat.level_valid, 3'b000, host_beat.price};
      result_quantity[result_rank] <= host_beat.quantity;
      result_map[result_rank]      <= host_beat.map;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      result_rank <= '0;
      read_seq    <= '0;
    end else if (host_beat_valid) begin
      read_seq    <= host_beat.merge_seq;
      result_rank <= host_beat.last ? '0 : result_rank + 1'b1;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic [NUM_VENUES-1:0] fault_latched;
  logic [NUM_VENUES-1:0] snapshot_ignored;
  logic                  cost_pending;
  logic [4:0]            result_offset;

  // Rank and field of a result address, from a table, because a divide by
  // three in the decode took 17 LUT levels
  function automatic logic [191:0] result_table();
    logic [191:0] table_bits;
    for (int offset = 0; offset < 32; offset++)
      table_bits[6*offset +: 6] = {4'(offset / 3), 2'(offset % 3)};
    return table_bits;
  endfunction

  localparam logic [191:0] RESULT_SPLIT = result_table();

  assign result_offset = 5'(reg_addr[7:0] - ADDR_RESULT_FIRST);

  // Request and decode registered
  // The crossing holds a request's fields until its answer, so the decode
  // takes a cycle of its own and keeps the address compares off the read mux.
  logic                  access;
  logic                  access_write;
  logic [12:0]           access_addr;
  logic [31:0]           access_wdata;
  logic [7:0]            offset;
  logic                  access_registers;
  logic                  access_port_table;
  logic                  access_cost;
  logic                  access_result;
  logic                  access_counter;
  logic [3:0]            result_index;
  logic [1:0]            result_field;
  logic                  read_only;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      access <= 1'b0;
    end else begin
      access <= reg_req;
    end

    if (reg_req) begin
      access_write      <= reg_write;
      access_addr       <= reg_addr[12:0];
      access_wdata      <= reg_wdata;
      offset            <= reg_addr[7:0];
      access_registers  <= in_registers;
      access_port_table <= in_port_table;
      access_cost       <= in_cost;
      access_result     <= reg_addr[7:0] >= ADDR_RESULT_FIRST && reg_addr[7:0] <= ADDR_RESULT_LAST;
      access_counter    <= reg_addr[7:0] >= ADDR_COUNTER_FIRST && reg_addr[7:0] <= ADDR_COUNTER_LAST;
      {result_index, result_field} <= RESULT_SPLIT[6*result_offset +: 6];
      read_only         <= in_registers
                           && ((reg_addr[7:0] >= ADDR_RESULT_FIRST && reg_addr[7:0] <= ADDR_RESULT_LAST)
                               || (reg_addr[7:0] >= ADDR_COUNTER_FIRST && reg_addr[7:0] <= ADDR_COUNTER_LAST)
                               || reg_addr[7:0] == ADDR_VENUE_STATE || reg_addr[7:0] == ADDR_HOST_READ_STATUS
                               || reg_addr[7:0] == ADDR_MERGE_SEQ);
    end
  end

  // Counter sums
  logic [31:0] depth_drop;
  logic [31:0] correct_stale;
  logic [31:0] correct_unsure;

  always_ff @(posedge clk_eng) begin
    depth_drop     <= depth_drop_bid + depth_drop_ask;
    correct_stale  <= correct_stale_bid + correct_stale_ask;
    correct_unsure <= correct_unsure_bid + correct_unsure_ask;
  end

  // Port table access over three cycles
  // The table's flops sit beside the units that read them, across the die,
  // so the write decode and the read select each get a cycle of their own.
  logic                  table_pending;
  logic                  table_answer;
  logic                  table_write_now;
  logic [INSTR_W-1:0]    table_index;
  logic                  table_data;
  logic [31:0]           table_group;
  logic [15:0]           table_slice;

  always_ff @(posedge clk_eng) begin
    if (access && access_port_table) begin
      table_write_now <= access_write;
      table_index     <= access_addr[INSTR_W-1:0];
      table_data      <= access_wdata[0];
      table_group     <= 32'b1 << access_addr[INSTR_W-1:4];
    end

    // The group register is one-hot, so the select is a flat AND-OR rather
    // than a priority chain
    if (table_pending) begin
      logic [15:0] selected;
      selected = '0;
      for (int group = 0; group < 32; group++)
        selected = selected | (table_group[group] ? port_table[16*group +: 16] : '0);
      table_slice <= selected;
    end
  end

  function automatic logic [31:0] counter_value(logic [3:0] index);
    unique case (index)
      4'd0:    return adjust_range;
      4'd1:    return depth_drop;
      4'd2:    return correct_stale;
      4'd3:    return delta_negative;
      4'd4:    return delta_marks;
      4'd5:    return delta_refreshes;
      4'd6:    return purge_sweeps;
      4'd7:    return snapshot_ignored_count;
      4'd8:    return merge_ops;
      default: return correct_unsure;
    endcase
  endfunction

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      reg_ack               <= 1'b0;
      reg_rdata             <= '0;
      reg_status            <= STATUS_OK;
      fault_latched         <= '0;
      snapshot_ignored      <= '0;
      host_read_valid       <= 1'b0;
      host_read_instrument  <= '0;
      host_read_side        <= 1'b0;
      read_busy             <= 1'b0;
      high_water            <= HIGH_WATER_RESET;
      port_table_write      <= 1'b0;
      port_table_instrument <= '0;
      cost_req              <= 1'b0;
      cost_pending          <= 1'b0;
      table_pending         <= 1'b0;
      table_answer          <= 1'b0;
      for (int i = 0; i < NUM_INSTRUMENTS; i++) port_table[i] <= i[0];
    end else begin
      reg_ack          <= 1'b0;
      port_table_write <= 1'b0;
      cost_req         <= 1'b0;
      table_pending    <= 1'b0;
      table_answer     <= table_pending;

      // Port table write and answer
      if (table_pending && table_write_now) begin
        for (int i = 0; i < NUM_INSTRUMENTS; i++)
          if (table_group[i / 16] && table_index[3:0] == 4'(i % 16)) port_table[i] <= table_data;
        port_table_write      <= 1'b1;
        port_table_instrument <= table_index;
      end

      if (table_answer) begin
        reg_ack    <= 1'b1;
        reg_status <= STATUS_OK;
        reg_rdata  <= 32'(table_slice[table_index[3:0]]);
      end

      fault_latched    <= fault_latched | venue_fault_event;
      snapshot_ignored <= snapshot_ignored | snapshot_ignored_event;

      if (host_read_valid && host_read_ready) host_read_valid <= 1'b0;
      if (host_beat_valid && host_beat.last)  read_busy       <= 1'b0;

      // Cost access answers when the merge does
      if (cost_pending && cost_ack) begin
        cost_pending <= 1'b0;
        reg_ack      <= 1'b1;
        reg_status   <= cost_status;
        reg_rdata    <= cost_status == STATUS_OK ? 32'(signed'(cost_rdata)) : '0;
      end

      if (access) begin
        reg_ack    <= 1'b1;
        reg_status <= STATUS_OK;
        reg_rdata  <= '0;

        if (access_registers) begin
          if (access_result) begin
            unique case (result_field)
              2'd0:    reg_rdata <= result_price[result_index];
              2'd1:    reg_rdata <= result_quantity[result_index];
              default: reg_rdata <= 32'(result_map[result_index]);
            endcase
          end else if (access_counter) begin
            reg_rdata <= counter_value(4'(offset - ADDR_COUNTER_FIRST));
          end else begin
            unique case (offset)
              ADDR_VENUE_STATE: reg_rdata <= 32'(venue_state);
              ADDR_VENUE_STATUS: begin
                reg_rdata <= {10'd0, port_fault, 2'b00, snapshot_ignored, 2'b00, fault_latched};
                if (access_write) begin
                  fault_latched    <= (fault_latched & ~access_wdata[5:0]) | venue_fault_event;
                  snapshot_ignored <= (snapshot_ignored & ~access_wdata[13:8]) | snapshot_ignored_event;
                end
              end
              ADDR_HOST_READ: begin
                if (access_write) begin
                  if (read_busy) begin
                    reg_status <= STATUS_STATE;
                  end else begin
                    read_busy            <= 1'b1;
                    host_read_valid      <= 1'b1;
                    host_read_instrument <= access_wdata[INSTR_W-1:0];
                    host_read_side       <= access_wdata[INSTR_W];
                  end
                end
              end
              ADDR_HOST_READ_STATUS: reg_rdata <= {read_seq, 15'd0, read_busy};
              ADDR_HIGH_WATER: begin
                reg_rdata <= high_water;
                if (access_write) high_water <= access_wdata;
              end
              ADDR_MERGE_SEQ: reg_rdata <= 32'(merge_seq_next);
              default:        reg_status <= STATUS_ADDRESS;
            endcase
          end
        end else if (access_port_table) begin
          reg_ack       <= 1'b0;
          table_pending <= 1'b1;
        end else if (access_cost) begin
          reg_ack         <= 1'b0;
          cost_req        <= 1'b1;
          cost_pending    <= 1'b1;
          cost_write      <= access_write;
          cost_venue      <= access_addr[12:10];
          cost_instrument <= access_addr[9:1];
          cost_side       <= access_addr[0];
          cost_wdata      <= access_wdata[COST_W-1:0];
        end else begin
          reg_status <= STATUS_ADDRESS;
        end

        // Read-only registers refuse writes
        if (access_write && read_only) begin
          reg_rdata  <= '0;
          reg_status <= STATUS_ADDRESS;
        end
      end
    end
  end

endmodule
