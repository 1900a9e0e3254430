# Cashew-POL

Cashew-POL is the polarization line-scan reconstructor for one 2,048-column segment of a camera
processor. Dual-line samples arrive on the west edge at two sites per 1 GHz `clk_pix` cycle, and
calibrated S0, DoLP and AoP leave on the east edge, four sites to a 160-bit beat, through an
asynchronous FIFO on `clk_fab`. The block is one flat level, `cashew_pol`, built in ASAP7 as a 6:1
strip with ten `fakeram_256x128` macros.

![Layout of run signoff-10: the ten macros in grey, registers coloured by unit, pins on the west and east edges](runs/signoff-10-units.png)

The registers are coloured by unit: lane 0 align blue, calib orange, CORDIC green, divide red;
lane 1 align purple, calib brown, CORDIC pink, divide cyan; the FIFO light orange, the packer
lilac, the interpolator salmon, the ingress light green and the egress olive. Synthesis keeps the names of registers and
clock gates only, so the other cells are light grey. The clock trees of the same database are in
`runs/signoff-10-clock-tree.png`.

The block is **signed off**. Run `signoff-10` gave SIGNOFF PASS with every own check passing in
`make signoff` from a clean clone of commit 473851a, and SIGNOFF PASS with 30 checks passed in
the release bars on the same database, `rebuilt`, `faults` (12 of 12) and `record` included
(`runs/signoff-10.rst`). Its stages up to global route were taken from a clean build with an empty
build folder. A later `make signoff` of commit 473851a from an empty build folder (`signoff-11`)
built the same signed database, `7_eco.odb`, byte for byte, and also gave SIGNOFF PASS with every
own check passing.

Release 1.1 was signed off under the outline goal of its own commit (523.2 x 87.21 um). The locked
limits now hold the outline on the chip's grids, 518.4 x 86.4 um, as the goal on `die_area_um2`,
so the database of `signoff-10` fails that one goal, which stands in `signoff/pending` until the
new outline is built and signed off. Main's flow settings already build the new outline
(`doc/plan.rst`, Floorplan), and release 1.1 stays the hand-off until then.

## Targets and results

