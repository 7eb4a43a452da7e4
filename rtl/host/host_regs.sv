// ============================================================================
// host_regs.sv
// Host-domain registers and their engine views
// ============================================================================

// Synchronizers reset asynchronously and the rest of the block synchronously
/* verilator lint_off SYNCASYNCNET */
module host_regs
  import cda_pkg::*;
(
  input  logic                  clk_host,
  input  logic                  rst_host,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output reg_status_e           reg_status,

  output logic [8:0]            domain_reset,
  input  logic [9:0]            reset_status,

  input  logic                  clk_eng,
  input  logic                  rst_eng,
  output logic [NUM_VENUES-1:0] venue_enable_eng,
  output logic [NUM_VENUES-1:0] venue_fault_eng,

  output logic                  phy_reset_request,
  output logic                  mdc,
  output logic                  mdio_out,
  output logic                  mdio_release,
  input  logic                  mdio_in
);

  localparam logic [31:0] ID_VALUE = 32'hCDA1_0001;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH      = 8'h01;
  localparam logic [7:0] ADDR_VENUE_ENABLE = 8'h02;
  localparam logic [7:0] ADDR_VENUE_FAULT  = 8'h03;
  localparam logic [7:0] ADDR_DOMAIN_RESET = 8'h04;
  localparam logic [7:0] ADDR_RESET_STATUS = 8'h05;
  localparam logic [7:0] ADDR_PHY_RESET    = 8'h10;
  localparam logic [7:0] ADDR_MDIO_COMMAND = 8'h11;
  localparam logic [7:0] ADDR_MDIO_STATUS  = 8'h12;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [31:0]           scratch;
  logic [NUM_VENUES-1:0] venue_enable;
  logic [NUM_VENUES-1:0] venue_fault;
  logic [31:0]           mdio_command;
  logic                  mdio_start;
  logic                  mdio_busy;
  logic [15:0]           mdio_read_data;
  logic                  mdio_turnaround_error;
  logic                  mdio_pending;

  // A command is busy from its write, a cycle before the master shows it
  assign mdio_pending = mdio_busy || mdio_start;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      scratch           <= '0;
      venue_enable      <= '0;
      venue_fault       <= '0;
      domain_reset      <= '0;
      phy_reset_request <= 1'b0;
      mdio_command      <= '0;
      mdio_start        <= 1'b0;
      reg_ack           <= 1'b0;
      reg_rdata         <= '0;
      reg_status        <= STATUS_OK;
    end else begin
      venue_fault  <= '0;
      domain_reset <= '0;
      mdio_start   <= 1'b0;
      reg_ack      <= reg_req;

      if (reg_req) begin
        reg_status <= STATUS_OK;
        reg_rdata  <= '0;
        unique case (reg_addr)
          ADDR_ID: begin
            if (reg_write) reg_status <= STATUS_ADDRESS;
            else           reg_rdata  <= ID_VALUE;
          end
          ADDR_SCRATCH: begin
            reg_rdata <= scratch;
            if (reg_write) scratch <= reg_wdata;
          end
          ADDR_VENUE_ENABLE: begin
            reg_rdata <= 32'(venue_enable);
            if (reg_write) venue_enable <= reg_wdata[NUM_VENUES-1:0];
          end
          ADDR_VENUE_FAULT: begin
            if (reg_write) venue_fault <= reg_wdata[NUM_VENUES-1:0];
          end
          ADDR_DOMAIN_RESET: begin
            if (reg_write) domain_reset <= reg_wdata[8:0];
          end
          ADDR_RESET_STATUS: begin
            if (reg_write) reg_status <= STATUS_ADDRESS;
            else           reg_rdata  <= 32'(reset_status);
          end
          ADDR_PHY_RESET: begin
            reg_rdata <= 32'(phy_reset_request);
            if (reg_write) phy_reset_request <= reg_wdata[0];
          end
          ADDR_MDIO_COMMAND: begin
            reg_rdata <= mdio_command;
            if (reg_write && mdio_pending) begin
              reg_status <= STATUS_STATE;
            end else if (reg_write) begin
              mdio_command <= reg_wdata & 32'h9F1F_FFFF;
              mdio_start   <= 1'b1;
            end
          end
          ADDR_MDIO_STATUS: begin
            if (reg_write) reg_status <= STATUS_ADDRESS;
            else           reg_rdata  <= {mdio_read_data, 14'd0, mdio_turnaround_error, mdio_pending};
          end
          default:           reg_status <= STATUS_ADDRESS;
        endcase
      end
    end
  end

  // ==========================================================================
  // PHY management
  // ==========================================================================

  // 60 MHz / 32 gives MDC at 1.875 MHz
  mdio_master #(.HALF_PERIOD(16)) mdio (
    .clk              (clk_host),
    .rst              (rst_host),
    .start            (mdio_start),
    .read             (mdio_command[31]),
    .phy_address      (mdio_command[28:24]),
    .register_address (mdio_command[20:16]),
    .write_data       (mdio_command[15:0]),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .turnaround_error (mdio_turnaround_error),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_release     (mdio_release),
    .mdio_in          (mdio_in)
  );

  // ==========================================================================
  // Engine views
  // ==========================================================================

  for (genvar v = 0; v < NUM_VENUES; v++) begin : venue
    cda_sync_bit enable_sync (
      .clk (clk_eng), .rst (rst_eng), .d (venue_enable[v]), .q (venue_enable_eng[v])
    );

    cda_pulse_sync fault_sync (
      .src_clk   (clk_host),
      .src_rst   (rst_host),
      .src_pulse (venue_fault[v]),
      .dst_clk   (clk_eng),
      .dst_rst   (rst_eng),
      .dst_pulse (venue_fault_eng[v])
    );
  end

endmodule
