Run signoff-14: release 2.1.1, views that name the signed DEF and netlist
=========================================================================

Run ``signoff-14`` signs off release 2.1.1. Its only change against release 2.1 is the first line
of the hand-off views. Release 2.1's views named the sha256 of ``7_eco.odb``, and a clean build of
commit 1960de1 then failed ``rebuilt`` on the LEF and the pin order, because its database had the
sha256 of ``signoff-12`` (7052652e...) while the committed views carried that of ``signoff-13``
(5fddbab0...). The views now name the sha256 of ``7_eco.def`` and ``7_eco.v``, which ``make views``
and ``make update-views`` compute alike, and the DEF joins the rebuilt views so that a chip team
can compare both sums with the committed LEF.

The run was started as ``signoff-13`` was, in a fresh clone placed where the locked limits are
found, with an empty build folder and an empty ``HOME``, at eight threads, and this time with no
stop to commit views:

.. code-block:: sh

   git clone <project> <checkout beside the locked limits>    # at 7f8ebba
   cd <checkout beside the locked limits>
   ln -s <empty folder> build
   make signoff
   signoff run signoff/cashew_pol.toml --release -j 6 --out build/signoff/release

The views of 7f8ebba were written by ``make update-views`` on the database of ``signoff-13``.

The database
------------

``make signoff`` took 2 h 1 min, 1 h 14 min of it in ``make eco``. The build gave ``7_eco.odb``
with sha256 7052652e..., the value of ``signoff-12``, so two of the three clean builds so far gave
that value and one gave 5fddbab0.... The DEF (ec7b48fc...) and the netlist (acae968d...) are those
of ``signoff-12`` and ``signoff-13``, and so the views that ``make views`` wrote equal the committed
ones and ``rebuilt`` passed.

The cause of the byte difference was found in this work, on the two databases of ``signoff-12``
and ``signoff-13``. ``1_synth_scan.odb`` to ``3_scan.odb`` are equal. From ``4_cts.odb`` on, two
entries of the database's table of instance headers, one for each master in use, swap places:
``OR3x1_ASAP7_75t_SL`` (one instance) and ``NAND2x2_ASAP7_75t_SL`` (two instances) stand at slots
138 and 139 in one build and 139 and 138 in the other. Neither master is used before the tree
stage, whose repair swaps the three instances to SLVT, and a header is made when its master is
first used, which with eight threads happens in either order. The 27 bytes are the two headers,
the three instances' references to them and two entries of a hash list. A text dump of every other
field that OpenROAD reads back (instances, nets with wires, guides and properties, blockages, rows,
tracks, vias, non-default rules) was equal for the two ``4_cts.odb`` files. The layout is the same,
and the views no longer depend on the database's bytes.

Results
-------

``make signoff`` gave SIGNOFF PASS with 29 checks passed (not applicable: frozen, antenna, levels,
faults, record), ``rebuilt`` among them, and every own check passing. ``runs/signoff.csv`` came out
unchanged, and every figure of the command's report and of the own checks equals that of
``signoff-13``, run times aside. The rule report, ``runs/rules-signoff-14.txt``, has the rule lines
of ``runs/rules-signoff-13.txt``. The capture check ran in 1,048 s::

   FF: 25635 bits compared (825 unknown in the zero-delay run), 0 mismatches at 0 flops
   CAPTURE PASS at SS and FF

Release bars
------------

``signoff run signoff/cashew_pol.toml --release -j 6 --out build/signoff/release`` in the same
checkout, started once the command of ``make signoff`` had finished, beside its own checks:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       14 of 14 items passed, 4482 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cashew_pol: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-13``
     - ``signoff-14``
   * - ``7_eco.odb`` sha256
     - 5fddbab0...
     - 7052652e...
   * - ``7_eco.def`` and ``7_eco.v`` sha256
     - ec7b48fc..., acae968d...
     - the same
   * - first line of the committed views
     - the database's sha256
     - the DEF's and the netlist's sha256
   * - ``rebuilt`` on a clean build
     - passes only where the database's bytes repeat
     - 5 of 5
   * - ``make signoff``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - release bars
     - SIGNOFF PASS, 31 passed, faults 14 of 14
     - SIGNOFF PASS, 31 passed, faults 14 of 14

Not checked in this run: the comparison of the two ``4_cts.odb`` files was done on the databases
of ``signoff-12`` and ``signoff-13``, and this run's database was not decoded. The bump map of the
IR analysis is still the assumed one.
