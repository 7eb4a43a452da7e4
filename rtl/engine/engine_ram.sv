// ============================================================================
// engine_ram.sv
// Simple dual-port block RAM with three write lanes
// ============================================================================

module engine_ram #(
  parameter int WIDTH      = 72,
  parameter int LOW_WIDTH  = 9,
  parameter int TOP_WIDTH  = 0,
  parameter int ADDR_WIDTH = 9,
  parameter bit OUTPUT_REG = 1'b0,
  // Only synthesis builds the primitive blocks
  /* verilator lint_off UNUSEDPARAM */
  parameter bit PRIMITIVE  = OUTPUT_REG
  /* verilator lint_on UNUSEDPARAM */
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

`ifdef CDA_SYNTH
  if (PRIMITIVE) begin : blocks
    localparam int BLOCKS = WIDTH / 36;

    // ========================================================================
    // Pseudo dual-port blocks
    // ========================================================================

    // Synthesis cannot fold a register into the block RAM output, so the
    // blocks are instantiated here, and the floorplan names them the same
    // way with or without the output register. The output latch holds
    // while read_enable is low and the output register loads every cycle,
    // so the pair reads as one registered copy of the latch.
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

      PDPW16KD #(
        .DATA_WIDTH_W        (36),
        .DATA_WIDTH_R        (36),
        .REGMODE             (OUTPUT_REG ? "OUTREG" : "NOREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_W          ("0b000"),
        .CSDECODE_R          ("0b000"),
        .GSR                 ("DISABLED")
      ) memory (
        .CLKW (clk),
        .CEW  (1'b1),
        .CSW2 (1'b0), .CSW1 (1'b0), .CSW0 (1'b0),
        .BE3  (byte_write[3]), .BE2 (byte_write[2]), .BE1 (byte_write[1]), .BE0 (byte_write[0]),
        .ADW8 (write_address[8]), .ADW7 (write_address[7]), .ADW6 (write_address[6]),
        .ADW5 (write_address[5]), .ADW4 (write_address[4]), .ADW3 (write_address[3]),
        .ADW2 (write_address[2]), .ADW1 (write_address[1]), .ADW0 (write_address[0]),
        .DI0 (data_in[0]), .DI1 (data_in[1]), .DI2 (data_in[2]), .DI3 (data_in[3]),
        .DI4 (data_in[4]), .DI5 (data_in[5]), .DI6 (data_in[6]), .DI7 (data_in[7]),
        .DI8 (data_in[8]), .DI9 (data_in[9]), .DI10 (data_in[10]), .DI11 (data_in[11]),
        .DI12 (data_in[12]), .DI13 (data_in[13]), .DI14 (data_in[14]), .DI15 (data_in[15]),
        .DI16 (data_in[16]), .DI17 (data_in[17]), .DI18 (data_in[18]), .DI19 (data_in[19]),
        .DI20 (data_in[20]), .DI21 (data_in[21]), .DI22 (data_in[22]), .DI23 (data_in[23]),
        .DI24 (data_in[24]), .DI25 (data_in[25]), .DI26 (data_in[26]), .DI27 (data_in[27]),
        .DI28 (data_in[28]), .DI29 (data_in[29]), .DI30 (data_in[30]), .DI31 (data_in[31]),
        .DI32 (data_in[32]), .DI33 (data_in[33]), .DI34 (data_in[34]), .DI35 (data_in[35]),
        .CLKR (clk),
        .CER  (read_enable),
        .OCER (1'b1),
        .RST  (rst),
        .CSR2 (1'b0), .CSR1 (1'b0), .CSR0 (1'b0),
        .ADR13 (read_address[8]), .ADR12 (read_address[7]), .ADR11 (read_address[6]),
        .ADR10 (read_address[5]), .ADR9 (read_address[4]), .ADR8 (read_address[3]),
        .ADR7 (read_address[2]), .ADR6 (read_address[1]), .ADR5 (read_address[0]), .ADR4 (1'b0),
        .ADR3 (1'b0), .ADR2 (1'b0), .ADR1 (1'b0), .ADR0 (1'b0),
        .DO0 (data_out[0]), .DO1 (data_out[1]), .DO2 (data_out[2]), .DO3 (data_out[3]),
        .DO4 (data_out[4]), .DO5 (data_out[5]), .DO6 (data_out[6]), .DO7 (data_out[7]),
        .DO8 (data_out[8]), .DO9 (data_out[9]), .DO10 (data_out[10]), .DO11 (data_out[11]),
        .DO12 (data_out[12]), .DO13 (data_out[13]), .DO14 (data_out[14]), .DO15 (data_out[15]),
        .DO16 (data_out[16]), .DO17 (data_out[17]), .DO18 (data_out[18]), .DO19 (data_out[19]),
        .DO20 (data_out[20]), .DO21 (data_out[21]), .DO22 (data_out[22]), .DO23 (data_out[23]),
        .DO24 (data_out[24]), .DO25 (data_out[25]), .DO26 (data_out[26]), .DO27 (data_out[27]),
        .DO28 (data_out[28]), .DO29 (data_out[29]), .DO30 (data_out[30]), .DO31 (data_out[31]),
        .DO32 (data_out[32]), .DO33 (data_out[33]), .DO34 (data_out[34]), .DO35 (data_out[35])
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
