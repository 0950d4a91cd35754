.. ===========================================================================
.. spec.rst : Kelowna-GMP transmit mapper specification
.. ===========================================================================

=====================================
Kelowna-GMP transmit mapper datasheet
=====================================

1. Design
=========

Kelowna-GMP maps eight 10GbE clients into one OPU4. Ethernet frames
arrive on a channelized 256-bit client bus, are stored per client, wrapped in
GFP-F, carried in one ODU2 per client and mapped by GMP into eight of the 80
tributary slots of the OPU4. The line framer pulls the OPU4 one 16-byte word
per request and receives each word exactly 7 core cycles after its request.

The block is one level, ``kelowna_gmp``, implemented flat in ASAP7 with
``NUM_CLIENTS`` + 6 SRAM macros. The number of client contexts is the
top-level parameter ``NUM_CLIENTS``, which accepts 8 to 10. The block is
built with its default of 8, the count nearest the planned cell count at the
first synthesis, and so has eight packet buffers and 14 macros. Counts of
clients, buffers and gates below scale with ``NUM_CLIENTS``. The rates and
depths of section 11 are derived for ten clients, the largest build, with
the figures for eight where they differ.
Client numbers run from 0 to ``NUM_CLIENTS`` - 1.

Byte order is the transmission order throughout. On every bus the first
byte is the most significant byte, so byte 0 of ``cli_data`` is
``cli_data[255:248]`` and byte 0 of ``line_data`` is ``line_data[127:120]``.
Within a byte the most significant bit is sent first.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The following table lists the clocks. The three functional clocks are
mutually asynchronous.

=============  =========  ====================================================
Clock          Period     Registers on it
=============  =========  ====================================================
``clk_core``   1.000 ns   crossing-FIFO read side, buffer manager, packet
                          buffers, descriptor queue, scheduler, encapsulator,
                          frame builder, staging, GMP engine, crossbar
``clk_cli``    2.000 ns   client input stage, crossing-FIFO write side,
                          credit return
``hclk``       4.000 ns   AHB-Lite slave and register file
``scan_clk``   10.000 ns  every register, in ``scan_shift`` and
                          ``scan_capture``
=============  =========  ====================================================

Each functional root passes a test clock mux (``kgmp_clock_mux``) that selects
``scan_clk`` while ``scan_mode`` is 1. Clock gates are ``kgmp_clock_gate``
instances (ASAP7 ICG cells) whose test enable is ``scan_en``.

* One gate at the root of ``clk_cli`` stops the client side when it has no
  work. Its enable is computed on the ungated ``clk_cli`` root (section 4.5).
* One gate per client heads that client's branch of ``clk_core``. The branch
  carries the client's encapsulator context, frame-builder context, staging
  buffer, GMP state and crossbar read pointer. The gate is open while the
  client is in any service state other than ``OFF`` (section 8.7).

At most one gate stands in series below the test mux on ``clk_core`` and
``clk_cli``. Synthesis adds fine-grained gates on enabled register banks only
in the shared ``clk_core`` logic and in ``hclk``.

2.2 Resets
----------

Each reset port is active low and asserts asynchronously. It is synchronized
into its own domain by ``kgmp_reset_sync``, whose two flops are the only flops
with an asynchronous reset. Every other register is reset synchronously from
the synchronized reset, or not at all. In the scan modes the synchronizer
output is replaced by the port itself.

Every gate is forced open while its domain's reset is asserted and while a
flush or context clear that it carries is in progress, because registers
behind a closed gate cannot take a synchronous reset.

Each domain's reset also reaches the two other domains. It resets their
sides of the crossing FIFO at once, through a ``kgmp_reset_sync`` that
asserts with the port. Logic that decides on another domain's reset without
being reset by it (credits and beat drops on ``clk_cli``, frame roll-back
and counts on ``clk_core``, the far ends of the register handshakes) takes
it through a two-flop synchronizer on its own clock, so that all of its
registers see the reset from the same edge, the third rising edge after the
port asserts, and are released on the second after the port deasserts.
Credits and beat drops also stop with the FIFO write-side flush, so they see
``rst_core_n`` from the second edge until the flush is done. The AHB slave
decides on a core or client reset from the third rising edge of ``hclk``.
A synchronizer that resolves one edge late adds one edge. The timing at the
ports is given in the interface reference, section 2.2. The effect of each
reset alone is given in the following table.

===============  ============================================================
Reset            Effect
===============  ============================================================
``rst_core_n``   Clears the core: packet-buffer pointers, descriptor queue,
                 scheduler, every client context and the OPU4 position. The
                 crossing FIFO is flushed on both sides (the ``clk_cli`` root
                 gate is forced open for the write-side flush). Every client
                 returns to ``OFF`` and re-enters service through ``CLEAR``
                 while its ``SERVICE`` bit is set. The core copy of the TS
                 map is kept (section 9.3). Beats that arrive while the
                 core is in reset are dropped and counted, and the credits
                 held by the fabric stay valid. ``line_valid`` is 0 and
                 ``line_data`` is zero until the first ``line_frame_start``.
                 A pending AHB access to the core ends with ERROR unless
                 its acknowledge reaches the slave first.
``rst_cli_n``    Clears the client side: input registers, held-credit counts,
                 drop counters and the FIFO write side. The fabric clears its
                 own credit state with the same reset (section 16). The FIFO
                 read side is flushed. From the third ``clk_core`` edge each
                 frame still open in the buffer manager is rolled back and
                 counted once as a discard, while a frame whose last beat
                 was processed before then is kept. A pending AHB read of a
                 drop counter ends with ERROR unless its acknowledge reaches
                 the slave first.
``rst_ahb_n``    Clears the register file to its reset values, so every
                 ``SERVICE`` bit becomes 0 and every client leaves service by
                 the normal sequence. A pending handshake is aborted and its
                 late acknowledge is ignored. A map or trail-trace write
                 pending when the reset asserts may or may not be made.
===============  ============================================================

``cli_credit_valid`` is 0 from the first ``clk_cli`` edge after ``rst_cli_n``
asserts, and from the second after ``rst_core_n`` asserts, until both sides
have left reset and the FIFO flush is done. ``ahb_hreadyout`` is 1 and
``ahb_hresp`` is OKAY while ``rst_ahb_n`` is asserted. An AHB access to a
register or RAM in a domain that is in reset ends with the two-cycle ERROR
response.

