.. ------------------------------------------------------------------
.. release_notes.rst : Tanaro-CLS release 1.3 notes
.. ------------------------------------------------------------------

============================
Tanaro-CLS Release 1.3 Notes
============================

Release 1.3 hands ``tanaro_cls``, the ingress ACL classifier of one 400G
port, to chip integration as a hard block on ASAP7 with the seven-metal
stack. It contains the RTL and its testbench, the constraints, the
implementation and ECO scripts, the sign-off configuration, the
documents and the hand-off views built from them.

Release 1.3 is signed off. The release run, rel-8, is one ``make
signoff THREADS=8`` in a fresh clone of the release commit 7b42eee (tag
``v1.3``) with an empty ``build/``: every level to GDS, both ECO rounds,
the hand-off views, the sign-off and the project's own checks. Its
sign-off verdict is SIGNOFF PASS, and every one of the project's own
checks passes (Release runs of 1.3 in the run records). Every figure
below comes from rel-8 unless another run is named.

Release 1.3 repairs the table load ring of release 1.2 (run rel-6, tag
``v1.2``) and is laid out anew:

- A ring reset keeps a frame in the write payload register whose write
  the core has not acknowledged, with its request. Release 1.2 cleared
  it, and when a later frame waited in the assembly register, the
  master's resend after the ring reset brought back only that later
  frame. Every frame returned TAKEN is now written in every engine
  copy, for core and ring resets in any order, at any time and of any
  length (Tanaro-CLS Interface Specification, sections 3.4, 5.2 and
  5.3). Testbench run 12 holds the cases that 1.2 failed.
- After power-up the request of the payload register keeps its
  undefined value until a frame is taken, so one write of undefined
  content can come ahead of the first frame taken after both resets
  (section 3.5). The tables are loaded after both resets, as before.
- The interface documents settle the reset edges, results behind a
  stalled one, a rule write's slot with three engines, the visibility
  bound, key order, power-up writes, ``ring_in_*`` while
  ``ring_in_valid`` is low and the tables after a scan shift.
- The detailed route blocks M2 and M3 on the track next to every SRAM
  edge and routes again the nets of any violation that it leaves.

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
                                file each, frozen from commit 812c321, with
                                the ring node changed at commit 7d6a241
walk engines per subset         4 (``ENGINES_PER_SUBSET``)
outline                         290.304 x 240.030 um, fixed at RTL freeze
macros                          12 ``fakeram_256x64``, 12 ``fakeram7_64x256``
synthesized cells               34,482                                          rel-8
placed standard cells           41,938 without taps and fill, 53,026 with       rel-8
                                taps
registers                       10,031                                          rel-8
throughput                      1,000 keys per 1,000 core cycles                rel-8
latency                         22 core cycles                                  rel-8
power on the bench workload     127.8 mW at TT, an estimate (SRAM power)        rel-8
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
Tanaro-CLS Track Use on M5 to M7            the routing tracks that the block takes on M5 to M7
Tanaro-CLS Release 1.3 Notes                this document
Tanaro-CLS Run Table and its run records    every run that decided something
==========================================  =====================================================

2. Sign-off
===========

2.1 Sign-off command
--------------------

``signoff run signoff/tanaro_cls.toml -j 8 --record`` ran on the hand-off
in both modes at SS, TT and FF, in run rel-8, at commit 7b42eee. The
verdict was SIGNOFF PASS, with 28 checks passed and 6
checks that had nothing to judge. The results are listed below.

===========  ============  ===================================================================  ======
Check        Result        Figure or note                                                       Run
===========  ============  ===================================================================  ======
lock         pass          the locked files are unchanged and the locked limits are included    rel-8
design       pass          12 bench runs, no bench override of the design                       rel-8
bench        pass          16 of 16 items (12 runs with BENCH PASS, the device under test,      rel-8
                           two clock periods and the reset), 1,000 keys per 1,000 cycles,
                           latency 22
coverage     pass          100% of 317 lines, 100% of 92 branches                               rel-8
mutants      pass          30 of 30 caught, 19 of 20 in control logic                           rel-8
gatesim      pass          the 12 runs on the synthesized and the final netlist, each from      rel-8
                           four start states
size         pass          32,435 cells synthesized, buffers and ties aside (34,482 in all)     rel-8
equiv        pass          10,031 registers, 60 outputs and 4,080 macro inputs proved, with     rel-8
                           ``scan_en`` at 0
