.. ------------------------------------------------------------------
.. specification.rst : Tanaro-CLS design specification
.. ------------------------------------------------------------------

==================================
Tanaro-CLS Design Specification
==================================

Tanaro-CLS is the ingress ACL classifier of one 400G port of a 12.8 Tb/s
switch. It searches three rule subsets with cut trees held in SRAM and
returns the best matching rule for every key, one key per core clock
cycle at 900 MHz. It is closed as one flat block, ``tanaro_cls``, on
ASAP7 with a seven-metal stack. The ports, formats and behaviour are in
the Tanaro-CLS Interface Specification, and the pipeline in detail in
the Tanaro-CLS Pipeline section that follows this document.

1. Targets
==========

The block is built to the targets below. They are the statement of
work's, and none is relaxed.

==============================  =================================================
Target                          Value
==============================  =================================================
core clock                      900 MHz (1111 ps) at SS, 0.63 V, 100 C, 5% OCV
hold                            met at FF as well
uncertainty                     30 ps setup, 8 ps hold
ring clock                      100 MHz, asynchronous to the core clock
scan shift                      100 MHz on both clocks
key latency                     at most 24 core cycles without contention
throughput                      1,000 keys per 1,000 core cycles (four engines)
outline                         rectangle, 1.2:1, 50% starting utilization,
                                fixed at 290.304 x 240.030 um (69,682 um2)
size                            about 50,000 placed instances
pin edges                       keys west, results east, ring north
layers                          signals M2 to M7, no geometry above M7
reserved tracks                 M7 tracks 0 to 3 of every 12
Vt mix                          SLVT at most 25% of cells
static IR drop                  at most 3% per rail
==============================  =================================================

