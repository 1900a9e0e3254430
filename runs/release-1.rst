Release run signoff-7
=====================

Release 1.0 was built from a clean checkout of commit e047cb0, with an empty ``build/``, by
``make signoff`` (the flow from synthesis to the timing ECO, the hand-off views, the sign-off
command and our own checks), with eight threads a stage. Its stages are named ``place-5``,
``cts-13``, ``grt-6``, ``route-6``, ``eco-9`` and ``signoff-7``. Up to the finish stage they
equal ``cts-12`` to ``route-5`` figure for figure (``closure-1.rst``), since the flow's inputs did
not change and the stages repeat exactly at a fixed thread count. The ECO now repairs setup to
20 ps. ``make update-views`` then wrote the committed views and the pin table of the integration
notes from that database.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_pix setup WNS / TNS
     - hold WNS
     - Cells
   * - placement (``place-5``)
     - -17.0 ps / -66.9 ps
     - -12.2 ps (not repaired)
     - 78,012
   * - clock trees and repair (``cts-13``)
     - +11.5 ps / 0
     - +10.1 ps
     - 86,233
   * - global route and repair (``grt-6``)
     - -60.0 ps / -823.3 ps
     - +10.4 ps
     - 88,754
   * - detailed route and finish (``route-6``)
     - -6.0 ps / -6.9 ps
     - -6.0 ps
     -
   * - ECO (``eco-9``)
     - +20.9 ps / 0
     - +8.1 ps
     - 86,081 placed (sign-off)

Sign-off
--------

The command passed 28 checks: every setup and hold item in ``func`` and ``shift`` at SS, TT and
FF, clocks, port skew, electrical rules, IR, power, the bench, coverage, mutants, gate
simulation, equivalence, crossings, placement, routing, DRC, LVS and the outline goal. It failed
``rebuilt`` only, because the committed views were written after it. Our own checks passed for the
Vt share, SRAM power, floorplan, latency, four-state reset and scan shift through all eight chains,
and failed two items:

- Clock layers, 343 shapes below M6 (the report is ``rules-release-1.txt``, generated).
- Clock-tree slew, 129.1 ps at SS at ``clock_tap_5_5/A`` with 19 tree pins over 60 ps, while the
  skew passes at 69.3 / 52.3 / 58.0 ps at SS / FF / TT. The causes are in ``closure-1.rst``.

Worst paths
-----------

Excerpts of the sign-off command's reports (``timing/MODE/CORNER``) on the release database.

Setup, ``func`` at SS, +20.9 ps::

    Startpoint: g_lane[0].u_cordic.vector[0][226]$_DFF_P_ (clocked by clk_pix)
    Endpoint: g_lane[0].u_cordic.vector[1][60]$_DFF_P_ (clocked by clk_pix)
       0.4528 ^ g_lane[0].u_cordic.vector[0][226]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1.3532   data arrival time (22 cells of a CORDIC adder)
       1.3921 ^ g_lane[0].u_cordic.vector[1][60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      -0.0300   clock uncertainty
       0.0353   clock reconvergence pessimism
      -0.0232   library setup time
       0.0209   slack (MET)

Setup, ``shift`` at SS, +632.7 ps, the reset input's 1 ns bound::

    Startpoint: rst_fab_n (input port clocked by clk_pix)
    Endpoint: u_fab_reset.stage1$_DFF_P_
       0.3397   data arrival time
       1.0000   max_delay
      -0.0277   library setup time
       0.6327   slack (MET)

Hold, ``func`` and ``shift`` at FF, +8.1 ps, a register into an SRAM write-data pin::

    Startpoint: g_lane[1].u_align.g_pack[7].stored[3]$_DFF_P_ (clocked by clk_pix)
    Endpoint: g_lane[1].u_align.u_sram.u_macro (fakeram_256x128)
       0.2521 ^ g_lane[1].u_align.g_pack[7].stored[3]$_DFF_P_/CLK
       0.3330 v g_lane[1].u_align.u_sram.u_macro/wd_in[87]   data arrival time
       0.3002 ^ g_lane[1].u_align.u_sram.u_macro/clk
       0.0080   clock uncertainty
      -0.0332   clock reconvergence pessimism
       0.0500   library hold time
       0.0081   slack (MET)

The SRAM's clock pin sits at register depth, 48 ps after the launching register here, and the
macro's 50 ps hold time is taken from its typical-only view.

Release bars
------------

After the views were committed, ``signoff run signoff/cashew_pol.toml --release -j 12`` on the
same database (commit e0bb464) ended::

    FAIL  faults       8 of 11 items passed, 343 s
            error sram_at_3mw: the command fails without the fault: error: cannot read build/signoff/cashew_pol/power/instances.tsv
            error clock_wire_on_m4: the command fails without the fault: RULE clock_layers FAIL: 343 violations
            fail clock_buffer_downsized: the command exited with 0 and did not print 'slew: FAIL'
    SIGNOFF FAIL cashew_pol (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

``rebuilt`` passed on all five committed views. The clock-layer fault cannot be shown while the
clean database fails that rule. The SRAM-power fault's command reads the power table of an earlier
sign-off run, which the release run's copy of the build did not hold. The downsized clock buffer
of the third fault no longer takes the tree over 60 ps on the new tree. The other eight faults
were caught.

After the release, commit 1f1d797 gave the downsized-buffer fault a new target (the clk_fab
buffer that drives the most tree cells, now the tap behind the clock mux) and has ``make signoff``
keep the power table in the build folder, where the SRAM-power check and its fault read it. Run
``faults-1`` judged the faults alone on the release database, with the power table of the release
run copied there and the faults' release flags taken off in a scratch copy of the configuration
(``signoff run --only faults -j 12``)::

    ERROR faults       10 of 11 items passed, 342 s
            error clock_wire_on_m4: the command fails without the fault: RULE clock_layers FAIL: 343 violations
            pass clock_buffer_downsized: the command exited with 1 and printed 'slew: FAIL'
            pass sram_at_3mw: the command exited with 1 and printed 'SRAM_POWER FAIL'

Every other fault was caught as before. The clock-layer fault stays unshown while the rule fails.
