.. ------------------------------------------------------------------
.. third_pass.rst : record of the third full pass and its fixes
.. ------------------------------------------------------------------

==========================================
Third full pass, closure by class (pass-3)
==========================================

In run pass-3, make built the stages in the working checkout at eight
threads, with ``build/`` kept from earlier work. Each stage ran again
only where the content of its inputs had changed, so the stages were
built at the commits named in the run table. The sign-off and the own
checks that ``make signoff`` runs were then started by hand, side by
side. The placed database (``3_place.odb``) came
out byte-identical to pass-2's, and every change of this pass lies in
the clock tree, routing, ECO, views and checks. The sign-off and the
own checks ran at commit 3d50115. The pass was not run from a
clean checkout.

The misses of pass-2 were taken by class, each at its cause. The
figures before and after are in section 7.

1. The IR figure
================

pass-2's own IR record read 12.25% and 12.33% where the sign-off read
2.29% and 2.35% on the same database. The record was wrong in two
ways, and the sign-off's resistances are the kit's (1.268 ohm per
square on M1 to 0.401 on M7, 17.2 ohm per cut on V1 to V3). Its strap-end
feeds covered 0.288 um at each end, while the solver keeps M7 nodes
0.64 um apart, so the north feeds held no node and fed nothing. It also
read Liberty and then set each instance's power, which this OpenROAD
adds to the Liberty power instead of replacing it. The corrected record
feeds the last 0.7 um of each strap, takes the sign-off's instance
power table alone, and fails when a feed holds no node or the feed
current differs from the load by more than 2%. On pass-2's database it
reads 2.28% VDD and 2.34% VSS (run ir-4), and a doubled load fails it
at 4.57%. The derivation by hand is in section 8 of the Tanaro-CLS
Design Specification and the runs in ``ir_grid.rst`` (section 4). No
grid change was needed.

2. Clock gates in the shift mode
================================

The ECO's shift-mode repair saw no violation on ``scan_in[11]`` while
the sign-off read -20.0 ps there. The path was reported from both,
term by term, on pass-2's ECO result at SS:

========================================  =============  ===========  =========
Term (ps)                                 ECO session    ECO, fixed   Sign-off
========================================  =============  ===========  =========
reference register, early arrival         other choice   344.3        344.3
data path, port to SI                     not timed      85.5         85.4
capture clock, through the clock gate     unclocked      439.3        439.3
library hold                              -              2.47         2.5
slack at SS                               no path        -20.04       -20.0
========================================  =============  ===========  =========

The kit's ICG views carry the condition ENA + !ENA SE on the CLK to
GCLK timing arc, and with SE held at 1 in the shift mode OpenSTA passes
no clock edge through the gate. Every flop behind a clock gate was
unclocked in the flow's shift mode, at the clock tree, at routing and
in the ECO, so its shift hold was never repaired. The sign-off reads a
copy of the views without that condition. The stack script now writes
the same copy and every stage reads it (commit c1f2685), as does the
clock report. Two smaller terms remain. The functional SDC's derates
were still set when the shift SDC took the mean clock arrival, which
chose another reference register (2.6 ps), and the ECO now clears them
around the mode switch. The flow's extraction gives the capture clock
10.7 ps more at SS than the sign-off's, which is pessimistic for hold
and is not changed.

3. Clock-tree slew
==================

The clock-path limit is now stated in the constraints, 85 ps at every
pin and corner, derived in section 9 of the Tanaro-CLS Design
Specification from the kit's 60 ps at register clock pins at TT. On
pass-2's hand-off the clock report read up to 197.0 ps at SS on 52
core_clk pins (TT 193.7 ps, FF 194.8 ps), all on tree buffer inputs,
the GCLK of one clock gate and the ``core_clk`` port. Register clock
pins read at most 45.1 ps at SS. The worst pins hardly changed from
corner to corner, which points to wires. On pass-2's routed database
the worst net, ``clknet_4_15_0_core_clk_regs``, ran 272 um for a
131 um bounding box (99.6 um on M5, 112.6 um on M6, 23.7 um on M7, the
rest on M3 and M4), and its driver was a BUFx16f. The tree builder had
met its own target on the segments that it sized, but not on the upper
nets of wide clusters, behind the clock gates (all ICGx1 from
synthesis) or from the port, and at the tree stage these nets already
read up to 165 ps on the M5 estimate.

