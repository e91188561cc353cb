.. ------------------------------------------------------------------
.. release_notes.rst : Tanaro-CLS release 1.0 notes, draft
.. ------------------------------------------------------------------

======================================
Tanaro-CLS Release 1.0 Notes (Draft)
======================================

Release 1.0 hands ``tanaro_cls``, the ingress ACL classifier of one 400G
port, to chip integration as a hard block on ASAP7 with the seven-metal
stack. It contains the RTL and its testbench, the constraints, the
implementation and ECO scripts, the sign-off configuration, the
documents and the hand-off views built from them. The block is not
signed off. This draft gives the figures of run pass-2 (the ECO of
commit 18a41f7, signed off at commit a2820f7), whose run record is
Second Full Pass to GDS, with the ECO. The hand-off views and their
checks were made on the same hand-off database with the scripts of
commit 449e8c1. Each figure names its run, and the closing run's figures
will replace them.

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
synthesized cells               33,882                                          pass-2
placed standard cells           45,988 without taps and fill, 55,966 with taps  pass-2
registers                       10,030                                          pass-2
throughput                      1,000 keys per 1,000 core cycles                pass-2
latency                         22 core cycles                                  pass-2
power on the bench workload     127.7 mW at TT, an estimate (SRAM power)        pass-2
==============================  ==============================================  ==========

The hand-off database is the ECO result of the finished route, copied to
``final/``. The stages up to the finished route are byte-identical to
those of run pass-1.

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

``signoff run signoff/tanaro_cls.toml --record`` ran on the hand-off in
both modes at SS, TT and FF, in run pass-2. The verdict was SIGNOFF
OPEN, with 27 checks passed, slack open and 6 checks that had nothing to
judge. The results are listed below.

===========  ============  ===================================================================  ======
Check        Result        Figure or note                                                       Run
===========  ============  ===================================================================  ======
lock         pass          the locked limits file is unchanged and included                     pass-2
design       pass          12 bench runs, no bench override of the design                       pass-2
bench        pass          16 of 16 items (12 runs with BENCH PASS, the device under test,      pass-2
                           two clock periods and the reset), 1,000 keys per 1,000 cycles,
                           latency 22
coverage     pass          100% of 312 lines, 100% of 89 branches                               pass-2
mutants      pass          30 of 30 caught, 19 of 20 in control logic                           pass-2
gatesim      pass          the 12 runs on the synthesized and the final netlist, each from      pass-2
                           four start states
size         pass          33,882 cells synthesized                                             pass-2
equiv        pass          10,030 registers, 60 outputs and 4,080 macro inputs proved, with     pass-2
                           ``scan_en`` at 0
rtl          pass          compared with ``scan_en`` at 0                                       pass-2
structure    pass          no unlisted latch, loop, constant output or undriven net             pass-2
crossings    pass          2 reset, 2 synchronizer and 267 qualified crossings                  pass-2
frozen       N/A           the configuration freezes nothing                                    pass-2
placement    pass          legal, every cell within 30 um of a tap                              pass-2
macros       pass          24 macros on grid, no overlap                                        pass-2
grid         pass          both rails fed and connected                                         pass-2
routing      pass          0 violations, 642,462 um of wire, nothing above M7                   pass-2
antenna      N/A           the kit has no antenna rules                                         pass-2
power        pass          127.7 mW at TT on the workload run                                   pass-2
ir           pass          2.29% VDD, 2.35% VSS with the strap-end feed                         pass-2
drc          pass          258 rules, 0 violations, on 150 of 750 windows                       pass-2
lvs          pass          0 shorts, 0 of 50,015 nets open, no device extracted                 pass-2
corners      pass          one set of RC rules for every corner                                 pass-2
parasitics   pass          every loaded net annotated                                           pass-2
slack        open          32 of 36 items, setup +46.0 ps (func SS), hold open (section 3)      pass-2
clocks       pass          clock-pin slew 38.1 ps at TT, port registers within 32.6 ps of the   pass-2
                           mean (func SS)
electrical   pass          no slew or capacitance over its limit                                pass-2
sdc          pass          derates, uncertainty, port delays, drivers and loads as required     pass-2
constrained  pass          the resets are timed by ``set_max_delay`` alone                      pass-2
exceptions   pass          13 exceptions, each with its reason                                  pass-2
rebuilt      N/A           no rebuilt view is listed                                            pass-2
levels       N/A           no hardened block inside                                             pass-2
goals        pass          throughput and latency                                               pass-2
faults       N/A           no fault is listed                                                   pass-2
record       N/A           15 figures written to ``runs/signoff.csv``, not compared             pass-2
===========  ============  ===================================================================  ======

