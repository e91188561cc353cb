.. ------------------------------------------------------------------
.. integration.rst : Tanaro-CLS notes for chip integration
.. ------------------------------------------------------------------

================================
Tanaro-CLS Integration Notes
================================

Tanaro-CLS is the ingress ACL classifier of one 400G port, and the switch
holds 32 identical instances of it, one per port. Each instance is the
same hard block, ``tanaro_cls``, a flat layout of 290.304 x 240.030 um
on ASAP7 with the seven-metal stack, which uses M1 to M7 and has no
geometry above M7. The instances are joined by the table load ring and
fed by the chip's M7 power grid at the ends of their M7 straps. These
notes give what the chip must provide around each instance and what it
can rely on. The behaviour at the ports is that of the Tanaro-CLS
Interface Specification, and the internal design that of the Tanaro-CLS
Design Specification.

Figures that come from a run name it in the table or its header. The
tables whose header says so are generated from a run's views, the
project's model check on them and the sign-off (section 11), so they
can be refreshed from a later run without editing.

1. Block
========

The block is delivered as the views of section 9. Its outline and
physical properties are listed below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
outline                         290.304 x 240.030 um (69,682 um2), fixed
layers                          M1 to M7, nothing above M7 and no V7
signal pins                     245, on M4 (west, east) and M5 (north, south)
supply pins                     ``VDD``, ``VSS``, each 186 M7 straps (section 6)
macros inside                   12 ``fakeram_256x64``, 12 ``fakeram7_64x256``
orientation on the chip         R0 only
origin on the chip              x a multiple of 0.768 um, y a multiple of
                                0.048 um from the chip's track origin
==============================  ==============================================

The block's tracks have the offsets of the stack (M7 at 16 nm, M4 and
M5 at 12 nm from the lower-left corner), and the chip's must fall on
them. The M7 tracks lie 16 nm from the block's west edge and 48 nm from
its east edge, so a block flipped east to west (MY or R180) would put
its M7 straps half a pitch off the chip's M7 tracks. Flipped north to
south (MX), it would put its M4 pins 6 nm off the M4 tracks. The x step of 0.768 um, one
12-track period, keeps the block's reserved M7 tracks (section 7) on
tracks 0 to 3 of the chip's own periods.

2. Pins
=======

2.1 Positions
-------------

Keys are on the west edge, results on the east edge, the ring with its
clock and reset on the north edge, and the core clock, core reset and
scan ports on the south edge. No pin is on M7. Each pin is a shape
0.024 um wide and 0.084 um deep on the edge, centred on a track of its
layer. The pins of each bus lie as follows, positions being along the
edge from the outline's lower-left corner.

.. include:: tables/pin_groups.rst

Every pin with its centre is listed in appendix A.

2.2 Budgets
-----------

The block is timed with the outside delays, drivers and loads below in
both modes. Each delay counts from the mean arrival of the port's clock
at the block's registers (table in section 3.1), and covers everything
outside the block, its wire included. The minimum of 0 ps means that the
block meets hold on its own for data that changes no earlier than that
mean arrival. The hand-off SDC of each mode and corner gives these
budgets as numbers (section 8.4).

===================  ===================================  ========  ===========  ===========  =========
Interface            Ports                                Clock     Input (ps)   Output (ps)  Load (fF)
===================  ===================================  ========  ===========  ===========  =========
key                  ``key_valid``, ``key_data``,         core_clk  0 to 400     0 to 400     4
                     ``key_ready``
result               ``res_ready``, ``res_valid``,        core_clk  0 to 500     0 to 500     4
                     ``res_data``
ring                 ``ring_in_*``, ``ring_out_*``        ring_clk  0 to 4500    0 to 4500    10
scan, chains 0-14    ``scan_in[14:0]``,                   core_clk  0 to 3000    0 to 3000    10
                     ``scan_out[14:0]``
scan, chain 15       ``scan_in[15]``, ``scan_out[15]``    ring_clk  0 to 3000    0 to 3000    10
===================  ===================================  ========  ===========  ===========  =========

