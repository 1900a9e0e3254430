Run egress-1: the stall budget on the FIFO and egress
=====================================================

The interface gives the receiver a stall budget. As first written, a count ``B`` rose by 0.8 for
each ``clk_fab`` cycle with ``out_ready`` low inside a line's window (29 to 1,051 ``clk_pix`` cycles
after its start-of-line word), fell by 0.2 for each high cycle inside it and by 1.0 outside it, and
no beat was to be lost while ``B`` stayed at or below 12. The top-level bench drives only one
pattern within it (15 low, 60 high), at ``clk_fab`` exactly 625 MHz. We wrote a bench of the FIFO
and egress alone (``tests/egress/``) that writes beats into the FIFO in each line's window, one
every two ``clk_pix`` cycles, and puts receivers on ``out_ready`` that hold ``B`` at its limit:
``inside`` stalls whenever the count allows inside the window and never outside it, ``greedy``
stalls whenever the count allows, and ``random`` stalls on a set share of the cycles that the
count allows, by default half as often outside the window. A run is six lines, numbered from 0.

Cause
-----

A low cycle outside the window cost nothing, so a receiver could hold ``out_ready`` low through
blanking and carry its backlog into the next line with ``B`` unchanged. That is harmless only if
``B`` counts every beat of a window, and it does not: 512 beats are written over 1,022 ns, which
overlaps 639 or 640 ``clk_fab`` cycles depending on the phase of the clocks, so a window counts
511.2 or 512 beats. With 639 the shortfall of 0.8 beat is carried from line to line, and the FIFO
overflows in line 5 or earlier. At 625 MHz a line is exactly 690 ``clk_fab`` cycles, so the phase
repeats and every line falls short. Phases 0.37 and 0.61 ns give 639 cycles and the other four 640.
The trace of the ``inside`` receiver at phase 0.37 ns (``+free_outside +trace``), where the count
is in tenths of a beat and includes the cycle that starts at the edge::

   window opens at 1333.170 ns: count 120 tenths, 12 beats written and not received
   window opens at 2437.170 ns: count 112 tenths, 13 beats written and not received
   window opens at 3541.170 ns: count 114 tenths, 14 beats written and not received
   window opens at 4645.170 ns: count 116 tenths, 15 beats written and not received
   window opens at 5749.170 ns: count 118 tenths, 16 beats written and not received
   first overflow at 5754.500 ns, in line 5

A slower ``clk_fab`` brings beats faster than ``B`` counts: at 0.5% slow, 0.804 per cycle against
0.8, or about 2.5 beats over the 636 cycles of a window. The FIFO then overflows in every phase with
``out_ready`` low in blanking under the first rule, and even with it high in blanking: random
receivers with ``+outside_share=0`` lost beats in 79 of 80 runs at a count of 12 with 50% of the
allowed cycles low, and in 40 of 80 at 11.

Fix
---

The interface now counts every low cycle at 0.8, in blanking too, counts a ``clk_fab`` cycle that
overlaps the window as inside it, and gives the budget as 12 beats with ``clk_fab`` from 625 MHz to
0.5% above it and 9 beats with it up to 0.5% below (review IF-1). A receiver that stalls in
blanking now pays for it, so no backlog is carried across lines without ``B`` showing it. The
block did not change. The integration notes point to the interface for the count and give the
longest stall from an empty FIFO, 15 cycles, or 11 where ``clk_fab`` can run 0.5% slow.

The slow budget was set from the margin runs below. At 625 MHz and 0.5% fast no run lost a beat up
to a limit of 13.0 beats, one beat above the budget of 12. At 0.5% slow runs lost beats from 10.6
on, so 9 beats keeps at least the same margin, where 10 would have kept 0.4 of a beat.

Results
-------

``tests/egress/run.sh`` at the commit that adds it, on the RTL of release 2.1.1 (the FIFO and
egress are the same in 2.2 and 2.3). Each row gives the 72 budget runs of the script, 24 at each
rate, with the override given, and the count of runs that overflowed. The latency and hold runs
passed in every row: ``out_valid`` rose at the third ``clk_fab`` edge after each of 64 single
writes at eight phases, and with ``out_ready`` low through line 0, beats 0 to 17 left, the rest of
the line was dropped with the overflow flag, and the next lines came whole.

