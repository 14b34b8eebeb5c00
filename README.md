# cal_tracker

`cal_tracker` is the array calibration tracker of a 64-transmitter radio unit, built for
ASAP7 in two speed grades of its core clock, 1,000 MHz and 850 MHz, from one layout. A switch
matrix connects one transmit chain at a time to the shared feedback receiver. For each visit the
block captures 512 samples of feedback and of the reference tap, correlates them with a cubic
Farrow interpolator at the chain's predicted delay, runs one step of a four-state extended Kalman
filter (gain, phase, delay, phase drift) for that chain in FP32, and sends an absolute correction
word to the front end. One visit is processed per 1.25 us dwell.

<img src="runs/027-release-2-4-layout.png" alt="Final layout of release 2.4, run 027" width="1000">

## Releases

| Release | Commit built | Run | Verdict | Record |
|---|---|---|---|---|
| 1.0 | `6f0be5b` | 007 | `SIGNOFF PASS` (28 checks), every project check passes | `0fcd12e`, declared in `5b8b3bd` |
| 1.1 | `588a17e` | 009 | `SIGNOFF PASS` (30 checks), every project check passes | `bab1b81`, declared in `82cdee1` |
| 1.2 | `509b0bd` | 011 | `SIGNOFF PASS` for `cal_tracker_eco` (29 checks), base DEF equal to run 009's, every project check passes | `7eed1dc`, declared in `bea2dea` |
| 2.0 | `9b8b85d` | 019 | `SIGNOFF PASS` for `cal_tracker_1ghz` (29 checks) and for `cal_tracker` (29 checks) on the same DEF and GDS; every project check passes at both grades; final DEF equal to run 016's. Runs 016 (`a66b612`) and 018 (`0d76da0`) left `cal_tracker_1ghz` `SIGNOFF OPEN`, on the `full` case made for the other period and on the mutant check (25 of 30) | declared in `d2cbeaf` |
| 2.1 | `ccff45f` | 021 | `SIGNOFF PASS` for `cal_tracker_1ghz` (30 checks) and for `cal_tracker` (30 checks) on a metal-only change of release 2.0's layout: base DEF equal to run 016's, 0 cells added, removed, resized or moved, 28 nets rerouted, M6 to M9 and their vias unchanged; every project check passes at both grades. Run 020, its trial, gave `SIGNOFF PASS` with 31 checks (`record` compared) and left four project checks unstarted on a missing folder | declared in `dab6c7f` |
| 2.2 | `d7ab839` | 024 | `SIGNOFF PASS` for `cal_tracker_1ghz` (29 checks) and for `cal_tracker` (29 checks) on the same DEF and GDS, a layout built anew from the mended sources; every project check passes at both grades. Run 022 (`a0279bf`) passed sign-off and failed the views check on one port's timing model; run 023 (`a8c8582`) was stopped on a placed window over the density limit | declared in `559f149` |
| 2.3 | `c7bd384` | 026 | `SIGNOFF PASS` for `cal_tracker_1ghz` (29 checks) and for `cal_tracker` (29 checks) on the same DEF and GDS, a layout built anew from the mended sources; every project check passes at both grades. Run 025 (`6c3ce56`) passed sign-off and every project check on its final layout, and failed the floorplan check of its placed DEF (62% in one window) | declared in `c1c41d0` |
| 2.4 | `d035db2` | 027 | `SIGNOFF PASS` for `cal_tracker_1ghz` (29 checks) and for `cal_tracker` (29 checks) on the same DEF and GDS, a layout built anew from the mended sources; every project check passes at both grades. A first start at `7ce422d` was stopped during synthesis, when the model's probes showed that commit's rule losing a far chain | declared in the commit that adds this row |

Release 2.0 runs `clk_core` at 1,000 MHz in its faster grade and at 850 MHz in the other, with
release 1.2's function folded into the sources (run 012) and the same DEF and GDS signed off at
both grades (`signoff/cal_tracker_1ghz.toml` and `signoff/cal_tracker.toml`). The sample and ring
clocks, the ports and their budgets, the modes, the outline and the pin order are those of
release 1.0. Its figures come from run 019 (`runs/019-release-2-0-directed-runs.rst`, the last
row of `runs/runs.csv` and the rows of both configurations in `runs/signoff.csv`), unless they
name another run. Runs 018 and 019 built the same DEF as run 016, the first release run of 2.0 at
`a66b612`, and repeat its figures; where this page names run 016 or 018, run 019 gave the same
figure. Run 016 left the 1,000 MHz grade `SIGNOFF OPEN` on the locked `full` case, which had been
made for the 850 MHz period (DS-6). Run 018 ran each grade's own case and left the grade open on
the mutant check alone. Run 019 adds three directed runs in an extra bench of each configuration,
which catch the mutants that the locked runs miss (Status). The records of runs 016 and 018 stay
as written.

Release 2.1 is release 2.0's layout with the filter's young chain state (code 3 of the chain
state, *cal_tracker specification*, filter chapter, Outlier gate) wired from 13 of its spare cells
on M2 to M5 (*Metal-only change of release 2.1*, `doc/metal_eco.rst`). It fixes chains that run
with acquisition off and the gate on, which release 2.0 restarted on every second visit when
`init_phase` lay 0.8 rad or more from the chain's phase. Every other function, the cycle counts,
the ports and the outline are release 2.0's. Its figures come from run 021
(`runs/021-release-2-1.rst`) unless they name another run; run 020 was its trial on the same
layout.

Release 2.2 mended the outlier gate and the readback (`rb_valid` takes the valid bit in the cycle of
the memory read) and was laid out anew from its sources at `d7ab839` (run 024, with runs 022 and
023 as its trials).

Release 2.3 mended the outlier gate again, was synthesized at high effort and was laid out anew
from its sources at `c7bd384` (run 026, with run 025 as its trial): a young chain is confirmed by
two settled visits in a row, and a visit on which the delay step test raised p22 is judged by the
check alone.

