// ============================================================================
// host_tb.sv
// Smoke test of the bridge protocol and register crossings
// ============================================================================

module host_tb;
  import cda_pkg::*;

  localparam int NUM_TARGETS  = 10;
  localparam int TARGET_RESET = 1;
  localparam int TARGET_STOP  = 2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_host = 1'b0;
  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic rst_host = 1'b0;
  logic rst_fast = 1'b0;
  logic rst_slow = 1'b0;

  // A rising reset presets the asynchronous flops, as the board reset does
  initial begin
    #1ns;
    rst_host = 1'b1;
    rst_fast = 1'b1;
    rst_slow = 1'b1;
  end

  always #8.333ns clk_host = ~clk_host;
  always #5.333ns clk_fast = ~clk_fast;
  always #21ns    clk_slow = ~clk_slow;

  // ==========================================================================
  // Bridge, host registers and crossings
  // ==========================================================================

  wire  [7:0]             usb_d;
  logic                   usb_rxf_n;
  logic                   usb_txe_n;
  logic                   usb_rd_n;
  logic                   usb_wr_n;
  logic                   usb_oe_n;
  logic                   usb_siwu_n;
  logic [NUM_TARGETS-1:0] target_req;
  logic                   target_write;
  logic [15:0]            target_addr;
  logic [31:0]            target_wdata;
  logic [NUM_TARGETS-1:0] target_ack;
  logic [31:0]            target_rdata  [NUM_TARGETS];
  reg_status_e            target_status [NUM_TARGETS];
  logic [8:0]             domain_reset;
  logic [NUM_VENUES-1:0]  venue_enable_eng;
  logic [NUM_VENUES-1:0]  venue_fault_eng;
  logic [NUM_TARGETS-1:0] target_taken;

  host_bridge #(.NUM_TARGETS(NUM_TARGETS)) bridge (
    .clk_host (clk_host), .rst_host (rst_host), .*
  );

  host_regs registers (
    .clk_host         (clk_host),
    .rst_host         (rst_host),
    .reg_req          (target_req[0]),
    .reg_write        (target_write),
    .reg_addr         (target_addr[7:0]),
    .reg_wdata        (target_wdata),
    .reg_ack          (target_ack[0]),
    .reg_rdata        (target_rdata[0]),
    .reg_status       (target_status[0]),
    .domain_reset     (domain_reset),
    .reset_status     (10'h3C2),
    .clk_eng          (clk_fast),
    .rst_eng          (rst_fast),
    .venue_enable_eng (venue_enable_eng),
    .venue_fault_eng  (venue_fault_eng)
  );

  // Target 1 is held in reset. Target 2 runs on clk_fast until its clock is
  // stopped, which happens only while clk_fast is low.
  logic target_clock_run = 1'b1;

  for (genvar t = 1; t < NUM_TARGETS; t++) begin : target
    logic        clk;
    logic        rst;
    logic        reg_req;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    reg_status_e reg_status;

    if (t == TARGET_RESET) begin : held
      assign clk = clk_fast;
      assign rst = 1'b1;
    end else if (t == TARGET_STOP) begin : stopped
      assign clk = clk_fast && target_clock_run;
      assign rst = rst_fast;
    end else if (t % 2 == 0) begin : slow
      assign clk = clk_slow;
      assign rst = rst_slow;
    end else begin : fast
      assign clk = clk_fast;
      assign rst = rst_fast;
    end

    reg_cdc #(.ADDR_W(16)) crossing (
      .clk_host        (clk_host),
      .rst_host        (rst_host),
      .host_req        (target_req[t]),
      .host_write      (target_write),
      .host_addr       (target_addr),
      .host_wdata      (target_wdata),
      .host_ack        (target_ack[t]),
      .host_rdata      (target_rdata[t]),
      .host_status     (target_status[t]),
      .target_in_reset (t == TARGET_RESET),
      .clk             (clk),
      .rst             (rst),
      .reg_req         (reg_req),
      .reg_write       (reg_write),
      .reg_addr        (reg_addr),
      .reg_wdata       (reg_wdata),
      .reg_ack         (reg_ack),
      .reg_rdata       (reg_rdata),
      .reg_status      (reg_status)
    );

    reg_model #(.ADDR_W(16), .SEED(t)) unit (.*);

    assign target_taken[t] = reg_req;
  end

  assign target_taken[0] = 1'b0;

  // Transfers seen while the host reset window is open
  logic reset_window = 1'b0;
  int   taken_in_window = 0;
  int   faults_in_window = 0;
  int   faults_seen = 0;

  always @(target_taken)    if (reset_window && target_taken != 0)    taken_in_window++;
  always @(venue_fault_eng) if (reset_window && venue_fault_eng != 0) faults_in_window++;
  always @(posedge clk_fast) if (venue_fault_eng != 0) faults_seen++;

  int   taken_stopped = 0;

  always @(posedge clk_fast) if (target_taken[TARGET_STOP]) taken_stopped++;

  // ==========================================================================
  // Bridge chip model
  // ==========================================================================

  // The chip drives D while OE# is low, moves a byte on every rising edge
  // with RD# and RXF# low or WR# and TXE# low, and updates its flags just
  // after the edge. TXE# drops out at random to force resends.
  logic [7:0] to_device [$];
  logic [7:0] from_device [$];
  logic [7:0] chip_data;
  logic       oe_before = 1'b0;
  int         txe_hold = 0;
  int         random_state = 99;
  int         errors = 0;

  assign usb_d = usb_oe_n ? 8'bz : chip_data;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b0;
    chip_data = '0;
  end

  always @(posedge clk_host) begin
    logic rd_now;
    logic wr_now;
    logic [7:0] bus;
    rd_now = !usb_rd_n && !usb_rxf_n;
    wr_now = !usb_wr_n && !usb_txe_n;
    bus    = usb_d;

    if (!rst_host && !usb_oe_n && !bridge.usb.data_pads.release_flop) begin
      $display("FAIL: both ends drive D at %0t", $time);
      errors++;
    end
    if (!usb_rd_n && !oe_before) begin
      $display("FAIL: RD# low without OE# low one edge earlier at %0t", $time);
      errors++;
    end
    oe_before = !usb_oe_n;
    if (wr_now) from_device.push_back(bus);
    if (rd_now) void'(to_device.pop_front());

    random_state = random_state * 1103515245 + 12345;
    if (txe_hold > 0)                         txe_hold--;
    else if (((random_state >>> 16) & 15) == 0) txe_hold = 1 + ((random_state >>> 20) & 3);

    #1ns;
    usb_rxf_n = to_device.size() == 0;
    chip_data = to_device.size() != 0 ? to_device[0] : 8'h00;
    usb_txe_n = txe_hold != 0;
  end

  // ==========================================================================
  // Host side helpers
  // ==========================================================================

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("FAIL: %s", message);
      errors++;
    end
  endtask

  task automatic send(logic [7:0] bytes [$]);
    foreach (bytes[i]) to_device.push_back(bytes[i]);
  endtask

  task automatic receive(int count, output logic [7:0] bytes [$]);
    int waited;
    waited = 0;
    while (from_device.size() < count && waited < 100000) begin
      @(posedge clk_host);
      waited++;
    end
    bytes = {};
    for (int i = 0; i < count && from_device.size() != 0; i++) bytes.push_back(from_device.pop_front());
    if (bytes.size() != count) begin
      $display("FAIL: %0d response bytes of %0d", bytes.size(), count);
      errors++;
    end
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data, output logic [7:0] status);
    logic [7:0] reply [$];
    send('{8'h01, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]});
    receive(2, reply);
    check(reply.size() == 2 && reply[0] == 8'h81, "write reply code");
    status = reply.size() == 2 ? reply[1] : 8'hEE;
  endtask

  task automatic read_word(logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    logic [7:0] reply [$];
    send('{8'h02, address[15:8], address[7:0]});
    receive(6, reply);
    check(reply.size() == 6 && reply[0] == 8'h82, "read reply code");
    status = reply.size() == 6 ? reply[1] : 8'hEE;
    data   = reply.size() == 6 ? {reply[2], reply[3], reply[4], reply[5]} : 'x;
  endtask

  task automatic burst_read(logic [15:0] address, int count, output logic [7:0] status,
                            output logic [31:0] data [$]);
    logic [7:0] reply [$];
    send('{8'h04, address[15:8], address[7:0], 8'(count)});
    if (count == 0) count = 256;
    receive(2 + 4 * count, reply);
    status = reply.size() >= 2 ? reply[1] : 8'hEE;
    check(reply.size() >= 1 && reply[0] == 8'h84, "burst read reply code");
    data = {};
    for (int i = 0; i < count && 5 + 4 * i < reply.size(); i++)
      data.push_back({reply[2+4*i], reply[3+4*i], reply[4+4*i], reply[5+4*i]});
  endtask

  task automatic burst_write(logic [15:0] address, logic [31:0] data [$], output logic [7:0] status);
    logic [7:0] command [$];
    logic [7:0] reply [$];
    command = '{8'h03, address[15:8], address[7:0], 8'(data.size())};
    foreach (data[i]) begin
      command.push_back(data[i][31:24]);
      command.push_back(data[i][23:16]);
      command.push_back(data[i][15:8]);
      command.push_back(data[i][7:0]);
    end
    send(command);
    receive(2, reply);
    check(reply.size() == 2 && reply[0] == 8'h83, "burst write reply code");
    status = reply.size() == 2 ? reply[1] : 8'hEE;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] words [$];
    logic [7:0]  reply [$];
    time         started;

    repeat (5) @(posedge clk_host);
    rst_host = 1'b0;
    rst_fast = 1'b0;
    rst_slow = 1'b0;
    repeat (5) @(posedge clk_host);

    // Host block
    read_word(16'h0000, status, data);
    check(status == 0 && data == 32'hCDA1_0001, $sformatf("ID read %02x %08x", status, data));
    write_word(16'h0001, 32'h1234_5678, status);
    check(status == 0, "SCRATCH write status");
    read_word(16'h0001, status, data);
    check(data == 32'h1234_5678, $sformatf("SCRATCH read %08x", data));
    read_word(16'h0005, status, data);
    check(data == 32'h3C2, $sformatf("RESET_STATUS read %08x", data));
    write_word(16'h0000, 32'h0, status);
    check(status == 2, $sformatf("ID write status %02x", status));
    write_word(16'h0005, 32'h0, status);
    check(status == 2, $sformatf("RESET_STATUS write status %02x", status));
    read_word(16'h0000, status, data);
    check(status == 0 && data == 32'hCDA1_0001, "ID changed by a write");
    write_word(16'h0002, 32'h0000_002A, status);
    repeat (10) @(posedge clk_fast);
    check(venue_enable_eng == 6'h2A, "venue enable not seen in the engine domain");

    // Unknown command byte
    send('{8'h55});
    receive(1, reply);
    check(reply.size() == 1 && reply[0] == 8'hFF, "unknown command reply");

    // Crossing to other domains
    write_word(16'h2003, 32'hDEAD_BEEF, status);
    check(status == 0, "engine block write status");
    read_word(16'h2003, status, data);
    check(status == 0 && data == 32'hDEAD_BEEF, $sformatf("engine block read %02x %08x", status, data));
    read_word(16'h7104, status, data);
    check(status == 0 && data == 32'h5A00_0004, $sformatf("publish block read %02x %08x", status, data));
    write_word(16'h207F, 32'h1, status);
    check(status == 3, "refused write status");
    read_word(16'h2080, status, data);
    check(status == 2 && data == 0, "unknown offset status");
    read_word(16'h8000, status, data);
    check(status == 2 && data == 0, "unmapped address status");

    // Bursts
    burst_write(16'h6010, '{32'h11, 32'h22, 32'h33, 32'h44}, status);
    check(status == 0, "burst write status");
    burst_read(16'h6010, 4, status, words);
    check(status == 0 && words.size() == 4 && words[0] == 32'h11 && words[3] == 32'h44,
          "burst read after burst write");
    burst_write(16'h207F, '{32'h1, 32'h2}, status);
    check(status == 3, "burst status is not that of the first failure");
    burst_read(16'h0004, 3, status, words);
    check(status == 2 && words.size() == 3 && words[1] == 32'h3C2 && words[2] == 0,
          "burst status is that of the first failure");
    burst_read(16'h1500, 0, status, words);
    check(status == 2 && words.size() == 256,
          $sformatf("burst of 256 past the last register: status %0d, %0d words", status, words.size()));
    for (int i = 0; i < words.size(); i++)
      check(words[i] == (i < 128 ? 32'h5A00_0000 + i : 0), $sformatf("burst word %0d is %08x", i, words[i]));

    // Timeouts. Target 2 answers once with its clock running, so its toggle
    // is odd when the clock stops.
    read_word(16'h1105, status, data);
    check(status == 0 && data == 32'h5A00_0005, "target 2 read before its clock stops");
    @(negedge clk_fast) target_clock_run = 1'b0;
    started = $time;
    read_word(16'h1000, status, data);
    check(status == 1 && data == 0, "domain in reset did not time out");
    check($time - started < 2us, "timeout of a domain in reset was not immediate");

    started = $time;
    read_word(16'h1100, status, data);
    check(status == 1 && data == 0, "stopped domain did not time out");
    check($time - started > 1024 * 16.666ns, "stopped domain timed out early");

    read_word(16'h1203, status, data);
    check(status == 0 && data == 32'h5A00_0003, "access after a timeout");

    // Host stops inside a command
    send('{8'h01, 8'h00, 8'h01, 8'hAA});
    repeat (66000) @(posedge clk_host);
    check(from_device.size() == 0, "partial command answered");
    read_word(16'h0001, status, data);
    check(status == 0 && data == 32'h1234_5678, $sformatf("read after a partial command %02x %08x", status, data));
    check(from_device.size() == 0, "bytes left after a partial command");

    // Host reset alone, with the request toggles of targets 3 and 4 and the
    // fault toggle of venue 0 left odd
    read_word(16'h1303, status, data);
    check(status == 0 && data == 32'h5A00_0003, "slow target read before the host reset");
    write_word(16'h0003, 32'h1, status);
    repeat (20) @(posedge clk_fast);
    check(faults_seen == 1, $sformatf("%0d fault pulses for one fault command", faults_seen));
    @(negedge clk_host);
    reset_window = 1'b1;
    rst_host = 1'b1;
    repeat (30) @(posedge clk_host);
    rst_host = 1'b0;
    repeat (60) @(posedge clk_host);
    reset_window = 1'b0;
    check(taken_in_window == 0, $sformatf("%0d requests taken around the host reset", taken_in_window));
    check(faults_in_window == 0, $sformatf("%0d fault pulses around the host reset", faults_in_window));

    // Access in the first cycle after the host reset
    @(negedge clk_host) rst_host = 1'b1;
    repeat (30) @(posedge clk_host);
    rst_host = 1'b0;
    read_word(16'h1203, status, data);
    check(status == 0 && data == 32'h5A00_0003, $sformatf("first read after the host reset %02x %08x", status, data));
    read_word(16'h1303, status, data);
    check(status == 0 && data == 32'h5A00_0003, $sformatf("slow read after the host reset %02x %08x", status, data));
    write_word(16'h0003, 32'h1, status);
    repeat (20) @(posedge clk_fast);
    check(faults_seen == 2, $sformatf("fault command after the host reset gave %0d pulses", faults_seen - 1));

    // Target 2 missed both host resets with its clock stopped. When the clock
    // returns it must take the cleared toggle as its reference, so the read
    // left pending at the timeout is dropped.
    taken_stopped = 0;
    @(negedge clk_fast) target_clock_run = 1'b1;
    repeat (200) @(posedge clk_fast);
    check(taken_stopped == 0, $sformatf("%0d accesses from a clock stopped through the host reset", taken_stopped));
    read_word(16'h1106, status, data);
    check(status == 0 && data == 32'h5A00_0006, $sformatf("target 2 read after its clock returns %02x %08x",
                                                          status, data));
    check(taken_stopped == 1, $sformatf("%0d accesses for one read of target 2", taken_stopped));

    if (errors != 0) $fatal(1, "host_tb: %0d failures", errors);
    $display("host_tb: PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "host_tb: timeout");
  end

endmodule
