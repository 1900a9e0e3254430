ECO route: only the changed nets
================================

The ECO stage repairs hold and setup on the routed block and must then route what it changed.
Run ``eco-1`` kept every existing wire and let the router finish the nets of the changed cells
(986 nets). It stopped in the detailed route::

    [ERROR DRT-1231] Pin u_fifo.entry_word\[1732\]$_DFF_P_/SE does not have access point

so ``eco-2`` to ``eco-4`` destroy every signal wire after the incremental global route and route
the whole block again on the new guides. These runs tried to route only the changed nets
instead, on copies of the ``signoff-5`` input (``6_final`` of ``route-4``), with four threads.
They did not succeed. Runs ``eco-10`` to ``eco-12`` found the cause on the release database, and
the stage now routes only what the ECO changes.

Runs
----

In ``eco-6`` the stage recorded every cell's master, location and orientation and every net's
pins before the repairs, and destroyed the wires of the nets whose pins were added, removed,
moved or resized (17,440 nets, 13,885 of them routed). Legalization still moved untouched cells:
7,550 of them, nearly all hold buffers (6,514 BUFx2) and inverters, mostly by one row (median
0.27 um, at most 4.9 um). No scan flop moved. The first routing pass ended with 6,236 violations
after 11 min 24 s, and the run was stopped in the second pass to free the machine.

In ``eco-7`` every cell that the repairs left alone was locked during legalization, so only the
3,555 new cells and the six resized clock buffers moved (2,387 um in all, at most 21.4 um). Only
7,004 nets changed, 3,449 of them routed before. Locking kept the padding: in a separate test,
2,000 BUFx2 put beside scan flops and legalized with every other cell locked left no padding
violation. The route stopped in its third pass::

    [INFO DRT-0199]   Number of violations = 2787.
    [INFO DRT-0199]   Number of violations = 252.
    [ERROR DRT-1231] Pin beat_word\[128\]$_DFF_P_/SE does not have access point

The failing pin
---------------

The router raises DRT-1231 while it sets up a worker, when none of a pin's access points lies in
the worker's route box. In the passes after the first it finds the pins of a net from that net's
wires, so a kept wire that touches a pin away from every access point that the router now
computes for it brings in a pin without access in that worker.

The SE pin of an SDFH flop is an M2 bar 1.02 um long, 0.036 um from the cell's edge, with access
at its two ends. ``beat_word[128]`` (flipped, x = 495.666 to 497.016 um) was not touched, and its
SE net ``scan_enable_30_2`` (147 pins) kept its wire. The ECO placed the new hold buffer
``hold35714`` (BUFx2, x = 495.882 to 496.152 um) in the row above, abutting the flop's edge next
to the bar and over its west end, where the site had been empty. Padding gives a site on the
left and right only, so nothing keeps a new cell from sitting on top of or below a padded flop.
The new buffer's pins then change which access points the west end of the bar has, while the
kept wire of the SE net still lands there. The ``eco-1`` failure, also on the SE pin of a flop
that no repair touched, fits the same account, but its log and database were not kept. We did
not dump the access points
of ``beat_word[128]`` before and after, so this mechanism is read from the router's code and the
geometry, not shown.

A route in which every wire is new cannot meet it, which is why ``eco-2`` to ``eco-4`` route
clean.

Times
-----

Each pass of the router ran over the whole block, whatever had changed, so routing only the
changed nets saves less than the counts suggest:

.. list-table::
   :header-rows: 1

   * - Run
     - Nets to route
     - First pass: violations, elapsed, CPU
     - Second pass
     - Detailed route in all
   * - ``eco-4`` (every net, 8 threads)
     - 84,622
     - 13,190, 7 min 26 s, 55 min
     - 1,076, 6 min 22 s, 46 min
     - 16 min 27 s, 119 CPU min; stage 1,486 s
   * - ``eco-6`` (changed and moved, 4 threads)
     - 17,440
     - 6,236, 11 min 24 s, 43 min
     - stopped
     -
   * - ``eco-7`` (changed, rest locked, 4 threads)
     - 7,004
     - 2,787, 10 min 2 s, 38 min
     - 252, 9 min 55 s, 38 min
     - stopped in the third pass (DRT-1231); stage 1,845 s up to there

Pin access alone took 4 min 6 s in ``eco-7`` against 1 min 48 s at eight threads in ``eco-4``.

Run ``eco-8`` tested that account. It took the ``eco-7`` database as it stood before the
detailed route and also destroyed the wires of every untouched cell that abuts a new or resized
cell, in its row within a site and in the rows above and below (8,915 cells, 15,651 more nets).
It stopped in the same place, on a scan input this time::

    [INFO DRT-0199]   Number of violations = 12428.
    [INFO DRT-0199]   Number of violations = 756.
    [ERROR DRT-1231] Pin g_lane\[1\].u_calib.total\[0\]\[44\]$_DFF_P_/SI does not have access point

