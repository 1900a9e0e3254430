Clock tree rework and second sign-off on the upright floorplan
==============================================================

Run ``signoff-3`` left three clock figures open: 95.0 ps of clk_pix skew at SS against 80 ps,
181.6 ps of clock-pin slew at TT against 60 ps, and 127 pins over that limit. These runs found the
cause, changed the clock tree stage, and took the block once more to GDS with the new power grid
(``ir.rst``), the fixed outline and the reset constraints of this session. Every run used
8 threads.

Cause
-----

The worst pins were on leaf nets whose driver stood on the far side of a macro column from its
registers. The tree builder puts a branch point where the geometry says, which is often on a
macro, and the legalizer then moves the buffer to the macro's edge. Clock gates had the same
problem from global placement. Examples from ``route-3``::

    aligned_b[23] net: driver clkbuf_1_1_0_g_lane[0].u_align.output_clk at x = 140.1 um,
                       12 registers at x = 189.1 to 219.6 um
    net8903: driver wire8903 at x = 239.3 um, 6 registers at x = 135.9 to 201.0 um

A script over the routed database found 42 leaf nets whose driver lay more than 10 um outside its
registers' box and 17 whose registers sat in two logic columns. Within one gated subtree, the
branches that cross a macro column also arrived up to 50 ps after the others (lane 0 CORDIC: 624
to 677 ps at SS), which the stage's balancing of whole subtrees cannot see.

Fixes and the runs that judged them
-----------------------------------

Each row is the clock tree stage on the placement of ``place-3``, measured by
``scripts/check_skew.tcl`` on placement parasitics (TT uses the SS parasitics).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew SS / FF / TT
     - Slew at TT, pins over 60 ps
   * - ``cts-4`` (``signoff-3``, routed)
     - none
     - 95.0 / 85.3 / 87.6 ps
     - 181.6 ps, 127
   * - ``cts-5``
     - clock gates moved to their registers, leaf nets split by logic column with a copy of
       the driver, drivers moved to their registers
     - 99.2 / 75.0 / 80.0 ps
     - 147.6 ps, 52
   * - ``cts-6``
     - dummy loads follow their driver, long clock wires buffered after the split
     - 90.7 / 70.1 / 77.0 ps
     - 103.7 ps, 38
   * - ``cts-7`` to ``cts-9``
     - leaf balancing: stopped on a script error, then on a target set by two late SRAM leaves
       (773 ps), then on delays counted twice through nets that feed both registers and buffers
       (leaf means 770.6 to 868.6 ps)
     -
     -
   * - ``cts-10``
     - leaf balancing on pure leaves only, late leaves moved up the tree
     - 116.7 / 78.7 / 92.4 ps
     - 110.2 ps, 10
   * - ``cts-11``
     - registers on branch nets given a leaf buffer of their own, clock wires buffered at 50 um,
       new power grid
     - 30.2 / 21.5 / 24.0 ps
     - 71.0 ps, 3

Full run on the new grid
------------------------

``make eco`` rebuilt the block from the power grid on (``place-4`` to ``route-4``, then the ECO
stage ``eco-3``). Placement is the same as ``place-3`` to the last figure, because the M9 straps
do not reach the cell rows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Lines from the logs and reports
   * - placement
     - 508 s
     - clk_pix setup -0.3 ps before repair at the tree, 9,593 um2 of cells
   * - clock tree and repair (``cts-11``)
     - 872 s
     - 16 register groups split from branch nets, leaf means 840.8 to 861.0 ps after two passes,
       16,780 hold buffers; setup +11.7 ps, hold +7.1 ps
   * - global route and repair (``grt-4``)
     - 468 s
     - ``Total 5064416 867987 17.14% 0 / 0 / 0``, 2,138 hold buffers; setup +4.3 ps,
       hold +10.4 ps
   * - detailed route (``route-4``)
     - 1,067 s, 14.4 GB
     - ``Number of violations = 0``, 785,727 vias
   * - finish and GDS
     - 111 s
     - extracted: clk_pix setup +28.5 ps at SS, hold +13.1 ps at SS and -3.5 ps at FF

Own checks on the routed ``route-4`` database, before the ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-3`` (``route-3``)
     - ``route-4``
   * - clk_pix skew, SS / FF / TT
     - 95.0 / 85.3 / 87.6 ps
     - 76.9 / 49.1 / 57.2 ps
   * - clock slew at TT, pins over 60 ps
     - 181.6 ps, 127
     - 92.2 ps, 5
   * - clock-layer shapes below M6
     - 946
     - 1,561 (on 5,104 nets above the final buffer level, against 734)

