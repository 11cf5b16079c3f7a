# Convolution engine top level: camera port, line buffers, weight store, register port, sequencer, result stream
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the top's own planned 12,000 cells
cells = 24000

# Core clock, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Pixel clock from the camera, functional
[[timing.clock]]
name = ["cam_pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Fabric clock of the register port, functional
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Any other clock the constraints create
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# Camera, west edge, timed from the pixel clock at the block pin
[[timing.port]]
name = ["cam_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
against = "pin"

# Register port and its interrupt, west edge
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 8.0]

# Result stream, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.3]

# Scan ports, and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Static drop: 2.0% here, 1.0% in each partition, 3% in all
[limits]
ir_drop_pct = 2.0

# Signals on Metal1 to Metal5, grid up to TopMetal1, TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Voted MACs per core cycle and lane while layers run: FIGURE macs_per_cycle over FIGURE lanes
[[goal]]
figure = "macs_per_lane"
value = "bench_macs_per_cycle / bench_lanes"
min = 3.875

# Outline at RTL freeze, three lanes, partitions at 52% utilization: 2292.96 x 2268.00 um
[[goal]]
figure = "die_area_um2"
max = 5200434