So new neighbours are not the whole cause. Kept wires in general seem to meet pins whose access
the router computes afresh in the third pass, but we did not find which wire or access point
does it at this pin.

Cut ends on pin metal
---------------------

Run ``eco-10`` took the ECO of the release database (``6_final`` of ``route-6``) to the detailed
route with every untouched wire kept, at four threads. The repair commands had already removed
the wires of the 3,546 nets whose pins they edited, so 6,944 nets were left to route and 80,379
wires were kept. It stopped in the third pass, like ``eco-7`` and ``eco-8``::

    [INFO DRT-0199]   Number of violations = 2301.
    [INFO DRT-0199]   Number of violations = 213.
    [ERROR DRT-1231] Pin g_lane\[1\].u_calib.g_bank\[0\].u_sram.write_data\[35\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin g_lane\[1\].u_calib.g_bank\[0\].u_sram.write_data\[13\]$_DFF_P_/SE does not have access point

This time we decoded the kept wires of both nets from the database. The wire of ``cal_word[35]``
runs along the M2 bar of the flop's D pin and is stored as two collinear pieces, from x = 232.317
to 232.560 um and from 232.560 to 232.569 um, with a truncated end at 232.560 um and no via there.
The pin's access point is at 232.569 um. The wire of ``scan_enable_bin_10_3_out`` is cut in the
same way at x = 236.550 um on the SE bar, and both access points of that pin lie left of the cut.

Both cuts lie on edges of the router's route boxes. A worker writes its part of a wire back cut
at the edge of its box. The third pass tiles the block in squares of 7 gcells (3.99 um) shifted
by five gcells, so its vertical edges lie at x = 3.99 k - 2.85 um, and 232.560 and 236.550 um are
two of them. The block's own route used the same tiling in its third pass and left the cuts,
and no later pass of that route had an edge there. In the ECO the third pass meets them again. A
worker finds the pins of a kept net from the ends of its wire inside the box, so a truncated end
on a pin shape of the net counts as a connection to that pin. When none of that pin's access
points lies in the same box, the worker stops with DRT-1231. New cells beside the flop play no
part in this, which is why ``eco-8`` stopped as well, and the account in the section above does
not hold.

The wires that the repairs left hold 68 such cuts, 49 of them on a pin of their own net (21 SI,
16 SE and 12 D bars of scan flops), all on vertical edges of the second (29) or the third pass
(20). The routed block has 54 wires cut on their own pins and the ECO result 44, so a later ECO on
either database needs the same check.

Fix
---

Before the detailed route the stage now decodes every kept wire and destroys those cut on a pin
of their own net, so that those nets are routed from their access points again. Cells that the
repairs left alone are locked during legalization, and every other wire is kept. Should the
router still stop on DRT-1231, the stage fails and names the nets, which go into
``eco_reroute_nets`` in the ECO settings for the next run.

Run ``eco-11`` (``make eco``, four threads) destroyed the 49 cut wires and routed clean::

    eco: 3467 cells new, moved or resized, 49 wires destroyed (49 cut on a pin), 80330 wires kept, 6993 nets to route
    [INFO DRT-0199]   Number of violations = 2529.
    [INFO DRT-0199]   Number of violations = 225.
    [INFO DRT-0199]   Number of violations = 230.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:07:53, elapsed time = 00:17:55, memory = 16312.82 (MB), peak = 16827.95 (MB)

Run ``eco-13`` repeated ``eco-11`` with the stage as it now stands (the failure handling of the
next section and ``eco_reroute_nets`` added) and wrote the same DEF, netlist and reports. Its detailed route
took 18 min 19 s and 69 min 23 s of CPU, and the stage 1,770 s.

Of the 80,379 wires kept into the detailed route, 80,171 came out unchanged. The 49 cut wires and
159 wires that the repair passes ripped up changed. 80,216 of the routed block's 83,925 wires are
in the result as they were. Five cells of the routed block moved, all of them upsized by the
repair, and 3,398 hold buffers are new. The repairs printed the same lines as in ``eco-9``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco-9`` (release, every wire routed again)
     - ``eco-11`` (changed nets only)
   * - Threads
     - 8
     - 4
   * - Nets routed
     - 77,387
     - 6,993 (80,330 wires kept)
   * - Pin access, elapsed
     - 1 min 22 s
     - 2 min 40 s
   * - Detailed route, elapsed / CPU
     - 13 min 6 s / 95 min 43 s
     - 17 min 55 s / 67 min 53 s
   * - Violations after each pass
     - 11,656, 1,076, 482, 14, 0
     - 2,529, 225, 230, 4, 0
   * - Whole stage, elapsed
     - 1,265 s
     - 1,729 s
   * - Router DRC after routing
     - 0
     - 0
   * - Wire length, vias
     - 482,798 um, 725,319
     - 482,821 um, 725,010
   * - ``7_eco.txt``: clk_pix setup / hold WNS
     - +20.9 / +8.1 ps
     - +20.8 / +7.9 ps
   * - Sign-off func setup SS / FF
     - +20.9 / +110.7 ps
     - +20.8 / +114.7 ps
   * - Sign-off func hold SS / FF
     - +37.0 / +8.1 ps
     - +37.6 / +7.9 ps

The sign-off figures come from ``signoff-7`` and from ``signoff run --only timing,drc,routing``
on ``eco-11``, which passed all ten checks (SIGNOFF PARTIAL): slack 36 of 36, routing 0 opens and
0 shorts of 87,427 nets, DRC 0 outside the 13 rules that stock blocks break. Like ``signoff-7``,
the deck ran on 96 of the die's 477 windows.

The elapsed times are not like for like, since ``eco-11`` had half the threads. The CPU time of
the detailed route fell by 29%. Every pass still visits the whole block, so the first two passes
took 30 and 31 CPU minutes against 44 and 41 in ``eco-9``.

ECO on the spine tree: eco-14 and eco-15
----------------------------------------

Both ran on the routed database of ``tree-11`` (``runs/tree.rst``) at eight threads. The sign-off
of ``tree-11`` had failed hold by 3.6 ps at FF on ``pix_data[12]`` into its port register, where
the ECO's own report showed +14 ps. The port budgets count the west inputs from the register
nearest the mean clock arrival, and that register is chosen when the constraints are read. The
ECO read them before the parasitics, so it chose on unannotated wires and took another register
than sign-off. ``eco-14`` read the parasitics first, and its report then agreed with sign-off
(+0.5 against +0.47 ps), but the full reroute after the repairs had taken most of the repaired
margin. ``eco-15`` added the incremental route of ``eco-11`` and counts the west inputs in the
shift-mode repair from the shift constraints' reference as well. Its sign-off timing passed all
36 items:

.. list-table::
   :header-rows: 1

   * - Run
     - Route after the repairs
     - ``7_eco.txt`` setup / hold
     - Sign-off setup / hold (worst of all modes and corners)
   * - ``tree-11``
     - every signal wire
     - +15.7 / +14.3 ps
     - +15.7 / -3.6 ps
   * - ``eco-14``
     - every signal wire
     - +14.4 / +0.5 ps
     - +14.4 / +0.47 ps
   * - ``eco-15``
     - changed nets only
     - +25.0 / +11.6 ps
     - +25.0 / +10.1 ps

A try that estimated the new nets from placement (``estimate_parasitics -placement`` ahead of
the extracted parasitics) stopped the repairs with EST-0104 (inconsistent parasitics state), so
the repairs still take wire load models for the nets that they create.

Run eco-16: out_ready in the shift-mode hold repair
---------------------------------------------------

The worst hold of ``signoff-8`` is on ``out_ready`` in shift mode at FF, +6.1 ps into
``out_valid``. The ECO's shift-mode repair adds the shift budgets of the west inputs to their
functional ones, but ``out_ready`` has its functional budget on ``clk_fab``, which clocks nothing
while ``test_mode`` is high. So that repair never saw the path. It now takes ``out_ready`` with the
west inputs.

``eco-16`` ran the changed ECO stage on the ``6_final.odb`` of ``signoff-8`` at four threads. The
shift-mode figures below come from OpenSTA on the netlist and parasitics of each ECO, at FF with
the shift constraints, as sign-off times them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-8``
     - ``eco-16``
   * - ``out_ready`` to ``out_valid``, shift hold at FF
     - +6.1 ps
     - +32.6 ps
   * - worst shift hold at FF
     - +6.1 ps
     - +16.8 ps (``beat_word[71]`` to ``u_fifo.entry_word[706]``)
   * - ``7_eco_corners.txt`` setup / hold, clk_pix
     - +25.0 ps SS / +16.8 ps FF
     - +25.0 ps SS / +16.8 ps FF

The ECO of ``eco-16`` was not signed off. Its route took 19.9 minutes at four threads.

Open
----

We also tried what ``signoff help closing`` describes for DRT-1231, destroying the wires of the
nets that the router names and routing again. Run ``eco-12`` did so in the same session, on the
input of ``eco-10`` without the cut check. The second route stopped in its third pass on another
of the 49 cut pins (``u_fifo.entry_word[866]`` SE, cut at x = 499.890 um). The third route ran all 65 passes and kept the
violations that it had after the fifth::

    [INFO DRT-0199]   Number of violations = 431.
    [INFO DRT-0198] Complete detail routing.

Most of them are M2 shorts (298). So the stage does not route again within one session, and a
net that the cut check misses costs one more run of the stage. Each retry also redoes pin access
and all passes, about 20 minutes at four threads.

Only ``timing``, ``drc`` and ``routing`` were signed off on ``eco-11``. Antennas, LVS, power, IR
drop, placement and equivalence were not run on it, and the full reroute was not timed at four
threads.