Every input, clocks included, is taken as driven by a
BUFx4_ASAP7_75t_L. ``scan_en`` is held by case analysis (0 in the
functional mode, 1 in shift) and is not timed as a switching input. The
reset inputs carry no budget, since each enters a two-flop synchronizer
of its own domain. The block bounds its own wire from either reset pin
to the first synchronizer stage at 1 ns, with no hold check. The scan
budgets bind only in shift, because the functional mode takes
``scan_in`` as constant 0.

2.3 Port cells
--------------

Every signal port meets exactly one buffer inside the block, and each
clock port two clock buffers. The cells on the port nets are listed
below. The hold buffers on the inputs (HB4xp67) are the block's own hold
repair against the 0 ps minimum of section 2.2.

.. include:: tables/port_cells.rst

3. Clocks and resets
====================

3.1 Clocks
----------

The two clocks are asynchronous to each other. ``core_clk`` enters on
the south edge and ``ring_clk`` on the north edge, each into its own
tree.

==========  =========================  ==========  ================================
Clock       Functional mode            Shift mode  Drives
==========  =========================  ==========  ================================
core_clk    1111 ps (900 MHz)          10 ns       every unit except the ring node
ring_clk    10 ns (100 MHz)            10 ns       the ring node and the ring half of
                                                   the table write port
==========  =========================  ==========  ================================

Both clocks carry 30 ps setup and 8 ps hold uncertainty in the block's
timing. The port budgets of section 2.2 count from the mean clock
arrival at the block's registers. The sign-off measured that mean, and
the largest offset from it of any register on a port path, in the
functional mode as below.

.. include:: tables/clock_arrival.rst

The Liberty models (section 8) give the insertion delay of each clock
as its clock tree path. The chip's clock tree should take the block's
clock pins as sinks with that delay, so that the registers on the other
side of the key, result and ring ports are clocked close to the block's
mean arrival, as the budgets assume.

3.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each
passes through a two-flop synchronizer in its own domain, so the reset
is asserted and released on that domain's clock edges, and the chip can
drive it from any clock domain or none. What each reset does alone is
given below. Both together act as each alone, in any order and at any
time, including every cycle of a table write's passage between the
clocks.

============  ===========================  ===============================================  ===============================================
Reset         Minimum length               Effect when asserted alone                       First access after it ends
============  ===========================  ===============================================  ===============================================
core_rst_n    4 core_clk cycles, with      keys accepted and not yet returned are           the reset ends on the second rising edge at
              core_clk running             discarded; ``key_ready`` and ``res_valid`` are   which ``core_rst_n`` is high, and ``key_ready``
                                           low after the second rising edge at which        can rise from the edge after that; the first
                                           ``core_rst_n`` is low, so a transfer can         result offered is that of the first key
                                           complete only at the first two of those edges;   accepted after the reset
                                           the tables and the ring are left as they are,
                                           and a table write that the core had copied is
                                           done again after it
ring_rst_n    4 ring_clk cycles, with      ``ring_out_valid`` is low after the third        the reset ends on the second rising edge at
              ring_clk running             rising edge at which ``ring_rst_n`` is low;      which ``ring_rst_n`` is high; the instance
                                           words that arrive later are dropped; the frame   forwards and decodes again from the first word
                                           assembly register is cleared; a frame in the     with ``sof`` after the reset; the first frame
                                           write payload register that is not yet written   addressed to it is taken, and the master must
                                           is kept and written once a frame has been        resend the last frame that returned TAKEN
                                           taken after the reset; the core, the tables      before any new one
                                           and a write the core had copied are left as
                                           they are
============  ===========================  ===============================================  ===============================================

A transfer can still complete at the first two rising edges after a
reset input falls, and the Tanaro-CLS Interface Specification, section
5, gives the outcome in each case. Frames addressed to an instance whose
core is in reset are still taken while the frame assembly register is
free, and written when the core leaves reset. Every frame that returned
TAKEN is written in every engine copy, whatever the order and timing of
the resets, as long as the master keeps its rules (section 4.3). Table
contents are kept through both resets and are undefined after power-up.
The block can write undefined content until both resets have been
applied after power-up, and once more ahead of the first frame taken
after them, so the tables are loaded after both resets.