Two setup margins are the project's own and hold from release 1.2, so
that a later ECO finds room. The worst setup slack at SS in the
functional mode must be at least +25 ps in the sign-off, and each of the
twelve node-fetch loops at least +50 ps at SS after the last ECO round
(the flow's loop report).

2. Throughput and sizing
========================

A 400G port carries at most 400e9 / ((64 + 20) x 8) = 595 M frames per
second of 64-byte frames, counting preamble and inter-frame gap. The
block accepts ``ENGINES_PER_SUBSET`` keys in every four core cycles, so
it serves 900 M keys/s with four engines and 675 M keys/s with three.
Both exceed the port's frame rate. The block is built with four engines,
so its target is one key in every core cycle.

The block is planned at about 50,000 placed instances, taps and fill
left out. ``ENGINES_PER_SUBSET`` is set from the trial synthesis to come
nearest that size, and four engines came nearest. The sign-off limits
carry a ceiling of 100,000 synthesized cells, twice the planned size,
because synthesis settings alone move the count by half. The frozen
netlist synthesizes to 33,882 cells, and the release run of 1.1 (rel-3)
places 40,707 cells without taps and fill (50,685 with taps).

Each engine holds its own copy of its subset's tree, so the node SRAM
count is three times the engine count, and the block holds 12 node SRAMs
(256x64) with four engines and 9 with three. Each subset holds its 256
rules in four rule SRAMs (64x256), one per bucket slot, so a whole
bucket is read in one cycle and 1,024 rule bits per subset reach the
compare array in every cycle.

3. Units
========

The block contains the units below.

=====================  ==================================================================
Unit                   Function
=====================  ==================================================================
dispatch               key input register, slot counter, ``key_ready``, write slots
subset (3)             ``ENGINES_PER_SUBSET`` walk engines, bucket read, compare array
walk engine            three interleaved key contexts, one node SRAM
bucket read            bucket address register, four rule SRAMs
compare array          four masked prefix and range comparators, best of four
merge                  best hit of the three subsets, error flag
return buffer          32 results in key order, valid/ready output register
ring node              ring forwarding, frame decode, assembly and payload registers
table write port       core half of the four-phase write handshake
=====================  ==================================================================

4. Clocks and resets
====================

``core_clk`` clocks every unit except the ring node, which ``ring_clk``
clocks. The only crossings are the two reset synchronizers and the table
write handshake. The handshake is four-phase, with request and
acknowledge as levels through two-flop synchronizers and the payload held
in the ring domain until its write is acknowledged. The core copies the
payload when it first sees the request. The copy's enable follows from
the synchronized request, and the payload has been stable for at least
two core cycles by then.

Each reset input passes through a plain two-flop synchronizer in its own
domain, so the reset is asserted and released on that domain's clock
edges. Every functional flip-flop with a reset takes it synchronously
from the synchronizer output, and the same output gates ``key_ready`` and
``res_valid`` (core) and the ring output (ring). The ring node's
pending-write flag is the one control register without a reset, since a
ring reset must keep it (Tanaro-CLS Table Load Ring Design, section 2.3). The asynchronous clear
flip-flop of the kit was not used, because its clear would drop the
reset in mid-cycle and let the SRAM pin registers load a mixture of
cleared and uncleared bits. The cost is that a transfer can still
complete in the two cycles after the reset input falls, which the
interface specification states.

The clock gates are the kit's integrated clock gate behind a wrapper,
inserted per register group with a real enable (engine contexts, bucket
and compare registers, return-buffer entries, ring payload and assembly).
Their test enable is ``scan_en``.

5. Scan
=======

Every flip-flop is a scan flip-flop except the four reset synchronizer
flip-flops, which stay off the chains so that the reset reaches only
synchronizer chains. There are 16 chains. Chains 0 to 14 hold the
``core_clk`` flip-flops, balanced in length, and chain 15 holds the
``ring_clk`` flip-flops, so no chain crosses clocks and no lockup latch
is needed. The scan ports stand in the RTL with ``scan_out`` tied low,
and the flow swaps and stitches the flip-flops by location after global
placement. The ``shift`` mode holds ``scan_en`` at 1 by case analysis and
times both clocks at 10 ns.

Once the clock tree is built, each chain is put in clock-leaf order, so
that consecutive flip-flops share a leaf and a shift needs no hold delay
between them. The leaves are taken in the order of the placement path
and the flip-flops inside a leaf by a short path. A leaf's flip-flops
can move to a neighbouring chain, and the lengths are kept exactly
(630 or 631 on chains 0 to 14, 567 on chain 15). An SI wire longer than
30 um gets a buffer beside its driving flip-flop, to keep the load off
the functional path.

6. Floorplan
============

6.1 Outline
-----------

The outline is sized from the synthesized netlist, with every flip-flop
counted at the area of its scan twin, for 50% utilization of the core at
1.2:1. The core margin is 2.16 um, a whole number of rows and of M4
tracks, so that rows and macro pins share one grid. The width is a whole
number of 6.912 um steps (nine M7 reserved-track periods and a whole
number of sites) and the height a whole number of rows in each band.

==============================  =======================
Item                            Value
==============================  =======================
standard cells (scan size)      6,130 um2
macros, 12 + 12                 27,100 um2
die                             290.304 x 240.030 um
aspect ratio                    1.209:1
core                            285.984 x 235.710 um
starting utilization            49.3% (50.0% with taps)
==============================  =======================

The outline is fixed at RTL freeze (section 12). From then on the
floorplan takes the die from the Makefile's ``DIE_SIZE`` (290.304 x
240.030 um, 69,682 um2) instead of deriving it, so that later netlists
keep it.

6.2 Bands
---------

The data flow runs west to east. Each subset has a horizontal band of
78.6 um, subset 0 at the north. The dispatch column (7.75 um) is at the
west edge next to the key pins, and the merge and return-buffer column
(7.75 um) at the east edge next to the result pins. In each band the four
node SRAMs come first, in two mirrored pairs (MY, R0) whose pin edges
face an 8.6 um channel for their engines. Then come a gap for the bucket
address logic and the four rule SRAMs in two mirrored pairs facing
16.4 um channels for their comparators. The rule channel is wider
because each rule SRAM has 521 pins on its edge. The two rule pairs
stand 8.6 um apart, and that gap holds the ring node and the write port
in band 0.

The table-write data (256 bits) reaches all twelve rule SRAMs, and its
low 64 bits the twelve node SRAMs too. In release 1.1 the ring node sat
above the channel of rule pair 0, and the bus ran down that channel in
all three bands beside the read data of two rule SRAMs, where it took
43% of the vertical routing in the gcells that overflowed. From release
1.2 the ring node sits in the gap between the rule pairs, so the bus runs
north and south in that gap and over the macros. The macro rows of bands 0 and 1 stand on the band's
north edge, and that of band 2 on the die's south edge, which shortens
the grid's path to the south feed and keeps subset 2's logic in its own
rows.

6.3 Pins
--------

