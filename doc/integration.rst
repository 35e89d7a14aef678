.. ----------------------------------------------------------------------------
.. integration.rst    Notes for the chip team that places the block
.. ----------------------------------------------------------------------------

=======================
Segrel-LIR integration
=======================

Segrel-LIR is delivered as one hard block, ``segrel_lir``, with its GDS,
abstract LEF, Liberty for the SS, TT and FF corners, netlist, SPEF and SDC for
the func and shift modes. ``make views`` writes them into build/views/ from
the final database. This document gives what the chip needs beyond the
interface document.


1 Placement and pins
====================

The block is a strip 4:1 long, to be placed between the header parser to the
north and the forwarding block to the south. Pins are on M4 (east and west
edges) and M5 (north and south edges), as listed below.

=======  ==========================================================
Edge     Pins
=======  ==========================================================
North    core_clk, core_rst_n and every desc_ pin, at the centre
South    Every res_ pin, at the centre
West     ring_clk, ring_rst_n, ring_in_valid, ring_in_data, scan_en,
         test_mode, scan_in
East     ring_out_valid, ring_out_data, scan_out
=======  ==========================================================

Signals use M1 to M7 inside the block. M8 and M9 carry only the block's
grid, and the supply pins are M9 straps. The chip's grid joins them on M9 or
above.


2 Clocks and timing budgets
===========================

core_clk enters at the north-edge centre and its tree is built inside the
block. The Liberty views carry the insertion delay of the block's tree, so a
chip-level tree balances the block against its neighbours from those views.
ring_clk is asynchronous to core_clk and is built separately.

The block's port budgets are the specification's, as listed below. They are
measured from the mean clock arrival at the block's registers.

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
synchronously inside the block. Each must be held low for at least four
ring_clk cycles (40 ns). They may be asserted in any order and at any time,
and the block recovers from either alone (interface document, section 6).


4 Register ring
===============

The block is one node of the chip's daisy-chained register ring. The ring
master must keep at most one request outstanding on the whole ring, so that
every response finds an empty slot. The node answers a second request busy,
but relies on the master for forward progress. A table command (a write of
CMD) can wait without limit while descriptors fill every slot, so the
master must allow for that before it times out.


5 Power
=======

The block has one supply pair, VDD and VSS. The specification allows 2% of
the supply for static IR drop per rail. A chip that places this block under
its own grid shares the 2% between the levels, since their drops add, so the
block's own share is given with its sign-off figures in the README.


6 Test
======

The block has eight core_clk scan chains and one ring_clk chain. In shift
mode scan_en and test_mode are high, both resets are held high and both
clocks run at 10 ns. Each scan flop passes its data inverted, so a chain
inverts the pattern once for every flop. The stitched order and length of
each chain are in the scan report that the flow writes with the layout
(build/flow/scan_chains.txt).
