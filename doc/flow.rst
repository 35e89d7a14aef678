.. ----------------------------------------------------------------------------
.. flow.rst    Layout flow and technology set-up
.. ----------------------------------------------------------------------------

=======================================
Segrel-LIR flow and technology set-up
=======================================

The flow takes the RTL of one flat ASAP7 block through synthesis, floorplan,
power grid, scan insertion, placement, clock trees, routing and an ECO stage
to a filled GDS and the hand-off views, under make. The layout scripts use
OpenROAD's commands only, and tools/README.rst gives the tool that runs each
step. The block's names and most of its figures are set in flow/settings.tcl
and flow/2_floorplan.tcl, so that the stage scripts serve another block as
they stand.


1 Stages
========

The stages, their scripts (in flow/ unless named otherwise), the files each
saves under build/flow/ and the make target that builds up to each are
listed below.

==================  ===================  ==========================  =========
Stage               Script               Saved                       Target
==================  ===================  ==========================  =========
Technology set-up   tech/make_tech.tcl   build/tech/                 tech
Synthesis           tools/synth.tcl      1_synth.v                   synth
Floorplan           2_floorplan.tcl      2_floorplan.odb, .def       floorplan
Power grid          3_pdn.tcl, grid.tcl  3_pdn.odb, .def             pdn
Scan swap           4_scan_swap.tcl      4_scan.odb, .def            scan
Global placement    5_place_global.tcl   5_gpl.odb, .def             gpl
Scan stitch         6_scan_stitch.tcl    6_stitch.odb, .def, .v      stitch
Detailed placement  7_place_detail.tcl   7_place.odb, .def           place
Clock trees         8_cts.tcl            8_cts.odb, .def             cts
Global routing      9_route_global.tcl,  9_grt_routed, 9_grt_round1  grt
                    9_route_repair.tcl   and 2, 9_grt (.odb,
                                         .segments), 9_grt.def
Detailed routing    10_route_detail.tcl  10_route.odb, .def, .spef   route
ECO                 11_eco.tcl           11_eco.odb, .def            eco
Finish              12_finish.tcl,       final.odb, .def, .v, .spef  finish
                    12_finish_drop.tcl   and the drop reports
GDS merge           gds.py               final.gds                   layout
Hand-off views      views.tcl            build/views/                views
==================  ===================  ==========================  =========

Synthesis maps every flop to a plain DFFHQNx* and keeps registers by name.
The floorplan draws the fixed core, places the macros, taps and pins, and
stops if the starting utilization leaves its band. The scan swap turns each
DFFHQNx* outside the synchronizers into the SDFHx* of the same drive and
flavour, and the stitch chains the flops by location after global placement.
Detailed placement puts in the spare clusters (section 9.2) and repairs
the design-rule limits (constraints/limits.sdc) and setup. The clock tree
stage repairs the limits, setup and hold over the whole block, and its
post-CTS figure is taken after that repair. From global routing on, the
flow repairs only what fails (section 1.1). Every repair keeps
repair_slew_margin and repair_cap_margin (10%) of each limit in hand for the
routed wires, and buffers the nets of ports under case analysis, such as
test_mode, where the tool can (tools/README.rst). Each stage caps the SLVT
share after its repair. The clock tree stage and every stage from routing
on stop if a macro clock pin lies more than macro_clock_offset from the
registers' mean arrival, and every stage from the tree on stops on its
skew stop (section 1.2). Global routing only reports the macro pins, because the
global routes read the tree's FF skew about 6 ps above the tree stage and
the routed block (21.5 ps against 15.3 and 14.9 ps at 1000 ps in run 027).
The ECO stage reads sign-off's parasitics where ECO_SPEF_DIR names them,
and runs a repair round only where setup or a limit fails, hold lies under
the routed floor, skew lies over its stop, or ECO_ROUND=1 is given. Rounds repeat, up to five, while a limit still fails,
because a net between the two sides of an attribute macro stack can be
routed round the stack (runs/014). Before each round's repair, the driver
of every net over the transition limit on the routed wires is made an x12
buffer or x8 inverter of its own threshold voltage, since the repair
prices such a net as a straight crossing and would only add weak buffers
at its ends. The repair leaves clock nets alone, so a clock cell that
drives a pin over the limit is made the next size stronger instead (a
900 ps trunk of 164 um left at 60.38 ps by five rounds, run 032). The
finish stage stops
on any unplaced cell, unrouted net, antenna, router marker or wiring fault,
and reports slack at SS and FF and power at SS. A second session then
estimates the static drop at TT (section 8).

Each stage leaves the stamp ``build/flow/stamps/<stage>.<hash>`` on success.
The hash covers the content of the stage's inputs and the hash of the stage
before it, so a stage is redone when an input's content changes, and every
later stage with it. The settings file is an input of every stage, the
technology set-up and synthesis included, so any edit of it redoes the whole
flow. The Makefile, tools/tools.mk and flow/stage.tcl are inputs of every
layout stage.

Global routing runs in three sessions of the tool. The first routes the
block and saves 9_grt_routed.odb with the router's segments beside it
(9_grt_routed.segments). Each of the two repair rounds
(flow/9_route_repair.tcl) then opens the routes that the session before it
saved, and saves its own (9_grt_round1, 9_grt_round2, and 9_grt for the
stage). A session that had routed the whole block read the nets that it
rerouted incrementally 6.7 to 8.4 ps faster than the same routes read
back, so the repair had judged wires that no later session sees (runs/028).
The stage ends by timing the saved 9_grt in a fresh session
(scripts/route_session.tcl), which fails if a corner's worst setup or
hold slack or a clock's mean arrival lies more than 0.5 ps from the
stage's own report. route-session-fail shows it failing on a copy of the
reports with the SS setup figure changed.

1.1 Repair after the tree
-------------------------

The post-CTS figure is read at the tree stage, so every sizing of the whole
block belongs at or before it. After it, each repair changes only what
fails, as listed below, and writes the cells it added, removed and changed,
with how many of those met setup or the hold floor before it, to
reports/STAGE_changes.rpt.

========================  ===========================================  =========================
Repair                    Changes                                      Judged on
========================  ===========================================  =========================
Tree stage, limits        Nets within 10% of a limit                   Placement estimate
Tree stage, setup         Any cell of the block                        Placement estimate, with
                                                                       the 5 ps stage margin
Tree stage, hold          Ends under cts_hold_margin (12 ps), keeping  The tree's estimate
                          30 ps of setup where it can
