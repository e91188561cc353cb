.. ------------------------------------------------------------------
.. release_1_1.rst : record of the release run of Tanaro-CLS 1.1
.. ------------------------------------------------------------------

===========================
Release run of 1.1 (rel-3)
===========================

Run rel-3 is the closing run of the closure by class that pass-3 began,
and the release run of 1.1. It is one ``make signoff THREADS=8`` in a
fresh clone of commit ba08027 with an empty ``build/``, from 09:23 to
12:37 (3 h 14 min). It built every stage from synthesis to the second
ECO round, the hand-off views and the layout picture, ran ``signoff run
signoff/tanaro_cls.toml -j 8 --record`` on the hand-off, and then the
project's eleven own checks. The sign-off's verdict is SIGNOFF PASS,
and every own check passed at every mode and corner that it reads, so
``make signoff`` ended with status 0.

Commit ba08027 differs from rel-2's 121157a in two places: the ECO
stage's tree repair (section 1), and the pending list, from which the
own clock-report row was removed before the run, since the repair had
closed it on rel-1's finished route (runs eco-18 and eco-19). The
databases of synthesis, placement, clock tree, global route, finished
route and final stage (``1_synth.v``, ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_route.odb``, ``6_final.odb``) are byte-identical
to rel-2's, compared with ``cmp``, so the stage figures before the ECO,
the scan order and the congestion are those of the Release runs of 1.0,
sections 1, 2 and 6. The placed and finished databases of both ECO
rounds (eco-20, eco-21) are byte-identical to eco-18's and eco-19's.

1. The ECO tree repair
======================

rel-2's first ECO round found ``clknet_leaf_9_core_clk`` at 84.1 ps on
the extracted wires and gave it a repeater for its far half of loads by
distance. Those loads lay on two sides of the driver, and the repeater
between them slowed the branch to rule SRAM 3 of subset 0 to 127.4 ps
at SS, against the specification's 85 ps. The repeater now takes the
farthest load and every load nearer to it than to the driver
(``flow/eco_tree.tcl``), and the second ECO round repeats the tree check
on the extracted first round before its hold repair
(``flow/eco_hold.tcl``). In rel-3 the repeater for
``clknet_leaf_9_core_clk`` took the clock buffers of rule SRAMs 0 and 1
alone and stood between the driver and them, and the second round
found no tree net over 75 ps.

2. ECO rounds
=============

The ECO rounds of rel-3, at SS in the functional mode from OpenROAD
with both corners loaded, on the extracted wires of the round's input
and result:

============  ==========  =======  ==================================================
Round         Setup (ps)  Hold     Note
============  ==========  =======  ==================================================
ECO 1 (in)    +1.4        +3.0     the finished route; tree nets over 75 ps: 2
                                   (``clknet_leaf_9_core_clk`` 84.1 ps,
                                   ``clkbuf_slew_42_net10937`` 89.6 ps)
ECO 1         +2.5        -7.5     2 tree repeaters, 5 ``scan_en`` buffers, 72 cells
                                   added, 143 nets rerouted, 2 line-end nets freed;
                                   1 attempt, 10 optimization iterations, 49 min of
                                   detailed routing, 0 violations
ECO 2         +2.5        +6.8     no tree net over 75 ps; hold repaired to 15 ps in
                                   both modes, 316 cells added, 618 nets rerouted, no
                                   line-end net; 1 attempt, 3 optimization
                                   iterations, about 19 min, 0 violations
============  ==========  =======  ==================================================

The first round's hold figure is its result once extracted, on which
the second round repairs: -7.5 ps at FF, against -42.7 ps in rel-2,
where the misplaced repeater had moved the capture clock of many
registers. The second round added 316 cells, against 406 in rel-2.

3. Sign-off
===========