Keys are on the west edge, results on the east, and the ring and its
clock and reset on the north edge over the gap between the rule pairs
(x from 189.2 to 197.2 um). The core clock and reset enter on the south
edge at the gap between the node and rule SRAM groups (x from 97.8 to
105.8 um), clear of the rule channels, and the scan ports share that
edge. Pins are on M4 and M5, never on M7.

7. Metal stack and reserved tracks
==================================

The stack script derives the seven-metal platform from the installed kit
into the build folder at build time. It removes V7, M8, V8, M9, V9 and
the pad layer from the technology LEF, with every via and via rule that
uses them, and removes the same layers from the RC settings, the
extraction rules (M7 then has the top layer's tables), the routing tracks
and the KLayout layer map. The cell and SRAM abstracts have no geometry
above M7.

The flow and the sign-off both extract with the derived seven-layer
rules. Read against the seven-layer database, the kit's ten-conductor
rules give a wire with metal above and below it the table of another
layer pair (an M3 wire between M2 and M4 reads the table of M3 between
M1 and M8), so they gave 3.2% less wire capacitance than the derived
rules on release 1.1's hand-off and its setup 8 ps more than the flow.

M7 is vertical with a 64 nm pitch, and its track 0 lies 16 nm from the
outline's lower-left corner. Tracks 0 to 3 of every 12 are reserved for
top-level routing, so the floorplan blocks them for routing over the
whole die (1,512 tracks). An M7 strap is 0.288 um wide, the widest width
in the kit's table that fits between reserved bands, centred on track 7
of its period. It keeps 0.096 um from track 3's wire and 0.160 um from
track 12's, above the 0.072 um that a wide wire needs, covers tracks 5 to
9 and blocks tracks 4 and 10, so a period with a strap keeps one signal
track (11).

The detailed route blocks M2 and M3 in a band of one track pitch (36 nm)
outside every SRAM edge. On the track next to the edge a via's
enclosure came 13 nm from the SRAM's obstruction, and the router kept
such vias through every iteration. The SRAM pins are on M4 and are
reached past the band.

8. Power grid
=============

The grid has M1 and M2 rails, M5 vertical straps, M6 horizontal straps
and M7 vertical straps, VDD and VSS alternating.

=====  ========  =========================  ================================
Layer  Width     Pitch per net              Note
=====  ========  =========================  ================================
M7     0.288 um  1.536 um (every period)    feed layer, fed at its ends
M6     0.288 um  5.400 um                   crosses the macros
M5     0.696 um  2.160 um                   0.600 um over x 105 to 198 um
M2     rails     row pitch                  two via columns to M5 per strap
=====  ========  =========================  ================================

There is no metal above M7 and no via from a bump pad to M7, so the
chip's M7 grid reaches the block only at the north and south ends of the
block's M7 straps. Those ends are the signed-off feed. The static drop
is judged against the specification's 3% per rail with this feed at TT
(0.70 V), the corner of the sign-off's power figure. A feed from supply
bumps on a 50 um array is reported beside it for comparison only. The
grid was sized at floorplan, as the run record on the power grid
describes.

Each SRAM abstract gives its supply as horizontal M4 pin stripes across
the whole macro, 56 per net on the 256x64 and 62 on the 64x256, and the
M5 straps drop onto them through V4 arrays. The abstract shows no supply
metal that joins the stripes inside the macro, and the kit states no
resistance for one. The drop is therefore taken with each SRAM drawing
its current at its own pins, which join only through the block's grid
(unbridged). The sign-off's IR solver joins all shapes of one instance
pin in one node instead, so each SRAM carries current between straps
over its height of 42 to 47 um without resistance (bridged). The bridged
figure is lower and is kept only for comparison with the sign-off.

8.1 Static drop
---------------

The drop of one rail is derived here from the kit's RC table, which
gives the resistance per micron of a minimum-width wire, so that a
square is that figure times the minimum width. The load is the power of
sign-off run pass-2, 127.7 mW at TT and 0.70 V, which holds the
specification's SRAM power on top of each macro's own Liberty power.

=================================================  =====================
Item                                               Value
=================================================  =====================
M7 sheet resistance (12.53 ohm/um at 0.032 um)     0.401 ohm/sq
M5 sheet resistance (19.30 ohm/um at 0.024 um)     0.463 ohm/sq
M7, 186 straps of 0.288 um per net                 7.49 mohm/um
M5, 132 straps of 0.600 um per net                 5.85 mohm/um
M5 and M7 in parallel                              3.28 mohm/um
current per rail                                   182.4 mA
uniform load, both ends fed                        18.0 mV (2.57%)
with M7 alone at the ends and the M6 vias          20.0 mV (2.85%)
with the load placed by height                     18.5 mV (2.65%)
with each SRAM row as an ideal bridge              12.8 mV (1.83%)
via stacks to the rails                            below 0.1 mV
=================================================  =====================

A rail fed at both ends under a uniform load drops I r L / 8 at its
middle, with L = 240.03 um. The M5 straps cross every SRAM, so the macros
do not cut M5. The straps stop 2.5 um from the south edge and 3.4 um
from the north edge, and the outermost M6 straps lie 3.1 and 4.8 um from
the edges, so M7 alone carries each end's current that far. The M6
straps join M7 to M5 every 5.4 um through 186 V6 stacks of 2.05 ohm and
132 V5 arrays of 1.18 ohm per strap. The load by height is the sign-off's
instance power (41.0, 44.3 and 42.4 mW in the south, middle and north
thirds), solved as a ladder of the two strap layers in 0.25 um steps.
The via stacks to the rails carry about 0.6 uA each (29,812 stacks of
23 ohm per net) and those under the SRAMs about 12 uA each (673 ten-cut
V4 arrays per macro).

The ladder spreads the load evenly across the width. The SRAMs draw 90%
of it, and the node SRAM columns draw about 1.6 times the average per
micron of width, so the straps over them carry more than an even share.
The routed grid's unbridged drop (section 8.2) is therefore higher than
the ladder's 2.65%.

8.2 Drop of the routed grid
---------------------------

The project's own IR record (``ir-record``) solves the routed grid of
the hand-off database in two dimensions with OpenROAD's IR solver, with
the kit's resistances and the strap-end feed. Each SRAM's supply pins
are taken off the net for the solve, and a load cell is placed on the M4
landing of every V4 array on them (16,662 on VDD and 16,278 on VSS for
the 24 SRAMs). A macro's current is shared equally among its pin
stripes and then among the landings of each stripe. The load is the
sign-off's instance power at TT, with the specification's SRAM power
(1.5 mW per node SRAM, 3 mW per rule SRAM) added to each macro's own
Liberty power, so the SRAMs count twice (61.2 and 54.0 mW). The record
fails when this load differs from the sign-off's power figure by more
than 0.2%. SS is solved at 0.63 V with the same load in watts, because
the SRAM figures are fixed powers. The cells (12.6 mW) are not scaled
down, which overstates the SS drop by about 2%.

The record also solves two cases for comparison. One has the
specification's SRAM power alone (66.6 mW), and the other joins the SRAM
pins as the sign-off does. The table gives the worst drop at an
instance pin for run ir-6, the record on the hand-off of release run
rel-3.

=====================================  ========  =========  =====  =====
Case (strap-end feed)                  Load      Corner     VDD    VSS
=====================================  ========  =========  =====  =====
unbridged, judged                      127.9 mW  TT 0.70 V  3.01%  3.04%
unbridged                              127.9 mW  SS 0.63 V  3.71%  3.76%
unbridged, specification's SRAM power  66.6 mW   TT 0.70 V  1.58%  1.63%
bridged, as the sign-off solves it     127.9 mW  TT 0.70 V  2.29%  2.35%
sign-off, run rel-3                    127.9 mW  TT 0.70 V  2.30%  2.35%
=====================================  ========  =========  =====  =====

The worst pin on both rails is the node SRAM of subset 1, engine 2
(21.1 mV on VDD, 21.3 mV on VSS), which is also where the sign-off finds
its worst drop. With the bump feed the unbridged drop at TT is 0.88% on
VDD and 2.23% on VSS.

The grid of release 1.1 misses the 3% limit at TT by 0.01 and 0.04
points with unbridged SRAM pins. M7 has no room for more or wider
straps, and M5 carries most of the north-south current, so from release
1.2 the M5 straps are widened on the same 2.16 um pitch. Each strap
grows away from its partner, so the 0.072 um between the VDD and VSS
straps of a pair stays, and the vias stay where the grid generator put
them. Over rule SRAMs 0 and 1 of every band, their compare channel and
the gap east of them (x 105 to 198 um) the straps stay 0.600 um, because
global routing is tightest there and M5 is the only free vertical layer
over the macros. The table gives the record on copies of rel-3's
hand-off database with the straps widened in place (runs ir-9 to ir-12).

=====================================  ======  ======  ======  ======  ========
M5 straps                              TT VDD  TT VSS  SS VDD  SS VSS  Bridged
                                                                       TT, VSS
=====================================  ======  ======  ======  ======  ========
0.600 um (release 1.1)                 3.01%   3.04%   3.71%   3.76%   2.35%
0.696 um everywhere                    2.76%   2.85%   3.40%   3.52%   2.23%
0.696 um outside x 105 to 198 um       2.78%   2.87%   3.43%   3.54%   2.24%
0.792 um outside x 105 to 195 um       2.63%   2.72%   3.25%   3.36%   2.15%
=====================================  ======  ======  ======  ======  ========

The third row is the grid of release 1.2. Its drop at SS is over 3% on
both rails. The limit is judged at TT, the corner of the sign-off's power
figure, and at SS the same power in watts is drawn at 0.63 V. Bringing SS
under 3% needs the TT drop below 2.43%, which no width in the table
reaches. It would take a feed into the block's interior, such as supply
bumps, with which the drop at TT is 0.86% on VDD and 2.21% on VSS, or
more strap metal than M5 can hold on its pitch with the signal tracks
that the rule SRAMs need. Global routing of rel-3's clock
tree with the straps widened outside x 105 to 195 um gave 2,505 overflow
against 2,099 without (2,320 with 0.792 um). The grid's 0.600 um and
wider straps are over the kit's 480 nm maximum M5 width (M5.W.2), which
the sign-off's DRC lists among the rules it does not judge.

The SRAM abstract has no supply grid of its own, and the SRAM power is
an estimate, so every figure here is an estimate.

9. Clock tree
=============

The core clock enters on the south edge at the gap between the node
and rule SRAM groups. The tree is built
from the data flow. The SRAM clock pins are taken off the macro tree and
hung on the register tree next to their engine or compare registers, so
the three-cycle loops and the SRAM hold checks see local skew only. The
trunk is routed on M5 and M6 at the default width with double spacing,
since the kit's DRC deck rejects even multiples of the minimum width on
M5 and M6 (M5.W.3, M6.W.3), and leaf nets are routed as signals. The
detailed router is free to leave those layers, and on pass-3's finished
route it took 143 um of M7 on 45 of the 1,462 clock nets, away from the
reserved tracks. The ring clock has a small tree of its own near the
north edge. The SDC is read again after the tree, and setup and hold are
repaired at SS and FF.

The kit holds register clock pins to 60 ps of transition at the typical
corner. The clock-path limit of the constraints is derived from it below.
A clock buffer's output transition at equal load (the kit's tables at
20 ps input and 46 fF) is 1.46 times longer at SS than at TT, and 0.77
times as long at FF, so 60 ps at TT corresponds
to about 87 ps at SS. The wire's share of a transition does not scale
with the corner, so the limit is rounded down, and it applies at every
pin of the trees, clock ports, buffers, clock gates and sinks alike.

