.. ------------------------------------------------------------------
.. first_pass.rst : record of the first full pass on the present grid
.. ------------------------------------------------------------------

=====================================================
First full pass to GDS on the present grid (pass-1)
=====================================================

Run pass-1 is one ``make signoff`` in a fresh clone of commit 812c321
with an empty ``build/``, eight threads. It was stopped after the finish
stage, pulled to the ECO scripts of later commits and continued; every
stage before the ECO found its inputs unchanged and was kept. The ECO
did not route clean (section 5), so the hand-off, views, sign-off and
own checks ran with ``make signoff HANDOFF_FROM=6_final`` at commit
078e41c, whose scripts for those stages are those of 812c321 but for
the synthesis scratch folder and the own checks' bad cases. The same
stages had run earlier in the working tree (commit 0b936a2, the same
scripts) and gave byte-identical synthesis, floorplan, grid and routed
databases.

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
===========  ===========================  ==============================================

parasitics, corners, sdc, constrained and exceptions passed.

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

A second attempt (eco-2, commit 51a1d55) left the ``scan_en`` tree as
it was and gave its 72 loads over 290 ps five buffers of their own. It
stopped with DRT-1231 on the same two SE pins as eco-1, in the same
order, and was stopped by hand. Both attempts reroute every net of each
cell within 1 um of a changed one, and such a cell's SE pin sits on a
``scan_en`` net of up to 38 loads, which is then routed again whole;
the fix tried next was to leave nets of the ``scan_en`` tree out of
that neighbour set.

eco-3 (commit e5a03fd) kept every net of more than 8 pins on such
neighbours routed, and on a DRT-1231 stop freed the small nets around
the named cell instead of the cell's own nets. It stopped on the same
pin, ``u_subset1.g_engine[3].u_engine.g_context[1].key_q[31]_reg/SE``,
after freeing 205 nets around it, and again with none left to free, and
was stopped by hand. Every attempt so far had changed the ``scan_en``
tree, so eco-4 (commit 473da5c) left it as routed: 93 cells added, 94
changed, 1,907 nets rerouted. It stopped on the same SE pin, so the
``scan_en`` changes are not the cause. What the four attempts share is
the rest of the ECO (2 clock-pin buffers, 3 port-register buffers, 40
slew buffers, 48 hold cells, 1 resized cell) and the fill: every filler
and decap is taken out for the legalizer and placed again before the
detailed route, so decaps with their M1 shapes can land beside pins
whose wires were kept.

eco-5 (commit 8e164dd) took out only the fill within 4 um of new and
resized cells (6,254 fill cells) and kept the rest in place. It stopped
on the same pin. On the finished route that flop's SE pin is on a
routed net of 79 pins, its D pin on one of 25, its SI and QN pins on
nets of 2 and 3; only the last two can have lost their wires. A new or
moved cell abutting the flop was taken for the likely cause. eco-6
found no changed cell within 3 um of the flop, and the ECO attempts
that followed are recorded in ``second_pass.rst``.

6. Sign-off (signoff-1)
=======================

``signoff run signoff/tanaro_cls.toml --record`` on the finished route,
both modes at SS, TT and FF. Every check below was run in full. The
results are given apart from one item that each check marked PASS or
N/A also failed, a stale pending row (see below).

===========  ===========================  ==============================================
Check        Result                       Figure or first miss
===========  ===========================  ==============================================
lock         PASS
design       PASS, 14 of 14
bench        PASS, 16 of 16               1000 keys per 1000 cycles, latency 22
coverage     PASS, 3 of 3                 100% lines, 100% branches
mutants      PASS, 2 of 2                 100% of 30, 95% of 20 control mutants
gatesim      PASS                         both netlists
size         PASS, 2 of 2                 33,882 cells synthesized
equiv        PASS                         10,030 registers, 60 outputs, 4,080 macro
                                          inputs proved
