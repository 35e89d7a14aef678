.. ----------------------------------------------------------------------------
.. 015_release.rst    Release run of 1.2, both speed grades
.. ----------------------------------------------------------------------------

=========================================
Run 015: release 1.2, both speed grades
=========================================

Release 1.2 holds the block in its 1000 ps and 900 ps grades. This run
started from a clean clone of commit 68d40b4 with no build folder, in a
shell with an empty environment but for the tool paths. It ran ``make
signoff SIGNOFF_FLAGS=--record``, which built each grade from the committed
files, signed it off with every project check and renewed
runs/signoff.csv, and then ``signoff run CONFIG -j 8 --release`` for each
grade's configuration. The renewed runs/signoff.csv was then committed.

Verdicts
========

``make signoff`` took 29 minutes 46 seconds at eight threads and eight
sign-off jobs. Its closing summary follows.

.. code-block:: text

   PASS   signoff            SIGNOFF PASS segrel_lir: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS   clock_tree         CLOCK TREE PASS: core_clk skew 23.8 ps at ss, limit 30 ps, 10 macros included
   PASS   slack_correlation  SLACK CORRELATION PASS: post-CTS is -17.3 ps from sign-off, limit 25 ps
   MAKE SIGNOFF PASS
   PASS   signoff            SIGNOFF PASS segrel_lir_900ps: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS   clock_tree         CLOCK TREE PASS: core_clk skew 27.4 ps at ss, limit 30 ps, 10 macros included
   PASS   slvt_share         SLVT PASS: 5.98%, cap 25%
   PASS   slack_correlation  SLACK CORRELATION PASS: post-CTS is +0.9 ps from sign-off, limit 25 ps
   PASS   views_readback     VIEWS READBACK PASS: 6 views in views/900ps read back
   MAKE SIGNOFF PASS

   Grades
   PASS   1000ps     MAKE SIGNOFF PASS
   PASS   900ps      MAKE SIGNOFF PASS
   MAKE SIGNOFF PASS: 2 grades

Every other project check passed at both grades: the four-state reset run,
utilization, the RC correlation, the scan shift through all nine chains
(eight of 632 to 633 flops and one of 144), the floorplan check and the
read-back of the views. The release runs gave the lines below.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_900ps: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off report of the 900 ps grade
===================================

The lines below are from the 900 ps grade's run in ``make signoff``.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        39 of 39 items passed, 122 s
   PASS  clocks       16 of 16 items passed, 495 s
   PASS  sdc          21 of 21 items passed, 495 s
   PASS  routing      5 of 5 items passed, 496 s
   PASS  gatesim      24 of 24 items passed, 617 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 758 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Figures
=======

The main figures of both grades are given below. Slacks are the
sign-off's, the skew is that of ``make clock-tree`` with the macros, and
the post-CTS difference is that of ``make slack-correlation``.

=====================================  ===================  ===================
Figure                                 1000 ps              900 ps
=====================================  ===================  ===================
Setup, func, SS                        +36.9 ps             +32.2 ps
Setup, shift, SS                       +96.8 ps             +171.5 ps
Hold, func and shift, FF               +11.0 ps             +10.0 ps
Clock skew with macros, SS and FF      23.8 and 19.3 ps     27.4 and 21.2 ps
Port skew (sign-off)                   5.1 ps               6.9 ps
Static IR drop, VDD and VSS            6.24 and 5.84 mV     6.65 and 6.24 mV
Power, workload, TT                    56.9 mW              60.4 mW
Post-CTS slack against sign-off        -17.3 ps             +0.9 ps
Largest C difference, M2 to M7         -7.9% (M2)           -5.7% (M5)
SLVT share                             4.13%                5.98%
Utilization, start and final           51.99%, 54.14%       52.11%, 54.16%
Synthesized cells                      21,343               21,563
Placed cells, taps, fill               27,526, 5,075,       26,904, 5,075,
                                       59,054               59,665
Wire length                            412,002 um           425,208 um
Lookup rate, latency                   1,000 M/s, 11        1,111 M/s, 11
=====================================  ===================  ===================

Worst paths
===========

At both grades the worst setup paths at SS end at a bank's address pins
(HASH): at 1000 ps from probe 1's profile[42] to addr_in[0] (+36.9 ps), at
900 ps from probe 2's profile[36] to addr_in[3] (+32.2 ps), through the
mask, the CRC and the bucket select. The next at 1000 ps is the merge's
subinterface select (+51.7 ps). The worst hold paths at FF are scan-in hops
between neighbouring registers, at 900 ps from probe 2's hash_key[3] into
probe 0's candidate_rank[3] SI (+10.0 ps). The ring crossing's one-period
bound, from the ring node's request registers into the table engine's data
words, reads +96.8 ps at 1000 ps and +71.5 ps at 900 ps in func, against
+58.8 ps at 900 ps in run 013, and sets the worst shift slack at each grade.

.. code-block:: text

   Startpoint: g_probe[2].u_probe.profile[36]$_SDFF_PP0_
   Endpoint: g_probe[2].u_probe.u_bank.u_macro
        0.3016 v g_probe[2].u_probe.profile[36]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
        0.9877 v g_probe[2].u_probe.u_bank.u_macro/addr_in[3] (fakeram_256x128)
        1.0199   data required time
        0.0322   slack (MET)

The worst setup slack into each pipeline stage at SS, with the sign-off's
parasitics (``make stage-slack`` and ``make GRADE=900ps stage-slack`` in the
release clone after the release runs), is listed below in ps. HASH sets the
worst slack at both grades, and no stage misses, so the grade needed no
retiming.

=======  ========  ========
Stage    1000 ps   900 ps
=======  ========  ========
IN       +367.1    +276.1
KEY      +445.4    +221.6
HASH     +36.8     +32.1
READ     +116.6    +47.6
CHECK    +102.5    +50.5
GATHER   +409.7    +349.4
MERGE    +40.3     +49.7
FETCH    +308.5    +169.8
ATTR     +262.1    +193.6
ECC      +111.8    +81.8
OUT      +337.0    +249.3
=======  ========  ========

.. image:: ../doc/figures/routed_900ps.png
   :width: 720
   :alt: Routed layout of the 900 ps grade, run 015

CI
==

CI (``make ci``, 13 steps) on a clean clone of commit 68d40b4 passed in
9 minutes 34 seconds, while this run's ``make signoff`` ran on the same
machine. On a clean clone of commit f8a2f12, which adds this record and the
documents, it passed alone in 9 minutes 3 seconds. The 900 ps grade's
placement and its early sign-off took 29 and 78 seconds of it.

Not checked
===========

Antennas are not judged (no kit rules), the macros stay black boxes with
typical-only views, and the proof of the final netlist against the RTL
leaves 161 (1000 ps) and 110 (900 ps) of 16,948 compare points to 20,000
random cycles. KEY's loss at 900 ps (221.6 against 445.4 ps, its worst
path now into probe 5's key copy) was not looked into.