Every figure comes from run `signoff-10` unless the last column names another run. Every figure
rests on the SRAM's typical-only timing view with its 10% derate and is an estimate in that sense.
The records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_pix setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +26.2 ps; TT +90.9 and FF +118.7 ps, both on output paths | `signoff-10` |
| clk_fab setup | 625 MHz, slack >= 0 | +293.7 ps at SS (flow report) | `signoff-10` (`7_eco.txt`) |
| hold, functional mode, 8 ps uncertainty | slack >= 0 at SS, TT and FF | +33.2 ps SS, +20.3 ps TT, +9.5 ps FF | `signoff-10` |
| scan shift at 100 MHz | slack >= 0 | setup +612.8 ps (SS), hold +33.2 ps SS, +20.3 ps TT, +9.5 ps FF | `signoff-10` |
| line rate at the output | >= 905 kHz | 905.8 kHz | `signoff-10` (bench `test=workload`) |
| latency, line B input register to FIFO write | <= 42 cycles | 29 cycles in both lanes | `signoff-10` (`tests/latency/run.sh`) |
| cells | 96,000 locked ceiling (48,000 was an estimate, corrected in `doc/plan.rst`, Size) | 70,459 at synthesis, 85,832 logic cells signed | `signoff-10` (`runs/size-1.rst`) |
| SLVT share of instances | <= 25% | 0.32% | `signoff-10` (`scripts/check_vt.tcl`) |
| SRAM power in the IR analysis | >= 4 mW each | all ten at 4 mW or more | `signoff-10` (`scripts/check_sram_power.py`) |
| static IR drop per rail | <= 3% | 1.37% (9.6 mV, VSS), 1.08% (7.6 mV, VDD), assumed bump array | `signoff-10` |
| clk_pix skew over every sink, SRAM clock pins included | <= 80 ps at every corner, both modes | 74.2 ps SS, 56.3 ps TT, 47.8 ps FF in both modes | `signoff-10` (`scripts/check_skew.tcl`) |
| clock slew at every pin of the trees | <= 60 ps at every corner and mode | 57.5 ps at SS, none over; clock pins 40.3 ps at TT | `signoff-10` (`scripts/check_skew.tcl`, sign-off) |
| port skew at the port registers | sign-off's limits | 40.2 ps (func), 41.6 ps (shift) | `signoff-10` |
| slew at every pin (Liberty 0.32 ns) | no pin over | none over, worst 0.314 ns at SS | `signoff-10` |
| outline | 6:1, fixed at RTL freeze | die 523.2 x 87.21 um (45,628 um2) | `signoff-10` (goal `die_area_um2`) |
| starting utilization, padding not counted | 52% | 52.00% | `place-5` |
| floorplan rules (pins, macro orientation, reserved tracks, padding) | all items | all pass | `signoff-10` (`scripts/check_floorplan.tcl`) |
| manufacturability rule check | 0 violations | clock layers 0, padding 0, reserved tracks 0 | `signoff-10` (`runs/rules-signoff-10.txt`) |
| scan shift through eight chains | pattern at every `scan_out` | 0 errors, 256 or 257 bits a chain | `signoff-10` (`tests/scan/run.sh`) |
| power (workload, TT) | | 63.7 mW, of which clock 3.5 mW, SRAMs 40.3 mW, leakage 1.3 mW | `signoff-10` |
| routing, DRC, LVS | no violation | 0 router markers, 0 shorts, 0 opens, DRC passes | `signoff-10` |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 90% | `signoff-10` |
| coverage | 90% of lines and branches | 100% and 100% | `signoff-10` |
| four-state reset simulation | no unknown control output | none | `signoff-10` (`tests/xcheck/run.sh`) |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), the plan with its floorplan, clock trees and derived
  sizes, and the review table with every finding and its coverage.
- The bit-exact reference model and its generated cases, the RTL of every unit, and the testbench,
  which compares every beat that the specification fixes, those of cut lines included.
- RTL freeze (commit c261aaa). The outline is fixed and a goal of the locked limits.
- The flow from synthesis to GDS with clock trees that the flow builds itself, the timing ECO, the
  hand-off views with the pin order (`make views`), the layout pictures, and CI, which does not
  need the lock to be present.
- Every item of the sign-off command and every own check on the database of `signoff-10`, timing
  in both modes at SS, TT and FF included.
- The clock-layer manufacturability rule (0 shapes, from 147 in `signoff-8`). Detailed routing
  starts with a clock pass that routes the clock nets above the final buffer level alone, with
  M2 to M5 blocked except around their pins, and repairs the few that still leave M6 and M7. The
  signal route keeps those wires as FIXED (`runs/clock-layers.rst`, review R8-1 to R8-5).
- The short of `signoff-9`, where a clock wire of the clock pass covered a signal pin's access pad.
  The clock pass now blocks the access pads of signal pins in its windows, and the route and ECO
  stages stop if a pad in use lies within spacing of a clock wire (`runs/signoff-10.rst`, review
  R9-1 and R9-2).
- Hold margin: the worst hold is +9.5 ps (functional and shift, FF), above the +6.8 ps of
  `signoff-5`. Setup is +26.2 ps at SS, above the +17.1 ps of `signoff-5`.
- Clock-tree slew: each slice has a node buffer at its centre that drives a spine with the taps
  on it, so no distribution net spans a slice (`runs/tree.rst`). The worst tree pin is 57.5 ps at
  SS against 129.1 ps in `signoff-7`.
- Skew in both modes. The own check judges shift mode too, where the clk_fab registers run on
  clk_pix, and has a planted fault for it.
- The ECO routes only the nets that it changes (`runs/eco-route.rst`). DRT-1231 came from kept
  wires cut on their own pins, which the ECO now routes again.
