.. ------------------------------------------------------------------
.. ir_grid.rst : record of the power grid sizing for the strap-end feed
.. ------------------------------------------------------------------

=============================
Power grid for the strap feed
=============================

The signed-off feed is the M7 strap ends at the north and south edges
(design review case S4). Runs ir-1 and ir-2 estimated the static drop at
floorplan with ``analyze_power_grid``, SRAM power as specified (1.5 mW
per node SRAM, 3 mW per rule SRAM) and an estimate of 25.0 mW (SS) and
28.2 mW (TT) for the standard cells from Liberty with default activity
and no clock tree. These cell figures are estimates.

1. Cause
========

Run ir-1 had an M7 strap of 0.288 um in every 12-track period, VDD and
VSS alternating, 0.216 um M5 straps and 0.288 um M6 straps. The flow's
report read:

::

    model       corner net     drop_mv drop_pct    limit
    strap_ends  SS     VDD       25.95     4.12   missed
    strap_ends  SS     VSS       26.16     4.15   missed
    strap_ends  TT     VDD       24.09     3.44   missed

M7 has no room for more straps, since every period already holds one
and the reserved tracks take a third of the layer. The other layer that
runs north to south is M5, so the M5 straps carry most of the current.

2. Fix
======

The M5 straps were widened in steps from 0.216 um on this floorplan,
with the figures below from a scratch script that reads about 4.5% below
the flow's report (SS, VDD).

=============  =========
M5 width (um)  Drop (%)
=============  =========
0.216          3.94
0.312          3.63
0.504          3.10
0.600          2.69
=============  =========

Run ir-2 took 0.6 um M5 straps every 2.16 um per net, with at most two
via columns from M2 to M5 so that M3 and M4 beside the straps stay free.
The south band's macro row was also moved to the south edge, which cut
the drop by about 18% before the widening.

=========  =======  ===========  ===========
Run        Corner   VDD (%)      VSS (%)
=========  =======  ===========  ===========
ir-1       SS       4.12         4.15
ir-1       TT       3.44         3.46
ir-2       SS       2.88         2.93
ir-2       TT       2.40         2.45
=========  =======  ===========  ===========

With the bump feed of the plan, for comparison only, ir-2 reads 0.87%
and 1.36% at SS.

3. Cost and open points
=======================

Power now takes about 69% of the M5 tracks. Global routing of the placed
design (grt-2) still converged to no overflow, in 4.5 minutes against 2.0
with the narrow straps, and the wirelength grew from 706k to 748k um.
Detailed routing with this grid has not been run. The SS margin is about
0.1 points, and the clock tree will add power, so the estimate may be
missed once the real activity is known.

4. Own IR record against the sign-off (ir-3, ir-4)
==================================================

On the pass-2 database (the ECO result handed off), sign-off run pass-2
read 2.29% on VDD and 2.35% on VSS at 127.7 mW, while ``ir_record.tcl``
in the same run's own checks read 12.25% and 12.33% at 66.4 mW. Runs
ir-3 and ir-4 ran the script on that database at commit 16086f4 with
the changes below in the working tree, and were compared with the
segment and pin files that sign-off run pass-2 wrote.

4.1 Resistance per square
-------------------------

Both set the same values on the layers, the kit's RC table at minimum
width: M1 1.268, M5 0.463, M6 0.380 and M7 0.401 ohm per square, and
17.2, 11.8 and 8.2 ohm per cut on V1 to V3, V4 and V5, and V6. The
sign-off writes voltages only at instance pins, so a square can be read
directly from its files on M1 alone, where both ends of a rail segment
are cell pins. On M5 and M7 the split of the current between the two
layers, where they run in parallel, gives the ratio of their squares.

=============================================  ============  ============
Figure from the sign-off's files (VDD)         Sign-off      Kit
=============================================  ============  ============
M1, median of 2,284 rail segments              1.272 ohm/sq  1.268 ohm/sq
M7 current over M5 current, across y = 60 um   0.771         0.781
same, across y = 90 um                         0.745         0.781
same, across y = 175 um                        0.774         0.781
=============================================  ============  ============

The M1 figures spread from 1.15 to 1.43 (10th to 90th percentile)
because the pin voltages are written to 1 uV. The kit's split is
(186 x 0.288 / 0.401) / (132 x 0.600 / 0.463). Run ir-4, which sets the
kit's values itself, gives the sign-off's voltage at all 182,226 pins of
each rail within 0.14 mV (median 0.06 mV). The sign-off's resistances
are the kit's, and the fault was in the script.

