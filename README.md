# Cashew-POL

Cashew-POL is the polarization line-scan reconstructor for one 2,048-column segment of a camera
processor. Dual-line samples arrive on the west edge at two sites per 1 GHz `clk_pix` cycle, and
calibrated S0, DoLP and AoP leave on the east edge, four sites to a 160-bit beat, through an
asynchronous FIFO on `clk_fab`. The block is one flat level, `cashew_pol`, built in ASAP7 as a 6:1
strip with ten `fakeram_256x128` macros.

![Routed layout after the ECO, run eco-4: macros in five upright pairs, west end left](runs/eco-4.png)

The block is **not signed off**. The RTL is frozen and the outline is fixed at 523.2 x 87.21 um
(45,628 um2). The last whole sign-off run (`signoff-5`) passed 24 checks, among them every setup
and hold item in both modes at SS, TT and FF, clock slew and port skew, IR drop, power, the bench,
gate simulation, equivalence, crossings, routing, DRC and LVS. What stays open is listed in
`signoff/pending`: slew at the scan enable pins (0.336 ns against 0.32 ns), and two of our own
checks, the clock-layer manufacturability rule and the slew at a few clock-tree buffer inputs.

## Targets and results

Figures come from the runs named in the last column. The layout runs `place-4` to `signoff-5`
were made from commit 7fec3ed with the ECO stage of commit 95fa9dc, which is the flow that
`make signoff` builds. Every figure rests on the SRAM's typical-only timing view with its 10%
derate and is an estimate in that sense. The records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_pix setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +17.1 ps (FF +104.9 ps) | `signoff-5` |
| clk_fab setup | 625 MHz, slack >= 0 | +379.7 ps at SS (flow report) | `eco-4` |
| hold, functional mode, 8 ps uncertainty | slack >= 0 at SS and FF | +17.9 ps SS, +6.8 ps FF | `signoff-5` |
| scan shift at 100 MHz | slack >= 0 | setup +616.3 ps, hold +6.8 ps (FF) | `signoff-5` |
| line rate at the output | >= 905 kHz | 905.8 kHz | bench `test=workload` |
| latency, line B input register to FIFO write | <= 42 cycles | 29 cycles in both lanes | `tests/latency/run.sh` |
| cells | 48,000 planned, 96,000 locked ceiling | 70,459 at synthesis | `signoff-5` (`synth-1`) |
| SLVT share of instances | <= 25% | 0.52% | `signoff-5` (`scripts/check_vt.tcl`) |
| SRAM power in the IR analysis | >= 4 mW each | all ten at 4 mW or more | `signoff-5` (`scripts/check_sram_power.py`) |
| static IR drop per rail | <= 3% | 1.14% VDD (8.0 mV), 1.45% VSS (10.2 mV), assumed bump array | `signoff-5` |
| clk_pix skew over every sink, SRAM clock pins included | <= 80 ps at every corner | 61.9 ps SS, 55.8 ps FF, 59.0 ps TT | `signoff-5` (`scripts/check_skew.tcl`) |
| clock slew at TT | <= 60 ps | 31.6 ps at clock pins; 84.4 ps at a buffer input, 3 tree pins over | `signoff-5` (sign-off, `scripts/check_skew.tcl`) |
| port skew at the port registers | sign-off's limits | 33.4 ps clk_pix, 6.9 ps clk_fab at SS | `signoff-5` |
| slew at every pin (Liberty 0.32 ns) | no pin over | scan enable pins 0.336 ns at SS (68 pins) | `signoff-5` |
| starting utilization, padding not counted | 52% | 52.00% (routed 58.1%) | `place-4`, `signoff-5` |
| outline | 6:1, fixed at RTL freeze | die 523.2 x 87.21 um (45,628 um2) | floorplan settings |
| floorplan rules (pins, macro orientation, reserved tracks, padding) | all items | all pass | `scripts/check_floorplan.tcl` on `signoff-5` |
| manufacturability rule check | 0 violations | padding 0, reserved tracks 0, clock layers 1,536 shapes | `signoff-5` (`scripts/check_rules.tcl`) |
| scan shift through eight chains | pattern at every `scan_out` | 0 errors, 256 or 257 bits a chain | `signoff-5` (`tests/scan/run.sh`) |
| power (workload, TT) | | 70.7 mW | `signoff-5` |
| routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | `signoff-5` |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | `signoff-5` |
| coverage | 90% of lines and branches | 100% and 100% | `signoff-5` |
| four-state reset simulation | no unknown control output | none | `tests/xcheck/run.sh` |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), the plan with its floorplan and derived sizes, and the
  review table with every finding and its coverage.
- The bit-exact reference model and its generated cases, the RTL of every unit, and the testbench,
  which compares every beat that the specification fixes, those of cut lines included.
- RTL freeze. From commit c261aaa on, an RTL change needs a reason from a report, a review or a
  failing test, and CI runs coverage.
- The flow from synthesis to GDS, the timing ECO and the hand-off views (`make views`), and CI.
- Timing in both modes at every corner, clock-pin slew, port skew, clk_pix skew and IR drop.

Open (in `signoff/pending`, with figures, from run `signoff-5`):

- Slew at the scan enable pins: 0.336 ns at SS against the Liberty's 0.32 ns, on 68 pins. The ECO's
  shift-mode hold repair puts buffers on the scan enable tree. A trial slew repair after it (run
  `eco-5`) found no violation on the ECO's own parasitics and was stopped.
- The clock-layer manufacturability rule: 1,536 shapes below M6 on clock nets above the final
  buffer level. The global router keeps some root nets of gated subtrees on M4 and M5 although
  the clock layer range is M6 to M7, and the leaf-balancing chains add nets of that kind (review
  R5-1).
- Clock-tree slew at a few buffer inputs on nets that cross a macro column, over 60 ps at TT in
  our own check, which reads every pin of the tree. Sign-off's check of the clock pins passes.
- The cell count is 47% above the 48,000-cell estimate (`runs/synth-1.rst`). `LANES = 1` is not
  built because it halves the line rate.
- A capture cycle with back-annotated delays is not simulated (review R2-2), and the clock pins
  are on M4 (R3-12).
- The bump map behind the IR feed points (16 um pads, 50 um per rail) needs the top-level owner's
  confirmation (`doc/integration.rst`).

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: lock, design, bench, coverage and mutants, the flow through placement, early sign-off and the floorplan check |
| `make place` | synthesis, scan swap, floorplan, power grid and placement into `build/cashew_pol/` |
| `make final` | scan stitching, clock trees, global and detailed route, GDS |
| `make eco` | the timing ECO on the routed database, which is the signed database |
| `make signoff` | the whole `signoff` run and our own checks (rules, skew, Vt share, SRAM power, floorplan, latency, four-state, scan shift) |
| `make views` | hand-off views of the signed database: LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, SDC |
| `python3 model/test_model.py` | the reference model's self-checks |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `openroad -exit scripts/power_sources.tcl` | writes the IR feed points into the sign-off configuration after a grid change |
| `tests/latency/run.sh` | latency from the input port register to the FIFO write, both lanes |
| `tests/xcheck/run.sh` | four-state reset simulation in Icarus |

`build/` is a plain folder in a fresh checkout. Each flow stage saves its database there and is
redone when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification of the design, its floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers, packets, arithmetic and resets, enough to verify from
- `doc/integration.rst`: notes for the chip team, with the views and the assumed bump map
- `doc/verification.rst`: the model, the testbench runs, mutants and what is not tested
- `doc/design_review.rst`: the findings of the plan's reviews and what covers each
- `runs/`: the table of runs and a record of each run that decided something
