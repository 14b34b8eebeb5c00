# cal_tracker

`cal_tracker` is the array calibration tracker of a 64-transmitter radio unit, built for
ASAP7 at 850 MHz. A switch matrix connects one transmit chain at a time to the shared
feedback receiver. For each visit the block captures 512 samples of feedback and of the
reference tap, correlates them with a cubic Farrow interpolator at the chain's predicted
delay, runs one step of a four-state extended Kalman filter (gain, phase, delay, phase
drift) for that chain in FP32, and sends an absolute correction word to the front end.
One visit is processed per 1.25 us dwell.

<img src="runs/009-release-1-1-layout.png" alt="Final layout, run 009" width="1000">

## Releases

| Release | Commit built | Run | Verdict | Record |
|---|---|---|---|---|
| 1.0 | `6f0be5b` | 007 | `SIGNOFF PASS` (28 checks), every project check passes | `0fcd12e`, declared in `5b8b3bd` |
| 1.1 | `588a17e` | 009 | `SIGNOFF PASS` (30 checks), every project check passes | `bab1b81`, declared in the commit that adds this row |

Release 1.1 gates the clock pin of each of the ten SRAMs with its own macro's access, which
takes the workload power from 67.96 to 36.72 mW, and keeps every target of release 1.0. It is
the layout of run 009, built by `make signoff` from a clean clone of commit `588a17e` with an
empty `build/`. The RTL is frozen again at commit `04fc31e` (the specification's RTL freeze gives
the reason). Every figure below comes from run 009 (`runs/009-release-1-1.rst`, the last row of
`runs/runs.csv`, and `runs/signoff.csv`), unless it names another run.

To rebuild a release, clone the repository, check out the commit below and run `make signoff`
with an empty `build/`. For release 1.0 that is `git checkout 5b8b3bd`, which builds the layout
of `6f0be5b` and holds its recorded figures, and for release 1.1 `git checkout 588a17e`, whose
`runs/signoff.csv` already holds the figures that run 009 compared against. `make signoff`
builds every stage to the GDS, runs the sign-off command and every project check, and prints one
line a check (47 minutes on four threads in run 009). `make views`
writes the hand-off views into `build/views/`. No tag marks a release; the table above does.

## Targets and results

| Target | Limit | Release 1.0 (run 007) | Release 1.1 (run 009) |
|---|---|---|---|
| last capture sample to `corr_valid` | at most 1,024 core cycles | 887 | 887 |
| core cycles per visit, back to back | at most 1,062 | 891 | 891 |
| power, workload run | at most 45 mW (release 1.1) | 67.96 mW | 36.72 mW |
| synthesized size | about 50,000 cells, ceiling 100,000 | 56,138 cells | 56,904 cells |
| die area | at most 27,430 um2 | 27,422 um2 | 27,422 um2 (231.88 x 118.26 um) |
| setup slack, both modes, slow corner | met | +56.1 ps | +51.6 ps |
| hold slack, both modes, fast corner | met | +11.1 ps | +9.9 ps |
| clock skew; port registers to the mean | 80 ps; 30 ps | 26.2 ps; 10.0 ps | 23.6 ps; 8.6 ps |
| insertion delay per domain | at most 350 ps | 282, 232, 248 ps | 324, 265, 233 ps |
| scheduled offsets | at most 150 ps, within 20 ps of plan | 18 of 18, all within 10 ps | 18 of 18, all within 8 ps |
| hold buffers | under 10% of cell area | 2.73% | 2.77% |
| SLVT cells | at most 25% | 0.00% | 4.57% |
| static IR drop | 2% per rail | 0.87% VDD, 0.72% VSS | 0.57% VDD, 0.32% VSS |
| DRC, LVS, routing | clean | 0 markers, clean, 0 markers | 0 markers, clean, 0 markers |
| coverage | 90% of lines and branches | 98.5%, 98.1% | 98.5%, 98.1% |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 15 of 20 | 26 of 30, 15 of 20 |
| outline, macro placement, pin order | as release 1.0 | | the same (floorplan check) |

The latency and visit figures are those of the testbench in sign-off's gate-level simulation of
the final netlist, which has no cell or wire delays, so it checks the netlist's cycles and not
its timing. Insertion delays are for `clk_core`, `clk_sample` and `clk_ring` from the project's
clock check.

## Power

The power is sign-off's figure for the testbench's `workload` run (two sweeps of 64 chains at
the dwell rate) at the typical corner. Sign-off records only the total, so the parts of release
1.0 come from its power check on the layout rebuilt from `5b8b3bd`, whose total equals run 007's.

| Figure (mW) | Release 1.0 | Release 1.1 |
|---|---|---|
| `power_mw` | 67.96 | 36.72 |
| `macro_power_mw` | 58.78 | 27.49 |
| `clock_power_mw` | 1.80 | 1.81 |
| `sequential_power_mw` | 3.30 | 3.31 |
| `combinational_power_mw` | 4.07 | 4.11 |
| `leakage_power_mw` | 1.31 | 1.34 |

Of the macro power, 24 mW is the specification's fixed figure (2 mW for each capture macro and
4 mW for each state macro). The rest is the kit's Liberty power of the fake SRAMs, almost all of
it clock transitions, so the SRAM figures are estimates. In the workload run the capture write
gates let 10.2% of the edges through, the capture read gates 5.9% and the state gates 0.18%
(`make gate_share`), half the plan's 21% and 12% for the capture gates, because each macro word
holds two samples and is written and read once for both.

## Size

The statement of work estimates the block at about 50,000 placed cells. The frozen RTL, with
`FMA_COUNT` at 1, synthesizes to 56,904 cells, 14% more. That is accepted, and nothing was padded
or cut to meet the estimate. The table compares the estimates of *Summerland-CAL architecture*,
Units, taken at one FMA, with the synthesized netlist (`build/synth/reports/cells_by_unit.txt`).

