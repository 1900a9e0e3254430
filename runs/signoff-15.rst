Run signoff-15: release 2.2, the dark-site mask as an ECO, with its base release 2.1.1
=====================================================================================

Run ``signoff-15`` signs off release 2.2. It is one ``make signoff`` from a clean checkout: the
flow rebuilds release 2.1.1 and signs it off under ``signoff/cashew_pol.toml``, then adds the
dark-site mask to that signed database as an ECO (``make dark``) and signs the ECO database off
under ``signoff/cashew_pol_dark.toml``. The release bars of both configurations ran in the same
checkout afterwards.

The run was started as ``signoff-14`` was, in a fresh clone placed where the locked limits are
found, with an empty build folder and an empty ``HOME``, at commit a6c32f9, with the thread counts
that the flow's settings pin (eight for the base's stages, four for the ECO's):

.. code-block:: sh

   git clone <project> <checkout beside the locked limits>    # at a6c32f9
   cd <checkout beside the locked limits>
   ln -s <empty folder> build
   make signoff
   signoff run signoff/cashew_pol.toml --release -j 6 --out build/signoff/release
   signoff run signoff/cashew_pol_dark.toml --release -j 3 --out build/signoff/release-dark

Each release bar run started once the command of its configuration in ``make signoff`` had
finished, beside the own checks that follow it. ``make signoff`` ran from 00:33 to 04:06
(3 h 33 min, at most 17.4 GB resident): release 2.1.1's build and sign-off to 02:43, the patched
synthesis and the ECO stage to 03:10, the views of 2.2 to 03:14, and the ECO's sign-off command and
own checks to 04:06.

The databases
-------------

The base's ``7_eco.odb`` has sha256 c5ca256d..., a third value after those of ``signoff-12`` and
``signoff-14`` (7052652e...) and ``signoff-13`` (5fddbab0...). Its DEF (ec7b48fc...) and netlist
(acae968d...) are those of the three earlier runs, so ``rebuilt`` passed on the views of release
2.1.1. The cause of the database's byte difference is the one found in ``signoff-14``; this run's
database was not decoded.

The ECO's DEF and netlist have sha256 da335529... and bf8c6e5e..., the values that the first line
of the views of 2.2 names, so ``rebuilt`` passed on them too. The same two values came from three
starting databases with three different byte contents: that of ``signoff-13`` in the development
run ``dark-6``, that of ``signoff-14`` in a trial of the ECO stage at a6c32f9 run beside this run
(the stage's commands by hand, in a scratch folder with a copy of ``signoff-14``'s build), and
this run's own. The layout picture that ``make dark-pictures`` drew from the ECO database,
``runs/signoff-15-new-cells.png``, is byte for byte that of ``dark-6``: new flops blue, added
logic orange, repair buffers green and tap buffers red, over the frozen cells in grey.

.. image:: signoff-15-new-cells.png

The ECO stage's own summary:

.. code-block:: text

   dark_eco: 555 cells new after repair, 747 nets changed, 215 wires destroyed (23 cut on a pin)
   dark_eco: 1 access pads near clock wires, none of them used by the pin's wire
   dark_eco: worst clock slew 58.7 ps at SS on clock_tap_net_7_2 (limit 60.0 ps)
   dark_eco: through the new cells, worst setup at SS 188.3 ps (8_dark_routed.txt)
   dark_eco: through the new cells, worst hold at FF 19.7 ps (8_dark_routed.txt)

Release 2.1.1, the base
-----------------------

The sign-off command under ``signoff/cashew_pol.toml``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  slack        36 of 36 items passed, 405 s
   PASS  routing      6 of 6 items passed, 775 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cashew_pol: 29 passed; not applicable: frozen, antenna, levels, faults, record

(eight of the 29 lines shown). Every own check passed (``signoff: all passed`` at the end of
``make signoff-base``), each with the figures of ``signoff-14``:

.. code-block:: text

   RULES PASS                          (clock_layers 0, padding 0, reserved_tracks 0)
   SKEW PASS                           (67.4 ps SS, 50.5 ps TT, 41.8 ps FF; tree slew 58.7 ps at SS)
   VT PASS, SRAM_POWER PASS, floorplan all items pass (56.34% of the core)
   latency lane0 29 lane1 29, XCHECK PASS, SCAN PASS (chains of 1,068 and 1,069 flops)
   CAPTURE PASS at SS and FF

Release 2.2, the ECO
--------------------

