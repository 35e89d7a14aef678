.. ----------------------------------------------------------------------------
.. 016_base_1_3.rst    Base 1.3: pin plan and spare cells, both grades
.. ----------------------------------------------------------------------------

==================================================
Run 016: base 1.3, pin plan and spare cells
==================================================

Both grades were rebuilt from the frozen RTL with one pin plan for both
(specification, section 6.5) and 45 spare clusters (section 6.6), and
signed off. This run is the development run on the working tree of commit
2acd8a1, whose flow the release uses unchanged. Two trials in build
folders of their own separate what the pin plan and the spares each did:
release 1.2 rebuilt from commit f8a2f12, and base 1.3 with the spare rows
set to zero.

Pin plan and spares
===================

The floorplan placed every port from the plan, and the floorplan check
found the pins of both grades equal in place, layer and shape:

.. code-block:: text

   Pins: north  61 slots on M5 at 0.576 um, 162.972 to 197.532 um
   Pins: south  80 slots on M5 at 0.576 um, 157.500 to 203.004 um
   Pins: west   72 slots on M4 at 1.056 um, 7.452 to 82.428 um
   Pins: east   72 slots on M4 at 1.056 um, 7.452 to 82.428 um
   PASS  pin plan: 283 pins equal in place, layer and shape to build/900ps/flow/7_place.def
   PASS  spare cells: 45 clusters of the mix, 540 cells with ties, 0 in use, none in a chain,
         farthest row point 23.1 um from a cluster (reach 25 um)

The detailed placement stage put in 495 spares and 45 tie cells, and every
later stage set the 45 spare flops aside in its endpoint check
("Endpoints: 45 spare flops unclocked, as placed"). The tree builder took
the dont_touch flops without a stop, and no spare moved into a chain or
onto the tree. ``make endpoint-check-fail`` then opened the clock pin of
u_merge.merge_hit on the placed layout, and the check stopped:

.. code-block:: text

   STOP: constraints leave endpoints untimed: 51 listed, 45 of 45 spare flops, others
   {u_merge.merge_hit$_DFF_P_/CLK} {g_probe[0].u_probe.read_row[49]$_DFF_P_/SI} ...

The spares cost 54.5 um2, 0.19 points of utilization. Their inputs are tied
and their outputs open, so they draw leakage alone: 0.52 uW at SS (100 C)
for all 540 cells, against 56.98 mW of workload power, so the drop that they
add lies far below the 0.01 mV that the sign-off reports. The starting
utilization is counted before they go in and stays 51.99% (1000 ps) and
52.11% (900 ps).

Sign-off
========

``signoff run signoff/segrel_lir_900ps.toml`` gave SIGNOFF PASS with 30
checks. ``signoff run signoff/segrel_lir.toml`` passed every check but the
record, whose figures had moved by more than 2% from release 1.2's (setup
slack, SLVT cells); the release run renews runs/signoff.csv. Every project
check passed at both grades: the four-state reset run, clock tree, SLVT
share, utilization, RC correlation, scan shift through all nine chains,
the floorplan check (8 of 8) and, once the views were copied, their
read-back.

.. code-block:: text

   SIGNOFF PASS segrel_lir_900ps: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL segrel_lir (not signed off): 29 passed; failed: record; not applicable: frozen,
                antenna, levels, faults
   CLOCK TREE PASS: core_clk skew 24.8 ps at ss, limit 30 ps, 10 macros included
   CLOCK TREE PASS: core_clk skew 23.8 ps at ss, limit 30 ps, 10 macros included

The table gives the sign-off's figures against release 1.2 (run 015).

=====================================  ===================  ===================
Figure                                 1000 ps, 1.2 to 1.3  900 ps, 1.2 to 1.3
=====================================  ===================  ===================
Setup, func, SS                        +36.9 to +57.8 ps    +32.2 to +41.8 ps
Setup, shift, SS                       +96.8 to +159.7 ps   +171.5 to +196.2 ps
Hold, FF                               +11.0 to +7.8 ps     +10.0 to +4.8 ps
Clock skew with macros, SS and FF      23.8, 19.3 to 24.8,  27.4, 21.2 to 23.8,
                                       21.2 ps              22.0 ps
