Run signoff-9: the clock pass of detailed routing
=================================================

``make signoff`` ran from a clean clone of commit 60212f7 at eight threads. The stages up to
global route were taken from a clean build of commit 02472f4 with an empty build folder, whose
inputs to those stages are the same, and whose ``5_1_grt.odb`` and ``5_1_grt.guide`` are byte for
byte those of ``signoff-8``. Every stage from detailed routing on ran in this run. ``make
update-views`` then wrote ``views/`` and the pin table (commit 8e63464), and ``signoff run
--release`` ran on the same database after that commit.

The clock-layer rule passes for the first time, and so do every other own check and timing in
both modes at every corner. The sign-off command fails on one place, where a clock net that the
clock pass routed is shorted to a signal net:

.. code-block:: text

   SIGNOFF FAIL cashew_pol (not signed off): 25 passed; failed: routing, lvs, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: _008115_ to clock_branch_net_217
   FAIL  routing      4 of 14 items passed
           fail rules/Short/M4: 1 in .../routing/violations.txt: _008115_ and clock_branch_net_217 at 103.881 14.700 um
   rule clock_layers 0
   rule padding 0
   rule reserved_tracks 0
   RULES PASS
     func   SS        8201     427.0     501.2    74.2     80  PASS
     shift  SS        8563     427.0     501.2    74.2     80  PASS
   SKEW PASS
   slvt_share_pct 0.32 (limit 25.0)
   SRAM_POWER PASS
   check_floorplan: all items passed
   latency lane0 29 lane1 29
   XCHECK PASS
   SCAN PASS

``rebuilt`` failed because the views were committed after the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-8``
     - ``signoff-9``
   * - clk_pix setup, func SS / TT / FF
     - +25.0 / +90.8 / +118.9 ps
     - +26.2 / +90.9 / +118.7 ps
   * - hold, func SS / TT / FF
     - +30.1 / +25.4 / +16.8 ps
     - +33.4 / +20.5 / +9.6 ps
   * - hold, shift SS / TT / FF
     - +31.5 / +13.3 / +6.1 ps
     - +33.4 / +20.5 / +9.6 ps
   * - shift setup, SS
     - +602.5 ps
     - +612.7 ps
   * - clk_pix skew SS / TT / FF, both modes (own check)
     - 73.9 / 55.2 / 45.2 ps
     - 74.2 / 56.5 / 47.8 ps
   * - worst clock-tree slew, SS (own check)
     - 57.5 ps
     - 57.5 ps
   * - port skew
     - 39.6 ps
     - 41.6 ps
   * - clock-layer rule shapes
     - 147
     - 0
   * - router markers at sign-off
     - 0
     - 15, at one place
   * - power at the workload, TT (clock)
     - 63.7 mW (3.5 mW)
     - 63.7 mW (3.5 mW)
   * - static IR drop
     - 1.37% (9.6 mV)
     - 1.37% (9.6 mV)
   * - cell area, wire length, vias
     - 10,603 um2, 476,653 um
     - 10,601 um2, 476,354 um, 727,002
   * - ECO: nets routed again
     - 7,057 of 87,091
     - 6,999 (80,068 wires kept), one clock buffer upsized

The worst hold is now the functional FIFO path at FF (+9.6 ps), above the +6.8 ps of
``signoff-5``, and shift mode has no worse path since ``out_ready`` joined the ECO's shift-mode
repair (``eco-16``). The run took 22.5 minutes for the signal route and about 20 minutes for the
three clock passes at eight threads.

The short
---------

All 15 markers lie within 0.4 um of (103.8, 14.7) um, on ``clock_branch_net_217`` beside the leaf
buffer that it drives, against the signal nets ``_008115_`` (a short on M2, M4 and M5 and a cut
short on V4) and ``g_lane[0].u_calib.in_i0[9]`` (end-of-line and spacing on M2). The clock pass
placed the net's via stack in its pin window without regard to the access of the neighbouring
signal pins. In ``layers-17`` the signal route cleared the same conflict by moving the clock wire
onto M4 and M5 (6 rule shapes). Here the wire was FIXED, so the router neither moved it nor
counted the violation, and its own report ended at 0. A fix would keep the access points of
signal pins inside the clock windows blocked during the clock pass, so that the clock stacks
leave them free. It was not tried in this run.

Release bars
------------

``signoff run signoff/cashew_pol.toml --release -j 12`` on the same database, after commit
8e63464:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   FAIL  lvs          6 of 7 items passed, 411 s
   FAIL  routing      4 of 14 items passed, 1188 s
   PASS  faults       12 of 12 items passed, 799 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL cashew_pol (not signed off): 28 passed; failed: routing, lvs; not applicable: lock, frozen, antenna, levels

Every planted fault was caught, ``clock_wire_on_m4`` for the first time, since the clean database
now passes the clock-layer rule. Only the short fails. The clone lay where no lock is found, so
``lock`` was not applicable there. ``signoff run --only lock`` in the project's checkout passed
(2 of 2 items).

What was not run
----------------

The capture cycle with back-annotated delays (review R2-2) is not simulated. The whole flow from
an empty build folder was run up to global route only (in the clean build of 02472f4, stopped
there), and its result was compared with ``signoff-8`` byte for byte.
