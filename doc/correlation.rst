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

The figures below come from the final DEF of the flow through finish, with
content hash 5028f813 (SHA-256), 28,482 signal nets. The settings are the
platform's starting values. Differences are the setting against the fit.

=====  ==========  ===========  ===========  ========  ==========  ==========  ========
Layer  Length um   R fit        R setting    R diff    C fit       C setting   C diff
                   kohm/um      kohm/um                fF/um       fF/um
=====  ==========  ===========  ===========  ========  ==========  ==========  ========
M2     39,572      2.9705E-02   4.6231E-02   +55.6%    1.7205E-01  1.8454E-01  +7.3%
M3     61,700      3.1278E-02   3.6325E-02   +16.1%    1.4976E-01  1.5396E-01  +2.8%
M4     76,997      1.8035E-02   2.0308E-02   +12.6%    1.7394E-01  1.8943E-01  +8.9%
M5     53,216      1.8986E-02   1.9301E-02   +1.7%     1.7154E-01  1.7159E-01  +0.0%
M6     111,598     1.1886E-02   1.1862E-02   -0.2%     1.4670E-01  1.7615E-01  +20.1%
M7     21,414      1.2508E-02   1.2531E-02   +0.2%     1.6129E-01  1.4703E-01  -8.8%
=====  ==========  ===========  ===========  ========  ==========  ==========  ========

The target is missed on M2, M3 and M4 resistance and on M6 capacitance. The
settings overestimate both, so the estimates before routing are
pessimistic there. The fitted values are to be taken into ``layer_rc``, after
which the block must be routed and measured again, since the fit moves with
the layout.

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
Clock tree  20
Routing     0
==========  ===========

The comparison below uses the CTS stage of the same flow run as section 1.2
and a sign-off run limited to the slack check on that final DEF.

============================================  ==========
Figure                                        Value (ps)
============================================  ==========
Post-CTS worst setup slack with margin (SS)   26.5
Signed-off worst setup slack (func, SS)       30.6
Difference                                    -4.1
============================================  ==========

The target holds. The signed-off worst path ends at the address pins of
bank 1 (``g_probe[1].u_probe.u_bank.u_macro``), and the macros have only a
typical timing view, derated by 10%, so the signed-off figure and the
difference are estimates. A full sign-off run has not been made on this
layout, so ``make signoff`` takes the figure again from its own run.
