.. ----------------------------------------------------------------------------
.. correlation.rst    Pre-route estimates against the routed block
.. ----------------------------------------------------------------------------

================================
Segrel-LIR correlation record
================================

Before routing, the flow estimates wire parasitics from the per-layer
resistance and capacitance in ``flow/settings.tcl`` (``layer_rc``) and closes
each stage against a setup margin of its own. The specification asks for two
results measured on this block. The per-layer R and C must lie within 10% of
OpenRCX extraction of the routed block on each of M2 to M7, and the post-CTS
worst setup slack with margin must lie within 25 ps of the signed-off worst
setup slack. Both are checked by ``make signoff`` on the final layout.


1 Per-layer R and C
===================

1.1 Method
----------

The final DEF is read into OpenROAD and extracted by OpenRCX with the kit's
``rcx_patterns.rules`` (``make rc-extract``, ``scripts/rc_extract.tcl``).
OpenROAD is used here rather than the router, because the target names
OpenRCX. ``scripts/rc_correlation.py`` then reads the routed length of every
signal net on each metal layer and its via count on each cut layer from the
DEF, and the total capacitance (coupling included) and the summed
resistance of the same net from the SPEF. Clock nets are left out, because
they carry a non-default rule.

The per-layer values are fitted by least squares over all signal nets:

* resistance of a net = sum over layers of r x length, plus sum over cut
  layers of via resistance x cuts, with the via resistance fitted too;
* capacitance of a net = sum over layers of c x length, with no via term,
  as the estimate before routing counts it.

Each setting is then compared with its fitted value, and a difference over
10% on M2 to M7 fails ``make rc-correlation``. M1 carries no routed wire
and is not judged. ``make rc-fit`` prints the fitted values as a
``layer_rc`` block for the flow settings, together with the length-weighted
average for ``signal_wire_rc``. As a cross-check, the nets with at least 90%
of their length on one layer gave the fitted resistance per micron within
4% on M2 to M6, and within 6% on M7, where only ten nets qualify.

1.2 Figures
-----------

The settings were fitted in two steps. The first fit, on the layout of
commit 7a560a9, took every layer to its fitted value. The next netlist
(commit adb6ce5) routed M3, M5 and M7 more densely, and their capacitance
moved by 11 to 14%, so each capacitance was set within the spread of the
fits of the routed layouts rather than on the newest one. M4 is the
exception, at 1.870E-01 against a highest fit of 1.859E-01, which is 2.2%
over run 008's fit and inside the target.
Resistance per micron is fixed by the rules and does not move.

The figures below come from the signed-off layout of run 010 (commit
0db6719), 27,481 signal nets. Differences are the setting against the fit.

=====  ==========  ===========  ===========  ========  ==========  ==========  ========
Layer  Length um   R fit        R setting    R diff    C fit       C setting   C diff
                   kohm/um      kohm/um                fF/um       fF/um
=====  ==========  ===========  ===========  ========  ==========  ==========  ========
M2     37,880      2.9704E-02   2.9708E-02   +0.0%     1.7284E-01  1.6700E-01  -3.4%
M3     67,044      3.1284E-02   3.1272E-02   -0.0%     1.6995E-01  1.6000E-01  -5.9%
M4     83,670      1.8027E-02   1.8029E-02   +0.0%     1.8290E-01  1.8700E-01  +2.2%
M5     62,403      1.8987E-02   1.8986E-02   -0.0%     1.9867E-01  1.8600E-01  -6.4%
M6     123,884     1.1885E-02   1.1885E-02   +0.0%     1.6197E-01  1.5800E-01  -2.5%
M7     21,592      1.2510E-02   1.2518E-02   +0.1%     1.9418E-01  1.8600E-01  -4.2%
=====  ==========  ===========  ===========  ========  ==========  ==========  ========

The target holds on every layer. M5 capacitance has the least room, at
-7.7% on run 008 and -6.4% on run 010, and M3 moved from -8.1% on run 004
to -5.7% on run 008, since the 15 um clock leaves changed the routing. Run
010 differs from run 008 only from the clock tree on, after the M8 straps
moved.

The capacitance fits of five routed layouts are listed below, in fF/um.
The middle one was built with the end strips of commit 0830cca and the
first fit, and was not signed off. Run 003, on the netlist before the end
strips, missed on M5 (-10.8%) and M7 (-13.6%) against the first fit.

=====  ==========  ============  ==========  ==========  ==========
Layer  Run 002     Intermediate  Run 004     Run 008     Run 010
=====  ==========  ============  ==========  ==========  ==========
M2     1.619E-01   1.707E-01     1.716E-01   1.734E-01   1.728E-01
M3     1.513E-01   1.684E-01     1.742E-01   1.697E-01   1.700E-01
M4     1.851E-01   1.859E-01     1.808E-01   1.829E-01   1.829E-01
M5     1.693E-01   1.966E-01     1.980E-01   2.015E-01   1.987E-01
M6     1.531E-01   1.618E-01     1.617E-01   1.613E-01   1.620E-01
M7     1.733E-01   1.911E-01     1.929E-01   1.927E-01   1.942E-01
=====  ==========  ============  ==========  ==========  ==========

The fitted via resistance is about 1 ohm a cut on V1 to V6, against 8.2 to
17.2 ohm in the technology set-up. Via resistance has no target here, and
the difference is noted for the set-up. These figures involve wires alone,
so no macro timing view enters them.


2 Setup slack after the clock tree
==================================

2.1 Method
----------

The post-CTS figure is the worst setup slack over both corners in the CTS
stage report (``build/flow/reports/8_cts_slack.rpt``), timed on the
placement estimate after post-tree repair. The stage raises the core_clk
setup uncertainty from 30 ps by its margin, so that slack already includes
the margin. ``scripts/slack_correlation.py`` confirms the uncertainty in
the stage's clock report, and takes the margin off itself if the stage ever
times at the plain 30 ps. The signed-off figure is ``setup_slack_ns`` from
the ``report.json`` of a sign-off run that includes the slack check. A
difference over 25 ps fails ``make slack-correlation``.

2.2 Figures
-----------

The setup margins of the flow settings are listed below.

==========  ===========
Stage       Margin (ps)
==========  ===========
Synthesis   50
Placement   30
Clock tree  5
Routing     0
==========  ===========

With a CTS margin of 20 ps, the post-CTS slack read 4 ps (run 002) and
37 ps (run 003) below the signed-off slack. Without the margin, the
estimate after the tree already lies 16 to 17 ps below sign-off on run 003,
so the margin was cut to 5 ps. The comparison on the signed-off runs is
given below. Run 008's tighter tree (run 007) gained 39 ps at sign-off but
only 8 ps in the estimate after the tree, which judges the tree on its own
wire estimate, so the difference changed sign.

============================================  ==========  ==========  ==========
Figure                                        Run 004     Run 008     Run 010
============================================  ==========  ==========  ==========
Post-CTS worst setup slack with margin (SS)   47.9        56.3        56.3
Signed-off worst setup slack (func, SS)       32.8        72.2        63.1
Difference                                    +15.1       -15.9       -6.8
============================================  ==========  ==========  ==========

Run 010 moved the M8 straps, and the tree builder then made another tree
from the same placement. The estimate after the tree did not move, while
the signed-off slack fell by 9 ps.

The target holds. The signed-off worst path ends at a bank's address pins,
and the macros have only a typical timing view, derated by 10%, so the
signed-off figure and the difference are estimates.


3 Speed grades
==============

The 900 ps grade and the main grade are built from one flow with one set
of stage margins. Both figures were measured on the final layout of each
grade by its own ``make signoff``, in the release run of 1.2 (run 015), and
on the first full run of the 900 ps grade (run 013), with the M6 pairs of
the earlier grid.

=============================================  ==========  ==========  ==========
Figure                                         Run 013     Run 015     Run 015
                                               900 ps      1000 ps     900 ps
=============================================  ==========  ==========  ==========
Post-CTS worst setup slack with margin (SS)    29.8        19.6        33.1
Signed-off worst setup slack (func, SS)        23.7        36.9        32.2
Difference                                     +6.1        -17.3       +0.9
Largest R difference on M2 to M7               not run     +0.1%       +0.1%
Largest C difference on M2 to M7               not run     -7.9% (M2)  -5.7% (M5)
=============================================  ==========  ==========  ==========

Both grades keep within both targets with the margins of section 2.2, so
neither grade has margins of its own. The 1000 ps grade's difference moved
from -6.8 ps (run 010) to -17.3 ps. With the shift paths across the
clocks bounded at both grades and the new M6 pairs (runs/014), placement
and repair took other choices. The tree stage now reads 19.6 ps against
56.3 ps, and the sign-off lost less (63.1 to 36.9 ps). The
capacitance of M2 fell to -7.9% with the narrower M6 pairs, the closest of
any layer to the 10% target, and is the first value to refit if a block's
routing moves it further.

