Static IR drop: feed points and the M9 pitch
============================================

Run ``signoff-3`` failed the IR check on both rails::

    fail drop/VDD: 4.7319 % (at most 3), 33.1 mV at delaybuf_20_clk_pix (494.64, 52.11)
    fail drop/VSS: 4.6374 % (at most 3), 32.5 mV at hold24959 (3.213, 50.22)

Both worst points sit at an end of the strip. The feed points were then ten single points a rail,
one on the M9 strap under each assumed bump, and they ran from x = 33.9 to 417.9 um on VDD and from
81.9 to 465.9 um on VSS, so the last 100 um of the strip had no bump of its own. To see where the
drop sits, we ran the check's own solver again with every shape of one layer held at the supply
(``ir-1`` conditions, VDD):

.. list-table::
   :header-rows: 1

   * - Held at the supply
     - Worst drop
   * - nothing
     - 33.1 mV
   * - M9
     - 9.3 mV
   * - M8
     - 8.9 mV
   * - M7
     - 7.6 mV
   * - M6
     - 7.2 mV
   * - M5
     - 6.8 mV

About 24 of the 33 mV lay between the feed points and M9, so the feed model, not the grid, made
most of the miss. We now model each bump as a 16 um pad on a 50 um square array per rail, with the
VSS array shifted by 25 um in x and y, and feed every strap of the bump's rail under its pad.
``scripts/power_sources.tcl`` writes those points into the sign-off configuration from the M9
straps in the database, and stops when a pad within the grid covers no strap of its rail (seen on
the old grid: ``4 VDD bumps cover no VDD strap``).

With the old M9 pitch of 25.6 um a rail has a strap only every 25.6 um, which is wider than a pad,
so the result depended on where the array fell. At an origin of (25, 25) um only 6 of 22 VDD bumps
covered a strap and the solver gave 357 mV. At 6.4 um every pad covers two or three straps of its
rail. The M9 straps stay 1.6 um wide, VDD and VSS straps are 1.6 um apart, and nothing else in the
grid changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Database and feed points
     - VDD
     - VSS
   * - ``ir-1``
     - ``route-3``, old grid, ten points a rail
     - 4.73% (33.1 mV)
     - 4.64% (32.5 mV)
   * - ``ir-2``
     - ``route-3``, old grid, bump model at origin (10, 20)
     - 2.86% (20.0 mV)
     - 1.88% (13.1 mV)
   * - ``ir-3``
     - ``route-3`` with M9 regridded at 6.4 um, bump model at origin (10, 20)
     - 1.57% (11.0 mV)
     - 1.45% (10.1 mV)
   * - ``ir-4``
     - placed database with the new grid
     - could not run: ``extraction found no routed net``
     -

Thirteen array origins on the new grid gave 10.0 to 11.0 mV on VDD and 8.8 to 10.4 mV on VSS, and
the configuration uses the worst of them, (10, 20) um. The ``ir-3`` figure rests on the old routed
database with only its M9 grid rebuilt, and its GDS was not checked. The whole sign-off run on a
database built with the new grid is recorded in ``upright-2.rst``. What remains below M6 (about
7 mV) is mostly at row ends beside the macro keep-outs.
