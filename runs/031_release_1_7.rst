.. ----------------------------------------------------------------------------
.. 031_release_1_7.rst    Release run of 1.7, five configurations
.. ----------------------------------------------------------------------------

==============================================
Run 031: release 1.7, five configurations
==============================================

Release 1.7 lays out the five configurations again with the clock routing
set-up, clock estimate, skew stops and hold floors of run 030. This run
started from a clean clone of commit 492d5dd with an empty build folder and
the locked limits present. It ran ``make signoff SIGNOFF_FLAGS=--record``,
which built and signed off both grades' bases, each ECO on the base it had
just built and the derivative last, ran every project check and record on
each layout, renewed runs/signoff.csv and wrote the stage table, and then
``signoff run CONFIG -j 8 --release`` for each configuration in turn. CI
(``make ci``) ran on another clean clone of the same commit beside it and
passed its 22 steps in 21 min 41 s.

Verdicts
========

``make signoff`` took 107 minutes 57 seconds at eight threads and eight
sign-off jobs, beside CI, and ended as below. No project check is pending.

.. code-block:: text

   PASS   1000ps         MAKE SIGNOFF PASS
   PASS   1000ps_eco1    MAKE SIGNOFF PASS
   PASS   900ps          MAKE SIGNOFF PASS
   PASS   900ps_eco1     MAKE SIGNOFF PASS
   PASS   p4             MAKE SIGNOFF PASS
   MAKE SIGNOFF PASS: 5 configurations

The clock-tree check of each configuration at SS in func read as below, in
the order of the verdicts.

.. code-block:: text

   CLOCK TREE PASS: ss func: 7225 clock-network pins, worst slew 54.0 ps at clkbuf_leaf_7__06284_/A, limit 60.0 ps; core_clk skew 26.6 ps, limit 30 ps, 10 macros included
   CLOCK TREE PASS: ss func: 7225 clock-network pins, worst slew 54.0 ps at clkbuf_leaf_7__06284_/A, limit 60.0 ps; core_clk skew 25.5 ps, limit 30 ps, 10 macros included
   CLOCK TREE PASS: ss func: 7523 clock-network pins, worst slew 51.5 ps at clkbuf_leaf_4__06283_/A, limit 60.0 ps; core_clk skew 28.5 ps, limit 30 ps, 10 macros included
   CLOCK TREE PASS: ss func: 7523 clock-network pins, worst slew 51.5 ps at clkbuf_leaf_4__06283_/A, limit 60.0 ps; core_clk skew 28.9 ps, limit 30 ps, 10 macros included
   CLOCK TREE PASS: ss func: 6237 clock-network pins, worst slew 41.6 ps at clkbuf_leaf_4__05262_/A, limit 60.0 ps; core_clk skew 27.0 ps, limit 30 ps, 12 macros included

``signoff run ... --release`` took 862, 1,095, 989, 941 and 955 s for the
five configurations in the order below, and gave these lines.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_900ps: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_900ps_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_p4: 31 passed; not applicable: frozen, antenna, levels

Figures
=======

The figures of each configuration against release 1.6 (run 029) follow.
Cells are the placed cells without taps and fill, area their cell area,
power the sign-off's at the workload at TT, SLVT the share of the project's
check, setup the worst at SS in func, hold the worst at FF over the three
modes, skew core_clk's with the macros at SS, and insertion delay the mean
arrival of core_clk at the registers and macros at SS.

=====================  ======  ======  =======  =======  =====  =====  =====  =====  =====  =====
Configuration          Cells   Cells   Area     Area     Setup  Setup  Hold   Hold   Skew   Skew
                       1.6     1.7     1.6      1.7      1.6    1.7    1.6    1.7    1.6    1.7
                                       (um2)    (um2)    (ps)   (ps)   (ps)   (ps)   (ps)   (ps)
=====================  ======  ======  =======  =======  =====  =====  =====  =====  =====  =====
segrel_lir             31,337  31,610  4,789.4  4,811.8  +41.3  +40.2  +3.6   +7.6   24.2   26.6
segrel_lir_eco1        31,337  31,610  4,789.4  4,811.8  +41.3  +40.2  +3.6   +7.6   22.8   25.5
segrel_lir_900ps       32,425  32,661  4,911.6  4,935.7  +31.6  +30.9  +4.4   +7.4   26.6   28.5
segrel_lir_900ps_eco1  32,425  32,661  4,911.6  4,935.7  +31.6  +30.9  +4.5   +7.1   26.9   28.9
segrel_lir_p4          27,083  27,148  4,009.5  4,033.4  +50.7  +32.2  +4.9   +8.7   32.7   27.0
=====================  ======  ======  =======  =======  =====  =====  =====  =====  =====  =====

