// ============================================================================
// merge_cost_ram.sv
// Cost table of one venue, 512 x 36
// ============================================================================

module merge_cost_ram
  import cda_pkg::*;
(
  input  logic                 clk,

  input  logic [INSTR_W-1:0]   read_address,
  output logic [2*COST_W-1:0]  read_data,

  input  logic                 write_bid,
  input  logic                 write_ask,
  input  logic [INSTR_W-1:0]   write_address,
  input  logic [COST_W-1:0]    write_data
);

  // A read of the entry being written may return either value. Writes are
  // refused while records of the venue can reach the adjust.
  (* no_rw_check *) logic [2*COST_W-1:0] memory [NUM_INSTRUMENTS];

  // Costs start at zero after configuration and are kept through resets
  initial begin
    for (int i = 0; i < NUM_INSTRUMENTS; i++) memory[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (write_bid) memory[write_address][COST_W-1:0]        <= write_data;
    if (write_ask) memory[write_address][2*COST_W-1:COST_W] <= write_data;
  end

  // The second register keeps the block RAM output off the cost select
  logic [2*COST_W-1:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= memory[read_address];
    read_data <= read_word;
  end

endmodule
