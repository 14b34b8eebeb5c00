012: release 1.2 folded into the sources
========================================

Release 1.2 was built as a patch on the frozen sources. This run folded that patch into
``rtl/``, ``ucode/``, ``model/``, ``tb/`` and ``tests/`` (commit ``779126d``) and checked the
result against what release 1.2's own run built. The reference is the build folder of run 011,
made from a clean clone of ``509b0bd``: its patched copy of the sources and its synthesis of the
patched RTL.

Files
-----

``git apply`` of the patch gave 47 files. Compared with ``diff -r`` against run 011's patched copy,
every file under ``rtl/``, ``ucode/``, ``model/``, ``tb/`` and ``tests/`` is equal, and none is
missing on either side. ``design.json`` differs only in the paths of the copy (its files, bench
files and model) and names the same twelve bench runs. The testbench and the cases also equal
the lock, which now holds release 1.2's testbench.

Synthesis
---------

The folded RTL was synthesized by the flow at ``779126d`` (constraints of release 1.2, 1.176 ns)
and proved against run 011's synthesis of the patched RTL with ``make netlist_equiv
REFERENCE_NETLIST=...`` (scan outputs off both netlists, ``scan_en`` held low, registers matched
by function), on eight threads in about four minutes::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0
   compare points: 21,041 common

.. list-table:: Synthesized cells
   :header-rows: 1

   * - Netlist
     - Cells
   * - run 011, patched RTL, operators built as release 1.1's synthesis built them
     - 57,722
   * - folded RTL, synthesis of its own
     - 57,927

The two netlists differ in form, because run 011's synthesis reused release 1.1's operators, so
the proof is by function and not by structure.

What was not run: the unit tests of the folded sources ran (``make check``, 8 passed), but the
sign-off bench of the folded sources at 850 MHz ran only as part of later runs.