Global routes, limits     Nets within 10% of a limit                   Global routes
Global routes, setup      Cells of paths under the repair's target     Global routes
Global routes, hold       Ends under hold_floor (8 ps), to the floor   The tree's estimate
ECO stage, limits         Drivers and nets over a limit                Routed extraction
ECO stage, setup          Cells of failing paths                       Routed extraction
ECO stage, hold           Ends under routed_hold_floor (9.0 ps), to    Routed extraction
                          the floor
ECO stage, skew           Cells of the latest sink's branch, up to     Routed extraction
                          its gate, one size stronger while the skew
                          falls
========================  ===========================================  =========================

Design-rule repair keeps its 10% in hand after the tree as the one
exception to the rule. A net that meets a limit narrowly on the estimate
can miss it on the routed wires, and the routed rounds mend only a few
nets at a time (run 026 still had one miss after five rounds).

The tree stage pads hold to 12 ps. The repairs on global routes judge hold
on the tree's own estimate, because the global routes read the tree's FF
skew 6 to 12 ps high, which took up to 15.9 ps of hold in run 027 and came
back on the routed block. They pad only ends under 8 ps. Routing took 2.5
to 9.7 ps of the tree's hold on the trial layouts of run 030, so the ECO
stage pads the ends under the routed floor: the block's hold allowance for
flat timing at the top (6.8 ps, integration notes), the flow extraction's
reading above sign-off (up to 1.6 ps) and the ECO's hold change (up to
0.6 ps). Padding to 22 ps at the tree instead took the 900 ps grade's tree
stage from +23.6 to +0.4 ps of setup, and 16 ps to +1.3 ps (runs/028); at
12 ps it kept +24.7 ps (run 030). The hold repair spends setup slack down
to the setup margin it is given, as a buffer at a register's D pin delays
its setup paths too. At the tree it is given cts_hold_setup_margin (30 ps
with the stage margin, the least signed-off setup of release 1.7). With
none, the 1000 ps grade's padding took its worst path from +28.6 to
+22.7 ps, which the repair on global routes won back, and the post-CTS
slack with margin lay 27.2 ps under sign-off against the 25 ps of the
specification (run 032). With 30 ps the tree read +39.3 ps and the same
worst hold. The repairs on global routes time setup again after their hold
buffers are legal, and a second round runs where setup or a limit then
fails.

Setup repair after the tree runs in the tool's failing-path mode, which the
hook in tools/ names. The tool otherwise sizes every cell of the block
together before detailed routing when a few ends fall under its target,
which in run 027 resized 2,684 cells on global routes, most of them on
paths that met, after the figure was taken. Where no such whole-block
sizing runs, at the tree stage because nothing fails there or under a tool
that has none, the tree stage's own repair is the last sizing of paths
that meet, and the figure still sees every cell that the later stages keep.

1.2 Clock tree and clock routing
--------------------------------

The tree builder gives its spacing rule, double spacing on every layer, to
the upper half of each tree's levels. The tree stage then gives the same
rule to every other trunk, the nets behind the clock gates included, whose
pins do not span a macro. A trunk here is a clock net that reaches neither
a macro nor a CLK pin, which registers and clock gates have. Leaf nets
keep single spacing, and so do the nets into the clock gates where the
builder did not give them its rule. In release 1.6 the trunks behind the
gates ran through the crowded logic at single spacing, read 19% more
capacitance per um than the root's trunks, and their branches grew by 10
to 21 ps after the tree,
which took the derivative's skew to 32.7 ps (runs/030). Over the banks M6
alone runs horizontally, and a trunk that crosses a bank with double
spacing was routed round it. Global routing therefore compares each
trunk's route with its estimated length, takes the rule off every trunk
routed more than 1.3 times and 10 um over it, and routes the block again.
The log lists each such trunk with both lengths.

The tree stage and the hold and skew judged on the tree's estimate price
clock wires at clock_wire_fit, the R and C per um of the routed clock nets
times their routed length over the estimate's, fitted by ``make rc-fit
RC_FIT_CLOCK=1`` and held within 10% by the clock rows of the RC
correlation. Under the present tool only the trunks follow these values,
through the hook of tools/ (tools/README.rst, section 6), and the leaf nets
follow the signal values.

Every stage from the tree on reports core_clk skew with the macros at SS
on the arrivals that the project's clock-tree check reads, and stops above
its value in skew_stops. The routed and ECO stops are the limit of 30 ps
less the growth to sign-off on each configuration's trial layout, and less
1.4 ps for the ECO, the smallest that any configuration gave (28.3 ps). The
tree's estimate did not foretell the routed skew: trees of 17.3 to 23.7 ps
routed to 23.4 to 30.6 ps in no common order (run 032). The tree stage and
the rounds on global routes, which judge it on the tree's estimate,
therefore stop only a tree that already reads the routed stop. The routed
stage hands a skew over its stop to the ECO stage, whose round makes the
cells of the latest sink's branch, from its leaf buffer up to its clock
gate and while every sink below the cell arrives after the mean, one size
stronger, one step at a time, and keeps a step only where the skew on the
routed wires falls. A stronger gate loads its driver, so a change made
without that timing can make the branch later (run 030). The ECO stage then
stops above its own stop. No stage retunes the whole tree. The tree
builder's own target (15 ps) stays below the stops, and ``make
skew-stop-fail`` shows the tree stage's stop failing on stops of 5 ps. Every
configuration has the same stops: 28.3 ps at the tree, the rounds on global
routes, the routed stage and the ECO stage.

ECO 1's route holds every net of the base but its own as fixed wiring,
and stops if a clock net would be routed again, so that a metal-only
change cannot move the tree. eco-wiring then checks that every other net
kept its wiring.

The other targets are listed below.

=================  ===========================================================
Target             Runs
=================  ===========================================================
views-copy         Copies the LEF, Liberty and SDC views to views/
equiv              Equivalence of 1_synth.v with the RTL, and of 6_stitch.v
                   and 7_place.v for equiv-stitch and equiv-place
signoff            The views, the whole sign-off run and the own checks
ci                 The landing checks of scripts/ci.sh, through make place
own-checks         Reset, clock tree, SLVT, utilization and both correlations
clock-tree         Clock-path slew and clock skew at every corner and mode
                   (below), and clock-tree-fail on two bad inputs
own-checks-fail    The own checks on bad inputs of tests/cases/, which must fail
scan-checks        Scan shift and floorplan checks, each also on a bad input
trial-bank         One-bank trial of laid-down macros (run 001)
stage-slack        Worst setup slack into each pipeline stage and the ten
                   worst paths, final or, with SLACK_STAGE=place or cts, at
                   that stage with its margin
grade-check        Each speed grade's configuration against the main one
                   (section 6), and grade-check-fail on a bad grade
trial-edges        A derivative's macro row on either long edge, through
                   global routing (section 7.2)
