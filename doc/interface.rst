.. ------------------------------------------------------------------
.. interface.rst : Tanaro-CLS ports, formats and behaviour
.. ------------------------------------------------------------------

=====================================
Tanaro-CLS Interface Specification
=====================================

Tanaro-CLS classifies one 128-bit key per core clock cycle against the
ingress ACL of one 400G port and returns a 40-bit result for every key, in
key order. Tables are loaded through a 16-bit register ring that passes
through all 32 instances of the block on the switch. This document gives
everything that is seen at the block's ports, complete enough to verify
the block from. The block's internal structure is in the Tanaro-CLS
Design Specification.

1. Ports
========

1.1 Port list
-------------

The block has the ports below. Every port is a scalar or a packed vector.
Inputs are driven by a BUFx4_ASAP7_75t_L cell, and outputs drive 4 fF
(core clock ports) or 10 fF (ring and scan ports).

=====================  ====  =====  ========  =========  ==================================
Port                   Dir   Width  Edge      Clock      Function
=====================  ====  =====  ========  =========  ==================================
``core_clk``           in    1      south     (clock)    core clock, 900 MHz
``core_rst_n``         in    1      south     async      core reset, active low
``ring_clk``           in    1      north     (clock)    ring clock, 100 MHz
``ring_rst_n``         in    1      north     async      ring reset, active low
``key_valid``          in    1      west      core_clk   key transfer request
``key_ready``          out   1      west      core_clk   key accepted when high
``key_data``           in    128    west      core_clk   key (section 2.1)
``res_valid``          out   1      east      core_clk   result transfer request
``res_ready``          in    1      east      core_clk   result accepted when high
``res_data``           out   40     east      core_clk   result (section 2.2)
``ring_in_valid``      in    1      north     ring_clk   ring word present
``ring_in_sof``        in    1      north     ring_clk   first word of a frame
``ring_in_data``       in    16     north     ring_clk   ring word
``ring_out_valid``     out   1      north     ring_clk   forwarded word present
``ring_out_sof``       out   1      north     ring_clk   first word of a frame
``ring_out_data``      out   16     north     ring_clk   forwarded ring word
``scan_en``            in    1      south     both       scan shift enable, 0 in operation
``scan_in``            in    16     south     both       scan chain inputs
``scan_out``           out   16     south     both       scan chain outputs
=====================  ====  =====  ========  =========  ==================================

1.2 Port timing
---------------

Port delays are given against the mean arrival of the port's clock at the
block's registers. Each applies to every port of the prefix, as the
minimum and maximum of the outside delay.

===============  =========  ===========  ============
Ports            Clock      Input (ps)   Output (ps)
===============  =========  ===========  ============
``key_*``        core_clk   0 to 400     0 to 400
``res_*``        core_clk   0 to 500     0 to 500
``ring_in_*``    ring_clk   0 to 4500    (none)
``ring_out_*``   ring_clk   (none)       0 to 4500
``scan_*``       chain      0 to 3000    0 to 3000
===============  =========  ===========  ============

In the scan shift mode both clocks run at 10 ns. Chains 0 to 14 are
clocked by ``core_clk`` and chain 15 by ``ring_clk``. The reset inputs
are asynchronous.

1.3 Handshakes
--------------

The key and result buses use a valid/ready handshake. A transfer takes
place at every rising edge of ``core_clk`` at which both valid and ready
are high. ``key_ready`` depends only on the block's state, never on
``key_valid`` or ``key_data``. Once ``res_valid`` is high it stays high,
and ``res_data`` stays unchanged, until the transfer takes place.
``res_data`` is 0 while ``res_valid`` is low. The ring has no
back-pressure: a word is present at every ``ring_clk`` edge at which
``ring_in_valid`` is high. ``ring_in_sof`` and ``ring_in_data`` are
ignored while ``ring_in_valid`` is low. ``ring_out_sof`` and ``ring_out_data`` are 0
while ``ring_out_valid`` is low, and ``scan_out`` is 0 in operation.

