Cashew-POL design review
========================

The plan was reviewed before design work by reviewers who had no part in it and who had only the
requirements and the plan. Each finding below was shown with a concrete failing case. A second
reading of the plan against the requirements added the findings R2-1 to R2-5, and a review of the
changed plan (header word type, cut lines, equal load and fetch paths, running stall budget, CORDIC
guard bits, priming, clear handshake, unused macro bit 0, capture timing in shift mode) added R3-1 to
R3-12. The change to upright macros was reviewed in turn (R4-1 to R4-3), and so were the leaf-balanced
clock tree, the denser M9 grid with its bump model and the fixed outline (R5-1). The clock trees built
by the project's own stage, and the clock pins on M6, were reviewed on the tree stage's first
database (R6-1 to R6-8), and the slice spines that replaced each slice's single node net were
reviewed on the databases of run ``tree-10`` (R7-1 to R7-4). The clock pass of detailed routing
was reviewed on the databases of run ``layers-17`` (R8-1 to R8-5), and the blocked access pads of
signal pins in the clock pass on the databases of run ``signoff-9`` (R9-1 and R9-2). The move to an
outline on the chip's grids was reviewed on the plan's outline section and the floorplan, power grid
and clock tree scripts (OG-1 to OG-3), with no serious fault found. R10-1 came from a crash of the
ECO in run ``signoff-12``. The dark-site mask of release 2.2 and its ECO were reviewed on the plan's
section on the change, the interface, the ingress, divider, packer and top RTL, the ECO stage and the
sign-off configuration (DM-1 to DM-6). The spare cells of release 2.3 were reviewed on the plan's
section before the stage was written (SP-1 to SP-6). SP-7 came from the stage's plan on release
2.2's database (run ``spare-plan-1``), and the changed plan with its stage and configuration was
reviewed on that plan's files (SR-1 to SR-7). IF-1 came from a bench of the FIFO and egress
(run ``egress-1``). Bench runs are named
by their plusargs (``test=stalls`` is the run ``+test=stalls`` of the top-level testbench).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A clk_pix reset in mid-line clears the FIFO, the line's last beat is never made, and the
       stitcher joins two lines. A clk_fab reset alone, or a long stall, has the same effect.
     - serious
     - ``out_first`` is carried in the FIFO word and at the port. After any clear or overflow the
       write side drops beats until the next first beat. The stall budget is stated.
     - ``test=pixreset``, ``test=fabreset``, ``test=stalls``
   * - DR-2
     - Unloaded calibration words fail parity and set the flag on the first line (X in four-state
       simulation), and with a two-line delay the first lines read aligner slots never written.
     - serious
     - ``cal_enable`` resets to 0, parity is checked only for emitted lines, and no line is emitted
       until calibration is enabled and the aligner is primed, also after a delay change.
     - ``test=delay``, four-state reset script (tests/xcheck)
   * - DR-3
     - Stage clock gates enabled by valid never load reset values, and clearing the FIFO write
       pointer at the first reset edge makes the read side see a pointer jump.
     - serious
     - Gates in front of registers with reset values are enabled by enable or reset. FIFO pointers
       are cleared only by the clear handshake.
     - ``test=resets``, gate-level runs of sign-off from all ones and random starts
   * - DR-4
     - A reserved-track blockage of plus and minus 0.048 um is a wide shape, so no M7 track between
       reserved ones stays legal.
     - serious
     - The blockage is the reserved wire's own footprint (plus and minus 0.016 um).
     - floorplan check in CI (scripts/check_floorplan.tcl), rule check on the routed database
   * - DR-5
     - ICGx1 at the leaves gives 77 ps of clock slew against 60 ps, and 72 gated subtrees gave 84 ps
       of skew.
     - serious
     - The tree builder buffers and balances each gated subtree, the wrapper may use any ICG size,
       and each SRAM clock pin gets its own leaf buffer.
     - clock tree stage, skew and slew measured at the first tree
   * - DR-6
     - Without a locked figure, ten SRAMs count as 28 mW in the IR analysis instead of 40 mW.
     - serious
     - The limits add 1.2 mW to each SRAM. Our own check fails if an SRAM's row in the power
       instance table is under 4 mW.
     - SRAM power check under ``make signoff``
   * - DR-7
     - The locked cell count of 96,000 lets synthesis reach 144,000 cells.
     - serious
     - Not changed. The 48,000 is an estimate and the ceiling covers the spread of synthesis
       settings. The first synthesis count is recorded and LANES chosen against it.
     - first synthesis count in runs/
   * - DR-8
     - With S0 = S1 = S2 = 0 a restoring divider sets every quotient bit, so a black pixel reads
       DoLP 4,095.
     - minor
     - S0 = 0 gives DoLP 0 and AoP 0.
     - ``test=arith``, model self-checks
   * - DR-9
     - ``rst_fab_n`` was planned on the east edge, against the pin-side rule.
     - minor
     - Both resets enter on the west edge.
     - floorplan check in CI
   * - DR-10
     - The CORDIC row of the latency table summed to 9 cycles, not 8.
     - minor
     - The row now counts the magnitude path, with AoP rounding beside the divider.
     - latency script (tests/latency)
   * - DR-11
     - Lane 1 has about 300 um from the interpolator to its multipliers with no register.
     - minor
     - Both lanes have a transport register there and one on the way east.
     - latency script, placed timing
   * - DR-12
     - The egress rate and the order of reads and writes in the two-slot ring were unstated.
     - minor
     - The egress sends one beat a cycle, and each aligner word is read before it is overwritten.
     - ``test=delay``, ``test=workload``
   * - DR-13
     - The line-rate goal rules out ``LANES = 1``.
     - minor
     - Not changed. The throughput requirement is two sites a cycle, so ``LANES = 2`` is built.
     - ``test=workload`` (``FIGURE line_rate_khz``)
   * - R2-1
     - The FIFO overflows at beat 300 of a line, about 280 beats including ``out_first`` have left,
       and no beat with ``out_last`` follows. A 16-entry FIFO cannot promise whole lines.
     - serious
     - The interface states that a cut line ends without ``out_last`` and that ``out_first`` before
       ``out_last`` tells the receiver to drop the partial line.
     - ``test=stalls``, ``test=fabreset``, ``test=pixreset``
   * - R2-2
     - In capture (``test_mode`` = 1, ``scan_en`` = 0) clk_pix drives both trees, but no mode
       checked hold from clk_pix flops to flops of the clk_fab tree, which gets the edge late.
     - serious
     - The shift mode leaves ``scan_en`` free, so capture paths across the two trees are timed at
       10 ns with clk_pix propagated through both, with no exception between them.
     - shift-mode timing at sign-off (after the clock tree), and the capture check of ``make signoff``
       (``tests/capture/run.sh``), a capture cycle with SS and FF delays back-annotated, compared bit
       for bit with a zero-delay run. Its first runs on the netlist of ``signoff-10`` passed at SS
       and FF (8,545 bits each, 0 mismatches), and the planted fault ``capture_clock_late`` failed
       at both corners with one mismatch at the delayed flop. In ``make signoff`` of ``signoff-12``
       it passed at SS and FF on the signed netlist, but its release bars found that the one random
       pattern no longer caught ``capture_clock_late`` on that netlist. Two of its three patterns
       now aim at the clock-domain crossings, and the check fails unless every synchronizer first
       stage sees its D input change at a capture edge. On the same netlist it passes and catches
       the fault at both corners (``capture-1``), and so it did in ``make signoff`` and the release
       bars of ``signoff-13``
   * - R2-3
     - A clk_pix reset that ends just after a packet header makes the parser take coefficient data
       as a header, or drops packets sent straight after reset.
     - serious
     - Headers have their own word type (3). After a reset, packets are taken at once and payload
       words are ignored until a header arrives.
     - ``test=pixreset``
   * - R2-4
     - A calibration load in the last blanking cycle meets the next line's first fetch on the
       single port, so either the load is lost or the first site is wrong.
     - serious
     - Loads and fetches take the same registers from the input port to the macro, so they reach it
       in different cycles and the load lands first.
     - ``test=config``
   * - R2-5
     - Stalls of 15 low, 15 high and 15 low cycles overflow the FIFO although each stall is within
       the stated 20 cycles.
     - serious
     - The interface states a running stall budget that counts refill and pointer latency.
     - ``test=stalls``
   * - R3-1
     - ``out_ready`` low for 15 cycles at the end of a line's input and 20 more in blanking keeps the count of the stall budget at 12, yet the pipeline still writes 14 beats after the input ends and 11 are lost.
     - serious
     - The budget counts over the window in which the FIFO is written, 29 to 1,051 clk_pix cycles after the start-of-line word.
     - specification fix; ``test=stalls`` patterns are safe or unsafe in either window
   * - R3-2
     - A line cut at an even word leaves a complete beat whose odd column has no right neighbour, and its content was undefined.
     - serious
     - The last column before a cut is treated like column 2,047.
     - ``test=framing`` (cut by a start-of-line word and by a short line), ``test=config``, ``test=pixreset``: every beat that the specification fixes is compared
   * - R3-3
     - A tree tuned to 60 ps of clock slew at TT reads about 91 ps at SS.
     - serious
     - Not changed. Sign-off's limit is 60 ps at the typical corner, and the SDC sets no clock-path transition limit, so the requirement to meet it at the slow corner does not apply. Our own check reports the slew at SS and FF as well.
     - ``scripts/check_skew.tcl``
   * - R3-4
     - Under a long clk_fab reset the write side would resume after the handshake, fill the FIFO and set the overflow flag.
     - serious
     - The RTL already resumes each side only once both resets have ended. The specification now says so.
     - ``test=fabreset`` (a 3 us clk_fab reset over two lines)
   * - R3-5
     - A read-ahead of the aligner in blanking could meet the next line's word 0 write after a short blanking.
     - serious
     - Holds for the built design: the read-ahead is issued in the first blanking cycle, and the next line writes word 0 only at its tenth sample. The plan now says so.
     - ``test=framing`` (a line 15 cycles after the previous one, then emitted lines)
   * - R3-6
     - The coefficient's transport register (edge 5) and the site's (edge 6) are one cycle apart in the plan's text.
     - minor
     - The calibration has a coefficient register at edge 6 beside the site's. The plan now names it.
     - every bench run that emits lines
   * - R3-7
     - The short-blanking rule was off by one between "at least 16 cycles" and "less than 16 cycles after the end".
     - minor
     - Stated as a cycle count: a start-of-line word at most 16 cycles after the last pixel word is a framing error.
     - ``test=framing`` (15 and 16 blanking cycles)
   * - R3-8
     - A flag set and cleared 1 ns later can be missed at ``stat_err``.
     - minor
     - Stated: a flag cleared within 2 clk_fab cycles of being set may not show.
     - specification fix
   * - R3-9
     - A ``CTRL`` header in the last blanking cycle before a line had no stated outcome.
     - minor
     - Stated: a header at least 8 cycles before the line applies to it, and closer than that the order is free.
     - the model refuses closer headers, so no case relies on the order
   * - R3-10
     - ``out_valid`` can fall at the 4th clk_fab edge when the reset lands in the setup window.
     - minor
     - One edge of allowance stated.
     - ``test=fabreset`` allows 3 edges and checks from the 4th
   * - R3-11
     - "Every fifth M7 track" could be read as tracks 4, 9 and so on.
     - minor
     - The plan gives the positions, ``x = 0.016 + 0.32n`` um from the west edge.
     - floorplan check in CI
   * - R3-12
     - Clock pins on M4 put a lower-layer shape on a clock net above the final buffer level.
     - minor
     - Both clock pins are on M6, where their trunks start.
     - ``scripts/check_rules.tcl``
   * - R4-1
     - The plan's outline formula ignored the die margins and whole rows, so at its threshold of 8,300 um2 the macro would fit with 0.12 um per side.
     - minor
     - The threshold is 314 rows, reached at about 8,500 um2 of scan-inserted cells, and the spare today is 0.93 um per side.
     - floorplan check in CI (fails below 314 rows)
   * - R4-2
     - The plan put a capture register at every macro's pins, but the RTL has one per lane after the four-bank select, so a second pair's requests and read data cross a macro pair unregistered.
     - minor
     - The plan now describes the RTL. The read path is estimated at about 500 ps and about 640 wires cross the busiest pair against about 1,100 free M6 tracks.
     - worst SRAM read path after placement (runs)
   * - R4-3
     - Pin access of upright macros was shown for one R0 macro only, never for MY or a facing pair, and perhaps with a modified abstract.
     - minor
     - The pin access run is repeated on a facing MY and R0 pair with the kit's own abstract before the outline is fixed.
     - pin access trial, third run
   * - R5-1
     - Leaf balancing puts chains of BUFx2 in front of leaf drivers, and every net inside a chain is a clock net above the final buffer level. On the global routes of ``grt-4`` there are 5,104 such nets against 734 before, and 48 of the new ones have a guide on M2 to M5 more than 1 um from every pin, so the clock-layer rule gains violations.
     - serious
     - The leaf-balanced tree is replaced by the project's own tree, which adds no chains. Every net above the leaves now drives only tree cells, so the global router takes it for a non-leaf clock and applies the M6 to M7 range. The global-route stage fails on a clock guide below M6 away from a pin.
     - ``scripts/check_clock_guides.tcl`` after global route, ``scripts/check_rules.tcl`` at sign-off
   * - R6-1
     - The clock mux drove the nine ``clk_fab`` branch drivers directly. An AO22x2 over 45 x 56 um gave 261 ps of slew at SS against the 60 ps clock-path limit.
     - serious
     - The mux drives one tap buffer, which drives the branch drivers, as a node buffer drives the taps of a slice.
     - clock slew at every tree pin in ``scripts/check_skew.tcl`` (every corner and mode)
   * - R6-2
     - In shift mode the ``clk_fab`` registers arrived about 120 ps after the ``clk_pix`` registers at SS (161 ps over all sinks), and FF hold failed at 53 synchronizer inputs.
     - serious
     - The mux takes ``clk_pix`` from the net that feeds the east node's buffers, so it stands at the node level, and the ``clk_fab`` branches and leaves are sized to the ``clk_pix`` targets counted from their own tap. On the tree stage's estimate (run ``tree-8``) the shift-mode spread over all sinks is 74.8 ps at SS and 39.3 ps at FF.
     - shift-mode hold at sign-off, and shift-mode skew over every sink of both trees in ``scripts/check_skew.tcl`` at every corner (planted fault ``fab_tree_late_in_shift``)
   * - R6-3
     - Slice 7's node buffer drove seven taps and the mux, 69.3 ps at SS, and nothing sized the distribution.
     - serious
     - The mux left the node net (R6-2), taps use BUFx12f, take up to 16 branch drivers within 40 um, and every distribution cell whose loads see more than the tree's slew limit is upsized.
     - clock slew at every tree pin in ``scripts/check_skew.tcl``
   * - R6-4
     - Branch drivers were checked for slew before the leaves were resized, and 9 gate copies ended over 60 ps at SS. The ECO's upsizing to BUFx16f would also undo the arrival sizing of small leaves.
     - serious
     - After sizing, every tree cell over the tree's slew limit takes the smallest larger size that meets it, gates up to ICGx8DC.
     - clock slew at every tree pin in ``scripts/check_skew.tcl``; skew after the ECO at sign-off
   * - R6-5
     - Leaf clusters were cut by count only, and one leaf drove 8 registers at x = 280.5 and 2 at x = 320 um (82 ps at SS).
     - moderate
     - Leaf clusters are cut until no side exceeds 25 um, branches until no side exceeds 45 um, and tap groups 40 um.
     - clock slew at every tree pin in ``scripts/check_skew.tcl``
   * - R6-6
     - A gate copy is clocked one gate and one leaf stage before its registers, so an enable launched at a leaf loses about 120 ps of the cycle, and enables now fan out to every copy.
     - moderate
     - Inherent in gating ahead of the leaves. The enables are repaired as setup paths in the clock tree stage and later, and the plan states the budget.
     - setup at sign-off (clock gating checks are setup paths)
   * - R6-7
     - The plan said the median arrival was the target, SRAM leaves were added to a branch beyond four leaves, and an MY macro's clock pin fell in the column behind its macro.
     - minor
     - The plan states the target as the script sets it, each SRAM leaf has its own branch buffer, and an SRAM pin is placed into the channel that it faces before its slice and column are taken.
     - tree stage log (branch and leaf counts)
   * - R6-8
     - The committed views and the pin table still show the clock pins on M4.
     - minor
     - The views are rebuilt from the signed database and committed with it.
     - ``make views`` pin check, ``rebuilt`` at sign-off
   * - R7-1
     - A node or repeater whose nominal x fell between two back-to-back macros was moved beside one macro only, into the 2.18 um gap, and legalization then moved it up to 20 um. On ``tree-10`` the H-tree centre went 22 um west, the level-0 halves became 108.9 and 152.7 um (14.8 ps apart at SS), and ``clock_level1_65_net`` grew to 94.5 um without a repeater.
     - minor
     - Keep-out columns are the macros' full-height blockages, merged where they touch, and a cell moves beside the merged column by half its width. The first legalization after the tree moved no cell more than 6.8 um in ``tree-11`` and 1.4 um in ``signoff-8``, where each buffer of a node on a macro pair also stands on the side of the half that it drives.
     - tree stage log (legalization displacement); rule check on ``clock_level*`` and ``clock_node*`` nets at sign-off
   * - R7-2
     - The placement estimate is 11 to 22 ps below the routed slew on long distribution nets (``clock_trunk_3/A`` 28.7 against 50.7 ps on ``tree-10``), and leaves already stood at 58 ps because leaf sizes stopped at BUFx8.
     - minor
     - Leaves may take BUFx10 and BUFx12. The plan states the measured error of the estimate. The limit is judged on routed parasitics only.
     - clock slew at every tree pin in ``scripts/check_skew.tcl`` at sign-off
   * - R7-3
     - Taps with the same x were legalized into neighbouring sites, and the router joined their inputs on M2 (``clock_node_net_0``, ``_2`` and ``_5``). The clk_fab tap stood 2 um from the mux, and ``clk_fab_tree`` got three M5 shapes 1.3 um from a pin.
     - minor
     - Taps stand on the spine at least 4 um from each other and from the node buffer, and the clk_fab tap 4 um from the mux.
     - rule check (clock layers) at sign-off
   * - R7-4
     - The plan's figures were still those of ``tree-8``, and the BUFx24 node buffers saw 12 to 24 fF, where BUFx12f is faster (32.2 against 37.0 ps at 20 fF, SS).
     - minor
     - Node buffers are BUFx16f like the rest of the distribution and are upsized only for slew. The plan's figures name the run that made them.
     - plan, Clock, power and scan
   * - R8-1
     - The signal route ripped up clock wires of the clock pass to clear its own violations. On ``layers-17`` the check gave 0 after the clock passes and 6 after the signal route, with ``clock_branch_net_217`` on M4 from x = 102.144 to 104.097 um and on M5 1.70 um from its nearest pin.
     - serious
     - Every clock wire is written again as FIXED before the signal route and checked to decode to the same shapes. The router leaves FIXED nets alone.
     - rule check (clock layers) on ``signoff-9``
   * - R8-2
     - The ECO's global route writes no guides for clock nets that it does not change, so the repair pass of the ECO stage read an empty guide file and stopped on GRT-0253 in ``layers-17``.
     - serious
     - The ECO runs no repair pass. It keeps the FIXED clock wires, and only a clock net whose pins it changes is routed again.
     - ``make eco`` in ``signoff-9``
   * - R8-3
     - On a fully routed database the 0.1 um openings around every wire leave 85% of M2 and M4 open in the repair region of ``clock_branch_net_217``, and a repair pass there rose from 23 to 89 router violations by its 45th iteration. The pass does not read its violation count.
     - serious
     - Repair passes run only on the clock pass's own database, where only clock wires exist (see R8-2). A violation that a pass leaves stays in the database, where the signal route reports it and sign-off's DRC counts it.
     - router report of the clock passes, DRC at sign-off
   * - R8-4
     - Repair windows are open at the pins of every net of the pass. Three listed nets have pins within about 1 um near (474, 31.5) um, their windows merge, and ``clock_branch_net_56`` needed the second and last repair pass.
     - minor
     - Not changed. The passes end at 0 in ``layers-16`` and ``signoff-9``. A net left after the last pass is counted by the rule check at sign-off.
     - Makefile clock repair log, rule check at sign-off
   * - R8-5
     - The ECO stage wrote ``7_eco.odb`` before its repair and outputs, with no ``.DELETE_ON_ERROR``, so a failed repair left a target that the next ``make`` took as up to date.
     - serious
     - The ECO is one session again, and the Makefile deletes the target of a failed recipe.
     - Makefile
   * - R9-1
     - The change that blocked the access pads also dropped the loop that builds the pin windows, so every clock pass stopped on an unset variable. The pad check had been shown on the old databases, but the clock pass itself had not been run.
     - serious
     - The loop is back. The whole clock pass sequence then ran on the access database of ``signoff-9`` and in ``signoff-10``, and a clock pass now stops on any router violation.
     - clock passes of ``signoff-10`` (54, 6, 0 rule shapes, router violations 0)
   * - R9-2
     - The plan said that the signal route must use a pin's access point. On the routed database of ``signoff-9``, 62% of the sampled M1 pins have their via elsewhere on the pin, and 8,466 points lie on M2 pins with no via from M1.
     - minor
     - The plan now says that pin access proves one point legal, which is the only way in where the pin is crowded, and names the M2 case. A check of every signal wire against the clock wires after routing was suggested and not added, because the routing and LVS checks of sign-off judge the wires.
     - plan, Clock, power and scan; routing and LVS at sign-off
   * - R10-1
     - The ECO upsized clock buffers whose loads saw more than 55 ps at SS. In the first ECO of ``signoff-12`` three taps took BUFx16f, the stage destroyed the FIXED wires of their nets as those of moved cells, and the router, which leaves FIXED nets alone, never routed them again. The stage crashed on a null wire. R8-2's outcome, that the ECO routes again a clock net whose pins it changes, was wrong.
     - serious
     - The ECO resizes no clock tree cell. It stops if a clock load pin is over the 60 ps limit at SS, and before its route if any FIXED net has no wire.
     - ECO of ``signoff-12`` (worst clock slew 58.7 ps at SS, no FIXED net without a wire); tree slew at every pin in the own skew check at sign-off
   * - OG-1
     - The core of 516.24 x 85.32 um holds the frozen 23,331.9 um2 at 52.97%, and the floorplan stage stops above 53%, which is 23,344.2 um2. A 34-bit register of scan flops added before the build would stop ``make floorplan``.
     - minor
     - The plan states the headroom (12.3 um2 by its figures), and the floorplan stage prints it in its report.
     - floorplan report of the first build on the new outline (``utilization_headroom_um2 12.2``, run ``grid-1``)
   * - OG-2
     - With the old outline goal a build of the new outline could only reach SIGNOFF OPEN, and with the new goal the release 1.1 database fails it and its limits copy differs from the locked one, so the two could not both hold in any order.
     - minor
     - The limits carry the new goal from now on, and the release 1.1 database lists that one goal in ``signoff/pending`` until the new outline is signed off.
     - ``lock`` and ``goals`` in the release run of 2.0
   * - OG-3
     - The reason for the move left out M6 and the row parity, and the pin counts mixed the clock pins in. 87.21 um is exactly 323 rows, so rows and M2 were in phase, while M4 and M6 were off by 0.042 um a copy and M8 by 0.010 um, and the odd row count flips row orientation and rail order from copy to copy.
     - minor
     - The plan's reason and pin counts are corrected: 320 rows, 63 signal pins and ``clk_pix`` on the west edge, 175 and ``clk_fab`` on the east.
     - pin table of the new views, and the track check of ``make views``
   * - DM-1
     - Line L is emitted at ``DARK_LEVEL`` 0 and its last word is taken at edge t. A header at t+1 writes 4,000 and a start-of-line word follows at t+5 (short blanking, not emitted). A copy loaded at every start-of-line word holds 4,000 from t+6, while L's last sites reach a compare at edge 10 or later after that, so columns 2,038 to 2,047 lose DoLP and AoP wherever S0 is below 4,000. A cut by a low ``pix_valid`` fails the same way, and exactly 16 blanking cycles would have passed.
     - serious
     - The copy loads only at the start of an emitted line, one edge after the word, and the compare sits at the CORDIC's input (edge 11), before any such word can change the copy.
     - ``test=darkline`` of the patched bench: a write in blanking, then a start-of-line word after short blanking, after a cut and after exactly 16 cycles, with the previous line's last beats checked
   * - DM-2
     - The divider's S0 = 0 term clears ``aop[0]`` at its first stage and ``s0_zero`` clears only the quotient. S0 = 100 from four intensities of 50 with S1 = S2 = 0 and ``DARK_LEVEL`` = 200 would leave with DoLP 0 and AoP 1,136 if the mask joined only the flag.
     - serious
     - The mask joins the S0 = 0 term at the divider's input. In the ECO the twelve ``aop[0]`` D inputs and the ``s0_zero[0]`` D input of each lane are gated.
     - ``test=darkmask``: S0 = 100 with S1 = S2 = 0 and a dark site at AoP 3,999, in both lanes; equivalence at sign-off
   * - DM-3
     - The register and its copy placed near lane 0's compare would find leaves of the calibration's site gate, which is shut in blanking, so a write 40 cycles into blanking and the load at the start-of-line word would be lost, and under the interpolator or packer gates the reset would not load.
     - serious
     - Leaves are chosen by gate: ``dark_level`` and ``dark_line`` on ungated leaves with their own enables (the register file's gate has no room), each lane's flags on that lane's CORDIC gate. No tree cell is added, so no FIXED net changes.
     - ``flop_gates`` of ``scripts/check_dark_eco.tcl`` and its planted fault ``dark_flop_wrong_gate``; equivalence of the ECO database with the resynthesized patched RTL; the writes in blanking of ``test=darkline``
   * - DM-4
     - The plan quoted the margins to keep as release 2.1's, which would have let the ECO lose 8.0 ps of setup and 12.3 ps of hold while saying that they were kept.
     - minor
     - The plan quotes +25.1 ps of setup at SS and +19.1 ps of hold at FF, and keeps +17.1 and +6.8 ps as floors. A loss is stated with its cause.
     - the ECO's sign-off in the release run ``signoff-15`` (and before it the development run ``dark-6``): +25.0 ps and +17.7 ps, the 1.4 ps of hold lost on a scan link whose capture leaf took three flag flops (``runs/signoff-15.rst``, ``runs/dark-eco.rst``)
   * - DM-5
     - The scan shift check reads the base's chain lengths (1,068 and 1,069), and with 48 new flops over eight chains they become 1,074 and 1,075, so the check would look for the pattern six cycles early.
     - minor
     - The ECO traces its chains in the netlist and writes its own chain report, which the scan and capture checks read.
     - scan shift on the ECO database; ``chain_*`` items of ``scripts/check_dark_eco.tcl`` and the planted fault ``dark_chain_bypassed``
   * - DM-6
     - The latency and four-state checks take their files from the project root's design file, which lists release 2.1's RTL, so on the ECO they would pass without reading the patch.
     - minor
     - Both run in the patched copy, from its own design file.
     - ``latency`` and ``xcheck`` of ``make signoff-dark``
   * - SP-1
     - The frozen check's clock tree item compares the tree's cells, places and sinks, and every instance with a clock pin is a sink. With two spare flops in each full cluster, each a new sink of a leaf, release 2.3 would fail ``frozen`` however well it was built.
     - serious
     - The configuration keeps the clock tree with ``except = ["spare_*"]`` and its reason, and the spare-cell report shows where each spare flop's clock pin is.
     - ``frozen`` of ``signoff/cashew_pol_spare.toml`` in run ``spare-2``
   * - SP-2
     - 25 um of M2 is about 4.6 fF and 1.16 kOhm, so one such wire costs 27 to 33 ps at SS through an x1 gate or a scan flop's QN, and a spare gate with a wire in and a wire out 55 to 65 ps, against +25.0 ps on the worst path.
     - serious
     - The plan states the cost (about 1.2 ps a micrometre) and the slack that a fix needs at each distance, and every register is to have a gate cluster within 12 um and a full cluster within 25 um.
     - ``reach`` of ``scripts/check_spares.tcl`` on the routed database; met for gate clusters, missed for full clusters (SP-7)
   * - SP-3
     - A spare flop placed by distance can be 37 to 50 um from a leaf that a metal-only change could use, and a ``BUFx2`` leaf with two more flops went from 45 to 106 ps in release 2.2's trials.
     - serious
     - Each spare flop joins a leaf with room in the ECO (``BUFx4`` or more, at most 10 sinks with the spare flops, at most 40 ps at SS) and stands within 3 um of its buffer, ungated where possible.
     - ``leaf`` and ``leaf_room`` of the spare-cell report, and skew and tree slew at sign-off with the spare flops among the sinks, in run ``spare-2``
   * - SP-4
     - ``SDFHx1`` has only QN, so a used spare flop needs a link buffer, each tapped frozen net a tap buffer, and a link between leaves can need a hold buffer. Release 2.2 needed 213 buffers for 342 mapped cells, so four buffers in two clusters do not serve a ten-gate, two-flop fix.
     - serious
     - Six buffers in each full cluster (four ``BUFx2``, two ``BUFx4``) and one in each gate cluster.
     - ``mix`` of the spare-cell report and its planted fault ``spare_cell_off_mix``
   * - SP-5
     - Clusters spread by register count leave a channel's thinly populated corners uncovered: the 2.3 um west strip has 6 registers and would get no cluster, and the packer channel with 42% of the registers would get clusters its geometry does not need.
     - minor
     - Each channel gets its gate clusters from its geometry first (a lattice of the reach), then more where a cluster would serve over 64 registers.
     - the plan's channel table (run ``spare-plan-2``) and ``reach`` of the spare-cell report
   * - SP-6
     - A spare cell cuts the M2 wires over its site, and a 1 um detour on a net of the +25.0 ps paths costs 0.4 to 1 ps at SS. The tree's worst slew is 58.7 ps against 60 ps.
     - minor
     - No spare cell takes a site under an M2 wire of a clock net or of a net within 10 ps of the worst setup or hold slack, sites with fewer M2 wires are preferred, and the nets that spare flops cut are routed again. Margins are kept within about 1 ps and the floors stay.
     - the ECO's sign-off and its before-and-after table in run ``spare-2``
   * - SP-7
     - The room rule of SP-3 meets a tree whose leaves the tree stage filled to 12 sinks. On release 2.2's database 681 of 785 leaves have 11 or 12 sinks, only 45 clk_pix leaves have room for a spare flop and 5 of them are ungated, so 7,507 of 8,601 registers have no full cluster within 25 um (6,559 at 12 sinks, the size that release 2.2's ECO allowed, and 2,764 at 14 sinks and 40 ps).
     - serious
     - None within a placement ECO: room near every register needs leaves built for it by the tree stage, which is a new base. The rule stands as specified, and the miss is listed with its figure.
     - ``reach`` of the spare-cell report on the routed database of run ``spare-2``; listed in ``signoff/pending``
   * - SR-1
     - The plan's room rule says 10 sinks with the spare and also that it is the rule of release 2.2's ECO, which allowed 12. Under either, the spare-cell report fails ``reach`` on every database that the stage can build, so release 2.3 cannot be signed off as planned.
     - serious
     - The number of the specification (10) is kept and the plan states the difference. The reach miss is SP-7. Full clusters' gates placed by geometry with spare flops only at leaves with room would change what a full cluster is and is left for a decision.
     - the plan's table of three room rules (run ``spare-plan-2``); ``reach`` of the spare-cell report
   * - SR-2
     - The planner's last tier took leaves of any gate: 44 of 54 spare flops of the first plan sat under neither an ungated leaf nor the channel's main gate, three of them in lane 0's calibration under the memory gate, which is shut in cycles where the site gate, the channel's main gate, is open.
     - serious
     - The tier is removed. A spare flop takes an ungated leaf, or a leaf of the gate that covers most registers of its channel, and a region without one stays without a spare flop.
     - the leaf table of the spare-cell report (gate of each flop) in run ``spare-2``
   * - SR-3
     - Leaves of the clk_fab tree under the egress gates were eligible, since only the test mux's leaves were excluded, and a spare flop there would run on clk_fab.
     - serious
     - The stage traces each leaf to its clock ports and takes only leaves that reach clk_pix alone. The spare-cell report fails a spare flop whose leaf reaches any other port.
     - ``leaf`` of the spare-cell report and its planted fault ``spare_flop_off_leaf``
   * - SR-4
     - The plan's slack for a fix (29 ps at 12 um, 60 ps at 25 um) left out the spare gate's own 12 to 17 ps at SS, and it proposed resizing, which a metal-only change cannot do.
     - serious
     - The plan gives about 41 ps at 12 um and 72 ps at 25 um, and states that a gate put into a +25.0 ps path must stand within about 5 um.
     - the plan's section on distance and slack
   * - SR-5
     - Two spare flops and their wires add about 1.9 fF, about 5 ps on a ``BUFx4`` at SS, so a leaf at 35.4 ps before the edit can end over 40 ps. The stage's estimate read the changed leaves' old parasitics back, and its leaf report was overwritten by the stage report of the same name.
     - minor
     - The plan's ceiling before the edit is 34 ps. The estimate is on placement estimates for every net and goes to its own report.
     - ``leaf_room`` of the spare-cell report on the routed database, and the stage's leaf estimate, in run ``spare-2``
   * - SR-6
     - The configuration planted no fault of the spare-cell report.
     - minor
     - One planted fault for each failure of the report, judged on its own item, so that a fault shows while ``reach`` fails on the clean database.
     - release bars of ``signoff/cashew_pol_spare.toml``
   * - SR-7
     - The stage routed the nets that spare flops cut on M2 and M3 only, where release 2.2's ECO used M2 to M5.
     - minor
     - Ties and changed leaves are routed on M2 and M3, and the cut nets, with the kept wires left cut on a pin, on M2 to M5 in a second round.
     - run ``spare-2``
   * - IF-1
     - A receiver keeps the stall count at 12 through every window and holds ``out_ready`` low in blanking, which the count did not charge. At 625 MHz the FIFO overflows in line 2 to 5 for two of six ``clk_fab`` phases, because a window that overlaps 639 ``clk_fab`` cycles counts 511.2 of its 512 beats and the shortfall is carried from line to line. With ``clk_fab`` 0.5% slow, beats arrive at 0.804 per cycle and the FIFO overflows at a count of 11 even with ``out_ready`` high in blanking.
     - serious
     - Every low cycle counts, in blanking too, a cycle that overlaps the window counts as inside it, and the budget is 12 beats with ``clk_fab`` from 625 MHz to 0.5% above it and 9 beats with it up to 0.5% below, each with at least a beat of margin in the runs.
     - ``tests/egress/run.sh``, run ``egress-1``
