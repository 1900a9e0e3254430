Run signoff-12: the outline on the chip's grids
===============================================

The block moved from 523.2 x 87.21 um to 518.4 x 86.4 um, whose sides are multiples of 8.64 um
(plan, Outline on the chip's grids). Only the floorplan settings changed before placement: the die,
and a macro halo of 0.66 um in y, which is all the room above and below an 84 um macro in the
85.32 um core. The netlist is the frozen one. The run was made with ``make eco`` and then
``make signoff`` in a clone of the project placed where the locked limits are found, with an empty
build folder, at eight threads. The clone was started at commit 7dc6ad4 and brought forward with
``git pull`` as the changes below landed. Each stage that a change touched was run again by make,
and the others kept their content stamps.

Floorplan to global route
-------------------------

The floorplan report gives the utilization headroom of review finding OG-1::

   floorplan: die 518.400 x 86.400 um, core 516.240 x 85.320 um, utilization 52.97%, 12.2 um2 of headroom
   floorplan: macros at y 1.200 um, 0.66 um below and 0.66 um above in the core

The same stages were first built in a separate build folder, and placement, the clock tree and
global route were judged there before detailed routing. The two builds gave the same ``4_cts.odb``
and ``5_1_grt.odb`` byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - ``signoff-10`` (523.2 x 87.21 um)
     - ``signoff-12`` (518.4 x 86.4 um)
   * - placement: clk_pix setup WNS at SS, utilization
     - -17.0 ps, 52.68%
     - -12.6 ps, 53.64%
   * - clock tree: setup WNS, hold WNS
     - +8.2 ps, +12.9 ps
     - +11.2 ps, +7.5 ps
   * - clock tree, placement estimate: skew SS / FF, worst tree slew SS
     -
     - 70.6 / 39.1 ps, 58.0 ps
   * - global route: setup WNS / TNS, hold WNS
     - -25.1 ps / -104.6 ps, +8.9 ps
     - -43.0 ps / -831.9 ps, +2.2 ps
   * - global route: overflow, wire length
     - 0, 596,662 um
     - 0, 594,931 um
   * - global route: clock guides off M6 and M7 away from pins
     - 0
     - 9
   * - clock pass: rule shapes after each pass, signal pads blocked
     - 54, 6, 0; 17,498
     - 24, 0; 17,665
   * - detailed route: violations at the end, wire length, vias
     - 0, 474,842 um, 712,405
     - 0, 474,061 um, 713,348
   * - routed: setup WNS, hold WNS (FF)
     - -20.0 ps, -2.2 ps
     - -19.7 ps, -7.8 ps

Overflow was 0, but setup at global route was 18 ps worse than in ``signoff-10``. The worst path
ran from ``g_lane[0].u_calib.intensity[2][5]``, placed at x = 207 um in the CORDIC channel, to
``product[1][59]`` at x = 117 um in the calibration channel, through a BUFx10 with 23 loads. Its
launch clock came from the tap of slice 3 at 490.7 ps and its capture clock from slice 1 at
389.9 ps. In both runs the placer spreads a lane's calibration registers over both of the lane's
channels in about the same numbers, so we took the difference for placement noise and not for an
effect of the narrower channels, and routed. Detailed routing brought setup to -19.7 ps, as close
to ``signoff-10`` as before.

First ECO: a crash on clock nets that lost their wires
------------------------------------------------------

The ECO stopped after its detailed route with a segmentation fault in the access check::

   [INFO DRT-0180] Post processing.
   Signal 11 received
    2# odb::dbWireDecoder::begin(odb::dbWire*) in /usr/local/bin/openroad.bin
   Command terminated by signal 11

A rerun of the stage's first part with the names of the changed cells printed showed the cause.
The ECO upsized clock buffers whose loads saw more than 55 ps at SS, here three taps of the east
slice (``clock_tap_7_0``, ``_7_2`` and ``_7_4``, BUFx12 and BUFx12f to BUFx16f). A new footprint
marks the cell as moved, so the stage destroyed the wires of its nets, ``clock_node_net_7`` and
the three tap nets. These carry the clock pass's FIXED wires, and the router leaves FIXED nets
alone, so they stayed without wires and the check decoded a null wire. In ``signoff-10`` the one
buffer listed for upsizing was already at the largest size and kept its cell, so this was never
met before.

The ECO now resizes no clock tree cell. It reads the worst clock slew at SS and stops if a load pin
is over the 60 ps limit, and it stops before its route if any FIXED net has no wire. On this
database the worst was 58.7 ps at ``u_fifo.g_entry[3].u_gate.u_icg/CLK``, below the limit, which
our own skew check gave as well on the routed database before the ECO.

Second ECO: setup lost in the ECO route
---------------------------------------

The ECO then ran to the end, with setup at +5.1 ps at SS::

   eco: worst clock slew 58.7 ps at SS at u_fifo.g_entry\[3\].u_gate.u_icg/CLK (limit 60.0 ps)
   eco: 3647 cells new, moved or resized, 3541 wires destroyed (47 cut on a pin), 79820 wires kept, 7173 nets to route
   setup_wns_clk_pix_ps 5.1
   hold_wns_clk_pix_ps 19.1

Its setup repair had reached +25.5 ps on the estimate, so routing the 7,173 changed nets cost
20 ps on the worst paths. These are all in lane 1's calibration, from ``intensity[1][1]`` through a
BUFx6f with 16 loads to the top bits of ``product[1]``, with the launch clock 81.5 ps later than
the capture clock. Eight endpoints were below the +17.1 ps that the release must keep. The stage
now runs twice, and the second round repairs again on the first round's routed database and its
extracted parasitics.

ECO rounds
----------

Both rounds run the same script. The second reads the first round's routed database and its
extracted parasitics, and repairs and routes again only what it changes:

.. list-table::
   :header-rows: 1

   * - Round
     - Repairs
     - Nets routed
     - Setup WNS at SS after the round
     - Hold WNS at FF after the round
   * - 1 (``7_eco_1``)
     - 3,732 hold buffers, 15 cells resized
     - 7,173
     - +5.1 ps
     - +19.1 ps
   * - 2 (``7_eco``)
     - 48 hold buffers on shift paths, 2 Vt swaps, 3 pin swaps
     - 138
     - +25.1 ps
     - +19.1 ps

The second round was first run by hand on a copy of the first round's outputs in the other build
folder, and gave the same ``7_eco.odb`` (sha256 7052652e...) as the stage under make. Both ECO routes
ended at 0 violations, and the access check passed after each (98,901 pads before the signal
route, 104,457 after the ECO).

Sign-off
--------

``make signoff`` at commit 63c75a4, with every stage up to date (the command's last check ended
929 s after its start):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 440 s
   PASS  slack        36 of 36 items passed, 507 s
   PASS  ir           2 of 2 items passed, 929 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cashew_pol: 29 passed; not applicable: frozen, antenna, levels, faults, record
   RULES PASS
   SKEW PASS
   slvt_share_pct 0.16 (limit 25.0)
   SRAM_POWER PASS

How the release run is started
------------------------------

From this release on, the release run and its bars run in a checkout that sits where the locked
limits are found, so that ``lock`` is judged inside the same run and reports PASS, not N/A. The
run of this release was started so:

.. code-block:: sh

   git clone <project> <checkout beside the locked limits>
   cd <checkout beside the locked limits>
   ln -s <empty folder> build
   make eco                 # every stage from synthesis, at eight threads
   make -j4 update-views    # views of the signed database, committed before sign-off
   make signoff             # the command with --record, and every own check
   signoff run signoff/cashew_pol.toml --release -j 6 --out build/signoff/release

The views are committed between ``make eco`` and ``make signoff``, since ``rebuilt`` compares the
committed views with the built ones, and ``runs/signoff.csv`` is committed from the run of
``make signoff``, which writes it.
