006: first make signoff from a clean clone
==========================================

This run was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``c759028``, with an
empty ``build/``, on four threads. It built every stage to the GDS (the routing ECO included) and
ran the sign-off command in full, which passed (``SIGNOFF PASS``, 27 checks, the lock check not
applicable because the clone stood apart from the locked limits' folder). The project's checks
then passed but one.

Failing check
-------------

The floorplan check, run on the final DEF for the first time, failed its routing-layer item::

   FAIL  routing layers   cap_fb_data[0] is routed before the router; cap_fb_data[10] is routed ...
   12 passed, 1 failed

The item was written for the placed DEF, where a signal wire means a route made before the
router. On a routed DEF every signal net has one. The check now takes ``CHECK_ROUTED=1``, which
``make signoff`` sets: the item then reads the DEF's routed wires and fails on a signal wire above
M7. It passed on this run's final DEF and failed on a copy with one M5 segment moved to M8
(commit ``1bea338``).

Result
------

The layout is bit for bit the one of run 007, which was built again from a clean clone of the
fixed commit: the synthesized netlist, the final DEF and the final netlist are equal. Its figures
are given in run 007's record. The SRAM clock ECO worked on a routed database here for the first
time: the four feedback read clocks came 12 to 13 ps early on the extracted wires, and the ECO
added one delay stage to each, resized the leaves and routed the changed nets without a marker.