2. Data formats
===============

2.1 Key
-------

The key is laid out as follows, most significant field first.

==========  =====  ======================
Bits        Width  Field
==========  =====  ======================
127:96      32     source IPv4 address
95:64       32     destination IPv4 address
63:48       16     source port
47:32       16     destination port
31:24       8      protocol
23:8        16     port group
7:0         8      packet handle
==========  =====  ======================

The first six fields are the search fields. They are numbered for the
tree nodes as follows.

======  ===================  =====
Number  Field                Width
======  ===================  =====
0       source address       32
1       destination address  32
2       source port          16
3       destination port     16
4       protocol             8
5       port group           16
======  ===================  =====

2.2 Result
----------

Each key gives one result, returned in the order in which the keys were
accepted.

======  =====  =====================================================
Bits    Width  Field
======  =====  =====================================================
39:32   8      packet handle, copied from the key
31      1      hit: a rule matched in a subset whose walk ended well
30      1      error: a walk in some subset ended in error
29:20   10     rule number of the best matching rule (0 without hit)
19:0    20     action of the best matching rule (0 without hit)
======  =====  =====================================================

2.3 Tree node
-------------

Each of the three rule subsets has its own cut tree of 64-bit nodes at
node addresses 0 to 255. The root is at address 0. The node kinds are the
equal-size cut, the boundary cut and the leaf. Bits not listed for a kind
are ignored, whatever their value.

======  =====  ===============================================================
Bits    Width  Field
======  =====  ===============================================================
63:62   2      kind: 0 equal-size cut, 1 boundary cut, 2 leaf, 3 reserved
61:59   3      field number (cuts), section 2.1; 6 and 7 are reserved
58:54   5      lowest cut bit of the field (equal-size cut)
53:51   3      number of cut bits, 1 to 6 (equal-size cut); 0 and 7 are reserved
47:40   8      child base address (cuts)
31:0    32     boundary value (boundary cut)
5:0     6      bucket number (leaf)
======  =====  ===============================================================

The child of an equal-size cut with lowest bit ``l`` and ``n`` cut bits
is at address ``(base + ((f >> l) mod 2**n)) mod 256``, where ``f`` is the
key's field. The child of a boundary cut is at ``(base + 1) mod 256`` when
the field, zero-extended to 32 bits, is greater than or equal to the
boundary value, and at ``base`` otherwise.

A node is malformed when its kind is 3, when a cut names field 6 or 7,
or when an equal-size cut has 0 or 7 cut bits or ``l + n`` greater than
the field's width.

2.4 Tree walk
-------------

A walk reads the root and then at most three more nodes, so a tree has at
most four levels. The walk ends at the first leaf, whose bucket is then
searched. It ends in error when it meets a malformed node before a leaf,
or when the fourth node read is not a leaf (a tree deeper than four
levels). A subset whose walk ends in error contributes no hit, and sets
the result's error bit. The other subsets still give their best hit.
Once a walk has ended, at a leaf or in error, the engine can go on
reading node addresses for that key, but what it reads there does not
affect the result, so those addresses need not be loaded.

2.5 Rule
--------

Each subset holds 64 buckets of four rule slots, 256 rules in all. A rule
is 256 bits.

========  =====  ==========================================
Bits      Width  Field
========  =====  ==========================================
255       1      valid
254:223   32     source address value
222:217   6      source prefix length, 0 to 32
216:185   32     destination address value
184:179   6      destination prefix length, 0 to 32
178:163   16     source port, lowest
162:147   16     source port, highest
146:131   16     destination port, lowest
130:115   16     destination port, highest
114:107   8      protocol value
106:99    8      protocol mask
98:83     16     port group value
82:67     16     port group mask
66:51     16     priority, smaller wins
50:41     10     rule number
40:21     20     action
20:0      21     reserved, write 0
========  =====  ==========================================

