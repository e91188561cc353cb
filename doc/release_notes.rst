.. ------------------------------------------------------------------
.. release_notes.rst : Tanaro-CLS release 1.0 notes
.. ------------------------------------------------------------------

============================
Tanaro-CLS Release 1.0 Notes
============================

Release 1.0 hands ``tanaro_cls``, the ingress ACL classifier of one 400G
port, to chip integration as a hard block on ASAP7 with the seven-metal
stack. It contains the RTL and its testbench, the constraints, the
implementation and ECO scripts, the sign-off configuration, the
documents and the hand-off views built from them. The release run,
rel-2, is one ``make signoff`` in a fresh clone of commit 121157a, and
the release commit holds that commit's flow, RTL, constraints and
sign-off configuration unchanged. Its sign-off verdict is SIGNOFF PASS.
One of the project's own checks, the clock report, fails (section 3).
Every figure below comes from rel-2, whose record is Release runs of
1.0 in the run records.

1. Contents
===========

1.1 Design
----------

The design of the release is summarized below.

==============================  ==============================================  ==========
Item                            Value                                           Run
==============================  ==============================================  ==========
top level                       ``tanaro_cls``, one flat level
RTL                             17 SystemVerilog modules and one package, a
                                file each, frozen from commit 812c321
walk engines per subset         4 (``ENGINES_PER_SUBSET``)
outline                         290.304 x 240.030 um, fixed at RTL freeze
macros                          12 ``fakeram_256x64``, 12 ``fakeram7_64x256``
synthesized cells               33,882                                          rel-2
placed standard cells           40,797 without taps and fill, 50,775 with taps  rel-2
registers                       10,030                                          rel-2
throughput                      1,000 keys per 1,000 core cycles                rel-2
latency                         22 core cycles                                  rel-2
power on the bench workload     127.9 mW at TT, an estimate (SRAM power)        rel-2
==============================  ==============================================  ==========

The hand-off database is the second ECO round of the finished route
(``8_eco``), copied to ``final/``.

1.2 Views and documents
-----------------------

The hand-off views are those that ``make views`` writes into the run's
``views/`` folder, as listed below. The Tanaro-CLS Integration Notes,
section 9, describe each file, and section 8 how the timing models and
constraints are used.

==================================  ==============================================================
View                                Content
==================================  ==============================================================
GDS                                 ``tanaro_cls.gds``, the final layout with the SRAMs as empty
                                    cells
layer map                           ``asap7_7m.lyt``, the seven-metal KLayout technology, and
                                    ``tanaro_cls.layermap``, the block's stream layers as text
netlists                            ``tanaro_cls.v`` without the physical cells, and
                                    ``tanaro_cls_physical.v`` with every cell and the supply pins
abstract                            ``tanaro_cls.lef``, with the reserved M7 tracks free
parasitics                          ``tanaro_cls.spef``, one file for every corner
timing models                       ``tanaro_cls_MODE_CORNER.lib`` for the functional and shift
                                    modes at SS, TT and FF, with the block's on-chip variation in
                                    the arcs
constraints                         ``tanaro_cls_MODE_CORNER.sdc``, stand-alone, with the port
                                    budgets as numbers
stack script                        ``stack.tcl``, a copy of ``flow/stack.tcl``
==================================  ==============================================================

The release holds the documents below.

==========================================  =====================================================
Document                                    Content
==========================================  =====================================================
Tanaro-CLS Interface Specification          ports, formats, ring, resets and scan as seen at the
                                            ports
Tanaro-CLS Design Specification             targets, units, clocks, floorplan, stack and grid
Tanaro-CLS Lookup Pipeline                  the lookup pipeline cycle by cycle
Tanaro-CLS Table Load Ring Design           the ring node and the table write handshake
Tanaro-CLS Verification                     reference model and table compiler
Tanaro-CLS Testbench                        the bench and its runs
Tanaro-CLS Design Review                    review findings, fixes and their covers
Tanaro-CLS Integration Notes                what the chip provides and can rely on
Tanaro-CLS Hand-off Views                   the files of ``views/``, copied there as ``README.rst``
Tanaro-CLS Release 1.0 Notes                this document
Tanaro-CLS Run Table and its run records    every run that decided something
==========================================  =====================================================