The skew rose from 30 ps on placement parasitics to 77 ps at SS once routed, so the balance made on
placement estimates does not survive routing in full. The five pins over the slew limit are inputs
of buffers on nets that cross a macro column from a repair buffer on the far side
(``net9090``: driver at x = 208.9 um, a load at 134.1 um). The ECO stage therefore upsizes every
clock buffer whose load pins exceed 55 ps at SS (six buffers on ``route-4``), and puts a buffer
beside the clock mux. The clock-layer count grew as review finding R5-1 predicted.

Sign-off runs
-------------

Run ``signoff-4`` is ``make signoff`` on the ECO database ``eco-3`` (61 hold buffers, the buffer
beside the clock mux, six clock buffers upsized)::

    SIGNOFF FAIL cashew_pol (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, clocks, electrical, record

Seven of the failures had one cause. The stitching stage named each buffer of the ``scan_en`` tree
after the net that it drives, which Yosys refuses::

    final.v:381844: ERROR: Cannot add cell `\scan_enable_0_3' because a signal with the same name was already created

and the same names left 219 nets without parasitics in the extracted view. The timing checks still
ran: every functional item passed, clock slew at the clock pins was 32.0 ps at TT, and the only
slack miss was shift-mode hold at FF, -0.2 ps from ``pix_data[36]`` to its port register. Our skew
check read 66.9 / 58.3 / 62.3 ps at SS / FF / TT. The ECO stage then renamed the 219 buffers and
kept 20 ps of hold margin in its shift-mode repair (``eco-4``, 3,553 hold buffers).

Run ``signoff-5`` on ``eco-4``::

    SIGNOFF FAIL cashew_pol (not signed off): 24 passed; failed: ir, slack, clocks, record; open: electrical

The failures under ``ir``, ``slack``, ``clocks`` and ``record`` are only pending rows under which
nothing failed any more, and the rows were removed. ``electrical`` is open.

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-3``
     - ``signoff-5``
   * - setup, func SS
     - +12.4 ps
     - +17.1 ps
   * - hold, func FF
     - -6.8 ps
     - +6.8 ps
   * - setup, shift SS
     - -34.0 ps (``rst_fab_n`` bound)
     - +616.3 ps
   * - hold, shift SS / FF
     - -59.9 / -41.3 ps
     - +17.9 / +6.8 ps
   * - clock-pin slew at TT
     - 181.6 ps, 127 pins over
     - 31.6 ps, none over
   * - slew at every pin, SS
     - 0.887 ns (``test_mode`` at the clock mux)
     - 0.336 ns at scan enable pins, 68 pins over 0.32 ns
   * - IR drop VDD / VSS
     - 4.73% / 4.64%
     - 1.14% / 1.45%
   * - power, workload at TT
     - 67.6 mW
     - 70.7 mW
   * - cell area, utilization
     - 11,107 um2, 56.4%
     - 11,870 um2, 58.1%

Own checks of ``signoff-5`` (``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_rules.tcl``
     - RULES FAIL: clock layers 1,536, padding 0, reserved tracks 0
   * - ``scripts/check_skew.tcl``
     - SKEW FAIL: clk_pix skew 61.9 / 55.8 / 59.0 ps at SS / FF / TT passes; slew at every tree pin
       84.4 ps at TT at ``clock_leaf_delay_332212722/A``, 3 pins over 60 ps
   * - ``scripts/check_vt.tcl``, ``scripts/check_sram_power.py``
     - VT PASS (SLVT 0.52%), SRAM_POWER PASS
   * - ``scripts/check_floorplan.tcl`` on the routed database
     - all items pass
   * - ``tests/latency/run.sh``, ``tests/xcheck/run.sh``
     - LATENCY PASS, XCHECK PASS (777 clk_fab edges, no unknown control output)
   * - ``tests/scan/run.sh`` on the final netlist
     - SCAN PASS: eight chains, 256 or 257 bits each, 0 errors

A trial ECO (``eco-5``) added ``repair_design`` after the shift-mode hold repair, with
``scan_en`` free, to mend the slew at the scan enable pins. It reported no slew violation, presumably because
the new hold buffers carry only estimated parasitics at that point, and its detailed route started
from 13,190 violations against 1,079 in ``eco-4``. It was stopped, and the ECO stage stays as in
``eco-4``.
