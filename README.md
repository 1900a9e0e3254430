# Cashew-POL

Cashew-POL is the polarization line-scan reconstructor for one 2,048-column segment of a camera
processor. Dual-line samples arrive on the west edge at two sites per 1 GHz `clk_pix` cycle, and
calibrated S0, DoLP and AoP leave on the east edge, four sites to a 160-bit beat, through an
asynchronous FIFO on `clk_fab`. The block is one flat level, `cashew_pol`, built in ASAP7 as a 6:1
strip with ten `fakeram_256x128` macros.

![Placed layout, run place-3: macros blue, west end left](runs/place-3.png)

The block is **not signed off**. It is placed, routed and streamed to GDS on the upright floorplan,
and the first whole sign-off run on that layout (`signoff-3`) passed 23 checks, among them the
bench, gate simulation, equivalence, crossings, routing, DRC and LVS, and failed five: hold at FF
and in shift mode, clock slew, port slew on `test_mode`, IR drop, and the run record. Each is listed
in `signoff/pending` with its figure.

## Targets and results

Figures come from the runs named in the last column. The layout runs (`place-3` to `signoff-3`)
were made at commit 08ade1f. Later commits add documents and records, let the floorplan check
read a routed database, and add flow changes written after these runs (a `scan_en` buffer tree at
stitching, `test_mode` repair at global route, the ECO stage), so `make` now builds a layout that
differs from `signoff-3` in those steps.
Estimates rest on the SRAM's typical-only timing view with its 10% derate, or on placement
parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_pix setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +12.4 ps (FF +108.7 ps) | `signoff-3` |
| clk_fab setup | 625 MHz, slack >= 0 | +376.6 ps at SS (flow report) | `route-3` |
| hold, functional mode, 8 ps uncertainty | slack >= 0 at SS and FF | +9.1 ps SS, -6.8 ps FF (9 endpoints) | `signoff-3` |
| scan shift at 100 MHz | slack >= 0 | setup -34.0 ps (`rst_fab_n` bound), hold -59.9 ps (`scan_en`) | `signoff-3` |
| line rate at the output | >= 905 kHz | 905.8 kHz | bench `test=workload` |
| latency, line B input register to FIFO write | <= 42 cycles | 29 cycles in both lanes | `tests/latency/run.sh` |
| cells | 48,000 planned, 96,000 locked ceiling | 70,459 at synthesis | `signoff-3` (`synth-1`) |
| SLVT share of instances | <= 25% | 0.48% | `signoff-3` (`scripts/check_vt.tcl`) |
| SRAM power in the IR analysis | >= 4 mW each | all ten at 4 mW or more | `signoff-3` (`scripts/check_sram_power.py`) |
| scan shift through eight chains | pattern at every `scan_out` | 0 errors, 256 or 257 bits a chain | `signoff-3` (`tests/scan/run.sh`) |
| starting utilization, padding not counted | 52% | 52.00% (routed 56.44%) | `place-3`, `signoff-3` |
| outline | 6:1 | die 523.2 x 87.21 um (45,628 um2) | `place-3` |
| floorplan rules (pins, macro orientation, reserved tracks, padding) | all items | all pass on the placed database | `make check-floorplan` on `place-3` |
| manufacturability rule check | 0 violations | padding 0, reserved tracks 0, clock layers 946 shapes | `signoff-3` (`scripts/check_rules.tcl`) |
| clk_pix skew over every sink | <= 80 ps | 95.0 ps SS, 85.3 ps FF, 87.6 ps TT | `signoff-3` (`scripts/check_skew.tcl`) |
| clock slew at TT | <= 60 ps | 181.6 ps, 127 of 8,553 pins over | `signoff-3` |
| static IR drop per rail | <= 3% | 4.73% VDD, 4.64% VSS | `signoff-3` |
| power (workload, TT) | | 67.6 mW, 40.3 mW of it in the SRAMs | `signoff-3` |
| routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | `signoff-3` |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | `signoff-3` |
| coverage | 90% of lines and branches | 100% and 100% | `signoff-3` |
| four-state reset simulation | no unknown control output | none in 777 clk_fab edges | `tests/xcheck/run.sh` |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), the plan with its floorplan and derived sizes, and the
  review table with every finding and its coverage.
- The bit-exact reference model and its generated cases, the RTL of every unit, and the testbench:
  ten runs pass in `signoff` (design, bench, coverage, mutants, gate simulation).
- The flow from synthesis to GDS on the upright floorplan, with the kit's own SRAM abstract, and CI
  (`make ci`), which passes from a clean build in about 16 minutes.

Open (in `signoff/pending`, with figures, from run `signoff-3`):

- Hold at FF (-6.8 ps) and in shift mode (-59.9 ps on `scan_en`), shift setup on the `rst_fab_n`
  bound (-34.0 ps), clock slew (181.6 ps at TT), slew on the unbuffered `test_mode` net, IR drop
  (4.73%), and the manufacturability rule for clock layers (946 shapes below M6). Fixes for the
  shift-mode and `test_mode` items and an ECO stage are written but not yet run on this floorplan.
- clk_pix skew over every sink is 95.0 ps at SS against 80 ps (`scripts/check_skew.tcl`). The own
  checks of Vt share, SRAM power, floorplan, latency, four-state reset and scan shift pass.
- RTL freeze and the fixed outline. The upright macros need a core of at least 314 rows, which the
  netlist keeps only while it has at least about 8,500 um2 of scan-inserted cells.
- The cell count is 47% above the 48,000-cell estimate (`runs/synth-1.rst`). `LANES = 1` is not
  built because it halves the line rate.
- A capture cycle with back-annotated delays is not simulated (review R2-2), the data of a cut
  line's partial beats is not compared by the bench (R3-2), and the clock pins are on M4 (R3-12).
- The bump pitch behind the IR feed points (50 um grid) needs the top-level owner's confirmation.

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: lock, design, bench, coverage and mutants, the flow through placement, early sign-off and the floorplan check |
| `make place` | synthesis, scan swap, floorplan, power grid and placement into `build/cashew_pol/` |
| `make final` | scan stitching, clock trees, global and detailed route, GDS |
| `make signoff` | the whole `signoff` run and our own checks (rules, skew, Vt share, SRAM power, floorplan, latency, four-state, scan shift) |
| `python3 model/test_model.py` | the reference model's self-checks |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `tests/latency/run.sh` | latency from the input port register to the FIFO write, both lanes |
| `tests/xcheck/run.sh` | four-state reset simulation in Icarus |

`build/` is a plain folder in a fresh checkout. Each flow stage saves its database there and is
redone when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification of the design, its floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers, packets, arithmetic and resets, enough to verify from
- `doc/integration.rst`: notes for the chip team
- `doc/verification.rst`: the model, the testbench runs, mutants and what is not tested
- `doc/design_review.rst`: the findings of the plan's reviews and what covers each
- `runs/`: the table of runs and a record of each run that decided something
