.. ------------------------------------------------------------------
.. ring.rst : table load ring node and write handshake
.. ------------------------------------------------------------------

==================================
Tanaro-CLS Table Load Ring Design
==================================

The ring node (``tcls_ring_node``) forwards the 16-bit table load ring
through the block with one register stage, decodes the frames addressed
to this instance and turns each taken frame into one table write. The
core half of the write port (``tcls_write_port``) carries that write into
the core domain and presents it to dispatch. The frame format, status
codes and reset behaviour seen at the ports are those of the Tanaro-CLS
Interface Specification, sections 3 and 5. This document describes how
the two units meet them.

1. Design
=========

The ring node runs on ``ring_clk`` and the write port on ``core_clk``.
The state registers have a synchronous reset from their own domain's
reset synchronizer (``tcls_reset_sync``), except ``payload_pending``,
which a ring reset must keep. The data registers, and the fields that
are read only while a reset register qualifies them, have none. A taken frame passes through three registers on its way to the
SRAMs: the frame assembly register, the write payload register and the
core copy register. The two clocks meet only in the four-phase handshake
of ``wr_req`` and ``wr_ack``, each through a ``tcls_bit_sync`` two-flop
synchronizer. The payload is held until its write has been acknowledged, and the
core copies it with a clock gate whose enable follows from the
synchronized request.

The registers of the two units are listed below.

=========================================  ======  ====  =====  ===============================================
Register                                   Domain  Bits  Reset  Loaded
=========================================  ======  ====  =====  ===============================================
``ring_out_valid``, ``_sof``, ``_data``    ring    18    0      every cycle
``frame_aligned``                          ring    1     0      at a word with sof
``frame_active``                           ring    1     0      at a word with sof and at the status word
``frame_status``, ``frame_long``           ring    3     none   at a word with sof
``word_index``                             ring    5     none   at each word of a frame addressed here
``assembly_kind``, ``_subset``, ``_addr``  ring    11    none   at the header and address word of a taken frame
``assembly_data``                          ring    256   none   at each data word of a taken frame (clock gate)
``assembly_full``                          ring    1     0      at the status word of a taken frame
payload, ``wr_kind`` to ``wr_data``        ring    267   none   at a move (clock gate)
``payload_pending``                        ring    1     none   at a move and at the acknowledge
``request_armed``                          ring    1     0      at the status word of a taken frame
``wr_req``                                 ring    1     0      every cycle
ack synchronizer                           ring    2     0      every cycle
request synchronizer                       core    2     0      every cycle
copy, ``tw_kind`` to ``tw_data``           core    267   none   at a copy (clock gate)
``write_busy``, ``tw_valid``, ``wr_ack``   core    3     0      every cycle
``request_dropped``                        core    1     none   every cycle
=========================================  ======  ====  =====  ===============================================

The data words of a frame shift into ``assembly_data`` from the bottom,
so a node ends in bits 63:0 and a rule fills all 256 bits with its first
word at the top. Bits 255:64 of a node write carry stale data and are
ignored by dispatch.

2. Ring node
============

2.1 Forwarding
--------------

A word is accepted when ``ring_in_valid`` is high and either the node
is aligned or the word has sof high. Every accepted word
reaches the output register one cycle later with ``valid`` and ``sof``
unchanged. A header (a word with sof) leaves with its hop count
decremented modulo 64, and the status word of a frame addressed here
leaves as the decided status. Every other word is unchanged. While no
word is accepted, ``ring_out_valid``, ``ring_out_sof`` and
``ring_out_data`` are 0.

2.2 Taking a frame
------------------

A header whose hop count arrives as 0 is addressed here. The status is
decided at the header as follows and held until the status word.

==========================================================  ==========
Condition at the header                                     Status
==========================================================  ==========
kind 2 or 3, or subset 3                                    REJECTED
otherwise, assembly register full and not moving out        BUSY
otherwise                                                   TAKEN
==========================================================  ==========

The assembly register counts as free in the cycle in which its frame
moves to the payload register, so two frames back to back are both
taken. The status word is word 6 of a node write and word 18 of a rule
write, counted over valid words from the header. A frame of a reserved
kind takes the length of the kind with the same bit 8 (kind 2 as a node
write, kind 3 as a rule write). A taken frame becomes a full assembly
register at its status word. Any word with sof ends the frame before it,
so a frame cut short is dropped and its partial assembly is discarded.
The core's reset state plays no part in the decision.

2.3 States
----------

The node's frame handling is in one of the states below.

=====================  ===================================  ===============================================
State                  Registers                            Left by
=====================  ===================================  ===============================================
unaligned              ``frame_aligned`` = 0                a word with sof (handled normally)
no frame here          ``frame_active`` = 0                 a header with hop count 0
frame taken            ``frame_active``, TAKEN              its status word (assembly full), or a sof
frame busy, rejected   ``frame_active``, BUSY or REJECTED   its status word, or a sof
=====================  ===================================  ===============================================

