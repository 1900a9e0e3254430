# Cashew-POL

Cashew-POL is the polarization line-scan reconstructor for one 2,048-column segment of a camera
processor. Dual-line samples arrive on the west edge at two sites per 1 GHz `clk_pix` cycle, and
calibrated S0, DoLP and AoP leave on the east edge, four sites to a 160-bit beat, through an
asynchronous FIFO on `clk_fab`. A site whose S0 is below the register `DARK_LEVEL` leaves with
DoLP and AoP 0. The block is one flat level, `cashew_pol`, built in ASAP7 as a 518.4 x 86.4 um strip
with ten `fakeram_256x128` macros.

![Layout of release 2.3, drawn the same in runs spare-2 and signoff-16: macros and the cells of release 2.2 grey, spare logic cells orange, spare flops blue](runs/spare-2-clusters.png)

## Targets and results

Release 2.2 is the hand-off. Release 2.3 adds spare cells to it and is not signed off, because the
full spare clusters do not reach every register (see Open). Every figure below is from run
`signoff-16`, `make signoff` of commit 85818be from an empty build folder, in which release 2.3's
branch was run a second time with `make signoff-spare` after the machine ran out of memory
(`runs/signoff-16.rst`). Releases 2.1.1 and 2.2 gave the figures of `signoff-15`.
The figures rest on the SRAM's typical-only view with a 10% derate, so they are estimates in that
sense. Release 2.1.1, the base of 2.2, and the run history are in `runs/runs.rst`.

| Target | Limit | Release 2.2 | Release 2.3 |
|---|---|---|---|
| clk_pix setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, west input delay 400 ps | 1.0 GHz, slack >= 0 | +25.0 ps | +24.5 ps |
| clk_pix setup at TT and FF | slack >= 0 | +89.5 and +119.1 ps, both on output paths | the same |
| clk_fab setup at SS, 50 ps uncertainty, east output delay 800 ps | 625 MHz, slack >= 0 | +357.5 ps | +357.4 ps |
| hold, 8 ps uncertainty, both modes | slack >= 0 at SS, TT and FF | +40.9, +26.1, +17.7 ps | +41.0, +26.1, +17.7 ps |
| scan shift setup at SS | 100 MHz, slack >= 0 | +602.3 ps | +602.3 ps |
| line rate at the output | >= 905 kHz | 905.8 kHz (bench `test=workload`) | the same |
| latency, line B input register to FIFO write | <= 42 cycles | 29 cycles in both lanes | the same |
| cells | 96,000 locked ceiling | 86,355 placed (68,404 synthesized) | 88,879 placed, 2,524 of them spare |
| ECO edit against its start (frozen check) | the configuration's goals | 555 added, 0 removed, moved or resized, 827 nets rerouted | 2,524 added, 0 removed, moved or resized, 285 nets rerouted |
| SLVT share of instances | <= 25% | 0.16% | 0.15% |
| SRAM power in the IR analysis | >= 4 mW each | all ten at 4 mW or more | the same |
| static IR drop per rail | <= 3% | 1.39% VSS, 0.86% VDD (assumed bump array) | the same |
| clk_pix skew over every sink, both modes | <= 80 ps | 66.9 ps SS, 49.6 ps TT, 41.0 ps FF | the same |
| clock slew at every pin of the trees | <= 60 ps | 58.7 ps at SS | 58.7 ps at SS |
| slew at every pin | <= 0.32 ns | worst 0.288 ns at SS | the same |
| outline | 6:1, sides multiples of 8.64 um | 518.4 x 86.4 um, every pin on its track | the same |
| utilization | 52% at the start, within one point | 52.97% at the start, 56.49% signed | 56.94% signed |
| floorplan rules and manufacturability rule check | every item, 0 violations | clock layers 0, padding 0, reserved tracks 0 | the same |
| scan shift through eight chains | pattern at every `scan_out` | 0 errors, chains of 1,074 and 1,075 flops | the same, spare flops outside |
| capture with back-annotated delays | no bit differs from zero delay | 0 of 25,779 bits at SS and at FF | the same |
| routing, DRC, LVS | no violation | 0 router markers, DRC and LVS pass | the same |
| mutants, coverage, four-state reset | 85% (70% in control), 90%, no unknown | 100% (90%), 100% lines and branches, none | the same RTL |
| power (workload, TT) | | 63.9 mW, SRAMs 40.3 mW | 63.9 mW |
| spare cells within reach of every register | gate cluster 12 um, full cluster 25 um | | gate 11.3 um worst; full: 7,507 of 8,601 registers out of reach |

## Closed and open

Closed:

- Specification, plan, design review, bit-exact model, RTL and testbench. The RTL froze at commit
  c261aaa, and the frozen netlist has not changed since.
- The flow to GDS with its own clock trees, the timing ECO, the outline on the chip's grids, views
  that name the signed DEF and netlist, and CI.
- Release 2.2, the dark-site mask as an ECO on release 2.1.1, signed off with its base in one clean
  `make signoff` (`signoff-15`, again in `signoff-16`), with every own check and both
  configurations' release bars passing.