2.3 Modes
---------

The following table lists the modes.

=================  ===============  ===========  ===========================
Mode               ``scan_mode``    ``scan_en``  Clock of every register
=================  ===============  ===========  ===========================
``func``           0                0            its functional clock
``scan_shift``     1                1            ``scan_clk``
``scan_capture``   1                free         ``scan_clk``
=================  ===============  ===========  ===========================

``scan_mode`` changes only while all three resets are asserted. The flow
times one merged constraint set with ``scan_mode`` and ``scan_en`` left free.

3. Ports
========

Every input and output is registered at the boundary. The ports are listed in
the following table.

=========================  ===  =====  ==========  ==========================
Port                       Dir  Width  Clock       Description
=========================  ===  =====  ==========  ==========================
``clk_core``               in   1      \-          core clock, 1.0 GHz
``rst_core_n``             in   1      async       core reset
``clk_cli``                in   1      \-          client clock, 500 MHz
``rst_cli_n``              in   1      async       client-side reset
``hclk``                   in   1      \-          AHB clock, 250 MHz
``rst_ahb_n``              in   1      async       AHB reset
``cli_valid``              in   1      clk_cli     beat valid
``cli_chan``               in   4      clk_cli     client number of the beat
``cli_sop``                in   1      clk_cli     first beat of a frame
``cli_eop``                in   1      clk_cli     last beat of a frame
``cli_mty``                in   5      clk_cli     empty bytes of the last beat
``cli_err``                in   1      clk_cli     frame errored (with eop)
``cli_data``               in   256    clk_cli     32 frame bytes
``cli_credit_valid``       out  1      clk_cli     one credit returned
``cli_credit_chan``        out  4      clk_cli     client of the credit
``line_req``               in   1      clk_core    word request
``line_frame_start``       in   1      clk_core    request opens an OPU4 frame
``line_mfas``              in   8      clk_core    MFAS of that frame
``line_data``              out  128    clk_core    OPU4 word
``line_valid``             out  1      clk_core    ``line_data`` is valid
``ahb_hsel``               in   1      hclk        slave select
``ahb_haddr``              in   12     hclk        byte address
``ahb_htrans``             in   2      hclk        transfer type
``ahb_hwrite``             in   1      hclk        write
``ahb_hsize``              in   3      hclk        transfer size
``ahb_hwdata``             in   32     hclk        write data
``ahb_hready``             in   1      hclk        bus ready
``ahb_hreadyout``          out  1      hclk        slave ready
``ahb_hresp``              out  1      hclk        ERROR response
``ahb_hrdata``             out  32     hclk        read data
``scan_clk``               in   1      \-          test clock, 100 MHz
``scan_mode``              in   1      static      test mode
``scan_en``                in   1      scan_clk    shift enable
``scan_in``                in   16     scan_clk    chain inputs
``scan_out``               out  16     scan_clk    chain outputs
=========================  ===  =====  ==========  ==========================

The scan outputs are tied low in the RTL and driven by the chains that the
flow stitches.

4. Client bus and credits
=========================

4.1 Beats
---------

A beat carries 32 bytes of one frame for one client. ``cli_sop`` marks the
first beat of a frame and ``cli_eop`` the last; a one-beat frame has both.
On the last beat, ``cli_mty`` gives the number of empty bytes (0 to 31) at
the end of the beat, and ``cli_err`` marks a frame that the MAC found
errored. ``cli_mty`` and ``cli_err`` are ignored on other beats. A frame is
the Ethernet MAC frame from destination address to FCS, without preamble.

The fabric sends a beat for client ``k`` only while it holds a credit for
``k``, and each beat uses one credit. Beats of one client arrive in order and
frames of one client do not interleave.

4.2 Credits
-----------

One credit is one beat for one client. ``cli_credit_valid`` returns one
credit for client ``cli_credit_chan`` in each cycle in which it is 1. After
``rst_cli_n`` the fabric holds no credit.

For each client the always-on part of the client side counts the credits
held by the fabric (``held``) and the beats written into the crossing FIFO
and not yet read by the core (``queued``). A credit for client ``k`` is
granted only while all of the following hold:

* client ``k`` is in service (its ``SERVICE`` bit, synchronized to
  ``clk_cli``) and the credit logic does not see the core reset
  (section 2.2);
* ``held + queued`` is below 6, the client's share of the crossing FIFO
  (8 x 6 = 48 of its 64 entries as built, 60 with ten clients);
* ``space_ok[k]`` from the core, synchronized to ``clk_cli``, is 1.

The core sets ``space_ok[k]`` while client ``k`` is in ``FILL`` or ``RUN``
(section 8.7), packet buffer ``k`` has at least 12 free words and the
descriptor queue has at least 3 free entries for ``k``. Words and entries
are counted as used from the cycle in which the core reads the beat that
needs them from the crossing FIFO, and ``space_ok[k]`` crosses to
``clk_cli`` no later than the read pointer that frees that beat's entry. Since
at most 6 beats of a client are ever outstanding, 6 beats need at most 12
words, and 6 consecutive beats close at most 3 frames that need a
descriptor, a stale ``space_ok`` never lets a beat arrive without room for
it. The crossing FIFO therefore never overflows and an accepted frame is
never dropped for lack of space.

Grants are made round robin over the eligible clients, one per ``clk_cli``
cycle.

4.3 Dropped beats
-----------------

A beat is dropped, counted in the client's drop counter and taken off its
``held`` count when it arrives for a client out of service, while the core
side is in reset, or after the beat that takes its frame past byte 2,000
(section 4.4). The ``cli_valid`` and
``cli_chan`` input registers and the ``held`` and drop logic are on the
always-on part of ``clk_cli``, so beats are counted while the root gate is
closed.

4.4 Frames discarded
--------------------

A frame is discarded by rewinding the packet-buffer write pointer when it
ends with ``cli_err``, when it is shorter than 64 bytes (a runt), or when it
is longer than 2,000 bytes. The beat that takes an oversize frame past byte
2,000 is forwarded as the frame's last beat with its error flag set; the
remaining beats of that frame are dropped on the client side and their
credits return. A beat with ``cli_sop`` while a frame is open closes the
open frame as errored first. A beat without ``cli_sop`` while no frame is
open is dropped.

4.5 Root gate of ``clk_cli``
----------------------------

