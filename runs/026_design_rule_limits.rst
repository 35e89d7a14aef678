.. ----------------------------------------------------------------------------
.. 026_design_rule_limits.rst    Layouts to the design-rule limits
.. ----------------------------------------------------------------------------

============================================
Run 026: layouts to the design-rule limits
============================================

Release 1.5 sets design-rule limits in every mode (constraints/limits.sdc:
150 ps data and 60 ps clock-path transition, 60 fF and a fanout of 32;
specification, section 7.3) and adds the capture mode. This run took the
five configurations from the first layout to those limits to layouts that
close to them, each built through the finish stage from the frozen RTL.
Synthesis reads the constraints without the limits and gave release 1.4's
netlists byte for byte. Each trial below changed the flow once, for a cause
read off the reports, and the next trial was built with it. Slacks are the
flow's own at SS, from its extraction after routing, unless a sign-off is
named.

Before
======

On run 025's layouts the flow held every net only to the kit's 320 ps. The
transition record (``scripts/drv_report.tcl``) with each layout's sign-off
parasitics gave the figures below at SS in func.

=====================  =========  =========  =========  =========  =========  ========
Configuration          Data pins  Data pins  Data pins  Worst      Worst      Nets
                       > 150 ps   > 200 ps   > 250 ps   data (ps)  clock pin  > 60 fF
                                                                   (ps)
=====================  =========  =========  =========  =========  =========  ========
segrel_lir             3,173      185        13         348.3      73.3       17
segrel_lir_eco1        3,191      191        13         351.0      73.3       17
segrel_lir_900ps       2,577      94         9          313.8      80.5       21
segrel_lir_900ps_eco1  2,593      94         9          313.8      80.6       21
segrel_lir_p4          4,025      312        19         310.6      51.8       16
=====================  =========  =========  =========  =========  =========  ========

The widest data pins were bank write data, which one buffer broadcast to
all six banks over up to 100 fF, and hold buffers behind weak drivers. The
worst clock pins were tree buffers behind the probe read gates.

Trials
======

The trials are listed in order below. Each row gives what the layout
showed, and the change that the next trial carried.

====  ===============================================  ===============================================
Step  Seen                                             Change
====  ===============================================  ===============================================
1     Limits in the repair of every stage. 1000 ps:    A second repair round on global routes where
      +21.2 ps after the tree, -47.0 ps after the      setup or a limit still fails once the first
      repair on global routes, 146 slew misses. The    round's buffers are legal.
      1,577 hold buffers of that repair, once legal,
      moved the worst path 80 ps.
2     1000 ps: +8.1 ps and 173 misses on global        Repair rounds on the routed database, up to
      routes, 62 after detailed routing, 19 after      five, while a limit fails.
      the one ECO round. The misses were new buffers'
      nets between the two sides of the east
      attribute stack, routed round it.
3     62, 21, 8, 2, 1, 1 misses over five rounds. The  Before each round the driver of a net over the
      last was a BUFx8 driving 155.8 um round the      limit on routed wires becomes an x12 buffer or
      stack to 168 ps at its load. Each round cut the  x8 inverter. Keeping more of the limit in hand
      net at its load and routed the rest round the    in later rounds was tried and dropped: 6 misses
      stack again.                                     and -64.6 ps.
4     1000 ps: no miss, +43.9 ps. The 900 ps ECO's     The ECO route frees held wires next to a marker,
      route left three M2 markers at the pins of       or leaves out the spare at it and takes the
      spare_c17_nand2_1, next to the west stack's      spares again, three passes at most.
      gap, whatever the seed.
5     Sign-off of the 1000 ps base: 4 pins of the      The layout's constraints release test_mode, time
      test_mode net at 401.6 ps in every mode, which   nothing from it and block the reset pins through
      the flow never saw, since the timer computes no  the bypass; repair also buffers case-analysed
      transition on a net held by case analysis. In    port nets. Capture bounds ring_rst_n into
      capture, ring_rst_n into core_clk -3.57 ns,      core_clk at 5 ns, the pin's 4 ns included.
      because the 1 ns bound counted the pin's 4 ns
      input delay.
