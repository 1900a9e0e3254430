# Cashew-POL

Cashew-POL is the polarization line-scan reconstructor for one 2,048-column segment of a camera
processor. Dual-line samples arrive on the west edge at two sites per 1 GHz `clk_pix` cycle, and
calibrated S0, DoLP and AoP leave on the east edge, four sites to a 160-bit beat, through an
asynchronous FIFO on `clk_fab`. The block is one flat level, `cashew_pol`, built in ASAP7 as a 6:1
strip with ten `fakeram_256x128` macros.

![Layout of run signoff-12: the ten macros in grey, registers coloured by unit, pins on the west and east edges](runs/signoff-12-units.png)

The registers are coloured by unit: lane 0 align blue, calib orange, CORDIC green, divide red;
lane 1 align purple, calib brown, CORDIC pink, divide cyan; the FIFO light orange, the packer
lilac, the interpolator salmon, the ingress light green and the egress olive. Synthesis keeps the names of registers and
clock gates only, so the other cells are light grey. The clock trees of the same database are in
`runs/signoff-12-clock-tree.png`. Both pictures were drawn from the database of `signoff-12`,
whose DEF is the same as that of the base of release 2.2 in `signoff-13` to `signoff-15`.

The block is **signed off as release 2.2**, the dark-site mask, built as an ECO on the signed
database of release 2.1.1 on the outline on the chip's grids, 518.4 x 86.4 um. Release 2.2 adds a
register `DARK_LEVEL` at address 2 and no pin: a site whose S0 is below the level sampled for its
line leaves with DoLP and AoP 0, and at the reset value 0 every output equals release 2.1's. The
ECO added 555 cells to the routed database of release 2.1.1 and moved, removed and resized none.
Run `signoff-15` is one `make signoff` in a clone of the project with an empty build folder, placed
where the locked limits are found. It rebuilt release 2.1.1 and signed it off (SIGNOFF PASS, 29
checks passed), then made the ECO on that database and signed it off under its own configuration
(SIGNOFF PASS, 30 checks passed, `frozen`, `equiv` and `goals` among them), with every own check
passing on each. The release bars of both configurations passed with every planted fault caught
(`runs/signoff-15.rst`).

![Layout of release 2.2 from run signoff-15: the cells that the ECO added over the frozen block in grey, new flops blue, added logic orange, repair buffers green, tap buffers red](runs/signoff-15-new-cells.png)

The picture was drawn with the commands of `make dark-pictures` from the ECO database of
`signoff-15`, and is byte for byte that of the development run `dark-6`: 48 new flops,
342 cells of added logic, 90 tap buffers and 75 repair buffers.

Release 2.1.1 stays the base that 2.2 is built on, and the same `make signoff` rebuilds it. Its
footprint and pin positions are those of 2.0: every pin lies on the chip's M4 or M6 tracks in each
copy of the stack. It differs from 2.1 only in the first line of the hand-off views, which names
the sha256 of the signed DEF and netlist instead of the database's, since the database's bytes can
differ between two clean builds of the same layout (`runs/signoff-14.rst`). Release 1.1 (commit
473851a, run `signoff-10`, 523.2 x 87.21 um) is the earlier hand-off on the old outline.

## Targets and results

Every figure comes from run `signoff-15`, at commit a6c32f9, unless the last column names another
run. Its base,
release 2.1.1, gave the same figures as in `signoff-12` to `signoff-14` on the same layout. Every
figure rests on the SRAM's typical-only timing view with its 10% derate and is an estimate in that
sense. The records are in `runs/`.