The clock-tree stage now holds every input pin on a clock net to 60 ps
at SS (``flow/tree_slew.tcl``). A net over the target gets its driver
one size up (clock gates to ICGx5, buffers to BUFx24), and a net whose
driver is already the largest gets a BUFx16f repeater for its far half
of loads. Each round is judged on legal positions. Repair keeps the
tree cells as they are. The runs that led there are below.

======  ========  ==================================================  ===============================
Run     Commit    Change                                              Outcome
======  ========  ==================================================  ===============================
cts-3   506b117+  sizing and repeaters, no legalizing between         88.9 ps left after repair, on
                  rounds                                              repeaters moved off macros
cts-4   c1f2685+  legalized rounds, tree cells held through repair    59.7 ps on the M5 estimate
grt-4   c1f2685+  global route of cts-4                               89.8 ps on one trunk net
grt-5   0309b8a   the same repair after global route                  stopped, EST-0104 on
                                                                      insert_buffer
grt-6   0309b8a+  edits outside the incremental route                 crashed in the legalizer
                                                                      during incremental routing
cts-6   bb6edeb   trunk judged on M5 at 1.3 times its RC per micron   three nets over 70 ps on
                                                                      global-route wires, up to 119
cts-7   ca39782   leaf nets judged on the signal wire at 1.3 times    four nets over 70 ps on
                                                                      global-route wires, up to 132
======  ========  ==================================================  ===============================

The two slowest nets after cts-7 (106 and 132 ps) run into the channel
between the first two rule SRAMs of subset 0 (x 141.8 to 158.2 um),
which lies in the most congested column of the die (section 6.2). Their
wires detour there, where the estimates of the tree stage drew a
straight line: the ring clock's
leaf ``clknet_1_0__leaf_u_ring_node.assembly_clk`` spans 28 um to its
far load and read 132 ps on global-route wires. The first ECO round
therefore takes every tree net over 75 ps on the extracted wires and
gives it a larger clock gate or a repeater (``flow/eco_tree.tcl``), and
the second round and the sign-off judge the result.

4. Scan chains by clock leaf
============================

In pass-2, 5,914 of the 6,835 hold cells added at the clock tree sat on
scan paths, because the chains were stitched by location before the
tree and changed leaf at 7,803 of their 10,026 flops. After the tree,
each chain is now put in clock-leaf order (``flow/scan_order.tcl``):
leaves in the order of the old path, flops inside a leaf by a short
path, a leaf's flops moved to a neighbouring chain where that joins
them, lengths kept exactly, and a buffer beside the driver on each SI
hop over 30 um (without it, one QN with an 80 um SI wire lost 34 ps of
setup). On pass-2's placement, at the clock-tree stage:

======================================  ===============  ===============
Figure at the clock tree                before (scan-1)  after (scan-3)
======================================  ===============  ===============
leaf changes along the chains           7,803            1,084
hold cells, scan / other                5,914 / 921      798 / 1,078
hold cells, total                       6,835            1,876
hold-cell area                          697.5 um2        191.4 um2
hold-cell power, TT, activity 0.1       328 uW           124 uW
setup, func SS                          +47.85 ps        +52.88 ps
scan shift simulation                   pass             pass
======================================  ===============  ===============

In pass-3, with the new tree, the reordering moved 1,846 flops to a
neighbouring chain and cut the leaf changes from 7,806 to 1,086, and
hold repair at the tree added 1,869 cells, 756 of them on scan paths
(190.6 um2, against 6,835 and 697.5 um2 in pass-2). After routing and
both ECO rounds the design holds 2,884 hold delay cells (294.3 um2), against 8,244
(841.4 um2) in pass-2's hand-off.

5. ECO rounds and routing stops
===============================

