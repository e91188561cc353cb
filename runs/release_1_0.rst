.. ------------------------------------------------------------------
.. release_1_0.rst : record of the release runs of Tanaro-CLS 1.0
.. ------------------------------------------------------------------

==================================
Release runs of 1.0 (rel-1, rel-2)
==================================

Run rel-2 is the release run. It is one ``make signoff THREADS=8`` in a
fresh clone of commit 121157a with an empty ``build/``, which built
every stage from synthesis to the second ECO round, the hand-off views
and the layout picture, ran ``signoff run signoff/tanaro_cls.toml -j 8
--record`` on the hand-off, and then the project's own checks. Its
verdict is SIGNOFF PASS. The own clock report fails on two pins of one
clock net that the first ECO round's tree repair made slow (section 4).

Run rel-1 is the same command in a fresh clone of commit b036d75, one
commit earlier, whose pending list still held the electrical row of
pass-3. Its stages, views and check figures are those of rel-2, since
the pending list is read by the sign-off alone (the databases of the two
runs up to the clock tree were compared and are byte-identical). Its
sign-off failed only on that row: electrical passed every slew and
capacitance item, and the sign-off fails a pending row under which
nothing fails. rel-1 finished an hour before rel-2, and its own-check
outputs were read for the documents while rel-2 ran.

A first attempt at b036d75, started at 03:47, was stopped at 04:22
during detailed routing, when a stop command meant for a probe of the
same stage matched the release run's router too. It produced no result.

1. Scan port nets at the clock tree
===================================

pass-3's sign-off left electrical open on five scan port nets, up to
0.600 ns of slew at SS against Liberty's 320 ps. The clock-leaf scan
order moves chain heads and tails away from their south-edge ports, and
these nets carry a case in the functional mode, in which every repair
of the flow ran. The clock-tree stage now repeats the design-rule repair
in the shift mode, right after the functional one and before routing,
with a margin of 20% on slew and capacitance for the routed wire. The
tree cells are freed for it, because the repair stopped with RSZ-3006
where a net that it buffers ends on a do-not-touch clock-gate enable
(probe on the placed database at commit 50aae10). The shift-mode repair
in the second ECO round that pass-3b tried is not used.

At the clock tree of rel-2, in the shift mode on placement estimates:

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
slew misses before the shift-mode repair    6, up to 801.5 ps at
                                            ``u_return_buffer.g_entry[2].data_q[4]_reg/SI``
nets repaired at a 20% margin               40, with 77 buffers
slew or capacitance misses after            0 in both modes
setup and hold at the stage, func SS        -0.4 ps and +7.4 ps (OpenROAD, estimates)
==========================================  ==========================================

In the sign-off of the hand-off the worst slew is 283.4 ps at SS
(``place9447/A``), against 320 ps, in both modes, and the worst
capacitance 11.63 fF against 23.04 fF.

2. Stages
=========

The stages of rel-2 at SS in the functional mode, from OpenROAD with
both corners loaded, are listed below.

============  ==========  =======  ========  =============================================
Stage         Setup (ps)  Hold     Overflow  Note
============  ==========  =======  ========  =============================================
clock tree    -0.4        +7.4     -         1,846 hold cells, 1,086 leaf changes in the
                                             chains (7,806 before the reordering)
global route  +10.4       +7.1     2,005     all in the column x 116 to 174 um
detail route  +1.4        +3.0     -         0 violations
ECO 1         +2.3        -42.7    -         2 tree repeaters, 55 slew buffers, 72 cells
                                             added; 1 attempt, 0 violations
ECO 2         +2.3        +6.8     -         406 hold cells added, 781 nets rerouted; 1
                                             attempt, 0 violations
============  ==========  =======  ========  =============================================

The first round's hold figure is its own result once extracted, on
which the second round repairs. Its two tree repeaters moved the
capture clock of many registers, and hold fell to -42.7 ps at FF.

3. Sign-off
===========

``signoff run signoff/tanaro_cls.toml -j 8 --record`` ran on the
hand-off of the second ECO round, both modes at SS, TT and FF. The
verdict is SIGNOFF PASS: 28 checks pass, and frozen, antenna, rebuilt,
levels, faults and record are not applicable. Its main figures are
below, with pass-2 and pass-3 for comparison.

=================================  ==========================  ==========================  ==========================
Figure                             pass-2                      pass-3                      rel-2
=================================  ==========================  ==========================  ==========================
verdict                            OPEN, slack open            OPEN, electrical open       PASS
setup, func SS                     +46.0 ps                    +14.7 ps                    +10.3 ps
hold, worst of modes and corners   -20.0 ps (shift SS),        +6.8 ps                     +6.8 ps (ring reset
                                   -7.1 ps (func FF)                                       synchronizer, FF)
