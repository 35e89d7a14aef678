.. ----------------------------------------------------------------------------
.. 013_grade_900ps_first_run.rst    First full run of the 900 ps grade
.. ----------------------------------------------------------------------------

=============================================
Run 013: first full run of the 900 ps grade
=============================================

This run took the 900 ps grade from the release RTL and flow settings of
commit 1fe687e through routing, the ECO stage and the GDS (``make layout
GRADE=900ps``, eight threads), and then through the whole sign-off
(``signoff run signoff/segrel_lir_900ps.toml -j 8``) in both modes. Nothing
was changed for it. The work on the grade starts from this report.

Sign-off report
===============

Every check but the record passed. The record failed because runs/signoff.csv
held only the grade's three bench figures, and the other 13 are written by
``--record``. No slack, limit, DRC or LVS check failed.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 264 s
   PASS  sdc          21 of 21 items passed, 264 s
   PASS  ir           2 of 2 items passed, 368 s
   PASS  gatesim      24 of 24 items passed, 486 s
   PASS  drc          3 of 3 items passed, 569 s
   PASS  mutants      2 of 2 items passed, 604 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       4 of 5 items passed, 0 s
           fail listed: 13 figures are not in runs/signoff.csv (--record writes them)
   SIGNOFF FAIL segrel_lir_900ps (not signed off): 28 passed; failed: record;
     not applicable: frozen, antenna, rebuilt, levels, faults

The main figures of the run are given in the table below.

=====================================  ===================
Figure                                 Run 013
=====================================  ===================
Setup, func, SS                        +23.7 ps
Setup, shift, SS                       +158.8 ps
Hold, func and shift, FF               +9.1 ps
Clock skew (sign-off)                  24.9 ps
Static IR drop                         0.72% (5.04 mV)
Power, workload at 1.11 GHz, TT        60.2 mW
Placed cells                           27,458
Utilization                            54.2%
Wire length                            429,461 um
Lookup rate, latency                   1,111 M/s, 11 cycles
=====================================  ===================

Worst paths
===========

The worst setup paths at SS in func all end at a bank's address pins
(HASH), from a probe's profile or key register through the CRC and the
bucket select. The first eight lie between +23.7 and +27.7 ps.

.. code-block:: text

   Startpoint: g_probe[2].u_probe.profile[41]$_SDFF_PP0_
   Endpoint: g_probe[2].u_probe.u_bank.u_macro   (addr_in[3])
        0.2395 ^ g_probe[2].u_probe.profile[41]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
        0.2958 v g_probe[2].u_probe.profile[41]$_SDFF_PP0_/QN
        ...    17 XOR, XNOR and AO levels
        1.0050 v g_probe[2].u_probe.u_bank.u_macro/addr_in[3] (fakeram_256x128)
        1.0288   data required time
        0.0237   slack (MET)

The ring crossing's one-period bound (a table engine data word from the ring
node's request address) read +58.8 ps in func and set the worst shift slack,
+158.8 ps. The worst hold paths at FF are scan-in hops between neighbouring
registers, the first at +9.1 ps (probe 5's key[31] into hash_key[31] SI),
then +9.9 and +11.0 ps.

Flow stages
===========

The flow's own estimates, with the stage margins in the uncertainty (35 ps
after the tree, 30 ps from global routing on), read as follows.

=======================================  ========  ========
Stage                                    Setup     Hold FF
=======================================  ========  ========
Tree, after repair (placement estimate)  +29.8     +10.0
Global routes, before repair             -40.4     -8.9
Global routes, after repair              +4.2      +11.8
Detailed routes, extracted               +17.7     +9.6
ECO stage                                no round  no round
=======================================  ========  ========

Congestion
==========

Global routing overflowed by one track on one gcell edge. Usage was 13.2%
on M2, 18.9% on M3, 27.8% on M4, 12.2% on M5, 33.0% on M6 and 12.3% on M7.
The tightest spot, at (147.1, 20.5) um, lies over the west attribute macro
stack (x from 133.6 to 150.4 um), not beside a bank as run 012 put it, and
reads 125% of what detailed routing can fill. 6.5% of the die is above
100%.

.. image:: figures/013_routed_900ps.png
   :width: 720
   :alt: Routed layout of the 900 ps grade, run 013

Loss from the tree to the global routes
=======================================

Each signal net's load was read on the tree database twice, with the
placement estimate and with global routes, in one session
(8_cts.odb, the stage's own layer adjustments). The routes added 8.2% to
the total (140.6 against 129.9 pF). Of the 337 nets that gained more than
5 fF, 332 cross one of the two attribute macro stacks, which stand the full
core height at x 133.6 and 210.2 um. Their obstructions cover M1 to M4, and
M5 and M7 run north-south, so a signal crosses a stack only on M6. The
west stack is crossed by 1,127 nets. M6 has about 1,140 tracks over it
once the power straps are taken out (0.288 um pairs every 5.4 um), so M6
is full there and the router takes crossing nets round the stacks, often
through the die's north margin.

hash_match[11] is one of them. The AND3x1 that drives it stands at x 157.0
um and the flop at 125.3 um, 31.7 um apart on either side of the west
stack. The placement estimate gave the net 6.0 fF, and the global route
17.5 fF. The detailed route climbs from M2 to M7, runs north to y 89.2 um
in the die margin, crosses there on M6 and comes back down. The placement
estimate draws a Steiner tree straight across the stack, so neither
placement nor the tree stage can see such a detour, and their repair
leaves small drivers on these nets. At 1000 ps the same count is 258 nets
(247 crossing), with 9.4 pF added.

Not done
========

The ECO stage had nothing to repair, so it ran no round. The layout was not
signed off with its record, and no project check was run on it.
