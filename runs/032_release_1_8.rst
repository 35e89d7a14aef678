.. ----------------------------------------------------------------------------
.. 032_release_1_8.rst    Ring reset mend and release run of 1.8
.. ----------------------------------------------------------------------------

==================================================
Run 032: ring reset mend, release 1.8
==================================================

Release 1.8 changes the RTL of every configuration so that a request that
the ring node opens at the second ring edge after ring_rst_n falls acts, as
the interface document (section 6.2) requires. The mend changed every
layout, and the new layouts needed three changes of the flow before the
release run. All were made on the working build at eight threads, and the
release run started from a clean clone.

Cause and mend
==============

The node raised ``request`` at E2, the second ring_clk edge after the pin
fell, because its reset input was still high before that edge, and the same
edge lowered the ring reset synchronizer's output. The table engine passed
``request`` and that output through two separate two-flop synchronizers and
opened a request only while both were high. In RTL simulation both took the
same number of core edges, so the request was never captured, and the
node's reset cleared it at E3. The ring node now registers its reset input
(``node_running``), which falls at the edge that clears ``request``, and the
table engine synchronizes that register instead (specification, section
5.2). The new part of the reset_ring run failed on the old RTL with 6
errors per period, all at E2, and passes on the new one.

.. code-block:: text

   ERROR 17866.09 ns [reset_ring]: register write sampled at E2 after
     ring_rst_n fell did not act: CMD_DATA0 is still 947339d8

On the old RTL with one more core cycle in front of the request
synchronizer the E2 writes still failed, and with one in front of the ring
reset synchronizer they acted: the outcome hung on how the two resolved. On
the new RTL both late patches pass seeds 1 to 20 at both periods
(verification document, section 1.4).

Crossings
=========

``signoff run ... --only crossings`` on the 1000 ps base of the mended RTL
passed its 12 items. Every entry took exactly the crossings that its reason
describes, as below (crossings.tsv of that run).

=======  ======================================  =========
Mode     Entry                                   Crossings
=======  ======================================  =========
func     reset (core_rst_n, ring_rst_n)          4
func     synchroniser u_ring_node.request        1
func     synchroniser u_ring_node.node_running   1
func     synchroniser core_ack, done, in_reset   3
func     qualified request fields                5,695
func     qualified response fields               34
capture  reset ring_rst_n to its clear           2
capture  other ring_rst_n to the ring node       62
capture  the four synchroniser and qualified     as func
         entries
=======  ======================================  =========

The 62 are request, response_waiting, ring_out_valid, node_running and the
58 bits of ring_out_data. Shift only shifts the chains and was not searched.

Flow changes for the new layouts
================================

Skew stop. The 900 ps tree read 23.7 ps with the macros against its stop of
20.9 ps and stopped the flow. A trial clone with the stop lifted routed it
to 28.5 ps, and the ECO stage's branch repair took it to 24.5 ps. The
tree's figure keeps no order with the routed one (correlation record,
section 10.1), so the tree and global-route stages now stop at the routed
stop of 28.3 ps.

Post-CTS correlation. The first release run (clean clone of commit c68a087)
gave SIGNOFF PASS on the 1000 ps base and its ECO, but make
slack-correlation failed on both.

.. code-block:: text

   post-CTS worst setup slack 22.7 ps at ss (uncertainty 35.0 ps holds the 5 ps margin, build/flow/reports/8_cts_slack.rpt)
   signed-off worst setup slack 49.9 ps (build/signoff/segrel_lir/report.json, PASS)
   SLACK CORRELATION FAIL: post-CTS is -27.2 ps from sign-off, limit 25 ps

The worst post-CTS path ran from CMD_DATA0 to the staged check bits through
a BUFx2 hold buffer of 75.5 ps that the tree's padding had put on it (+28.6
ps before the padding, +22.7 ps after), and the repair on global routes won
the slack back. That run was stopped after the two configurations. Trials of
the tree stage from the same placed databases gave the figures below.

