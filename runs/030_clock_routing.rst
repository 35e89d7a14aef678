.. ----------------------------------------------------------------------------
.. 030_clock_routing.rst    Clock routing, clock estimate and hold allowance
.. ----------------------------------------------------------------------------

===========================================================
Run 030: clock routing, clock estimate and hold allowance
===========================================================

Release 1.6 left the derivative's core_clk skew with the macros at 32.7 ps
against 30 ps, and signed-off hold at FF at +3.6 to +4.9 ps (architecture,
section 14). This run found why the clock trees grew after the tree stage,
changed the clock nets' routing set-up, gave the tree stage a clock wire
estimate fitted to the routed clock nets, measured the hold that flat timing
at the top takes, and set the skew stops and hold margins from the
resulting layouts. Skew is core_clk with the macros at SS, on the
arrivals that the project's clock-tree check reads. Figures are the flow's
own extraction unless sign-off is named.

Cause
=====

The derivative's late trunk, clknet_2_2_0__05235_ from the clock gate of
overflow table entry 2, joins two buffers 23.5 um apart in x and 2.7 um in
y. Global routing took it 31.4 um (M4 6.8, M5 5.7, M6 16.5, M7 2.3 um),
north to y = 65.8 um and back, round the horizontally congested gcells
between x = 138 and 182 um, where M4 ran at 42% and held 22 of the 29
gcells over capacity. Detailed routing followed the guides and added jogs,
34.3 um in all. The router orders nets by slack, not by clock, and the
tool's length limit on nets (which tools/README.rst names) did not shorten
the global routes in a trial (trunk ratio 1.110 to 1.097, worst 1.65 to
2.77).

The detour was one net. The skew grew because of a class of nets. The
growth from the tree estimate to the routed block, grouped by the clock
gate above each sink on the release layout (reproduced at four threads),
is listed below.

=========================================  =====  =============  ============
Branch                                     Sinks  Growth (ps)    Routed max
=========================================  =====  =============  ============
overflow table entry 2 gate                114    +15.5 (+21.2   276.0
                                                  below its
                                                  late trunk)
merge gate                                 23     +13.6          273.1
table engine data 3 gate                   32     +10.4          272.3
overflow table entry 7 gate                114    +10.4          272.2
probe 0 hash gate (earliest)               50     -0.9           240.4 (min)
probe 3 hash gate                          50     -1.0           240.8 (min)
=========================================  =====  =============  ============

Every gated branch grew by 10 to 21 ps, and the branches of the root's own
levels by about 0 ps. The tree builder gives its spacing rule (double
spacing) to the upper half of the root tree's levels and to no trunk behind
a clock gate. On the routed release layout the clock nets compare with the
tree stage's estimate as follows.

===============  ====  ===========  ==========  ===============  ==============
Nets             Nets  Routed /     C per       C routed /       R routed /
                       estimated    routed um   estimated        estimated
                       length       (fF)
===============  ====  ===========  ==========  ===============  ==============
Trunks, root     68    1.052        0.1717      -0%              +16%
(rule)
Trunks, gated    223   1.069        0.2048      +23%             +14%
(no rule)
Leaves, root     95    1.030        0.1797      +9%              +31%
Leaves, gated    500   1.030        0.1937      +15%             +42%
===============  ====  ===========  ==========  ===============  ==============

The gated trunks run through the crowded logic at single spacing and read
19% more capacitance per um than the root's trunks. The tree stage's
estimate did not see it. In the tool, ``set_wire_rc -clock -layer M5``,
which the tree stage set, changed nothing: the tool prices clock trunks by
the layers that they will be routed on and leaf nets by the signal values
(tools/README.rst, section 6).

Trials
======

Each trial ran the stages from the tree on from the release's placed
databases, at four threads, in a folder of its own. The tree was the same
in every trial (the builder reported 11.7, 15.6 and 17.7 ps of its own and
expected routing to add about 21 ps), so the trials differ only in the
routing of the clock nets and the repairs after the tree. The table gives
the routed skew, and after the ECO stage's repair where it mended the tree.

===  ================================================  ========  ========  ==========
     Set-up                                            1000 ps   900 ps    Derivative
===  ================================================  ========  ========  ==========
ref  Release 1.6                                       --        --        35.6
m57  Clock trunks on M5 to M7, no M4                   --        --        40.7
n1   Builder's rule on every trunk after the tree      26.6      58.4      29.8
n2   Rule on every level in the builder, fitted        38.7      50.6      26.4
     clock estimate