The root gate is open while any of the following holds: ``rst_cli_n`` or
``rst_core_n`` is asserted (through its ``kgmp_reset_sync`` on ``clk_cli``),
the FIFO write side is flushing, any client is in service, or ``queued`` is
not zero for some client.

5. Data path
============

5.1 Units
---------

Data flows from west to east. The units are listed in the following table.

==========================  ==========  =======================================
Module                      Clock       Function
==========================  ==========  =======================================
``kgmp_ingress``            clk_cli     input registers, credit grants, drops
``kgmp_cdc_fifo``           both        64-entry crossing FIFO, Gray pointers
``kgmp_buffer_manager``     clk_core    FIFO read, packet writes, descriptors
``kgmp_packet_buffers``     clk_core    eight 256x128 buffers, read return tree
``kgmp_descriptor_queue``   clk_core    64x28 descriptor RAM, 6 per client
``kgmp_scheduler``          clk_core    picks one client per cycle
``kgmp_encapsulator``       clk_core    GFP-F stream, x^43+1 scrambler
``kgmp_frame_builder``      clk_core    ODU2 overhead, BIP-8, trail trace RAM
``kgmp_staging``            clk_core    48 bytes of ODU2 stream per client
``kgmp_gmp_engine``         clk_core    OPU4 position, lane plan, Cm, service
``kgmp_crossbar``           clk_core    read pointers, 16-lane byte select
``kgmp_ahb_regs``           hclk        AHB-Lite slave, registers, handshakes
``kgmp_clock_reset``        all         muxes, gates, reset synchronizers
==========================  ==========  =======================================

5.2 Ingress and crossing
------------------------

The crossing FIFO holds 64 entries of 256 data bits in four
``fakeregfile_64x64`` macros (64 bits each, written on ``clk_cli``, read on
``clk_core``) and 12 sideband bits per entry in flops (client 4, sop, eop,
mty 5, err). Its 7-bit pointers cross in Gray code through two-flop
synchronizers. The core reads at most one entry every two core cycles, so
the write side sees the read pointer advance by at most one entry per
``clk_cli`` cycle on average; it walks its own copy of the read pointer one
entry per cycle behind the synchronized one and takes each freed entry's
client off its ``queued`` count.

Each side of the FIFO is flushed while its own reset is asserted and stays
in flush until the other side's reset, synchronized into its domain, has
ended. A reset of either domain therefore empties both sides, and neither
side accepts an entry while the other may still hold stale pointers.

5.3 Packet buffers and descriptors
----------------------------------

Each client has one single-port 256 x 128-bit buffer used as a ring of 256
words. A frame starts on a word boundary, and byte ``i`` of a frame is byte
``i mod 16`` of word ``start + i / 16``. One FIFO entry becomes two writes
(one when the last beat has 16 or fewer bytes). A read for the encapsulator
takes priority over a write to the same buffer. Read data are valid exactly 3
cycles after the read request.

At the last beat of a good frame the buffer manager writes a descriptor,
``{start[7:0], length[10:0]}`` in bits 18 to 0 (bits 27 to 19 are 0), into
the client's next entry of the descriptor RAM. Client ``k`` owns entries
``6k`` to ``6k + 5``, used as a ring. A descriptor read takes priority over a
descriptor write; the write waits in the buffer manager. Read data are valid
exactly 2 cycles after the read request. The client's free words and free
entries give ``space_ok[k]`` (section 4.2).

5.4 Scheduler and shared pipeline
---------------------------------

The encapsulator and frame builder form one shared pipeline that builds one
16-byte ODU2 word per cycle for the client that the scheduler picks. A pick
in cycle ``P`` writes its word into the client's staging buffer in cycle
``P + 7``.

A client is eligible while its service state allows scheduling (section
8.7), it was not picked in the previous 7 cycles, and its staged bytes plus
16 for each word in flight are at most 32. The scheduler picks the eligible
client with the fewest such bytes (the lowest client number on a tie) and
issues nothing when none is eligible. Since staging holds 48 bytes, no
staging buffer can overflow.

Each pick reads at most one word from the client's packet buffer.

5.5 Staging, GMP engine and crossbar
------------------------------------

Each client's staging buffer holds 48 bytes of its ODU2 stream as three
16-byte slots. The GMP engine plans each requested word (the owner and the
data or stuff type of each of its 16 lanes) and the crossbar takes each
client's data bytes from its staging buffer in order, lowest lane first. Only
the read-pointer update is inside a one-cycle loop.

The request-to-data latency is 7 core cycles, one register stage each:

===  ====================================================  ==============
No.  Stage                                                 Unit
===  ====================================================  ==============
1    request register                                      GMP engine
2    OPU4 position (row, word, slot group, OMFI)           GMP engine
3    slot lookup (lane owners, entity starts, JC and PSI)  GMP engine
4    lane plan (data or stuff per lane)                    GMP engine
5    data count per client and rank per lane               crossbar
6    read-pointer update and staging rotation              crossbar
7    lane select into the output register                  crossbar
===  ====================================================  ==============

``line_req`` is driven in cycle ``n`` and sampled at the clock edge that
ends it. ``line_valid`` and ``line_data`` for that request are driven in
cycle ``n + 7``, from the output register loaded at the sixth edge after the
request was sampled, and the framer samples them at the edge that ends cycle
``n + 7``. The pointer loop holds only the addition of the registered count
to the read pointer modulo 48.

6. GFP-F encapsulation
======================

This section gives the GFP-F stream as the encapsulator builds it for each
client. The rules follow ITU-T G.7041. The frame layout and the mapping of an
Ethernet frame into it are also shown in "Data Transport Applications Using
GFP" (section "Ethernet over SONET/SDH", figures 3 and 4).

6.1 Client frames
-----------------

Each Ethernet frame of ``L`` bytes (64 to 2,000) becomes one GFP client data
frame of ``L + 8`` bytes:

=========  =====  ==========================================================
Field      Bytes  Value
=========  =====  ==========================================================
PLI        2      ``L + 4``
cHEC       2      CRC-16 of the two PLI bytes
Type       2      0x0001 (PTI 000, PFI 0, EXI 0000, UPI 0x01)
tHEC       2      CRC-16 of the two type bytes, 0x1021
Payload    ``L``  the Ethernet frame, destination address first
=========  =====  ==========================================================

The CRC-16 has the generator x^16 + x^12 + x^5 + 1, an initial value of 0, no
final inversion, and processes each byte most significant bit first.

