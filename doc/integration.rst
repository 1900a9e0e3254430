Cashew-POL integration notes
============================

Eight copies of ``cashew_pol`` stack north to south between the sensor receiver and the line
stitcher. Each copy is a 6:1 strip, 518.4 x 86.4 um, with its inputs on the west edge and its
outputs on the east edge. Its north and south edges abut the neighbouring copies, 86.4 um apart,
and carry no signal pins. The ports and registers themselves are specified in the interface
document. The hand-off is release 2.2, which is release 2.1.1 with the dark-site mask added as an
ECO. The sections below describe release 2.1.1, and the section Release 2.2 says what 2.2 changes.

Placement
---------

The block must be placed on the chip's grid, at an x that is a multiple of 2.88 um and a y that
is a multiple of 8.64 um. 2.88 um is a whole number of every vertical pitch (M1 and M3 0.036, M5
0.048, M7 0.064 and M9 0.08 um) and of the 0.32 um step of the reserved M7 tracks, and 8.64 um is
a whole number of rows (0.27 um), of the M2 track pattern and of every horizontal pitch (M4 0.048,
M6 0.064 and M8 0.08 um).

Every M7 track whose index from the block's west edge is a multiple of five is kept free of block
shapes. These are the tracks at ``x = 0.016 + 0.32n`` um from the west edge, track 0 included,
1,620 of them over the width of the block. The chip may route its north-south nets that cross all
eight strips there, with minimum-width wires. The other M7 tracks over the block are not free,
although the abstract leaves them looking legal (see Views).

The block's signals use M1 to M7. M8 and M9 carry power, and the supply pins are the M9 straps
that run across the strip.

``make views`` fails unless the signed block fits the platform's track grids. The die's width
must be a whole number of track pitches on every vertical layer and its height on every horizontal
layer, M1 to M9, and the centre of every signal and clock pin must lie on a track of its layer (in
y for the M4 and M6 pins on the west and east edges). The pitches and offsets are read from the
track grids in the signed database, and these must match the ones that the platform defines. So
when the chip lays its own tracks out as the platform does from its origin, a block placed on the
grid above has every signal and clock pin on the chip's tracks, in every copy of the stack.

Pins
----

Signal pins are placed on the west and east edges only, in the order of the registers that they
meet. ``clk_pix`` sits at mid-height on the west edge and ``clk_fab`` at mid-height on the east
edge. Lane 0 and sites 0 and 1 lie north of the clock, and lane 1 and sites 2 and 3 south of it.
On the west edge the order from north to south is ``pix_data[23:0]``, ``pix_type[1:0]``,
``pix_valid``, ``rst_fab_n``, ``rst_pix_n``, ``clk_pix``, ``pix_data[24:47]``, ``scan_en``,
``test_mode`` and ``scan_in[0:7]``. On the east edge it is ``out_data[79:0]``, ``out_last``, ``out_first``,
``out_valid``, ``clk_fab``, ``out_data[80:159]``, ``out_ready``, ``stat_err[0:2]`` and
``scan_out[0:7]``. West pins are 0.576 um apart and east pins 0.384 um apart.

The full table, with each pin's layer, centre and width, is at the end of these notes. It is
generated from the signed database (see Views), and ``make views`` fails if any pin of the signed
block differs in edge, order, layer, place or width from what the floorplan stage put down.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Setup / hold uncertainty
     - Clocks
   * - ``clk_pix``
     - west, mid-height
     - 1.000 ns, 10.0 ns in scan shift
     - 30 / 8 ps
     - everything up to the FIFO write side
   * - ``clk_fab``
     - east, mid-height
     - 1.600 ns
     - 50 / 8 ps
     - FIFO read side and egress

The two clocks are asynchronous to each other, and every path between them goes through the
block's own synchronizers or the Gray-coded FIFO, so the chip needs no phase relation between
them. In scan shift (``test_mode`` = 1) the clk_fab logic is clocked from ``clk_pix`` through a
clock mux, and ``clk_fab`` is not used.

