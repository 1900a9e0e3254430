Size of release 1.1 by stage and by unit
========================================

Run ``size-1`` measured the build of release 1.1 (commit 473851a, run ``signoff-10``), so that the
plan carries the measured size in place of the 48,000-cell estimate. It read the saved databases
of that build without writing to them, and synthesized the RTL of the same commit once more with
its hierarchy kept, in a build folder of its own. Nothing in the design or the flow changed.

Databases
---------

Each database was read with ``ODB=<database> openroad -no_init -exit -threads 2 size_counts.tcl``,
where ``size_counts.tcl`` is::

    read_db $::env(ODB)
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      switch -glob -- [$master getType]/[$master getName]/[$inst getName] {
        BLOCK/*               { set group macro }
        CORE_WELLTAP/*        { set group tap }
        CORE_SPACER/*         { set group filler }
        */SDF*                { set group flop }
        */DLL*                { set group latch }
        */ICG*/*u_icg_copy*   { set group clock_tree }
        */ICG*                { set group clock_gate }
        */*/clock_*           { set group clock_tree }
        */*/hold*             { set group hold_buffer }
        default               { set group other_logic }
      }
      incr count($group)
      set area($group) [expr {[info exists area($group)] ? $area($group) : 0.0}]
      set area($group) [expr {$area($group) + [$master getWidth] * [$master getHeight] * 1e-6}]
    }
    foreach group [lsort [array names count]] {
      puts [format "size %-12s %7d %10.1f" $group $count($group) $area($group)]
    }

On the signed database it printed::

    size clock_gate        64       19.9
    size clock_tree      1068      172.1
    size filler        589912    16699.8
    size flop            8545     3121.2
    size hold_buffer    12268      894.3
    size latch              8        1.7
    size macro             10    14044.8
    size other_logic    63879     6392.2
    size tap             6071      177.0

Logic cells are every instance but macros, tap cells and fillers. The synthesis figures are from
the report of the synthesis stage, whose 70,469 cells include the ten macros.

.. list-table::
   :header-rows: 1

   * - Stage (database)
     - Logic cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Left out
   * - synthesis (``synth_stat.txt``)
     - 70,459
     - 8,545 ``DFFHQNx1``
     - 64
     - 8,664
     - 10 macros
   * - scan insertion (``1_synth_scan.odb``)
     - 70,459
     - 8,545 ``SDFHx1``
     - 64
     - 9,287
     - 10 macros
   * - placement (``3_place.odb``)
     - 71,941
     - 8,545
     - 64
     - 9,417
     - 10 macros, 6,071 taps
   * - signed (``7_eco.odb``)
     - 85,832
     - 8,545 and 8 lockup latches
     - 246
     - 10,601
     - 10 macros, 6,071 taps, 589,912 fillers

Comparing the instance names of each database, dumped with OpenROAD, with those of the scan-inserted
database gives the changes. Placement removed all 2,071 buffers of synthesis (RSZ-0026 in the
placement log) and added 3,442 repair and port buffers and 111 tie cells. The signed database has
68,387 cells of synthesis, 12,268 hold buffers, 1,068 clock tree cells (89 distribution and tap
buffers, 20 branch buffers, 182 clock gate copies and 777 leaf buffers), 3,657 repair and port
buffers, 340 scan-enable, test-mode and scan port buffers, 8 lockup latches and 104 tie cells. Its
flops stay at 8,545, and 147 of them have another size or Vt than the LVT ``SDFHx1`` of scan
insertion.

The synthesis report gives 22,423.6 um2 with the macros at their Liberty area of
1,375.941 um2 each, so the cells take 8,664 um2. Run ``synth-1`` took the macros off at their
abstract area (16.72 x 84 um, 14,045 um2 for ten), which puts its cell areas 285 um2 low.

Units
-----

The flat netlist names a register after the signal that it drives, which at a unit's output is a
wire of the top level, so it does not split the count by unit. We synthesized the RTL of 473851a
again from the checkout with two changes to ``flow/synth.tcl`` (Yosys 0.69, one CPU)::

    export FLOW_HOME=/opt/orfs/flow LANES=2 RTL_FILES="$(jq -r '.files | join(" ")' design.json)"
    export BUILD_DIR=<own build folder>
    sed -e 's/^read_slang --top/read_slang --keep-hierarchy --top/' -e 's/-flatten -noabc/-noabc/' \
      flow/synth.tcl > $BUILD_DIR/synth_hier.tcl
    yosys -c $BUILD_DIR/synth_hier.tcl

It took 97 s. The same command on ``flow/synth.tcl`` itself wrote a netlist identical to the
release build's ``1_synth.v``, so the two runs differ only in the hierarchy. Each unit's figures
below add its own clock gates and synchronizers, and leave out its macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - calibration, lane 0 / lane 1
     - 15,134 / 15,362
     - 1,033 / 1,033
     - 1,774.3 / 1,800.3
   * - CORDIC, lane 0 / lane 1
     - 9,563 / 9,518
     - 579 / 579
     - 1,059.0 / 1,056.3
   * - divider, lane 0 / lane 1
     - 5,414 / 5,385
     - 553 / 553
     - 646.1 / 646.3
   * - aligner, lane 0 / lane 1
     - 879 / 876
     - 331 / 331
     - 140.8 / 140.7
   * - FIFO
     - 7,881
     - 2,650
     - 1,279.4
   * - egress
     - 884
     - 332
     - 140.4
   * - ingress
     - 838
     - 278
     - 124.0
   * - interpolator
     - 706
     - 172
     - 93.4
   * - packer
     - 514
     - 250
     - 85.9
   * - reset synchronizers, clock mux, top level
     - 25
     - 4
     - 2.7
   * - total
     - 72,979
     - 8,678
     - 8,989.6

The hierarchical total is 2,520 cells (3.6%), 133 flops and 325 um2 above the flat run. Read back,
flattened and cleaned with ``opt_clean -purge``, the hierarchical netlist keeps 8,546 flops and
72,687 cells. The 132 flops removed are 67 line flags of lane 1 (aligner to divider), the 60 column
registers of the aligners and the interpolator, the two low angle bits of each CORDIC and one
ingress flag, none of which any other unit reads. The other 2,228 cells come from mapping each unit
on its own.

One product of the calibration matrix, ``21'(coefficient) * 21'($signed({1'b0, intensity}))``
with a 9-bit signed coefficient and a 12-bit intensity, was put in a module of its own and run
through the generic synthesis and the ABC step of ``flow/synth.tcl`` with the same libraries,
cells left out, constraint file and script. It maps to 935 cells, so the twelve products of a lane
are about 11,200 of the unit's 15,134 cells.

What this does not cover
------------------------

The split by unit comes from the hierarchical run, not from the signed database, and the repair,
hold and clock tree cells that the back end adds are not assigned to units. Run ``synth-1`` gave
about 21,800 cells a lane for the three datapath units, from each unit synthesized alone with
settings that its record does not give. That does not fit the figures here. With the other units
at their 12,603 cells of this run, the flat total of 70,459 leaves about 28,900 cells a lane.
