.. ===========================================================================
.. r01_first_synthesis.rst : first synthesis at ten and eight clients
.. ===========================================================================

===================================
R01 First synthesis and client count
===================================

1. Run
======

The full RTL was synthesized flat by ``make synth`` (ORFS Yosys with the
settings of ``flow/config.mk``: slow corner, no adder map, LVT, RVT and SLVT
cells, Yosys clock gates on the shared ``clk_core`` and ``hclk`` banks) with
``NUM_CLIENTS`` at 10 and then at 8. A second run that keeps the unit
hierarchy (``make synth-units``) gave the count per unit.

2. Result
=========

The cell counts are given in the following table. Buffers and ties are
included; the macros are not.

=============  =============  ===================  ==========
Clients        Cells (flat)   Cells (hierarchical)  Flops
=============  =============  ===================  ==========
10             99,328         107,105              16,629
8              84,821         90,989               14,135
=============  =============  ===================  ==========

The count per unit with eight clients is given in the following table,
with the plan's estimate for ten clients.

====================  ======  ======  ==============
Unit                  Cells   Flops   Plan (10)
====================  ======  ======  ==============
encapsulator          22,189  3,379   7,000
crossbar              21,322  997     12,000
staging               13,707  3,136   8,000
GMP engine            7,143   801     5,000
crossing FIFO         5,159   853     2,000
buffer manager        5,101   999     3,000
registers             4,738   541     4,000
packet buffers        4,308   2,152   3,000
frame builder         3,107   586     4,000
ingress               2,293   552     2,500
scheduler             1,159   44      1,500
descriptor queue      668     77      1,000
clocks and resets     92      18      200
====================  ======  ======  ==============

3. Decision
===========

Both counts lie well above the 50,000-cell estimate. The encapsulator holds
a 23-byte residue, a 43-bit scrambler state and the pipeline of the
realignment for each client, the crossbar selects each of 128 output bits
from 80 sources, and staging pays two cells a bit for its write enables,
since client branches carry no synthesized gates. Eight clients come
nearest the estimate, so ``NUM_CLIENTS`` now defaults to 8 and the block has
8 packet buffers, 14 macros in all. Nothing was padded or cut to reach a
size. The locked limit of 100,000 cells, with its allowance of 1.5 times for
the synthesized netlist, holds at either count.

The unit counts feed the idle-power estimate of finding R12 of the design
review; that figure is not measured yet.
