.. ----------------------------------------------------------------------------
.. release.rst    Release notes of Segrel-LIR
.. ----------------------------------------------------------------------------

=========================
Segrel-LIR release notes
=========================

Release 1.8 mends the ring reset's handshake in the RTL of every
configuration, so that a request that the ring node opens at the second
ring edge after ring_rst_n falls acts, and lays out all five
configurations again. It is described first. Release 1.7, which fixed the
clock trunks' routing set-up and kept a hold allowance for flat timing at
the top, release 1.6, which repaired only what fails once the clock tree
stands, release 1.5, which set the design-rule limits and added the
capture mode, release 1.4, which added the four-profile derivative
segrel_lir_p4, release 1.3, which gave both speed grades one pin plan,
spare cells and ECO 1, release 1.2, which added the 900 ps grade, release
1.1, which corrected the hand-off and the template of release 1.0, and
release 1.0 follow as they were issued.


1 Release 1.8
=============

1.1 Changes from 1.7
--------------------

The clocks and their periods, the port budgets, the design-rule limits,
the outlines, the pin plans and ECO 1's patches are those of release 1.7.
The changes of the release are listed below.

===========================  ==================================================
Change                       Reason
===========================  ==================================================
Ring reset state (RTL of     The table engine took the ring reset state from
every configuration)         the reset synchronizer, which fell at the edge at
                             which the node opened a request sampled at the
                             second ring edge after ring_rst_n fell. The two
                             synchronizers then decided whether the request
                             acted, and in RTL simulation it never did. The
                             state now comes from a ring node register that
                             falls at the edge that clears the request
                             (specification, section 5.2).
Crossing entries             The capture entry of scheme other names the five
                             ring node registers that the pin resets. The
                             capture synchronizer entry into the core and
                             capture's bound from ring_rst_n into core_clk
                             went with their crossing.
Interface document           The slot of a table command (5.2), the busy
                             promise (3.2), completion edges (3.3), the
                             counters' type and counting edge (4), bad
                             numbers and the bank and raw fields (5.1), the
                             reset figures (6.1 to 6.3) and the order of the
                             check bits (2.4, 2.8).
Skew stops                   The tree and global-route stages stop at the
                             routed stop of 28.3 ps, since the tree's
                             estimate did not foretell the routed skew.
Hold padding at the tree     Keeps 30 ps of setup where it can, which brought
                             the post-CTS correlation of the 1000 ps grade
                             from -27.2 ps back within 25 ps.
ECO round                    A clock cell that drives a pin over the slew
                             limit is made the next size stronger.
Testbench                    Writes at the first and second ring edges after
                             ring_rst_n falls, a planted fault and two late
                             synchronizers in the exact-rule check.
Records                      Run 032, correlation record section 10, review
                             entries DR-88 to DR-93.
===========================  ==================================================

Every mask set and every synthesized netlist changes, since each
configuration has one more ring_clk flop (node_running), and the ring chain
holds 145 flops. A chip that took the views of release 1.7 must take the
GDS, netlist, SPEF, Liberty and SDC views of each configuration again. The
capture SDC view no longer bounds ring_rst_n into core_clk. The LEF
abstracts keep their outlines, pins and obstructions.

1.2 Runs
--------

Run 032 (runs/032_release_1_8.rst) holds the mend, the trials of the
flow's changes and the release run.

1.3 Sign-off
------------

The release run started from a clean clone of commit 8ec07e1 with an empty
build folder and the locked limits present. ``make signoff
SIGNOFF_FLAGS=--record`` built and signed off both grades' bases, each ECO
on its base and the derivative last, ran each configuration's project
checks, records and the read-back of its views, renewed runs/signoff.csv
and wrote the stage table, in 130 minutes. It ended MAKE SIGNOFF PASS for
all five configurations, with nothing in ``signoff/pending``, and the
sign-off command gave SIGNOFF PASS in each. ``signoff run ... --release``
then gave SIGNOFF PASS on both ECO configurations (32 passed; not
applicable: antenna, levels), and was not run on the bases or the
derivative. The main figures are setup +53.7 ps (1000
ps ECO), +39.0 ps (900 ps ECO) and +50.4 ps (derivative) at SS in func,
hold +8.0, +7.5 and +7.8 ps at FF, core_clk skew with the macros 23.2, 26.3
and 26.0 ps at SS, no data pin over 150 ps and no clock pin over 60 ps in
any mode or corner, static IR drop 0.89%, 0.95% and 1.02%, and power 56.8,
60.5 and 58.5 mW at the workload. The post-CTS figure lies -14.4, -6.2 and
-16.9 ps from sign-off.

1.4 Open items
--------------

Nothing stands in ``signoff/pending``. The items below are listed open.

* ``signoff run ... --release`` ran on the two ECO configurations alone,
  the release comparison against 1.7 was not run, and the flat trial was
  not repeated on the new layouts.
* The 900 ps grade's SLVT share rose from 12.65% to 16.06% (cap 25%), and
  its routed skew read 28.5 ps before its ECO stage made clock cells
  stronger.
* The 1000 ps grade's M2 and M4 C lie -8.1% and +7.6% from the values in
  use, within the 10% of the RC correlation.
* The insertion delay of core_clk changed by up to 37 ps (derivative, to
  285.9 ps at SS), and the chip must take the new Liberty views.
* The tree's hold padding with 30 ps of setup rests on trials of the tree
  stage and one release run. A request sampled at E1 or E2 acts in func
  mode, where the core period is under half the ring period; with both
  clocks at 10 ns, as in capture, the request can be lost.
* The items of release 1.7 (section 2.4) were not measured again, but for
  the 900 ps grade's skew (now 26.3 ps), the derivative's setup (now
  +50.4 ps) and the skew stops (now the routed stop at every stage).


2 Release 1.7
=============

2.1 Changes from 1.6
--------------------

The function, the clocks and their periods, the port budgets, the design-
rule limits, the outlines, the pin plans, the stage margins and the
synthesized netlists are those of release 1.6. The changes of the release
are listed below.