4. Table load ring
==================

4.1 Hookup
----------

The ring is a daisy chain of the 32 instances. The ring master drives
``ring_in_valid``, ``ring_in_sof`` and ``ring_in_data`` of the first
instance, each instance's ``ring_out_*`` drives the ``ring_in_*`` of the
next, and the last instance's ``ring_out_*`` returns to the master. All
32 instances run on one ``ring_clk`` at 100 MHz. The instances have no
address pins. A frame for the instance ``h`` places down the ring (0 for
the first) is sent with hop count ``h``, and every instance decrements
the hop count of each header that it forwards.

4.2 Hop delay
-------------

Every instance forwards each ring word one ``ring_clk`` cycle after it
arrives, through one register stage, so a word returns to the master 32
ring cycles after it was sent, plus one cycle for each register stage
that the chip puts in the ring. The ring carries ``valid`` with every
word, so such stages only add latency. The master's time-out for a
frame must cover the frame's length (7 words for a node write, 19 for a
rule write), the 32 hops and the chip's stages.

4.3 Ring master rules
---------------------

The block cannot push back on the ring and keeps no history, so the
ring master must keep the rules of the Tanaro-CLS Interface
Specification, section 3.4. In short:

- It has at most one write outstanding per instance. The next write
  frame to an instance is sent only after the previous one has returned
  TAKEN, and until then only that frame is resent, whenever it returns
  BUSY or NONE or does not return.
- After every ring reset of an instance, it resends the last frame that
  the instance returned TAKEN, before any new frame for it.
- To change a tree, it writes the new subtree at free addresses first
  and the parent node last.

Frames addressed to one instance and started at least 48 ``ring_clk``
cycles apart are never returned BUSY while that instance's core has
been out of reset for at least 48 cycles. A key accepted more than 64
``ring_clk`` cycles after the instance drives a TAKEN status word onto
``ring_out_data`` sees the new table content.

4.4 Timing between neighbours
-----------------------------

Each block allows 4.5 ns outside itself on ``ring_in_*`` and on
``ring_out_*`` (section 2.2), a budget for the block on its own.
Between two neighbours the chip has the ring period less the sender's
clock to output and the receiver's setup for its wire and for the
``ring_clk`` skew between the two pins. The setup room takes the
latest clock to output and the setup from the functional models. The
hold room takes the receiver's hold from the models and the sender's
shortest clock to output from the block itself, because the models hold
the longest path alone (section 8.3). The figures below are at the
10 fF load of section 2.2 and relative to the blocks' ``ring_clk``
pins, all in ps. A skew counts against setup when the sender's clock is
late, and against hold when the receiver's clock is late.

.. include:: tables/ring_hop.rst

The setup room is most of the ring period, so the ring wire between
neighbours can be long and buffered freely. The hold room is the
largest ``ring_clk`` skew, less the least wire delay, that the hop
tolerates at each corner.

5. Scan
=======

The block has full scan, with 16 chains. Every flip-flop is on a chain
except the four flip-flops of the two reset synchronizers. Chains 0 to
14 hold the ``core_clk`` flip-flops and chain 15 the ``ring_clk``
flip-flops, so no chain crosses clocks and no lockup latch is needed.
The kit's scan flip-flop drives the next stage from its inverting
output, so a chain with an odd number of flip-flops inverts its data.
The chains, their lengths and their ports are listed below.

.. include:: tables/scan_chains.rst

In shift, ``scan_en`` is high and both clocks run at 10 ns, with the
scan budgets of section 2.2. The shift models of section 8 give the
scan ports' arcs. Each ``scan_in`` bit shifts through its chain to the
``scan_out`` bit of the same number. Outside shift the chip must hold
``scan_en`` low and ``scan_in`` low. ``scan_out`` is gated by
``scan_en`` inside the block, so it is 0 in operation, and the chip can
leave it unconnected or join it to its own scan network. ``scan_en`` is
timed in neither mode as a switching signal, so the chip should change
it only while both clocks are stopped. Capture with ``scan_en`` low is
timed by the functional mode.

6. Power
========

