.. ----------------------------------------------------------------------------
.. 027_release_1_5.rst    Release run of 1.5, five configurations
.. ----------------------------------------------------------------------------

==============================================
Run 027: release 1.5, five configurations
==============================================

Release 1.5 lays out the five configurations of release 1.4 again to the
design-rule limits, with the capture mode, the new timing models and the
derivative's own name. This run started from a clean clone of commit
bb3f555 with an empty build folder and the locked limits present. It ran
``make signoff SIGNOFF_FLAGS=--record``, which built and signed off both
grades' bases, each ECO on the base it had just built and the derivative
last, ran every project check and record on each layout and renewed
runs/signoff.csv, and then ``signoff run CONFIG -j 8 --release`` for each
configuration in turn. CI (``make ci``) ran on another clean clone of the
same commit beside it.

Verdicts
========

``make signoff`` took 93 minutes 39 seconds at eight threads and eight
sign-off jobs. Its closing summary follows.

.. code-block:: text

   Configurations
   OPEN   1000ps         MAKE SIGNOFF OPEN: 1 open, all listed in signoff/pending or the sign-off's own rows
   OPEN   1000ps_eco1    MAKE SIGNOFF OPEN: 1 open, all listed in signoff/pending or the sign-off's own rows
   PASS   900ps          MAKE SIGNOFF PASS
   FAIL   900ps_eco1     MAKE SIGNOFF FAIL: 1 failed, 0 open
   PASS   p4             MAKE SIGNOFF PASS
   MAKE SIGNOFF FAIL: 1 of 5 configurations failed

The sign-off command passed in every configuration.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS segrel_lir_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS segrel_lir_900ps: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS segrel_lir_900ps_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS segrel_lir_p4: 30 passed; not applicable: frozen, antenna, levels, record

The open item is the 1000 ps base's post-CTS slack correlation
(signoff/pending, runs/026), -54.0 ps on the base and -55.1 ps on its ECO.
The failure of the 900 ps ECO was the project's floorplan check, whose
chain trace stopped at a CKINVDCx20 that the repair had put between two
flops of chain 3:

.. code-block:: text

   FAIL  scan chains: chain 3 is broken at u_table_engine.g_data[2].data_word[21]$_SDFF_PP0_ SI

The chain was whole, since the scan shift simulation through every chain
passed on the same layout. The trace took BUF, HB and INV cells only, and
was corrected to take the kit's CKINV cells too (commit 901efc8, a change
of scripts/check_floorplan.py alone). The corrected check was then run in
the release clone on the release run's layouts, with the command line of
the make rule, and passed on every configuration, the 900 ps ECO among
them:

.. code-block:: text

   PASS  scan chains: 9 chains, core 632 to 633 flops, ring 144, 5207 flops connected
   9 passed, 0 failed

Every other project check passed in each configuration. The derivative's
lines are below, the proofs of its renamed views among them.

.. code-block:: text

   GDS XOR PASS: build/p4/views/segrel_lir_p4.gds (segrel_lir_p4) equals build/p4/flow/final.gds (segrel_lir) flat, 42 layers, ...
   NETLIST EQUIV PASS: build/p4/views/segrel_lir_p4.v (segrel_lir_p4) equals build/p4/flow/final.v (segrel_lir) register by register
   CLOCK TREE PASS: 9 corner and mode sessions
   SLVT PASS: 6.17%, cap 25%
   UTILIZATION PASS: starting 51.91%, target 52% +/- 1 point
   RC CORRELATION PASS: M2 to M7 within 10% in R and C
   SLACK CORRELATION PASS: post-CTS is -7.0 ps from sign-off, limit 25 ps
   VIEWS READBACK PASS: 13 views in views/p4 read back

The release runs, one after the other in the order below, took 13 to 16
minutes each (753 to 944 s) and gave the lines below. Their record checks
passed against the renewed runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_900ps: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_900ps_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_p4: 31 passed; not applicable: frozen, antenna, levels

Before and after
================

The figures of release 1.4 (run 025) and of this run for each configuration
are below. Area is the standard-cell area without taps and fill, and power
is the sign-off's at the workload, TT.

=====================  ========  ========  =========  =========  ========  ========  =======  =======
Configuration          Cells     Cells     Area 1.4   Area 1.5   Setup     Setup     Hold     Hold
                       1.4       1.5       (um2)      (um2)      1.4 (ps)  1.5 (ps)  1.4      1.5