rtl          pass          compared with ``scan_en`` at 0                                       rel-8
structure    pass          no unlisted latch, loop, constant output or undriven net             rel-8
crossings    pass          2 reset, 2 synchronizer and 267 qualified crossings                  rel-8
frozen       N/A           the configuration freezes nothing                                    rel-8
placement    pass          legal, every cell within 12.42 um of a tap (limit 30 um)             rel-8
macros       pass          24 macros on grid, no overlap                                        rel-8
grid         pass          both rails fed and connected                                         rel-8
routing      pass          0 violations, 638,509 um of wire, nothing above M7                   rel-8
antenna      N/A           the kit has no antenna rules                                         rel-8
power        pass          127.8 mW at TT on the workload run                                   rel-8
ir           pass          2.15% VDD, 2.23% VSS with the strap-end feed                         rel-8
drc          pass          258 rules, 0 violations, on 150 of 750 windows                       rel-8
lvs          pass          0 shorts, 0 of 45,965 nets open, no device extracted                 rel-8
corners      pass          one set of RC rules for every corner                                 rel-8
parasitics   pass          every loaded net annotated                                           rel-8
slack        pass          36 of 36 items, setup +37.4 ps (func SS), hold +7.0 ps (func and     rel-8
                           shift FF)
clocks       pass          clock-pin slew 50.3 ps at TT, port registers within 51.7 ps of the   rel-8
                           mean (func SS)
electrical   pass          worst slew 295.6 ps against 320 ps, worst capacitance 12.22 fF       rel-8
sdc          pass          derates, uncertainty, port delays, drivers and loads as required     rel-8
constrained  pass          the resets are timed by ``set_max_delay`` alone                      rel-8
exceptions   pass          13 exceptions, each with its reason                                  rel-8
rebuilt      N/A           no rebuilt view is listed                                            rel-8
levels       N/A           no hardened block inside                                             rel-8
goals        pass          throughput, latency and outline                                      rel-8
faults       N/A           no fault is listed                                                   rel-8
record       N/A           15 figures written to ``runs/signoff.csv``, not compared             rel-8
===========  ============  ===================================================================  ======

2.2 Own checks
--------------

``make signoff`` ran the project's own checks on the same database, GDS
and views, with the results below.

==============  ======  ===========================================================  ======
Check           Result  Figure                                                       Run
==============  ======  ===========================================================  ======
check-layers    pass    0 shapes above M7, 0 on reserved M7 tracks                   rel-8
track-use       pass    power 67.7% / 15.3% / 57.4% of M5 / M6 / M7, signal 3.8% /   rel-8
                        10.0% / 0.5%, reserved 33.3% of M7 free
vt-mix          pass    SLVT 0.00% (0 cells), LVT 91.97%, RVT 8.03%                  rel-8
utilization     pass    50.34% at placement, die aspect 1.2094                       rel-8
clock-report    pass    every clock-tree pin within 85 ps in both modes, worst 70.4  rel-8
                        / 67.9 / 68.4 ps at SS / TT / FF
ir-record       pass    2.80% VDD, 2.87% VSS at TT with unbridged SRAM pins, and     rel-8
                        2.14% and 2.23% bridged (the sign-off's 2.15% and 2.23%)
xcheck          pass    no control output unknown after reset, with the ring idle    rel-8
scan-shift      pass    16 chains shift 64 bits each                                 rel-8
check-model     pass    6 models against the block, every port figure within 2% or   rel-8
                        2 ps, no port path through an SRAM
check-abstract  pass    247 pins as in the database, M1 to M6 blocked, none of       rel-8
                        2,534 M7 rectangles on the 378 reserved bands
check-sdc       pass    6 hand-off SDC time the design and its ports as the          rel-8
                        committed constraints do, within 0.005 ps
==============  ======  ===========================================================  ======

Each own check was also run on its bad input on rel-8's hand-off, after
the release run, with the release commit's checks (``make -f
signoff/checks.mk own-checks-bad``), and each failed for its own
reason (Release runs of 1.3, section 5).

``signoff run signoff/tanaro_cls.toml --release`` ran on rel-8's
hand-off after the release run. Its verdict is SIGNOFF PASS: 29 checks
pass, record among them (its 17 items within 2% of the figures that
rel-8 recorded), and frozen, antenna, rebuilt, levels and faults are
not applicable.

3. Changes from release 1.2
===========================

