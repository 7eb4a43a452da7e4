// ============================================================================
// mdio_master.sv
// Clause 22 management master for the PHYs
// ============================================================================

module mdio_master #(
  parameter int HALF_PERIOD = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        turnaround_error,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_release,
  input  logic        mdio_in
);

  localparam int FRAME_BITS = 64;
  localparam int TA_BIT     = 46;
  localparam int PHASE_W    = $clog2(2 * HALF_PERIOD);

  // ==========================================================================
  // Bit timing
  // ==========================================================================

  // Each bit takes 2 x HALF_PERIOD cycles, MDC low in the first half. MDIO
  // changes with the falling edge at phase 0 and is sampled at phase
  // HALF_PERIOD, from the input flop loaded one cycle before MDC rises.
  // A PHY output delay of up to 300 ns then leaves more than 200 ns of margin.
  logic [PHASE_W-1:0] phase;
  logic [6:0]         bit_index;
  logic               sample;
  logic               bit_end;

  assign sample  = busy && phase == PHASE_W'(HALF_PERIOD);
  assign bit_end = busy && phase == PHASE_W'(2 * HALF_PERIOD - 1);

  // ==========================================================================
  // Frame
  // ==========================================================================

  // Preamble, start, opcode, addresses, turnaround and data, then one idle
  // bit with MDC low and MDIO released before busy clears
  logic [FRAME_BITS-1:0] frame;
  logic                  reading;
  logic                  input_bit;

  always_ff @(posedge clk) begin
    input_bit <= mdio_in;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy         <= 1'b0;
      phase        <= '0;
      bit_index    <= '0;
      mdc          <= 1'b0;
      mdio_out     <= 1'b1;
      mdio_release <= 1'b1;
    end else begin
      if (!busy) begin
        phase     <= '0;
        bit_index <= '0;
        if (start) busy <= 1'b1;
      end else if (bit_end) begin
        phase     <= '0;
        bit_index <= bit_index + 1'b1;
        if (bit_index == 7'(FRAME_BITS)) busy <= 1'b0;
      end else begin
        phase <= phase + 1'b1;
      end

      mdc <= busy && phase >= PHASE_W'(HALF_PERIOD) && bit_index < 7'(FRAME_BITS);

      if (!busy || (phase == '0 && bit_index == 7'(FRAME_BITS))) begin
        mdio_out     <= 1'b1;
        mdio_release <= 1'b1;
      end else if (phase == '0) begin
        mdio_out     <= frame[FRAME_BITS - 1 - 32'(bit_index)];
        mdio_release <= reading && bit_index >= 7'(TA_BIT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      reading <= read;
      frame   <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                  2'b10, read ? 16'hFFFF : write_data};
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_data        <= '0;
      turnaround_error <= 1'b0;
    end else if (start && !busy) begin
      read_data        <= '0;
      turnaround_error <= 1'b0;
    end else if (sample && reading) begin
      if (bit_index == 7'(TA_BIT + 1)) turnaround_error <= input_bit;
      if (bit_index > 7'(TA_BIT + 1) && bit_index < 7'(FRAME_BITS))
        read_data <= {read_data[14:0], input_bit};
    end
  end

endmodule