rtl          PASS
structure    PASS
crossings    PASS                         reset, request, acknowledge, 267 qualified
placement    PASS                         45,890 cells without taps and fill
macros       PASS
grid         PASS
routing      PASS                         0 violations, 643,525 um of wire
antenna      N/A                          the kit has no antenna rules
power        PASS                         127.7 mW at TT, 115.2 mW in the SRAMs
ir           PASS                         2.29% VDD, 2.35% VSS with the strap-end feed
drc          PASS                         0 violations, 258 rules
lvs          PASS                         0 shorts, 0 of 49,917 nets open
corners      PASS
parasitics   PASS
sdc          PASS
constrained  PASS
exceptions   PASS
goals        PASS, 2 of 2
record       PASS                         15 figures written to ``runs/signoff.csv``,
                                          none compared (first record)
slack        OPEN, 33 of 36               setup +45.9 ps (func SS); hold +1.0 ps (func
                                          FF); hold -23.8 ps in shift at SS
                                          (``scan_in[11]`` to its first flop)
clocks       OPEN, 11 of 16               clock-pin slew 118.0 ps at TT on 3 pins;
                                          port registers 68.4 ps after the mean (SS)
electrical   OPEN, 7 of 13                0.401 ns on 5 far ``scan_en`` loads at SS
===========  ===========================  ==============================================

The verdict of that run was SIGNOFF FAIL, because the pending list still
held the rows of the earlier trials and the command fails a row under
which nothing fails (each passing check above had only that item
failing). With the list reduced to the three open checks and the own
checks that missed (commit 0d335f9), the whole run was repeated on the
same hand-off (signoff-2, ``make signoff`` in the same clone): SIGNOFF
OPEN, 25 checks passed, slack, clocks and electrical open with the same
figures, and frozen, antenna, rebuilt, levels, faults and record not
applicable (record: the 15 figures were written again, equal to those
committed). The whole sign-off took about 20 minutes at ``-j 8``, most
of it in drc.

7. Own checks
=============

``make own-checks`` on the same database and GDS:

=============  ======  ===============================================================
Check          Result  Figure
=============  ======  ===============================================================
check-layers   pass    0 shapes on V7 to V9, M8, M9; 0 on reserved M7 tracks
track-use      pass    power 62.0% / 15.3% / 57.4% of M5 / M6 / M7, signal 4.3% /
                       9.3% / 0.6%, reserved 33.3% of M7 free
vt-mix         pass    SLVT 0%, LVT 82.1%, RVT 17.9% of 45,890 cells
utilization    pass    50.17% at placement, die 1.2094:1
clock-report   FAIL    slew at clock-tree pins up to 193.1 ps (SS), 189.0 ps (TT),
                       189.5 ps (FF) on trunk buffer inputs, limit 60 ps at every
                       corner; insertion 370.9 to 505.3 ps, skew 134.4 ps (func SS)
ir-record      FAIL    12.25% VDD, 12.34% VSS with the strap-end feed at 66.5 mW,
                       0.78% and 2.28% with bumps
xcheck         pass    no control output unknown after reset, four engines
scan-shift     pass    16 chains shift 64 bits each with no mismatch
=============  ======  ===============================================================

The own IR record disagrees with the sign-off's figure on the same
database (12.3% at 66.5 mW against 2.35% at 127.7 mW, with the same 372
strap-end points per rail). Its cause has not been found; until it is,
the own record is not trusted and the sign-off's figure stands.

``make -f signoff/checks.mk own-checks-bad`` ran every own check on its
bad input, and each failed: check-layers (shapes above M7 and on
reserved tracks), track-use (power on reserved tracks), vt-mix (SLVT
99.99%), utilization (aspect 1.0), clock-report (5 ps limit), ir-record
(SRAM power times 20), xcheck (a control output left unknown) and
scan-shift (a broken chain). clock-report and ir-record fail on the
good database too, so for them this shows only that the bad case fails.

8. Weaknesses found in this pass
================================

- 5,761 of the 6,828 hold cells of the tree stage sit on scan paths
  between flops on different leaves; restitching each chain by leaf
  after the tree would remove most of them.
- The trunk nets reach 189 ps of slew at TT at leaf-buffer inputs; the
  sign-off judges only register clock pins, where 3 pins miss.
- Port registers on leaves whose parent also feeds SRAM branches are
  clocked up to 68 ps late.
- The ECO stage has not yet routed clean on this design in five
  attempts (section 5).