The four core-header bytes are XORed with B6 AB 31 E0 after the cHEC is
computed. A 64-byte frame therefore starts with the core header 00 44 08 40
before the XOR and B6 EF 39 A0 on the line.

6.2 Idle frames
---------------

An idle frame is a core header with PLI 0 and cHEC 0, which leaves as
B6 AB 31 E0. Idle frames fill the stream whenever no frame can be started.
An idle frame may span two ODU2 words.

6.3 Payload scrambling
----------------------

The payload area (type, tHEC and payload) passes a self-synchronous x^43 + 1
scrambler: ``out[n] = in[n] XOR out[n - 43]`` over the bits of the payload
areas in transmission order. Core headers and idle frames bypass it and do
not advance it, so its state carries from one frame's payload area to the
next. Each client has its own scrambler, whose 43 bits are zero after a
context clear.

6.4 Frame starts
----------------

Frames are sent whole and back to back with zero or more idle frames
between them. A frame is started only when its descriptor is in hand, its
client is allowed to start frames (section 8.7), and its bytes can follow
its headers without a second buffer read in any pick; otherwise an idle frame
is sent. Each pick reads at most one buffer word, so a word that holds the
end of one frame and the start of the next draws that next frame's first
bytes from a word read in an earlier pick.

With 65-byte frames a frame takes 5 buffer words but only 73 stream bytes
(4.56 words), so back-to-back short frames cannot follow each other without
gaps. The idle frames that the start rule inserts use the spare stream
bytes: at the 10GbE rate a 65-byte frame occupies 85 byte times (with
preamble and gap) and needs 73, which leaves 12 bytes for idle frames.

7. ODU2 per client
==================

7.1 Frame
---------

Each client's GFP stream is carried in its own ODU2 of 4 rows by 3,824
columns. The frame builder produces it in 16-byte words, 239 words a row:
word 0 holds columns 1 to 16 (overhead) and words 1 to 238 hold columns 17 to
3,824, all of which carry the GFP stream (GFP-F mapping into OPU2, G.709
clause 17.4). Rows are sent in order, starting with row 1.

7.2 Overhead
------------

Word 0 of each row carries the following bytes; all bytes not listed are 0.

====  =======  ============================================================
Row   Column   Content
====  =======  ============================================================
1     1-6      FAS: F6 F6 F6 28 28 28
1     7        MFAS, the client's ODU2 frame count modulo 256
3     10       PM TTI byte ``MFAS mod 64`` of the client's trail trace
3     11       PM BIP-8
3     12       PM status byte 0x01 (BEI 0, BDI 0, STAT 001)
4     15       OPU2 PSI byte ``MFAS``: 0x05 (GFP) at MFAS 0, else 0
====  =======  ============================================================

Columns 8 to 14 of row 1 (the OTU2 overhead field) are all 0, as for an ODU2
carried in an ODTU.

BIP-8 is the bitwise XOR of every byte of columns 15 to 3,824 of all four
rows of an ODU2 frame. The value computed over frame ``i`` is sent in frame
``i + 2``. The first two frames after a context clear send 0.

The MFAS starts at 0 after a context clear and counts each ODU2 frame.

7.3 Trail trace
---------------

The trail-trace RAM (``fakeram7_256x32``) holds 64 bytes for each client.
Client ``k``'s byte ``n`` (0 to 63) is byte ``n mod 4`` of word
``16k + n / 4``, byte 0 being bits 31 to 24. The frame builder reads the RAM
when it builds row 3 of a frame; AHB accesses use the cycles that it leaves
free (section 9.4).

8. OPU4 and GMP
===============

8.1 OPU4 words
--------------

The framer requests each OPU4 row as 239 words of 16 bytes. Word 0 holds
columns 1 to 16, of which the mapper drives columns 15 and 16 and sends 0 in
columns 1 to 14 for the framer to fill. Words 1 to 238 hold columns 17 to
3,824. Columns 3,817 to 3,824 (lanes 8 to 15 of word 238) are fixed stuff and
sent as 0. The framer never requests the FEC columns.

``line_frame_start`` is 1 with the request for word 0 of row 1, and
``line_mfas`` gives the frame's MFAS with it. The position counter restarts
on each ``line_frame_start`` and otherwise advances by one word per request.
After ``rst_core_n`` the position is unknown, so ``line_valid`` stays 0 and
``line_data`` stays zero until the first ``line_frame_start``. After it,
``line_valid`` is 1 exactly 7 cycles after each request. Where the framer
omits ``line_frame_start`` at the end of a frame, the position counter
wraps into the next frame and its MFAS is the previous MFAS plus one
(modulo 256).

8.2 Tributary slots
-------------------

The 15,200 payload bytes of a frame in columns 17 to 3,816 are numbered
``j`` = 0 to 15,199 in transmission order, row by row. Byte ``j`` belongs to
tributary slot ``TS = (j mod 80) + 1``. Each frame therefore carries exactly
190 bytes of each slot, and rows 2 and 4 start with slot 41.

The TS map register (section 9.3) gives the owner of each slot. Each client
in service owns exactly 8 slots, in any pattern; contiguous (client ``k``
owns slots ``8k + 1`` to ``8k + 8``) and interleaved (client ``k`` owns
slots ``k + 1``, ``k + 11``, ... ``k + 71``) maps are both tested. A slot
with no owner carries 0.

8.3 Multiframe
--------------

The OPU4 multiframe is 80 frames long. The OMFI counter counts frames from
0 to 79 and is sent in row 4, column 16. It is 0 in the first frame after
``rst_core_n``. A multiframe boundary is the start of a frame with OMFI 0.

8.4 GMP
-------

Each client's ODTU4.8 payload in one multiframe is the sequence of its slot
bytes in transmission order, grouped in 8-byte entities (M = 8), 15,200
entities in each multiframe (Pserver). Entity ``e`` (1 to 15,200) carries
client data when ``(e x Cm) mod 15,200 < Cm``, else stuff (eight bytes of 0).
Data bytes are the client's ODU2 stream in order.

Because each entity is one 80-byte slot cycle, the engine keeps for each
client an accumulator ``a`` that is 0 at the multiframe boundary and adds
``Cm`` modulo 15,200 as each of the client's entities starts. The entity is
data exactly when that addition wraps.

8.5 Cm and the JC bytes
-----------------------

