.. ----------------------------------------------------------------------------
.. 003_own_checks.rst    Sign-off passed, own checks missed
.. ----------------------------------------------------------------------------

===========================================
Run 003: sign-off passed, own checks missed
===========================================

On commit adb6ce5 the sign-off command gave SIGNOFF PASS, and its figures
were recorded in runs/signoff.csv. Five of the project's own checks failed
on the same layout, as their summary lines show.

.. code-block:: text

   FAIL   clock_tree         CLOCK TREE FAIL: core_clk skew 34.4 ps at ss over the 30 ps limit
   FAIL   utilization        UTILIZATION FAIL: starting 60.78%, target 52% +/- 1 point
   FAIL   rc_correlation     RC CORRELATION FAIL: over 10%: M5 C -10.8%, M7 C -13.6%
   FAIL   slack_correlation  SLACK CORRELATION FAIL: post-CTS is -36.7 ps from sign-off, limit 25 ps
   FAIL   floorplan_check    FAIL  macros: g_probe[0].u_probe.u_bank.u_macro at (14.640, 2.160)
                             lies outside the core

Diagnosis
=========

The new netlist had 1,650 fewer cells, so the core came out 85.59 um tall.
The rows beside the end banks were then cut to segments under 14 um and
dropped, and so were the rows above the banks, since the upper attribute
macros reach 84.96 um. The core, which the sign-off and both own checks take
from the span of the rows, shrank to 25,069 um2, so utilization read 60.8%
and the end banks lay outside it.

The wire capacitance of M3, M5 and M7 moved by 11 to 14% against the values
fitted on run 002, because the new layout used those layers more. The
post-CTS estimate read 37 ps below sign-off, 17 ps of it from the 20 ps CTS
margin. The tree builder's skew, bounded at 30 ps, ended at 34.4 ps after
repair and routing.

Fix
===

Commit 0830cca widens the end strips to 16.2 um, so their rows are 14.2 um
wide and are kept. Each capacitance now sits within the spread of the fits
of the last three routed runs. The CTS margin falls to 5 ps, and the tree is
built to a 20 ps skew bound. On the rebuilt layout, before sign-off, the
utilization read 52.0%, the floorplan check passed 6 of 6, the RC
correlation passed and the skew was 29.3 ps.