===========================  ==================================================
Change                       Reason
===========================  ==================================================
Spacing rule on the clock    The trunks behind the clock gates ran at single
trunks (flow document,       spacing through the crowded logic, read 19% more
section 1.2)                 capacitance per um than the root's trunks, and
                             grew their branches by 10 to 21 ps after the
                             tree. Every trunk whose pins span no macro now
                             has the tree's double-spacing rule, and global
                             routing takes it off a trunk that it routes
                             more than 1.3 times its estimate.
Clock wire estimate          The tree stage's clock setting was ignored by
                             the tool and missed the routed clock nets by up
                             to 23.5%. The tree stage prices clock trunks at
                             values fitted to the routed clock nets, and the
                             RC correlation holds them within 10%.
Skew stops                   Every stage from the tree on reports and stops
                             on core_clk skew with the macros, and the ECO
                             stage mends a late branch on the routed wires.
Hold allowance               The block keeps 6.8 ps of hold at FF for flat
                             timing at the top, measured by a flat trial. The
                             tree pads to 12 ps, the global routes to 8 ps
                             and the ECO stage to 9.0 ps.
ECO 1                        Made again on each new base, metal-only; its
                             route stops if it would route a clock net again.
Records                      Clock rows in the RC correlation, skew in the
                             stage table, the flat trial, and runs 030 and
                             031.
===========================  ==================================================

Every mask set changes, because the clock trunks' spacing, the tree's
estimate and the hold padding change the placement and routing of every
configuration, and ECO 1 is made again on each new base. A chip that took
the views of release 1.6 must take the GDS, netlist and SPEF of each
configuration again, its Liberty views, whose arcs follow the new
layouts and clock arrivals, and its SDC views. The LEF abstracts keep their
outlines, pins and obstructions, and the names are those of release 1.6.
It must also time hold as integration notes section 2.1 says.

2.2 Runs
--------

The runs of the release are listed below.

=====  ==================================================================
Run    Step
=====  ==================================================================
030    Cause of the late trunk and of the branch growth, eight clock
       routing trials from release 1.6's placed databases, the clock fit,
       the flat hold trial, and the settled layouts of all five
       configurations timed by sign-off, which set the stops and margins.
031    Release run from a clean clone: all five configurations signed off
       with no project check pending, the release comparison with 1.6.
=====  ==================================================================

2.3 Sign-off
------------

The release run (run 031, runs/031_release_1_7.rst) started from a clean
clone of commit 492d5dd with an empty build folder and the locked limits
present. ``make signoff SIGNOFF_FLAGS=--record`` built and signed off both
grades' bases, each ECO on its base and the derivative last, ran each
configuration's project checks, records and the read-back of its views,
renewed runs/signoff.csv and wrote the stage table, in 108 minutes. It
ended MAKE SIGNOFF PASS for all five configurations, with nothing in
``signoff/pending``. ``signoff run ... --release`` then ran each
configuration again under the release bars. Their verdict lines are below.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_900ps: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_900ps_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_p4: 31 passed; not applicable: frozen, antenna, levels

The synthesized netlists of all five configurations equal those of
release 1.6, and every final DEF and final netlist differs (make
release-compare, run 031). The main figures of the released layouts are in
the README's targets table and in run 031's record: setup +40.2 ps
(1000 ps ECO), +30.9 ps (900 ps ECO) and +32.2 ps (derivative) at SS in
func, hold +7.6, +7.1 and +8.7 ps at FF, core_clk skew with the macros
25.5, 28.9 and 27.0 ps at SS, no data pin over 150 ps and no clock pin over
60 ps in any mode or corner, static IR drop 0.89%, 0.99% and 1.02%, and
power 56.9, 60.6 and 58.1 mW at the workload. The post-CTS figure lies
-8.7, -6.2 and -14.4 ps from sign-off.

2.4 Open items
--------------

Nothing stands in ``signoff/pending``. The items below are listed open.

* The 900 ps grade's skew is 28.5 ps at SS (28.9 ps with ECO 1), within
  1.1 ps of the limit, and its ECO stage made three clock cells stronger
  to bring it there. The grades' skew rose by 1.9 to 2.7 ps against
  release 1.6, while the derivative's fell by 5.7 ps.
* The trunks that span a macro keep single spacing, and global routing took
  the rule off 1, 3 and 11 more that it had routed round a crowded region.
  Global routing ends with 121 gcell edges over capacity on the
  derivative (26 in release 1.6), mostly on M4 and M2, which detailed
  routing clears.
* The derivative's signed-off setup fell from +50.7 to +32.2 ps, and shift
  and capture at 1000 ps from +137.4 to +75.8 ps.
* The flat trial drops the clock port nets' wire resistance when it reads
  the block's SPEF into the top, so its boundary figures mix that
  omission with the top's faster clock edge (integration notes, section
  2.1). Single output pins read up to 12.8 ps less hold flat, on pins that
  keep 27 ps or more.
* The leaf clock nets follow the signal values in the tool's estimate, not
  the fitted clock values (flow document, section 1.2).
* The skew stops rest on one trial layout of each configuration. The
  routed stop (28.3 ps) lies 0.1 ps above the 900 ps grade's figure after
  its ECO stage.
* The items of release 1.6 (section 3.4) stand, but for the derivative's
  skew and the thin hold, now closed.


3 Release 1.6
=============

3.1 Changes from 1.5
--------------------

The function, the clocks and their periods, the port budgets, the design-
rule limits, the outlines and the pin plans are those of release 1.5, and
so are the synthesized netlists. The changes of the release are listed
below.

===========================  ==================================================
Change                       Reason
===========================  ==================================================
Repair after the tree        The second round on global routes sized the whole
(flow document, section      1000 ps block again after the post-CTS figure,
1.1)                         2,684 cells, and the figure missed sign-off by
                             54.0 ps. Setup repair after the tree now changes
                             the cells of failing paths alone, and the limit
                             repair keeps its 10% in hand.
Hold after the tree          Hold is padded to 10 ps at the tree as before,
                             judged after it on the tree stage's own estimate,
                             and padded only under a 4 ps floor. The global
                             routes read the tree's FF skew 6 to 12 ps high.
