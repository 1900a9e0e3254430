Runs dark-1 to dark-5: the dark-site ECO on the signed database
===============================================================

These runs develop the ECO stage of release 2.2 (``flow/dark_eco.tcl``) on the signed database of
release 2.1 as run ``signoff-13`` built it (``7_eco.odb`` sha256 5fddbab0..., whose DEF and netlist
are those of ``signoff-14``). Each ran the stage once at four threads, beside other work. ``dark-1``
to ``dark-4`` ran the stage by hand into a scratch folder, and ``dark-5`` is ``make signoff-dark``.
The mapped logic of ``eco/dark_site_logic.sv`` is the same in all of them: 342 cells, 48 of them
flops, 41.1 um2 before the scan flops' larger area.

dark-1: leaves by distance
--------------------------

The first trial put each new cell at the mean place of its pins, took for each flop the nearest
leaf of its gate with fewer than 12 sinks, and joined the new cells directly to the frozen nets.
The repair added 100 cells, and the detailed route went from 2,161 violations after its first pass
to 0. ``signoff run --only timing,frozen`` on the result:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 136 s
   FAIL  slack        30 of 36 items passed, 239 s
         fail hold/func/SS: -0.01583 ns (at least 0), g_lane[1].u_calib.coefficient[1][29]$_DFF_P_/QN to g_lane[1].u_cordic.dark[4]$_DFF_P_/SI
   FAIL  clocks       11 of 13 items passed, 366 s
         fail slew/func/TT: 99.508 ps (at most 60), u_ingress.dark_line[2]$_SDFFE_PN0P_/CLK; 25 of 8601 pins over
   figures: setup_slack_ns=0.012816 hold_slack_ns=-0.01583

Three causes. The leaf of ``dark[4]`` was a ``BUFx2`` with a few sinks, which two more flops took
from 45 to 106 ps of slew at SS, so the capture clock came late and the scan input missed hold. The
16 ``dark_line`` flops spread along 240 um between the ingress and the two lanes, each on the
nearest ungated leaf. And the reset register's output net took the reset of 32 new flops with its
wire, which cost 12 ps of setup on the reset path into a memory gate (+12.8 ps against +25.1 ps).
The scan shift check passed on the ECO's own chain report (1,074 and 1,075 flops), and the ECO's
own check passed. Its three planted faults were each run on a copy of this database and failed the
item under test.

dark-2: leaves with drive to spare
----------------------------------

Leaves now had to be driven by at least a ``BUFx4`` and to show at most 40 ps at SS. The flops stayed
where the mean of their pins put them, so some took leaves far away, up to 241 um for
``dark_line[9]``. The stage stopped on its own clock slew check after extraction::

   dark_eco: worst clock slew 218.7 ps at SS on clock_leaf_net_7 (limit 60.0 ps)

dark-3: tap buffers, flops at their leaves
------------------------------------------

Each of the 90 tapped frozen nets now gets one buffer by its register, which drives every new load,
and each flop moves to its leaf's buffer after the leaf is chosen, with the logic spread again
around the flops. The flops ended at most 2.9 um from their leaf buffers. The detailed route stopped
on a kept wire::

   [ERROR DRT-1231] Pin g_lane\[1\].u_divide.s0\[1\]\[5\]$_DFF_P_/SE does not have access point

This is the cut wire that the timing ECO of release 2.1 already handles, a kept wire left cut at a
worker's edge on a pin. The stage now routes such wires again, as ``flow/eco.tcl`` does.

dark-4: kept wires cut on a pin
-------------------------------

23 kept wires were cut on a pin and routed again, and the route ended at 0 violations. Hold was
+18.1 ps and setup +2.0 ps in the stage's own report, and the clock slew check stopped the stage::

   dark_eco: worst clock slew 61.2 ps at SS on clock_level1_194_net (limit 60.0 ps)

The setup path runs from ``g_lane[1].u_calib.coefficient[0][12]`` into a product register. Its
output net had taken the scan input of ``dark_line[11]``, 73 um away, because the new flop was
joined to the chain on the net that fed the next flop's scan input, which was this register's
functional output. ``clock_level1_194_net`` is a FIXED level-1 net of the clk_pix tree, whose slew
was 58.7 ps in release 2.1. Its wires did not change, so the extra slew comes from new wires beside
it. The stage now ends each such scan link on a buffer by the next flop, so that the functional net
keeps its length, and routes its own nets globally on M2 to M5, below the trunks and spines on M6
and M7.

