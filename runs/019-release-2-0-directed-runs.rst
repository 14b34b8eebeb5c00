019: release run of 2.0 with directed runs in an extra bench
============================================================

This is the release run of 2.0 at commit ``9b8b85d``. Like runs 016 and 018, it was ``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty ``build/`` and an empty ``HOME``,
beside the locked limits, on eight threads. It ran from 03:04 to 04:10 UTC on 25 December
(66 minutes).

What changed since run 018 (``0d76da0``): each configuration has an extra bench of the same top
and the same locked testbench files, with three directed runs of the case generator
(``slot_wait``, ``dead_chain`` and ``rounding_midpoint``), and ``signoff/pending`` is empty. The
RTL, the constraints, the flow and its settings are unchanged.

::

   signoff: running the sign-off command on signoff/cal_tracker_1ghz.toml, log in build/signoff/logs/cal_tracker_1ghz.log
   signoff: PASS cal_tracker_1ghz, SIGNOFF PASS cal_tracker_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: running the sign-off command on signoff/cal_tracker.toml, log in build/signoff/logs/cal_tracker.log
   signoff: PASS cal_tracker, SIGNOFF PASS cal_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: PASS clock_check
   signoff: PASS gate_enable
   signoff: PASS hold_area
   signoff: PASS slvt_share
   signoff: PASS slvt_plan
   signoff: PASS path_classes
   signoff: PASS scan_sim
   signoff: PASS xprop
   signoff: PASS gate_share
   signoff: PASS check_floorplan
   signoff: PASS exceptions
   signoff: PASS exceptions_850
   signoff: PASS views
   signoff: every check passes

Both configurations give ``SIGNOFF PASS`` with 29 checks, and every project check passes.

Same layout as runs 016 and 018
-------------------------------

- The final DEF equals run 016's and run 018's byte for byte (SHA-256 ``10be57cd02bd51b48a39deba...``).
  So do the SPEF, the synthesized and final netlists, the final stage's picture and every
  hand-off view but the GDS. The layout picture beside this record, drawn after the run by ``make
  layout_picture`` in the clone, equals run 018's.
- The GDS differs from run 018's only in the date fields. Of its 12,605,307 records, compared
  record by record, only the library header and the 242 structure headers differ.
- Apart from the verdict line, the make log equals run 018's line for line. It holds the flow's
  figures at every stage.
- Apart from their time stamps, the logs of the thirteen project checks equal run 018's.
- Both configurations wrote the same 16 figures to ``runs/signoff.csv`` as runs 016 and 018, so
  the file is unchanged. The sign-off command does not record the coverage and mutant figures.
- Sorted, the sign-off command's log of ``cal_tracker`` differs from run 018's only in the
  mutant and coverage notes and the lock check, which now lists the empty ``signoff/pending``
  as a third item.

Every figure of run 016's record therefore stands for this run, except the function checks
below.

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 018, 1,000 MHz
     - Run 019, 1,000 MHz
     - Run 018, 850 MHz
     - Run 019, 850 MHz
   * - bench, locked runs
     - 17 of 17 items
     - 17 of 17 items
     - 17 of 17 items
     - 17 of 17 items
   * - gate-level simulation, synthesized and final netlists, locked runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 98.557%, 98.229%
     - 99.091%, 98.788% (98.6%, 98.2% by the locked bench)
     - 98.557%, 98.229%
     - 99.091%, 98.788% (98.6%, 98.2% by the locked bench)
   * - mutants, whole draw
     - 25 of 30 (83.3%, bar 85%, open)
     - 28 of 30 (93.3%); 25 of 30 by the locked bench
     - 26 of 30
     - 28 of 30 (93.3%); 26 of 30 by the locked bench
   * - mutants, control
     - 15 of 20 (75%, bar 70%)
     - 15 of 20
     - 15 of 20
     - 15 of 20
   * - verdict
     - ``SIGNOFF OPEN``, 28 passed, open: mutants
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 29 passed