===========================================  ========  ========  ==========
Tree stage, setup with margin (ps)           1000 ps   900 ps    Derivative
===========================================  ========  ========  ==========
As released in 1.7 (CTS margin 5 ps)         +22.7     +27.1     +33.5
CTS margin 0                                 +3.8      +32.1     +27.7
Hold padding keeping 20 ps of setup          +26.8     +32.8     +33.5
Hold padding keeping 30 ps of setup          +39.3     +32.8     +33.5
===========================================  ========  ========  ==========

The worst hold at the tree was the same in every row with padding kept
(22.9, 21.5 and 32.9 ps). The tree's hold padding now keeps 30 ps of setup,
the least signed-off setup of release 1.7.

Clock slew. With that padding the 900 ps grade's routed layout left one
clock pin at 60.38 ps against the 60 ps limit (clkbuf_2_4__f__06259_/A, on a
164 um trunk behind bank 4's read gate, driven by BUFx16f), and five ECO
rounds left it, because repair_design does not touch clock nets. The ECO
round now makes a clock cell that drives a pin over the limit the next size
stronger. On that layout it made the driver BUFx24, and the next round
cleared the pin, with the skew at 26.2 ps.

Release run
===========

The release run started from a clean clone of commit 8ec07e1 with an empty
build folder and the locked limits present, and ran ``make signoff
SIGNOFF_FLAGS=--record``. It built and signed off both grades' bases, each
ECO on its base and the derivative last, ran every project check and
record on each layout, renewed runs/signoff.csv and wrote the stage table,
in 129 minutes 41 seconds at eight threads and eight sign-off jobs, beside
CI for the first 25 minutes. CI (``make ci``) on another clean clone of the
same commit passed its 22 steps in 25 min 25 s. No project check is
pending.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS segrel_lir_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS segrel_lir_900ps: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS segrel_lir_900ps_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS segrel_lir_p4: 30 passed; not applicable: frozen, antenna, levels, record
   PASS   1000ps         MAKE SIGNOFF PASS
   PASS   1000ps_eco1    MAKE SIGNOFF PASS
   PASS   900ps          MAKE SIGNOFF PASS
   PASS   900ps_eco1     MAKE SIGNOFF PASS
   PASS   p4             MAKE SIGNOFF PASS
   MAKE SIGNOFF PASS: 5 configurations

The clock-tree check at SS in func and the slack correlation read as below,
in the same order.

.. code-block:: text

   CLOCK TREE PASS: ss func: 7294 clock-network pins, worst slew 48.5 ps at clkbuf_leaf_11__06279_/A, limit 60.0 ps; core_clk skew 23.2 ps, limit 30 ps, 10 macros included
   CLOCK TREE PASS: ss func: 7294 clock-network pins, worst slew 48.5 ps at clkbuf_leaf_11__06279_/A, limit 60.0 ps; core_clk skew 23.2 ps, limit 30 ps, 10 macros included
   CLOCK TREE PASS: ss func: 7488 clock-network pins, worst slew 56.6 ps at clkbuf_2_4__f__06259_/A, limit 60.0 ps; core_clk skew 26.3 ps, limit 30 ps, 10 macros included
   CLOCK TREE PASS: ss func: 7488 clock-network pins, worst slew 56.6 ps at clkbuf_2_4__f__06259_/A, limit 60.0 ps; core_clk skew 26.3 ps, limit 30 ps, 10 macros included
   CLOCK TREE PASS: ss func: 6362 clock-network pins, worst slew 54.1 ps at u_table_engine.g_data[2].data_word[1]$_SDFF_PP0_/CLK, limit 60.0 ps; core_clk skew 26.0 ps, limit 30 ps, 12 macros included
   SLACK CORRELATION PASS: post-CTS is -14.4 ps from sign-off, limit 25 ps
   SLACK CORRELATION PASS: post-CTS is -14.4 ps from sign-off, limit 25 ps
   SLACK CORRELATION PASS: post-CTS is -6.2 ps from sign-off, limit 25 ps
   SLACK CORRELATION PASS: post-CTS is -6.2 ps from sign-off, limit 25 ps
   SLACK CORRELATION PASS: post-CTS is -16.9 ps from sign-off, limit 25 ps

Figures
=======

The figures of each configuration against release 1.7 (run 031) follow, as
run 031 defines them: placed cells without taps and fill, their area,
setup at SS in func, hold at FF over the three modes, core_clk skew with
the macros at SS, power at the workload at TT, the SLVT share and the mean
insertion delay of core_clk at SS.

=====================  ======  ======  =======  =======  =====  =====  =====  =====  =====  =====
Configuration          Cells   Cells   Area     Area     Setup  Setup  Hold   Hold   Skew   Skew
                       1.7     1.8     1.7      1.8      1.7    1.8    1.7    1.8    1.7    1.8
                                       (um2)    (um2)    (ps)   (ps)   (ps)   (ps)   (ps)   (ps)
=====================  ======  ======  =======  =======  =====  =====  =====  =====  =====  =====
segrel_lir             31,610  31,370  4,811.8  4,787.5  +40.2  +53.7  +7.6   +8.0   26.6   23.2
segrel_lir_eco1        31,610  31,370  4,811.8  4,787.5  +40.2  +53.7  +7.6   +8.0   25.5   23.2
segrel_lir_900ps       32,661  32,526  4,935.7  4,940.1  +30.9  +39.0  +7.4   +7.7   28.5   26.3
segrel_lir_900ps_eco1  32,661  32,526  4,935.7  4,940.1  +30.9  +39.0  +7.1   +7.5   28.9   26.3
segrel_lir_p4          27,148  27,857  4,033.4  4,080.2  +32.2  +50.4  +8.7   +7.8   27.0   26.0
=====================  ======  ======  =======  =======  =====  =====  =====  =====  =====  =====

=====================  ======  ======  =====  =====  ==========  ==========
Configuration          Power   Power   SLVT   SLVT   Insertion   Insertion
                       1.7     1.8     1.7    1.8    1.7 (ps)    1.8 (ps)
                       (mW)    (mW)    (%)    (%)
=====================  ======  ======  =====  =====  ==========  ==========
segrel_lir             56.9    56.8    10.12  9.23   197.3       221.7
segrel_lir_eco1        56.9    56.8    10.12  9.23   197.7       221.8
segrel_lir_900ps       60.6    60.5    12.65  16.06  252.9       221.1
segrel_lir_900ps_eco1  60.6    60.5    12.65  16.06  253.1       221.2
segrel_lir_p4          58.1    58.5    8.11   6.99   248.5       285.9
=====================  ======  ======  =====  =====  ==========  ==========

Shift and capture read +122.4 ps on the 1000 ps base (+122.3 ps with its
ECO), +200.8 ps at 900 ps and +132.5 ps on the derivative. The static IR
drop is 0.89%, 0.95% and 1.02% of VDD. No data pin exceeds 150 ps (worst
109.6, 127.6 and 127.4 ps, 122.0 ps on the 1000 ps ECO) and no clock pin
60 ps (48.5, 56.6 and 54.1 ps) in any mode or corner. Starting utilization
is 51.91%, 52.19% and 51.92%. Each ECO 1 uses 26 of the 585 spare cells and
ties. The ring chain holds 145 flops, one more than in release 1.7
(node_running), and the core chains 632 to 633 (536 to 537 on the
derivative).

Not checked
===========

``signoff run CONFIG -j 8 --release`` ran after the release run on the
two ECO configurations alone, in 994 s and 1,025 s, and gave the lines
below. It was not run on the bases or the derivative. No release
comparison was made, because release 1.7's build is not on this machine.

.. code-block:: text

   SIGNOFF PASS segrel_lir_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_900ps_eco1: 32 passed; not applicable: antenna, levels

 The flat trial (``make flat-trial``) was not run on the new
layouts, so the 6.8 ps hold allowance rests on run 030's trial. The ECO
configurations' figures come from the release run alone. The tree stage's
hold padding with 20 and 30 ps of setup was tried at the tree only; the
30 ps setting was then judged by the release run, and no other value was
laid out.