Both clock pins are on M6 at mid-height. Each clock feeds a tree of its own, built by the
block's own clock tree stage. The clk_pix trunk runs east along the middle of the strip on M6 to
a one-dimensional H-tree of three levels, whose eight ends feed taps in eight slices of the
strip. Under each tap, every clock gate has a copy beside its registers in that slice, and each
gate or branch buffer drives up to four leaf buffers of up to 12 registers. Every SRAM clock pin
has a leaf buffer of its own at the same depth as the registers. Nets above the leaf buffers are
routed on M6 and M7. The skew budget is 80 ps over every clk_pix sink, SRAM clock pins included,
at every corner, and both modes' constraints hold every clock pin to 60 ps of slew at every
corner. The clk_fab tree clocks only the east end, behind the clock mux. The timing models
carry each tree's insertion delay as clock tree path arcs.

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin.
The chip must therefore balance its own launching and capturing registers against that arrival,
which includes the block's insertion delay. Every input is timed as if driven by
``BUFx4_ASAP7_75t_L``, and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``pix_valid``, ``pix_type``, ``pix_data``
     - input delay 400 ps (max) and 0 ps (min) from clk_pix
   * - ``out_valid``, ``out_first``, ``out_last``, ``out_data``, ``stat_err``
     - output delay 800 ps (max) and 0 ps (min) to clk_fab
   * - ``out_ready``
     - input delay 800 ps (max) and 0 ps (min) from clk_fab
   * - ``rst_pix_n``, ``rst_fab_n``
     - asynchronous, at most 1.0 ns from the pin to the first synchronizer stage
   * - ``scan_en``, ``test_mode``
     - static in each mode
   * - ``scan_in`` and the other inputs, in scan shift
     - input delay 4.0 ns (40% of the 10 ns period) from clk_pix
   * - ``scan_out`` and the other outputs, in scan shift
     - output delay 5.0 ns (50% of the period) to clk_pix

The figures below are from the sign-off run ``signoff-12``, which ``signoff-13`` repeated on the
same layout with the same figures, and change whenever the clock tree is rebuilt. The sign-off command gives the mean arrivals, the slew and the port skew, and our own
skew check (``scripts/check_skew.tcl``) gives the sink range and the skew.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff-12``)
     - SS
     - TT
     - FF
   * - clk_pix pin to register and SRAM clock pins, earliest to latest
     - 427.0 to 494.4 ps
     - 330.8 to 381.4 ps
     - 275.5 to 317.3 ps
   * - clk_pix skew over every sink
     - 67.4 ps
     - 50.5 ps
     - 41.8 ps
   * - clk_pix mean arrival at the registers
     - 437.9 ps
     - 336.6 ps
     - 279.2 ps
   * - clk_fab mean arrival at the registers
     - 147.6 ps
     - 105.2 ps
     - 81.1 ps
   * - slew at the clock pins
     -
     - 35.8 ps
     -
   * - skew at the port registers (worst of both modes)
     - 37.9 ps
     -
     -

Our own check reads the slew at every pin of the trees at every corner in both modes, and no pin
is over the 60 ps limit (58.7 ps at SS at worst, at the clock pin of a FIFO entry's clock gate). The chip's clock budget
should allow for the latest sink above rather than the mean.

Resets and start-up
-------------------

Both resets are asynchronous, active low, and synchronized inside the block into their own
domains. Every register resets synchronously, so both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_pix_n``
     - 32 ``clk_pix`` cycles and 20 ``clk_fab`` cycles (32 ns)
     - the clk_pix logic (register file, status flags, packet parser, framing), and the FIFO
       through its clear handshake
   * - ``rst_fab_n``
     - 32 ``clk_pix`` cycles and 20 ``clk_fab`` cycles (32 ns)
     - the clk_fab logic (``out_valid`` and ``stat_err`` are 0), and the FIFO through its clear
       handshake

At power-up both resets must be asserted together for at least that length, because the FIFO
clear handshake starts from an unknown state only when it sees both. After that, either reset may
be asserted alone for the same minimum length. The memories keep their contents through both
resets.

The block sends nothing until a configuration packet sets ``cal_enable`` and the aligner holds the
delayed line. After a clk_pix reset the first line that can be emitted is therefore the second
(one-line delay) or the third (two-line delay), and only once ``cal_enable`` is set.

Receiving beats
---------------

The receiver must drop a partial line. A line cut by a reset, an overflow or a framing error ends
without ``out_last``, and the next beat that arrives carries ``out_first``. ``stat_err`` tells why
(bit 0 parity, bit 1 overflow, bit 2 framing), and the flags stay set until a ``STATUS_CLEAR``
packet or a clk_pix reset.

``out_ready`` may be low for at most 15 ``clk_fab`` cycles in a row from an empty FIFO, or 11 where
``clk_fab`` can run up to 0.5% slow. Stalls add up, in blanking too, and the interface document
gives the count that bounds them, with the clock rates for which it holds, under FIFO and the stall
budget.

Scan
----

Every flop is a scan flop in one of eight chains from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge, 1,068 or 1,069 flops long. Shift with ``test_mode`` = 1 and
``scan_en`` = 1 on ``clk_pix`` at up to 100 MHz. In functional use both are 0.

Power and IR drop
-----------------

On the testbench's workload run (a full calibration load, then 12 lines with 80-cycle blanking and
``out_ready`` always high, 21.7 us in all), the block draws 63.6 mW at TT (run
``signoff-12``). Of that, 40.3 mW is the ten SRAMs, each counted at no less than the specification's
4 mW, 3.5 mW is the clock network and 1.3 mW is leakage. The activity comes from a simulation
without cell delays, so glitch power is not included.

The M9 supply straps are 1.6 um wide and alternate VDD and VSS every 3.2 um, so each rail has a
strap every 6.4 um over the whole block. Below them the grid has M8 straps along the strip,
minimum-width M7 connectors on free tracks, M5 and M6 straps and the M1 and M2 rails.