Port skew                              5.1 to 7.2 ps        6.9 to 8.3 ps
Static IR drop, VDD                    6.24 to 6.22 mV      6.65 to 6.66 mV
Power, workload, TT                    56.9 to 57.0 mW      60.4 to 60.2 mW
SLVT share                             4.13 to 9.88%        5.98 to 14.90%
Utilization, final                     54.14 to 54.33%      54.16 to 54.37%
Placed cells, spares and ties in       27,526 to 27,962     26,904 to 28,083
Wire length                            412,002 to           425,208 to
                                       425,000 um           417,460 um
=====================================  ===================  ===================

Where the change comes from
===========================

The finish stage's estimates of the three layouts of each grade separate
the two parts. Release 1.2 rebuilt from its commit gave the released
figures exactly (4.13% and 5.98% SLVT, 27,526 and 26,904 cells).

==========================  ==========  ==========  ===========
Finish stage, 1000 ps       1.2         Pins only   Pins and
                                                    spares
==========================  ==========  ==========  ===========
Setup, SS                   +27.5 ps    +26.1 ps    +48.5 ps
Hold, FF                    +10.1 ps    +10.7 ps    +8.7 ps
Clock skew, SS              23.8 ps     24.4 ps     24.8 ps
SLVT share                  4.13%       4.28%       9.88%
Placed cells                27,526      27,320      27,962
==========================  ==========  ==========  ===========

==========================  ==========  ==========  ===========
Finish stage, 900 ps        1.2         Pins only   Pins and
                                                    spares
==========================  ==========  ==========  ===========
Setup, SS                   +23.4 ps    +19.9 ps    +36.4 ps
Hold, FF                    +10.4 ps    +9.7 ps     +5.5 ps
Clock skew, SS              27.4 ps     26.7 ps     23.8 ps
SLVT share                  5.98%       5.31%       14.90%
Placed cells                26,904      27,775      28,083
==========================  ==========  ==========  ===========

The pin plan alone left both grades within 4 ps of release 1.2 in setup
and 1 ps in hold. The spares moved the placement that the repairs work on,
though they take 0.19 points and their inputs are tied. On global routes,
the layout without spares read -90.5 ps at 1000 ps and its repair ended at
4.3% SLVT, and the layout with spares read +16.3 ps and its repair kept
9.7%. The faster cells that the repair kept gave 21 to 17 ps of setup and
cost 2 to 4 ps of hold at FF, where SLVT cells are faster too. The gain is
therefore the repair's path on a perturbed placement, not a property of the
spares, and a later change of the placement can take it back. The 900 ps
grade's hold at FF, +4.8 ps at sign-off on top of the constraints' 8 ps
uncertainty, is the smallest of any release, because the routing stage's
hold repair closes to the 10 ps margin on estimated wires and the ECO stage
repairs only missed ends.

Shared pins and the clock tree
==============================

Run 014 found that the 900 ps grade, with its pins moved to the main
grade's places, broke the skew limit (38.1 ps), and blamed the overflow
table's registers west of the west attribute stack. With the pin plan, 411
of the 2,011 overflow-table registers still lie west of that stack (1000 ps:
243), and the skew is 23.8 ps. The clock now enters at the centre of the
north edge (x 180.25 um), between the stacks, where in run 014 it entered at
x 161.0 um, and the tree builder put its root at x 166.4 um and drove the
leaf buffers from it directly. No attempt on the overflow table's placement
or on the tree was needed, so none is recorded.

Testbench seeds
===============

The testbench left the lock before this release, and its directed steps
now place each rule through a task that clears a full row first and tells
the model. scripts/bench_seeds.sh ran seeds 1 to 20 of every run name at
both periods on the frozen RTL (verification document, section 1.5):

.. code-block:: text

   before the correction   BENCH SEEDS FAIL: 2 of 440 runs failed: overflow at 1.0 ns seed 8,
                           lookup at 0.9 ns seed 7
   after the correction    BENCH SEEDS PASS: 440 runs

437 of the 440 run logs were the same line for line, and the three that
cleared a row were the two that had failed and rehash at 1.0 ns seed 20,
whose rule had been dropped without a check failing. No seed found a fault
of the design. CI runs the sweep on every landing.

Pictures
========

doc/figures/routed.png and routed_900ps.png show the routed layouts.
doc/figures/spares.png and spares_900ps.png (``make picture-spares``) show
the spare clusters in green over the cells and macros.

Not checked
===========

The spares' cost in drop was not simulated apart; it follows from their
leakage. The trials without spares and of release 1.2 were not signed off,
and their figures are the finish stage's.
