.. ===========================================================================
.. interface.rst : ports, protocols and registers of the mapper
.. ===========================================================================

===============================================
Kelowna-GMP transmit mapper interface reference
===============================================

1. Design
=========

Kelowna-GMP takes Ethernet frames for eight clients from a channelized
256-bit client bus, wraps each client's frames in GFP-F and then in its own
ODU2, and maps the ODU2s by GMP into the 80 tributary slots of one OPU4. The
line framer pulls the OPU4 one 16-byte word per request. Software controls
the block through a 32-bit AHB-Lite slave.

The mapping itself (GFP-F stream, ODU2 overhead, GMP and the OPU4
overhead) is specified in the Kelowna-GMP transmit mapper datasheet,
sections 6 to 8, and is not repeated here. The number of clients is the
parameter ``NUM_CLIENTS``, which accepts 8 to 10. The block is built with
its default of 8. ``NUM_CLIENTS`` is written N below, and client numbers run
from 0 to N - 1. The ports do not change with N, so ``cli_chan`` and
``cli_credit_chan`` are 4 bits wide and bit 3 of ``cli_credit_chan`` is 0
in the block as built.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has three mutually asynchronous functional clocks and one test
clock. They are listed in the following table.

=============  =========  ===================================================
Clock          Period     Ports timed on it
=============  =========  ===================================================
``clk_core``   1.000 ns   ``line_*``
``clk_cli``    2.000 ns   ``cli_*``
``hclk``       4.000 ns   ``ahb_*``
``scan_clk``   10.000 ns  ``scan_*``, and every port in the scan modes
=============  =========  ===================================================

2.2 Resets
----------

The three resets are active low and assert asynchronously. Each is
synchronized into its own domain, where it asserts at once and is released
on the second rising edge of that domain's clock after the port deasserts.
The logic of the two other domains sees it as given in the following table,
in rising edges of that logic's clock counted after the port asserts. A
synchronizer that resolves one edge late adds one edge.

=============================  ==========================================  ====  ===================================
Reset                          Logic that sees it                          From  Until
=============================  ==========================================  ====  ===================================
``rst_core_n``                 crossing FIFO write side (``clk_cli``)      1     both FIFO sides have left reset
``rst_core_n``                 credits and beat drops (``clk_cli``)        2     the core has left reset and the
                                                                                 FIFO flush is done
``rst_cli_n``                  crossing FIFO read side (``clk_core``)      1     both FIFO sides have left reset
``rst_cli_n``                  frames and their counts (``clk_core``)      3     edge 2 after the port deasserts
``rst_ahb_n``                  far ends of the register handshakes         3     edge 2 after the port deasserts
                               (``clk_core``, ``clk_cli``)
``rst_core_n``, ``rst_cli_n``  AHB slave (``hclk``)                        3     edge 4 after the port deasserts
=============================  ==========================================  ====  ===================================

The effect of each reset alone at the ports is given in the following table.

===============  ============================================================
Reset            Effect at the ports and registers
===============  ============================================================
``rst_core_n``   ``line_valid`` is 0 and ``line_data`` is zero until the
                 first ``line_frame_start`` after the reset. Every client
                 returns to ``OFF`` and re-enters service through ``CLEAR``
                 while its ``SERVICE`` bit is set. The TS map is kept.
                 ``STATE``, ``FRAMES_k``,
                 ``DISCARDS_k`` and ``CM_k`` return to 0. A credit can
                 still be returned at the first rising edge of ``clk_cli``
                 after the reset asserts, and the credits that the fabric
                 holds stay valid. Beats are dropped and counted in
                 ``DROPS_k`` from the one that the port samples at that
                 edge (section 4.3). Earlier beats still in the block are
                 lost without being counted. AHB accesses to the core
                 domain end with ERROR as given in section 6.3.
``rst_cli_n``    ``cli_credit_valid`` is 0. The fabric holds no credit
                 afterwards. ``DROPS_k`` returns to 0. A frame whose last
                 beat the core has processed by the second rising edge of
                 ``clk_core`` after the reset asserts is stored or
                 discarded as usual. A frame still open in the core at the
                 third edge is discarded and counted in ``DISCARDS_k``.
                 Beats still in the crossing FIFO, or read from it and not
                 yet processed, are lost without being counted. AHB reads
                 of ``DROPS_k`` end with ERROR as given in section 6.3.
