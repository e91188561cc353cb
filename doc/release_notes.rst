.. ------------------------------------------------------------------
.. release_notes.rst : Tanaro-CLS release 1.1 notes
.. ------------------------------------------------------------------

============================
Tanaro-CLS Release 1.1 Notes
============================

Release 1.1 hands ``tanaro_cls``, the ingress ACL classifier of one 400G
port, to chip integration as a hard block on ASAP7 with the seven-metal
stack. It contains the RTL and its testbench, the constraints, the
implementation and ECO scripts, the sign-off configuration, the
documents and the hand-off views built from them. The release run,
rel-3, is one ``make signoff`` in a fresh clone of commit ba08027, and
the release commit holds that commit's flow, RTL, constraints and
sign-off configuration unchanged. Its sign-off verdict is SIGNOFF PASS,
and every one of the project's own checks passes. Every figure below
comes from rel-3, whose record is Release run of 1.1 in the run
records.

Release 1.1 replaces release 1.0 (run rel-2), whose own clock report
failed on two pins of one net that the first ECO round's tree repair
had made slow. The repair is fixed, and the design, the stages before
the ECO and their databases are those of 1.0: only the two ECO rounds,
and so the hand-off and its views, differ. Since ba08027 the release
commit adds the model check's SRAM port-path query (section 2.2), two
measuring scripts of the run records (``doc/scripts/hold_cells.tcl``,
``doc/scripts/loop_hold_cells.tcl``) and the documents.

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
synthesized cells               33,882                                          rel-3
placed standard cells           40,707 without taps and fill, 50,685 with taps  rel-3
registers                       10,030                                          rel-3
throughput                      1,000 keys per 1,000 core cycles                rel-3
latency                         22 core cycles                                  rel-3
power on the bench workload     127.9 mW at TT, an estimate (SRAM power)        rel-3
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
Tanaro-CLS Release 1.1 Notes                this document
Tanaro-CLS Run Table and its run records    every run that decided something
==========================================  =====================================================

2. Sign-off
===========

2.1 Sign-off command
--------------------

``signoff run signoff/tanaro_cls.toml -j 8 --record`` ran on the hand-off
in both modes at SS, TT and FF, in run rel-3. The verdict was SIGNOFF
PASS, with 28 checks passed and 6 checks that had nothing to judge. The
results are listed below.

===========  ============  ===================================================================  ======
Check        Result        Figure or note                                                       Run
===========  ============  ===================================================================  ======
lock         pass          the locked limits file is unchanged and included                     rel-3
design       pass          12 bench runs, no bench override of the design                       rel-3
bench        pass          16 of 16 items (12 runs with BENCH PASS, the device under test,      rel-3
                           two clock periods and the reset), 1,000 keys per 1,000 cycles,
                           latency 22
coverage     pass          100% of 312 lines, 100% of 89 branches                               rel-3
mutants      pass          30 of 30 caught, 19 of 20 in control logic                           rel-3
gatesim      pass          the 12 runs on the synthesized and the final netlist, each from      rel-3
                           four start states
size         pass          31,832 cells synthesized, buffers and ties aside (33,882 in all)     rel-3
equiv        pass          10,030 registers, 60 outputs and 4,080 macro inputs proved, with     rel-3
                           ``scan_en`` at 0
rtl          pass          compared with ``scan_en`` at 0                                       rel-3
structure    pass          no unlisted latch, loop, constant output or undriven net             rel-3
crossings    pass          2 reset, 2 synchronizer and 267 qualified crossings                  rel-3
frozen       N/A           the configuration freezes nothing                                    rel-3
placement    pass          legal, every cell within 30 um of a tap                              rel-3
macros       pass          24 macros on grid, no overlap                                        rel-3
grid         pass          both rails fed and connected                                         rel-3
routing      pass          0 violations, 637,059 um of wire, nothing above M7                   rel-3
antenna      N/A           the kit has no antenna rules                                         rel-3
power        pass          127.9 mW at TT on the workload run                                   rel-3
ir           pass          2.30% VDD, 2.35% VSS with the strap-end feed                         rel-3
drc          pass          258 rules, 0 violations, on 150 of 750 windows                       rel-3
lvs          pass          0 shorts, 0 of 44,734 nets open, no device extracted                 rel-3
corners      pass          one set of RC rules for every corner                                 rel-3
parasitics   pass          every loaded net annotated                                           rel-3
slack        pass          36 of 36 items, setup +10.5 ps (func SS), hold +6.8 ps (func and     rel-3
                           shift FF)
clocks       pass          clock-pin slew 40.7 ps at TT, port registers within 34.0 ps of the   rel-3
                           mean (func SS)
electrical   pass          worst slew 284.4 ps against 320 ps, worst capacitance 10.89 fF       rel-3
sdc          pass          derates, uncertainty, port delays, drivers and loads as required     rel-3
constrained  pass          the resets are timed by ``set_max_delay`` alone                      rel-3
exceptions   pass          13 exceptions, each with its reason                                  rel-3
rebuilt      N/A           no rebuilt view is listed                                            rel-3
levels       N/A           no hardened block inside                                             rel-3
goals        pass          throughput, latency and outline                                      rel-3
faults       N/A           no fault is listed                                                   rel-3
record       N/A           15 figures written to ``runs/signoff.csv``, not compared             rel-3
===========  ============  ===================================================================  ======

