.. ------------------------------------------------------------------
.. release_1_2.rst : record of the release runs of Tanaro-CLS 1.2
.. ------------------------------------------------------------------

=====================================
Release runs of 1.2 (rel-5, rel-6)
=====================================

Release 1.2 is the block's first respin after release 1.1. Function,
outline, pin edges, the reserved M7 tracks and the strap-end feed are
unchanged, and the testbench and reference model are 1.1's files, which
the lock holds. The respin takes back setup margin that hold cells had
taken, reads the IR drop without joining each SRAM's supply pins and
widens the grid where that reading missed 3%, moves the table-write bus
out of the rule channel where global routing overflowed, and has the
sign-off extract with the same rules as the flow.

Run rel-6 is the release run of 1.2: one ``make signoff THREADS=8`` in a
fresh clone of commit d237bf9 with an empty ``build/``, from 00:32 to
04:20 (3 h 48 min, with other runs beside it on the machine). It built
every stage from synthesis to the second ECO round, the hand-off views and both layout pictures, ran ``signoff run
signoff/tanaro_cls.toml -j 8 --record`` on the hand-off and then the
project's eleven own checks. The sign-off's verdict is SIGNOFF PASS,
with 28 checks passing (section 7). Every own check passed, and
``make signoff`` ended with status 0.

Run rel-5, one ``make signoff THREADS=8`` in a fresh clone of commit
b66e292, from 19:15 to 22:24 (3 h 9 min), was the first release run of
1.2. Its sign-off failed on two checks, clocks and electrical, and
every own check passed. The fixes are in the second ECO round only
(section 7), so rel-6's stages up to the first ECO round repeat rel-5's:
its netlists, DEF, reports and extracted parasitics up to ``7_eco``
equal rel-5's, and so are its figures in sections 1 to 6 but for the second
round's. Those sections give rel-5's figures where the second round
does not change them.

Two runs came before rel-5. trial-3, a fresh clone of 63e7a73, ran the
hold recovery and setup margins of section 1 on release 1.1's floorplan
and grid. Its stages up to placement are byte-identical to rel-3's, so
it shows what the timing changes give alone, and its first ECO round
found the routing fault of section 6. It was stopped in its second ECO
round. rel-4, a fresh clone of ecb8991 with the floorplan and grid of
sections 3 and 4, stopped in the repair after global routing
(``RSZ-3006`` at ``u_core_reset_sync.u_stage1/D``, section 4), and
b66e292 is ecb8991 with that fixed and with the second ECO round's
check of section 6.

1. Hold-cell recovery
=====================

In rel-3 two HB4xp67 cells of the clock-tree stage's hold repair,
``hold12302`` and ``hold12303``, sat in series on the node-fetch loop of
engine 0 in subset 1, from ``c_context_q[1]`` to ``ram_address_q[7]``.
On rel-3's clock-tree database each had been put in for a different
short path into ``ram_address_q[7]``, from ``node_q[38]`` and from
``node_q[39]``. Those registers hang on a leaf whose clock arrives 62 ps
ahead of the capture register's at FF (222 against 284 ps), so both
short paths needed delay, and the one from ``node_q[38]`` then ran
through both cells. The repair works one path at a time, and it left
88.6 and 49.6 ps of hold through the two cells against a margin of
10 ps. An HB cell gives about a third at FF of what it costs at SS (35
against 108 ps for HB4xp67 of RVT), so the loop, whose launch register
``c_context_q[1]`` is clocked 52 ps after the capture register at SS,
paid 216 ps and read -0.4 ps at the tree and +2.5 ps in the hand-off.
A tree whose loop registers shared a leaf would need neither the delay
nor the margin. The clock-tree builder clusters by position, not by
loop, and no clustering by loop was tried.

Every hold repair is now followed by a recovery pass
(``flow/hold_recovery.tcl``, Tanaro-CLS Design Specification, section
9.1): at the clock tree, after global routing and in both ECO rounds, in
the functional mode first and then in the shift mode. A hold cell on a
path with less than 50 ps of functional setup at SS steps down the HB
ladder until setup reaches 50 ps, while the hold through it keeps 15 ps
at SS and FF, and steps back up where the shift mode then misses. The
hold repairs from global routing on may not take setup below 25 ps, and
setup is repaired to 30 ps at global routing and in the first ECO round
(it was 10 and 5 ps). Each stage writes ``<stage>_hold_cells.rpt``.

The hold-cell reports of rel-5 by stage, with the cells that each
mode's repair added and what the recovery pass changed:

