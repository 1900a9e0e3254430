Cashew-POL verification
=======================

The block is verified against a bit-exact reference model and a self-checking top-level testbench.
The model (``model/cashew_model.py``) was written from the interface specification before the RTL.
``model/gen_cases.py`` turns it into the bench's stimulus and expected beats under
``tests/cases/``, and the generated files say so in their first line. The testbench
(``tb/cashew_pol_tb.sv``) was written from the specification and those cases, by someone other than
the RTL's authors, and sees only the block's ports.

Reference model
---------------

The model works a word at a time and gives the beats and the status flags that must leave the
block. It covers packets and their malformed cases, the register file, line framing and priming,
resets of clk_pix given cycle by cycle, the aligner, the interpolator with its segment edges,
calibration with parity, the CORDIC, the divider and packing. It does not model internal timing, the
clk_fab side (stalls, overflow and clk_fab resets) or scan. ``python3 model/test_model.py`` runs its
self-checks.

``model/accuracy.py`` compares the integer arithmetic with floating point over 100,000 random
sites with near-nominal calibration. Errors are in output codes.

.. list-table::
   :header-rows: 1

   * - Sites
     - DoLP max
     - DoLP rms
     - AoP max
     - AoP rms
   * - all (S0 above 0)
     - 63.35
     - 1.38
     - 10.00
     - 0.44
   * - S0 and vector length at least 256
     - 1.02
     - 0.52
     - 0.66
     - 0.30

The large DoLP errors all come from very small S0, where the rounding of S0 itself dominates.

Testbench runs
--------------

Each run is a plusargs entry in ``design.json``. The checker takes the expected lines in order. A
run that cuts lines itself (clk_fab reset, overflow) may lose a line or end one early without
``out_last``, and every beat that arrives must still equal the expected beat at its place. The bench
also checks the valid/ready rules at the port, that ``out_valid`` and ``stat_err`` are 0 in clk_fab
reset, and ``stat_err`` at checkpoints that the model places where the flags are stable.

An emitted line that is cut at the input is listed apart from the whole lines, in ``cut_lines.hex``
and ``cut_beats.hex``, with the beats that the specification fixes. After a framing error these are
all the beats whose four columns arrived, with the last column taken as column 2,047, and the line
must send exactly these. A clk_pix reset clears the pipeline and the FIFO, so any
number of the completed beats may be lost. The beat that holds the last column also depends on how
many words the reset synchronizer still takes. For such a line the checker compares the beats whose
last column's right neighbor arrived before the reset, and holds the rest to the count of completed
beats and to ``out_last`` low. Each beat is compared in all 162 bits, flags included. A line cut by
the bench's own clk_pix reset in a stream run is checked as the first beats of its whole line.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it shows
   * - ``test=workload``
     - workload
     - a full calibration load, then 12 lines with 80-cycle blanking and ``out_ready`` always high;
       prints ``FIGURE line_rate_khz`` measured at the port, and gives the activity for power
   * - ``test=config``
     - config
     - every packet form, a load in the last blanking cycle before a line, a configuration word
       during active pixels, a reserved opcode, stray payload, cut packets, unused addresses,
       ``STATUS_CLEAR``, a two-line delay
   * - ``test=framing``
     - framing
     - a short line that ends inside a beat, a line cut by a start-of-line word, pixel words outside
       a line, a lost start-of-line word, a start-of-line word 15 cycles after a line
   * - ``test=delay``
     - delay
     - line delay changes and priming, no beat before ``cal_enable`` and priming, a parity error
       seen by lane 0
   * - ``test=arith``
     - arith
     - black pixels, saturated samples, clamps of S0, S1 and S2, DoLP 4,095, S1 = S2 = 0, and one
       parity error at a time in each group of each lane
   * - ``test=pixreset``
     - pixreset
     - a clk_pix reset of minimum length in mid-line, a header in the first cycle that is taken, a
       reset that ends just after a load's header, two resets back to back
   * - ``test=fabreset``
     - stream
     - clk_fab resets alone in mid-line and close before a line's first beat, with a transfer in the
       first cycle after each
   * - ``test=stalls``
     - stream
     - ``out_ready`` patterns within the stall budget across line ends, then one beyond it, which
       must set the overflow flag and cut one line
   * - ``test=resets``
     - stream
     - clk_fab resets swept over eight phases of a transfer, and both resets together in mid-line
   * - ``test=pixsweep``
     - stream
     - clk_pix resets at five phases after a line's input ends, three of them overlapped by a
       clk_fab reset

