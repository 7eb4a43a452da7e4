// ============================================================================
// reg_cdc.sv
// Register bus crossing by toggle handshake
// ============================================================================

// Synchronizers reset asynchronously and the rest of the block synchronously
/* verilator lint_off SYNCASYNCNET */
module reg_cdc
  import cda_pkg::*;
#(
  parameter int ADDR_W         = 8,
  parameter int TIMEOUT_CYCLES = 1024
) (
  input  logic              clk_host,
  input  logic              rst_host,
  input  logic              host_req,
  input  logic              host_write,
  input  logic [ADDR_W-1:0] host_addr,
  input  logic [31:0]       host_wdata,
  output logic              host_ack,
  output logic [31:0]       host_rdata,
  output reg_status_e       host_status,
  input  logic              target_in_reset,

  input  logic              clk,
  input  logic              rst,
  output logic              reg_req,
  output logic              reg_write,
  output logic [ADDR_W-1:0] reg_addr,
  output logic [31:0]       reg_wdata,
  input  logic              reg_ack,
  input  logic [31:0]       reg_rdata,
  input  reg_status_e       reg_status
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_PREVIOUS,
    HOST_WAIT
  } host_state_e;

  // ==========================================================================
  // Host side
  // ==========================================================================

  host_state_e       host_state;
  logic              request_toggle;
  logic              answer_toggle;
  logic              answer_seen;
  logic              write_held;
  logic [ADDR_W-1:0] addr_held;
  logic [31:0]       wdata_held;
  logic [10:0]       waited;
  logic              expired;

  logic [31:0]       target_rdata;
  reg_status_e       target_status;

  // Reset to a mismatch, so that after a host reset no request is sent
  // before the target has answered that it saw the release
  cda_sync_bit #(.RESET_VALUE(1'b1)) answer_sync (
    .clk (clk_host), .rst (rst_host), .d (answer_toggle), .q (answer_seen)
  );

  assign expired = waited == 11'(TIMEOUT_CYCLES - 1);

  // Request fields stay put from the request toggle until the answer toggle
  // matches it. A request that timed out is still owed an answer, so the
  // next one waits for that answer before it changes the fields.
  //
  // The target reset clears its toggles, and ours is cleared while the
  // target is in reset so that it cannot pass for a new request. Every domain
  // reset outlasts the three clk_host cycles this takes.
  //
  // The fields have no reset. A request the target has already started
  // keeps its own fields through a host reset, so a target never samples
  // half-cleared fields.
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      host_state     <= HOST_IDLE;
      request_toggle <= 1'b0;
      host_ack       <= 1'b0;
      host_rdata     <= '0;
      host_status    <= STATUS_OK;
      waited         <= '0;
    end else begin
      host_ack <= 1'b0;
      if (host_state != HOST_IDLE) waited <= waited + 1'b1;

      unique case (host_state)
        HOST_IDLE: begin
          waited <= '0;
          if (host_req) begin
            if (target_in_reset) begin
              host_ack    <= 1'b1;
              host_status <= STATUS_TIMEOUT;
              host_rdata  <= '0;
            end else if (answer_seen != request_toggle) begin
              host_state <= HOST_PREVIOUS;
            end else begin
              write_held     <= host_write;
              addr_held      <= host_addr;
              wdata_held     <= host_wdata;
              request_toggle <= !request_toggle;
              host_state     <= HOST_WAIT;
            end
          end
        end

        HOST_PREVIOUS: begin
          if (target_in_reset || expired) begin
            host_ack    <= 1'b1;
            host_status <= STATUS_TIMEOUT;
            host_rdata  <= '0;
            host_state  <= HOST_IDLE;
          end else if (answer_seen == request_toggle) begin
            write_held     <= host_write;
            addr_held      <= host_addr;
            wdata_held     <= host_wdata;
            request_toggle <= !request_toggle;
            host_state     <= HOST_WAIT;
          end
        end

        HOST_WAIT: begin
          if (answer_seen == request_toggle) begin
            host_ack    <= 1'b1;
            host_status <= target_status;
            host_rdata  <= target_status == STATUS_OK ? target_rdata : '0;
            host_state  <= HOST_IDLE;
          end else if (target_in_reset || expired) begin
            host_ack    <= 1'b1;
            host_status <= STATUS_TIMEOUT;
            host_rdata  <= '0;
            host_state  <= HOST_IDLE;
          end
        end

        default: host_state <= HOST_IDLE;
      endcase

      if (target_in_reset) request_toggle <= 1'b0;
    end
  end

  // ==========================================================================
  // Target side
  // ==========================================================================

  logic request_seen;
  logic request_late;
  logic request_taken;
  logic busy;
  logic host_reset_seen;
  logic host_reset_recent;
  logic host_quiet;

  cda_sync_bit request_sync (.clk(clk), .rst(rst), .d(request_toggle), .q(request_seen));

  // The host reset also sets this synchronizer directly. A target whose
  // clock is stopped through a whole host reset still finds it set when the
  // clock returns, and takes the cleared toggle as its new reference.
  cda_sync_bit #(.RESET_VALUE(1'b1)) host_reset_sync (
    .clk (clk), .rst (rst || rst_host), .d (rst_host), .q (host_reset_seen)
  );

  assign reg_write = write_held;
  assign reg_addr  = addr_held;
  assign reg_wdata = wdata_held;

  // The host reset clears the request toggle, so a request is trusted only
  // while the host has been seen out of reset. The toggle is compared one
  // register later than the reset is seen, which covers the skew of the two
  // synchronizers. While the host is in reset the answer toggle is held
  // unequal to the request toggle, and the host sends nothing until it
  // matches again.
  //
  // The reference follows the toggle even while an access is busy, so an
  // access started before the host reset is answered once and never
  // repeated. A request not yet started when the reset is seen is dropped.
  assign host_quiet = !host_reset_seen && !host_reset_recent;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_late      <= 1'b0;
      request_taken     <= 1'b0;
      answer_toggle     <= 1'b0;
      busy              <= 1'b0;
      reg_req           <= 1'b0;
      target_rdata      <= '0;
      target_status     <= STATUS_OK;
      host_reset_recent <= 1'b1;
    end else begin
      reg_req           <= 1'b0;
      request_late      <= request_seen;
      host_reset_recent <= host_reset_seen;

      if (busy && reg_ack) begin
        target_rdata  <= reg_rdata;
        target_status <= reg_status;
        busy          <= 1'b0;
      end

      if (!host_quiet) begin
        request_taken <= request_seen;
        answer_toggle <= !request_seen;
      end else if (busy) begin
        if (reg_ack) answer_toggle <= request_taken;
      end else if (request_late != request_taken) begin
        request_taken <= request_late;
        reg_req       <= 1'b1;
        busy          <= 1'b1;
      end else begin
        answer_toggle <= request_taken;
      end
    end
  end

endmodule