The static IR figure rests on a bump map that the top-level owner must confirm. We assume flip-chip
bumps with 16 um pads, each rail on a 50 um square array, and the VSS array shifted by 25 um in x
and y from the VDD array. A pad then covers two or three straps of its own rail wherever the array
falls, and each bump is taken to feed those straps over the length that its pad covers. The eight
strips see the array at different heights, so sign-off uses the worst of the 13 array positions
that we tried, with a VDD bump at (10, 20) um from the block's south-west corner. On the 518.4 x
86.4 um outline the VDD pads then stand in two rows, at y = 20 and 70 um, and the VSS pads in one
row at y = 45 um, with the next VSS row at y = -5 um reaching 3 um into the block at its south
edge. The columns are at x = 10 + 50n um for VDD and 35 + 50n um for VSS, 22 VDD and 20 VSS pads
in all, and every pad covers two or three straps of its rail. The 13 positions were compared on
the routed block of release 1.1. On the new outline only this position has been analysed, and the
copies of the stack, 86.4 um apart, see the array at other heights. Over those
positions the worst static drop on the earlier routed block (run ``ir-3``) was 10.0 to 11.0 mV on
VDD and 8.8 to 10.4 mV on VSS, against 21 mV (3% of 0.7 V), with the workload's power at TT and
every SRAM counted at 4 mW. On the database of run ``signoff-12`` at that worst position, sign-off
reads a worst drop of 9.7 mV on VSS (1.39%) and 6.0 mV on VDD (0.85%). The whole 3% is the block's own, and the drop
from the package to the bumps is not included. A coarser array, smaller pads or a different rail
assignment needs a new analysis, for which ``scripts/power_sources.tcl`` holds the bump values and
writes the feed points.

The SRAM model
--------------

The kit's ``fakeram_256x128`` has only a typical view, and its Liberty gives 2.8 mW at 1 GHz, to
which the specification adds 1.2 mW. Every figure that involves the macros is therefore an
estimate:

- Setup and hold at SS and FF on the paths into and out of the macros are timed on the typical view
  with a 10% derate on the macro's delays and checks.
- The SRAM power in the figure above, and so the IR drop, uses the specification's 4 mW per macro
  in place of a characterized figure.

The timing models hold only clocked arcs, because every port meets a register or a synchronizer,
so no arc of the models passes through a macro. The signed slack inside the block still rests on
the typical view, and a macro with real SS and FF views needs a new sign-off run.

Views
-----

``make views`` writes the hand-off views of the signed database into ``build/cashew_pol/views/``
and then checks them against each other, the pin order against the floorplan, and the die and
every pin against the platform's track grids (see Placement).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cashew_pol.lef``
     - abstract: signal pins on the layers of the pin table, VDD and VSS as M9 straps, M1 to M6
       obstructed whole, M7 to M9 shape for shape
   * - ``cashew_pol_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, functional mode, one corner a session
   * - ``cashew_pol.pins.csv``
     - the pin order: edge, order from the north end, direction, layer, centre and width of every
       signal pin
   * - ``cashew_pol.v``, ``cashew_pol.def``, ``cashew_pol.spef``, ``cashew_pol.gds``
     - the signed netlist (no filler or tap cells), its DEF, extracted parasitics and layout
   * - ``cashew_pol.func.sdc``, ``cashew_pol.shift.sdc``
     - the constraints as read after the clock tree, with reference pins resolved (ps and fF)

The abstract keeps the reserved M7 tracks open and leaves the other free M7 tracks over the block
looking legal, so the chip must route its nets across the strip on the reserved tracks only.

The timing models are written without the port drivers and loads of the block's own constraints,
because ``write_timing_model`` would otherwise count them into every arc (44 ps more clock to
output at SS). They carry no on-chip variation, since the tool leaves derates out, so the chip's
flat timing must apply its own. ASAP7 has one set of extraction rules, so one SPEF serves every
corner.

The abstract, the three timing models and the pin order are also kept in ``views/``, so that the
chip can take them from a checkout. Each of these files begins with a comment that names the
database it was made from and the SHA-256 of the DEF and the netlist written from that database.
Those two files repeat byte for byte from one clean build to the next, while the database itself
may not, and neither does the GDS, whose header carries the date it was written. A chip team that
rebuilds the block can therefore check its build against the committed views with

.. code-block:: sh

   make views
   sha256sum build/cashew_pol/views/cashew_pol.def build/cashew_pol/views/cashew_pol.v

and compare the two sums with the first line of ``views/cashew_pol.lef``. The GDS is written from
that DEF and the platform's cell layouts by ``flow/gds.py``, so a matching DEF stands for the GDS
beside it. After a new signed
database, the views are refreshed in two steps:

.. code-block:: sh

   make views          # build and check the views of build/cashew_pol/7_eco.odb
   make update-views   # copy them into views/ and paste the pin table below

