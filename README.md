# cal_tracker

`cal_tracker` is the array calibration tracker of a 64-transmitter radio unit, built for
ASAP7 at 850 MHz. A switch matrix connects one transmit chain at a time to the shared
feedback receiver. For each visit the block captures 512 samples of feedback and of the
reference tap, correlates them with a cubic Farrow interpolator at the chain's predicted
delay, runs one step of a four-state extended Kalman filter (gain, phase, delay, phase
drift) for that chain in FP32, and sends an absolute correction word to the front end.
One visit is processed per 1.25 us dwell.

<img src="runs/007-closure-release-layout.png" alt="Final layout, run 007" width="1000">

## Release 1.0

Release 1.0 is the layout of run 007, built by `make signoff` from a clean clone of commit
`6f0be5b` with an empty `build/`. The sign-off command passed (`SIGNOFF PASS`, 28 checks) and so
did every project check of the final layout. The RTL is frozen at commit `02f658d`. The tag
`v1.0` marks the commit that declares the release; it differs from `6f0be5b` only in documents
and run records, none of which a stage reads. Every figure below comes from run 007
(`runs/007-closure-release.rst`, last row of `runs/signoff.csv`).

To rebuild: `make signoff` builds every stage to the GDS, runs the sign-off command and every
project check, and prints one line a check (about 70 minutes on four threads from an empty
`build/`). `make views` writes the hand-off views into `build/views/`.

## Targets and results

