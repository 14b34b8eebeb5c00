# cal_tracker

`cal_tracker` is the array calibration tracker of a 64-transmitter radio unit, built for
ASAP7 at 850 MHz. A switch matrix connects one transmit chain at a time to the shared
feedback receiver. For each visit the block captures 512 samples of feedback and of the
reference tap, correlates them with a cubic Farrow interpolator at the chain's predicted
delay, runs one step of a four-state extended Kalman filter (gain, phase, delay, phase
drift) for that chain in FP32, and sends an absolute correction word to the front end.
One visit is processed per 1.25 us dwell.

<img src="runs/003-first-route-routed.png" alt="Routed layout, run 003" width="480">

The design is **not signed off**. It has been routed to GDS once (run 003), and the whole
sign-off run on that layout failed on the checks listed under Status. Every miss stands in
`signoff/pending` with its figure and cause.

## Targets and results

Layout figures are from run 003, which was built from the RTL of commit `3c01982`.
Testbench figures are from the sign-off command's bench check at commit `02f658d` and later.
Records of each run are in `runs/`.

| Target | Limit | Result | Source |
|---|---|---|---|
| last capture sample to `corr_valid` | at most 1,024 core cycles | 886 | bench, largest of eleven runs |
| core cycles per visit, back to back | at most 1,062 | 891 | bench run `saturation` |
| filter busy time per visit | at most 875 core cycles | 870 | filter unit test, `FMA_COUNT` = 1 |
| synthesized size | about 50,000 cells, ceiling 100,000 | 56,427 cells | run 003 |
| setup slack, both modes, slow corner | met | +60.7 ps | run 003, sign-off |
| hold slack, both modes, fast corner | met | +21.5 ps | run 003, sign-off |
| clock skew, port registers to the mean | 80 ps; 30 ps | 44.8 ps; 22.6 ps | run 003, sign-off |
| insertion delay per domain | at most 350 ps | 319, 272, 227 ps | run 003, project's clock check on sign-off parasitics |
| scheduled offsets | at most 150 ps, within 20 ps of plan | capture write clocks 23 to 55 ps off plan | run 003, pending |
| hold buffers | under 10% of cell area | 10.98% | run 003, pending |
| SLVT cells | at most 25% | 3.26% | run 003, project's SLVT check (repair after routing) |
| utilization at the floorplan | 54% | 54.0% | floorplan check |
| static IR drop | 2% per rail | 2.51% VDD, 2.74% VSS | run 003, pending |
| DRC | no class beyond a stock block's | 490 markers in the grid's stacked vias | run 003, pending |
| LVS | clean | 4 shorts at two macro pin edges | run 003, pending |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | sign-off mutant check |
| coverage | 90% of lines and branches | 98.5%, 98.1% | sign-off coverage check |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the bit-exact reference model (`model/`), the full-size RTL with
`FMA_COUNT` = 1, the self-checking testbench, whose eleven runs all pass in the sign-off
command's bench check, the mutant and coverage bars, unit tests of every unit, the
constraints of both modes, the flow to a routed GDS, equivalence of the placed netlist with
the RTL, the early sign-off, the floorplan and scan check, the scan shift simulation of the
placed netlist and of the routed netlist of commit `9ad1405` (eight chains pass), and the
four-state reset simulation.

Open, each in `signoff/pending` unless said otherwise:

- Gate-level simulation: `reset_min` fails on the synthesized netlist, where the east outputs
  change without `corr_valid` 38 ns after the start, and seven runs fail on the final netlist
  with the ring output reading zero. The cause is not found.
- Routing: 16 router markers and 5 shorts at the pin edges of the slot-0 capture macros and
  of `u_state_ram.u_macro0`, which also give 4 LVS shorts.
- DRC: the power grid's stacked vias from M9 to M6 break V6 spacing and M7 width.
- IR drop over 2%, because the capture macros are fed only by the M5 straps over them.
- 48 input ports reach logic without a buffer.
- The capture write clocks' early offset misses its plan by more than 20 ps, and hold
  buffers take 10.98% of the cell area.
- No record figures (`runs/signoff.csv`) yet.
- After a visit whose delay lies beyond the capture window, a chain's gain estimate is left
  far off and recovers over several visits, not at the next good one (not in the pending list,
  because no check of the sign-off command measures it).
- The RTL is not frozen yet.

## Use

`make check` runs the unit tests, and `.ci/run` runs everything that CI checks. The flow's
targets are described in `doc/flow.rst`: `make synth`, `floorplan`, `place`, `cts`, `route`
and `final`, and the checks `make equiv`, `early`, `check_floorplan`, `clock_check`,
`hold_area`, `slvt_share`, `scan_sim` and `xprop`. Build results go to `build/`.

The project needs the machine's sign-off command, `signoff`, which judges every result
(`signoff run signoff/cal_tracker.toml`; the locked limits are
`signoff/cal_tracker.limits.toml`). The tools that run synthesis, layout, simulation and
equivalence, their versions and which step each runs are listed in `tools/README.rst`.
Verilator, OpenROAD and KLayout come from the machine's open tools.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, flow, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/ekf_program.sv` is generated from `ucode/` |
| `ucode/` | the filter's microsequence and its assembler |
| `model/` | bit-exact reference model and the testbench case generator |
| `tb/`, `tests/` | top-level testbench, unit tests, scan and four-state checks, generated cases |
| `constraints/`, `flow/`, `tools/` | SDC per mode, layout scripts and settings, tool commands |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
