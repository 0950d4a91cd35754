.. ===========================================================================
.. r05_mutants.rst : drawn mutants against the testbench
.. ===========================================================================

=============================
R05 Mutants and better tests
=============================

1. Runs
=======

``make mutants`` draws 30 mutants over all modules and 20 in control logic
and runs the twelve bench runs against each. The three passes are given in
the following table.

====  ==============================================  ==========  ==========
Pass  Bench before the pass                           All (bar    Control
                                                      26 of 30)   (bar 14)
====  ==============================================  ==========  ==========
1     twelve runs as written from the specification   22          15
2     scan phase in the idle run, frame counters      24          15
      past 256 in short_frames, slot-pair map,
      service visits of client 3
3     service visits of every odd client beside a     25          15
      full-rate even neighbour
====  ==============================================  ==========  ==========

2. Survivors
============

Pass 2 caught the ``hclk`` test mux stuck at its functional clock (the idle
run now enters scan mode and reads ID over AHB on ``scan_clk``) and bit 8
of a FRAMES counter stuck at 0 (short_frames stores more than 256 frames a
client and reads the counters back). Pass 3 caught an inverted channel bit
in the buffer manager's clear compare, which kills an in-flight entry of
the even neighbour while an odd client is cleared.

Five survivors remain. Each was worked through and none changes what the
ports show, but no proof confirms it:

* ``kgmp_gmp_engine.sv:486``: bit 0 of client 3's entity-start lane stuck
  at 0. The lane that the mutant adds to the new entity always belongs to
  another client, whose lanes do not use client 3's flag. A map of adjacent
  slot pairs starting on odd lanes (errors run) did not show it.
* ``kgmp_reset_sync.sv:16``: the first flop of the ``rst_ahb_n``
  synchronizer on ``clk_cli`` takes no reset, so that view of the reset is
  released one ``clk_cli`` cycle early. Every far access arrives later.
* ``kgmp_ram_fifo_64x64.sv:17``: one crossing-FIFO macro is written on the
  falling edge of ``clk_cli``. The write pins come from registers, so the
  same word is written half a cycle early, and the read side sees an entry
  only after its pointer has crossed.
* ``kgmp_clock_reset.sv:160``: a client gate held open during core reset.
  This costs power only.
* ``kgmp_ram_64x28.sv:14``: the descriptor RAM's chip enable held high.
  Idle cycles repeat the last access, and a repeated read is never used.

The bar of 26 is therefore missed by one with this draw, and the item
stands in ``signoff/pending`` with the figure.