electrical                         PASS                        OPEN, 5 scan port nets      PASS, worst slew 283.4 ps
clocks                             PASS                        PASS                        PASS, clock-pin slew
                                                                                           40.6 ps at TT
IR drop, sign-off                  2.29% VDD, 2.35% VSS        2.29% VDD, 2.36% VSS        2.30% VDD, 2.35% VSS
IR drop, own record                12.25% VDD, 12.33% VSS      2.29% VDD, 2.36% VSS        2.29% VDD, 2.35% VSS
power at TT                        127.7 mW                    127.8 mW                    127.9 mW
clock-tree pin slew, own report    197.0 ps at SS, func only   75.7 / 73.7 / 75.2 ps       127.4 / 123.9 / 123.5 ps
                                                                                           (fails, section 4)
hold cells at the clock tree       6,835 (5,914 on scan        1,869 (756 on scan paths)   1,846
                                   paths)
hold cells in the hand-off         8,244, 841.4 um2            2,884, 294.3 um2            2,916, 297.6 um2
cells without taps and fill        45,988                      40,723                      40,797 (50,775 with taps)
wire                               642,462 um                  638,310 um                  638,296 um
DRC, LVS                           PASS                        PASS                        PASS
Vt mix                             SLVT 0%, RVT 17.93%         SLVT 0.01%, RVT 7.09%       SLVT 0.01%, RVT 7.21%
=================================  ==========================  ==========================  ==========================

The sign-off's own lines for the closest figures:

::

    setup/func/SS   0.010346 ns, c_context_q[1]_reg/QN to ram_address_q[7]_reg/D (subset 1, engine 0)
    hold/func/FF    0.006777 ns, u_ring_reset_sync.u_stage1/QN to u_ring_reset_sync.u_stage2/D
    drop/VSS        2.3539 % (at most 3), 16.5 mV at u_subset1.g_engine[2].u_engine.u_node_ram.u_macro
    slew/func/TT    40.552 ps (at most 60), u_subset1.u_bucket.bucket_error_q_reg/CLK

4. Own checks
=============

The own checks ran on the same hand-off, as ``make signoff`` runs them.
All pass except the clock report.

=================  ======  ==========================================================
Check              Result  Figure
=================  ======  ==========================================================
check-layers       pass    0 shapes above M7, 0 on reserved M7 tracks
track-use          pass    power 62.0% / 15.3% / 57.4% of M5 / M6 / M7, signal 4.2% /
                           9.6% / 0.6%, reserved 33.3% of M7 free
vt-mix             pass    SLVT 0.01%, RVT 7.21% of 40,797 cells
utilization        pass    50.17% at placement, die aspect 1.2094
clock-report       FAIL    2 core_clk pins over 85 ps at SS, 1 at TT and FF, worst
                           127.4 / 123.9 / 123.5 ps at SS / TT / FF, in both modes
ir-record          pass    2.29% VDD, 2.35% VSS at 127.9 mW, strap-end feed
xcheck             pass    control outputs known after reset, four engines
scan-shift         pass    16 chains shift 64 bits each
check-model        pass    every port figure within 2% or 2 ps, both modes, three corners
check-abstract     pass    247 pins as routed, M1 to M6 blocked, 2,637 M7 rectangles
                           clear of the 378 reserved bands
check-sdc          pass    hand-off SDC within 0.006 ps of the committed one
=================  ======  ==========================================================

The clock report's worst pin is the input of the repeater on the branch
to rule SRAM 3 of subset 0
(``clkbuf_sram_subset0_u_bucket_g_rule_3_u_rule_ram_u_macro10835_repeater10858/A``).
The first ECO round found ``clknet_leaf_9_core_clk`` at 84.1 ps on the
extracted wires and gave it a repeater for its far half of loads by
distance. Those were the two SRAM buffers of rule SRAMs 0 and 1, 50 um
north of the driver, and the SRAM-branch repeater 47 um east of it. The
repeater stood between them, at (156, 202) um, and drove 29 fF of wire
in two directions, so the east branch went from 58.3 ps at the finished
route to 127.4 ps. The round has one pass and judges its repairs only
once extracted, which the second round does not do for the tree. The
register clock pins, which the sign-off judges, read at most 40.6 ps at
TT.

The fix, committed after the release and not part of it, gives the ECO
repeater the farthest load and every load nearer to it than to the
driver, and repeats the tree repair in the second round on the extracted
first round. Its test is in section 7.

5. Node-fetch loops
===================