``rst_ahb_n``    ``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY and
                 ``ahb_hrdata`` is 0. ``SERVICE`` returns to 0, so every
                 client leaves service by the normal sequence on its slots.
                 The TS map is kept. A pending access is
                 abandoned, and its acknowledge is never taken for a later
                 access.
===============  ============================================================

No reset clears the trail-trace RAM. Its content is undefined after power-up
and is kept across every reset.

2.3 Modes
---------

The block has three modes, which are given in the following table.
``scan_mode`` changes only while all three resets are asserted.

=================  =============  ===========  ==============================
Mode               ``scan_mode``  ``scan_en``  Clock of every register
=================  =============  ===========  ==============================
``func``           0              0            its functional clock
``scan_shift``     1              1            ``scan_clk``
``scan_capture``   1              free         ``scan_clk``
=================  =============  ===========  ==============================

In the scan modes each reset port drives its resets directly, without the
synchronizers.

3. Ports
========

Every input and output is registered at the boundary. The ports are listed
in the following table. The reset value of an output is the value it takes
from the first rising edge of its clock after its domain's reset asserts.

=========================  ===  =====  ==========  ==========  ===============================================
Port                       Dir  Width  Clock       Reset       Description
=========================  ===  =====  ==========  ==========  ===============================================
``clk_core``               in   1      \-          \-          core clock, 1.0 GHz
``rst_core_n``             in   1      async       \-          core reset, active low
``clk_cli``                in   1      \-          \-          client clock, 500 MHz
``rst_cli_n``              in   1      async       \-          client-side reset, active low
``hclk``                   in   1      \-          \-          AHB clock, 250 MHz
``rst_ahb_n``              in   1      async       \-          AHB reset, active low
``cli_valid``              in   1      clk_cli     \-          beat valid
``cli_chan``               in   4      clk_cli     \-          client number of the beat
``cli_sop``                in   1      clk_cli     \-          first beat of a frame
``cli_eop``                in   1      clk_cli     \-          last beat of a frame
``cli_mty``                in   5      clk_cli     \-          empty bytes of the last beat
``cli_err``                in   1      clk_cli     \-          frame errored, with ``cli_eop``
``cli_data``               in   256    clk_cli     \-          32 frame bytes, byte 0 in bits 255 to 248
``cli_credit_valid``       out  1      clk_cli     0           one credit returned
``cli_credit_chan``        out  4      clk_cli     \-          client of the credit, valid with
                                                               ``cli_credit_valid``
``line_req``               in   1      clk_core    \-          word request
``line_frame_start``       in   1      clk_core    \-          the request opens an OPU4 frame
``line_mfas``              in   8      clk_core    \-          MFAS of that frame
``line_data``              out  128    clk_core    0           OPU4 word, byte 0 in bits 127 to 120
``line_valid``             out  1      clk_core    0           ``line_data`` is valid
``ahb_hsel``               in   1      hclk        \-          slave select
``ahb_haddr``              in   12     hclk        \-          byte address
``ahb_htrans``             in   2      hclk        \-          transfer type
``ahb_hwrite``             in   1      hclk        \-          write
``ahb_hsize``              in   3      hclk        \-          transfer size
``ahb_hwdata``             in   32     hclk        \-          write data
``ahb_hready``             in   1      hclk        \-          bus ready
``ahb_hreadyout``          out  1      hclk        1           slave ready
``ahb_hresp``              out  1      hclk        0           ERROR response
``ahb_hrdata``             out  32     hclk        0           read data
``scan_clk``               in   1      \-          \-          test clock, 100 MHz
``scan_mode``              in   1      static      \-          test mode
``scan_en``                in   1      scan_clk    \-          shift enable
``scan_in``                in   16     scan_clk    \-          chain inputs
``scan_out``               out  16     scan_clk    0           chain outputs, 0 in the RTL and driven by the
                                                               chains in the netlist
=========================  ===  =====  ==========  ==========  ===============================================

Within a byte the most significant bit is sent first, and on every bus
byte 0 is the most significant byte.

4. Client bus
=============

4.1 Beats
---------

A beat is one ``clk_cli`` cycle with ``cli_valid`` 1. It carries 32 bytes of
one frame for client ``cli_chan``. ``cli_sop`` marks the first beat of a
frame and ``cli_eop`` the last, and a one-beat frame has both. On the last
beat ``cli_mty`` gives the empty bytes (0 to 31) at the end of the beat and
``cli_err`` marks a frame that the MAC found errored. Both are ignored on
other beats. A frame is the Ethernet MAC frame from destination address to
FCS, without preamble. Beats of one client arrive in order, and frames of
one client do not interleave.