.. list-table::
   :header-rows: 1

   * - Override
     - 625 MHz
     - 0.5% fast
     - 0.5% slow
     - Script
   * - none (limits 12, 12 and 9 beats)
     - 0 of 24
     - 0 of 24
     - 0 of 24
     - EGRESS PASS: 74 runs
   * - ``+free_outside``, the budget as first written
     - 8 of 24 (phases 0.37 and 0.61 ns)
     - 0 of 24
     - 24 of 24
     - EGRESS FAIL: 72 of 74 runs failed
   * - ``+limit=100``
     - 0 of 24
     - 0 of 24
     - 0 of 24
     - EGRESS PASS: 74 runs
   * - ``+limit=110``
     - 0 of 24
     - 0 of 24
     - 8 of 24
     - EGRESS FAIL: 8 of 74 runs failed
   * - ``+limit=130``
     - 0 of 24
     - 0 of 24
     - 17 of 24
     - EGRESS FAIL: 17 of 74 runs failed
   * - ``+limit=140``
     - 12 of 24
     - 10 of 24
     - 18 of 24
     - EGRESS FAIL: 40 of 74 runs failed

With ``+free_outside`` the ``greedy`` and ``random`` receivers also hold ``out_ready`` low after the
last window, so some runs fail on the beats left behind and not only on an overflow. The table
counts the runs that overflowed.

To find the margin, the bench's binary was also run over ten phases (0.05, 0.29, 0.37, 0.61, 0.77,
0.89, 1.13, 1.31, 1.47 and 1.55 ns), with 8 seeds for each share of the random receiver, as
``+test=budget +receiver=random +low_share=N +seed=S +period=P +phase=F +limit=L``. The table gives
the runs that lost a beat, of 80 for each random share and of 10 for ``inside`` and ``greedy``,
which lost none in any row.

.. list-table::
   :header-rows: 1

   * - ``clk_fab``
     - Limit (beats)
     - random 20%
     - random 25%
     - random 50%
     - random 75%
     - random 90%
   * - 625 MHz
     - 12.0 and 13.0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 625 MHz
     - 13.2
     -
     - 43
     - 9
     - 1
     -
   * - 625 MHz
     - 14.0
     - 71
     - 80
     - 69
     - 23
     - 2
   * - 0.5% fast
     - 12.0 and 13.0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 0.5% fast
     - 13.2
     -
     - 0
     - 2
     - 0
     -
   * - 0.5% fast
     - 14.0
     - 18
     - 55
     - 62
     - 16
     - 1
   * - 0.5% slow
     - 9.0 and 10.0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 0.5% slow
     - 10.2 and 10.4
     -
     - 0
     - 0
     - 0
     -
   * - 0.5% slow
     - 10.6
     -
     - 7
     - 9
     - 0
     -
   * - 0.5% slow
     - 11.0
     - 5
     - 53
     - 38
     - 3
     - 1
   * - 0.5% slow
     - 12.0
     - 57
     - 80
     - 79
     - 32
     - 9

An empty cell was not run. Shares of 5, 10 and 15% lost nothing at 12 and 13 beats at 625 MHz and
0.5% fast and at 9 and 10 beats at 0.5% slow, and 15% lost 2 of 80 at 14 beats at 625 MHz. With
``+outside_share=0``, so that ``out_ready`` is high in blanking, the random receiver at 0.5% slow
lost beats in 54, 40 and 6 of 80 runs at 11 beats (shares 25, 50 and 75%) and in 80, 79 and 59 at
12, and in none of 80 at 12 beats at 625 MHz (shares 25 and 50%).

These runs are samples, not a proof: no bound was derived for every pattern of ``out_ready``.

Not checked: ``out_valid`` at the fourth edge, where a write lands in a synchronizer's setup window,
since the simulation has zero delay, and a ``clk_pix`` other than 1.0 GHz.
