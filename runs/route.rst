Scan chains, global and detailed route of the turned-macro floorplan
=====================================================================

These runs took the placement of run ``place-2`` (turned macros, run-time SRAM abstract of
``pin-access-3``) through scan stitching, the balanced clock tree of ``cts-3``, global and
detailed route and the finish stage. The plan has since moved to upright macros, so the
database is that of the superseded floorplan. The stage scripts do not depend on it.

Scan stitching (``stitch-1``)
-----------------------------

::

    scan_stitch: 8545 scan flops, 8183 on the clk_pix tree, 362 on the clk_fab tree
    scan_stitch: 21 synchronizers chained stage by stage
    chain 0 length 1068 lockups 1 first g_lane\[0\].u_align.sram_address\[7\]$_DFF_P_ last out_data\[60\]$_DFF_P_
    ...
    chain 6 length 1069 lockups 1 first g_lane\[0\].u_calib.product\[1\]\[33\]$_DFF_P_ last out_data\[133\]$_DFF_P_

Seven chains have 1,068 flops and chain 6 has 1,069. Each runs its clk_pix registers west to
east, then one lockup latch (``DLLx1``), then its share of the clk_fab registers. The scan shift
simulation (``tests/scan/run.sh``) passed on the stitched netlist before the tree, with 256 or
257 bits checked at each ``scan_out``, and failed as it should when the 500th scan input of the
netlist was tied low (chain 0, 134 errors).

Global route
------------

Run ``grt-1`` was stopped after the first routing pass::

    [WARNING GRT-0281] Net net7008 has a large fanout of 8611 terminals.

That net is ``scan_en`` after its input buffer. Repair leaves a net alone while case analysis
holds it, so the placement had no buffer tree on it. ``flow/global_route.tcl`` now frees
``scan_en`` and sets ``test_mode`` before routing, runs ``repair_design`` (131 buffers in one
net) and repairs hold as in shift mode (3,343 hold buffers, most on the scan inputs of the FIFO
entries), then sets both back.

Run ``grt-2``::

    Total          4931589        949242           19.25%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 679213 um

.. list-table::
   :header-rows: 1

   * - Figure (SS and FF)
     - after the tree (placement estimate)
     - global route, before repair
     - global route, after repair
   * - clk_pix setup WNS / TNS
     - +14.9 ps / 0
     - -77.7 ps / -1,633 ps
     - +4.9 ps / 0
   * - clk_pix hold WNS
     - +14.2 ps
     - -4.3 ps
     - +10.0 ps
   * - clk_fab setup / hold WNS
     - +359.0 / +14.7 ps
     - +349.4 / +14.7 ps
     - +349.4 / +14.7 ps
   * - overflow
     -
     - 0
     - 0
   * - cells, cell area, utilization
     - 89,132, 10,780 um2, 55.66%
     - 92,606, 11,079 um2, 56.33%
     - 92,676, 11,085 um2, 56.35%

Detailed route
--------------

Run ``route-1`` stopped at once::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

``flow/detail_route.tcl`` now takes the layers from ``set_routing_layers`` only. Run ``route-2``
took 1,555 s on eight threads::

    [INFO DRT-0195] Start 0th optimization iteration.   [INFO DRT-0199]   Number of violations = 17213.
    [INFO DRT-0195] Start 1st optimization iteration.   [INFO DRT-0199]   Number of violations = 2356.
    [INFO DRT-0195] Start 3rd optimization iteration.   [INFO DRT-0199]   Number of violations = 78.
    [INFO DRT-0195] Start 7th stubborn tiles iteration. [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 548859 um.
    Total number of vias = 813320.

Finish
------

``flow/finish.tcl`` placed 605,592 filler cells, wrote ``6_final.odb``, the DEF and the netlist,
and timed the block on parasitics extracted with the platform's rules, read once for each corner
(``reports/6_final_corners.txt``)::

    setup_clk_pix_SS_ps 19.0
    setup_clk_fab_SS_ps 368.1
    hold_clk_pix_SS_ps -27.4
    hold_clk_fab_SS_ps 39.2
    setup_clk_pix_FF_ps 387.5
    setup_clk_fab_FF_ps 547.2
    hold_clk_pix_FF_ps -11.5
    hold_clk_fab_FF_ps 14.9

Setup came out 14 ps better than at global route, and hold 37 ps worse at SS, on the extracted
clock wires. ``flow/eco.tcl`` (``make eco``) is written for that hold miss and was not run here.
The stage report counts the filler as cells (698,268 in ``reports/6_final.txt``); without it the
block has 92,676 cells and 11,085 um2 of cell area, 56.35% of the core with the macros.

The rule check (``scripts/check_rules.tcl``) on the routed database::

    rule clock_layers: clock nets above the final buffer level use M6 and M7 only
      clock nets: 1785 (above the final buffer level 870, leaf 915)
      violations: 1114
        clk_fab: M4 (491.829, 44.352)-(513.048, 44.376), 0.000 um from the nearest pin
        delaynet_36_clk_pix: M4 (428.640, 46.752)-(444.081, 46.776), 0.000 um from the nearest pin
    rule padding 0
    rule reserved_tracks 0

The global router was given ``set_routing_layers -clock M6-M7``, and 813 of the 871 nets above
the final buffer level kept to M6 and M7, but 58 got M4 or M5 guides away from their pins (a
scan of the guides in ``5_1_grt.odb``), among them the clk_fab pin's net and some of the tree
builder's delay nets. Why the router left these out of the clock range was not found in the
time; those nets need their wires destroyed and a reroute with M6 and M7 guides.

Changes made after these runs
-----------------------------

The whole sign-off run (``signoff.rst``) showed three faults of the flow that the stage scripts
now address. They were not rerun through the stages, since the floorplan is being redone.

* ``scan_en``: repair had built a chain of about 40 slew buffers (5.6 ns), which missed the
  shift setup budget by 131 ps. ``flow/scan_stitch.tcl`` now builds the tree itself: the core is
  cut into 32 x 8 bins, each with a BUFx12 at the centre of its loads, fed by one BUFx12 a column.
  On the ``place-2`` placement that gave 124 bin buffers for 8,609 loads (scan flops and clock
  gates), at most 238 on one net, legalized without failure. It has not been timed.
* Shift-mode hold on ``scan_en``: the repair in ``flow/global_route.tcl`` now gives ``scan_en``
  the shift constraints' minimum input delay (0 from the mean clk_pix arrival), so the SE pins'
  hold is repaired there.
* ``test_mode``: left unbuffered across the strip (1.32 ns slew at the clock mux). The global-route
  stage and the ECO now free both mode inputs before ``repair_design``.