=================  ============  ============  ===========================================
Stage              func repair   shift repair  Recovery
=================  ============  ============  ===========================================
clock tree         2,492 cells   10 cells      9 of 9 cells short of 50 ps stepped down;
                   (253.9 um2)   (1.0 um2)     worst setup +40.2 ps
global route       541 (55.0)    3 (0.3)       26 of 28 stepped down; +48.1 ps
ECO 1              4 (0.4)       0             6 of 6 stepped down; +38.9 ps
ECO 2              290 (29.6)    1 (0.1)       3 of 3 stepped down; +40.9 ps
ECO 2, rel-6       371 (37.9)    1 (0.1)       3 of 3 stepped down; +51.6 ps, then a
                                               second pass after the slew guard: 0 cells
=================  ============  ============  ===========================================

No step was taken back for the shift mode in any stage. On release
1.1's floorplan (trial-3, cts-9) the tree's recovery stepped
``hold12302`` down to HB3xp67 and ``hold12303`` from RVT to LVT, with
hold through them kept at 64.7 and 43.1 ps, and that loop went from
-0.4 to +69.4 ps at the tree and read +51.3 ps after the first ECO
round (eco-22).

The hold cells by the mode whose repair added them, and by path kind in
the hand-off (``doc/scripts/hold_cells.tcl``, a cell whose fanout
reaches a scan input through buffers counting as a scan cell):

===================================  ==================  ==================  ==================
Hold cells                           rel-3               rel-5               rel-6
===================================  ==================  ==================  ==================
at the clock tree, scan / other      757 / 1,089         768 / 1,734         as rel-5
at the clock tree, total             1,846, 188.3 um2    2,502, 254.9 um2    as rel-5
in the hand-off, scan / other        1,146 / 1,707       1,077 / 2,263       1,152 / 2,269
in the hand-off, total               2,853, 291.1 um2    3,340, 340.1 um2    3,421, 348.4 um2
leaf changes along the scan chains   1,086               1,059               1,095
===================================  ==================  ==================  ==================

The functional repairs add nearly all the cells in both modes' paths,
since the functional mode times the scan inputs too, and the shift
repairs add only what is left. rel-6's second ECO round moved 117 clock
pins behind new buffers (section 7), and the chains gained 36 leaf
changes with them. Its hold repair added 372 cells, against 291 in
rel-5's round. The
hand-off of rel-5 held 487 cells more than rel-3, 556 more on other
paths and 69 fewer on scan paths.