On its first full run (run 013) the 900 ps grade's setup estimate fell by
about 70 ps from the tree to the global routes, against 23 ps at 1000 ps.
Per-layer R and C were not the cause. Nets that straddle one of the
full-height attribute macro stacks can cross it on M6 alone, M6 was full
over the west stack, and the router took such nets round it, which no
placement estimate sees (runs/014, ``make route-detours``). The M6 power
pairs are now 0.160 um wide, which cut the nets loaded over 5 fF beyond the
estimate from 336 to 215 at 900 ps and from 257 to 225 at 1000 ps. A block
whose macros form a wall across the core should count the nets that cross
it against the tracks left over it before it fixes its grid.



4 Release 1.3
=============

Release 1.3 rebuilt both grades with the pin plan and the spare cells and
made ECO 1 on each as a metal-only change. The RC fit was measured on each
base and on each ECO'd layout. The post-CTS estimate comes from the base's
tree stage, since an ECO has none of its own, and is compared with the
signed-off slack of the base and of the ECO'd layout. The figures below are
from runs 016 and 017, and the release run (run 018) measured the same.

=============================================  =========  =========  =========  =========
Figure                                         1000 ps    1000 ps    900 ps     900 ps
                                               base       ECO 1      base       ECO 1
=============================================  =========  =========  =========  =========
Post-CTS worst setup slack with margin (SS)    36.4       36.4       29.5       29.5
Signed-off worst setup slack (func, SS)        57.8       57.8       41.8       41.8
Difference                                     -21.4      -21.4      -12.3      -12.3
Largest R difference on M2 to M7               +0.1%      +0.1%      +0.1%      +0.1%
Largest C difference on M2 to M7               -5.0%      -5.1%      -6.4%      -6.6%
                                               (M3)       (M3)       (M3)       (M3)
=============================================  =========  =========  =========  =========

Both targets hold at both grades, with the margins and wire values of
sections 1 and 2 unchanged. The ECO moved the slack by less than 0.1 ps and
the largest C difference by 0.2 points, since it routed 40 of about 29,200
nets. The 1000 ps grade's difference grew from -17.3 ps (release 1.2) to
-21.4 ps, 3.6 ps inside the target. The tree stage reads 36.4 against
19.6 ps, and the sign-off gained more, 57.8 against 36.9 ps, because the
repair on the global routes kept more SLVT cells on the layout with spares
(runs/016). A later layout that loses that gain moves the difference back
towards zero. A block whose difference passes -25 ps lowers the tree
stage's margin (cts_setup_margin, now 5 ps).


5 Four-profile derivative
=========================

The derivative segrel_lir_p4 (specification, section 10) keeps the base's
stage margins and has per-layer R and C of its own, fitted to the
extraction of its own routed layout by the method of section 1.1. The
values stand in the generated block of flow/settings_p4.tcl, which names
the layout and commit that they came from. The released configurations
keep the values of flow/settings.tcl.

5.1 Per-layer R and C
---------------------

The derivative was first built with the base's values. On its first full
pass (run 021) and on the closure run (run 022) the R of the settings lay
within 0.1% of the fit on every layer, but the capacitance missed by up to
84% and 29%. Every horizontal wire of the derivative runs in its 32 um band
over the full width, so its horizontal layers (M2, M4, M6) carry more C per
um than the base's, and its vertical layers (M3, M5, M7) less. On run 021's
layout the fit on half the nets, drawn at random twenty times, moved by
under 5% on M2 to M6, so the miss lies in the layout and not in the fit.
This cause was read from the fits and the layout picture, not from an
extraction of single nets.

Three attempts with shared values failed (run 022). The fourth took the
derivative's own values (run 024). The capacitance of the settings against
the fit of the layout built with them is listed below for each layout.

========================================  ======  ======  ======  ======  ======  ======
C of the settings against the fit         M2      M3      M4      M5      M6      M7
========================================  ======  ======  ======  ======  ======  ======
Run 021, base values                      -18.5%  +18.9%  -17.9%  +39.2%  -19.4%  +83.8%
1: probe columns (run 022), base values   -28.9%  +8.5%   -10.1%  +5.3%   -18.9%  +25.7%
2: more of M2, M4 and M6 kept back        -12.7%  +9.4%   -12.9%  +16.4%  -13.2%  +10.8%
3: one fit of the base and run 022        +32.0%  -10.4%  +8.2%   -5.3%   +7.4%   -4.6%
   (against the base)
3: the same, against run 022              -2.3%   +2.3%   -3.2%   +3.7%   -11.3%  +20.3%
4a: own values fitted on run 022          +2.9%   -3.2%   +0.0%   -0.9%   +2.3%   -14.5%
4b: own values refitted on 4a (run 024)   +1.6%   +0.2%   +1.3%   -1.6%   -1.7%   +6.6%
========================================  ======  ======  ======  ======  ======  ======

Attempt 2 kept back 0.30 of M2 and M4 and 0.25 of M6 on the global routes,
against 0.20, 0.20 and 0.10, to spread the band's horizontal wires, and
cost 8 ps of setup at the finish stage. Attempt 3 fitted one set of values
to the nets of both the base's layout and run 022's, and no value lay
within 10% of both fits on M2 and M7. Attempts 2 and 3 were judged on the
RC correlation and the flow's slack alone, without a sign-off.

Attempt 4 fitted the derivative's values to run 022's extraction and
rebuilt the derivative from global placement, the first stage whose
results they change. The first layout built with them (4a) met the target
on M2 to M6 and missed on M7, which carries the least wire (14,595 um on
1,854 nets). The values were fitted once more from that layout, and the
second layout (4b) lies within 6.6% of the values it was built with on
every layer of M2 to M7, in C, and within 0.1% in R. The fitted values and
those of the base are listed below, in fF/um.

=====  ===========  ===========  ===========  ===========
Layer  Base         Settings of  Settings of  Fit of 4b
                    4a (fit of   4b (fit of
                    run 022)     4a)
=====  ===========  ===========  ===========  ===========
M2     1.670E-01    2.348E-01    2.282E-01    2.245E-01
M3     1.600E-01    1.475E-01    1.524E-01    1.521E-01
M4     1.870E-01    2.080E-01    2.079E-01    2.052E-01
M5     1.860E-01    1.766E-01    1.783E-01    1.812E-01
M6     1.580E-01    1.949E-01    1.906E-01    1.939E-01
M7     1.860E-01    1.480E-01    1.730E-01    1.623E-01
=====  ===========  ===========  ===========  ===========

5.2 Setup slack after the clock tree
------------------------------------

The post-CTS slack and the signed-off slack of the derivative are listed
below, in ps, from the slack correlation reports.

=============================================  ==========  ==========  ==========
Figure                                         Run 021     Run 022     Run 024
=============================================  ==========  ==========  ==========
Per-layer values                               Base        Base        Own (4b)
Post-CTS worst setup slack with margin (SS)    38.2        37.4        55.3
Signed-off worst setup slack (func, SS)        31.4        35.6        51.0
Difference                                     +6.8        +1.8        +4.3
=============================================  ==========  ==========  ==========

Every run was measured with the base's stage margins, the tree stage timing
at 35.0 ps of uncertainty with its 5 ps margin, so no margin was refit for
the derivative. In runs 021 and 022 the signed-off worst path ended at a
bank way's address pin, so as in section 2.2 those figures are estimates.
In run 024 it runs from an attribute record register to the table
engine's command status (u_attr_fetch.attr_record[55] to
u_table_engine.command_status[0]).

5.3 Procedure for the next blocks
---------------------------------

The derivative shows that the per-layer values are a property of a block's
wiring. The flow document (section 3) gives the procedure that the next
blocks follow: start from the base's values and margins, run the RC
correlation on the first routed pass, fit the block's own values with the
script where a layer misses 10%, rebuild from the first stage that reads
them and check again on the new layout, and never refit the margins for
one block.


6 Release 1.5
=============

6.1 Per-layer R and C
---------------------

The layouts to the design-rule limits of release 1.5 carry more and larger
repair buffers, and their short M2 connections moved the routed C of M2
below the values set since release 1.2. The first 1000 ps layout to the
limits read M2 C 16.0% above its routed fit, and the derivative's missed on
M2 (+10.6%), M5 (+11.5%) and M6 (-13.5%). Following the procedure of
section 5.3, the base's values were fitted once to that 1000 ps layout and
the derivative's to its own, with ``make rc-fit``, which now writes the
base's block into flow/settings.tcl as it does the derivative's. The
layouts built with them lie within 4.0% (1000 ps, M4), 6.8% (900 ps, M7)
and 4.9% (derivative, M6) of the values they were built with (runs/026).

6.2 Setup slack after the clock tree
------------------------------------

On the refitted values the 1000 ps base's post-CTS figure misses its
target. Its worst path after the tree, into bank 4's address through the
profile's CRC chain, reads +26.5 ps with the 5 ps margin. The second repair
round on global routes then sized the whole block (2,684 cells, most of
them on paths that met) and resized 17 of that path's 23 cells, which take
60 ps less on the routed block. The round ran because the first left 78
slew misses on global routes, and its setup repair found three ends under
its target there. The routed block signs off at +80.5 ps, so the post-CTS
figure lies 54.0 ps below sign-off. Release 1.5 gave only the global
routes' slow wires as the cause; the whole-block sizing that they started
is the other half (section 8.1, runs/028). The first layout to the
limits, on the old values, met it at +5.0 ps. On the 900 ps grade and the
derivative the tree stage's slack lies within 10 ps of the routed flow's,
so a change of the stage margins, which would move every configuration
alike, cannot bring the 1000 ps base within 25 ps without taking the
others out. The margins therefore stay, and the miss stands in
signoff/pending. The stage table below shows where the figure moves.