2. Sign-off
===========

2.1 Sign-off command
--------------------

``signoff run signoff/tanaro_cls.toml -j 8 --record`` ran on the hand-off
in both modes at SS, TT and FF, in run rel-2. The verdict was SIGNOFF
PASS, with 28 checks passed and 6 checks that had nothing to judge. The
results are listed below.

===========  ============  ===================================================================  ======
Check        Result        Figure or note                                                       Run
===========  ============  ===================================================================  ======
lock         pass          the locked limits file is unchanged and included                     rel-2
design       pass          12 bench runs, no bench override of the design                       rel-2
bench        pass          16 of 16 items (12 runs with BENCH PASS, the device under test,      rel-2
                           two clock periods and the reset), 1,000 keys per 1,000 cycles,
                           latency 22
coverage     pass          100% of 312 lines, 100% of 89 branches                               rel-2
mutants      pass          30 of 30 caught, 19 of 20 in control logic                           rel-2
gatesim      pass          the 12 runs on the synthesized and the final netlist, each from      rel-2
                           four start states
size         pass          31,832 cells synthesized, buffers and ties aside (33,882 in all)     rel-2
equiv        pass          10,030 registers, 60 outputs and 4,080 macro inputs proved, with     rel-2
                           ``scan_en`` at 0
rtl          pass          compared with ``scan_en`` at 0                                       rel-2
structure    pass          no unlisted latch, loop, constant output or undriven net             rel-2
crossings    pass          2 reset, 2 synchronizer and 267 qualified crossings                  rel-2
frozen       N/A           the configuration freezes nothing                                    rel-2
placement    pass          legal, every cell within 30 um of a tap                              rel-2
macros       pass          24 macros on grid, no overlap                                        rel-2
grid         pass          both rails fed and connected                                         rel-2
routing      pass          0 violations, 638,296 um of wire, nothing above M7                   rel-2
antenna      N/A           the kit has no antenna rules                                         rel-2
power        pass          127.9 mW at TT on the workload run                                   rel-2
ir           pass          2.30% VDD, 2.35% VSS with the strap-end feed                         rel-2
drc          pass          258 rules, 0 violations, on 150 of 750 windows                       rel-2
lvs          pass          0 shorts, 0 of 44,824 nets open, no device extracted                 rel-2
corners      pass          one set of RC rules for every corner                                 rel-2
parasitics   pass          every loaded net annotated                                           rel-2
slack        pass          36 of 36 items, setup +10.3 ps (func SS), hold +6.8 ps (func and     rel-2
                           shift FF)
clocks       pass          clock-pin slew 40.6 ps at TT, port registers within 34.8 ps of the   rel-2
                           mean (func SS)
electrical   pass          worst slew 283.4 ps against 320 ps, worst capacitance 11.63 fF       rel-2
sdc          pass          derates, uncertainty, port delays, drivers and loads as required     rel-2
constrained  pass          the resets are timed by ``set_max_delay`` alone                      rel-2
exceptions   pass          13 exceptions, each with its reason                                  rel-2
rebuilt      N/A           no rebuilt view is listed                                            rel-2
levels       N/A           no hardened block inside                                             rel-2
goals        pass          throughput, latency and outline                                      rel-2
faults       N/A           no fault is listed                                                   rel-2
record       N/A           15 figures written to ``runs/signoff.csv``, not compared             rel-2
===========  ============  ===================================================================  ======

2.2 Own checks
--------------

``make signoff`` ran the project's own checks on the same database, GDS
and views, with the results below.

==============  ======  ===========================================================  ======
Check           Result  Figure                                                       Run
==============  ======  ===========================================================  ======
check-layers    pass    0 shapes above M7, 0 on reserved M7 tracks                   rel-2
track-use       pass    power 62.0% / 15.3% / 57.4% of M5 / M6 / M7, signal 4.2% /   rel-2
                        9.6% / 0.6%, reserved 33.3% of M7 free
