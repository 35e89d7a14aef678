.. ----------------------------------------------------------------------------
.. 000_trial_synthesis.rst    First synthesis and the PROFILES decision
.. ----------------------------------------------------------------------------

==============================
Run 000: first full synthesis
==============================

The first synthesis of the whole RTL at PROFILES = 6, with the core clock at
1.0 ns and the SS libraries, counted the cells that size the outline and
the profile count. The figures below come from commit 82d0236 (the RTL as
first committed) and the synthesis reports of that build.

=============================  ==================  ==================
Figure                         First run           RTL as committed
=============================  ==================  ==================
Cells, macros included         22,733              23,004
Flip-flops                     5,189               5,225
Clock gates                    --                  55
Standard-cell area             3,626.6 um2         3,647.4 um2
Area with scan flops           --                  4,028.0 um2
SLVT share                     --                  3.8%
=============================  ==================  ==================

The first column is from an RTL that was still changing, and is kept for
the record.

Decision
========

The plan estimated 25,000 synthesized cells and about 34,000 placed
instances at six profiles, against about 50,000 in the requirements.
Synthesis gives 23,004 cells, and detailed placement of this netlist holds
24,790 standard cells before the clock tree and hold repair. PROFILES is
already at its top value of 6, which comes nearest, so it stays at 6. The
planned size is corrected in the specification (section 8) once the routed
count is known. No logic is added to reach a size.
