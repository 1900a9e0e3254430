include = "signoff/cashew_pol.limits.toml"
design = "design.json"
# About 90,000 cells after the tree and repair: every tool gets three times its usual time-out.
patience = 3

[files]
synth = "build/cashew_pol/1_synth.v"
odb = "build/cashew_pol/7_eco.odb"
gds = "build/cashew_pol/7_eco.gds"

# Supply feed points for the IR check
# The chip's bumps are taken on a 50 um square grid, VDD and VSS in alternate columns, so each
# rail has a bump every 100 um along the strip and every 50 um across it (rows 25 um either side
# of mid-height). Each bump feeds the M9 strap of its rail that lies under it.
[power]
sources.VDD = [["M9", 33.88, 18.47], ["M9", 136.28, 18.47], ["M9", 213.08, 18.47], ["M9", 315.48, 18.47], ["M9", 417.88, 18.47], ["M9", 33.88, 68.47], ["M9", 136.28, 68.47], ["M9", 213.08, 68.47], ["M9", 315.48, 68.47], ["M9", 417.88, 68.47]]
sources.VSS = [["M9", 81.88, 18.47], ["M9", 184.28, 18.47], ["M9", 286.68, 18.47], ["M9", 363.48, 18.47], ["M9", 465.88, 18.47], ["M9", 81.88, 68.47], ["M9", 184.28, 68.47], ["M9", 286.68, 68.47], ["M9", 363.48, 68.47], ["M9", 465.88, 68.47]]

[[mode]]
name = "func"
sdc = ["constraints/cashew_pol.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cashew_pol.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en and test_mode low"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch in each scan chain where it passes from the clk_pix tree to the clk_fab tree"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_fab_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer (u_pix_reset, u_fab_reset)"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_fab_n"]
modes = ["shift"]
reason = "asynchronous reset pins; in shift both synchronizers run on clk_pix"

# Gray pointers, status flags and the FIFO clear handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.*"]
to = ["*.stage1"]
reason = "Gray-coded FIFO pointers and clear handshake flags, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.g_status[*].u_sync.in"]
to = ["*.stage1"]
reason = "sticky status flags, each bit synchronized separately into clk_fab"

# FIFO clear handshake: each domain's synchronized reset (the pix reset register is named after
# the net that it drives) into the FIFO's two-flop synchronizer on the other side
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[0].u_align.rst", "rst_fab"]
to = ["u_fifo.u_write_rst_sync.stage1", "u_fifo.u_read_rst_sync.stage1"]
reason = "each domain's reset, already synchronized in its own domain, enters the other domain through a two-flop synchronizer for the FIFO clear handshake"

# Scan outputs
[[crossing]]
scheme = "other"
from = ["out_data"]
to = ["scan_out"]
modes = ["func"]
reason = "each chain ends on a clk_fab register; scan_out is timed on clk_pix and read only in shift mode, where test_mode runs the clk_fab tree from clk_pix"

# FIFO entries
[[crossing]]
scheme = "qualified"
from = ["u_fifo.*"]
reason = "FIFO entries are read only behind the synchronized Gray write pointer"
