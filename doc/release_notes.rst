.. ------------------------------------------------------------------
.. release_notes.rst : Tanaro-CLS release 1.2 notes
.. ------------------------------------------------------------------

============================
Tanaro-CLS Release 1.2 Notes
============================

Release 1.2 hands ``tanaro_cls``, the ingress ACL classifier of one 400G
port, to chip integration as a hard block on ASAP7 with the seven-metal
stack. It contains the RTL and its testbench, the constraints, the
implementation and ECO scripts, the sign-off configuration, the
documents and the hand-off views built from them. The release run,
rel-6, is one ``make signoff`` in a fresh clone of commit d237bf9. Its
sign-off verdict is SIGNOFF PASS, and every one of the project's own
checks passes. The release commit holds d237bf9's flow, RTL,
constraints and sign-off configuration unchanged, and adds the figures
that rel-6 recorded (``runs/signoff.csv``), the run records and the
documents. Every figure below comes from rel-6 unless another run is
named, and its record is the Release runs of 1.2 in the run records.

Release 1.2 is the block's first respin after release 1.1 (run rel-3,
tag ``v1.1``). Function, outline, pin edges, the reserved M7 tracks and
the strap-end feed are unchanged, and the testbench and reference model
are 1.1's files. The respin changes the implementation only:

- Every hold repair is followed by a pass that steps hold cells down
  where setup needs the time, and the second ECO round gives the
  node-fetch loops' capture registers a later clock where they have
  room. Setup at func SS went from +10.5 to +51.7 ps in the sign-off.
- The own IR record draws each SRAM's current at its own supply pins,
  and the M5 straps are widened to 0.696 um outside x 105 to 198 um to
  keep that drop under 3% at TT.
- The ring node, the table-write port and the core clock and reset
  pins moved out of rule pair 0's channel, where global routing
  overflowed.
- The sign-off extracts with the same seven-layer rules as the flow.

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
synthesized cells               33,882                                          rel-6
placed standard cells           41,371 without taps and fill, 52,459 with       rel-6
                                taps
registers                       10,030                                          rel-6
throughput                      1,000 keys per 1,000 core cycles                rel-6
latency                         22 core cycles                                  rel-6
power on the bench workload     127.9 mW at TT, an estimate (SRAM power)        rel-6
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
Tanaro-CLS Release 1.2 Notes                this document
Tanaro-CLS Run Table and its run records    every run that decided something
==========================================  =====================================================

2. Sign-off
===========

2.1 Sign-off command
--------------------

``signoff run signoff/tanaro_cls.toml -j 8 --record`` ran on the hand-off
in both modes at SS, TT and FF, in run rel-6. The verdict was SIGNOFF
PASS, with 28 checks passed and 6 checks that had nothing to judge. The
results are listed below.

===========  ============  ===================================================================  ======
Check        Result        Figure or note                                                       Run
===========  ============  ===================================================================  ======
lock         pass          the locked files are unchanged and the locked limits are included    rel-6
design       pass          12 bench runs, no bench override of the design                       rel-6
bench        pass          16 of 16 items (12 runs with BENCH PASS, the device under test,      rel-6
                           two clock periods and the reset), 1,000 keys per 1,000 cycles,
                           latency 22
coverage     pass          100% of 312 lines, 100% of 89 branches                               rel-6
mutants      pass          30 of 30 caught, 19 of 20 in control logic                           rel-6
gatesim      pass          the 12 runs on the synthesized and the final netlist, each from      rel-6
                           four start states
size         pass          31,832 cells synthesized, buffers and ties aside (33,882 in all)     rel-6
equiv        pass          10,030 registers, 60 outputs and 4,080 macro inputs proved, with     rel-6
                           ``scan_en`` at 0
rtl          pass          compared with ``scan_en`` at 0                                       rel-6
structure    pass          no unlisted latch, loop, constant output or undriven net             rel-6
crossings    pass          2 reset, 2 synchronizer and 267 qualified crossings                  rel-6
frozen       N/A           the configuration freezes nothing                                    rel-6
placement    pass          legal, every cell within 12.42 um of a tap (limit 30 um)             rel-6
macros       pass          24 macros on grid, no overlap                                        rel-6
grid         pass          both rails fed and connected                                         rel-6
routing      pass          0 violations, 635,907 um of wire, nothing above M7                   rel-6
antenna      N/A           the kit has no antenna rules                                         rel-6
power        pass          127.9 mW at TT on the workload run                                   rel-6
ir           pass          2.15% VDD, 2.23% VSS with the strap-end feed                         rel-6
drc          pass          258 rules, 0 violations, on 150 of 750 windows                       rel-6
lvs          pass          0 shorts, 0 of 45,398 nets open, no device extracted                 rel-6
corners      pass          one set of RC rules for every corner                                 rel-6
parasitics   pass          every loaded net annotated                                           rel-6
slack        pass          36 of 36 items, setup +51.7 ps (func SS), hold +6.6 ps (func and     rel-6
                           shift FF)
clocks       pass          clock-pin slew 48.8 ps at TT, port registers within 28.9 ps of the   rel-6
                           mean (func SS)
electrical   pass          worst slew 289.9 ps against 320 ps, worst capacitance 10.85 fF       rel-6
sdc          pass          derates, uncertainty, port delays, drivers and loads as required     rel-6
constrained  pass          the resets are timed by ``set_max_delay`` alone                      rel-6
exceptions   pass          13 exceptions, each with its reason                                  rel-6
rebuilt      N/A           no rebuilt view is listed                                            rel-6
levels       N/A           no hardened block inside                                             rel-6
goals        pass          throughput, latency and outline                                      rel-6
faults       N/A           no fault is listed                                                   rel-6
record       N/A           15 figures written to ``runs/signoff.csv``, not compared             rel-6
===========  ============  ===================================================================  ======

2.2 Own checks
--------------

``make signoff`` ran the project's own checks on the same database, GDS
and views, with the results below.

==============  ======  ===========================================================  ======
Check           Result  Figure                                                       Run
==============  ======  ===========================================================  ======
check-layers    pass    0 shapes above M7, 0 on reserved M7 tracks                   rel-6
track-use       pass    power 67.7% / 15.3% / 57.4% of M5 / M6 / M7, signal 3.7% /   rel-6
                        9.9% / 0.6%, reserved 33.3% of M7 free
vt-mix          pass    SLVT 0.00% (2 cells), LVT 91.80%, RVT 8.20%                  rel-6
utilization     pass    50.24% at placement, die aspect 1.2094                       rel-6
clock-report    pass    every clock-tree pin within 85 ps in both modes, worst 68.6  rel-6
                        / 65.6 / 66.1 ps at SS / TT / FF
ir-record       pass    2.80% VDD, 2.87% VSS at TT with unbridged SRAM pins, and     rel-6
                        2.14% and 2.23% bridged (the sign-off's 2.15% and 2.23%)
xcheck          pass    no control output unknown after reset                        rel-6
scan-shift      pass    16 chains shift 64 bits each                                 rel-6
check-model     pass    6 models against the block, every port figure within 2% or   rel-6
                        2 ps, no port path through an SRAM
check-abstract  pass    247 pins as in the database, M1 to M6 blocked, none of       rel-6
                        2,636 M7 rectangles on the 378 reserved bands
check-sdc       pass    6 hand-off SDC time the design and its ports as the          rel-6
                        committed constraints do, within 0.005 ps
==============  ======  ===========================================================  ======

Each own check was also run on its bad input on rel-6's hand-off, after
the release run, with the release commit's checks (``make -f
signoff/checks.mk own-checks-bad``), and each failed for its own
reason (Release runs of 1.2, section 8).

``signoff run signoff/tanaro_cls.toml --release`` ran on rel-6's
hand-off after the release run. Its verdict is SIGNOFF PASS: 29 checks
pass, record among them (its 17 items within 2% of the figures that
rel-6 recorded), and frozen, antenna, rebuilt, levels and faults are
not applicable.

3. Changes from release 1.1
===========================

The main figures of rel-3 and rel-6 are set side by side below. The
Release runs of 1.2, section 9, give the full table.

=====================================  ============================  ============================
Figure                                 rel-3 (release 1.1)           rel-6 (release 1.2)
=====================================  ============================  ============================
setup, func SS, sign-off               +10.5 ps                      +51.7 ps
worst node-fetch loop, OpenROAD        +2.5 ps                       +60.5 ps
hold, worst mode and corner            +6.8 ps (FF)                  +6.6 ps (FF)
hold cells in the hand-off             2,853 (291.1 um2)             3,421 (348.4 um2)
own IR record, unbridged, TT           3.01% VDD, 3.04% VSS          2.80% VDD, 2.87% VSS
sign-off IR drop (bridged), TT         2.30% VDD, 2.35% VSS          2.15% VDD, 2.23% VSS
first global route overflow            2,005                         2,171
gcells over capacity                   531                           164
port-register skew, func SS            34.0 ps                       28.9 ps
register clock-pin slew, TT            40.7 ps                       48.8 ps
worst slew                             284.4 ps (FF)                 289.9 ps (SS)
cells without taps and fill            40,707                        41,371
wire                                   637,059 um                    635,907 um
power at TT                            127.9 mW                      127.9 mW
=====================================  ============================  ============================

4. Open items
=============

The sign-off has nothing open. The pending list holds one row, an own
target of the respin that the sign-off does not read, and the items
after it are weaknesses that the checks pass over, listed plainly.

- Global routing overflows by 2,171 against the target of fewer than
  200, after three attempts (Release runs of 1.2, section 4). The
  table-write bus left rule pair 0's channel and the over-capacity
  gcells went from 531 to 164, but the rest lies on M5 and M6 over the
  macro rows. The detailed route is clean.
- The static drop at SS, 0.63 V, is 3.46% on VDD and 3.54% on VSS with
  unbridged SRAM pins, over 3%. The limit of 3% is judged at TT, where
  the drop is 2.80% on VDD and 2.87% on VSS.
- The hand-off holds 3,421 hold cells against 2,853 in release 1.1.
  The tree stage's clock-slew pass put five repeaters in series on one
  trunk branch of the new floorplan's tree, and the hold repair padded
  the short paths into it (Release runs of 1.2, section 1).
- The second ECO round's slew guard scales a rerouted net's extracted
  slew by 1.35, the rise that one net showed. A net whose new route
  rises more would pass the round and show only in the sign-off.
- The second ECO round finds nets that the incremental global route
  has sent around a macro row, but rerouting gives them the same path.
  rel-6 had none.
- One control mutant survives. It is equivalent at the ports
  (Tanaro-CLS Testbench).

5. Not run
==========

The items below were not run for this release, or were run only in
part.

- The own checks' bad inputs and ``signoff run --release`` ran after
  the release run, not within ``make signoff``.
- The sign-off's DRC ran its deck on 150 of the die's 750 windows, with
  the SRAMs as black boxes, and did not judge the markers of the 15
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
- The three-engine bench runs (``make bench-engines3``) are not part of
  ``make signoff`` and were not run again for 1.2, whose RTL and bench
  are 1.1's.

The limits that the chip must plan around are in the Tanaro-CLS
Integration Notes, section 10.