4.2 Credits
-----------

One credit is one beat for one client. The fabric sends a beat for client
``k`` only while it holds a credit for ``k``, and each beat uses one credit.
``cli_credit_valid`` returns one credit for client ``cli_credit_chan`` in
each cycle in which it is 1. At most one credit is returned per cycle, round
robin over the clients that may be granted one. After ``rst_cli_n`` the
fabric holds no credit.

A credit for client ``k`` is granted only while all of the following hold:

* client ``k`` is in service (its ``SERVICE`` bit, synchronized to
  ``clk_cli``) and the credit logic does not see the core reset
  (section 2.2);
* the credits that the fabric holds for ``k`` plus the beats of ``k``
  written into the crossing FIFO and not yet read by the core are fewer
  than 6;
* client ``k`` is in ``FILL`` or ``RUN``, packet buffer ``k`` has at least
  12 free words and the descriptor queue has at least 3 free entries for
  ``k``, as last seen from ``clk_cli``. A client whose ``SERVICE`` bit is
  set again during ``LEAVE`` is therefore granted no credit until it has
  passed ``CLEAR``.

A client therefore never has more than 6 beats outstanding, and a beat sent
against a credit is never dropped for lack of space.

4.3 Drops and discards
----------------------

A beat is dropped and counted in ``DROPS_k`` when it arrives for a client out
of service, while the core is in reset, or after the beat that takes its
frame past byte 2,000. Each beat is judged against ``SERVICE`` and the core
reset at the first rising edge of ``clk_cli`` after the one at which the
port samples it (section 2.2). A beat without ``cli_sop`` while no frame of
its client is open is also dropped. Leaving service or a core reset closes
the client's open frame on the client side, so its later beats are dropped
as beats without ``cli_sop``. A dropped beat is taken off the count of
credits that the fabric holds, so a client never deadlocks on credits.

A frame is stored and counted in ``FRAMES_k`` when it ends without
``cli_err`` and is 64 to 2,000 bytes long. It is discarded and counted in
``DISCARDS_k`` when it ends with ``cli_err``, is shorter than 64 bytes, or
is longer than 2,000 bytes. A beat with ``cli_sop`` while a frame of its
client is open closes the open frame as errored first. A good frame that
ends while its client is leaving service (``LEAVE``, ``DRAIN`` or ``OFF``)
is refused and also counted in ``DISCARDS_k``, while a frame whose first
beat is killed by the client's ``CLEAR`` state is counted in neither
register, and its beats are not counted in ``DROPS_k`` either.

5. Line framer
==============

5.1 Requests and latency
------------------------

Each cycle with ``line_req`` 1 requests one 16-byte OPU4 word. The framer
requests each OPU4 row as 239 words, word 0 holding columns 1 to 16 and words
1 to 238 holding columns 17 to 3,824. ``line_frame_start`` is 1 with the
request for word 0 of row 1, and ``line_mfas`` carries the MFAS of that
frame in the same cycle. The position counter restarts on each
``line_frame_start`` and otherwise advances by one word per request.

The latency is fixed. Its timing is given in the following table for a
request sampled at rising edge ``t`` of ``clk_core``.

==============================================  ===============================
Event                                           Edge of ``clk_core``
==============================================  ===============================
``line_req`` (with ``line_frame_start`` and     sampled at ``t``
``line_mfas``) sampled
``line_valid`` and ``line_data`` of that word   driven from ``t + 6``
framer samples them                             ``t + 7``
==============================================  ===============================

A request driven in cycle ``n`` is therefore answered in cycle ``n + 7``.
``line_valid`` is 0 in every cycle that does not follow a request by exactly
7 cycles. Requests may come in any cycles, including every cycle.

5.2 Start after reset
---------------------

After ``rst_core_n`` the OPU4 position is unknown. ``line_valid`` stays 0 and
``line_data`` stays zero until 7 cycles after the first request with
``line_frame_start``, and requests before it get no word. The OMFI is 0 in
that first frame. A client that starts, after a reset or on entering service,
carries Cm = 0 (all stuff). At the first multiframe boundary with 32 or more
bytes in its staging buffer it announces a nonzero Cm, which takes effect at
the next multiframe boundary.

6. AHB-Lite slave
=================

6.1 Transfers
-------------

