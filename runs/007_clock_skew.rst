.. ----------------------------------------------------------------------------
.. 007_clock_skew.rst    Skew margin of the core clock tree
.. ----------------------------------------------------------------------------

=====================================
Run 007: skew margin of the core tree
=====================================

The specification's timing budget (section 2) spends 30 ps of skew between
core_clk sinks at SS, the macros' clock pins included. Run 005's tree
measured 29.3 ps at SS and 17.6 ps at FF (scripts/clock_tree_report.tcl on
the routed database with the flow's extraction), so one ECO round could
cross the limit. The aim was at least 5 ps of margin at SS and at FF, that is
25 ps or less.

Cause
=====

Per-sink arrivals at SS on run 005's routed database were read for every
core_clk register and macro clock pin, with the leaf buffer and clock gate
that drive each one. The macros were not at either end: their pins arrived
between 206.0 and 217.1 ps, inside the registers' 198.1 to 227.4 ps. The
earliest sinks were probe 5's HASH registers behind their clock gate, and
the latest two table-engine data registers at the far end of their gate's
branch, 74 um from the gate. The gated groups are wide, because the
placement spreads them with their data. Each probe's READ gate drives 192
registers over about 125 um of the centre, and a table-engine data gate 32
registers over 104 um.

The tree builder balanced the tree to 22.2 ps on its wire estimate. Against
the routed arrivals, each sink's estimate was off by -4.5 ps on average,
with a standard deviation of 2.5 ps and a range of -11.7 to +5.1 ps, and the
spread grew by 7 ps. The error follows the leaf wire, which the 25 um leaf
clusters left long.

Attempts
========

Two attempts were made, each on the layout of run 005 with only the tree's
settings changed, and judged by the routed skew.

1. Copies of the clock gates (clock_tree_synthesis -clone_clock_gates), so
   that each local group of a wide gated branch gets its own gate and is
   balanced as a branch of its own. The tree builder made 216 copies and
   balanced the tree to 18.6 ps, but the routed tree measured 31.6 ps at SS,
   over the limit. The copies shortened the branches but not the leaf wires.
   Rejected.
2. Leaf clusters of at most 15 um (clock_cluster_diameter, was 25 um), so
   that each leaf's wire, and with it the estimate's error, stays short. The
   tree builder used 825 leaf buffers in place of 593 and balanced the tree
   to 15.9 ps, and the routed tree measured 22.1 ps at SS and 20.0 ps at FF.
   Taken in commit 9d32cf1.

A third attempt was not needed.

.. code-block:: text

   clock     corner  sinks macros      min     mean      max    skew macro_min macro_max
   core_clk  ss       5081     10    200.8    211.8    222.9    22.1     206.0     216.8
       earliest u_desc_in.key_handle[8]$_DFF_P_/CLK
       latest   g_probe[1].u_probe.read_rank[1]$_DFF_P_/CLK
   core_clk  ff       5081     10    114.5    123.6    134.5    20.0     119.8     125.8
   CLOCK TREE PASS: core_clk skew 22.1 ps at ss, limit 30 ps, 10 macros included

Figures
=======

The table compares run 005's tree with the two attempts. Skews are those of
the routed database at SS unless marked, and the sign-off slacks come from
``signoff run --only slack,clocks,...`` on attempt 2's layout, which is the
layout of the final run.

==================================  ===========  ===========  ===========
Figure                              Run 005      Attempt 1    Attempt 2
==================================  ===========  ===========  ===========
Leaf cluster diameter               25 um        25 um        15 um
Clock gate copies                   0            216          0
Tree builder's skew (estimate)      22.2 ps      18.6 ps      15.9 ps
Routed skew, SS                     29.3 ps      31.6 ps      22.1 ps
Routed skew, FF                     17.6 ps      26.1 ps      20.0 ps
Margin to 30 ps, SS and FF          0.7 ps       --           7.9, 10.0 ps
Sign-off setup slack, SS            +32.8 ps     --           +72.2 ps
Sign-off hold slack, FF             +8.5 ps      --           +9.3 ps
==================================  ===========  ===========  ===========

The setup gain follows from the tighter tree. Run 005's worst path, from a
profile register to a bank's address pins, lost the registers' late
arrival against an early macro clock, and with the spread narrowed it gains
39 ps. The worst path at sign-off still ends at a bank's address pins.