n5   Own rule, double spacing on M2 to M5, on the      31.5      26.6      40.7
     gated trunks
n6   n2 with every trunk on that own rule              --        32.2      31.3
n7   n2, and trunks that global routing takes 1.3      31.3      22.3      27.7
     times their estimate lose the rule
n8   Root rule from the builder, the rule on every     27.7      26.4      28.6,
     other trunk whose pins span no macro, and the                         27.9 after
     n7 check                                                              repair
===  ================================================  ========  ========  ==========

M5 to M7 took 16 and 24 gcells of M6 over capacity at 1000 and 900 ps
(against 1 and 4) and made the derivative worse. The rule on every trunk
(n1, n2) cured the derivative but sent trunks of the overflow table round
the banks of both grades, where M6 alone runs horizontally: at 900 ps
clknet_2_2__f__06269_ was routed 210 um for pins 71 um apart, on 109 um of
M7. A rule of double spacing on the lower layers alone (n5, n6) left the
derivative's skew high. Set-up n8 gave every configuration under 28 ps and
was taken. Its global-route check took the rule off 4 of 157 trunks at
1000 ps, 10 of 303 at 900 ps and 11 of 291 on the derivative. In n7 a
trunk routed again without its rule could still come out longer than in
release 1.6 (entry 7's gate net at 1000 ps, 99 um against 82 um), because
the other trunks kept the M6 tracks that the rule takes.

The routed-database repair first made each cell of the late branch one size
stronger at once, which took the derivative from 28.6 to 32.0 ps in trial
n8: a stronger gate loads its driver, and all of its branch arrived later.
It now times each step on the routed wires and keeps only a step that
lowers the skew, which took the same layout to 27.9 ps in two rounds.

The tree builder's target made no difference: the derivative's tree
reported the same figures at 5, 10 and 20 ps, and the 1000 ps tree stage
wrote the same database at 15 and 20 ps. The tool's tree retune at the tree stage judged the tree at
31.7 ps by its own measure and undid its only round.

Clock wire estimate
===================

``make rc-correlation`` now reports three clock rows beside M2 to M7: R and
C per routed um of all clock nets (vias included) and their routed length
over the tree estimate's, each within 10% of ``clock_wire_fit`` in the
settings. The tree stage prices clock trunks at R and C times the ratio
(tools/README.rst, section 6). The values were fitted on trial n8.

============  ================  ================  ===============
Layout        R (kohm/um)       C (fF/um)         Length ratio
============  ================  ================  ===============
1000 ps, n8   2.09651E-02       1.47489E-01       1.0257
900 ps, n8    -1.5% (base's)    +0.3%             +0.5%
Derivative    2.28714E-02       1.58190E-01       1.0464
============  ================  ================  ===============

On release 1.6 the values that the tree stage set (M5, ratio 1) missed by
-11.8% to -17.6% in R and -12.7% to +23.5% in C. On the n8 layouts M2 to
M7 stayed within 7.9% (the derivative's M7) of the values in use, so no
layer was fitted again. The 900 ps grade read -1.5% in R, +0.3% in C and
+0.5% in length against the base's fit.

Hold allowance
==============

``make flat-trial`` timed each base flat in a test top (trial_top/) whose
clocks reach the block through the top's own buffers, with the block's
routed netlist and sign-off SPEF at FF, one mode a session. It ran first on
release 1.6's layouts and again on the settled layouts below.

=============  =========  ================  ==================  ===================
Configuration  Layouts    Internal hold,    Boundary hold,      Largest pin loss
                          alone / flat      view / flat
=============  =========  ================  ==================  ===================
1000 ps        1.6        4.22 / 4.23       25.01 / 21.67       3.88 (ring_out)
900 ps         1.6        4.72 / 4.72       26.07 / 22.79       4.16 (ring_out)
Derivative     1.6        5.07 / 5.07       11.55 / 9.12        6.62 (res_attr[32])
1000 ps        settled    7.58 / 7.59       25.53 / 20.99       12.82
900 ps         settled    7.37 / 7.37       25.96 / 22.49       7.77
Derivative     settled    8.65 / 8.65       23.46 / 16.72       11.24 (res_attr[6],
                                                                66.31 / 55.08)
=============  =========  ================  ==================  ===================

Inside the block flat timing lost no hold (0.01 ps at most on the worst 20
ends), since the top's share of the clock path cancels in the common-point
credit. The outputs lost hold and the inputs gained about 4 ps. Most of it
comes from the clock port: read into the top, the port nets' wire
resistance is dropped (the timer warns for all 281 port nets), so the
block's first clock buffer sees the top buffer's edge directly and the
block's clock arrives about 4.3 ps earlier. The top's clock buffers also
drive a faster edge (10 ps) than the constraints' driving cell (17 ps).
The largest loss of a worst hold figure was the derivative's outputs,
6.62 ps on release 1.6 and 6.74 ps on the settled layout, so the allowance
is 6.8 ps and not 6 ps. Single output pins lost up to 12.82 ps, all on pins
that kept 27 ps or more flat.

Margins and stops
=================

The set-up of trial n8 was built for all five configurations at the flow's
eight threads, and each was timed by ``signoff run --only slack`` with the
clock-tree check on its parasitics. The tree stage's hold margin was 12 ps,
the floor on global routes 8 ps and the routed floor 7.3 ps (first build).

================  =====  ======  ======  ======  ========  ========
Configuration     Tree   Routed  ECO     Flow    Sign-off  Hold,
                  skew   skew    stage   final   skew      flow /
                                 skew    skew              sign-off
================  =====  ======  ======  ======  ========  ========
1000 ps           17.3   28.2    28.2    28.2    26.6      7.5 / 5.9
1000 ps, ECO 1    --     --      --      27.2    25.5      7.5 / --
900 ps            20.8   29.7    28.2    28.2    28.5      7.4 / 6.9
900 ps, ECO 1     --     --      --      28.5    28.9      6.8 / 6.3
Derivative        19.3   30.6    27.5    27.5    26.9      7.6 / 7.1
================  =====  ======  ======  ======  ========  ========

Sign-off read hold 0.5 to 1.6 ps under the flow's extraction, not 0.2 to
0.6 ps as in run 029, and the 900 ps ECO took 0.6 ps of hold. The 1000 ps
base (5.9 ps) and the 900 ps ECO (6.3 ps) missed the allowance, so the
routed floor became the allowance plus 1.6 ps plus 0.6 ps, 9.0 ps at the
6.8 ps allowance. The 900 ps tree stage kept +24.7 ps of setup at the 12 ps
margin. The skew stops were set from the growth after each stage to
sign-off, less 1.4 ps for the ECO.

============  ==========  ================  ===================
Grade         Tree and    Routed and ECO    Growth after the
              GR rounds   stage             tree to sign-off
============  ==========  ================  ===================
1000 ps       19.3        28.3              +9.3
900 ps        20.9        28.3              +7.7
Derivative    22.4        28.3              +7.6
============  ==========  ================  ===================

The routed stops are the smallest that any configuration gave (900 ps:
sign-off 0.3 ps above the flow, less 1.4 ps). The tree builder's target
went to 15 ps, below every tree stop, and the 1000 ps tree stage wrote the
same database at 15 and 20 ps.

With the final settings (commit 492d5dd) all five were built again and
timed the same way. Every stage passed its stop, and the ECO stage's
skew repair made three cells stronger on the 900 ps base (29.7 to 28.2 ps)
and three on the derivative (30.6 to 27.8 ps).

================  ========  ========  ========  ==========
Configuration     Setup at  Hold at   Skew at   Flow skew,
                  SS func   FF        SS func   hold
================  ========  ========  ========  ==========
1000 ps           +40.2     +7.6      26.6      28.2, 9.1
1000 ps, ECO 1    +40.2     +7.6      25.5      27.2, 9.1
900 ps            +30.9     +7.4      28.5      28.2, 9.1
900 ps, ECO 1     +30.9     +7.1      28.9      28.5, 7.9
Derivative        +32.2     +8.7      27.0      27.8, 9.3
================  ========  ========  ========  ==========

Global routing ended with 22, 10 and 121 gcell edges over capacity (M6:
14, 9 and 9), against 13, 67 and 26 in release 1.6. The derivative's rise
is on M4 (78) and M2 (33), where its trunks now take double spacing, and
detailed routing cleared it. The global-route check took the rule off 1 of
157 trunks at 1000 ps, 3 of 303 at 900 ps and 11 of 291 on the
derivative. On the first build, M2 to M7 and the clock rows of all three
bases lay within 8.8% (the derivative's M7) of the values in use.

Not checked
===========

The trials ran one seed and one thread count each, and differences of 3 to
4 ps between set-ups that differ only in detail (n2 against n7 on the
derivative) lie within what a changed route moves. No trial tried a
shielded or wider clock wire. The flat trial used release 1.6's layouts,
no parasitics on the top's own nets, and the top's registers clocked
within 10 ps of the block's mean arrival.