A rule matches a key when all of the following hold:

- the rule is valid;
- the top ``p`` bits of the key's source address equal those of the rule's
  source value, where ``p`` is the source prefix length (a length above
  32 acts as 32), and likewise for the destination;
- the source port lies within the source port range, both ends included,
  and likewise for the destination port;
- the key's protocol equals the rule's protocol value in every bit set in
  the protocol mask, and likewise for the port group.

2.6 Best match
--------------

Of all matching rules in the searched buckets of the three subsets, the
one with the smallest priority wins. Equal priorities are broken by the
smaller rule number. Rule numbers must be unique within the whole table,
so the outcome does not depend on where a rule is placed. If two matching
rules share both priority and number, either can be returned.

The result is then the same as that of a linear search over every rule
of the table, provided that every rule that can match a key whose walk
ends at a leaf is placed in that leaf's bucket. Building trees and
buckets that keep this rule is the table compiler's job.

3. Table load ring
==================

3.1 Frames
----------

The ring carries frames of 16-bit words. The first word of a frame has
``sof`` high. Idle cycles (``valid`` low) may come between the words of
a frame. A word with ``sof`` high always starts a new frame, and a frame
cut short by it is dropped by its target.

=========  ==========  ===========================================
Word       Frame kind  Contents
=========  ==========  ===========================================
0          all         header
1          all         address
2 to 5     node write  node, bits 63:48 first
2 to 17    rule write  rule, bits 255:240 first
last       all         status (word 6 of a node write, 18 of a rule write)
=========  ==========  ===========================================

The header word is laid out as follows.

=======  =====  ================================================
Bits     Width  Field
=======  =====  ================================================
15:10    6      hop count
9:8      2      kind: 0 node write, 1 rule write, 2 and 3 reserved
7:6      2      subset, 0 to 2; 3 is reserved
5:0      6      reserved, write 0
=======  =====  ================================================

A frame's length follows bit 8 of its kind: kinds 0 and 2 have the node
write's seven words, and kinds 1 and 3 the rule write's 19 words. The
address word holds the node address in bits 7:0 for a node write,
and the bucket in bits 7:2 and the slot in bits 1:0 for a rule write. Its
other bits are reserved and should be 0.

The status word is sent by the ring master as 0 and rewritten by the
target as follows.

=======  ==========  ===========================================================
Value    Name        Meaning
=======  ==========  ===========================================================
0x0000   NONE        no instance took the frame (none was addressed)
0x0001   TAKEN       the target holds the frame and will write it
0x0002   BUSY        the target had no free frame register; resend
0x0003   REJECTED    the kind or the subset is reserved; the frame is not written
=======  ==========  ===========================================================

3.2 Forwarding and addressing
-----------------------------

Every instance forwards each ring word one ``ring_clk`` cycle after it
arrives, with ``valid`` and ``sof`` unchanged. An instance decrements the
hop count of every header that it forwards, modulo 64, and leaves every
other word unchanged except the status word of a frame addressed to
itself. A frame is addressed to the instance at which its hop count
arrives as 0. The ring master therefore sends a frame for the instance
``h`` places down the ring (0 for the first) with hop count ``h``, and
the frame returns to the master after all 32 instances. Since the count
wraps to 63 after its target, no later instance on a 32-instance ring
decodes the frame again.

3.3 Taking a frame
------------------

The target decides at the header. A frame of a reserved kind or subset
is marked REJECTED, whatever the state of the registers. Any other frame
is taken when the frame assembly register is free, and marked BUSY when
it is not.
A taken frame fills the assembly register as it passes, and the status
word is rewritten to TAKEN when all of the frame's words have arrived.
A frame of a reserved kind or subset is marked REJECTED and not
assembled. The assembly register is freed when its frame moves on to the
write payload register, which happens as soon as the previous table write
has been completed and acknowledged by the core side.

