First placement
===============

Run ``place-1`` placed the synthesized netlist of ``synth-1`` (LVT and RVT mapping, commit dfe0687)
on the planned floorplan with ``flow/place.tcl``: timing-driven global placement, port buffers,
repair at SS and FF with 5% OCV, the uncertainties and ideal clocks, and detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 523.2 x 87.21 um
   * - start utilization (scan-inserted cells and macros, padding not counted)
     - 52.00%
   * - placed cells (taps included)
     - 74,142 (2,940 taps)
   * - cell area
     - 9,518 um2
   * - clk_pix setup WNS / TNS at SS
     - +52.1 ps / 0
   * - clk_fab setup WNS at SS
     - +476.7 ps
   * - hold WNS, not yet repaired
     - clk_pix -13.8 ps, clk_fab +15.2 ps
   * - SLVT share
     - 0.0%

From ``build/cashew_pol/reports/3_place.txt``::

    setup_wns_clk_pix_ps 52.1
    hold_wns_clk_pix_ps -13.8
    setup_wns_clk_fab_ps 476.7
    hold_wns_clk_fab_ps 15.2
    utilization_pct 52.51

The placed design meets the trial bar (clk_pix worst slack no worse than -50 ps) with 52 ps to
spare, before the clock tree and without SLVT. Wire parasitics are estimates from placement, and
the SRAM timing rests on the kit's typical-only view with a 10% derate, so these figures are
estimates. Routing congestion was not measured in this run.