| Unit | Estimate | Synthesized | Difference |
|---|---|---|---|
| `cap_write` | 1,500 | 1,532 | +32 |
| `cap_read` | 800 | 959 | +159 |
| `corr_engine` | 24,000 | 22,508 | -1,492 |
| `ekf_engine` without its FMA | 8,000 | 22,231 | +14,231 |
| `fp_fma`, one | 6,000 | 3,895 | -2,105 |
| `corr_out` | 900 | 881 | -19 |
| `ring_node` | 3,000 | 4,463 | +1,463 |
| top level, `u_cap_ram`, `u_state_ram` and `u_reset` | none | 435 | +435 |
| total | 44,200 | 56,904 | +12,704 |

The filter accounts for the difference. Without its FMA, its sequencer, register file,
sine/cosine unit, converters and state memory port take 22,231 cells, where the estimate allowed
about 8,000. The FMA and the correlator come in under their estimates, and the ring node is 1,463
cells over. With two FMAs the first synthesis (run 002) gave 67,275 cells, so one FMA is the
count nearest 50,000, and the latency bound holds with it. The routed layout holds 66,631
cells, fill and taps left out, because of repair buffers and the clock trees.

## Status

Closed: specification, review table (DR-1 to DR-10, R2-1 to R2-6, DG-1 to DG-3), reference model,
RTL (frozen at `04fc31e`), self-checking testbench (eleven runs, locked since release 1.0, also
at gate level on the synthesized and final netlists), unit tests, the SRAM clock gates with a
check of each gate against its macro's access in every simulation, constraints of both modes
with every exception accounted for by crossing (`make exceptions`), the committed pin order
(`flow/pin_order.txt`, `doc/pin_order.rst`), the flow to a routed GDS with a routing ECO stage
that tunes the SRAM clock branches and repairs hold after them, the clock schedule (all 18 SRAM
clock offsets, measured at the macro pins behind the gates), enable timing of the gates by group
(`make gate_enable`), the flow's timing agreeing with sign-off's on hold, scan shift simulation
of the routed netlist (8 of 8 chains), four-state reset simulation (7 of 7), the hand-off views
with their read-back (reset ports included), and `make signoff` from a clean clone.
`signoff/pending` is empty.

Open and known weaknesses:

- The flow's extraction gives the nets 5 to 10% more capacitance than sign-off's, so the flow
  reads setup about 10 ps worse than sign-off on the same layout. Vias' resistance, coupling
  reach and exact pricing were tried and change nothing (run 005).
- After a visit whose delay lies beyond the capture window, a chain's gain estimate recovers
  over several visits, not at the next good one (no sign-off check measures it).
- The SRAMs are the kit's fake ones: typical-only Liberty, no layout. Their timing, power and
  drop are estimates, and the GDS holds their cells empty.
- The routing ECO can take a delay stage out of an SRAM clock branch, but no run has needed it,
  so that path is untried on a routed database. In runs 008 and 009 every branch was within
  10 ps of its target on the routed wires, so the ECO's hold repair after its clock edits had
  nothing to mend and is exercised only in that trivial case.
- The timing model's clock-to-output arcs leave the block's derate to the chip. Its reset ports
  have setup arcs only, and a chip-level reset bound must take the first synchronizer flop's
  clock arrival off (*Integration notes*, Hand-off views).
- The densest 10 um window of logic after routing is at the floorplan check's 60% limit, kept
  there by a partial blockage over the ring node's configuration registers during placement
  (run 008). A larger design change may need that region moved.

## Use

`make check` runs the unit tests, and `.ci/run` runs everything that CI checks. The flow's
targets are described in `doc/flow.rst`: `make synth`, `floorplan`, `place`, `cts`, `route`,
`eco` and `final`, the checks `make equiv`, `early`, `check_floorplan`, `clock_check`,
`gate_enable`, `hold_area`, `slvt_share`, `exceptions`, `scan_sim`, `xprop` and `gate_share`,
`make views`, `make layout_picture`, and `make signoff` for all of them. Build results go to
`build/`.

The project needs the machine's sign-off command, `signoff`, which judges every result
(`signoff run signoff/cal_tracker.toml`; the locked limits are
`signoff/cal_tracker.limits.toml`, and the project's configuration adds the 45 mW power goal and
a planted fault that holds SRAM clock gates open). The tools that run synthesis, layout,
simulation and equivalence, their versions and which step each runs are listed in
`tools/README.rst`. Verilator, OpenROAD and KLayout come from the machine's open tools.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst`, `doc/spec/` | specification, with the RTL freeze |
| `doc/interface.rst` | ports, registers, memories and ring commands |
| `doc/integration.rst` | integration notes: instantiation, clocks, resets, port budgets, supplies, scan, views |
| `doc/pin_order.rst` | every pin by side, in order, with layer and position (generated) |
| `doc/skew_schedule.rst` | every scheduled SRAM clock offset, planned and achieved in run 009 (generated) |
| `doc/flow.rst` | the physical design flow and its checks |
| `doc/design_review.rst` | review table and the runs that cover each finding |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the documents above |
| `rtl/` | SystemVerilog, one module per file; `rtl/ekf_program.sv` is generated from `ucode/` |
| `ucode/` | the filter's microsequence and its assembler |
| `model/` | bit-exact reference model and the testbench case generator |
| `tb/`, `tests/` | top-level testbench, unit tests, scan, four-state and gate share checks, planted faults, generated cases |
| `constraints/`, `flow/`, `tools/` | SDC per mode, layout scripts and settings, tool commands |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