| Target | Limit | Result |
|---|---|---|
| last capture sample to `corr_valid` | at most 1,024 core cycles | 887 |
| core cycles per visit, back to back | at most 1,062 | 891 |
| synthesized size | about 50,000 cells, ceiling 100,000 | 56,138 cells |
| die area | at most 27,430 um2 | 27,422 um2 (231.88 x 118.26 um) |
| setup slack, both modes, slow corner | met | +56.1 ps |
| hold slack, both modes, fast corner | met | +11.1 ps |
| clock skew; port registers to the mean | 80 ps; 30 ps | 26.2 ps; 10.0 ps |
| insertion delay per domain | at most 350 ps | 282, 232, 248 ps (project's clock check) |
| scheduled offsets | at most 150 ps, within 20 ps of plan | 18 of 18, all within 10 ps |
| hold buffers | under 10% of cell area | 2.73% |
| SLVT cells | at most 25% | 0.00% |
| static IR drop | 2% per rail | 0.87% VDD, 0.72% VSS |
| DRC, LVS, routing | clean | 0 markers, clean, 0 markers |
| coverage | 90% of lines and branches | 98.5%, 98.1% |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 15 of 20 |
| power, workload run | reported | 68.0 mW (estimate, see below) |

The latency and visit figures are those of the testbench on the final netlist of run 007, in
sign-off's gate-level simulation (`FIGURE` lines of `build/signoff/cal_tracker/gatesim/final/`):
887 core cycles at most from the last sample to `corr_valid`, and 891 core cycles a visit, the
same as on the RTL. That simulation has no cell or wire delays, so it checks the netlist's
cycles and not its timing. The power comes from sign-off's run of the testbench's `workload`
test (two sweeps of 64 chains at the dwell rate), of which the SRAMs take 58.8 mW through the
kit's fake SRAM models, so it is an estimate.

## Size

The statement of work estimates the block at about 50,000 placed cells. The frozen RTL, with
`FMA_COUNT` at 1, synthesizes to 56,138 cells, 12% more. That is accepted, and nothing was padded
or cut to meet the estimate. The table compares the estimates of *Summerland-CAL architecture*,
Units, taken at one FMA, with the synthesized netlist (`build/synth/reports/cells_by_unit.txt`).

| Unit | Estimate | Synthesized | Difference |
|---|---|---|---|
| `cap_write` | 1,500 | 1,535 | +35 |
| `cap_read` | 800 | 956 | +156 |
| `corr_engine` | 24,000 | 22,217 | -1,783 |
| `ekf_engine` without its FMA | 8,000 | 21,879 | +13,879 |
| `fp_fma`, one | 6,000 | 3,818 | -2,182 |
| `corr_out` | 900 | 875 | -25 |
| `ring_node` | 3,000 | 4,443 | +1,443 |
| top level, `u_cap_ram` and `u_reset` | none | 415 | +415 |
| total | 44,200 | 56,138 | +11,938 |

The filter accounts for the difference. Without its FMA, its sequencer, register file,
sine/cosine unit, converters and state memory port take 21,879 cells, where the estimate allowed
about 8,000. The FMA and the correlator come in under their estimates, and the ring node is 1,443
cells over. With two FMAs the first synthesis (run 002) gave 67,275 cells, so one FMA is the
count nearest 50,000, and the latency bound holds with it. The routed layout holds 65,446 cells,
fill and taps left out, because of repair buffers and the clock trees.

## Status

Closed: specification, review table, reference model, RTL (frozen), self-checking testbench
(eleven runs, also at gate level on the synthesized and final netlists), unit tests, constraints
of both modes with every exception accounted for by crossing (`make exceptions`), the committed
pin order (`flow/pin_order.txt`, `doc/pin_order.rst`), the flow to a routed GDS with a routing
ECO stage, the clock schedule (all 18 SRAM clock offsets), the flow's timing agreeing with
sign-off's on hold, scan shift simulation of the routed netlist (8 of 8 chains), four-state reset
simulation (7 of 7), the hand-off views with their read-back, and `make signoff` from a clean
clone. `signoff/pending` is empty.

Open and known weaknesses:

- The flow's extraction gives the nets 5 to 10% more capacitance than sign-off's, so the flow
  reads setup about 8 ps worse than sign-off on the same layout (hold within 1.6 ps). Vias'
  resistance, coupling reach and exact pricing were tried and change nothing (run 005).
- After a visit whose delay lies beyond the capture window, a chain's gain estimate recovers
  over several visits, not at the next good one (no sign-off check measures it).
- The SRAMs are the kit's fake ones: typical-only Liberty, no layout. Their timing, power and
  drop are estimates, and the GDS holds their cells empty.
- The routing ECO can take a delay stage out of an SRAM clock branch, but no run has needed it
  yet, so that path is untried on a routed database. The ECO does not repair hold itself.
- The timing model's clock-to-output arcs leave the block's derate to the chip, and its reset
  ports are not compared with flat timing (*Integration notes*, Hand-off views).

## Use

`make check` runs the unit tests, and `.ci/run` runs everything that CI checks. The flow's
targets are described in `doc/flow.rst`: `make synth`, `floorplan`, `place`, `cts`, `route`,
`eco` and `final`, the checks `make equiv`, `early`, `check_floorplan`, `clock_check`,
`hold_area`, `slvt_share`, `exceptions`, `scan_sim` and `xprop`, `make views`,
`make layout_picture`, and `make signoff` for all of them. Build results go to `build/`.

The project needs the machine's sign-off command, `signoff`, which judges every result
(`signoff run signoff/cal_tracker.toml`; the locked limits are
`signoff/cal_tracker.limits.toml`). The tools that run synthesis, layout, simulation and
equivalence, their versions and which step each runs are listed in `tools/README.rst`.
Verilator, OpenROAD and KLayout come from the machine's open tools.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst`, `doc/spec/` | specification, with the RTL freeze |
| `doc/interface.rst` | ports, registers and ring commands |
| `doc/integration.rst` | integration notes: instantiation, clocks, resets, port budgets, supplies, scan, views |
| `doc/pin_order.rst` | every pin by side, in order, with layer and position (generated) |
| `doc/skew_schedule.rst` | every scheduled SRAM clock offset, planned and achieved in run 007 (generated) |
| `doc/flow.rst` | the physical design flow and its checks |
| `doc/design_review.rst` | review table and the runs that cover each finding |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the documents above |
| `rtl/` | SystemVerilog, one module per file; `rtl/ekf_program.sv` is generated from `ucode/` |
| `ucode/` | the filter's microsequence and its assembler |
| `model/` | bit-exact reference model and the testbench case generator |
| `tb/`, `tests/` | top-level testbench, unit tests, scan and four-state checks, generated cases |
| `constraints/`, `flow/`, `tools/` | SDC per mode, layout scripts and settings, tool commands |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
