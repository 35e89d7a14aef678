.. ----------------------------------------------------------------------------
.. 024_p4_own_rc.rst    The derivative on its own per-layer R and C
.. ----------------------------------------------------------------------------

=====================================================
Run 024: the derivative on its own per-layer R and C
=====================================================

Runs 021 and 022 showed that the template's per-layer C misses the
derivative's routed fit by up to 29%, and that no one set of values lies
within 10% of both the base's fit and the derivative's. The per-layer
values are therefore fitted to the derivative's own routed layout, with the
same script and method as the base's (flow document, section 3), while the
stage margins stay the base's. The script now writes the fitted block into
the markers of flow/settings_p4.tcl (``make DERIVATIVE=p4 rc-fit
RC_FIT_UPDATE=flow/settings_p4.tcl RC_FIT_SOURCE=...``). The released
configurations keep the values of flow/settings.tcl.

First rebuild
=============

The values were fitted to the extraction of run 022's layout (commit
49e00c2) and the derivative was rebuilt. Synthesis gave the same netlist,
and global placement, the first stage that reads the values through its
timing, moved. The first attempt stopped at global routing on the flow's
own clock check:

.. code-block:: text

   Clock: core_clk ss  registers  4301 mean  251.9 min  232.7 max  294.0 skew  61.3   macros 12 min  232.3 max  276.7   all skew  61.7
   STOP: core_clk at ss: a macro clock pin 24.9 ps from the register mean

The late registers were those of overflow entries 6 and 7, whose 114
stored bits spread over about 85 um of the band, as in run 022. In run 022
each entry's clock gate drove one buffer, under which the tree stood. Now
the tree builder drove all 13 leaf buffers of entry 7's gate from the gate
itself, up to 53 um away. On global routes that net took 154 um of wire
and 40.5 fF, the gate's output slew reached 74 ps at the leaf buffers, and
the entry's registers came 60 ps after the band's mean. Estimating the
tree's clock wires with the base's M5 values instead of the fitted ones
left the tree unchanged, because the tree builder prices trunks by the
layers that they will be routed on, so that change was dropped. Evening
out the tree on global routes (repair_clock_tree) left 51 ps of skew.

The derivative now limits the distance between tree cells to 40 um
(clock_buffer_distance in flow/settings_p4.tcl, passed to the tree builder
by flow/8_cts.tcl only where it is set). Each entry's gate then drives
buffers of its own. With the limit the rebuild (4a) gave the figures of the
table below, and the RC correlation missed on M7 alone.

.. code-block:: text

   M7        14595.1   1854  1.2510E-02  1.2512E-02   +0.0%  1.7299E-01  1.4795E-01  -14.5%
   RC CORRELATION FAIL: over 10%: M7 C -14.5%

Second rebuild
==============

As the procedure allows, the values were fitted once more, from 4a's
layout (commit b6faac8), and the derivative rebuilt again (4b, commit
d7107ca). Its fit lies within 6.6% of the values it was built with on every
layer of M2 to M7.

.. code-block:: text

   layer   length um   nets       R fit       R set  R diff       C fit       C set  C diff
   M2        52438.6  22360  2.9701E-02  2.9703E-02   +0.0%  2.2452E-01  2.2817E-01   +1.6%
   M3        57802.0  21922  3.1289E-02  3.1292E-02   +0.0%  1.5208E-01  1.5237E-01   +0.2%
   M4       102890.6  10626  1.8028E-02  1.8028E-02   +0.0%  2.0524E-01  2.0786E-01   +1.3%
   M5        60889.0   6055  1.8994E-02  1.8995E-02   +0.0%  1.8121E-01  1.7828E-01   -1.6%
   M6       105613.9   4339  1.1885E-02  1.1886E-02   +0.0%  1.9392E-01  1.9060E-01   -1.7%
   M7        14063.4   1903  1.2514E-02  1.2510E-02   -0.0%  1.6230E-01  1.7300E-01   +6.6%
   RC CORRELATION PASS: M2 to M7 within 10% in R and C

The make command was run a second time on 4b's settings from a build
folder whose stamps differed, and gave the same final DEF.

