# Cashew-POL

Cashew-POL is the polarization line-scan reconstructor for one 2,048-column segment of a camera
processor. Dual-line samples arrive on the west edge at two sites per 1 GHz `clk_pix` cycle, and
calibrated S0, DoLP and AoP leave on the east edge, four sites to a 160-bit beat, through an
asynchronous FIFO on `clk_fab`. The block is one flat level, `cashew_pol`, built in ASAP7 as a 6:1
strip with ten `fakeram_256x128` macros. Release 2.2 adds a dark-site mask, so a site whose S0 is
below the register `DARK_LEVEL` leaves with DoLP and AoP 0.

![Layout of release 2.2 from run signoff-15: the macros and the cells of release 2.1.1 in grey, the ECO's new flops blue, added logic orange, repair buffers green and tap buffers red](runs/signoff-15-new-cells.png)

## Targets and results

The block is signed off as release 2.2, an ECO on the signed database of release 2.1.1. Run
`signoff-15`, one `make signoff` of commit a6c32f9 from an empty build folder, signed off release
2.1.1 (SIGNOFF PASS, 29 passed) and then the ECO under its own configuration (SIGNOFF PASS, 30
passed, `frozen`, `equiv` and `goals` included), with every own check and both release bars
passing. Every figure below is from `signoff-15` at a6c32f9 unless the last column names another
run, and release 2.1.1 gave the same figures in `signoff-12` to `signoff-14`. All rest on the
SRAM's typical-only view with a 10% derate, so they are estimates in that sense. Release 2.3,
spare cells for metal-only changes, is built and not signed off (see Open), and its figures are in
`runs/spare-2.rst` and `runs/spare-3.rst`. The repository's head is later than a6c32f9, and the release 2.3 work since then
leaves the build of releases 2.1.1 and 2.2 as it was: their DEF and netlist rebuilt at d5204c2 equal
those of `signoff-15`.

| Target | Limit | Release 2.2 (ECO) | Release 2.1.1 (base) | Run |
|---|---|---|---|---|
| clk_pix setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, west input delay 400 ps | 1.0 GHz, slack >= 0 | +25.0 ps | +25.1 ps | `signoff-15` |
| clk_pix setup at TT and FF | slack >= 0 | +89.5 and +119.1 ps, both on output paths | the same | `signoff-15` |
| clk_fab setup, 50 ps uncertainty, east output delay 800 ps | 625 MHz, slack >= 0 | +357.5 ps at SS | +357.5 ps at SS | `signoff-15` |
| hold, functional mode, 8 ps uncertainty | slack >= 0 at SS, TT and FF | +40.9 ps SS, +26.1 ps TT, +17.7 ps FF | +41.0, +28.2, +19.1 ps | `signoff-15` |
| scan shift at 100 MHz | slack >= 0 | setup +602.3 ps (SS), hold as in functional mode | setup +604.0 ps, hold as in functional mode | `signoff-15` |
| line rate at the output | >= 905 kHz | 905.8 kHz | 905.8 kHz | `signoff-15` (bench `test=workload`) |
| latency, line B input register to FIFO write | <= 42 cycles | 29 cycles in both lanes | 29 cycles in both lanes | `signoff-15` (`tests/latency/run.sh`) |
| cells | 96,000 locked ceiling (48,000 was an estimate, corrected in the plan, Size) | 86,355 placed, 555 of them added by the ECO; 68,404 in the resynthesized patched RTL | 70,459 at synthesis, 85,800 placed | `signoff-15`, `size-1` |
| ECO edit (frozen check) | goals: added <= 700, removed 0, moved 0, resized <= 40, nets rerouted <= 1,200 | 555, 0, 0, 0, 827 | | `signoff-15` |
| SLVT share of instances | <= 25% | 0.16% | 0.16% | `signoff-15` (`scripts/check_vt.tcl`) |
| SRAM power in the IR analysis | >= 4 mW each | all ten at 4 mW or more | the same | `signoff-15` (`scripts/check_sram_power.py`) |
| static IR drop per rail | <= 3% | 1.39% (9.7 mV, VSS), 0.86% (6.0 mV, VDD) | 1.39% (9.7 mV), 0.85% (6.0 mV) | `signoff-15`, assumed bump array |
| clk_pix skew over every sink, SRAM clock pins included | <= 80 ps at every corner, both modes | 66.9 ps SS, 49.6 ps TT, 41.0 ps FF | 67.4, 50.5, 41.8 ps | `signoff-15` (`scripts/check_skew.tcl`) |
| clock slew at every pin of the trees | <= 60 ps at every corner and mode | 58.7 ps at SS, none over; clock pins 35.8 ps at TT | the same | `signoff-15` (`scripts/check_skew.tcl`, sign-off) |
| port skew at the port registers | sign-off's limits | 21.2 ps (func), 37.9 ps (shift) | 20.4 ps, 37.9 ps | `signoff-15` |
| slew at every pin (Liberty 0.32 ns) | no pin over | none over, worst 0.288 ns at SS | the same | `signoff-15` |
| outline | 6:1, both sides multiples of 8.64 um | die 518.4 x 86.4 um (44,789.8 um2), every pin on its track | the same | `signoff-15` (goal `die_area_um2`, `make views`, `make dark-views`) |
| starting utilization, padding not counted | 52%, within one point | 52.97%, 12.2 um2 of headroom, on the frozen outline | the same | `signoff-15` (floorplan report) |
| utilization of the signed database | | 56.49% of the core | 56.34% | `signoff-15` (sign-off) |
| floorplan rules (pins, macro orientation, reserved tracks, padding) | all items | all pass | all pass | `signoff-15` (`scripts/check_floorplan.tcl`) |
| manufacturability rule check | 0 violations | clock layers 0, padding 0, reserved tracks 0 | the same | `signoff-15` (`runs/rules-signoff-15.txt`) |
| scan shift through eight chains | pattern at every `scan_out` | 0 errors, chains of 1,074 or 1,075 flops | 0 errors, chains of 1,068 or 1,069 flops | `signoff-15` (`tests/scan/run.sh`) |
| capture cycles with back-annotated delays | no bit differs from a zero-delay run | 0 of 25,779 bits differ at SS and at FF | 0 of 25,635 bits | `signoff-15` (`tests/capture/run.sh`), `capture-1` |
| power (workload, TT) | | 63.9 mW, of which clock 3.5 mW, SRAMs 40.3 mW, leakage 1.3 mW | 63.6 mW | `signoff-15` |
| routing, DRC, LVS | no violation | 0 router markers, 0 shorts, 0 opens, DRC passes | the same | `signoff-15` |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 90%, on the patched RTL | 100% and 90% | `signoff-15` |
| coverage | 90% of lines and branches | 100% and 100%, on the patched RTL | 100% and 100% | `signoff-15` |
| four-state reset simulation | no unknown control output | none, on the patched RTL | none | `signoff-15` (`tests/xcheck/run.sh`) |

## What is closed and what is open

Closed:

- Specification, plan, design review, bit-exact model, RTL, and the testbench, which compares
  every beat that the specification fixes. RTL freeze is commit c261aaa, and the frozen netlist
  has not changed since.
- The flow to GDS with its own clock trees, the timing ECO, views that name the signed DEF and
  netlist, the outline on the chip's grids, and CI, which does not need the lock.
- Release 2.2 as an ECO with its own configuration, signed off with its base in one clean
  `make signoff`, above the setup and hold floors of review DM-4. Every own check's planted fault is
  caught on the ECO's own files (faults 17 of 17 at commit d398dee).
- The rule check, skew and tree slew in both modes, the capture check (review R2-2), the measured
  size of `LANES = 2`, and the cause of the byte difference between two clean builds' databases.

Open:

- Release 2.3, the spare cells for metal-only changes, is built (run `spare-3`, stage at a4105e2)
  but not signed off, so release 2.2 stays the hand-off. The spare-cell report fails one item: the
  full clusters, which need a clk_pix leaf with room for their spare flops (at most 10 sinks with
  them), reach only 1,094 of 8,601 registers within 25 um, because the tree stage filled its leaves
  to 12 sinks, and a new spare leaf buffer would tap a FIXED clock wire (review SP-7; the plan,
  Spare cells, gives three forms of the room rule, none of which reaches every register). That miss
  stands in `signoff/pending`. The tie nets, 63 of which had wires on M4 or M5 in `spare-2`, are on
  M1 to M3 in `spare-3`, and the rule check gives 0, 0, 0 on its layout. Every register has a gate
  cluster within 12 um. On `spare-3` the sign-off command passed under the configuration of 2.3
  (30 passed, goals at 2,524 cells and 285 nets, setup +24.5 ps SS, hold +17.7 ps FF), and every
  own check of release 2.2 passed on it, capture included (`runs/spare-3.rst`).
  Release 2.3 has not been through one clean `make signoff` with the other two releases, and no
  release bars of its configuration have finished.
- The bump map behind the IR feed points (16 um pads, 50 um per rail) needs the top-level owner's
  confirmation (integration notes, Power and IR drop). On the new outline only the array position
  used at sign-off was analysed.
- The capture check runs without SRAM delays and without timing checks in Icarus, and outside the
  crossings its coverage rests on random bits (verification notes). Its targets follow the names
  that synthesis gives, so a new netlist may need a new target list, and the check fails until it
  has one.

## Releases

| Release | Commit | Run | What changed for the chip |
|---|---|---|---|
| 1.0 | c2b4bb4 | `signoff-7` | First views and pin order, on the 523.2 x 87.21 um outline. Made from the best routed database while the block was not signed off. |
| 1.1 | 473851a | `signoff-10` | First signed-off hand-off, on the same outline. The rule check reports zero, where 1.0 had 343 clock shapes below M6. |
| 2.0 | 0f6599b | `signoff-12` | Outline 518.4 x 86.4 um on the chip's grids, so the footprint and pin positions change. Every pin lies on the chip's M4 or M6 tracks. |
| 2.1 | 7e20563 | `signoff-13` | The layout of 2.0, signed off with the targeted capture check. The views' first line names the database's sha256. |
| 2.1.1 | 7f8ebba | `signoff-14` | The layout of 2.0. The views' first line names the sha256 of the signed DEF and netlist. |
| 2.2 | a6c32f9 | `signoff-15` | Register `DARK_LEVEL` at address 2 and no pin, with the same outline, pins and port budgets. Scan chains are six flops longer, the abstract has 99 more M7 shapes, and the models' input constraints moved by up to 12.8 ps. |
| 2.3 (not signed off) | a4105e2 | `spare-3` (development checkout) | 2,524 spare cells (5 full and 266 gate clusters, 10 spare flops on clk_pix leaves) as a placement ECO on 2.2, with no change of function, pins, outline or chains; tie nets on M1 to M3. The spare-cell report fails the full clusters' reach, so 2.2 stays the hand-off. Views in `views/release-2.3/`, from `spare-3`. |

Release 2.2 is handed off as the ECO database `build/eco/8_dark.odb` on release 2.1.1's signed
`build/cashew_pol/7_eco.odb`. The chip team receives the LEF, the Liberty models at SS, TT and FF
and the pin order in `views/release-2.2/`, rebuilds the GDS, netlist, SPEF and constraints with
`make dark-views` (`make views` for release 2.1.1), and reads the integration notes. The rule
report is `runs/rules-signoff-15.txt`, and the release history is in `runs/runs.rst`.

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: design, bench, coverage and mutants (and the lock where one is found), the patched copy of release 2.2 with its design and bench, the flow through placement, early sign-off and the floorplan check |
| `make signoff` | builds release 2.1.1 with its views, then signs it off (`signoff-base`) beside the dark-site ECO of release 2.2 and its views; then signs off 2.2 (`signoff-dark`) beside the spare-cell ECO of release 2.3 and its views, and signs off 2.3 (`signoff-spare`). Each sign-off runs `signoff` under its configuration and our own checks (rules, skew and tree slew, Vt share, SRAM power, floorplan, latency, four-state, scan shift, capture with back-annotated delays; on the ECOs also `scripts/check_dark_eco.tcl`, and on 2.3 the spare-cell report `scripts/check_spares.tcl`), with latency and four-state on the patched copy for the ECOs. Each branch's output is in `build/logs/` |
| `signoff run signoff/cashew_pol.toml --release -j 6 --out build/signoff/release`, the same for `signoff/cashew_pol_dark.toml` and `signoff/cashew_pol_spare.toml` with `-j 3` and their own `--out` | the release bars of each configuration, run after `make signoff` in the same checkout |
| `make place`, `make final`, `make eco` | synthesis, scan swap, floorplan, power grid and placement into `build/cashew_pol/`, then stitching, clock trees, global route with the clock guide check, detailed route (pin access, the clock pass and its repairs, the signals) and GDS, then the timing ECO in two rounds, the second on the first's extracted parasitics, whose result is the signed database |
| `make eco-source`, `make dark`, `make spare` | the copy of RTL, bench, cases and tests in `build/eco/src` with the patches in `eco/` applied, then the dark-site ECO into `build/eco/8_dark.odb`, then the spare cells on it into `build/spare/9_spare.odb` |
| `make views`, `make update-views`, `make dark-views`, `make update-dark-views`, `make spare-views`, `make update-spare-views` | views of the signed database (LEF, Liberty at SS, TT and FF, pin order, netlist, SPEF, GDS, SDC) checked against each other, the floorplan and the track grids, and their copy into `views/` with the pin table into the integration notes, and the same for releases 2.2 and 2.3 in `views/release-2.2/` and `views/release-2.3/` |
| `make pictures`, `make dark-pictures`, `make spare-pictures` | layout pictures by unit and of the clock trees, and of releases 2.2 and 2.3 with the ECO's new cells marked |
| `tests/latency/run.sh`, `tests/xcheck/run.sh`, `tests/capture/run.sh` | latency in both lanes, the four-state reset simulation in Icarus, and three scan capture cycles at SS and FF with delays back-annotated from OpenSTA, two of them aimed at the clock-domain crossings, against a zero-delay run (about 25 minutes, three simulations at once) |
| `python3 model/test_model.py`, `python3 model/gen_cases.py`, `python3 scripts/path_excerpt.py REPORT`, `openroad -exit scripts/power_sources.tcl` | the model's self-checks, the bench cases in `tests/cases/` from the model (`tests/cases/capture/` is written by hand), the worst path of a sign-off timing report for the run records, and the IR feed points written into the sign-off configuration after a grid change |

`build/` is a plain folder in a fresh checkout, or a link to an empty folder. Each stage saves its
database there and is redone when the content of its inputs changes. A release run starts from an
empty build folder in a clone placed where the locked limits are found, since `lock` is judged only
there.

## Documents

- `doc/plan.rst`: the specification of the design, its floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers, packets, arithmetic and resets, enough to verify from
- `doc/integration.rst`: notes for the chip team, with the views, the pin order, the assumed bump map and release 2.2
- `doc/verification.rst`: the model, the testbench runs, mutants and what is not tested
- `doc/design_review.rst`: the findings of the plan's reviews and what covers each
- `runs/runs.rst`: the table of runs and the release history, with a record beside it of each run that decided something
- `views/`: the LEF, Liberty models and pin order of release 2.1.1 from `make views`, and those of releases 2.2 and 2.3 in `views/release-2.2/` and `views/release-2.3/`