6.1 Feed
--------

The block's supply reaches it only at the north and south ends of its
M7 straps, because the stack has no layer or via above M7. The straps
are 0.288 um wide, VDD and VSS alternating, centred on track 7 of their
12-track period, and run the full height of the block. The chip's M7
grid must join every strap end at both edges, on the same x and at
least at the strap's width. The strap centres are listed below, with
``n`` from 0 to 185 for each net.

==========  ==========================  ==================  ============
Net         Strap centre x (um)         Ends per edge       Feed points
==========  ==========================  ==================  ============
``VDD``     3.536 + 1.536 ``n``         186                 372
``VSS``     2.768 + 1.536 ``n``         186                 372
==========  ==========================  ==================  ============

The abstract shows each strap as a shape of the ``VDD`` or ``VSS`` pin on
M7, with a 0.032 um pin shape at each end on the outline. The feed points
of the sign-off's IR check are the same strap ends (``[power]`` of
``signoff/tanaro_cls.sources.toml``, 0.144 um inside each edge).

6.2 Current at the feed points
------------------------------

The sign-off's static IR analysis fed each rail at all 372 of its strap
ends at one ideal voltage, with the power of the bench's workload run
(one key per cycle, results always taken) at TT. The current into each
strap end was read from the analysis's own current file, at the M7
segment that meets the end.

.. include:: tables/feed_current.rst

The chip's grid carries these currents to the block's edges, and its
drop there adds to the block's own. The second table gives the block's
share of a 3% budget per rail at 0.70 V. If the chip holds the sum of
both levels to 3%, its grid may drop no more than the last column up to
every strap end. The block's analysis assumed that every end sits at the
same voltage, so a grid that drops unevenly along an edge moves current
between straps, and the block's drop with it.

The SRAM power in these figures is what the SRAMs' Liberty views give on
the workload plus the specification's 1.5 mW per node SRAM and 3 mW per
rule SRAM, so the currents and the drop are estimates. The analysis ran
at TT only. The project's own IR record (``ir-record``) solves the same
grid with the same feed from the sign-off's instance power. Its worst
drop on the hand-off database is compared with the sign-off's below.

.. include:: tables/ir_record.rst

6.3 Power by group
------------------

The sign-off's power analysis of run rel-8 timed the final netlist with
its extracted parasitics at TT, with the activity of the bench's
workload run and the core clock at the signed-off 1111 ps. Its total is
split by group below.

.. include:: tables/power_groups.rst

The total counts every SRAM twice. The SRAMs' Liberty views give each
of them about 2.55 mW on the workload, 61.2 mW for all 24, and the
sign-off adds the specification's 1.5 mW per node SRAM and 3 mW per rule
SRAM to each instance, 54.0 mW in all, as the ``[power]`` table of the
sign-off configuration states. The SRAMs' 115.2 mW and the block's
127.8 mW hold both parts. With the specification's SRAM figures alone
the block would draw 66.6 mW, and with the Liberty views alone 73.8 mW.
The currents and the drop of section 6.2 rest on the full 127.8 mW. The
standard cells draw 12.6 mW, a tenth of the total. Because the SRAM
views are typical only, every SRAM figure is an estimate.

The table is written by ``doc/scripts/power_table.py`` from the
sign-off's report and instance table and the stated SRAM figures in
``signoff/tanaro_cls.limits.toml``. After the sign-off of a run it is
refreshed from the project's root with the run's name:

::

    python3 doc/scripts/power_table.py --run NAME

The script stops with a message, and leaves the table as it was, when a
figure is missing or when the instance power and the stated SRAM
figures do not add up to the sign-off's total.

7. Reserved M7 tracks
=====================

M7 is vertical with a 64 nm pitch, and its track 0 lies 16 nm from the
block's lower-left corner. Tracks 0 to 3 of every 12 are reserved for
the chip's routing over the block, 1,512 tracks in 378 bands. Band
``k`` holds the wires of tracks ``12k`` to ``12k + 3``, from x =
0.768 ``k`` to 0.768 ``k`` + 0.224 um. No block shape (wire, via, pin,
strap or abstract obstruction) comes within the M7 spacing of 0.032 um
of these wires. The rest of each period belongs to the block. Its power
strap covers tracks 5 to 9 and blocks tracks 4 and 10, and track 11 can
hold the block's own M7 signal wires.