| Target | Limit | Release 2.2 (ECO) | Release 2.1.1 (base) | Run |
|---|---|---|---|---|
| clk_pix setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +25.0 ps | +25.1 ps | `signoff-15` |
| clk_pix setup at TT and FF | slack >= 0 | +89.5 and +119.1 ps, both on output paths | the same | `signoff-15` |
| clk_fab setup | 625 MHz, slack >= 0 | +357.5 ps at SS | +357.5 ps at SS | `signoff-15` |
| hold, functional mode, 8 ps uncertainty | slack >= 0 at SS, TT and FF | +40.9 ps SS, +26.1 ps TT, +17.7 ps FF | +41.0, +28.2, +19.1 ps | `signoff-15` |
| scan shift at 100 MHz | slack >= 0 | setup +602.3 ps (SS), hold as in functional mode | setup +604.0 ps, hold as in functional mode | `signoff-15` |
| line rate at the output | >= 905 kHz | 905.8 kHz | 905.8 kHz | `signoff-15` (bench `test=workload`) |
| latency, line B input register to FIFO write | <= 42 cycles | 29 cycles in both lanes | 29 cycles in both lanes | `signoff-15` (`tests/latency/run.sh`) |
| cells | 96,000 locked ceiling (48,000 was an estimate, corrected in `doc/plan.rst`, Size) | 86,355 placed, 555 of them added by the ECO; 68,404 in the resynthesized patched RTL | 70,459 at synthesis, 85,800 placed | `signoff-15`, `size-1` |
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

- The specification (`doc/interface.rst`), the plan with its floorplan, clock trees and derived
  sizes, and the review table with every finding and its coverage.
- The bit-exact reference model and its generated cases, the RTL of every unit, and the testbench,
  which compares every beat that the specification fixes, those of cut lines included.
- RTL freeze (commit c261aaa). The netlist has not changed since.
- The outline on the chip's grids (plan, Outline on the chip's grids; review OG-1 to OG-3). Both
  sides are multiples of 8.64 um, and `make views` fails unless the die's sides are whole numbers
  of every layer's track pitch and every pin's centre is on a track of its layer. The chip places
  copies at x a multiple of 2.88 um and y a multiple of 8.64 um, abutted at 86.4 um.
- The flow from synthesis to GDS with clock trees that the flow builds itself, the timing ECO in
  two rounds, the hand-off views with the pin order (`make views`), the layout pictures, and CI,
  which does not need the lock to be present.
- Release 2.2, the dark-site mask (plan, Dark-site mask; review DM-1 to DM-6): a register
  `DARK_LEVEL` at address 2 and no new pin. The specification, the model (which keeps release 2.1
  reachable), the RTL and bench patches in `eco/` that make applies to a copy in `build/eco/src`,
  the tests of the patched bench, mutants and coverage of the patched RTL, the ECO stage on the
  signed database (`flow/dark_eco.tcl`), its sign-off configuration
  `signoff/cashew_pol_dark.toml` with `[frozen]` and goals, its own check with three planted
  faults, and the views in `views/release-2.2/`. The project's own RTL, bench and scripts of
  release 2.1 are unchanged, so the same checkout still builds release 2.1.1 byte for byte in its
  netlist and DEF.
- Every item of the sign-off command and every own check of both configurations in one clean
  `make signoff` (`signoff-15`), timing in both modes at SS, TT and FF included, and every release
  bar of both. The ECO's DEF and netlist, whose sha256 the first line of the views of 2.2 names,
  repeat those of the development run `dark-6`, which started from another build's database of
  the same layout (`runs/signoff-15.rst`).
- Planted faults of every own check on the ECO's own files: the ECO's configuration plants its own
  check's three faults and, through `tests/faults/on_dark.sh` and `tests/faults/on_dark_source.sh`,
  the base's faults of the other own checks in the ECO database, its reports or the patched copy.
  Its release bars at commit d398dee, on the build of `signoff-15`, gave SIGNOFF PASS with 32
  passed and faults 17 of 17 (`runs/signoff-15.rst`).
- Margins of release 2.2: setup +25.0 ps at SS and hold +17.7 ps at FF, against +25.1 and
  +19.1 ps in release 2.1.1 and the floors of +17.1 and +6.8 ps (review DM-4). The 1.4 ps of hold
  lost sits on a scan link of release 2.1 whose capturing flop's leaf took three of the ECO's flag
  flops, which delay its clock (`runs/dark-eco.rst`). Release 2.1.1's setup is 1.1 ps below release
  1.1's, on a multiplier path of lane 0's calibration; no run separated the narrower outline from
  placement noise as its cause (`runs/signoff-12.rst`).
