023: release run of 2.2 with the outputs buffered, stopped
==========================================================

This run took commit ``a8c8582``, which buffers every output port at its pin to mend the views
check that failed in run 022, through ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
with an empty ``build/`` and ``HOME``, on eight threads, from 22:35:25 UTC on 25 December. It was
stopped during the sign-off command of the 1,000 MHz grade, after 16 of its checks had passed
(lock to power), because the placement that it built would fail CI.

::

   floorplan: cells 8883.0 um2, macros 5359.4 um2, core 227.56 x 113.94 um (422 rows), utilization 54.9%
   [INFO RSZ-0028] Inserted 104 BUFx3_ASAP7_75t_L output buffers.
   windows: 1033 logic cells moved out of windows over 57%, densest window 64.9% at (9 0)
   final: worst setup slack 19.6 ps, total 0.0 ps
   final: worst hold slack 17.6 ps

The same commit built in the working tree gave the same final DEF, on which ``make views`` passed
65 of 65 (the scan ports' model within 0.51 ps of flat timing) and the floorplan check passed on
the final DEF (densest window 59%). The placed DEF, which CI's floorplan check reads, held a window
at (92, 2) at 65%: the outputs were buffered before the timing-driven placement, which moved with
the 104 new cells, and the placement's spreading found every window within reach at 55% or more.

Fix: the outputs are buffered right after the timing-driven placement (``d7ab839``), so that the
placement is run 022's and the buffers are legalized at their pins. Run 024 takes it.

The layout picture beside this record, ``023-release-2-2-output-buffers-layout.png``, was drawn
from the run's final DEF by ``make layout_picture`` in the clone.
