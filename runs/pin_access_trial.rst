Pin access to the turned SRAMs
==============================

Run ``pin-access-1`` of ``flow/pin_access_trial.tcl`` (``make pin-access-trial``) took the placed
floorplan of the first full netlist (``build/cashew_pol/3_place.odb``, 74,142 cells, die 523.2 x
87.21 um), kept the 527 signal nets of one north macro (``g_lane[0].u_calib.g_bank[0]``, R90) and
one south macro (``g_lane[0].u_calib.g_bank[2]``, R270), removed every other signal net, and ran
``global_route`` and ``detailed_route`` with signals on M2 to M7, the power grid and the reserved
M7 obstructions in place.

The router stopped in pin access, before any net was routed::

    [INFO DRT-0165] Start pin access.
    [INFO DRT-0076]   Complete 3000 pins.
    [ERROR DRT-0073] No access point for g_lane\[0\].u_align.u_sram.u_macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for g_lane\[0\].u_calib.g_bank\[2\].u_sram.u_macro/rd_out[0] (fakeram_256x128).

Pin access is computed once for each orientation, so these two lines stand for every R90 and every
R270 macro. All other 266 signal pins of the macro found access points, and ``rd_out[0]`` is the
only pin that is reported.

Diagnosis
---------

The first run also failed on many pins, because the M5 straps that pdngen laid over each turned
M4 supply stripe ran down to the pin edge. ``flow/pdn.tcl`` now cuts the M5 supply straps in a band
from 0.5 um inside the pin edge across the 2.16 um keep-out, and only ``rd_out[0]`` is left.

``rd_out[0]`` is the pin nearest a corner of the macro (0.048 um from the turned macro's end). The
following were tried with ``pin_access`` on the same database, and none gave it an access point:

.. list-table::
   :header-rows: 1

   * - Change
     - rd_out[0]
   * - M5 supply straps removed over the north macros
     - no access point
   * - macros moved by 14 and 44 nm so that the pins are on M4 tracks as well as M5 tracks
     - no access point
   * - ``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5``, ``-via_access_layer M5``
     - no access point
   * - the VSS stripe next to the pin shortened by 0.096 um in a scratch copy of the LEF
     - no access point
   * - mirrored orientations MXR90 and MYR90
     - no access point
   * - the macro left unturned (R0)
     - found (no error for that instance)

So the pin is reachable in R0, where it is left by M4 in its preferred direction, and not in any
turned orientation. The likeliest cause is a spacing rule between the via landing on the pin and
the corner of the macro's own M4 obstruction, which covers the whole macro. This was not proven.

What follows
------------

Detailed routing of the block stops at the same error until this is settled. The choices are to
leave ``rd_out[0]`` unused through the SRAM wrapper, which the aligner (120 bits) and calibration (117 bits) words allow, or to stand the
macros upright, which the final outline (core 86.13 um tall against the macro's 84 um) now only
just permits. Either changes the plan and goes to review. The trial is repeated on the chosen
floorplan before the outline is fixed.
