.. ----------------------------------------------------------------------------
.. 019_p4_synthesis.rst    First synthesis of the four-profile derivative
.. ----------------------------------------------------------------------------

=======================================================
Run 019: first synthesis of the four-profile derivative
=======================================================

The four-profile derivative (specification, section 10) was synthesized
with the base's script and settings from commit baf4221, on the RTL and
design file of commit cad1735 (designs/segrel_lir_p4.json, PROFILES = 4,
two fakeram_256x64 for each bank). The figures below come from the
synthesis reports and the floorplan log in build/p4/flow. The run counted
the cells that size the derivative's outline and checked the plan's
estimate.

Counts
======

Synthesis gave the figures below. The base column is release 1.3's RTL
through the same script.

=============================  ==================  ==================
Figure                         Derivative          Base
=============================  ==================  ==================
Cells, macros included         17,363              21,353
Registers                      4,455               5,225
Area with macros               11,094.3 um2        14,517.5 um2
Macros                         8,426.9 um2         11,235.8 um2
                               (12 x 702.24)
Standard cells                 2,667.4 um2         3,281.7 um2
Worst setup slack, estimate    -172.0 ps           -344.0 ps
Total negative slack           -584.3 ps           --
=============================  ==================  ==================

.. code-block:: text

   cells 17363
   registers 4455
   area 11094.291
   worst slack -171.9799
   total negative slack -584.3494

The slacks are synthesis's own estimate, with ideal clocks, wires by
fanout and no repair, so they only compare the two netlists. The worst
path runs from a table-engine data word to
u_table_engine.staged_low_check[6], and a third of its delay lies in one
inverter that drives 11 loads at a slew of 657 ps. After the placement
repair of run 020 no stage missed.

The derivative has 770 registers and 3,990 cells fewer than the base,
mostly the two probes that it lacks. Two 256x64 macros take the area of
one 256x128 macro, so the macro area falls by that of the two banks
removed, 2,808.9 um2.

Outline
=======

The floorplan measured the netlist as the outline rule counts it, with each
flop at the size of its scan twin:

.. code-block:: text

   Floorplan: cells 3163.1 um2 with 4451 flops at scan size (+324.5), macros 8426.9 um2
   Floorplan: core 299.160 x 74.790 um, arrangement row south, taps 26.3 um2, starting utilization 51.9%

At 52% the core needs (3,163.1 + 26.3 + 8,426.9) / 0.52 = 22,339 um2. At
4:1 that is 74.73 um high, rounded up to 277 rows of 0.27 um (74.79 um), and
4 x 74.79 = 299.16 um wide (5,540 sites). The core is 22,374.2 um2, and the
starting utilization on it is 51.9%. With the base's margins the die is
316.44 x 79.11 um = 25,033.6 um2. The flow settings hold these figures
since commit baf4221 (specification, section 10.4).

The floorplan measures 2,838.6 um2 of cells in the database before the
scan swap, 171.2 um2 more than the synthesis report's 2,667.4 um2. The
outline uses the floorplan's figure, as for the base (specification,
section 6.1).

Against the plan
================

The derivative's plan sized its outline from the estimates below.

=============================  ==================  ==================
Count                          Plan                Run 019
=============================  ==================  ==================
Registers                      about 3,700         4,455
Synthesized cells              about 16,000        17,363
Cells at scan size and taps    3,100 to 3,500 um2  3,189.4 um2
Core                           300 x 75 um         299.16 x 74.79 um
=============================  ==================  ==================

The registers are 755 above the estimate and the cells 1,363 above it, but
the area of cells and taps lies within the planned range, so the outline
moved by less than 1 um in each direction. Of the 4,455 registers, 4,451
take scan flops. The other four are the first two flops of each reset
synchronizer, which have an asynchronous clear and stay off the chains.

Not checked
===========

This run read synthesis and the floorplan count only. Equivalence of the
netlist, the testbench at four profiles and every timing figure after
synthesis were not part of it. Run 020 and the first full layout (run 021)
take up the layout, and the verification document the bench. The stage
margins, the synthesis margin of 50 ps among them, were fitted on the base
and are kept unchanged for the derivative.
