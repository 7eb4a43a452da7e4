// ============================================================================
// delta_fifo.sv
// Small single-clock FIFO in distributed RAM
// ============================================================================

// The head is read asynchronously, so read_data is valid in the cycle that
// read_valid is set. The writer must check used and never push into a full
// FIFO.
module delta_fifo #(
  parameter int WIDTH      = 9,
  parameter int ADDR_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,

  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data,

  output logic [ADDR_WIDTH:0]   used
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0]     memory [DEPTH];
  logic [ADDR_WIDTH:0]  write_pointer;
  logic [ADDR_WIDTH:0]  read_pointer;

  always_ff @(posedge clk) begin
    if (write_valid) memory[write_pointer[ADDR_WIDTH-1:0]] <= write_data;
  end

  assign read_data  = memory[read_pointer[ADDR_WIDTH-1:0]];
  assign read_valid = write_pointer != read_pointer;
  assign used       = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write_valid)              write_pointer <= write_pointer + 1'b1;
      if (read_valid && read_ready) read_pointer  <= read_pointer + 1'b1;
    end
  end

`ifndef CDA_SYNTH
  always_ff @(posedge clk) begin
    if (!rst && write_valid && used == (ADDR_WIDTH + 1)'(DEPTH))
      $error("delta_fifo: write into a full FIFO");
  end
`endif

endmodule
