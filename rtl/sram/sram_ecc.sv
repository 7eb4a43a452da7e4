// ============================================================================
// sram_ecc.sv
// SECDED code of the SRAM word
// ============================================================================

/* verilator lint_off DECLFILENAME */
package sram_ecc_pkg;
  import cda_pkg::*;

  localparam int CODE_BITS = 34;

  // Code position of data bit i: every position from 3 up that is not a
  // power of two.
  function automatic int data_position(int index);
    int position;
    int count;
    position = 0;
    count    = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) count++;
    end
    return position;
  endfunction

  function automatic logic [CODE_BITS:1] place(logic [QTY_W-1:0] data, logic [5:0] check);
    logic [CODE_BITS:1] code;
    code = '0;
    for (int i = 0; i < QTY_W; i++) code[data_position(i)] = data[i];
    for (int k = 0; k < 6; k++)     code[1 << k]           = check[k];
    return code;
  endfunction

  function automatic logic [5:0] syndrome_of(logic [CODE_BITS:1] code);
    logic [5:0] syndrome;
    syndrome = '0;
    for (int position = 1; position <= CODE_BITS; position++)
      if (code[position]) syndrome ^= position[5:0];
    return syndrome;
  endfunction

endpackage
/* verilator lint_on DECLFILENAME */

// ============================================================================
// Encode
// ============================================================================

module sram_ecc_encode
  import cda_pkg::*;
  import sram_ecc_pkg::*;
(
  input  logic [QTY_W-1:0] write_data,
  output logic [35:0]      write_word
);

  logic [5:0] write_check;

  always_comb begin
    write_check = syndrome_of(place(write_data, 6'b0));
    write_word  = {1'b0, ^{write_check, write_data}, write_check, write_data};
  end

endmodule

// ============================================================================
// Decode, syndrome half
// ============================================================================

module sram_ecc_syndrome
  import sram_ecc_pkg::*;
(
  input  logic [35:0] read_word,
  output logic [5:0]  syndrome,
  output logic        odd
);

  // The spare bit is written 0 and ignored on read
  /* verilator lint_off UNUSEDSIGNAL */
  logic spare;
  /* verilator lint_on UNUSEDSIGNAL */
  assign spare = read_word[35];

  always_comb begin
    syndrome = syndrome_of(place(read_word[27:0], read_word[33:28]));
    odd      = ^read_word[34:0];
  end

endmodule

// ============================================================================
// Decode, correction half
// ============================================================================

module sram_ecc_correct
  import cda_pkg::*;
  import sram_ecc_pkg::*;
(
  input  logic [QTY_W-1:0] read_bits,
  input  logic [5:0]       syndrome,
  input  logic             odd,
  output logic [QTY_W-1:0] read_data,
  output logic             corrected,
  output logic             uncorrectable
);

  // Only a data bit is flipped, because the check bits are not returned
  always_comb begin
    for (int i = 0; i < QTY_W; i++)
      read_data[i] = read_bits[i] ^ (odd && syndrome == 6'(data_position(i)));

    corrected     = odd && syndrome <= 6'(CODE_BITS);
    uncorrectable = (syndrome != 0 && !odd) || syndrome > 6'(CODE_BITS);
  end

endmodule

// ============================================================================
// Whole code, without registers
// ============================================================================

module sram_ecc
  import cda_pkg::*;
(
  input  logic [QTY_W-1:0] write_data,
  output logic [35:0]      write_word,

  input  logic [35:0]      read_word,
  output logic [QTY_W-1:0] read_data,
  output logic             corrected,
  output logic             uncorrectable
);

  logic [5:0] syndrome;
  logic       odd;

  sram_ecc_encode encode (
    .write_data (write_data),
    .write_word (write_word)
  );

  sram_ecc_syndrome check (
    .read_word (read_word),
    .syndrome  (syndrome),
    .odd       (odd)
  );

  sram_ecc_correct fix (
    .read_bits     (read_word[QTY_W-1:0]),
    .syndrome      (syndrome),
    .odd           (odd),
    .read_data     (read_data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

endmodule
