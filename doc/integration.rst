.. ----------------------------------------------------------------------------
.. integration.rst    Notes for the chip team that places the block
.. ----------------------------------------------------------------------------

=======================
Segrel-LIR integration
=======================

Segrel-LIR is delivered as one hard block, ``segrel_lir``, with its GDS,
abstract LEF, Liberty timing models of the func, shift and capture modes for
the SS, TT and FF corners, netlist, SPEF and SDC for the three modes. The
four-profile derivative is delivered in the same way as ``segrel_lir_p4``
(section 8). ``make views`` writes them into build/views/ from the final
database, and the LEF, Liberty and SDC views are committed under views/.
This document gives what the chip needs beyond the interface document.


1 Outline, pins and routing
===========================

1.1 Outline and pins
--------------------

The block is a strip 4:1 long, 360.504 um by 89.910 um, to be placed between
the header parser to the north and the forwarding block to the south. Both
speed grades and ECO 1 of each have the same outline and pins, so a chip can
change grades or take the ECO without new routing at the top, and the
abutting blocks take their pin order from the table below. Pins on the
north and south edges are on M5, and pins on the east and west edges are on
M4. Each pin is 0.024 um wide and reaches 0.084 um into the block from its
edge, and its centre lies on a track of its layer. The pins of a bus stand
at the edge's pitch from bit 0, west to east on the north and south edges
and south to north on the west and east edges, in the block's coordinates.
The specification (section 6.5) derives the order and the spans.

The table gives the centre of each bus's first and last pin, at 0.576 um
pitch on the north and south edges and 1.056 um on the west and east edges.

======  =====================  ====  ==============================  ==============================
Edge    Bus                    Pins  First pin (um)                  Last pin (um)
======  =====================  ====  ==============================  ==============================
North   desc_valid             1     x 162.972                       x 162.972
North   desc_handle            10    desc_handle[0], x 163.548       desc_handle[9], x 168.732
North   desc_port              6     desc_port[0], x 169.308         desc_port[5], x 172.188
North   desc_outer_vid         12    desc_outer_vid[0], x 172.764    desc_outer_vid[11], x 179.100
North   core_rst_n             1     x 179.676                       x 179.676
North   core_clk               1     x 180.252                       x 180.252
North   desc_inner_vid         12    desc_inner_vid[0], x 180.828    desc_inner_vid[11], x 187.164
North   desc_tag_present       2     desc_tag_present[0],            desc_tag_present[1],
                                     x 187.740                       x 188.316
North   desc_ethertype         16    desc_ethertype[0], x 188.892    desc_ethertype[15], x 197.532
South   res_valid              1     x 157.500                       x 157.500
South   res_handle             10    res_handle[0], x 158.076        res_handle[9], x 163.260
South   res_hit                1     x 163.836                       x 163.836
South   res_subif              10    res_subif[0], x 164.412         res_subif[9], x 169.596
South   res_error              2     res_error[0], x 170.172         res_error[1], x 170.748
South   res_attr               56    res_attr[0], x 171.324          res_attr[55], x 203.004
West    scan_in                9     scan_in[0], y 7.452             scan_in[8], y 15.900
West    scan_en                1     y 16.956                        y 16.956
West    test_mode              1     y 18.012                        y 18.012
West    ring_rst_n             1     y 19.068                        y 19.068
West    ring_clk               1     y 20.124                        y 20.124
West    ring_in_valid          1     y 21.180                        y 21.180
West    ring_in_data           58    ring_in_data[0], y 22.236       ring_in_data[57], y 82.428
East    scan_out               9     scan_out[0], y 7.452            scan_out[8], y 15.900
East    ring_out_valid         1     y 21.180                        y 21.180
East    ring_out_data          58    ring_out_data[0], y 22.236      ring_out_data[57], y 82.428
======  =====================  ====  ==============================  ==============================

Each ring and scan output on the east edge stands at the height of its input
on the west edge, so a block that follows on the ring or a scan chain to the
east joins by abutment. The east slots at y 16.956 to 20.124 um are free.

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

core_clk enters at the centre of the north edge (x 180.252 um) and ring_clk
on the west edge (y 20.124 um). The tree of each is built inside the block,
ring_clk's separately because it is asynchronous to core_clk. The mean
arrival of each clock at the block's registers, counted from its pin, is
listed below for each grade's released (ECO'd) layout, from ``make
clock-tree`` in the release run of 1.8 (run 032) with each layout's
parasitics, as the mean of the early and late arrivals under the 5%
derate. TT lies between SS and FF, and the Liberty views give it for each
path. The bases read the same within 0.5 ps.