- The ECO resizes no clock tree cell, since the router never routes a FIXED clock wire again
  (review R10-1), and it checks the clock slew at SS instead.
- The capture check with back-annotated delays (review R2-2) is part of `make signoff` at SS and
  FF. Two of its three patterns put the FIFO's clear handshake in a state where every
  synchronizer's source changes at the capture edge, and the check fails unless each of the 19 first stages sees
  its input change (`runs/capture-1.rst`). Its planted fault is caught at both corners.
- The clock-layer manufacturability rule, the access pads of signal pins beside the clock pass's
  wires, the clock-tree slew and the skew in both modes (`runs/clock-layers.rst`,
  `runs/signoff-10.rst`, `runs/tree.rst`).
- The size of `LANES = 2` is measured and replaces the 48,000-cell estimate in the plan, as a
  corrected estimate: 70,459 cells at synthesis, with the three datapath units at about 30,100
  cells a lane (`runs/size-1.rst`, on the build of release 1.1). The design, `LANES = 2` and the
  locked ceiling of 96,000 cells are unchanged.
- Our own checks for the Vt share, SRAM power, floorplan, latency, four-state reset, scan shift,
  capture, skew and tree slew, and the track check of the views. Each has a planted fault in the
  base's sign-off configuration that it must catch, and in the release bars of `signoff-15` every
  one was caught.
- Hand-off views whose first line repeats from build to build (release 2.1.1). It names the sha256
  of the signed DEF and netlist, which `make views` copies beside the views, so a rebuild can be
  checked against the committed views (`doc/integration.rst`, Views). Release 2.1's views named
  the database's sha256, and its commit fails `rebuilt` on a clean build whose database bytes
  differ.
- The byte difference between clean builds' databases: from the tree stage on, two entries of the
  database's table of instance headers swap places, because the tree stage's repair first uses two
  SLVT masters in either order with eight threads. Every other field that OpenROAD reads back is
  equal, and so are the DEF and the netlist (`runs/signoff-14.rst`).

Open:

- The bump map behind the IR feed points (16 um pads, 50 um per rail) needs the top-level owner's
  confirmation (`doc/integration.rst`). On the new outline only the array position used at
  sign-off was analysed.
- The capture check runs without SRAM delays and without timing checks in Icarus, and outside the
  crossings its coverage rests on random bits (`doc/verification.rst`). Its targets follow the
  names that synthesis gives, so a new netlist may need a new target list, and the check fails
  until it has one.

## Release

Release 2.2 is commit a6c32f9 with the databases of run `signoff-15`: release 2.1.1's signed
database `build/cashew_pol/7_eco.odb` as its base and the ECO database `build/eco/8_dark.odb`.
`make signoff` signed off both at that commit, in a clone placed where the locked limits are
found, with an empty build folder and an empty `HOME`, and the release bars of both configurations
passed in the same checkout. The records of the run follow in later commits. The views of 2.2 in
`views/release-2.2/` were written by `make update-dark-views` in the development run `dark-6`, and
`rebuilt` found them equal to those that `signoff-15` built. The rule-check report of the release
is `runs/rules-signoff-15.txt`. What changes for the chip against release 2.1.1 is in the
integration notes (Release 2.2): one register and no pin, the same outline, pins and port budgets,
chains six flops longer, 99 more M7 shapes in the abstract and timing models whose input
constraints moved by up to 12.8 ps.

Release 2.1.1 (commit 7f8ebba, run `signoff-14`) is the base that 2.2 is built on, and the views
in `views/` are its own. Every later commit rebuilds it with the same netlist and DEF, and
`signoff-15` signed it off again. Its layout, footprint and pin positions are those of releases
2.0 (commit 0f6599b, run `signoff-12`) and 2.1 (commit 7e20563, run `signoff-13`). Release 2.1's
commit fails `rebuilt` on a clean build whose database bytes differ from those of `signoff-13`.
Release 1.1 (commit 473851a, run `signoff-10`) was the first signed-off hand-off on the old
outline, and release 1.0 (commit c2b4bb4, run `signoff-7`, `runs/release-1.rst`) was made from
the best routed database while it was not signed off.

