.. ----------------------------------------------------------------------------
.. 001_trial_floorplan.rst    Outline, arrangement and placed timing
.. ----------------------------------------------------------------------------

======================================
Run 001: outline and macro arrangement
======================================

The outline follows from the measured cell area. With 4,028.0 um2 of cells
at scan size, 111.4 um2 of taps and 11,235.8 um2 of macros, 52% starting
utilization gives a core of 29,567 um2, which at 4:1 is 344.36 by 85.86 um.
These figures come from the floorplan report of commit a9ca5a4.

Arrangement
===========

The plan takes arrangement A (upright banks) for a core of at least 86 um,
and B (banks laid down in a north and a south row) otherwise, the latter
only after a one-bank trial routes both laid-down orientations clean. The
core came out 0.14 um short of 86 um, so the trial of B was run first.

==========================  ============================================
Trial of B                  Result
==========================  ============================================
Banks                       North R90, south MYR90
Grid                        108 VDD and 109 VSS M4 to M5 vias on each
Router markers              2,078, all at the bank pin edges
Without M5 straps over it   1,240, mostly on M4
==========================  ============================================

The macro's own M4 supply stripes end 0.024 um from each pin, so the router
can't reach the rotated M4 pins cleanly, whatever the grid does. B
therefore fails its condition.

The 86 um of the plan allowed about 1 um at each edge of an 84.0 um bank.
Arrangement A places the banks flush with the south core edge, so the only
need is a few rows above them. At 85.86 um, A leaves 1.86 um (six rows) over
the banks. The floorplan rule was set to take A from 85.0 um, and A was
built at the measured core.

Placed result
=============

The table compares the two arrangements at the same core, after detailed
placement, at SS with 5% OCV, 30 ps uncertainty and ideal clocks.

============================  ================  ================
Figure                        B                 A (taken)
============================  ================  ================
Starting utilization          52.0%             52.0%
Utilization after repair      52.7%             52.7%
Worst setup slack             +51.5 ps          +94.2 ps
Total negative slack          0                 0
Routable                      No (trial)        Not yet routed
============================  ================  ================

The layout picture of A (doc/figures/placed.png) shows that the logic of
probes 0, 1, 4 and 5 was pulled out of the outer channels W1 and E1 toward
the centre, so their bank pins are reached over long wires. Timing met
regardless. Whether region guides are needed is judged at global routing.

Flow stops
==========

The flow stops with an error on each fault that the landing checks must
catch. Each stop was seen to fail once on a bad input made for the purpose
and not kept: an SDC naming ``dsc_*`` (a constraint that matches nothing),
an SDC without ring_clk (154 unclocked pins, 296 unconstrained endpoints),
bank 1 moved onto bank 0 (a macro overlap), a macro VDD pin disconnected (no
supply net), the M6 VDD straps deleted (PSM-0069) and two overlapping cells
(DPL-0033).