The Cm sent in multiframe ``m`` takes effect in multiframe ``m + 1``. The JC
bytes of a client are carried in columns 15 and 16 of rows 1 to 3 of the
frame whose OMFI is ``s - 1``, where ``s`` is the highest slot that the
client owns.

======  =======  ==========================================================
Row     Column   Content
======  =======  ==========================================================
1       16       JC1: Cm bits 13 to 6
2       16       JC2: Cm bits 5 to 0, then II = 0 and DI = 0
3       16       JC3: CRC-8 of JC1 and JC2
1 to 3  15       JC4 to JC6: 0 (no finer count is sent)
======  =======  ==========================================================

JC3 uses the generator x^8 + x^3 + x^2 + 1 with an initial value of 0,
processing JC1 then JC2, most significant bit first. Cm is sent in full
every multiframe and the increment and decrement indicators are not used.
Columns 15 and 16 of rows 1 to 3 are 0 in every frame other than one that
carries a client's JC bytes.

The nominal Cm of an ODU2 in 8 slots of an OPU4 is
15,200 x (ODU2 rate / OPU4 slot rate) = 3,472,192 / 237 =
14,650 + 142/237. A client in service selects 14,650 or 14,651 each
multiframe with a fractional accumulator ``f`` (0 to 236), which is 0 after a
context clear: at each announcement ``f`` takes ``f + 142``, and when that is
237 or more it takes ``f + 142 - 237`` and Cm is 14,651, else Cm is 14,650.
The mean over any 237 multiframes is exactly the nominal Cm, so each ODU2
runs at its nominal rate relative to the line.

8.6 OPU4 PSI
------------

Row 4, column 15 of each frame carries PSI byte ``line_mfas`` of the frame.
PSI[0] is 0x21 (ODU multiplex structure), PSI[1] is 0, PSI[2 + n] for slot
``n + 1`` (n = 0 to 79) is the MSI byte, and PSI[82] to PSI[255] are 0. An
MSI byte is ``{1, client[6:0]}`` for a slot with an owner and 0 otherwise.

8.7 Service states
------------------

Each client has a service state in the core. The following table gives the
states; the ``SERVICE`` bit is synchronized into ``clk_core``.

===========  ==================================================================
State        Behaviour
===========  ==================================================================
``OFF``      Gate closed, not scheduled, Cm 0. Leaves for ``CLEAR`` when
             ``SERVICE`` is 1.
``CLEAR``    Gate open, every context of the client cleared for 8 cycles
             (buffer pointers, descriptors, encapsulator, scrambler, frame
             builder, staging, GMP and Cm state). Then ``FILL``.
``FILL``     Scheduled, frames accepted and started, Cm 0 (all stuff).
             At a multiframe boundary with 32 or more staged bytes the first
             nonzero Cm is chosen and announced, and the state becomes
             ``RUN``. Goes to ``DRAIN`` when ``SERVICE`` is 0.
``RUN``      Scheduled; announces a nonzero Cm every multiframe. At a
             multiframe boundary with ``SERVICE`` 0 it announces Cm 0 and
             becomes ``LEAVE``.
``LEAVE``    Still scheduled while the announced nonzero Cm is in effect.
             At the next multiframe boundary Cm 0 takes effect and the state
             becomes ``DRAIN``.
``DRAIN``    Not scheduled. After at least 8 cycles, and when no pick of the
             client is in flight, the state becomes ``OFF``.
===========  ==================================================================

New frames are started only while ``SERVICE`` (core copy) is 1, so a leaving
client sends idle frames once its current frame is done. A client leaving
service never runs out of data, because it stays scheduled until its Cm is 0.
Frames still stored when a client returns to ``OFF`` are discarded by the
next ``CLEAR``.

9. Registers
============

9.1 AHB-Lite slave
------------------

The slave decodes 4 KB. Only 32-bit transfers (``ahb_hsize`` = 2) to
word-aligned addresses are accepted; any other transfer ends with ERROR. A
read of an unused address returns 0 and a write to it is ignored, both with
OKAY. Registers in ``hclk`` answer with no wait state. Accesses that reach
another domain wait for a handshake with it and end with ERROR if that
domain is in reset when the access starts or enters reset while it is
pending. A pending access whose acknowledge reaches the slave before the
slave sees the reset ends with OKAY (interface reference, section 6.3).
ERROR takes two cycles: ``ahb_hreadyout`` 0 then 1, with ``ahb_hresp`` 1 in
both.

9.2 Map
-------

The register map is given in the following table.

===========  ===========  ====  =====  ========================================
Address      Name         Dom.  Acc.   Content
===========  ===========  ====  =====  ========================================
0x000        ID           hclk  RO     0x4B474D50
0x004        CONFIG       hclk  RO     ``NUM_CLIENTS``
0x008        SERVICE      hclk  RW     bit ``k``: client ``k`` in service
0x00C        STATE        core  RO     bit ``k``: client ``k`` not ``OFF``;
                                       bit ``16 + k``: client ``k`` in ``RUN``
0x100-0x124  TSMAP0-9     core  RW     slot map, 8 slots per word
0x200+16k    DROPS_k      cli   RO     dropped beats of client ``k``
0x204+16k    FRAMES_k     core  RO     frames stored for client ``k``
0x208+16k    DISCARDS_k   core  RO     frames discarded for client ``k``
0x20C+16k    CM_k         core  RO     Cm in effect (bits 13:0) and
                                       announced (bits 29:16)
0x400-0x7FC  TTI          core  RW     trail-trace RAM, word ``(a - 0x400)/4``
===========  ===========  ====  =====  ========================================

The counters are 16 bits wide in bits 15 to 0, count modulo 2^16 and are
cleared by their domain's reset. ``FRAMES_k`` and ``DISCARDS_k`` are also
cleared by the client's ``CLEAR`` state.

9.3 Slot map
------------

``TSMAPi`` holds slots ``8i + 1`` to ``8i + 8``, four bits each, slot
``8i + 1`` in bits 3 to 0. The value is the owning client, and 0xF marks a
slot with no owner. The reset value of every entry is 0xF, taken only
while ``rst_core_n`` and ``rst_ahb_n`` are asserted together, as at
power-up. Either reset alone keeps the map, so clients in service resume on
their slots after ``rst_core_n`` and leave on them after ``rst_ahb_n``. The core keeps a
copy of the whole map, updated in one cycle by each accepted write, and uses
the copy for the lane plan and the MSI.

