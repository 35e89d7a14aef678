.. ----------------------------------------------------------------------------
.. integration.rst    Notes for the chip team that places the block
.. ----------------------------------------------------------------------------

=======================
Segrel-LIR integration
=======================

Segrel-LIR is delivered as one hard block, ``segrel_lir``, with its GDS,
abstract LEF, Liberty for the SS, TT and FF corners, netlist, SPEF and SDC for
the func and shift modes. ``make views`` writes them into build/views/ from
the final database, and the LEF, Liberty and SDC views are committed under
views/. This document gives what the chip needs beyond the interface
document.


1 Outline, pins and routing
===========================

1.1 Outline and pins
--------------------

The block is a strip 4:1 long, 360.504 um by 89.910 um, to be placed between
the header parser to the north and the forwarding block to the south. Pins on
the north and south edges are on M5, and pins on the east and west edges are
on M4. Each pin is 0.024 um wide and reaches 0.084 um into the block from its
edge. The pins of each edge are listed below, with the span that they occupy
in the block's coordinates in the main grade. The 900 ps grade has the same
pins on the same edges and layers at other places, within x 152.36 to
194.51 um (north), x 152.36 to 191.53 um (south) and y 4.14 to 85.84 um
(west), and the same span on the east edge.

=======  =====  ======================  ===========================================
Edge     Layer  Span (um)               Pins
=======  =====  ======================  ===========================================
North    M5     x 152.36 to 205.64      core_clk, core_rst_n and every desc_* pin
                                        (61)
South    M5     x 152.36 to 205.93      Every res_* pin (80)
West     M4     y 4.04 to 85.84         ring_clk, ring_rst_n, ring_in_valid,
                                        ring_in_data, scan_en, test_mode,
                                        scan_in (72)
East     M4     y 4.04 to 85.84         ring_out_valid, ring_out_data,
                                        scan_out (68)
=======  =====  ======================  ===========================================

1.2 Routing over the block
--------------------------

Inside the block, signals route on M2 to M7, M1 serves only inside the cells,
and M8 and M9 carry only the block's grid. The abstract therefore obstructs
every layer from M1 to M9 over the whole outline. The chip must route no
signal or supply wire over the block on any of these layers, and reaches the
block only at its pins and at its supply straps (section 5). The abstract asks
for no halo. The block's cells lie in its core, 8.64 um inside the east and
west edges and 2.16 um inside the north and south edges. Spacing across the
boundary to the chip's own cells and wires has not been checked.


2 Clocks and timing budgets
===========================

core_clk enters near the centre of the north edge and ring_clk on the west
edge. The tree of each is built inside the block, ring_clk's separately
because it is asynchronous to core_clk. The mean arrival of each clock at
the block's registers, counted from its pin, is listed below for each
grade. Each figure is the mean of the early and late arrivals under the 5%
derate, on the routed layouts of release 1.2 (run 015) with their
parasitics. The SS and FF figures are those of ``make clock-tree``, and TT
is the sign-off's mean arrival at that corner, since that report covers
only SS and FF. At SS and FF the two agree within 2.5 ps.

=========  =======  ======  ======  ======  =====================================
Clock      Grade    SS      TT      FF      Sinks
=========  =======  ======  ======  ======  =====================================
core_clk   1000 ps  226.7   165.1   132.2   5,071 registers and the 10 macros
ring_clk   1000 ps  142.5   111.1   91.1    154 registers
core_clk   900 ps   212.2   153.4   123.6   5,071 registers and the 10 macros
ring_clk   900 ps   164.7   128.2   103.8   154 registers
=========  =======  ======  ======  ======  =====================================

The figures are in ps. A chip-level tree that balances the block against
the parser and the forwarding block must bring core_clk to the block's pin
earlier than to their registers by this delay. The Liberty views carry it in
their timing arcs.

The block's port budgets are the specification's, as listed below. Each is
measured from the mean clock arrival at the block's registers, so a chip
whose tree balances the neighbouring registers with that mean has the whole
budget for its own path.

=================  ==========  ==================================
Ports              Clock       Budget outside the block
=================  ==========  ==================================
desc_*             core_clk    400 ps input delay
res_*              core_clk    450 ps output delay
ring_in_*          ring_clk    4 ns input delay
ring_out_*         ring_clk    4 ns output delay
All, in shift      both        4 ns each way at 10 ns
=================  ==========  ==================================

The parser must present desc_valid and the descriptor fields for one cycle
each, with no back-pressure. The forwarding block samples the result
exactly 11 core cycles after the descriptor.


3 Resets
========

Both resets are active low, asserted asynchronously and released
synchronously inside the block by a lir_reset_sync in their own domain. The
pins therefore need no timing relation to either clock. Their requirements
are listed below.