dark-5: make signoff-dark
-------------------------

With both changes, ``make signoff-dark`` ran the stage and then the ECO's sign-off. The stage added
342 cells of logic, 90 tap buffers, 48 scan-link buffers and 58 repair buffers. 23 kept wires cut
on a pin were routed again, the route ended at 0 violations, and the worst clock slew at SS was
58.8 ps, on the same level-2 pin as in release 2.1. Through the new cells the worst setup at SS was
+143.3 ps and the worst hold at FF +18.0 ps. The sign-off command:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 291 s
   FAIL  electrical   11 of 13 items passed, 338 s
         fail slew/func/SS: 1 pins over; worst u_ingress.dark_line[6]$_SDFFE_PN0P_/D 0.3206 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 349 s
   PASS  equiv        6 of 6 items passed, 658 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL cashew_pol-dark (not signed off): 28 passed; failed: electrical, rebuilt

``rebuilt`` failed because the views of release 2.2 were not yet committed when the run started.
They were written from this database afterwards. Of the own checks, the ECO's check, rules,
skew and tree slew, Vt share, SRAM power, floorplan, latency and four-state on the patched copy,
and scan shift through the ECO's chains passed. The capture check stopped before its simulations::

   wire delay to g_lane[0].u_divide.aop[0][11]$_SDFF_PP0_.D has no pin
   problem: wire delays without a pin: 24

The stage had named the 24 new nets at the divider's D pins with bare brackets
(``dark_eco.lane0_aop_masked[11]``), so the written netlist made them bits of a bus
(``\dark_eco.lane0_aop_masked [11]``), which the check's parser does not read as one net. The stage
now escapes the brackets as the frozen netlist does. The slew is on the D net of ``dark_line[6]``,
whose hold multiplexer (an ``OA211x2``) stood 155 um west of the flop: the second spreading pass
pulled the multiplexer toward the ingress signals that it shares with the other 15, while the flop
sits at its leaf. The design repair had seen the net on placement estimates, under the limit. The
stage now repairs the new nets with 20% margins on slew and capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.1.1 (``signoff-14``)
     - ``dark-5``
   * - setup at SS, func
     - +25.1 ps
     - +25.0 ps
   * - hold at FF, func and shift
     - +19.1 ps
     - +17.7 ps
   * - hold at SS and TT
     - +41.0, +28.2 ps
     - +40.9, +28.2 ps
   * - setup at SS, shift
     - +604.0 ps
     - +602.2 ps
   * - clk_pix skew SS, TT, FF (own check)
     - 67.4, 50.5, 41.8 ps
     - 67.8, 50.8, 42.0 ps
   * - worst clock-tree slew at SS
     - 58.7 ps
     - 58.8 ps
   * - placed cells, cell area
     - 85,800, 10,593.5 um2
     - 86,338, 10,658.2 um2
   * - utilization that the floorplan check measures
     - 56.34%
     - 56.48%
   * - IR drop, worst rail
     - 1.39%
     - 1.39%
   * - power (workload, TT)
     - 63.6 mW
     - 63.9 mW
   * - frozen check: added, removed, moved, resized, nets rerouted
     -
     - 538, 0, 0, 0, 808
   * - scan chains
     - 1,068 and 1,069 flops
     - 1,074 and 1,075 flops

The 1.4 ps of hold lost at FF sits on a scan link of release 2.1, from
``g_lane[0].u_calib.partial[5][2]`` through its hold buffer into ``u_ingress.port_data[40]``. The
ECO did not touch that link, but the capturing flop's leaf (``clock_leaf_net_11``) took three
``dark_level`` flops, which delay its clock. The floor is +6.8 ps, so the loss is stated and
accepted, and the next worst hold path, +18.0 ps, runs from a new flag flop into its chain
successor.

dark-6: design repair with margins, nets named as the frozen netlist names them
-------------------------------------------------------------------------------