A write that changes the owner of any slot is refused with ERROR, and
changes nothing, when the old or the new owner has its ``SERVICE`` bit set or
is not ``OFF``. Reads return the core copy.

9.4 Order where requests meet
-----------------------------

The following table gives the outcome wherever two requests can meet on one
address or resource.

============================================  ================================
Requests                                      Outcome
============================================  ================================
packet-buffer read and write, same buffer     read first; the write waits
descriptor read and write                     read first; the write waits
AHB access to the TTI RAM and frame-builder   frame builder first; the AHB
read in the same cycle                        access waits for a free cycle
AHB write to a TTI word that the frame        the read returns the old or
builder reads in the same cycle               new word, and the order is free
TS map write while the slot's owner is in     refused with ERROR
service
``SERVICE`` written while a client is being   the state machine follows the
cleared, filled or drained                    latest synchronized value at
                                              its next decision
credit return and ``rst_cli_n``               no credit is returned in the
                                              cycle after ``rst_cli_n``
                                              asserts or while it is asserted
credit return and ``rst_core_n``              held credits stay valid; no
                                              credit is granted while the
                                              credit logic sees the core reset
                                              (section 2.2)
============================================  ================================

The PSI of the OPU4 (section 8.6) is read from the core copy of the map, so
a refused write never shows there.

10. Memories
============

The 14 macros are the platform's fakeram views behind wrappers whose
behavioural models are the project's. There is one packet buffer for each
client, so the block has ``NUM_CLIENTS`` + 6 macros. They are listed in the
following table.

=========  =======================  =============  =====================  ==========================
Instances  Macro                    Size (um)      Clock                  Use
=========  =======================  =============  =====================  ==========================
4          ``fakeregfile_64x64``    8.36 x 28.0    write clk_cli, read    crossing FIFO
                                                   clk_core
8          ``fakeram_256x128``      16.72 x 84.0   clk_core               packet buffer per client
1          ``fakeram7_64x28``       14.63 x 6.0    clk_core               descriptor queue
1          ``fakeram7_256x32``      8.36 x 42.0    clk_core               trail trace
=========  =======================  =============  =====================  ==========================

The views are typical only, so their timing carries a 10% derate and every
figure that rests on them is an estimate. The ``wmask_in`` pins of the
register files are tied high.

11. Rates and depths
====================

11.1 Client bus and crossing
----------------------------

The client bus carries one 32-byte beat per ``clk_cli`` cycle, 16 GB/s or
500 million beats per second. Ten 10GbE clients bring at most 12.4 GB/s of
frame bytes (2,000-byte frames, each with 20 bytes of preamble and gap), so
the bus is limited by beats rather than bytes. A 65-byte frame needs three
beats but occupies only 85 byte times, and no frame length of 64 bytes or
more needs more beats per byte time. It is therefore the tightest case of the
crossing. The loads are given in the following table for ten clients and
for the eight of the block as built, all at the full 10GbE rate.

=============  =======  ==========  ==========  ================
Frames         Clients  Bytes       Beats       Share of the bus
=============  =======  ==========  ==========  ================
65 bytes       10       9.6 GB/s    441 M/s     88%
65 bytes       8        7.6 GB/s    353 M/s     71%
2,000 bytes    10       12.4 GB/s   390 M/s     78%
2,000 bytes    8        9.9 GB/s    312 M/s     62%
=============  =======  ==========  ==========  ================

The core reads one FIFO entry at most every two core cycles, 500 million
entries per second, so the read side keeps up with the bus. With 65-byte
frames the entries become 735 million packet-buffer writes per second (five
per frame) for ten clients, 0.74 per core cycle spread over ten buffers, and
588 million (0.59 per cycle) for eight.

11.2 Credits
------------

Each client may have 6 beats granted and not yet read by the core, so ten
shares use 60 of the 64 FIFO entries and the eight of the block 48. The FIFO
cannot overflow, and a client whose fabric holds its credits without sending
can only block its own share. Six credits sustain the highest beat rate of
one client (44.1 million beats per second, with 65-byte frames) for any
credit round trip up to 136 ns (68 ``clk_cli`` cycles), from the grant
through the fabric, the FIFO and the return of the read pointer.

A client has at most 6 beats outstanding when a credit is granted, since
``held + queued`` must be below 6 before the grant. A beat needs at most two
buffer words, so 12 free words cover them. A frame that is stored needs at
least two beats (64 bytes), so 6 consecutive beats end at most 3 stored
frames, and 3 free descriptor entries cover them. Because the core counts
words and entries as used from the FIFO read, and ``space_ok[k]`` crosses no
later than the read pointer (section 4.2), every beat that can reach the core
after a sampled ``space_ok[k]`` was computed is within ``held + queued`` at
the grant. A stale ``space_ok[k]`` therefore never admits a beat without room.

11.3 Encapsulator
-----------------

A pick sends 16 stream bytes and reads at most one 16-byte buffer word.
The two headers add 8 bytes per frame that need no read, but the last buffer
word of a frame is only partly used. A 65-byte frame needs 5 reads for 73
stream bytes (4.56 words), so back-to-back 65-byte frames cannot be
sustained with one read per pick, and the start rule of section 6.4 places
idle frames between them. The reference model of the encapsulator sends
1.74 idle frames (7 bytes) per 65-byte frame on average, within the
12 bytes that the 85-byte frame time leaves. For 1,985-byte frames it sends
the same 7 bytes per frame, and the OPU2 payload (9.995 Gbit/s) then still
exceeds the client's need at 10GbE plus 100 ppm by 0.2%.

11.4 Line side
--------------

The framer requests the 3,824 columns of each ODU4 row and never the OTU4
FEC columns. At the real ODU4 rate (239/227 x 99,532,800 kbit/s, 13.10 GB/s) it
requests a word in 81.9% of the core cycles. A framer that requests every
cycle takes 16 GB/s and runs the line about 1.22 times faster than the real
OTU4. Since Cm is fixed per OPU4 multiframe, every ODU2 then runs 1.22 times
faster as well, so requesting every cycle is the worst case for the shared
pipeline.

Each client owns 1,520 bytes of every OPU4 frame, of which a share of
Cm / 15,200 carries data. At nominal Cm this is 1,465.1 bytes or 91.6
ODU2 words per frame of 956 requests. Ten clients need 0.958 words per
request together, so the shared pipeline, which builds one word per cycle,
has 4.2% of the cycles left as bubbles when the framer requests every cycle.
The eight clients of the block as built need 0.766 words per request, which
leaves 23.4%.

