.. ------------------------------------------------------------------
.. ir_unbridged.rst : record of the IR drop with unbridged SRAM pins
.. ------------------------------------------------------------------

==================================
Static drop with unbridged SRAMs
==================================

The IR solver that the sign-off and the own IR record use joins all
shapes of one instance pin in one node. Each SRAM's supply pin is 56 or
62 M4 stripes across the macro, so the solver lets current cross each
SRAM from one strap to another, over 42 to 47 um of height, with no
resistance. The SRAM abstract shows no metal that joins the stripes, and
the kit states no resistance for one. The margin to 3% without that
bridging was left open in the Release run of 1.1 (section 9). Runs ir-5
to ir-8 establish it on rel-3's hand-off database, at commit 911adeb
with the changed ``signoff/scripts/ir_record.tcl`` and
``signoff/checks.mk`` in the working tree.

1. Method
=========

The record now disconnects each SRAM's VDD and VSS pins for the solve
and places a load cell on the M4 landing of every V4 array on them
(16,662 on VDD, 16,278 on VSS, no pin stripe without one). A macro's
power is shared equally among its stripes and then among each stripe's
landings, so the stripes join only through the grid. Load cells are
read from a LEF that the record writes into its output folder.

Run ir-5 made the load cells as new masters in the database instead,
and OpenROAD stopped in the solver's power pass:

::

    Signal 11 received
     2# sta::dbNetwork::libertyCell(sta::Cell*) const in /usr/local/bin/openroad.bin
     3# psm::IRSolver::getInstancePower(sta::Scene*) const in /usr/local/bin/openroad.bin

The solver walks the timing network's instances, and a master made
after the database was read has no cell there. Masters read with
``read_lef`` do.

The load is still the sign-off's instance power table with the
specification's SRAM power added to each macro, and its sum must now
match the sign-off's power figure (``power_mw`` in its report) within
0.2%. On rel-3 both give 127.89 mW. Each rail is solved in five cases,
of which the first is judged against 3%:

- unbridged, sign-off load, TT 0.70 V, strap-end feed (judged)
- the same at SS 0.63 V, with the load in watts unchanged
- unbridged, with the specification's SRAM power alone (66.6 mW)
- unbridged, with the bump feed, for comparison
- bridged, sign-off load, TT, strap-end feed, for comparison with the
  sign-off, in the line format of the record before

2. Result
=========

Run ir-6 is ``make -f signoff/checks.mk ir-record`` on rel-3's hand-off
and sign-off outputs (10 solves, 15 minutes). It fails:

::

    ir_record: sign-off load: 127.9 mW, cells 12.6 mW, SRAM Liberty 61.2 mW, SRAM specification 54.0 mW
    ir_record: unbridged SRAM pins: 24 SRAMs drawn at 16662 VDD and 16278 VSS V4 landings, 0 pin stripes without one
    rail   load        load_mW corner     feed   points  feed_mA   drop_mV    drop  worst at
    VDD    sign-off      127.9 TT 0.70 V  ends      372    182.7     21.05   3.01%  u_subset1.g_engine[2].u_engine.u_node_ram.u_macro (65.8, 136.3)
    VDD    sign-off      127.9 SS 0.63 V  ends      372    203.0     23.39   3.71%  u_subset1.g_engine[2].u_engine.u_node_ram.u_macro (65.8, 136.3)
    VDD    spec SRAM      66.6 TT 0.70 V  ends      372     95.2     11.07   1.58%  clkbuf_slew_2910926 (80.3, 132.0)
    VSS    sign-off      127.9 TT 0.70 V  ends      372    182.7     21.30   3.04%  u_subset1.g_engine[2].u_engine.u_node_ram.u_macro (62.9, 139.0)
    ir_record: FAIL: VDD drops 3.01% at TT with ends feeds and unbridged SRAM pins, limit 3%
    ir_record: FAIL: VSS drops 3.04% at TT with ends feeds and unbridged SRAM pins, limit 3%

The table compares the record before and after the change with the
sign-off, all on rel-3's hand-off at TT with the strap-end feed.

======================================  ========  =======  =======
Run                                     Load      VDD      VSS
======================================  ========  =======  =======
sign-off, run rel-3                     127.9 mW  2.30%    2.35%
own record of rel-3 (bridged, before)   127.9 mW  2.29%    2.35%
ir-6, bridged case                      127.9 mW  2.29%    2.35%
ir-6, unbridged (judged)                127.9 mW  3.01%    3.04%
ir-6, unbridged at SS 0.63 V            127.9 mW  3.71%    3.76%
ir-6, unbridged, spec SRAM power alone  66.6 mW   1.58%    1.63%
ir-6, unbridged, bump feed              127.9 mW  0.88%    2.23%
======================================  ========  =======  =======

The grid of release 1.1 misses the specification's 3% at TT by 0.01
and 0.04 points once the SRAMs no longer bridge it. This is a design
miss. The worst pin on both rails is at the node SRAM of subset 1,
engine 2, where the sign-off also finds its worst drop. The node SRAM
columns draw about 1.6 times the average power per micron of width, and
the straps over them carry it to the edges. The ladder of the
specification (section 8.1) spread the load evenly across the width and
read 2.65%. The SS figures are 1.235 times those at TT, which is
(0.70 / 0.63) squared, since the load in watts is held.