7 Stage slacks
==============

The post-CTS figure of section 2 comes from the tree stage, but the
agreement with sign-off rests on the repair on the global routes, not on
the wire estimate of the tree stage. Timed on its global routes before any
repair, the tree stage's netlist of run 027 lost setup slack at SS on every
configuration, 13.8 ps at 1000 ps (+26.5 to +12.7 ps), 49.0 ps at 900 ps
(+23.6 to -25.4 ps) and 294.6 ps on the derivative (+26.0 to -268.6 ps).
The repair on the global routes (``flow/9_route_global.tcl``) then wins it
back, in the derivative from -268.6 to +13.8 ps, as it did in runs 024 and
025 (-180.4 to +19.2 ps), and detailed routing adds 3.6 to 11.2 ps more on
the 900 ps grade and the derivative. On the 1000 ps base detailed routing
adds 55.5 ps (+17.3 to +72.8 ps), because the second round on global
routes had sized the whole block on an estimate that reads its worst paths
slower than the router's wires, and the post-CTS figure misses its target
there (section 6.2). The estimate after the tree thus
judges a netlist that is repaired once more before it is routed, and the
agreement lasts only as long as that repair wins back what the global
routes take and the routes add no more. Hold at FF moves the same way. The
tree stage repairs it to the 10 ps hold margin, the global routes take up
to 15.9 ps of it again, and the repair on them restores it.

The tables are written by ``scripts/stage_table.py`` (``make stage-table``,
into ``build/signoff_checks/stage_table.rst`` with a CSV file beside it).
Each figure is the one that the stage reported, with the stage's margin in
force. The script reads the corner report of each layout stage
(``reports/NAME_slack.rpt``), the placement stage's log, the synthesis
report's estimate of the layout and the sign-off's ``report.json``, whose
worst figure over the func and shift modes is given with its mode. The
margin column is the setting of ``flow/settings.tcl``, added to the
constraints' 30 ps setup uncertainty. The script checks it against the
uncertainty at which each layout stage's path report timed core_clk. The
synthesis report does not state its uncertainty, so that margin is the
setting alone. Placement repairs to its 30 ps margin but reports at the
plain 30 ps uncertainty, so its figure holds no margin. Synthesis and
placement time setup alone. A missing report, a missing corner line or an
unparsed line fails the script, as ``make stage-table-fail`` shows on a copy
of the build's reports with ``tests/cases/stage_table_slack.rpt`` in place
of the derivative's report after repair on the global routes.

The synthesis figure is the worst path of its estimate of the layout, with
the clock tree, wires and port buffers estimated. Its report of the netlist
on ideal clocks and fan-out wires (-344 ps at 1000 ps in runs 025 and 027) is left
out, because synthesis leaves the buffering of large fan-outs to the layout.
An ECO configuration starts from its base's final database
(``flow/eco.mk``), as its ``eco_spares.log`` shows, so its stages from
placement to the ECO stage are shown as not run. Its netlist is the base's
with the new module spliced in, and the steps that wire the spares, route
the changed nets and load the result do not time, so its first figure is the
finish stage's. In run 027 the 900 ps base's ECO stage found nothing to
repair on the flow's extraction, and the 1000 ps base's and the
derivative's ran rounds for the design-rule limits.

The tables below list, for each configuration, the setup margin and the
worst setup slack at SS and worst hold slack at FF at each stage, in ps. The
block is written again with ``make stage-table STAGE_TABLE_BUILD=DIR
STAGE_TABLE_UPDATE=doc/correlation.rst STAGE_TABLE_SOURCE="..."``.

The tables of run 027 below were generated by ``scripts/stage_table.py``
from that run's build, and are kept as release 1.5 had them.

``segrel_lir``, 1000 ps: reports and logs of ``flow``, sign-off in ``signoff/segrel_lir``.

============================  ==============================================  ===========  ============  ============================
Stage                         Source                                          Margin       Setup at SS   Hold at FF
============================  ==============================================  ===========  ============  ============================
Synthesis, layout estimate    1_synth_estimate.rpt                            50           -11.6         not timed
Placement, after repair       7_place.log                                     30 (repair)  +93.4         not timed
Clock tree, before repair     8_cts_tree_slack.rpt                            5            +21.9         -18.2
Clock tree, after repair      8_cts_slack.rpt                                 5            +26.5         +10.0
Global routes, before repair  9_grt_routed_slack.rpt                          0            +12.7         +2.5
Global routes, after repair   9_grt_slack.rpt                                 0            +17.3         +11.1
Detailed routing              10_route_slack.rpt                              0            +72.8         +10.4
ECO stage, routed wires       11_eco_before_slack.rpt, the flow's extraction  0            +72.8         +10.4
ECO round                     11_eco_slack.rpt                                0            +72.8         +10.4
Final                         12_finish_slack.rpt                             0            +72.8         +10.4
Sign-off                      report.json, PASS                               0            +80.5 (func)  +10.0 (capture, func, shift)
============================  ==============================================  ===========  ============  ============================

``segrel_lir_eco1``, 1000 ps, ECO 1: reports and logs of ``eco1/flow``, sign-off in ``signoff/segrel_lir_eco1``.

=========================  ===========================================  ======  ============  ============================
Stage                      Source                                       Margin  Setup at SS   Hold at FF
=========================  ===========================================  ======  ============  ============================
Synthesis, netlist splice  1_synth.log                                          not timed     not timed
Placement to ECO stage     eco_spares.log: build/flow/final.odb                 not run       not run
Metal-only ECO             eco_spares.log, eco_route.log, eco_load.log          not timed     not timed
Final                      12_finish_slack.rpt                          0       +73.8         +10.6
Sign-off                   report.json, PASS                            0       +81.6 (func)  +10.0 (capture, func, shift)
=========================  ===========================================  ======  ============  ============================

``segrel_lir_900ps``, 900 ps: reports and logs of ``900ps/flow``, sign-off in ``signoff/segrel_lir_900ps``.

============================  ==============================================  ===========  ============  ============================
Stage                         Source                                          Margin       Setup at SS   Hold at FF
============================  ==============================================  ===========  ============  ============================
Synthesis, layout estimate    1_synth_estimate.rpt                            50           -17.8         not timed
Placement, after repair       7_place.log                                     30 (repair)  +68.4         not timed
Clock tree, before repair     8_cts_tree_slack.rpt                            5            -55.3         -25.7
Clock tree, after repair      8_cts_slack.rpt                                 5            +23.6         +10.1
Global routes, before repair  9_grt_routed_slack.rpt                          0            -25.4         -5.8
Global routes, after repair   9_grt_slack.rpt                                 0            +16.2         +10.1
Detailed routing              10_route_slack.rpt                              0            +19.8         +9.0
ECO stage, routed wires       11_eco_before_slack.rpt, the flow's extraction  0            +19.8         +9.0
ECO round                     11_eco.log, nothing to repair                                not run       not run
Final                         12_finish_slack.rpt                             0            +19.8         +9.0
Sign-off                      report.json, PASS                               0            +28.1 (func)  +10.1 (capture, func, shift)
============================  ==============================================  ===========  ============  ============================

``segrel_lir_900ps_eco1``, 900 ps, ECO 1: reports and logs of ``900ps/eco1/flow``, sign-off in ``signoff/segrel_lir_900ps_eco1``.

=========================  ===========================================  ======  ============  ============================
Stage                      Source                                       Margin  Setup at SS   Hold at FF
=========================  ===========================================  ======  ============  ============================
Synthesis, netlist splice  1_synth.log                                          not timed     not timed
Placement to ECO stage     eco_spares.log: build/900ps/flow/final.odb           not run       not run
Metal-only ECO             eco_spares.log, eco_route.log, eco_load.log          not timed     not timed
Final                      12_finish_slack.rpt                          0       +19.5         +8.9
Sign-off                   report.json, PASS                            0       +27.7 (func)  +10.1 (capture, func, shift)
=========================  ===========================================  ======  ============  ============================

``segrel_lir_p4``, derivative: reports and logs of ``p4/flow``, sign-off in ``signoff/segrel_lir_p4``.