Global-route stage           Each repair round starts from the routes saved
(flow/9_route_global.tcl,    before it, since a session that had routed the
flow/9_route_repair.tcl)     block read its incremental reroutes up to 8.4 ps
                             fast. The stage times its saved routes again in
                             a fresh session and stops on a difference.
Tool hook                    The router's own repair options and wiring check
(tools/layout_options.tcl)   stand in tools/, and the flow scripts keep to
                             OpenROAD's commands.
Derivative's per-layer R     Its M7 read 22.0% off on the new layout, so its
and C                        values were fitted once more (runs/028). The
                             base's lay within 6.0% and stand.
ECO 1                        Made again on each new base by its scripted
                             stage, metal-only. The 900 ps ECO routes 47 nets
                             with six repeaters.
Records                      The path split at every stage, the net comparison
                             of global routes with routed wires, the cells
                             each repair step changed, and the fresh-session
                             check of the global routes.
===========================  ==================================================

Every mask set changes, because the repair after the tree changes fewer
cells and the hold buffers fall in other places, so every configuration's
placement and routing differ from release 1.5's, and ECO 1 is made again
on its new base. A chip that took the views of release 1.5 must take the
GDS, netlist and SPEF of each configuration again, and its Liberty views,
whose arcs follow the new layouts, and its SDC views, whose port delays
name other reference registers. The LEF abstracts keep their outlines,
pins and obstructions, and the names are those of release 1.5.

3.2 Runs
--------

The runs of the release are listed below.

=====  ==================================================================
Run    Step
=====  ==================================================================
028    Trials of the repair after the tree and of the global-route stage on
       run 027's tree databases, the hold margin at the tree, the estimate
       settings, and the first layouts of all five configurations with the
       derivative's refit.
029    Release run from a clean clone: all five configurations signed off,
       the release comparison with release 1.5.
=====  ==================================================================

3.3 Sign-off
------------

The release run (run 029, runs/029_release_1_6.rst) started from a clean
clone of commit 49a1712 with an empty build folder and the locked limits
present. ``make signoff SIGNOFF_FLAGS=--record`` built and signed off both
grades' bases, each ECO on its base and the derivative last, ran each
configuration's project checks, records and the read-back of its views,
and renewed runs/signoff.csv, in 112 minutes. The sign-off command passed
in all five configurations. The four configurations of the grades ended
MAKE SIGNOFF PASS, and the derivative FAIL on the clock-tree check (skew
32.7 ps at SS), which was then listed in ``signoff/pending``.
``signoff run ... --release`` then ran each configuration again under the
release bars. Their verdict lines are below.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_900ps: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_900ps_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_p4: 31 passed; not applicable: frozen, antenna, levels

The synthesized netlists of all five configurations equal those of
release 1.5, and every final DEF and final netlist differs (make
release-compare, run 029). The main figures of the released layouts are in
the README's targets table and in run 029's record: setup +41.3 ps
(1000 ps ECO), +31.6 ps (900 ps ECO) and +50.7 ps (derivative) at SS in
func, hold +3.6, +4.5 and +4.9 ps at FF, no data pin over 150 ps and no
clock pin over 60 ps in any mode or corner, static IR drop 0.89%, 0.95%
and 1.02%, and power 56.9, 60.6 and 58.1 mW at the workload. The post-CTS
figure lies -14.8, -8.0 and -13.5 ps from sign-off.

3.4 Open items
--------------

Only the item below stands in ``signoff/pending``.

* The derivative's core_clk skew with the macros is 32.7 ps at SS in every
  mode, against 30 ps (23.7 ps at TT, 19.8 ps at FF). The overflow table
  entry 2's registers behind its clock gate arrive 23 ps later on the
  routed block than at the tree, because the gate's trunk is routed 34.4 um
  for a 26 um span and reads 11.4 fF against 7.2 fF. The flow stops only
  on a macro clock pin far from the registers' mean, so no stage stopped
  on it. It was found in the release run, and no fix was tried on the
  released layout. A retune of the routed tree on a copy read 30.8 ps
  against 34.9 ps on the flow's extraction (runs/029).

The items below are listed open.

* Hold at FF is met with +3.6 to +4.9 ps, against +8.3 to +10.1 ps in
  release 1.5, since the repairs after the tree pad only under the 4 ps
  floor on the tree's estimate. Raising the tree stage's margin to 16 or
  22 ps took the 900 ps grade's post-CTS setup to about +1 ps (runs/028).
  The sign-off command's notes on ASAP7 record flat timing of a top that
  read hold inside a block 4 to 6 ps worse than the block alone, so a chip
  that times this block flat should check hold at its boundary.
* The 1000 ps base's signed-off setup fell from +80.5 to +41.3 ps, as the
  late sizing of release 1.5 gave it about 40 ps.
* The global routes still read the tree's FF skew about 6 ps high and the
  1000 ps base's setup after round 2 at -12.9 ps against +33.3 ps routed.
  No setting of the estimate was found at fault (runs/028).
* The fresh-session check of the global routes runs inside the layout
  stage and on a bad input by hand (make route-session-fail), not in CI.
* The base's per-layer values were not refitted, since every layer lay
  within 6.0% (correlation record, section 8.4).
* The items of release 1.5 (section 4.4) stand, but for the slack
  correlation, now closed, and the floorplan check, which the whole make
  signoff of this release ran.


4 Release 1.5
=============

4.1 Changes from 1.4
--------------------

The function, the clocks and their periods, the port budgets, the outlines
and the pin plans are those of release 1.4, and so are the synthesized
netlists. The changes of the release are listed below.

===========================  ==================================================
Change                       Reason
===========================  ==================================================
Design-rule limits           Every net was held only to the kit's 320 ps, and
(constraints/limits.sdc)     the 1000 ps base had 3,173 data pins over 150 ps
                             at SS. 150 ps data and 60 ps clock-path
                             transition, 60 fF and a fanout of 32 in every
                             mode (specification, section 7.3), repaired at
                             every stage of the flow.
Capture mode                 Nothing timed the capture cycle. Both clocks at
(constraints/capture.sdc)    10 ns, scan_en low, test_mode high, the resets
                             free; the ring reset's bypass crossing bounded
                             and listed for capture alone; removal at the
                             reset synchronizers repaired by the flow.