release-compare    Every configuration against a build of an earlier
                   release (section 7.4), and release-compare-fail
stage-table        Worst setup and hold slack and skew of every configuration
                   at each stage, synthesis to sign-off, for the correlation
                   record, and stage-table-fail
skew-stop          The tree stage's skew stop on its saved database, and
                   skew-stop-fail with stops of 5 ps
flat-trial         Flat hold of the block in a test top against the block
                   alone and its views (integration notes), and
                   flat-trial-fail
mode-endpoints     Timed endpoints of each mode, and the checks that capture
                   alone times, and mode-endpoints-fail
drv-report         Transition bands, largest loads and fanouts of the final
                   layout at SS, a record
views-write        The views of any finished layout in FLOW_DIR, no stage
                   redone
views-xor,         A derivative's renamed GDS against the signed-off one by
views-equiv        XOR, and its renamed netlist by equivalence, each with a
                   -fail target
=================  ===========================================================

The clock-tree check (scripts/clock_tree.sh) reads the final database with
the sign-off run's parasitics, so it runs after signoff-run. It opens one
timing session for each corner (SS, TT and FF) and each mode of view_modes
(func, shift and capture), nine in all, because a session that holds
several corners reports the worst slew of a pin over all of them. Each
session (scripts/clock_tree_report.tcl) loads its corner's Liberty, its
mode's constraints and the SPEF of the same corner from
build/signoff/NAME/parasitics/. It stops when that SPEF is older than the
database or a clock net has no parasitics. Every session judges the items
below.

================  ============================================================
Item              Passes when
================  ============================================================
Clock-path slew   Every pin and port that a clock reaches (tree buffers and
                  inverters, clock gates, any other cell on the tree, and the
                  clock pins of registers and macros) is within the
                  ``set_max_transition -clock_path`` limit of its clocks
Limit             Each clock on the tree has a clock-path limit in the
                  constraints as the timer holds them, written back out with
                  write_sdc (60 ps from constraints/limits.sdc)
Pin count         At least one clock-network pin is found
Timer             The timer's own slew check finds the same pins over their
                  limits
Macros            core_clk reaches the clock pin of every macro
Skew              core_clk skew with the macros is at most 30 ps, judged at
                  SS in func alone and reported at the other eight
================  ============================================================

Each session writes CORNER_MODE.rpt (arrivals, the pin count of each kind,
the worst pin of each kind, every pin over the limit and the 20 nearest to
it) and CORNER_MODE.sdc, the constraints as loaded, to
signoff_checks/clock_tree/ of the configuration. It prints one CLOCK TREE
PASS line with the worst pin, or a CLOCK TREE FAIL line for each miss, and
the last line gives the verdict over the nine sessions. summary.txt in the
same folder keeps the printed lines. clock-tree-fail runs
the SS session in func on two bad inputs, which must each fail:
tests/cases/clock_tree_tight_limit.sdc lowers the clock-path limit to 30 ps,
and tests/cases/clock_tree_late_macro_pin.tcl delays the clock pin of one
fakeram_256x64 macro by 60 ps.


2 Technology set-up
===================

The tech target runs flow/tech/make_tech.tcl on the kit under
``$FLOW_HOME/platforms/asap7`` and writes the files below to build/tech/.
The counts are from build/flow/logs/tech.log.

==================  ============================================================
File                Content
==================  ============================================================
lef.list            Technology LEF, cell LEF of the L, R and SL flavours, and
                    the LEF of each macro master (6 files)
lib_ss/tt/ff.list   NLDM Liberty of the five cell groups in the three flavours,
                    at the dates that the kit's config.mk names, and each
                    macro's single typical view
dont_use.txt        220 barred cells
tie.txt             TIEHIx1_ASAP7_75t_R (H) and TIELOx1_ASAP7_75t_R (L)
tap.txt             TAPCELL_ASAP7_75t_R, also the end cap
filler.txt          DECAPx10 to DECAPx1, FILLER, FILLERxp5, offered in every
                    flavour
slvt_twins.txt      130 SLVT cells with an LVT twin, for the SLVT cap
layer_rc.tcl        The kit's setRC.tcl values for M1 to M7, wires and vias,
                    and M8 and M9 resistance from rcx_patterns.rules
setup.tcl           Kit paths, site, macro masters, and the procedures that
                    read LEF and Liberty (SS and FF) and apply the lists and
                    layer RC
==================  ============================================================

The don't-use list keeps the kit's x1p and xp patterns. Of the sequential
cells it leaves only each DFFHQNx* that has an SDFHx* twin, the SDFHx*,
the ICGx* clock gates, the DHL and DLL latches and the DFFASRHQNx1 of the
reset synchronizers. It also bars the 7 cells whose timing arcs differ
between SS and TT or FF. Synthesis bars SDFH* as well. The SLVT cap
(flow/tech/slvt_cap.tcl) swaps the SLVT cells with the most setup slack to
their LVT twins until at most slvt_cap of the logic cells are SLVT.

Against the kit's files the set-up only selects and restricts. It copies no
file and names only kit cells. Against the kit's own flow configuration it
does two things besides, as listed below.

* It drops the SDF* and ICG* don't-use patterns of config.mk, so that scan
  flops and clock gates can be used (specification, section 5.5).
* It adds M8 and M9 resistance from the kit's extraction rules. setRC.tcl
  has none, and the drop analysis of the finish stage stops without it. At
  the minimum width this gives 0.338 and 0.356 ohm a square, where the
  sign-off takes 0.401, which lowers the flow's drop by 4 to 15%
  (runs/010).

The layout stages then replace the M2 to M7 values of layer_rc.tcl by the
fitted ones of flow/settings.tcl. Synthesis reads layer_rc.tcl as it stands.


3 Margins and wire models
=========================

Each stage before routing closes setup against the constraints' setup
uncertainty (setup_uncertainty, 30 ps) raised by its margin, so that its
slack predicts the routed slack. The margins of flow/settings.tcl are listed
below.

==========  ==================  ======  ======================================
Stage       Setting             Value   Applied as
==========  ==================  ======  ======================================
Synthesis   synth_setup_margin  50 ps   80 ps uncertainty on synth_clock
Placement   place_setup_margin  30 ps   60 ps uncertainty, repair margin
Clock tree  cts_setup_margin    5 ps    35 ps uncertainty
Routing     None                0       The constraints' 30 ps
Hold, FF    cts_hold_margin     12 ps   Hold repair at the clock tree, which
                                        keeps cts_hold_setup_margin (30 ps)
                                        of setup where it can
Hold, FF    hold_floor          8 ps    Hold repair on global routes (section
                                        1.1)