All ten runs together simulate in about 3 s of wall time in Verilator.

Dark-site mask (release 2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of release 2.2 and its two cases are kept as ``eco/dark_level_bench.patch``, applied to a
copy of ``tb/`` and ``tests/cases/`` in ``build/eco/src/``, where the patched bench reads its cases.
``model/gen_cases.py --out build/eco/src/tests/cases darkmask darkline`` writes them. Release 2.1's
cases must give the same output on the release 2.2 model, so their runs show that ``DARK_LEVEL`` = 0
changes nothing, and the config case's write to address 2 moves to address 5 in the patched bench.
``test=darkmask`` covers levels of 200, 65,535 and 40,000, bits 31:16 ignored, S0 at and one below
the level in both lanes, dark and lit sites in one beat, S0 = 100 with S1 = S2 = 0 (AoP 1,136
unmasked), a dark site at AoP 3,999, and a clk_pix reset in mid-traffic after which the next line is
unmasked. ``test=darkline`` writes the level just after a line and then starts a line after short
blanking, after a cut and after exactly 16 cycles, and the generator checks that the last beats of
the earlier line would differ under the new level. It then writes 8, 7 and 1 cycles before a line.
Where the order is free the case gives the line under both values, and the bench accepts either but
not a mix. We ran all twelve runs through ``signoff run --only design,bench`` with a configuration
in ``build/`` that points at the copy (2.8 s of simulation):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.1 RTL
     - Release 2.2 RTL (``eco/dark_level_rtl.patch``)
   * - the ten runs above
     - pass
     - pass
   * - ``test=darkmask``
     - fail at line 0 beat 32 (S0 100 sent with AoP 1,136)
     - pass
   * - ``test=darkline``
     - fail at line 1 beat 0 (S0 3,799 sent with DoLP 1,097 at a level of 4,000)
     - pass, both open lines took the later value

Under the ECO's configuration, coverage and mutants of the patched RTL passed at the bars of
release 2.1 (``signoff run signoff/cashew_pol_dark.toml --only coverage,mutants``, 14 s and 112 s).
The two control mutants that survive are the two of release 2.1 in the table below.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - ``tests/latency/run.sh``
     - cycles from the input port register to the FIFO write for every column of the workload, for
       both lanes, against 42
   * - ``tests/egress/run.sh``
     - the FIFO and egress in Verilator, written to in each line's window: ``out_valid`` at the third
       ``clk_fab`` edge after a write into an empty FIFO (64 writes at eight phases), 18 beats kept
       and the rest of the line dropped with ``out_ready`` low through a line, and no beat lost with
       receivers that keep the interface's stall count at its limit, at 625 MHz and 0.5% fast (12
       beats) and 0.5% slow (9 beats), six phases each
   * - ``tests/xcheck/run.sh``
     - a four-state Icarus run from all-X registers with both resets at minimum length and a line
       before calibration is loaded: no control output is unknown at any clk_fab edge after reset
   * - ``scripts/check_rules.tcl``
     - the manufacturability rules on the routed database
   * - ``scripts/check_skew.tcl``
     - clk_pix skew over every sink and clock slew at each corner
   * - ``scripts/check_vt.tcl``
     - SLVT share of instances
   * - ``scripts/check_sram_power.py``
     - every SRAM counted at 4 mW or more in the power instance table, with the limits' addition
   * - ``scripts/check_floorplan.tcl``
     - utilization, keep-outs, reserved tracks, pin sides, macro orientation, routing layers
   * - ``tests/scan/run.sh``
     - shifts a pattern through all eight chains of a stitched netlist in Icarus and checks it at
       ``scan_out``, with the inversion that each chain's SDFH stages give
   * - ``tests/capture/run.sh``
     - three scan capture cycles of the signed netlist with SS and FF delays from OpenSTA, two of
       them aimed at the clock-domain crossings, against a zero-delay run (below)
   * - ``scripts/check_dark_eco.tcl``
     - on the database of the dark-site ECO: every FIXED net keeps its wire, each chain traced in
       the netlist matches the ECO's chain report and has one lockup latch, the chains stay within
       one flop of each other, and each of the 48 new flops sits under the gate that it must

Each was seen to fail once on a bad input, as recorded with the change that added it. For
``scripts/check_dark_eco.tcl`` the three planted faults of the ECO's configuration were each run
on a copy of the database of the development run ``dark-1`` and failed the item under test: a
flag flop of lane 1 on a leaf of the register file's gate (``flop_gates``), the wire of
``clk_fab`` destroyed (``fixed_wires``), and a ``dark_level`` flop taken out of chain 7
(``chain_7``, 1,073 flops against 1,074 in the report, and ``chain_balance``, spread 2).