Spare mix and ECO 1          An x1 spare reaches 150 ps at about 10 fF. Each
                             cluster has two BUFx4, and a new net or a tap
                             beyond 30 um is driven through the free buffer
                             nearest its driver. ECO 1 was made again on each
                             new base by its scripted stage.
Timing models                The views held func alone. Shift and capture
                             models at SS, TT and FF for every configuration,
                             the shift model with scan_en free, since a clock
                             gate with its test enable held high passes no
                             edge in the timer.
Derivative's name            Its LEF macro and Liberty cell were segrel_lir,
                             as the base's. Its views, GDS, netlist and SPEF
                             are segrel_lir_p4, renamed after sign-off and
                             proved equal by XOR and equivalence.
Per-layer R and C            The layouts to the limits moved the routed C, so
                             the base's values were fitted to the 1000 ps
                             layout and the derivative's to its own (runs/026).
Clock tree                   Tree cells at most 60 um apart (derivative
                             30 um), since long trunks reached the clock-path
                             limit.
Records                      Stage slacks of every configuration, the supply
                             hand-off, the endpoints that only capture times,
                             and the transition record.
===========================  ==================================================

Every mask set changes, because the repair to the limits adds and resizes
cells in every configuration, the spare clusters have a second buffer, and
ECO 1 is made again on its new base. A chip that took the views of release
1.4 must take every view of release 1.5 again: the GDS, netlist and SPEF,
the Liberty views, which now include the shift and capture models, and the
SDC views, which carry the limits and the capture mode. The LEF abstracts
keep their outlines, pins and obstructions, but the derivative's macro is
now segrel_lir_p4, so a chip that placed the derivative must take its new
name in the netlist, the LEF, the Liberty and the GDS.

4.2 Runs
--------

The runs of the release are listed below.

=====  ==================================================================
Run    Step
=====  ==================================================================
026    Layouts of the five configurations to the design-rule limits, in
       eleven steps, each with its cause and change; the refit of the
       per-layer R and C; sign-off of the 1000 ps base.
027    Release run from a clean clone: all five configurations signed off,
       the release comparison with release 1.4.
=====  ==================================================================

4.3 Sign-off
------------

The release run (run 027, runs/027_release_1_5.rst) started from a clean
clone of commit bb3f555 with an empty build folder and the locked limits
present. ``make signoff SIGNOFF_FLAGS=--record`` built and signed off both
grades' bases, each ECO on its base and the derivative last, ran each
configuration's project checks, records and the read-back of its views,
and renewed runs/signoff.csv, in 94 minutes. The sign-off command passed
in all five configurations. The 1000 ps base and its ECO ended OPEN on the
listed slack correlation, and the 900 ps ECO FAIL on the floorplan check,
whose chain trace did not follow a CKINVDCx20 that the repair had put on a
chain. That check was corrected (commit 901efc8, the check script alone)
and passed on the release run's layouts. ``signoff run ... --release``
then ran each configuration again under the release bars. Their verdict
lines are below.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_900ps: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_900ps_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_p4: 31 passed; not applicable: frozen, antenna, levels

The synthesized netlists of all five configurations equal those of
release 1.4, and every final DEF and final netlist differs (make
release-compare, run 027). The main figures of the released layouts are in
the README's targets table and in run 027's record: setup +81.6 ps
(1000 ps ECO), +27.7 ps (900 ps ECO) and +33.0 ps (derivative) at SS in
func, hold +10.0, +10.1 and +8.3 ps at FF, no data pin over 150 ps and no
clock pin over 60 ps in any mode or corner, static IR drop 0.89%, 0.98%
and 1.02%, and power 57.0, 60.6 and 58.5 mW at the workload.

4.4 Open items
--------------

Only the item below stands in ``signoff/pending``.

* The 1000 ps base's post-CTS slack lies -54.0 ps from its signed-off
  slack (its ECO -55.1 ps), against 25 ps. Its worst path after the tree
  runs into bank 4's address, and the repair on global routes resizes it
  on wires that the global routes read 55 ps slower than the router's. The
  first layout to the limits met the figure but not the RC correlation.
  The stage margins were not changed, since they move every configuration
  alike and the other three lie within 7.0 ps (runs/026, correlation
  record, section 6.2).

The items below are listed open.

* The release run's make signoff failed the 900 ps ECO on the floorplan
  check, which was corrected and passed on the same layouts; the whole
  make signoff was not run again on the corrected commit.
* The repair to the limits added 8 to 15% of cell area, and the 900 ps
  grade's setup slack fell from +41.8 to +27.7 ps and the derivative's from
  +51.0 to +33.0 ps. The 1000 ps grade's rose to +81.6 ps.
* The design-rule limits hold on the flow's extraction and the sign-off's;
  the flow runs no crosstalk analysis, for which the transition limit
  stands in (specification, section 7.3).
* The shift model carries arcs for both values of scan_en, and the func
  model none for the resets, since func gives them no hold check.
* The derivative's SPEF is renamed by a one-line change and checked by that
  count, not by a proof.
* The items of release 1.4 (section 5.4) stand, but for the derivative's
  tree-cell distance, now 30 um after a miss at 40 um (runs/026).


5 Release 1.4
=============

5.1 Changes from 1.3
--------------------

The derivative takes the released function, with ECO 1's merge rule, at
four profiles on its own 4:1 outline at 1.0 GHz (specification, section
10). The changes of the release are listed below.

===========================  ==================================================
Change                       Reason
===========================  ==================================================
Derivative segrel_lir_p4     Four profiles, each bank of two 256x64 macros,
(designs/segrel_lir_p4.json  twelve macros in one row along the south edge,
and flow/settings_p4.tcl)    die 316.44 x 79.11 um (25,034 um2), in the
                             locked limits of its own configuration.
Own per-layer R and C        The template's C missed the derivative's routed
                             fit by up to 29%, and no one set met both
                             layouts. The derivative's values are fitted to
                             its own layout by the base's script, which now
                             writes them into the settings (runs/024,
                             correlation record, section 5). The stage
                             margins stay shared.
