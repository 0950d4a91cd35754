.. ===========================================================================
.. r24_reset_views.rst : new layout of the reset decision views
.. ===========================================================================

=========================================
R24 new layout of the reset decision views
=========================================

1. Why
======

At release 1.3 the client side decided on the core reset, and the core on
the client reset, through reset views that fall with the port at any point
of the receiving clock's cycle. Registers that were not reset by such a
view took it through logic of different depth, so a fall just before an
edge could split one decision:

* ``cli_credit_valid`` and ``held[k]`` in the ingress could disagree, so
  that the block counted a credit the fabric never got, or the fabric
  held a seventh credit and ``held[k]`` wrapped from 0 to 7, which stops
  client ``k`` until ``rst_cli_n`` (interface reference, sections 2.2 and
  4.2).
* the buffer manager could roll back a frame's ring words and count a
  discard while its write register stored the last word and pushed the
  descriptor, or clear ``frame_open[k]`` while ``wr_ptr[k]`` kept the
  partial frame (interface reference, section 2.2).

The far ends of the two register handshakes decided on ``rst_ahb_n`` the
same way. Zero-delay simulation cannot show any of these splits.

2. Change
=========

Commit ``ca05d1e`` adds four decision views to ``kgmp_clock_reset``, each
a two-flop synchronizer of the reset port on the receiving clock
(``u_core_seen_cli``, ``u_cli_seen_core``, ``u_ahb_seen_core``,
``u_ahb_seen_cli``), bypassed by the port in the scan modes. The ingress,
the buffer manager and the far ends of the handshakes decide on these, so
every register that takes the far reset sees it at one edge of its own
clock. The views that assert with the port stay where they reset a whole
side of the crossing FIFO, whose two sides must flush together, and at
the ``clk_cli`` root gate. The release timing is unchanged. The same
commit limits the GMP engine's slot assertion to entity starts of a
client whose Cm in effect or announced is nonzero, which is where a start
can reach the line, since the first and last slots of an ``OFF`` client
trail a legal map write by up to two sweeps.

The bench (twelve runs) and the four-state reset check passed on the
changed RTL before the build. The crossings check, run on the placed
database of this build in place of the final one, passed: the eight flops
of the decision views are found as two-flop chains behind the reset ports
(``reset/rst_core_n`` entry, 18 endpoints in ``func``).

3. Build
========

``make signoff NUM_CORES=12`` in a clean clone of ``ca05d1e`` under
``/var/cache/kelowna_gmp/r24``, from an empty build folder, started at
07:35. The machine of this run has 15 cores at 2.0 GHz, and its stages
took about three times as long as R20's.

======================  ===============  ==============================================================
Stage                   Time             Result
======================  ===============  ==============================================================
Synthesis               07:35 to 07:39   87,348 cells (release 1.3: 87,277)
Floorplan to placement  07:39 to 07:43   placed database used for the crossings check above
Tree, hold              07:43 to 07:57   ``clk_core`` mean arrival 361.1 ps at SS after matching
Global route            07:57 to 08:41   no overflow, 1,049,330 um; 204 slew buffers on 105 nets;
                                         ``func`` setup +31.95 ps, 253 hold buffers (``func``),
                                         2 (``scan_shift``); 99 estimated slew pins
Detailed route          08:41 to 11:32   0 violations; as the ECO's first pass extracted it: setup
                                         +31.65 ps, hold -4.67 ps, 793 slew pins (R20: +19.6, -2.58, 880)
======================  ===============  ==============================================================

The detailed route took 2 h 41 min. Its first optimization iterations
ended at 49,419, 12,437, 10,877 and 1,193 violations, the later ones at
260, 61, 10, 4 and 0.

4. Not done
===========

* The ECO's first pass had begun when the build was stopped at 11:40, to
  sign off the routed database instead (``make signoff FINAL_FROM=route``
  in the same clone at ``da0f45f``, which changes no stage's stamp). That
  run wrote the final database from the detailed route at 14:37, and its
  ``signoff run`` was stopped in the timing checks by the end of the
  working time, so R24 has no sign-off verdict and no figure after the
  detailed route.
* No layout of the RTL of ``ca05d1e`` has been signed off. Release 1.3
  stays the current release and is a layout of the earlier RTL.
* If ``/var/cache/kelowna_gmp/r24`` survives, ``git pull`` there and
  ``make signoff NUM_CORES=12`` continue from the ECO's first pass, since
  the stamps to the detailed route are unchanged.
* The standalone SDC views (``make views``) were tested on this build's
  hold database with an estimated SPEF only.
* Bench runs for the reset sweep and the slot move were written but not
  committed: the draft replaced the ``reset_cli`` and ``gfp_header`` runs
  instead of adding to them. The slot-move run has not been shown to fail
  on the RTL before ``ca05d1e``.
