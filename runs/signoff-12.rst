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

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-10`` (release 1.1)
     - ``signoff-12`` (release 2.0)
   * - die, core utilization at the start
     - 523.2 x 87.21 um (45,628 um2), 52.00%
     - 518.4 x 86.4 um (44,790 um2), 52.97%
   * - setup, func SS / TT / FF (worst of register and output paths)
     - +26.2 / +90.9 / +118.7 ps
     - +25.1 / +89.5 / +119.1 ps
   * - register-to-register setup, func TT
     - +299.6 ps
     - +287.9 ps
   * - hold, func and shift, SS / TT / FF
     - +33.2 / +20.3 / +9.5 ps
     - +41.0 / +28.2 / +19.1 ps
   * - shift setup, SS
     - +612.8 ps
     - +604.0 ps
   * - clk_pix skew SS / TT / FF, both modes (own check)
     - 74.2 / 56.3 / 47.8 ps
     - 67.4 / 50.5 / 41.8 ps
   * - worst clock-tree slew, SS (own check)
     - 57.5 ps
     - 58.7 ps
   * - port skew, func SS / shift SS
     - 40.2 / 41.6 ps
     - 20.4 / 37.9 ps
   * - router markers, shorts at sign-off
     - 0, 0
     - 0, 0
   * - power at the workload, TT (clock, SRAMs, leakage)
     - 63.7 mW (3.5, 40.3, 1.3 mW)
     - 63.6 mW (3.5, 40.3, 1.3 mW)
   * - static IR drop, VSS / VDD
     - 1.37% (9.6 mV) / 1.08% (7.6 mV)
     - 1.39% (9.7 mV) / 0.85% (6.0 mV)
   * - cell area, wire length, vias
     - 10,601 um2, 476,347 um, 726,967
     - 10,594 um2, 475,607 um, 729,273
   * - SLVT share
     - 0.32%
     - 0.16%
   * - capture check, SS and FF
     - not in ``make signoff`` (FF only, by hand: 0 mismatches)
     - 0 mismatches of 8,545 bits at each corner

Setup at SS is 1.1 ps below ``signoff-10``, on a multiplier path of lane 0's calibration. We did
not separate the narrower channels from placement noise as its cause. Hold is better at every
corner. The tighter outline cost no other figure that the release keeps.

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

Release bars
------------

