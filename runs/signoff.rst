Sign-off of the routed turned-macro block
==========================================

Run ``signoff-1`` is ``make signoff`` on ``build/cashew_pol/6_final.odb`` and ``6_final.gds``
(run ``route-2``), the first whole run of the sign-off command. It took about 15 minutes::

    SIGNOFF FAIL cashew_pol (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every function, logic and deck check passed: lock, design, bench, coverage, mutants, gate
simulation, equivalence and RTL comparison (both with scan_en = 0 and test_mode = 0), structure
(the eight lockup latches listed), crossings, placement, macros, grid, routing (no router
violation, no open or short), DRC and LVS (the SRAM as a black box from its run-time abstract).

.. list-table::
   :header-rows: 1

   * - Failed item
     - Figure
     - Cause
   * - slack output_setup/func/SS
     - -6.5 ps, ``out_data[31]`` to ``scan_out[1]``
     - the chain ends on a clk_fab register, and the functional constraints give scan_out 200 ps
       of the 1 ns bound between the clocks
   * - slack hold/func/SS, TT, FF
     - -17.5, -8.0, -5.3 ps, ``pix_data[39]`` to ``u_ingress.port_data[39]``
     - input hold on extracted wires; the flow's own repair ran on global-route parasitics
   * - slack setup/shift/SS
     - -131.2 ps at 149 endpoints, ``scan_en`` to the SE pins
     - repair made ``scan_en`` a chain of about 40 slew buffers (5.6 ns) instead of a tree
   * - slack hold/shift/SS, TT, FF
     - -31.4, -26.0, -24.6 ps, ``scan_en`` to the SE pins of ``u_ingress.port_data``
     - scan_en had no input delay in the flow's shift-mode repair, so its hold was not seen
   * - electrical slew, every mode and corner
     - 1.32 ns at ``u_fab_clock_mux.u_mux/A2`` and ``u_select/A`` (limit 0.32 ns)
     - ``test_mode`` crosses the strip unbuffered: repair left it alone under case analysis
   * - clocks slew/TT
     - 68.1 ps at ``g_lane[0].u_align.sram_address[7]/CLK``, 24 of 8,553 pins (limit 60)
     - lightly buffered nets of the clock-gate tree (``clock_tree.rst``)
   * - ir drop/VDD
     - 4.54% (31.8 mV) at ``g_lane[1].u_calib.g_bank[2]`` (limit 3%)
     - the SRAM's supply reaches the grid only through the M5 straps over its stripes, which are
       cut along the pin edge, and the feed points are 100 um apart along the strip
   * - ir drop/VSS
     - 32.1% (225 mV) at ``_122856_`` (213.4, 67.5 um); average 17 mV
     - a local fault: the cell sits in the row at the edge of a north macro's pin-side keep-out,
       where ``flow/pdn.tcl`` cuts the core M5 straps, so that row's rail is fed only from its
       ends; the band should stop half a row short of the keep-out edge
   * - record
     - no row in ``runs/signoff.csv``
     - the run was not made with ``--record``

Figures: 89,747 placed cells (no filler or taps), 11,000 um2 of cells, utilization 56.35%,
548,860 um of signal wire, 813,320 vias, 0 router violations, 0 DRC violations (57,180 markers in
rules that stock blocks break too), power 66.1 mW (40.5 mW of it the ten SRAMs), clock latency
679 ps (clk_pix, SS), port skew 36 ps, clock slew 68.1 ps.

Own checks of the same run (``make signoff``, 33 minutes in all):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_rules.tcl``
     - RULES FAIL: clock_layers 1,114 shapes on 58 nets, padding 0, reserved_tracks 0
       (``route.rst``)
   * - ``scripts/check_skew.tcl`` (signoff's SPEF)
     - SKEW FAIL: clk_pix skew 65.3 / 46.4 / 52.4 ps at SS / FF / TT (limit 80, pass); clock
       slew 80.5 ps at TT at ``clkbuf_leaf_10_clk_pix/A``, 31 pins over 60 ps
   * - ``scripts/check_vt.tcl``
     - VT PASS: SLVT 0.16% (limit 25%)
   * - ``scripts/check_sram_power.py``
     - SRAM_POWER PASS: 10 rows, none under 4.0 mW
   * - ``scripts/check_floorplan.tcl`` on the routed database
     - stopped: ``invalid command name "odb::dbWireShapeItr"`` in its signal-layer item, after
       utilization (filler counted), macros, keep-outs, reserved tracks and pins had passed
   * - ``tests/latency/run.sh``
     - LATENCY PASS: 29 cycles on both lanes
   * - ``tests/xcheck/run.sh``
     - XCHECK PASS: 777 clk_fab edges, no unknown control output
   * - ``tests/scan/run.sh`` on ``6_final.v``
     - SCAN PASS: 8 chains, 1,068 flops (chain 6: 1,069), 256 or 257 bits checked on each,
       0 errors; seen to fail with one scan input tied low (``route.rst``)

Timing ECO (run ``eco-2``)
--------------------------

``flow/eco.tcl`` read ``6_final.odb`` with its own extracted SPEF for both corners, took the
filler out, repaired the mode-control nets with ``scan_en`` and ``test_mode`` free (3 buffers on
``test_mode``), repaired hold as in shift mode with ``scan_en`` timed from the mean clk_pix
arrival (146 endpoints, 169 hold buffers), then setup (1 cell upsized) and functional hold.
Run ``eco-1`` routed only the nets of changed cells (986) and stopped in the router::

    [ERROR DRT-1231] Pin u_fifo.entry_word\[1732\]$_DFF_P_/SE does not have access point

so ``eco-2`` destroys every signal wire after the incremental global route and routes the block
again on the new guides (1,651 s for the whole ECO)::

    eco: 89373 nets to route again
    [INFO DRT-0199]   Number of violations = 17420.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 548977 um.
    Total number of vias = 813502.

.. list-table::
   :header-rows: 1

   * - Flow timing, SS and FF together, extracted
     - before (``6_final``)
     - after (``7_eco``)
   * - clk_pix setup WNS / TNS
     - +19.0 ps / -6.5 ps (scan_out)
     - +17.1 ps / 0
   * - clk_pix hold WNS / TNS
     - -27.4 ps / -217.2 ps
     - +7.2 ps / 0
   * - clk_fab setup / hold WNS
     - +368.1 / +14.9 ps
     - +370.7 / +14.3 ps
   * - cells without filler
     - 92,676
     - 92,848

The scan_en chain (shift setup) and the clock slew were not changed by the ECO.

Second whole run (``signoff-2``, on ``7_eco``)
----------------------------------------------

``signoff run signoff/cashew_pol.toml --record`` on ``7_eco.odb`` and ``7_eco.gds`` (15 minutes)::

    SIGNOFF FAIL cashew_pol (not signed off): 25 passed; failed: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail setup/shift/SS: -0.24251 ns (at least 0), scan_en to out_data[40]$_DFF_P_/SE; 249 of 27049 endpoints miss, by 27.88 ns in all
    fail slew/func/TT: 68.936 ps (at most 60), g_lane[0].u_align.sram_address[7]$_DFF_P_/CLK; 24 of 8553 pins over
    fail drop/VDD: 4.5423 % (at most 3), 31.8 mV at g_lane[1].u_calib.g_bank[2].u_sram.u_macro (333.216, 8.852)
    fail drop/VSS: 32.096 % (at most 3), 225 mV at _122856_ (213.435, 67.5)

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - setup
     - +0.015
     - +0.074
     - +0.107
     - -0.243
     - +0.193
     - +0.346
   * - hold
     - +0.022
     - +0.015
     - +0.007
     - +0.020
     - +0.015
     - +0.007

The ECO closed every hold miss, the scan_out setup miss and the ``test_mode`` slew (electrical
now passes). The shift-mode setup on the ``scan_en`` chain got worse (-242.5 ps at 249
endpoints), since the new hold buffers on the SE pins lengthen it; the tree that
``flow/scan_stitch.tcl`` now builds replaces that chain in the next run. Clock slew and IR drop
are unchanged. The run wrote its figures to ``runs/signoff.csv``.

Figures: 89,919 placed cells, 11,012 um2, utilization 56.38%, 548,978 um of wire, 813,502 vias,
0 router and 0 DRC violations, 66.1 mW, clk_pix latency 680 ps at SS, port skew 35 ps, clock
slew 68.9 ps. Own checks on ``7_eco``: ``tests/scan/run.sh`` SCAN PASS (same chains, 0 errors),
``scripts/check_rules.tcl`` RULES FAIL (clock_layers 1,024, padding 0, reserved_tracks 0). The
other own checks were not repeated on ``7_eco``.