==========  ==================  ======  ======================================

The clock tree margin was cut from 20 ps to 5 ps at commit 0830cca, after
runs 002 and 003 read 4 ps and 37 ps below sign-off. On run 004 the post-CTS
worst setup slack with margin was 47.9 ps against 32.8 ps signed off, a gap
of +15.1 ps, on run 008 56.3 ps against 72.2 ps, a gap of -15.9 ps, and on
run 010 56.3 ps against 63.1 ps, a gap of -6.8 ps (doc/correlation.rst,
section 2.2). In release 1.8 the tree's hold padding, not the margin, set
the gap, and the padding keeps setup instead (section 1.1, run 032).

The per-layer R and C of flow/settings.tcl are listed below with their
difference from the OpenRCX fits of run 004 (commit 0830cca, 28,300 signal
nets) and run 008 (commit 8929b16, 27,506 signal nets), from
doc/correlation.rst, section 1.2.

=====  ===========  ==========  ===========  ===========  ===========
Layer  R kohm/um    C fF/um     R diff, 008  C diff, 004  C diff, 008
=====  ===========  ==========  ===========  ===========  ===========
M2     2.9708E-02   1.670E-01   +0.0%        -2.7%        -3.7%
M3     3.1272E-02   1.600E-01   -0.0%        -8.1%        -5.7%
M4     1.8029E-02   1.870E-01   +0.0%        +3.5%        +2.2%
M5     1.8986E-02   1.860E-01   -0.0%        -6.1%        -7.7%
M6     1.1885E-02   1.580E-01   +0.0%        -2.3%        -2.0%
M7     1.2518E-02   1.860E-01   +0.1%        -3.6%        -3.5%
=====  ===========  ==========  ===========  ===========  ===========

Resistance was fitted on run 002 (commit 7a560a9) and does not move.
Capacitance moves with routing density. Run 003 missed on M5 (-10.8%) and
M7 (-13.6%) against the fit of run 002, so the values were set from the fits
of run 002, an unsigned intermediate layout and run 004 together. Each lies
within the spread of those fits except M4, at 1.870E-01 against a highest fit
of 1.859E-01. M1 and the signal wire values keep the kit's figures, and
the clock wire values are fitted to the routed clock nets (section 1.2).

The per-layer values belong to a block's wiring, not to the technology
alone. The derivative of section 7, whose horizontal wires all run in one
32 um band, missed the base's capacitance by up to 29%, and no one set lay
within 10% of both layouts' fits (doc/correlation.rst, section 5). The
stage margins, in contrast, are sign-off policy, shared by every block and
never refit for one. A new block takes its per-layer values as follows.

1. Start from the base's per-layer values and margins.
2. Run the RC correlation on the block's first routed pass.
3. Where a layer of M2 to M7 misses 10%, fit the block's own values with
   ``make rc-fit RC_FIT_UPDATE=FILE RC_FIT_SOURCE="run N (commit C)"``.
   FILE is the block's own settings file (read after flow/settings.tcl),
   which holds the generated block between its two marker lines.
   The script writes the layer_rc block there with the layout and run that
   it came from.
4. Rebuild from the first stage that reads the values (global placement),
   judge the result at placement and global routing, and route it.
5. Run the RC correlation on the new layout. The fit counts only when the
   new layout's fit lies within 10% of the values it was built with. If it
   misses, refit once from the new layout, rebuild and check again.
6. Check the post-CTS slack correlation with the base's margins. A miss is
   a finding on the template, never a reason to refit the margins for one
   block.

signal_wire_rc, the value that the placement estimate uses, stays the
kit's, as in the base's fit. A block's clock wire values are fitted the
same way, from its own routed clock nets, once its clock routing set-up is
settled and before its skew stops and hold margins are set (``make rc-fit
RC_FIT_CLOCK=1 RC_FIT_UPDATE=FILE``). The targets below serve the
procedure. rc-fit and rc-correlation first extract the final DEF with
OpenRCX and the kit's rules (scripts/rc_extract.tcl), then fit R and C per
layer by least squares over every signal net (scripts/rc_correlation.py).

==================  ==========================================================
Target              Report
==================  ==========================================================
rc-fit              A layer_rc block, written into RC_FIT_UPDATE's generated
                    block when that is given, the length-weighted average
                    and the fitted via resistance; with RC_FIT_CLOCK=1 the
                    clock_wire_fit block instead
rc-correlation      Length, nets, and R and C fitted, set and their difference
                    per layer, the three clock rows, the clock nets' spread
                    and worst nets, then RC CORRELATION PASS, or FAIL naming
                    each layer of M2 to M7 and each clock row over 10%
slack-correlation   Post-CTS worst setup slack with margin (8_cts_slack.rpt),
                    the signed-off worst setup slack (report.json of a sign-off
                    run), and SLACK CORRELATION PASS, or FAIL on a gap over 25 ps
route-detours       Each signal net's load on global routes against the
                    placement estimate on the tree database, the nets that
                    gain over 5 fF and how many of them cross a macro
==================  ==========================================================

The estimate before routing draws each net straight, so it cannot see a net
that the router takes round a macro. Where macros stand across the core, as
the attribute stacks do here, route-detours shows whether the grid leaves
enough tracks over them (runs/014).

The CTS margin is set last, from the gap that slack-correlation reports.


4 Block settings
================

A block sets the values below in flow/settings.tcl, which groups them by
stage. The values are those of this block.

==============================  ===========================  =========================
Setting                         Value here                   Sets
==============================  ===========================  =========================
design_name                     segrel_lir                   Top module, view names
flow_clocks, synth_clock        core_clk ring_clk, core_clk  Clocks margined, reported
bank_master                     fakeram_256x128              Bank macros
attribute_master                fakeram_256x64               Attribute macros
view_modes, functional_mode     func shift capture, func     SDC views and timing
                                                             models, synthesis mode
setup_uncertainty               30 ps                        Base of the stage margins
core_width, core_height         343.224, 85.590 um           Fixed core (run 004)
core_margin_x, core_margin_y    8.64, 2.16 um                Die 360.504 x 89.91 um
core_utilization                0.52                         Starting utilization
utilization_band                0.01                         Band the floorplan holds
arrangement_min_height          85.0 um                      Arrangement A from here
edge_strip, bank_gap            16.2, 2.0 um                 End strips, bank pairs
channel_widths                  W1 40, W2 30, centre 74,     Channels, scaled to the
                                E2 30, E1 40 um              core width
