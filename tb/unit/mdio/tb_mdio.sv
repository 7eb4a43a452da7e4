// ============================================================================
// tb_mdio.sv
// MDIO master and PHY reset smoke testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_mdio;
  import cda_pkg::*;

  logic clk_host = 1'b0;
  logic clk_eng  = 1'b0;
  logic rst_host = 1'b0;
  logic rst_eng  = 1'b1;

  always #8.333 clk_host = ~clk_host;
  always #5.333 clk_eng  = ~clk_eng;

  int errors = 0;

  function automatic void fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                  reg_req   = 1'b0;
  logic                  reg_write = 1'b0;
  logic [7:0]            reg_addr  = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  reg_status_e           reg_status;
  logic [8:0]            domain_reset;
  logic [NUM_VENUES-1:0] venue_enable_eng;
  logic [NUM_VENUES-1:0] venue_fault_eng;
  logic                  phy_reset_request;
  logic                  mdc;
  logic                  mdio_out;
  logic                  mdio_release;
  wire                   mdio;

  host_regs dut (
    .clk_host          (clk_host),
    .rst_host          (rst_host),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_status        (reg_status),
    .domain_reset      (domain_reset),
    .reset_status      (10'h200),
    .clk_eng           (clk_eng),
    .rst_eng           (rst_eng),
    .venue_enable_eng  (venue_enable_eng),
    .venue_fault_eng   (venue_fault_eng),
    .phy_reset_request (phy_reset_request),
    .mdc               (mdc),
    .mdio_out          (mdio_out),
    .mdio_release      (mdio_release),
    .mdio_in           (mdio)
  );

  // Board wiring, with the pad and trace delay on MDC and MDIO alike
  localparam realtime BOARD_NS = 3.0;

  logic mdc_pin;
  logic master_drive;
  logic master_value;
  logic phy_drive = 1'b0;
  logic phy_value = 1'b1;

  assign #(BOARD_NS) mdc_pin      = mdc;
  assign #(BOARD_NS) master_drive = !mdio_release;
  assign #(BOARD_NS) master_value = mdio_out;

  assign mdio = master_drive ? master_value : phy_drive ? phy_value : 1'b1;

  always @(posedge clk_host) begin
    if (master_drive && phy_drive) fail("MDIO driven by the master and the PHY at once");
  end

  // ==========================================================================
  // Clause 22 PHY
  // ==========================================================================

  // Answers at PHY_ADDRESS from a register array. Read data leaves a random
  // 0 to 300 ns after the rising MDC edge, 300 ns being the largest output
  // delay that clause 22 allows.
  localparam logic [4:0] PHY_ADDRESS = 5'd5;
  localparam realtime    SETUP_NS    = 10.0;
  localparam realtime    HOLD_NS     = 10.0;

  logic [15:0] phy_registers [32];
  int          phy_writes     = 0;
  int          phy_reads      = 0;
  realtime     master_changed = 0;
  realtime     mdc_rise       = -1000;
  realtime     mdc_fall       = -1000;
  int          ones           = 0;
  int          bit_count      = -1;
  logic [31:0] header;
  logic [4:0]  register;
  logic        answering      = 1'b0;

  // Edges before the first reset come from the random start state
  bit          powered        = 1'b0;

  // Setup and hold at the PHY: the master must not change MDIO, or release
  // it, within 10 ns either side of a rising MDC edge. The window is checked
  // after it has passed, so events of the same time step count either way.
  always @(posedge master_value or negedge master_value
           or posedge master_drive or negedge master_drive)
    master_changed = $realtime;

  always @(posedge mdc_pin) begin
    if (powered) begin
      fork begin
        realtime rise;
        rise = $realtime;
        #(HOLD_NS + 0.001);
        if (master_changed >= rise - SETUP_NS)
          fail($sformatf("MDIO moved by the master %0.1f ns from a rising MDC edge",
                         master_changed - rise));
      end join_none
    end
  end

  always @(negedge mdc_pin) begin
    if (powered && $realtime - mdc_rise < 160.0)
      fail($sformatf("MDC high for %0.1f ns", $realtime - mdc_rise));
    mdc_fall = $realtime;
  end

  task automatic phy_drive_bit(input logic value);
    realtime delay;
    delay = $urandom_range(300);
    #(delay);
    phy_drive = 1'b1;
    phy_value = value;
  endtask

  always @(posedge mdc_pin) if (powered) begin
    logic sampled;
    if ($realtime - mdc_rise < 400.0) fail($sformatf("MDC period %0.1f ns", $realtime - mdc_rise));
    if ($realtime - mdc_fall < 160.0) fail($sformatf("MDC low for %0.1f ns", $realtime - mdc_fall));
    mdc_rise = $realtime;
    sampled  = mdio;

    if (bit_count < 0) begin
      // Preamble of at least 32 ones, then the start bits 01. Frame bits are
      // counted from 1 at the first start bit.
      if (sampled) begin
        ones++;
      end else begin
        if (ones < 32) fail($sformatf("preamble of %0d ones", ones));
        ones      = 0;
        bit_count = 1;
        header    = '0;
      end
    end else begin
      bit_count++;
      header = {header[30:0], sampled};

      // Opcode, PHY address and register address in bits 2 to 14
      if (bit_count == 2 && !sampled) fail("start bits not 01");
      if (bit_count == 14) begin
        if (header[11:10] != 2'b10 && header[11:10] != 2'b01)
          fail($sformatf("opcode %b", header[11:10]));
        answering = header[11:10] == 2'b10 && header[9:5] == PHY_ADDRESS;
        register  = header[4:0];
        if (answering) phy_reads++;
      end

      // A read is answered from the first turnaround bit on, each bit after
      // the rising edge that ends the bit before it
      if (answering && bit_count == 15)
        fork phy_drive_bit(1'b0); join_none
      if (answering && bit_count >= 16 && bit_count < 32)
        fork phy_drive_bit(phy_registers[register][31 - bit_count]); join_none

      if (bit_count == 32) begin
        if (answering) begin
          fork begin
            #($urandom_range(300));
            phy_drive = 1'b0;
          end join_none
        end else if (header[29:28] == 2'b01) begin
          if (header[17:16] != 2'b10) fail($sformatf("write turnaround %b", header[17:16]));
          if (header[27:23] == PHY_ADDRESS) begin
            phy_registers[header[22:18]] = header[15:0];
            phy_writes++;
          end
        end
        answering = 1'b0;
        bit_count = -1;
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  localparam logic [7:0] ADDR_PHY_RESET    = 8'h10;
  localparam logic [7:0] ADDR_MDIO_COMMAND = 8'h11;
  localparam logic [7:0] ADDR_MDIO_STATUS  = 8'h12;

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value, output reg_status_e status);
    @(posedge clk_host);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk_host);
    reg_req   <= 1'b0;
    while (!reg_ack) @(posedge clk_host);
    value  = reg_rdata;
    status = reg_status;
  endtask

  function automatic logic [31:0] command(input logic read, input logic [4:0] phy,
                                          input logic [4:0] register, input logic [15:0] data);
    return {read, 2'b00, phy, 3'b000, register, data};
  endfunction

  task automatic wait_done(output logic [31:0] value);
    reg_status_e status;
    int polls;
    polls = 0;
    do begin
      access(1'b0, ADDR_MDIO_STATUS, '0, value, status);
      polls++;
    end while (value[0] && polls < 5000);
    if (value[0]) fail("MDIO still busy");
  endtask

  task automatic mdio_write(input logic [4:0] phy, input logic [4:0] register,
                            input logic [15:0] data);
    logic [31:0] value;
    reg_status_e status;
    access(1'b1, ADDR_MDIO_COMMAND, command(1'b0, phy, register, data), value, status);
    if (status != STATUS_OK) fail($sformatf("MDIO write refused, status %0d", status));
    wait_done(value);
  endtask

  task automatic mdio_read(input logic [4:0] phy, input logic [4:0] register,
                           output logic [31:0] result);
    logic [31:0] value;
    reg_status_e status;
    access(1'b1, ADDR_MDIO_COMMAND, command(1'b1, phy, register, '0), value, status);
    if (status != STATUS_OK) fail($sformatf("MDIO read refused, status %0d", status));
    wait_done(result);
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  initial begin
    logic [31:0] value;
    reg_status_e status;
    realtime     start;
    int          writes;

    for (int r = 0; r < 32; r++) phy_registers[r] = 16'(r * 16'h0101 + 16'h1000);

    #1;
    rst_host = 1'b1;
    #99;
    powered = 1'b1;
    if (mdc !== 1'b0 || mdio_release !== 1'b1 || phy_reset_request !== 1'b0)
      fail("outputs not idle in reset");
    #100;
    rst_host = 1'b0;
    rst_eng  = 1'b0;
    #200;

    // PHY reset bit
    access(1'b1, ADDR_PHY_RESET, 32'h1, value, status);
    if (!phy_reset_request || status != STATUS_OK) fail("PHY_RESET set");
    access(1'b0, ADDR_PHY_RESET, '0, value, status);
    if (value != 32'h1) fail("PHY_RESET read back");
    access(1'b1, ADDR_PHY_RESET, 32'h0, value, status);
    if (phy_reset_request) fail("PHY_RESET clear");

    // Write, then read back, and time one frame
    start = $realtime;
    mdio_write(PHY_ADDRESS, 5'd4, 16'hA5C3);
    $display("write frame done %0.1f us after the command", ($realtime - start) / 1000.0);
    if (phy_registers[4] != 16'hA5C3) fail($sformatf("PHY register 4 is %h", phy_registers[4]));
    mdio_read(PHY_ADDRESS, 5'd4, value);
    if (value[31:16] != 16'hA5C3 || value[1] != 1'b0)
      fail($sformatf("read of register 4 gave status %h", value));

    // Every register of the PHY, with random output delays
    for (int r = 0; r < 32; r++) begin
      logic [15:0] data;
      data = 16'($urandom);
      mdio_write(PHY_ADDRESS, 5'(r), data);
      mdio_read(PHY_ADDRESS, 5'(r), value);
      if (value[31:16] != data || value[1]) fail($sformatf("register %0d read %h", r, value));
    end

    // No PHY at the address: the pull-up leaves the turnaround high
    mdio_read(5'd9, 5'd1, value);
    if (value[1] != 1'b1 || value[31:16] != 16'hFFFF)
      fail($sformatf("read of an absent PHY gave status %h", value));

    // A command while busy is refused and the running frame completes
    writes = phy_writes;
    access(1'b1, ADDR_MDIO_COMMAND, command(1'b0, PHY_ADDRESS, 5'd7, 16'h1111), value, status);
    access(1'b1, ADDR_MDIO_COMMAND, command(1'b0, PHY_ADDRESS, 5'd8, 16'h2222), value, status);
    if (status != STATUS_STATE) fail($sformatf("command while busy answered %0d", status));
    access(1'b0, ADDR_MDIO_COMMAND, '0, value, status);
    if (value != command(1'b0, PHY_ADDRESS, 5'd7, 16'h1111)) fail("MDIO_COMMAND read back");
    wait_done(value);
    if (phy_writes != writes + 1 || phy_registers[7] != 16'h1111 || phy_registers[8] == 16'h2222)
      fail("refused command changed the PHY");
    access(1'b1, ADDR_MDIO_STATUS, '1, value, status);
    if (status != STATUS_ADDRESS) fail("write to MDIO_STATUS not refused");

    // Host reset inside a frame leaves MDC low and MDIO released at once
    access(1'b1, ADDR_MDIO_COMMAND, command(1'b1, PHY_ADDRESS, 5'd3, '0), value, status);
    #(20us);
    rst_host = 1'b1;
    #1;
    if (mdc !== 1'b0 || mdio_release !== 1'b1) fail("MDIO not idle at once in reset");
    #(2us);
    rst_host = 1'b0;
    bit_count = -1;
    ones      = 0;
    answering = 1'b0;
    @(posedge clk_host);
    access(1'b0, ADDR_MDIO_STATUS, '0, value, status);
    if (value != 32'h0) fail($sformatf("MDIO_STATUS %h after reset", value));

    // First access after the reset
    mdio_read(PHY_ADDRESS, 5'd7, value);
    if (value[31:16] != 16'h1111) fail("first read after reset");

    $display("PHY writes %0d, reads %0d", phy_writes, phy_reads);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule
