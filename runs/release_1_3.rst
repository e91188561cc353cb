.. ------------------------------------------------------------------
.. release_1_3.rst : record of the release runs of Tanaro-CLS 1.3
.. ------------------------------------------------------------------

=========================
Release runs of 1.3
=========================

Release 1.3 repairs a loss of table writes that release 1.2 had
returned TAKEN. It changes the ring node's reset behaviour (commit
7d6a241) and adds the failing cases to testbench run 12. The layout is a
new run of the flow on the repaired RTL, with two flow fixes that the
new layout needed (sections 2 and 3). The development run rel-7 found
and took them in one clone; the release run rel-8 is one ``make
signoff`` in a fresh clone of the release commit (section 4).

1. The lost TAKEN write
=======================

In release 1.2 a ring reset cleared ``payload_loaded`` and ``wr_req``
together with the frame assembly register. Two frames that have
returned TAKEN can wait at once: one in the write payload register,
whose write the core has not acknowledged, and a later one in the
assembly register. This happens while the core is in reset, which holds
the handshake in phase 2, and when a core reset cuts a write in phase
3. A ring reset then dropped both, and the master's resend of section
3.4 of the Tanaro-CLS Interface Specification brought back only the
later frame. The earlier one was lost whole, or left in the engine
copies that the cut write had reached.

The repair keeps the payload frame and its request through a ring
reset. ``payload_pending`` replaces ``payload_loaded``: it is set at a
move, cleared by the synchronized acknowledge, and has no reset. Since
its power-up value is then undefined, ``request_armed``, which the ring
reset clears, holds ``wr_req`` low after a ring reset until a frame has
been taken, which is the master's resend. The move condition and the
request timing are otherwise those of 1.2, so the frame spacing of
section 3.3 is unchanged. The four-state check passes, since the ring is
idle in it. With a frame on the ring after power-up, one write of the
payload register's undefined content can come ahead of the first one
taken, which section 3.5 now states.

Run 12 of the testbench (``+test=write_reset +seed=12 +reset=both``)
ends with the failing cases: a frame A taken during a 6,000-cycle core
reset, or before a 1,500-cycle core reset started ``k`` core cycles
after A's status word, for every ``k`` from -4 to 26; a frame B taken
during that reset; a ring reset 150 ring cycles after A's status; B
resent; then twelve keys in consecutive slots, which must all hit the
rule of A's new root. Built against the ring node of release 1.2, run 12
fails at the first wrong key, in the first case (result ``a480110001``
against ``a480210002``), with four engines and with three, and on five
more seeds. A copy of the bench that went on past mismatches gave the
outcome of each step:

==================  =====================  =====================
Step                Four engines           Three engines
==================  =====================  =====================
6,000-cycle reset   A lost whole           A lost whole
k = -4 to 19        A lost whole           A lost whole
k = 20              A lost whole           A in some copies
k = 21 to 23        A in some copies       A in some copies
k = 24, 25          A in some copies       passes
k = 26              passes                 passes
==================  =====================  =====================

On the repaired RTL all twelve runs pass (8.4 s), with four engines and
in the three-engine bench, which now runs run 12 as well. The keys of
the second 6,000-cycle pass were accepted from 64.2 ring cycles after
the core reset ended, so the bound of section 3.5 after a core reset
holds with two frames waiting.

2. Detailed route next to the SRAMs
===================================

The first run of the repaired RTL, rel-7 (a fresh clone of commit
7d6a241), went through synthesis, placement, the clock tree and global
routing as release 1.2 did, but its detailed route ended with three
violations that stood from iteration 20 to 64, so the route stage
stopped the flow:

::

    violation type: Metal Spacing
        srcs: inst:u_subset1.u_bucket.g_rule\[1\].u_rule_ram.u_macro net:net8404
        bbox = (155.6150, 115.1280) - (155.6280, 115.1460) on Layer M2

``net8404``, a repair net that crosses the rule SRAM's row, and
``rdata[140]`` of that SRAM each had a via on the track next to the
SRAM's left edge at x 155.628 um, whose M2 enclosure came 13 nm from
the SRAM's obstruction. The synthesized netlist differs from 1.2's
beyond the ring node (34,482 cells against 33,882), since ABC maps the
flat netlist anew, so the placement and the routes are new as well.

Two fixes were tried on rel-7's global-route database. Routing the
named nets again over the kept wires, in the same way as the ECO rounds
route, put the one violation that a new detailed route left (a via of
``net12232`` 13 nm above the top edge of ``u_subset2.u_bucket.g_rule[0]``,
on M3) back in the same place. Blocking M2 and M3 in a band of one
track pitch outside every SRAM edge keeps vias off that track, and the
SRAM pins, on M4, are reached past it. The detailed route is now a
stage of its own (``flow/drt.tcl``) with those bands, followed by up to
two rounds that route the nets of any violation again.

3. Slew on a long scan_en net
=============================

The first ECO round buffers the scan_en loads whose slew is over 290 ps
with a buffer at their centroid, fed from their net. In rel-7 the
finished route had 11 slew violations at SS, 9 of them on the scan_en
tree (the worst 377.2 ps at ``u_subset2.u_compare.u_first_gate.u_icg/SE``)
and two on repair nets (``place9245/A`` and ``place7291/A``, 323.1 and
321.1 ps), which the first round's own design-rule repair cleared. The
first round left 41, all on one scan_en net:

::

    eco_loadbuf_114616/A                  320.00  439.72 -119.72 (VIOLATED)
    u_subset2.u_compare.g_compare[3].u_rule_compare.action_q[6]_reg/SE  320.00  395.93  -75.93 (VIOLATED)

``net10924`` runs from a BUFx24 repeater at x 195 um on the south edge to
47 loads spread over 90 um of ``u_subset2.u_compare`` at x 242 to 252
um. The first round's buffer took only the far loads, so the long net
kept the rest, and the second round's buffer ladder ends below BUFx24,
where no driver size would help a wire of that length anyway. The second
round now hands every load of a scan_en net with any load over 290 ps on
the extracted wires to buffers at the centroids of groups no wider than
40 um. In rel-7 that took ``net10924`` alone, with two group buffers.

4. The runs
===========

rel-7 is one clone of the repository in which ``make signoff THREADS=8``
ran three times, each time on the committed files of the commit named
and on the ``build/`` that the run before left. A stage ran again only
when its inputs had changed in content.

==========  ========  =============  =====================================================
Run of it   Commit    Time           Course
==========  ========  =============  =====================================================
first       7d6a241   10:55 - 11:49  empty ``build/``; synthesis to the first detailed
                                     route, which stopped on three violations (section 2)
second      fcb4188   13:20 - 14:53  global route again from the unchanged clock tree,
                                     the new detailed route stage with a clean result and
                                     the first ECO round; stopped in the second round's
                                     route for the scan_en fix (section 3)
third       280f684   14:53 - 16:13  the second ECO round, the hand-off views, the
                                     sign-off and the own checks
==========  ========  =============  =====================================================

The third run's stages up to the first ECO round are those of the first
two, whose inputs are the same at 280f684: the RTL, constraints and
flow scripts up to the clock tree did not change after 7d6a241, and
neither did those from global route to the first ECO round after
fcb4188. Between fcb4188 and 280f684 only the pending list and
``flow/eco_hold.tcl`` changed. The testbench with the cases of run 12
(commit ba0e41d) was in place from the second run on, and the sign-off
of the third run ran it.

rel-7 was therefore not one run from a clean checkout. Afterwards,
``make finish THREADS=8`` in a fresh clone of the release commit
7b42eee with an empty ``build/`` (rep-1, 16:32 to 17:40) gave the same
synthesized netlist (by hash), the same clock-tree reports, no
violation in the detailed route, and a finished route (``6_final``)
whose DEF and netlist equal rel-7's byte for byte, whose SPEF differs
only in its date line, and whose timing report is the same.

rel-8, the release run, is one ``make signoff THREADS=8`` in a fresh
clone of the release commit 7b42eee with an empty ``build/``, from
18:14 to 20:41 (2 h 27 min): synthesis to the clock tree 11 min, global
route and repair 10, detailed route 35, fill and final views 1, each
ECO round 21, the hand-off views 6, the sign-off 14 and the own checks
29. make ended with status 0. Its files were then compared with those
that rel-7's clone holds:

- The synthesized netlist, the DEF and netlists of ``6_final``,
  ``7_eco``, ``8_eco`` and the hand-off, 61 of the 64 files in
  ``reports/``, and of the views the abstract, both netlists, the six
  Liberty models, the six SDC files, the layer map and the stack script
  are the same byte for byte.
- The SPEF files differ only in their date line.
- The GDS files (``6_final``, ``7_eco``, ``8_eco``, the hand-off's, the
  view and ``reports/place.gds``) differ only in the dates of their
  library and cell headers. With those dates set to zero, each has the
  same records, one for one (9,360,116 in the hand-off's), by a record
  reader written for this comparison and not kept in the repository.
  It reports a difference for a copy of ``place.gds`` with one
  coordinate bit changed.
- Two other files in ``reports/``, the reset synchronizers' hold after the
  global route and after the second ECO round, hold their text twice
  in rel-7 and once in rel-8: ``show_synchronizer_hold`` in
  ``flow/setup.tcl`` appends to its report, and rel-7 ran those two
  stages twice in one ``build/``. The text is the same.
- The views' KLayout technology differs in its two paths to the build
  folder.
- The sign-off's figures are the same, apart from the RTL simulation's
  run time (10.3 s against 12.8 s), and so is ``runs/signoff.csv``. The
  own checks' reports are the same, apart from the build folder's name
  in one line and the compiled simulators.

The databases (``.odb``) differ in bytes and were not compared object
by object; their DEF, netlists and SPEF above were.

The detailed route with the SRAM edge bands left no violation in rel-7
and rel-8, and no repair round ran (``drt: 0 routing violations after
the first route``). The overflow of the first global route is 1,850
against 2,171 in rel-6, with 147 gcells over capacity against 164, so
the congestion target stays open (``signoff/pending``).

5. Sign-off and own checks
==========================

In rel-8, ``signoff run signoff/tanaro_cls.toml -j 8 --record`` ran on
the hand-off of the second ECO round, both modes at SS, TT and FF.
The verdict is SIGNOFF PASS: 28 checks pass, and frozen, antenna,
rebuilt, levels, faults and record have nothing to judge (record wrote
its 15 figures to ``runs/signoff.csv``). The sign-off's lines for the
closest figures:

::

    setup/func/SS              0.037385 ns (at least 0), u_subset2.u_compare.g_compare[3].u_rule_compare.number_q[0]_reg/QN to u_subset2.u_compare.best_q[15]_reg/D
    hold/func/FF               0.006981 ns (at least 0), u_ring_reset_sync.u_stage1/QN to u_ring_reset_sync.u_stage2/D
    port_skew/func/SS/core_clk 0.051683 ns (at most 0.05555), u_core_reset_sync.u_stage2/CLK at 0.323, mean 0.3746; 0 of 220 port registers over
    slew/func/TT               50.346 ps (at most 60), u_subset2.u_compare.best_q[34]_reg/CLK; 0 of 10031 pins over
    slew/func/SS               0 pins over; worst place7291/A 0.2956 ns (at most 0.32)
    capacitance/func/FF        0 pins over; worst hold14648/Y 12.22 fF (at most 23.04)
    drop/VDD                   2.1497 % (at most 3), 15 mV at u_subset1.g_engine[1].u_engine.u_node_ram.u_macro (43.568, 137.808)
    drop/VSS                   2.2346 % (at most 3), 15.6 mV at u_subset1.g_engine[2].u_engine.u_node_ram.u_macro (63.71, 137.424)
    total                      127.8 mW on the run test=workload,seed=8, mode func, corner TT

``make signoff`` then ran the project's eleven own checks on the same
database, GDS and views, and all passed; rel-8 ended at 20:41 with
status 0. Their figures: no shape above M7 or on a reserved M7
track; M5 / M6 / M7 power 67.7% / 15.3% / 57.4% and signal 3.8% / 10.0%
/ 0.5%; SLVT 0.00%, LVT 91.97%, RVT 8.03% of 41,938 cells; 50.34% at
placement; every clock-tree pin within 70.4 / 67.9 / 68.4 ps at SS / TT
/ FF; the unbridged drop 2.80% on VDD and 2.87% on VSS at TT (3.46% and
3.54% at SS); no unknown control output in the four-state run; 16 chains
shift 64 bits each; six models within 2% or 2 ps of the block; the
abstract's 247 pins as routed; the six hand-off SDC within 0.005 ps of
the committed constraints.

On rel-8's hand-off, after the release run (20:42 to 20:59), ``make -f
signoff/checks.mk own-checks-bad THREADS=4`` ran each own check on its
bad input with the checks of 7b42eee, from a clone of its own, and each
failed for its own reason, with the same lines as on rel-7's hand-off
(check-sdc's names the scratch copy of its bad reference, shortened
below):

::

    check-layers   failed as it must: check-layers-bad: every bad case failed: layers_above (1 above M7, 0 on reserved M7 tracks), layers_reserved (0 above M7, 1 on reserved M7 tracks)
    track-use      failed as it must: track_use: 1 M7 power shapes on reserved M7 tracks
    vt-mix         failed as it must: vt_mix: FAIL: SLVT 99.99% of cells, limit 25%
    utilization    failed as it must: utilization: FAIL: die aspect 1.0000, target 1.20 within 1%
    clock-report   failed as it must: clock_report: FAIL: mode func, corner TT: 12378 core_clk pins over 5.0 ps, worst 67.9 ps at clkbuf_2_0__f_u_subset2.u_compare.best_clk/A
    ir-record      failed as it must: ir_record: FAIL: VDD drops 5.60% at TT with ends feeds and unbridged SRAM pins, limit 3%
    xcheck         failed as it must: XCHECK FAIL: 200 checks found an unknown control output
    scan-shift     failed as it must: SCAN FAIL: 32 mismatches
    check-model    failed as it must: check_model: FAIL 16 port figures differ by more than 2.0% or 2.0 ps
    check-abstract failed as it must: check_abstract: FAIL 2 differences or reserved-track hits (first 10 listed)
    check-sdc      failed as it must: check_sdc: FAIL 129 figures differ from the bad reference by more than 0.05 ps

``signoff run signoff/tanaro_cls.toml --release -j 4`` ran on the same
hand-off after the release run, from 20:24 to 20:50, with an output
folder of its own. Its verdict is SIGNOFF PASS: 29 checks pass, record
among them (17 of 17 items within 2% of ``runs/signoff.csv``), and
frozen, antenna, rebuilt, levels and faults are not applicable.

6. Before and after
===================

The main figures of release 1.2 (rel-6) and release 1.3 (rel-8) are set
side by side below.

=====================================  ============================  ============================
Figure                                 rel-6 (release 1.2)           rel-8 (release 1.3)
=====================================  ============================  ============================
frames returned TAKEN, run 12 cases    lost or in some copies        all written
synthesized cells                      33,882                        34,482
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

7. Not run
==========

- The own checks' bad inputs and ``signoff run --release`` ran on the
  hand-off after the release run, not within ``make signoff``.