``signoff run signoff/tanaro_cls.toml -j 8 --record`` ran on the
hand-off of the second ECO round, both modes at SS, TT and FF. The
verdict is SIGNOFF PASS: 28 checks pass, and frozen, antenna, rebuilt,
levels, faults and record are not applicable (record wrote its 15
figures to ``runs/signoff.csv``, which this commit holds). The sign-off's
own lines for the closest figures:

::

    setup/func/SS   0.010515 ns, c_context_q[1]_reg/QN to ram_address_q[7]_reg/D (subset 1, engine 0)
    hold/func/FF    0.006775 ns, u_ring_reset_sync.u_stage1/QN to u_ring_reset_sync.u_stage2/D (shift/FF the same)
    drop/VDD        2.2977 % (at most 3), 16.1 mV at u_subset1.g_engine[2].u_engine.u_node_ram.u_macro
    drop/VSS        2.3539 % (at most 3), 16.5 mV at u_subset1.g_engine[2].u_engine.u_node_ram.u_macro
    slew/func/TT    40.663 ps (at most 60), u_subset1.u_bucket.bucket_error_q_reg/CLK
    slew/func/FF    0 pins over; worst ...rule_priority_q[3]_reg/SE 0.2844 ns (at most 0.32)
    port_skew/func/SS/core_clk  0.034047 ns (at most 0.05555), 0 of 220 port registers over
    power total     127.9 mW on the run test=workload,seed=8, mode func, corner TT

Every other check's figures are in the Tanaro-CLS Release 1.1 Notes,
section 2.

4. Own checks
=============

The own checks ran on the same hand-off, GDS and views, as ``make
signoff`` runs them, at commit ba08027. All eleven pass.

=================  ======  ==========================================================
Check              Result  Figure
=================  ======  ==========================================================
check-layers       pass    0 shapes above M7, 0 on reserved M7 tracks
track-use          pass    power 62.0% / 15.3% / 57.4% of M5 / M6 / M7, signal 4.2% /
                           9.6% / 0.6%, reserved 33.3% of M7 free
vt-mix             pass    SLVT 0.01%, LVT 92.98%, RVT 7.01% of 40,707 cells
utilization        pass    50.17% at placement, die aspect 1.2094
clock-report       pass    every tree pin within 85 ps in both modes, worst 73.4 /
                           72.0 / 72.8 ps at SS / TT / FF (a buffer input); register
                           clock pins 46.0 / 41.6 / 39.8 ps
ir-record          pass    2.29% VDD, 2.35% VSS at 127.9 mW, strap-end feed
xcheck             pass    control outputs known after reset, four engines
scan-shift         pass    16 chains shift 64 bits each
check-model        pass    every port figure within 2% or 2 ps, both modes, three
                           corners
check-abstract     pass    247 pins as routed, M1 to M6 blocked, 2,638 M7 rectangles
                           clear of the 378 reserved bands
check-sdc          pass    hand-off SDC within 0.006 ps of the committed one
=================  ======  ==========================================================

The model check of commit 97aab7d also fails when a port path starts or
ends at an SRAM, since the SRAM views are typical only. It is not part
of ba08027, and it ran on rel-3's hand-off and views after the release
run (``make -f signoff/checks.mk check-model``, all six views). In
every mode and corner it found 0 SRAM pins reached from an input and 0
outputs reached from an SRAM, and its port figures are those of the
run's own model check. Its bad case, with the scan flip-flops named as
SRAMs, fails with 235 SRAM pins reached from an input and 60 outputs
reached from one (section 8).

5. Closure by class, before and after
=====================================

The misses that pass-2 left open were taken by class in pass-3 (Third
full pass, closure by class), the releases' runs rel-1 and rel-2 and
this run. The figures below set pass-2 against rel-3. Figures of pass-2
are those of its records. The hold cells at the clock tree come from
``doc/scripts/hold_cells.tcl`` on rel-3's clock-tree database; pass-2's
area and power are those of run scan-1, which built the clock-tree
stage again on pass-2's placement without the scan reordering (Third
full pass, closure by class, section 4).