==========  ===========================  =====================================
Pin         Minimum low time             First transfer after release
==========  ===========================  =====================================
core_rst_n  4 ring_clk cycles (40 ns)    The descriptor at the fifth rising
                                         edge of core_clk after the pin rises
ring_rst_n  4 ring_clk cycles (40 ns)    The ring word at the fifth rising
                                         edge of ring_clk after the pin rises
==========  ===========================  =====================================

Both clocks must run while either reset is low, because each internal reset
is asserted two edges of its own clock after the pin falls, and each side
learns of the other's reset through a two-flop synchronizer. The resets may
be asserted and released in any order, alone or together, and the block
recovers from either alone (interface document, section 6). In shift mode
both are held high.


4 Register ring
===============

The block is one node of the chip's daisy-chained register ring.
ring_in_valid and the 58-bit ring_in_data come from the previous node on the
west edge, and ring_out_valid and ring_out_data go to the next node from the
east edge, all on ring_clk. A word that the node does not take leaves one
ring_clk cycle after it arrives.

The ring master must keep at most one request outstanding on the whole ring,
so that every response finds an empty slot. The node answers a second
request busy, but relies on the master for forward progress. A table command
(a write of CMD) can wait without limit while descriptors fill every slot,
so the master must allow for that before it times out.


5 Power
=======

5.1 Supply pins
---------------

The block has one supply pair, VDD and VSS, each as 16 straps on M9,
1.6 um wide at a 21.6 um pitch, that run north to south from y 2.151 um to
87.759 um. The VDD straps start at x 12.44 um and the VSS straps at
x 9.84 um. The block's M8 straps lie beneath them, in four pairs centred
on the core. Since the abstract
obstructs the rest of M9, the chip's grid joins the straps from above,
through V9.

5.2 IR drop budget
------------------

The specification allows a static drop of 2% of the supply on each rail. The
sign-off analyses the drop at the typical corner, whose supply is 0.7 V, so
the budget is 14 mV on each rail. The drop of the chip's grid up to the
block's M9 straps and the drop inside the block add, so the two levels share
the budget as listed below. The block's figure is its sign-off figure of
release 1.2 (run 015) on the worse rail, with ideal supplies on its 16
straps of each net.

=======================================  ==================  ==================
Share                                    1000 ps grade       900 ps grade
=======================================  ==================  ==================
Budget, each rail                        14.0 mV (2.0%)      14.0 mV (2.0%)
Block (VDD, the worse rail)              6.2 mV (0.89%)      6.6 mV (0.95%)
Chip grid up to the block's M9 straps    7.8 mV (1.11%)      7.4 mV (1.05%)
=======================================  ==================  ==================

5.3 Macro power
---------------

The macros have only a typical timing and power view, so the power and IR
figures that include them are estimates. The sign-off adds the
specification's 2.5 mW for each bank macro and 1.5 mW for each attribute
macro, 21.0 mW for the ten, to the power that the macros' Liberty gives each
instance. The static IR drop analysis runs at that same power.

=============================================  =========  =========
Workload power at TT, run 015 (mW)             1000 ps    900 ps
=============================================  =========  =========
Whole block                                    56.9       60.4
Macros                                         50.7       53.8
Of which the macros' Liberty, by difference    29.7       32.8
Of which the specification's figures           21.0       21.0
=============================================  =========  =========


6 Test
======

The block has full scan with eight core_clk chains and one ring_clk chain.
The test pins must be driven as listed below in the two modes of the
constraints.

==============  =============================  ===================================
Pin             func                           shift
==============  =============================  ===================================
scan_en         Low                            High
test_mode       Low                            High
scan_in[7:0]    Held low                       Chain inputs, on core_clk
scan_in[8]      Held low                       Chain input, on ring_clk
scan_out[7:0]   Low, since gated by scan_en    Chain outputs, on core_clk
scan_out[8]     Low, since gated by scan_en    Chain output, on ring_clk
core_rst_n      Functional                     Held high
ring_rst_n      Functional                     Held high
core_clk        1.0 ns                         10 ns
ring_clk        10 ns                          10 ns
==============  =============================  ===================================

The functional constraints take scan_in as constant low, because it reaches
only scan data pins that scan_en has deselected. In shift, scan_en opens
every clock gate, test_mode makes each internal reset follow its pin, and
every port has a budget of 4 ns each way against its clock (section 2).

Each scan flop passes its data inverted, so a chain of odd length returns
the pattern inverted. The chains are listed below. The stitched order of
each is in the scan report that the flow writes with the layout
(build/flow/scan_chains.txt).

=======  ========  ============  ======  =================
Chain    Clock     Port bit      Flops   Pattern at out
=======  ========  ============  ======  =================
0        core_clk  0             632     Unchanged
1 to 7   core_clk  1 to 7        633     Inverted
8        ring_clk  8             144     Unchanged
=======  ========  ============  ======  =================


7 Hand-off views
================

7.1 Views
---------

