.. ------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ------------------------------------------------------------------

======================
Tanaro-CLS Run Table
======================

Every run of the flow that decided something is listed below, with the
commit of the scripts and RTL that it ran. Slacks are at SS in the
functional mode, from OpenROAD at the stage named, with the SDC's
derates and uncertainty. A dash marks a figure that the run did not
produce. Each run has a short record of its own in this folder, named in
the last column by the short form of its title: Trial synthesis and
first placement, Power grid for the strap feed, Early sign-off check,
Sign-off checks on the placed database, First clock tree and routing
attempt, Sign-off checks on the first routed trial, the first, second
and third full passes, the release runs of 1.0, 1.1, 1.2 and 1.3, Static
drop with unbridged SRAMs, and Extraction correlation with the
sign-off.

=======  ========  ============  ========  ======  =====  ========  ======  =====  =======================
Run      Commit    Stage         WNS (ps)  TNS     Hold   Overflow  Cells   DRC    Record
=======  ========  ============  ========  ======  =====  ========  ======  =====  =======================
synth-1  64cbb6a   synthesis     -         -       -      -         33,882  -      Trial synthesis
place-1  68403e6   placement     +138.7    0       -7.6   -         35,707  -      Trial synthesis
ir-1     68403e6   IR estimate   -         -       -      -         -       -      Power grid
ir-2     51ae443   IR estimate   -         -       -      -         -       -      Power grid
grt-2    51ae443   global route  -         -       -      0         35,823  -      Power grid
early-1  68403e6   early check   -         -       -      -         -       -      Early check
early-2  7d5f36b   early check   -         -       -      -         -       -      Early check
trial-1  28492ad   netlist       -         -       -      -         35,823  -      Placed checks
cts-1    68403e6   clock tree    +26.9     0       +9.8   -         -       -      First routing
grt-1    68403e6   global route  +15.3     0       +8.0   459       -       -      First routing
drt-1    68403e6   detail route  +29.9     0       -10.9  -         44,006  0      First routing
trial-2  70a3940   sign-off      +42.7     0       -77.5  -         44,006  0      Routed trial
place-2  812c321   placement     +138.7    0       -      -         35,882  -      First pass
cts-2    812c321   clock tree    +47.9     0       +7.4   -         -       -      First pass
grt-3    812c321   global route  +24.3     0       +7.1   1,874     -       -      First pass
drt-2    812c321   detail route  +37.8     0       +1.0   -         45,890  0      First pass
eco-1    2ca7e7f   ECO           -         -       -      -         -       10116  First pass
eco-2    51a1d55   ECO           -         -       -      -         -       -      First pass
eco-3    e5a03fd   ECO           -         -       -      -         -       -      First pass
eco-4    473da5c   ECO           -         -       -      -         -       -      First pass
eco-5    8e164dd   ECO           -         -       -      -         -       -      First pass
pass-1   078e41c   sign-off      +45.9     0       -23.8  -         45,890  0      First pass
eco-6    fe7d8a2+  ECO           -         -       -      -         -       -      Second pass
eco-7    5763b35   ECO           -         -       -      -         -       -      Second pass
eco-8    5763b35   ECO           -         -       -      -         -       -      Second pass
eco-9    3f12b6c   ECO           -         -       -      -         -       -      Second pass
eco-10   18a41f7   ECO           +38.1     0       -7.4   -         45,988  0      Second pass
pass-2   a2820f7   sign-off      +46.0     0       -20.0  -         45,988  0      Second pass
ir-3     16086f4+  IR record     -         -       -      -         -       -      Power grid
ir-4     16086f4+  IR record     -         -       -      -         -       -      Power grid
scan-1   16086f4   clock tree    +47.9     0       +7.4   -         -       -      Third pass
scan-3   16086f4+  clock tree    +52.9     0       +7.4   -         -       -      Third pass
cts-3    506b117+  clock tree    +25.0     0       +6.7   -         -       -      Third pass
cts-4    c1f2685+  clock tree    +25.0     0       +7.4   -         -       -      Third pass
grt-4    c1f2685+  global route  -         -       -      1,998     -       -      Third pass
eco-11   c1f2685+  ECO           +37.1     0       -4.1   -         -       0      Third pass
eco-12   c1f2685+  ECO           +38.0     0       +5.4   -         -       0      Third pass
grt-5    0309b8a   global route  -         -       -      -         -       -      Third pass
grt-6    0309b8a+  global route  -         -       -      -         -       -      Third pass
cts-6    bb6edeb   clock tree    +1.3      0       +7.4   -         -       -      Third pass
cts-7    ca39782   clock tree    +1.3      0       +7.4   -         -       -      Third pass
grt-8    ca39782   global route  +8.5      0       +1.8   1,873     -       -      Third pass
drt-3    ca39782   detail route  +8.4      0       -1.3   -         40,244  0      Third pass
eco-13   104193d   ECO           +8.4      0       -1.9   -         40,302  0      Third pass
eco-14   104193d   ECO           +8.3      0       +6.8   -         40,723  0      Third pass
pass-3   3d50115   sign-off      +14.7     0       +6.8   -         40,723  0      Third pass
eco-15   7e55c2f   ECO           +8.2      0       +6.8   -         40,831  0      Third pass
pass-3b  c19db8b   sign-off      -         -       -      -         40,831  -      Third pass
cts-8    b036d75   clock tree    -0.4      -0.4    +7.4   -         -       -      Release 1.0
grt-9    b036d75   global route  +10.4     0       +7.1   2,005     -       -      Release 1.0
drt-4    b036d75   detail route  +1.4      0       +3.0   -         40,319  0      Release 1.0
eco-16   b036d75   ECO           +2.3      0       -42.7  -         40,391  0      Release 1.0
eco-17   b036d75   ECO           +2.3      0       +6.8   -         40,797  0      Release 1.0
rel-1    b036d75   sign-off      +10.3     0       +6.8   -         40,797  0      Release 1.0
rel-2    121157a   sign-off      +10.3     0       +6.8   -         40,797  0      Release 1.0
eco-18   121157a+  ECO           +2.5      0       -7.5   -         40,391  0      Release 1.0
eco-19   121157a+  ECO           +2.5      0       +6.8   -         40,707  0      Release 1.0
eco-20   ba08027   ECO           +2.5      0       -7.5   -         40,391  0      Release 1.1
eco-21   ba08027   ECO           +2.5      0       +6.8   -         40,707  0      Release 1.1
rel-3    ba08027   sign-off      +10.5     0       +6.8   -         40,707  0      Release 1.1
corr-1   ba08027   sign-off      +2.5      0       +6.8   -         40,707  -      Correlation
corr-2   ba08027+  sign-off      +2.5      0       +6.8   -         40,707  -      Correlation
corr-3   ba08027+  sign-off      -         -       -      -         -       -      Correlation
ir-5     911adeb+  IR record     -         -       -      -         -       -      Unbridged IR
ir-6     911adeb+  IR record     -         -       -      -         -       -      Unbridged IR
ir-7     911adeb+  IR record     -         -       -      -         -       -      Unbridged IR
ir-8     911adeb+  IR record     -         -       -      -         -       -      Unbridged IR
ir-9     16aa732+  IR record     -         -       -      -         -       -      Unbridged IR
ir-10    16aa732+  IR record     -         -       -      -         -       -      Unbridged IR
ir-11    16aa732+  IR record     -         -       -      -         -       -      Unbridged IR
ir-12    16aa732+  IR record     -         -       -      -         -       -      Unbridged IR
cts-9    63e7a73   clock tree    +54.1     0       +7.4   -         -       -      Release 1.2
grt-10   63e7a73   global route  +49.6     0       +7.1   2,033     -       -      Release 1.2
drt-5    63e7a73   detail route  +32.6     0       +0.2   -         40,257  0      Release 1.2
eco-22   63e7a73   ECO           -385.7    -1065   -0.1   -         40,329  0      Release 1.2
eco-23   b66e292   ECO           -509.1    -1321   +6.6   -         40,740  0      Release 1.2
cong-1   911adeb+  placement     -         -       -      -         -       -      Release 1.2
cong-2   911adeb+  global route  -         -       -      1,470     -       -      Release 1.2
cong-3   911adeb+  global route  -         -       -      2,218     -       -      Release 1.2
cong-4   911adeb+  global route  -         -       -      1,791     -       -      Release 1.2
cong-5   911adeb+  global route  -         -       -      1,797     -       -      Release 1.2
grt-11   63e7a73+  global route  -         -       -      3,136     -       -      Release 1.2
grt-12   ecb8991   global route  -         -       -      2,171     -       -      Release 1.2
rel-4    ecb8991   clock tree    +39.8     0       +7.0   2,171     -       -      Release 1.2
cts-10   b66e292   clock tree    +39.8     0       +7.0   -         -       -      Release 1.2
grt-13   b66e292   global route  +22.5     0       +6.9   2,171     -       -      Release 1.2
drt-6    b66e292   detail route  +26.8     0       +4.3   -         40,959  0      Release 1.2
eco-24   b66e292   ECO           +39.8     0       +6.6   -         40,980  0      Release 1.2
eco-25   b66e292   ECO           +40.0     0       +6.6   -         41,271  0      Release 1.2
rel-5    b66e292   sign-off      +40.0     0       +6.6   -         41,271  0      Release 1.2
eco-26   b66e292+  ECO           +40.0     0       +5.8   -         41,333  0      Release 1.2
eco-27   d8c59d5   ECO           +40.0     0       +6.6   -         41,367  0      Release 1.2
eco-28   7fb5f52+  ECO           +40.0     0       +6.6   -         41,367  0      Release 1.2
eco-29   d237bf9   ECO           +51.7     0       +6.6   -         41,371  0      Release 1.2
rel-6    d237bf9   sign-off      +51.7     0       +6.6   2,171     41,371  0      Release 1.2
synth-7  7d6a241   synthesis     -         -       -      -         34,482  -      Release 1.3
cts-11   7d6a241   clock tree    +51.4     0       +7.0   -         -       -      Release 1.3
grt-14   7d6a241   global route  +29.1     0       +7.2   1,850     -       -      Release 1.3
drt-7    7d6a241   detail route  -         -       -      -         -       3      Release 1.3
drt-8    294e5e8   detail route  -         -       -      -         -       1      Release 1.3
drt-9    fcb4188   detail route  +44.6     0       +5.4   -         41,609  0      Release 1.3
eco-30   fcb4188   ECO           +37.1     0       +7.0   -         41,648  0      Release 1.3
eco-31   280f684   ECO           +37.4     0       +7.0   -         41,938  0      Release 1.3
rel-7    280f684   sign-off      +37.4     0       +7.0   1,850     41,938  0      Release 1.3
rep-1    7b42eee   detail route  +44.6     0       +5.4   1,850     41,609  0      Release 1.3
rel-8    7b42eee   sign-off      +37.4     0       +7.0   1,850     41,938  0      Release 1.3
=======  ========  ============  ========  ======  =====  ========  ======  =====  =======================