The abstract shows the reserved tracks free. On M1 to M6 and the Vt
implant layers it blocks the whole outline. On M7 it gives only the
block's own shapes (the strap pins, and the straps and M7 signal wires
as obstructions of their exact size), and none of them comes within the
M7 spacing of a reserved band. ``flow/views.tcl`` checks the bands when
it writes the abstract. The project's own abstract check
(``check-abstract``) compares the abstract with the routed database. It
compares every pin by name, direction, layer and rectangle, checks that
M1 to M6 are blocked over the whole outline, and checks every M7
rectangle of the abstract against the reserved bands. The project's own
layer check (``check-layers``) counts the shapes above M7 and on the
reserved M7 tracks in the final GDS. The figures of both checks are
listed below.

.. include:: tables/layout_checks.rst

8. Timing models
================

8.1 Use
-------

The block has one Liberty model for each mode at each corner, six in
all. Each was written by OpenSTA's ``write_timing_model`` from the
hand-off database and its SPEF, with the hand-off SDC of the same mode
and corner, in an OpenROAD session of its own. They are to be used as
below.

==========================  ==========================================  ======================================
Check                       Model                                       Conditions
==========================  ==========================================  ======================================
setup                       ``tanaro_cls_func_SS.lib``                  SS, 0.63 V, 100 C
hold                        ``tanaro_cls_func_FF.lib`` and              FF, 0.77 V, 0 C, and SS
                            ``tanaro_cls_func_SS.lib``
power, typical timing       ``tanaro_cls_func_TT.lib``                  TT, 0.70 V, 25 C
scan shift, setup           ``tanaro_cls_shift_SS.lib``                 SS, both clocks at 10 ns
scan shift, hold            ``tanaro_cls_shift_FF.lib`` and             FF and SS, both clocks at 10 ns
                            ``tanaro_cls_shift_SS.lib``
==========================  ==========================================  ======================================

The arcs already hold the block's 5% on-chip variation, and 10% on the
SRAM arcs, as the block's constraints apply them. The chip must not
derate the models' arcs a second time, so its own derates are set on
its own cells and nets, with a derate of 1.0 on the ``tanaro_cls``
cell of the model. The models hold no clock uncertainty, no input
driving cell, no output load and no port budget. The chip's
uncertainty, drivers and loads apply at the block's pins.

The arcs are relative to the block's clock pins and include the
block's clock insertion delay, so an input's setup can be negative and
its hold large. In the functional mode ``scan_in`` is held low and
``scan_out`` is gated off by ``scan_en``, so the functional models have
no arcs on the 32 scan ports. Shift timing at the chip level comes from
the shift models, whose arcs include the scan ports.

8.2 Port arcs
-------------

The port arcs of the models are summarized below, worst over the bits
of each interface and over rise and fall. Clock to output is read at the
loads of section 2.2. The first table gives the functional models, and
the second the scan ports in the shift models, split by the clock of
their chain (chains 0 to 14 on ``core_clk``, chain 15 on ``ring_clk``).

.. include:: tables/model_arcs.rst

8.3 Output hold
---------------

``write_timing_model`` fills each output arc from the longest path to
the pin alone, so the models hold no shortest clock to output. A hold
check at a block output that uses a model is therefore optimistic. The
model check of section 8.5 timed the block and each model at the loads
of section 2.2, and read the clock to output below. The last two
columns give the most by which the model's earliest output at a pin is
later than the block's shortest path to it, and that pin.

.. include:: tables/model_outputs.rst

.. include:: tables/output_example.rst

The chip's hold check at the block's outputs must therefore rest on the
output hold budget of section 2.2 and not on the model. That budget is
a minimum output delay of 0 ps against the mean clock arrival at the
block's registers, and the hand-off SDC gives it as a number for each
corner (section 8.4). The SDC check of section 8.4 times every output
against it with the hand-off SDC, and the least hold slack in each mode
and corner is listed below.

