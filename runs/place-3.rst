Placement with upright macros
=============================

Run ``place-3`` took the design from synthesis to placement on the upright floorplan: the SRAM
wrapper uses all 128 macro bits again, and every stage reads the kit's own macro abstract. The ten
macros stand in five facing pairs, west to east ALN0 ALN1, CAL0.0 CAL0.1, CAL0.2 CAL0.3, CAL1.0
CAL1.1 and CAL1.2 CAL1.3, the west macro of each pair ``MY`` and the east one ``R0``.

Floorplan
---------

The outline follows from 9,287 um2 of scan-inserted cells and 14,045 um2 of macros at 52%: a die
of 523.2 x 87.21 um and a core of 319 rows (86.13 um). Each macro's bottom edge is at
y = 1.584 um, the M4 track nearest to centring it, which leaves 1.04 um below it and 1.09 um above
it in the core. A hard blockage covers each macro over the full core height, 2.16 um into its
channel on the pin side and 1.08 um behind it, so back-to-back macros stand 2.16 um apart with
nothing placed between them.

``flow/floorplan.tcl`` shares the free width out by the cell area of each region. Named cells go
by their unit, and the netlist's unnamed gates take the region of the cells they drive. From
``build/cashew_pol/reports/floorplan.txt``:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Cell area with padding (um2)
     - Free width (um)
   * - west end
     - ingress, pixel reset, calibration load word
     - 104
     - 3.5
   * - ALN0 | ALN1
     - aligners, interpolator
     - 373
     - 12.5
   * - CAL0.0 | CAL0.1
     - lane 0 calibration
     - 1,915
     - 64.1
   * - CAL0.2 | CAL0.3
     - lane 0 CORDIC and divider
     - 1,774
     - 59.4
   * - CAL1.0 | CAL1.1
     - lane 1 calibration
     - 1,932
     - 64.7
   * - CAL1.2 | CAL1.3
     - lane 1 CORDIC and divider
     - 1,765
     - 59.1
   * - east end
     - packer, FIFO, egress, clk_fab logic
     - 1,734
     - 58.1

The power grid puts fourteen M5 straps (0.12 um, alternating VSS and VDD every 1.08 um) over each
macro, centred so that both orientations keep 1.28 um clear of the pin edge. They take the macro's
M4 supply stripes up to the core grid's M6 straps.

Density
-------

The first placement used the stock target density of 0.65. Timing was close (clk_pix -5.2 ps),
but the placer pulled lane 0's calibration into the CORDIC channel and left the channel sized
for it with about 480 um2 of its 1,915 um2. ``flow/place.tcl`` now sets the target from the
floorplan, as a fifth over the padded cell area on the free rows::

    place: 9590 um2 of padded cells on 27478 um2 of rows, target density 0.419

Every full 10 um of the four wide channels and the east end then holds 265 to 335 um2 of cells,
except one slice of 207 um2 at the west side of lane 0's calibration channel, and the units sit
in the channels that were sized for them (``runs/place-3.png``: macros blue, calibration
red, CORDIC orange, divider green, FIFO violet, aligners cyan, unnamed gates grey).

Results
-------

From ``build/cashew_pol/reports/3_place.txt``, SS with 5% OCV and ideal clocks::

    setup_wns_clk_pix_ps -0.3
    hold_wns_clk_pix_ps -12.1
    setup_wns_clk_fab_ps 486.1
    hold_wns_clk_fab_ps 15.3
    setup_tns_ps -0.3
    cells 78026
    cell_area_um2 9592.9
    utilization_pct 52.68

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-1`` (turned macros)
     - ``place-3``, density 0.65
     - ``place-3``, density 0.419
   * - placed cells (taps and end caps included)
     - 74,142
     - 77,051
     - 78,026
   * - cell area (um2)
     - 9,518
     - 9,511
     - 9,593
   * - utilization
     - 52.51%
     - 52.49%
     - 52.68%
   * - clk_pix setup WNS / TNS
     - +52.1 / 0 ps
     - -5.2 / -5.2 ps
     - -0.3 / -0.3 ps
   * - clk_fab setup WNS
     - +476.7 ps
     - +493.0 ps
     - +486.1 ps
   * - clk_pix hold WNS, not yet repaired
     - -13.8 ps
     - -14.8 ps
     - -12.1 ps
   * - worst SRAM read slack
     - not measured
     - +476.0 ps
     - +457.9 ps

The worst clk_pix path runs from ``g_lane[0].u_calib.intensity`` into the product registers.
Taps and end caps number 6,071 against 2,940 in ``place-1``, since every row is now cut at ten
macros.

Each lane's capture register sits at the west edge of its CORDIC channel, beside the pins of the
second pair's west bank (lane 0 median x = 182.9 um, the bank's pin edge at 178.8 um), so the first
pair's read data crosses the back-to-back pair. The worst read path (lane 1, bank 0, into
``capture_word[37]``) has 457.9 ps of slack, in line with the estimate of about 500 ps for the
path.

A global route of the placed database in a scratch session (signals on M2 to M7 with the flow's
layer adjustments and the reserved M7 tracks blocked) cleared its first overflow in three extra
iterations and ended with none::

    Total          5065228        720559           14.23%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 523429 um

With global-route parasitics and before any repair, clk_pix setup was -74.2 ps (TNS -924 ps) at
``g_lane[0].u_cordic.vector``. ``scan_en`` and the clock nets were routed unbuffered in that
session, so its usage is pessimistic for them.

The early sign-off run (``signoff run --early`` on the placed database) gave SIGNOFF PARTIAL with
placement, constrained, exceptions and sdc passing. ``make check-floorplan`` passes every item.
The clock tree, routing, IR drop and the route of the whole block were not run on this floorplan.
All timing rests on the macro's typical-only view with a 10% derate and on estimated parasitics,
so these figures are estimates.