``signoff run signoff/cashew_pol.toml --release -j 6 --out build/signoff/release`` in the same
checkout, after ``make signoff``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  faults       13 of 14 items passed, 4076 s
           fail capture_clock_late: the command exited with 0 and did not print 'CAPTURE FAIL at FF: mismatches against the zero-delay run'
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL cashew_pol (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Every other check passed again, and so did the clean run of each own check that a fault needs.
The fault's build did its part (``*157341:CLK: 36.0045 ohm made 5500000 ohm``), and the capture
check still passed at both corners on the faulted SPEF, with 0 mismatches in 8,545 bits. The same
fault failed the check on the netlist of ``signoff-10``. The delayed flop,
``u_fifo.g_pointer_sync[0].u_to_read.stage1``, shows a late clock only where its source, a Gray
pointer bit on clk_pix, changes at the capture edge, and whether it does depends on the state that
the one pattern loads into the write side of the FIFO. Stitching by placement puts different flops
at each chain position on a new netlist, so seed 1 loads another state here. A probe ran the check
by hand on the same faulted SPEF with ``SEED=2`` and failed at both corners, in 940 s, at that flop:

.. code-block:: text

   FF: mismatch: pattern 0 chain 1 position 1023 (u_fifo.g_pointer_sync[0].u_to_read.stage1$_DFF_P_): timed 1, zero-delay 0
   CAPTURE FAIL at SS: mismatches against the zero-delay run
   CAPTURE FAIL at FF: mismatches against the zero-delay run

The miss stays open. The check needs a stimulus that does not depend on the chain order, either
more patterns or a pattern that makes every synchronizer's source toggle, and the release bars
must then run again. The design and the fault stay as they are.

Worst paths
-----------

The worst setup and hold path of each mode at its worst corner, from the timing reports of the
release bars (times in ns). In shift mode the worst hold path at FF is the functional one, with
the same slack. The worst output path of the functional mode at SS
(``out_data[44]`` to ``scan_out[2]``) has +37.2 ps.

Functional setup, SS (+25.1 ps), a multiplier of lane 0's calibration:

.. code-block:: text

   Startpoint: g_lane[0].u_calib.coefficient[0][10]$_DFF_P_
   Endpoint: g_lane[0].u_calib.product[0][32]$_DFF_P_
                       0.0387    0.0020    0.4835 ^ g_lane[0].u_calib.coefficient[0][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.4409    0.0433    0.0778    0.5613 ^ g_lane[0].u_calib.coefficient[0][10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        9   26.2889    0.1422    0.0885    0.6499 ^ place8085/Y (BUFx3_ASAP7_75t_R)
        2    1.6593    0.0494    0.0553    0.7052 v _094166_/Y (NOR2x1_ASAP7_75t_R)
      ...
        1    0.9219    0.0128    0.0309    1.3431 v _094397_/Y (OA21x2_ASAP7_75t_L)
        1    0.7162    0.0125    0.0333    1.3764 ^ _094398_/Y (XNOR2x2_ASAP7_75t_L)
                       0.0125    0.0001    1.3765 ^ g_lane[0].u_calib.product[0][32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.3765   data arrival time
                       0.0351    0.0007    1.4202 ^ g_lane[0].u_calib.product[0][32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.3902   clock uncertainty
                                 0.0336    1.4238   clock reconvergence pessimism
                                -0.0222    1.4016   library setup time
                                           1.4016   data required time
                                           1.4016   data required time
                                           0.0251   slack (MET)

Functional and shift hold, FF (+19.1 ps), into the write data of lane 1's aligner SRAM:

.. code-block:: text

   Startpoint: g_lane[1].u_align.g_pack[0].stored[0]$_DFF_P_
   Endpoint: g_lane[1].u_align.u_sram.u_macro
                       0.0220    0.0003    0.2498 ^ g_lane[1].u_align.g_pack[0].stored[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    5.0079    0.0352    0.0422    0.2920 ^ g_lane[1].u_align.g_pack[0].stored[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5194    0.0060    0.0178    0.3098 ^ hold15988/Y (BUFx2_ASAP7_75t_R)
        1    0.4800    0.0048    0.0110    0.3208 ^ hold9984/Y (BUFx2_ASAP7_75t_R)
        1    0.5786    0.0051    0.0109    0.3317 ^ hold15989/Y (BUFx2_ASAP7_75t_R)
        1    0.4762    0.0041    0.0040    0.3357 v _118433_/Y (INVx1_ASAP7_75t_R)
        1    5.1629    0.0169    0.0172    0.3528 v hold9985/Y (BUFx2_ASAP7_75t_R)
                       0.0127    0.0005    0.3534 v g_lane[1].u_align.u_sram.u_macro/wd_in[0] (fakeram_256x128)
                                           0.3534   data arrival time
                       0.0216    0.0028    0.3047 ^ g_lane[1].u_align.u_sram.u_macro/clk (fakeram_256x128)
                                 0.0080    0.3127   clock uncertainty
                                -0.0285    0.2842   clock reconvergence pessimism
                                 0.0500    0.3342   library hold time
                                           0.3342   data required time
                                           0.3342   data required time
                                           0.0191   slack (MET)

Shift setup, SS (+604.0 ps), the asynchronous ``rst_fab_n`` to its synchronizer under its 1 ns
bound:

.. code-block:: text

   Startpoint: rst_fab_n (input port clocked by clk_pix)
   Endpoint: u_fab_reset.stage1$_DFF_P_
                                 0.0000    0.0000 ^ input external delay
        1   12.2782    0.0439    0.0197    0.0197 ^ rst_fab_n (in)
        1   18.1580    0.0274    0.0403    0.0600 ^ wire1564/Y (BUFx16f_ASAP7_75t_R)
      ...
        1    0.6716    0.0472    0.1044    0.3761 v _128273_/Y (INVx1_ASAP7_75t_R)
                                           0.3761   data arrival time
                                 1.0000    1.0000   max_delay
                                -0.0198    0.9802   library setup time
                                           0.6040   slack (MET)