A frame addressed to an instance whose core is in reset is still taken
when the assembly register is free. Its write is carried out when the
core leaves reset, also when a ring reset comes in between (section 5.2).

Frames addressed to one instance and started at least 48 ``ring_clk``
cycles apart are never marked BUSY while the core is out of reset and has
been for at least 48 ``ring_clk`` cycles. Frames taken while the core was
in reset can keep both registers full for that long after it.

3.4 Ring master rules
---------------------

The block cannot push back on the ring and keeps no history, so the ring
master must keep these rules:

- It sends an instance its next write frame only after the previous one
  has returned TAKEN. Until then it resends only that frame, whenever it
  returns BUSY or NONE or does not return. Writes to one instance are
  therefore carried out in the order in which they were sent.
- After every ring reset of an instance, it resends the last frame that
  the instance returned TAKEN, before any new frame for it. A ring reset
  clears the frame assembly register, whose frame, when it holds one, is
  the last one taken. Every earlier frame taken is kept and written by
  the block (section 5.2).
- To change a tree, software writes a new subtree at free addresses first
  and the parent node last, since updates of several nodes are not
  atomic.

3.5 Table writes
----------------

A node write sets the node at the given address in every engine copy of
the subset's tree. A rule write sets one rule slot of one bucket. A write
takes lookup slots in the core (section 4.3). A lookup sees every node and
every rule either as it was before a write or as it is after it, never
mixed. Keys that read a word at the same step of their lookup (one tree
level, or the bucket) see a write to it in key order. Keys that read a
node at different tree levels can see a node write out of key order.
A key accepted more than 64 ``ring_clk`` cycles after the edge at which
the instance drives the status word of a TAKEN frame onto
``ring_out_data`` sees the new content, when no reset came in between and
the master keeps the rules of section 3.4. After a core reset, a key
accepted more than 64 ``ring_clk`` cycles after the reset ends sees every
frame taken before it. Where a ring reset came after such a frame was
taken, the 64 cycles count from the later of the end of the core reset
and the edge at which the instance drives the status word of the first
frame taken after the ring reset (section 5.2).

Table contents are undefined after power-up and are kept through both
resets. Until both resets have been applied after power-up, the block
can write undefined content into the tables, and it can make one more
such write ahead of the first frame taken after them, since the request
of the write payload register keeps its power-up value through both
resets. These writes take lookup slots, so the tables are loaded after
both resets. A walk that reads a node that was never written gives an
undefined result for that key, so software loads every reachable node and
every slot of every reachable bucket (an unused slot with its valid bit
0) before it sends keys.

4. Lookup behaviour
===================

4.1 Throughput
--------------

Keys are scheduled in slots, one slot per core clock cycle, taken in
turn by the engines of every subset. With ``ENGINES_PER_SUBSET`` engines
the block accepts ``ENGINES_PER_SUBSET`` keys in every four cycles while
results are taken at that rate: one key per cycle with four engines,
three in four with three. ``key_ready`` is low in the cycle before a slot
that cannot take a key: an idle slot (three engines), a slot claimed by a
table write, or any slot while 32 keys are waiting for their results to
be taken.

4.2 Latency
-----------

While ``res_ready`` is high, the result of every key is offered exactly
22 ``core_clk`` cycles after its key was accepted, counted from the edge
of the key transfer to the edge of the result transfer. The latency does
not depend on the table contents, on the engine count, or on other
traffic. Back-pressure on the result adds the cycles for which the result
waits. A result that waits behind a stalled one is offered from the cycle
after that one's transfer. The limit for the block is 24 cycles.

4.3 Table-write slots
---------------------

A pending table write claims the next slots it needs ahead of any key, so
writes are never starved. A node write claims one whole round of four
slots. A rule write claims the next slot, which with three engines can
be the idle one. No lookup already accepted is
stalled by a write.