Release 2.4 mends the visit after a passed check and is laid out anew from its sources on the same
outline, macro placement and pin order. A visit that passes the check after an acquisition
confirms the chain at once when its check value lies far inside the limit and its delay
innovation within the delay noise, as on a chain near `init_delay`, so the test of a confirmed
chain judges the next visit; otherwise it leaves the chain checked, and the check judges its
visits until a settled visit confirms it (Outlier gate, below, and *cal_tracker specification*,
filter chapter). The ports, registers, cycle counts and modes are release 2.2's. Its figures come
from run 027 (`runs/027-release-2-4.rst`, the last row of `runs/runs.csv` and the rows of both
configurations in `runs/signoff.csv`), built at `d035db2`, unless they name another run.

To rebuild a release, clone the repository, check out the commit below and run `make signoff`
with an empty `build/`. For release 2.4 that is `git checkout d035db2`: its `make signoff` builds
the layout on eight threads, runs the sign-off command on both configurations and every project
check on the final layout at both grades (56 minutes in run 027, beside CI's steps). Later commits
change the documents, the run records and the generated pages of spare cells and clock offsets.
For release 2.3 it is `git checkout c7bd384` (76 minutes in run 026). For release 2.2 it is `git checkout d7ab839` (52 minutes in run 024). For release 2.1 that is `git checkout ccff45f`, in a clone with history:
its `make signoff` takes release 2.0's sources from the clone's own history (`git archive
9b8b85d`), builds release 2.0's layout in `build/base/`, checks that its final DEF equals run
016's (SHA-256 `10be57cd02bd51b4...`), edits the base's synthesized netlist onto the spare cells,
routes the changed nets, signs off the change's layout at both grades and runs every project check
on it (64 minutes in run 021). A shallow clone or a source archive without that commit stops at the
base with a message. The metal-only change's make targets exist only at that commit and the ones
before release 2.2. For release 2.0 that is `git checkout 9b8b85d`: its `make signoff` builds
the layout on eight threads, runs the sign-off command on both configurations and every project
check on the final layout at both grades (66 minutes in run 019). For release 1.0 it is
`git checkout 5b8b3bd`, which builds the layout of `6f0be5b` and holds its recorded figures. For
release 1.1 it is `git checkout 588a17e`. For release 1.2 it is `git checkout 7eed1dc`, whose flow,
settings, patch and configuration are those of `509b0bd` that run 011 built: its `make signoff`
rebuilds release 1.1's layout, checks that its final DEF equals run 009's, runs the ECO with the
patch on it, runs the sign-off command on the ECO's configuration (`signoff/cal_tracker_eco.toml`
of that commit) and every project check on the ECO's layout. Releases before 2.0 ran their flow
on four threads, which their commits keep. The sign-off command's lock check compares the
testbench, cases and limits files of the checkout with the lock that it reads. That lock holds
release 2.0's testbench, the stimulus files (run, visits, table and resets) of release 1.2's cases,
of the `full` case made for 1.000 ns (`tests/cases_1ghz/full`) and of the directed runs'
cases (`slot_wait` in `tests/cases/` and `tests/cases_1ghz/`, `dead_chain` and
`rounding_midpoint` in `tests/cases/`), and the limits of both speed grades. The answer files
(`expect.hex`, `ring.hex` and the outlier run's `bars.hex`) are not in it, and neither are the
cases of the young chain runs and of `gate_glitch`, `far_delay`, `young_offcentre`,
`glitch_after_check`, `far_retry`, `raised_glitch` and `young_settle`. A checkout of 1.0 or
1.1 therefore passes the lock check only against a lock made from its own `tb/`, `tests/cases/`
and `signoff/*.limits.toml`, and a checkout of 1.2 only against one that holds its
`signoff/cal_tracker_eco.limits.toml` beside them. `make views` writes the hand-off views into
`build/views/`. No tag marks a release; the table above does.

## Targets and results

| Target | Limit | 2.3 at 1,000 MHz (run 026) | 2.4 at 1,000 MHz (run 027) | 2.3 at 850 MHz (run 026) | 2.4 at 850 MHz (run 027) |
|---|---|---|---|---|---|
| last capture sample to `corr_valid` | at most 1,024 core cycles | 831 | 831 | 828 | 828 |
| core cycles per visit, back to back | at most 1,062 (850 MHz), 1,250 (1,000 MHz) | 1,043 | 1,043 | 887 | 887 |
| power, workload run | at most 45 mW | 37.71 mW | 37.63 mW | 37.27 mW | 37.19 mW |
| synthesized size | about 50,000 cells, ceiling 100,000 | 55,330 cells, at high effort | 55,822 cells, at high effort | the same netlist | the same netlist |
| starting utilization | 54% (floorplan check: within one point) | 54.2% | 54.4% | the same | the same |
| die area | at most 27,430 um2 | 27,422 um2 (231.88 x 118.26 um) | 27,422 um2 | the same layout | the same layout |
| setup slack, both modes, slow corner | met | +25.1 ps | +17.4 ps | +201.5 ps | +193.8 ps |
| hold slack, both modes, fast corner | met | +14.1 ps | +13.8 ps | +14.1 ps | +13.8 ps |
| clock skew; port registers to the mean | 80 ps; 30 ps | 22.8 ps; 5.5 ps by the clock check (sign-off: 20.7 ps; 9.9 ps) | 25.6 ps; 11.6 ps by the clock check (sign-off: 23.5 ps; 11.3 ps) | the same | the same |
| insertion delay per domain, latest sink | at most 350 ps | 308.8, 264.3, 230.5 ps | 299.6, 273.7, 247.7 ps | the same | the same |
| scheduled offsets | at most 150 ps, within 20 ps of plan | 18 of 18, all within 8 ps | 18 of 18, all within 12.4 ps | the same | the same |
| hold buffers | under 10% of cell area | 2.83% | 2.91% | the same | the same |
| SLVT cells | at most 25% | 1.56% (1,086 cells) | 2.46% (1,692 cells) | the same | the same |
| densest 10 um window of logic | at most 60% | 59% (placed and final) | 59% (placed and final) | the same | the same |
| static IR drop | 2% per rail | 0.64% VDD, 0.39% VSS | 0.62% VDD, 0.44% VSS | 0.59% VDD, 0.34% VSS | 0.57% VDD, 0.39% VSS |
| DRC, LVS, routing | clean | 0 markers, clean, 0 markers | 0 markers, clean, 0 markers | the same layout | the same layout |
| gate-level simulation, bench runs | every run passes | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| coverage | 90% of lines and branches | 99.1%, 98.9% with the extra bench; 98.5%, 97.9% by the locked bench | 99.0%, 98.8% with the extra bench; 98.4%, 97.8% by the locked bench | the same | the same |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20, with the extra bench; 25 of 30 by the locked bench alone (Status) | 28 of 30, 15 of 20, with the extra bench; 25 of 30 by the locked bench alone (Status) | 28 of 30, 15 of 20, with the extra bench; 26 of 30 by the locked bench alone | 28 of 30, 15 of 20, with the extra bench; 26 of 30 by the locked bench alone |
| SRAM gate enables, setup and hold at both corners | met | capture read hold +117.3 ps, tightest (capture read setup +204.0 ps) | capture read hold +114.6 ps, tightest (capture read setup +253.1 ps) | met | met |
| outline, macro placement, pin order | as release 1.0 | the same (floorplan check) | the same (floorplan check) | the same | the same |
| outlier gate, largest error against its bar | at most 1 | 0.504 | 0.504 | 0.504 | 0.504 |

"The same" stands for the figure of the same release at 1,000 MHz. Setup, hold, power and drop
are sign-off's figures; the skew is the project's clock check's. Release 2.0's figures are run
019's, and release 2.1's (run 021) equal them apart from those listed in its record. The latency and visit figures are those
of the testbench in sign-off's gate-level simulation of the final netlist, which has no cell or
wire delays, so it checks the netlist's cycles and not its timing. Insertion delays are for
`clk_core`, `clk_sample` and `clk_ring` from the project's clock check, which takes them at the
latest sink. Every project check passes on the layout of run 019 (and of runs 016 and 018), on
release 2.1's layout in run 021, on release 2.2's in run 024, on release 2.3's in run 026 and on
release 2.4's in run 027, at both grades where it depends
on the clock: clock check, enable timing of the SRAM gates, hold buffer area, SLVT share, scan shift
simulation of the final netlist (8 of 8 chains), four-state reset simulation (7 of 7), gate shares,
floorplan and scan check (13 of 13), exceptions of both modes, and the views with their readback
(65 of 65).

## Power

The power is sign-off's figure for the testbench's `workload` run (two sweeps of 64 chains at
the dwell rate) at the typical corner, with `clk_core` at each grade's period.

| Figure (mW) | Release 1.2 | 2.0 at 1,000 MHz | 2.0 at 850 MHz | 2.2 at 1,000 MHz | 2.2 at 850 MHz | 2.3 at 1,000 MHz | 2.3 at 850 MHz | 2.4 at 1,000 MHz | 2.4 at 850 MHz |
|---|---|---|---|---|---|---|---|---|---|
| `power_mw` | 37.07 | 37.54 | 37.10 | 37.73 | 37.28 | 37.71 | 37.27 | 37.63 | 37.19 |
| `macro_power_mw` | 27.50 | 27.50 | 27.50 | 27.50 | 27.50 | 27.50 | 27.50 | 27.50 | 27.50 |
| `clock_power_mw` | 1.87 | 2.00 | 1.81 | 2.06 | 1.87 | 1.98 | 1.80 | 2.00 | 1.82 |
| `sequential_power_mw` | 3.49 | 3.71 | 3.46 | 3.73 | 3.48 | 3.71 | 3.46 | 3.70 | 3.45 |
| `combinational_power_mw` | 4.21 | 4.33 | 4.33 | 4.44 | 4.44 | 4.52 | 4.52 | 4.43 | 4.43 |
| `leakage_power_mw` | 1.33 | 1.33 | 1.33 | 1.33 | 1.33 | 1.33 | 1.33 | 1.34 | 1.33 |

Release 2.1 gives every figure of this table to two decimals as release 2.0 at both grades (run
021). Release 2.2's figures are run 024's, release 2.3's run 026's and release 2.4's run 027's.

Of the macro power, 24 mW is the specification's fixed figure (2 mW for each capture macro and
4 mW for each state macro). The rest is the kit's Liberty power of the fake SRAMs, almost all of
it clock transitions, so the SRAM figures are estimates. The clock and register power grow with
the core clock, and the logic power stays, because the logic does the same work for each visit.
In the workload run the capture write gates let 10.23% of the edges through at 1,000 MHz (10.22%
at 850 MHz), the capture read gates 5.03% (5.91%) and the state gates 0.16% (0.18%), over the
whole run, measured by `make gate_share` (the same shares in runs 026 and 027). The read and state gates are paced by `clk_core`, so their share falls as the
core clock rises.

