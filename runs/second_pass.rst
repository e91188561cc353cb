.. ------------------------------------------------------------------
.. second_pass.rst : record of the second full pass, with the ECO
.. ------------------------------------------------------------------

=============================================
Second full pass to GDS, with the ECO (pass-2)
=============================================

Run pass-2 is ``make signoff`` in a fresh clone with an empty
``build/``, eight threads, started at commit 5763b35. The ECO stage was
changed four times while the run went on (commits c8781f3, 3f12b6c,
c5bca07 and 18a41f7, section 3), and each time the clone was pulled and
make started again. Every stage before the ECO found its inputs
unchanged and was kept, and the finished route (``6_final.odb``) is
byte-identical to pass-1's, so the stages up to it are those recorded
in ``first_pass.rst``. The last start ran ``make views`` and, once the
pending list had been brought up to the ECO result, ``make signoff``.

1. ECO attempts before this pass
================================

The ECO of pass-1 stopped on DRT-1231 in every attempt (eco-1 to eco-5,
``first_pass.rst``). The attempts that led to this pass are below (fe7d8a2+ is fe7d8a2
with the placed ECO written, uncommitted). eco-6 and
eco-7 ran on the working tree's copy of pass-1's finished route with
eight threads, eco-8 and eco-9 on a second copy with seven, so that
they could run beside the clean run.

=====  ========  ==============================================  =====================================
Run    Commit    Change                                          Outcome
=====  ========  ==============================================  =====================================
eco-6  fe7d8a2+  placed ECO written before the route              same stop as eco-5; trial routes on
                                                                  the placed ECO (section 2)
eco-7  5763b35   retry frees every net of the named cell          past 4 stops, stopped by hand in the
                                                                  5th route
eco-8  5763b35   far ``scan_en`` loads buffered again             same 4 stops, then a 5th in the 3rd
                                                                  iteration of a route that began with
                                                                  19,600 violations; stopped by hand
eco-9  3f12b6c   fill put back in place, each route attempt       the same 4 stops and the one of eco-8;
                 from the placed ECO in a session of its own      stopped by hand in the 6th attempt
=====  ========  ==============================================  =====================================

2. Cause and fix
================

On the placed ECO of eco-6, no cell within 3 um of the flop named by
the stop (``u_subset1.g_engine[3].u_engine.g_context[1].key_q[31]_reg``)
had changed, and its SE net, with 79 pins, had kept its wires. That
ruled out the abutting-cell cause assumed after eco-5. A trial route
that first freed the wires of the flop's five nets went past that pin
and stopped on the next one, the pin at which eco-1 had first stopped.

Every stop of eco-1 to eco-9 was on a pin whose net kept its wires: SE
pins of ``scan_en`` nets in four cases, a D pin in one. The pins were
the same from attempt to attempt, at seven threads and at eight, and
came in the same order (the fifth in the third iteration of a route):

::

    u_subset1.g_engine[3].u_engine.g_context[1].key_q[31]_reg/SE
    u_subset1.g_engine[0].u_engine.g_context[1].key_q[11]_reg/SE
    u_return_buffer.g_entry[15].data_q[19]_reg/SE
    u_return_buffer.g_entry[1].data_q[33]_reg/D
    u_subset0.g_engine[0].u_engine.g_context[2].key_q[116]_reg/SE

Why the router finds no access point on such a pin is not known. On the
finished route, the stored access point of the first pin is at the
right end of its M2 pin shape, while its net's wire meets the pin at
the left end. A scan of the whole finished route for pins whose stored
access point carries no wire or via of their net flagged 117,376 of
161,549 pins, so this does not single them out (the scan itself was not
checked further).

In eco-7 and eco-8 the retry ran in the same session, and a stopped
route left its partial wires in the database: eco-8's fifth route began
with 19,600 violations, and a new stop came in its third iteration. The
ECO stage is therefore split. ``eco.tcl`` repairs, legalizes and writes
the placed ECO, and ``eco_route.tcl`` routes it in a session of its own.
An attempt that stops appends the pin to ``7_eco_route.stops`` and
exits with status 3, and make starts the next attempt from the placed
ECO with every net of each named cell, and the small nets around it,
freed (up to 12 attempts). Since the same five pins stopped every
trial, they are an input of the stage (``flow/eco_stops.txt``) and are
freed from the first attempt on; a pin found anew is still added.

Fill that the legalized cells leave free is also put back where it was
(7,292 of the 7,423 fill cells taken out), since the kept wires were
routed beside it, and the remaining gaps get plain fillers in the
finish stage.

3. ECO of pass-2
================

The ECO of commit c5bca07 took 2 clock-pin buffers (3 pins over 55 ps
at SS), 3 port-register buffers (18 of 296 port registers more than
25 ps after the mean), 5 buffers for the 72 ``scan_en`` loads over
290 ps, and then design-rule, setup and hold repair: 98 cells added,
99 changed, 7,423 fill cells taken out and 7,292 put back, 2,136 nets
rerouted, 1,941 of them beside changed cells. Its first route attempt,
with 256 nets freed around the five known pins, met no stop and reached
0 violations in 17 iterations (41 minutes):

