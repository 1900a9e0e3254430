Run spare-3: tie nets held to M1-M3 on release 2.3
==================================================

``make spare`` of commit a4105e2's stage (``flow/spare_eco.tcl``, then ``flow/spare_finish.tcl``)
in the development checkout, on the rebuild of release 2.2 named in ``spare-2.rst``. It is not a
release run: neither ``make signoff-spare`` nor the release bars were run on this database, and
``make signoff`` from a clean checkout has not been run for release 2.3.

Trials on the database of ``spare-2``
-------------------------------------

Each trial routed again the 63 tie nets that ``spare-2`` left with wires on M4 or M5, on a copy of
``spare-2``'s routed database, with four threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tie nets still above M3
   * - detailed route of the ties alone with M3 as the top layer
     - stopped: ``[ERROR DRT-0415] Net clk_fab already has routes`` (ports above M3)
   * - detailed route of the ties alone, global route on M2 and M3
     - 63
   * - M4 and M5 obstructions over whole clusters, the other nets' wire type set to FIXED
     - stopped at 5,038 violations in the first pass: the paths kept their ROUTED type
   * - covers on free M4 and M5 track stretches, with a power via counted on every layer
     - 48
   * - the same with the nets on the covered tracks held FIXED path by path
     - 48
   * - covers with a power via counted on its own two metal layers only
     - 0

The last form is the stage's. In a single process the second detailed route left all 63 tie nets
above M3 with the same covers, so the stage now finishes in a second process.

The run
-------

::

    spare_eco: 2524 spare cells in 271 clusters, 5 clock leaves take spare flops
    spare_eco: legalization moved 0 spare cells
    spare_eco: spare flops lie at most 2.70 um from their leaf buffers
    spare_eco: 63 tie nets have wires above M1-M3
    spare_eco: 18420 covers on M4 M5 over 63 clusters, 2522 nets held FIXED
    spare_eco: chain lengths 1074 1074 1074 1074 1074 1074 1075 1074, as in release 2.2
    spare_eco: worst clock slew 58.7 ps at SS on clock_tap_net_7_2 (limit 60.0 ps)

The DEF has sha256 ``d69fe01d...`` and the netlist ``24a9079d...`` (that of ``spare-2``, since the
ties change only wires). The views of 2.3 in ``views/release-2.3/`` were written from it with
``make spare-views`` and ``make update-spare-views``.

Stage corner report (``build/spare/reports/9_spare_corners.txt``), against release 2.2's:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.2
     - ``spare-2``
     - ``spare-3``
   * - clk_pix setup at SS
     - +25.0 ps
     - +24.7 ps
     - +24.5 ps
   * - clk_pix hold at SS and FF
     - +40.9, +17.7 ps
     - +41.0, +17.7 ps
     - +41.0, +17.7 ps
   * - clk_fab setup at SS, hold at FF
     - +357.8, +20.1 ps
     - +357.7, +20.1 ps
     - +357.7, +20.1 ps

Setup lost 0.5 ps against release 2.2, within the plan's 1 ps. The extra 0.2 ps against
``spare-2`` was not traced to a net; the tie route rips up and routes again some neighbouring M2
and M3 wires in the covered clusters.

The spare-cell report and the rule check were run on the same layout (the trial's copy, whose DEF
equals this run's):

::

    Tie nets: 271, shapes by layer: M1 4479, M2 13621, M3 6181
    spares: PASS tie_layers: every tie net on M1-M3
    spares: FAIL reach_full: 7507 cases, ...
    RULES PASS (clock_layers 0, padding 0, reserved_tracks 0)

Every other item of the report passed as in ``spare-2``. ``reach_full`` stays the miss of review
SP-7.

Sign-off
--------

``make signoff-spare`` on this database in the development checkout (started after commit e7dcaf0):

::

    SIGNOFF PASS cashew_pol-spare: 30 passed; not applicable: antenna, levels, faults, record

Goals: 2,524 cells added, 0 removed, moved or resized, 285 nets rerouted (bound 431). Setup at SS
+24.5 ps func and +602.3 ps shift; hold +41.0, +26.1 and +17.7 ps at SS, TT and FF. Wire length
494,130 um. Every own check passed: the ECO check of
release 2.2, rules (0, 0, 0), skew (66.9, 49.6, 41.0 ps at SS, TT, FF in both modes) and tree slew
(58.7 ps at SS), Vt share (0.15%), SRAM power, floorplan, latency and four-state on the patched
copy, scan shift (0 errors) and capture at SS and FF (``CAPTURE PASS``, 1,290 s). The target ended with
``signoff-spare: failed: spares``, the spare-cell report having failed ``reach_full`` alone.

What was not run: the release bars on this database, and ``make signoff`` from a clean checkout.

No layout picture was made of ``spare-3``; ``spare-2-clusters.png`` shows the same cells and places.