## SLVT

SLVT goes where routed timing at 1.000 ns needs it. The repairs after placement may take it, and
the routing ECO gives every SLVT cell its LVT twin again where the worst path through it keeps
25 ps without it. `make slvt_plan` lists what stays on release 2.4's layout (run 027):

| Unit | Path class | SLVT cells | Leakage, slow corner (uW) | Setup with LVT twins |
|---|---|---|---|---|
| `u_corr_engine` | interpolator | 694 | 29.74 | -92.5 ps |
| `u_corr_engine` | others (correlator products) | 731 | 32.88 | -83.4 ps |
| `u_ekf_engine` | FMA first stage | 84 | 4.64 | -39.1 ps |
| `u_ekf_engine` | sine/cosine | 48 | 2.19 | -54.4 ps |
| `u_ekf_engine` | others | 135 | 7.08 | -82.8 ps |
| all | | 1,692 | 76.52 | -92.5 ps |

Release 2.0's layout kept 1,426 SLVT cells (67.96 uW, run 016), release 2.2's 875 (42.99 uW,
run 024) and release 2.3's 1,086 (49.39 uW, run 026), none of them in the operand select (*cal_tracker specification*, Speed grades).

## Outlier gate

The gate and its thresholds are specified in the filter chapter of the specification, Outlier
gate and Limits of the gate. The testbench's `outlier` run holds the bars below on the design's
own correction words, and prints the largest ratio of error to bar as `outlier_error_ratio` (goal
at most 1 in `signoff/cal_tracker_block.toml`, which both grades include; 0.5037 at both in runs
016 and 026). The figures are gain errors of the correction word
from the case generator's model, which the design's words match bit for bit. With the gate held
off, as in release 1.1, the same run misses every bar but the last by the ratio given. The bars
of a restart hold for chains within 0.05 sample of `init_delay`: in the model a clean first
acquisition there is at most 2.8% off on the outlier run's centred reference and 4.5% off on the
numeric run's carrier, and at 0.15 sample up to 8.6% and 13.4% (40 chains each). The outlier
run's chains lie within 0.15 sample of `init_delay`.