The chip team receives the abstract LEF, the Liberty models at SS, TT and FF and the pin order of
release 2.2 in `views/release-2.2/`, and rebuilds the GDS, netlist, SPEF and constraints with
`make dark-views` (`make views` does the same for release 2.1.1 from `views/`). The integration
notes give the placement grid, the reserved M7 tracks, the pins, the clocks and their budgets, the
resets, the power, the assumed bump map and what release 2.2 changes.

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: design, bench, coverage and mutants (and the lock where one is found), the patched copy of release 2.2 with its design and bench, the flow through placement, early sign-off and the floorplan check |
| `make place` | synthesis, scan swap, floorplan, power grid and placement into `build/cashew_pol/` |
| `make final` | scan stitching, clock trees, global route with the clock guide check, detailed route (pin access, the clock pass and its repairs, the signals), GDS |
| `make eco` | the timing ECO on the routed database in two rounds, the second on the first's extracted parasitics; its result is the signed database |
| `make signoff` | `make signoff-base` and then `make signoff-dark` |
| `make signoff-base` | release 2.1.1: the hand-off views, the whole `signoff` run and our own checks (rules, skew and tree slew, Vt share, SRAM power, floorplan, latency, four-state, scan shift, capture with back-annotated delays) |
| `make eco-source` | copies the RTL, bench, cases and tests to `build/eco/src` and applies the patches in `eco/` (release 2.2) |
| `make dark` | the dark-site ECO on the signed database: its logic mapped, added, placed, stitched, repaired and routed into `build/eco/8_dark.odb` |
| `make signoff-dark` | the ECO's views, the `signoff` run under `signoff/cashew_pol_dark.toml` and the own checks on the ECO database, with latency and four-state on the patched copy, and `scripts/check_dark_eco.tcl` |
| `make dark-views`, `make update-dark-views`, `make dark-pictures` | the views of release 2.2, their copy into `views/release-2.2/`, and pictures with the new cells marked |
| `make views` | hand-off views of the signed database: LEF, Liberty at SS, TT and FF, pin order, netlist, SPEF, GDS, SDC, checked against each other, against the floorplan and against the platform's track grids |
| `make update-views` | copies the LEF, Liberty and pin order into `views/` and the pin table into the integration notes |
| `make pictures` | layout pictures of the signed database, by unit and of the clock trees |
| `python3 scripts/path_excerpt.py REPORT` | a short excerpt of the worst path in a timing report of the sign-off command, for the run records |
| `python3 model/test_model.py` | the reference model's self-checks |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` from the model (`tests/cases/capture/` is written by hand) |
| `openroad -exit scripts/power_sources.tcl` | writes the IR feed points into the sign-off configuration after a grid change |
| `tests/latency/run.sh` | latency from the input port register to the FIFO write, both lanes |
| `tests/xcheck/run.sh` | four-state reset simulation in Icarus |
| `tests/capture/run.sh` | three scan capture cycles at SS and FF with delays back-annotated from OpenSTA, two of them aimed at the clock-domain crossings, against a zero-delay run (about 25 minutes, three simulations at once) |

`build/` is a plain folder in a fresh checkout. Each flow stage saves its database there and is
redone when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification of the design, its floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers, packets, arithmetic and resets, enough to verify from
- `doc/integration.rst`: notes for the chip team, with the views, the pin order and the assumed bump map
- `doc/verification.rst`: the model, the testbench runs, mutants and what is not tested
- `doc/design_review.rst`: the findings of the plan's reviews and what covers each
- `runs/`: the table of runs and a record of each run that decided something
- `views/`: the abstract LEF, the Liberty models at SS, TT and FF and the pin order of release 2.1.1, generated by `make views`, and in `views/release-2.2/` those of release 2.2, generated by `make dark-views`