==========================================  ============================  ============================
Figure                                      pass-2                        rel-3
==========================================  ============================  ============================
sign-off verdict                            OPEN, slack open              PASS, nothing pending
own checks                                  IR record and clock report    11 of 11 pass
                                            failing
**1. IR figure**
IR drop, sign-off                           2.29% VDD, 2.35% VSS          2.30% VDD, 2.35% VSS
IR drop, own record                         12.25% VDD, 12.33% VSS at     2.29% VDD, 2.35% VSS at
                                            66.4 mW                       127.9 mW (the sign-off's
                                                                          power)
**2. Hold in both modes**
setup, func SS                              +46.0 ps                      +10.5 ps
hold, worst of modes and corners            -20.0 ps (shift SS), -7.1 ps  +6.8 ps (func and shift FF)
                                            (func FF)
**3. Hold cells on scan paths**
leaf changes along the chains               7,803                         1,086
hold cells at the clock tree, scan / other  5,914 / 921                   757 / 1,089
hold cells at the clock tree, total         6,835, 697.5 um2              1,846, 188.3 um2
hold-cell power at the tree, TT,            328 uW                        106 uW (36 scan, 70 other)
activity 0.1
hold cells in the hand-off                  8,244, 841.4 um2              2,849, 290.8 um2
**4. Clock-tree slew**
clock-tree pins, own report                 197.0 ps at func SS (213      73.4 / 72.0 / 72.8 ps at SS /
                                            pins over 60 ps), other       TT / FF, both modes, every
                                            modes and corners not read    pin (limit 85 ps)
register clock pins, sign-off, TT           within 60 ps                  40.7 ps
**5. ECO routing stops**
ECO route                                   5 named pins freed from a     no list; 2 line-end nets found
                                            committed list                and freed in round 1, none in
                                                                          round 2; 1 attempt each
**Design as a whole**
cells without taps and fill                 45,988                        40,707 (50,685 with taps)
wire                                        642,462 um                    637,059 um
power at TT                                 127.7 mW                      127.9 mW
worst slew, capacitance                     within Liberty's limits       284.4 ps (FF), 10.89 fF
DRC, LVS                                    PASS                          PASS
Vt mix                                      SLVT 0%, RVT 17.93%           SLVT 0.01%, RVT 7.01%
==========================================  ============================  ============================

Setup went from +46.0 to +10.5 ps. Most of the loss is on one path, the
node-fetch loop of section 6: in OpenROAD at SS on the hand-off, the
loop reads +2.5 ps and the next path of the design +22.5 ps, against
+38.1 ps for pass-2's worst path (eco-10).

6. Node-fetch loops
===================

The worst setup slack inside each engine at SS, from the finish of the
second ECO round (``8_eco_loops.rpt``), in ps, with pass-2's hand-off
read by the same report:

==========  ==========  ==========  ==========  ==========
Subset      engine 0    engine 1    engine 2    engine 3
==========  ==========  ==========  ==========  ==========
0, rel-3    +121.4      +153.1      +54.8       +103.2
1, rel-3    +2.5        +90.2       +71.9       +117.2
2, rel-3    +96.4       +118.1      +125.0      +112.8
0, pass-2   +103.7      +178.4      +56.6       +99.6
1, pass-2   +106.7      +112.8      +103.6      +120.4
2, pass-2   +119.9      +121.1      +162.8      +153.8
==========  ==========  ==========  ==========  ==========

The loop of engine 0 in subset 1 is the worst path of the design (+2.5
ps in OpenROAD, +10.5 ps in the sign-off), from ``c_context_q[1]`` to
``ram_address_q[7]``. Two HB4xp67 hold cells from the clock-tree
stage's hold repair, ``hold12302`` and ``hold12303``, sit on it (87.6
and 84.8 ps at SS), and the capture clock arrives 54 ps before the
launch clock (383.3 against 438.5 ps at SS in OpenROAD: the two
registers hang on leaves 36 and 15, whose branches part below
``clkbuf_2_0_1_core_clk_regs``). An OpenSTA query on the hand-off database with its SPEF
(``doc/scripts/loop_hold_cells.tcl``, both corners loaded) swapped the
two cells for smaller delay cells of the same family, without placing
or routing anything, and read the loop's setup at SS and the hold of
the paths through each cell at FF:

