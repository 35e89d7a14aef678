.. ----------------------------------------------------------------------------
.. 012_grade_900ps_trial.rst    Trial of the 900 ps grade through the tree
.. ----------------------------------------------------------------------------

================================================
Run 012: trial of the 900 ps grade through CTS
================================================

The 900 ps grade runs core_clk at 0.9 ns (1.11 GHz) at SS, with every other
target of the specification unchanged. This run took the release RTL and
flow settings through synthesis, placement and the clock tree at that
period, to size the closure work before it starts. It changed no RTL,
floorplan or closure setting. Both grades were built side by side from
commit 4b56f22 (``make cts GRADE=900ps`` and ``make views``), each in its
own build folder, at eight threads. The 1000 ps build gave the same
synthesized netlist, placed, tree and final DEF, final netlist and views as
the release, so runs 010 and 011 stand for it.

Constraints at a period that does not divide the ring's
=======================================================

The first build of the grade stopped nothing but read -638.8 ps after the
tree, with 88 ns of negative slack. The worst paths ran from scan_en to the
ring chain's scan enable pins and from the ring chain's last flop to
scan_out[8], which the layout constraints time across the two clocks so
that the shift paths get repaired. At 1000 ps a core edge falls on every
ring edge, and the nearest pair of edges lies one core period apart. At
900 ps a ring edge at 10,000 ps follows a core edge at 9,900 ps, so the
timer gave these paths 100 ps, which no mode of the block has. Repair
strung buffers on them and lost the real paths.

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_ring_node.ring_out_data[52]$_SDFF_PP0_
                        9900.0 9900.0   clock core_clk (rise edge)
                       10000.0 10000.0  clock ring_clk (rise edge)
                               -638.8   slack (VIOLATED)

constraints/flow.sdc now bounds those two groups of paths to one core
period where the core period does not divide the ring period. The bound is
left out at 1000 ps, because with it the repair took other choices and the
main grade's layout moved (setup after the tree +32.0 against +56.3 ps).
The sign-off modes are not affected. In func, scan_en is held low, and
every path between the clocks already has its bound, which a report of
both directions at 900 ps confirmed (worst +139.2 ps on the crossing
bound). In shift both clocks run at 10 ns. The figures below are from the
second build, with the bound.

Stage slacks
============

The worst setup slack into each pipeline stage at SS was read by ``make
stage-slack SLACK_STAGE=place`` and ``SLACK_STAGE=cts``, with the flow's
wire estimate and each stage's margin in the uncertainty (60 ps at
placement, 35 ps after the tree). The table gives the 900 ps grade beside
the 1000 ps build, and the deficit that was expected from run 008's final
slacks.

=======  ========  ========  ========  ========  ===========
Stage    Placed    Placed    CTS       CTS       Expected
         1000 ps   900 ps    1000 ps   900 ps    at 900 ps
=======  ========  ========  ========  ========  ===========
HASH     +56.1     +33.6     +60.9     +30.5     -42
READ     +98.1     +74.8     +103.5    +53.8     -2
CHECK    +47.0     +92.3     +57.0     +71.7     -27
MERGE    +98.4     +92.6     +86.9     +82.2     -11
ECC      +140.4    +94.0     +152.1    +79.7
ATTR     +283.9    +161.3    +298.5    +152.6
FETCH    +394.3    +240.5    +343.0    +261.1
IN       +412.5    +313.0    +387.8    +283.0    above +350
OUT      +399.0    +285.8    +411.0    +274.8    above +350
KEY      +464.0    +327.8    +459.9    +315.8    above +350
GATHER   +468.7    +471.8    +480.7    +420.8    above +350
=======  ========  ========  ========  ========  ===========

No stage misses after the tree. Synthesis and repair took up the 100 ps,
mostly in HASH and CHECK: the grade's netlist has 21,573 cells against
21,353, and after the tree 13.75% of the cells are SLVT against 12.77%. The
expected deficits took run 008's final slacks less the period, which
assumes the same netlist. IN, OUT and KEY keep less than the 350 ps that
was expected (+283.0, +274.8 and +315.8 ps). The port budgets of IN and OUT
are fixed in ps (400 and 450 ps), so they lose the whole 100 ps. KEY lost
144 ps, and its worst path now ends at probe 5's key copy in place of the
overflow table's. That cause was not looked into. Only GATHER keeps more
than 350 ps.

Worst paths after the tree
==========================

The ten worst paths of the 900 ps grade after the tree all end at a bank's
address pins (HASH). Start is the launch clock's arrival, cells and wires
add up to the data arrival, and the required time holds the capture clock,
the 35 ps uncertainty and the macro's setup time. Delays are in ps.

