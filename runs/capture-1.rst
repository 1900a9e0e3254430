Run capture-1: capture patterns aimed at the clock-domain crossings
===================================================================

In the release bars of ``signoff-12`` the capture check passed with its planted fault
``capture_clock_late`` in place, so the fault was not caught::

   fail capture_clock_late: the command exited with 0 and did not print 'CAPTURE FAIL at FF: mismatches against the zero-delay run'

The fault makes the clock of ``u_fifo.g_pointer_sync[0].u_to_read.stage1`` about 1.7 ns late. That
flop then takes the value that the capture edge launches from its source, bit 0 of the write
pointer, but the difference shows only where that bit changes at the capture edge. The check loaded
one random pattern (seed 1), and on this netlist the state it loaded left the write pointer where it
was. On the netlist of ``signoff-10``, with another chain order, the same seed had moved it. A probe
with seed 2 failed at the delayed flop at both corners.

Fix
---

More random patterns would only make a miss less likely, since a write pointer bit moves in a small
share of random states. The check now runs three patterns. Pattern 0 stays random. In patterns 1
and 2, 25 flops listed in ``tests/cases/capture/targets.txt`` are loaded with set values: each side
of the FIFO is put in its run phase with a pointer of all ones while both resets are seen and its
own reset is being released, so at the capture edge the side jumps to its zero phase, both phase
bits turn, every pointer bit clears, and the reset seen by the other side falls. The status flags
are set in pattern 1 and cleared by ``rst_pix`` there. The bench learns each chain's inversion of a
targeted bit from the first load and stops if a target does not hold its value after its load.

The check also measures what the stimulus reaches. In the zero-delay run the bench reads the D
input of every flop named ``stage1`` at the falling edges before and after each capture pulse, and
the check fails unless each of the 19 synchronizer first stages saw a change. The two first stages
of the reset synchronizers are left out by name, since a reset port feeds them. The timed runs now
start as soon as each corner's bench is built, so the three simulations run at once.

Results
-------

All on the netlist and SPEF of ``signoff-12`` (``7_eco.odb`` sha256 7052652e...), with the check of
commit ecb2235, three patterns and seed 1.

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
     - Run time
   * - signed netlist and SPEF
     - CAPTURE PASS at SS and FF, 25,635 bits compared, 0 mismatches, 825 unknown in both runs
     - 1,511 s
   * - the same with ``capture_clock_late`` planted (its ``build`` on a copy of the SPEF)
     - CAPTURE FAIL at SS and FF, one mismatch each
     - 1,498 s
   * - ``targets.txt`` with its two ``exclude`` lines removed
     - CAPTURE FAIL after the zero-delay run, the timed runs stopped
     - about 20 minutes
   * - ``targets.txt`` with a flop name that is not in the scan order
     - CAPTURE FAIL before any simulation (``line 51: no flop u_fifo.no_such_flop in the scan order``)
     - seconds
   * - ``PATTERNS=2``, one fewer than the targets need
     - CAPTURE FAIL before any simulation
     - seconds
   * - ``targets.txt`` with a second, opposite value for ``u_fifo.read_rst_seen`` in pattern 1
     - CAPTURE FAIL, the zero-delay bench stops after the load of pattern 1
       (``target u_fifo.read_rst_seen holds 0 after the load of pattern 1, not 1``)
     - about 7 minutes

From the zero-delay run of the signed netlist::

   zero-delay: patterns 3, seed 1, 25635 bits read, 825 unknown
   zero-delay: 19 first stages watched, 0 without a change at capture
   watch u_fifo.g_pointer_sync[0].u_to_read.stage1 changed at capture in 1 of 3 patterns
   watch u_fifo.u_read_rst_sync.stage1 changed at capture in 1 of 3 patterns

Every first stage changed in one to three of the three patterns. With the fault planted, both
corners failed in the targeted pattern::

   SS: mismatch: pattern 1 chain 1 position 1023 (u_fifo.g_pointer_sync[0].u_to_read.stage1$_DFF_P_): timed 1, zero-delay 0
   FF: mismatch: pattern 1 chain 1 position 1023 (u_fifo.g_pointer_sync[0].u_to_read.stage1$_DFF_P_): timed 1, zero-delay 0
   CAPTURE FAIL at SS: mismatches against the zero-delay run
   CAPTURE FAIL at FF: mismatches against the zero-delay run

And with the exclusions removed::

   zero-delay: 21 first stages watched, 2 without a change at capture
   CAPTURE FAIL: no capture edge changed the D input of u_fab_reset.stage1,u_pix_reset.stage1

The first runs of the new bench, before the timed runs were moved beside the zero-delay run, gave
the same bits and verdicts in 2,796 s (pass) and 2,669 s (fault). They shared the machine with the
third run and a flow build, so the two pairs of times do not measure the move.

Not checked
-----------

The targets name flops as synthesis named them (``rst_pix``'s second stage is
``g_lane[0].u_align.rst``), so a new netlist can make a target disappear. The check then fails on
the missing name, and the file must follow. Crossings are aimed at, other paths are not, and the
other limits of the check in the verification notes stay as they were.
