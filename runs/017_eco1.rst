.. ----------------------------------------------------------------------------
.. 017_eco1.rst    ECO 1 as a metal-only change at both grades
.. ----------------------------------------------------------------------------

==================================================
Run 017: ECO 1, metal-only, both grades
==================================================

ECO 1 makes a lookup with an uncorrectable way of an applying profile a
miss (interface document, section 2.7). It was reviewed before the patch
was written (design review, section 5.2), and made on each grade's base 1.3
layout (run 016) with ``make ECO=eco1`` and ``make GRADE=900ps ECO=eco1``
(flow document, section 9.3). This run is the development run on the
working tree of commit cb7a310, and its sign-off runs are
``signoff run signoff/segrel_lir_eco1.toml`` and
``signoff/segrel_lir_900ps_eco1.toml``.

Logic
=====

The RTL patch (eco/eco1_rtl.patch) adds the module lir_error_miss in front
of the GATHER registers: the OR of the six probes' uncorrectable flags
clears each bank hit and the overflow hit. Mapped onto the spare mix alone
(tools/eco_synth.tcl), it is 20 gates, 8 NAND2, 8 inverters and 4 NOR2.
The plan (eco/eco1_plan.tcl) ties the module's ports to the D pins of
gather_bank_hit[0] to [5], gather_overflow[17] (the overflow candidate's
hit) and gather_uncorrectable[0] to [5], so no flop is added.

Spares and nets
===============

Each gate aims at the mean place of its loads and of the registers whose
nets it takes, and takes the nearest free spare of its master. The flag's
OR stands near the probes' CHECK registers, and each hit's NAND and
inverter near its GATHER register. The net that clears the seven hits got a
spare buffer as a repeater at each grade. The spares used are listed below.

=====================  ===========================  ===========================
Item                   1000 ps                      900 ps
=====================  ===========================  ===========================
Spares used            20 gates and 1 buffer from   20 gates and 1 buffer from
                       clusters 16, 17, 18, 19,     clusters 12, 16, 17, 18,
                       21, 23                       21, 22
Repeater               spare_c18_buf_0 on the       spare_c17_buf_0 on the
                       clearing net (62.5 um span)  clearing net (73.1 um span)
Nets routed            40: 21 new, 13 tapped, 6     40: 21 new, 13 tapped, 6
                       tie nets                     tie nets
Nets held as special   28,601, 662,923 shapes       28,722, 641,789 shapes
Global route of the    862 um                       690 um
ECO's nets
=====================  ===========================  ===========================

The scratch route of the 40 nets ended with no violation after three
passes of the detailed router, in about a second. ``make ECO=eco1
eco-wiring`` then compared every other net's statement in the ECO'd DEF
with the base's:

.. code-block:: text

   build/eco1/flow/final.def: 29167 of 29167 other nets as in build/flow/final.def, 40 ECO nets,
   supply wiring equal
   build/900ps/eco1/flow/final.def: 29126 of 29126 other nets as in build/900ps/flow/final.def,
   40 ECO nets, supply wiring equal

Attempts
========

Four steps failed on the way and were mended at their cause.

=====  ============================================  ===========================================
Step   Result                                        Mend
=====  ============================================  ===========================================
1      900 ps: gates aimed at their loads alone put  Gates aim at their loads and at the
       the flag's OR beside the GATHER registers,    registers whose nets they take: the ECO's
       40 um from the probes; the finish stage read  paths +206 ps, the layout +36.4 ps as the
       -51.0 ps on the ECO's path                    base
2      900 ps: the clearing net, driven by a spare   Fanout held to 4 in the mapping: 405 ps on
       NOR2x1 over four clusters, broke the 320 ps   4 pins. Held to 2: -545.5 ps and 3 pins.
       slew limit at 7 spare inputs (349 ps at       Both dropped. A spare buffer at the loads'
       sign-off, 386 ps at the finish stage)         mean place as a repeater: 0 violations
3      equiv against a fresh flat synthesis of the   files.synth is the base's synthesized
       patched RTL: 9 of 1,134 macro inputs (bank    netlist with the module's own synthesis
       address pins of probes 0, 3 and 5)            spliced in at the plan's registers
       undecided, also with the base's operator      (scripts/netlist_splice.py): equiv passed
       choices (synthesize -like)                    in 27 s