3. Grid change
==============

M7 has no room for more or wider straps, so the change is on M5. Runs
ir-7 and ir-8 are a scratch copy of the record, not kept, that scales
the M5 sheet resistance by 0.600 um over the new width and solves only
the judged and the bridged cases. The widths are the next two of the
kit's M5 width table on the same 2.16 um pitch per net, with 0.072 um
between VDD and VSS.

=======  ==============  =========  =========  ============  ============
Run      M5 strap width  VDD (TT)   VSS (TT)   VDD bridged   VSS bridged
=======  ==============  =========  =========  ============  ============
ir-6     0.600 um        3.01%      3.04%      2.29%         2.35%
ir-7     0.696 um        2.81%      2.85%      2.17%         2.23%
ir-8     0.792 um        2.65%      2.69%      2.07%         2.13%
=======  ==============  =========  =========  ============  ============

With 0.696 um straps both rails are within 3% at TT, with 0.15 points
to spare. The two straps and their gap then take 68% of the M5 width,
against 59% now, and signals use 4.2% of the M5 tracks in rel-3. The
flow from the power grid on would have to run again. Extra V4 and V5
cuts under the wider straps are not modelled, so the figures are
slightly high.

4. Bad inputs
=============

``make -f signoff/checks.mk ir-record-bad`` on the same database
(ir-6-bad) fails as it must:

::

    ir_record: every load scaled by 2; SS carries the TT load in watts
    VDD    sign-off      255.8 TT 0.70 V  ends      372    365.4     42.10   6.01%  u_subset1.g_engine[2].u_engine.u_node_ram.u_macro (65.8, 136.3)
    VSS    sign-off      255.8 TT 0.70 V  ends      372    365.4     42.60   6.09%  u_subset1.g_engine[2].u_engine.u_node_ram.u_macro (62.9, 139.0)
    ir_record: FAIL: VDD drops 6.01% at TT with ends feeds and unbridged SRAM pins, limit 3%
    ir_record: FAIL: VSS drops 6.09% at TT with ends feeds and unbridged SRAM pins, limit 3%

Each new guard was seen to fail once. With the power figure of a copy
of the sign-off's report set to 66.64 mW, and with it removed, the
record stopped before any solve:

::

    ir_record: ERROR: the load adds up to 127.89 mW, the sign-off's power report .../report_66.json gives 66.64 mW
    ir_record: ERROR: no power_mw figure in .../report_none.json

On a copy of the database without the 440 V4 arrays over one node SRAM,
it stopped as well:

::

    ir_record: ERROR: no V4 array lands on the VDD pins of SRAM u_subset1.g_engine[2].u_engine.u_node_ram.u_macro

5. Widened straps measured
==========================

Runs ir-9 to ir-12 measure the grid change with the record itself. A
procedure of the grid script (``widen_m5_straps`` in ``flow/pdn.tcl``)
widened the M5 straps in place on copies of rel-3's hand-off database,
each strap growing away from its partner so that the 0.072 um gap of a
pair stays, and the record ran on each copy with rel-3's sign-off power
(commit 16aa732, ends feed). The unchanged database repeated ir-6
exactly.

======  =====================================  ======  ======  ======  ======  ===========
Run     M5 straps                              TT VDD  TT VSS  SS VDD  SS VSS  Bridged TT
======  =====================================  ======  ======  ======  ======  ===========
ir-9    0.696 um everywhere                    2.76%   2.85%   3.40%   3.52%   2.14 / 2.23%
ir-10   0.696 um outside x 105 to 195 um       2.78%   2.87%   3.43%   3.54%   2.15 / 2.24%
ir-11   0.792 um outside x 105 to 195 um       2.63%   2.72%   3.25%   3.36%   2.06 / 2.15%
ir-12   0.696 um outside x 105 to 198 um       2.78%   2.87%   3.43%   3.54%   2.15 / 2.24%
======  =====================================  ======  ======  ======  ======  ===========

The scaled estimate of ir-7 was 0.05 points high on VDD and exact on
VSS. The grid of release 1.2 is ir-12's. Global routing of rel-3's
clock-tree database with route.tcl's settings gave 2,099 overflow
(M5 1,253) without the change, 2,505 (M5 1,735) with ir-10's straps and
3,066 (M5 2,320) with ir-11's, which is why the wider straps stop short
of the rule SRAM column and why 0.792 um was not taken. The kit's DRC
deck passes the widened straps on spacing, the 24 nm grid and the odd
multiple width rule. The 0.600 um straps of release 1.1 are already over
the 480 nm maximum M5 width (M5.W.2), which the sign-off lists among the
rules that it does not judge, and the wider ones are too.

6. Not checked
==============

- The grid change was first measured on rel-3's routed database, whose
  M5 signal wires the widened straps now overlap. That does not change
  the solve. The release run builds and routes the new grid.
- The floorplan IR estimate (``make ir``) and the sign-off still solve
  with bridged SRAM pins.
- Only ``ir-record`` and ``ir-record-bad`` ran. The other own checks and
  ``make signoff`` were not run again.