::

    9956 2046 1775 997 507 317 215 150 106 85 8 7 5 5 1 1 0

It then failed on writing the violation report, because the router's
arguments had been given in braces and the report path was not
substituted, so the routed database was not written. Commit 18a41f7
passes them as a list, and the whole ECO ran again:

the same repairs, and the first route attempt again met no stop and
ended with 0 violations and 0 antenna nets after the same 17
iterations. After extraction, OpenROAD reads setup +38.1 ps and hold
-7.4 ps at the two corners, with 45,988 cells without taps and fill
(eco-10).

The ECO's hold repair ran on the finished route's parasitics, with
estimates for the nets that it changed, and did not hold once they were
routed: the functional hold at FF went from +1.0 ps (pass-1) to -7.1 ps
on 7 endpoints. The shift-mode hold repair of the ECO found no hold
violation at its 8 ps margin, while the sign-off reads -20.0 ps at SS
on the ``scan_in[11]`` path (-23.8 ps in pass-1), so the ECO session
and the sign-off disagree on that path by at least 28 ps; why is not
found. A second ECO round on the extracted ECO result has not been
run.

4. Sign-off
===========

``signoff run signoff/tanaro_cls.toml --record`` on eco-10's hand-off,
both modes at SS, TT and FF, at commit a2820f7 (the pending list brought
up to the ECO result after a run of slack, clocks and electrical alone
on the same hand-off). The verdict is SIGNOFF OPEN: 27 checks pass,
slack is open, and frozen, antenna, rebuilt, levels, faults and record
are not applicable (record: 15 figures written to ``runs/signoff.csv``,
not compared). The whole run took about 20 minutes at ``-j 8``.

===========  ===================  ===============================================
Check        pass-1               pass-2
===========  ===================  ===============================================
slack        OPEN, 33 of 36       OPEN, 32 of 36: setup +46.0 ps (func SS); hold
                                  -7.1 ps (func FF, 7 endpoints); hold -20.0 ps in
                                  shift at SS (``scan_in[11]``), -13.0 ps TT,
                                  -7.5 ps FF on 8 endpoints
clocks       OPEN, 11 of 16       PASS, 16 of 16
electrical   OPEN, 7 of 13        PASS, 13 of 13
ir           PASS, 2.29% / 2.35%  PASS, 2.29% VDD, 2.35% VSS
power        PASS, 127.7 mW       PASS, 127.7 mW at TT
routing      PASS, 643,525 um     PASS, 642,462 um of wire
drc, lvs     PASS                 PASS
===========  ===================  ===============================================

Every other check passed in both passes.

5. Own checks
=============

``make own-checks`` on the same database and GDS, run by ``make
signoff``:

=============  ======  ===============================================================
Check          Result  Figure
=============  ======  ===============================================================
check-layers   pass    0 shapes above M7, 0 on reserved M7 tracks
track-use      pass    power 62.0% / 15.3% / 57.4% of M5 / M6 / M7, signal 4.1% /
                       9.5% / 0.6%, reserved 33.3% of M7 free
vt-mix         pass    SLVT 0%, LVT 82.07%, RVT 17.93%
utilization    pass
clock-report   FAIL    func SS: clock-tree pin slew up to 197.0 ps (limit 60 ps) on
                       213 pins, the worst at ``clkbuf_leaf_79_core_clk_regs/A``;
                       make stopped there, so the other modes and corners were not
                       run in this pass
ir-record      FAIL    12.25% VDD, 12.33% VSS with the strap-end feed at 66.4 mW
xcheck         pass
scan-shift     pass    16 chains shift 64 bits each
=============  ======  ===============================================================

The own IR record still disagrees with the sign-off's figure. On pass-1's
database, the same script with its metal resistances scaled by 0.1
read 1.42% on VDD with the strap-end feed, and with its via resistances
scaled by 0.1 it read 11.75%, so the gap lies in the metal sheet
resistance (1.27 ohm per square on M1 to 0.40 on M7, taken from the
platform's RC table at minimum width). Which value is right has not
been settled, and the sign-off's figure stands.

6. Not checked, and open
========================

- Hold is open in both modes (section 4). A second ECO round on the
  extracted ECO result, and the reason why the ECO session saw no
  shift-mode violation at ``scan_in[11]``, have not been worked.
- The cause of the DRT-1231 stops is not found; the ECO routes because
  the nets around the five known pins are freed.
- The own clock-report ran at func SS only in this pass, and the own
  checks' bad inputs (``own-checks-bad``) were not run again; they last
  ran in pass-1.
- eco-7 to eco-9 and the trial routes were stopped by hand and left no
  routed database.