- The size of `LANES = 2` is measured and replaces the 48,000-cell estimate in the plan, as a
  corrected estimate: 70,459 cells at synthesis and 85,832 logic cells in the signed database, with
  the three datapath units at about 30,100 cells a lane (`runs/size-1.rst`). The design, `LANES = 2`
  and the locked ceiling of 96,000 cells are unchanged.
- Our own checks for the Vt share, SRAM power, floorplan, latency, four-state reset, scan shift,
  skew and tree slew. Each own check has a planted fault in the sign-off configuration that it
  must catch.

Open:

- The capture simulation with back-annotated delays (`tests/capture/run.sh`, review R2-2) ran
  one pattern at FF on the `signoff-10` netlist and passed. It is not part of `make signoff` yet,
  and its SRAM model has no delays.
- The bump map behind the IR feed points (16 um pads, 50 um per rail) needs the top-level owner's
  confirmation (`doc/integration.rst`).

## Release

Release 1.1 is commit 473851a with the database of run `signoff-10`, the first signed-off
hand-off. Release 1.0 (commit c2b4bb4, run `signoff-7`, `runs/release-1.rst`) was made from the
best routed database while it was not signed off. The views in `views/` and the pin table of the
integration notes come from `signoff-10`, written by `make update-views`, and the rule-check report
of the release is `runs/rules-signoff-10.txt`. The release bars ran outside the checkout's usual
place, where no lock is found, and `signoff run --only lock` in the checkout passed.

The chip team receives the abstract LEF, the Liberty models at SS, TT and FF and the pin order in
`views/`, and rebuilds the GDS, netlist, SPEF and constraints with `make views`. The integration
notes give the placement grid, the reserved M7 tracks, the pins, the clocks and their budgets, the
resets, the power and the assumed bump map.

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: design, bench, coverage and mutants (and the lock where one is found), the flow through placement, early sign-off and the floorplan check |
| `make place` | synthesis, scan swap, floorplan, power grid and placement into `build/cashew_pol/` |
| `make final` | scan stitching, clock trees, global route with the clock guide check, detailed route (pin access, the clock pass and its repairs, the signals), GDS |
| `make eco` | the timing ECO on the routed database, which is the signed database |
| `make signoff` | the hand-off views, the whole `signoff` run and our own checks (rules, skew and tree slew, Vt share, SRAM power, floorplan, latency, four-state, scan shift) |
| `make views` | hand-off views of the signed database: LEF, Liberty at SS, TT and FF, pin order, netlist, SPEF, GDS, SDC, checked against each other and against the floorplan |
| `make update-views` | copies the LEF, Liberty and pin order into `views/` and the pin table into the integration notes |
| `make pictures` | layout pictures of the signed database, by unit and of the clock trees |
| `python3 model/test_model.py` | the reference model's self-checks |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `openroad -exit scripts/power_sources.tcl` | writes the IR feed points into the sign-off configuration after a grid change |
| `tests/latency/run.sh` | latency from the input port register to the FIFO write, both lanes |
| `tests/xcheck/run.sh` | four-state reset simulation in Icarus |
| `tests/capture/run.sh` | one scan capture cycle with delays back-annotated from OpenSTA, against a zero-delay run (about 16 minutes) |

`build/` is a plain folder in a fresh checkout. Each flow stage saves its database there and is
redone when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification of the design, its floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers, packets, arithmetic and resets, enough to verify from
- `doc/integration.rst`: notes for the chip team, with the views, the pin order and the assumed bump map
- `doc/verification.rst`: the model, the testbench runs, mutants and what is not tested
- `doc/design_review.rst`: the findings of the plan's reviews and what covers each
- `runs/`: the table of runs and a record of each run that decided something
- `views/`: the abstract LEF, the Liberty models at SS, TT and FF and the pin order of the database of `signoff-10`, generated by `make views`