vt-mix          pass    SLVT 0.01%, LVT 92.78%, RVT 7.21%                            rel-2
utilization     pass    50.17% at placement, die aspect 1.2094                       rel-2
clock-report    fail    2 clock-tree pins over 85 ps, up to 127.4 ps at SS           rel-2
                        (123.9 ps TT, 123.5 ps FF), both modes
ir-record       pass    2.29% VDD, 2.35% VSS with the strap-end feed, against the    rel-2
                        sign-off's 2.30% and 2.35%
xcheck          pass    no control output unknown after reset                        rel-2
scan-shift      pass    16 chains shift 64 bits each                                 rel-2
check-model     pass    6 models against the block, every port figure within 2% or   rel-2
                        2 ps
check-abstract  pass    247 pins as in the database, M1 to M6 blocked, none of       rel-2
                        2,637 M7 rectangles on the 378 reserved bands
check-sdc       pass    6 hand-off SDC time the design and its ports as the          rel-2
                        committed constraints do, within 0.006 ps
==============  ======  ===========================================================  ======

Each own check was also run on its bad input on rel-2's hand-off, after
the release run (``make -f signoff/checks.mk own-checks-bad``), and each
failed for its own reason. The func SS model with 25 ps added to
the setup of the 16 ``ring_in_data`` pins failed on those 16 figures.
The abstract with a pin moved and an obstruction on a reserved track
failed on both, and the func SS SDC with one budget moved by 10 ps
failed on 129 port figures.

3. Open items
=============

No sign-off item is open. The pending list holds one row of the
project's own, listed below with its reason.

=================  ==================================================  ===========================================================  ======
Row                Figure                                              Reason                                                       Run
=================  ==================================================  ===========================================================  ======
clock_report       clock-tree pin slew up to 127.4 ps at SS (123.9 ps  The first ECO round gave ``clknet_leaf_9_core_clk`` (84.1     rel-2
                   TT, 123.5 ps FF) on 2 pins of one net, against 85   ps on the extracted wires) a repeater for its far half of
                   ps, in both modes; register clock pins 40.6 ps at   loads by distance, which lay on two sides of the driver,
                   TT                                                  and the repeater between them slowed the branch to rule
                                                                       SRAM 3 of subset 0 from 58.3 to 127.4 ps. The round
                                                                       judges its repairs only once extracted, and the second
                                                                       round did not repair the tree. A fix is committed after
                                                                       the release and is not part of it.
=================  ==================================================  ===========================================================  ======

Setup is met with +10.3 ps at SS. The worst path is the node-fetch loop
of engine 0 in subset 1, on which two hold cells from the clock-tree
stage give 172.5 ps at SS, more than hold needs now.

4. Not run
==========

The items below were not run for this release, or were run only in
part.

- ``signoff run --release`` was not run.
- The own checks' bad inputs ran after the release run, not within
  ``make signoff``.
- The sign-off's DRC ran its deck on 150 of the die's 750 windows, with
  the SRAMs as black boxes. LVS traced metal and vias to the cells' pins
  without device extraction, because the kit has no LVS deck.
- Equivalence and the RTL comparison hold with ``scan_en`` at 0 only,
  and ``scan_out`` was not compared. The crossing search left out the
  shift mode.
- Power comes from a workload run without cell delays, so glitch power
  is left out. IR drop was analysed at TT only and statically.
- The Liberty models hold the longest clock to output alone, so hold at
  the block's outputs rests on the output budget of the SDC. The
  functional models have no arc on the scan ports, which the shift
  models time.
- The statement that no port path passes through an SRAM pin rests on
  a query of pass-2's hand-off and was not repeated.
- The three-engine bench runs (``make bench-engines3``) are not part of
  ``make signoff`` and were not run in rel-2.

The limits that the chip must plan around are in the Tanaro-CLS
Integration Notes, section 10.