Results
=======

The table compares run 022's layout, on the base's values, with the two
rebuilds. Stage slacks are the flow's estimate at SS with each stage's
margin, and the signed-off figures come from ``make DERIVATIVE=p4
signoff-grade``, which 4a did not reach.

=====================================  ===============  ===============  ===============
Figure                                 Run 022          4a               4b
=====================================  ===============  ===============  ===============
Per-layer values                       Base             Fit of run 022   Fit of 4a
Post-CTS worst setup                   +37.4 ps         +24.2 ps         +55.3 ps
Global routes, before repair           -96.2 ps         -250.7 ps        -180.4 ps
Global routes, after repair            +23.1 ps         +18.1 ps         +19.2 ps
Gcell edges over after repair          515              501              550
Skew on global routes                  27.2 ps          27.5 ps          31.9 ps
Routed, flow's estimate                +27.5 ps         +33.7 ps         +40.8 ps
Router violations                      0                0                0
Routed wire                            402,557 um       Not recorded     407,047 um
Signed-off setup, func / shift         +35.6 / +92.2    Not run          +51.0 / +137.0
Hold at FF                             +9.8 ps          +7.7 ps (flow)   +9.1 ps
Clock skew with the macros, SS         23.1 ps          26.1 ps (flow)   24.0 ps
SLVT share                             5.54%            Not run          7.17%
Static IR drop, VDD                    1.02%            Not run          1.02%
Power, workload, TT                    57.9 mW          Not run          57.9 mW
Post-CTS against sign-off              +1.8 ps          Not run          +4.3 ps
Largest C difference, M2 to M7         -28.9% (M2)      -14.5% (M7)      +6.6% (M7)
=====================================  ===============  ===============  ===============

The worst paths before and after are listed below.

.. code-block:: text

   run 022, setup/func/SS  +35.6 ps  g_probe[1].u_probe.profile[45]$_SDFF_PP0_/QN
                                     to g_probe[1].u_probe.u_bank.u_way0/addr_in[4]
   4b, setup/func/SS       +51.0 ps  u_attr_fetch.attr_record[55]$_DFF_P_/QN
                                     to u_table_engine.command_status[0]$_SDFFE_PP0P_/D
   4b, setup/shift/SS      +137.0 ps u_ring_node.request_address[1]$_DFFE_PP_/QN
                                     to u_table_engine.g_data[0].data_word[15]$_SDFF_PP0_/D
   4b, hold/func/FF        +9.1 ps   g_probe[3].u_probe.key[35]$_DFF_P_/QN
                                     to g_probe[3].u_probe.key[31]$_DFF_P_/SI

Sign-off of 4b
==============

``make DERIVATIVE=p4 signoff-grade`` on 4b gave SIGNOFF PASS (31 checks,
the three planted faults caught) and every project check passing. Only the
steps' own rule failed, since a passing check may not keep a row in
signoff/pending, so the row rc_correlation@segrel_lir_p4 was removed.

.. code-block:: text

   SIGNOFF PASS segrel_lir_p4: 31 passed; not applicable: frozen, antenna, levels
   CLOCK TREE PASS: core_clk skew 24.0 ps at ss, limit 30 ps, 12 macros included
   SLVT PASS: 7.17%, cap 25%
   UTILIZATION PASS: starting 51.91%, target 52% +/- 1 point
   SLACK CORRELATION PASS: post-CTS is +4.3 ps from sign-off, limit 25 ps
   FAIL   rc_correlation     passes, so its row in signoff/pending must be removed

The derivative's Liberty and SDC views were written again from 4b's
layout and committed under views/p4/. Its abstract is unchanged.

Not checked
===========

Each rebuild ran once, with one placement seed. The 40 um limit was tried
at that one value, on 4a's placement, and not on the released
configurations, which do not set it. The sign-off of 4b ran with the
testbench of commit d7107ca, before the bench changes of commit 8c5f121,
which the release run covers. The cause of the flat gated trees was read
from the tree and global routes of entries 6 and 7, not from the tree
builder's own reasoning.
