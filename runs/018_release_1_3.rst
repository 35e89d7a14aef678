.. ----------------------------------------------------------------------------
.. 018_release_1_3.rst    Release run of 1.3, both grades and both ECOs
.. ----------------------------------------------------------------------------

===================================================
Run 018: release 1.3, both grades and both ECOs
===================================================

Release 1.3 holds each grade's base with the pin plan and the spares and
its ECO 1. This run started from a clean clone of commit 1ddb3f2 with no
build folder, in a shell with an empty environment but for the tool paths.
It ran ``make signoff SIGNOFF_FLAGS=--record``, which built each base and
each ECO on the base it had just built, signed off all four configurations
with every project check and renewed runs/signoff.csv, and then ``signoff
run CONFIG -j 8 --release`` for each configuration in turn. CI (``make
ci``) ran on another clean clone of the same commit beside it.

Verdicts
========

``make signoff`` took 60 minutes 34 seconds at eight threads and eight
sign-off jobs. Its closing summary and each configuration's sign-off line
follow.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS segrel_lir_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS segrel_lir_900ps: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS segrel_lir_900ps_eco1: 31 passed; not applicable: antenna, levels, record

   Configurations
   PASS   1000ps         MAKE SIGNOFF PASS
   PASS   1000ps_eco1    MAKE SIGNOFF PASS
   PASS   900ps          MAKE SIGNOFF PASS
   PASS   900ps_eco1     MAKE SIGNOFF PASS
   MAKE SIGNOFF PASS: 4 configurations

Every project check passed in each configuration: the four-state reset run
(on the patched RTL for the ECOs), clock tree, SLVT share, utilization, RC
correlation, slack correlation, scan shift through all nine chains (on the
final netlist for the ECOs), the floorplan check with the pin plan and the
spares, the read-back of the views and, for the ECOs, the wiring check.

.. code-block:: text

   CLOCK TREE PASS: core_clk skew 25.0 ps at ss, limit 30 ps, 10 macros included
   SLACK CORRELATION PASS: post-CTS is -21.4 ps from sign-off, limit 25 ps
   ECO WIRING PASS: 29167 other nets and the supplies keep their wiring
   CLOCK TREE PASS: core_clk skew 23.8 ps at ss, limit 30 ps, 10 macros included
   SLACK CORRELATION PASS: post-CTS is -12.3 ps from sign-off, limit 25 ps
   ECO WIRING PASS: 29126 other nets and the supplies keep their wiring

The release runs gave the lines below.

Each took 11 to 13 minutes.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_900ps: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_900ps_eco1: 32 passed; not applicable: antenna, levels

Sign-off report of the 900 ps grade's ECO
=========================================

The lines below are from the 900 ps grade's ECO in ``make signoff``.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  bench        16 of 16 items passed, 171 s
   PASS  gatesim      24 of 24 items passed, 551 s
   PASS  ir           2 of 2 items passed, 580 s
   PASS  drc          3 of 3 items passed, 667 s
   PASS  mutants      2 of 2 items passed, 667 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 70 s

Figures
=======

The main figures of the four configurations are given below. Slacks are
the sign-off's, the skew is that of ``make clock-tree`` with the macros,
and the post-CTS difference is that of ``make slack-correlation``, from the
base's tree stage for the ECOs. Every figure equals run 016's or run 017's.

=================================  ============  ============  ============  ============
Figure                             1000 ps base  1000 ps ECO   900 ps base   900 ps ECO
=================================  ============  ============  ============  ============
Setup, func, SS                    +57.8 ps      +57.8 ps      +41.8 ps      +41.8 ps
Setup, shift, SS                   +159.7 ps     +159.6 ps     +196.2 ps     +195.6 ps
Hold, FF                           +7.8 ps       +7.8 ps       +4.8 ps       +4.7 ps
Clock skew with macros, SS         24.8 ps       25.0 ps       23.8 ps       23.8 ps
Clock skew with macros, FF         21.2 ps       21.3 ps       22.0 ps       21.9 ps
Port skew                          7.2 ps        7.1 ps        8.3 ps        8.4 ps
Static IR drop, VDD                6.22 mV       6.22 mV       6.66 mV       6.66 mV
Power, workload, TT                56.98 mW      56.98 mW      60.16 mW      60.16 mW
Post-CTS slack against sign-off    -21.4 ps      -21.4 ps      -12.3 ps      -12.3 ps
Largest C difference, M2 to M7     -5.0% (M3)    -5.1% (M3)    -6.4% (M3)    -6.6% (M3)
SLVT share                         9.88%         9.88%         14.90%        14.90%
Utilization, start and final       51.99,        51.99,        52.11,        52.11,
                                   54.33%        54.33%        54.37%        54.37%
Placed cells, spares and ties in   27,962        27,962        28,083        28,083
Wire length                        425,000 um    425,697 um    417,460 um    418,008 um
Frozen figures: added, moved,      --            0, 0, 0, 40   --            0, 0, 0, 40
resized, nets rerouted
Lookup rate, latency               1,000 M/s,    1,000 M/s,    1,111 M/s,    1,111 M/s,
                                   11            11            11            11
=================================  ============  ============  ============  ============

Records
=======

runs/signoff.csv holds the four configurations' figures from this run, and
the record check of each release run compared against them. The README's
targets table gives the ECO'd layouts' figures, with which the chip works.

Not checked
===========

Nothing was left out of the sign-off beyond what the command itself does
not judge (antennas, the levels of a hardened block), and the project's
own checks ran in every configuration.
