// ============================================================================
// cda_pulse_sync.sv
// Single pulse crossing through a toggle
// ============================================================================

// Pulses closer together than three destination cycles merge into one.
//
// A source reset clears the toggle, and a destination reset clears the
// synchronizer, so either can leave the two unequal. No pulse is given while
// the source is seen in reset, nor for three cycles after that or after a
// destination reset. The toggle is compared one register later than the
// source reset is seen, which covers the skew of the two synchronizers.
//
// The source reset sets its synchronizer directly as well, so a destination
// clock that is stopped through the whole source reset still sees it when
// the clock returns.
module cda_pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic       src_toggle;
  logic       dst_toggle;
  logic       dst_toggle_late;
  logic       dst_toggle_seen;
  logic       src_reset_seen;
  logic [1:0] settle;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)        src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;
  end

  cda_sync_bit sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (src_toggle),
    .q   (dst_toggle)
  );

  cda_sync_bit #(.RESET_VALUE(1'b1)) reset_sync (
    .clk (dst_clk),
    .rst (dst_rst || src_rst),
    .d   (src_rst),
    .q   (src_reset_seen)
  );

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      dst_toggle_late <= 1'b0;
      dst_toggle_seen <= 1'b0;
      settle          <= 2'd0;
    end else begin
      dst_toggle_late <= dst_toggle;
      dst_toggle_seen <= dst_toggle_late;
      if (src_reset_seen)      settle <= 2'd0;
      else if (settle != 2'd3) settle <= settle + 2'd1;
    end
  end

  assign dst_pulse = (settle == 2'd3) && !src_reset_seen && (dst_toggle_late ^ dst_toggle_seen);

endmodule