.. include:: tables/output_hold.rst

The chip can take an output that meets the budget as changing no
earlier than the mean arrival of its clock, and must meet hold at its
own receiving register from there.

8.4 Constraints
---------------

The hand-off SDC of each mode and corner stands alone and sources no
file. It holds the committed constraints of its mode, with those that
both modes share merged in, and the port budgets of section 2.2
resolved to numbers. The committed constraints take the mean clock
arrival from the loaded database, through a helper of the sign-off
installation. The hand-off SDC takes instead the late and early arrival
at that corner of the register nearest the mean. The late arrival is
added to each maximum input delay and taken from each maximum output
delay, and the early arrival is used likewise for the minimum delays.
The reference arrivals are listed below. They differ from corner to
corner, so each SDC is valid at its own corner only.

.. include:: tables/sdc_reference.rst

The hand-off SDC keeps the block's drivers, loads, uncertainty and
derates, so that the block can be timed on its own with its netlist and
SPEF. The project's SDC check (``check-sdc``) times the hand-off
database with the committed constraints and with the hand-off SDC of
each mode and corner. The worst setup and hold of the design and of
every port must agree within 0.05 ps, which allows for the rounding of
the budgets. The worst slack of the design with each SDC, and the
largest difference over all the figures compared, are listed below.

.. include:: tables/sdc_check.rst

8.5 Model check
---------------

The project's model check (``check-model``) times the block, from the
hand-off database, its SPEF and the hand-off SDC of one mode and
corner, and the model of the same mode and corner in a wrapper of the
block's ports. Both are timed with zero port delays, no uncertainty and
no input driver, as the model was written. Setup and hold at every
input and the longest clock to output at every output must agree
within 2% or 2 ps, whichever is larger. The shortest clock to output is
listed and not judged (section 8.3).

The results for each mode and corner are listed below, with the worst
key setup of the block and of the model, and the judged port figure at
which the two differ most.

.. include:: tables/model_check.rst

8.6 Typical-only SRAM views
---------------------------

Both SRAMs ship with one typical Liberty view, which the flow copies for
every corner and times with a 10% derate in place of the 5% on every
other cell and net. No port path passes through an SRAM pin: the model
check's block session (section 8.5) searches, in each mode and corner,
every path from an input port to an SRAM pin and from an SRAM pin to an
output port, at both setup and hold, and fails if it finds one. On the
hand-off of run rel-8 it found none at any mode and corner (the two
SRAM columns of the table in section 8.5), so the port arcs above do
not rest on the SRAM views. What does rest on them is the block's internal
timing, which the sign-off marks as an estimate for every path that
touches an SRAM, and the SRAM power behind the currents and drop of
section 6.

9. Deliverables
===============

``make views`` writes the hand-off views from the hand-off database
(``final/``, the ECO result) into the run folder's ``views/``. It runs
``flow/views.tcl`` once for the abstract, the netlists and the copies,
and for each mode and corner once for the hand-off SDC and once for the
Liberty model. The files are listed below.

==================================  ==============================================================
File in ``views/``                  Content
==================================  ==============================================================
``tanaro_cls.gds``                  the final layout, with the SRAMs as empty cells, because the
                                    kit has no layout for its SRAM macros
``asap7_7m.lyt``                    KLayout technology of the seven-metal stack, with the layer
                                    map that the flow streams with
``tanaro_cls.layermap``             the block's stream layers as text (layer, purpose, GDS layer
                                    and datatype)
``tanaro_cls.v``                    netlist without the physical cells (taps, fill and decap)
``tanaro_cls_physical.v``           netlist with every cell and the ``VDD`` and ``VSS`` pins
``tanaro_cls.lef``                  abstract: pins, M1 to M6 blocked over the outline, the block's
                                    own M7 shapes, the reserved M7 tracks free (section 7)
``tanaro_cls.spef``                 parasitics of the hand-off database. The kit has one set of
                                    extraction rules, so one SPEF serves every corner.
``tanaro_cls_func_SS.lib``          timing model, functional mode at SS (section 8), likewise
                                    ``_func_TT``, ``_func_FF``, ``_shift_SS``, ``_shift_TT`` and
                                    ``_shift_FF``
