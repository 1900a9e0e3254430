Runs layers-1 to layers-9: clock nets on M6 and M7
==================================================

The 326 clock nets above the leaf buffers must stay on M6 and M7, with only the via stack and its
landing below M6 at each pin. On the databases of ``signoff-7`` the rule check found 340 shapes
below M6 on 68 of these nets after detailed route (343 on 71 nets after the ECO), and the guide
check found 21 global-route guides below M6 away from pins on seven nets. These runs found the
causes and moved the global routes to zero. They started from the ``4_cts.odb`` of ``signoff-7``,
four threads a run.

Global route
------------

All 326 nets carry the CLOCK type and drive only tree cells. The clock gates' CLK pins are not
register clocks in the Liberty, so the global router gives every one of these nets the M6 to M7
range. The guides below M6 come from the router's layer assignment. When no layer of a net's range
has a free track on one edge of its 2D route, the edge goes to the nearest layer below the range,
and the net's lower layer limit is lowered for all of its remaining edges. Within M6 and M7 a
horizontal edge has only M6 and a vertical one only M7, so one full edge is enough. The rest of
the net then often takes M4 and M5, where the stacks from the M1 pins are shorter.

We found two kinds of full edges. The M6 strap pairs cover three GCell rows completely (y = 27.93,
49.59 and 71.25 um), which have no M6 capacity even with no other net routed, and a tree cell
with a pin in such a row starts its horizontal edges there. Three of the seven nets met one of
these rows, and ``clock_tap_net_3_2`` met another strap row whose one or two free tracks the
signals had taken. The other three run up the column of FIFO gate copies near x = 509 um, where
M7, reduced by its 20% adjustment, was full.

The guide check also passed guides that only touched a pin, though they ran on below M6. Held to
the rule check's own test (a guide below M6 must lie within 1 um of a pin), the same ``signoff-7``
global routes fail with 57 guides on 11 nets, among them an M5 guide of 5.7 um on
``clock_branch_net_162``.

Three changes follow. ``flow/clock_access.tcl`` moves each tree cell that has a pin of these nets
within one M6 pitch of a strap pair to the nearest free legal site in another row, keeping the
padding rule and the cell's mirroring. The global-route stage calls it before the repairs and
again after the last legalization. M7 keeps its full capacity in the global router. The guide
check now asks for containment.

Runs ``layers-1`` to ``layers-5`` repeated only the final global route of the ``signoff-7``
global-route database (47 s each). ``layers-6`` is ``make grt route`` from ``4_cts.odb``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Guides below M6 not within 1 um of a pin
   * - ``layers-1``
     - none
     - 57 on 11 nets
   * - ``layers-2``
     - a non-default rule of default width and spacing on the 326 nets
     - 75 on 11 nets
   * - ``layers-3``
     - M6 and M7 adjustments 0
     - 31 on 7 nets, all in strap rows
   * - ``layers-4``
     - tree cells off the strap pairs
     - 9 on 3 nets, all M5 runs in the east end
   * - ``layers-5``
     - tree cells off the strap pairs, M7 adjustment 0
     - 0, and 0 with M6 at 0 too
   * - ``layers-6``
     - as ``layers-5``, through the whole stage
     - 0

From ``layers-6``::

    clock access: 1101 tree cells, 160 moved off the M6 straps (at most 3.780 um), 16 M6 bands
    clock access: 1101 tree cells, 0 moved off the M6 straps (at most 0.000 um), 16 M6 bands
    guides: 326 clock nets above the leaf level, 10717 guides
    guides: 0 nets without guides, 0 guides off M6 and M7 away from pins
    GUIDES PASS

Between ``4_cts.odb`` and the global-route database of ``layers-6``, 162 tree cells moved, 111 of
them by one or two rows, none by more than eight rows (2.16 um) and none by more than 2.7 um
sideways.

Detailed route
--------------

