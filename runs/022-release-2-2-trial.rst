022: first release run of 2.2
=============================

This is the first release run of 2.2 at commit ``a0279bf``: ``make signoff SIGNOFF_ARGS=--record``
in a fresh clone, an empty ``build/`` (a link to an empty folder under ``/var/cache``) and an empty
``HOME``, beside the locked limits, on eight threads. It ran from 21:08:53 to 22:20:18 UTC on 25
December (71 minutes). A first start at ``85abc99`` stopped at the spare cells in 95 s, because
that commit had taken the functional ECO's make include, which holds the spare cells' settings, out
of the Makefile; ``a0279bf`` keeps it.

Release 2.2 changes the RTL (the outlier gate's chain states, the step bound replaced by the check,
the readback's valid bit) and is laid out anew on release 1.0's outline, macro placement and pin
order.

::

   floorplan: cells 8883.0 um2, macros 5359.4 um2, core 227.56 x 113.94 um (422 rows), utilization 54.9%
   final: worst setup slack 21.0 ps, total 0.0 ps
   final: worst hold slack 18.0 ps
   signoff: PASS cal_tracker_1ghz, SIGNOFF PASS cal_tracker_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: PASS cal_tracker, SIGNOFF PASS cal_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: PASS clock_check ... signoff: PASS exceptions_850 (12 checks)
   signoff: FAIL views, log in build/signoff/logs/views.log
   signoff: a check fails

Both configurations give ``SIGNOFF PASS``, and twelve of the thirteen project checks pass. The
views check fails on one of its 65 read-backs, the timing model of the slow corner against flat
timing of the final layout::

   FAIL  scan_out*: clock-to-output at 8 ports within 1.584 ps of flat timing (limit 1.0), worst at scan_out[5] max fall (flat 674.707, model 673.123 ps)

Cause
-----

Scan chain 5 ends in the FMA, in the north half of the core, and its port lies on the south edge.
The placement repair drove the port through three inverters, and the last one sits far from the
pin: its wire to ``scan_out[5]`` takes 13.8 ps of the path and turns the slew from 76 to 84 ps.
The model's clock-to-output table cannot follow that wire's delay between its load points, so the
model reads 1.6 ps less than flat timing. ``scan_out[4]``, whose last wire takes 4.5 ps, is within
0.5 ps. The flow buffered every input at its pin but no output.

Fix: the placement stage buffers the outputs at their pins too, so that no port wire reaches
logic directly in either direction. Run 023 buffered them before the timing-driven placement and
was stopped (its own record); run 024 buffers them right after it.

Figures
-------

Sign-off's figures of this layout (not recorded in ``runs/signoff.csv``, because the run did not
pass), for comparison with run 023:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,000 MHz
     - 850 MHz
   * - setup, hold (ps)
     - +26.4, +12.6
     - +202.9, +12.6
   * - power (mW)
     - 37.64
     - 37.19
   * - latency, visit (core cycles)
     - 831, 1,043
     - 828, 887
   * - mutants by the locked bench alone
     - 83.3% (25 of 30)
     - 86.7% (26 of 30)

Synthesis gave 58,089 cells, sign-off counted 70,880 placed cells, cell area
9,957.2 um2 and wire 557,560 um. The clock check gave ``clk_core`` insertion 332.4 ps and skew
25.3 ps, the hold buffers 3.01% of the cell area, SLVT 1.20% of the cells. Bench 17 of 17,
gate-level simulation 24 of 24 and faults passed at both grades; the survivors of the mutant check
are release 2.0's seven (21 and 26 of all, 95, 102, 103, 104 and 105 of control).

The layout picture beside this record, ``022-release-2-2-trial-layout.png``, was drawn after the
run by ``make layout_picture`` in the clone.
