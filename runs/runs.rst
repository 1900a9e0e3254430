Runs
====

Runs ``place-1`` to ``signoff-2`` are on the superseded turned-macro floorplan; from ``place-2`` on
they used a run-time copy of the SRAM abstract (``pin-access-3``), which the flow no longer makes.
Runs from ``place-3`` on are on the upright floorplan with the kit's own abstract. Slack is the
worse of SS and FF, with 5% on-chip variation and the clock uncertainties. Placement and tree
figures rest on placement-estimated parasitics, global-route figures on the global routes, and the
routed rows on parasitics extracted with the platform's rules. Every figure rests on the SRAM's
typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - clk_pix setup WNS / TNS
     - hold WNS
     - Overflow
     - Router DRC
     - Cell area
     - Record
   * - ``place-2``
     - placement
     - +38.6 ps / 0
     - -12.8 ps (not repaired)
     -
     -
     - 9,349 um2
     - ``pin_access_trial.rst``
   * - ``cts-2``
     - clock tree, stopped in repair
     - -732.8 ps after shift-mode hold repair
     - -176.9 ps before repair
     -
     -
     -
     - ``clock_tree.rst``
   * - ``cts-3``
     - clock tree
     - +14.9 ps / 0
     - +14.2 ps
     -
     -
     - 10,780 um2
     - ``clock_tree.rst``
   * - ``grt-1``
     - global route, stopped (scan_en unbuffered)
     -
     -
     - 0
     -
     -
     - ``route.rst``
   * - ``grt-2``
     - global route
     - +4.9 ps / 0
     - +10.0 ps
     - 0
     -
     - 11,085 um2
     - ``route.rst``
   * - ``route-1``
     - detailed route, stopped (DRT-0509)
     -
     -
     -
     -
     -
     - ``route.rst``
   * - ``route-2``
     - routed, filled, extracted
     - +19.0 ps / -6.5 ps
     - -27.4 ps (SS), -11.5 ps (FF)
     - 0
     - 0
     - 11,085 um2
     - ``route.rst``
   * - ``signoff-1``
     - whole sign-off of ``6_final``
     - -6.5 ps func SS, -131.2 ps shift SS (scan_en)
     - -17.5 ps func SS, -31.4 ps shift SS
     - 0
     - 0 (DRC 0)
     - 11,000 um2
     - ``signoff.rst``
   * - ``eco-1``
     - ECO, stopped in detailed route (DRT-1231)
     -
     -
     -
     -
     -
     - ``signoff.rst``
   * - ``eco-2``
     - ECO routed, filled, extracted
     - +17.1 ps / 0
     - +7.2 ps
     - 0
     - 0
     -
     - ``signoff.rst``
   * - ``signoff-2``
     - whole sign-off of ``7_eco``
     - +15.4 ps func SS, -242.5 ps shift SS (scan_en)
     - +7.2 ps (FF)
     - 0
     - 0 (DRC 0)
     - 11,012 um2
     - ``signoff.rst``
   * - ``synth-1``
     - synthesis
     -
     -
     -
     -
     - 8,379 um2 (70,469 cells)
     - ``synth-1.rst``
   * - ``place-1``
     - placement
     - +52.1 ps / 0
     - -13.8 ps (not repaired)
     -
     -
     - 9,518 um2
     - ``place-1.rst``
   * - ``place-3``
     - placement, upright
     - -0.3 ps / -0.3 ps
     - -12.1 ps (not repaired)
     - 0 (scratch global route)
     -
     - 9,593 um2
     - ``place-3.rst``
   * - ``pin-access-4``
     - detailed route of one facing pair
     -
     -
     -
     - 0
     -
     - ``pin_access_trial.rst``
   * - ``cts-4``
     - clock tree, upright
     - +11.5 ps / 0
     - +7.3 ps
     -
     -
     - 10,909 um2
     - ``upright-1.rst``
   * - ``grt-3``
     - global route, upright
     - +3.2 ps / 0
     - +9.2 ps
     - 0
     -
     - 11,284 um2
     - ``upright-1.rst``
   * - ``route-3``
     - detailed route and finish, upright
     - +12.4 ps / 0 (SS)
     - -6.8 ps (FF)
     - 0
     - 0
     - 11,107 um2
     - ``upright-1.rst``
   * - ``signoff-3``
     - whole sign-off, upright
     - +12.4 ps func SS, -34.0 ps shift SS
     - -59.9 ps (shift)
     - 0
     - 0 (DRC 0)
     - 11,107 um2
     - ``upright-1.rst``
   * - ``cts-5``
     - clock tree: gates moved, leaf nets split
     - +10.9 ps / 0
     - +11.9 ps
     -
     -
     - 11,075 um2
     - ``upright-2.rst``
   * - ``cts-6``
     - clock tree: dummy loads, long clock wires
     - +10.9 ps / 0
     - +11.8 ps
     -
     -
     - 11,055 um2
     - ``upright-2.rst``
   * - ``cts-7 to cts-9``
     - clock tree, stopped (leaf balancing trials)
     -
     -
     -
     -
     -
     - ``upright-2.rst``
   * - ``cts-10``
     - clock tree with leaf balancing, old grid
     - +11.9 ps / 0
     - +4.8 ps
     -
     -
     - 11,464 um2
     - ``upright-2.rst``
   * - ``ir-1 to ir-4``
     - IR check on ``route-3`` with feed points and M9 pitch changed
     -
     -
     -
     -
     -
     - ``ir.rst``
   * - ``place-4``
     - placement, M9 at 6.4 um, fixed outline
     - -0.3 ps / -0.3 ps
     - -12.1 ps (not repaired)
     -
     -
     - 9,593 um2
     - ``upright-2.rst``
   * - ``cts-11``
     - clock tree with leaf balancing
     - +11.7 ps / 0
     - +7.1 ps
     -
     -
     - 11,617 um2
     - ``upright-2.rst``
   * - ``grt-4``
     - global route
     - +4.3 ps / 0
     - +10.4 ps
     - 0
     -
     - 11,787 um2
     - ``upright-2.rst``
   * - ``route-4``
     - detailed route and finish
     - +28.5 ps / 0 (SS)
     - -3.5 ps (FF)
     - 0
     - 0
     - 11,787 um2
     - ``upright-2.rst``
   * - ``eco-3``
     - ECO routed, filled, extracted
     - +26.7 ps / 0
     - +5.3 ps
     - 0
     - 0
     -
     - ``upright-2.rst``
   * - ``signoff-4``
     - whole sign-off of ``eco-3``
     - +14.3 ps func SS
     - -0.2 ps (shift FF)
     - 0
     - 0 (DRC 0)
     - 11,616 um2
     - ``upright-2.rst``
   * - ``eco-4``
     - ECO routed, filled, extracted
     - +25.5 ps / 0
     - +6.8 ps
     - 0
     - 0
     -
     - ``upright-2.rst``
   * - ``signoff-5``
     - whole sign-off of ``eco-4``
     - +17.1 ps func SS, +616.3 ps shift SS
     - +6.8 ps (FF)
     - 0
     - 0 (DRC 0)
     - 11,870 um2
     - ``upright-2.rst``
   * - ``eco-5``
     - ECO trial, stopped in detailed route
     -
     -
     -
     - 13,190 at the first iteration
     -
     - ``upright-2.rst``
   * - ``tree-1`` to ``tree-8``
     - clock trees of our own stage, before repair
     -
     -
     -
     -
     -
     - ``tree.rst``
   * - ``cts-12``
     - own clock trees and repair, placement estimate
     - +11.5 ps / 0
     - +10.1 ps
     -
     -
     - 10,344 um2
     - ``closure-1.rst``
   * - ``grt-5``
     - global route and repair, routed again in full
     - -60.0 ps / -823.3 ps
     - +10.4 ps
     - 0
     -
     - 10,537 um2
     - ``closure-1.rst``
   * - ``route-5``
     - detailed route and finish
     - -6.0 ps / -6.9 ps
     - -6.0 ps
     - 0
     - 0
     -
     - ``closure-1.rst``
   * - ``eco-6``
     - timing ECO on ``route-5``
     - +8.7 ps / 0
     - +8.3 ps
     - 0
     - 0
     -
     - ``closure-1.rst``
   * - ``cts-14``
     - node buffer copies at the tap groups, stopped in detailed route
     -
     -
     -
     -
     -
     - ``closure-1.rst``
   * - ``tree-9``
     - node buffer copies beside the node, tree stage only
     -
     -
     -
     -
     -
     - ``closure-1.rst``
   * - ``place-5`` to ``route-6``
     - release build from a clean checkout, equal to ``place-4``/``cts-12`` to ``route-5``
     - -6.0 ps / -6.9 ps after the finish stage
     - -6.0 ps
     - 0
     - 0
     -
     - ``release-1.rst``
   * - ``eco-9``
     - timing ECO to 20 ps setup margin
     - +20.9 ps / 0
     - +8.1 ps
     - 0
     - 0
     -
     - ``release-1.rst``
   * - ``signoff-7``
     - whole sign-off of ``eco-9``, release run
     - +20.9 ps func SS, +632.7 ps shift SS
     - +8.1 ps (FF)
     - 0
     - 0 (DRC 0)
     - 10,608 um2
     - ``release-1.rst``
   * - ``faults-1``
     - planted faults alone on the release database, after commit 1f1d797
     -
     -
     -
     -
     -
     - ``release-1.rst``
   * - ``tree-10``
     - slice spines, through the ECO (full reroute)
     - +15.2 ps / 0 (flow report)
     - +14.0 ps (flow report)
     - 0
     - 0
     -
     - ``tree.rst``
   * - ``eco-10`` to ``eco-13``
     - incremental ECO route on the release database (four threads)
     - +20.8 ps / 0 (``eco-11``, sign-off)
     - +7.9 ps (FF)
     - 0
     - 0
     -
     - ``eco-route.rst``
   * - ``layers-1`` to ``layers-9``
     - clock nets on M6 and M7, global and detailed route from the release tree database (four threads)
     - -58.0 ps / -627.9 ps (``layers-6``, global route)
     - +8.7 ps
     - 0
     - 0
     -
     - ``clock-layers.rst``
   * - ``tree-11``
     - review fixes R7-1 to R7-4, whole sign-off
     - +15.7 ps func SS
     - -3.6 ps (shift, FF)
     - 0
     - 0 (DRC 0)
     - 10,722 um2
     - ``tree.rst``
   * - ``eco-14``
     - ECO on ``tree-11`` reading the parasitics before the constraints
     - +14.4 ps / 0 (sign-off)
     - +0.47 ps
     - 0
     - 0
     -
     - ``eco-route.rst``
   * - ``eco-15``
     - ECO on ``tree-11`` with the incremental route
     - +25.0 ps / 0 (sign-off)
     - +10.1 ps
     - 0
     - 0
     -
     - ``eco-route.rst``
   * - ``signoff-8``
     - whole sign-off from a clean checkout, then the release bars
     - +25.0 ps func SS, +602.5 ps shift SS
     - +6.1 ps (shift, FF), +16.8 ps (func, FF)
     - 0
     - 0 (DRC 0)
     - 10,603 um2
     - ``signoff-8.rst``
   * - ``layers-10`` to ``layers-16``
     - clock nets routed alone behind blockages on M2 to M5, from the global routes of ``signoff-8`` (four threads)
     -
     -
     -
     - 0 (``layers-12``, ``-13``, ``-14``, ``-16``)
     -
     - ``clock-layers.rst``
   * - ``eco-16``
     - ECO on ``signoff-8`` with ``out_ready`` in the shift-mode hold repair (four threads)
     - +25.0 ps (``7_eco_corners.txt``)
     - +16.8 ps (shift, FF, OpenSTA)
     - 0
     - 0
     -
     - ``eco-route.rst``
   * - ``layers-17``
     - clock pass in the flow, ``make route final eco``, stopped in the ECO
     - -20.4 ps / -30.0 ps (``6_final.txt``)
     - -2.2 ps (``6_final.txt``)
     - 0
     - 0
     -
     - ``clock-layers.rst``
   * - ``signoff-9``
     - whole sign-off with the clock pass, then the release bars
     - +26.2 ps func SS, +612.7 ps shift SS
     - +9.6 ps (func and shift, FF)
     - 0
     - 0 in the flow, 15 markers at one place at sign-off (DRC 0)
     - 10,601 um2
     - ``signoff-9.rst``
   * - ``signoff-10``
     - whole sign-off with the signal access pads kept clear of the clock pass, then the release bars
     - +26.2 ps func SS, +612.8 ps shift SS
     - +9.5 ps (func and shift, FF)
     - 0
     - 0 in the flow, 0 at sign-off
     - 10,601 um2
     - ``signoff-10.rst``
   * - ``signoff-11``
     - ``make signoff`` of 473851a from an empty build folder, same signed database as ``signoff-10``
     - +26.2 ps func SS, +612.8 ps shift SS
     - +9.5 ps (func and shift, FF)
     - 0
     - 0 in the flow, 0 at sign-off
     - 10,601 um2
     - ``signoff-10.rst``
   * - ``size-1``
     - cell counts of the ``signoff-10`` databases, synthesis with the hierarchy kept
     -
     -
     -
     -
     - 8,990 um2 (72,979 cells, hierarchy kept)
     - ``size-1.rst``
   * - ``signoff-12`` (global route)
     - global route on 518.4 x 86.4 um, judged before detailed routing
     - -43.0 ps / -831.9 ps
     - +2.2 ps
     - 0
     -
     - 10,500 um2
     - ``signoff-12.rst``
   * - ``signoff-12`` (first ECO)
     - ECO crashed after its route: upsized taps had lost their FIXED clock wires
     - -19.7 ps / -83.9 ps (routed, before the ECO)
     - -7.8 ps (routed, before the ECO)
     - 0
     - 0
     -
     - ``signoff-12.rst``
   * - ``signoff-12`` (second ECO)
     - ECO without clock resizing, one round
     - +5.1 ps / 0
     - +19.1 ps
     - 0
     - 0
     -
     - ``signoff-12.rst``
   * - ``signoff-12``
     - ``make signoff`` from an empty build folder with the ECO in two rounds (SIGNOFF PASS); release bars fail ``faults`` (13 of 14)
     - +25.1 ps func SS, +604.0 ps shift SS
     - +19.1 ps (func and shift, FF)
     - 0
     - 0 in the flow, 0 at sign-off
     - 10,593.5 um2
     - ``signoff-12.rst``
   * - ``capture-1``
     - capture check with targeted patterns on the netlist of ``signoff-12`` (pass; planted fault caught at SS and FF)
     -
     -
     -
     -
     -
     - ``capture-1.rst``
   * - ``signoff-13``
     - ``make signoff`` from an empty build folder, the layout of ``signoff-12`` rebuilt with the targeted capture check (SIGNOFF PASS); release bars pass (SIGNOFF PASS, faults 14 of 14)
     - +25.1 ps func SS, +604.0 ps shift SS
     - +19.1 ps (func and shift, FF)
     - 0
     - 0 in the flow, 0 at sign-off
     - 10,593.5 um2
     - ``signoff-13.rst``
   * - ``signoff-14``
     - ``make signoff`` of release 2.1.1 from an empty build folder, views that name the DEF and netlist (SIGNOFF PASS, ``rebuilt`` included); release bars pass (SIGNOFF PASS, faults 14 of 14)
     - +25.1 ps func SS, +604.0 ps shift SS
     - +19.1 ps (func and shift, FF)
     - 0
     - 0 in the flow, 0 at sign-off
     - 10,593.5 um2
     - ``signoff-14.rst``
   * - ``dark-1``
     - dark-site ECO on the database of ``signoff-13``, leaves by distance, new cells on the frozen nets (routed; timing and frozen checks only)
     - +12.8 ps func SS
     - -15.8 ps (func SS, a scan input under an overloaded leaf)
     -
     - 0 in the flow
     -
     - ``dark-eco.rst``
   * - ``dark-2``
     - leaves with drive to spare, flops left far from them (stopped on clock slew after extraction, 218.7 ps)
     - -14.2 ps (flow report)
     - -18.1 ps (flow report)
     -
     - 0 in the flow
     -
     - ``dark-eco.rst``
   * - ``dark-3``
     - tap buffers, flops moved to their leaves (stopped in the detailed route, DRT-1231 on a kept wire)
     -
     -
     -
     -
     -
     - ``dark-eco.rst``
   * - ``dark-4``
     - kept wires cut on a pin routed again (stopped on clock slew after extraction, 61.2 ps)
     - +2.0 ps (flow report)
     - +18.1 ps (flow report)
     -
     - 0 in the flow
     -
     - ``dark-eco.rst``
   * - ``dark-5``
     - ``make signoff-dark``: scan links through buffers, ECO nets on M2 to M5 (SIGNOFF FAIL on one pin's slew and on the uncommitted views; capture check found no pin for 24 wire delays)
     - +25.0 ps func SS, +602.2 ps shift SS
     - +17.7 ps (func and shift, FF)
     -
     - 0 in the flow, 0 at sign-off
     - 10,658.2 um2
     - ``dark-eco.rst``
   * - ``dark-6``
     - ``make signoff-dark`` on the stage's result with repair margins and escaped net names (SIGNOFF PASS under the ECO's configuration, 30 passed)
     - +25.0 ps func SS, +602.3 ps shift SS
     - +17.7 ps (func and shift, FF)
     -
     - 0 in the flow, 0 at sign-off
     - 10,659.9 um2
     - ``dark-eco.rst``
   * - ``signoff-15``
     - ``make signoff`` of release 2.2 from an empty build folder: release 2.1.1 rebuilt and signed off (SIGNOFF PASS, 29 passed), the dark-site ECO on it signed off under its own configuration (SIGNOFF PASS, 30 passed, ``frozen``, ``equiv`` and ``goals`` included); release bars of both pass (SIGNOFF PASS, 31 passed with faults 14 of 14, and 32 passed with faults 3 of 3)
     - +25.0 ps func SS, +602.3 ps shift SS (base +25.1, +604.0 ps)
     - +17.7 ps (func and shift, FF; base +19.1 ps)
     - 0 (base's global route)
     - 0 in the flow, 0 at sign-off
     - 10,659.9 um2 (base 10,593.5 um2)
     - ``signoff-15.rst``
   * - ``spare-0``
     - spare-cell stage trial on release 2.1.1's routed database before its timing ECO (first planner): 3,260 cells, 163 moved by legalization until the padding fix, route converged to 0 violations
     -
     -
     -
     - 0
     -
     - ``spare-2.rst``
   * - ``spare-1``
     - ``make spare`` on release 2.2's database with the first planner (27 full, 266 gate clusters, 3,096 cells); report fails ``leaf_room`` (40.8 ps), full reach (4,399 registers) and ties on M4; ``design``, ``frozen`` and ``equiv`` pass
     - +24.8 ps (stage report)
     - +16.2 ps (stage report)
     -
     - 0
     -
     - ``spare-2.rst``
   * - ``spare-2``
     - ``make spare`` and ``make signoff-spare`` after the review (5 full, 266 gate clusters, 2,524 cells): SIGNOFF PASS under the spare configuration (30 passed); report fails full reach (7,507 registers) and 63 ties on M4 or M5; every other own check passes
     - +24.7 ps func SS, +602.3 ps shift SS
     - +17.7 ps (func and shift, FF)
     -
     - 0 in the flow, 0 at sign-off
     - 10,857.3 um2
     - ``spare-2.rst``
   * - ``spare-3``
     - ``make spare`` with the tie nets routed again under covers in a second process: no tie net above M3 (report passes ``tie_layers``, fails full reach); rule check 0, 0, 0; not signed off
     - +24.5 ps (stage report)
     - +17.7 ps (stage report, FF)
     -
     - 0 in the flow
     -
     - ``spare-3.rst``
   * - ``signoff-16``
     - ``make signoff`` of the three releases from an empty build folder: 2.1.1 and 2.2 signed off (SIGNOFF PASS, 29 and 30 passed, own checks pass); the spare branch stopped by the out-of-memory killer beside the release bars and run again with ``make signoff-spare`` (SIGNOFF PASS, 30 passed; report fails full reach, 7,507 registers); DEF and netlist of all three equal those of ``signoff-15`` and ``spare-3``
     - +24.5 ps func SS, +602.3 ps shift SS (2.2: +25.0, +602.3 ps)
     - +17.7 ps (func and shift, FF)
     - 0 (base's global route)
     - 0 in the flow, 0 at sign-off
     - 10,857.3 um2 (2.2: 10,659.9 um2)
     - ``signoff-16.rst``
   * - ``egress-1``
     - bench of the FIFO and egress against the interface's stall budget (the budget as first written fails at 625 MHz and 0.5% slow; the corrected budget passes, 74 runs)
     -
     -
     -
     -
     -
     - ``egress-1.rst``

Release history
---------------

A release is a commit of the project with the database of one sign-off run.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit c2b4bb4 with the database of ``signoff-7``, which ``make signoff`` built
from a clean checkout of commit e047cb0. It sits on the outline fixed at RTL freeze (commit
c261aaa), 523.2 x 87.21 um, and the frozen netlist has not changed since that commit. The block was
not signed off, so the release was made from the best routed database. Our own checks found 343
clock shapes below M6 and a clock-tree slew of 129.1 ps at SS, and the release bars failed
``faults`` (8 of 11).

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit 473851a with the database of ``signoff-10``, on the same outline, and it was
the first hand-off to be signed off. The clock pass keeps the clock nets above the leaves on M6 and
M7, the signal access pads stay clear of its wires, and the rule check reports zero. ``signoff-11``
ran ``make signoff`` of the same commit from an empty build folder and gave the same signed database
byte for byte.

Run ``size-1`` measured this build at 70,459 cells after synthesis, with the calibration, CORDIC
and divider at about 30,100 cells a lane. That figure replaces the 48,000-cell estimate in the plan
(Size) as a corrected estimate. The design, ``LANES = 2`` and the locked ceiling of 96,000 cells
did not change.

Release 2.0
~~~~~~~~~~~

Release 2.0 is commit 0f6599b with the database of ``signoff-12``. The rule report of the run
names 63c75a4 as the commit that signed it, and 0f6599b adds the figures that the run recorded and
its layout pictures. The release moves the block to the outline on the chip's grids, 518.4 x 86.4
um, with the frozen netlist (plan, Outline on the chip's grids, and review OG-1 to OG-3). For the
chip the footprint and the pin positions change. Both sides are multiples of 8.64 um, every pin
lies on the chip's M4 or M6 tracks in each copy of the stack, and ``make views`` fails unless the
die's sides are whole numbers of every layer's track pitch and every pin's centre is on a track of
its layer. The chip places copies at x a multiple of 2.88 um and y a multiple of 8.64 um, abutted at
86.4 um.

Setup at SS came out 1.1 ps below release 1.1 (+25.1 against +26.2 ps), on a multiplier path of
lane 0's calibration. No run separated the narrower outline from placement noise as its cause. The
run's first timing ECO crashed after its route, because upsized taps had lost their FIXED clock
wires. The ECO now resizes no clock tree cell, since the router never routes a FIXED clock wire
again (review R10-1), and it checks the clock slew at SS instead. The
release bars of ``signoff-12`` caught 13 of the 14 planted faults, all but ``capture_clock_late``.

The pictures ``signoff-12-units.png`` and ``signoff-12-clock-tree.png`` were drawn from this run's
database, whose DEF is also that of the base of release 2.2 in ``signoff-13`` to ``signoff-15``.
In the units picture the ten macros are grey and the registers are coloured by unit. Lane 0's
aligner, calibration, CORDIC and divider are blue, orange, green and red, and lane 1's are purple,
brown, pink and cyan. The FIFO is light orange, the packer lilac, the interpolator salmon, the
ingress light green and the egress olive. Synthesis keeps the names of registers and clock gates
only, so every other cell is light grey.

Release 2.1
~~~~~~~~~~~

Release 2.1 is commit 7e20563 with the database of ``signoff-13``. The run rebuilt the layout of
``signoff-12`` from an empty build folder, with the same netlist, DEF and figures, and signed it
off with every own check, the targeted capture check of ``capture-1`` included. That check (review
R2-2) has been part of ``make signoff`` at SS and FF since then. Two of its three patterns put the
FIFO's clear handshake in a state where every synchronizer's source changes at the capture edge,
and the check fails unless each of the 19 first stages sees its input change. 0 of 25,635 bits
differed at SS and at FF. The release bars passed with 31 checks and every planted fault caught,
``capture_clock_late`` included, which failed the check at both corners.

For the chip 2.1 is the layout of 2.0. The first line of its views names the sha256 of the
database, whose bytes can differ between two clean builds of the same layout, so commit 7e20563
fails ``rebuilt`` on a clean build whose database differs from that of ``signoff-13``.

Release 2.1.1
~~~~~~~~~~~~~

Release 2.1.1 is commit 7f8ebba with the database of ``signoff-14``. It differs from 2.1 only in
the first line of the hand-off views, which names the sha256 of the signed DEF and netlist instead
of the database's. ``make views`` copies both files beside the views, so a rebuild can be checked
against the committed views (integration notes, Views). The run also found the cause of the byte
difference. From the tree stage on, two entries of the database's table of instance headers swap
places, because the tree stage's repair first uses two SLVT masters in either order with eight
threads. Every other field that OpenROAD reads back is equal, and so are the DEF and the netlist.

Release 2.1.1 is the base of release 2.2, and the views in ``views/`` are its own. Its footprint
and pin positions are those of 2.0. The project's RTL, bench and scripts of release 2.1 did not
change for 2.2, so every later commit rebuilds 2.1.1 with the same netlist and DEF, and
``signoff-15`` signed it off again with the figures of ``signoff-12`` to ``signoff-14``.

Release 2.2
~~~~~~~~~~~

Release 2.2 is commit a6c32f9 with the databases of ``signoff-15``, release 2.1.1's signed
``build/cashew_pol/7_eco.odb`` as its base and the ECO database ``build/eco/8_dark.odb``. It adds
the dark-site mask (plan, Dark-site mask, and review DM-1 to DM-6), a register ``DARK_LEVEL`` at
address 2 and no pin. A site whose S0 is below the level sampled for its line leaves with DoLP and
AoP 0, and at the reset value 0 every output equals release 2.1's. The change was made as an ECO.
It consists of the specification, the model (which keeps release 2.1 reachable), the RTL and bench
patches in ``eco/`` that make applies to a copy in ``build/eco/src``, the tests of the patched
bench, mutants and coverage of the patched RTL, the ECO stage ``flow/dark_eco.tcl``, the sign-off
configuration ``signoff/cashew_pol_dark.toml`` with ``[frozen]`` and goals, the ECO's own check
with three planted faults, and the views in ``views/release-2.2/``.

The development runs ``dark-1`` to ``dark-6`` built the ECO stage on the database of
``signoff-13``. ``dark-6`` passed under the ECO's configuration, and ``make update-dark-views``
wrote the views of 2.2 from it, but it was not the release. ``signoff-15`` is one ``make signoff``
at a6c32f9 in a clone placed where the locked limits are found, with an empty build folder and an
empty ``HOME``. It signed off release 2.1.1 (29 passed) and then the ECO (30 passed, ``frozen``,
``equiv`` and ``goals`` included), with every own check passing on each. The release bars of both
configurations passed in the same checkout (31 passed with faults 14 of 14, and 32 passed with
faults 3 of 3). The records of the run followed in later commits.
The ECO added 555 cells to the routed database of 2.1.1 (342 cells of mapped logic, 48 of them
flops, with 90 tap buffers, 48 scan-link buffers and 75 repair buffers) and moved, removed and
resized none. Its DEF and netlist, whose sha256 the first line of the views of 2.2 names, repeat
those of ``dark-6``, which started from another build's database of the same layout. ``rebuilt``
therefore found the committed views equal to those that ``signoff-15`` built, and the picture
``signoff-15-new-cells.png`` is byte for byte that of ``dark-6``.

Setup at SS is +25.0 ps and hold at FF +17.7 ps, against +25.1 and +19.1 ps in release 2.1.1 and
the floors of +17.1 and +6.8 ps (review DM-4). The 1.4 ps of hold lost sits on a scan link of
release 2.1 whose capturing flop's leaf took three of the ECO's flag flops, which delay its clock.

At a6c32f9 the ECO's release bars carried only the three planted faults of its own check. Commit
d398dee plants the base's faults of the other own checks in the ECO database, its reports or the
patched copy, through ``tests/faults/on_dark.sh`` and ``tests/faults/on_dark_source.sh``. Its
release bars on the build of ``signoff-15`` gave SIGNOFF PASS with 32 passed and faults 17 of 17.

For the chip, release 2.2 adds one register and no pin, and keeps the outline, the pins and the
port budgets. The scan chains are six flops longer, the abstract has 99 more M7 shapes, and the
input constraints of the timing models moved by up to 12.8 ps (integration notes, Release 2.2).

Release 2.3 adds spare cells for metal-only changes as a placement ECO on release 2.2's signed
database (plan, Spare cells). The stage, its planner, the spare-cell report and the configuration
``signoff/cashew_pol_spare.toml`` were built in runs ``spare-0`` to ``spare-2`` on a rebuild of
release 2.2 whose DEF and netlist equal those that the views of 2.2 name. ``spare-2`` passed the
sign-off command under its configuration, and every own check of release 2.2 passed on its
database, but the spare-cell report fails the full clusters' reach (review SP-7) and the tie
nets' layers, so release 2.3 is not signed off and 2.2 stays the hand-off. Its views are in
``views/release-2.3/``. Run ``spare-3`` put every tie net on M1 to M3. In ``signoff-16``, ``make
signoff`` of commit 85818be from an empty build folder, releases 2.1.1 and 2.2 came back with the
DEF and netlist of ``signoff-15`` and signed off again, and release 2.3 came back with those of
``spare-3`` and passed the sign-off command and every own check but the spare-cell report's
full-cluster reach. Its branch was run a second time after the machine ran out of memory, so it
was not signed in the one command. The release bars of 2.1.1 and 2.2 passed in the same checkout (31 and 32 passed, faults 14 of 14
and 17 of 17), and those of 2.3 were stopped unfinished.