Independently, the assembly register is free, filling (frame taken) or
full. A full assembly register moves to the payload register when the
handshake is idle, that is when ``payload_pending`` and the synchronized
acknowledge are both low.

``payload_pending`` is set at the move and cleared when the synchronized
acknowledge is seen. It has no reset, because the frame in the payload
register can be an earlier one than the last frame taken, which is all
that the master resends after a ring reset. ``wr_req`` follows
``payload_pending`` one cycle later, but only while ``request_armed`` is
set. A ring reset clears ``request_armed``, and the status word of the
next taken frame sets it again, so the undefined power-up value of
``payload_pending`` raises no request while the ring is idle after the
resets. If that value is 1, the first frame taken after the resets is
preceded by one write of the payload register's undefined content.

3. Table write handshake
========================

3.1 Signals
-----------

The ring node and the write port are joined by the signals below, and
the write port drives dispatch with the ``tw_`` signals.

=================  ==========  =====  ==========================================================
Signal             From        Bits   Meaning
=================  ==========  =====  ==========================================================
``wr_req``         ring node   1      request, a ring register
``wr_kind``        ring node   1      0 node write, 1 rule write
``wr_subset``      ring node   2      subset 0 to 2
``wr_addr``        ring node   8      node address, or bucket in 7:2 and slot in 1:0
``wr_data``        ring node   256    rule, or node in 63:0
``wr_ack``         write port  1      acknowledge, a core register
``tw_valid``       write port  1      a copied write waits for its slots, held until ``tw_accept``
``tw_kind`` ...    write port  267    copy of the payload, stable until after ``tw_done``
``tw_accept``      dispatch    1      one-cycle pulse, slots claimed
``tw_done``        dispatch    1      one-cycle pulse, last SRAM write registered at the pins
=================  ==========  =====  ==========================================================

3.2 Phases
----------

In normal operation the handshake passes through the phases below, in
order.

=====  ============  ======================================================================
No.    Phase         Action
=====  ============  ======================================================================
0      idle          ``wr_req`` and ``wr_ack`` are low, and a full assembly register moves
                     on
1      loaded        the payload register is loaded and ``payload_pending`` set, and
                     ``wr_req`` rises at the next ring edge
2      request       ``wr_req`` is high and passes the core synchronizer
3      write         the core has copied the payload and holds ``tw_valid`` until
                     ``tw_accept``, then waits for ``tw_done``
4      acknowledge   ``wr_ack`` is high and passes the ring synchronizer
5      release       the ring has seen ``wr_ack`` and lowered ``payload_pending`` and
                     ``wr_req``
6      return        the core has seen ``wr_req`` low and lowered ``wr_ack``, which passes
                     the ring synchronizer
=====  ============  ======================================================================

The request rises one ring cycle after the payload is loaded, so the
payload has settled for a whole ring cycle before the core can copy it.
The core copies only with ``wr_ack`` low and no write in progress, so
it never takes a second copy of a request that it has acknowledged.

3.3 Withdrawn request
---------------------

The core gives the acknowledge only if the request was high throughout
its write. ``request_dropped`` is set whenever the synchronized request
is low and cleared at each copy. A request falls during a write in two
cases: a ring reset in phase 2 or 3, and a core reset in phase 4 after
the ring had already seen the acknowledge, when the core copies the same
request once more before it sees the request fall. In both cases the
write still completes, no acknowledge is given, and the core returns to
idle and copies the next request afresh. After a ring reset that request
can be the same frame, kept by ``payload_pending``, which is then written
once more with an acknowledge. Without this rule the late
acknowledge of the repeated write could answer the ring's next request,
and that write would be lost.

3.4 Crossings
-------------

The handshake gives the crossings below. Each synchronizer stage feeds
only the next one, and both synchronizers are reset by their own
domain's reset.

==========================  ============  ==================================================================
Signal                      Scheme        Into
==========================  ============  ==================================================================
``wr_req``                  synchronizer  request synchronizer of the write port
``wr_ack``                  synchronizer  ack synchronizer of the ring node
``wr_kind`` to ``wr_data``  qualified     copy register, whose clock gate is enabled from the request synchronizer
==========================  ============  ==================================================================

4. Resets
=========

4.1 Reset lengths
-----------------

Each reset reaches every register of its domain at the first edge at
which the synchronizer output is low. The table gives the minimum length
of each reset input, in cycles of its own clock, and what the logic of
these two units needs.

==============  =========  ===========  ==============================================================
Reset           Interface  These units  Reason
==============  =========  ===========  ==============================================================
``ring_rst_n``  4          2            One low sample clears every ring register but
                                        ``payload_pending``. ``wr_req`` then stays low until a new frame
                                        has been taken, at least 9 ring cycles with the reset, far longer
                                        than the 3 core cycles that the core needs to see it fall.
``core_rst_n``  4          2            One low sample clears every core register. The ring needs no
                                        minimum, because it treats an acknowledge low pulse that it
                                        misses like one that it sees.
==============  =========  ===========  ==============================================================