============================  ==============================================  ===========  ============  ===========================
Stage                         Source                                          Margin       Setup at SS   Hold at FF
============================  ==============================================  ===========  ============  ===========================
Synthesis, layout estimate    1_synth_estimate.rpt                            50           -7.3          not timed
Placement, after repair       7_place.log                                     30 (repair)  +60.4         not timed
Clock tree, before repair     8_cts_tree_slack.rpt                            5            -14.3         -21.9
Clock tree, after repair      8_cts_slack.rpt                                 5            +26.0         +10.0
Global routes, before repair  9_grt_routed_slack.rpt                          0            -268.6        +5.4
Global routes, after repair   9_grt_slack.rpt                                 0            +13.8         +10.8
Detailed routing              10_route_slack.rpt                              0            +25.0         +10.3
ECO stage, routed wires       11_eco_before_slack.rpt, the flow's extraction  0            +25.0         +10.3
ECO round                     11_eco_slack.rpt                                0            +25.0         +10.3
Final                         12_finish_slack.rpt                             0            +25.0         +10.3
Sign-off                      report.json, PASS                               0            +33.0 (func)  +8.3 (capture, func, shift)
============================  ==============================================  ===========  ============  ===========================



8 Release 1.6
=============

8.1 The sizing after the figure
-------------------------------

The worst path after the tree of release 1.5's 1000 ps base, from
g_probe[4]'s profile register through the CRC chain to bank 4's
addr_in[2], was split at each saved stage of run 027 by
``scripts/path_split.tcl`` (``make path-split``). Each row gives the launch
and capture clock latency (capture with the reconvergence credit), the
setup margin, and the cell and wire delay of the data path, in ps. The
last column counts the path's cells changed since the row above.

========  ======  ======  =======  ======  =====  ====  =========
Stage     Slack   Launch  Capture  Margin  Cell   Wire  Changed
========  ======  ======  =======  ======  =====  ====  =========
8_cts     +26.5   223.7   207.6    35.0    848.8  23.6  --
9_grt     +90.3   231.4   210.6    30.0    789.0  20.0  16
10_route  +93.0   217.7   192.9    30.0    785.1  17.0  0
========  ======  ======  =======  ======  =====  ====  =========

No wire of the path added more than 4.5 ps at either end, so the 60 ps lay
in the cells that the second round on global routes resized. The routed
clock cost 8.4 ps on the path and the margin gave back 5 ps. The
signed-off worst path (g_probe[0]'s profile[36] to bank 0's addr_in[5])
moved alike, from +34.4 ps at the tree to +80.5 ps at sign-off.

8.2 Repair after the tree
-------------------------

