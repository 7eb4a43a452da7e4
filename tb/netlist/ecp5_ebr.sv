// ============================================================================
// ecp5_ebr.sv
// Simulation models of the PDPW16KD and DP16KD block RAMs
// ============================================================================

// Behaviour follows the ECP5 and ECP5-5G Memory Usage Guide, sections
// Pseudo Dual-Port RAM and True Dual-Port RAM of the EBR description, and the
// pin use of a 36-bit DP16KD is that of the installed yosys mapping rules
// (lattice/brams_map_16kd.v), which put such RAMs on that primitive. Only
// the configurations that synthesis gives this design are modelled: every
// port is 9, 18 or 36 bits wide, both ports of a block have the same width,
// and the contents start at zero (the netlist script rejects any other
// INITVAL). Anything else stops the simulation at time zero.
//
// A read of an address that the other port writes on the same edge returns
// X in the written bytes, because the guide leaves the data undefined. The
// simulator makes that X a random value, so a design that relies on such a
// read shows it as a mismatch. GSR is not modelled.

`define CDA_EBR_INIT(n) parameter INITVAL_``n = "";

// ============================================================================
// Shared storage helpers
// ============================================================================

package cda_ebr;

  localparam int BITS = 18432;

  function automatic bit decode_matches(string decode, logic [2:0] select);
    logic [2:0] value;
    if (decode.len() != 5 || decode.substr(0, 1) != "0b") return 1'b0;
    for (int i = 0; i < 3; i++) value[2 - i] = decode[2 + i] == "1";
    return value == select;
  endfunction

  function automatic int address_shift(int width);
    case (width)
      9:       return 3;
      18:      return 4;
      36:      return 5;
      default: return -1;
    endcase
  endfunction

endpackage

// ============================================================================
// PDPW16KD
// ============================================================================

module PDPW16KD (
  input  DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27,
  input  DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18,
  input  DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9,
  input  DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  BE3, BE2, BE1, BE0,
  input  CEW, CLKW, CSW2, CSW1, CSW0,
  input  ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5,
  input  ADR4, ADR3, ADR2, ADR1, ADR0,
  input  CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27,
  output DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18,
  output DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9,
  output DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

  parameter CLKRMUX             = "CLKR";
  parameter CLKWMUX             = "CLKW";
  parameter DATA_WIDTH_W        = 36;
  parameter DATA_WIDTH_R        = 36;
  parameter GSR                 = "ENABLED";
  parameter REGMODE             = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_W          = "0b000";
  parameter CSDECODE_R          = "0b000";
  parameter INIT_DATA           = "STATIC";
  `CDA_EBR_INIT(00) `CDA_EBR_INIT(01) `CDA_EBR_INIT(02) `CDA_EBR_INIT(03)
  `CDA_EBR_INIT(04) `CDA_EBR_INIT(05) `CDA_EBR_INIT(06) `CDA_EBR_INIT(07)
  `CDA_EBR_INIT(08) `CDA_EBR_INIT(09) `CDA_EBR_INIT(0A) `CDA_EBR_INIT(0B)
  `CDA_EBR_INIT(0C) `CDA_EBR_INIT(0D) `CDA_EBR_INIT(0E) `CDA_EBR_INIT(0F)
  `CDA_EBR_INIT(10) `CDA_EBR_INIT(11) `CDA_EBR_INIT(12) `CDA_EBR_INIT(13)
  `CDA_EBR_INIT(14) `CDA_EBR_INIT(15) `CDA_EBR_INIT(16) `CDA_EBR_INIT(17)
  `CDA_EBR_INIT(18) `CDA_EBR_INIT(19) `CDA_EBR_INIT(1A) `CDA_EBR_INIT(1B)
  `CDA_EBR_INIT(1C) `CDA_EBR_INIT(1D) `CDA_EBR_INIT(1E) `CDA_EBR_INIT(1F)
  `CDA_EBR_INIT(20) `CDA_EBR_INIT(21) `CDA_EBR_INIT(22) `CDA_EBR_INIT(23)
  `CDA_EBR_INIT(24) `CDA_EBR_INIT(25) `CDA_EBR_INIT(26) `CDA_EBR_INIT(27)
  `CDA_EBR_INIT(28) `CDA_EBR_INIT(29) `CDA_EBR_INIT(2A) `CDA_EBR_INIT(2B)
  `CDA_EBR_INIT(2C) `CDA_EBR_INIT(2D) `CDA_EBR_INIT(2E) `CDA_EBR_INIT(2F)
  `CDA_EBR_INIT(30) `CDA_EBR_INIT(31) `CDA_EBR_INIT(32) `CDA_EBR_INIT(33)
  `CDA_EBR_INIT(34) `CDA_EBR_INIT(35) `CDA_EBR_INIT(36) `CDA_EBR_INIT(37)
  `CDA_EBR_INIT(38) `CDA_EBR_INIT(39) `CDA_EBR_INIT(3A) `CDA_EBR_INIT(3B)
  `CDA_EBR_INIT(3C) `CDA_EBR_INIT(3D) `CDA_EBR_INIT(3E) `CDA_EBR_INIT(3F)

  // --------------------------------------------------------------------------
  // Pins as buses
  // --------------------------------------------------------------------------

  logic [35:0] write_data;
  logic [8:0]  write_address;
  logic [3:0]  byte_enable;
  logic [8:0]  read_address;
  logic [35:0] latch;
  logic [35:0] out_reg;
  logic [35:0] data_out;
  logic        write_clock;
  logic        read_clock;

  assign write_data = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27,
                       DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18,
                       DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9,
                       DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  assign write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  assign byte_enable   = {BE3, BE2, BE1, BE0};
  assign read_address  = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
  assign write_clock   = CLKWMUX == "INV" ? !CLKW : CLKW;
  assign read_clock    = CLKRMUX == "INV" ? !CLKR : CLKR;

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27,
          DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18,
          DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9,
          DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = data_out;

  // --------------------------------------------------------------------------
  // Configuration check
  // --------------------------------------------------------------------------

  initial begin
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36)
      $fatal(1, "PDPW16KD %m: widths %0d/%0d not modelled", DATA_WIDTH_W, DATA_WIDTH_R);
    if (REGMODE != "NOREG" && REGMODE != "OUTREG")
      $fatal(1, "PDPW16KD %m: REGMODE %s not modelled", REGMODE);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "PDPW16KD %m: RESETMODE %s not modelled", RESETMODE);
  end

  // --------------------------------------------------------------------------
  // Array and ports
  // --------------------------------------------------------------------------

  // Both ports are served by one process that runs on every clock edge, so a
  // read and a write of one word at the same instant are seen together
  // whatever order the simulator runs the two clock nets in.
  logic [35:0] memory [512];

  initial for (int word = 0; word < 512; word++) memory[word] = '0;

  function automatic logic [35:0] lane_mask(logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) lane_mask[lane*9 +: 9] = {9{lanes[lane]}};
  endfunction

  logic        async_reset;
  logic        write_clock_last = 1'b0;
  logic        read_clock_last  = 1'b0;
  logic        write_rise;
  logic        read_rise;
  logic [35:0] write_mask;
  logic [35:0] collision_mask;
  longint      write_time = -1;
  logic [8:0]  write_seen;
  logic [35:0] write_seen_mask;
  longint      read_time = -1;
  logic [8:0]  read_seen;

  assign async_reset = RESETMODE == "ASYNC" && RST;

  always @(write_clock or read_clock or async_reset) begin
    write_rise       = write_clock && !write_clock_last;
    read_rise        = read_clock && !read_clock_last;
    write_clock_last = write_clock;
    read_clock_last  = read_clock;

    // Write
    if (write_rise && CEW && cda_ebr::decode_matches(CSDECODE_W, {CSW2, CSW1, CSW0})) begin
      write_mask = lane_mask(byte_enable);
      if (write_mask != 0) begin
        memory[write_address] = (memory[write_address] & ~write_mask) | (write_data & write_mask);
        if (write_time != $time) write_seen_mask = '0;
        write_time      = $time;
        write_seen      = write_address;
        write_seen_mask = write_seen_mask | write_mask;
        if (read_time == $time && read_seen == write_address && !read_rise)
          latch <= (latch & ~write_mask) | ({36{1'bx}} & write_mask);
      end
    end

    // Read
    if (async_reset) begin
      latch   <= '0;
      out_reg <= '0;
    end else if (read_rise) begin
      if (RST) begin
        latch   <= '0;
        out_reg <= '0;
      end else begin
        if (CER && cda_ebr::decode_matches(CSDECODE_R, {CSR2, CSR1, CSR0})) begin
          collision_mask = write_time == $time && write_seen == read_address ? write_seen_mask : '0;
          latch     <= (memory[read_address] & ~collision_mask) | ({36{1'bx}} & collision_mask);
          read_time  = $time;
          read_seen  = read_address;
        end
        if (OCER) out_reg <= latch;
      end
    end
  end

  assign data_out = REGMODE == "OUTREG" ? out_reg : latch;

endmodule

// ============================================================================
// DP16KD
// ============================================================================

// A 36-bit DP16KD is the pseudo dual-port form that synthesis maps onto this
// primitive: port A writes {DIB, DIA} with byte enables on ADA[3:0], and port
// B reads {DOB, DOA}. At 18 bits the byte enables are ADx[1:0].
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter GSR                 = "ENABLED";
  parameter INIT_DATA           = "STATIC";
  `CDA_EBR_INIT(00) `CDA_EBR_INIT(01) `CDA_EBR_INIT(02) `CDA_EBR_INIT(03)
  `CDA_EBR_INIT(04) `CDA_EBR_INIT(05) `CDA_EBR_INIT(06) `CDA_EBR_INIT(07)
  `CDA_EBR_INIT(08) `CDA_EBR_INIT(09) `CDA_EBR_INIT(0A) `CDA_EBR_INIT(0B)
  `CDA_EBR_INIT(0C) `CDA_EBR_INIT(0D) `CDA_EBR_INIT(0E) `CDA_EBR_INIT(0F)
  `CDA_EBR_INIT(10) `CDA_EBR_INIT(11) `CDA_EBR_INIT(12) `CDA_EBR_INIT(13)
  `CDA_EBR_INIT(14) `CDA_EBR_INIT(15) `CDA_EBR_INIT(16) `CDA_EBR_INIT(17)
  `CDA_EBR_INIT(18) `CDA_EBR_INIT(19) `CDA_EBR_INIT(1A) `CDA_EBR_INIT(1B)
  `CDA_EBR_INIT(1C) `CDA_EBR_INIT(1D) `CDA_EBR_INIT(1E) `CDA_EBR_INIT(1F)
  `CDA_EBR_INIT(20) `CDA_EBR_INIT(21) `CDA_EBR_INIT(22) `CDA_EBR_INIT(23)
  `CDA_EBR_INIT(24) `CDA_EBR_INIT(25) `CDA_EBR_INIT(26) `CDA_EBR_INIT(27)
  `CDA_EBR_INIT(28) `CDA_EBR_INIT(29) `CDA_EBR_INIT(2A) `CDA_EBR_INIT(2B)
  `CDA_EBR_INIT(2C) `CDA_EBR_INIT(2D) `CDA_EBR_INIT(2E) `CDA_EBR_INIT(2F)
  `CDA_EBR_INIT(30) `CDA_EBR_INIT(31) `CDA_EBR_INIT(32) `CDA_EBR_INIT(33)
  `CDA_EBR_INIT(34) `CDA_EBR_INIT(35) `CDA_EBR_INIT(36) `CDA_EBR_INIT(37)
  `CDA_EBR_INIT(38) `CDA_EBR_INIT(39) `CDA_EBR_INIT(3A) `CDA_EBR_INIT(3B)
  `CDA_EBR_INIT(3C) `CDA_EBR_INIT(3D) `CDA_EBR_INIT(3E) `CDA_EBR_INIT(3F)

  localparam bit WIDE  = DATA_WIDTH_A == 36;
  localparam int WIDTH = DATA_WIDTH_A;
  localparam int SHIFT = cda_ebr::address_shift(DATA_WIDTH_A);
  localparam int WORDS = cda_ebr::BITS / (WIDTH > 0 ? WIDTH : 1);

  // --------------------------------------------------------------------------
  // Pins as buses
  // --------------------------------------------------------------------------

  logic [17:0] data_in_a;
  logic [17:0] data_in_b;
  logic [13:0] address_a;
  logic [13:0] address_b;
  logic        clock_a;
  logic        clock_b;
  logic [35:0] latch_a;
  logic [35:0] latch_b;
  logic [35:0] out_reg_a;
  logic [35:0] out_reg_b;
  logic [35:0] port_a_out;
  logic [35:0] port_b_out;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                      ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                      ADB4, ADB3, ADB2, ADB1, ADB0};
  assign clock_a   = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock_b   = CLKBMUX == "INV" ? !CLKB : CLKB;

  assign port_a_out = REGMODE_A == "OUTREG" ? out_reg_a : latch_a;
  assign port_b_out = REGMODE_B == "OUTREG" ? out_reg_b : latch_b;

  // The wide form reads on port B only and splits the word over both buses
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
         WIDE ? port_b_out[17:0] : port_a_out[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
         WIDE ? port_b_out[35:18] : port_b_out[17:0];

  // --------------------------------------------------------------------------
  // Configuration check
  // --------------------------------------------------------------------------

  initial begin
    if (SHIFT < 0 || DATA_WIDTH_B != DATA_WIDTH_A)
      $fatal(1, "DP16KD %m: widths %0d/%0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: RESETMODE %s not modelled", RESETMODE);
  end

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------

  logic [35:0] memory [2048];

  initial for (int word = 0; word < 2048; word++) memory[word] = '0;

  function automatic logic [35:0] lane_mask(logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) lane_mask[lane*9 +: 9] = {9{lanes[lane]}};
  endfunction

  function automatic logic [10:0] word_of(logic [13:0] address);
    return 11'(address >> SHIFT);
  endfunction

  function automatic logic [3:0] lanes_of(logic [13:0] address);
    case (WIDTH)
      36:      return address[3:0];
      18:      return {2'b00, address[1:0]};
      default: return 4'b0001;
    endcase
  endfunction

  localparam logic [35:0] WIDTH_MASK = WIDTH >= 36 ? '1 : (36'(1) << WIDTH) - 36'(1);

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // One process serves both ports on every clock edge, so that a read and a
  // write of one word at the same instant are seen together in either order.
  // Port B never writes in the wide form.
  logic        async_reset_a;
  logic        async_reset_b;
  logic        clock_a_last = 1'b0;
  logic        clock_b_last = 1'b0;
  logic        rise [2];
  logic        enable [2];
  logic        write [2];
  logic [10:0] word [2];
  logic [35:0] mask [2];
  logic [35:0] data [2];
  logic [35:0] collision_mask;
  longint      write_time [2] = '{-1, -1};
  logic [10:0] write_word [2];
  logic [35:0] write_mask [2];
  longint      read_time [2] = '{-1, -1};
  logic [10:0] read_word [2];

  assign async_reset_a = RESETMODE == "ASYNC" && RSTA;
  assign async_reset_b = RESETMODE == "ASYNC" && RSTB;

  always @(clock_a or clock_b or async_reset_a or async_reset_b) begin
    rise[0]      = clock_a && !clock_a_last;
    rise[1]      = clock_b && !clock_b_last;
    clock_a_last = clock_a;
    clock_b_last = clock_b;

    enable[0] = CEA && cda_ebr::decode_matches(CSDECODE_A, {CSA2, CSA1, CSA0});
    enable[1] = CEB && cda_ebr::decode_matches(CSDECODE_B, {CSB2, CSB1, CSB0});
    word[0]   = word_of(address_a);
    word[1]   = word_of(address_b);
    mask[0]   = lane_mask(lanes_of(address_a)) & WIDTH_MASK;
    mask[1]   = lane_mask(lanes_of(address_b)) & WIDTH_MASK;
    data[0]   = WIDE ? {data_in_b, data_in_a} : {18'd0, data_in_a};
    data[1]   = {18'd0, data_in_b};
    write[0]  = rise[0] && enable[0] && WEA && mask[0] != 0;
    write[1]  = rise[1] && enable[1] && WEB && !WIDE && mask[1] != 0;

    // Writes, poisoning a read of the other port taken earlier at this instant
    for (int port = 0; port < 2; port++) begin
      if (write[port]) begin
        if (port == 0 && WRITEMODE_A == "READBEFOREWRITE" || port == 1 && WRITEMODE_B == "READBEFOREWRITE") begin
          if (port == 0) latch_a <= memory[word[0]];
          else           latch_b <= memory[word[1]];
        end
        memory[word[port]] = (memory[word[port]] & ~mask[port]) | (data[port] & mask[port]);
        if (port == 0 && WRITEMODE_A == "WRITETHROUGH") latch_a <= memory[word[0]];
        if (port == 1 && WRITEMODE_B == "WRITETHROUGH") latch_b <= memory[word[1]];
        write_time[port] = $time;
        write_word[port] = word[port];
        write_mask[port] = mask[port];
        if (read_time[1 - port] == $time && read_word[1 - port] == word[port] && !rise[1 - port]) begin
          if (port == 0) latch_b <= (latch_b & ~mask[0]) | ({36{1'bx}} & mask[0]);
          else           latch_a <= (latch_a & ~mask[1]) | ({36{1'bx}} & mask[1]);
        end
      end
    end

    // Port A read and output register
    if (async_reset_a) begin
      latch_a   <= '0;
      out_reg_a <= '0;
    end else if (rise[0]) begin
      if (RSTA) begin
        latch_a   <= '0;
        out_reg_a <= '0;
      end else begin
        if (enable[0] && !write[0] && !WIDE) begin
          collision_mask = write_time[1] == $time && write_word[1] == word[0] ? write_mask[1] : '0;
          latch_a     <= (memory[word[0]] & ~collision_mask) | ({36{1'bx}} & collision_mask);
          read_time[0] = $time;
          read_word[0] = word[0];
        end
        if (OCEA) out_reg_a <= latch_a;
      end
    end

    // Port B read and output register
    if (async_reset_b) begin
      latch_b   <= '0;
      out_reg_b <= '0;
    end else if (rise[1]) begin
      if (RSTB) begin
        latch_b   <= '0;
        out_reg_b <= '0;
      end else begin
        if (enable[1] && !write[1]) begin
          collision_mask = write_time[0] == $time && write_word[0] == word[1] ? write_mask[0] : '0;
          latch_b     <= (memory[word[1]] & ~collision_mask) | ({36{1'bx}} & collision_mask);
          read_time[1] = $time;
          read_word[1] = word[1];
        end
        if (OCEB) out_reg_b <= latch_b;
      end
    end
  end

endmodule

`undef CDA_EBR_INIT