The increase was traced after the release run, on rel-3's and rel-5's
clock-tree databases with the hold cells taken out (hold need within
0.1% of what each repair logged) and on each release's tree stage run
again up to its clock-slew pass (``flow/tree_slew.tcl``), whose tree
matched the hand-off's at every clock pin. The tree builder is not the
cause. Its tree for the new floorplan was tighter than rel-3's (core
clock sinks at SS from 343 to 467 ps, against 350 to 505 ps), and its
non-scan hold need, summed over endpoints to 10 ps, was 19.3 ns against
34.4 ns. The slew pass then repeats the far half of a slow trunk net's
loads at a point halfway to them, and on the new trunk it put five
repeaters in series between ``clkbuf_1_0_0_core_clk`` and
``clkbuf_leaf_9_core_clk`` (one in rel-3), zig-zagging west to x 102 um
and back. That leaf's 726 registers, subset 0's bucket, read and first
gates and the write port's copy gate among them, came up to 577 ps at
SS, and a second branch (subset 2's read gate, behind three repeaters)
to 471 ps. The sinks then spread from 335 to 577 ps, the non-scan hold
need rose to 46.6 ns, and the tree's hold repair padded the short
paths into those branches:

====================================================  ==========  ==========
Non-scan hold cells at the tree, by capture           rel-3       rel-5
====================================================  ==========  ==========
subset 0 bucket (``bucket_key_q``) and the engine     5           550
``key_q`` nets that feed it
subset 2 bucket to read (``read_key_q``)              0           212
subset 0 compare (``best_q``)                         105         1
dispatch key inputs                                   256         182
SRAM write data and node SRAMs                        342         271
other                                                 390         531
total                                                 1,098       1,747
====================================================  ==========  ==========

The skew on the paths that these cells serve (capture late minus launch
early, at FF) averaged 107 ps in rel-5 against 61 ps in rel-3, and 760
cells served paths with more than 100 ps. A slew pass that puts no more
than one repeater in series on a branch, or a rebalancing step after
it, would take back an estimated 550 to 650 cells. Neither was tried,
since the pass runs at the clock tree and a change there rebuilds every
later stage. Two settings of the tree builder were tried on rel-5's
placement and stopped after the slew pass: a buffer distance of 40 um
gave 253 trunk repeaters with 77 nets still over 60 ps, and a
characterization slew of 30 ps gave the same 74 repeaters.

2. Setup margin
===============

The worst setup slack inside each engine at SS, from the finish of the
second ECO round (``8_eco_loops.rpt``), in ps:

==========  ==========  ==========  ==========  ==========
Subset      engine 0    engine 1    engine 2    engine 3
==========  ==========  ==========  ==========  ==========
0, rel-6    +79.7       +70.0       +68.8       +60.5
1, rel-6    +131.3      +62.6       +95.3       +95.3
2, rel-6    +69.7       +132.8      +111.7      +107.0
0, rel-5    +79.7       +70.0       +58.2       +60.4
1, rel-5    +131.3      +40.0       +95.3       +95.3
2, rel-5    +69.7       +132.8      +111.7      +106.9
0, rel-3    +121.4      +153.1      +54.8       +103.2
1, rel-3    +2.5        +90.2       +71.9       +117.2
2, rel-3    +96.4       +118.1      +125.0      +112.8
==========  ==========  ==========  ==========  ==========

In rel-5 eleven loops met +50 ps. The loop of engine 1 in subset 1,
from ``c_context_q[2]`` to ``ram_address_q[6]``, had +40.0 ps and was
the design's worst path, +40.0 ps in the sign-off as well (target +25).
No hold cell was on it. Its capture clock arrived 89 ps before its
launch clock at SS (314.2 against 403.6 ps, leaves 34 and 18), and
setup repair works to 30 ps, not to the loops' 50, so nothing in the
flow took it further. rel-6's second ECO round gives such a loop
endpoint a clock buffer of its own where the register has room on its
own paths (section 7). It moved ``ram_address_q[6]`` and ``[7]`` of that
engine and of engine 2 in subset 0 behind two BUFx4 cells, and every
loop then has +60.5 ps or more. The design's worst path in the sign-off
is now a compare path of subset 2 (``rule_priority_q[0]`` to
``best_q[29]``) at +51.7 ps. On release 1.1's floorplan (trial-3) the
timing changes alone gave every loop +51.1 ps or more after the first
ECO round, with the loop of section 1 at +51.3 ps.

3. IR drop without SRAM pin bridging
====================================

The sign-off's IR solver joins all shapes of one instance pin in one
node, so each SRAM carried current between straps over its height with
no resistance. The own IR record now draws each SRAM's current at the
M4 landing of every V4 array on its supply pins (16,662 on VDD and
16,278 on VSS) and joins them through the grid only, and it judges that
drop against 3% at TT (Static drop with unbridged SRAMs, and Tanaro-CLS
Design Specification, section 8.2). Its load is the sign-off's, 127.9 mW
in rel-3, in which the SRAMs count twice (61.2 mW from their Liberty
views and 54.0 mW from the specification's per-macro figures), and the
record stops if its load and the sign-off's power figure differ by more
than 0.2%.

On rel-3's hand-off the unbridged drop was 3.01% on VDD and 3.04% on VSS
at TT (run ir-6), a miss, so the grid changed. M7 has no room for more
or wider straps, so the M5 straps were widened from 0.600 to 0.696 um
on the same pitch, outside the column x 105 to 198 um over rule SRAMs 0
and 1, their channel and the gap east of them, where global routing is
tightest (runs ir-9 to ir-12 measured the choices with the record on
rel-3's database).

=====================================  ===========  ===========  ===========  ===========
Case (strap-end feed)                  rel-3 VDD    rel-3 VSS    rel-5 VDD    rel-5 VSS
=====================================  ===========  ===========  ===========  ===========
unbridged, TT 0.70 V (judged)          3.01%        3.04%        2.80%        2.87%
unbridged, SS 0.63 V                   3.71%        3.76%        3.46%        3.54%
unbridged, specification's SRAM power  1.58%        1.63%        1.48%        1.55%
alone (66.6 mW), TT
unbridged, bump feed, TT               0.88%        2.23%        0.87%        2.39%
bridged, as the sign-off solves it     2.29%        2.35%        2.14%        2.23%
sign-off                               2.30%        2.35%        2.15%        2.23%
=====================================  ===========  ===========  ===========  ===========

The rel-3 column is run ir-6 on rel-3's hand-off, and the rel-5 column
the own IR record within ``make signoff`` of rel-5. Both rest on 127.9
mW. rel-6's record gives the same figures on every row, and its
sign-off 2.15% and 2.23%. The worst pins are the node SRAMs of engines 1 and 2 in subset 1.

The drop at SS, 0.63 V, is over 3% on both rails (3.46% and 3.54%). The limit is
judged at TT, the corner of the sign-off's power figure. Bringing SS
under 3% needs the TT drop under 2.43%, which no M5 width in the kit's
table reaches with the signal tracks that the rule SRAMs need. A feed
into the block's interior would, since the bump feed gives 0.87% on VDD and 2.39% on VSS at TT.

4. Congestion at rule SRAMs 0 and 1
===================================

Global routing of rel-3 left 2,005 overflow (M3 444, M5 1,247, M6 245,
M7 66) and 531 gcells over capacity, all at x 120 to 170 um in the macro
row of each band. The global route's guides on rel-3's ``5_1_grt.odb``
show the cause. The table-write bus (``tw_data``, 256 bits, each bit to
``wd_in`` of all twelve rule SRAMs and bits 0 to 63 to the twelve node
SRAMs as well) ran as one trunk down the channel of rule pair 0 in all
three bands, beside the 512 read-data bits of rule SRAMs 0 and 1 and the
compare logic. In the over-capacity gcells the bus took 43% of the
vertical use (3,113 of 7,180 gcell crossings), rule read data 24%,
bucket and compare nets 19% and clock 1.1%. The trunk landed there
because the ring pins, with a window of 40 um either side of the group
gap, were placed at x 137 to 145 um, which put the ring node and write
port above that channel. The channel of rule pair 1 carries the same
read data and compare logic but met the bus only as short east-west
branches, and did not overflow.

==============  =============================================  ==========  ===========  ===============
Run             Change                                         Overflow    Over-cap.    Clock wire on
                                                                           gcells       them (um)
==============  =============================================  ==========  ===========  ===============
rel-3           release 1.1                                    2,005       531          73.0 (18 nets)
cong-2          ring pins and ring node to an 8.6 um gap       1,470       150          27.9 (10 nets)
                between the rule pairs, ``core_clk`` to the
                group gap
cong-3          cong-2 with one repeater per band and bus      2,218       653          97.5
                bit, all in the rule pair gap
cong-4          cong-2 with the repeaters split between the    1,791       54           10.8 (6 nets)
                two gaps
cong-5          cong-4 with at most four repeaters per row     1,797       36           8.0
grt-11          rel-3's floorplan, M5 straps 0.696 um          3,136       -            -
                everywhere
grt-12, rel-5   cong-2 with the M5 straps of section 3         2,171       164          24.5 (15 nets)
==============  =============================================  ==========  ===========  ===============

cong-2 took the trunk out of the channel, and its floorplan is in the
release (``flow/floorplan.tcl``). The repeaters of cong-3 to cong-5
took the bus out of the channel entirely but moved the overflow into the
gaps, so they were left out. The remaining overflow is mostly on M5 and
M6, and the widened M5 straps of section 3 added 701 to it (cong-2
against grt-12). The figures are from the first global route of each
run, read with ``doc/scripts/grt_clock_wire.tcl``, which leaves out the
root nets of ``core_clk`` and ``ring_clk``. The target of fewer than 200
was missed by three well-founded attempts (cong-2, cong-4, cong-5) and
stands in the pending list.

Moving the reset pin with the core clock lengthened the wire from
``core_rst_n`` to the first stage of its synchronizer, which is marked
do-not-touch. rel-4 stopped there in the repair after global routing
(``RSZ-3006``). Its mark is now lifted for design-rule repair alone
(``repair_design_at_synchronizers`` in ``flow/setup.tcl``), and the
first stage is placed beside the second before repair (``flow/place.tcl``).

5. Correlation with the sign-off
================================

The flow extracts with the stack's seven-layer rules and the sign-off
extracted with the kit's ten-conductor rules. OpenRCX picks the table of
a wire with metal above and below by an index that depends on the layer
count, so against the seven-layer database the kit's rules gave such
wires the table of another layer pair, and 3.2% less wire capacitance.
Resistance, vias and corner agreed. The sign-off configuration now
names the seven-layer rules for SS, TT and FF, and on rel-3's hand-off
the sign-off then read the flow's SPEF byte for byte apart from its
date, with setup +2.5 ps where it had read +10.5 (Extraction correlation
with the sign-off, runs corr-1 to corr-3).

Every mode switch of the flow now lifts the derates before it reads the
SDC (``read_constraints`` in ``flow/setup.tcl``), so that the port
budgets, which count from the mean clock arrival measured as the SDC is
read, are those that the sign-off measures in a session of its own. The
ECO rounds did this before, and the stages before them now do too.

6. ECO rounds and the routing fault of trial-3
==============================================

The ECO rounds of rel-5, and rel-6's second round, at SS in the functional mode from OpenROAD with
both corners loaded, on the extracted wires of each round's input and
result:

============  ==========  =======  ==================================================
Round         Setup (ps)  Hold     Note
============  ==========  =======  ==================================================
ECO 1 (in)    +26.8       +4.3     the finished route (drt-6)
ECO 1         +39.8       +6.6     setup repaired to 30 ps, 21 cells added, 27
                                   changed, 54 nets rerouted; 1 attempt, 0
                                   violations
ECO 2         +40.0       +6.6     no slow wire found, hold repaired to 15 ps in
                                   both modes (291 cells), 3 hold cells stepped
                                   down, 578 nets rerouted; 1 attempt, 0
                                   violations
ECO 2, rel-6  +51.7       +6.6     113 port-register and 4 loop clock pins moved
                                   behind 15 buffers, 2 buffers stepped up, hold
                                   repaired to 15 ps (372 cells), 1 driver sized
                                   by the slew guard, 727 nets rerouted; 1
                                   attempt, 0 violations
============  ==========  =======  ==================================================

In trial-3 the first round's ``repair_design`` buffered the wire from
``tw_data[39]`` to rule SRAMs 2 and 3 of subset 0 with a new buffer
(``wire13970``) 90 um from its loads. The incremental global route gave
its net a path on M2 to M4 only, around the whole macro row of band 0
from x 40 to x 290 um, where the loads' row could be crossed on M6
alone. Routed and extracted, the net read 89 fF and 867 ps at SS, and
setup fell from +51.1 ps in the round's view to -385.7 ps (eco-22), on
two more such nets as well. The second round now looks for nets on
paths short of its setup margin whose wire takes more than 100 ps at
SS, takes their wire out and reconnects their driver. On eco-22 it
found the three nets (868, 745 and 653 ps), but the incremental global
route gave them the same guides again, and setup after the round was
-509.1 ps (eco-23). The check is in the release flow and found nothing
in rel-5 or rel-6, whose first round changed only 27 cells. It does not repair
such a net, so the fault stays open as a weakness (section 10).

7. Sign-off
===========

In rel-6, ``signoff run signoff/tanaro_cls.toml -j 8 --record`` ran on
the hand-off of the second ECO round, both modes at SS, TT and FF. The
verdict is SIGNOFF PASS: 28 checks pass, and frozen, antenna, rebuilt,
levels, faults and record have nothing to judge (record wrote its 15
figures to ``runs/signoff.csv``). The sign-off's lines for the closest
figures:

::

    setup/func/SS              0.051653 ns (at least 0), u_subset2.u_compare.g_compare[2].u_rule_compare.rule_priority_q[0]_reg/QN to u_subset2.u_compare.best_q[29]_reg/D
    hold/func/FF               0.006604 ns (at least 0), u_ring_reset_sync.u_stage1/QN to u_ring_reset_sync.u_stage2/D
    port_skew/func/SS/core_clk 0.028855 ns (at most 0.05555), u_dispatch.input_key_q[64]_reg/CLK at 0.3522, mean 0.381; 0 of 220 port registers over
    slew/func/TT               48.815 ps (at most 60), u_merge.transfer_q[142]_reg/CLK; 0 of 10030 pins over
    slew/func/SS               0 pins over; worst _52487_/A1 0.2899 ns (at most 0.32)
    capacitance/func/FF        0 pins over; worst _49877_/Y 10.85 fF (at most 23.04)
    drop/VDD                   2.1494 % (at most 3), 15 mV at u_subset1.g_engine[1].u_engine.u_node_ram.u_macro (43.568, 137.808)
    drop/VSS                   2.2343 % (at most 3), 15.6 mV at u_subset1.g_engine[2].u_engine.u_node_ram.u_macro (63.71, 137.424)
    total                      127.9 mW on the run test=workload,seed=8, mode func, corner TT

The rest of this section gives rel-5's failures and the changes to the
second ECO round that closed them.

In rel-5 the same command ran on rel-5's hand-off. Its
verdict was SIGNOFF FAIL: 26 checks pass, clocks and electrical fail,
and frozen, antenna, rebuilt, levels, faults and record are not
applicable (record wrote its 15 figures to ``runs/signoff.csv``). The
sign-off's lines for the failing items and the closest figures:

::

    port_skew/func/SS/core_clk  0.058047 ns (at most 0.05555), u_return_buffer.entry_valid_q[3]_reg/CLK at 0.3227, mean 0.3808; 35 of 220 port registers over
    slew/func/SS    1 pins over; worst place7630/A 0.3338 ns (at most 0.32)
    slew/shift/SS   1 pins over; worst place7630/A 0.3338 ns (at most 0.32)
    setup/func/SS   0.039956 ns, c_context_q[2]_reg/QN to ram_address_q[6]_reg/D (subset 1, engine 1)
    hold/func/FF    0.006603 ns, u_ring_reset_sync.u_stage1/QN to u_ring_reset_sync.u_stage2/D
    drop/VDD        2.1486 % (at most 3), 15 mV at u_subset1.g_engine[1].u_engine.u_node_ram.u_macro
    drop/VSS        2.2337 % (at most 3), 15.6 mV at u_subset1.g_engine[2].u_engine.u_node_ram.u_macro
    slew/func/TT    48.832 ps (at most 60), u_merge.transfer_q[142]_reg/CLK
    power total     127.9 mW on the run test=workload,seed=8, mode func, corner TT

Both failures came with the new floorplan. The core clock now enters at
the group gap, and a group of port registers, the return buffer's among
them, comes early, where the first ECO round moves only late ones. And
``place7630`` ends an 81 um BUFx2 wire of ``tw_data[48]`` across rule
SRAM 1 of subset 2, which the finished route held within 320 ps and the
first round's result did not. The second ECO round repaired hold only.
Both items stood in the pending list with these figures until rel-6.

The second ECO round has since gained two steps ahead of its hold
repair: early port registers get a buffer of their own (more than 35 ps
ahead of the mean at SS, up to three stages), and design rules are
repaired with a 5% slew margin. On a copy of rel-5's first ECO round
(eco-26) the round moved 137 clock pins behind 24 buffers, repaired hold
from -35.9 ps back to 15 ps and kept setup at +40.9 ps in its view. The
routed and extracted round, read with ``signoff run --only timing`` on a
copy of the hand-off, still failed both items. The new buffers had been
placed against the mean of the register pins alone, 30 ps later than
the mean that the SDC's budgets take, so 40 port registers came up to
72.2 ps late, and ``place7630/A`` stayed at 333.8 ps, because
``repair_design`` judges a wire that it did not change on its own
estimate. The round now takes the SDC's mean (``clock_arrival::measure``)
and steps a buffer whose load is over 304 ps on the extracted wires up
the buffer ladder, which took ``place7630`` from BUFx2 to BUFx3 and its
load to 276.3 ps in the round's view. With the SDC's mean, read in
seconds, the round (eco-27) buffered 113 port-register clock pins behind
13 buffers. Routed and extracted, and read with ``signoff run --only
timing`` on a copy of the hand-off, eco-27 passes clocks (port skew
28.8 ps at func SS, 0 of 220 registers over, against 55.6 ps) and keeps
setup at +40.0 ps and hold at +6.6 ps. It still fails electrical on one
new pin: ``_35680_/A`` reaches 329.4 ps at SS, on the net from
``u_subset2.u_compare.best_q[11]_reg`` to which the round's own hold
repair added ``hold15057``, and nothing after the round repairs it. None of this is in rel-5.

That net, from the QN of ``u_subset2.u_compare.best_q[11]_reg`` across
87 um to ``_35680_/A``, had 17.1 fF and 260.1 ps at the far pin on the
first round's extraction. The hold cell joined it beside the driver, so
its wire was taken out and routed again, and the new route carried
22.6 fF, which took the far pin to 329.4 ps. Any net that a round
changes is routed again this way, and the round's own view cannot
foresee the new route. The round now keeps each net's worst extracted
slew from before its changes, and after the hold repair and recovery a
slew guard sizes up, within its Vt, the driver of every signal net that
the round has changed and whose extracted slew was over 240 ps, so that
the extracted slew scaled by 1.35 (what eco-27 saw) and by the drive
ratio is within 304 ps (Tanaro-CLS Design Specification, section 9.1).
Hold repair and recovery then run once more. On the same copy of
rel-5's first round (eco-28) the guard sized that one driver, SDFHx1 to
SDFHx2, and no pin in the routed result has more than 300 ps at SS.
``signoff run --only timing`` on a copy of its hand-off passed clocks
and electrical, with setup +40.0 ps and hold +6.6 ps.

The same round also takes up the loop of section 2. A loop endpoint
with less than 55 ps of setup at SS, whose register keeps at least
150 ps on every path that it launches, is moved behind a BUFx4 clock
buffer of its own. On the copy (eco-29, commit d237bf9) this moved four
registers behind two buffers:

::

    loop     u_subset0.g_engine[2].u_engine.ram_address_q[6]_reg/D          47.8 ps at SS, stage 0
    loop     u_subset0.g_engine[2].u_engine.ram_address_q[7]_reg/D          52.5 ps at SS, stage 0
    loop     u_subset1.g_engine[1].u_engine.ram_address_q[6]_reg/D          40.9 ps at SS, stage 0
    loop     u_subset1.g_engine[1].u_engine.ram_address_q[7]_reg/D          45.0 ps at SS, stage 0
    loop endpoints: 4 clock pins moved behind 2 buffers

Their own paths go to the node SRAM's address and to the bucket
registers, with more than 650 ps of setup. Routed and extracted, every
loop had +60.5 ps or more, and ``signoff run --only timing`` on a copy
of the hand-off passed every timing group, with setup +51.7 ps and hold
+6.6 ps. The release run rel-6 is commit d237bf9.

8. Own checks
=============

The own checks ran on rel-6's hand-off, GDS and views, as ``make
signoff`` runs them, at commit d237bf9. In rel-5 they passed as well,
with the figures of rel-6 but for the Vt mix (LVT 92.0%, RVT 8.0% of
41,271 cells) and 2,640 M7 rectangles in the abstract.

=================  ======  ==========================================================
Check              Result  Figure
=================  ======  ==========================================================
check-layers       pass    0 shapes above M7, 0 on reserved M7 tracks
track-use          pass    power 67.7% / 15.3% / 57.4% of M5 / M6 / M7, signal 3.7% /
                           9.9% / 0.6%, reserved 33.3% of M7 free
vt-mix             pass    SLVT 0.00% (2 cells), LVT 91.8%, RVT 8.2% of 41,371 cells
utilization        pass    50.24% at placement, die aspect 1.2094
clock-report       pass    every tree pin within 85 ps in both modes, worst 68.6 /
                           65.6 / 66.1 ps at SS / TT / FF (a buffer input)
ir-record          pass    2.80% VDD, 2.87% VSS at TT with unbridged SRAM pins and the
                           strap-end feed; bridged 2.14% / 2.23%
xcheck             pass    control outputs known after reset, four engines
scan-shift         pass    16 chains shift 64 bits each
check-model        pass    every port figure within 2% or 2 ps, both modes, three
                           corners, no port path through an SRAM
check-abstract     pass    247 pins as routed, M1 to M6 blocked, 2,636 M7 rectangles
                           clear of the 378 reserved bands
check-sdc          pass    hand-off SDC within 0.005 ps of the committed one
=================  ======  ==========================================================

``signoff run signoff/tanaro_cls.toml --release -j 4`` ran on rel-6's
hand-off in rel-6's clone after the sign-off of the release run, from
03:33 to 04:11, beside rel-6's own checks. Its verdict is SIGNOFF PASS,
with 29 checks passing, record among them with its 17 items within 2%
of the ``runs/signoff.csv`` that rel-6 wrote, and frozen, antenna,
rebuilt, levels and faults not applicable. On rel-5's hand-off it had
given SIGNOFF FAIL on clocks and electrical.

``make -f signoff/checks.mk own-checks-bad`` ran on rel-6's hand-off
after its sign-off, in a fresh clone of d237bf9 (04:07 to 04:32). Each
check failed on its bad input, and for its own reason, as it had on
rel-5's hand-off with the checks of b66e292:

==============  ==============================================================
Check           Line that shows the reason
==============  ==============================================================
check-layers    ``layers_above`` (1 above M7, 0 on reserved tracks) and
                ``layers_reserved``
track-use       1 M7 power shape on reserved M7 tracks
vt-mix          SLVT 99.99% of cells, limit 25%
utilization     die aspect 1.0000, target 1.20 within 1%
clock-report    12,350 core_clk pins over a 5 ps limit at func TT (12,320
                on rel-5's)
ir-record       VDD drops 5.61% at TT with every load doubled, unbridged,
                limit 3%
xcheck          200 checks found an unknown control output
scan-shift      32 mismatches
check-model     16 port figures differ by more than 2% or 2 ps
check-abstract  2 differences or reserved-track hits
check-sdc       129 figures differ from the committed constraints
==============  ==============================================================

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone of
b74f12b with an empty environment in 517 s, in a fresh clone of
898efb1, which holds the second ECO round of eco-27, in 558 s, and in a
fresh clone of d237bf9, the commit of rel-6, in 584 s. It passed again
in a fresh clone of a0bcb44, which adds this record and rel-6's
documents, in 690 s.

9. Before and after
===================

The figures below set rel-3 (release 1.1) against rel-6 (release 1.2),
section by section. Where rel-5 differs, its figure is given in the
text of the section named.

==========================================  ============================  ============================
Figure                                      rel-3 (release 1.1)           rel-6 (release 1.2)
==========================================  ============================  ============================
sign-off verdict                            PASS, nothing pending         PASS, congestion pending as
                                                                          an own target
own checks                                  11 of 11 pass                 11 of 11 pass
**1. Hold-cell recovery**
hold cells on the worst loop                2 HB4xp67 (216 ps at SS)      none
hold cells at the tree, scan / other        757 / 1,089 (188.3 um2)       768 / 1,734 (254.9 um2)
hold cells in the hand-off                  2,853 (291.1 um2)             3,421 (348.4 um2)
hold cells stepped down                     no such step                  9 / 26 / 6 / 3 at the tree,
                                                                          global route, ECO 1, ECO 2
**2. Setup margin**
setup, func SS, sign-off                    +10.5 ps (+2.5 ps with the    +51.7 ps (target +25)
                                            flow's extraction)
worst node-fetch loop, OpenROAD             +2.5 ps                       +60.5 ps (target +50)
loops at +50 ps or more                     11 of 12                      12 of 12
hold, worst mode and corner                 +6.8 ps (FF)                  +6.6 ps (FF)
**3. IR drop**
own record, unbridged, TT                   3.01% VDD, 3.04% VSS (ir-6)   2.80% VDD, 2.87% VSS
own record, unbridged, SS                   3.71% VDD, 3.76% VSS          3.46% VDD, 3.54% VSS
sign-off (bridged), TT                      2.30% VDD, 2.35% VSS          2.15% VDD, 2.23% VSS
M5 straps                                   0.600 um everywhere           0.696 um outside x 105 to
                                                                          198 um
**4. Congestion**
first global route overflow                 2,005                         2,171 (target under 200)
gcells over capacity                        531, at x 120 to 170 um       164
clock wire on them, root nets left out      73.0 um on 18 nets            24.5 um on 15 nets
core_clk entry, south edge                  x 141.2 to 149.2 um           x 97.8 to 105.8 um
detailed route                              0 violations                  0 violations
**5. Correlation**
sign-off wire capacitance                   111.6 pF (kit's rules)        114.2 pF (stack's rules,
                                                                          as the flow)
sign-off setup against the flow's           +8.0 ps apart                 equal (+51.7 ps)
**Design as a whole**
cells without taps and fill                 40,707 (50,685 with taps)     41,371 (52,459 with taps)
wire                                        637,059 um                    635,907 um
power at TT                                 127.9 mW                      127.9 mW
register clock-pin slew, TT                 40.7 ps                       48.8 ps
port-register skew, func SS                 34.0 ps                       28.9 ps (limit 55.6)
worst slew                                  284.4 ps (FF)                 289.9 ps (SS, limit 320)
Vt mix                                      SLVT 0.01%, RVT 7.01%         SLVT 0.00%, RVT 8.20%
DRC, LVS                                    pass                          pass
==========================================  ============================  ============================

10. Not checked, and open
=========================

- Global-route overflow is 2,171 against fewer than 200 after three
  attempts (section 4). It stands in the pending list as the project's
  own row. The detailed route is clean.
- The static drop at SS, 0.63 V, is over 3% on both rails (section 3).
  The limit is judged at TT.
- The tree stage's clock-slew pass strings repeaters on one trunk
  branch of the new floorplan's tree, and the hold repair pays for it
  with about 600 more hold cells than the tree needs (section 1). It is
  not changed in 1.2.
- The second ECO round finds nets that the incremental global route
  has sent around a macro row, but rerouting gives them the same path
  (section 6). Such a net would leave setup failing. rel-6 had none.
- The slew guard of the second round (section 7) scales a rerouted
  net's extracted slew by the 1.35 that eco-27 showed. A larger rise
  would pass the round and show only in the sign-off.
- ``signoff run --release`` and the own checks' bad inputs ran after the
  release run, not within it (section 8). The three-engine bench
  runs were not run again; the RTL and bench are 1.1's.
- The engine logic is not fenced. One control mutant survives, and it is
  equivalent at the ports (Tanaro-CLS Testbench).