=======================================  ==========================
Item                                     Value
=======================================  ==========================
register clock pins, kit, TT             60 ps
BUFx12 output transition, SS / TT        55.8 / 38.3 ps = 1.46
BUFx8 output transition, SS / TT         76.6 / 51.4 ps = 1.49
clock-path limit, every pin and corner   85 ps (binds at SS)
tree target at clock-tree build, SS      60 ps with the M5 estimate
=======================================  ==========================

The tree is built to 60 ps at SS on the M5 wire estimate, which leaves
25 ps for the routed wires' length and layers. A net over the target
first gets a larger driver (the clock gates come from synthesis as
ICGx1), and a net whose driver is already the largest gets a repeater
for its far loads.

9.1 Hold repair and recovery
----------------------------

Hold is repaired four times, after the clock tree, after global
routing and in both ECO rounds, each time in the functional mode first
and then in the shift mode. Setup is repaired ahead of each hold repair,
to 30 ps at global routing and in the first ECO round, and from global
routing on the hold repair may not take setup below 25 ps.

Hold repair works one path at a time, so two cells can end up in series
on a path that needed one, and each HB delay cell costs about three
times as much at SS as it gives at FF. In release 1.1 two HB4xp67 cells
from the clock tree (``hold12302`` and ``hold12303``) sat in series on
the node-fetch loop of engine 0 in subset 1. Each fixed a short path
from a ``node_q`` register, whose leaf is 62 ps ahead of the capture
register's at FF, and the loop's path from ``c_context_q`` ran through
both, 216 ps at SS. Every hold repair is therefore followed by a
recovery pass. A hold cell on a path with less than 50 ps of functional
setup at SS is stepped down the delay ladder (HB4xp67 to HB1xp67, RVT
before LVT at each size, then BUFx2) until setup reaches 50 ps, as long
as the hold through the cell keeps 15 ps at SS and FF. A cell whose hold
then falls short in the shift mode steps back up. The repairs and the
pass write the hold cells that each mode added, with count and area, to
``<stage>_hold_cells.rpt``.

