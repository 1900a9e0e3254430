scan_en and test_mode trees built at stitching
==============================================

Run ``signoff-5`` failed the Liberty slew limit at 68 SE pins (0.336 ns at SS against 0.32 ns).
The stitching stage had cut the strip into 32 columns and 8 rows of equal area, so a bin in a
dense register field held up to 168 SE pins on one BUFx12 (``cal_word[15]`` sat on
``scan_enable_14_4`` with 119 others). Repair never mended it, because functional repair holds
``scan_en`` by case analysis, and the shift-mode hold repairs of the clock tree, global route and
ECO stages added their buffers at the leaves. The stitching stage now builds both mode-control
nets as finished trees and makes them dont_touch, so that no later repair edits them.

Structure
---------

The macros stand across the full height of the strip, so the logic lies in seven columns between
the macro keep-outs. ``scan_en`` runs from its west pin through a root delay, then east along
mid-height with one trunk buffer in each logic column. Each trunk buffer feeds the next one and
the column buffers of its logic column, which stand about 16 um apart at mid-height, and each
column buffer feeds bin buffers placed at the centre of at most 32 SE pins. The bins are cut by
pin count, not by area, so a dense register field gets more of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Count
     - Placement and load
   * - input buffer
     - BUFx4 (placement stage)
     - 1
     - at the west pin
   * - root delay
     - HB4xp67, LVT
     - 2
     - beside the input buffer, in series
   * - trunk
     - BUFx16f, LVT
     - 7
     - one per logic column at mid-height, at the median x of its SE pins
   * - column
     - BUFx12, LVT
     - 24
     - mid-height, at the median x of their SE pins
   * - bin
     - BUFx12, LVT
     - 276
     - centre of their SE pins, 32 at most (8,609 SE pins: 8,545 scan flops and 64 clock gates)

``test_mode`` reaches only the clock mux at x = 470 um (the AO22 ``u_fab_clock_mux.u_mux`` and
its select inverter). Clock gate test enables are on ``scan_en``. ``test_mode`` is static in
both modes, so it needs only repeaters for slew: five BUFx8, one at the centre of each logic
column between the pin and the mux.

``keep_test_trees`` sets the flag on every cell and net of both trees, including the input
buffers and their nets, after ``global_connect``, which skips dont_touch cells. The clock tree
stage moves each clock gate to its registers and copies some, which left gate SE pins up to
144 um from their bin buffer in ``scan-1``. Once the gates stand it calls ``keep_test_trees``
again, which first moves every clock gate's SE to the nearest bin buffer. After that no SE pin
was more than 31 um from its driver. OpenROAD's ``clock_tree_synthesis`` also clones gates, and
it stopped on the dont_touch nets (``ODB-0373 Attempt to connect iterm to dont_touch net
scan_enable_bin_2_3_out``), so a stage that uses it must clear the flag around it.

Root delay
----------

In shift mode ``scan_en`` is an input on clk_pix at 10 ns, with a minimum input delay of 0 from
the register nearest the mean clk_pix arrival. Hold at an SE pin therefore needs the path from
the port to the pin to be longer than the capture register's late clock arrival less the
reference register's early arrival, plus the SE hold time and the 8 ps uncertainty. We measured
that requirement at all 8,611 SE pins of the ``signoff-5`` database (``eco-4``), on sign-off's
own extracted parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst pin
     - 99th percentile
     - Median
   * - FF
     - 99.1 ps (``u_ingress.port_data[16]``)
     - 80.9 ps
     - 60.8 ps
   * - SS
     - 148.6 ps (``cal_word[25]``)
     - 139.5 ps
     - 101.4 ps

Without a root delay the shortest path through the new tree (port driver, input buffer, trunk,
column and bin buffer) takes about 83 ps at FF and 154 ps at SS on placement estimates, so FF
binds and is 16 ps short. The routed skew ran 30 to 45 ps above the placement estimate in
``route-4``, so we keep about 40 ps of margin: the root delay must be at least 56 ps at FF. Two
HB4xp67 give 62 ps at FF and 112 ps at SS, and the shortest path becomes 145 ps at FF and 266 ps
at SS. The longest path, to the east end, is 418 ps at FF and 639 ps at SS, far inside the
6 ns that the 4 ns input delay leaves for setup at 10 ns.

Runs
----

Each stage ran on the placement of ``signoff-5`` (``place-4``) with four threads: stitching,
clock tree (1,216 s), global route (637 s), detailed route and finish (run ``scan-1``). The
clock tree stage was then still built on ``clock_tree_synthesis``, so the flag was set only after
it, and the gates' SE pins were moved to their nearest bin buffer on the written clock tree
database, before the global route.

After every stage the tree still had its 314 cells and 8,611 SE pins, every SE pin was driven by
a bin buffer, and no repair buffer stood in either tree. Stage figures matched ``signoff-5``'s
closely, so the trees cost the rest of the block nothing:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``signoff-5`` build
     - ``scan-1``
   * - clock tree: setup / hold, hold buffers
     - +11.7 / +7.1 ps, 16,780
     - +12.3 / +7.1 ps, 16,668
   * - global route: setup / hold, hold buffers
     - +4.3 / +10.4 ps, 2,138
     - +4.4 / +9.7 ps, 2,143

The detailed route took 2,582 s (0 violations, 499,071 um, 787,270 vias) and the finish stage
extracted the block with the platform's rules. We read the slew at every SE pin and every pin of
both trees, and shift-mode timing at the SE pins, on that extraction, one corner a session
(``scan-1`` is the finished database before any ECO; ``signoff-5`` is after its ECO, on
sign-off's own extraction, which our reading reproduced to the picosecond: 336.02 ps at
``cal_word[15]/SE``, 68 pins over):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-5``
     - ``scan-1``
   * - worst slew at an SE pin, SS / TT / FF
     - 336.0 / 320.0 / 326.4 ps
     - 114.4 / 107.2 / 108.4 ps
   * - SE pins over 0.32 ns, SS / TT / FF
     - 68 / 2 / 14
     - 0 / 0 / 0
   * - worst slew at a tree pin, SS
     - 243.1 ps (a bin buffer with 119 loads)
     - 118.3 ps (``scan_enable_trunk_3/A``)
   * - worst slew on the ``test_mode`` line, SS
     -
     - 69.3 ps (``test_mode_repeater_3/A``)
   * - shift hold at the SE pins, SS / TT / FF
     - +70.7 / +39.9 / +24.7 ps
     - +152.5 / +100.6 / +74.9 ps
   * - shift setup at the SE pins, SS
     - +4,878.6 ps
     - +4,892.1 ps

The worst hold pin is ``u_ingress.port_data[1]``, next to the west pin, as the derivation
expects. Its margin at FF (75 ps) is larger than the 46 ps planned because the worst requirement
and the shortest path fall on different pins. Slew at the SE pins is nearly the same at every
corner because the wires dominate it, and it stays below 0.12 ns, so about 0.2 ns of the limit
is left.

Not checked
-----------

The ECO stage was not run on ``scan-1``, and ``signoff`` was not run on it, so the figures above
are our own reading of the finished database. Before the ECO, ``scan-1`` has five pins outside
both trees over the slew limit at SS (the worst 347 ps at ``g_lane[0].u_align.u_output_gate``'s
enable), against one on ``route-4``; the ECO's ``repair_design`` is meant to take them, but that
was not run. The clock tree stage has since been rewritten to build its own trees and copy gates
itself, and the scan_en and test_mode trees were not built with that version.
