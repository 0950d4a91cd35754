.. ===========================================================================
.. r05_mutants.rst : drawn mutants against the testbench
.. ===========================================================================

=============================
R05 Mutants and better tests
=============================

1. Runs
=======

``make mutants`` draws 30 mutants over all modules and 20 in control logic
and runs the twelve bench runs against each. The four passes are given in
the following table. Pass 4 ran with ``SIGNOFF_CORES=3`` and took 874 s for
the mutants.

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
4     refused write on every map word, a client       25          17
      spending its credits out of service beside
      clients in service, the last edges of the
      release tables, coverage runs of R06
====  ==============================================  ==========  ==========

The tool's own lines of pass 4 were::

   OPEN  mutants      1 of 2 items passed, 874 s
   all fail 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

2. Caught by the passes
=======================

Pass 2 caught the ``hclk`` test mux stuck at its functional clock (the idle
run now enters scan mode and reads ID over AHB on ``scan_clk``) and bit 8
of a FRAMES counter stuck at 0 (short_frames stores more than 256 frames a
client and reads the counters back). Pass 3 caught an inverted channel bit
in the buffer manager's clear compare, which kills an in-flight entry of
the even neighbour while an odd client is cleared.

Pass 4 caught two control mutants. In the first, a refused map write still
changed word 5 of the core copy (``kgmp_ahb_core_side.sv:204``). The idle
run had refused writes to word 0 only, and now writes an owner from N to 14
into every word and reads the whole map back. It failed with::

   ERROR 1493.200 ns: TSMAP after refused writes at 0x114 reads 0x5555555d, expected 0x55555555

In the second, a beat of any client out of service was kept while client 5
was in service (``kgmp_ingress.sv:130``). Every earlier drop happened with
client 5 out of service. At the end of the quiet_clients run client 0 now
leaves and spends the six credits it holds while the other clients stay in
service, and ``DROPS_0`` must count six beats. It failed with::

   ERROR 97275.880 ns: DROPS_0 beside clients in service at 0x200 reads 0x00000003, expected 0x00000006

Pass 4 also checks the last edge of two release tables (interface
reference, section 6.5): a ``SERVICE`` write at the second ``hclk`` edge
after ``rst_ahb_n`` has no effect, and a core access at the fourth edge
after ``rst_core_n`` ends with ERROR. No drawn mutant needed these.

3. Survivors
============

The five survivors of the 30 mutants over all modules are the same in
passes 3 and 4. Each was worked through, and none changes what the ports
show under inputs that the specification allows. The tool's proof did not
decide them. The bench may not reach inside the design, and the mutants run
on a flattened netlist, so an assertion on an internal signal is no option
either.

* ``kgmp_gmp_engine.sv:486``: bit 0 of client 3's entity-start lane stuck
  at 0. For an odd start lane the mutant adds the lane below to the new
  entity. That lane carries the slot below the client's lowest slot, which
  the client never owns, and the plan bit of a lane is taken from its own
  owner only. The first slot lags a map write by at most 160 cycles, while
  the client's Cm is still 0.
* ``kgmp_reset_sync.sv:16``: the first flop of ``u_ahb_in_cli`` takes no
  reset, so the view of ``rst_ahb_n`` on ``clk_cli`` is released after one
  edge instead of two. It resets only the client-side end of the
  ``DROPS_k`` handshake. After ``rst_ahb_n`` the master may start no earlier
  than the third ``hclk`` edge, and its request then needs two ``clk_cli``
  edges to cross, so it finds that end out of reset in both cases. A
  request abandoned by the reset is never served late in either case,
  because that end waits to see the request line low.
* ``kgmp_ram_fifo_64x64.sv:17``: the second crossing-FIFO macro is written
  on the falling edge of ``clk_cli``. Its write pins come from registers,
  so the same word goes to the same address half a cycle early, before the
  write pointer that publishes it moves.
* ``kgmp_clock_reset.sv:160``: the core-reset term of the client gate
  enable stuck, so every client branch gate stays open. The registers
  behind a gate hold still in ``OFF`` (Cm 0, all stuff, no picks) whether
  clocked or not. This costs power only, which no bench run measures.
* ``kgmp_ram_64x28.sv:14``: the descriptor RAM's chip enable held high.
  Idle cycles repeat the last access with unchanged address, write enable
  and data, which is a read whose data is used only in its own valid cycle
  or a write of the word already written.

The bar of 26 is therefore missed by one with this draw, and the item
stands in ``signoff/pending`` with the figure.

Three control mutants survive as well, within that bar of 14:

* ``kgmp_buffer_manager.sv:305``: the clear compare of the write register
  for one client stuck at 0, and ``kgmp_buffer_manager.sv:153``: the kill
  flag of a captured entry stuck at 0. Both show only when a client clear
  or ``rst_cli_n`` ends between the capture of an entry and its decision,
  which no run arranges. They are not shown unreachable.
* ``kgmp_gmp_engine.sv:194``: the slot sweep counter not reset. After
  ``rst_core_n`` the owned-slot flags and first and last slots come from
  part of the map for up to 80 cycles, while every Cm is still 0.
