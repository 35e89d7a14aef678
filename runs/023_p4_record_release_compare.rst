.. ----------------------------------------------------------------------------
.. 023_p4_record_release_compare.rst    Derivative recorded; 1.3 unchanged
.. ----------------------------------------------------------------------------

========================================================================
Run 023: the derivative's recorded sign-off, release 1.3 unchanged
========================================================================

This run signed off the derivative's layout of run 022 with ``--record``,
and rebuilt the four released configurations from this branch to compare
them with a build of the release commit. Both ran on the working tree of
commit 6aaf1e2, whose flow, RTL and testbench are those of the commits
that follow it.

Recorded sign-off
=================

``make DERIVATIVE=p4 signoff-run SIGNOFF_FLAGS=--record`` signed off the
layout of run 022 unchanged and wrote the derivative's rows into
runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS segrel_lir_p4: 30 passed; not applicable: frozen, antenna, levels, record
   record       16 figures were written to runs/signoff.csv, not compared

The figures are run 022's: setup +35.6 ps in func and +92.2 ps in shift at
SS, hold +9.8 ps at FF, 1.02% of static drop, 57.9 mW, both planted faults
of the wrapper caught and every mutant caught.

Release 1.3 unchanged
=====================

The release commit 1ddb3f2 was cloned into a folder of its own and built
there from an empty build folder (``make finish`` for each grade's base and
ECO 1, eight threads). ``make release-compare RELEASE_BUILD=DIR`` then
rebuilt the four released configurations in this branch's build folder,
from its Makefile, flow scripts, synthesis script, RTL and ECO patches, and
compared the synthesized netlist, the final DEF and the final netlist of
each by content (scripts/compare_builds.sh).

.. code-block:: text

   configuration      product    reference        build            result
   flow               1_synth.v  6dcb5aa0735e32af 6dcb5aa0735e32af equal
   flow               final.def  9a90b2f769a5542a 9a90b2f769a5542a equal
   900ps/flow         final.def  b3f9aefe92adbad9 b3f9aefe92adbad9 equal
   eco1/flow          1_synth.v  75bedd95f0604952 75bedd95f0604952 equal
   900ps/eco1/flow    final.def  583a96cab9cae7e6 583a96cab9cae7e6 equal
   COMPARE PASS: 12 files equal

The table below gives what changed in files that the released
configurations read, and what kept their products equal.

=================================  =========================================
Change                             Why the released products stay equal
=================================  =========================================
lir_pkg.sv takes PROFILES from     No released design file defines it
LIR_PROFILES                       
Synthesis reads +define+ lines     rtl/files.f has none
Pin pitches and the side pins'     The settings give the base's pitches, and
centre from the settings           the band of a base is its core
Floorplan, spare grid and probe    Used only where the settings name a macro
columns for a macro row            row
Macro orientations of the later    The settings give the base's list
stages from the settings
The testbench, the model and ECO   Read by the benches alone
1's bench patch
=================================  =========================================

``make release-compare-fail`` adds one line to a copy of the 900 ps ECO's
final DEF, and the comparison fails on it with "COMPARE FAIL: 1 of 12
files differ".

Not checked
===========

The views and the GDS of the released configurations were not compared,
since the comparison holds the netlists and the DEFs, and the
views follow from them. The released configurations were not signed off
again in this run.
