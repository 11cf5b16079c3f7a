# Partition of the convolution engine: one quarter of the strip, three voted copies
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 17,000 cells
cells = 34000

# Core clock, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Any other clock the constraints create
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# Static drop: 1.0% here, 2.0% at the top, 3% in all
[limits]
ir_drop_pct = 1.0

# Signals on Metal1 to Metal5, grid up to TopMetal1, TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at RTL freeze, three lanes, 52% utilization: 1133.76 x 771.12 um
[[goal]]
figure = "die_area_um2"
max = 874266