=========  =======  ======  ======  =====================================
Clock      Grade    SS      FF      Sinks
=========  =======  ======  ======  =====================================
core_clk   1000 ps  221.7   130.1   5,071 registers and the 10 macros
ring_clk   1000 ps  135.7   82.1    155 registers
core_clk   900 ps   221.1   130.7   5,071 registers and the 10 macros
ring_clk   900 ps   134.9   81.7    155 registers
=========  =======  ======  ======  =====================================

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

2.1 Hold allowance for flat timing
----------------------------------

The block keeps 6.8 ps of hold at FF, in every mode and every
configuration, the ECOs included, so that a chip that times it flat still
meets hold inside it and at its pins. The chip cannot pad inside the block,
so the margin is the block's. The allowance is the largest loss that a flat
trial measured (``make flat-trial``, runs/030), which lies above the 6 ps
that the plan set as the least. The trial's top brings each clock to the
block's clock pin through a root buffer and a branch buffer of its own, and
clocks registers that stand for the parser and the forwarding block from
the same root, each wired straight to its pin. It timed release 1.7's
routed netlists with their sign-off SPEF at FF, one mode and one corner a
session, and was not repeated on release 1.8's layouts, whose signed-off
hold at FF is +7.5 to +8.0 ps (run 032). The figures are the worst hold
slack in ps.

=============  ====================  ====================  =================
Configuration  Internal hold, alone  Boundary hold, view   Largest loss at
               / flat                / flat                one pin
=============  ====================  ====================  =================
1000 ps        7.58 / 7.59           25.53 / 20.99         12.82
900 ps         7.37 / 7.37           25.96 / 22.49         7.77
Derivative     8.65 / 8.65           23.46 / 16.72         11.24
=============  ====================  ====================  =================

