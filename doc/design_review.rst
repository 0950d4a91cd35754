.. ===========================================================================
.. design_review.rst : review findings, fixes and coverage
.. ===========================================================================

=========================================
Kelowna-GMP transmit mapper design review
=========================================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it, and every finding below was shown with a failing case. Findings R1 to R12
come from the review of the plan, and S1 to S6 from the review of the plan
as changed by those fixes. The specification carries each fix. The findings
are listed in the following table with the run or script that covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With no client in service at power-up, the ``clk_cli`` root gate is
       closed, so the flops behind it never take their synchronous reset and
       the credit outputs can start unknown. After ``rst_core_n`` alone, a
       client out of service keeps stale staging, scrambler and GMP state and
       sends it when it enters service.
     - critical
     - Every gate is forced open during its domain's reset and during a
       client's ``CLEAR``. The credit outputs, ``held`` counts and gate
       enable are on the always-on part of ``clk_cli`` (spec 2.2, 4.3).
     - ``make xcheck``, ``test=reset_core``, ``test=gate_closed``
   * - R2
     - After ``rst_core_n`` alone the mapper forgets 12 credits that the
       fabric still holds and grants 12 more, so 24 beats of 64-byte frames
       meet 6 free descriptors and one is overwritten. After a service exit
       the credited beats vanish, the count stays at 12 and the channel gets
       no credit again.
     - critical
     - The ``held`` counts live on the always-on ``clk_cli`` logic and are
       cleared only by ``rst_cli_n``, which also clears the fabric. Beats for
       a client out of service or during a core reset are dropped and
       counted (spec 4.2, 4.3).
     - ``test=reset_core``, ``test=service``
   * - R3
     - A client out of service has no staged bytes, so picking the fewest
       staged bytes selects it every cycle and the nine running clients run
       dry within about 31 requests. A client picked before its gate opens
       loses its first word.
     - high
     - Only a client whose service state allows scheduling is eligible. A
       leaving client is removed from the scheduler first, and its gate
       closes after its picks have drained (spec 5.4, 8.7).
     - ``test=service``
   * - R4
     - A trail-trace read from AHB is pending when ``rst_core_n`` asserts.
       The core side of the handshake is reset, the request is never
       answered and ``ahb_hreadyout`` stays low. After ``rst_ahb_n`` alone, a
       late acknowledge completes the next access with stale data.
     - high
     - Each reset is synchronized into the other domains, a pending
       handshake is aborted and its late acknowledge ignored, and an access
       to a domain in reset ends with the two-cycle ERROR (spec 2.2, 9.1).
     - ``test=reset_core``, ``test=reset_sweep`` (its first ``rst_cli_n``
       pulse), ``test=reset_ahb``
   * - R5
     - After ``rst_core_n`` the framer requests every cycle while staging is
       empty, no Cm is announced and the OPU4 position is unknown until the
       next frame start, so JC and PSI bytes land in payload columns.
     - medium
     - ``line_valid`` stays 0 with zero data until the first
       ``line_frame_start``. A starting client sends Cm 0 until it is staged
       and then announces its first Cm for the next multiframe (spec 8.1,
       8.7).
     - ``test=reset_core``, ``test=service``
   * - R6
     - With 65-byte frames a word can need the last byte of one frame and
       the first bytes of the next, two reads of one single-port buffer in
       one pick. On 7 of 16 boundaries this costs 0.064 words per cycle
       against 0.042 of slack, and staging runs dry after about 1,350
       cycles.
     - serious
     - Each client context holds up to 24 bytes of its current frame and the
       next descriptor, so a pick reads at most one buffer word (spec 5.4,
       6.4).
     - ``test=short_frames``
   * - R7
     - Picking a client every cycle at a demand of 0.958 words per cycle, or
       ignoring words in flight, puts six or more words into 48 bytes of
       staging and overwrites unread bytes.
     - medium
     - A client is eligible only while its staged and in-flight bytes are at
       most 32. The least-filled eligible client is picked, and none when
       none is eligible (spec 5.4, 11.5).
     - staging overflow and underflow assertions in every run, the model's
       staging test
   * - R8
     - A 64-byte frame's core header left as 00 44 08 40 and an idle frame
       as 00 00 00 00. A standard receiver removes the B6AB31E0 pattern
       first, fails every cHEC and never delineates, and a testbench written
       from the same text would not notice.
     - critical
     - Every core header and idle frame is XORed with B6AB31E0 after the
       cHEC is computed, so an idle frame leaves as B6 AB 31 E0 (spec 6.1,
       6.2).
     - ``test=slot_move``, whose entering client's first frame is compared
       with B6 EF 39 A0 and B6 AB 31 E0 typed in from ITU-T G.7041
   * - R9
     - 1,770 SRAM inputs with a 50 ps hold at every corner, registers beside
       the pins and a macro clock tree spread over 165 ps need about five
       buffers each, 645 um2 or 8% of the standard-cell area. With scan
       shift and the crossings the total reaches about 13% against 10%.
     - high
     - SRAM clock pins join the leaf nets of their channel registers,
       ``wmask_in`` is tied, HB delay cells are allowed, and the 10% is
       shared as 3% SRAM inputs, 4% scan shift and 3% crossings (spec 15.2).
     - hold-buffer area script, by mode and corner
   * - R10
     - A 300 ps LVT tree with the test mux, a client gate and a synthesized
       gate in series reaches 360 to 450 ps at SS, and an RVT tree is over
       480 ps before any gate, against 350 ps.
     - high
     - Insertion is measured at SS. Trees use LVT or SLVT cells on M5 with a
       non-default rule, at most one gate stands below each mux, and each
       mux drives one strong buffer (spec 2.1, 15.2).
     - clock skew and insertion script, every corner
   * - R11
     - The period less uncertainty, setup, clock derate and derated
       clock-to-output leaves about 760 ps of logic per stage with RVT flops,
       not 850 ps, and 635 ps after a macro read, not 700 ps.
     - medium
     - Pipeline cuts are sized against 760 ps and 635 ps (spec 12).
     - placed timing run at SS
   * - R12
     - The channel registers (1,340 to 2,660 flops) and the read-return tree
       (about 900 cells) make the packet-buffer unit 2,240 to 3,560 cells,
       not 500. Idle power depends on those registers loading only on their
       own macro's access.
     - low
     - The unit is counted at 3,000 cells, and each channel register loads
       only on an access of its own macro (spec 13.2, 14).
     - cell count per unit at first synthesis, idle power from ``test=idle``
   * - S1
     - Credits granted against the free FIFO entries as a whole let quiet
       clients, whose fabric holds credits without sending, claim all 64
       entries, and a busy client then gets no credit.
     - high
     - Each client has a share of 6 beats granted and not yet read, 60 of
       the 64 entries for ten clients (spec 4.2, 11.2).
     - ``test=quiet_clients``
   * - S2
     - Even with up to 24 bytes in hand, back-to-back 65-byte frames need 5
       buffer reads for every 73 stream bytes (4.56 picks), so some pick
       still needs a second read.
     - high
     - A frame is started only when it can then be sent without a second
       read in any pick, and an idle frame is sent otherwise. This costs
       about 7 bytes per 65-byte frame out of 12 spare (spec 6.4, 11.3).
     - ``test=short_frames``, the model's encapsulator tests
   * - S3
     - Beats that arrive while the ``clk_cli`` root gate is closed are never
       registered, so they are neither stored nor counted as dropped. Their
       credits never return, and the client runs out of credits.
     - high
     - The ``cli_valid`` and ``cli_chan`` input registers, the ``held``
       counts and the drop logic are on the always-on part of ``clk_cli``
       (spec 4.3).
     - ``test=gate_closed``
   * - S4
     - A core reset while the ``clk_cli`` root gate is closed flushes only the
       read side of the crossing FIFO. The write side keeps its pointers, so
       after the reset the two sides disagree and stale entries are read.
     - high
     - The root gate is forced open while the core is in reset or flushing,
       and each side of the FIFO stays in flush until the other side's
       reset has ended (spec 2.2, 5.2).
     - ``test=gate_closed``
   * - S5
     - A client that leaves service stops starting frames, but the Cm that
       it announced for the current multiframe still takes data, so its
       staging runs dry and stale bytes reach the line.
     - high
     - The ``LEAVE`` state keeps the client scheduled, sending idle frames,
       until the announced Cm 0 takes effect (spec 8.7).
     - ``test=service``
   * - S6
     - The nominal Cm is 14,650 + 142/237, and no rule turned it into the
       integer sent each multiframe. Sending 14,650 every time runs the ODU2
       41 ppm slow, and 14,651 runs it 27 ppm fast, both outside the
       20 ppm of an ODU2.
     - medium
     - A fractional accumulator sends 14,651 in 142 of every 237
       multiframes, so the mean is exactly the nominal Cm (spec 8.5, 11.7).
     - ``test=workload`` (Cm sequence check), the model's Cm test