Cells are placed standard-cell instances without taps, fill and decap,
and the 24 macros are not counted. The synthesis row counts the mapped
netlist, which holds 33,906 instances with the macros. Taps add 10,043
cells in the floorplan of the first grid (place-1, drt-1 and trial-2)
and 9,978 in every later floorplan, so rel-3 has 50,685 cells with taps.
The counts were taken again by master from each run's synthesized
netlist, database or sign-off report, all of which can still be read.
grt-2 routed a placement on the widened grid of ir-2, not place-1's,
and trial-1's checks read that same placement, so both rows give its
cells. The other clock-tree and global-route rows give no count.

The hold figure of place-1 is before any hold repair, with ideal clocks.
Runs cts-1 to drt-1 ran the front end of commit 68403e6 with back-end
scripts that were committed only later, in the state recorded with them.

Runs place-2 to drt-2 are the stages of pass-1 in a clean clone of
812c321; eco-1 to eco-5 ran the ECO scripts of the commits named on
drt-2's database, and none routed clean (eco-2 to eco-5 were stopped by
hand after DRT-1231 stops on the same pin). pass-1's sign-off ran on drt-2's database at 078e41c.
The hold figure of pass-1 is the sign-off's worst over both modes (in
shift at SS); its functional hold is +1.0 ps at FF.

