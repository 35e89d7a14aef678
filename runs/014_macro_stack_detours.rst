.. ----------------------------------------------------------------------------
.. 014_macro_stack_detours.rst    Detours round the attribute macro stacks
.. ----------------------------------------------------------------------------

===================================================
Run 014: detours round the attribute macro stacks
===================================================

Run 013 found the 900 ps grade signed off in everything but its record, but
its estimate after the clock tree lost about 70 ps of setup slack to the
global routes, against 23 ps at 1000 ps. This run found the cause, changed
the power grid and the shift constraints for both grades, tried and dropped
two changes for the 900 ps grade's pins and clock tree, and rebuilt and
signed off both grades. The RTL did not change.

Cause
=====

``make route-detours`` (scripts/route_detours.tcl) reads the tree
database of a grade, times each signal net's load with the placement
estimate and then on global routes with the stage's own layer adjustments,
and counts the nets that gain more than 5 fF and those that cross a macro.
On run 013's tree database it gave the lines below.

.. code-block:: text

   DETOURS: nets 25783, load 128.0 pF estimated, 138.7 pF on global routes (+8.4%)
   DETOURS: nets gaining over 5 fF: 336, of which 329 cross a macro
   DETOURS: nets crossing a macro: 2719, gaining 6.1 pF

Almost every net that the routes loaded beyond the estimate crosses one of
the two attribute macro stacks. Each stack stands the full core height (two
42 um macros and a 0.96 um gap) at x 133.6 and 210.2 um. The macros
obstruct M1 to M4, and M5 and M7 run north-south, so a signal crosses a
stack on M6 alone. The west stack is crossed by about 1,130 nets, and the
M6 power pairs (0.288 um every 5.4 um) left about 1,140 M6 tracks over it.
So M6 was full over the stack, and the router took nets round it. The
overflow table's hash_match[11] of run 013 is such a net. Its driver and
flop stand 31.7 um apart on either side of the west stack, and its route
climbs to M7, runs into the die's north margin, crosses there on M6 and
comes back, for 17.5 fF against 6.0 fF estimated. A Steiner estimate draws
the net straight across the stack, so placement and the tree stage cannot
see the detour and leave a small driver on it.

The wire estimate itself was not the cause. The per-layer R and C hold
within 10% of extraction (doc/correlation.rst), and the nets that do not
cross a stack gained 4.6 pF over some 23,000 nets. Nor were the limits that
repair works to. No pin broke a slew or capacitance limit after placement
or after the tree, and hash_match[11]'s 276 ps slew on the global routes
met the library's 320 ps. Fifteen pins broke it there (up to 382 ps), and
the routing stage's repair mended them.

Trials
======

Each grid setting below was built through global routing at both periods,
and on to the final database, from the same netlist and with the shift
bound of the next section. The detour figures come from ``make
route-detours`` on each tree database, the slacks from the flow's stage
reports at SS (tree with its 35 ps uncertainty, final with 30 ps), and the
drop from the finish stage's estimate at 1000 ps.

======================  ============  ============  ==========  ==========  =========
M6 power pairs          Nets over     Nets over     Final       Final       Drop
                        5 fF, 900     5 fF, 1000    setup 900   setup 1000  estimate
======================  ============  ============  ==========  ==========  =========
0.288 um every 5.4 um   336           257           +17.7       +35.1       8.55 mV
0.160 um every 5.4 um   215           225           +23.4       +27.5       8.97 mV
0.288 um every 10.8 um  215           186           +26.8       +22.0       12.90 mV
0.160 um every 10.8 um  181           170           +17.6       +40.7       15.10 mV
======================  ============  ============  ==========  ==========  =========

The last setting freed the most M6 and was signed off at both periods
(+27.8 ps at 900 ps, +51.7 ps at 1000 ps), but the sign-off's drop rose
from 0.72% to 1.48% at 900 ps and to 1.38% at 1000 ps. Its worst points
lay on the attribute macros' supply pins, which reach M7 through M5 and
M6 straps over the macros, and the block would have left the chip's grid
4.3 mV or less of the 14 mV budget. Narrow pairs at the old pitch were taken:
they free about 60 M6 tracks over each stack, cut the detoured nets by 36%
at 900 ps and 12% at 1000 ps, and keep the drop estimate within 5% of the
old grid's. Final setup moved by +6 and -8 ps, which is within the spread
that the same netlist shows from one placement to the next.