An address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or
SEQ) and ``ahb_hready`` are 1 and ``ahb_hreadyout`` is 1. IDLE and BUSY
transfers get OKAY with no wait state. The slave decodes 4 KB of
``ahb_haddr``. Only 32-bit transfers (``ahb_hsize`` = 2) to word-aligned
addresses are served, and ``ahb_hwdata`` is taken in the first cycle of the
data phase. Transfers are served one at a time, in bus order, so a later
transfer never overtakes an earlier one.

Registers in ``hclk`` answer with no wait state, and a read that follows a
write to ``SERVICE`` in the next address phase returns the new value.
Accesses to registers in the core or client domain, and to the trail-trace
RAM, use a handshake with that domain and insert wait states
(``ahb_hreadyout`` 0, ``ahb_hresp`` OKAY). Writes to read-only registers and
word transfers to unused addresses also answer with no wait state, whatever
the state of the other domains. Outside its own data phases the slave
drives ``ahb_hreadyout`` 1 and ``ahb_hresp`` OKAY.

6.2 Wait states
---------------

The number of wait states of a handshake depends on the phase of the three
clocks. The ranges at the nominal clock frequencies are given in the
following table.

==========================================  ====================
Access                                      Wait states
==========================================  ====================
``ID``, ``CONFIG``, ``SERVICE``, unused     0
address, write to a read-only register
read of ``STATE``, ``TSMAPi``,              5 to 7
``FRAMES_k``, ``DISCARDS_k``, ``CM_k``
write of ``TSMAPi``                         6 to 8
read or write of the trail-trace RAM        6 to 10 (11 with N of 9 or 10)
read of ``DROPS_k``                         6 to 8
ERROR at the address phase (section 6.3)    1, then the last ERROR cycle
==========================================  ====================

The upper values occur when a synchronizer resolves one edge late or when a
handshake follows another to the same domain before its acknowledge has
fallen. The frame builder reads the trail-trace RAM only for word 0 of
row 3 of each client's ODU2 frame, one cycle per client, so an AHB access
to the RAM waits for at most N consecutive ``clk_core`` cycles. This adds
up to two wait states, or three with N of 9 or 10.

6.3 ERROR response
------------------

An ERROR takes two cycles: ``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then
``ahb_hreadyout`` 1 with ``ahb_hresp`` 1. A new address phase may be taken in
the second cycle. The cases that end with ERROR are given in the following
table.

==============================================  ==============================
Case                                            Effect of the transfer
==============================================  ==============================
``ahb_hsize`` other than 2, at any address      none
``ahb_haddr[1:0]`` not 0, at any address        none
core-domain access while ``rst_core_n`` is      none
asserted or during its release (section 6.5)
core-domain access pending when ``rst_core_n``  a ``TSMAPi`` or trail-trace RAM
asserts, unless acknowledged first              write may or may not have been
                                                made
``DROPS_k`` read while ``rst_cli_n`` is         none
asserted, during its release, or when it
asserts while the read is pending, unless
acknowledged first
``TSMAPi`` write refused by the slot-map rule   none
(section 7.3)
==============================================  ==============================

A transfer of the wrong size or alignment ends with ERROR after one wait
state. The slave sees a core or client reset from the third rising edge of
``hclk`` after the port asserts (section 2.2). An access to that domain
taken while the slave sees the reset ends with ERROR after one wait state,
and one taken at the first or second edge ends with ERROR after three. A
pending access starts its ERROR response at the third edge, unless its
acknowledge reaches the slave first. It then ends with OKAY at the second
or third edge, its access made before the reset. A refused ``TSMAPi`` write
starts its ERROR response when its handshake ends.

6.4 Handshakes with the core and client domains
-----------------------------------------------

Each of the two far domains has one four-phase handshake with the slave. The
slave holds the address, the write data, the access type and the
``SERVICE`` bits in ``hclk`` registers, then raises a request line. The far
end sees the request through a two-flop synchronizer, loads those operands
into its own registers, performs the access, loads the result into a
capture register and raises its acknowledge. The slave sees the acknowledge
through a two-flop synchronizer, takes the read data from the capture
register, ends the data phase and drops the request. The far end drops its
acknowledge when it sees the request low.

Two rules keep an acknowledge with the access it belongs to. The far end
serves a request only after it has seen the request line low since its last
acknowledge or its last reset, so a request abandoned by a reset is never
served late. The slave raises a request only after it has seen the
acknowledge low, so an acknowledge left from before ``rst_ahb_n`` never
completes a new access. The far end of each handshake is held in reset by
``rst_ahb_n`` as well as by its own domain's reset.

