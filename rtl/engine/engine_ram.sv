// ============================================================================
// engine_ram.sv
// Simple dual-port block RAM with three write lanes
// ============================================================================

module engine_ram #(
  parameter int WIDTH      = 72,
  parameter int LOW_WIDTH  = 9,
  parameter int TOP_WIDTH  = 0,
  parameter int ADDR_WIDTH = 9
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

  // Users never rely on a read of the address written on the same edge, so
  // no collision logic is built around the block RAM. Each lane is a whole
  // number of 9-bit bytes, which the block RAM byte enables cover.
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [1 << ADDR_WIDTH];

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
    if (rst)              read_data <= '0;
    else if (read_enable) read_data <= memory[read_address];
  end

endmodule