After a ring reset the ack synchronizer starts at 0 while ``wr_ack`` may
still be high. The first move, and the request of a kept frame, wait for
a whole frame after the reset, at least 7 ring cycles, by which time the
synchronizer shows the real acknowledge. An acknowledge seen then
belongs to the kept frame, whose write it completes.

4.2 Reset in each phase
-----------------------

The outcome of a reset of either domain alone, and of both, in each
phase of section 3.2 is given below. A frame counted as lost is the last
frame taken, which the ring master resends after the ring reset
(Tanaro-CLS Interface Specification, section 3.4). A kept frame stays in
the payload register with ``payload_pending`` set, and its request rises
again once a frame has been taken after the ring reset. Every repeated
write is idempotent.

=====  ==================================  ======================================  ====================================
Phase  Ring reset alone                    Core reset alone                        Both resets
=====  ==================================  ======================================  ====================================
0      a frame in the assembly register    nothing, and frames are still taken     as a ring reset alone
       is lost
1      the loaded frame is kept            nothing, and the request rises and is   the loaded frame is kept and
                                           copied after the reset                  written after both resets
2      ``wr_req`` falls and the frame is   the request synchronizer is cleared,    the frame is kept and written after
       kept. A core that already saw the   and the request is copied after the     both resets. A core that copied it
       request copies the intact payload   reset                                   first writes it without
       and writes it without acknowledge.                                          acknowledge.
3      ``wr_req`` falls and the frame is   the write is abandoned, possibly done   the write may be left done in some
       kept. The copied write completes    in some engine copies only, and is      engine copies only, and the kept
       without acknowledge.                done again from its start after the     frame is written in full after both
                                           reset                                   resets
4      the write is complete, and          ``wr_ack`` falls. If the ring had not   the write is complete, and the kept
       ``wr_ack`` falls when the core      seen it, the write is repeated and      frame is written once more after
       sees ``wr_req`` low. The kept       acknowledged. If it had, one repeat is  both resets
       frame is written once more.         written without acknowledge (3.3).
5      nothing further, and ``wr_ack``     ``wr_ack`` falls at once                both sides return to idle
       falls when the core sees
       ``wr_req`` low
6      nothing further                     nothing further                         both sides return to idle
=====  ==================================  ======================================  ====================================

A frame in the assembly register at a ring reset is lost in every
phase, and is the last frame taken. Every earlier frame taken is in the
payload register or already written, so no frame returned TAKEN is lost
when the master keeps section 3.4.

5. Frame spacing
================

A frame addressed here is refused only when the assembly register is
still full at its header, so the spacing at which no frame is refused is
set by the handshake loop: the time from one move to the next possible
move. Its parts are listed below for a core write of ``W`` core cycles
from the copy to ``tw_done``.

===============================================================  ===========  ===========
Step                                                             Ring cycles  Core cycles
===============================================================  ===========  ===========
payload loaded to ``wr_req``                                     1
``wr_req`` through the core synchronizer, copy                                3
write, copy to ``tw_done`` and ``wr_ack``                                     W
``wr_ack`` through the ring synchronizer, ``wr_req`` falls       3
``wr_req`` fall through the core synchronizer, ``wr_ack`` falls               3
``wr_ack`` fall through the ring synchronizer, next move         3
metastability, one cycle for each synchronizer pass              2            2
total                                                            9            W + 8
===============================================================  ===========  ===========

The loop is therefore H = 9 + (W + 8) x 1.111 / 10 ring cycles,
rounded up. A node write waits for the next round, takes one round of
four slots and reaches the last engine's pins a few cycles later, and a
rule write takes one slot and about 15 cycles to its pins, so W is taken
as at most 25 for both kinds. That gives H = 13.

Since a frame is taken in the cycle in which the one before it moves
on, frames of length L started S ring cycles apart are never refused
when S is at least both L and H. The smallest spacing is then 13 ring
cycles for node writes (L = 7) and 19 for rule writes (L = 19), and the
48 cycles of the Tanaro-CLS Interface Specification, section 3.3, hold
for any core write time up to about 340 core cycles. Idle cycles inside
a frame do not change this, because frames to one instance follow each
other on the ring.

The smallest spacing was also measured in a unit simulation of the ring
node and write port with a dispatch model of fixed write time, with the
results below. That simulation is not kept in the repository, and the
block testbench is the check of record.

=============  ===============  ===============
W (core)       Node (ring)      Rule (ring)
=============  ===============  ===============
10             8                19
25             10               19
100            17               19
200            27               28
400            47               48
=============  ===============  ===============

A core reset holds the handshake in phase 2, so the payload and
assembly registers fill and frames that arrive during it are refused
from the third one on. After the core reset ends, the payload is written
and the assembly register moves on within one loop H, and frames started
after that are taken again at the spacing above. A frame that starts
within H ring cycles of the end of a core reset can therefore still be
refused.

After a ring reset that kept a frame, its request waits for the next
frame taken, the master's resend. That frame moves on once the kept
frame has been written, within one loop H of its status word while the
core is out of reset, so the frame after it is refused only if it
starts within H ring cycles of that status word.