Tree cells 40 um apart at    With its own values the tree builder drove every
most, derivative only        leaf buffer of an overflow entry's clock gate
                             from the gate, 60 ps late on global routes.
Testbench                    eco_miss case 11 drops a winner at every seed by
                             construction, the random run draws and orders
                             every overflow home, and ECO 1's five ad hoc
                             faults are patches that scripts/eco1_faults.sh
                             and CI run (verification document, section 5).
Template procedure           The flow document (section 3) gives the next
                             blocks the steps for their own per-layer values.
Build stamps                 ECO 1's source copy is hashed alike in every
                             configuration, and a testbench change no longer
                             redoes the derivative's synthesis by date.
README                       Short, with the block, one picture and the
                             targets table first; the pictures stand in the
                             integration notes, section 9.
===========================  ==================================================

The derivative saves 22.8% of die area but uses 0.9 mW more power at the
workload than the released block, because the kit's macro view books
about 2.7 mW on each macro's clock pin and the derivative has two macros
more. The specification (section 10.5) gives the breakdown, which rests on
the macros' typical-only views.

5.2 Runs
--------

The runs of the derivative are listed below.

=====  ==================================================================
Run    Step
=====  ==================================================================
019    First synthesis, which set the outline.
020    Trial of the macro row on either long edge; the south edge taken.
021    First full pass and sign-off on the base's per-layer values.
022    Closure: probe columns; three attempts on the RC correlation with
       shared values, none within 10% of both layouts.
023    Run 022's layout signed off with its rows; release 1.3 rebuilt
       equal.
024    Own per-layer values, refitted once; RC correlation and sign-off
       met, release 1.3 rebuilt equal.
025    Release run from a clean clone: all five configurations signed off.
=====  ==================================================================

5.3 Sign-off
------------

The release run (run 025, runs/025_release_1_4.rst) started from a clean
clone of commit 4e30941 with an empty build folder and the locked limits
present. ``make signoff SIGNOFF_FLAGS=--record`` built and signed off both
grades' bases, each ECO on its base and the derivative last, ran each
configuration's project checks and the read-back of its views, and renewed
runs/signoff.csv, in 74 minutes. ``signoff run ... --release`` then ran
each configuration again under the release bars. Their verdict lines are
below.

.. code-block:: text

   MAKE SIGNOFF PASS: 5 configurations
   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_900ps: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_900ps_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_p4: 31 passed; not applicable: frozen, antenna, levels

The four configurations of release 1.3 rebuilt with the same synthesized
netlists, final DEFs and final netlists as the build of release commit
1ddb3f2 (12 of 12 files equal), and their figures equal those of section
4.3. The derivative's main figures are setup +51.0 ps (func) and +137.0 ps
(shift) at SS, hold +9.1 ps at FF, clock skew with the macros 24.0 ps at
SS, static IR drop 1.02%, power 57.9 mW at the workload, SLVT share 7.17%,
the RC correlation within 6.6% (M7) on its own values and the post-CTS
slack +4.3 ps from sign-off. The README gives the targets table.

5.4 Open items
--------------

Nothing is open at the sign-off, so ``signoff/pending`` holds no row. The
items below are listed open.

* The derivative saves 22.8% of die area but uses 0.9 mW more power at the
  workload, an estimate on the macros' typical-only views (specification,
  section 10.5).
* The sign-off command counts the derivative's core over its rows, the band
  alone, so its own utilisation figure reads 126%. Nothing judges it, and
  the project's check counts the core over rows and macros (51.9%).
* The derivative's probe columns cost about 9% of routed wire and load the
  global router (550 gcell edges over the adjusted capacity after repair,
  all with free tracks). Detailed routing finished clean.
* The derivative's spares are 0.97% of its cells (1.05% with their ties), a
  grid of 20 clusters set by the 25 um reach over the band.
* The derivative's tree-cell distance of 40 um was tried at that one value
  (runs/024).
* The testbench's order check takes the reference model's helpers and
  leaves out lookups with an uncorrectable way. Three of ECO 1's five
  planted faults are caught by the eco_miss run alone, and at four profiles
  the random draws alone reach home 4 or 5 in 12 of 20 seeds (verification
  document, section 4).

The items of release 1.3 below stand.

* The 900 ps grade's hold slack at FF is +4.7 ps on top of the
  constraints' 8 ps hold uncertainty (1000 ps: +7.8 ps), the smallest of
  any release. The routing stage's hold repair closes to 10 ps on
  estimated wires, and the ECO stage repairs only missed ends.
* The bases' gain in setup (+57.8 and +41.8 ps against +36.9 and +32.2 ps)
  and their SLVT share (9.9% and 14.9%) come from the repair's path on a
  placement that the spares perturbed, not from the spares themselves
  (runs/016), and a later placement change can take the gain back. The
  1000 ps grade's post-CTS difference is -21.4 ps against the 25 ps
  target.
* ECO 1 drops results that were provably right (a finer rule needs about
  42 compares, too many for spare cells), and three errors in one way, or a
  raw-clear read, edit and write-back of a bad way, can still give a silent
  wrong hit, as the interface document specifies.
* files.synth of each ECO is the base's synthesized netlist with the new
  module's own synthesis spliced in, because a fresh synthesis of the
  patched RTL left nine bank address pins undecided in the equivalence
  proof (runs/017).
* The macros have no GDS in the kit, so they stand as black boxes in the GDS
  and at DRC and LVS.
* The macros have only a typical timing and power view, so every figure
  through a macro is an estimate.
* Antennas are not judged, since the kit has no antenna rules.
* The sign-off's proof of the RTL against the final netlist settles some
  hundred of 16,948 compare points, among them bank address pins, by 20,000
  random cycles, and compares the outputs with scan_en and test_mode low.
* The size falls short of the about 50,000 placed instances that the
  requirements plan, with PROFILES at its top value of 6. The specification
  gives the measured size (section 8). No logic was added to reach a size.
* Read in OpenSTA with the kit's Liberty, the shift constraints leave the
  endpoints behind the 55 clock gates untimed, because the kit's clock gate
  model passes no edge with its test enable held high. ``make
  views-readback`` counts them and does not judge them. ``signoff`` times them.
