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

Second run: macro bit 0 unused
==============================

The SRAM wrapper now leaves macro bit 0 unused. The flow was run again from synthesis
(``make place``: 69,038 cells at synthesis, 72,579 placed, die 521.6 x 86.94 um, utilization
52.45%) and ``make pin-access-trial`` was repeated on that placement (run ``pin-access-2``)::

    [INFO DRT-0165] Start pin access.
    [ERROR DRT-0073] No access point for g_lane\[0\].u_align.u_sram.u_macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for g_lane\[0\].u_calib.g_bank\[2\].u_sram.u_macro/rd_out[0] (fakeram_256x128).

Synthesis keeps a net on every macro output, so ``rd_out[0]`` still had a net with the macro pin
as its only member, and the router looks for an access point on every connected pin. The trial
now keeps only nets with two or more members (505 of the two macros' nets). The router then
stopped on the next pin::

    [ERROR DRT-0073] No access point for g_lane\[0\].u_align.u_sram.u_macro/rd_out[1] (fakeram_256x128).

Diagnosis
---------

The router stops at the first pin without an access point, so the first run could not show
whether other pins had one. A scratch loop disconnected each reported pin and ran ``pin_access``
again: ``rd_out[1]``, ``rd_out[2]`` and so on to ``rd_out[25]`` failed in turn, one per round.
No signal pin of a turned macro has an access point, and bit 0 was only the first in the list.

The pins are 24 x 24 nm squares on M4 at the macro's edge. The kit's abstract covers the whole
macro with an M4 obstruction and starts its M4 supply stripes 24 nm from the pin edge. In R0 the
router leaves each pin by M4 in its preferred direction, away from the macro. Turned, the only
way out is a via up to M5, and the via's M4 enclosure reaches into the obstruction, or for every
fourth pin (in line with the end of a supply stripe) too close to the stripe.

=========================================================== ============================
Abstract (scratch copies, same placement)                    First pin without access
=========================================================== ============================
kit's LEF                                                    ``rd_out[1]`` (``rd_out[0]`` unused)
M4 obstruction from x = 0.120 um                             ``rd_out[4]`` (end of a VDD stripe)
M4 obstruction and supply stripes from x = 0.120 / 0.144 um  none
M4 obstruction and supply stripes from x = 0.144 um          none
=========================================================== ============================

Fix
---

``flow/macro_lef.tcl`` writes a run-time copy of the abstract to
``build/cashew_pol/fakeram_256x128.lef`` in which the M4 obstruction and the 219 M4 supply
stripes start 0.144 um from the pin edge. Pins, size and all other layers are the kit's. Every
stage reads this copy, and the sign-off configuration names it under ``[[macro]]``. The macro has
no layout in the kit, so the change is to its abstract only, and a real macro would have to give
the same clearance at its pins for a turned placement.

Run ``pin-access-3`` (``make pin-access-trial`` on the placement with the new abstract)::

    pin_access_trial: 505 macro nets kept, 70491 other nets removed
    [INFO DRT-0078]   Complete 4291 pins.
    [INFO DRT-0199]   Number of violations = 225.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 30945 um.
    Total number of vias = 4982.

=============================== ================================= =============================
Run                             Abstract                          Result
=============================== ================================= =============================
``pin-access-1``                kit's LEF                         DRT-0073 on ``rd_out[0]``
``pin-access-2``                kit's LEF, bit 0 unused           DRT-0073 on ``rd_out[0]``, then ``rd_out[1]``
``pin-access-3``                run-time copy, 0.144 um clearance routed, 0 violations, 2 min 32 s
=============================== ================================= =============================

With the new abstract the unused bit 0 is no longer needed for routing. The wrapper still leaves
it unused, which costs nothing, since no word needs more than 120 bits.

Third run: upright macros
=========================

The macros now stand upright in five facing pairs, and every stage reads the kit's own abstract
(``fakeram_256x128.lef``) unchanged. The run-time copy of the abstract is gone from the flow, and
the SRAM wrapper uses all 128 macro bits again. The flow was run from synthesis to placement
(``place-3``), and ``make pin-access-trial`` routed the nets of the first calibration pair of
lane 0 (run ``pin-access-4``): ``g_lane[0].u_calib.g_bank[0]`` placed ``MY`` with its pins facing
east, and ``g_lane[0].u_calib.g_bank[1]`` placed ``R0`` with its pins facing west, across the
channel between them.

The trial now keeps every net on a signal pin of the two macros, including the eleven unused
read bits of each (``rd_out[117]`` to ``rd_out[127]``), whose nets hold only the macro pin. The
router needs an access point on each of them too, so all 534 signal pins are checked, not only
the 512 that carry a route::

    pin_access_trial: g_lane[0].u_calib.g_bank[0].u_sram.u_macro MY
    pin_access_trial: g_lane[0].u_calib.g_bank[1].u_sram.u_macro R0
    pin_access_trial: 534 macro signal pins (22 unused), 464 nets kept, 72837 other nets removed
    [INFO DRT-0078]   Complete 5914 pins.
    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 20870 um.
    Total number of vias = 3364.
    pin_access_trial: access points on all 534 macro signal pins, 442 nets routed

No DRT-0073 was reported, and the route closed with zero violations in 2 min 15 s. The macro pins
lie on M4 tracks, because the floorplan puts each macro's bottom edge on the M4 track grid, and
the router leaves every pin along its track. Most of the trial's wire is on M4 (15,100 um), which
is the pin escape into the channel.

=============================== ================================= ==========================================
Run                             Abstract                          Result
=============================== ================================= ==========================================
``pin-access-4``, upright pair  kit's LEF, all 128 bits used      534 pins accessed, routed, 0 violations
=============================== ================================= ==========================================

This settles pin access for both upright orientations with the kit's abstract. The trial did not
cover the other four pairs, whose pins have the same positions relative to their tracks, nor a
route of the whole block.
