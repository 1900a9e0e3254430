Runs spare-0 to spare-2: spare cells on the signed database of release 2.2
==========================================================================

These runs built the spare-cell stage of release 2.3 (``make spare``) and its sign-off
(``make signoff-spare``) on a rebuild of release 2.2 in the development checkout. The base and the
dark-site ECO were rebuilt from commit d5204c2 with ``make dark``, and their DEF and netlist came
out with the sha256 values that the views of 2.1.1 and 2.2 name (``ec7b48fc...``, ``acae968d...``,
``da335529...``, ``bf8c6e5e...``). None of these runs is a release run: ``make signoff`` from a
clean checkout, with all three configurations, has not been run for release 2.3.

The runs
--------

``spare-0`` tried the stage on release 2.1.1's routed database before its timing ECO
(``6_final.odb``), to exercise the plan, the placement and the two-round route. The planner's first
sites overlapped the padding of neighbouring padded cells, and legalization moved 163 spare cells
by a site or a row. The planner now keeps every padded cell's padding site free of other cells and
of their padding, and the stage stops if legalization moves a spare flop, since the nets that the
flops cut are taken from the planned sites. After that change legalization moved no spare cell.
The detailed route converged to 0 violations in four passes, in 16 minutes.

``spare-plan-1`` and ``spare-1`` ran the first planner on release 2.2's database: 27 full and 266
gate clusters, 3,096 cells. The spare-cell report failed three items on ``spare-1``:

::

    spares: FAIL leaf_room: clock_leaf_net_479 of spare_f20_flop_0 has 40.8 ps of slew at SS
    spares: FAIL reach: 4399 cases, aligned_a\[12\]$_DFF_P_ is 46.0 um from full cluster f6 ...
    spares: FAIL tie_layers: 75 cases, spare_f3_tie has a wire on M4 at (31.461, 75.360) um ...

On ``spare-1`` the sign-off command passed ``design``, ``frozen`` (ten items, with 54 changes of the
clock tree allowed by ``except``) and ``equiv`` (six items, against the resynthesized patched RTL of
release 2.2), and the frozen figures were 3,096 cells added and 356 nets rerouted. The review of
the changed plan (SR-1 to SR-7 in the review table) then found that the planner took leaves of any
gate and leaves of the clk_fab tree, that the leaf ceiling left no room for two clock pins, and
that the estimate read the changed leaves' old parasitics back. The planner now takes only
ungated leaves and leaves of the channel's main gate that reach clk_pix alone, under a ceiling of
34 ps before the edit.

``spare-plan-2`` is the corrected planner on the same database: 5 full and 266 gate clusters,
2,524 cells, 197.4 um2. Its table of three room rules is in the plan (Spare cells). ``spare-2`` is
that plan placed and routed. Its first start stopped in the second global route round:

::

    [ERROR GRT-0029] Pin g_lane\[0\].u_calib.g_bank\[0\].u_sram.u_macro/wd_in[124] does not have
    geometries below the max routing layer (M3).

An incremental start checks every pin against the top layer, so the second round now starts on
the block's own range and takes M2 to M5 only for its end. The stage then ran in 25 minutes:

::

    spare_eco: 2524 spare cells in 271 clusters, 5 clock leaves take spare flops
    spare_eco: legalization moved 0 spare cells
    spare_eco: spare flops lie at most 2.70 um from their leaf buffers
    spare_eco: 276 nets changed, 5 wires destroyed
    spare_eco: 5 nets cut by spare flops, 5 of their wires and 23 wires cut on a pin destroyed
    [INFO DRT-0199]   Number of violations = 0.
    spare_eco: chain lengths 1074 1074 1074 1074 1074 1074 1075 1074, as in release 2.2
    spare_eco: worst clock slew 58.7 ps at SS on clock_tap_net_7_2 (limit 60.0 ps)

.. image:: spare-2-clusters.png
   :alt: spare-2: spare cells over release 2.2 (grey), logic cells orange and spare flops blue

The spare-cell report
---------------------

On the routed database of ``spare-2`` the report passes six items and fails two:

::

    Spare cells by type (2524 cells, 5 full and 266 gate clusters)
    Tie nets: 271, shapes by layer: M1 4479, M2 13297, M3 6155, M4 292, M5 9
    spares: PASS mix: 271 clusters as their mixes, masters as planned
    spares: PASS floating_input: every spare input on a driven net
    spares: PASS functional_net: every spare input on its own tie net, every output open
    spares: PASS chain: 10 spare flops outside the 8 chains, tied low, QN open
    spares: PASS leaf: 10 spare flops on buffered clk_pix leaves within 3 um
    spares: PASS leaf_room: 5 leaves of spare flops, each within its room
    spares: FAIL reach_full: 7507 cases, aligned_a\[0\]$_DFF_P_ is 119.2 um from full cluster f2; ...
    spares: PASS reach_gate: worst 11.3 um to a gate cluster
    spares: FAIL tie_layers: 63 cases, spare_f3_tie has a wire on M4 at (334.005, 56.064) um; ...

The five leaves with spare flops have 3 to 8 sinks with them and 14.8 to 24.9 ps at SS after the
route, from 12.5 to 21.4 ps before. Four are ungated and one is under lane 1's CORDIC gate.