The first ECO round repairs the finished route on its extracted
parasitics, and routing undid part of its hold repair in pass-2 (func
FF from +1.0 to -7.1 ps). A second round (``flow/eco_hold.tcl``) now
repairs hold to 15 ps in both modes on the extracted first round,
keeping 10 ps of setup, and is finished as ``8_eco``, which the hand-off
takes. On pass-2's ECO result it gave sign-off setup +45.9 ps and hold
+23.7, +13.8 and +5.0 ps at SS, TT and FF in both modes (run eco-12,
slack check only). One endpoint lost 10 ps of its 15 ps target,
because the repair buffered a net that kept its name, and the timer
kept the net's old extracted load (9.92 fF against 2.49 fF after
extraction).

The ECO routed in pass-2 only with the nets around five named pins
freed (DRT-1231, no access point). The cause: the detailed router works
in tiles of 7 gcells (3.99 um), and in an ECO that keeps wires a pin
joins the tile where a kept wire touches it, with only its access
points inside that tile. Earlier routes left wire ends and vias exactly
on gcell lines, and where such an end sits on a pin whose access point
is on the other side of the line, the router stops. A scan of pass-2's
placed ECO found exactly six such standard-cell pins, the five named
ones and one more. ``eco_route.tcl`` now scans for them before every
route and frees their nets, and the list of pins is gone. The scan
finds new ones after each ECO, so it runs every time.

======  ========  ====================================  =============================================
Run     Commit    What ran                              Outcome
======  ========  ====================================  =============================================
eco-11  c1f2685+  first round again from pass-2's       1 attempt, 14 iterations, 58 min, 0
                  6_final, line-end nets freed          violations; sign-off hold FF -3.4 ps
eco-12  c1f2685+  second round on pass-2's 7_eco        1 attempt, 12 iterations, 25 min, 0
                                                        violations; sign-off setup +45.9, hold +5.0
eco-13  104193d   pass-3's first round on drt-3         1 tree net over 75 ps (the ring leaf at
                                                        125 ps) got a repeater, 7 ``scan_en``
                                                        buffers, 58 cells added, 115 nets
                                                        rerouted, 3 line-end nets freed; 1
                                                        attempt, 17 iterations, 51 min, 0
                                                        violations; sign-off setup +15.0, hold
                                                        -2.3 ps at FF (6 endpoints)
eco-14  104193d   pass-3's second round on eco-13       421 hold cells added, 815 nets rerouted,
                                                        no line-end net; 1 attempt, 6
                                                        iterations, 14 min, 0 violations
======  ========  ====================================  =============================================

6. Records
==========

6.1 Node-fetch loops
--------------------

The engine logic is not fenced and sits below the node SRAM rows, so
the finish stage now reports the worst setup slack inside each engine,
at SS on the extracted wires (OpenROAD, both corners loaded). Every
worst path ends at ``ram_address_q``, from ``node_q`` through the
decode and the child-address adder.

The figures below are from the finish of the second ECO round
(``8_eco_loops.rpt``), with pass-2's hand-off read by the same report for
comparison.

==========  ==========  ==========  ==========  ==========
Subset      engine 0    engine 1    engine 2    engine 3
==========  ==========  ==========  ==========  ==========
0, pass-3   +106.6      +153.1      +47.9       +93.2
1, pass-3   +8.3        +92.5       +79.8       +105.6
2, pass-3   +105.2      +120.1      +126.1      +102.9
0, pass-2   +103.7      +178.4      +56.6       +99.6
1, pass-2   +106.7      +112.8      +103.6      +120.4
2, pass-2   +119.9      +121.1      +162.8      +153.8
==========  ==========  ==========  ==========  ==========

All figures are in ps. The loop of engine 0 in subset 1 is the worst
path of the whole design in pass-3 (OpenROAD +8.3 ps at SS), where it
had 107 ps in pass-2. The path ends at ``ram_address_q[7]``. Why this
one loop lost about 98 ps, while the others moved by less than 40 ps,
has not been analysed (the clock tree, and with it the capture clock of
that register, is new in this pass).

6.2 Congestion
--------------

Global routing of pass-3 (grt-8) left 1,873 overflow, as pass-2 left
1,874. It lies on M5 (1,104), M3 (452), M6 (224), M7 (92) and M2 (1),
almost all of it vertical, and all of it in the column between x 116
and 174 um, the channel between the two middle rule SRAMs of each band.
Within that column it gathers at the lower edge of each SRAM band,
as the report binned in 29 um squares shows
(``doc/scripts/congestion_map.py``):