The ECO's configuration also plants the base's faults of the other own checks in the ECO's own
files, so that each check is seen to fail on the ECO database and not only on release 2.1.1's.
``tests/faults/on_dark.sh`` runs a base fault script with the paths of the base's signed database
and reports turned into those of the ECO (``build/eco/8_dark.*`` and ``build/eco/reports/``), and
fails if the script names no such path or still names one of the base afterwards.
``tests/faults/on_dark_source.sh`` applies the base's RTL fault patches to the patched copy in
``build/eco/src``, where the ECO's latency and four-state checks read their RTL. Each command is
the check as ``make signoff-dark`` runs it. Both wrappers were seen to fail on a bad input: a fault
script that does not exist, one that names no path of the base, and a patch applied twice. In
the release bars of the ECO's configuration at commit d398dee on the build of ``signoff-15`` (``runs/signoff-15.rst``, Release bars) every one was caught (17 of 17).

Release 2.3 adds the spare-cell report, ``scripts/check_spares.tcl``, with one planted fault for
each of its items in ``signoff/cashew_pol_spare.toml``: a spare input left without a net, a spare
input moved to a functional net, a spare flop linked into chain 0, a spare flop moved to a far
leaf, a spare flop's leaf driven by a ``BUFx2``, the gate clusters near one register removed, and a
spare inverter swapped to ``INVx2``. Since the full clusters' reach fails on the clean database
(review SP-7), each fault's command judges only its own item (``SPARE_ITEMS``), as the rule check's
faults judge one rule. The fault scripts were each run on a copy of the database of run ``spare-1`` against
the whole report, before ``reach`` was split into ``reach_full`` and ``reach_gate``, and each
produced the FAIL line of its item, the reach fault then by removing full clusters. The release
bars of the configuration on run ``spare-2`` had not finished when this was written
(``runs/spare-2.rst``). ``tie_layers`` passes on the database of run ``spare-3``, and its planted fault
``spare_tie_above_m3`` gives one tie net an M4 wire; on a copy of ``spare-3``'s database the
report, judging that item alone, gave ``spares: FAIL tie_layers: spare_f0_tie has a wire on M4 at
(1.464, 46.023) um``. It has not yet run in the release bars: those of run ``signoff-16`` passed every other check and were stopped with 17 of the configuration's 26 faults planted (``runs/signoff-16.rst``). The configuration carries release 2.2's planted faults over to the spare-cell
database through ``tests/faults/on_spare.sh``, which, like ``on_dark.sh``, calls
``tests/faults/on_eco.sh`` with the ECO's database stem and report folder. The scan check counts
the scan flops of the netlist and fails unless each is in a chain or named by ``OUTSIDE``
(``spare_*`` for release 2.3), which the planted fault ``spare_scan_flop_outside_chains`` shows by
renaming one spare flop. On the netlists of releases 2.1.1 and 2.2 the count equals the chains'
8,545 and 8,593 flops.

In release 2.2 the latency and four-state checks run in the patched copy (``build/eco/src``),
which reads its own design file, so that they see the patch. On the patched RTL the latency is 29
cycles in both lanes and the four-state run sees no unknown control output at 777 ``clk_fab``
edges.

Capture with back-annotated delays
----------------------------------

In capture (``test_mode`` = 1, ``scan_en`` = 0) ``clk_pix`` drives both clock trees, and the clk_fab
tree gets the edge late. ``tests/capture/run.sh`` simulates that cycle on the signed netlist in
Icarus with delays and compares it with a zero-delay run of the same netlist and stimulus. The
bench loads three patterns into the eight chains at 100 MHz, gives each one capture pulse with
``scan_en`` low and unloads the result while the next pattern goes in. Every bit read at
``scan_out`` must equal the same bit of the zero-delay run. That run takes the cells' Liberty
functions, with 10 ps from clock to output in flops and latches so that its zero-delay clock tree
cannot race the data. ``make signoff`` runs the check on the signed netlist and SPEF, with the
zero-delay run and the SS and FF runs in three Icarus processes at once.