=====================  ======  ======  =====  =====  ==========  ==========
Configuration          Power   Power   SLVT   SLVT   Insertion   Insertion
                       1.6     1.7     1.6    1.7    1.6 (ps)    1.7 (ps)
                       (mW)    (mW)    (%)    (%)
=====================  ======  ======  =====  =====  ==========  ==========
segrel_lir             56.9    56.9    10.31  10.12  --          197.3
segrel_lir_eco1        56.9    56.9    10.31  10.12  197.7       197.7
segrel_lir_900ps       60.6    60.6    11.72  12.65  --          252.9
segrel_lir_900ps_eco1  60.6    60.6    11.72  12.65  252.7       253.1
segrel_lir_p4          58.1    58.1    7.96   8.11   255.9       248.5
=====================  ======  ======  =====  =====  ==========  ==========

Release 1.6's insertion delays are those that the integration notes gave
for the grades' ECOs and run 029's record for the derivative; its bases'
were not recorded. The derivative's setup fell from +50.7 to +32.2 ps at
SS in func. Shift and capture read +75.9 ps on the 1000 ps base and
+75.8 ps with its ECO (from +137.4 ps), on a path from the ring node's
request address into a table engine data word, +178.0 and +175.3 ps at
900 ps and +225.0 ps on the derivative. The static IR
drop is 0.89%, 0.99% and 1.02% of VDD, no data pin exceeds 150 ps (worst
126.8, 120.4 and 132.0 ps) and no clock pin 60 ps (54.0, 51.5 and 41.6 ps)
in any mode or corner. The post-CTS figure lies -8.7, -6.2 and -14.4 ps from
sign-off, and starting utilization is 51.99%, 52.11% and 51.91%.

The RC correlation passed in all five. M2 to M7 lay within 4.0% (M4) on
the 1000 ps base, 3.9% (M5) on the 900 ps grade and 8.7% (M7) on the
derivative, and the clock rows within 1.1%, 1.1% and 1.3%.

===============  ===========  ===========  ===========  ================
Configuration    Clock R      Clock C      Length       Worst trunk
                 against fit  against fit  ratio        (routed against
                                           against fit  estimated um)
===============  ===========  ===========  ===========  ================
1000 ps          -0.0%        -0.4%        -0.2%        _06268_, 102.7
                                                        against 82.0
900 ps           +1.1%        -0.4%        -0.5%        clknet_0__06267_,
                                                        151.4 against
                                                        129.6
Derivative       -0.7%        +1.3%        +0.5%        clknet_3_1__f_
                                                        _05244_, 64.4
                                                        against 47.4
===============  ===========  ===========  ===========  ================

The stage table of the run is in the correlation record, section 9.4. At
1000 ps the skew read 17.3 ps at the tree, 26.0 ps on global routes, 28.2
ps routed and 26.6 ps at sign-off; at 900 ps 20.8, 32.4, 29.7, 28.2 after
the ECO stage's repair and 28.5 ps; on the derivative 19.3, 33.6, 30.6,
27.8 after the repair and 27.0 ps. The ECO stage's rounds padded hold to
the 9.0 ps floor: 17 and 14 buffers on the 1000 ps base.

Release comparison
==================

``make release-compare RELEASE_BUILD=`` run 029's build, in the release
clone after the run, gave the lines below.

.. code-block:: text

   flow               1_synth.v  6dcb5aa0735e32af 6dcb5aa0735e32af equal
   900ps/flow         1_synth.v  e21aa937248c4773 e21aa937248c4773 equal
   eco1/flow          1_synth.v  75bedd95f0604952 75bedd95f0604952 equal
   900ps/eco1/flow    1_synth.v  6ce384004a9f894c 6ce384004a9f894c equal
   p4/flow            1_synth.v  6bfe96aba1dc2426 6bfe96aba1dc2426 equal
   COMPARE PASS: 5 synthesized netlists equal, 10 of 10 layout files changed

The final DEFs of all five configurations in the working build equal the
release run's byte for byte, so the pictures of doc/figures/ and the flat
trial of run 030 come from the released layouts.

Pictures
========

The derivative's routed clock trees (flow/clock_picture.tcl) and its routed
layout follow. The grades' pictures are in the integration notes, section
9.

.. image:: ../doc/figures/clock_p4.png
   :width: 720
   :alt: Routed clock trees of segrel_lir_p4, run 031

.. image:: ../doc/figures/routed_p4.png
   :width: 720
   :alt: Routed layout of segrel_lir_p4, run 031

Not checked
===========

The flat trial ran on the working build's layouts, which equal the
released ones, with the sign-off parasitics of the timing-only runs of
run 030. The ECO configurations were not timed flat. The trial of the
tool's tree retune was not repeated.