2.2 Own checks
--------------

``make signoff`` ran the project's own checks on the same database, GDS
and views, with the results below.

==============  ======  ===========================================================  ======
Check           Result  Figure                                                       Run
==============  ======  ===========================================================  ======
check-layers    pass    0 shapes above M7, 0 on reserved M7 tracks                   rel-3
track-use       pass    power 62.0% / 15.3% / 57.4% of M5 / M6 / M7, signal 4.2% /   rel-3
                        9.6% / 0.6%, reserved 33.3% of M7 free
vt-mix          pass    SLVT 0.01%, LVT 92.98%, RVT 7.01%                            rel-3
utilization     pass    50.17% at placement, die aspect 1.2094                       rel-3
clock-report    pass    every clock-tree pin within 85 ps in both modes, worst 73.4  rel-3
                        / 72.0 / 72.8 ps at SS / TT / FF
ir-record       pass    2.29% VDD, 2.35% VSS with the strap-end feed, against the    rel-3
                        sign-off's 2.30% and 2.35%
xcheck          pass    no control output unknown after reset                        rel-3
scan-shift      pass    16 chains shift 64 bits each                                 rel-3
check-model     pass    6 models against the block, every port figure within 2% or   rel-3
                        2 ps
check-abstract  pass    247 pins as in the database, M1 to M6 blocked, none of       rel-3
                        2,638 M7 rectangles on the 378 reserved bands
check-sdc       pass    6 hand-off SDC time the design and its ports as the          rel-3
                        committed constraints do, within 0.006 ps
==============  ======  ===========================================================  ======

The model check of the release commit adds a query to the block
session: it fails when a port path starts or ends at an SRAM, whose
views are typical only. It is not part of ba08027, and it ran on
rel-3's hand-off and views after the release run, at every mode and
corner, with the result in the Tanaro-CLS Integration Notes, section
8.6.

Each own check was also run on its bad input on rel-3's hand-off, after
the release run, with the release commit's checks (``make -f
signoff/checks.mk own-checks-bad``), and each failed for its own
reason. The model check, with the scan flip-flops named as SRAMs,
found port paths through them and failed on that, and the func SS
model with 25 ps added to the setup of the 16 ``ring_in_data`` pins
failed on those 16 figures. The abstract with a pin moved and an
obstruction on a reserved track failed on both, and the func SS SDC
with one budget moved by 10 ps failed on 129 port figures.

``signoff run signoff/tanaro_cls.toml --release`` ran on rel-3's
hand-off after the release run. Its verdict is SIGNOFF PASS: 29 checks
pass, record among them (its figures within 2% of those that rel-3
recorded), and frozen, antenna, rebuilt, levels and faults are not
applicable.

3. Open items
=============

No sign-off item is open, and the pending list holds no row. The
items below are weaknesses that the checks pass over, listed plainly.

- Setup is met with +10.5 ps at SS. The worst path is the node-fetch
  loop of engine 0 in subset 1, on which two hold cells from the
  clock-tree stage give 172.4 ps at SS, more than hold needs: an
  OpenSTA query with the smallest cells of the family gave the loop
  112.6 ps of setup and kept 27.1 ps of hold at FF (Release run of
  1.1, section 6). They are not resized in 1.1.
- All of global routing's 2,005 overflow lies in the middle column of
  the die, and clock nets detour through it. The detailed route is
  clean.
- The flow's extraction gives the capture clock of a scan path about
  10 ps more at SS than the sign-off's.
- The IR solver joins each SRAM's supply pins into one node, so the
  margin to 3% without that bridging is not established.
- One control mutant survives; it is equivalent at the ports
  (Tanaro-CLS Testbench).

4. Not run
==========

The items below were not run for this release, or were run only in
part.

- The own checks' bad inputs, the SRAM port-path query and
  ``signoff run --release`` ran after the release run, not within
  ``make signoff``.
- The sign-off's DRC ran its deck on 150 of the die's 750 windows, with
  the SRAMs as black boxes, and did not judge 145,718 markers in 15
  rules that stock blocks break too. LVS traced metal and vias to the
  cells' pins without device extraction, because the kit has no LVS
  deck.
- Equivalence and the RTL comparison hold with ``scan_en`` at 0 only,
  and ``scan_out`` was not compared. The crossing search left out the
  shift mode.
- Power comes from a workload run without cell delays, so glitch power
  is left out. IR drop was analysed at TT only and statically.
- The Liberty models hold the longest clock to output alone, so hold at
  the block's outputs rests on the output budget of the SDC. The
  functional models have no arc on the scan ports, which the shift
  models time.
- The three-engine bench runs (``make bench-engines3``) are not part of
  ``make signoff``. They ran at commit 3687273, whose RTL and bench are
  those of ba08027, and all three passed (the workload run at 750 keys
  per 1,000 cycles and a latency of 22 cycles).

The limits that the chip must plan around are in the Tanaro-CLS
Integration Notes, section 10.