The sign-off command counts the extra bench for coverage and mutants, and not at a release
(``--release``), which ``make signoff`` does not pass. By the locked bench alone, as a release
run would count them, the mutant check catches 25 of 30 at 1,000 MHz (83.3%, under the bar of
85%) and 26 of 30 at 850 MHz, as in run 018. The bench and gate-level simulation run the locked
bench alone, so the directed runs were not simulated on the netlists. Each directed run takes
under half a second in the mutant check's bench build.

Mutant 1 in the full cases
--------------------------

Mutant 1 inverts bit 9 of slot 0's held dropped count each time a visit opens in slot 1. To see
where the full cases stand, a copy of the RTL with print statements at the descriptor load, the
drop count, the slot take, the filter's take and the status snapshot, and with mutant 1 under a
plusarg, was built with the simulator and run on both full cases with the mutant on. It was not
committed.

In each of the nine boundary trials, at both core periods, slot 0's descriptor is loaded at the
trial's first strobe. The trial's second visit opens in slot 1 2 to 3 ns after slot 0 commits,
and the core takes slot 0 10 to 13 ns later. One slot-1 opening therefore always lies between the
load and the take, and the filter takes slot 0's count with bit 9 inverted in every trial (512
plus the true count) at both periods.

Register 0x14 shows the count of the last visit that the filter took, as the core side's status
snapshot, refreshed about every 60 ns. The filter takes the slot-1 visit 2 to 5 ns before it
sends the first visit's correction word, and the read is anchored after that word. At 1.000 ns
every read of the case carried a snapshot taken after the slot-1 take, so it showed that visit's
true count. At 1.17647 ns the reads of trials 7 and 8 carried the snapshot taken just before it
(29.704 us against a take at 29.717 us in trial 7), which held 0x204. Whether the full case
catches the mutant thus rests on the phase of the status snapshot against the second take, not
on a core-period boundary.

The ``slot_wait`` run holds the second visit out of the filter: it opens the other slot with a
visit that is invalid at its first sample, so it never commits and nothing is taken after the
committed visit until register 0x14 has been read.

Survivors of run 018 and their answers
--------------------------------------

The mutant numbers are those of the draw, which is the same in runs 018 and 019 (no ``--seed``).
Run 018 left ten survivors at 1,000 MHz and nine at 850 MHz. The directed runs now catch three
of them at 1,000 MHz and two at 850 MHz, where the full run already caught mutant 1. Seven
survive at both grades. For four of them no check of the locked testbench can see the change at
the ports with inputs that the specification allows, and the other three are proved to change no
output. Each of the seven has a check in ``make check`` (run there at ``e64ef41``: every test
passes).