eco-6 to eco-9 ran on copies of drt-2's database and were stopped by
hand (fe7d8a2+ is fe7d8a2 with the placed ECO written, uncommitted;
eco-8 and eco-9 ran on seven threads). eco-10 is the ECO of pass-2, in a
clean clone whose stages before the ECO gave a finished route
byte-identical to drt-2's; its slacks are OpenROAD's at both corners
after extraction. pass-2's sign-off ran on eco-10's database at
a2820f7; its functional hold is -7.1 ps at FF.

ir-3 and ir-4 ran the IR record on pass-2's hand-off (16086f4+ is
16086f4 with the record's fixes, uncommitted). scan-1 and scan-3 ran
the clock-tree stage on pass-2's placement without and with the scan
reordering, cts-3 and cts-4 with the tree slew repair, and grt-4 the
global route of cts-4. eco-11 and eco-12 ran the new ECO rounds on
pass-2's finished route and first ECO round, and their slacks are
OpenROAD's after extraction. grt-5 stopped and grt-6 crashed in the
slew repair after global routing, and neither wrote a database. cts-6
was stopped after its global route. cts-7 to pass-3 are the stages of
pass-3, whose placement is byte-identical to pass-2's. The hold figure
of pass-3 is the sign-off's worst over both modes and all corners.
eco-15 ran the second ECO round again with a shift-mode design-rule
repair (commit 7e55c2f, after a stop at 625a6f8), and pass-3b's sign-off
at c19db8b on it was
stopped after lvs and parasitics had failed on four unrouted nets; the
change was then taken out.

