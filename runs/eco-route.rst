ECO route: only the changed nets
================================

The ECO stage repairs hold and setup on the routed block and must then route what it changed.
Run ``eco-1`` kept every existing wire and let the router finish the nets of the changed cells
(986 nets). It stopped in the detailed route::

    [ERROR DRT-1231] Pin u_fifo.entry_word\[1732\]$_DFF_P_/SE does not have access point

so ``eco-2`` to ``eco-4`` destroy every signal wire after the incremental global route and route
the whole block again on the new guides. These runs tried to route only the changed nets
instead, on copies of the ``signoff-5`` input (``6_final`` of ``route-4``), with four threads.
They did not succeed, and the stage still routes the whole block.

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

Open
----

The stage still destroys every signal wire and routes the block again, as in ``eco-4``. The
repairs add some 3,550 cells, so an ECO that keeps the rest of the routing needs the access
points of the failing pins to be dumped before and after, which was not done. Each pass ran over
the whole block at about the same cost for 7,000 nets as for 85,000, so the saving from routing
only the changed nets would be about a quarter of the detailed route's CPU time in any case.
