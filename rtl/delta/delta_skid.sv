// ============================================================================
// delta_skid.sv
// Registered skid stage for a completion stream
// ============================================================================

module delta_skid
  import cda_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          in_valid,
  output logic          in_ready,
  input  completion_t   in_beat,

  output logic          out_valid,
  input  logic          out_ready,
  output completion_t   out_beat,

  output logic          head_load,
  output logic          spare_valid,
  output completion_t   spare
);

  assign head_load = !out_valid || out_ready;

  // in_ready is the registered inverse of the next spare_valid, so the
  // upstream unit sees a flop and the stage refuses transfers in reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (head_load) begin
        out_valid   <= spare_valid || (in_valid && in_ready);
        spare_valid <= 1'b0;
        in_ready    <= 1'b1;
      end else if (in_valid && in_ready) begin
        spare_valid <= 1'b1;
        in_ready    <= 1'b0;
      end else begin
        in_ready    <= !spare_valid;
      end
    end
  end

  // The spare copies the input whenever it is empty, which keeps out_ready
  // off its enable.
  always_ff @(posedge clk) begin
    if (head_load)    out_beat <= spare_valid ? spare : in_beat;
    if (!spare_valid) spare    <= in_beat;
  end

endmodule