===============  ==============  ======================  ======================
Both cells as    Loop setup, SS  Hold through hold12302  Hold through hold12303
===============  ==============  ======================  ======================
HB4xp67 (built)  +2.5 ps         +93.4 ps                +54.8 ps
HB3xp67          +41.5 ps        +73.6 ps                +46.3 ps
HB2xp67          +77.8 ps        +53.1 ps                +36.1 ps
HB1xp67          +112.6 ps       +34.9 ps                +27.1 ps
===============  ==============  ======================  ======================

So the two cells are more than hold needs, and with the smallest ones
the loop would have 112.6 ps of setup and keep 27 ps of hold; the
design's worst setup would then be 22.5 ps elsewhere. This is a query
only: the change is not in the flow, it would need an ECO route, and
the query leaves out the shift mode. The flow's hold repair has no step
that takes back cells which later setup repair makes too slow.

7. Release bars
===============

``signoff run signoff/tanaro_cls.toml --release -j 6`` ran on rel-3's
hand-off in rel-3's clone after the release run (24 min). Its verdict
is SIGNOFF PASS: 29 checks pass, record among them with its 17 items
within 2% of ``runs/signoff.csv`` as rel-3 wrote it, and frozen,
antenna, rebuilt, levels and faults are not applicable (no fault is
listed, so none ran). The same command on rel-2's hand-off, in rel-2's
clone, also gave SIGNOFF PASS with 29 checks (33 min at four
threads).

8. Own checks on bad inputs
===========================

``make -f signoff/checks.mk own-checks-bad`` ran on rel-3's hand-off
after the release run, with the checks of commit 3687273 (those of
ba08027 and the model check's SRAM port-path case). Each check failed
on its bad input, and for its own reason (the ``clock-report`` case
reads every tree pin against 5 ps):

==============  ==============================================================
Check           Line that shows the reason
==============  ==============================================================
check-layers    ``layers_above`` (1 above M7, 0 on reserved tracks) and
                ``layers_reserved`` (0 above M7, 1 on reserved tracks)
track-use       1 M7 power shape on reserved M7 tracks
vt-mix          SLVT 99.99% of cells, limit 25%
utilization     die aspect 1.0000, target 1.20 within 1%
clock-report    12,312 core_clk pins over a 5 ps limit at func TT
ir-record       VDD drops 4.58% with every load doubled, limit 3%
xcheck          200 checks found an unknown control output
scan-shift      32 mismatches
check-model     with the scan flip-flops named as SRAMs, port paths pass
                through an SRAM (235 SRAM pins reached from an input, 60
                outputs reached from an SRAM); and 16 port figures differ by
                more than 2% or 2 ps in the model with 25 ps moved
check-abstract  2 differences or reserved-track hits
check-sdc       129 figures differ from the committed constraints
==============  ==============================================================

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone of
the release commit 9cada93 with an empty environment, in 559 s.

9. Not checked, and open
========================

- Setup is met with +10.5 ps at SS, on the loop of section 6, whose two
  hold cells are more than hold needs. They are not resized.
- The flow's extraction gives the capture clock of a scan path about
  10 ps more at SS than the sign-off's. The flow's stages before the ECO
  switch to the shift mode with the functional derates in place.
- The IR solver joins each SRAM's supply pins into one node, in the
  sign-off and the own record alike, so the margin to 3% without that
  bridging is not established (Power grid for the strap feed, section 4).
- Clock nets detour through the congested middle column, where all of
  global routing's 2,005 overflow lies. The engine logic is not fenced.
  One control mutant survives; it is equivalent at the ports
  (Tanaro-CLS Testbench).
