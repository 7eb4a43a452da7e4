// ============================================================================
// ecp5_library.sv
// Logic cell models of the installed yosys
// ============================================================================

// The installed TRELLIS_IO compares T with z, which Verilator cannot build
// on a pad. This one is read first and Verilator keeps the first definition
// of a module, so the installed one is passed over with a MODDUP warning.
module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);

  parameter DIR = "INPUT";

  if (DIR == "INPUT") begin : input_pad
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else if (DIR == "BIDIR") begin : bidirectional_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end else begin : unknown
    initial $fatal(1, "TRELLIS_IO %m: DIR %s not modelled", DIR);
  end

endmodule

// The installed files also declare DP16KD as an empty black box and pull in
// I/O wrappers that the netlist does not use, so only these two are read
`define NO_INCLUDES
`include "common_sim.vh"
`include "ccu2c_sim.vh"
`undef NO_INCLUDES