The main figures of rel-6 and rel-8 are set side by side below. The
Release runs of 1.3, section 6, give the same table.

=====================================  ============================  ============================
Figure                                 rel-6 (release 1.2)           rel-8 (release 1.3)
=====================================  ============================  ============================
frames returned TAKEN, run 12 cases    lost or in some copies        all written
setup, func SS, sign-off               +51.7 ps                      +37.4 ps
worst node-fetch loop, OpenROAD        +60.5 ps                      +62.0 ps
hold, worst mode and corner            +6.6 ps (FF)                  +7.0 ps (FF)
hold cells in the hand-off             3,421 (348.4 um2)             3,363 (343.2 um2)
own IR record, unbridged, TT           2.80% VDD, 2.87% VSS          2.80% VDD, 2.87% VSS
sign-off IR drop (bridged), TT         2.15% VDD, 2.23% VSS          2.15% VDD, 2.23% VSS
first global route overflow            2,171                         1,850
gcells over capacity                   164                           147
port-register skew, func SS            28.9 ps                       51.7 ps
register clock-pin slew, TT            48.8 ps                       50.3 ps
worst slew                             289.9 ps (SS)                 295.6 ps (SS)
cells without taps and fill            41,371                        41,938
wire                                   635,907 um                    638,509 um
power at TT                            127.9 mW                      127.8 mW
=====================================  ============================  ============================

4. Open items
=============

The sign-off has nothing open. The pending list holds one row, an own
target set for release 1.2 that the sign-off does not read, and the
items after it are weaknesses that the checks pass over, listed plainly.

- Global routing overflows by 1,850 against the target of fewer than
  200, after three attempts in release 1.2 (Release runs of 1.2,
  section 4). The rest lies on M5 and M6 over the macro rows. The
  detailed route is clean.
- After power-up one write of undefined content can come ahead of the
  first frame taken after both resets. The four-state check does not
  show it, because its ring is idle.
- Port-register skew is 51.7 ps at func SS against 55.6 ps, on the core
  reset synchronizer's second stage.
- The static drop at SS, 0.63 V, is 3.46% on VDD and 3.54% on VSS with
  unbridged SRAM pins, over 3%. The limit of 3% is judged at TT, where
  the drop is 2.80% on VDD and 2.87% on VSS.
- The hand-off holds 3,363 hold cells. The tree stage's clock-slew pass
  that put repeaters in series on a trunk branch in release 1.2 is
  unchanged (Release runs of 1.2, section 1).
- The SRAM edge bands of the detailed route, and the second ECO round's
  scan_en grouping, were judged on release 1.3's one layout. The slew
  guard still scales a rerouted net's extracted slew by 1.35, the rise
  that one net showed, and rerouting a net that the incremental global
  route sent around a macro row gives it the same path.
- The KLayout technology of the views, ``asap7_7m.lyt``, names the
  build folder of the run that wrote it as its base path and as the
  technology LEF for LEF and DEF reading. Reading the GDS uses neither;
  reading the DEF through it needs both pointed at the receiver's copy
  of the stack.
- One control mutant survives. It is equivalent at the ports
  (Tanaro-CLS Testbench).

5. Not run
==========

The items below were not run for this release, or were run only in
part.

- The own checks' bad inputs and ``signoff run --release`` ran on the
  hand-off after the release run, not within ``make signoff``.
- The sign-off's DRC ran its deck on 150 of the die's 750 windows, with
  the SRAMs as black boxes, and did not judge the markers of the 16
  rules that stock blocks break too. LVS traced metal and vias to the
  cells' pins without device extraction, because the kit has no LVS
  deck.
- Equivalence and the RTL comparison hold with ``scan_en`` at 0 only,
  and ``scan_out`` was not compared. The crossing search left out the
  shift mode.
- Power comes from a workload run without cell delays, so glitch power
  is left out. The sign-off's IR drop is static and at TT. The own IR
  record adds the unbridged drop at TT and SS.
- The Liberty models hold the longest clock to output alone, so hold at
  the block's outputs rests on the output budget of the SDC. The
  functional models have no arc on the scan ports, which the shift
  models time.
- The three-engine bench (``make bench-engines3``) is not part of
  ``make signoff``. It ran, with run 12 among its four runs, on the
  repaired RTL at commit ba0e41d.

The limits that the chip must plan around are in the Tanaro-CLS
Integration Notes, section 10.
