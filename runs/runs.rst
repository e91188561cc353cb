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
produce. Each run has a short record of its own in this folder.

=======  ========  ============  ========  ====  =====  ========  ======  =====  =======================
Run      Commit    Stage         WNS (ps)  TNS   Hold   Overflow  Cells   DRC    Record
=======  ========  ============  ========  ====  =====  ========  ======  =====  =======================
synth-1  64cbb6a   synthesis     -         -     -      -         33,882  -      ``trial_synthesis.rst``
place-1  68403e6   placement     +138.7    0     -7.6   -         35,707  -      ``trial_synthesis.rst``
ir-1     68403e6   IR estimate   -         -     -      -         -       -      ``ir_grid.rst``
ir-2     51ae443   IR estimate   -         -     -      -         -       -      ``ir_grid.rst``
grt-2    51ae443   global route  -         -     -      0         35,823  -      ``ir_grid.rst``
early-1  68403e6   early check   -         -     -      -         -       -      ``early_check.rst``
early-2  7d5f36b   early check   -         -     -      -         -       -      ``early_check.rst``
trial-1  28492ad   netlist       -         -     -      -         35,823  -      ``trial_checks.rst``
cts-1    68403e6   clock tree    +26.9     0     +9.8   -         -       -      ``backend_first.rst``
grt-1    68403e6   global route  +15.3     0     +8.0   459       -       -      ``backend_first.rst``
drt-1    68403e6   detail route  +29.9     0     -10.9  -         44,006  0      ``backend_first.rst``
trial-2  70a3940   sign-off      +42.7     0     -77.5  -         44,006  0      ``trial_routed.rst``
place-2  812c321   placement     +138.7    0     -      -         35,882  -      ``first_pass.rst``
cts-2    812c321   clock tree    +47.9     0     +7.4   -         -       -      ``first_pass.rst``
grt-3    812c321   global route  +24.3     0     +7.1   1,874     -       -      ``first_pass.rst``
drt-2    812c321   detail route  +37.8     0     +1.0   -         45,890  0      ``first_pass.rst``
eco-1    2ca7e7f   ECO           -         -     -      -         -       10116  ``first_pass.rst``
eco-2    51a1d55   ECO           -         -     -      -         -       -      ``first_pass.rst``
eco-3    e5a03fd   ECO           -         -     -      -         -       -      ``first_pass.rst``
eco-4    473da5c   ECO           -         -     -      -         -       -      ``first_pass.rst``
eco-5    8e164dd   ECO           -         -     -      -         -       -      ``first_pass.rst``
pass-1   078e41c   sign-off      +45.9     0     -23.8  -         45,890  0      ``first_pass.rst``
eco-6    fe7d8a2+  ECO           -         -     -      -         -       -      ``second_pass.rst``
eco-7    5763b35   ECO           -         -     -      -         -       -      ``second_pass.rst``
eco-8    5763b35   ECO           -         -     -      -         -       -      ``second_pass.rst``
eco-9    3f12b6c   ECO           -         -     -      -         -       -      ``second_pass.rst``
eco-10   18a41f7   ECO           +38.1     0     -7.4   -         45,988  0      ``second_pass.rst``
pass-2   a2820f7   sign-off      +46.0     0     -20.0  -         45,988  0      ``second_pass.rst``
ir-3     16086f4+  IR record     -         -     -      -         -       -      ``ir_grid.rst``
ir-4     16086f4+  IR record     -         -     -      -         -       -      ``ir_grid.rst``
scan-1   16086f4   clock tree    +47.9     0     +7.4   -         -       -      ``third_pass.rst``
scan-3   16086f4+  clock tree    +52.9     0     +7.4   -         -       -      ``third_pass.rst``
cts-3    506b117+  clock tree    +25.0     0     +6.7   -         -       -      ``third_pass.rst``
cts-4    c1f2685+  clock tree    +25.0     0     +7.4   -         -       -      ``third_pass.rst``
grt-4    c1f2685+  global route  -         -     -      1,998     -       -      ``third_pass.rst``
eco-11   c1f2685+  ECO           +37.1     0     -4.1   -         -       0      ``third_pass.rst``
eco-12   c1f2685+  ECO           +38.0     0     +5.4   -         -       0      ``third_pass.rst``
grt-5    0309b8a   global route  -         -     -      -         -       -      ``third_pass.rst``
grt-6    0309b8a+  global route  -         -     -      -         -       -      ``third_pass.rst``
cts-6    bb6edeb   clock tree    +1.3      0     +7.4   -         -       -      ``third_pass.rst``
cts-7    ca39782   clock tree    +1.3      0     +7.4   -         -       -      ``third_pass.rst``
grt-8    ca39782   global route  +8.5      0     +1.8   1,873     -       -      ``third_pass.rst``
drt-3    ca39782   detail route  +8.4      0     -1.3   -         40,244  0      ``third_pass.rst``
eco-13   104193d   ECO           +8.4      0     -1.9   -         40,302  0      ``third_pass.rst``
eco-14   104193d   ECO           +8.3      0     +6.8   -         40,723  0      ``third_pass.rst``
pass-3   3d50115   sign-off      +14.7     0     +6.8   -         40,723  0      ``third_pass.rst``
eco-15   7e55c2f   ECO           +8.2      0     +6.8   -         40,831  0      ``third_pass.rst``
pass-3b  c19db8b   sign-off      -         -     -      -         40,831  -      ``third_pass.rst``
cts-8    b036d75   clock tree    -0.4      -0.4  +7.4   -         -       -      ``release_1_0.rst``
grt-9    b036d75   global route  +10.4     0     +7.1   2,005     -       -      ``release_1_0.rst``
drt-4    b036d75   detail route  +1.4      0     +3.0   -         40,319  0      ``release_1_0.rst``
eco-16   b036d75   ECO           +2.3      0     -42.7  -         40,391  0      ``release_1_0.rst``
eco-17   b036d75   ECO           +2.3      0     +6.8   -         40,797  0      ``release_1_0.rst``
rel-1    b036d75   sign-off      +10.3     0     +6.8   -         40,797  0      ``release_1_0.rst``
rel-2    121157a   sign-off      +10.3     0     +6.8   -         40,797  0      ``release_1_0.rst``
eco-18   121157a+  ECO           +2.5      0     -7.5   -         40,391  0      ``release_1_0.rst``
eco-19   121157a+  ECO           +2.5      0     +6.8   -         40,707  0      ``release_1_0.rst``
eco-20   ba08027   ECO           +2.5      0     -7.5   -         40,391  0      ``release_1_1.rst``
eco-21   ba08027   ECO           +2.5      0     +6.8   -         40,707  0      ``release_1_1.rst``
rel-3    ba08027   sign-off      +10.5     0     +6.8   -         40,707  0      ``release_1_1.rst``
=======  ========  ============  ========  ====  =====  ========  ======  =====  =======================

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
