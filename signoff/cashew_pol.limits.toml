# Cashew-POL sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 cells
cells = 96000

[timing]
# Gray pointers, status flags and reset synchronizers: one clk_pix period
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.050]

# scan shift on the clk_pix pin
[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# east input on clk_fab
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.8]

# west inputs on clk_pix, east outputs on clk_fab
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.8]

# scan ports, scaled from the functional edge budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 50]

# port environment
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM counts at 4 mW: added to the 2.8 mW that its Liberty gives at 1 GHz
[power]
macro_mw.fakeram_256x128 = 1.2

# two sites per clk_pix cycle: 1,024 active and 80 blanking cycles a line
[[goal]]
figure = "bench_line_rate_khz"
min = 905

# outline on the chip's grids: 518.4 x 86.4 um, 6:1, both sides multiples of 8.64 um,
# the grid outline nearest to 52% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 44789
max = 44791