====  ======  =====  =====  =====  =======  ========  ======================================
Rank  Slack   Start  Cells  Wires  Arrival  Required  Path (levels)
====  ======  =====  =====  =====  =======  ========  ======================================
1     +30.5   308.5  698.4  14.5   1021.4   1051.8    g_probe[4] profile[38] to addr_in[2] (20)
2     +35.6   318.9  671.8  27.4   1018.1   1053.6    g_probe[5] profile[35] to addr_in[3] (18)
3     +35.7   313.4  686.7  6.1    1006.2   1041.9    g_probe[3] profile[42] to addr_in[7] (20)
4     +36.5   313.9  687.0  4.5    1005.4   1041.9    g_probe[3] profile[41] to addr_in[4] (19)
5     +37.1   318.9  671.8  25.8   1016.6   1053.6    g_probe[5] profile[35] to addr_in[5] (17)
6     +37.4   310.9  688.1  5.5    1004.5   1041.9    g_probe[3] profile[42] to addr_in[0] (19)
7     +37.4   310.9  687.7  5.8    1004.5   1041.9    g_probe[3] profile[42] to addr_in[3] (20)
8     +37.6   306.1  664.6  36.4   1007.2   1044.8    g_probe[0] key[38] to addr_in[4] (19)
9     +37.8   328.7  657.9  27.4   1014.0   1051.8    g_probe[4] profile[22] to addr_in[4] (17)
10    +37.9   309.7  684.3  8.9    1002.9   1040.8    g_probe[2] key[41] to addr_in[3] (20)
====  ======  =====  =====  =====  =======  ========  ======================================

Cell delay is 94 to 98% of each path. The estimate puts a wire's load into
its driver's delay and counts only the wire's own RC as wire delay, so the
split understates the wires. At placement the same HASH paths lead (+33.6
ps), and the 1000 ps build's worst are the overflow table's candidate
select (CHECK), which the grade's synthesis made faster.

Congestion and global routing
=============================

Global routing was run once on the grade's tree database (``make grt
GRADE=900ps``) to read the congestion and the slack on routed wires. It
overflowed by one track on one gcell edge at the end, with no edge short of
tracks, against 13 tracks for the 1000 ps build. Usage by layer follows.

=====  ========  ========
Layer  1000 ps   900 ps
=====  ========  ========
M2     12.57%    13.23%
M3     18.23%    18.90%
M4     27.68%    27.84%
M5     11.18%    12.19%
M6     33.01%    32.95%
M7     11.48%    12.34%
Total  18.89%    19.45%
=====  ========  ========

The wire length rose 2.6% (495,833 against 483,114 um). The tightest spot,
at (147.1, 20.5) um beside a bank, reads 125% of what detailed routing can
fill, and 6.5% of the die is above 100%, against 122% and 6.9%.

After the tree the flow read +29.8 ps at 900 ps and +56.3 ps at 1000 ps,
with 35 ps of uncertainty. On the global routes, before the stage's repair
and with 30 ps, setup read -40.4 ps against +33.7 ps, and hold at FF
-8.9 ps. The worst endpoint was the overflow table's hash_match[11] (HASH),
where an AND3x1 drives a routed net of 17.4 fF at a slew of 276 ps. The next
was a table engine data word under the ring crossing's one-period bound
(-18.7 ps), which the 900 ps period tightens from 1000 ps. The stage's
repair ended at +4.2 ps setup and +11.8 ps hold. The grade's estimate after
the tree therefore lost about 70 ps to the global routes, against 23 ps at
1000 ps, where the post-CTS estimate stayed within 7 ps of sign-off
(doc/correlation.rst).

Bench at the grade's clock
==========================

With the testbench of commit 82340f5, which ties every core-clock time to
the period, the grade's own configuration passed its lock, design and bench
checks, and ``--record`` added the three bench figures to runs/signoff.csv
under segrel_lir_900ps. The main grade's rows did not change. The 1000 ps
bench check of the same commit gave bench_cycles 51131, as recorded.

.. code-block:: text

   signoff run signoff/segrel_lir_900ps.toml -j 4 --only lock,design,bench --record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 26 s
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   figures: bench_lookup_rate_mps=1111 bench_cycles=54546 bench_latency_cycles=11
   SIGNOFF PARTIAL segrel_lir_900ps (not signed off): 3 passed; not applicable: record

Main grade
==========

The period setting and the testbench were checked on the 1000 ps grade by
``make signoff`` on clean clones with no build folder. Commit 72d2955 (the
period setting) and commit bc69e95 (the testbench and this record) both
gave MAKE SIGNOFF PASS, with 30 checks passing, the record (18 of 18) and
the rebuilt views (6 of 6) among them, every project check passing and the
same figures as run 011. On bc69e95 the gate-level runs passed 24 of 24
with the new testbench.

Not done
========

The grade was not routed in detail, extracted or signed off, and nothing of
it is closed. Its stage slacks come from the flow's estimates, whose
correlation with sign-off was fitted on the 1000 ps layout only.
