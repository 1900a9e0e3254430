Runs cts-12 to signoff-6: the own clock trees through sign-off
==============================================================

These runs took the clock trees of ``tree-8`` (see ``tree.rst``), with tap groups cut within
40 um, the clock pins on M6, the 60 ps clock-path transition limit in both modes' constraints and
the scan_en and test_mode trees of ``scan-enable.rst``, from placement to a whole sign-off run.
They ran in one build folder from commit 4df4660 with the ECO stage of commit d4797e1, eight
threads a stage. ``signoff-6`` is ``make signoff`` on ``eco-6``.

Global route stopped twice. First, repair inside an incremental global route ended on::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (210, 21) usage=65535 limit=3400

an underflow of the router's incremental usage count. The stage now repairs on the global routes
and routes the block again in full. Second, the new check of the clock guides failed::

    guides: 326 clock nets above the leaf level, 10741 guides
    guides: 0 nets without guides, 21 guides off M6 and M7 away from pins
      clock_tap_net_1_1: M5 (106.590, 72.960)-(107.160, 85.500)

The 21 guides belong to seven nets, all of which drive only tree cells and carry the CLOCK type,
so the router takes them for non-leaf clocks. One of them reaches a branch buffer in the sixth row
from the top along M4 for 30 um and M5 for 12 um, with M5 at 2% and M7 at 1% of their capacity.
The cause was not found. The same check on the global routes of ``signoff-5`` fails with 246
guides on 5,104 nets. The check now reports and the flow goes on, since the rule check judges
the routed wires.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-5``
     - ``signoff-6``
   * - ``clk_pix`` mean insertion delay, SS / TT / FF (sign-off)
     - 800 / 591 / 472 ps
     - 422 / 330 / 277 ps
   * - ``clk_pix`` skew over every sink, SS / FF / TT (own check)
     - 61.9 / 55.8 / 59.0 ps
     - 69.4 / 52.5 / 58.1 ps
   * - Clock nets above the final buffer level
     - 5,105
     - 326
   * - Clock tree cells (loads traced by the rule check)
     - about 6,100
     - 1,102 in ten levels for ``clk_pix``
   * - Hold buffers from the tree stage on
     - 16,780 at the tree stage alone (``cts-11``)
     - 9,143 (6,715 tree stage, 2,409 global route, 19 ECO)
   * - Placed cells, cell area, utilization
     - 101,520, 11,870 um2, 58.1%
     - 86,081, 10,608 um2, 55.3%
   * - Power at the workload, TT, clock / total
     - 9.9 / 70.7 mW
     - 3.3 / 63.7 mW
   * - Clock-layer rule, shapes below M6
     - 1,536
     - 334
   * - Clock slew at clock pins, TT (sign-off)
     - 31.6 ps
     - 36.4 ps
   * - Worst tree pin slew, SS (own check)
     - 88.1 ps
     - 129.1 ps at ``clock_tap_5_5/A``, 19 pins over 60 ps
   * - Setup func SS / hold FF (sign-off)
     - +17.1 / +6.8 ps
     - +8.7 / +8.3 ps
   * - Scan enable slew (sign-off, Liberty 0.32 ns)
     - 0.336 ns at 68 pins
     - no pin over
   * - Wire length, vias
     - 500,867 um, 805,659
     - 482,807 um, 725,253
   * - IR drop (assumed bumps)
     - 1.45%
     - 1.65% (11.6 mV)

The stage figures on the way: the tree stage ended at +11.5 ps setup and +10.1 ps hold on the
placement estimate, global route at -116.5 ps before repair and -60.0 ps after it, the detailed
route and finish (0 router violations, 1,095 s) at -6.0 ps and -6.0 ps, and the ECO (1,528 s,
every signal wire routed again) at +8.7 ps and +8.3 ps.

What failed
-----------

``signoff-6`` passed 27 checks. It failed ``electrical`` only because nothing fails any more under
the pending row for the scan enable slew, which is removed, and ``rebuilt`` because the committed
views were still those of ``signoff-5``. Our own checks failed in three places:

- Clock layers: 334 shapes on 68 nets, 70 of them within 1 um of a pin and most of the rest
  1 to 5 um away, M4 and M5 pieces where the router stepped a via stack aside from an M1 pin,
  besides the seven nets whose guides were already below M6.
- Tree slew: the inputs of the taps in slices 2, 5 and 6 see up to 129 ps at SS. Each slice's
  node buffer drives every tap of its slice, up to seven BUFx12f on both sides of a macro
  column, and the tree stage's slew repair cannot enlarge a BUFx16f. The clock mux's shift input
  sees 64 ps at the end of a 129 um net, and the first H-tree level's inputs 60.1 ps at the end
  of the trunk.
- Scan shift: the bench had models for ICGx1 to ICGx3 only, and the tree stage sizes gates up to
  ICGx5. The bench now models every ICG size.

Setup at SS fell from +17.1 to +8.7 ps because the ECO repaired to a 5 ps margin. It now repairs
to 20 ps. Port skew rose from 39.2 to 44.4 ps and stays within sign-off's limits.

Attempts at the tree slew
-------------------------

Two changes to the node level were tried after ``signoff-6``, neither of which is in the flow.

- ``cts-14`` gave each group of at most four taps within 30 um a copy of its node buffer at the
  group's median, added a third trunk repeater and put the clock mux beside the east node. On the
  tree stage's database, with placement-estimated parasitics at SS, the slew moved up a level
  (150.3 ps at ``clock_level2_228/A``) and the ``clk_pix`` spread grew to 103.7 ps. The run was
  stopped in detailed routing.
- ``tree-9`` kept the copies beside the node buffer instead, groups of at most three taps. On the
  tree database the worst clock slew at SS fell to 69.9 ps (``clock_level2_359_copy9/A``, where
  the node inputs now share one net) and the ``clk_pix`` spread was 66.1 ps at SS and 32.6 ps at
  FF, but in shift mode the ``clk_fab`` registers came 20 ps after the latest ``clk_pix``
  register, 85.9 ps over all sinks at SS.

On ``signoff-6`` the routed tree pins were about 1.7 times their placement estimate (129.1 ps at
``clock_tap_5_5/A`` against 77.7 ps on ``tree-8``), so the stage's 50 ps target on the estimate
does not hold the 60 ps limit after routing.
