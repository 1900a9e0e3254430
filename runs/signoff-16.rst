Run signoff-16: releases 2.1.1, 2.2 and 2.3 from a clean checkout
==================================================================

Run ``signoff-16`` is ``make signoff`` of commit 85818be in a fresh clone placed where the locked
limits are found, with an empty build folder and an empty ``HOME``, as ``signoff-15`` was. It
rebuilds release 2.1.1 and signs it off, adds the dark-site ECO of release 2.2 and signs it off,
and adds the spare cells of release 2.3 and signs those off, each under its own configuration.
The release bars of the three configurations ran in the same checkout.

.. code-block:: sh

   git clone <project> <checkout beside the locked limits>    # at 85818be
   cd <checkout beside the locked limits>
   ln -s <empty folder> build
   make signoff
   make signoff-spare      # again, after the spare branch was killed (below)
   signoff run signoff/cashew_pol.toml --release -j 6 --out build/signoff/release
   signoff run signoff/cashew_pol_dark.toml --release -j 3 --out build/signoff/release-dark
   signoff run signoff/cashew_pol_spare.toml --release -j 3 --out build/signoff/release-spare

What happened
-------------

``make signoff`` ran from 03:53 to 07:01 (3 h 07 min) and ended with status 2. Releases 2.1.1 and
2.2 were built and signed off, each with ``signoff: all passed``. The spare branch failed in the
first part of the spare stage: the kernel's out-of-memory killer stopped the detailed route at
16.2 GB resident, 40% into its first pass::

       Completing 40% with 102 violations.
       elapsed time = 00:05:47, memory = 15655.93 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 26378 (openroad.bin) total-vm:16537012kB, anon-rss:16068028kB

The cause was ours. The release bars of 2.1.1 had been started at 06:03 beside the branches of
``make signoff`` (``signoff-15`` started them only after its sign-off commands), and with the
ECO's sign-off command (10 GB) and the base's bars (6.5 GB and their checks) beside the route, the
machine's 47 GB ran out. The design is not involved. The spare branch was then run again alone
in the same checkout (``make signoff-spare``, from 06:43), with the release bars' processes
marked as the first to be stopped on a shortage. So release 2.3 was signed in a second command
on the same build and not in one ``make signoff``.

The databases
-------------

Every database that the views name came back with the same DEF and netlist:

.. list-table::
   :header-rows: 1

   * - Release
     - DEF sha256
     - netlist sha256
     - equal to
   * - 2.1.1 (``build/cashew_pol/7_eco``)
     - ec7b48fc...
     - acae968d...
     - ``signoff-12`` to ``signoff-15``
   * - 2.2 (``build/eco/8_dark``)
     - da335529...
     - bf8c6e5e...
     - ``signoff-15``, ``dark-6``
   * - 2.3 (``build/spare/9_spare``)
     - d69fe01d...
     - 24a9079d...
     - ``spare-3``

The views' first lines name these values, so ``rebuilt`` passed in every configuration. The
layout picture that ``make spare-pictures`` drew from the spare-cell database is byte for byte
``runs/spare-2-clusters.png``: release 2.2's cells grey, the spare logic cells orange and the spare
flops blue.

.. image:: spare-2-clusters.png

Releases 2.1.1 and 2.2
----------------------

Both sign-off commands passed with the figures of ``signoff-15``, and every own check passed:

.. code-block:: text

   SIGNOFF PASS cashew_pol: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: all passed            (capture 0 of 25,635 bits differ at SS and FF, 1,704 s)
   SIGNOFF PASS cashew_pol-dark: 30 passed; not applicable: antenna, levels, faults, record
   signoff-dark: all passed       (capture 0 of 25,779 bits differ at SS and FF, 1,175 s)

Setup is +25.1 and +25.0 ps at SS, hold +19.1 and +17.7 ps at FF, and skew 67.4 and 66.9 ps at SS.
``--record`` wrote the figures into ``runs/signoff.csv`` of the clone, and the file came out equal
to the committed one.

Release 2.3
-----------

The spare stage's summary, the same lines as in ``spare-3``:

.. code-block:: text

   spare_eco: 2524 spare cells in 271 clusters, 5 clock leaves take spare flops
   spare_eco: legalization moved 0 spare cells
   spare_eco: spare flops lie at most 2.70 um from their leaf buffers
   spare_eco: 63 tie nets have wires above M1-M3
   spare_eco: 18420 covers on M4 M5 over 63 clusters, 2522 nets held FIXED
   spare_eco: chain lengths 1074 1074 1074 1074 1074 1074 1075 1074, as in release 2.2
   spare_eco: worst clock slew 58.7 ps at SS on clock_tap_net_7_2 (limit 60.0 ps)

The sign-off command under ``signoff/cashew_pol_spare.toml`` passed:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS cashew_pol-spare: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` was judged against this run's ``8_dark.odb``, with ports, pins, pin order, outline,
placement, clock tree and M8, V8 and M9 all at 0 changes. The goals are 2,524 cells added, 0
removed, moved or resized, and 285 nets rerouted (at most 431).

The spare-cell report passed every item but one:

.. code-block:: text

   spares: PASS mix: 271 clusters as their mixes, masters as planned
   spares: PASS floating_input: every spare input on a driven net
   spares: PASS functional_net: every spare input on its own tie net, every output open
   spares: PASS chain: 10 spare flops outside the 8 chains, tied low, QN open
   spares: PASS leaf: 10 spare flops on buffered clk_pix leaves within 3 um
   spares: PASS leaf_room: 5 leaves of spare flops, each within its room
   spares: FAIL reach_full: 7507 cases, aligned_a\[0\]$_DFF_P_ is 119.2 um from full cluster f2; ...
   spares: PASS reach_gate: worst 11.3 um to a gate cluster
   spares: PASS tie_layers: every tie net on M1-M3

The five leaves hold 3 to 8 sinks with their spare flops, at 14.8 to 24.9 ps of slew at SS, and the
flops sit 0.8 to 2.7 um from the leaf buffers. Four leaves are ungated and one is under lane 1's
CORDIC gate. The registers out of a full cluster's reach, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Out of reach
     - Farthest full cluster
     - Farthest gate cluster
   * - ``g_lane[0]`` aligner, calibration, CORDIC, divider
     - 326, 1,086, 585, 553
     - 158, 860, 507, 496
     - 154.7 um
     - 11.1 um
   * - ``g_lane[1]`` aligner, calibration, CORDIC, divider
     - 303, 1,067, 561, 532
     - 156, 813, 444, 532
     - 171.2 um
     - 11.3 um
   * - FIFO, egress, packer
     - 2,650, 172, 88
     - 2,650, 171, 88
     - 200.0 um
     - 10.5 um
   * - ingress, interpolator, top level and reset
     - 114, 52, 510, 1
     - 69, 52, 510, 1
     - 200.7 um
     - 10.9 um

Every other own check of ``make signoff-spare`` passed:

.. code-block:: text

   DARK ECO PASS       (353 FIXED nets, 0 without a wire; chains 1,074 and 1,075, spread 1)
   RULES PASS          (clock_layers 0, padding 0, reserved_tracks 0)
   SKEW PASS           (66.9 ps SS, 49.6 ps TT, 41.0 ps FF; tree slew 58.7 ps at SS)
   VT PASS             (slvt_share_pct 0.15)
   SRAM_POWER PASS, floorplan all items passed (56.94% of the core)
   latency lane0 29 lane1 29, XCHECK PASS (patched copy of release 2.2), SCAN PASS
   CAPTURE PASS at SS and FF   (0 of 25,779 bits differ, 989 s)

The target ended with ``signoff-spare: failed: spares``, the report's ``reach_full`` alone.

Release bars
------------

Release 2.1.1's configuration, started at 06:03 beside ``make signoff`` and finished at 07:40:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       14 of 14 items passed, 3989 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cashew_pol: 31 passed; not applicable: frozen, antenna, levels

Release 2.2's configuration, from 07:01 to 09:17:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 1904 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       17 of 17 items passed, 4878 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cashew_pol-dark: 32 passed; not applicable: antenna, levels

Release 2.3's configuration, started at 07:38 at three jobs, had passed every check but ``faults``
and ``record`` (``goals`` 9 of 9, ``frozen`` 10 of 10, ``rebuilt`` 5 of 5) and had planted 17 of its
26 faults by 09:35, when the run was stopped at the end of the working session. Its bars have not
finished, so the faults of the spare-cell report, ``spare_tie_above_m3`` among them, have not been
judged in a release run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.2 (``signoff-15`` and this run)
     - release 2.3 (this run)
   * - setup at SS, func
     - +25.0 ps
     - +24.5 ps, on the same path
   * - setup at TT and FF, func (output paths)
     - +89.5, +119.1 ps
     - +89.5, +119.1 ps
   * - clk_fab setup at SS
     - +357.5 ps
     - +357.4 ps
   * - setup at SS, TT, FF, shift
     - +602.3, +692.7, +747.9 ps
     - +602.3, +692.7, +747.9 ps
   * - hold at SS, TT, FF (func and shift alike)
     - +40.9, +26.1, +17.7 ps
     - +41.0, +26.1, +17.7 ps
   * - clk_pix skew SS, TT, FF (own check)
     - 66.9, 49.6, 41.0 ps
     - 66.9, 49.6, 41.0 ps
   * - worst clock-tree slew at SS
     - 58.7 ps
     - 58.7 ps
   * - clock pins
     - 8,611
     - 8,621
   * - placed cells, cell area
     - 86,355, 10,659.9 um2
     - 88,879, 10,857.3 um2
   * - utilization that sign-off measures
     - 56.49%
     - 56.94%
   * - wire length
     - 492,409 um
     - 494,130 um
   * - IR drop, VSS and VDD
     - 1.39% (9.7 mV), 0.86% (6.0 mV)
     - 1.39% (9.7 mV), 0.86% (6.0 mV)
   * - power (workload, TT)
     - 63.9 mW
     - 63.9 mW
   * - SLVT share
     - 0.16%
     - 0.15%
   * - frozen check: added, removed, moved, resized, nets rerouted
     - 555, 0, 0, 0, 827
     - 2,524, 0, 0, 0, 285
   * - rule check
     - 0, 0, 0
     - 0, 0, 0

The 0.5 ps of setup lost at SS is spread along release 2.2's worst path, whose cells did not
change. Five of its nets came out of the ECO with wires that load their drivers by 0.002 to
0.053 fF more (``_094299_`` and ``_094275_`` the most, about 0.2 ps each), and the arrival at the
flop is 0.6 ps later. The plan allows about 1 ps, and the floors are +17.1 ps of setup and +6.8 ps
of hold.

Worst paths
-----------

Made with ``scripts/path_excerpt.py`` from the sign-off command's reports of release 2.3
(``build/signoff/cashew_pol_spare/timing/<mode>/<corner>/``). The hold path of both modes is
release 2.2's, and the shift-mode setup path is the reset input's under its ``set_max_delay``.

.. code-block:: text

   func, setup at SS: slack +24.5 ps, group clk_pix, 15 paths in the report
     from g_lane[0].u_calib.coefficient[0][10]$_DFF_P_
     to   g_lane[0].u_calib.product[0][32]$_DFF_P_
           2.0   485.2 ^ g_lane[0].u_calib.coefficient[0][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          77.8   563.0 ^ g_lane[0].u_calib.coefficient[0][10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          88.5   651.6 ^ place8085/Y (BUFx3_ASAP7_75t_R)
          55.3   706.9 v _094166_/Y (NOR2x1_ASAP7_75t_R)
       ... 20 pins more
          30.9  1345.4 v _094397_/Y (OA21x2_ASAP7_75t_L)
          33.3  1378.7 ^ _094398_/Y (XNOR2x2_ASAP7_75t_L)
           0.1  1378.8 ^ g_lane[0].u_calib.product[0][32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   func and shift, hold at FF: slack +17.7 ps, group clk_pix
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

Not met or not checked
----------------------

- ``reach_full`` of the spare-cell report (review SP-7), which keeps release 2.3 from sign-off.
- Release 2.3 was signed in a second command on the same build, not in the one ``make signoff``.
- The release bars of release 2.3 did not finish (above).
- The bump map of the IR analysis is still the assumed one.
