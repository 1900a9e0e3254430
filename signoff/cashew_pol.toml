include = "signoff/cashew_pol.limits.toml"
design = "design.json"

[files]
synth = "build/cashew_pol/1_synth.v"
odb = "build/cashew_pol/6_final.odb"
gds = "build/cashew_pol/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cashew_pol.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cashew_pol.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en and test_mode low"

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
from = ["u_ingress.*"]
to = ["*.stage1"]
reason = "sticky status flags, each bit synchronized separately into clk_fab"

# FIFO entries
[[crossing]]
scheme = "qualified"
from = ["u_fifo.*"]
reason = "FIFO entries are read only behind the synchronized Gray write pointer"