The counters and ``STATE`` are sampled in one cycle of their own clock while
the access is pending. A read of the trail-trace RAM returns the word read
in the cycle that the frame builder grants. A ``TSMAPi`` write reads the old
word, applies the slot-map rule and writes the new word in three
consecutive ``clk_core`` cycles.

6.5 Release after a reset
-------------------------

An address phase taken soon after a reset deasserts is served as given in
the following table, where edges are counted as rising edges of ``hclk``
after the reset port deasserts.

==============  ===  ==========================================  ================
Reset           n    Address phases at edges 1 to n              From edge n + 1
==============  ===  ==========================================  ================
``rst_ahb_n``   2    ignored, the data phase completes with      served normally
                     OKAY and no effect
``rst_core_n``  4    a core-domain access ends with ERROR        served normally
``rst_cli_n``   4    a ``DROPS_k`` read ends with ERROR          served normally
==============  ===  ==========================================  ================

A bus master must therefore start its first transfer no earlier than the
third rising edge of ``hclk`` after ``rst_ahb_n`` deasserts. After
``rst_ahb_n`` alone, an access to another domain is served normally from that
edge, since the far ends of the handshakes are released on the second rising
edge of ``clk_core`` and ``clk_cli`` after the port deasserts.

7. Registers
============

7.1 Map
-------

The register map is given in the following table. The reset column gives
the value after the reset named in the domain column, or after ``rst_ahb_n``
for ``SERVICE``. ``TSMAPi`` takes its reset value only while ``rst_core_n``
and ``rst_ahb_n`` are asserted together (section 7.3).

===========  ============  ======  ======  ===========  ====================================
Address      Name          Domain  Access  Reset        Content
===========  ============  ======  ======  ===========  ====================================
0x000        ID            hclk    RO      0x4B474D50   block identifier
0x004        CONFIG        hclk    RO      N            number of client contexts
0x008        SERVICE       hclk    RW      0x00000000   service request per client
0x00C        STATE         core    RO      0x00000000   service state per client
0x100+4i     TSMAPi        core    RW      0xFFFFFFFF   owners of slots 8i + 1 to 8i + 8,
                                                        i = 0 to 9
0x200+16k    DROPS_k       cli     RO      0x00000000   beats dropped for client k
0x204+16k    FRAMES_k      core    RO      0x00000000   frames stored for client k
0x208+16k    DISCARDS_k    core    RO      0x00000000   frames discarded for client k
0x20C+16k    CM_k          core    RO      0x00000000   Cm of client k
0x400+4w     TTI           core    RW      undefined    trail-trace RAM word w, w = 0 to 255
===========  ============  ======  ======  ===========  ====================================

The unused addresses are 0x010 to 0x0FC, 0x128 to 0x1FC, 0x200 + 16N to
0x3FC and 0x800 to 0xFFC. A read of an unused address returns 0 and a write
to it is ignored, both with OKAY and no wait state. A write to a read-only
register is ignored in the same way.

7.2 Fields
----------

The fields are given in the following table. Bits not listed read 0 and
ignore writes.

=============  ===========  =============  =====================================================
Register       Bits         Field          Description
=============  ===========  =============  =====================================================
ID             31:0         ID             0x4B474D50
CONFIG         31:0         CLIENTS        ``NUM_CLIENTS``
SERVICE        N-1:0        SERVICE        bit k: client k is to be in service
STATE          N-1:0        ACTIVE         bit k: client k is not ``OFF``
STATE          16+N-1:16    RUN            bit k: client k is in ``RUN``
TSMAPi         4j+3:4j      SLOT           owner of slot 8i + j + 1 (j = 0 to 7), 0xF for none
DROPS_k        15:0         COUNT          dropped beats, modulo 2^16
FRAMES_k       15:0         COUNT          stored frames, modulo 2^16
DISCARDS_k     15:0         COUNT          discarded frames, modulo 2^16
CM_k           13:0         CURRENT        Cm in effect
CM_k           29:16        NEXT           Cm announced for the next multiframe
TTI            31:0         TRACE          four trail-trace bytes, byte 0 in bits 31 to 24
=============  ===========  =============  =====================================================

``DROPS_k`` is cleared by ``rst_cli_n``. ``FRAMES_k``, ``DISCARDS_k``,
``CM_k`` and ``STATE`` are cleared by ``rst_core_n``, and ``FRAMES_k`` and
``DISCARDS_k`` also by the client's ``CLEAR`` state. The service states are
described in the Kelowna-GMP transmit mapper datasheet, section 8.7.