The sign-off command under ``signoff/cashew_pol_dark.toml``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  frozen       8 of 8 items passed, 296 s
   PASS  slack        36 of 36 items passed, 361 s
   PASS  equiv        6 of 6 items passed, 708 s
   PASS  routing      6 of 6 items passed, 778 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS cashew_pol-dark: 30 passed; not applicable: antenna, levels, faults, record

(eight of the 30 lines shown). ``frozen`` was judged against the base's ``7_eco.odb`` of this run,
and ``equiv`` proved the ECO database equal to the resynthesized patched RTL
(``build/eco/1_synth.v``). The own checks of ``make signoff-dark``:

.. code-block:: text

   DARK ECO PASS            (353 FIXED nets, 0 without a wire; chains of 1,074 flops and one of 1,075,
                             each with its lockup latch; 48 of 48 new flops under their gates)
   RULES PASS               (clock_layers 0, padding 0, reserved_tracks 0)
   SKEW PASS                (66.9 ps SS, 49.6 ps TT, 41.0 ps FF; tree slew 58.7 ps at SS)
   VT PASS                  (slvt_share_pct 0.16)
   SRAM_POWER PASS          (rows under 4.0 mW: 0)
   floorplan                all items passed (56.49% of the core)
   latency lane0 29 lane1 29   (patched copy)
   XCHECK PASS              (777 clk_fab edges, 0 with an unknown control output; patched copy)
   SCAN PASS                (the ECO's chain report)
   SS: 25779 bits compared (772 unknown in the zero-delay run), 0 mismatches at 0 flops
   FF: 25779 bits compared (772 unknown in the zero-delay run), 0 mismatches at 0 flops
   CAPTURE PASS at SS and FF   (19 first stages watched, 1310 s)
   signoff-dark: all passed

Release bars
------------

Release 2.1.1's configuration:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       14 of 14 items passed, 4580 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cashew_pol: 31 passed; not applicable: frozen, antenna, levels

Release 2.2's configuration:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 1933 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 303 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cashew_pol-dark: 32 passed; not applicable: antenna, levels

These bars at a6c32f9 carry only the three planted faults of the ECO's own check. Commit d398dee
adds to the ECO's configuration the base's faults of the other own checks, planted in the ECO
database, its reports or the patched copy (``tests/faults/on_dark.sh``, ``on_dark_source.sh``),
fourteen in all. Its release bars then ran again in the same checkout, brought to d398dee, on the
build of this run (``signoff run signoff/cashew_pol_dark.toml --release -j 8``, 04:34 to 06:01):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 304 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       17 of 17 items passed, 4015 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cashew_pol-dark: 32 passed; not applicable: antenna, levels

Each of the fourteen failed its check on the ECO's files with the text that the configuration
names, for example ``RULE reserved_tracks FAIL: 1 violations``, ``clk_pix skew_ps 228.6 (limit 80)
FAIL`` in shift mode, ``latency lane0 43 lane1 43``, ``777 clk_fab edges checked, 777 with an
unknown control output``, ``chain 7: 1074 flops ... 142 errors`` and ``CAPTURE FAIL at SS`` and
``at FF``, while the same commands passed on a clean copy (the capture check in 1,253 s).

Before and after
----------------

Release 2.1 is run ``signoff-13``. ``signoff-14`` and the base of this run gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.1 (``signoff-13``)
     - release 2.2 (``signoff-15``)
   * - setup at SS, func
     - +25.1 ps
     - +25.0 ps, on the same path of lane 0's calibration
   * - setup at TT and FF, func (output paths)
     - +89.5, +119.1 ps
     - +89.5, +119.1 ps
   * - setup at SS, TT, FF, shift
     - +604.0, +694.1, +749.2 ps
     - +602.3, +692.7, +747.9 ps
   * - hold at SS, TT, FF (func and shift alike)
     - +41.0, +28.2, +19.1 ps
     - +40.9, +26.1, +17.7 ps
   * - clk_pix skew SS, TT, FF (own check)
     - 67.4, 50.5, 41.8 ps
     - 66.9, 49.6, 41.0 ps
   * - worst clock-tree slew at SS
     - 58.7 ps
     - 58.7 ps
   * - clk_pix mean arrival at the registers, SS
     - 437.9 ps
     - 440.0 ps
   * - port skew, func and shift
     - 20.4, 37.9 ps
     - 21.2, 37.9 ps
   * - registers, placed cells, cell area
     - 8,545, 85,800, 10,593.5 um2
     - 8,593, 86,355, 10,659.9 um2
   * - utilization that sign-off measures
     - 56.34%
     - 56.49%
   * - wire length (M6 of it)
     - 475,607 um (104,815 um)
     - 492,409 um (109,368 um)
   * - IR drop, VSS and VDD
     - 1.39% (9.7 mV), 0.85% (6.0 mV)
     - 1.39% (9.7 mV), 0.86% (6.0 mV)
   * - power (workload, TT)
     - 63.6 mW
     - 63.9 mW
   * - frozen check: added, removed, moved, resized, nets rerouted
     -
     - 555, 0, 0, 0, 827 (goals 700, 0, 0, 40, 1,200)
   * - scan chains
     - 1,068 and 1,069 flops
     - 1,074 and 1,075 flops
   * - capture, bits compared
     - 25,635
     - 25,779
   * - rule check
     - 0, 0, 0
     - 0, 0, 0

The 1.4 ps of hold lost at FF and the 2.1 ps at TT sit on a scan link of release 2.1, from
``g_lane[0].u_divide.aop[0][11]`` through its hold buffer into ``g_lane[0].u_cordic.out_angle[10]``,
whose capturing flop's leaf took three of the ECO's flag flops (``runs/dark-eco.rst``). The
floors of review DM-4 are +17.1 ps of setup and +6.8 ps of hold. The 0.1 ps of setup is on the
worst path of release 2.1, whose cells and wires the ECO did not change.

Worst paths
-----------

Made with ``scripts/path_excerpt.py`` from the sign-off command's reports of the ECO
(``build/signoff/cashew_pol_dark/timing/<mode>/<corner>/``). Each line is the incremental delay,
the arrival in ps and the pin, from the launching flop's clock pin on, and a long path shows its
first four and last three pins. In shift mode the worst setup is the reset input's path under its
``set_max_delay``, and the worst hold is the same path as in functional mode.

.. code-block:: text

   func, setup at SS: slack +25.0 ps, group clk_pix, 15 paths in the report
     from g_lane[0].u_calib.coefficient[0][10]$_DFF_P_
     to   g_lane[0].u_calib.product[0][32]$_DFF_P_
           2.0   485.2 ^ g_lane[0].u_calib.coefficient[0][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          77.8   563.0 ^ g_lane[0].u_calib.coefficient[0][10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          88.5   651.5 ^ place8085/Y (BUFx3_ASAP7_75t_R)
          55.3   706.9 v _094166_/Y (NOR2x1_ASAP7_75t_R)
       ... 20 pins more
          30.9  1344.8 v _094397_/Y (OA21x2_ASAP7_75t_L)
          33.3  1378.1 ^ _094398_/Y (XNOR2x2_ASAP7_75t_L)
           0.1  1378.2 ^ g_lane[0].u_calib.product[0][32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   func, hold at FF: slack +17.7 ps, group clk_pix, 10 paths in the report
     from g_lane[0].u_divide.aop[0][11]$_SDFF_PP0_
     to   g_lane[0].u_cordic.out_angle[10]$_DFF_P_
           1.2   257.4 ^ g_lane[0].u_divide.aop[0][11]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
          29.1   286.5 v g_lane[0].u_divide.aop[0][11]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
          14.3   300.8 v hold11747/Y (BUFx2_ASAP7_75t_R)
           0.1   300.8 v g_lane[0].u_cordic.out_angle[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   shift, setup at SS: slack +602.3 ps, group path delay, 7 paths in the report
     from rst_fab_n (input port clocked by clk_pix)
     to   u_fab_reset.stage1$_DFF_P_
          19.7    19.7 ^ rst_fab_n (in)
          40.3    60.0 ^ wire1564/Y (BUFx16f_ASAP7_75t_R)
          68.5   128.5 ^ place8199/Y (BUFx3_ASAP7_75t_L)
          59.7   188.2 ^ place8198/Y (BUFx3_ASAP7_75t_L)
          85.0   273.2 ^ place8197/Y (BUFx3_ASAP7_75t_L)
         104.5   377.8 v _128273_/Y (INVx1_ASAP7_75t_R)
           0.0   377.8 v u_fab_reset.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   shift, hold at FF: slack +17.7 ps, group clk_pix, 5 paths in the report
     from g_lane[0].u_divide.aop[0][11]$_SDFF_PP0_
     to   g_lane[0].u_cordic.out_angle[10]$_DFF_P_
           1.2   257.4 ^ g_lane[0].u_divide.aop[0][11]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
          29.1   286.5 v g_lane[0].u_divide.aop[0][11]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
          14.3   300.8 v hold11747/Y (BUFx2_ASAP7_75t_R)
           0.1   300.8 v g_lane[0].u_cordic.out_angle[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)

Not checked in this run: the bump map of the IR analysis is still the assumed one.