2.2 Own checks
--------------

``make own-checks`` ran the project's own checks on the same database and
GDS, with the results below. The three view checks ran on the views of
commit 449e8c1, and the IR record with its fix in run ir-4, both on the
hand-off database of run pass-2.

==============  ======  ===========================================================  ======
Check           Result  Figure                                                       Run
==============  ======  ===========================================================  ======
check-layers    pass    0 shapes above M7, 0 on reserved M7 tracks                   pass-2
track-use       pass    power 62.0% / 15.3% / 57.4% of M5 / M6 / M7, signal 4.1% /   pass-2
                        9.5% / 0.6%, reserved 33.3% of M7 free
vt-mix          pass    SLVT 0%, LVT 82.07%, RVT 17.93%                              pass-2
utilization     pass                                                                 pass-2
clock-report    fail    clock-tree pin slew up to 197.0 ps at func SS, limit 60 ps   pass-2
ir-record       pass    2.28% VDD, 2.34% VSS with the strap-end feed, against the    ir-4
                        sign-off's 2.29% and 2.35%
xcheck          pass    no control output unknown after reset                        pass-2
scan-shift      pass    16 chains shift 64 bits each                                 pass-2
check-model     pass    6 models against the block, every port group within 2% or    pass-2
                        2 ps, largest difference 2.71 ps (ring clock to output, SS)
check-abstract  pass    247 pins as in the database, M1 to M6 blocked, none of       pass-2
                        2,589 M7 rectangles on the 378 reserved bands
check-sdc       pass    6 hand-off SDC time the design and its ports as the          pass-2
                        committed constraints do, within 0.005 ps
==============  ======  ===========================================================  ======

Each view check was also run on its bad input, which must fail, and
each failed for its own reason. The func SS model with 25 ps added to
the setup of the 16 ``ring_in_data`` pins failed on those 16 figures.
The abstract with a pin moved and an obstruction on a reserved track
failed on both, and the func SS SDC with one budget moved by 10 ps
failed on 129 port figures.

3. Open items
=============

Every row of ``signoff/pending`` is listed below with its reason.

=================  ==================================================  ===========================================================  ======
Row                Figure                                              Reason                                                       Run
=================  ==================================================  ===========================================================  ======
tanaro_cls:slack   hold -20.0 ps in shift at SS (-13.0 ps TT, -7.5 ps  The ECO's hold repair ran on the finished route's             pass-2
                   FF on 8 endpoints), ``scan_in[11]`` to its first    parasitics, with estimates for the nets that it changed,
                   flip-flop's SI; func hold -7.1 ps at FF on 7        and did not hold once they were routed. The ECO session saw
                   endpoints, ``u_subset0.u_compare.best_q[46]`` to    no shift-mode violation on the ``scan_in[11]`` path, where
                   ``u_merge.transfer_q[46]``; func setup +46.0 ps     the sign-off reads at least 28 ps worse, and why is not
                                                                       found. A second ECO round has not run.
clock_report       clock-tree pin slew up to 197.0 ps at func SS on    The trunk and leaf buffer inputs are over the 60 ps that     pass-2
                   213 pins, trunk and leaf buffer inputs              the check holds at every pin of the tree, while the
                                                                       sign-off judges register clock pins only, which pass. make
                                                                       stopped at this failure, so the other modes and corners
                                                                       were not run.
=================  ==================================================  ===========================================================  ======

4. Not run
==========

The items below were not run for this draft, or were run only in part.

- ``signoff run --release`` has not been run, since slack is open.
- The own clock-report ran at func SS alone. The own checks' bad
  inputs (``own-checks-bad``) last ran in run pass-1, except those of
  the three view checks, which ran on the pass-2 views, and that of the
  IR record, which ran in run ir-4.
- A second ECO round on the extracted ECO result has not been run.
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
- The three-engine bench runs (``make bench-engines3``) are not part of
  ``make signoff`` and were not run in run pass-2.

The limits that the chip must plan around are in the Tanaro-CLS
Integration Notes, section 10.