::

    y (um)   x 116-145   x 145-174
    168-192         83         174
    192-216         19          45
     96-120         91         193
     24-48          26          92
     48-72           3           7

The detailed route cleared it in 52 iterations (0 violations). The
clock nets that stayed slow in section 3 run through this channel.

6.3 Own checks on bad inputs
----------------------------

``make -f signoff/checks.mk own-checks-bad`` ran on pass-3's hand-off.
Each check failed on its bad input, and for its own reason:

==============  ==============================================================
Check           Line that shows the reason
==============  ==============================================================
check-layers    ``layers_above`` (1 above M7, 0 on reserved tracks) and
                ``layers_reserved`` (0 above M7, 1 on reserved tracks)
track-use       1 M7 power shape on reserved M7 tracks
vt-mix          SLVT 99.99% of cells, limit 25%
utilization     die aspect 1.0000, target 1.20 within 1%
clock-report    12,308 core_clk pins over a 5 ps limit at func TT
ir-record       VDD drops 4.57% with every load doubled, limit 3%
xcheck          200 checks found an unknown control output
scan-shift      32 mismatches
check-model     16 port figures differ by more than 2% or 2 ps
check-abstract  2 differences or reserved-track hits
check-sdc       129 figures differ from the committed constraints
==============  ==============================================================

6.4 Other records
-----------------