``scan_*_port``                 scan_en, scan_in, scan_out   Scan ports
scan_chains                     core_clk 8, ring_clk 1       Chains per clock
scan_keep_patterns              ``u_*sync``, two resets      Flops kept out of chains
clock_root_buffer               BUFx16f_ASAP7_75t_L          Root buffer
clock_buffers                   BUFx4, BUFx8, BUFx12f (L)    Tree buffers
clock_max_skew, clock_max_slew  15 ps, 50 ps                 Tree builder bounds
clock_rule_levels               half                         Builder's spacing rule
clock_detour_factor, _excess    1.3, 10 um                   Trunk detour that takes
                                                             the rule off
macro_clock_offset              20 ps                        Macro clock pin from the
                                                             register mean
skew_stops                      28.3 ps (section 1.2)        Skew stop of each stage
cts_hold_margin, hold_floor,    12, 8, 9.0 ps                Hold at the tree, on
routed_hold_floor                                            global routes, routed
cts_hold_setup_margin           30 ps                        Setup that the tree's
                                                             hold padding keeps
clock_cluster_diameter          15 um                        Leaf clusters
clock_buffer_distance           60 um                        Longest tree-cell span
repair_slew_margin,             10%, 10%                     Share of each limit kept
repair_cap_margin                                            before routing
spare_mix, spare_buffer_span    12 spares and a tie, 30 um   Spare clusters, ECO
                                                             repeater span
m5_strap to m9_strap            M8 offset 9.1 um,            Power grid, M8 pairs
                                M6 0.160 um wide             centred (runs/010), M6
                                                             left to signals
                                                             (runs/014)
drop_activity                   0.086                        Estimate's transitions
                                                             a cycle
macro_power_mw                  2.5, 1.5 mW                  Added to each macro in
                                                             the estimate
==============================  ===========================  =========================

The floorplan script holds the two macro arrangements, for six banks and
four attribute macros, the macro row of a derivative (section 7.2) and the
pin sides below. North and south pins lie within the centre channel, and a
port on no edge stops the stage.

=====  ==================================================================
Edge   Ports
=====  ==================================================================
North  core_clk, core_rst_n, ``desc_*``
South  ``res_*``
West   ring_clk, ring_rst_n, ``ring_in_*``, ``scan_in*``, scan_en, test_mode
East   ``ring_out_*``, ``scan_out*``
=====  ==================================================================

The crossings are the block's own. The functional constraints
(constraints/func.sdc) bound each reset pin and each crossing between
core_clk and ring_clk by a set_max_delay that ignores clock latency, with no
hold check. The sign-off configuration lists
each crossing as a ``[[crossing]]`` entry with its scheme (reset,
synchroniser or qualified) and reason, and a crossing without one fails
sign-off, as on run 002. Each view mode needs its ``constraints/<mode>.sdc``.
Every mode sources constraints/limits.sdc, the design-rule limits of the
specification (section 7.3), after its clocks. Synthesis reads the
functional constraints without them (the script sets
skip_design_rule_limits), so that its netlist stays that of the frozen
release.

The layout's constraints (constraints/flow.sdc) are the functional ones with
scan_en, the chain inputs and test_mode released from case analysis.
test_mode is released only so that the repair sees the transition of its
nets, which the timer does not compute on a net held constant. Nothing is
timed from it, and a false path through each reset synchronizer's bypass
input keeps the reset pins off the block as func does. They also keep the
removal check at the reset synchronizers (layout_removal), which func drops
and capture times, so the flow repairs it.


5 Block names outside the settings
==================================

A search of flow/\*.tcl, flow/\*.mk, flow/tech/\*.tcl, the Makefile and
tools/ for the block's design, clock, port, macro, instance and mode names
found no stage script that takes a name from elsewhere than the settings and
the floorplan script. The places below name the block for the reason given.

==========================  ===============  =========================  ======================
Place                       Lines            Names                      Reason
==========================  ===============  =========================  ======================
constraints/\*.sdc                           Ports, clocks, instances   The block's by nature
signoff/segrel_lir.toml                      Modes, macros, crossings   The block's sign-off
signoff/segrel_lir_*.toml                    Modes and files of the     Each configuration's
                                             grades, ECOs and the       sign-off
                                             derivative
designs/                                     Design files of the        Each grade's period,
                                             grades, ECOs and the       each ECO's and the
                                             derivative                 derivative's sources
eco/                                         Registers, module, files   The ECO's own plan and
                                                                        patches
Makefile                    28, 29           1000ps, 900ps              Speed grades
Makefile                    52               eco1                       The ECOs
Makefile                    73               p4                         The derivatives
Makefile                    103              ``fakeram_.*``             Macros without GDS
                            (GDS_BLACK_BOX)
Makefile                    130              eco1                       The derivative's
                                                                        patched sources
Makefile                    135, 140         constraints/func.sdc       Stage inputs
flow/signoff.mk             100, 125, 126    res_valid, res_attr,       Bad-input cases
                                             core_clk
flow/signoff.mk             399, 412, 432,   u_merge.merge_hit,         Bad-input cases
                            435, 437, 504    scan_out[3], res_hit
                            to 514
flow/signoff.mk             248, 252, 508,   900ps, eco1, p4            Bad-input cases and
                            510, 594 to                                 released
                            597, 607, 611,                              configurations
                            614 to 620
flow/scan.mk                42, 54           scan_en                    Bad-input cases
flow/scan.mk                96 to 98, 101,   u_attr2, res_valid,        Bad-input cases
                            109, 113, 120,   ring_out_data, res_hit
                            123, 129
tools/, equivalence job                      segrel_lir, clocks,        Top, clocks, held and
                                             scan_en, scan_out          dropped ports
scripts/                                     Clocks, ports, pin sides,  Own checks, release
                                             released configurations    comparison
tests/cases/                                 Instances, ports           Bad inputs
==========================  ===============  =========================  ======================

Comments in flow/4_scan_swap.tcl and flow/6_scan_stitch.tcl name scan_en
and scan_out for the reader. The code takes the ports from the settings.


6 Speed grades
==============

A speed grade is named by its core clock period, and make's GRADE selects
it (1000ps by default, or 900ps). The constraints read the period in ps
from CORE_PERIOD_PS, which make exports from GRADE and each sign-off
configuration sets in the vars of its modes. func.sdc stops when it is not
set. Every grade builds from the same RTL, constraints and scripts. The main
grade builds in build/flow/ and build/views/, any other in
build/GRADE/flow/ and build/GRADE/views/, and all share the technology
set-up in build/tech/. The period is part of the synthesis hash, so a
grade's stages are redone when its period changes. ``make signoff`` signs
off five configurations in turn: the 1000 ps base and its ECO 1, the
900 ps base and its ECO 1, and then the derivative (section 7). It ends
with one verdict over all (scripts/grade_summary.py).

