.. ===========================================================================
.. r03_yosys_reading.rst : scrambler state differed after synthesis
.. ===========================================================================

=========================================
R03 Bench on the RTL as synthesis reads it
=========================================

1. Run
======

``make mutants`` first runs every bench run on the RTL as Yosys reads it
(``read_slang``, ``proc``, ``flatten``), with no mutant on. With the first
eight-client RTL the workload failed there while it passed in Verilator on
the source:

::

   ERROR mutants  with no mutant on, run test=workload of kelowna_gmp_tb does
   not pass on the RTL as Yosys reads it: BENCH FAIL (1231 errors), after:
   ERROR 78793.500 ns: client 0: GFP payload header byte 0 is c6, expected 00

2. Cause
========

Every client failed on the first payload header after its clear, so the
scrambler state was wrong from the first frame. The scrambler and its
Yosys reading were compared on 2,000 random inputs: the scrambled bits
agreed, and the next state differed on every input. The next state was a
variable part-select of an ascending vector, ``history[8*byte_count +: 43]``
with ``history`` declared ``[0:170]``. Yosys wrote it as a select of a
reversed concatenation at a negated offset, which picks other bits. The
synthesized netlist of runs R01 and R02 therefore scrambled with a wrong
state after the first word of each frame; their timing figures stand,
since the logic depth is the same.

3. Fix
======

The next state is now chosen among 17 candidates with constant bounds. On
the same 2,000 inputs it equals the old source under Verilator and its own
Yosys reading. No other variable part-select of an ascending vector is
left in the RTL. With the fix every bench run passes on the Yosys reading.
The gate-level simulation of the final netlist (sign-off check
``gatesim``) has not been run yet, so a mismatch of this kind elsewhere is
only excluded for the RTL reading, not for the netlist.