The sign-off configuration lists the copies in ``views/``, and sign-off fails unless they equal
the ones in ``build/cashew_pol/views/``, the abstract and the pin order exactly and the timing
models within 1% or 0.5 ps. It compares with whatever ``make views`` last wrote, so ``make views``
must run on the signed database before sign-off.

Release 2.2
-----------

Release 2.2 adds the dark-site mask: a register ``DARK_LEVEL`` at address 2 of the configuration
packets, and DoLP and AoP sent as 0 for every site whose S0 is below the level sampled for its line
(interface document, Registers and Polar conversion). It was made as an ECO on the signed database
of release 2.1: new cells were added and routed, and no cell of release 2.1 was moved, removed or
resized. For the chip:

- No pin, port, clock, reset or port budget changes, nor the outline, the pin order or the power
  straps. ``DARK_LEVEL`` resets to 0, and at 0 every output equals release 2.1's, so software that
  never writes address 2 sees release 2.1.
- Each scan chain is six flops longer, 1,074 or 1,075 flops, since the 48 new flops are scan flops
  in the eight chains. Test patterns of release 2.1 do not apply.
- The abstract has 99 more M7 obstruction shapes, where the ECO's routes reach M7, none on a
  reserved track (rule check). The chip must route over the block with the abstract of 2.2.
- The timing models have the same arcs. Their setup and hold at the input pins moved, by up to
  12.8 ps at SS, 10.0 ps at TT and 7.6 ps at FF at ``pix_data[22]`` and by under 8 ps elsewhere.
  At ``pix_data[22]`` setup fell and hold rose by the same amount, as a later clock at its
  capturing register gives. The chip's timing must read the models of 2.2. The port budgets above still hold: the
  ECO's sign-off times every port at SS, TT and FF in both modes. The clk_pix skew over every sink
  is 66.9, 49.6 and 41.0 ps at SS, TT and FF, and the mean clk_pix arrival at the registers is
  440.0 ps at SS, 2.1 ps later than in release 2.1.1.

The figures of this section are from the release run ``signoff-15``, whose views of 2.2 equal those
in ``views/release-2.2/``.

The views of release 2.2 are in ``views/release-2.2/``, written by ``make dark-views`` from the ECO
database ``build/eco/8_dark.odb``, whose first line names the sha256 of ``build/eco/8_dark.def`` and
``build/eco/8_dark.v``. A rebuild is checked as for release 2.1.1:

.. code-block:: sh

   make dark-views
   sha256sum build/eco/views/cashew_pol.def build/eco/views/cashew_pol.v

and the two sums are compared with the first line of ``views/release-2.2/cashew_pol.lef``. The
netlist, SPEF, GDS and constraints of 2.2 are in ``build/eco/views/`` after that command. The
views in ``views/`` itself stay those of release 2.1.1.

Release 2.3
-----------

Release 2.3 is built but not signed off, and release 2.2 stays the hand-off. It adds spare cells
for metal-only changes as a placement ECO on the signed database of release 2.2, and changes no
function: every output, register and port behaves as in release 2.2. No start cell was moved,
removed or resized, and the pins, outline, pin order and power straps are those of 2.2.

The spare cells are named ``spare_<cluster>_<kind>_<index>``. A full cluster (``f<N>``) holds 26
cells and a gate cluster (``g<N>``) 9:

.. list-table::
   :header-rows: 1

   * - Kind
     - Master (LVT)
     - In a full cluster
     - In a gate cluster
     - In the block
   * - ``flop``
     - ``SDFHx1``
     - 2
     -
     - 10
   * - ``inv``
     - ``INVx1``
     - 4
     - 2
     - 552
   * - ``nand``, ``nor``
     - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - 2 each
     - 547 each
   * - ``aoi``, ``oai``
     - ``AOI22x1``, ``OAI22x1``
     - 2 each
     -
     - 10 each
   * - ``xor``, ``xnor``
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     -
     - 5 each
   * - ``ao``
     - ``AO22x1``
     - 1
     - 1
     - 271
   * - ``buf``, ``bufx4``
     - ``BUFx2``, ``BUFx4``
     - 4 and 2
     - 1 and 0
     - 286 and 10
   * - ``tie``
     - ``TIELOx1``
     - 1
     - 1
     - 271

There are 5 full and 266 gate clusters, 2,524 cells in all. The spare-cell report,
``build/spare/reports/signoff_spares.txt`` after ``make signoff-spare``, lists every cluster with
its place and cells, and each spare flop with its leaf and clock gate.

Every spare input is tied to the cluster's ``TIELOx1`` through the net ``spare_<cluster>_tie``,
every output is open, and the tie nets stay inside their clusters on M1 to M3 (run ``spare-3``;
in ``spare-2`` 63 of them also had short wires on M4 or M5). Each spare flop
(``SDFHx1``) has D, SI and SE on the tie net, QN open, and its clock pin on a clk_pix leaf whose
buffer stands within 3 um, so that it is already on the clock tree and the skew and tree slew of
release 2.3 are signed with it. The spare flops are outside the eight scan chains, whose lengths
stay 1,074 and 1,075.