Inside the block flat timing read the same hold as the block alone, to
0.01 ps on the worst 20 ends, because the top's part of the clock paths
cancels in the common-point credit. The block's outputs read up to 6.74 ps
less hold flat than against the hand-off view (the derivative), and its
inputs about 4 ps more. Single output pins lost up to 12.82 ps, on pins
that kept 27 ps or more. Read into the top, the SPEF's port nets lose
their wire resistance (the timer warns for every port net), so the
block's first clock buffer sees the top buffer's edge directly and the
block's clock arrives about 4.3 ps earlier than the view assumes. The
top's clock buffers also drive a faster edge (about 10 ps at FF) than the
views' driving cell (17 ps). The trial on release 1.6's layouts read the
same pattern (6.62 ps on the derivative's outputs).

A chip should time the block as follows.

1. Time hold flat at FF with the block's netlist and the SPEF of that
   corner, one corner a session, and join the block's clock port nets with
   resistance, or keep the 6.8 ps margin on the boundary paths.
2. Against the timing views, keep at least 6.8 ps of hold on paths into
   the block's inputs and from its outputs, since a flat reading of the
   outputs can lie that much lower.
3. Drive the block's clock pins with an edge of 10 to 17 ps at FF, within
   the range that the trial and the views cover.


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
both are held high, and in capture mode each is an input of its own clock
(section 6).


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

5.1 Supply straps
-----------------

The block has one supply pair, VDD and VSS. Its supply pins are straps on
M9 that run north to south and stop 2.151 um inside the north and south
die edges. Each strap is 1.6 um wide, the straps of one net stand at a
21.6 um pitch, and each VSS strap stands 1.0 um west of its VDD strap. The
abstract obstructs the rest of M9 over the whole outline. The table gives
the straps of each outline in the block's coordinates, from the final DEFs
of release 1.4 (run 025), whose M9 straps those of releases 1.5 and 1.6
(runs 027 and 029) equal. Both grades and their ECOs have the base's straps.

==========  ===  =====  ======================  ======================  ================
Outline     Net  Count  First strap, x (um)     Last strap, x (um)      y (um)
==========  ===  =====  ======================  ======================  ================
Base        VDD  16     12.440 to 14.040        336.440 to 338.040      2.151 to 87.759
Base        VSS  16     9.840 to 11.440         333.840 to 335.440      2.151 to 87.759
Derivative  VDD  14     12.440 to 14.040        293.240 to 294.840      2.151 to 76.959
Derivative  VSS  14     9.840 to 11.440         290.640 to 292.240      2.151 to 76.959
==========  ===  =====  ======================  ======================  ================

Inside the block each strap meets its net only through V8, where it
crosses the four M8 straps of that net. The M8 straps are centred at the
heights below, at a 21.6 um pitch in the base and 18.0 um in the
derivative.

==========  ===  ==================================
Outline     Net  M8 strap centres, y (um)
==========  ===  ==================================
Base        VDD  13.86, 35.46, 57.06, 78.66
Base        VSS  11.26, 32.86, 54.46, 76.06
Derivative  VDD  12.92, 30.92, 48.92, 66.92
Derivative  VSS  10.32, 28.32, 46.32, 64.32
==========  ===  ==================================

5.2 Feeding the straps
----------------------

The chip reaches the straps from its pad layer through V9, with bumps or
a redistribution layer over the block, since the abstract leaves no other
way in. The straps are not run to the die edges to be fed there. Fed only
at its ends, a base strap (about 22 ohm end to end, carrying about 5 mA at
the workload) would drop about 14 mV before the inner M8 pairs, the whole
budget of section 5.3. Nor can copies placed side by side share one grid
at the block's pitch, because the width of 360.504 um is not a multiple of
21.6 um.

The block's sign-off configurations set no power sources, so the sign-off's
IR analysis feeds each net over its block pins and holds every strap at the
supply over its whole length. Its report in run 025 reads "static, with
ideal supplies: VDD over its 16 pin shapes on M9" for the base, and over 14
for the derivative. Since a strap meets the grid below only at its four M8
crossings, this equals one feed on every strap at each crossing with an M8
strap of its net. The block's IR figure therefore assumes feed points at the
strap pitch of 21.6 um across the block, and along each strap at the M8
heights of section 5.1, 21.6 um apart in the base and 18.0 um in the
derivative. A chip that feeds the straps at a coarser pitch adds the drop
along the straps to its own share.

5.3 IR drop budget
------------------

The specification allows a static drop of 2% of the supply on each rail.
The drop of the chip's grid up to the block's straps and the drop inside
the block add, so the chip's share is the 2% less the block's. The
sign-off analyses the static drop at TT, 0.7 V, at the workload's power,
so the budget there is 14.0 mV. The block's figures below are the
sign-off's of the release run of 1.8 (run 032) on VDD, the worse rail in
every configuration, and each ECO reads the same as its base.

==================================  ================  ================  ================
Share of the drop on VDD            1000 ps grade     900 ps grade      Derivative
==================================  ================  ================  ================
Budget at TT, 0.7 V                 14.0 mV (2.0%)    14.0 mV (2.0%)    14.0 mV (2.0%)
Block at TT                         6.22 mV (0.89%)   6.65 mV (0.95%)   7.16 mV (1.02%)
Chip grid up to the straps at TT    7.78 mV (1.11%)   7.35 mV (1.05%)   6.84 mV (0.98%)
Budget at SS, 0.63 V                12.6 mV (2.0%)    12.6 mV (2.0%)    12.6 mV (2.0%)
Block at SS                         5.60 mV (0.89%)   5.98 mV (0.95%)   6.44 mV (1.02%)
Chip grid up to the straps at SS    7.00 mV (1.11%)   6.62 mV (1.05%)   6.16 mV (0.98%)
==================================  ================  ================  ================

At the SS timing corner the shares are the same percentages of the lower
supply. The timing libraries at SS are characterized at 0.63 V flat, and
the timing sign-off applies no drop, so the chip must hold its own grid
within its share at SS as well. The block's cells then see at most the
2% budget below 0.63 V.

5.4 Macro power
---------------

The macros have only a typical timing and power view, so the power and IR
figures that include them are estimates. The sign-off adds the
specification's 2.5 mW for each bank macro and 1.5 mW for each attribute
macro, 21.0 mW for the ten, to the power that the macros' Liberty gives each
instance. The static IR drop analysis runs at that same power.

=============================================  =========  =========
Workload power at TT, run 018 (mW)             1000 ps    900 ps
=============================================  =========  =========
Whole block                                    57.0       60.2
Macros                                         50.8       53.8
Of which the macros' Liberty, by difference    29.8       32.8
Of which the specification's figures           21.0       21.0
=============================================  =========  =========


6 Test
======

The block has full scan with eight core_clk chains and one ring_clk chain.
The test pins must be driven as listed below in the three modes of the
constraints.

==============  ===========================  ============================  ============================
Pin             func                         shift                         capture
==============  ===========================  ============================  ============================
scan_en         Low                          High                          Low
test_mode       Low                          High                          High
scan_in[7:0]    Held low                     Chain inputs, on core_clk     Not used
scan_in[8]      Held low                     Chain input, on ring_clk      Not used
scan_out[7:0]   Low, since gated by scan_en  Chain outputs, on core_clk    Low, since gated by scan_en
scan_out[8]     Low, since gated by scan_en  Chain output, on ring_clk     Low, since gated by scan_en
core_rst_n      Functional                   Held high                     Input on core_clk
ring_rst_n      Functional                   Held high                     Input on ring_clk
core_clk        1.0 ns                       10 ns                         10 ns
ring_clk        10 ns                        10 ns                         10 ns
==============  ===========================  ============================  ============================

The functional constraints take scan_in as constant low, because it reaches
only scan data pins that scan_en has deselected. In shift, scan_en opens
every clock gate, test_mode makes each internal reset follow its pin, and
every port has a budget of 4 ns each way against its clock (section 2). In
capture, every flop takes its functional data and each clock gate its
functional enable, and test_mode bypasses the reset synchronizers, so the
tester drives each reset pin as an input of its own clock with the same
4 ns budgets.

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

The chains are the same in the bases and with ECO 1, which added no flop.
The 45 spare flops (spare_cNN_dff_0) lie on no chain and have their clocks
and data tied low, so an ATPG tool sees them as constant cells.


7 Hand-off views
================

7.1 Views
---------

The block comes in two speed grades, 1000 ps and 900 ps, which differ only
in the core clock period of their layouts and constraints, and each grade in
its base layout and with ECO 1, a metal-only change of the merge rule on
that base (interface document, section 2.7). The chip takes the ECO'd block.
The views of each configuration lie under the folders below, with the same
file names, and each configuration's sign-off holds its committed views
equal to the built ones.

===============  ===============================  ===========================  ==========================
Grade            Configuration                    Committed views              Built views
===============  ===============================  ===========================  ==========================
1000 ps, ECO 1   signoff/segrel_lir_eco1.toml     views/eco1/                  build/eco1/views/
900 ps, ECO 1    signoff/segrel_lir_900ps_eco1    views/900ps/eco1/            build/900ps/eco1/views/
                 .toml
1000 ps, base    signoff/segrel_lir.toml          views/                       build/views/
900 ps, base     signoff/segrel_lir_900ps.toml    views/900ps/                 build/900ps/views/
===============  ===============================  ===========================  ==========================

The four-profile derivative has views, pins, a pin table and names of its
own, which section 8 gives. Its views lie under views/p4/ and never mix
with those above.

All four abstracts above have the same outline, pins, obstructions and
supply straps, which ``make abstract-check`` compares by shape. A chip
therefore routes to one abstract and takes the Liberty and SDC views of the
grade and configuration that it places. The views and what each rests on
are listed below for the main grade's ECO, and the others are the same for
their own layout and period.

==========================================  ==============  ===========================================
File                                        Corner or mode  Rests on
==========================================  ==============  ===========================================
views/eco1/segrel_lir.lef                   All             Abstract of the final database, pins and
                                                            supply straps, M1 to M9 obstructed
views/eco1/segrel_lir_ss.lib                SS, 0.63 V,     Timing model of func mode, written from the
                                            100 C           routed block with its SPEF and the kit's
                                                            Liberty of that corner (section 7.2)
views/eco1/segrel_lir_tt.lib                TT, 0.7 V,      Same, at TT
                                            25 C
views/eco1/segrel_lir_ff.lib                FF, 0.77 V,     Same, at FF
                                            0 C
views/eco1/segrel_lir_shift_ss.lib,         SS, TT, FF      Timing models of shift mode
_tt.lib, _ff.lib
views/eco1/segrel_lir_capture_ss.lib,       SS, TT, FF      Timing models of capture mode
_tt.lib, _ff.lib
views/eco1/segrel_lir_func.sdc              func            constraints/func.sdc, written out on the
                                                            final netlist
views/eco1/segrel_lir_shift.sdc             shift           constraints/shift.sdc, the same
views/eco1/segrel_lir_capture.sdc           capture         constraints/capture.sdc, the same
build/eco1/views/segrel_lir.gds             All             Final layout with the kit's cell layouts.
                                                            The macros are black boxes, since the kit
                                                            has no layout for them
build/eco1/views/segrel_lir.v               All             Final netlist with the scan chains, without
                                                            taps, fill and decaps
build/eco1/views/segrel_lir.spef            One RC corner   Extraction of the final layout with the
                                                            kit's RC rules
==========================================  ==============  ===========================================

The macros have only a typical timing view, so every arc of the Liberty
views that passes a macro, and every figure derived from one, is an
estimate. Each Liberty view gives the block the area of its footprint,
32,412.915 um2 (the abstract's SIZE), in place of the 15,492 um2 of its
cells and macros that the timing model writes, because chip floorplanning
and area reports read it. The SDC views name the block's internal
registers (the reference pins of the port budgets and the registers of the
clock crossings), so they apply with the block's netlist, not with its
Liberty model.

7.2 Timing models by mode
-------------------------

The chip times each mode of the block with that mode's model, as listed
below for the main grade's ECO. CORNER stands for ss, tt or ff. The
library of each model has the file's name without the extension
(segrel_lir_shift_ff), and its cell is segrel_lir.

=========  ==============================  ===================================  ======================================
Mode       Model                           Held in the model                    Ports with arcs
=========  ==============================  ===================================  ======================================
func       segrel_lir_CORNER.lib           scan_en, test_mode and scan_in low   desc_*, res_*, ring_in_*, ring_out_*,
                                                                                and the resets with setup alone
shift      segrel_lir_shift_CORNER.lib     core_rst_n and ring_rst_n high       scan_in, scan_out, scan_en, test_mode,
                                                                                and the functional ports
capture    segrel_lir_capture_CORNER.lib   scan_en low, test_mode high          core_rst_n, ring_rst_n and the
                                                                                functional ports
=========  ==============================  ===================================  ======================================

Each model is written in a session with its corner alone, because with
several corners loaded the fast model takes the slow corner's
clock-to-output and hides hold at the chip. The constraints of the mode are
read without set_driving_cell, which the writer would otherwise count into
every arc.

The shift model leaves scan_en and test_mode free. Held high, the test
enable of a clock gate passes no rising edge in OpenSTA with the kit's ICG
model (section 7.3), so every register behind a gate would stand unclocked
and a chain that starts or ends behind one would lose its arcs. The shift
model therefore also holds the arcs of scan_en low, and scan_out has a
combinational arc from scan_en beside its clock-to-output arc. The chip
holds scan_en high in shift as section 6 says. The views step stops rather
than write a model in which a clock gate's test enable is held high, and
``make views-model-fail`` shows that on the SS shift model written with
scan_en and test_mode held.

In capture every clock gate's test enable is low, and each reset pin has
setup and hold arcs against its own clock through the synchronizers'
bypass.

Where one block's scan_out meets the next block's scan_in by abutment
(section 1.1), only the pins' wiring lies between the last flop of one
chain and the first flop of the next, so this is the shortest path of the
chain. The chip must check hold on it at FF with the shift models of both
blocks (segrel_lir_shift_ff.lib), with its own clock arrival at each block.
This applies to scan_out[7:0] into scan_in[7:0] on core_clk and to
scan_out[8] into scan_in[8] on ring_clk.

7.3 Read-back
-------------

``make views-readback`` (``scripts/views_readback.tcl``, in OpenROAD) reads
each committed view back as a chip flow would. It reads the kit's technology
and cell LEF and the macro LEF, then the abstract, and checks the block's
size, class and pins against the netlist. It reads each Liberty model and
checks the library and cell names, the pins and that its area equals the
abstract's SIZE. It then requires arcs on the ports that are live in the
model's mode: desc_*, res_*, ring_in_* and ring_out_* in func, every bit of
scan_in and scan_out with scan_en and test_mode in shift, and both resets
with the same data ports in capture. An input needs a setup or recovery
check and a hold or removal check against a clock, and an output a
clock-to-output or combinational arc. The func model's resets are not
required, because func mode bounds them by a maximum delay alone. It reads each SDC view in a session of its own with the block's
netlist, the kit's SS Liberty and the macro Liberty, checks that both
clocks exist, and requires check_setup to find no unclocked register, port
without a delay or unconstrained endpoint. The log is
build/signoff_checks/views_readback.log, and ``make views-readback-fail``
shows the check failing on an abstract whose MACRO is renamed, on a TT
model that gives the cells' area, and on an SS shift model whose
scan_out[3] has lost its arcs. ``make signoff`` runs the read-back after
the sign-off.

In shift, scan_en holds the test enable of all 55 clock gates high. With the
kit's ICG model OpenSTA then passes no rising edge through a gate, because
the model gives the gate's falling arc a when condition, and every register
behind a gate is left untimed. The read-back therefore counts the
unconstrained endpoints of an SDC view that holds a test enable high, and
does not judge them. The sign-off times these registers itself, and a chip
that times shift mode with the kit's Liberty in OpenSTA must work around the
same fault of the model.

The 45 spare flops have their clocks tied, so the read-back sets them
aside by name and count, as the flow's endpoint check does, and still
fails on any other unclocked register. The lines below are from the
read-back of the main grade's ECO'd views, written from the release 1.4
layout with the constraints of the three modes. The other configurations
read the same from their own folders.

.. code-block:: text

   VIEWS READBACK PASS: views/eco1/segrel_lir.lef, block segrel_lir with its size and every port
                        of the netlist
   VIEWS READBACK PASS: views/eco1/segrel_lir_ss.lib, func model with every port of the netlist,
                        the footprint as area and arcs on its 257 live ports
   VIEWS READBACK PASS: views/eco1/segrel_lir_shift_ss.lib, shift model with every port of the
                        netlist, the footprint as area and arcs on its 20 live ports
   VIEWS READBACK PASS: views/eco1/segrel_lir_capture_ss.lib, capture model with every port of
                        the netlist, the footprint as area and arcs on its 259 live ports
   Views readback: 45 spare flops unclocked in views/eco1/segrel_lir_func.sdc, as placed
   VIEWS READBACK PASS: views/eco1/segrel_lir_func.sdc, clocks core_clk and ring_clk, check_setup
                        finds no unconstrained endpoint, unclocked register or port without delay
   Views readback: 45 spare flops unclocked in views/eco1/segrel_lir_shift.sdc, as placed
   Views readback: 55 clock gates held open by the test enable in views/eco1/segrel_lir_shift.sdc,
                   9244 endpoints untimed in OpenSTA, not judged
   VIEWS READBACK PASS: views/eco1/segrel_lir_shift.sdc, clocks core_clk and ring_clk, check_setup
                        finds no unclocked register or port without delay, endpoints not judged
   VIEWS READBACK PASS: views/eco1/segrel_lir_capture.sdc, clocks core_clk and ring_clk,
                        check_setup finds no unconstrained endpoint, unclocked register or port
                        without delay


8 Four-profile derivative
=========================

8.1 Slot and abutment
---------------------

The derivative ``segrel_lir_p4`` (specification, section 10) has the
block's ports, protocol, latency, clocks and port budgets, so the parser,
the forwarding block and the ring need no logical change. Its outline is
316.44 um by 79.11 um, against 360.504 um by 89.910 um, and its pins stand
at other positions. A four-profile pipeline therefore needs its own slot in
the chip floorplan, and its neighbours are placed against the derivative's
abstract, views/p4/segrel_lir_p4.lef. Placed in a base's slot it would leave
gaps to its neighbours, and its pins would not meet theirs.

The east edge repeats the west edge's slots, as in the base, so ring and
scan pins meet by abutment between two derivatives in a row. They never
meet a base's, whose slots stand at 1.056 um from y 7.452 um (section 1.1),
so between a derivative and a base the chip must route the ring and the
scan chains. The routing rules of section 1.2 apply unchanged, with the
same core margins inside the outline.

8.2 Pins
--------

The pin table below belongs to the derivative alone, and the one of
section 1.1 to the four base and ECO configurations. The pins keep the
base's order by bus and bit and its sides, re-centred on the derivative's
edges (specification, section 10.2). They have the layers,
shapes and bit order of section 1.1. The table gives the centre of each
bus's first and last pin in the block's coordinates, at 0.576 um pitch on
the north edge, 0.144 um on the south edge and 0.384 um on the west and
east edges.

======  =====================  ====  ==============================  ==============================
Edge    Bus                    Pins  First pin (um)                  Last pin (um)
======  =====================  ====  ==============================  ==============================
North   desc_valid             1     x 140.940                       x 140.940
North   desc_handle            10    desc_handle[0], x 141.516       desc_handle[9], x 146.700
North   desc_port              6     desc_port[0], x 147.276         desc_port[5], x 150.156
North   desc_outer_vid         12    desc_outer_vid[0], x 150.732    desc_outer_vid[11], x 157.068
North   core_rst_n             1     x 157.644                       x 157.644
North   core_clk               1     x 158.220                       x 158.220
North   desc_inner_vid         12    desc_inner_vid[0], x 158.796    desc_inner_vid[11], x 165.132
North   desc_tag_present       2     desc_tag_present[0],            desc_tag_present[1],
                                     x 165.708                       x 166.284
North   desc_ethertype         16    desc_ethertype[0], x 166.860    desc_ethertype[15], x 175.500
South   res_valid              1     x 152.508                       x 152.508
South   res_handle             10    res_handle[0], x 152.652        res_handle[9], x 153.948
South   res_hit                1     x 154.092                       x 154.092
South   res_subif              10    res_subif[0], x 154.236         res_subif[9], x 155.532
South   res_error              2     res_error[0], x 155.676         res_error[1], x 155.820
South   res_attr               56    res_attr[0], x 155.964          res_attr[55], x 163.884
West    scan_in                9     scan_in[0], y 47.196            scan_in[8], y 50.268
West    scan_en                1     y 50.652                        y 50.652
West    test_mode              1     y 51.036                        y 51.036
West    ring_rst_n             1     y 51.420                        y 51.420
West    ring_clk               1     y 51.804                        y 51.804
West    ring_in_valid          1     y 52.188                        y 52.188
West    ring_in_data           58    ring_in_data[0], y 52.572       ring_in_data[57], y 74.460
East    scan_out               9     scan_out[0], y 47.196           scan_out[8], y 50.268
East    ring_out_valid         1     y 52.188                        y 52.188
East    ring_out_data          58    ring_out_data[0], y 52.572      ring_out_data[57], y 74.460
======  =====================  ====  ==============================  ==============================

The east slots at y 50.652 to 51.804 um are free. core_clk enters at the
centre of the north edge and ring_clk on the west edge, as in the base.

8.3 Power and test
------------------

The derivative's supply straps, their feed points and its share of the IR
budget are given in section 5 with the base's. The sign-off adds the
specification's 1.5 mW for each of the twelve fakeram_256x64, 18 mW in
all, and the derivative's power at the workload is 57.9 mW at TT, of which
52.6 mW the macros (run 024, specification, section 10.5).

The scan interface and the test pins are those of section 6. The
derivative's chains are eight core_clk chains of 536 or 537 flops and the
ring_clk chain of 144 flops. The scan report of its layout
(build/p4/flow/scan_chains.txt) gives each chain's order.
Its 20 spare flops lie on no chain and have their clocks and data tied
low.

The mean clock arrivals of section 2 on the derivative's routed layout
are listed below in ps, from ``make DERIVATIVE=p4 clock-tree`` in the
release run of 1.8 (run 032) as in section 2. The Liberty views carry them
in their timing arcs.

=========  ======  ======  =====================================
Clock      SS      FF      Sinks
=========  ======  ======  =====================================
core_clk   285.8   169.9   4,301 registers and the 12 macros
ring_clk   224.2   139.2   155 registers
=========  ======  ======  =====================================

8.4 Views
---------

The derivative is handed off under its own name, so that one chip can hold
it beside the base. Its GDS top cell, netlist module, LEF macro and Liberty
cell are ``segrel_lir_p4``, and its file and library names carry
segrel_lir_p4 in place of the base's segrel_lir, as listed below. The ports
are the base's.

=============================================  ===========================================
File                                           Names inside
=============================================  ===========================================
views/p4/segrel_lir_p4.lef                     MACRO and FOREIGN segrel_lir_p4
views/p4/segrel_lir_p4_CORNER.lib              Library segrel_lir_p4_CORNER, cell
                                               segrel_lir_p4, func mode
views/p4/segrel_lir_p4_shift_CORNER.lib,       Libraries segrel_lir_p4_shift_CORNER and
views/p4/segrel_lir_p4_capture_CORNER.lib      segrel_lir_p4_capture_CORNER, cell
                                               segrel_lir_p4
views/p4/segrel_lir_p4_func.sdc, _shift.sdc,   current_design segrel_lir_p4
_capture.sdc
build/p4/views/segrel_lir_p4.gds               Top cell segrel_lir_p4
build/p4/views/segrel_lir_p4.v                 Module segrel_lir_p4
build/p4/views/segrel_lir_p4.spef              \*DESIGN segrel_lir_p4
=============================================  ===========================================

The derivative is built and signed off as segrel_lir (build/p4/flow/final.*,
signoff/segrel_lir_p4.toml), and its views step renames it. The abstract,
the timing models and the SDC views are written from the signed-off database
under the new name. The GDS, netlist and SPEF are copies of the signed-off
files in which the top's name alone changes, and each copy is proved equal
to its source before the step completes, as listed below. A failed proof
stops the views step.

=============  ===========================================  =====================================
File           Proof                                        Target
=============  ===========================================  =====================================
GDS            XOR of both files flattened, on every        ``make DERIVATIVE=p4 views-xor``
               layer, texts included: no difference         (``scripts/gds_xor.py``)
Netlist        Equivalence, registers paired by name,       ``make DERIVATIVE=p4 views-equiv``
               scan_en free
SPEF           Exactly the \*DESIGN line differs             ``flow/rename_top.py``
=============  ===========================================  =====================================

``make DERIVATIVE=p4 views-xor-fail`` shows the XOR failing on a copy with
one M2 shape of the top moved 48 nm and on a missing GDS, and
``make DERIVATIVE=p4 views-equiv-fail`` shows the equivalence failing on a
copy with one XOR gate made an XNOR.

views/p4/ holds the derivative's abstract, its timing models of the three
modes at SS, TT and FF and its SDC views of the three modes. The rebuilt
check of the derivative's sign-off holds each committed view equal to the
built one. Each Liberty view gives the block the area of its footprint,
25,033.568 um2. The derivative's abstract differs from the four base
abstracts in outline, pins and supply straps, so a chip takes the
derivative's abstract, Liberty and SDC views together and never mixes them
with a base's. ``make abstract-check`` reads the views of all five
configurations and fails when two of them with different outlines share a
LEF macro name, a Liberty cell name or a Liberty library name.
``make abstract-check-fail`` shows it failing on a pin moved in a copy of
views/eco1/ and on a copy of views/p4/ renamed back to segrel_lir.


9 Layouts
=========

The 1000 ps base of release 1.8 (run 032), on which ECO 1 is made, is shown
below, with the ten macros (blue) in the core and the cells (grey) around
them.

.. image:: figures/routed.png
   :width: 720
   :alt: Routed layout of segrel_lir, 1000 ps grade

The spare cells of the 1000 ps grade's ECO'd layout are shown in green over
the cells and macros, with the 26 that ECO 1 uses in red.

.. image:: figures/spares_eco1.png
   :width: 720
   :alt: Spare cells of the 1000 ps grade with ECO 1

The 900 ps grade's layout and its spares with ECO 1 (26 in use) follow.

.. image:: figures/routed_900ps.png
   :width: 720
   :alt: Routed layout of segrel_lir, 900 ps grade

.. image:: figures/spares_900ps_eco1.png
   :width: 720
   :alt: Spare cells of the 900 ps grade with ECO 1

The four-profile derivative's routed layout (run 032) has its twelve macros
in one row along the south edge and the logic in the band above them. Its
spare cells follow.

.. image:: figures/routed_p4.png
   :width: 720
   :alt: Routed layout of segrel_lir_p4, run 032

.. image:: figures/spares_p4.png
   :width: 720
   :alt: Spare cells of segrel_lir_p4

The routed clock trees follow: their wires in the layer colours, the tree's
cells and the macros, for the 1000 ps base, the 900 ps grade and the
derivative (run 032). The trunks run on M4 to M7 with the tree's double
spacing where their pins span no macro (flow document, section 1.2).

.. image:: figures/clock.png
   :width: 720
   :alt: Routed clock trees of segrel_lir, 1000 ps grade

.. image:: figures/clock_900ps.png
   :width: 720
   :alt: Routed clock trees of segrel_lir, 900 ps grade

.. image:: figures/clock_p4.png
   :width: 720
   :alt: Routed clock trees of segrel_lir_p4
