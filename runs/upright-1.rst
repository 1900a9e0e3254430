Back end and sign-off of the upright floorplan
==============================================

These runs took the placement of run ``place-3`` (upright macros, the kit's own SRAM abstract,
commit ea99177) through the stages that ``runs/route.rst`` describes for the superseded floorplan:
scan stitching (``stitch-2``), the balanced clock tree (``cts-4``), global route with repair
(``grt-3``), detailed route (``route-3``) and the finish stage, all by ``make final`` at 8 threads.
Run ``signoff-3`` is ``make signoff`` on ``build/cashew_pol/6_final.odb``. No ECO was run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Lines from the logs and reports
   * - scan stitching
     - 4 s
     - eight chains, seven of 1,068 flops and one of 1,069, one lockup latch each
   * - clock tree and repair
     - 489 s
     - 12,317 hold buffers; clk_pix setup +11.5 ps, hold +7.3 ps (placement estimate)
   * - global route and repair
     - 474 s
     - ``Total 5064425 842053 16.63% 0 / 0 / 0``; 142 buffers on ``scan_en``, 3,768 hold buffers;
       clk_pix setup +3.2 ps, hold +9.2 ps
   * - detailed route
     - 880 s, 13.4 GB
     - ``Number of violations = 0``, 483,975 um of wire, 744,158 vias
   * - finish and GDS
     - 96 s and 23 s
     - extracted, SS: clk_pix setup +12.4 ps, hold +9.1 ps; FF: hold -6.8 ps

Sign-off (``signoff-3``)
------------------------

::

    SIGNOFF FAIL cashew_pol (not signed off): 23 passed; failed: ir, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Design, bench, coverage, mutants, gate simulation, size, equivalence, RTL comparison, structure,
crossings, placement, macros, grid, routing (no router violation, open or short), power, DRC
(0 violations beyond the stock markers) and LVS passed, with the SRAM as a black box from the
kit's abstract.

.. list-table::
   :header-rows: 1

   * - Failed item
     - Figure
     - Cause
   * - ``slack hold/func/FF``
     - -6.8 ps, 9 of 18,414 endpoints
     - scan inputs near the calibration; the flow's hold repair ran on global-route parasitics
   * - ``slack setup/shift/SS``
     - -34.0 ps, ``rst_fab_n`` to ``u_fab_reset.stage1``
     - in shift mode the reset's input delay counts from the clk_pix mean arrival (about 720 ps),
       leaving about 280 ps of its 1 ns bound for a path that crosses the strip
   * - ``slack hold/shift/SS``, TT, FF
     - -59.9, -46.8, -41.3 ps, ``scan_en`` to the SE pins of ``u_ingress.port_data``
     - ``scan_en`` had no input delay in the flow's shift-mode hold repair
   * - ``clocks slew/TT``
     - 181.6 ps at ``aligned_b[23]`` clock pin, 127 of 8,553 pins over 60 ps
     - not yet analysed; on the earlier floorplan the worst pins were on long nets of the
       clock-gate subtrees
   * - ``electrical slew``, every mode and corner
     - 0.887 ns at ``u_fab_clock_mux.u_mux/A2`` and ``u_select/A`` (limit 0.32 ns)
     - ``test_mode`` crosses the strip unbuffered, because repair leaves a net under case
       analysis alone
   * - ``ir drop/VDD``, ``drop/VSS``
     - 4.73% (33.1 mV) and 4.64% (32.5 mV) against 3%
     - feed points every 100 um along the strip (``signoff/cashew_pol.toml``); not yet analysed
   * - ``record``
     - no row for this design in ``runs/signoff.csv``
     - the run was not made with ``--record``

Figures from the run: 91,068 placed cells, 11,107 um2 of cells, utilization 56.44%, 483,980 um
of signal wire, power 67.6 mW (40.3 mW in the ten SRAMs), clk_pix latency 625 ps, port skew 57 ps.

The fixes for the shift-mode and ``test_mode`` failures (a ``scan_en`` tree built at stitching,
``test_mode`` repaired in the global-route stage, the ECO stage) were written while these runs
went on and are not yet run on this floorplan.

Own checks of the same run (``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_rules.tcl``
     - RULES FAIL: clock layers 946, padding 0, reserved tracks 0
   * - ``scripts/check_skew.tcl``
     - SKEW FAIL: clk_pix skew 95.0 / 85.3 / 87.6 ps at SS / FF / TT (limit 80); clock slew
       181.6 ps at TT at ``aligned_b[23]``, 172 pins over 60 ps
   * - ``scripts/check_vt.tcl``
     - VT PASS: SLVT 0.48%
   * - ``scripts/check_sram_power.py``
     - SRAM_POWER PASS: 10 rows, none under 4 mW
   * - ``scripts/check_floorplan.tcl`` on the routed database
     - all items pass
   * - ``tests/latency/run.sh``, ``tests/xcheck/run.sh``
     - pass
   * - ``tests/scan/run.sh`` on the final netlist
     - SCAN PASS: eight chains, 0 errors