* The finish stage's drop estimate takes its transition rate (0.086 a cycle)
  from this block's sign-off, and gives gated clock branches full activity.
* The testbench counts the edges of the exact DEFAULT_SUBIF and core reset
  rules at the clock pins, which equals the interface document's count at
  the registers only in simulation without delays (doc/verification.rst,
  section 4).
* About 220 nets of each grade still detour round the attribute macro
  stacks on the global routes, and the routing stage's repair sizes their
  drivers (runs/014).
* Verilator 5.046, which builds the bench, drops a store across a waiting
  loop (tests/cases/lost_store.sv). ``scripts/lost_store.sh --bench`` in CI
  lists none in the present testbench.


6 Release 1.3
=============

6.1 Changes from 1.2
--------------------

Release 1.3 holds each grade in two configurations: the base, rebuilt from
the frozen RTL (commit adb6ce5) with the pin plan and the spares, and the
ECO'd block, which is the base with ECO 1 made on spare cells alone. The
chip takes the ECO'd block.

===========================  ==================================================
Change                       Reason
===========================  ==================================================
One pin plan                 The floorplan places every port from a written
(flow/2_floorplan.tcl)       plan, so both grades and both ECOs have one
                             abstract, and the abutting blocks take their pin
                             order from it (specification, section 6.5;
                             integration notes, section 1.1).
Spare cells                  45 clusters of 11 spares and a tie cell, within
(flow/spare_cells.tcl)       25 um of every row, so that a fix can be made in
                             metal alone (specification, section 6.6).
Endpoint check               Each stage sets aside the spare flops, by name
(flow/stage.tcl)             and count, and stops on any other unclocked or
                             unconstrained endpoint.
Testbench                    Directed rules hold under any random
                             configuration. Seeds 1 to 20 of every run pass at
                             both periods (440 runs, verification document,
                             section 1.5).
ECO 1                        A lookup with an uncorrectable way of an applying
                             profile is a miss on DEFAULT_SUBIF, where before
                             only that way missed (interface document, section
                             2.7). Reviewed before it was written (design
                             review, section 5.2), made as patches in eco/ and
                             as a metal-only change of each grade's base on 21
                             spares (runs/017, flow document, section 9.3).
Four sign-off                ``make signoff`` builds and signs off both bases
configurations               and both ECOs, each with its project checks, and
                             gives one verdict. Each ECO's configuration
                             freezes ports, pins, pin order, outline, base
                             layers and the clock tree against its base.
Views                        views/eco1/ and views/900ps/eco1/ for the ECO'd
                             block, beside the bases' views, all four with one
                             abstract (``make abstract-check``).
===========================  ==================================================

6.2 Base 1.3 and ECO 1
----------------------

The runs of the release are listed below.

=====  ==================================================================
Run    Step
=====  ==================================================================
016    Both bases rebuilt with the pin plan and spares and signed off.
       The 900 ps grade kept the skew limit with the shared pins (23.8 ps),
       so no attempt on the overflow table or the tree was needed. The
       pin plan alone left both grades within 4 ps of release 1.2, and the
       spares moved the placement, on which the repair kept more SLVT cells
       and gained setup.
017    ECO 1 at both grades: 20 gates and a repeater on spares, 40 nets
       routed with every other net held, 0 cells added, moved or resized,
       and every other net's wiring equal to the base's. Four attempts are
       recorded, among them the repeater that cured a slew violation at
       900 ps and the netlist that equiv could prove.
018    Release run from a clean clone: all four configurations signed off.
=====  ==================================================================

Both grades gained setup margin against release 1.2 and lost hold margin,
as listed in section 6.3. ECO 1 moved no figure of its base by more than
0.6 ps but the worst path into GATHER.

6.3 Sign-off
------------

The release run (run 018, runs/018_release_1_3.rst) started from a clean
clone of commit 1ddb3f2 with no build folder. ``make signoff
SIGNOFF_FLAGS=--record`` built both bases and each ECO on its base, ran
each configuration's whole sign-off, its project checks and the read-back
of its views, and renewed runs/signoff.csv, in 61 minutes. ``signoff run
... --release`` then ran each configuration again under the release bars.
Their verdict lines are below.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS segrel_lir_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS segrel_lir_900ps: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS segrel_lir_900ps_eco1: 31 passed; not applicable: antenna, levels, record
   MAKE SIGNOFF PASS: 4 configurations
   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS segrel_lir_900ps: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_900ps_eco1: 32 passed; not applicable: antenna, levels

