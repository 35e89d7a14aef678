.. ----------------------------------------------------------------------------
.. 025_release_1_4.rst    Release run of 1.4, five configurations
.. ----------------------------------------------------------------------------

==============================================
Run 025: release 1.4, five configurations
==============================================

Release 1.4 adds the four-profile derivative to the four configurations of
release 1.3. This run started from a clean clone of commit 4e30941 with an
empty build folder and the locked limits present. It ran ``make signoff
SIGNOFF_FLAGS=--record``, which built and signed off both grades' bases,
each ECO on the base it had just built and the derivative last, ran every
project check on each layout and renewed runs/signoff.csv, and then
``signoff run CONFIG -j 8 --release`` for each configuration in turn. CI
(``make ci``) ran on another clean clone of the same commit beside it.

Verdicts
========

``make signoff`` took 74 minutes 6 seconds at eight threads and eight
sign-off jobs. Its closing summary follows.

.. code-block:: text

   Configurations
   PASS   1000ps         MAKE SIGNOFF PASS
   PASS   1000ps_eco1    MAKE SIGNOFF PASS
   PASS   900ps          MAKE SIGNOFF PASS
   PASS   900ps_eco1     MAKE SIGNOFF PASS
   PASS   p4             MAKE SIGNOFF PASS
   MAKE SIGNOFF PASS: 5 configurations

Every project check passed in each configuration. The derivative's lines
are below, the RC correlation on its own per-layer values among them.

.. code-block:: text

   SIGNOFF PASS segrel_lir_p4: 30 passed; not applicable: frozen, antenna, levels, record
   CLOCK TREE PASS: core_clk skew 24.0 ps at ss, limit 30 ps, 12 macros included
   SLVT PASS: 7.17%, cap 25%
   UTILIZATION PASS: starting 51.91%, target 52% +/- 1 point
   RC CORRELATION PASS: M2 to M7 within 10% in R and C
   SLACK CORRELATION PASS: post-CTS is +4.3 ps from sign-off, limit 25 ps
   VIEWS READBACK PASS: 6 views in views/p4 read back

The release runs, one after the other in the order below, took 11 to 13
minutes each (685 to 791 s) and gave the lines below. Every figure of their
reports equals that of the same configuration in ``make signoff`` but the
RTL simulation's run time.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_900ps: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_900ps_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_p4: 31 passed; not applicable: frozen, antenna, levels

Released configurations unchanged
=================================

scripts/compare_builds.sh compared the synthesized netlist, the final DEF
and the final netlist of the four configurations of release 1.3 in this
run's build folder with the build of release commit 1ddb3f2 made for run
023. All 12 files were equal (COMPARE PASS), and each configuration's
signed-off figures equal run 018's. The derivative's final DEF equals that
of run 024.

Figures
=======

The main figures of the five layouts are listed below, from the sign-off
reports of ``make signoff`` and from the project's checks.

=====================================  ===========  ===========  ===========  ===========  ===========
Figure                                 1000 ps      1000 ps,     900 ps       900 ps,      Derivative
                                                    ECO 1                     ECO 1
=====================================  ===========  ===========  ===========  ===========  ===========
Setup, func, SS (ps)                   +57.8        +57.8        +41.8        +41.8        +51.0
Setup, shift, SS (ps)                  +159.7       +159.6       +196.2       +195.6       +137.0
Hold, FF (ps)                          +7.8         +7.8         +4.8         +4.7         +9.1
Clock skew with macros, SS (ps)        24.8         25.0         23.8         23.8         24.0
Static IR drop, VDD                    0.89%        0.89%        0.95%        0.95%        1.02%
Power, workload, TT (mW)               57.0         57.0         60.2         60.2         57.9
SLVT share                             9.88%        9.88%        14.90%       14.90%       7.17%
Largest C difference, M2 to M7         -5.0% (M3)   -5.1% (M3)   -6.4% (M3)   -6.6% (M3)   +6.6% (M7)
Post-CTS against sign-off (ps)         -21.4        -21.4        -12.3        -12.3        +4.3
Placed cells                           27,962       27,962       28,083       28,083       22,772
=====================================  ===========  ===========  ===========  ===========  ===========

CI
==

``make ci`` passed its 22 steps on a clean clone of commit 4e30941 in
16 minutes 43 seconds, beside this run.

Not checked
===========

The release runs were made one after the other on this run's layouts and
not on a second clone. The bench changes of release 1.4 moved the ECO 1
configurations' eco_miss run and the random run's closing steps, whose
results the sign-off's bench, coverage and mutant checks judged in this run
only.