The stage repaired the new nets with 20% margins on slew and capacitance, and escaped the brackets
of the nets that drive the divider's D pins. It ran with ``make ECO=build/eco2 dark`` at commit
3508a90, and its outputs were then moved into ``build/eco`` with their stamps, where
``make update-dark-views`` and ``make signoff-dark`` ran on them. The repair added 75 buffers (555
cells in all), 23 kept wires cut on a pin were routed again, the route ended at 0 violations, and
the worst clock slew at SS was 58.7 ps. The sign-off command under the ECO's configuration:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 210 s
   PASS  electrical   13 of 13 items passed, 237 s
   PASS  slack        36 of 36 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  rtl          6 of 6 items passed, 591 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS cashew_pol-dark: 30 passed; not applicable: antenna, levels, faults, record

Every own check of ``make signoff-dark`` passed on the ECO database and the patched copy:

.. code-block:: text

   DARK ECO PASS                       (FIXED wires, eight chains of 1,074 and 1,075 flops, 48 flops under their gates)
   rule clock_layers 0, rule padding 0, rule reserved_tracks 0
   skew 66.9 ps SS, 49.6 ps TT, 41.0 ps FF; worst clock-tree slew 58.7 ps at SS
   slvt_share_pct 0.16, every SRAM at 4 mW or more, floorplan items all pass (56.49% of the core)
   latency lane0 29 lane1 29; 777 clk_fab edges checked, 0 with an unknown control output
   SCAN PASS
   SS: 25779 bits compared (772 unknown in the zero-delay run), 0 mismatches at 0 flops
   CAPTURE PASS at SS and FF   (19 first stages watched, 0 without a change at capture, 1215 s)

The release bars of the ECO's configuration then ran in the same folder
(``signoff run signoff/cashew_pol_dark.toml --release -j 3``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 260 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cashew_pol-dark: 32 passed; not applicable: antenna, levels

This is not the release of 2.2. The start was the database of ``signoff-13`` in a working build
folder, the stage ran at commit 3508a90 in a second folder and its outputs were moved, and the
release needs one clean ``make signoff`` of both configurations.

``equiv`` proved the ECO database equal to the resynthesized patched RTL (``build/eco/1_synth.v``),
whose synthesis renamed 193 registers of lane 1 and named the line copy after a CORDIC port; the
check paired them without a setting.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.1.1 (``signoff-14``)
     - ``dark-6``
   * - setup at SS, func
     - +25.1 ps
     - +25.0 ps, on the same calibration path
   * - hold at FF, func and shift
     - +19.1 ps
     - +17.7 ps
   * - hold at SS and TT, func
     - +41.0, +28.2 ps
     - +40.9, +26.1 ps
   * - setup at SS, shift
     - +604.0 ps
     - +602.3 ps
   * - placed cells, cell area
     - 85,800, 10,593.5 um2
     - 86,355, 10,659.9 um2
   * - utilization that sign-off measures
     - 56.34%
     - 56.49%
   * - IR drop, worst rail
     - 1.39% (9.7 mV)
     - 1.39% (9.7 mV)
   * - power (workload, TT)
     - 63.6 mW
     - 63.9 mW
   * - wire length
     - 475,607 um
     - 492,409 um
   * - frozen check: added, removed, moved, resized, nets rerouted
     -
     - 555, 0, 0, 0, 827 (bounds 700, 0, 0, 40, 1,200)
   * - scan chains
     - 1,068 and 1,069 flops
     - 1,074 and 1,075 flops

The 1.4 ps of hold lost at FF and the 2.1 ps at TT sit on a scan link of release 2.1, from
``g_lane[0].u_divide.aop[0][11]`` through its hold buffer into ``g_lane[0].u_cordic.out_angle[10]``.
The ECO did not touch that link, but the capturing flop's leaf (``clock_leaf_net_627``, under lane
0's CORDIC gate) took three flag flops, which delay its clock. The floor is +6.8 ps at FF, so the
loss is stated and kept. The setup loss of 0.1 ps is on the worst path of release 2.1, whose cells
and wires the ECO did not change. The layout picture with the new cells marked is
``runs/dark-6-new-cells.png``: new flops blue, the added logic orange, repair buffers green and tap
buffers red, over the frozen cells in grey.