| Case | Bar | Gate off, worst ratio to the bar | Releases 1.2 to 2.4 |
|---|---|---|---|
| one bad visit on a confirmed chain | next good word within 1% of the word sent when the bad visit is missed | 52 | 0.0000 in 4 trials |
| bad first visit | within 6.42% (error of the numeric run's first acquisition) by the second good visit, no other wrong word | 64 | 3.24% and 0.63% |
| bad visit right after an acquisition | no word from it, next good one within 6.42% | 34, and 2 wrong words | 0.30% and 0.58% |
| gain step of 3 dB | within 6.42% by the third visit after the step | 2.66 | at most 2.55% |
| phase step of 90 degrees | within 6.42% by the third visit after the step | 20.4 | at most 2.98% |
| two bad visits in a row | next good word within 6.42% | 10.6 | 2.09% and 0.63% |
| the numeric run's delay step | release 1.1's words exactly | 0 | exactly, 12 of 12 |

The extra bench holds the first bar in more places: a glitch on the visit right after a passed
check (`glitch_after_check`, eight chains on a centred reference and on the numeric run's carrier),
gain glitches of 1.5, 1.25 and 0.67 times there (`change_after_check`, six chains on the same two
references), and glitches on confirmed chains of carriers away from the band centre, where the
delay step test raises p22 (`gate_glitch`, and `raised_glitch`, whose chain 3 keeps n under
C_prompt). `change_after_check` holds the gain step bar too, for a step of 3 dB on the visit right
after a passed check (six more chains, the third and fourth visits from the step).

Every path of the filter's sequence fits the busy time of 875 core cycles at `FMA_COUNT` 1, the
longest in 812 (unit testbench), against 870 in release 1.1, because the sequence after the power
test was rescheduled as one block. With bit 1 of `control` set, every run of release 1.1 gives its
release 1.1 outputs bit for bit in the model. The regenerated cases of the existing runs differ
from release 1.1's only in two rejected visits of the `numeric` run (and the two restarts and
ring anchors that follow them) and in the `ring` run's answers at `control` and 0x1B, as
`model/compare_cases.py` lists.

The gate's chain states (filter chapter, Outlier gate and Young chains) are held in a 3-bit code
per chain that includes the valid bit. A restart with acquisition on leaves the chain acquired,
and the check of an acquired chain judges its next visit. A visit that passes with its check value
far inside the limit (32 c < L) and its delay innovation within three standard deviations of the
delay noise (yD^2 < 9 `r_delay`), both second flags of compares that the sequence makes anyway,
confirms the chain at once, so the test of a confirmed chain judges the visit after it, as on any
confirmed chain: every chain within 0.05 sample of `init_delay` in the gate probes below was
confirmed so. A visit that passes otherwise, as on a chain still converging from an acquisition
away from its delay, is kept and leaves the chain checked, and the check then judges each of its
visits, until its first
settled visit (n at most 9, p22 not raised and the check passed) confirms it. A visit that fails
the check after an acquisition is rejected, clears the
valid bit and leaves code 3, so the chain's next acquisition is followed as a young chain. A
restart with acquisition off leaves the chain young too. A young chain's measured visits are kept
as with the gate off, and two settled visits in a row confirm it. A confirmed chain is judged by
the prompt test, and a visit on which the delay step test raised p22 by the check alone, since the
raise shrinks n.

The model's gate probes (`python3 model/gate_probes.py --chains 200 --jobs 5 confirm glitch change
gain exempt step far young beyond` at `d035db2`, whose model release 2.4 keeps; 200 chains a
setting, each visited at the sweep's spacing with 15 LSB of feedback noise, output in run 027's
record) give these figures. Every chain within 0.10 sample of `init_delay` was confirmed at once by
its check, on a centred reference and on carriers 27 and 60 MHz above the band centre (check value
at most 0.0058 of L and delay innovation at most 0.024 sample at 0.05 sample; 199 of 200 at 0.15
sample on the centred reference, 200 of 200 on the carriers). A glitch of twice the gain at 60
degrees, and gains of 1.25, 1.5 and 0.67 times, on the visit after a passed check were rejected on
every chain, which was left suspect, and the next good word equalled the word with the bad visit
missed; so were glitches at the sixth and at the eleventh visit on the 27 MHz carrier. A gain step
of 3 dB at the second, third or sixth visit was within 6.42% by the third visit from the step on
every chain (at most 4.38%). With acquisition and the gate on, chains 0.2 to 1.5 samples from
`init_delay` lost at most one visit, to the check after their first acquisition, and from the
next acquisition their words equalled those of the gate-off engine restarted there (on the centred
reference 1, 12, 68, 133 and 147 of 200 chains lost that visit at 0.7, 0.8, 1.0, 1.2 and 1.5
samples, and none on the two carriers). These are release 2.3's figures wherever release 2.3 was
probed. Where a chain loses that visit, its later words differ from those of the gate-off engine
that kept it: at 1.5 samples on the centred reference the gate-off engine tracked 139 of 200 chains
and the gate on 137, losing 12 of the 139 and tracking 10 that the gate-off engine lost. On the 60
MHz carrier the check value alone would confirm far chains at once (11 of 200 at 1.5 samples have
it under L/32), whose delay innovation of 0.113 to 0.206 sample keeps them checked; the probes
from seed 580 in `make check` see the rule without the delay innovation lose such a chain. With
acquisition off, every chain at 0.5, 1.0 and 1.2 rad on the 60 MHz carrier and at 1.0, 1.3 and
1.4 rad on the centred reference kept the gate-off words with no rejection or restart. In the
young chain bars (`model/young_bars.py`), every chain of the young sweep up to 1.40 rad from
`init_phase` keeps the gate-off words with no rejection or restart, and the gate-off engine itself
loses chains from 1.45 rad. On a carrier 60 MHz off the band centre the gate-off engine's reach is
smaller (2 of 10 chains lost at 0.5 rad and 6 of 10 at 1.0 rad), so keep acquisition on for such
a carrier. The bench runs `young_sweep`, `young_bad`, `gate_glitch`, `far_delay`,
`young_offcentre`, `glitch_after_check`, `far_retry`, `raised_glitch`, `young_settle` and
`change_after_check` come from `model/gen_cases.py`, are compared byte for byte in `make check`
and run in both configurations' extra bench; `glitch_after_check`, `far_retry`, `raised_glitch`
and `young_settle` fail on release 2.2's RTL, and `change_after_check` on release 2.3's (64
errors, the first a correction sent for visit 24, which the model rejects). The `ring` run's second visit of chain 10 is
a young chain's settled visit (n 1.310, c 2.41e-4 against L 0.300), kept as release 2.0 kept it.

## ECO

| Figure | Release 1.2 (run 011) |
|---|---|
| synthesized cells, base and patched | 56,904 and 57,722 (+818: `u_ekf_engine` +1,155, `u_ring_node` +92, `u_corr_engine` -421) |
| points whose next state differs | 485 |
| gates copied, registers added, removed | 6,404, 235, 1 |
| base cells swept | 4,473, most of them the old sequence ROM |
| cells added, removed, resized, moved (frozen check) | 7,724, 4,474, 0, 0 |
| nets rerouted (frozen check) | 19,743 |
| spare groups | 43 (430 cells), in 47 of 63 tiles of 20 um; 4 tiles had no window with room |
| routed repair | 79 hold buffers; setup slow -7.4 to +1.1 ps, hold fast -5.2 to +15.1 ps (flow timer) |
| ECO run time | about 28 minutes on eight threads, 25 of them in routing |

The ECO replaces the sequence ROM, because a block at the free addresses from 359 would need 157
words where 153 are free (DE-5). The global placer spread the copied logic for its routes with
every base cell locked (run 010), so no base cell moved or changed size.

That ECO's route moved a trunk of `clk_core`, and its insertion grew from 323.6 to 337.7 ps with
no clock cell changed. The ECO's route step now holds every clock net's wires (*Physical design
flow*, Functional ECO). Run 014 took a trial patch (`eco/clock_wire_trial.patch`, a flag in ring
register 0x19: 66 gates and one register copied) through the ECO on release 2.0's layout: 0
router markers, 969 of 970 clock nets with wires equal to the base's and the leaf that took the
new register with every base shape kept (`flow/clock_wires_check.py`, seen to fail on release
1.2's old route and on a DEF with one clock wire moved), `clk_core` insertion and skew equal to
the base's (307.5 and 22.4 ps) and every offset within 0.1 ps, setup and hold at the flow's timer
equal to the base's, and the final netlist proved equal to the patched synthesis, in 405 s on
four threads. Run 017 took the same trial through `make eco_signoff` at `e246e06`: the sign-off
command at both grades passes every layout, logic and timing check of the trial's layout (25 at
each grade, among them frozen, equiv, routing, drc, lvs, slack, clocks, power and ir), with setup
+24.6 and +201.1 ps and hold +10.0 ps, and every project check of `make eco_checks` passes. Its
verdict is `SIGNOFF FAIL` at both grades, because the trial patch changes register 0x19 without a
model or case of its own, so the ring run fails the bench and gate-level simulation, and coverage
and mutants do not run. The block's planted fault patches `rtl/`, which the patched copy does not
read, and no record row was written. The run found and fixed three faults of the ECO's own steps
(the patched design file of each grade, spares in the frozen exceptions, the crossing entries of
the ECO's exception check). The base flow now places 47 spare groups (470 cells), listed in *Spare cells*.

Release 2.1 is the first change made in the metal layers alone (*Metal-only change of release
2.1*). At its commit, `ccff45f`, `make base` rebuilds release 2.0's layout from its commit and checks its DEF, `make
metal_eco_netlist` edits the base's synthesized netlist onto spare cells (13 gates, no register),
`make metal_eco_equiv` proves the edited netlist equal to a synthesis of the RTL, and `make
metal_eco` routes the changed nets on M2 to M5 with every other net's wires held, clock nets
included, and checks the result against the base.

| Figure | Release 2.1 (run 021) |
|---|---|
| gates, on spare cells of groups | 13 (4 NOR2, 5 NAND2, 1 INV, 3 AO22), of `spare_20`, `26`, `27`, `29`, `33` |
| nets changed | 28: 13 new, 3 re-driven or with a moved pin, 7 with spare inputs added, 5 spare tie nets |
| cells added, removed, resized, moved (frozen check) | 0, 0, 0, 0 |
| nets rerouted (frozen check) | 28 |
| masks changed | V1 to V4 and M2 to M5; M1 and V5 to M9 as release 2.0 |
| clock nets | 970 with the base's wires; no new shape within the clock rule's spacing (nearest 0.072 um) |
| router markers | 0 |
| touched paths, flow timer, 1,000 MHz | setup +4.7 ps (base +23.3 ps) at the issue stage's window flops, +27.5 ps (base +117.0 ps) at the chain-state flops; hold +28.9 ps or more |
| equivalence, edited netlist against a synthesis of the RTL | equivalent (equivalence checker, 51 s, run 020's build) |

## Size

The statement of work estimates the block at about 50,000 placed cells. The RTL of release 2.0,
with `FMA_COUNT` at 1, synthesizes for 850 MHz to 57,962 cells, 16% more. That is accepted, and
nothing was padded or cut to meet the estimate. The table compares the estimates of
*Summerland-CAL architecture*, Units, taken at one FMA, with the synthesized netlist
(`build/synth/reports/cells_by_unit.txt` and `cells_by_module.txt`, run 016), beside release 1.1's
frozen RTL.

| Unit | Estimate | Release 1.1 | Release 2.0 | 2.0 against the estimate | Release 2.2 (run 024) | Release 2.3 (run 026) |
|---|---|---|---|---|---|---|
| `cap_write` | 1,500 | 1,532 | 1,528 | +28 | 1,529 | 1,521 |
| `cap_read` | 800 | 959 | 960 | +160 | 957 | 948 |
| `corr_engine` | 24,000 | 22,508 | 22,193 | -1,807 | 22,309 | 21,189 |
| `ekf_engine` without its FMA | 8,000 | 22,231 | 23,569 | +15,569 | 23,588 | 22,183 |
| `fp_fma`, one | 6,000 | 3,895 | 3,838 | -2,162 | 3,837 | 3,646 |
| `corr_out` | 900 | 881 | 876 | -24 | 876 | 794 |
| `ring_node` | 3,000 | 4,463 | 4,564 | +1,564 | 4,560 | 4,617 |
| top level, `u_cap_ram`, `u_state_ram` and `u_reset` | none | 435 | 434 | +434 | 433 | 432 |
| total | 44,200 | 56,904 | 57,962 | +13,762 | 58,089 | 55,330 |

The filter accounts for the difference. Without its FMA, its sequencer, register file,
sine/cosine unit, converters, state memory port and, from release 1.2, the outlier gate take
23,569 cells, where the estimate allowed about 8,000. The FMA and the correlator come in under
their estimates, and the ring node is 1,564 cells over. With two FMAs the first synthesis (run 002)
gave 67,275 cells, so one FMA is the count nearest 50,000, and both grades' latency and busy bounds
hold with it (DS-1, DS-3). Synthesized for 1.000 ns the same RTL takes 60,677 cells (run 013), so
the flow synthesizes for 850 MHz and repairs for 1,000 MHz in placement. Release 2.3 is synthesized
at high effort, which maps the units into 4.7% fewer cells than release 2.2's medium effort
(*Physical design flow*, Outline). The routed layout holds
69,254 cells in release 2.0, 70,880 in release 2.2 (run 024), 69,679 in release 2.3 (run 026) and
68,806 in release 2.4 (run 027, from 55,822 synthesized cells),
fill and taps left out, because
of repair and hold buffers, port buffers, the clock trees and 470 spare cells.

## Status

Closed: specification with both speed grades, review table (DR-1 to DR-10, R2-1 to R2-6, DG-1 to
DG-3, DE-1 to DE-8, DE-2a and DS-1 to DS-6), reference model, RTL (frozen for release 2.0 at
`779126d`, release 1.2's patch folded in), self-checking testbench (release 1.2's twelve runs,
locked), unit tests, the SRAM clock gates with their checks, constraints of both modes at both
grades with every exception accounted for by crossing (`make exceptions`), the committed pin
order, the flow to a routed GDS that closes at 1,000 MHz with a routing ECO stage, the clock
schedule (all 18 SRAM clock offsets), SLVT by routed need (`make slvt_plan`), enable timing of the
gates by group at both grades (`make gate_enable`), scan shift simulation of the routed netlist (8
of 8 chains), four-state reset simulation (7 of 7), the functional ECO with spare cells (`make
functional_eco`), the hand-off views with their read-back, each grade's own locked `full` case
(DS-6), directed runs in an extra bench that catch three more mutants of the draw at 1,000 MHz
and two more at 850 MHz, a unit test or a proof in `make check` for every mutant that
survives, and `make signoff` from a clean clone, which gives `SIGNOFF PASS` for both
configurations and every project check on the same layout (run 019). Release 2.1: the young chain
state in the specification, the model, the sequencer and its unit test, the review table's DM-1
to DM-4, the young chain runs in both extra benches, and the change as a metal-only ECO of release
2.0's layout with `SIGNOFF PASS` at both grades and every project check on its layout (run 021).
Release 2.2: the outlier gate's exemption judged by the check, the young chain confirmed by a
settled visit, the chain that fails the check after its acquisition followed as a young chain,
the readback's valid bit taken at the memory read, each with a test that fails on release 2.1's
RTL (`gate_glitch`, `far_delay` and `young_offcentre` in both extra benches, the readback unit
test, the sequencer's mutants), the outlier run's answers regenerated, the outputs buffered at
their pins, the starting utilization held to 54% again and met (54.9%), and a layout built anew
with `SIGNOFF PASS` at both grades and every project check on it (run 024). Release 2.3: a
glitch of twice the gain at 60 degrees rejected on the visit after a passed check, a young chain confirmed by
two settled visits in a row, a raised visit judged by the check alone, the chain state as a 3-bit
code with the valid bit, each with a test that fails on release 2.2's RTL (`glitch_after_check`,
`far_retry`, `raised_glitch` and `young_settle` in both extra benches, the sequencer's mutants, the
model's gate probes with release 2.2's rule), the outlier run's answers regenerated, synthesis at
high effort (54.2% starting utilization), a second spreading of the placed logic (59% in the densest
placed window), and a layout built anew with `SIGNOFF PASS` at both grades and every project check
on it (run 026). Release 2.4: an acquired chain confirmed at once by a visit that is close (32 c <
L) and still (yD^2 < 9 `r_delay`), from second flags of the check's and the delay step test's
compares, so the test of a confirmed chain judges the visit after a passed check on chains near
`init_delay`, with far chains followed as in release 2.3; a test that fails on release 2.3's RTL
(`change_after_check` in both extra benches) and tests of the rule's two sides (the sequencer's
mutants `close_ignored` and `still_ignored`, the integer unit's unit test, the model's gate probes
with release 2.3's rule and with the check value alone); no answer file changed; and a layout
built anew with `SIGNOFF PASS` at both grades and every project check on it (run 027).

Open and known weaknesses:

- The 1,000 MHz grade reaches the mutant bar only with the directed runs. They run in an extra
  bench of each configuration (`[[extra_bench]]`, the locked testbench with `slot_wait`,
  `dead_chain` and `rounding_midpoint` from `model/gen_cases.py`), which the sign-off command
  counts for coverage and mutants, but not at a release (`--release`), which `make signoff` does not
  pass. By the locked bench alone the mutant check catches 25 of 30 at 1,000 MHz (83.3%, under
  the bar of 85%) and 26 of 30 at 850 MHz (runs 019, 021, 024, 026 and 027). The cases of the
  young chain runs and of `gate_glitch`, `far_delay`, `young_offcentre`, `glitch_after_check`,
  `far_retry`, `raised_glitch`, `young_settle` and `change_after_check` are not in the lock.
- Seven mutants of the draw survive at both grades (run 019 lists them with their answers; the
  draws of runs 026 and 027 number them 21, 26, 95, 103, 104, 105 and 106, one more than before
  run 026 from 103 on). No
  check of the locked testbench can show four of them at the ports with inputs that the
  specification allows: a synchronizer one flop short (a visit taken one core cycle early, within
  the specification's bound), a non-Gray read count of the correction FIFO (which never fills in
  the block), a write-back not held off in the cycle in which `abort` rises (the state port blocks
  it a cycle later), and FMA valid bits that the reset does not clear (the reset outlasts the
  pipeline). Each has a unit test in `make check` that fails on it. The other three change no
  output and are proved so from a reset in `make check` (`tests/unit/proofs`); the proof of the
  issue stage's mutant rests on the microsequence's addresses, and that of the sine and cosine
  unit is checked against a changed copy on one fixed input only. The answer of the FMA's reset
  mutant (104) rests on measured reset lengths, not on a proof at the block level.
- The boundary trials of each `full` case accept both outcomes within 6 cycles of the boundary, so
  a boundary off by that much is caught by neither case. Whether the full cases catch mutant 1
  rests on the phase of the core side's status snapshot against the filter's next take (run 019).
- The functional ECO's clock-wire hold was tried with one small patch only (runs 014 and 017).
  Its guard strips stop short of wire ends and leave M2 bare, so a few short stretches of new wire
  can run within a clock net's rule spacing (one of 0.285 um in both runs). The metal-only change
  of release 2.1 has its own check of that spacing, and no new shape lies within it (run 021), so
  this weakness stays with the functional ECO. Release 2.1, a real change on an ECO layout of 2.0,
  passes the function checks (bench, coverage, mutants, gate-level simulation) and `faults` at
  both grades, because its change is in `rtl/`. The functional ECO stage, whose change is a patch
  that the planted fault does not reach, was shown with the trial patch alone, whose configuration
  fails `faults`.
- The gate-level simulation of sign-off runs the locked bench, so the directed runs of the gate
  (`young_sweep`, `young_bad`, `gate_glitch`, `far_delay`, `young_offcentre`, `glitch_after_check`,
  `far_retry`, `raised_glitch`, `young_settle`, `change_after_check`) ran on the RTL alone;
  release 2.4's netlists ran the locked runs, among them the `outlier` run and the `ring` run's
  young visit of chain 10.
- The flow's extraction gives the nets 5 to 10% more capacitance than sign-off's, so the flow
  reads setup 6 to 9 ps worse than sign-off on the same layout (run 016: +18.1 against +24.6 ps;
  run 024: +12.6 against +19.5 ps; run 026: +16.0 against +25.1 ps; run 027: +12.5 against +17.4
  ps).
- The spreading after the placement repair costs 87 ps of placed setup, which the repair after the
  clock trees makes good (run 015). The 25 ps margin of the SLVT recovery was not varied.
- The outlier gate's restart bars hold for chains within 0.05 sample of `init_delay`. A chain at
  0.5 sample acquires at about 21% with nothing wrong. The bars hold the gain; the delay is held
  only by the bit-exact comparison.
- With acquisition off, a young chain is tracked like the gate-off engine up to 1.40 rad from
  `init_phase` on a reference centred in the band. The architecture asked for at least 2.0 rad;
  the gate-off engine itself loses the chain from 1.45 rad, and tracks it again from 2.45 rad to
  pi with the sign of the gain turned. On a carrier 60 MHz off the band centre it loses 2 of 10
  chains at 0.5 rad and 6 of 10 at 1.0 rad (filter chapter, Young chains).
- A young chain, one restarted with acquisition off or acquired again after a failed check, is not
  protected until two settled visits in a row confirm it: its bad visits are kept as with the gate
  off, and the next good words are as poor as the gate off's (398% and 166% off after a glitch as
  the second visit at 0 rad).
- Two settled visits in a row confirm a young chain. In the model's gate probes no young chain was
  confirmed too early (1,200 chains with acquisition off, 361 chains after a failed check, at
  `d035db2`), but
  nothing shows that two visits suffice for every chain that converges slowly.
- A chain that fails the check after its first acquisition loses that visit, and from its next
  acquisition it follows the gate-off engine restarted there, not the gate-off engine that kept the
  visit. In the gate probes at 1.5 samples from `init_delay` on a centred reference, the gate-off
  engine tracked 139 of 200 chains and the gate on 137: 12 of the 139 were lost, and 10 that the
  gate-off engine lost were tracked. Chains that the gate-off engine loses are not followed either.
- A chain that the check leaves checked, one whose visit after its acquisition is not both close
  (32 c < L) and still (yD^2 < 9 `r_delay`), is judged by the check alone until it settles, so a
  change that the check admits (a relative error of the response under 0.61, a gain step of 3 dB
  among them) is kept there as with the gate off. In the gate probes such chains lay 0.15 sample
  or more from `init_delay` (1 of 200 at 0.15 sample and 24 of 200 at 0.2 sample on a centred
  reference, none within 0.3 sample on the 27 and 60 MHz carriers), outside the 0.05 sample for
  which the bars are stated.
- A checked chain that fails the check while it still converges is left suspect, a second
  rejection clears it, and its next acquisition is checked again, so such a chain can cycle. The
  gate probes show it at 2 samples from `init_delay` on a centred reference on 8 of 200 chains,
  under release 2.3's rule as under this one (the `beyond` probe, reported and not counted among
  the probes' failures), and the filter's unit test with its synthetic accumulators (a chain 2
  samples from `init_delay` on a carrier of 0.5 rad a sample).
- The delay innovation keeps far chains of a carrier away from the band centre checked by a margin
  of 19% in the gate probes: the chains 1.5 samples away on the 60 MHz carrier whose check value
  was close had a delay innovation of 0.113 sample or more, against 3 sqrt(`r_delay`) = 0.095
  sample at the reset value. The threshold moves with `r_delay`. At 1.0 sample, 39 of 200 such
  chains were confirmed at once, and none was rejected after it.
- No run of the top-level testbench has a far chain that the check value alone would confirm: that
  side of the rule is held by the model's probes (from seed 580 in `make check`), the sequencer's
  mutant `still_ignored` and the integer unit's unit test. A search of 30
  cases built as the bench runs are (16 chains 1.5 and 2 samples away on the 60 MHz carrier) found
  no chain that the check value alone loses.
- C_prompt is 32 against a largest good normalized innovation of 28.86 in the existing runs, a
  margin of 11%.
- The SRAMs are the kit's fake ones: typical-only Liberty, no layout. Their timing, power and
  drop are estimates, and the GDS holds their cells empty.
- The routing ECO of the base flow can take a delay stage out of an SRAM clock branch, but no run
  has needed it, and its hold repair after clock edits has had nothing to mend (runs 008 to 016).
- The timing model's clock-to-output arcs leave the block's derate to the chip. Its reset ports
  have setup arcs only (*Integration notes*, Hand-off views).
- The densest 10 um window of logic is at 59% on the final layout and on the placed one (run 026),
  against the floorplan check's 60%. The placed window on the west edge between the capture macros
  reaches 59% only by the placement's second spreading; the first leaves it at 62% (runs 025 and
  026), because every window within 15 um of it is at 55% or more. 16 of 63
  tiles of 20 um have no spare group because the macros leave them less than 60% free.
- Sign-off's mutant check rebuilds the RTL through Yosys, whose written netlist turns a variable
  part-select write (`state[chain*2 +: 2] <=`) into a negative base that Verilator reads as 0. The
  chain-state register is therefore written one chain at a time in a generate loop.

## Use

`make check` runs the unit tests, and `.ci/run`
runs everything that CI checks. The flow's
targets are described in `doc/flow.rst`: `make synth`, `floorplan`, `place`, `cts`, `route`,
`eco` and `final`, the checks `make equiv`, `early`, `check_floorplan`, `clock_check`,
`gate_enable`, `hold_area`, `slvt_share`, `exceptions`, `scan_sim`, `xprop` and `gate_share`,
`make views`, `make layout_picture`, `make path_classes`, `make slvt_plan`, `make grades`, and
`make signoff` for all of them, at both grades, on the final layout. The metal-only change's
targets (`make base`, `metal_eco_netlist`, `metal_eco_equiv`, `metal_eco_timing`, `metal_eco`
and `metal_eco_paths`) run at `ccff45f`, release 2.1's commit; their scripts stay in `flow/`.
The functional ECO's
targets are `make eco_patched`, `eco_synth`, `eco_compare`, `functional_eco`, `eco_checks`,
`eco_equiv`, `eco_except`, `eco_signoff`, `eco_check` and `spares_doc`, each with `ECO_PATCH` and
`ECO_CONFIG` given. Build results go to `build/`.

The project needs the machine's sign-off command, `signoff`, which judges every result
(`signoff run signoff/cal_tracker_1ghz.toml` and `signoff run signoff/cal_tracker.toml`; the
locked limits are `signoff/cal_tracker_1ghz.limits.toml` and `signoff/cal_tracker.limits.toml`,
and `signoff/cal_tracker_block.toml`, which both include, adds the crossings, the outlier gate's
goal and a planted fault that holds SRAM clock gates open, and each configuration the 45 mW power
goal). Release 1.2 was signed off with the ECO's configuration of its own commit. The tools that run synthesis, layout,
simulation and equivalence, their versions and which step each runs are listed in
`tools/README.rst`. Verilator, OpenROAD and KLayout come from the machine's open tools, and so does
SymbiYosys, which stands in for the equivalence checker in two unit proofs of mutants, where that
checker gave no answer or compared from a free power-up (run 019).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst`, `doc/spec/` | specification, with the RTL freeze |
| `doc/interface.rst` | ports, registers, memories and ring commands |
| `doc/integration.rst` | integration notes: instantiation, clocks, resets, port budgets, supplies, scan, views |
| `doc/pin_order.rst` | every pin by side, in order, with layer and position (generated) |
| `doc/skew_schedule.rst` | every scheduled SRAM clock offset, planned and achieved on release 2.4's layout (generated) |
| `doc/spares.rst` | the spare cell groups of the base flow and their places on release 2.4's layout (generated) |
| `doc/metal_eco.rst` | release 2.1's metal-only change: reason, gates, spares, nets, masks and timing |
| `doc/flow.rst` | the physical design flow and its checks |
| `doc/design_review.rst` | review table and the runs that cover each finding |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the documents above |
| `rtl/` | SystemVerilog, one module per file; `rtl/ekf_program.sv` is generated from `ucode/` |
| `ucode/` | the filter's microsequence and its assembler |
| `model/` | bit-exact reference model, the testbench case generator, and the outlier gate's probes and young chain bars |
| `tb/`, `tests/` | top-level testbench, unit tests, scan, four-state and gate share checks, planted faults, generated cases |
| `constraints/`, `flow/`, `tools/` | SDC per mode, layout scripts and settings, tool commands |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table and records |