- Release 2.3's spare cells are placed and routed within the margins. SIGNOFF PASS under the
  configuration of 2.3, its goals, the rule check, skew, tree slew, capture and the other own checks
  of 2.2 pass on it, and every register has a gate cluster within 12 um.

Open:

- Release 2.3 misses one item of the spare-cell report. The full clusters, whose spare flops need a
  clk_pix leaf with room (at most 10 sinks with them), reach 1,094 of 8,601 registers within 25 um.
  The tree stage filled its leaves to 12 sinks, and a new spare leaf buffer would tap a FIXED clock
  wire (review SP-7, and the plan, Spare cells). Three forms of the room rule and two planners
  were tried (runs `spare-1`, `spare-2`, and the plan's count at 12 and 14 sinks), and none reaches
  every register: the best under the rule is this one, and 14 sinks would still leave 2,764
  registers out of reach. The miss stands in `signoff/pending`, and 2.2 stays the hand-off.
- The release bars of 2.3 have not finished (17 of 26 planted faults run in `signoff-16`), and 2.3
  was signed in a second command on the same build rather than in one `make signoff`.
- The bump map behind the IR feed points needs the top-level owner's confirmation (integration
  notes, Power and IR drop).
- The capture check runs without SRAM delays and without timing checks in Icarus, and outside the
  crossings its coverage rests on random bits (verification notes).

## Releases

| Release | Commit | Run | What changed for the chip |
|---|---|---|---|
| 1.0 | c2b4bb4 | `signoff-7` | First views and pin order, on the 523.2 x 87.21 um outline, not signed off. |
| 1.1 | 473851a | `signoff-10` | First signed-off hand-off on the same outline. The rule check reports zero. |
| 2.0 | 0f6599b | `signoff-12` | Outline 518.4 x 86.4 um on the chip's grids, every pin on the chip's M4 or M6 tracks. |
| 2.1 | 7e20563 | `signoff-13` | The layout of 2.0, signed off with the capture check. |
| 2.1.1 | 7f8ebba | `signoff-14` | The layout of 2.0. The views' first line names the signed DEF and netlist. |
| 2.2 | a6c32f9 | `signoff-15`, again in `signoff-16` | Register `DARK_LEVEL` at address 2. The outline, pins and port budgets stay, and the chains are six flops longer. |
| 2.3 (not signed off) | 85818be | `signoff-16` | 2,524 spare cells in 5 full and 266 gate clusters, 10 spare flops on clk_pix leaves. No change of function, pins, outline or chains. |

The chip team receives the LEF, the Liberty models at SS, TT and FF and the pin order of the
hand-off in `views/release-2.2/`, rebuilds the GDS, netlist, SPEF and constraints with
`make dark-views`, and reads the integration notes. The rule reports of 2.2 and 2.3 are in `runs/rules-signoff-16.txt`.
The stall budget in the interface document now charges every cycle of `out_ready` low, in blanking
too, and is 9 beats where `clk_fab` can run up to 0.5% slow (review IF-1, run `egress-1`). The
block is unchanged, so this holds for every release, and the interface document and integration
notes from commit d5f1a1e on supersede those of the release commits.

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command of `.ci/run`: design, bench, coverage and mutants (and the lock where one is found), the FIFO and egress bench, the patched copy of 2.2, the flow through placement, early sign-off and the floorplan check |
| `make signoff` | builds and signs off 2.1.1, 2.2 and 2.3 in turn, each under its configuration in `signoff/` with our own checks, each ECO beside the previous sign-off; logs in `build/logs/` |
| `signoff run signoff/cashew_pol.toml --release -j 6 --out build/signoff/release` | the release bars, run after `make signoff` in the same checkout, and the same for `cashew_pol_dark.toml` and `cashew_pol_spare.toml` with `-j 3` and their own `--out` |
| `make place`, `make final`, `make eco` | release 2.1.1: synthesis to placement, then clock trees, routing and GDS, then the timing ECO whose result is the signed database |
| `make dark`, `make spare` | the ECO of 2.2 on that database, then the spare cells of 2.3 on it |
| `make views`, `make dark-views`, `make spare-views` | the views of each release, checked against each other and the track grids (`update-` targets copy them into `views/`) |
| `make pictures`, `make dark-pictures`, `make spare-pictures` | layout pictures |
| `tests/latency/run.sh`, `tests/egress/run.sh`, `tests/xcheck/run.sh`, `tests/scan/run.sh`, `tests/capture/run.sh` | latency, the FIFO and egress against the stall budget, four-state reset, scan shift and capture with back-annotated delays |

`build/` is a plain folder or a link to an empty one, and a stage is redone when the content of its
inputs changes. A release run starts from an empty build folder in a clone placed where the locked
limits are found, since `lock` is judged only there.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking, ECOs and spare cells
- `doc/interface.rst`: ports, registers, packets, arithmetic and resets
- `doc/integration.rst`: notes for the chip team
- `doc/verification.rst`: the model, the testbench, mutants and what is not tested
- `doc/design_review.rst`: the plan's reviews and what covers each finding
- `runs/runs.rst`: the table of runs and the release history, with a record of each run that decided something