``tanaro_cls_func_SS.sdc``          stand-alone constraints, functional mode at SS (section 8.4),
                                    likewise for the other five modes and corners
``stack.tcl``                       copy of ``flow/stack.tcl``, which derives the seven-metal stack
                                    from the installed kit
``README.rst``                      copy of the Tanaro-CLS Hand-off Views note
==================================  ==============================================================

The stack script writes the technology LEF, RC settings, extraction
rules and KLayout layer map of the stack from an installed ASAP7 kit,
and removes V7 and everything above it. It adds nothing, so the kit's
DRC and LVS decks apply unchanged.

10. Known limits and open items
===============================

The block is signed off. Release 1.3 is the hand-off of run rel-8, one
``make signoff`` in a fresh clone of the release commit 7b42eee with an
empty ``build/``, whose sign-off verdict is SIGNOFF PASS in both modes
at SS, TT and FF, with every own check passing. The pending list holds one row, an own
target of the project that the sign-off does not read: global routing
overflows by 1,850 against a target of 200, while the detailed route
is clean. Every clock-tree pin is within 70.4 ps at SS, 67.9 at TT and
68.4 at FF, against the constraints' clock-path limit of 85 ps, and the
register clock pins within 50.3 ps at TT. The port registers are within
51.7 ps of the mean clock arrival at func SS, against 55.6 ps. After
power-up one write of undefined content can come ahead of the first
frame taken after both resets (section 3.2). Release 1.2 moved the core clock and reset pins
to x 97.8 to 105.8 um on the south edge and the ring pins to x 189.2 to
197.2 um on the north edge (Appendix A). Release 1.1 had the core clock
and reset at x 141.2 and 143.5 um and the ring pins at x 137.1 to
144.3 um.

The chip should also know the limits below.

- The timing models hold the longest clock to output alone, so hold at
  the block's outputs rests on the output budget (section 8.3).
- The sign-off's DRC ran its deck on 150 of the die's 750 windows, with
  the SRAMs as black boxes taken as their LEF pins. The kit has no LVS
  deck, so LVS traced the GDS's metal and vias to the cells' pins and
  extracted no device. The kit has no antenna rules.
- Equivalence with the synthesized netlist was proved with ``scan_en``
  at 0 only, and ``scan_out`` was not compared.
- One set of RC rules serves every corner, so the slow and fast
  corners differ in their cells alone.
- Setup is met with +37.4 ps and hold with +7.0 ps at the worst mode
  and corner (run rel-8).
- The SRAM views are typical only, so the internal timing of every
  path that touches an SRAM is an estimate.
- ``asap7_7m.lyt`` names the build folder of the run that wrote it, as
  its base path and as the technology LEF for LEF and DEF reading.
  Reading the GDS uses neither; reading the DEF through it needs both
  pointed at the receiver's copy of the stack (section 9).

11. Generated tables
====================

The tables included from ``doc/tables/`` are written by
``doc/scripts/integration_tables.py`` from the run's abstract, netlist,
Liberty models of both modes, hand-off SDC and chain list, the tables
and reports of the project's own checks, the sign-off's report and IR
files, and the feed points and limits in ``signoff/``. After ``make
views``, the sign-off of a run and then the own checks that the tables
read (``make -f signoff/checks.mk check-model check-sdc check-abstract
check-layers ir-record``), they are refreshed from the project's root
with the run's name:

::

    python3 doc/scripts/integration_tables.py --run NAME

Its defaults read ``build/tanaro_cls/views``,
``build/tanaro_cls/scan_chains.txt``, ``build/checks`` and
``build/signoff/tanaro_cls``. The script stops with a message, and
leaves the tables as they were, when a file, a pin, an arc, a port
figure, a reference arrival, a feed point or a figure that it needs is
missing. The tables were written from run rel-8's views, own checks
and sign-off, at commit 7b42eee.

Appendix A. Pin list
====================

Every signal pin is listed below with the centre of its shape, by edge
and then along the edge.

.. include:: tables/pin_list.rst