A late clock at a flop shows only where the flop's D input changes at the capture edge, and a
random load changes a given crossing's input in some patterns only. So pattern 0 is pseudo-random,
and patterns 1 and 2 are pseudo-random except for the 25 flops listed in
``tests/cases/capture/targets.txt``. In pattern 1 the write side runs, sees the read side's reset
and leaves its own, so it jumps to the zero phase and clears a write pointer of all ones, and
``rst_pix`` clears the status flags. Pattern 2 does the same on the read side with ``rst_fab``.
Between them every synchronizer's source changes at a capture edge. The bench learns from the
first load whether a chain inverts each targeted bit on its way in, and stops with an error if a
target does not hold its value after a later load. It also reads the D input of every first stage
(a flop named ``stage1``) at the falling edges before and after each capture pulse. The two reset
synchronizers are left out, since their input is a reset port that stays inactive in capture. The
check fails unless each of the other 19 first stages saw its D input change in at least one pattern
of the zero-delay run.

The delays come from OpenSTA. For each corner it reads the netlist, the SPEF, the shift-mode
constraints with propagated clocks and that corner's cell Liberty, removes every derate of the
constraints (5% on cell and net delays, 10% on the SRAMs) with ``unset_timing_derate``, and writes
an SDF. Each value in it is a min::max pair. The SS run takes the max of each pair and the FF run the
min (``iverilog -T``). Icarus finds SDF instances too slowly on a flat netlist, so the script
writes a small SDF for each cell and annotates it on that instance. A wire delay into a
combinational input is added to the cell's arcs from that pin, with the smaller of its rise and fall
values at FF and the larger at SS. A wire delay into a flop, latch or clock-gate pin becomes a
delayed copy of the net, so that the cell samples the net late. The cell models are the kit's
Verilog models without their timing checks.

The check fails if any of these holds:

- an input file or tool is missing, or a tool runs past its time limit (30 minutes, or 90 minutes
  for a simulation)
- OpenSTA reports an error, or a warning other than the kit's Liberty warning 1212
- a netlist cell whose model has a path is missing from the SDF, a model path lacks a rise or fall
  delay, or an SDF arc has no path in the model
- Icarus, run with SDF warnings on, prints anything but the bench's own lines, or reports fewer
  annotated cells than the SDF holds
- a simulated delay from a ``clk_pix`` edge to a ``scan_out`` change differs from OpenSTA's arrival
  (min at FF, max at SS) by more than 5 ps or 3%
- a targeted flop is not in the scan order or does not hold its value after its load
- a watched first stage saw no change of its D input at any capture edge of the zero-delay run
- a bit differs from the zero-delay run

The first runs of the check were on the netlist and SPEF of ``signoff-10``, one pattern with seed 1.
Both corners passed in 792 s of wall time. The zero-delay run (4.6 minutes) ran while the delays
were prepared, and then the two timed runs took 7.8 minutes (FF) and 8.4 minutes (SS) side by side.

.. list-table::
   :header-rows: 1

   * - Corner
     - Bits compared
     - Unknown in both runs
     - Mismatches
     - ``scan_out[4]`` delay, OpenSTA and simulated
   * - SS (max)
     - 8,545
     - 354
     - 0
     - 608.4 ps, 607.8 ps
   * - FF (min)
     - 8,545
     - 354
     - 0
     - 354.7 ps, 354.1 ps

The planted fault ``capture_clock_late`` raises the resistance into the clock pin of
``u_fifo.g_pointer_sync[0].u_to_read.stage1`` to 5.5 Mohm in the SPEF, which OpenSTA turns into
1.7 ns of wire delay at FF and 1.8 ns at SS. That flop then takes the Gray pointer bit that the
capture edge launches, and on the same netlist both corners failed, in 814 s:

.. code-block:: text

   FF: mismatch: pattern 0 chain 1 position 1023 (u_fifo.g_pointer_sync[0].u_to_read.stage1$_DFF_P_): timed 1, zero-delay 0
   FF: 8545 bits compared (354 unknown in the zero-delay run), 1 mismatches at 1 flops
   CAPTURE FAIL at SS: mismatches against the zero-delay run
   CAPTURE FAIL at FF: mismatches against the zero-delay run

In ``make signoff`` of run ``signoff-12`` the check, then with one random pattern, passed on the
signed netlist in 850 s. The release bars planted the fault on that netlist, and the check passed
with it, since that pattern left the pointer bit behind the delayed flop unchanged at the capture
edge (with seed 2 it failed there). The targeted patterns above came from that miss. Run
``capture-1`` tried them on the same netlist (``runs/capture-1.rst``):

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - signed netlist and SPEF of ``signoff-12``
     - pass at SS and FF, 25,635 bits compared with 0 mismatches (825 unknown in both runs), each of
       the 19 first stages changed at capture in 1 to 3 patterns
   * - the same with ``capture_clock_late`` planted
     - fail at SS and FF, one mismatch at the delayed flop in pattern 1
   * - the targets without their two exclusions
     - fail, no capture edge changed the D input of the two reset first stages