The design review record now says when each review was held, as far as
the repository's history shows it. Both reviews' fixes are in the first
commit of the interface specification, ahead of the RTL, and the
history does not show the second review during the trial netlist. The
bench has 12 runs, all passing, and the sign-off's bench check counts
16 items (the 12 runs and four checks of the bench's set-up), which the
README now says.


7. Before and after
===================

The sign-off ran ``signoff run signoff/tanaro_cls.toml --record`` on
the hand-off of the second ECO round (eco-14), both modes at SS, TT and
FF, at commit 3d50115. Its verdict is SIGNOFF OPEN: 27 checks pass,
electrical is open and on the pending list, and frozen, antenna,
rebuilt, levels, faults and record are not applicable. The own checks
ran on the same database beside it, as ``make signoff`` runs them,
the IR record once the sign-off had written its power table.

=================================  ============================  ============================
Figure                             pass-2                        pass-3
=================================  ============================  ============================
verdict                            OPEN, slack open              OPEN, electrical open
setup, func SS                     +46.0 ps                      +14.7 ps
hold, worst of modes and corners   -20.0 ps (shift SS), -7.1 ps  +6.8 ps
                                   (func FF)
clocks                             PASS                          PASS
electrical                         PASS                          OPEN, 5 scan port nets
clock-tree pin slew, own report    197.0 ps at SS, func only     75.7 / 73.7 / 75.2 ps at
                                   read                          SS / TT / FF, both modes
                                                                 (limit 85 ps)
IR drop, sign-off                  2.29% VDD, 2.35% VSS          2.29% VDD, 2.36% VSS
IR drop, own record                12.25% VDD, 12.33% VSS        2.29% VDD, 2.36% VSS
power at TT                        127.7 mW                      127.8 mW
hold cells at the clock tree       6,835 (5,914 on scan paths)   1,869 (756 on scan paths)
hold cells in the hand-off         8,244, 841.4 um2              2,884, 294.3 um2
cells without taps and fill        45,988                        40,723 (50,701 with taps)
wire                               642,462 um                    638,310 um
ECO route                          5 named pins freed            3 line-end nets found and
                                                                 freed, no list
DRC, LVS                           PASS                          PASS
Vt mix                             SLVT 0%, RVT 17.93%           SLVT 0.01%, RVT 7.09%
=================================  ============================  ============================

The own checks on pass-3's hand-off:

=================  ======  ==========================================================
Check              Result  Figure
=================  ======  ==========================================================
check-layers       pass    0 shapes above M7, 0 on reserved M7 tracks
track-use          pass    power 62.0% / 15.3% / 57.4% of M5 / M6 / M7, signal 4.2% /
                           9.2% / 0.6%, reserved 33.3% of M7 free
vt-mix             pass    SLVT 0.01%, LVT 92.90%, RVT 7.09% of 40,723 cells
utilization        pass    50.17% at placement, die aspect 1.2094
clock-report       pass    every tree pin at every mode and corner within 85 ps
ir-record          pass    2.29% VDD, 2.36% VSS at 127.8 mW, strap-end feed
xcheck             pass    control outputs known after reset, four engines
scan-shift         pass    16 chains shift 64 bits each
check-model        pass    every port figure within 2% or 2 ps, both modes, three corners
check-abstract     pass    247 pins as routed, M1 to M6 blocked, 378 reserved bands free
check-sdc          pass    hand-off SDC within 0.006 ps of the committed one
=================  ======  ==========================================================

8. Not checked, and open
========================

- Electrical is open (pending). Five scan port nets are over
  Liberty's 320 ps slew, up to 0.600 ns at SS at the SI pin of chain
  13's first flop, and at ``scan_out[15]``'s output buffer. The scan
  order moved chain heads and tails away from the south-edge scan
  ports, and those nets carry a case in the functional mode, in which
  every repair runs, so no repair saw them. Keeping each chain's first
  and last flop at its ports, or repairing the scan port nets in the
  shift mode, would close it; neither has run.
- Setup fell from +46.0 to +14.7 ps. The worst path is engine 0's loop
  in subset 1 (section 6.1), not analysed further.
- The pass was not run from a clean checkout, and no release run was
  made. The stages from the clock tree on were built at the commits in
  the run table as the scripts changed, each stage once on its final
  inputs, so that ``make signoff`` at commit 3d50115 rebuilds nothing
  but its check runs; this was not shown in a fresh clone.
- The flow's extraction gives the capture clock of the ``scan_in[11]``
  path 10.7 ps more at SS than the sign-off's. The flow's stages before
  the ECO still switch to the shift mode with the functional derates in
  place; only the ECO clears them.
- The tree-slew repair after global routing (grt-5, grt-6) did not
  work, and the tree is judged at the clock tree stage on a pessimistic
  estimate and repaired once more on extracted wires in the ECO. Clock
  nets detour through the congested middle column.
- The IR solver joins each SRAM's supply pins into one node, so each
  SRAM row shorts 42 to 47 um of the grid in both the sign-off and the
  own record; the margin to 3% without that bridging is not
  established (``ir_grid.rst``).
- The second ECO round's 15 ps hold target came out at 6.8 ps in the
  sign-off, because a repaired net that keeps its name keeps its old
  extracted load in the repair's view.
- One control mutant survives, equivalent at the ports (Tanaro-CLS
  Testbench). The engine logic is not fenced.

9. Second round again (pass-3b)
===============================

The five scan port nets of section 8 carry a case in the functional
mode, in which every repair of the flow runs. A second ECO round with
design-rule repair in the shift mode was tried on eco-13's database
(commits 625a6f8 and 7e55c2f). Run inside the incremental global route,
after the hold repair, it stopped with RSZ-0074 on a net that had no
global route yet. Run ahead of the incremental global route, it found
11 nets over the slew limit and put 16 buffers on them, and with the
hold repair added 529 cells and rerouted 938 nets (eco-15: 1 attempt,
9 iterations, 18 min, 0 violations; OpenROAD setup +8.2 ps and hold
+6.8 ps after extraction).

A check run of the sign-off on eco-15's hand-off (slack and electrical
only) passed both, with no item left pending. The whole sign-off that
followed (pass-3b, commit c19db8b) failed lvs and parasitics: four of
the new buffers' nets were not routed at all (``output10594/A`` does
not reach ``wire14021/Y``, and three others), because nets made before
the incremental global route had begun got no global route, and the
detailed router counts an unrouted net as no violation. The run was
stopped there, and the change was taken out again, so that the
scripts reproduce pass-3. Repairing the scan port nets inside the
incremental route, ahead of the hold repair, or keeping the chain
heads and tails at their ports, is left for the next pass.

While pass-3b's sign-off ran, ``make views`` was started by mistake
with four threads. The stage inputs record the thread count, so it
rebuilt floorplan, power grid and placement in the build folder and
began the clock tree before it was stopped. The databases from the
clock tree on and the hand-off copy were not written, but the build
folder's placement is now a four-thread build, which pass-3b's
utilization check may have read (it counts cell area, 50.17% either
way). None of pass-3's figures comes from it.