The second ECO round is the last to change the design, so ahead of its
hold repair it also buffers port registers whose clock arrives more than
35 ps before the mean that the SDC's port budgets take, repairs design
rules with a 5% slew margin, steps up any buffer whose load is still
over 304 ps of slew on the extracted wires, and takes out and reroutes a
net whose wire delays a path short of its setup margin by more than
100 ps. It also gives a node-fetch loop endpoint with less than 55 ps
of setup at SS a clock buffer of its own (BUFx4, up to three in series),
where the endpoint's register keeps at least 150 ps on every path that
it launches: the loop's capture clock then comes later, and the hold
repair that follows mends the paths into the register.

A net whose pins the round changes is routed again, and its new route
can carry more capacitance than the extracted one: on one 87 um net the
route went from 17.1 to 22.6 fF and the far load's slew at SS from 260
to 329 ps. After its hold repair the round therefore runs a slew guard.
Every signal net that the round has changed and whose extracted slew
was over 240 ps has its driver sized up within its Vt (buffers, scan
flip-flops and inverters, on their drive ladders) until the extracted
slew, scaled by 1.35 and by the drive ratio, is within 304 ps. A driver
that the guard sizes up is faster, so the hold repair and recovery run
once more after it, and the guard then only reports.

Ahead of the hold repair, every scan_en net with a load over 290 ps at
SS on the extracted wires hands all of its loads to BUFx8 buffers at the
centroids of groups no wider than 40 um, so a long net keeps only the
buffers' inputs.

