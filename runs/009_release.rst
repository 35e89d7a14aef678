.. ----------------------------------------------------------------------------
.. 009_release.rst    Release run of Segrel-LIR 1.0
.. ----------------------------------------------------------------------------

===========================
Run 009: release run of 1.0
===========================

The release run started from a clean clone of commit 22bb381, the commit
that recorded run 008's figures, with no build folder. ``make signoff``
rebuilt everything from the committed files: the technology set-up,
synthesis, the layout to GDS, the views, the whole sign-off and the
project's own checks, in 21.1 minutes. ``signoff run
signoff/segrel_lir.toml --release --out build/signoff_release`` then ran the
whole sign-off again under the release bars, in 17.1 minutes.

Verdicts
========

Both passed, with nothing open and no ``signoff/pending``.

.. code-block:: text

   make signoff:
   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS   reset_four_state   RESET FOUR-STATE PASS
   PASS   clock_tree         CLOCK TREE PASS: core_clk skew 22.1 ps at ss, limit 30 ps, 10 macros included
   PASS   slvt_share         SLVT PASS: 12.16%, cap 25%
   PASS   utilization        UTILIZATION PASS: starting 51.99%, target 52% +/- 1 point
   PASS   rc_correlation     RC CORRELATION PASS: M2 to M7 within 10% in R and C
   PASS   slack_correlation  SLACK CORRELATION PASS: post-CTS is -15.9 ps from sign-off, limit 25 ps
   PASS   scan_shift
   PASS   floorplan_check
   MAKE SIGNOFF PASS

   signoff run --release:
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults

The report of the release run marks it as such ("release": true, no check
left out). Frozen, levels and faults had nothing to judge, and antenna has
no kit rules.

Figures
=======

The record check found every figure of runs/signoff.csv again, within 2%.
The main figures of both runs of this release are equal to run 008's, as
listed below, so runs/signoff.csv, written by run 008, holds this run's
figures.

=============================  ==============  ==============
Figure                         Run 008         Run 009
=============================  ==============  ==============
Setup slack, func, SS          +72.2 ps        +72.2 ps
Hold slack, FF                 +9.3 ps         +9.3 ps
Setup slack, shift, SS         +181.6 ps       +181.6 ps
Static IR drop                 1.06%           1.06%
Workload power, TT             56.67 mW        56.67 mW
Cell area                      4,484.9 um2     4,484.9 um2
Wire length                    416,443 um      416,443 um
Synthesized cells              21,343          21,343
Timed endpoints                23,492          23,492
Excepted endpoints             1,470           1,470
Skew, macros in, SS and FF     22.1, 20.0 ps   22.1, 20.0 ps
=============================  ==============  ==============

What the release does not check, and the items that stay open, are listed
in the release note (doc/release.rst).