The main figures of the released (ECO'd) layouts are listed below, with
release 1.2's. The README gives the targets table.

=====================================  ===================  ===================
Figure                                 1000 ps, 1.2 to 1.3  900 ps, 1.2 to 1.3
=====================================  ===================  ===================
Setup, func, SS                        +36.9 to +57.8 ps    +32.2 to +41.8 ps
Setup, shift, SS                       +96.8 to +159.6 ps   +171.5 to +195.6 ps
Hold, FF                               +11.0 to +7.8 ps     +10.0 to +4.7 ps
Clock skew with macros, SS             23.8 to 25.0 ps      27.4 to 23.8 ps
Static IR drop                         0.89 to 0.89%        0.95 to 0.95%
Power, workload, TT                    56.9 to 57.0 mW      60.4 to 60.2 mW
SLVT share                             4.13 to 9.88%        5.98 to 14.90%
Post-CTS slack against sign-off        -17.3 to -21.4 ps    +0.9 to -12.3 ps
=====================================  ===================  ===================

6.4 Open items
--------------

Nothing is open at the sign-off, so there is no ``signoff/pending``. The
items below are listed open in the README.

* The 900 ps grade's hold at FF is +4.7 ps on top of the constraints' 8 ps
  uncertainty, the smallest of any release, since the routing stage's hold
  repair closes to its margin on estimated wires.
* The base layouts' gain in setup comes from the repair's path on the
  placement that the spares perturb, not from the spares, and a later
  change of the placement can take it back (runs/016).
* ECO 1 drops results that were provably right, since a finer rule needs
  too many compares for spare cells (design review, DR-34). Three errors in
  one way, and a raw-clear read, edit and write-back of a bad way, can still
  give a silent wrong hit, as specified.
* About 220 nets of each grade still detour round the attribute macro
  stacks on the global routes.
* The open items of release 1.1 (section 8.3) stand.


7 Release 1.2
=============

7.1 Changes from 1.1
--------------------

Release 1.2 holds the block in two speed grades, 1000 ps (the main grade,
unchanged in function and targets) and 900 ps, which runs core_clk at
1.11 GHz at SS with every other target the same. The RTL is unchanged,
frozen at commit adb6ce5. The testbench ties every core-clock time to the
core period and is locked as of commit 82340f5.

===========================  ==================================================
Change                       Reason
===========================  ==================================================
900 ps grade                 Its own configuration and locked limits
                             (signoff/segrel_lir_900ps.toml), design file
                             and build folder. ``make GRADE=900ps`` builds
                             it from the same sources (flow, section 6).
Both grades in one           ``make signoff`` builds and signs off each grade
make signoff                 in turn and gives one verdict over both.
Views per grade              The 900 ps grade's LEF, Liberty at SS, TT and FF
                             and SDC by mode lie in views/900ps/, held equal
                             to the built ones by its own sign-off.
M6 power pairs 0.160 um      Signals cross the full-height attribute macro
wide (flow/settings.tcl)     stacks on M6 alone, and the 0.288 um pairs left
                             too few tracks over the west stack, so the
                             router took crossing nets round it. Nets loaded
                             over 5 fF beyond the estimate fell from 336 to
                             215 at 900 ps and from 257 to 225 at 1000 ps
                             (runs/014).
Shift bound at both grades   Shift enable into the ring chain and the ring
(constraints/flow.sdc)       chain into scan_out[8] are bounded to one core
                             period at every grade, no longer at 900 ps only.
CI                           CI also places the 900 ps grade and runs its
                             early sign-off, 13 steps in about 10 minutes.
===========================  ==================================================

7.2 Closure of the 900 ps grade
-------------------------------

The grade's closure went in four runs, listed below.

=====  ==================================================================
Run    Step
=====  ==================================================================
012    Trial through the clock tree with the release RTL and settings:
       every stage met 900 ps after the tree (HASH +30.5 ps), but the
       global routes read -40.4 ps before repair.
013    First full run, release RTL and settings: the whole sign-off passed
       but for the record (setup +23.7 ps at SS, hold +9.1 ps at FF). The
       estimate after the tree lost about 70 ps to the global routes,
       from nets routed round the attribute macro stacks.
014    Cause of the loss, the M6 pairs and the shift bound for both grades.
       Two trials were dropped: the main grade's pins on the 900 ps grade
       (skew 38.1 ps against the 30 ps limit) and the overflow table held
       between the stacks (global routing overflowed).
015    Release run from a clean clone: both grades signed off.
=====  ==================================================================

No limit of the grade missed after run 013, so no RTL change and no
retiming was needed, and no item is listed in signoff/pending. The
1000 ps grade was rebuilt and run through the whole sign-off with the new
grid and shift bound before the release run. Every check passed but the
record, which still held release 1.1's figures until run 015 renewed them.

7.3 Sign-off
------------

The release run (run 015, runs/015_release.rst) started from a clean clone
of commit 68d40b4 with no build folder. ``make signoff
SIGNOFF_FLAGS=--record`` built both grades from the committed files, ran
each grade's whole sign-off, its project checks and the read-back of its
views, and renewed runs/signoff.csv. ``signoff run ... --release`` then ran
each configuration again under the release bars. Their verdict lines are
below.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS segrel_lir_900ps: 29 passed; not applicable: frozen, antenna, levels, faults, record
   MAKE SIGNOFF PASS: 2 grades
   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segrel_lir_900ps: 30 passed; not applicable: frozen, antenna, levels, faults

The main figures are listed below. The README gives the targets table.

=====================================  ============  ============
Figure                                 1000 ps       900 ps
=====================================  ============  ============
Setup, func, SS                        +36.9 ps      +32.2 ps
Setup, shift, SS                       +96.8 ps      +171.5 ps
Hold, FF                               +11.0 ps      +10.0 ps
Clock skew with macros, SS             23.8 ps       27.4 ps
Static IR drop                         0.89%         0.95%
Power, workload, TT                    56.9 mW       60.4 mW
Post-CTS slack against sign-off        -17.3 ps      +0.9 ps
=====================================  ============  ============

The 1000 ps grade lost setup margin against release 1.1 (+63.1 ps). The
loss came with the shift bound at both grades, which moved its placement
(runs/014). Its hold slack rose from +5.8 ps to +11.0 ps.

7.4 Open items
--------------

Nothing is open at the sign-off, so there is no ``signoff/pending``. The
items below are listed open in the README.

* The two grades' pins stand at other places along the same edges, so a
  chip routes to the abstract of the grade it takes.
* About 220 nets of each grade still detour round the attribute macro
  stacks on the global routes, and the routing stage's repair sizes their
  drivers.
* The open items of release 1.1 (section 8.3) stand, but for the hold
  slack, which is now +11.0 ps and +10.0 ps.


8 Release 1.1
=============

8.1 Changes from 1.0
--------------------

The RTL is unchanged, frozen at commit adb6ce5. The changes below come from
reading the 1.0 hand-off as the next blocks and a chip team would use it
(review table, DR-23 to DR-26).

===========================  ==================================================
Change                       Reason
===========================  ==================================================
Finish stage's drop          The analysis at SS with propagated default
estimate                     activity read 144 mV worst against the
                             sign-off's 6.15 mV. It now runs at TT on the
                             sign-off's basis in a session of its own
                             (``flow/12_finish_drop.tcl``), with the
                             workload's mean transition rate and the
                             specified macro power, and reads 1.3 to 1.8
                             times the sign-off (runs/010).
M8 straps centred on the     The north 15.4 um of the core had no M8 strap,
core (flow/settings.tcl)     and the rows there had the block's worst drop.
                             The drop fell from 1.06% to 0.88%.
Liberty area                 The timing model gave the cells' 15,492 um2.
                             Each Liberty view now gives the footprint,
                             32,412.915 um2, and the read-back checks it.
Exact DEFAULT_SUBIF and      The testbench checked both only within a window.
core reset edges             The interface document states each at the
                             ports, and the testbench checks them exactly
                             (verification, section 1.2).
Drop maps                    scripts/ir_map.py and ``make drop-maps`` draw
                             the finish stage's and the sign-off's drop.
===========================  ==================================================

The moved straps changed the clock tree and the repairs after it, so the
block was laid out and signed off again (run 010). Setup slack at SS went
from +72.2 ps to +63.1 ps, hold slack at FF from +9.3 ps to +5.8 ps and
clock skew at SS from 22.1 ps to 23.5 ps. The workload power stayed at
56.7 mW. The Liberty views carry the new timing, while the LEF abstract and
the SDC views are unchanged.

8.2 Sign-off
------------

The release run (run 011, runs/011_release.rst) started from a clean clone
of commit 8144f94 with no build folder. ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt the block from the committed files, ran
the whole sign-off, the project's own checks and the read-back of the
views, and renewed runs/signoff.csv. ``signoff run signoff/segrel_lir.toml
--release`` then ran the sign-off again under the release bars. Their
verdict lines are below.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 29 passed; not applicable: frozen, antenna, levels, faults, record
   MAKE SIGNOFF PASS
   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults

The main figures are those of run 010 on the same layout: setup +63.1 ps at
SS, hold +5.8 ps at FF, skew with the macros 23.5 ps at SS, static IR drop
0.88% and workload power 56.7 mW. The README gives the targets table. What
release 1.0 left unchecked (section 9.3) stays unchecked.

8.3 Open items
--------------

Nothing is open at the sign-off, so there is no ``signoff/pending``. The
items below are listed open in the README.

* The size is about 32,500 placed instances without fill, against the
  planned 50,000 (specification, section 8).
* Read in OpenSTA with the kit's Liberty, the shift constraints leave the
  endpoints behind the 55 clock gates untimed. The sign-off times them.
* The finish stage's drop estimate takes its transition rate from this
  block's sign-off and gives gated clock branches full activity, and reads
  1.3 to 1.8 times the sign-off.
* The testbench counts the exact edges at the clock pins, which equals the
  interface document's count at the registers only without delays.
* Hold slack at FF is +5.8 ps, against +9.3 ps in 1.0.


9 Release 1.0
=============

Release 1.0 hands the logical-interface resolver ``segrel_lir`` to chip
integration as a signed-off hard block, with the flow and technology set-up
that the other pipeline blocks take as their template and the correlation
record of its margins and wire models.


9.1 Contents
------------

The release holds the items below, all at the commit of its sign-off run.

==================================  ==========================================
Item                                Where
==================================  ==========================================
RTL, frozen at commit adb6ce5       rtl/, models/ for the macros' simulation
Specification and interface         doc/specification.rst, doc/interface.rst
Testbench and reference model       tb/, doc/verification.rst
Constraints of func and shift       constraints/
Flow and technology set-up          Makefile, flow/, tools/, doc/flow.rst
Hand-off views                      views/ (LEF, Liberty at SS, TT and FF,
                                    SDC of each mode); GDS, netlist and SPEF
                                    from ``make views``
Integration notes                   doc/integration.rst
Correlation record                  doc/correlation.rst
Sign-off configuration and record   signoff/, runs/signoff.csv
Run records                         runs/
==================================  ==========================================


9.2 Sign-off
------------

The release run (run 009, runs/009_release.rst) started from a clean clone
of commit 22bb381 with no build folder. ``make signoff`` rebuilt the block
from the committed files and ran the whole sign-off and the project's own
checks, and ``signoff run signoff/segrel_lir.toml --release`` ran the
sign-off again under the release bars. Their verdict lines are below.

.. code-block:: text

   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults
   MAKE SIGNOFF PASS
   SIGNOFF PASS segrel_lir: 30 passed; not applicable: frozen, antenna, levels, faults

The main figures are those of run 008 on the same layout: setup +72.2 ps at
SS, hold +9.3 ps at FF, skew with the macros 22.1 ps at SS, static IR drop
1.06% and workload power 56.7 mW. The README gives the targets table.


9.3 Not checked
---------------

The checks below were not made, for the reasons given.

* Antennas. The kit has no antenna rules, so the sign-off's antenna check
  has nothing to judge (N/A).
* The macros' layout. The kit has no GDS for the fakeram macros, so they
  stand as black boxes in the GDS, and DRC and LVS take them as their LEF
  pins. The kit has no LVS deck either, so LVS traces the GDS's metal and
  vias to the cells' pins and extracts no device.
* The macros' timing and power at SS and FF. Their only Liberty view is
  typical, derated by 10% in the constraints, so every path through a macro,
  the power and the IR drop are estimates.
* A full proof of the RTL against the final netlist. The sign-off's rtl
  check settles 207 of 16,948 compare points, among them probe 5's bank
  address pins, by 20,000 random cycles, and compares the outputs with
  scan_en and test_mode low, so the scan_out ports are left to the scan
  shift simulation.
* Spacing across the block's boundary to the chip's own cells and wires.


9.4 Open items
--------------

Nothing was open at the sign-off, so there was no ``signoff/pending``. The
items below were listed open in the README of 1.0. Release 1.1 closed the
DEFAULT_SUBIF cycle, the Liberty area, the finish stage's drop analysis and
the rise of the drop (runs/010).

* The size is about 32,500 placed instances without fill, against the
  planned 50,000, with PROFILES at its top value of 6 (specification,
  section 8).
* The exact cycle at which a DEFAULT_SUBIF write takes effect is only
  bounded by the bench.
* Read in OpenSTA with the kit's Liberty, the shift constraints leave the
  endpoints behind the 55 clock gates untimed, because the kit's clock gate
  model passes no edge with its test enable held high. The sign-off times
  them.
* The Liberty views give the block the area of its cells and macros, not its
  footprint.
* The flow's own drop analysis at the finish stage, with the default
  activity, reads a far larger worst drop than the sign-off and was not
  examined further.
* The static IR drop rose from 0.91% to 1.06% with the 15 um clock leaves.
  The cause was not examined further.
