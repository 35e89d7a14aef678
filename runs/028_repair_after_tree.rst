.. ----------------------------------------------------------------------------
.. 028_repair_after_tree.rst    Repair after the tree, trials and layouts
.. ----------------------------------------------------------------------------

=================================================
Run 028: repair only what fails after the tree
=================================================

In release 1.5 the 1000 ps base's post-CTS figure lay 54.0 ps below its
signed-off slack (architecture, section 13). The second repair round on
global routes sized the whole block after the figure was taken, and it ran
because the global routes' estimate read a few ends and 78 nets as
failing. This run changed the repair after the tree, found and removed a
session dependence of the global-route estimate, compared that estimate
with the routed extraction, and laid out all five configurations again.
Slacks are the flow's own at SS and FF unless a sign-off is named. The
trials of steps 1 to 4 ran the new global-route stage alone on run 027's
tree databases, in build folders of their own.

Cause
=====

The worst path after the tree of run 027's 1000 ps base runs from
g_probe[4]'s profile register through the CRC chain into bank 4's
addr_in[2]. ``scripts/path_split.tcl`` split it at each saved stage of run
027 as below, in ps. Capture holds the clock reconvergence credit.

========  ======  ======  =======  ======  =====  =====  ================
Stage     Slack   Launch  Capture  Margin  Cell   Wire   Cells changed
========  ======  ======  =======  ======  =====  =====  ================
8_cts     +26.5   223.7   207.6    35.0    848.8  23.6   --
9_grt     +90.3   231.4   210.6    30.0    789.0  20.0   16 resized
10_route  +93.0   217.7   192.9    30.0    785.1  17.0   0
========  ======  ======  =======  ======  =====  =====  ================

The 60 ps of cell delay came from the sizing on global routes. In run 027's
logs the second round's setup repair ended with the tool's whole-block
finish, which resized 2,684 cells (1,609 up, 259 down, 816 to another
threshold voltage).

Steps
=====

1. Failing-path mode (900 ps and derivative, one session). Setup repair
   after the tree ran in the tool's mode that changes the cells of failing
   paths alone (tools/layout_options.tcl). Setup stayed positive: +5.8 ps
   at 900 ps (-25.4 ps before repair) and +25.4 ps on the derivative
   (-268.6 ps). The derivative's deficit on global routes was 343 slew
   misses, and the limit repair of round 1 took it to +8.2 ps while setup
   repair changed 65 cells.

2. Session dependence. ``scripts/route_session.tcl`` timed the saved routes
   of step 1 in a fresh session. The 900 ps grade read -0.9 ps there
   against the stage's +5.8 ps, and its first round -23.3 ps against
   -14.9 ps. The routes before repair read the same in both (-25.4 ps),
   and a round run from the saved routes read the same in its own session
   and in a fresh one (-28.4 ps, +21.1 ps). Only a session that had routed
   the whole block read the nets it rerouted incrementally too fast. The
   router's segments, saved and read back, gave the same figures as the
   guides alone. The stage was split: global routing saves its routes, and
   each repair round starts a session from the routes saved before it. The
   split stage read 0.0 ps apart from the fresh session in every figure,
   at 900 ps (+13.2 ps after repair) and on the derivative (+20.4 ps).
   ``make route-session-fail`` fails on a copy of the reports with the SS
   setup figure set to 999.9 ps.

3. Estimate settings. Run 027's global routes were timed in a fresh
   session with the tool's taut estimate (the default) and with gcell
   centres. Centres read the FF skew closer to the routed figure, but
   moved setup both ways, so the default stands.

   ===========  =============  ============  ==============  ==============
   Grade        FF skew, taut  FF skew,      Setup, taut     Setup, centres
                (ps)           centres (ps)  (ps)            (ps)
   ===========  =============  ============  ==============  ==============
   1000 ps      21.6           16.7          +3.2            +22.4
   900 ps       22.5           20.8          +14.3           +4.0
   Derivative   20.4           16.6          +12.7           -5.1
   ===========  =============  ============  ==============  ==============

   Keeping none of M6 back on global routes (0.10 now), where a net of the
   1000 ps base was routed round an attribute stack that the router
   crossed straight, left 63 gcell edges over capacity against 10 and
   read setup before repair at +3.1 ps against +12.7 ps. It was not kept.