2. Runs and scripts
===================

The testbench runs are selected with the ``test`` plusarg. The runs and
scripts named above, and the two other bench runs, are given in the
following table.

=========================  ======================================================
Run                        Checks
=========================  ======================================================
``test=workload``          all clients at full rate, a request every cycle,
                           throughput and the Cm sequence, activity for power
``test=idle``              every client out of service, activity for idle power
``test=reset_core``        ``rst_core_n`` alone in mid-traffic, access after it
``test=reset_sweep``       each far reset alone, 20 pulses each at swept phases
                           of the receiving clock under traffic: credits back
                           to 6, rate after the release, DROPS, FRAMES and
                           DISCARDS within the windows the pulses allow; the
                           first ``rst_cli_n`` pulse meets a pending
                           drop-counter read and checks the release edges
``test=reset_ahb``         ``rst_ahb_n`` alone in mid-traffic, access after it
``test=errors``            errored, runt and oversize frames
``test=service``           a client leaving and re-entering service under load
``test=interleaved``       the interleaved slot map
``test=short_frames``      65-, 66-, 81- and 97-byte frames on every client
``test=slot_move``         slots of OFF clients released and moved while the
                           others run, then both enter service; the first
                           frame's core header and idle bytes against typed-in
                           values
``test=quiet_clients``     clients holding credits without sending
``test=gate_closed``       beats and a core reset while the root gate is closed
assertions                 staging overflow and underflow, in every run
``make xcheck``            four-state simulation, no unknown control output
                           after reset
hold-buffer script         hold-buffer area by mode and corner
skew and insertion script  clock skew and insertion delay at every corner
placed timing run          setup at SS after placement
=========================  ======================================================