.. list-table::
   :header-rows: 1
   :widths: 6 18 26 30 20

   * - Mutant
     - Place
     - Change
     - At the ports
     - Answer
   * - 1 (all)
     - ``rtl/cap_write.sv:143``, descriptor load
     - bit 9 of slot 0's held dropped count inverted each time a visit opens in slot 1
     - register 0x14 reads the true count plus 512 after the filter takes a slot-0 visit
       behind a slot-1 opening
     - ``slot_wait``: 0x14 reads 0x201 for 1 (run 018: caught at 850 MHz only)
   * - 10 (all)
     - ``rtl/fp_fma.sv:92``, ``b_inf``
     - an infinite second operand taken for the finite 2^128
     - a chain with silent feedback gets a saturated word and a record, where infinity times
       zero must give no word
     - ``dead_chain``: "correction from dropped visit"
   * - 12 (all)
     - ``rtl/fp_booth_mul.sv:38``, Booth row 0
     - one bit of Booth row 0 lost: where bit 0 of the second factor's significand and bit 6 of
       the first's are set, the 48-bit product is 64 units off
     - a result one unit off, where the exact product lies next to a rounding midpoint
     - ``rounding_midpoint``: p13 of the record reads 0x34B45346 against 0x34B45347
   * - 21 (all)
     - ``rtl/cal_sync.sv:21``, the commit count's synchronizer into the core
     - one of the two flops bypassed
     - each visit is taken one core cycle early (latency 829 against 831 cycles at 1,000 MHz);
       the specification bounds this crossing from above only, and the testbench checks no lower
       bound
     - ``tests/unit/crossing``: ``visit_ready`` must rise exactly three core edges after a commit
   * - 26 (all)
     - ``rtl/corr_out.sv:48``, read count of the correction FIFO
     - the returned count is no longer a Gray code
     - none: the writer's full flag differs only at three or four words, and the filter writes
       at most one word a visit, which the port side takes within a few sample cycles
     - ``tests/unit/crossing``: a writer faster than the reader fills the FIFO, and every word
       must leave once, in order
   * - 95 (control)
     - ``rtl/cap_write.sv:79``, 48-bit sample counter
     - bit 11 read inverted
     - none: after a sample reset, bits 47:16, the only bits that leave the writer (the epoch),
       count as before
     - equivalent, proved from a reset by the equivalence checker (``tests/unit/proofs``)
   * - 102 (control)
     - ``rtl/ekf_sequencer.sv:121``, write-back request
     - not held off in the cycle in which ``abort`` rises
     - none: the state port blocks the write in the next cycle while ``abort`` is still high, so
       the state RAM is not written; a readback due in that cycle is served one core cycle later
       with the same data
     - ``tests/unit/sequencer``: no write-back request and no correction while ``abort`` is high
   * - 103 (control)
     - ``rtl/fp_fma.sv:35``, FMA stage valid bits
     - not cleared by the reset
     - none: the filter's reset or abort lasts 13 core cycles or more, operations in flight
       finish within 5, and they write only registers that are loaded again before use
     - ``tests/unit/fp``: the random FMA group, which pulses the reset among pending operations,
       must fail on it
   * - 104 (control)
     - ``rtl/fp_sincos.sv:365``, ``invalid`` of the sine and cosine unit
     - loaded at every edge rather than in the LOAD step
     - none: its sources hold still from LOAD to the next accept, and it is read only after LOAD
     - equivalent, proved from a reset by k-induction with four lemmas (``tests/unit/proofs``)
   * - 105 (control)
     - ``rtl/ekf_issue.sv:116``, ``writes`` of the issue stage
     - every auxiliary instruction with function code 3 or 4 counted as writing no register
     - none: with the filter's microsequence only the two ``fromint.acc R29, 1`` instructions
       are affected, and nothing reads or writes R29 within their three-cycle result time
     - equivalent with the microsequence, proved from a reset by k-induction
       (``tests/unit/proofs``)

Notes on the answers:

- Mutant 21's shorter latency stays within the bound of the specification, so a directed run
  could catch it only by pinning one clock-phase boundary of the simulation, which the
  specification does not define. None was written.
- The proofs start from a reset, as the mutant check's own proofs start from zeros. Mutant 95
  holds only after a sample reset: from a start with an odd count the changed counter runs 2,048
  counts ahead, and the specification requires the power-on reset.
- The equivalence checker proves mutant 95 in about 15 s. It gave no answer on mutant 104 after
  8.6 minutes, and on mutant 105 it finds the unchanged issue stage different from its own
  synthesis, because the issue window's registers have no reset and power up free in its
  comparison. SymbiYosys stands in for both.
- Mutant 104's check that the proof can fail is weaker than the others': the refuted variant
  fixes one input (sine and cosine of 8.0 with exponent 130 no longer invalid), because a bounded
  search with free inputs stalls at step 31, the first cycle in which a result can differ.
- Mutant 105's proof rests on the microsequence's addresses (64, 287, 382 and 0) in its helper
  invariants, so it must be redone when the microsequence changes.
- Mutant 103's answer rests on measured reset lengths and the argument above, not on a proof at
  the block level.

Not run in this run: the functional ECO (its trial on this layout is run 017), and the unit tests
and proofs of ``make check``, which the record lists from their own runs.