4. Net comparison. ``make route-compare`` compared the nets of the ten
   worst paths on run 027's global routes of each base with the routed
   extraction. On the centre reading of the guides the global routes are
   1.4% to 7% longer than the routed wires in total. The estimate's C lies
   21% to 34% above the extraction, from the estimate's pin connections
   (+2% to +15%) and from per-layer values above the extraction on these
   short nets (4% to 19%, most on the derivative). The 1000 ps base's gap
   comes mostly from one net routed round an attribute stack (164 um
   against 32.5 um, 92 ps) and from long nets on lower layers. None of
   this is a setting of the estimate, and the per-layer values were not
   bent for it.

5. Hold at the tree. Padding hold to 22 ps at the tree stage, to cover the
   15.9 ps that run 027's global routes took, put in 3,652 (1000 ps) and
   4,256 (900 ps) hold buffers and took the tree stage's setup to +15.3 and
   +0.4 ps. 16 ps still gave +1.3 ps at 900 ps. The 15.9 ps was the global
   routes' reading of the tree: their FF skew was 27.6 ps on the first
   1000 ps layout against 15.3 ps at the tree. The tree stage therefore
   pads to 10 ps as before, and the rounds on global routes judge hold on
   the tree's own estimate and pad only ends under a 4 ps floor.

6. Layouts. All five configurations were laid out from synthesis
   (commit 009d12c), with netlists equal to release 1.5's. The RC
   correlation passed on the bases, within 4.0% (1000 ps, M4 C) and 6.0%
   (900 ps, M7 C), and missed on the derivative's M7 (C +22.0%, 13,444 um
   of wire). By correlation section 5.3 the base keeps its values and the
   derivative's were fitted once on that layout (commit f8045d0)
   and the derivative was rebuilt from global placement, within 3.0% on
   every layer.

Result
======

Each repair step writes what it changed. The steps of the 1000 ps base are
below; only the tree stage sizes paths that meet.

=============================  =====  =======  ===============================
Step                           Added  Changed  Changed cells that met setup
                                               before the step
=============================  =====  =======  ===============================
Tree stage, setup              8      1,980    1,980
Tree stage, hold               692    2        2
Global routes 1, limits        123    157      157
Global routes 1, setup         9      0        --
Global routes 2, limits        72     73       73
Global routes 2, setup         0      1        1
=============================  =====  =======  ===============================

The post-CTS figure and a timing-only sign-off (``signoff run ... --only
timing``) of each base's layout are listed below, in ps.

=============  ========  =======  ==============  =========  ===========
Configuration  Post-CTS  Routed   Sign-off        Hold,      Difference
                                  setup (func)    sign-off
=============  ========  =======  ==============  =========  ===========
1000 ps        +26.5     +33.3    +41.3           +3.6       -14.8
900 ps         +23.6     +23.7    +31.6           +4.4       -8.0
Derivative     +37.2     +42.2    +50.7           +4.9       -13.5
=============  ========  =======  ==============  =========  ===========

The 900 ps grade's routed hold fell to -0.6 ps on six scan paths, where
the routed tree put 29.5 ps between launch and capture, and the ECO stage's
round padded them to +4.7 ps with six buffers. On the 1000 ps tree's worst
path no cell changed after the tree, and the routed block gains 14.7 ps
on it from the clock (8 ps), the margin (5 ps) and shorter wires.

The layouts have fewer cells than release 1.5's: 31,337 against 32,742
(1000 ps), 32,425 against 34,444 (900 ps) and 27,083 against 29,075
(derivative), and 4,789.4, 4,911.6 and 4,009.5 um2 of cells against
4,950.2, 5,097.5 and 4,250.9 um2.

Not checked here
================

The trials of steps 1 to 4 were judged on global routes alone. The hold
trials at 22 and 16 ps stopped at the tree stage or global routing. The
timing-only sign-offs leave out every other group. Run 029 signs the
layouts off in full.