In ``signoff-7``, among the pins of the other 319 nets, 15% of those under or at the edge of an
M6 pair had shapes below M6 more than 1 um beyond the pin, against 4% of the rest. Pins under M5
straps did no worse than others. The pin rule removes the first kind. What remains after
``layers-6`` is 136 shapes on 47 nets, at 55 places against 89 before. Of these places, 22 are
access runs on M2 or M3 of 1.0 to 2.6 um that start at a pin, 25 are M5 doglegs under 0.6 um
where an M6 wire changes track past another clock net's via landing, and 8 are longer M4 or M5
pieces. 33 places lie in the east 52 um of the strip, where 395 of the 1,101 tree cells stand.
For example, the inputs of four leaf buffers on four branch nets lie within 1 um around
(483.9, 55.9) um, and ``clock_branch_net_62`` doglegs at (489.70, 54.34) um past the stacks of a
gate copy's CLK and GCLK pins.

Runs ``layers-7`` to ``layers-9`` routed the 326 nets alone on the ``layers-6`` global routes,
with the other nets' guides left out, to see whether signal wires are the cause. They are not.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock nets routed alone, with
     - Shapes below M6 off pins
     - Router violations
   * - ``layers-7``
     - nothing else
     - 127
     - 0
   * - ``layers-8``
     - routing blockages on M2 to M5 except within 0.9 um of each clock pin
     - 79
     - 0
   * - ``layers-9``
     - the same within 0.35 um
     - 48 at 20 places
     - 0

A blockage cannot be opened for one net only, so doglegs still fall in the windows of other clock
pins, and the access runs come from the pin access points, which were found before the blockages
were made. The blockages must be made after pin access and before the router reads the design,
in a session of its own. In the first try at ``layers-8`` they were made after ``pin_access`` in
the same session, the router never read them, and the result equalled ``layers-7``. A clock pass
ahead of the signals was not put into the flow.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-7``
     - ``layers-6``
   * - Guides below M6 away from pins (touch test / containment)
     - 21 on 7 nets / 57 on 11 nets
     - 0 / 0
   * - Clock-layer rule after detailed route, shapes (nets, places)
     - 340 (68, 89)
     - 136 (47, 55)
   * - Padding and reserved-track rules
     - 0, 0
     - 0, 0
   * - Router violations at the end of detailed route
     - 0
     - 0
   * - ``clk_pix`` setup WNS / TNS at global route
     - -60.0 ps / -823.3 ps
     - -58.0 ps / -627.9 ps
   * - ``clk_pix`` hold WNS at global route
     - +10.4 ps
     - +8.7 ps
   * - ``clk_fab`` setup / hold WNS at global route
     - +320.7 / +14.3 ps
     - +321.4 / +14.4 ps
   * - Cells, cell area, utilization at global route
     - 88,754, 10,537 um2, 54.78%
     - 87,794, 10,469 um2, 54.63%
   * - Global-route wire length
     - 603,053 um
     - 597,960 um
   * - Detailed-route wire length, vias
     - 481,496 um, 710,756
     - 473,184 um, 702,955

Detailed route took 1,786 s on four threads in ``layers-6``.

What failed or was not checked
------------------------------

The clock-layer rule still fails with 136 shapes. The places left are set by how densely the tree
cells stand in the east end and by the detailed router's choice of M5 over M7 for doglegs, for
which we found no option of the router. Spreading the tree cells there is left to the tree stage.

``layers-6`` stopped after detailed route. Finish, the ECO, extraction, skew and sign-off were not
run on it, so the moved tree cells have not been timed on extracted wires. The tree stage itself
was not rerun. The procedure was run on ``4_cts.odb`` alone (160 cells moved, ``check_placement``
clean). The layer-assignment fallback was read in the router's source and confirmed by these
reruns, not by a trace of the router.

Runs layers-10 to layers-16: a clock pass before the signals
------------------------------------------------------------

