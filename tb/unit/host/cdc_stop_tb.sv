// ============================================================================
// cdc_stop_tb.sv
// Register crossing with a stopped slave clock and host reset
// ============================================================================

module cdc_stop_tb;
  import cda_pkg::*;

  logic clk_host = 1'b0;
  logic clk_fast = 1'b0;
  logic rst_host = 1'b0;
  logic rst      = 1'b0;
  logic clock_run = 1'b1;
  logic clk;

  always #8.333ns clk_host = ~clk_host;
  always #5.333ns clk_fast = ~clk_fast;

  // The slave clock stops only while clk_fast is low
  assign clk = clk_fast && clock_run;

  // ==========================================================================
  // Crossing and slave
  // ==========================================================================

  logic        host_req = 1'b0;
  logic        host_write = 1'b0;
  logic [7:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_ack;
  logic [31:0] host_rdata;
  reg_status_e host_status;

  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;

  reg_cdc #(.ADDR_W(8)) crossing (
    .clk_host        (clk_host),
    .rst_host        (rst_host),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .host_status     (host_status),
    .target_in_reset (1'b0),
    .clk             (clk),
    .rst             (rst),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (32'h0),
    .reg_status      (STATUS_OK)
  );

  // The slave answers every request in the next cycle and keeps its writes
  logic [31:0] written [256];
  int          taken = 0;

  always @(posedge clk) begin
    reg_ack <= reg_req;
    if (reg_req) begin
      taken++;
      if (reg_write) written[reg_addr] <= reg_wdata;
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("FAIL: %s", message);
      errors++;
    end
  endtask

  task automatic write_word(logic [7:0] address, logic [31:0] data, output reg_status_e status);
    @(negedge clk_host);
    host_req   = 1'b1;
    host_write = 1'b1;
    host_addr  = address;
    host_wdata = data;
    @(negedge clk_host);
    host_req = 1'b0;
    while (!host_ack) @(negedge clk_host);
    status = host_status;
  endtask

  task automatic host_reset();
    @(negedge clk_host) rst_host = 1'b1;
    repeat (30) @(posedge clk_host);
    @(negedge clk_host) rst_host = 1'b0;
    repeat (10) @(posedge clk_host);
  endtask

  // One round: answered writes leave the toggles even, the clock stops,
  // the host may be reset, and a write sent then times out. A timed-out
  // access stays pending and must take effect when the clock runs again.
  task automatic round(bit with_reset, logic [7:0] address, logic [31:0] data);
    reg_status_e status;
    int          taken_before;
    logic        toggle_before;

    write_word(8'h01, 32'h11, status);
    check(status == STATUS_OK, "first write with the clock running");
    write_word(8'h02, 32'h22, status);
    check(status == STATUS_OK, "second write with the clock running");

    // The answer toggle left behind must equal the cleared request toggle
    if (crossing.request_toggle) write_word(8'h02, 32'h23, status);

    @(negedge clk_fast) clock_run = 1'b0;
    repeat (20) @(posedge clk_host);
    if (with_reset) host_reset();

    toggle_before = crossing.request_toggle;
    write_word(address, data, status);
    check(crossing.request_toggle != toggle_before, "write not sent into the crossing");
    check(status == STATUS_TIMEOUT, $sformatf("write to 0x%02x with the clock stopped answered %s",
                                              address, status.name()));

    taken_before = taken;
    @(negedge clk_fast) clock_run = 1'b1;
    repeat (200) @(posedge clk_fast);
    check(taken == taken_before + 1 && written[address] == data,
          $sformatf("%s: timed-out write to 0x%02x taken %0d times, register 0x%08x",
                    with_reset ? "host reset" : "no reset", address, taken - taken_before, written[address]));

    // The next access goes through either way
    write_word(8'h03, 32'h33, status);
    check(status == STATUS_OK && written[3] == 32'h33, "write after the clock returns");
    write_word(8'h03, 32'h34, status);
    check(status == STATUS_OK && written[3] == 32'h34, "second write after the clock returns");
  endtask

  initial begin
    #1ns;
    rst_host = 1'b1;
    rst      = 1'b1;
    repeat (10) @(posedge clk_host);
    rst_host = 1'b0;
    @(negedge clk_fast) rst = 1'b0;
    repeat (20) @(posedge clk_host);

    round(1'b0, 8'h10, 32'h0000_04D2);
    round(1'b1, 8'h20, 32'h0000_162E);

    if (errors != 0) $fatal(1, "cdc_stop_tb: %0d failures", errors);
    $display("cdc_stop_tb: PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "cdc_stop_tb: timeout");
  end

endmodule