========================  ==========================  ===========================
Item                      1000 ps (main)              900 ps
========================  ==========================  ===========================
Sign-off configuration    signoff/segrel_lir.toml     signoff/segrel_lir_900ps.toml
Locked limits             segrel_lir.limits.toml      segrel_lir_900ps.limits.toml
Design file               design.json                 designs/segrel_lir_900ps.json
Build folder              build/flow/                 build/900ps/flow/
Committed views           views/                      views/900ps/
ECO 1 configuration       signoff/segrel_lir_eco1     signoff/segrel_lir_900ps
                          .toml                       _eco1.toml
ECO 1 build and views     build/eco1/, views/eco1/    build/900ps/eco1/,
                                                      views/900ps/eco1/
Status                    Base and ECO 1 signed off   Base and ECO 1 signed off
                          (runs/018)                  (runs/018)
========================  ==========================  ===========================

Both configurations include signoff/segrel_lir_common.toml, which holds the
macros, scan ports and crossings. A grade's design file equals design.json
but for the core period and the claimed rate, and ``make grade-check``
holds it so, together with the period of its modes and of its locked
limits.

The layout constraints time the shift paths between the two clocks
(shift enable into the ring chain, the ring chain into scan_out[8]) with
the functional clocks, and constraints/flow.sdc bounds them to one core
period at every grade, which is what shift gives them. Without the bound
the timer takes the nearest pair of edges. At 1000 ps a ring edge falls on
a core edge, so that pair lies a whole ring period apart, and at 900 ps a
ring edge falls 100 ps after a core edge. Run 012 set the bound at 900 ps
only, so that the signed-off 1000 ps layout would not move. Run 014 rebuilt
both grades with the M6 straps of section 4, and the bound now holds at
both.


7 Derivatives
=============

A derivative is a variant of the block that the same stage scripts build
from a design file of its own, and make's DERIVATIVE selects it. The one
derivative is p4, the four-profile segrel_lir_p4 of the specification,
section 10. It builds only at the main grade and without an ECO, and shares
the technology set-up in build/tech/. Its files are listed below.

======================  ================================================
Item                    p4
======================  ================================================
Design file             designs/segrel_lir_p4.json
Settings, read last     flow/settings_p4.tcl
Sign-off configuration  signoff/segrel_lir_p4.toml
Locked limits           signoff/segrel_lir_p4.limits.toml
Build folder            build/p4/flow/, build/p4/views/
Committed views         views/p4/
Per-layer R and C       Its own fit, in flow/settings_p4.tcl (run 024)
======================  ================================================

7.1 Sources and settings
------------------------

Synthesis reads the design file in place of rtl/files.f.
scripts/design_sources.py writes build/p4/flow/sources.f from it, one
``+define+`` line for each define (LIR_PROFILES=4) followed by the sources in
order, and the synthesis script passes the defines to the RTL reader. The
sources are ECO 1's patched copy of the frozen RTL in
build/eco_sources/eco1/, with rtl/lir_sram_256x128_ways.sv in place of the
bank wrapper, so synthesis first makes that copy (make eco1-sources). The
copy is a build product, so each patched file enters the synthesis hash as
its original under rtl/ and ECO 1's RTL patch. The copy is hashed from the
frozen sources in every configuration, and synthesis waits for it without
taking its date, so a copy made again for a testbench change does not redo
the derivative's stages.

flow/settings.tcl reads flow/settings_p4.tcl last when DERIVATIVE is p4.
That file holds only the settings that differ, listed below, and the
specification derives their values (section 10.2). Because they stay in one
file, that file is an input of the derivative's stages alone, and an edit
of it never redoes or moves a released configuration. A stage script that
takes a derivative's setting, as the tree stage takes
clock_buffer_distance, keeps the base's commands where the setting is not
set, and release-compare (section 7.4) showed the released layouts equal
at release 1.4.

========================  ==========================  ==========================
Setting                   Base                        p4
========================  ==========================  ==========================
bank_master               fakeram_256x128             fakeram_256x64
core_width, core_height   343.224, 85.590 um          299.160, 74.790 um
macro_row_edge            Not set (arrangement A)     south
macro_row_pairs           Not set                     Six pairs and the centre
centre_spacing            Not set                     17.6 um
macro_orientations        R0 MY R90 MYR90             R0 MY R180 MX
pin_pitch, N S W E        0.576 0.576 1.056 1.056 um  0.576 0.144 0.384 0.384 um
m8_strap pitch, offset    21.6, 9.1 um                18.0, 8.16 um
spare_rows                5                           2
probe_regions_in_flow     Not set                     1, columns 40 um wide
clock_buffer_distance     Not set                     40 um
layer_rc                  The base's fit              Its own fit (run 024)
========================  ==========================  ==========================

7.2 Macro row and pins
----------------------

With macro_row_edge set, the floorplan places every macro upright in one
row flush with that core edge (proc place_macro_row in
flow/2_floorplan.tcl), in place of arrangement A or B. macro_row_pairs lists
the row west to east as pairs of patterns, left macro first, which are
matched against the instance names without their escapes, and the word
centre stands where the centre spacing lies. The stage stops unless every
pattern matches exactly one macro and the pairs hold every macro. The two
macros of a pair face one pin-access gap with their pin edges (MY and R0 on
the south edge, R180 and MX on the north edge, which keep the address pins
towards the rows). Neighbouring pairs stand back to back, bank_gap apart.
For n pairs of macros w wide the gaps share the rest of the core width
equally:

.. code-block:: text

   gap = (core_width - 2 n w - (n - 2) bank_gap - centre_spacing) / n

On p4 this gives 12.153 um. Each x is snapped down to the 0.048 um grid,
and the stage stops if the row does not end at the far core edge. The band
of rows runs from the macros' keep-out (macro_halo_y) to the far core edge.
On p4 neither a gap nor the centre spacing leaves room inside the keep-outs
for the 14 um shortest row that gets taps, so every row lies in the band.

pin_pitch sets the pitch of each edge. The north and south slots stay
centred on the core edge, and the west and east slots are centred on the
band, since the end macros stand flush with the side edges. The pins of the
row's edge must lie within the centre spacing. On every configuration the
stage also stops on a pin that faces a macro keep-out less than
pin_clearance (14 um) from the core edge, so that each pin's layer can leave
the edge into the rows.

``make DERIVATIVE=p4 trial-edges`` runs the stages from the floorplan
through global routing once for each long edge (MACRO_ROW_EDGE south and
north), from the derivative's synthesized netlist, in build/p4/trial_south/
and build/p4/trial_north/, and draws each placed layout. The north row takes
the pitches of its own pin plan, 0.144 um on the north edge and 0.576 um on
the south. Run 020 chose the south edge with this target.