The worst setup slack inside each engine at SS, from the finish of the
second ECO round (``8_eco_loops.rpt``), in ps:

==========  ==========  ==========  ==========  ==========
Subset      engine 0    engine 1    engine 2    engine 3
==========  ==========  ==========  ==========  ==========
0           +122.7      +152.9      +54.0       +102.2
1           +2.3        +90.3       +75.0       +118.5
2           +96.4       +118.1      +125.1      +112.9
==========  ==========  ==========  ==========  ==========

The loop of engine 0 in subset 1 is again the worst path of the design,
as in pass-3 (+8.3 ps there, +107 ps in pass-2). Its path was read on
the finished route. The capture clock of ``ram_address_q[7]`` arrives
54 ps before the launch clock of ``c_context_q[1]`` (385.5 against
439.6 ps at SS), and two HB4xp67 hold cells from the clock-tree stage's
hold repair sit on it, 172.5 ps together at SS. The hold path into the
same pin, from ``node_q[39]``, passes one of them and keeps 53.8 ps of
hold at FF, so the cells are more than hold needs now. They were placed
against the tree stage's estimates, where setup on this path still had
room. The pass-3 hand-off shows the same two cells on the same path
(215.5 ps at SS there).

6. Congestion
=============

Global routing left 2,005 overflow (pass-3: 1,873), on M5 (1,247), M3
(444), M6 (245), M7 (66), M4 (2) and M2 (1), almost all vertical. The
congestion report binned in squares of 58 um (``doc/scripts/congestion_map.py``)
puts all of it in the middle column of the die, as before:

::

        0      58     116     174     232
        0       0      68       0       0   y 192 um
        0       0     261       0       0   y 144 um
        0       0     288       0       0   y 96 um
        0       0       8       0       0   y 48 um
        0       0     100       0       0   y 0 um

The detailed route cleared it with 0 violations.

7. The tree repair fix, on rel-1's finished route
=================================================

Both ECO rounds ran again on a copy of rel-1's finished route (the same
database as rel-2's), with the fix of section 4 and eight threads, as
runs eco-18 and eco-19. The repeater for ``clknet_leaf_9_core_clk`` now
took the clock buffers of rule SRAMs 0 and 1 alone and stood at (149,
211) um, between the driver and them. The second round's tree check
found no net over 75 ps on the extracted first round.

======================================  ========================  ========================
Figure                                  rel-2 (eco-16, eco-17)    eco-18, eco-19
======================================  ========================  ========================
hold after the first round, func FF     -42.7 ps                  -7.5 ps
cells added by the second round         406                       316
ECO routes                              1 attempt each, 0         1 attempt each, 0
                                        violations                violations
own clock report, worst tree pin        127.4 / 123.9 / 123.5 ps  73.4 / 72.0 / 72.8 ps
at SS / TT / FF                         (fails)                   (passes)
sign-off setup, func SS                 +10.3 ps                  +10.5 ps
sign-off hold, worst                    +6.8 ps                   +6.8 ps
sign-off clock-pin slew at TT           40.6 ps                   40.7 ps
======================================  ========================  ========================

The sign-off figures of eco-19 come from ``signoff run --only
slack,electrical,clocks`` on its hand-off (all three pass), and the
clock report from ``make -f signoff/checks.mk clock-report``. The other
checks were not run on it, and it is not a release run: the fix enters
a release only with a new ``make signoff`` from a clean checkout.

8. Own checks on bad inputs
===========================

``make -f signoff/checks.mk own-checks-bad`` ran in rel-2's clone on its
hand-off after the release run. Each check failed on its bad input, and
for its own reason (the ``clock-report`` case reads every tree pin
against 5 ps):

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
check-model     16 port figures differ by more than 2% or 2 ps
check-abstract  2 differences or reserved-track hits
check-sdc       129 figures differ from the committed constraints
==============  ==============================================================

9. Not checked, and open
========================

- The own clock report fails on rel-2's hand-off (section 4). The fix of
  section 7 is not part of release 1.0.
- Setup is met with +10.3 ps at SS, on the loop of section 5, whose two
  hold cells are more than hold needs. They are not removed in 1.0.
- ``signoff run --release`` was not run.
- The flow's extraction gives the capture clock of a scan path about
  10 ps more at SS than the sign-off's. The flow's stages before the ECO
  switch to the shift mode with the functional derates in place.
- The IR solver joins each SRAM's supply pins into one node, in the
  sign-off and the own record alike, so the margin to 3% without that
  bridging is not established (``ir_grid.rst``).
- Clock nets detour through the congested middle column. The engine
  logic is not fenced. One control mutant survives; it is equivalent at
  the ports (Tanaro-CLS Testbench).
