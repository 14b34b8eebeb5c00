Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were
given only the requirements and the plan. Each finding below comes with the case that
showed it. A second reading of the plan later added the cases R2-1 to R2-6, the plan of SRAM
clock gating for release 1.1 added DG-1 to DG-3, and the plan of the outlier gate for release 1.2
added DE-1 to DE-8. DE-2a was found in the model while the gate was built. The plan of the 1 GHz
grade for release 2.0 added DS-1 to DS-5, and its release run DS-6. The plan of the metal-only
fix of the young chain for release 2.1 added DM-1 to DM-4. The fix of each is part of the
specification, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A sample reset alone clears the sample pointers while the core goes on reading,
       so the core replays slots that were never committed.
     - high
     - A reset of either domain aborts every visit in flight. Each side stays cleared until
       the other is out of reset and the engine is idle.
     - bench runs ``reset_sample``, ``reset_core``, ``reset_ring`` and ``reset_min``
   * - DR-2
     - A visit with no reference energy gives S = 0 and a NaN record that is reused for
       good.
     - high
     - Power floor, least innovation variance, saturating converters, old record kept and
       chain-valid bit cleared on any non-finite result, clamped integer delay.
     - bench run ``numeric`` and the filter unit test. The remainder, a gain estimate left far
       off after a visit with the delay beyond the window, is closed by the outlier gate of
       release 1.2 (DE-1 to DE-3): such a visit is rejected, and bench run ``outlier`` holds the
       next good words to their bars in run 011.
   * - DR-3
     - An off-centre carrier makes the prompt rotate with delay error, so the delay update
       is biased.
     - high
     - Cross-term accumulators, delay measurement corrected by the cross term, cross term
       in the prompt rows' delay column.
     - bench run ``numeric`` (delay step from 0.3 to 0.9 at 60 MHz off centre) and the
       filter's closed-loop model check
   * - DR-4
     - Leaf buffers only add delay, so early groups push the rest of the tree past 350 ps.
     - high
     - Early groups hang on a branch of their own split off at the clock port, with delay
       stages at each pin, and a register tree that its branch cannot lead starts later.
       Offsets are planned at 130 ps or less.
     - clock check of run 007, all 18 offsets within 10 ps of plan and insertion at most
       282 ps
   * - DR-5
     - FP32 time differences lose exactness and go negative across the 2^32 wrap.
     - medium
     - The interval is a 32-bit integer difference modulo 2^32, converted once. The apply
       time is an integer sum.
     - bench run ``wrap`` and the filter unit test
   * - DR-6
     - Phase and age grow without bound.
     - medium
     - Phase wrapped after every step. Records older than 2^31 sample periods restart.
     - bench run ``wrap`` (phase wraps), filter unit test (old epoch)
   * - DR-7
     - Visits offered back to back queue, and the latency passes 1,024 cycles at the
       fourth.
     - medium
     - Busy time at most 875 cycles, slot released at the last read, latency printed by
       every run.
     - bench run ``saturation``
   * - DR-8
     - A synchronous reset behind a closed clock gate never acts, so outputs stay unknown.
     - medium
     - Clock gates are enabled during their domain's reset. The reset length counts the
       gate's latency.
     - four-state reset simulation (``make xprop``)
   * - DR-9
     - The first outline did not follow from 54% utilization.
     - medium
     - Utilization is cells and macros over the core, measured on the scan netlist at the
       floorplan.
     - floorplan and scan check in CI
   * - DR-10
     - A late offset on the accumulators gains nothing, because they launch and capture
       their own loop.
     - medium
     - The correlator has no scheduled offset.
     - skew schedule of run 007
   * - R2-1
     - A new chain 90 degrees from the initial phase measures I = 0, Q = 1. The in-phase
       update drives the gain to zero, and the quadrature row is then zero, so the chain
       never locks.
     - high
     - On a first visit or restart, gain and phase are set from the magnitude and angle of
       the normalized prompt correlation, with the initial variances.
     - bench run ``numeric`` and the filter unit test
   * - R2-2
     - FP32 rounding in P - K(HP) leaves a variance of about -2e-8, and the guards do not
       see it because every value is finite.
     - medium
     - After each update, a variance below its floor is raised to the floor and its cross
       terms are cleared.
     - filter unit test, and bench run ``numeric`` with negative, NaN and large floors
   * - R2-3
     - With the reference tap ahead of the correction bank and an absolute word, half of
       each error remains.
     - high
     - The tap is after the bank and the word is absolute, so the filter sees the
       uncorrected chain.
     - bench run ``workload``, in closed loop
   * - R2-4
     - An asynchronously asserted reset reaches synchronous-reset flops and clock-gate
       enables at different times, so a correction word can be loaded torn.
     - medium
     - Both edges of each reset are synchronized. The reset length counts the
       synchronizer.
     - bench run ``reset_min`` and the reset controller unit test
   * - R2-5
     - A core reset would stop the ring pass-through and cut off the nodes behind this
       one.
     - medium
     - Only the ring reset stops the pass-through. Requests that need the core get an
       error reply during a core reset.
     - bench run ``ring`` with a long core reset
   * - R2-6
     - The epoch counted only wraps seen between visits, so a chain left for 10 s was not
       restarted.
     - medium
     - A free-running 48-bit sample counter gives the epoch in every descriptor. A sample
       reset clears the chain-valid bits.
     - filter unit test (old epoch) and the capture unit test (epoch field)
   * - DG-1
     - A gate that keeps a weak size is up to 100 ps slower than the leaf buffer it replaces,
       so the register tree must start later and ``clk_core`` insertion passes 350 ps. The
       enable window was not given per group, and the DC sizes need 85 to 92 ps of enable
       setup.
     - medium
     - The wrappers instantiate the strong single-stage ``ICGx4``, the flow sizes a gate only
       among ``ICGx3`` to ``ICGx5``, and the plan gives the enable window of each group and
       ``clk_core`` insertion near 300 ps.
     - the clock check (insertion and the 18 offsets) and ``make gate_enable`` (enable slack
       by group in both modes at both corners) in runs 008 and 009, with sign-off's timing
   * - DG-2
     - A gate enable tied high, or a test enable on ``test_mode``, changes no output, so every
       bench run, equivalence and timing pass while the power saving is lost.
     - medium
     - A check beside each gate in ``cap_ram`` and ``state_ram`` asserts, on the ungated clock,
       that the gate is open in exactly the cycles in which its macro is accessed. Sign-off
       bounds the workload power at 45 mW.
     - the gate checks in every bench run and the capture and correlator unit tests, sign-off's
       planted fault ``sram_gate_open`` (read gates held open, every bench run fails), and the
       power goal in runs 008 and 009
   * - DG-3
     - The gates enter the RTL, so synthesis, placement and the chain stitching change, and the
       chains and hand-off netlist of release 1.0 cannot stay as they are.
     - low
     - Release 1.1 is a new RTL freeze and a full rebuild. The outline, macro placement, pin
       order, plan of eight chains, crossings, locked limits and testbench stay.
     - run 009, the release run of 1.1 from a clean clone, with the floorplan check
   * - DE-1
     - A glitch that scales a chain's first visit by 2 at 60 degrees is acquired, and P keeps
       the initial covariance, so the next good visit passes a gate built on P and the update
       lands 131% off. A bad visit right after an acquisition fails such a gate and a
       re-acquisition from it sends the same wrong word as release 1.1.
     - high
     - Three chain states beside the valid bit. The visit after an acquisition is compared with
       the acquired response, with a variance from ``r_prompt`` and the prediction, and on a
       mismatch it is rejected and the valid bit is cleared.
     - bench run ``outlier`` (bad first visit, bad visit after an acquisition, held to their
       bars), the filter unit test (check of an acquired chain passed and failed), run 011
   * - DE-2
     - The numeric run's genuine delay step on a carrier 60 MHz off centre leaves a residual in
       the gain direction that no prompt variance covers, so a plain gate rejects it and the
       chain is acquired again at the old delay.
     - high
     - A visit on which the delay step test raised p22 is exempt from the gate. The thresholds
       come from the model's normalized innovations of the bench's runs (filter chapter, Limits
       of the gate).
     - bench run ``numeric`` with the gate, whose delay step visits equal release 1.1's
       (listed differences in run 011), and the filter unit test (delay step, exempt)
   * - DE-2a
     - A glitch that turns the response's phase also moves the delay innovation, so the delay
       step test raises p22 on bad visits too: in the model, half of the bad visits of twice the
       gain at 60 degrees on tracked chains were exempt, the next word was 84% off, and a phase
       step of 90 degrees was followed as without a gate.
     - high
     - A visit on which p22 was raised is judged by the check of an acquired chain alone, which
       compares the response with the prediction before any update. No bound on the normalized
       innovation can serve, because the raise of p22 shrinks n on that very visit: on a carrier
       60 MHz off centre such a glitch gave n of 40 to 165, the numeric run's genuine step 112,
       and on a carrier 27 MHz off centre a glitch can leave n under C_prompt. The check gives
       c/g^2 = 3.0 for the glitch and 0.189 for the step.
     - bench runs ``outlier`` (phase step of 90 degrees held to its bar), ``gate_glitch`` and
       ``raised_glitch`` (glitches on carriers off the centre, one with n under C_prompt), the
       filter unit test (exempt rejection), the sequencer's unit test (mutants of a raised visit
       kept whatever the check gives, and judged by the check only when n is outside the gate),
       and the model's gate probes
   * - DE-3
     - At ``FMA_COUNT`` 1 a joint test of both prompt rows takes 22 to 28 issue slots against
       about 15 idle ones, so the longest visit reaches about 883 cycles, and a failure that
       acquires in the same visit must redo the conversions, 900 to 926 cycles. After a phase
       step of the shared LO, back-to-back visits pass 1,024 cycles of latency by the fifth.
     - high
     - The sequential form of the test, no acquisition in the visit that fails, and the
       sequence after the power test rescheduled as one block: the longest path is 812 cycles
       at ``FMA_COUNT`` 1 against the busy time of 875. DR-7's bound is unchanged.
     - the filter unit test's table of every path, and the back-to-back stretch of bench run
       ``outlier`` with rejections and restarts (at most 828 cycles of latency and 887 a visit over every run), run 011
   * - DE-4
     - The plan put the fixed RTL in ``rtl/``, regenerated the locked cases in place and added
       ``[frozen]`` to the block's own configuration, against the rule that an ECO leaves the
       frozen design as it is.
     - medium
     - The base stays as released. One patch in ``eco/`` holds every change to RTL, listing,
       ROM, model, testbench and cases and is applied to a copy under ``build/``. The ECO has
       its own configuration, which includes the locked limits of the block unchanged.
     - run 011, the release run of 1.2 with the lock check, and its base DEF equal to run 009's
   * - DE-5
     - The gate's words go into the in-phase update near word 90 of 358, so every inserted
       word moves the later words and the jump targets, and the ROM patch cannot be small.
     - medium
     - A replaced ROM, because a block at the free addresses from 359 needs 157 words where 153
       are free, and its jumps cost cycles. The patch was counted at its first synthesis and
       the free area around the sequencer checked before the layout work.
     - run 011, with the patch size and its placement
   * - DE-6
     - Spare flops on no chain fail the project's scan check, and a spare group of about
       1.2 um2 in the densest 10 um window (59.6%) takes it over the floorplan check's 60%.
     - medium
     - Spares under the prefix ``spare_``, which the scan checks count apart, inputs and clocks
       tied, each group in the emptiest 10 um window of its tile, and every new cell placed to
       keep each window at or below 60%.
     - the floorplan check and the scan simulation on the ECO's final layout in run 011
   * - DE-7
     - ``control`` resets to 1 with bits 31:1 reading zero, so software that writes 1 would
       clear a gate-on bit, and the ring run probes 0x1A as an unused address.
     - medium
     - Bit 1 of ``control`` turns the gate off and resets to 0. ``rejected`` is register 0x1B.
     - bench run ``ring`` with the gate, whose changed answers run 011 lists, and bench run
       ``outlier`` (``control`` bit 1 set mid-run, ``rejected`` read back)
   * - DE-8
     - With the base cells locked, a resize by timing repair is legalized by moving the cell,
       and the frozen placement check counts the move.
     - low
     - Repair inserts buffers and resizes new cells. A base cell that must change size keeps
       its place, and any that moves is listed under ``except`` with its reason.
     - the frozen check of run 011
   * - DS-1
     - Two added cycles in the covariance loop, one in the operand select and one in the FMA's
       first stage, make a dependent step six cycles, and about 68 dependent steps take the busy
       time to about 948 cycles at ``FMA_COUNT`` 1, over DR-7's 875.
     - high
     - The loop is one budget item with at most one added cycle. The placement trial at 1.000 ns
       found no failing end in either class after the placement repair, so the loop keeps four
       cycles a dependent step, the busy table stays at 812 cycles at ``FMA_COUNT`` 1 and SLVT
       closes the rest where routed timing needs it (97 cells in the FMA's first stage, none in
       the operand select). A retimed loop with a Farrow register stage was measured at 853 busy
       cycles and is kept out of the design.
     - the filter unit testbench's busy table, the trial's path table (run 013) and the SLVT by
       class of the routed layout (runs 015 and 016)
   * - DS-2
     - Visits arrive every 513 sample periods, 1,044 core cycles at 1,000 MHz, so a 1 GHz
       sign-off that runs the testbench's core at 1.176 ns takes its cycles and power from
       850 MHz activity.
     - medium
     - The bench of the 1 GHz configuration runs its core at the first clock of its design file,
       1.000 ns. Its visit bound is 1,250 cycles, the 850 MHz configuration keeps 1,062, and the
       latency bound is 1,024 cycles at both.
     - the bench figures and the workload power of both configurations in run 016
   * - DS-3
     - With release 1.2's netlist and the spares, the 2.0 netlist starts at about 55% on the held
       outline, and a second FMA would take it to about 57%.
     - medium
     - The outline is held and ``FMA_COUNT`` stays 1. The specification gives the starting
       utilization, 54.9% against release 1.0's 54%.
     - the floorplan check's utilization in runs 013 and 016
   * - DS-4
     - With the register file 150 ps early and the state pins 80 ps early, write data changes
       about 45 ps before the state macros' edge, against about 65 ps of hold and uncertainty.
     - medium
     - The two offsets are derived together. The register file stays on the balanced tree and the
       state macros are 100 ps early, so their pins lead the record entries by more than the
       macro's 50 ps hold time plus the 10 ps hold uncertainty, and no hold cell is needed in the
       state channel.
     - hold at the state macros' data pins at the fast corner (run 016) and the clock check's
       offsets
   * - DS-5
     - The state branch is about 205 ps at its shortest, so a 130 ps early offset puts the bulk
       near 335 ps, and the latest sink passes 350 ps within the 20 ps tolerance.
     - low
     - An early offset above about 110 ps takes a shorter branch from the trunk. The largest
       planned offset is 100 ps, so every branch keeps its form, and the clock check takes the
       latest sink of each domain against 350 ps.
     - the clock check's insertion at the latest sink of each domain in run 016
   * - DS-6
     - The testbench's ``full`` case is made for one core period. Its boundary trials strobe a
       visit while both capture slots are full, and the gap after slot 1 fills from which slot 0
       is free again follows the core clock: 164 sample cycles at 1.17647 ns, 63 at 1.000 ns.
       The case made at 1.17647 ns, run at 1.000 ns, finds slot 0 free at a gap of 120, and the
       dropped-visit count (register 0x14) reads 2 where the case wants 3, so the 1 GHz
       configuration could not pass its bench, gate-level simulation, coverage or mutants
       (run 016).
     - high
     - The case generator makes the ``full`` run for a given core period, and each grade runs
       the case made for its own: ``tests/cases/full`` at 850 MHz, ``tests/cases_1ghz/full`` at
       1,000 MHz, both locked. ``make check`` regenerates both and every other case and compares
       them byte for byte.
     - run 018: bench 12 of 12, gate-level simulation 24 of 24 and coverage at 1,000 MHz; mutants
       at 1,000 MHz catch 25 of 30, under the 85% bar, and stay a pending item of the sign-off.
       Run 019: with the directed runs of an extra bench (``slot_wait`` made for each grade's
       period), 28 of 30 at both grades and no pending item
   * - DM-1
     - The change was to be found by comparing two syntheses and copying the cones of the
       changed registers, as the functional ECO stage does. Code 3 reaches the next state of all
       128 chain-state flops, so the write logic of each would be copied (128 gates at least),
       and a rule that changes ``keep`` adds the 64 valid flops and the state port's controls,
       about 200 ends against 329 logic spares on the die. The stage also synthesized the base
       from the checkout's RTL, which holds the fix.
     - high
     - The edit drives the decision nets (``write_state``, ``reject``) again from spare cells at
       the inputs of their existing buffer trees. It is a netlist change on the base's own
       synthesized netlist, built from release 2.0's commit.
     - the equivalence checker's proof of the edited netlist against a synthesis of the fixed
       RTL, with the spare count and the timing of the touched paths at both grades read before
       the layout work. Run 020's build: equivalent, 13 gates on spares of 5 groups, no
       register, worst setup through the edit +50.6 ps at 1,000 MHz before routing. Runs 020
       and 021: the base's final DEF equal to run 016's
   * - DM-2
     - After a restart with acquisition off, P is near ``r_prompt`` in the prompt directions, so
       the test of a confirmed chain admits an innovation of about 0.08 at gain 1. A chain
       confirmed by one exempt visit at 1.5 rad fails that test on the visits after it and
       restarts every fourth visit. A bad second visit is kept and confirmed, and the two good
       visits after it are rejected, so the correction bank keeps the bad word for two sweeps.
     - high
     - A young chain holds a chain that nothing has checked: after a restart with acquisition
       off, and after the acquisition that follows a rejection by the check of an acquired
       chain. Its measured visits are kept as with the gate off, and two settled visits in a row
       (n <= 9, p22 not raised, c <= L) confirm it. The first kept visit of an acquired chain
       confirms it at once when its check value lies far inside the limit (32 c < L) and its delay
       innovation within three standard deviations of the delay noise (yD^2 < 9 ``r_delay``), as
       on a chain near ``init_delay``, so the test of a confirmed chain judges the next visit;
       otherwise the chain is checked: the check judges its visits and one settled visit confirms
       it. The delay innovation keeps checked a far chain of a carrier away from the band centre,
       whose acquisition takes the delay offset as a phase and leaves its check value small. A raise of p22 shrinks n, P after an acquisition says nothing through n, and
       a converging chain's n rises and falls about C_prompt and can dip under 9 once, so neither
       one visit within the prompt test nor one settled visit of a young chain tells that the
       chain has converged (filter chapter, Outlier gate and Young chains). The chain state is a
       3-bit code per chain that holds the valid bit.
     - the young chain bars and gate probes of the reference model, bench runs ``young_sweep``,
       ``young_bad``, ``far_delay``, ``young_offcentre``, ``glitch_after_check``, ``far_retry``,
       ``young_settle`` and ``change_after_check`` in both extra benches, the integer unit's unit
       test of the close and below flags, the model's gate probes (with the rule of the check value
       alone failing from seed 580), and the sequencer's unit test, whose mutants include a young
       chain confirmed by one settled visit, an acquired chain left young after a passed check, an
       acquired chain left checked though close and still, one confirmed on its check value alone,
       and a checked chain whose visits are kept whatever the check gives
   * - DM-3
     - The bar on the existing runs left out the locked run that takes the changed path. The
       ``ring`` run writes ``control`` 0, sets ``init_phase`` 0.25 against chain 10's 0.5 and
       offers chain 10 twice, so its second visit is a young chain's measured visit, and it reads
       chain 10's record and ``rejected``. A rule that rejected that visit would pass the
       specification and fail a locked case.
     - medium
     - The bar covers every locked run whatever ``control`` holds. The specification lists that
       visit's n (1.310) and c (2.41e-4 against L = 0.300), and the visit is kept.
     - every locked case regenerating byte for byte from the fixed model in ``make check``, and
       the locked bench on the ECO's layout in the release run of 2.1. Runs 020 and 021: bench
       17 of 17 and gate-level simulation of the edited and final netlists 24 of 24 at both
       grades
   * - DM-4
     - A new synthesis of unchanged RTL rebuilt 4 of 105 operators in the correlator (run 010),
       and sign-off's equivalence left 112 of 9,422 registers undecided. Release 1.2 copied
       those cones into its layout, which a change in the metal layers alone cannot do.
     - medium
     - The synthesized netlist of both sign-off configurations is the base's synthesized netlist
       with the same edit, so the equivalence compares like operators, and the RTL check ties the
       layout to the fixed RTL.
     - ``equiv`` and ``rtl`` at both grades in the release run of 2.1. Runs 020 and 021: both
       pass at both grades; ``rtl`` rests 1,017 of 30,349 compare points of the correlator's
       products on random cycles, as its note says