7.3 Slot map
------------

``TSMAPi`` holds the owners of slots ``8i + 1`` to ``8i + 8``, four bits
each. Each client in service owns exactly 8 slots, in any pattern. The core
keeps the only copy of the map. It is updated in one ``clk_core`` cycle by
each accepted write, and reads return it. It is cleared to 0xF in every
entry only while ``rst_core_n`` and ``rst_ahb_n`` are asserted together, as
at power-up, and survives either reset alone.

A write is refused with ERROR, and changes nothing, in either of the
following cases:

* it changes the owner of a slot, and the old or the new owner has its
  ``SERVICE`` bit set or is not ``OFF``;
* it writes an owner value from N to 14 into any slot.

A write that changes no owner is accepted whatever the service state.
``SERVICE`` is checked as it stands in ``hclk``, including a write to it in
the preceding data phase, and ``STATE.ACTIVE`` as it stands in the core one
``clk_core`` cycle before the map is written.

7.4 Trail-trace RAM
-------------------

The trail-trace RAM holds 64 bytes for each client. Client ``k``'s byte
``n`` (0 to 63) is byte ``n mod 4`` of word ``16k + n / 4``, which is read and
written at address ``0x400 + 64k + 4 x (n / 4)``, byte 0 being bits 31 to 24.
Words 16N to 255 are not read by the frame
builder but can be written and read. The frame builder reads byte
``MFAS mod 64`` of a client when it builds row 3 of that client's ODU2
frame. An AHB access uses a RAM cycle that the frame builder leaves free.

8. Where requests meet
======================

The outcome wherever two requests can meet on one address or resource is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Packet-buffer read and write to the same buffer in one cycle
     - The read is served first and the write waits.
   * - Descriptor read and write in one cycle
     - The read is served first and the write waits.
   * - AHB access to the trail-trace RAM and a frame-builder read in one cycle
     - The frame builder is served first, and the AHB access waits for a free
       cycle.
   * - AHB write to a trail-trace word and the frame builder's use of that
       word
     - The frame builder sends the old or the new byte, and the order is free.
       Every later read of the word returns the new value.
   * - ``TSMAPi`` write that changes a slot whose old or new owner is in
       service
     - Refused with ERROR, nothing changes (section 7.3).
   * - ``TSMAPi`` write that changes only slots of clients that are ``OFF``
       and out of service
     - Accepted. The lane plan and the PSI use the new map from the next
       ``clk_core`` cycle, so the frame in which the MSI bytes change is free.
   * - ``SERVICE`` write in the data phase before a ``TSMAPi`` write
     - The map write is checked against the new ``SERVICE`` value.
   * - ``SERVICE`` written while a client is in ``CLEAR``, ``FILL``,
       ``LEAVE`` or ``DRAIN``
     - The client's state machine follows the latest synchronized value at
       its next decision.
   * - Trail-trace RAM written while its client is in service
     - Accepted, with the order against the frame builder free as above.
   * - Counter or ``STATE`` read and a change of that value in the same
       cycle
     - The read returns the value before or after the change, and the order
       is free.
   * - Credit return and ``rst_cli_n``
     - No credit is returned in the cycle after ``rst_cli_n`` asserts or while
       it is asserted.
   * - Credit return and ``rst_core_n``
     - The credits that the fabric holds stay valid. No credit is granted
       while the credit logic sees the core reset (section 2.2).
   * - AHB access pending and a reset of its far domain
     - ERROR, or OKAY if its acknowledge reaches the slave first
       (section 6.3).
   * - AHB access pending and ``rst_ahb_n``
     - The access is abandoned. A pending ``TSMAPi`` or trail-trace RAM
       write may or may not have been made. The map itself is cleared only
       when ``rst_core_n`` and ``rst_ahb_n`` are asserted together, so it
       survives ``rst_ahb_n`` alone (section 7.3).

9. Integration
==============

* ``rst_cli_n`` must also clear the fabric's credit state, since the mapper
  forgets every credit that the fabric holds.
* The fabric keeps the credits that it holds for a client across changes of
  the client's ``SERVICE`` bit.
* The framer must not request words before its first ``line_frame_start``.
  Such requests give ``line_valid`` 0.
* The AHB master must leave two rising edges of ``hclk`` after ``rst_ahb_n``
  deasserts before its first address phase (section 6.5).
* Software sets a client's slots in the TS map before it sets the client's
  ``SERVICE`` bit, and changes them only after ``STATE`` shows the client
  ``OFF``.
