Cashew-POL integration notes
============================

Eight copies of ``cashew_pol`` stack north to south between the sensor receiver and the line
stitcher. Each copy is a 6:1 strip with its inputs on the west edge and its outputs on the east
edge, and its north and south edges abut the neighbouring copies and carry no signal pins.

Placement
---------

The block must be placed at an x that is a multiple of 0.32 um, which is five M7 pitches, so that
its reserved M7 tracks fall on the chip's tracks. Every M7 track whose index from the block's west
edge is a multiple of five is kept free of block shapes, and the chip may route its north-south nets
that cross all eight strips there. The block's signals use M1 to M7. M8 and M9 carry power, and the
supply pins are the M9 straps that run across the strip.

Power
-----

The M9 supply straps are 1.6 um wide and alternate VDD and VSS every 3.2 um, so each rail has a
strap every 6.4 um over the whole block. Below them the grid has M8 straps along the strip,
minimum-width M7 connectors on free tracks, M5 and M6 straps and the M1 and M2 rails.

The static IR figure rests on a bump map that the top-level owner must confirm. We assume flip-chip
bumps with 16 um pads, each rail on a 50 um square array, and the VSS array shifted by 25 um in x
and y from the VDD array. A pad then covers two or three straps of its own rail wherever the array
falls, and each bump is taken to feed those straps over the length that its pad covers. The eight
strips see the array at different heights, so sign-off uses the worst of the 13 array positions
that we tried, with a VDD bump at (10, 20) um from the block's south-west corner. Over those
positions the worst static drop on the earlier routed block (run ``ir-3``) was 10.0 to 11.0 mV on
VDD and 8.8 to 10.4 mV on VSS, against 21 mV (3% of 0.7 V), with the workload's power at TT and
every SRAM counted at 4 mW. On the signed database at that worst position, run ``signoff-5`` reads
8.0 mV (1.14%) on VDD and 10.2 mV (1.45%) on VSS. The whole 3% is the block's own, and the drop from the package to the bumps is not included.
A coarser array, smaller pads or a different rail assignment needs a new analysis, for which
``scripts/power_sources.tcl`` holds the bump values and writes the feed points.

Pins
----

The pin order on each short edge is written by ``flow/floorplan.tcl`` and follows the lane and site
order of the registers that the pins meet. ``clk_pix`` is at mid-height on the west edge and
``clk_fab`` at mid-height on the east edge. Every input is timed as if driven by
``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - ``pix_valid``, ``pix_type``, ``pix_data``
     - input delay 400 ps from clk_pix
   * - ``out_valid``, ``out_first``, ``out_last``, ``out_data``, ``stat_err``
     - output delay 800 ps to clk_fab
   * - ``out_ready``
     - input delay 800 ps from clk_fab
   * - ``rst_pix_n``, ``rst_fab_n``
     - asynchronous, at most 1.0 ns to the first synchronizer stage
   * - ``scan_in``, ``scan_out``
     - 40% and 50% of the 10 ns shift period
   * - ``scan_en``, ``test_mode``
     - static in each mode

Resets and start-up
-------------------

Both resets must be asserted together at power-up, with both clocks running, for at least 32
``clk_pix`` cycles and 20 ``clk_fab`` cycles. The FIFO clear handshake starts from an unknown state
only when it sees both resets. After that, either reset may be asserted alone, for the same minimum
length. The block sends nothing until a packet sets ``cal_enable`` and the aligner holds the
delayed line. After a clk_pix reset the first line that can be emitted is the second (one-line
delay) or the third (two-line delay), and only once ``cal_enable`` is set.

Receiving beats
---------------

The receiver must drop a partial line. A line cut by a reset, an overflow or a framing error ends
without ``out_last``, and the next beat that arrives carries ``out_first``. ``stat_err`` tells why
(bit 0 parity, bit 1 overflow, bit 2 framing), and the flags stay set until a ``STATUS_CLEAR``
packet or a clk_pix reset.

``out_ready`` may be low for at most 15 ``clk_fab`` cycles in a row from an empty FIFO while a line's
beats are being written, which is from 29 to 1,051 ``clk_pix`` cycles after its start-of-line word.
Stalls add up: count 0.8 beats for each low cycle in that window and take away 0.2 for each high
cycle (1.0 outside it). The FIFO loses nothing while that count stays at or under
12 beats.

Scan
----

Every flop is a scan flop in one of eight chains from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge. Shift with ``test_mode`` = 1 and ``scan_en`` = 1 on ``clk_pix`` at
up to 100 MHz. ``test_mode`` = 1 also clocks the clk_fab logic from ``clk_pix``. In functional use
both are 0.

Views
-----

``make views`` writes the hand-off views of the signed database into ``build/cashew_pol/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cashew_pol.lef``
     - abstract: pins on M4, VDD and VSS as M9 straps, M1 to M6 obstructed whole, M7 to M9 shape
       for shape
   * - ``cashew_pol_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, functional mode, one corner a session
   * - ``cashew_pol.v``, ``cashew_pol.spef``, ``cashew_pol.gds``
     - the signed netlist (no filler or tap cells), its extracted parasitics and layout
   * - ``cashew_pol.func.sdc``, ``cashew_pol.shift.sdc``
     - the constraints as read after the clock tree, with reference pins resolved (ps and fF)

The abstract keeps the reserved M7 tracks open and leaves the other free M7 tracks over the block
looking legal, so the chip must route its nets across the strip on the reserved tracks only.

The timing models are written without the port drivers and loads of the block's own constraints,
because ``write_timing_model`` would otherwise count them into every arc (44 ps more clock to
output at SS). They carry no on-chip variation, since the tool leaves derates out, so the chip's
flat timing must apply its own. ASAP7 has one set of extraction rules, so one SPEF serves every
corner.