A metal-only change uses the spares as follows:

- A gate is taken from the nearest gate cluster (every register has one within 12 um) by cutting its
  inputs from the tie net and wiring them and the output in metal. At SS a small driver pays about
  1.2 ps a micrometre of M2, so a gate 12 um away costs about 29 ps of wire on the path besides its
  own delay.
- A spare flop is used as it stands on its leaf: its D is cut from the tie net and wired, and its
  QN drives the new logic. An enable is built with the cluster's AO22 as a hold multiplexer, as
  release 2.2 built ``DARK_LEVEL``. The report of the spare cells lists each flop's leaf and its
  clock gate (ungated, or the gate named), and a flop under a gate loads only while that gate is
  open.
- A used spare flop joins a scan chain at its nearest link: the link into the next flop ends on a
  spare ``BUFx2`` beside that flop, which drives the spare flop's SI, and the spare flop's QN drives
  the next flop's SI, while its SE is cut from the tie net and joined to the next flop's scan
  enable. Chains stay within one flop of each other when each chain takes at most one more flop
  than the others, and test patterns must be regenerated.

Every register has a gate cluster within 12 um, but the full clusters, and with them the spare
flops and the AOI, OAI, XOR and ``BUFx4`` cells, stand only at the few clk_pix leaves with room for
two more sinks (plan, Spare cells): four on ungated leaves in the west strip, the aligner channel and
the two calibration channels, and one under lane 1's CORDIC gate. Most registers, the CORDIC,
divider, packer, FIFO and egress among them, have no spare flop within 25 um, and a fix there that
needs a register must bring it from farther or wait for a new base.

Pin table
---------

The table is generated. ``make views`` writes it from the signed database together with
``cashew_pol.pins.csv``, and ``make update-views`` pastes it here. Order counts from the north end
of each edge, and x and y give the pin's centre in um from the block's south-west corner.

.. pin table start

.. Pin table of cashew_pol, generated by flow/views.tcl (make views) from build/cashew_pol/7_eco.odb, whose build/cashew_pol/7_eco.def has sha256 ec7b48fc0b3dcc7a45837ab14a02ac2bb8a92472eaa8e2fdc7021e37c61d4f13 and build/cashew_pol/7_eco.v sha256 acae968d0d8715fbc8d8637681fdec5faa4b8294e688c166ef62745597b2c1f5. Do not edit.