In ``make signoff`` of run ``signoff-13``, on a rebuild of the same layout, the check passed with
the same figures in 1,073 s, and its release bars caught the planted fault at both corners.

The check leaves these untested:

- The SRAM model has no delays. Its read data changes at its clock edge, and the wires into its pins
  are left out, so paths into and out of the macros carry no macro delay.
- No timing check (setup, hold, pulse width) is run. The models have them removed, and Icarus 13
  would not run them anyway, since it only warns that timing checks are not supported. A path
  fails only where the timed run captures a different value, so one that is short of the Liberty
  setup or hold time but still samples the right value passes.
- The SDF keeps one value per conditional arc. Conditional arcs beside an unconditional one are
  dropped, and a cell with only conditional arcs (the XOR and XNOR) takes the fastest of them at FF
  and the slowest at SS.
- Three patterns of 8,545 bits are simulated, and only the synchronizer crossings are aimed at.
  Whether any other flop's D input changes at a capture edge rests on the random bits. Each further
  pattern (``PATTERNS``) adds 1,069 shift cycles to every run.
- The bits that are unknown in both runs (825 of 25,635 on the netlist of ``signoff-12``) come
  from SRAM read data, which the model leaves unknown outside the cycle after a read, so those
  flops are not really compared.
- The first stages of the two reset synchronizers are not exercised, since their input is a reset
  port, which stays inactive in capture.
- TT is not simulated, and both corners use the one SPEF that the flow writes.

Mutants and coverage
--------------------

The mutants check of ``signoff`` draws 30 mutants over all modules and 20 more in control logic.
With the flag checkpoints and the per-group parity steps, the benches catch 30 of 30 and 18 of 20,
and cover every counted line and branch of the RTL. The two control mutants that survive cannot
change a port output, as argued below. Both were also run against every bench run with a hash of all
ports at every clk_fab edge, which was the same as without the mutant.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port can show it
   * - ``pol_calib``, lane 1, ``valid[2]`` inverted in the clock-gate enable ``site_active``
     - The enable then differs in two states only. With the pipeline empty it adds clock edges to
       data registers whose values are never used. With exactly one site at stage 2 and nothing else
       in flight, it holds that site until the next valid. A beat needs two consecutive valid
       cycles, so such a site never reaches the FIFO, and the half beat that it leaves is reloaded
       before any write.
   * - ``pol_cdc_fifo``, the read side leaves STOP without waiting for the write side
     - The read side then zeroes its pointer one clk_fab cycle early. The write side sees STOP
       first, since both cross through synchronizers of the same depth and STOP lasts a clk_fab
       cycle, which is longer than a clk_pix cycle, so it leaves RUN before the zero can be seen.
       ``read_valid`` is 0 in STOP and ZERO. With resets of at least the minimum length both
       versions are in the same state at release. A difference would need a reset shorter than the
       minimum or clk_pix slower than clk_fab, which was reasoned about and not simulated.

Not tested
----------

- The beat that holds the last column of a line cut by a clk_pix reset, and how many of that line's
  beats are lost. The specification leaves both open.
- The parity flag for a cut line when the table holds a bad word. The model refuses such a case.
- A pixel word outside a line less than 16 cycles before a start-of-line word that comes after full
  blanking.
- The edge from which words are dropped after ``rst_pix_n`` falls, and the edge at which a framing
  error sets its flag. The bench checks the beats and flags that follow, not the edges.
- ``period_ns`` other than 1.0 and clocks drifting against each other in the top-level bench.
  clk_fab is exactly 1.6 ns there, so the clocks repeat their relation every 8 ns, and the reset
  sweeps vary the phase on purpose. Only the bench of the FIFO and egress runs clk_fab 0.5% fast and
  slow.
- ``out_valid`` at the fourth ``clk_fab`` edge after a write that lands in the synchronizer's setup
  window, which a zero-delay simulation cannot show.
- A bound on the stall budget for every pattern of ``out_ready``. The bench of the FIFO and egress
  tries set and random receivers, which lost no beat up to 1.0 beat above the budget at 625 MHz and
  0.5% fast and 1.4 beats above it at 0.5% slow (run ``egress-1``).
- Resets shorter than the minimum length.
- What the capture check leaves out, as listed in its section above.