Three more ideas were tried at 900 ps on the run 013 netlist and rejected.

==============================================  ======================================
Trial                                           Result
==============================================  ======================================
Routability-driven global placement             The placed timing report was the same
                                                as run 013's, so the placer found no
                                                congestion to act on
Placement density 0.50 in place of 0.60         -138.3 ps after global placement and
                                                -387.1 ps on the global routes, where
                                                the stage stopped
Repair on global routes inside the tree stage   +14.2 ps after the routing stage's
                                                repair against +4.2 ps, but the tree
                                                stage then read +2.8 ps with its
                                                margin, 21 ps under run 013's
                                                signed-off +23.7 ps
==============================================  ======================================

The repair on global routes of the routing stage stays the place where the
remaining detours are sized, as before.

Shift bound at both grades
==========================

constraints/flow.sdc now bounds shift enable into the ring chain and the
ring chain into scan_out[8] to one core period at both grades. Run 012 set
it at 900 ps only, so that the signed-off 1000 ps layout would not move.
Both grades are rebuilt here, so that reason is gone. At 1000 ps the bound
tightens these paths from a ring period to a core period, and the tree
stage read +32.0 ps against +56.3 ps of the release.

Pins of the 900 ps grade
========================

The 900 ps grade's synthesized netlist differs from the main grade's, and
place_pins put 275 of its 283 pins elsewhere on the same edges, so the two
abstracts differ. A trial placed every pin of the grade where the main
grade's committed abstract has it. Setup after the tree rose to +44.9 ps,
and the whole sign-off passed but for the record (+35.7 ps setup at SS,
+10.0 ps hold at FF), but the clock tree check failed.

.. code-block:: text

   clock     corner  sinks macros      min     mean      max    skew
   core_clk  ss       5081     10    188.3    206.3    226.4    38.1
   CLOCK TREE FAIL: core_clk skew 38.1 ps at ss over the 30 ps limit
     (latest sink u_overflow_table.g_entry[7].stored[85]$_SDFF_PP0_/CLK)

Between the first and the 99th percentile the arrivals spread by 20.4 ps.
The 26 latest registers hang on two of the overflow table's gated
branches. One branch's second-level buffer stood at x 130.5 um, west of the
west stack, and drove leaves on both sides of it, so the branch crossed the
stack twice. The tree stage had estimated 20.6 ps. With pins of its own,
the grade's finish stage read 27.4 ps.

About 20% of the overflow table's registers (412 of 2,031) lie west of the
west stack at both grades. A second trial held them between the stacks
during global placement, in an inclusive region over the centre channel.
Global routing then overflowed at both grades (43% usage, 128,939 tracks
over, 421% of capacity beside the east stack) and stopped, as the probe
regions of run 006 did. Both trials were dropped, and the grade keeps the
pins that place_pins gives it. The grades share the outline, the pin edges
and layers and the supply straps, and the 900 ps grade's abstract is
committed with its other views (doc/integration.rst, section 7).

Sign-off
========

Before the pin trial was dropped, ``make signoff`` of both grades on the
working tree signed off the 1000 ps layout of this run in everything but
the record, which still held release 1.1's figures (setup +36.9 ps against
+63.1 ps recorded). The layouts of this run, the 0.160 um pairs with the
shift bound at both grades and place_pins at both, are those of release
1.2, which run 015 signs off from a clean clone.

The 1000 ps grade lost margin. Setup at SS fell from +63.1 ps (release 1.1)
to +36.9 ps, the worst path still in HASH (probe 1's profile to its bank's
address pins), and shift setup from +166.6 ps to +96.8 ps on the ring
crossing. Hold at FF rose from +5.8 ps to +11.0 ps. The old grid with the shift
bound at both grades already read +35.1 ps at the finish stage, and the
grid trials put the same netlist between +22.0 and +40.7 ps. So the loss
came with the shift bound, which moved the placement, and with the spread
from one placement to the next, not with the new grid.

Not done
========

The detours are fewer, not gone: 215 nets at 900 ps and 225 at 1000 ps
still gain over 5 fF, and the routing stage's repair sizes their drivers.
The grid was not refitted per region, for example with sparser M6 over the
stacks and denser elsewhere.
