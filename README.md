# cal_tracker

`cal_tracker` is the array calibration tracker of a 64-transmitter radio unit, built for
ASAP7 at 850 MHz. A switch matrix connects one transmit chain at a time to the shared
feedback receiver. For each visit the block captures 512 samples of feedback and of the
reference tap, correlates them with a cubic Farrow interpolator at the chain's predicted
delay, runs one step of a four-state extended Kalman filter (gain, phase, delay, phase
drift) for that chain in FP32, and sends an absolute correction word to the front end.
One visit is processed per 1.25 us dwell.

<img src="runs/004-grid-taps-eco-routed.png" alt="Routed layout, run 004" width="480">

The layout of run 004 passes the whole sign-off (`SIGNOFF PASS`, 28 checks passed, record
written to `runs/signoff.csv`). The RTL is frozen at commit `02f658d`. Layout figures below are
from run 004, built with the flow of commit `635c13f`; bench, coverage and mutant figures are
from the same sign-off run.

## Targets and results

| Target | Limit | Result |
|---|---|---|
| last capture sample to `corr_valid` | at most 1,024 core cycles | 887 |
| core cycles per visit, back to back | at most 1,062 | 891 |
| synthesized size | about 50,000 cells, ceiling 100,000 | 56,138 cells |
| setup slack, both modes, slow corner | met | +56.1 ps |
| hold slack, both modes, fast corner | met | +7.6 ps |
| clock skew; port registers to the mean | 80 ps; 30 ps | 45.7 ps; 27.7 ps |
| insertion delay per domain | at most 350 ps | 329, 247, 240 ps (project's clock check) |
| scheduled offsets | at most 150 ps, within 20 ps of plan | 13 of 18 within 20 ps (pending) |
| hold buffers | under 10% of cell area | 2.94% |
| SLVT cells | at most 25% | 1.84% |
| static IR drop | 2% per rail | 0.96% VDD, 0.72% VSS |
| DRC, LVS, routing | clean | 0 markers, clean, 0 markers |
| coverage | 90% of lines and branches | 98.5%, 98.1% |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 15 of 20 |

## RTL freeze

The RTL is frozen at commit `02f658d`. Its scan netlist has 56,138 cells of 8,640.8 um2, and with
the macros' 5,359.4 um2 the 54% utilization gives a core of 227.56 x 113.94 um and a die of
231.88 x 118.26 um (`doc/plan.rst`, RTL freeze). A later RTL change needs a reason from a report,
a review or a failing test. Coverage is part of CI from the freeze on.

## Status

Closed: specification, review table, reference model, RTL (frozen), self-checking testbench
(eleven runs, also at gate level on the synthesized and final netlists), unit tests, constraints
of both modes, the flow to a routed GDS with a routing ECO stage, scan shift simulation (eight
chains pass on the routed netlist of run 004), four-state reset simulation (7 of 7), and the
whole sign-off of run 004.

Open:

- The project's clock schedule check misses five of 18 SRAM clock offsets by more than 20 ps
  (in `signoff/pending` as `clock_schedule`).
- Hold at sign-off is +7.6 ps on one scan path, a narrow margin.
- After a visit whose delay lies beyond the capture window, a chain's gain estimate recovers
  over several visits, not at the next good one (no sign-off check measures it).
- The place-and-route tool's in-session extraction reads the clock trees 40 to 60% faster than
  the same parasitics read back from SPEF; the clock check and the ECO stage read SPEF.
- CI with coverage added was not rehearsed in a clean clone before landing.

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
