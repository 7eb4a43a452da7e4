# ============================================================================
# hold_probe.lpf
# Pins of the hold probe
# ============================================================================

LOCATE COMP "clk"  SITE "P3";
LOCATE COMP "a"    SITE "A4";
LOCATE COMP "b"    SITE "C2";
LOCATE COMP "q"    SITE "A5";
LOCATE COMP "p"    SITE "D4";

FREQUENCY PORT "clk" 100 MHz;