From release 1.6 the flow repairs only what fails after the tree stage
(flow document, section 1.1). Setup repair on global routes and on the
routed database changes the cells of failing paths alone, hold is judged on
the tree stage's own estimate and padded only under a 4 ps floor, and the
design-rule repair keeps its 10% in hand. Each repair step writes the cells
it added and changed and how many of the changed ones met setup before it
(``reports/*_changes.rpt``). The steps of run 029 are listed below: cells
added, and cells changed with those of them whose worst setup slack was
0 ps or more before the step. Only the tree stage's setup repair sizes
over the whole block.

=====================  ===============  ===============  ===============
Step                   1000 ps          900 ps           Derivative
=====================  ===============  ===============  ===============
Tree, setup            8; 1,980/1,980   1,038; 5,307/    1,009; 4,976/
                                        5,294            4,973
Tree, hold             692; 2/2         1,522; 3/3       452; 2/2
Round 1, limits        123; 157/157     73; 96/90        360; 447/430
Round 1, setup         9; 0/0           14; 9/3          7; 15/13
Round 1, hold          0; 0/0           0; 0/0           0; 0/0
Round 2, limits        72; 73/73        38; 40/39        63; 78/78
Round 2, setup         0; 1/1           2; 6/6           0; 6/6
Round 2, hold          0; 0/0           0; 0/0           0; 0/0
=====================  ===============  ===============  ===============

The setup repair after the tree changes cells on paths under its own
target, which lies about 1% of the period above zero, so most of the few
cells it changed had met setup by a narrow margin. The rounds on global
routes put in no hold buffer, and the ECO stage's round padded six scan
paths of the 900 ps grade that routing took under the floor. The 1000 ps
tree's worst path kept every cell from the tree to sign-off.

8.3 The global-route estimate
-----------------------------

The global-route stage read its own repaired routes 6.7 to 8.4 ps faster
than any later session on the database it saved (900 ps trial of run 028).
The routes before any repair read the same in both, and so did a repair
round started from the saved routes. The difference lay in the nets that an
incremental route changed inside a session that had routed the whole
block. Each repair round now starts from the routes saved before it, and
the stage ends by timing its saved routes again in a fresh session
(``scripts/route_session.tcl``), which has read 0.0 ps apart in every
layout since.

The nets of the ten worst paths on run 027's global routes of each base
were compared with the routed extraction (``make route-compare``). Read
between the centres of their end gcells, the routes were 1.4% to 7%
longer than the routed wires. Their C was 21% to 34% above the extraction,
from the estimate's pin connections and from per-layer values above the
extraction on these short nets. On the 1000 ps base one net routed round
an attribute stack, 164 um against 32.5 um routed, took 92 ps of one path.
The estimate's own alternative (gcell centres) read the FF skew closer to
the routed figure but moved the worst setup by -17.8 to +19.2 ps, and keeping
no M6 back for the router left 63 gcell edges over capacity, so neither
was taken (runs/028). The global routes still read the tree's FF skew
about 6 ps high, so hold after the tree is judged on the tree's estimate.

8.4 Per-layer R and C
---------------------

The repair policy and the routing set-up were settled first, and the
layouts of run 028 then judged by the procedure of section 5.3. The bases
lay within 4.0% (1000 ps, M4) and 6.0% (900 ps, M7) of their values, so
they keep them. The derivative read M7 C 22.0% above its extraction, on
13,444 um of wire, and its values were fitted once on that layout and the
derivative rebuilt from global placement, where every layer lay within
3.0%. Both figures are judged on the released layouts (section 8.5).

8.5 Setup slack after the clock tree
------------------------------------

The post-CTS figure and the signed-off slack of run 029 are listed below,
in ps, from the slack correlation check.

=====================  ========  =========  ===========  ========
Configuration          Post-CTS  Sign-off   Difference   Run 027
=====================  ========  =========  ===========  ========
segrel_lir             +26.5     +41.3      -14.8        -54.0
segrel_lir_eco1        +26.5     +41.3      -14.8        -55.1
segrel_lir_900ps       +23.6     +31.6      -8.0         -4.5
segrel_lir_900ps_eco1  +23.6     +31.6      -8.0         -4.1
segrel_lir_p4          +37.2     +50.7      -13.5        -7.0
=====================  ========  =========  ===========  ========

The target holds in every configuration. The 1000 ps base's tree path
(section 8.1) kept all its cells from the tree to sign-off in run 029, and
the routed block gains 14.7 ps on it from the clock (8 ps), the margin
(5 ps) and shorter wires. Its signed-off slack fell by 39.2 ps to +41.3 ps,
as the late sizing no longer lifts it. The other figures moved by under
10 ps. The derivative's difference is its own, since its values were
fitted again (section 8.4).

The path split of each base's tree path and sign-off path at every stage
(``make path-split``, run in the release clone after run 029) follows.
Each table gives the slack, the launch and capture clock latency (capture
with the reconvergence credit, CRPR), the uncertainty with the stage's
margin, the library setup time, and the data path split into cell and
wire delay, in ps, with the path's cells resized, added and removed since
the row above. The sign-off reports print output pins only, so the sign-off
row gives the data path whole. 9_grt is the stage's result after round 2.

``segrel_lir``, worst path after the tree: g_probe[4].u_probe.profile[39]$_SDFF_PP0_/CLK to g_probe[4].u_probe.u_bank.u_macro/addr_in[2].

============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================
Stage         Slack  Launch  Capture  CRPR  Uncertainty  Setup  Data path  Cell   Wire  Cells  Resized / added / removed
============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================
8_cts         26.5   223.7   207.6    11.5  35.0         50.0   872.4      848.8  23.6  23     --                       
9_grt_routed  27.5   231.3   210.4    11.7  30.0         50.0   871.6      853.0  18.6  23     0 / 0 / 0                
9_grt_round1  28.1   231.1   210.2    11.6  30.0         50.0   871.1      852.5  18.6  23     0 / 0 / 0                
9_grt         28.9   231.7   210.5    11.7  30.0         50.0   869.9      851.4  18.5  23     0 / 0 / 0                
10_route      41.2   217.5   193.5    11.2  30.0         50.0   854.8      838.7  16.2  23     0 / 2 / 2                
final         41.2   217.5   193.5    11.2  30.0         50.0   854.8      838.7  16.2  23     0 / 0 / 0                
============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================

No sign-off row: the path is not among the sign-off's reported paths.

``segrel_lir``, signed-off worst path: g_probe[3].u_probe.profile[40]$_SDFF_PP0_/CLK to g_probe[3].u_probe.u_bank.u_macro/addr_in[5].

============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================
Stage         Slack  Launch  Capture  CRPR  Uncertainty  Setup  Data path  Cell   Wire  Cells  Resized / added / removed
============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================
8_cts         38.6   223.9   205.6    11.5  35.0         50.0   858.1      835.6  22.5  22     --                       
9_grt_routed  34.3   232.6   214.2    11.7  30.0         50.0   867.3      841.0  26.4  22     0 / 0 / 0                
9_grt_round1  20.8   232.1   213.7    11.6  30.0         50.0   880.9      846.8  34.1  22     0 / 0 / 0                
9_grt         27.2   232.4   213.9    11.7  30.0         50.0   874.3      836.7  37.6  22     1 / 0 / 0                
10_route      33.8   218.9   195.1    11.2  30.0         50.0   862.4      828.9  33.5  22     0 / 0 / 0                
final         33.8   218.9   195.1    11.2  30.0         50.0   862.4      828.9  33.5  22     0 / 0 / 0                
sign-off      41.3   215.6   194.0    11.0  30.0         50.0   857.1      n/a    n/a   22     0 / 0 / 0                
============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================

``segrel_lir_900ps``, worst path after the tree: g_probe[3].u_probe.profile[41]$_SDFF_PP0_/CLK to g_probe[3].u_probe.u_bank.u_macro/addr_in[3].

============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================
Stage         Slack  Launch  Capture  CRPR  Uncertainty  Setup  Data path  Cell   Wire  Cells  Resized / added / removed
============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================
8_cts         23.6   284.7   263.4    10.9  35.0         50.0   770.1      762.2  7.9   21     --                       
9_grt_routed  22.2   295.5   268.7    11.1  30.0         50.0   771.1      760.7  10.4  21     0 / 0 / 0                
9_grt_round1  22.2   296.0   268.9    11.1  30.0         50.0   770.7      760.4  10.4  21     0 / 0 / 0                
9_grt         22.9   295.8   269.2    11.1  30.0         50.0   770.5      760.1  10.4  21     0 / 0 / 0                
10_route      24.8   275.9   247.3    10.6  30.0         50.0   766.6      757.4  9.2   21     0 / 0 / 0                
final         24.8   275.9   247.3    10.6  30.0         50.0   766.6      757.4  9.2   21     0 / 0 / 0                
sign-off      32.8   274.2   247.8    10.4  30.0         50.0   760.9      n/a    n/a   21     0 / 0 / 0                
============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================

``segrel_lir_900ps``, signed-off worst path: g_probe[3].u_probe.profile[34]$_SDFF_PP0_/CLK to g_probe[3].u_probe.u_bank.u_macro/addr_in[5].

============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================
Stage         Slack  Launch  Capture  CRPR  Uncertainty  Setup  Data path  Cell   Wire  Cells  Resized / added / removed
============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================
8_cts         31.1   283.0   263.4    10.9  35.0         50.0   764.3      751.4  12.9  20     --                       
9_grt_routed  16.8   293.6   268.7    11.1  30.0         50.0   778.3      767.1  11.3  20     0 / 0 / 0                
9_grt_round1  15.8   294.0   268.9    11.1  30.0         50.0   779.1      767.6  11.5  20     0 / 0 / 0                
9_grt         12.7   293.8   269.2    11.1  30.0         50.0   782.7      769.5  13.2  20     0 / 0 / 0                
10_route      23.7   274.1   247.3    10.6  30.0         50.0   769.5      758.4  11.1  20     0 / 0 / 0                
final         23.7   274.1   247.3    10.6  30.0         50.0   769.5      758.4  11.1  20     0 / 0 / 0                
sign-off      31.6   271.7   247.8    10.4  30.0         50.0   764.6      n/a    n/a   20     0 / 0 / 0                
============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================

``segrel_lir_p4``, worst path after the tree: g_probe[3].u_probe.key[43]$_DFF_P_/CLK to g_probe[3].u_probe.u_bank.u_way1/addr_in[4].

============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================
Stage         Slack  Launch  Capture  CRPR  Uncertainty  Setup  Data path  Cell   Wire  Cells  Resized / added / removed
============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================
8_cts         37.2   277.5   266.6    27.8  35.0         50.0   866.9      859.5  7.4   19     --                       
9_grt_routed  42.9   296.5   286.3    29.7  30.0         50.0   866.9      858.6  8.3   19     0 / 0 / 0                
9_grt_round1  41.1   296.1   286.0    29.7  30.0         50.0   868.8      860.5  8.3   19     0 / 0 / 0                
9_grt         41.1   297.3   287.1    29.8  30.0         50.0   868.8      860.5  8.3   19     0 / 0 / 0                
10_route      48.7   275.9   265.2    28.3  30.0         50.0   860.6      852.5  8.0   19     0 / 0 / 0                
final         48.7   275.9   265.2    28.3  30.0         50.0   860.6      852.5  8.0   19     0 / 0 / 0                
============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================

No sign-off row: the path is not among the sign-off's reported paths.

``segrel_lir_p4``, signed-off worst path: g_probe[2].u_probe.key[36]$_DFF_P_/CLK to g_probe[2].u_probe.u_bank.u_way1/addr_in[7].

============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================
Stage         Slack  Launch  Capture  CRPR  Uncertainty  Setup  Data path  Cell   Wire  Cells  Resized / added / removed
============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================
8_cts         49.1   278.1   248.0    15.6  35.0         50.0   835.8      830.4  5.4   20     --                       
9_grt_routed  44.1   305.4   269.7    16.8  30.0         50.0   840.1      833.6  6.6   20     0 / 0 / 0                
9_grt_round1  40.5   305.1   269.5    16.8  30.0         50.0   843.8      836.8  7.0   20     0 / 0 / 0                
9_grt         36.5   306.4   270.6    16.9  30.0         50.0   847.8      840.8  7.0   20     0 / 0 / 0                
10_route      43.9   284.0   248.4    16.0  30.0         50.0   840.5      834.4  6.2   20     0 / 0 / 0                
final         43.8   284.0   248.4    16.0  30.0         50.0   840.5      834.4  6.2   20     0 / 0 / 0                
sign-off      50.7   282.0   246.8    15.8  30.0         50.0   834.2      n/a    n/a   20     0 / 0 / 0                
============  =====  ======  =======  ====  ===========  =====  =========  =====  ====  =====  =========================


8.6 Stage slacks
----------------

The stage table of run 029 follows. The rows of the global routes give the
routes before repair, round 1 timed on the tree stage's estimate (the
reading that its hold repair judges), round 1 on the global routes, and the
stage's result after round 2.

Generated by ``scripts/stage_table.py`` from run 029's build (the release clone of commit 49a1712).

``segrel_lir``, 1000 ps: reports and logs of ``flow``, sign-off in ``signoff/segrel_lir``.

=============================================  ==============================================  ===========  ============  ===========================
Stage                                          Source                                          Margin       Setup at SS   Hold at FF
=============================================  ==============================================  ===========  ============  ===========================
Synthesis, layout estimate                     1_synth_estimate.rpt                            50           -11.6         not timed
Placement, after repair                        7_place.log                                     30 (repair)  +93.4         not timed
Clock tree, before repair                      8_cts_tree_slack.rpt                            5            +21.9         -18.2
Clock tree, after repair                       8_cts_slack.rpt                                 5            +26.5         +10.0
Global routes, before repair                   9_grt_routed_slack.rpt                          0            +12.7         +2.5
Global routes, round 1 on the tree's estimate  9_grt_round1_tree_estimate_slack.rpt            0            +31.6         +10.0
Global routes, after round 1                   9_grt_round1_slack.rpt                          0            +17.3         +2.8
Global routes, after repair                    9_grt_slack.rpt                                 0            -12.9         +2.7
Detailed routing                               10_route_slack.rpt                              0            +33.3         +4.2
ECO stage, routed wires                        11_eco_before_slack.rpt, the flow's extraction  0            +33.3         +4.2
ECO round                                      11_eco.log, nothing to repair                                not run       not run
Final                                          12_finish_slack.rpt                             0            +33.3         +4.2
Sign-off                                       report.json, PASS                               0            +41.3 (func)  +3.6 (capture, func, shift)
=============================================  ==============================================  ===========  ============  ===========================

``segrel_lir_eco1``, 1000 ps, ECO 1: reports and logs of ``eco1/flow``, sign-off in ``signoff/segrel_lir_eco1``.

=========================  ===========================================  ======  ============  ===========================
Stage                      Source                                       Margin  Setup at SS   Hold at FF
=========================  ===========================================  ======  ============  ===========================
Synthesis, netlist splice  1_synth.log                                          not timed     not timed
Placement to ECO stage     eco_spares.log: build/flow/final.odb                 not run       not run
Metal-only ECO             eco_spares.log, eco_route.log, eco_load.log          not timed     not timed
Final                      12_finish_slack.rpt                          0       +33.3         +4.2
Sign-off                   report.json, PASS                            0       +41.3 (func)  +3.6 (capture, func, shift)
=========================  ===========================================  ======  ============  ===========================

``segrel_lir_900ps``, 900 ps: reports and logs of ``900ps/flow``, sign-off in ``signoff/segrel_lir_900ps``.

=============================================  ==============================================  ===========  ============  ===========================
Stage                                          Source                                          Margin       Setup at SS   Hold at FF
=============================================  ==============================================  ===========  ============  ===========================
Synthesis, layout estimate                     1_synth_estimate.rpt                            50           -17.8         not timed
Placement, after repair                        7_place.log                                     30 (repair)  +68.4         not timed
Clock tree, before repair                      8_cts_tree_slack.rpt                            5            -55.3         -25.7
Clock tree, after repair                       8_cts_slack.rpt                                 5            +23.6         +10.1
Global routes, before repair                   9_grt_routed_slack.rpt                          0            -25.4         -5.8
Global routes, round 1 on the tree's estimate  9_grt_round1_tree_estimate_slack.rpt            0            +28.6         +8.2
Global routes, after round 1                   9_grt_round1_slack.rpt                          0            -3.2          -6.0
Global routes, after repair                    9_grt_slack.rpt                                 0            -2.1          -6.1
Detailed routing                               10_route_slack.rpt                              0            +23.7         -0.6
ECO stage, routed wires                        11_eco_before_slack.rpt, the flow's extraction  0            +23.7         -0.6
ECO round                                      11_eco_slack.rpt                                0            +23.7         +4.7
Final                                          12_finish_slack.rpt                             0            +23.7         +4.7
Sign-off                                       report.json, PASS                               0            +31.6 (func)  +4.4 (capture, func, shift)
=============================================  ==============================================  ===========  ============  ===========================

``segrel_lir_900ps_eco1``, 900 ps, ECO 1: reports and logs of ``900ps/eco1/flow``, sign-off in ``signoff/segrel_lir_900ps_eco1``.

=========================  ===========================================  ======  ============  ===========================
Stage                      Source                                       Margin  Setup at SS   Hold at FF
=========================  ===========================================  ======  ============  ===========================
Synthesis, netlist splice  1_synth.log                                          not timed     not timed
Placement to ECO stage     eco_spares.log: build/900ps/flow/final.odb           not run       not run
Metal-only ECO             eco_spares.log, eco_route.log, eco_load.log          not timed     not timed
Final                      12_finish_slack.rpt                          0       +23.7         +4.7
Sign-off                   report.json, PASS                            0       +31.6 (func)  +4.5 (capture, func, shift)
=========================  ===========================================  ======  ============  ===========================

``segrel_lir_p4``, derivative: reports and logs of ``p4/flow``, sign-off in ``signoff/segrel_lir_p4``.

=============================================  ==============================================  ===========  ============  ===========================
Stage                                          Source                                          Margin       Setup at SS   Hold at FF
=============================================  ==============================================  ===========  ============  ===========================
Synthesis, layout estimate                     1_synth_estimate.rpt                            50           -7.3          not timed
Placement, after repair                        7_place.log                                     30 (repair)  +55.4         not timed
Clock tree, before repair                      8_cts_tree_slack.rpt                            5            -33.0         -19.1
Clock tree, after repair                       8_cts_slack.rpt                                 5            +37.2         +10.0
Global routes, before repair                   9_grt_routed_slack.rpt                          0            -85.3         +3.7
Global routes, round 1 on the tree's estimate  9_grt_round1_tree_estimate_slack.rpt            0            +41.7         +5.6
Global routes, after round 1                   9_grt_round1_slack.rpt                          0            +7.7          +3.7
Global routes, after repair                    9_grt_slack.rpt                                 0            +16.0         +3.9
Detailed routing                               10_route_slack.rpt                              0            +42.2         +1.8
ECO stage, routed wires                        11_eco_before_slack.rpt, the flow's extraction  0            +42.2         +1.8
ECO round                                      11_eco_slack.rpt                                0            +42.2         +5.1
Final                                          12_finish_slack.rpt                             0            +42.2         +5.1
Sign-off                                       report.json, PASS                               0            +50.7 (func)  +4.9 (capture, func, shift)
=============================================  ==============================================  ===========  ============  ===========================

9 Release 1.7
=============

9.1 Clock nets against their estimate
-------------------------------------

On release 1.6's derivative the latest sinks were the registers of overflow
table entry 2, behind its clock gate. Their trunk clknet_2_2_0__05235_ joins
two buffers 26 um apart. Global routing took it 31.4 um, north round the
horizontally congested gcells between x = 138 and 182 um (M4 at 42% use,
22 of the 29 gcells over capacity), and detailed routing 34.3 um with 16
jogs, so it read 8.25 fF of wire against 4.9 fF estimated. The router
orders nets by slack and gives clock nets no priority. The same class of
nets, the trunks behind every clock gate, read 23% more capacitance than
the estimate on that layout, against 0% for the root's trunks, which
carry the tree builder's spacing rule (runs/030). Every gated branch grew
by 10 to 21 ps after the tree and the root's own branches by about 0 ps.

Every clock net of each configuration was compared with the tree stage's
estimate from placement (``scripts/clock_estimate.tcl``, which reads each
net's estimated length). The table gives routed over estimated length and
extracted over estimated C, each net's estimate taken at the fitted C per
um times the fitted length ratio, as 10th, 50th and 90th percentile and
largest value, on release 1.6's layouts.

==========  =====  ====  =======================  =======================
Layout      Class  Nets  Length p10/p50/p90/max   C p10/p50/p90/max
==========  =====  ====  =======================  =======================
1000 ps     Trunk  191   0.92/1.02/1.10/1.26      0.72/0.98/1.23/1.68
1000 ps     Leaf   805   0.97/1.01/1.06/1.20      0.83/0.95/1.09/1.33
900 ps      Trunk  333   0.87/1.00/1.08/1.38      0.76/0.96/1.19/1.52
900 ps      Leaf   812   0.96/1.01/1.06/1.22      0.80/0.93/1.07/1.63
Derivative  Trunk  315   0.93/1.01/1.16/1.49      0.72/1.06/1.32/1.75
Derivative  Leaf   571   0.97/1.01/1.10/1.39      0.75/0.90/1.12/1.46
==========  =====  ====  =======================  =======================

The worst nets were trunks behind clock gates, routed 10% to 49%
longer than their estimate: on the 1000 ps base
clknet_1_1__f__06271_ (105.9 um against 84.4 um, 18.0 fF against 12.9 fF),
on the 900 ps grade clknet_0__06268_ (120.9 um against 98.9 um) and on the
derivative clknet_0__05258_ (85.0 um against 59.1 um). The tree stage's
clock setting (M5's values, ratio 1.0) missed the routed clock nets by
-11.8%, -10.1% and -17.6% in R and +23.5%, +22.7% and -12.7% in C. The
tool itself ignored that setting and priced the trunks by their routing
layers, which came within 10% in total (0.991, 0.994 and 1.104) but read
the leaf nets 16% high on both grades.

On the released layouts of 1.7 (run 031) the same comparison reads as
below, against the fitted values in use.

==========  =====  ====  =======================  =======================
Layout      Class  Nets  Length p10/p50/p90/max   C p10/p50/p90/max
==========  =====  ====  =======================  =======================
1000 ps     Trunk  191   0.95/1.02/1.10/1.33      0.73/0.97/1.22/1.84
1000 ps     Leaf   805   0.97/1.01/1.06/1.20      0.83/0.95/1.09/1.54
900 ps      Trunk  333   0.94/1.01/1.09/1.42      0.76/0.93/1.21/1.64
900 ps      Leaf   812   0.96/1.00/1.06/1.23      0.82/0.93/1.07/1.55
Derivative  Trunk  315   0.95/1.01/1.12/1.56      0.79/0.95/1.09/1.65
Derivative  Leaf   571   0.97/1.01/1.10/1.44      0.84/0.99/1.20/1.64
==========  =====  ====  =======================  =======================

In total the routed clock nets lay within 1.3% of the fit in R, C and
length on every configuration. The worst single nets are still trunks
behind clock gates: overflow table entry 7's gate net at 1000 ps, routed
102.7 um against 82.0 um estimated after global routing had taken its rule
off, clknet_0__06267_ at 900 ps (151.4 against 129.6 um) and
clknet_3_1__f__05244_ on the derivative (64.4 against 47.4 um).

9.2 Clock rows
--------------

``make rc-correlation`` reports three rows beside M2 to M7 and holds each
within 10%: R and C per routed um of all clock nets, vias and the spacing
rule included, and their routed length over the estimated length, against
``clock_wire_fit`` of the settings. ``make rc-fit RC_FIT_CLOCK=1
RC_FIT_UPDATE=FILE`` writes the fitted values into a generated block of the
settings, and the tree stage prices clock trunks at R and C times the
ratio. rc-correlation-fail shows the rows failing on settings with twice
the routed C (tests/cases/rc_correlation_bad_clock_settings.tcl). The
values were fitted on run 030's trial layouts of the settled routing
set-up (1000 ps base and derivative), and the 900 ps grade lay within
1.5% of the base's fit. Those trial layouts kept M2 to M7 within 7.9% of
the values in use, so no layer was fitted again before the skew stops and
hold margins were set.

9.3 Skew at each stage
----------------------

The stage table gives core_clk skew with the macros at SS beside setup and
hold, from the reports of report_clock_arrivals at each stage and, for
sign-off, from the project's clock-tree check in func. The rounds on
global routes give it on the tree's estimate, the reading that their stop
judges, and the global routes' own reading stands in the row after
repair. The stops are listed in the flow document, section 1.2.

9.4 Stage slacks
----------------

The stage table of the release run of 1.7 follows, as the script wrote it
then.

Generated by ``scripts/stage_table.py`` from run 031's build (the release clone of commit 492d5dd).

``segrel_lir``, 1000 ps: reports and logs of ``flow``, sign-off in ``signoff/segrel_lir``.

=============================================  ==============================================  ===========  ============  ===========================  ============
Stage                                          Source                                          Margin       Setup at SS   Hold at FF                   Skew at SS
=============================================  ==============================================  ===========  ============  ===========================  ============
Synthesis, layout estimate                     1_synth_estimate.rpt                            50           -11.6         not timed                    not reported
Placement, after repair                        7_place.log                                     30 (repair)  +93.4         not timed                    not reported
Clock tree, before repair                      8_cts_tree_slack.rpt                            5            +25.0         -16.8                        17.3
Clock tree, after repair                       8_cts_slack.rpt                                 5            +31.5         +11.4                        17.3
Global routes, before repair                   9_grt_routed_slack.rpt                          0            -38.0         +4.6                         26.5
Global routes, round 1 on the tree's estimate  9_grt_round1_tree_estimate_slack.rpt            0            +36.5         +10.1                        17.3
Global routes, after round 1                   9_grt_round1_slack.rpt                          0            -45.9         +5.0                         not reported
Global routes, round 2 on the tree's estimate  9_grt_round2_tree_estimate_slack.rpt            0            +36.6         +10.1                        17.3
Global routes, after repair                    9_grt_slack.rpt                                 0            -26.3         +5.0                         26.0
Detailed routing                               10_route_slack.rpt                              0            +27.9         +6.5                         28.2
ECO stage, routed wires                        11_eco_before_slack.rpt, the flow's extraction  0            +27.9         +6.5                         28.2
ECO round                                      11_eco_slack.rpt                                0            +27.9         +9.1                         28.2
Final                                          12_finish_slack.rpt                             0            +27.9         +9.1                         28.2
Sign-off                                       report.json, PASS; clock-tree check             0            +40.2 (func)  +7.6 (capture, func, shift)  26.6
=============================================  ==============================================  ===========  ============  ===========================  ============

``segrel_lir_eco1``, 1000 ps, ECO 1: reports and logs of ``eco1/flow``, sign-off in ``signoff/segrel_lir_eco1``.

=========================  ===========================================  ======  ============  ===========================  ============
Stage                      Source                                       Margin  Setup at SS   Hold at FF                   Skew at SS
=========================  ===========================================  ======  ============  ===========================  ============
Synthesis, netlist splice  1_synth.log                                          not timed     not timed                    not reported
Placement to ECO stage     eco_spares.log: build/flow/final.odb                 not run       not run                      not reported
Metal-only ECO             eco_spares.log, eco_route.log, eco_load.log          not timed     not timed                    not reported
Final                      12_finish_slack.rpt                          0       +27.9         +9.1                         27.2
Sign-off                   report.json, PASS; clock-tree check          0       +40.2 (func)  +7.6 (capture, func, shift)  25.5
=========================  ===========================================  ======  ============  ===========================  ============

``segrel_lir_900ps``, 900 ps: reports and logs of ``900ps/flow``, sign-off in ``signoff/segrel_lir_900ps``.

=============================================  ==============================================  ===========  ============  ===========================  ============
Stage                                          Source                                          Margin       Setup at SS   Hold at FF                   Skew at SS
=============================================  ==============================================  ===========  ============  ===========================  ============
Synthesis, layout estimate                     1_synth_estimate.rpt                            50           -17.8         not timed                    not reported
Placement, after repair                        7_place.log                                     30 (repair)  +68.4         not timed                    not reported
Clock tree, before repair                      8_cts_tree_slack.rpt                            5            -56.0         -24.7                        20.6
Clock tree, after repair                       8_cts_slack.rpt                                 5            +24.7         +10.6                        20.8
Global routes, before repair                   9_grt_routed_slack.rpt                          0            -22.2         -6.7                         32.6
Global routes, round 1 on the tree's estimate  9_grt_round1_tree_estimate_slack.rpt            0            +29.7         +10.2                        20.8
Global routes, after round 1                   9_grt_round1_slack.rpt                          0            -2.7          -7.0                         not reported
Global routes, round 2 on the tree's estimate  9_grt_round2_tree_estimate_slack.rpt            0            +29.7         +10.2                        20.8
Global routes, after repair                    9_grt_slack.rpt                                 0            -3.9          -6.6                         32.4
Detailed routing                               10_route_slack.rpt                              0            +22.5         -0.7                         29.7
ECO stage, routed wires                        11_eco_before_slack.rpt, the flow's extraction  0            +22.5         -0.7                         29.7
ECO round                                      11_eco_slack.rpt                                0            +22.5         +9.1                         28.2
Final                                          12_finish_slack.rpt                             0            +22.5         +9.1                         28.2
Sign-off                                       report.json, PASS; clock-tree check             0            +30.9 (func)  +7.4 (capture, func, shift)  28.5
=============================================  ==============================================  ===========  ============  ===========================  ============

``segrel_lir_900ps_eco1``, 900 ps, ECO 1: reports and logs of ``900ps/eco1/flow``, sign-off in ``signoff/segrel_lir_900ps_eco1``.

=========================  ===========================================  ======  ============  ===========================  ============
Stage                      Source                                       Margin  Setup at SS   Hold at FF                   Skew at SS
=========================  ===========================================  ======  ============  ===========================  ============
Synthesis, netlist splice  1_synth.log                                          not timed     not timed                    not reported
Placement to ECO stage     eco_spares.log: build/900ps/flow/final.odb           not run       not run                      not reported
Metal-only ECO             eco_spares.log, eco_route.log, eco_load.log          not timed     not timed                    not reported
Final                      12_finish_slack.rpt                          0       +22.5         +7.9                         28.5
Sign-off                   report.json, PASS; clock-tree check          0       +30.9 (func)  +7.1 (capture, func, shift)  28.9
=========================  ===========================================  ======  ============  ===========================  ============

``segrel_lir_p4``, derivative: reports and logs of ``p4/flow``, sign-off in ``signoff/segrel_lir_p4``.

=============================================  ==============================================  ===========  ============  ===========================  ============
Stage                                          Source                                          Margin       Setup at SS   Hold at FF                   Skew at SS
=============================================  ==============================================  ===========  ============  ===========================  ============
Synthesis, layout estimate                     1_synth_estimate.rpt                            50           -7.3          not timed                    not reported
Placement, after repair                        7_place.log                                     30 (repair)  +55.4         not timed                    not reported
Clock tree, before repair                      8_cts_tree_slack.rpt                            5            -28.8         -20.3                        18.1
Clock tree, after repair                       8_cts_slack.rpt                                 5            +17.8         +11.7                        19.3
Global routes, before repair                   9_grt_routed_slack.rpt                          0            -11.5         +5.3                         33.7
Global routes, round 1 on the tree's estimate  9_grt_round1_tree_estimate_slack.rpt            0            +19.3         +6.4                         19.3
Global routes, after round 1                   9_grt_round1_slack.rpt                          0            +15.8         +5.4                         not reported
Global routes, round 2 on the tree's estimate  9_grt_round2_tree_estimate_slack.rpt            0            +17.8         +11.0                        19.3
Global routes, after repair                    9_grt_slack.rpt                                 0            -6.8          +5.5                         33.6
Detailed routing                               10_route_slack.rpt                              0            +24.6         +5.1                         30.6
ECO stage, routed wires                        11_eco_before_slack.rpt, the flow's extraction  0            +24.6         +5.1                         30.6
ECO round                                      11_eco_slack.rpt                                0            +24.6         +9.3                         27.8
Final                                          12_finish_slack.rpt                             0            +24.6         +9.3                         27.8
Sign-off                                       report.json, PASS; clock-tree check             0            +32.2 (func)  +8.7 (capture, func, shift)  27.0
=============================================  ==============================================  ===========  ============  ===========================  ============


10 Release 1.8
==============

10.1 Tree skew against routed skew
----------------------------------

The tree stage's figure of core_clk skew with the macros at SS, on the
tree's estimate, is listed below beside the routed figure of the same
layout, before and after the ECO stage: release 1.7's release run (run
031), the first layouts of the mended RTL with release 1.7's tree padding,
the 900 ps one from a trial clone with its tree stop lifted, and release
1.8's release run (run 032).

=============  ==============  ==========  ============  ============
Layouts        Configuration   Tree (ps)   Routed (ps)   ECO stage
                                                         (ps)
=============  ==============  ==========  ============  ============
1.7 release    1000 ps         17.3        28.2          28.2
1.7 release    900 ps          20.8        29.7          28.2
1.7 release    Derivative      19.3        30.6          27.8
1.8 first      1000 ps         19.2        24.7          24.7
1.8 first      900 ps          23.7        28.5          24.5
1.8 first      Derivative      17.5        28.7          26.7
1.8 release    1000 ps         19.2        23.4          23.4
1.8 release    900 ps          23.7        28.5          26.2
1.8 release    Derivative      17.5        28.7          26.7
=============  ==============  ==========  ============  ============

The routed skew keeps no order of the tree's. At the tree the estimate puts
the bank macros' clock pins late: on the first 900 ps layout the latest
macro pin lay 14.2 ps after the register mean at the tree and 7.2 ps after
it routed, and on the first 1000 ps layout 11.0 and 2.2 ps. The tree and
global-route stages therefore stop only at the routed stop (flow document,
section 1.2).

``make rc-correlation`` passed on every configuration of the release run
with the values of release 1.7. M2 to M7 lay within 8.1% (M2 C) on the
1000 ps grade, 3.7% (M5 C) on the 900 ps grade and 1.4% on the
derivative, and the clock rows within 4.6%, 2.6% and 0.4%. The 1000 ps
grade's M2 and M4 C (-8.1% and +7.6%) lie closer to the 10% bar than
release 1.7's 4.0%, and no layer was fitted again.

10.2 Stage slacks
-----------------

The stage table of the release run of 1.8 follows. The post-CTS slack with
margin lies -14.4, -6.2 and -16.9 ps from sign-off on the 1000 ps grade, the
900 ps grade and the derivative, and the same on each ECO.

.. BEGIN generated by scripts/stage_table.py --update; do not edit

Generated by ``scripts/stage_table.py`` from run 032's build (the release clone of commit 8ec07e1).

``segrel_lir``, 1000 ps: reports and logs of ``flow``, sign-off in ``signoff/segrel_lir``.

=============================================  ==============================================  ===========  ============  ===========================  ============
Stage                                          Source                                          Margin       Setup at SS   Hold at FF                   Skew at SS
=============================================  ==============================================  ===========  ============  ===========================  ============
Synthesis, layout estimate                     1_synth_estimate.rpt                            50           +3.4          not timed                    not reported
Placement, after repair                        7_place.log                                     30 (repair)  +83.6         not timed                    not reported
Clock tree, before repair                      8_cts_tree_slack.rpt                            5            +28.6         -22.2                        19.2
Clock tree, after repair                       8_cts_slack.rpt                                 5            +39.3         +10.8                        19.2
Global routes, before repair                   9_grt_routed_slack.rpt                          0            +25.9         +1.8                         24.7
Global routes, round 1 on the tree's estimate  9_grt_round1_tree_estimate_slack.rpt            0            +44.3         +8.8                         19.2
Global routes, after round 1                   9_grt_round1_slack.rpt                          0            +28.0         +1.8                         not reported
Global routes, round 2 on the tree's estimate  9_grt_round2_tree_estimate_slack.rpt            0            +44.3         +8.8                         19.2
Global routes, after repair                    9_grt_slack.rpt                                 0            +28.0         +1.8                         24.7
Detailed routing                               10_route_slack.rpt                              0            +43.1         +6.6                         23.4
ECO stage, routed wires                        11_eco_before_slack.rpt, the flow's extraction  0            +43.1         +6.6                         23.4
ECO round                                      11_eco_slack.rpt                                0            +43.1         +9.2                         23.4
Final                                          12_finish_slack.rpt                             0            +43.1         +9.2                         23.4
Sign-off                                       report.json, PASS; clock-tree check             0            +53.7 (func)  +8.0 (capture, func, shift)  23.2
=============================================  ==============================================  ===========  ============  ===========================  ============

``segrel_lir_eco1``, 1000 ps, ECO 1: reports and logs of ``eco1/flow``, sign-off in ``signoff/segrel_lir_eco1``.

=========================  ===========================================  ======  ============  ===========================  ============
Stage                      Source                                       Margin  Setup at SS   Hold at FF                   Skew at SS
=========================  ===========================================  ======  ============  ===========================  ============
Synthesis, netlist splice  1_synth.log                                          not timed     not timed                    not reported
Placement to ECO stage     eco_spares.log: build/flow/final.odb                 not run       not run                      not reported
Metal-only ECO             eco_spares.log, eco_route.log, eco_load.log          not timed     not timed                    not reported
Final                      12_finish_slack.rpt                          0       +43.1         +9.0                         23.5
Sign-off                   report.json, PASS; clock-tree check          0       +53.7 (func)  +8.0 (capture, func, shift)  23.2
=========================  ===========================================  ======  ============  ===========================  ============

``segrel_lir_900ps``, 900 ps: reports and logs of ``900ps/flow``, sign-off in ``signoff/segrel_lir_900ps``.

=============================================  ==============================================  ===========  ============  ===========================  ============
Stage                                          Source                                          Margin       Setup at SS   Hold at FF                   Skew at SS
=============================================  ==============================================  ===========  ============  ===========================  ============
Synthesis, layout estimate                     1_synth_estimate.rpt                            50           +1.1          not timed                    not reported
Placement, after repair                        7_place.log                                     30 (repair)  +79.5         not timed                    not reported
Clock tree, before repair                      8_cts_tree_slack.rpt                            5            +11.1         -15.4                        23.7
Clock tree, after repair                       8_cts_slack.rpt                                 5            +32.8         +11.2                        23.7
Global routes, before repair                   9_grt_routed_slack.rpt                          0            +22.2         -3.1                         38.6
Global routes, round 1 on the tree's estimate  9_grt_round1_tree_estimate_slack.rpt            0            +37.8         +5.0                         23.7
Global routes, after round 1                   9_grt_round1_slack.rpt                          0            +5.1          -3.0                         not reported
Global routes, round 2 on the tree's estimate  9_grt_round2_tree_estimate_slack.rpt            0            +37.8         +11.2                        23.7
Global routes, after repair                    9_grt_slack.rpt                                 0            +12.9         -5.1                         37.4
Detailed routing                               10_route_slack.rpt                              0            +33.2         +1.3                         28.5
ECO stage, routed wires                        11_eco_before_slack.rpt, the flow's extraction  0            +33.2         +1.3                         28.5
ECO round                                      11_eco_slack.rpt                                0            +33.2         +9.2                         26.2
Final                                          12_finish_slack.rpt                             0            +33.2         +9.2                         26.2
Sign-off                                       report.json, PASS; clock-tree check             0            +39.0 (func)  +7.7 (capture, func, shift)  26.3
=============================================  ==============================================  ===========  ============  ===========================  ============

``segrel_lir_900ps_eco1``, 900 ps, ECO 1: reports and logs of ``900ps/eco1/flow``, sign-off in ``signoff/segrel_lir_900ps_eco1``.

=========================  ===========================================  ======  ============  ===========================  ============
Stage                      Source                                       Margin  Setup at SS   Hold at FF                   Skew at SS
=========================  ===========================================  ======  ============  ===========================  ============
Synthesis, netlist splice  1_synth.log                                          not timed     not timed                    not reported
Placement to ECO stage     eco_spares.log: build/900ps/flow/final.odb           not run       not run                      not reported
Metal-only ECO             eco_spares.log, eco_route.log, eco_load.log          not timed     not timed                    not reported
Final                      12_finish_slack.rpt                          0       +33.2         +9.2                         26.2
Sign-off                   report.json, PASS; clock-tree check          0       +39.0 (func)  +7.5 (capture, func, shift)  26.3
=========================  ===========================================  ======  ============  ===========================  ============

``segrel_lir_p4``, derivative: reports and logs of ``p4/flow``, sign-off in ``signoff/segrel_lir_p4``.

=============================================  ==============================================  ===========  ============  ===========================  ============
Stage                                          Source                                          Margin       Setup at SS   Hold at FF                   Skew at SS
=============================================  ==============================================  ===========  ============  ===========================  ============
Synthesis, layout estimate                     1_synth_estimate.rpt                            50           +2.6          not timed                    not reported
Placement, after repair                        7_place.log                                     30 (repair)  +73.0         not timed                    not reported
Clock tree, before repair                      8_cts_tree_slack.rpt                            5            +22.9         -37.7                        17.5
Clock tree, after repair                       8_cts_slack.rpt                                 5            +33.5         +11.0                        17.5
Global routes, before repair                   9_grt_routed_slack.rpt                          0            -33.8         +4.2                         29.1
Global routes, round 1 on the tree's estimate  9_grt_round1_tree_estimate_slack.rpt            0            +38.5         +2.8                         17.5
Global routes, after round 1                   9_grt_round1_slack.rpt                          0            -44.9         +5.3                         not reported
Global routes, round 2 on the tree's estimate  9_grt_round2_tree_estimate_slack.rpt            0            +38.6         +11.0                        17.5
Global routes, after repair                    9_grt_slack.rpt                                 0            -6.7          +4.8                         29.5
Detailed routing                               10_route_slack.rpt                              0            +41.4         +8.1                         28.7
ECO stage, routed wires                        11_eco_before_slack.rpt, the flow's extraction  0            +41.4         +8.1                         28.7
ECO round                                      11_eco_slack.rpt                                0            +41.0         +9.0                         26.7
Final                                          12_finish_slack.rpt                             0            +41.0         +9.0                         26.7
Sign-off                                       report.json, PASS; clock-tree check             0            +50.4 (func)  +7.8 (capture, func, shift)  26.0
=============================================  ==============================================  ===========  ============  ===========================  ============

.. END generated block
