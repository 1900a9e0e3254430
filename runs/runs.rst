Runs
====

Every run below is on the turned-macro floorplan with the run-time SRAM abstract
(``pin-access-3``). Slack is the worse of SS and FF, with 5% on-chip variation and the clock
uncertainties. Placement and tree figures rest on placement-estimated parasitics, global-route
figures on the global routes, and the last row on parasitics extracted with the platform's rules.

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
