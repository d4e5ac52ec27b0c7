# Kohuhu-RSE partition, 1100 MHz grade: the specification's limits
# Same as the 1050 MHz grade except the core clock's period

kind = "block"
kit  = "asap7"

# Planned 26,000 cells at three transforms; ceiling at twice that
cells = 52000

[limits]
# 2% per rail in total, shared with the top's 1.6% (split revised once from
# both levels' final-grid drops)
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0

# Core clock, 1.10 GHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 53% starting utilization and about 2:1 (153.36 x 79.92 um
# for the frozen netlist), with 2% for rounding
[[goal]]
figure = "die_area_um2"
max    = 12500