4      The frozen check could not read the base's    start is the base's final DEF
       final.odb (a newer database revision)
=====  ============================================  ===========================================

The finish stage now stops on any slew or load violation, which a
metal-only ECO cannot repair, and the first 900 ps layout of step 2 stopped
there.

Sign-off
========

Both configurations passed every check but the record, which fails until a
configuration has rows in runs/signoff.csv and which the release run
(run 018) writes. The frozen check held ports, pins, pin order, outline,
base layers and the clock tree against the base's final DEF, and the goals
held the frozen figures.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 112 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for segrel_lir_eco1: run once with --record
   SIGNOFF FAIL segrel_lir_eco1 (not signed off): 31 passed; failed: record; not applicable:
                antenna, levels
   SIGNOFF FAIL segrel_lir_900ps_eco1 (not signed off): 31 passed; failed: record; not
                applicable: antenna, levels

At both grades the frozen figures were cells_added 0, cells_moved 0,
cells_removed 0, cells_resized 0 and nets_rerouted 40, against the plan's
40. Every project check passed on both ECO'd layouts: clock tree and
clock-path slew (the sign-off's clocks), scan shift through all nine
chains on the final netlist, the four-state reset run on the patched RTL,
the floorplan check (21 spares in use, 8 of 8) and the wiring check.

Timing before and after
=======================

The sign-off's figures of the base (run 016) and of the ECO'd layout are
given below. The stage slacks are those of ``make stage-slack`` with each
run's own parasitics, and the skew is that of ``make clock-tree``.

=====================================  =====================  =====================
Figure                                 1000 ps, base to ECO   900 ps, base to ECO
=====================================  =====================  =====================
Setup, func, SS                        +57.8 to +57.8 ps      +41.8 to +41.8 ps
Setup, shift, SS                       +159.7 to +159.7 ps    +196.2 to +195.6 ps
Hold, FF                               +7.8 to +7.8 ps        +4.8 to +4.7 ps
Worst path into GATHER, SS             +618.0 to +266.6 ps    +513.8 to +234.7 ps
Worst path into MERGE, SS              +75.9 to +75.3 ps      +54.6 to +54.0 ps
Clock skew with macros, SS and FF      24.8, 21.2 to 25.0,    23.8, 22.0 to 23.8,
                                       21.3 ps                21.9 ps
Port skew                              7.2 to 7.1 ps          8.3 to 8.4 ps
Static IR drop, VDD                    6.22 to 6.22 mV        6.66 to 6.66 mV
Power, workload, TT                    56.98 to 56.98 mW      60.16 to 60.16 mW
=====================================  =====================  =====================

The ECO's worst path runs from a probe's CHECK flag through the OR, the
repeater and a hit's NAND and inverter to its GATHER register, through
five spare gates and the buffer, about 520 ps at SS. Its hold paths at FF,
from a probe's hit through the NAND and inverter, read +35.3 ps (1000 ps)
and +40.5 ps (900 ps) at the finish stage. The clock wires were held, and
the skew moved by 0.2 ps at 1000 ps through the extracted coupling to the
new wires beside them.

Tests
=====

The ECO's bench (verification document, section 1.6) ran in each sign-off
with every base run name and eco_miss, and its planted fault, which puts the
frozen merge stage back in the ECO's copy of the RTL, failed the bench
(faults 1 of 1). ECO 1 changed two expectations of the base bench, both in
the ecc run: the hit of way 0 beside an uncorrectable way 1 is now a miss on
DEFAULT_SUBIF with res_error 2'b01, and the single-error position sweep
first clears rows left with an uncorrectable way under another profile. On
the base RTL the patched bench failed 86 of 480 runs (every run name with
seeds 1 to 20 at both periods), on the ECO RTL none.

Pictures
========

doc/figures/spares_eco1.png and spares_900ps_eco1.png show the spare
clusters, with the 21 spares in use in red.

Not checked
===========

The ECO was routed without timing in the scratch design, and its wires
were judged by the finish stage's extraction and by the sign-off. The
spliced netlist is proved equal to the ECO'd layout, and the ECO'd layout
is held to the patched RTL by the sign-off's rtl check, whose hardest
points (bank address pins) rest on random cycles as in the base.
