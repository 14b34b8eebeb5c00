005: wires for the timer and early SRAM clock branches
======================================================

This run rebuilt the clock trees, routing, ECO and final stages of run 004's placement (RTL
``02f658d``, the pin placer's pin order) with the flow of commit ``d0b59f9``, in a scratch build
folder, and ran the project's clock check on it. The sign-off command was not run on it. It
decided two changes that the closure run carries.

Wires for the timer
-------------------

The route stage's hold (-13.6 ps) differed from sign-off's (+7.6 ps) on the same layout. Timing the
final database of run 004 in one session showed the cause. Extraction alone hands the timer
nothing, so a session that extracts and then times reads the design with no wire parasitics at
all. It gave exactly what a session with no parasitics gives, at both corners. The route stage's
repair was unaffected, since the repair extracts for its own timer, but every stage report, the
final stage's report and the SDC's port budgets, which count from the clock arrivals when the SDC
is read, used wire-free clocks. The flow now writes each extraction as SPEF and reads it back for
every corner.

.. list-table::
   :header-rows: 1

   * - Final database of run 004
     - setup, slow (ps)
     - hold, fast (ps)
   * - extraction alone, as the flow timed it
     - +116.1
     - -13.6
   * - no parasitics at all
     - +116.1
     - -13.6
   * - extraction written as SPEF and read back
     - +44.2
     - +8.1
   * - sign-off's own SPEF read into the same session
     - +55.9
     - +7.7
   * - sign-off
     - +56.1
     - +7.6

Hold now agrees within 0.5 ps. Setup reads 12 ps worse than sign-off, which is on the safe side.
Comparing the two SPEF files net by net, the flow's extraction gives nets 5% (large nets) to 9%
(small nets) more capacitance than sign-off's. Setting the vias' resistance, a wider coupling
reach and exact pricing each left the figures unchanged, so the rest is the difference between
the two extraction engines. The worst hold path of run 004 (+7.6 ps, a scan path between
neighbours in one ``u_cap_write`` chain) now reads +8.1 ps in the flow, so the repair margins of
10 ps after the trees and 15 ps after routing are met on the same wires as sign-off's. The hold
that the final stage of this run reports is +17.1 ps.

SRAM clock branches
-------------------

In run 004 the SRAM clock taps could only choose among the nets of the register tree. The write
clocks of the far feedback macros then came 30 ps late, and the slot-0 read clocks 25 ps early,
since nothing added or removed delay. Each clock's SRAM pins now have a branch of their own from
the port: a trunk buffer, a cluster buffer amid each group of pins and a leaf buffer at each pin,
with ``BUFx2`` stages in front of the leaf. With the largest leaves, the capture write clocks
still arrived 49 ps after their target on the placement's wires, because the wire from the port
to the far capture macros is about 200 um long. The ``clk_sample`` register tree therefore
starts four delay stages after its port, which moves its mean arrival from 215 to 281 ps on the
placement's wires and leaves insertion well under 350 ps.

Project clock check on the final SPEF::

   clock: clk_core, 7267 registers, mean arrival 291.1 ps, 283.3 to 303.1 ps
   clock: PASS capture_read u_cap_ram.g_slot[0].g_half[0].u_fb/rclk offset -62.8 ps, plan -60 ps
   clock: PASS state_macros u_state_ram.u_macro0/clk offset -98.4 ps, plan -100 ps
   clock: clk_sample, 677 registers, mean arrival 267.3 ps, 259.9 to 274.6 ps
   clock: PASS capture_write u_cap_ram.g_slot[0].g_half[0].u_fb/wclk offset -62.9 ps, plan -60 ps
   clock: PASS capture_write u_cap_ram.g_slot[1].g_half[1].u_ref/wclk offset -66.8 ps, plan -60 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - SRAM clock offsets within 20 ps of plan
     - 13 of 18
     - 18 of 18
   * - largest miss of plan (ps)
     - 31.2
     - 6.8
   * - insertion clk_core, clk_sample, clk_ring (ps)
     - 329, 247, 240
     - 303, 275, 242
   * - skew among unscheduled sinks (ps)
     - 46
     - 20, 15, 9
   * - setup, flow's SPEF, slow (ps)
     - +44.2
     - +43.1
   * - hold, flow's SPEF, fast (ps)
     - +8.1
     - +17.1

Every pin was within the ECO's 10 ps, so the ECO changed no branch. Its tuning was run once more
with a tolerance of 3 ps on this run's routed database, in a scratch folder, to see it work: in
three rounds it resized the leaves of the pins that missed by over 3 ps, routed the changed nets
again without a marker, and left every pin within 7 ps of its target. It added no stage, because
every miss was under the 10 ps from which a stage is added, so the adding and removing of stages
on a routed database is still unexercised. That run is not part of the flow.

Not run
-------

The sign-off command did not run on this layout. Pin order, exceptions and the closure run's
figures are in run 007.