7.3 Spare cells and probe columns
---------------------------------

Beside a macro row the spare grid covers the band alone. The columns stand
one for each spare_column_width of core width across the whole core, and
each column has spare_rows clusters spread over the band's height. On p4
that gives 10 columns about 29.9 um apart and two rows, 20 clusters in all,
and the floorplan check of run 021 found the farthest row point 23.3 um
from a cluster (spare_reach 25 um).

With probe_regions_in_flow set, global placement sources
flow/probe_regions.tcl, written for the probe-region trial of run 006.
Beside a macro row each bank probe's region is a column of the band,
probe_region_width (40 um) wide and centred on the gap that its bank's two
ways face. A probe's registers are found by probe_pattern, and its gates by
the registers and macro pins that they feed. The stage stops if a probe's
cells fill more than place_density of its column. The regions guide global
placement only and are removed after it, because repair and clock buffers
join no group and the legalizer would push them out of a region. Run 022
took the columns into the flow, and the placed worst setup slack rose from
+48.2 to +69.3 ps.

7.4 Checks and release comparison
---------------------------------

``make DERIVATIVE=p4 signoff-grade`` runs the sign-off and the own checks on
the derivative's layout as for a grade. The checks that changed for the
derivative are listed below.

=================  ==========================================================
Check              On a derivative
=================  ==========================================================
floorplan-check    Reads flow/settings_p4.tcl last, accepts the row's four
                   orientations, and holds the pins to the committed
                   abstract views/p4/segrel_lir.lef (--pins-lef), since no
                   other configuration shares the pin plan
reset-four-state   Takes the sources and defines of the design file
                   (--design)
utilization        Counts the core over rows and macros
clock-tree         Expects every macro of the layout among the sinks
=================  ==========================================================

Beside a macro row the rows cover the band alone, so the utilization check
counts the core over rows and macros on every configuration, where the
sign-off command counts it over the rows. The released 1000 ps layout
reads the same 51.99% and 54.33% as before (run 022). The floorplan
check's side-slot item holds each east ring and scan pin on its west
twin's y, also on every configuration. On a derivative floorplan-check-fail
fails the bad layout, an east pin moved off its twin's slot, and res_hit
moved in a copy of the committed abstract. CI runs the derivative's lock,
design and bench, its flow through detailed placement with the early
sign-off, and both floorplan targets.

The derivative keeps the base's stage margins and takes its own per-layer
R and C by the procedure of section 3 (doc/correlation.rst, section 5).
With its own values the tree builder drove every leaf buffer of an
overflow entry's clock gate from the gate, up to 53 um away, and those
registers came 60 ps late on global routes. clock_buffer_distance, which
only the derivative sets, limits the distance between tree cells to 40 um,
so each gate gets buffers of its own (run 024).

The derivative changed flow/settings.tcl, the floorplan script and the
checks that the released configurations share. ``make release-compare
RELEASE_BUILD=DIR`` compares this build with DIR, the build folder of a
clone at an earlier release commit. It lays out all five configurations
through the finish stage, and scripts/compare_builds.sh then compares the
files below by content. The RTL and synthesis are frozen since release 1.4,
while every configuration is laid out again for the design-rule limits of
constraints/limits.sdc and the capture mode.

===================  ========================================================
File                 Rule
===================  ========================================================
1_synth.v            Equal in each of the five configurations (flow,
                     900ps/flow, eco1/flow, 900ps/eco1/flow, p4/flow). The
                     derivative's may differ in its top module's name alone
                     (segrel_lir or segrel_lir_p4), which synthesis keeps
                     as segrel_lir.
final.def, final.v   Listed, one line each, when they differ, without
                     failing
Any of these         Missing on either side fails
===================  ========================================================

The comparison is written to build/release_compare.txt and ends with
COMPARE PASS or COMPARE FAIL. release-compare-fail copies those 15 files of
this build. One line added to the 900 ps ECO's final DEF must be listed
with COMPARE PASS, and one line then changed in the 1000 ps ECO's
synthesized netlist must give COMPARE FAIL.


8 Drop estimate
===============

The finish stage's second session (flow/12_finish_drop.tcl) estimates the
static drop of each supply net on the sign-off's basis. It loads the TT
corner alone, reads the functional constraints and the final SPEF, feeds
each net over its block pins on M9, and adds macro_power_mw to each macro
instance's Liberty power. Every net toggles at drop_activity transitions a
core cycle and every clock at its own rate. The log and
build/flow/reports/12_finish_ir_VDD.csv and _VSS.csv hold the result, and
``make drop-maps`` draws it beside the last sign-off's.

The estimate is not a check. On this block it read 1.3 to 1.8 times the
sign-off's figures (runs/010), because full clock activity on gated
branches gives the clock and register cells 13.9 mW where the workload
gives 3.7 mW, and because the flow's solver reads about 1.2 times the
sign-off's on the same input. Propagated default activity is not used: it
read 23 times the sign-off's worst drop on this block. A block sets
drop_activity from its workload's mean rate, which its first sign-off
reports, and until then keeps 0.086.

=====================  ==========  ==========
Figure, run 010        Estimate    Sign-off
=====================  ==========  ==========
Power                  66.4 mW     56.7 mW
VDD worst              8.07 mV     4.95 mV
VSS worst              7.87 mV     6.17 mV
=====================  ==========  ==========


9 Pin plan, spare cells and metal-only ECOs
===========================================

9.1 Pin plan
------------

