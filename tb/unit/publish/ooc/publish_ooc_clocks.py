# ============================================================================
# publish_ooc_clocks.py
# Clock targets of the publish port out of context
# ============================================================================

# About a third above each clock, kept back for the full device
ctx.addClock("clk_tx",  166)
ctx.addClock("clk_eng", 125)