11.5 Staging
------------

A client takes at most 8 bytes of a word (its 8 slots) and exactly 8 bytes of
any 5 consecutive payload words (one 80-byte slot cycle), so it uses at most
8 x ceil(n / 5) bytes in n consecutive words. The staging sizes follow from
this demand and from the scheduler rule of section 5.4. They are listed in
the following table.

=============================  ========  ====================================
Quantity                       Value     Reason
=============================  ========  ====================================
Eligibility threshold          32 bytes  covers 20 words of the worst demand
Staging depth                  48 bytes  threshold plus one 16-byte word
Pick to staging write          7 cycles  shared pipeline
Picks of one client            1 in 8    context updated by the last pick
=============================  ========  ====================================

A client is picked only while its staged and in-flight bytes are at most 32,
and a pick adds 16, so staging never holds more than 48 bytes. One pick in 8
cycles supplies up to 2 bytes per cycle against the 1.53 bytes per cycle
that a client needs on average. The 20 words
that 32 bytes cover exceed the 7-cycle pick-to-stage delay plus a wait of up
to 10 cycles behind the other clients. The reference model runs this rule
cycle by cycle with every client at Cm 14,651 and a request every cycle. Over
10 frames no staging buffer runs dry, and the lowest level is 16 bytes with
the contiguous map and 5 bytes with the interleaved map. With a threshold of
24 bytes the interleaved map runs dry.

11.6 Latency
------------

The framer expects each word a fixed 7 cycles after its request. The seven
stages of section 5.5 each fit the 760 ps of a core stage (section 12). The
request register takes ``line_req`` with its 450 ps outside delay, and the
output register drives ``line_data`` with nothing after it. The pointer
update is the only loop. It holds the popcount of at most 8 data lanes, the
add to the read pointer modulo 48 and the select encode, and it is the
stage expected to bind. The rotation and the lane select follow it as
separate stages because neither feeds back.

11.7 Nominal Cm
---------------

Cm counts the 8-byte entities of one client in a multiframe of 15,200. The
ODU2 rate is 239/237 x 9,953,280 kbit/s, and the ODU4 rate is 239/227 x
99,532,800 kbit/s, of which 8 slots carry 1,520 of the 15,296 bytes of each
frame. The nominal Cm is therefore::

   15,200 x (239/237 x 9,953,280) / (1,520/15,296 x 239/227 x 99,532,800)
   = 15,296 x 227 / 237 = 3,472,192 / 237 = 14,650 + 142/237.

The fractional accumulator of section 8.5 sends 14,651 in 142 of every 237
multiframes and 14,650 in the others.

12. Timing budget
=================

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV and hold at SS, TT and
FF. The logic budget of a core stage is derived in the following table.

==================================  ==============  =================
Item                                Register stage  Macro read stage
==================================  ==============  =================
Period                              1,000 ps        1,000 ps
Setup uncertainty                   -30 ps          -30 ps
Setup of the capturing flop         -33 ps          -33 ps
Clock derate on the unshared tree   -30 ps          -30 ps
Clock-to-output, derated (RVT)      -108 ps         \-
Macro access, derated               \-              -240 ps
Left, divided by 1.05 data derate   760 ps          635 ps
==================================  ==============  =================

Pipeline cuts are sized against these figures. The line outputs have a
450 ps outside delay, which leaves 520 ps inside the block for the clock
insertion, the clock-to-output and the path to the pin. The ``line_data``
and ``line_valid`` registers therefore stand within about 60 um of the east
pins, and the line input registers do as well.

The paths expected to bind are the crossbar pointer loop, the read-data
return from the packet buffers, the write-data broadcast to them,
the byte realignment of the encapsulator and the 128-bit scrambler step.
Long paths are fixed in the RTL before the first full flow run.

13. Floorplan
=============

13.1 Size
---------

The core was sized from the frozen netlist at 52% utilization, macros
included, in a rectangle of about 1.5:1 (width to height), in whole sites
and rows. The outline stays at that size as the logic changes, so a later
netlist changes the utilization and not the outline. The die adds a margin
of 2.16 um (8 rows) on every side. The estimate before synthesis, made for
ten clients, and the block as built are given in the following table.


=========================  ======================  ==================================
Item                       Estimate, ten clients   As built, eight clients (R09)
=========================  ======================  ==================================
Standard cells             8,000 um2               13,690 um2 placed
Macros                     15,420 um2 (16)         12,611 um2 (14)
Core                       45,000 um2 at 52%       44,529 um2, 52.03% with the
                                                   frozen netlist
Core outline               260 x 173 um            258.5 x 172.3 um
Die outline                \-                      262.8 x 176.6 um
=========================  ======================  ==================================

13.2 Macros and units
---------------------

The placement follows the west-to-east data flow. It is given in the
following table.

==================================  ==============================================
Object                              Place
==================================  ==============================================
Packet buffers (8)                  along the south edge, four mirrored pairs
                                    (MY then R0), two back to back at the west
                                    end and two at the east end, each pair facing
                                    a channel of about 13 um that holds its
                                    address, write-data and read-data registers
Crossing-FIFO macros (4)            northwest, two columns of two, each column
                                    with its own register channel
Descriptor and trail-trace RAMs     above the middle of the south edge
Encapsulator, scheduler,            the middle of the south edge, between the
frame builder                       two groups of packet buffers, and above it
Staging, GMP engine, crossbar       northeast, output registers at the east edge
Registers                           under the AHB pins at the north edge
==================================  ==============================================


With eight buffers each group of two pairs is 93 um wide, which leaves
about 68 um free in the middle of the south edge (R12). In R11 the four
pairs stood in one row across the middle, 186 um wide, and the
encapsulator's merge network was spread across the row's channels, whose
nets were routed round the pairs at 2 to 4.6 times their length. Ten
buffers would take 232 um, which leaves 22 um in the middle. The crossing
macros stand in two columns because one column would be 112 um tall
against about 84 um above the buffers. A 128-bit write bus runs along the
top of the buffers, and the read words return to the encapsulator in the
middle. Every macro has its pins on its left edge on M4, so macros are
placed R0 or MY and never rotated.

13.3 Pins
---------

The pins are placed by interface as given in the following table.