4.4 Where requests meet
-----------------------

The outcome is fixed wherever two requests meet on one resource, as
listed below.

============================================  ===========================================================
Case                                          Outcome
============================================  ===========================================================
write and lookup on one node or rule word     the lookup sees the word before or after the write (3.5)
two writes to one word                        the later frame taken wins
two rules with equal priority match           the smaller rule number wins (2.6)
tree deeper than four levels                  error bit set, no hit from that subset (2.4)
malformed node                                error bit set, no hit from that subset (2.4)
32 results waiting, key offered               ``key_ready`` low until a result is taken; no key is lost
key and table write want one slot             the write takes the slot
frame to a target with both registers full    BUSY status, nothing written
============================================  ===========================================================

5. Resets
=========

5.1 Core reset
--------------

``core_rst_n`` is sampled by a two-flop synchronizer in the core domain,
so the core enters and leaves reset on ``core_clk`` edges. It must stay
low for at least 4 ``core_clk`` cycles, with ``core_clk`` running.
A core reset:

- discards every key accepted before it and not yet returned; their
  results are never offered;
- holds ``key_ready`` and ``res_valid`` low after the second rising edge
  of ``core_clk`` at which ``core_rst_n`` is low, until the reset has
  ended, so a transfer can complete only at the first two of those edges;
- leaves the tables and the ring as they are. A table write that the core
  side was carrying out is carried out again from its start after the
  reset, since its acknowledge had not been given.

The reset ends on the second rising edge at which ``core_rst_n`` is high.
``key_ready`` can rise from the edge after that.

5.2 Ring reset
--------------

``ring_rst_n`` is sampled by a two-flop synchronizer in the ring domain.
It must stay low for at least 4 ``ring_clk`` cycles, with ``ring_clk``
running. A ring reset:

- holds ``ring_out_valid`` low after the third rising edge of
  ``ring_clk`` at which ``ring_rst_n`` is low, until the next frame start
  after the reset (below). Words that arrive at the first two of those
  edges are still forwarded and decoded;
- drops the words that arrive meanwhile, which are neither forwarded nor
  decoded;
- clears the frame assembly register. A frame held there is the last
  one taken, which the master resends (section 3.4). The first frame
  addressed to the instance after the reset is therefore taken;
- keeps the frame in the write payload register, if its write has not
  been acknowledged by the core side. Its request is withdrawn during
  the reset and raised again once the first frame after the reset has
  been taken, and the core side then writes it in full, ahead of that
  frame;
- leaves the core, the tables and any write that the core side had
  already copied, which completes.

The reset ends on the second rising edge at which ``ring_rst_n`` is high.
After a ring reset the instance neither forwards nor decodes any word
until a word with ``sof`` high arrives. That word and the frame behind it
are handled normally. This keeps a frame cut by the reset from being
joined to the end of a later one.

5.3 Both resets
---------------

Both resets together act as each alone. The resets may start and end in
any order and at any time, including every cycle of a table write's
passage between the clocks. A write cut short in the core is held in the
write payload register and written again in full, in every engine copy,
once the core has left reset and, after a ring reset, the first frame
after it has been taken. Every frame returned TAKEN is therefore written
in every engine copy when the master keeps the rules of section 3.4.

6. Scan
=======

In the scan shift mode ``scan_en`` is high and both clocks run at 10 ns.
Each ``scan_in`` bit shifts through its chain to the ``scan_out`` bit of
the same number. Chains 0 to 14 hold the ``core_clk`` flip-flops and
chain 15 the ``ring_clk`` flip-flops. The four reset synchronizer
flip-flops are not on a chain. The kit's scan flip-flop has an inverting
output, so a chain can invert its data; the chain lengths and the
inversion of each chain are given with the netlist. ``scan_en`` must be
low in operation, and ``scan_out`` carries no function then. A shift
leaves the tables undefined, so both resets and a table load follow it.
