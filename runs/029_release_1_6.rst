.. ----------------------------------------------------------------------------
.. 029_release_1_6.rst    Release run of 1.6, five configurations
.. ----------------------------------------------------------------------------

==============================================
Run 029: release 1.6, five configurations
==============================================

Release 1.6 lays out the five configurations of release 1.5 again with the
repair after the tree limited to what fails (runs/028). This run started
from a clean clone of commit 49a1712 with an empty build folder and the
locked limits present. It ran ``make signoff SIGNOFF_FLAGS=--record``,
which built and signed off both grades' bases, each ECO on the base it had
just built and the derivative last, ran every project check and record on
each layout and renewed runs/signoff.csv, and then ``signoff run CONFIG -j 8
--release`` for each configuration in turn. CI (``make ci``) ran on another
clean clone of the same commit beside it and passed its 22 steps in
21 min 59 s.

Verdicts
========

``make signoff`` took 111 minutes 38 seconds at eight threads and eight
sign-off jobs, beside CI. It ended on the derivative's failure, after all
five configurations had run, so its closing summary and the stage table
were not written by it. The verdict of each configuration follows.

.. code-block:: text

   == grade 1000ps         MAKE SIGNOFF PASS
   == grade 1000ps, eco1   MAKE SIGNOFF PASS
   == grade 900ps          MAKE SIGNOFF PASS
   == grade 900ps, eco1    MAKE SIGNOFF PASS
   == derivative p4        MAKE SIGNOFF FAIL: 1 failed, 0 open
   FAIL   clock_tree         CLOCK TREE FAIL: 1 of 9 corner and mode sessions failed (ss func)

The sign-off command passed in every configuration.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS segrel_lir_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS segrel_lir_900ps: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS segrel_lir_900ps_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS segrel_lir_p4: 30 passed; not applicable: frozen, antenna, levels, record

The derivative's failure is a miss of the skew target, not of the check:

.. code-block:: text

   core_clk  ss     func       4313     12    238.7    255.9    271.4    32.7     243.7     260.9
   CLOCK TREE FAIL: ss func: core_clk skew 32.7 ps over the 30 ps limit (latest sink u_overflow_table.g_entry[2].stored[15]$_SDFF_PP0_/CLK)

The tree stage read 18.3 ps of skew at SS and the routed stage 35.6 ps on
the flow's extraction. Timed on the routed database, the latest sink's
clock arrives 23.0 ps later than at the tree (297.0 against 274.0 ps at
SS). The trunk from the overflow table entry 2's clock gate
(clkbuf_2_2_0__05235_) is routed 34.4 um for a span of about 26 um and
reads 11.4 fF against 7.2 fF estimated, and the two buffer levels below it
slow with it. The flow stops only on a macro clock pin far from the
registers' mean, so the register skew passed every stage. The item was
listed in signoff/pending after the run, and the layout stands as
released. No fix was tried.

``signoff run ... --release`` took 1,043, 1,140, 1,078, 1,193 and 965 s for the five configurations in the order below, and gave these lines.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_900ps: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_900ps_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_p4: 31 passed; not applicable: frozen, antenna, levels

Figures
=======

The slack correlation check of each configuration gave the figures below,
in ps.

=====================  ========  =========  ===========
Configuration          Post-CTS  Sign-off   Difference
=====================  ========  =========  ===========
segrel_lir             +26.5     +41.3      -14.8
segrel_lir_eco1        +26.5     +41.3      -14.8
segrel_lir_900ps       +23.6     +31.6      -8.0
segrel_lir_900ps_eco1  +23.6     +31.6      -8.0
segrel_lir_p4          +37.2     +50.7      -13.5
=====================  ========  =========  ===========

The figures of each configuration against release 1.5 (run 027) follow.
Cells are the placed cells without taps and fill, area their cell area,
power the sign-off's at the workload at TT, and SLVT the share of the
project's check.

=====================  ======  ======  =======  =======  ======  ======  ======  ======  =====  =====
Configuration          Cells   Cells   Area     Area     Setup   Setup   Power   Power   SLVT   SLVT
                       1.5     1.6     1.5      1.6      1.5     1.6     1.5     1.6     1.5    1.6
                                       (um2)    (um2)    (ps)    (ps)    (mW)    (mW)    (%)    (%)
=====================  ======  ======  =======  =======  ======  ======  ======  ======  =====  =====
segrel_lir             32,742  31,337  4,950.2  4,789.4  +80.5   +41.3   57.0    56.9    8.85   10.31
segrel_lir_eco1        32,742  31,337  4,950.2  4,789.4  +81.6   +41.3   57.0    56.9    8.85   10.31
segrel_lir_900ps       34,444  32,425  5,097.5  4,911.6  +28.1   +31.6   60.6    60.6    10.73  11.72
segrel_lir_900ps_eco1  34,444  32,425  5,097.5  4,911.6  +27.7   +31.6   60.6    60.6    10.73  11.72
segrel_lir_p4          29,075  27,083  4,250.9  4,009.5  +33.0   +50.7   58.5    58.1    6.17   7.96
=====================  ======  ======  =======  =======  ======  ======  ======  ======  =====  =====

Hold at FF is +3.6 ps (1000 ps, both), +4.4 and +4.5 ps (900 ps base and
ECO) and +4.9 ps (derivative), against +8.3 to +10.1 ps in release 1.5.
Skew with the macros at SS is 24.2 and 22.8 ps (1000 ps base and ECO),
26.6 and 26.9 ps (900 ps) and 32.7 ps (derivative). The static IR drop is
0.89%, 0.95% and 1.02%, and RC lies within 4.0% (M4), 6.2% (M7, 900 ps
ECO) and 3.0% (derivative). No data pin exceeds 150 ps and no clock pin
60 ps in any mode or corner. Routing left no net over a limit on the
1000 ps and 900 ps bases (10 and 0 in run 027) and 6 on the derivative (4),
which one ECO round mended. The 900 ps base's ECO round padded six scan
paths that routing had taken under the hold floor.

Release comparison
==================

``make release-compare RELEASE_BUILD=`` run 027's build, in the release
clone after the run, gave the lines below.

.. code-block:: text

   flow               1_synth.v  6dcb5aa0735e32af 6dcb5aa0735e32af equal
   900ps/flow         1_synth.v  e21aa937248c4773 e21aa937248c4773 equal
   eco1/flow          1_synth.v  75bedd95f0604952 75bedd95f0604952 equal
   900ps/eco1/flow    1_synth.v  6ce384004a9f894c 6ce384004a9f894c equal
   p4/flow            1_synth.v  6bfe96aba1dc2426 6bfe96aba1dc2426 equal
   COMPARE PASS: 5 synthesized netlists equal, 10 of 10 layout files changed

The layouts of run 028 in the working build equal the release run's: the
final DEFs and netlists of the 1000 ps base and its ECO were compared byte
for byte, and the pictures of doc/figures/ come from that build.

Trial after the run
===================

The router's own retune of a routed tree was run once on a copy of the
derivative's final database after the run, outside the flow, with a 25 ps
skew aim. On the flow's extraction it took the register skew at SS from
34.9 to 30.8 ps in one kept round (a second was undone), setup from +42.2
to +45.7 ps and hold at FF from +5.1 to +3.3 ps, and changed 585 clock
cells and connections. It was not signed off or released, and the project's
clock-tree check, which read 32.7 ps where the flow read 34.9 ps, was not
run on it.

Not checked
===========

The stage table was written after the run with ``make stage-table`` in the
release clone (correlation record, section 8.6), since make signoff stopped
before it. The whole make signoff was not repeated after the derivative's
pending row was added.
