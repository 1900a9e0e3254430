Runs tree-1 to tree-8: the clock trees built by our own stage
=============================================================

The tree stage of ``signoff-5`` built the tree with the tool and then patched it: subtree
balancing chains, leaf nets split and copied at macro columns, and BUFx2 chains in front of early
leaves. It met skew (61.9 ps at SS) but left 5,105 clock nets above the final buffer level, an
insertion delay of about 740 ps at SS, 16,780 hold buffers at ``cts-11``, and 1,536 shapes
against the clock-layer rule. These runs replaced it with a tree that the stage places and sizes
itself (see the plan, Clock, power and scan). Each ran the tree part of ``flow/cts.tcl`` on the
placed and stitched database and stopped before repair, with eight threads. Arrivals are
OpenSTA's at SS on the placement estimate, clock wires estimated on M6.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``tree-1``
     - Trunk, H-tree, one tap a slice, a gate copy a slice, leaves of 16
     - Gates drove up to 27 leaves: 20.7 to 175.4 ps a gate, leaf input slew up to 241 ps, registers from 388 to 538 ps
   * - ``tree-2``
     - At most eight leaves a gate or buffer
     - Gates 29.5 to 126.8 ps after sizing, worse than before it
   * - ``tree-3``
     - Leaves of 12, ICGx8DC allowed
     - Gates 30.1 to 146.6 ps. Sizing by ``swapMaster`` read stale delays after the loads changed.
   * - ``tree-4``
     - Sizing by ``replace_cell``
     - Gates 30.1 to 62.1 ps, leaves 25.6 to 49.3 ps. Slice 7's single tap took 84 ps for 40 loads, and its registers reached 532 ps.
   * - ``tree-5``
     - Taps of 12 loads, four leaves a branch
     - ``clk_pix`` registers 401 to 481 ps
   * - ``tree-6``
     - Sizing to the median arrival
     - Stopped: the median moved with every pass and most leaves took BUFx2
   * - ``tree-7``
     - Target at the 95th percentile of the fastest arrivals, 50 ps slew limit at the loads
     - 401 to 488 ps. The late branch crossed a macro column.
   * - ``tree-8``
     - Review findings R6-1 to R6-7: branches cut at macro columns, leaves within 25 um and branches within 45 um, one branch for each SRAM, the mux at node level with a tap of its own, ``clk_fab`` sized to the ``clk_pix`` targets, slew repair of every tree cell
     - See below

``tree-8`` on its tree database, one corner loaded at a time:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - ``clk_pix`` registers and SRAMs
     - ``clk_fab`` registers
     - All sinks
   * - SS, func
     - 397.9 to 464.6 ps (66.7)
     - 182.6 to 211.2 ps
     -
   * - SS, shift
     - 397.9 to 464.6 ps
     - 444.1 to 472.7 ps
     - 74.8 ps
   * - FF, func
     - 254.7 to 294.0 ps (39.3)
     - 95.2 to 112.3 ps
     -
   * - FF, shift
     - 254.7 to 294.0 ps
     - 275.7 to 292.8 ps
     - 39.3 ps

The tree had 41 distribution and tap buffers, 266 branch drivers (182 of them gate copies) and
777 leaf buffers. The earliest registers sit behind gates that drive a single leaf, which the
sizing cannot slow further, and the latest behind the largest FIFO and calibration groups.

The worst clock slew was 77.7 ps at SS, at ``u_ingress.u_config_gate.u_icg/CLK`` on a tap net,
because tap groups were cut by count only. Tap groups are cut within 40 um for the full run.
The first full clock tree stage with repair, on the ``tree-7`` structure, inserted 7,348 hold
buffers in the functional hold repair (against 16,780 at ``cts-11``) before it was stopped for the
new structure. Nothing after the tree stage was run on these databases.