=====================  ========  ========  =========  =========  ========  ========  =======  =======
segrel_lir             27,962    32,742    4,577.9    4,950.2    +57.8     +80.5     +7.8     +10.0
segrel_lir_eco1        27,962    32,742    4,577.9    4,950.2    +57.8     +81.6     +7.8     +10.0
segrel_lir_900ps       28,083    34,444    4,588.6    5,097.5    +41.8     +28.1     +4.8     +10.1
segrel_lir_900ps_eco1  28,083    34,444    4,588.6    5,097.5    +41.8     +27.7     +4.7     +10.1
segrel_lir_p4          22,772    29,075    3,690.3    4,250.9    +51.0     +33.0     +9.1     +8.3
=====================  ========  ========  =========  =========  ========  ========  =======  =======

The limits added 4,780 to 6,361 cells (8.1% of the area at 1000 ps, 11.1% at
900 ps and 15.2% on the derivative) and 0.0, 0.5 and 0.5 mW of power (57.0,
60.6 and 58.5 mW). The transition record of each final layout at SS
(``make drv-report``, sign-off parasitics) gave the bands below, against
those of run 025 in runs/026.

=====================  =========  =========  ==========  ==========  ========  =========
Configuration          Data pins  Data pins  Worst data  Worst data  Nets      Worst
                       > 150 ps   > 150 ps   1.4 (ps)    1.5 (ps)    > 60 fF   clock pin
                       1.4        1.5                                1.5       1.5 (ps)
=====================  =========  =========  ==========  ==========  ========  =========
segrel_lir             3,173      0          348.3       130.1       0         53.0
segrel_lir_eco1        3,191      0          351.0       130.1       0         53.0
segrel_lir_900ps       2,577      0          313.8       122.2       0         50.5
segrel_lir_900ps_eco1  2,593      0          313.8       122.2       0         50.8
segrel_lir_p4          4,025      0          310.6       126.4       0         42.1
=====================  =========  =========  ==========  ==========  ========  =========

No data net drives more than 32 inputs, and the clock-path check found
every clock-network pin within 60 ps at SS, TT and FF in func, shift and
capture.

Capture
=======

``make mode-endpoints`` found in each configuration 4 checks that capture
alone times, all removal at the clear pins of the two reset
synchronizers, and no setup or hold endpoint that only capture times. The
worst of them at FF was +44.6 ps (1000 ps), +43.5 ps (its ECO), +72.3 ps
(900 ps), +72.5 ps (its ECO) and +18.8 ps (derivative). Capture's setup
and hold at SS and FF passed in the sign-off of every configuration, and
its crossings with the ring reset's capture entries.

Release comparison
==================

The synthesized netlists equal those of release 1.4, and every layout
file differs, as the release reads. ``scripts/compare_builds.sh``, the
comparison of ``make release-compare``, was run on this build against the
build of run 025 without the rule's finish targets, which the build had
just made, and gave the lines below.

.. code-block:: text

   flow               1_synth.v  6dcb5aa0735e32af 6dcb5aa0735e32af equal
   900ps/flow         1_synth.v  e21aa937248c4773 e21aa937248c4773 equal
   eco1/flow          1_synth.v  75bedd95f0604952 75bedd95f0604952 equal
   900ps/eco1/flow    1_synth.v  6ce384004a9f894c 6ce384004a9f894c equal
   p4/flow            1_synth.v  6bfe96aba1dc2426 6bfe96aba1dc2426 equal
   COMPARE PASS: 5 synthesized netlists equal, 10 of 10 layout files changed

``make release-compare-fail`` then listed a line added to the 900 ps ECO's
final DEF as changed, and failed on a line changed in the 1000 ps ECO's
synthesized netlist, as it must:

.. code-block:: text

   eco1/flow          1_synth.v  75bedd95f0604952 56b89e3f8467745a DIFFERENT, byte 407, line 5
   release-compare-fail: the bad input failed as expected

CI
==

CI passed its 22 steps on a clean clone of commit bb3f555 in 20 minutes
19 seconds beside ``make signoff``, and on a clean clone of commit 901efc8,
with the corrected check, in 18 minutes 13 seconds beside the release
sign-off runs.

Not checked
===========

The corrected floorplan check was run on the release layouts by hand, not
within a second ``make signoff``. The rehearsal builds of runs/026, made in
another build folder from the same commit's files, gave final DEFs equal to
this run's in all five configurations, which shows that the layouts repeat
at eight threads.