10. Libraries and Vt
====================

Flip-flops and clock buffers are LVT. SLVT is used only where timing
repair needs it and is held to 25% of cells by the project's own count.
RVT can serve for hold buffers and leakage recovery. The SRAM views are
typical only, so their delays carry a 10% derate in place of the 5% on
every other cell and net, and every figure that rests on them is an
estimate.

11. Verification and sign-off
=============================

The reference model classifies by linear search over the rule list. The
table compiler builds trees and buckets from rule sets and writes the
cases of the testbench, each checked against linear search on the words
it wrote. The testbench was written from the interface specification
alone and checks every result in key order against the model. These are
described in the Tanaro-CLS Verification and Tanaro-CLS Testbench
documents.

The machine's ``signoff`` command is the sign-off. The project's own
scripts cover only what it does not measure: the M8, M9 and reserved
track check on the routed GDS, the M5 to M7 track-use table, a scan shift
through every chain, a four-state run with no unknown control output
after reset, utilization and the outline, clock insertion delay, skew
and clock-pin slew at every corner, the Vt mix and the IR record with
unbridged SRAM supply pins.

12. RTL freeze
==============

The RTL is frozen from commit 812c321 on, with ``ENGINES_PER_SUBSET`` = 4.
The first full pass to GDS on the frozen RTL (pass-1 in the run
records) called for no RTL change: its misses are in the clock tree,
the buffering of ``scan_en``, shift-mode hold at one scan input and the
ECO's routing, all of which the flow scripts address. The frozen
outline is:

==============================  =======================
Item                            Value
==============================  =======================
die width                       290.304 um
die height                      240.030 um
die area                        69,682 um2
aspect ratio                    1.209:1
starting utilization            49.3% (50.0% with taps)
==============================  =======================

A later RTL change needs a reason from a report, a review or a failing
test, and is listed with that reason in the run records. One has been
made since the freeze, at commit 7d6a241: the ring node keeps a frame in
the write payload register through a ring reset, for the failing cases
of testbench run 12 (Release runs of 1.3). The outline is unchanged.