The block comes in two speed grades, 1000 ps and 900 ps, which differ only
in the core clock period of their layouts and constraints. The main grade's
views lie in views/ and build/views/, the 900 ps grade's in views/900ps/ and
build/900ps/views/, under the same file names. Both grades have the same
outline, pin edges, pin layers and supply straps, but the 900 ps grade's
pins stand at other places along their edges, so a chip takes every view of
one grade and routes to that grade's abstract. The views and what each
rests on are listed below for the main grade, and the 900 ps grade's are
the same at its period. The committed files are held equal to the built
ones by each grade's sign-off.

===============================  ==============  ===========================================
File                             Corner or mode  Rests on
===============================  ==============  ===========================================
views/segrel_lir.lef             All             Abstract of the final database, pins and
                                                 supply straps, M1 to M9 obstructed
views/segrel_lir_ss.lib          SS, 0.63 V,     Timing model of func mode, written from the
                                 100 C           routed block with its SPEF and the kit's
                                                 Liberty of that corner
views/segrel_lir_tt.lib          TT, 0.7 V,      Same, at TT
                                 25 C
views/segrel_lir_ff.lib          FF, 0.77 V,     Same, at FF
                                 0 C
views/segrel_lir_func.sdc        func            constraints/func.sdc, written out on the
                                                 final netlist
views/segrel_lir_shift.sdc       shift           constraints/shift.sdc, the same
build/views/segrel_lir.gds       All             Final layout with the kit's cell layouts.
                                                 The macros are black boxes, since the kit
                                                 has no layout for them
build/views/segrel_lir.v         All             Final netlist with the scan chains, without
                                                 taps, fill and decaps
build/views/segrel_lir.spef      One RC corner   Extraction of the final layout with the
                                                 kit's RC rules
===============================  ==============  ===========================================

The macros have only a typical timing view, so every arc of the Liberty
views that passes a macro, and every figure derived from one, is an
estimate. The timing models cover func mode only. Each Liberty view gives
the block the area of its footprint, 32,412.915 um2 (the abstract's SIZE),
in place of the 15,492 um2 of its cells and macros that the timing model
writes, because chip floorplanning and area reports read it. The SDC views name the
block's internal registers (the reference pins of the port budgets and the
registers of the clock crossings), so they apply with the block's netlist,
not with its Liberty model.

7.2 Read-back
-------------

``make views-readback`` (``scripts/views_readback.tcl``, in OpenROAD) reads
each committed view back as a chip flow would. It reads the kit's technology
and cell LEF and the macro LEF, then the abstract, and checks the block's
size, class and pins against the netlist. It reads each Liberty view and
checks the cell, its pins and that its area equals the abstract's SIZE. It reads each SDC view in a session of its own
with the block's netlist, the kit's SS Liberty and the macro Liberty, checks
that both clocks exist, and requires check_setup to find no unclocked
register, port without a delay or unconstrained endpoint. The log is
build/signoff_checks/views_readback.log, and ``make views-readback-fail``
shows the check failing on an abstract whose MACRO is renamed and on a TT
view that gives the cells' area. ``make signoff`` runs the read-back after
the sign-off.

In shift, scan_en holds the test enable of all 55 clock gates high. With the
kit's ICG model OpenSTA then passes no rising edge through a gate, because
the model gives the gate's falling arc a when condition, and every register
behind a gate is left untimed. The read-back therefore counts the
unconstrained endpoints of a mode that holds a test enable high, and does
not judge them. The sign-off times these registers itself, and a chip that
times shift mode with the kit's Liberty in OpenSTA must work around the same
fault of the model.

The lines below are from the read-back of the main grade's views in run 015
(commit 68d40b4), in its ``make signoff``. The 900 ps grade's read the same
from views/900ps/.

.. code-block:: text

   VIEWS READBACK PASS: views/segrel_lir.lef, block segrel_lir with its size and every port of the netlist
   VIEWS READBACK PASS: views/segrel_lir_ss.lib, cell segrel_lir with every port of the netlist
                        and the footprint as area
   VIEWS READBACK PASS: views/segrel_lir_tt.lib, cell segrel_lir with every port of the netlist
                        and the footprint as area
   VIEWS READBACK PASS: views/segrel_lir_ff.lib, cell segrel_lir with every port of the netlist
                        and the footprint as area
   VIEWS READBACK PASS: views/segrel_lir_func.sdc, clocks core_clk and ring_clk, check_setup finds
                        no unconstrained endpoint, unclocked register or port without delay
   Views readback: 55 clock gates held open by the test enable in views/segrel_lir_shift.sdc,
                   9245 endpoints untimed in OpenSTA, not judged
   VIEWS READBACK PASS: views/segrel_lir_shift.sdc, clocks core_clk and ring_clk, check_setup finds
                        no unclocked register or port without delay, endpoints not judged
