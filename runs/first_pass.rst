.. ------------------------------------------------------------------
.. first_pass.rst : record of the first full pass on the present grid
.. ------------------------------------------------------------------

=====================================================
First full pass to GDS on the present grid (pass-1)
=====================================================

Run pass-1 is one ``make signoff`` in a fresh clone of commit 812c321
with an empty ``build/``, eight threads. It was stopped after the finish
stage, pulled to commit 2ca7e7f, whose scripts change only the ECO
stage, and run again: every earlier stage found its inputs unchanged and
was kept, so the ECO, hand-off, views and sign-off ran at 2ca7e7f. The
same stages had run earlier in the working tree (runs cts-2 to drt-2,
commit 0b936a2, the same scripts) and gave byte-identical databases
through the routed stage.

1. Stages
=========

=================  ==========  =================================================
Stage              Wall time   Result
=================  ==========  =================================================
synthesis          1 min       33,906 cells, 24 macros, identical to synth-1
floorplan, grid    6 min       die 290.304 x 240.030 um from ``DIE_SIZE``
global placement   4 min       16 scan chains stitched by location
placement          1 min       243 port buffers, 45,860 cells with taps,
                               50.2% utilization, WNS +138.7 ps
clock tree         8 min       see section 2
route              59 min      see section 3
finish             2 min       fill, netlist, SPEF, GDS
=================  ==========  =================================================

2. Clock tree (cts-2)
=====================

Estimated parasitics, placement wires, both corners:

=========  ======  =======  ========  ========  ========  =========
Clock      Corner  Sinks    Min (ps)  Max (ps)  Skew      Sink slew
=========  ======  =======  ========  ========  ========  =========
core_clk   SS      9,485    347.8     491.8     144.1     64.6
core_clk   FF      9,485    215.1     312.5     97.4      64.6
ring_clk   SS      569      196.5     214.0     17.6      26.4
ring_clk   FF      569      117.2     127.7     10.6      26.4
=========  ======  =======  ========  ========  ========  =========

Seven wide leaves were split, both reset synchronizer stages share a
leaf, 24 SRAM clock pins hang on register taps (15 with a repeater, 29
series buffers), and three clock pins that sizing left over the slew
target got a buffer of their own (the worst had 116.7 ps at SS on an
upper tree net before it). Hold repair added 6,828 delay cells, 5,761 of
them on scan paths (QN to SI between flops on different leaves), and
the shift-mode pass 7 more for the ``scan_in`` paths. Slack after the
tree: setup +47.9 ps, hold +7.4 ps.

3. Route (grt-3, drt-2)
=======================

Global routing left 1,874 overflow edges (998 on M5, 411 on M3, 276 on
M6) with 736,192 um of wire. Of the 610 congested gcells in its report,
609 lie between x = 120 and 180 um at the rows of the rule SRAMs of the
three bands, that is in the channel of the first mirrored rule SRAM
pair, where their read-data pins meet the compare registers. Repair on global-route parasitics added 471
slew buffers and 26 hold buffers: setup +24.3 ps, hold +7.1 ps. The
detailed router started from 30,454 violations and reached 0 in 14
iterations. No antenna rule exists in the kit.

After extraction (the flow's own timing, both corners): setup +37.8 ps,
hold +1.0 ps; 45,890 cells without taps and fill (82.1% LVT, 17.9% RVT,
no SLVT).

4. Sign-off on the finished route, before the ECO
=================================================

A scratch copy of the sign-off configuration that named the finished
route (``--only timing,power,ir``) gave:

===========  ===========================  ==============================================
Check        Result                       Figure or first miss
===========  ===========================  ==============================================
power        PASS                         127.7 mW at TT on the workload, 115.2 mW in
                                          the SRAMs
ir           PASS                         2.29% VDD, 2.35% VSS with the strap-end feed
slack        FAIL, 33 of 36               hold -23.8 ps in shift at SS, ``scan_in[11]``
                                          to its first flop
clocks       FAIL, 11 of 16               clock-pin slew 118.0 ps at TT on 3 pins; port
                                          registers up to 68.4 ps after the mean at SS
                                          (limit 55.6), 10 of 220
electrical   FAIL, 7 of 13                0.40 ns slew on clock-gate SE pins (``scan_en``)
parasitics, corners, sdc, constrained, exceptions: PASS
===========  ===========================  ==============================================

The late port registers are the dispatch control registers and the core
reset synchronizer, on leaves whose parent net also feeds SRAM clock
branches. ``scan_en`` carries case analysis in both modes, so no repair
after placement rebuffered it.

5. ECO (eco-1)
==============

The ECO stage of commit 2ca7e7f read the finished database and its SPEF
and, in order: gave the clock pins over 55 ps at SS a buffer of their
own (3 pins, 2 buffers); fed the port registers more than 25 ps after
the mean from higher in their tree (18 of 296 registers, 3 buffers);
repaired design rules with the case on ``scan_en`` lifted (40 buffers
in 45 nets); repaired setup (3 endpoints) and hold (48 delay cells);
legalized only new and resized cells (93 added, 94 changed); and
removed the wires of their 2,072 nets, 1,887 of them on cells within
1 um of a changed one.

Its detailed route stopped three times with DRT-1231, each time on an
SE pin (``scan_en``, whose whole tree the design repair had rebuilt),
and the stage then removed every signal wire and routed again on the
kept guides. That route stayed near 10,120 violations from its 7th
iteration on and ended with 10,116, so the ECO result was not kept (the
stage stops on any violation), and pass-1
signs off the finished route: ``make signoff HANDOFF_FROM=6_final``
in the same clone at commit 078e41c, whose changes since 2ca7e7f touch
no stage before the hand-off.