4.2 Cause
---------

The script fed each strap end over a square of the strap's width
(0.288 um). The solver maps a feed only onto its own nodes inside the
feed's shape, and it keeps M7 nodes 0.64 um apart. The last node of every
strap lies at y = 239.68 um, 0.35 um inside the north edge, so the north
feeds held no node and fed nothing, without a message. Every strap was
fed from the south alone, and the own check's drop grew from 18 mV near
the south edge to 86 mV near the north edge.

The script also read Liberty for its activity path and then set each
instance's power. With Liberty loaded, the solver adds the power that
was set to the power that it computes from Liberty, instead of replacing
it, and its report shows only the power that was set. In ir-3, with the
north feed mended, the feeds carried 321.4 mA on VDD for a load of
182.4 mA. The sign-off reads no Liberty in its IR session.

The script's 66.4 mW replaced each SRAM's Liberty power (61.2 mW in all)
by the specification's (54.0 mW), while the sign-off adds the
specification's figure to the macro's own. The probe of pass-2, which
scaled the metal resistance by 0.1, lowered any resistive drop alike and
did not point at the sheet resistance.

4.3 Fix
-------

- Each end feed covers the last 0.7 um of its strap, more than one node
  pitch, and each bump feed covers the whole width of every strap whose
  centre line runs under the pad.
- After each solve, the script reads the solver's segment file. It
  fails when a feed holds no node, and when the current that leaves the
  feeds differs from the load's by more than 2%.
- No Liberty is read. The power is the sign-off's instance power table,
  with the specification's SRAM power added to each macro, so the record
  fails without the table.
- The bad input doubles every load (``LOAD_SCALE=2``) in place of the
  SRAM power scaled by 20.

The table below compares the script with the sign-off on the pass-2
database, with the strap-end feed.

=================================  ========  ============  =======  =======
Run                                Power     Feed current  VDD      VSS
=================================  ========  ============  =======  =======
own check of pass-2 (before)       66.4 mW   not written   12.25%   12.33%
ir-3, north feed mended            127.7 mW  321.4 mA      4.36%    not run
ir-4, after                        127.7 mW  182.4 mA      2.28%    2.34%
sign-off, run pass-2               127.7 mW  182.4 mA      2.29%    2.35%
=================================  ========  ============  =======  =======

The VDD feed current of ir-4 divides into 84.5 mA south and 97.9 mA
north, against 84.3 and 98.1 mA in the sign-off's file. Run ir-4 reads:

::

    ir_record: total power: 127.7 mW, every load scaled by 1.0
    rail   feed                             points  feed_mA   drop_mV    drop
    VDD    M7 strap ends, north and south      372    182.4     15.98   2.28%
    VDD    bump pads, 50 um arrays             315    182.4      4.70   0.67%
    VSS    M7 strap ends, north and south      372    182.4     16.37   2.34%
    VSS    bump pads, 50 um arrays             208    182.4     12.43   1.78%
    ir_record: PASS: both rails within 3% with ends feeds

4.4 Bad inputs
--------------

``make -f signoff/checks.mk ir-record-bad`` on the same database
(ir-4-bad) fails as it must:

::

    ir_record: total power: 255.4 mW, every load scaled by 2
    VDD    M7 strap ends, north and south      372    364.8     31.96   4.57%
    VSS    M7 strap ends, north and south      372    364.8     32.75   4.68%
    ir_record: FAIL: VDD drops 4.57% with ends feeds, limit 3%
    ir_record: FAIL: VSS drops 4.68% with ends feeds, limit 3%

Each new guard was seen to fail once on a copy of the script. With the
end feed of 0.288 um, the run stopped after the first solve:

::

    ir_record: ERROR: 186 of 372 feeds hold no solver node (.../VDD_ends)

With the Liberty files read again (and no SDC, so the solver's own
Liberty power had no clock to go by), it stopped in the same place:

::

    ir_record: ERROR: the feeds carry 4447.9 mA, the loads draw 182.4 mA (.../VDD_ends)

4.5 Not checked
---------------

- ir-3 stopped on its VDD bump case, whose feeds were then cut to the
  pad's edge and partly held no node, so its VSS figure is missing.
- The drop without the SRAMs bridging the grid (section 8.1 of the
  specification) was not solved in two dimensions. The ladder of that
  section, a scratch calculation not kept here, puts it at 2.65%.
- Only ``ir-record`` and ``ir-record-bad`` ran. ``make signoff`` and
  the other own checks were not run again after the change.