6     900 ps: a first-level tree buffer drove six      Tree cells at most 40 um apart, then 60 um: at
      leaf buffers over 150 um, and the farthest       40 um the 900 ps tree put a macro clock pin
      read 60.2 ps.                                    20.1 ps ahead of the registers' mean. A trial
                                                       of the tree stage at 60, 80 and no limit gave
                                                       16.1, 16.2 and 16.6 ps of skew.
7     1000 ps ECO 1: 157 ps on a base net that the     A spare load of a tapped base net beyond 30 um
      new logic taps. Its driver, an INVx1 1.9 um      is driven through the free spare buffer
      from its register, now also drove a spare NOR2   nearest the driver, where that buffer is nearer
      32 um away.                                      than the load. The nearest free buffer stood
                                                       40 um off (186 ps), so each cluster has two.
8     1000 ps: stopped on global routes, a macro       Global routing reports a far macro pin and
      clock pin +25.3 ps from the mean. The table      stops nothing. A fresh global route at the end
      engine's registers read 57 ps late there, and    of the stage was tried and dropped: the same
      243.6 ps against 300.3 ps in a fresh session     figures.
      on the same layout.
9     All five clean. Sign-off of the 1000 ps base:    The base's values fitted to this 1000 ps
      every check but the record. RC correlation:      layout, the derivative's to its own.
      M2 C +16.0% (1000 ps); the derivative M2
      +10.6%, M5 +11.5%, M6 -13.5%. Slack
      correlation +5.0 ps.
10    RC within 4.0% (1000 ps), 6.8% (900 ps).         Derivative tree cells at most 30 um apart.
      Derivative: 61.0 ps on a leaf buffer of the
      table engine's group 2 gate, which drove six
      over 76 um.
11    All five clean, RC within 4.9% on the            Released (run 027). The slack correlation of
      derivative. Sign-off of the 1000 ps base:        the 1000 ps base stands in signoff/pending.
      +80.5 ps, slack correlation -54.0 ps.
====  ===============================================  ===============================================

The flow figures of the last layouts are below, against release 1.4's
final figures (run 025).

=====================  =============  =============  ==========
Configuration          Setup 1.4      Setup 1.5      Misses
=====================  =============  =============  ==========
segrel_lir             +48.5 ps       +72.8 ps       0
segrel_lir_eco1        +48.5 ps       +73.8 ps       0
segrel_lir_900ps       +36.4 ps       +19.8 ps       0
segrel_lir_900ps_eco1  +36.4 ps       +19.5 ps       0
segrel_lir_p4          +40.8 ps       +25.0 ps       0
=====================  =============  =============  ==========

Slack correlation
=================

After the refit the 1000 ps base's worst path after the tree runs from
g_probe[4]'s profile register through the CRC chain into bank 4's address.
It arrives at 1096.0 ps after the tree and at 1020.0 ps on the routed
block. The repair on global routes resized its cells (XOR2x2 to SLVT
XOR2x1, an OR2x6, a BUFx6f at the pin): +17.3 ps after that repair, +72.8 ps
after detailed routing. The post-CTS figure then lies 54.0 ps below the
signed-off +80.5 ps. This record first gave as the cause wires that the
global routes read 55 ps slower than the router's. A reading of run 027
found that half of it: the second round on global routes, started by the
slew misses and a few ends that those wires left, sized the whole block
after the figure was taken, 2,684 cells of them, and 17 of the path's 23
cells (runs/028, correlation section 8.1). The first layout to the limits met it (+5.0 ps) but
not the RC correlation. The stage margins were left, since they change
only for the whole template, and on the 900 ps grade and the derivative
the tree stage's slack lies within 10 ps of the routed flow's.

.. code-block:: text

   post-CTS worst setup slack 26.5 ps at ss (uncertainty 35.0 ps holds the 5 ps margin, build/flow/reports/8_cts_slack.rpt)
   SLACK CORRELATION FAIL: post-CTS is -54.0 ps from sign-off, limit 25 ps

Not checked
===========

The trials were judged on the flow's extraction and, where named, on a
sign-off run of one configuration. Only the 1000 ps base and its ECO were
signed off before the release run, both on step 9's layouts and the base
again on step 11's. A miss by one trial's perturbation, such as the tree
check of step 8, was not repeated at other seeds.