cts-8 to rel-1 are the stages and sign-off of rel-1, a fresh clone of
b036d75 built by one ``make signoff``. rel-2 is the release run, the same
command in a fresh clone of 121157a. Its stages are those of rel-1
(the databases of the clock tree, the finished route and the second
ECO round are byte-identical, and the SPEF equal but for its date line), and its sign-off passed where
rel-1's failed on the stale electrical row of the pending list. The
hold figure of rel-1 and rel-2 is the sign-off's worst over both modes
and all corners.
eco-18 and eco-19 ran both ECO rounds again on a copy of rel-1's
finished route, with the tree repair fix of the commit that follows the
release commit (121157a+ is 121157a with that fix, uncommitted at the
time); their slacks are OpenROAD's after extraction.

rel-3 is the release run of 1.1, one ``make signoff THREADS=8`` in a
fresh clone of ba08027 with an empty ``build/``. Its databases up to
the finished route are byte-identical to rel-2's (cts-8, grt-9 and
drt-4 give its stage figures), and its ECO rounds eco-20 and eco-21
wrote databases byte-identical to eco-18's and eco-19's. Their slacks
are OpenROAD's after extraction; the hold figure of rel-3 is the
sign-off's worst over both modes and all corners.

corr-1 to corr-3 read rel-3's hand-off again: corr-1 in OpenSTA with
each of the two SPEFs, corr-2 and corr-3 in the sign-off's timing, and
power and IR groups with the seven-layer extraction rules named in the
configuration (ba08027+ is ba08027 with that change). ir-5 to ir-12
are the own IR record on rel-3's hand-off with unbridged SRAM pins, at
911adeb and 16aa732 with the record's changes in the working tree
(ir-5 stopped in the solver, ir-7 and ir-8 scale the M5 sheet
resistance, and ir-9 to ir-12 widen the M5 straps on copies of the
database). cong-1 to cong-5 ran the flow from the floorplan to the
first global route with the floorplan changes named in the Release runs
of 1.2, section 4, in the working tree of 911adeb (cong-1 stopped at
placement); grt-11 and grt-12 did the same with M5 straps of 0.696 um
everywhere on rel-3's floorplan and with the release floorplan and grid.
Their overflow is the first global route's.

cts-9 to eco-22 are the stages of trial-3, a fresh clone of 63e7a73,
which was stopped in its second ECO round. eco-23 is that round run
again on eco-22's database with the second round of b66e292. rel-4, a
fresh clone of ecb8991, stopped in the repair after global routing;
its row gives the clock tree's slacks and the first global route's
overflow. rel-5 is the release run of 1.2, one ``make signoff
THREADS=8`` in a fresh clone of b66e292 with an empty ``build/``, whose
stages are cts-10 to eco-25. eco-26 ran its second ECO round again on
a copy of eco-24's database with the early port registers and the slew
repair of the Release runs of 1.2, section 7 (b66e292+ is b66e292 with
that change, uncommitted at the time), and eco-27 the same with the
round of d8c59d5, which takes the SDC's mean. eco-28 and eco-29 ran the
second round again on the same copy: eco-28 with the slew guard of
d237bf9 alone (7fb5f52+ is 7fb5f52 with the guard, uncommitted at the
time), eco-29 with the whole round of d237bf9, which adds the clock
buffers of the loop endpoints. rel-6 is the release run of 1.2, one ``make
signoff THREADS=8`` in a fresh clone of d237bf9 with an empty
``build/``. Its stages up to the first ECO round gave the same
netlists, DEF, reports and parasitics as rel-5's (cts-10 to eco-24), and
its second round the same as eco-29, so they have no rows of their own.

synth-7 to eco-31 are the stages of rel-7, the development run of 1.3,
one clone in which ``make signoff THREADS=8`` ran three times: at 7d6a241
on an empty ``build/`` (synth-7 to drt-7, stopped by the three
violations of drt-7), at fcb4188 (global route again, drt-9 and eco-30,
stopped in the second ECO round) and at 280f684 (eco-31, the views, the
sign-off and the own checks). drt-8 ran the detailed route stage of
294e5e8, with its repair rounds but without the SRAM edge bands, on
grt-14's database in a scratch folder; it left one violation, and its
first round put it back. A detailed route on drt-7's database with the
named nets' wires taken out, run in a session of its own, started at
about 1,900 violations and was stopped. The global route of fcb4188
gave grt-14's overflow again, and drt-9's row gives the finished route's slacks.

rep-1 is ``make finish THREADS=8`` in a fresh clone of the release commit
7b42eee with an empty ``build/``. Its synthesized netlist and its
finished route's DEF and netlist equal rel-7's (drt-9). rel-8, the
release run of 1.3, is one ``make signoff THREADS=8`` in a fresh clone
of the same commit with an empty ``build/``. Every stage of it gave the
netlists, DEF, reports and views of rel-7's (synth-7 to eco-31, with
drt-9 for the detailed route), so its stages have no rows of their own;
its sign-off gave SIGNOFF PASS and its own checks passed.