``reach_full`` is review SP-7: the tree stage filled its leaves to 12 sinks, so only 45 clk_pix
leaves have room for a spare flop under the specified rule, and of those only the ungated ones and
those of a channel's main gate may take one. No form of the room rule that the plan tried reaches
every register (7,507, 6,559 and 2,764 registers out of reach), and room near every register needs a
new tree. ``tie_layers`` is a miss of the stage: the global route keeps the ties on M2 and M3, but
the detailed router, which keeps the block's range so that it reads the kept wires above as before,
took M4 (292 shapes) and M5 (9) for 63 of the 271 tie nets. A detailed route of the tie nets on their
own with M3 as the top layer, before the cut nets, is the fix to try; it was not run.

Timing
------

The stage's own report on the extracted database, against release 2.2's (``build/eco/reports``):

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.2 (``make dark``)
     - ``spare-2``
   * - clk_pix setup at SS
     - +25.0 ps
     - +24.7 ps
   * - clk_pix hold at SS and FF
     - +40.9, +17.7 ps
     - +41.0, +17.7 ps
   * - clk_fab setup at SS, hold at FF
     - +357.8, +20.1 ps
     - +357.7, +20.1 ps
   * - worst clock slew at SS
     - 58.7 ps
     - 58.7 ps

Sign-off
--------

``make signoff-spare`` on the database of ``spare-2`` in the development checkout, beside the
release bars of the same configuration:

::

    SIGNOFF PASS cashew_pol-spare: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` passed its ten items (ports, pins, pin order, outline, placement, clock tree with
``except = ["spare_*"]``, and nothing on M8, V8 and M9), and ``equiv`` passed against the
resynthesized patched RTL of release 2.2. The goals fixed from ``spare-plan-2`` held:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ``spare-2``
   * - ``cells_added``
     - exactly 2,524
     - 2,524
   * - ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - 0, 0, 0
   * - ``nets_rerouted``
     - at most 431
     - 285

Against release 2.2 in ``signoff-15``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-15`` (release 2.2)
     - ``spare-2`` (release 2.3)
   * - clk_pix setup at SS, TT, FF (func)
     - +25.0 ps
     - +24.7, +89.5, +119.1 ps
   * - hold at SS, TT, FF
     - +40.9, +26.1, +17.7 ps
     - +41.0, +26.1, +17.7 ps
   * - shift setup at SS
     - +602.3 ps
     - +602.3 ps
   * - clk_pix skew at SS, TT, FF (own check)
     - 66.9, 49.6, 41.0 ps
     - 66.9, 49.6, 41.0 ps
   * - tree slew at SS (own check)
     - 58.7 ps
     - 58.7 ps
   * - port skew, shift
     - 37.9 ps
     - 37.9 ps
   * - placed cells
     - 86,355
     - 88,879
   * - utilization
     - 56.49%
     - 56.94%
   * - static IR drop, VSS
     - 1.39%
     - 1.39%
   * - power (workload, TT)
     - 63.9 mW
     - 63.9 mW
   * - wire length
     - 492,409 um
     - 494,117 um

Setup at SS lost 0.3 ps, within the 1 ps that the plan allows, and hold at FF is unchanged. The
worst setup path is release 2.2's and has no spare cell on it, and the 0.3 ps is the sum of the
stage's small changes around it (5 cut nets, 23 kept wires routed again and the spare flops' load
on 5 leaves); the path itself was not decoded. The floors (+17.1 and +6.8 ps) are kept.

Every own check of release 2.2 passed on the new database: the ECO check of release 2.2 (FIXED
wires, chains, flag flops' gates), the rule check (0, 0, 0), skew and tree slew with the spare
flops among the sinks, Vt share (0.15%), SRAM power, floorplan, latency and four-state reset on the
patched copy, scan shift (8,603 scan flops in the netlist, 8,593 in the chains and the 10 spare
flops named outside them, 0 errors) and capture (0 of 25,779 bits differ at SS and at FF). The
capture check first failed on the spare cells:

::

    FF: SDF ERROR: build/capture-spare/cells_FF/85211.sdf:1867726: Unable to match ModPath B -> Y in capture_tb.dut.spare_g9_nor_1
    CAPTURE FAIL at SS: SDF not applied cleanly (see build/capture-spare/timed_SS.log)

Icarus finds no path to an output that has no net, and every output of a spare cell is open. The
check now gives no delays to a cell whose outputs are all open (2,253 here, the 271 tie cells have
no arcs) and folds the wire delays into its inputs away with it, since such a cell drives nothing;
it then passed. This change of the check was not run again on the databases of releases 2.1.1 and
2.2, which have no such cell. The spare-cell report failed
``reach_full`` and ``tie_layers``, as above.

Release bars
------------

``signoff run signoff/cashew_pol_spare.toml --release -j 3 --out build/signoff/release-spare``
started at 18:42 beside ``make signoff-spare``, in the development checkout beside the locked
limits. By the end of the session it had passed 30 checks, ``lock`` and ``rebuilt`` (the committed
views of 2.3 against those just built) among them, and was running the planted faults. Its
verdict was not recorded, so no planted fault of this configuration has been seen caught in the
release bars yet. The bars started before the capture check's change below, so their copy of the
project may still carry the check that failed on the spare cells.

What was not run: ``make signoff`` from a clean checkout for the three releases, and a tie-net
route held to M3.
