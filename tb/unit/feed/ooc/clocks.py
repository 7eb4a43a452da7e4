# ============================================================================
# clocks.py
# Per-clock targets for the feed port build
# ============================================================================

import os

ctx.addClock("rx_clk", float(os.environ["RX_MHZ"]))
ctx.addClock("clk_eng", float(os.environ["ENG_MHZ"]))
