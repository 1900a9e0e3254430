Run signoff-13: sign-off with the targeted capture check
========================================================

Run ``signoff-13`` repeats the sign-off of release 2.0 with the capture check of ``capture-1``,
whose release bars had failed on ``signoff-12`` (one planted fault of 14 not caught). The design,
constraints and flow are those of ``signoff-12``. It was started as ``signoff-12`` was, in a fresh
clone placed where the locked limits are found, with an empty build folder, at eight threads:

.. code-block:: sh

   git clone <project> <checkout beside the locked limits>    # at 367e30b
   cd <checkout beside the locked limits>
   ln -s <empty folder> build
   make eco                 # 1 h 58 min
   git pull                 # the capture check of ecb2235 and its record
   make -j4 update-views    # committed as 7e20563
   make signoff
   signoff run signoff/cashew_pol.toml --release -j 6 --out build/signoff/release

A first start of ``make signoff`` was stopped while it wrote the views, since ``rebuilt`` compares
the committed views with the built ones and their first line names the new database. The views
were then committed, and ``make signoff`` started again. The release bars were started once its
command had written ``runs/signoff.csv``, beside the own checks that follow it in ``make signoff``.

The database
------------

The clean build gave the same netlist and DEF as ``signoff-12`` byte for byte, and the same SPEF
except for its date line. The ``.odb`` files differ in a few bytes from the clock tree stage on
(27 bytes in ``4_cts.odb``), while the DEF written from each ``4_cts.odb`` is the same, and the clock-tree and
detailed-route logs and the global-route reports match line for line, run times aside. So ``7_eco.odb`` has a new sha256 (5fddbab0...), and the views
were written again, with only that sha256 in their first line changed. We have not found what
differs inside the database.

Results
-------

``make signoff`` gave SIGNOFF PASS with 29 checks passed (not applicable: frozen, antenna, levels,
faults, record), and ``runs/signoff.csv`` came out unchanged. Every figure of the command's report
and every own check's report equals that of ``signoff-12``, run times aside, so the README's
figures hold for both runs.

``make signoff`` took 41 minutes on the kept stages, 18 of them in the capture check. From its
report::

   zero-delay: patterns 3, seed 1, 25635 bits read, 825 unknown
   zero-delay: 19 first stages watched, 0 without a change at capture
   SS: annotation of 85696 of 85696 cells, 0 other lines in the log
   SS: 25635 bits compared (825 unknown in the zero-delay run), 0 mismatches at 0 flops
   FF: annotation of 85696 of 85696 cells, 0 other lines in the log
   FF: 25635 bits compared (825 unknown in the zero-delay run), 0 mismatches at 0 flops
   run time 1073 s
   CAPTURE PASS at SS and FF

``scan_out[4]`` arrived at 583.0 ps in OpenSTA and 582.2 ps in simulation at SS, and at 336.2 and
336.0 ps at FF, as in ``capture-1``. The rule-check report is ``runs/rules-signoff-13.txt``, whose
rule lines are those of ``runs/rules-signoff-12.txt``.

Release bars
------------

``signoff run signoff/cashew_pol.toml --release -j 6 --out build/signoff/release`` in the same
checkout, started beside the own checks of ``make signoff``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       14 of 14 items passed, 3685 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cashew_pol: 31 passed; not applicable: frozen, antenna, levels

The planted fault of the capture check failed at both corners in the targeted pattern, in 1,027 s::

   FF: mismatch: pattern 1 chain 1 position 1023 (u_fifo.g_pointer_sync[0].u_to_read.stage1$_DFF_P_): timed 1, zero-delay 0
   CAPTURE FAIL at SS: mismatches against the zero-delay run
   CAPTURE FAIL at FF: mismatches against the zero-delay run

.. list-table::
   :header-rows: 1

   * - Release bars
     - ``signoff-12``
     - ``signoff-13``
   * - verdict
     - SIGNOFF FAIL, 30 passed
     - SIGNOFF PASS, 31 passed
   * - ``faults``
     - 13 of 14, ``capture_clock_late`` not caught
     - 14 of 14
   * - capture check on the signed netlist
     - one random pattern, 8,545 bits, 0 mismatches
     - three patterns, 25,635 bits, 0 mismatches, 19 of 19 first stages reached

Not checked in this run: the two ``.odb`` files were not compared field by field, so the cause of
their byte difference is unknown. The bump map of the IR analysis is still the assumed one.
