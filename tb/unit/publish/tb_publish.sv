// ============================================================================
// tb_publish.sv
// Publish port smoke testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_publish;
  import cda_pkg::*;

  localparam int PORT = 1;

  logic clk_eng  = 1'b0;
  logic clk_tx   = 1'b0;
  logic clk_tx90 = 1'b0;
  logic rst_eng  = 1'b1;
  logic rst_tx   = 1'b1;

  always #5.333 clk_eng = ~clk_eng;
  always #4     clk_tx  = ~clk_tx;

  initial begin
    #2;
    forever #4 clk_tx90 = ~clk_tx90;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic           delta_valid = 1'b0;
  logic           delta_ready;
  publish_delta_t delta;
  logic [7:0]   used;
  logic         tx_in_reset;
  logic         rgmii_txc;
  logic [3:0]   rgmii_txd;
  logic         rgmii_tx_ctl;
  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  reg_status_e  reg_status;

  publish_port #(.PORT(PORT)) dut (
    .clk_eng      (clk_eng),
    .rst_eng      (rst_eng),
    .delta_valid  (delta_valid),
    .delta_ready  (delta_ready),
    .delta        (delta),
    .used         (used),
    .tx_in_reset  (tx_in_reset),
    .clk_tx       (clk_tx),
    .rst_tx       (rst_tx),
    .clk_tx90     (clk_tx90),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_status   (reg_status)
  );

  int errors = 0;

  function automatic void fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================

  localparam logic [47:0] DST_MAC = 48'h01_00_5E_12_34_56;
  localparam logic [47:0] SRC_MAC = 48'h02_CD_A0_00_00_01;
  localparam logic [31:0] SRC_IP  = 32'hC0A8_0A01;
  localparam logic [31:0] DST_IP  = 32'hEF01_0203;
  localparam logic [15:0] SRC_UDP = 16'd40001;
  localparam logic [15:0] DST_UDP = 16'd31337;

  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] value,
                                 output reg_status_e status);
    @(posedge clk_tx);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk_tx);
    reg_req   <= 1'b0;
    while (!reg_ack) @(posedge clk_tx);
    value  = reg_rdata;
    status = reg_status;
  endtask

  // Addresses the frames must carry: zero after a transmit reset until the
  // registers are written again, which is only done while the port is idle.
  logic [47:0] frame_dst_mac = '0;
  logic [47:0] frame_src_mac = '0;
  logic [31:0] frame_src_ip  = '0;
  logic [31:0] frame_dst_ip  = '0;
  logic [31:0] frame_ports   = '0;

  task automatic configure();
    logic [31:0] value;
    reg_status_e status;
    frame_dst_mac = DST_MAC;
    frame_src_mac = SRC_MAC;
    frame_src_ip  = SRC_IP;
    frame_dst_ip  = DST_IP;
    frame_ports   = {SRC_UDP, DST_UDP};
    register_access(1'b1, 8'h00, {16'd0, DST_MAC[47:32]}, value, status);
    register_access(1'b1, 8'h01, DST_MAC[31:0], value, status);
    register_access(1'b1, 8'h02, {16'd0, SRC_MAC[47:32]}, value, status);
    register_access(1'b1, 8'h03, SRC_MAC[31:0], value, status);
    register_access(1'b1, 8'h04, SRC_IP, value, status);
    register_access(1'b1, 8'h05, DST_IP, value, status);
    register_access(1'b1, 8'h06, {SRC_UDP, DST_UDP}, value, status);
    register_access(1'b0, 8'h05, '0, value, status);
    if (value != DST_IP || status != STATUS_OK) fail("PUB_DST_IP read back");
    register_access(1'b0, 8'h20, '0, value, status);
    if (status != STATUS_ADDRESS) fail("unknown offset not refused");
    register_access(1'b1, 8'h10, 32'h1234, value, status);
    if (status != STATUS_ADDRESS) fail("write to a counter not refused");
  endtask

  // ==========================================================================
  // Delta source
  // ==========================================================================

  publish_delta_t expected [$];
  realtime        accepted_at [$];
  int             written = 0;

  function automatic publish_delta_t random_delta();
    publish_delta_t d;
    d            = '0;
    d.kind       = $urandom_range(3) == 0 ? PUBLISH_CLEAR : PUBLISH_LEVEL;
    d.side       = 1'($urandom_range(1));
    d.instrument = 9'($urandom_range(511));
    if (d.kind == PUBLISH_LEVEL) begin
      d.map      = 6'($urandom_range(63));
      d.price    = 28'($urandom);
      d.quantity = 31'($urandom);
    end
    return d;
  endfunction

  task automatic send_deltas(input int n, input int gap_percent);
    for (int k = 0; k < n; k++) begin
      @(negedge clk_eng);
      while ($urandom_range(99) < gap_percent) @(negedge clk_eng);
      delta       = random_delta();
      delta_valid = 1'b1;
      @(posedge clk_eng);
      while (!(delta_valid && delta_ready)) @(posedge clk_eng);
      @(negedge clk_eng);
      delta_valid = 1'b0;
    end
  endtask

  always @(posedge clk_eng) begin
    if (delta_valid && delta_ready) begin
      expected.push_back(delta);
      accepted_at.push_back($realtime);
      written++;
    end
  end

  // ==========================================================================
  // RGMII receiver
  // ==========================================================================

  localparam realtime BYTE_NS = 8.0;

  // The count is fixed with every delta accepted before the framer begins
  // byte 20 and none accepted after it begins byte 21. frame_start is taken
  // at the TXC edge, 2 ns after the first preamble byte is on TXD, where those
  // bytes begin 136 and 144 ns later.
  localparam realtime JOIN_BEFORE_NS = 136.0 - 2.0;
  localparam realtime MISS_FROM_NS   = 144.0 - 2.0;

  logic [3:0] low_nibble;
  logic       low_control;
  logic [7:0] frame [$];
  logic       in_frame       = 1'b0;
  int         idle_cycles    = 100;
  int         frames         = 0;
  int         frame_deltas   = 0;
  int         next_frame_seq = 0;
  int         first_count    = 0;
  int         last_count     = 0;
  int         full_frames    = 0;
  int         bad_frames     = 0;
  bit         cut_allowed    = 1'b0;
  realtime    frame_start    = 0;
  int         counts [$];

  // Latest acceptance that joined a frame and earliest that missed one, in ns
  // after the frame's first preamble byte on the pins
  realtime    latest_joined  = -1.0;
  realtime    earliest_missed = 1.0e9;

  always @(posedge rgmii_txc) begin
    low_nibble  <= rgmii_txd;
    low_control <= rgmii_tx_ctl;
  end

  function automatic logic [31:0] crc32(input logic [7:0] bytes [$], input int length);
    logic [31:0] crc;
    crc = '1;
    for (int k = 0; k < length; k++)
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ bytes[k][b]) ? 32'hEDB8_8320 : 32'h0);
    return ~crc;
  endfunction

  function automatic int field(input int offset, input int bytes);
    int value;
    value = 0;
    for (int k = 0; k < bytes; k++) value = (value << 8) | int'(frame[offset + k]);
    return value;
  endfunction

  function automatic logic [47:0] mac(input int offset);
    logic [47:0] value;
    for (int k = 0; k < 6; k++) value[47 - 8 * k -: 8] = frame[offset + k];
    return value;
  endfunction

  function automatic void check_frame();
    int length;
    int count;
    int sum;
    logic [31:0] fcs;
    length = frame.size();

    if (length < 8 + 64) begin
      fail($sformatf("frame of %0d bytes", length));
      return;
    end
    for (int k = 0; k < 7; k++) if (frame[k] != 8'h55) fail("preamble");
    if (frame[7] != 8'hD5) fail("SFD");
    repeat (8) void'(frame.pop_front());
    length = frame.size();

    // A frame cut by an engine reset must fail its FCS
    fcs = crc32(frame, length - 4);
    if ({frame[length-1], frame[length-2], frame[length-3], frame[length-4]} != fcs) begin
      if (cut_allowed) begin
        bad_frames++;
        next_frame_seq = field(46, 4) + 1;
        return;
      end
      fail($sformatf("FCS %h, expected %h", {frame[length-1], frame[length-2], frame[length-3],
                                             frame[length-4]}, fcs));
    end

    if (mac(0) != frame_dst_mac) fail("destination MAC");
    if (mac(6) != frame_src_mac) fail("source MAC");
    if (field(12, 2) != 16'h0800) fail("EtherType");

    // IPv4
    count = int'(frame[14 + 20 + 8 + 2]);
    if (count < 1 || count > 20) fail($sformatf("count %0d", count));
    if (length != 14 + 20 + 8 + 8 + 10 * count + 4)
      fail($sformatf("length %0d for %0d deltas", length, count));
    if (frame[14] != 8'h45 || frame[15] != 8'h00) fail("IPv4 version or TOS");
    if (field(16, 2) != 36 + 10 * count) fail("IPv4 total length");
    if (field(18, 2) != 0) fail("IPv4 identification");
    if (field(20, 2) != 16'h4000) fail("IPv4 flags");
    if (frame[22] != 8'd64 || frame[23] != 8'd17) fail("IPv4 TTL or protocol");
    if (field(26, 4) != int'(frame_src_ip) || field(30, 4) != int'(frame_dst_ip)) fail("IPv4 addresses");
    sum = 0;
    for (int k = 0; k < 10; k++) sum += field(14 + 2 * k, 2);
    while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
    if (sum != 16'hFFFF) fail($sformatf("IPv4 header checksum, sum %h", sum));

    // UDP and publish header
    if (field(34, 4) != int'(frame_ports)) fail("UDP ports");
    if (field(38, 2) != 16 + 10 * count) fail("UDP length");
    if (field(40, 2) != 0) fail("UDP checksum");
    if (frame[42] != 8'd1 || frame[43] != 8'(PORT) || frame[45] != 8'd0) fail("publish header");
    if (field(46, 4) != next_frame_seq)
      fail($sformatf("frame_seq %0d, expected %0d", field(46, 4), next_frame_seq));
    next_frame_seq = field(46, 4) + 1;

    // Deltas, in order, none accepted after the count was fixed
    for (int k = 0; k < count; k++) begin
      publish_delta_t d;
      for (int b = 0; b < 10; b++) d[79 - 8 * b -: 8] = frame[50 + 10 * k + b];
      if (expected.size() == 0) begin
        fail("delta not written");
      end else begin
        if (d != expected[0]) fail($sformatf("delta %h, expected %h", d, expected[0]));
        if (accepted_at[0] - frame_start >= MISS_FROM_NS)
          fail($sformatf("delta accepted %0.1f ns after the frame start joined it",
                         accepted_at[0] - frame_start));
        if (accepted_at[0] > frame_start && accepted_at[0] - frame_start > latest_joined)
          latest_joined = accepted_at[0] - frame_start;
        void'(expected.pop_front());
        void'(accepted_at.pop_front());
      end
    end

    // A frame short of 20 takes every delta accepted in time
    if (count < 20 && accepted_at.size() != 0) begin
      if (accepted_at[0] - frame_start < JOIN_BEFORE_NS)
        fail($sformatf("delta accepted %0.1f ns after the frame start left out of a frame of %0d",
                       accepted_at[0] - frame_start, count));
      if (accepted_at[0] - frame_start < earliest_missed)
        earliest_missed = accepted_at[0] - frame_start;
    end

    if (frames == 0) first_count = count;
    if (count == 20) full_frames++;
    last_count = count;
    counts.push_back(count);
    frames++;
    frame_deltas += count;
  endfunction

  always @(negedge rgmii_txc) begin
    if (rst_tx) begin
      in_frame <= 1'b0;
      frame.delete();
    end else if (low_control && rgmii_tx_ctl) begin
      if (!in_frame && idle_cycles < 12) fail($sformatf("inter-frame gap of %0d", idle_cycles));
      if (!in_frame) frame_start = $realtime - BYTE_NS / 2;
      in_frame    <= 1'b1;
      idle_cycles <= 0;
      frame.push_back({rgmii_txd, low_nibble});
    end else begin
      if (low_control != rgmii_tx_ctl) fail("TX_CTL differs between edges");
      if (in_frame) begin
        check_frame();
        frame.delete();
      end
      in_frame    <= 1'b0;
      idle_cycles <= idle_cycles + 1;
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // Deltas are counted before their words reach the FIFO output, so a read
  // slot must never find the FIFO empty.
  always @(posedge clk_tx) begin
    if (dut.core.read_slot && !dut.core.frame_bad && !dut.core.read_side_reset
        && !dut.core.read_valid)
      fail("framer read slot found the FIFO empty");
  end

  // used never falls below the deltas accepted and not yet read in full
  int words_read = 0;

  always @(posedge clk_tx) begin
    if (dut.core.read_side_reset)  words_read <= 0;
    else if (dut.core.read_ready) words_read <= words_read + 1;
  end

  int accepted_since_reset = 0;

  always @(posedge clk_eng) begin
    if (tx_in_reset)                     accepted_since_reset <= 0;
    else if (delta_valid && delta_ready) accepted_since_reset <= accepted_since_reset + 1;
  end

  always @(negedge clk_eng) begin
    if (!tx_in_reset && !rst_eng && !dut.core.read_side_reset
        && int'(used) < accepted_since_reset - words_read / 3)
      fail($sformatf("used %0d below the %0d deltas held", used,
                     accepted_since_reset - words_read / 3));
  end

  // No transfer while the logic behind the port is in reset
  always @(posedge clk_eng) begin
    if (delta_ready && (rst_eng || tx_in_reset)) fail("delta_ready in reset");
  end

  // ==========================================================================
  // Scenario
  // ==========================================================================

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    for (int k = 0; k < 200000 && quiet < 200; k++) begin
      @(posedge clk_tx);
      quiet = (rgmii_tx_ctl || used != 0) ? 0 : quiet + 1;
    end
    if (quiet < 200) fail("port did not go idle");
  endtask

  // One delta starts a frame on an idle port and a second is offered a number
  // of clk_tx cycles after the frame reaches the pins. The phase between the
  // clocks at the frame start follows the clk_eng cycle of the first delta.
  // Returns 1 when the second delta joined the first frame.
  task automatic offer_after_start(input int phase, input int cycles, output bit joined,
                                   output realtime offset);
    int frames_before;
    realtime start;
    frames_before = frames;
    repeat (phase) @(negedge clk_eng);
    send_deltas(1, 0);
    while (!rgmii_tx_ctl) @(posedge clk_tx);
    start = $realtime;
    repeat (cycles) @(posedge clk_tx);
    send_deltas(1, 0);
    offset = accepted_at[accepted_at.size() - 1] - frame_start;
    wait_idle();
    joined = frames == frames_before + 1 && last_count == 2;
    if (frames != frames_before + (joined ? 1 : 2))
      fail($sformatf("%0d frames for two deltas", frames - frames_before));
  endtask

  initial begin
    logic [31:0] value;
    reg_status_e status;
    realtime     start;
    bit          joined;
    realtime     offset;
    realtime     cutoff_joined;
    realtime     cutoff_missed;
    int          frames_before;

    #50;
    rst_eng = 1'b0;
    rst_tx  = 1'b0;
    #200;
    configure();

    // One delta on an idle port goes out at once, in a frame of 64 bytes
    start = $realtime;
    send_deltas(1, 0);
    while (!rgmii_tx_ctl) @(posedge clk_tx);
    $display("first preamble byte %0.1f ns after the delta was offered", $realtime - start);
    if ($realtime - start > 400.0) fail("idle port too slow to start a frame");
    wait_idle();
    if (frames != 1 || first_count != 1) fail("single delta not sent alone");

    // Count fixed at the total length field: a delta offered at every clk_tx
    // cycle from the frame start on joins up to a cutoff and waits after it
    cutoff_joined = -1.0;
    cutoff_missed = 1.0e9;
    for (int phase = 0; phase < 3; phase++) begin
      for (int cycles = 0; cycles < 28; cycles++) begin
        offer_after_start(phase, cycles, joined, offset);
        if (joined && offset > cutoff_joined)  cutoff_joined = offset;
        if (!joined && offset < cutoff_missed) cutoff_missed = offset;
      end
    end
    $display("count cutoff: joined at %0.1f ns, missed at %0.1f ns after the frame start",
             cutoff_joined, cutoff_missed);
    if (cutoff_joined < 8 * BYTE_NS || cutoff_missed > 24 * BYTE_NS || cutoff_joined > cutoff_missed)
      fail("no single cutoff between the preamble and byte 24");

    // 41 deltas back to back: the first frame takes those counted by its
    // total length field, the second exactly 20, the third the rest
    frames_before = frames;
    counts.delete();
    send_deltas(41, 0);
    wait_idle();
    if (counts.size() != 3 || counts[1] != 20 || counts[0] + counts[2] != 21)
      fail($sformatf("41 deltas sent in %0d frames", counts.size()));
    else
      $display("41 deltas sent in frames of %0d, %0d and %0d", counts[0], counts[1], counts[2]);

    // Back-to-back deltas fill frames of 20
    send_deltas(200, 0);
    wait_idle();

    // Random gaps
    send_deltas(300, 70);
    wait_idle();
    if (expected.size() != 0) fail($sformatf("%0d deltas not sent", expected.size()));
    if (full_frames < 10) fail($sformatf("only %0d frames of 20", full_frames));

    register_access(1'b0, 8'h10, '0, value, status);
    if (value != 32'(frames)) fail($sformatf("tx_frames %0d, expected %0d", value, frames));
    register_access(1'b0, 8'h11, '0, value, status);
    if (value != 32'(frame_deltas)) fail($sformatf("tx_deltas %0d, expected %0d", value, frame_deltas));
    register_access(1'b0, 8'h07, '0, value, status);
    if (value != 32'(next_frame_seq)) fail("PUB_FRAME_SEQ");

    // Engine reset inside a frame, with a delta offered throughout the reset
    // so it is taken in the first cycle after
    fork
      send_deltas(40, 0);
      begin
        while (!(in_frame && frame.size() > 70)) @(posedge clk_tx);
        @(negedge clk_eng);
        rst_eng     = 1'b1;
        cut_allowed = 1'b1;
        @(negedge clk_eng);
        expected.delete();
        accepted_at.delete();
        repeat (16) @(negedge clk_eng);
        rst_eng = 1'b0;
      end
    join
    wait_idle();
    if (bad_frames != 1) fail($sformatf("%0d frames with a bad FCS after an engine reset, expected 1", bad_frames));
    if (expected.size() != 0) fail($sformatf("%0d deltas not sent after an engine reset", expected.size()));
    cut_allowed = 1'b0;

    // Transmit reset in traffic: frame_seq restarts and the FIFO empties
    fork
      send_deltas(150, 10);
      begin
        #3000;
        @(posedge clk_tx);
        rst_tx  = 1'b1;
        frame_dst_mac = '0;
        frame_src_mac = '0;
        frame_src_ip  = '0;
        frame_dst_ip  = '0;
        frame_ports   = '0;
        repeat (16) @(posedge clk_tx);
        @(posedge clk_eng);
        if (!tx_in_reset) fail("tx_in_reset not seen in clk_eng");
        expected.delete();
        accepted_at.delete();
        next_frame_seq = 0;
        @(posedge clk_tx);
        rst_tx = 1'b0;
      end
    join
    wait_idle();
    if (tx_in_reset) fail("tx_in_reset stuck");
    configure();
    send_deltas(50, 0);
    wait_idle();
    if (expected.size() != 0) fail($sformatf("%0d deltas not sent after reset", expected.size()));

    // A delta offered while the port is in a transmit reset is taken after
    // it and sent
    @(posedge clk_tx);
    rst_tx        = 1'b1;
    frame_dst_mac = '0;
    frame_src_mac = '0;
    frame_src_ip  = '0;
    frame_dst_ip  = '0;
    frame_ports   = '0;
    while (!tx_in_reset) @(posedge clk_eng);
    @(negedge clk_eng);
    delta       = random_delta();
    delta_valid = 1'b1;
    repeat (16) @(posedge clk_tx);
    rst_tx         = 1'b0;
    next_frame_seq = 0;
    @(posedge clk_eng);
    while (!(delta_valid && delta_ready)) @(posedge clk_eng);
    @(negedge clk_eng);
    delta_valid = 1'b0;
    wait_idle();
    if (expected.size() != 0) fail("delta offered in a transmit reset not sent");

    $display("frames %0d, deltas %0d, written %0d, joined up to %0.1f ns, missed from %0.1f ns",
             frames, frame_deltas, written, latest_joined, earliest_missed);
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