.. csv-table::
   :header: Edge, Order, Pin, Direction, Layer, x (um), y (um), Width (um)
   :widths: 8, 8, 20, 12, 8, 12, 12, 12

   west,1,pix_data[23],input,M4,0.120,59.916,0.024
   west,2,pix_data[22],input,M4,0.120,59.340,0.024
   west,3,pix_data[21],input,M4,0.120,58.764,0.024
   west,4,pix_data[20],input,M4,0.120,58.188,0.024
   west,5,pix_data[19],input,M4,0.120,57.612,0.024
   west,6,pix_data[18],input,M4,0.120,57.036,0.024
   west,7,pix_data[17],input,M4,0.120,56.460,0.024
   west,8,pix_data[16],input,M4,0.120,55.884,0.024
   west,9,pix_data[15],input,M4,0.120,55.308,0.024
   west,10,pix_data[14],input,M4,0.120,54.732,0.024
   west,11,pix_data[13],input,M4,0.120,54.156,0.024
   west,12,pix_data[12],input,M4,0.120,53.580,0.024
   west,13,pix_data[11],input,M4,0.120,53.004,0.024
   west,14,pix_data[10],input,M4,0.120,52.428,0.024
   west,15,pix_data[9],input,M4,0.120,51.852,0.024
   west,16,pix_data[8],input,M4,0.120,51.276,0.024
   west,17,pix_data[7],input,M4,0.120,50.700,0.024
   west,18,pix_data[6],input,M4,0.120,50.124,0.024
   west,19,pix_data[5],input,M4,0.120,49.548,0.024
   west,20,pix_data[4],input,M4,0.120,48.972,0.024
   west,21,pix_data[3],input,M4,0.120,48.396,0.024
   west,22,pix_data[2],input,M4,0.120,47.820,0.024
   west,23,pix_data[1],input,M4,0.120,47.244,0.024
   west,24,pix_data[0],input,M4,0.120,46.668,0.024
   west,25,pix_type[1],input,M4,0.120,46.092,0.024
   west,26,pix_type[0],input,M4,0.120,45.516,0.024
   west,27,pix_valid,input,M4,0.120,44.940,0.024
   west,28,rst_fab_n,input,M4,0.120,44.364,0.024
   west,29,rst_pix_n,input,M4,0.120,43.788,0.024
   west,30,clk_pix,input,M6,0.120,43.216,0.032
   west,31,pix_data[24],input,M4,0.120,42.636,0.024
   west,32,pix_data[25],input,M4,0.120,42.060,0.024
   west,33,pix_data[26],input,M4,0.120,41.484,0.024
   west,34,pix_data[27],input,M4,0.120,40.908,0.024
   west,35,pix_data[28],input,M4,0.120,40.332,0.024
   west,36,pix_data[29],input,M4,0.120,39.756,0.024
   west,37,pix_data[30],input,M4,0.120,39.180,0.024
   west,38,pix_data[31],input,M4,0.120,38.604,0.024
   west,39,pix_data[32],input,M4,0.120,38.028,0.024
   west,40,pix_data[33],input,M4,0.120,37.452,0.024
   west,41,pix_data[34],input,M4,0.120,36.876,0.024
   west,42,pix_data[35],input,M4,0.120,36.300,0.024
   west,43,pix_data[36],input,M4,0.120,35.724,0.024
   west,44,pix_data[37],input,M4,0.120,35.148,0.024
   west,45,pix_data[38],input,M4,0.120,34.572,0.024
   west,46,pix_data[39],input,M4,0.120,33.996,0.024
   west,47,pix_data[40],input,M4,0.120,33.420,0.024
   west,48,pix_data[41],input,M4,0.120,32.844,0.024
   west,49,pix_data[42],input,M4,0.120,32.268,0.024
   west,50,pix_data[43],input,M4,0.120,31.692,0.024
   west,51,pix_data[44],input,M4,0.120,31.116,0.024
   west,52,pix_data[45],input,M4,0.120,30.540,0.024
   west,53,pix_data[46],input,M4,0.120,29.964,0.024
   west,54,pix_data[47],input,M4,0.120,29.388,0.024
   west,55,scan_en,input,M4,0.120,28.812,0.024
   west,56,test_mode,input,M4,0.120,28.236,0.024
   west,57,scan_in[0],input,M4,0.120,27.660,0.024
   west,58,scan_in[1],input,M4,0.120,27.084,0.024
   west,59,scan_in[2],input,M4,0.120,26.508,0.024
   west,60,scan_in[3],input,M4,0.120,25.932,0.024
   west,61,scan_in[4],input,M4,0.120,25.356,0.024
   west,62,scan_in[5],input,M4,0.120,24.780,0.024
   west,63,scan_in[6],input,M4,0.120,24.204,0.024
   west,64,scan_in[7],input,M4,0.120,23.628,0.024
   east,1,out_data[79],output,M4,518.280,75.084,0.024
   east,2,out_data[78],output,M4,518.280,74.700,0.024
   east,3,out_data[77],output,M4,518.280,74.316,0.024
   east,4,out_data[76],output,M4,518.280,73.932,0.024
   east,5,out_data[75],output,M4,518.280,73.548,0.024
   east,6,out_data[74],output,M4,518.280,73.164,0.024
   east,7,out_data[73],output,M4,518.280,72.780,0.024
   east,8,out_data[72],output,M4,518.280,72.396,0.024
   east,9,out_data[71],output,M4,518.280,72.012,0.024
   east,10,out_data[70],output,M4,518.280,71.628,0.024
   east,11,out_data[69],output,M4,518.280,71.244,0.024
   east,12,out_data[68],output,M4,518.280,70.860,0.024
   east,13,out_data[67],output,M4,518.280,70.476,0.024
   east,14,out_data[66],output,M4,518.280,70.092,0.024
   east,15,out_data[65],output,M4,518.280,69.708,0.024
   east,16,out_data[64],output,M4,518.280,69.324,0.024
   east,17,out_data[63],output,M4,518.280,68.940,0.024
   east,18,out_data[62],output,M4,518.280,68.556,0.024
   east,19,out_data[61],output,M4,518.280,68.172,0.024
   east,20,out_data[60],output,M4,518.280,67.788,0.024
   east,21,out_data[59],output,M4,518.280,67.404,0.024
   east,22,out_data[58],output,M4,518.280,67.020,0.024
   east,23,out_data[57],output,M4,518.280,66.636,0.024
   east,24,out_data[56],output,M4,518.280,66.252,0.024
   east,25,out_data[55],output,M4,518.280,65.868,0.024
   east,26,out_data[54],output,M4,518.280,65.484,0.024
   east,27,out_data[53],output,M4,518.280,65.100,0.024
   east,28,out_data[52],output,M4,518.280,64.716,0.024
   east,29,out_data[51],output,M4,518.280,64.332,0.024
   east,30,out_data[50],output,M4,518.280,63.948,0.024
   east,31,out_data[49],output,M4,518.280,63.564,0.024
   east,32,out_data[48],output,M4,518.280,63.180,0.024
   east,33,out_data[47],output,M4,518.280,62.796,0.024
   east,34,out_data[46],output,M4,518.280,62.412,0.024
   east,35,out_data[45],output,M4,518.280,62.028,0.024
   east,36,out_data[44],output,M4,518.280,61.644,0.024
   east,37,out_data[43],output,M4,518.280,61.260,0.024
   east,38,out_data[42],output,M4,518.280,60.876,0.024
   east,39,out_data[41],output,M4,518.280,60.492,0.024
   east,40,out_data[40],output,M4,518.280,60.108,0.024
   east,41,out_data[39],output,M4,518.280,59.724,0.024
   east,42,out_data[38],output,M4,518.280,59.340,0.024
   east,43,out_data[37],output,M4,518.280,58.956,0.024
   east,44,out_data[36],output,M4,518.280,58.572,0.024
   east,45,out_data[35],output,M4,518.280,58.188,0.024
   east,46,out_data[34],output,M4,518.280,57.804,0.024
   east,47,out_data[33],output,M4,518.280,57.420,0.024
   east,48,out_data[32],output,M4,518.280,57.036,0.024
   east,49,out_data[31],output,M4,518.280,56.652,0.024
   east,50,out_data[30],output,M4,518.280,56.268,0.024
   east,51,out_data[29],output,M4,518.280,55.884,0.024
   east,52,out_data[28],output,M4,518.280,55.500,0.024
   east,53,out_data[27],output,M4,518.280,55.116,0.024
   east,54,out_data[26],output,M4,518.280,54.732,0.024
   east,55,out_data[25],output,M4,518.280,54.348,0.024
   east,56,out_data[24],output,M4,518.280,53.964,0.024
   east,57,out_data[23],output,M4,518.280,53.580,0.024
   east,58,out_data[22],output,M4,518.280,53.196,0.024
   east,59,out_data[21],output,M4,518.280,52.812,0.024
   east,60,out_data[20],output,M4,518.280,52.428,0.024
   east,61,out_data[19],output,M4,518.280,52.044,0.024
   east,62,out_data[18],output,M4,518.280,51.660,0.024
   east,63,out_data[17],output,M4,518.280,51.276,0.024
   east,64,out_data[16],output,M4,518.280,50.892,0.024
   east,65,out_data[15],output,M4,518.280,50.508,0.024
   east,66,out_data[14],output,M4,518.280,50.124,0.024
   east,67,out_data[13],output,M4,518.280,49.740,0.024
   east,68,out_data[12],output,M4,518.280,49.356,0.024
   east,69,out_data[11],output,M4,518.280,48.972,0.024
   east,70,out_data[10],output,M4,518.280,48.588,0.024
   east,71,out_data[9],output,M4,518.280,48.204,0.024
   east,72,out_data[8],output,M4,518.280,47.820,0.024
   east,73,out_data[7],output,M4,518.280,47.436,0.024
   east,74,out_data[6],output,M4,518.280,47.052,0.024
   east,75,out_data[5],output,M4,518.280,46.668,0.024
   east,76,out_data[4],output,M4,518.280,46.284,0.024
   east,77,out_data[3],output,M4,518.280,45.900,0.024
   east,78,out_data[2],output,M4,518.280,45.516,0.024
   east,79,out_data[1],output,M4,518.280,45.132,0.024
   east,80,out_data[0],output,M4,518.280,44.748,0.024
   east,81,out_last,output,M4,518.280,44.364,0.024
   east,82,out_first,output,M4,518.280,43.980,0.024
   east,83,out_valid,output,M4,518.280,43.596,0.024
   east,84,clk_fab,input,M6,518.280,43.216,0.032
   east,85,out_data[80],output,M4,518.280,42.828,0.024
   east,86,out_data[81],output,M4,518.280,42.444,0.024
   east,87,out_data[82],output,M4,518.280,42.060,0.024
   east,88,out_data[83],output,M4,518.280,41.676,0.024
   east,89,out_data[84],output,M4,518.280,41.292,0.024
   east,90,out_data[85],output,M4,518.280,40.908,0.024
   east,91,out_data[86],output,M4,518.280,40.524,0.024
   east,92,out_data[87],output,M4,518.280,40.140,0.024
   east,93,out_data[88],output,M4,518.280,39.756,0.024
   east,94,out_data[89],output,M4,518.280,39.372,0.024
   east,95,out_data[90],output,M4,518.280,38.988,0.024
   east,96,out_data[91],output,M4,518.280,38.604,0.024
   east,97,out_data[92],output,M4,518.280,38.220,0.024
   east,98,out_data[93],output,M4,518.280,37.836,0.024
   east,99,out_data[94],output,M4,518.280,37.452,0.024
   east,100,out_data[95],output,M4,518.280,37.068,0.024
   east,101,out_data[96],output,M4,518.280,36.684,0.024
   east,102,out_data[97],output,M4,518.280,36.300,0.024
   east,103,out_data[98],output,M4,518.280,35.916,0.024
   east,104,out_data[99],output,M4,518.280,35.532,0.024
   east,105,out_data[100],output,M4,518.280,35.148,0.024
   east,106,out_data[101],output,M4,518.280,34.764,0.024
   east,107,out_data[102],output,M4,518.280,34.380,0.024
   east,108,out_data[103],output,M4,518.280,33.996,0.024
   east,109,out_data[104],output,M4,518.280,33.612,0.024
   east,110,out_data[105],output,M4,518.280,33.228,0.024
   east,111,out_data[106],output,M4,518.280,32.844,0.024
   east,112,out_data[107],output,M4,518.280,32.460,0.024
   east,113,out_data[108],output,M4,518.280,32.076,0.024
   east,114,out_data[109],output,M4,518.280,31.692,0.024
   east,115,out_data[110],output,M4,518.280,31.308,0.024
   east,116,out_data[111],output,M4,518.280,30.924,0.024
   east,117,out_data[112],output,M4,518.280,30.540,0.024
   east,118,out_data[113],output,M4,518.280,30.156,0.024
   east,119,out_data[114],output,M4,518.280,29.772,0.024
   east,120,out_data[115],output,M4,518.280,29.388,0.024
   east,121,out_data[116],output,M4,518.280,29.004,0.024
   east,122,out_data[117],output,M4,518.280,28.620,0.024
   east,123,out_data[118],output,M4,518.280,28.236,0.024
   east,124,out_data[119],output,M4,518.280,27.852,0.024
   east,125,out_data[120],output,M4,518.280,27.468,0.024
   east,126,out_data[121],output,M4,518.280,27.084,0.024
   east,127,out_data[122],output,M4,518.280,26.700,0.024
   east,128,out_data[123],output,M4,518.280,26.316,0.024
   east,129,out_data[124],output,M4,518.280,25.932,0.024
   east,130,out_data[125],output,M4,518.280,25.548,0.024
   east,131,out_data[126],output,M4,518.280,25.164,0.024
   east,132,out_data[127],output,M4,518.280,24.780,0.024
   east,133,out_data[128],output,M4,518.280,24.396,0.024
   east,134,out_data[129],output,M4,518.280,24.012,0.024
   east,135,out_data[130],output,M4,518.280,23.628,0.024
   east,136,out_data[131],output,M4,518.280,23.244,0.024
   east,137,out_data[132],output,M4,518.280,22.860,0.024
   east,138,out_data[133],output,M4,518.280,22.476,0.024
   east,139,out_data[134],output,M4,518.280,22.092,0.024
   east,140,out_data[135],output,M4,518.280,21.708,0.024
   east,141,out_data[136],output,M4,518.280,21.324,0.024
   east,142,out_data[137],output,M4,518.280,20.940,0.024
   east,143,out_data[138],output,M4,518.280,20.556,0.024
   east,144,out_data[139],output,M4,518.280,20.172,0.024
   east,145,out_data[140],output,M4,518.280,19.788,0.024
   east,146,out_data[141],output,M4,518.280,19.404,0.024
   east,147,out_data[142],output,M4,518.280,19.020,0.024
   east,148,out_data[143],output,M4,518.280,18.636,0.024
   east,149,out_data[144],output,M4,518.280,18.252,0.024
   east,150,out_data[145],output,M4,518.280,17.868,0.024
   east,151,out_data[146],output,M4,518.280,17.484,0.024
   east,152,out_data[147],output,M4,518.280,17.100,0.024
   east,153,out_data[148],output,M4,518.280,16.716,0.024
   east,154,out_data[149],output,M4,518.280,16.332,0.024
   east,155,out_data[150],output,M4,518.280,15.948,0.024
   east,156,out_data[151],output,M4,518.280,15.564,0.024
   east,157,out_data[152],output,M4,518.280,15.180,0.024
   east,158,out_data[153],output,M4,518.280,14.796,0.024
   east,159,out_data[154],output,M4,518.280,14.412,0.024
   east,160,out_data[155],output,M4,518.280,14.028,0.024
   east,161,out_data[156],output,M4,518.280,13.644,0.024
   east,162,out_data[157],output,M4,518.280,13.260,0.024
   east,163,out_data[158],output,M4,518.280,12.876,0.024
   east,164,out_data[159],output,M4,518.280,12.492,0.024
   east,165,out_ready,input,M4,518.280,12.108,0.024
   east,166,stat_err[0],output,M4,518.280,11.724,0.024
   east,167,stat_err[1],output,M4,518.280,11.340,0.024
   east,168,stat_err[2],output,M4,518.280,10.956,0.024
   east,169,scan_out[0],output,M4,518.280,10.572,0.024
   east,170,scan_out[1],output,M4,518.280,10.188,0.024
   east,171,scan_out[2],output,M4,518.280,9.804,0.024
   east,172,scan_out[3],output,M4,518.280,9.420,0.024
   east,173,scan_out[4],output,M4,518.280,9.036,0.024
   east,174,scan_out[5],output,M4,518.280,8.652,0.024
   east,175,scan_out[6],output,M4,518.280,8.268,0.024
   east,176,scan_out[7],output,M4,518.280,7.884,0.024

.. pin table end
