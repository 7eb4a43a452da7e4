// ============================================================================
// engine_ram.sv
// Simple dual-port block RAM with three write lanes
// ============================================================================

module engine_ram #(
  parameter int WIDTH      = 72,
  parameter int LOW_WIDTH  = 9,
  parameter int TOP_WIDTH  = 0,
  parameter int ADDR_WIDTH = 9,
  parameter bit OUTPUT_REG = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  read_enable,
  input  logic [ADDR_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]      read_data,

  input  logic                  write_low,
  input  logic                  write_high,
  input  logic                  write_top,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data
);

  localparam int HIGH_END = WIDTH - TOP_WIDTH;
  localparam int BLOCKS   = WIDTH / 36;

`ifdef CDA_SYNTH
  if (OUTPUT_REG) begin : blocks

    // ========================================================================
    // Block RAMs with output registers
    // ========================================================================

    // Synthesis cannot fold a register into the block RAM output, so the
    // blocks are placed by hand in their 512 x 36 mode. The output latch
    // holds while read_enable is low and the output register loads every
    // cycle, so the pair reads as one registered copy of the latch.
    for (genvar block = 0; block < BLOCKS; block++) begin : ram
      logic [35:0] data_in;
      logic [35:0] data_out;
      logic [3:0]  byte_write;

      assign data_in = write_data[block*36 +: 36];
      assign read_data[block*36 +: 36] = data_out;

      for (genvar lane = 0; lane < 4; lane++) begin : lanes
        localparam int FIRST = block * 36 + lane * 9;
        assign byte_write[lane] = FIRST < LOW_WIDTH ? write_low :
                                  FIRST < HIGH_END  ? write_high : write_top;
      end

      DP16KD #(
        .DATA_WIDTH_A        (36),
        .DATA_WIDTH_B        (36),
        .REGMODE_A           ("OUTREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .GSR                 ("DISABLED")
      ) memory (
        .CLKA  (clk),
        .CEA   (1'b1),
        .OCEA  (1'b1),
        .WEA   (1'b1),
        .RSTA  (rst),
        .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADA13 (write_address[8]), .ADA12 (write_address[7]), .ADA11 (write_address[6]),
        .ADA10 (write_address[5]), .ADA9  (write_address[4]), .ADA8  (write_address[3]),
        .ADA7  (write_address[2]), .ADA6  (write_address[1]), .ADA5  (write_address[0]),
        .ADA4  (1'b0),
        .ADA3  (byte_write[3]), .ADA2 (byte_write[2]), .ADA1 (byte_write[1]), .ADA0 (byte_write[0]),
        .DIA17 (data_in[17]), .DIA16 (data_in[16]), .DIA15 (data_in[15]), .DIA14 (data_in[14]),
        .DIA13 (data_in[13]), .DIA12 (data_in[12]), .DIA11 (data_in[11]), .DIA10 (data_in[10]),
        .DIA9  (data_in[9]),  .DIA8  (data_in[8]),  .DIA7  (data_in[7]),  .DIA6  (data_in[6]),
        .DIA5  (data_in[5]),  .DIA4  (data_in[4]),  .DIA3  (data_in[3]),  .DIA2  (data_in[2]),
        .DIA1  (data_in[1]),  .DIA0  (data_in[0]),
        .DIB17 (data_in[35]), .DIB16 (data_in[34]), .DIB15 (data_in[33]), .DIB14 (data_in[32]),
        .DIB13 (data_in[31]), .DIB12 (data_in[30]), .DIB11 (data_in[29]), .DIB10 (data_in[28]),
        .DIB9  (data_in[27]), .DIB8  (data_in[26]), .DIB7  (data_in[25]), .DIB6  (data_in[24]),
        .DIB5  (data_in[23]), .DIB4  (data_in[22]), .DIB3  (data_in[21]), .DIB2  (data_in[20]),
        .DIB1  (data_in[19]), .DIB0  (data_in[18]),
        .CLKB  (clk),
        .CEB   (read_enable),
        .OCEB  (1'b1),
        .WEB   (1'b0),
        .RSTB  (rst),
        .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .ADB13 (read_address[8]), .ADB12 (read_address[7]), .ADB11 (read_address[6]),
        .ADB10 (read_address[5]), .ADB9  (read_address[4]), .ADB8  (read_address[3]),
        .ADB7  (read_address[2]), .ADB6  (read_address[1]), .ADB5  (read_address[0]),
        .ADB4  (1'b0), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
        .DOA17 (data_out[17]), .DOA16 (data_out[16]), .DOA15 (data_out[15]), .DOA14 (data_out[14]),
        .DOA13 (data_out[13]), .DOA12 (data_out[12]), .DOA11 (data_out[11]), .DOA10 (data_out[10]),
        .DOA9  (data_out[9]),  .DOA8  (data_out[8]),  .DOA7  (data_out[7]),  .DOA6  (data_out[6]),
        .DOA5  (data_out[5]),  .DOA4  (data_out[4]),  .DOA3  (data_out[3]),  .DOA2  (data_out[2]),
        .DOA1  (data_out[1]),  .DOA0  (data_out[0]),
        .DOB17 (data_out[35]), .DOB16 (data_out[34]), .DOB15 (data_out[33]), .DOB14 (data_out[32]),
        .DOB13 (data_out[31]), .DOB12 (data_out[30]), .DOB11 (data_out[29]), .DOB10 (data_out[28]),
        .DOB9  (data_out[27]), .DOB8  (data_out[26]), .DOB7  (data_out[25]), .DOB6  (data_out[24]),
        .DOB5  (data_out[23]), .DOB4  (data_out[22]), .DOB3  (data_out[21]), .DOB2  (data_out[20]),
        .DOB1  (data_out[19]), .DOB0  (data_out[18])
      );
    end

  end else begin : inferred
`endif

    // ========================================================================
    // Inferred block RAM
    // ========================================================================

    // Users never rely on a read of the address written on the same edge, so
    // no collision logic is built around the block RAM. Each lane is a whole
    // number of 9-bit bytes, which the block RAM byte enables cover.
    (* no_rw_check *)
    logic [WIDTH-1:0] memory [1 << ADDR_WIDTH];
    logic [WIDTH-1:0] latch;

    always_ff @(posedge clk) begin
      if (write_low)  memory[write_address][LOW_WIDTH-1:0]        <= write_data[LOW_WIDTH-1:0];
      if (write_high) memory[write_address][HIGH_END-1:LOW_WIDTH] <= write_data[HIGH_END-1:LOW_WIDTH];
    end

    if (TOP_WIDTH > 0) begin : top_lane
      always_ff @(posedge clk) begin
        if (write_top) memory[write_address][WIDTH-1:HIGH_END] <= write_data[WIDTH-1:HIGH_END];
      end
    end

    // The output latch holds while read_enable is low, and reset clears it in
    // the block RAM itself, so no fabric register is needed for either.
    always_ff @(posedge clk) begin
      if (rst)              latch <= '0;
      else if (read_enable) latch <= memory[read_address];
    end

    if (OUTPUT_REG) begin : output_register
      always_ff @(posedge clk) begin
        if (rst) read_data <= '0;
        else     read_data <= latch;
      end
    end else begin : output_latch
      assign read_data = latch;
    end

`ifdef CDA_SYNTH
  end
`endif

endmodule