The floorplan script places every port from the plan in its "Pins"
section (the specification gives this block's plan, section 6.5). Each
entry names an edge, a layer, a pitch and the ports in order. A bus stands
from bit 0, west to east on the north and south edges and south to north
on the west and east edges, and "-" keeps a slot free. The script finds the
ports by query, sets each edge's slots at its pitch (pin_pitch) in one span
centred on the middle of the core edge, or of the band beside a macro row
on the west and east edges (section 7.2), and places each pin with
place_pin on a track of its layer. It stops if a pitch leaves slots off
the tracks, if a port has no slot or two, or if a north or south pin (on a
derivative, a pin of the macro row's edge) falls outside the centre
channel. A new block writes its own plan, and the blocks that abut it take
their order from it.

Every grade and ECO builds from the same plan and floorplan, so their pins
agree. The floorplan check compares the pins of the layout with those of
the other grade's placed layout (``--pins-of``) in place, layer and shape,
and ``make floorplan-check-fail`` shows it failing when res_hit is moved by
one slot. A derivative's pins are held to its committed abstract instead
(section 7.4). ``make abstract-check`` compares the committed abstracts of
both grades' bases and ECOs by outline, pins and obstructions
(scripts/abstract_compare.py), since each abstract's header names its build
folder, and ``make abstract-check-fail`` moves one pin in a copy.

9.2 Spare cells
---------------

The detailed placement stage puts spare clusters in before its repair
(flow/spare_cells.tcl). The settings give the tie cell (spare_tie_cell),
the mix of one cluster (spare_mix, by kind, master and count), the rows of
clusters (spare_rows), the width of core that each column serves
(spare_column_width) and the reach that the floorplan check holds
(spare_reach). Every input of a cluster is tied to its tie-low cell, every
output stays open, and the cells and the tie nets are marked dont_touch, so
that repair, the clock tree builder and buffering leave them. The tree
builder accepts dont_touch flops here, and their clocks are tied, so they
stay off the tree and, being plain DFFHQNx1 cells placed after the scan
swap, off the chains.

A spare flop has no clock, so the endpoint check of every stage
(flow/stage.tcl) would stop on it. The check sets aside the unclocked clock
pins of the spare flops alone, by name, and requires their count to equal
the spare flops in the design, and it still stops on any other unclocked or
unconstrained endpoint. ``make endpoint-check-fail`` opens the clock pin of
a merge flop on the placed layout and shows it stopping. The views'
read-back sets the spare flops aside in the same way. The floorplan check
holds the clusters to the mix, their inputs to the cluster's tie net unless
the spare is in use, the spare flops off the chains and every row point
within spare_reach of a cluster. The SLVT share leaves spares out, and the
utilization report gives their area.

9.3 Metal-only ECO
------------------

A functional change after the base layers are made is a metal-only ECO on
a grade's signed-off base database. ``make ECO=eco1`` (with GRADE as for
the base) builds it in build/eco1/ or build/GRADE/eco1/, and every target
of the base (finish, layout, views, signoff-grade and the checks) then
works on the ECO'd layout. The base stages stay those of the frozen design,
so ``make`` still rebuilds the base. The steps are listed below.

=====================  ===========================  ===================================
Step                   Script                       Result
=====================  ===========================  ===================================
Patched sources        flow/eco.mk                  rtl/ and tb/ with eco/ECO_*.patch
                                                    applied, in build/eco_sources/ECO/
New logic              tools/eco_synth.tcl          The plan's module mapped onto the
                                                    spare mix alone (eco_logic.v)
Netlist                scripts/netlist_splice.py    1_synth.v, the base's synthesized
                                                    netlist with the new logic at the
                                                    plan's registers (files.synth)
Spares                 eco_spares.tcl               Gates on spares, nets rewired,
                                                    eco_patched.def and the net list
Route                  eco_route.tcl                The changed nets routed, every
                                                    other net held (eco_routed.def)
Splice                 scripts/def_splice.py        eco.def, the changed nets' wires in
                                                    the patched DEF
Load                   eco_load.tcl                 11_eco.odb from eco.def
Finish, GDS, views     12_finish.tcl and the rest   As for the base
=====================  ===========================  ===================================

The sign-off proves the ECO'd layout equal to its files.synth register by
register, and holds the layout to the patched RTL in its rtl check. A fresh
flat synthesis of the patched RTL draws the whole netlist anew, and its
proof against the ECO'd layout, whose gates are the base's, left nine bank
address pins undecided (runs/017). files.synth is therefore the base's
synthesized netlist with the new module's own synthesis spliced in at the
plan's registers, which is the patched RTL synthesized module by module.

The ECO's plan (eco/eco1_plan.tcl) names the module of the patched RTL that
holds the new logic, and ties each of its ports to a base register by RTL
name: an input takes the net now at that register's D pin, and an output
drives that D pin in its place. The register and its cycle are therefore
the RTL patch's, as the equivalence proof needs. The spares step reads the
mapped netlist, gives each gate the mean place of its loads (a register,
or the gates behind it), and takes the nearest free spare of its master by
query. It reconnects the spare's pins from the tie net and makes the new
nets. A spare x1 gate cannot drive a net that spans clusters within the
slew limit, so a new net whose pins span more than spare_buffer_span
(settings, 40 um of half perimeter) gets a free spare buffer at the mean
place of its loads as a repeater. The step then takes the wires off every
net whose pins change: the new nets, the nets that the logic taps, and the
tie nets of the clusters it draws on, and writes their list. No cell is
added, removed, moved or resized, and fill and taps stay. The finish stage
stops on any slew or load violation, which an ECO cannot repair.

The router moves neighbouring wires and clock trunks on an incremental
route even when they are fixed or dont_touch. The route step therefore
works on a scratch design read from the patched DEF, in which every other
net is made special and its wires become special wires, so the router
routes the changed nets alone and keeps clear of the rest. Only the changed
nets' statements are spliced back into the patched DEF, so every other net
keeps its wiring to the coordinate. The sign-off configuration of the ECO
freezes ports, pins, pin order, outline, base layers and the clock tree
against the base's final database, and its goals hold cells added, moved
and resized to 0 and the rerouted nets to the plan's count.

A metal-only change cannot size, buffer or swap a threshold. Its logic must
go where timing has room, and a long new net takes a spare buffer in the
mapped logic. The sign-off's bench of the ECO runs the patched testbench,
and a planted fault puts the base RTL back and must fail it.


10 Known limits
===============

The template was measured on this block and its four-profile derivative,
with the limits below.

* The macros have no GDS in the kit, so they stand as black boxes in the GDS
  and at DRC and LVS (run 005).
* The macros' only Liberty view is typical (0.7 V, 25 C). It is used at
  every corner and derated by 10% in the constraints, so every timing figure
  through a macro is an estimate.
* The kit's LEF holds no antenna rules, so the flow's antenna checks find
  nothing and sign-off does not judge antennas.
* Laid-down banks failed their one-bank trial with 2,078 router markers
  (run 001). A block that lays macros down must pass make trial-bank first.
* Clock skew with the macros was 29.3 ps at SS on run 005, against the 30 ps
  limit of the clock-tree check. The leaf clusters were then cut from 25 um
  to 15 um (commit 9d32cf1, run 007), and run 008 signed off 22.1 ps at SS
  and 20.0 ps at FF. On run 010, with the M8 straps moved, the tree measured
  23.5 ps at SS and 18.6 ps at FF.
* The per-layer capacitance of flow/settings.tcl missed the derivative's
  routed fit by more than 10% on M2, M4, M6 and M7 (run 022), so the values
  belong to each block's wiring. A block whose wiring differs from the
  base's fits its own by the procedure of section 3, as the derivative did
  (run 024, doc/correlation.rst, section 5).