``layers-9`` showed that blockages on M2 to M5 keep the clock nets up, and that what remains falls
in the windows left open for other clock nets' pins. These runs made that into a stage. They
started from the global-route database of ``signoff-8`` (commit 2bf72c4), with the access points
found in a session of their own, and routed the 358 clock nets above the final buffer level alone,
four threads a run. The rule count is that of ``scripts/check_rules.tcl`` on the clock wires only.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets routed, windows
     - Router violations after the first pass / at the end
     - Clock-layer rule
   * - ``layers-10``
     - all, 0.12 um around each pin's access point
     - 4,182 / 5,357 in the second pass, stopped
     - not measured
   * - ``layers-11``
     - all, 0.2 um around each access point
     - 587 / 168 after nine passes, stopped
     - not measured
   * - ``layers-12``
     - all, 0.35 um around each pin
     - 103 / 0
     - 55 shapes on 17 nets
   * - ``layers-13``
     - the 17 nets, 0.35 um around their own pins, other clock wires opened by 0.1 um
     - 41 / 0
     - 6 shapes on 1 net
   * - ``layers-14``
     - as ``layers-13`` with 0.6 um windows
     - 37 / 0
     - 14 shapes on 7 nets
   * - ``layers-15``
     - as ``layers-13``, other wires opened by 0.05 um, blockages at minimum-width spacing
     - 3,828 in the first pass, stopped
     - not measured
   * - ``layers-16``
     - the one net of ``layers-13``, as ``layers-13``
     - 2 / 0
     - 0

Windows at the access points alone are too small for the landings and their spacing to the
blockages (``layers-10``, ``layers-11``). With 0.35 um windows the router converges, and the 55
shapes left are doglegs and access runs through the windows of other clock nets' pins. A pass
with windows at the net's own pins only removes them, but the wires already routed must be opened
too, and wide enough for the router's 0.072 um spacing to a wide blockage. The first try, with
the other wires left under the blockages, stopped at 6,757 violations in its first pass, and one
with a 0.05 um opening at 11,904. A wider window (``layers-14``) lets shapes reach past the rule's
1 um, since a window merges with the opening of a wire beside it.

The flow now runs these passes as ``layers-12``, ``layers-13`` and ``layers-16`` do
(``flow/clock_route.tcl``), then routes the signals around the kept clock wires. A repair pass
opens only the wires of nets whose global-route guides come within 1 um of its regions, which
leaves the results unchanged.

Run layers-17: the clock pass in the flow
-----------------------------------------

``layers-17`` ran ``make route final eco`` from a clean checkout of commit d9595fe, with the
stages up to global route taken from ``signoff-8`` (their inputs had not changed), at eight
threads. The clock passes gave the same counts as ``layers-12`` to ``layers-16``::

    clock pass 1: rule clock_layers 55, 17 nets
    clock pass 2: rule clock_layers 6, 1 nets
    clock pass 3: rule clock_layers 0, 0 nets

They took 483 s, 345 s and 264 s, and pin access 123 s. The signal route ended with no router
violations in 20.5 minutes, but the rule check on its database found 6 shapes again, all on
``clock_branch_net_217``, an M4 run of 2 um and an M5 landing 1.70 um from its nearest pin. The
router had ripped up two kept clock wires to clear violations of its own. The ECO stage then
stopped: its repair pass found no guides for that net, since the ECO's incremental global route
writes none for clock nets that it leaves alone::

    [ERROR GRT-0253] Detected invalid guide dimensions: (0, 0).

A repair of the same net on the ECO's database with the global-route guides stopped on

    [ERROR DRT-1231] Pin g_lane\[1\].u_calib.transport_word\[94\]$_DFF_P_/SE does not have access point

because that database keeps no access points for the router's ``-no_pin_access`` mode. The review
of the change (R8-1 to R8-5) found the same two faults and showed that a repair on a fully routed
database does not converge. So the clock wires are now written again as FIXED before the signal
route, which the router never changes, and the ECO is one session again without repair passes.