==========================================  =======================================
Pins                                        Edge
==========================================  =======================================
``cli_*``, ``clk_cli``, ``rst_cli_n``       west, above the packet buffers
``line_*``                                  east, above the packet buffers
``ahb_*``, ``hclk``, ``rst_ahb_n``          north
``scan_*``, ``clk_core``, ``rst_core_n``    north
none                                        south
==========================================  =======================================

13.4 Power grid
---------------

The grid is given in the following table. Signals and supplies use M1 to M7
only.

=========  ===============================================================
Layers     Use
=========  ===============================================================
M1, M2     followpins along the standard-cell rows
M5, M6     straps, crossing every macro and joined to its M4 supply pins
M7         straps that are the block's supply pins
=========  ===============================================================

14. Power
=========

The block is idle when every client is out of service and the line carries
only OPU4 overhead and fill. In that state the ``clk_cli`` root gate and the
eight client branch gates are closed, the packet buffers and their channel
registers load nothing, and only the OPU4 position counter, the overhead
generator, the crossbar pipeline and the register block are clocked. The
gates are listed in the following table.

===============================  ============================================  =======================================
Gate                             Closed when                                   Carries
===============================  ============================================  =======================================
``clk_cli`` root                 no client in service and no crossing work     client input stage, FIFO write side
                                 (section 4.5)
Client branch of ``clk_core``    client ``OFF`` (section 8.7)                  encapsulator and frame-builder
                                                                               context, staging, GMP state, read
                                                                               pointer
Synthesized gates                enable of the register bank low               shared ``clk_core`` logic and ``hclk``
===============================  ============================================  =======================================

The power limits are given in the following table. Leakage counts in the
idle figure, so SLVT cells are used only where slack needs them.

=========================================  ===================================
Limit                                      Value
=========================================  ===================================
Standard-cell idle power                   at most 20% of full load
SLVT cells                                 at most 28% of the cells
Static IR drop                             at most 3% per rail
Macro power for the IR analysis            6 mW per ``fakeram_256x128``,
                                           2 mW per other macro
=========================================  ===================================

Full load is the sustained workload with all eight clients at full rate and
a request every cycle, and the IR analysis uses its power. The idle figure is
reported with the share of flops that stand behind a clock gate.

Besides the root gate of ``clk_cli`` and the client branch gates,
synthesis puts a clock gate on every group of at least four flops of the
shared ``clk_core`` logic that load under one enable. The stage registers of
the encapsulator and the frame builder load only behind a valid pick, and
the pointers and counters of the buffer manager and the slot map only on a
cycle that changes them, with their clears inside the enable. In the idle
state their gates therefore stay shut, and only the OPU4 position counter,
the GMP sweep, the crossbar pipeline and the register block are clocked.

15. Test
========

15.1 Scan chains
----------------

Every flop other than the reset synchronizer flops becomes a scan flop
(``SDFH`` cells) and is stitched into one of 16 chains. The chains are
formed by location, each inside one clock domain. Each domain gets one
chain, and each further chain goes to the domain whose chains are longest,
which gives the shortest longest chain. A domain's flops are then cut into
vertical strips of equal count, one chain a strip, and the last strip takes
the remainder. This keeps the chains of a domain within 5% of one another
in length. No chain starts or ends on a synchronizer stage. The ``SDFH``
cells have only a ``QN`` output, so the data shifted through a chain are
inverted once per flop, and the shift simulation expects the parity of each
chain's length.

15.2 Clock trees and hold
-------------------------

In the scan modes the three functional trees carry ``scan_clk`` and act as
one clock, so the crossing macros, the synchronizers and the Gray pointers
become hold paths between trees. The trees are therefore built to a matching
insertion delay, at most 350 ps on ``clk_core`` and ``clk_cli`` at every
corner, with a skew of at most 80 ps within each domain.

The tree stage copies the test mux of each root. One copy drives the clock
gates of the root and the other its ungated registers, and every gate output
gets a tree of its own. A gated register then sees its gate after one short
tree instead of below the full tree of the root. A gate of more than 400
registers (each client branch gate and the ``clk_cli`` root gate) is cloned,
one clone for each group of at most 150 registers, found by halving the
registers along the longer side of their extent, and each clone stands at
the centre of its group. Delay buffers then bring each branch to within
about 10 ps of the latest branch mean of its clock, and the means of
``clk_cli`` and ``hclk`` up to that of ``clk_core`` (``clk_cli`` at most to
330 ps). The SRAM clock pins are joined to a leaf net within 30 um of the
pin, preferably one of the registers that drive their inputs and a separate
leaf for each macro, each through a buffer of its own beside the pin. A
last-level net whose registers span more than 60 um gets a copy of its
buffer, the registers being halved between the two by location, and every
last-level buffer stands at the centre of its registers. Tree cells are
SLVT, and clock nets are routed on M4 to M7, at twice the minimum width and
spacing on M4 to M6.

Hold buffers must stay under 10% of the standard-cell area. The budget is
shared as given in the following table.

===========================================  =======  ========================================
Share                                        Limit    Kept small by
===========================================  =======  ========================================
SRAM inputs (1,770 pins, 50 ps hold at       3%       SRAM clock pins on the leaf nets of their
every corner)                                         channel registers, tied ``wmask_in``,
                                                      HB delay cells
Scan shift                                   4%       chains within one domain, by location
Crossings in the scan modes                  3%       matched insertion delay
===========================================  =======  ========================================

Hold repair runs in stages by mode and corner, and each stage records the
buffers it inserted, so the hold-buffer area is reported by the mode and
corner that required it.

16. Integration
===============

* ``rst_cli_n`` must also clear the fabric's credit state, since the mapper
  forgets every credit that the fabric holds.
* The fabric keeps the credits that it holds for a client across changes of
  the client's ``SERVICE`` bit.
* The framer must not request words before it asserts the first
  ``line_frame_start``; such requests give ``line_valid`` 0.
* Software sets the TS map for a client before it sets the client's
  ``SERVICE`` bit, and changes it only after ``STATE`` shows the client
  ``OFF``.
* At power-up all three resets must be asserted together. The TS map is
  cleared only while ``rst_core_n`` and ``rst_ahb_n`` are both asserted.

The outline, supplies, clock insertion, port budgets, scan chains and
hand-off views that the framer top needs are given in the Kelowna-GMP
transmit mapper integration notes.
