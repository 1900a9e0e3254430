Clock tree: gated subtrees and the shift clock of the clk_fab tree
==================================================================

``flow/cts.tcl`` builds both trees with ``clock_tree_synthesis`` (LVT BUFx4, BUFx8 and BUFx12,
sink clustering, no non-default rule), with the ten SRAM clock pins taken off the net during tree
building and then each hung on a buffer of its own beside the nearest leaf buffer of the
ungated register tree. Repair follows at SS and FF together, first in functional mode and then
for hold with ``scan_en`` free and ``test_mode`` set, which is how the shift mode times the paths
between the two trees.

First tree (run ``cts-2``)
--------------------------

The tree builder gave the 64 clock gates of clk_pix a tree of their own and built each gated
subtree apart, then balanced only the two top trees::

    [INFO CTS-0011]  Clock net "clk_pix" for macros has 64 sinks.
    [INFO CTS-0011]  Clock net "clk_pix_regs" for registers has 146 sinks.
    [INFO CTS-0036]  inserted 62 delay buffers

    Clock clk_pix
     571.23 source latency g_lane[0].u_cordic.out_valid$_SDFF_PP0_/CLK ^
    -271.84 target latency g_lane[0].u_divide.u_gate.u_icg/CLK ^

Hold before repair was -176.9 ps (TNS -47,329 ps, 7,099 endpoints, most of them scan inputs),
and repair added 9,425 hold buffers. In shift mode the clock mux took clk_pix from the pin, over
the whole strip without a buffer, so the clk_fab tree was clocked far after the clk_pix
registers beside it::

    [INFO RSZ-0046] Found 343 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -627.186 | -188061.969 | u_egress.skid_word[161]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 8728 hold buffers.
    [INFO RSZ-0094] Found 446 endpoints with setup violations.
           0* | ... | -732.808 | ... | out_data\[27\]$_DFF_P_/D

That repair was allowed to break setup, and the buffers it put on the FIFO read paths broke
their 1 ns bound. The run was stopped there.

Fix
---

* Subtree balancing: the sinks are grouped by the clock gate above them (and one group for the
  ungated registers, SRAMs and lockup latches), and each group gets a chain of BUFx4 at its head
  (in front of the gate, or on the register tree's root net) until its mean arrival meets the
  latest group's. Two passes, the second with the delay that one buffer really gave.
* Shift clock of the clk_fab tree: the clock mux's test input is taken, through a buffer beside
  the mux, from the ungated clk_pix tree net within 60 um whose arrival plus the clk_fab tree's
  latency comes closest to the clk_pix registers' mean arrival.
* Shift-mode hold repair no longer allows setup violations, so it keeps to the 1 ns checks.

Balanced tree (run ``cts-3``)
-----------------------------

::

    cts: clk_pix, 64 sink groups, mean arrivals 474.2 to 665.3 ps
    cts: clk_pix pass 0, 347 balance buffers at 20 ps each
    cts: clk_pix pass 1, 96 balance buffers at 25.403604203501317 ps each
    cts: clk_pix, 64 sink groups, mean arrivals 722.9 to 746.2 ps
    cts: clk_fab, 3 sink groups, mean arrivals 280.2 to 290.6 ps
    cts: clock mux test input on clock_balance_70_out7417 (arrival 429.1 ps, wanted 435.7: clk_pix sinks 746.2, clk_fab tree 290.6)

``make skew-cts`` (``scripts/check_skew.tcl`` on the placement-estimated SPEF of this tree)::

    mode func corner SS
      clk_pix sinks: 8201 (register clock pins 8201)
      clk_pix skew_ps 45.9 (limit 80) PASS
      clock slew_ps 97.7 at clkbuf_leaf_10_clk_pix/A (limit 60 at TT, reported only)
    mode func corner FF
      clk_pix skew_ps 32.5 (limit 80) PASS
    mode func corner TT
      clk_pix skew_ps 36.0 (limit 80) PASS
      clock slew_ps 87.1 at clkbuf_leaf_10_clk_pix/A (limit 60) FAIL
      pins over 60 ps: 42

.. list-table::
   :header-rows: 1

   * - Figure (placement estimate, SS and FF)
     - ``cts-2``
     - ``cts-3``
   * - clk_pix sink mean arrivals
     - 474 to 665 ps by group
     - 723 to 746 ps by group
   * - hold WNS before repair
     - -176.9 ps
     - -72.2 ps
   * - functional hold buffers
     - 9,425
     - 13,833
   * - shift-mode hold endpoints, WNS
     - 343, -627.2 ps
     - 281 (354 buffers)
   * - after repair: clk_pix setup / hold WNS
     - stopped at -732.8 ps setup
     - +14.9 / +14.2 ps
   * - after repair: clk_fab setup / hold WNS
     -
     - +359.0 / +14.7 ps
   * - cells, utilization
     -
     - 89,132, 55.66%

Skew now meets its 80 ps limit at every corner. The hold buffers did not fall: with 5% on-chip
variation on each side, the clock paths that two registers do not share (about 700 ps of the
740 ps latency) cost up to 70 ps of hold, so the balance buffers, which lengthen the tree, trade
skew for derate. The clock slew at TT is 87 ps against 60 at the inputs of the clock gates' tree
(``clkbuf_leaf_*_clk_pix``), the clock mux and the clk_fab root buffer, 42 pins in all. Those
nets are long and lightly buffered, which is the next fix in the tree (a slew target for the tree
builder, or a buffer on each).
