First synthesis and the choice of LANES
=======================================

Run ``synth-1`` synthesized the complete RTL at ``LANES = 2`` with ``flow/synth.tcl`` (commit
dfe0687). It decided the Vt mapping and the number of lanes.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Area (um2)
     - Flops
     - SLVT after placement
   * - ABC on LVT, RVT and SLVT
     - 68,124
     - 22,294 (8,249 cells and 14,045 macros)
     - 8,545
     - 30.8%
   * - ABC on LVT and RVT, SLVT left to timing repair
     - 70,469
     - 22,424 (8,379 cells and 14,045 macros)
     - 8,545
     - 0.0%

The first mapping broke the 25% SLVT limit, so synthesis now maps to LVT and RVT only and leaves
SLVT to repair, which used none in the first placement.

The count is 47% above the requirement's estimate of 48,000 cells and inside the locked ceiling of
96,000. About 12% of the cell area is flops, and the three datapath units (calibration, CORDIC and
divider) take about 21,800 cells a lane, measured when each unit was synthesized alone.
``LANES = 1`` is not built. Removing one lane's datapath from the count gives about 48,700 cells,
nearer the estimate, but one lane takes one site a cycle, which halves the line rate to 452.9 kHz
against the 905 kHz goal of the limits and the requirement of two sites a cycle. ``LANES = 2`` is
therefore kept, as the plan's review decided for this case (DR-7, DR-13).

Run ``size-1`` later split the count by unit in a synthesis with the hierarchy kept. There the three
datapath units take 30,111 and 30,265 cells a lane rather than about 21,800, and removing one lane's
datapath leaves about 42,800 of its 72,979 cells. The area column above takes the macros off at
their abstract area (14,045 um2) from a total that counts them at their Liberty area (13,759 um2),
so both cell areas are 285 um2 low, and the cells of the second mapping take 8,664 um2. The choice
of ``LANES = 2`` stands, because it rests on the line rate.
