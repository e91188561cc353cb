.. ------------------------------------------------------------------
.. testbench.rst : self-checking top-level testbench of Tanaro-CLS
.. ------------------------------------------------------------------

==========================
Tanaro-CLS Testbench
==========================

The testbench ``tanaro_cls_tb`` drives the ports of one ``tanaro_cls``
instance, named ``dut``, with its default parameters, and checks every
output in every cycle against the Tanaro-CLS Interface Specification.
Expected results come from the reference model ``tcls_model_pkg``, which
classifies by linear search over the rule list, so tree walks and bucket
contents are checked against an independent answer. The bench was
written from the specification alone. It reads no signal inside the
design, overrides no parameter, uses no DPI and writes no file.

1. Structure
============

1.1 Processes
-------------

The bench is one module in ``tb/tanaro_cls_tb.sv`` and a package of
figures, frame builders and a random generator in ``tb/tcls_tb_pkg.sv``.
It runs the processes below.

=================  ===============================================================
Process            Function
=================  ===============================================================
clocks             ``core_clk`` at the period of ``+period_ns``, ``ring_clk`` at
                   10 ns with a start phase drawn from the seed
core side          drives ``key_*``, ``res_ready`` and ``scan_in`` a quarter period
                   after each ``core_clk`` edge, samples every core output three
                   quarters into the cycle, and checks them
ring side          drives ``ring_in_*`` a quarter period after each ``ring_clk``
                   edge, and checks each ``ring_out_*`` word against the input word
                   of the edge before
ring master        sends table writes as frames with hop count 0 and keeps the
                   master rules of section 3.4 of the specification
tests              set policies, load tables, apply resets and queue keys
watchdog           fails a run that exceeds its simulated-time limit
=================  ===============================================================

A run is chosen by ``+test=NAME`` and seeded by ``+seed=N``. Every run
starts with both resets at their minimum lengths, together or, in the
resets run, one after the other. It then loads its case through the ring
and waits until the last write is visible before it sends keys. The
random generator is the bench's own, so a run repeats exactly from its
seed.

1.2 Keys and expected results
-----------------------------

The keys of a run are those of its case (Tanaro-CLS Verification, section
3). Most runs add copies with one to three search-field bits flipped, and
twelve edge keys for every rule, which lie inside the rule except for one
port, set to an end of its range or to the value next to that end. A key
whose walk reads a node that was never written has no defined result and
is dropped. The handle of every key sent is replaced by a running count,
so a result that is lost, repeated or out of order shows as a wrong
handle. Where a step sends each key twelve times in consecutive slots,
every key passes every context of every engine.

The bench keeps the table contents that it has written and gives them
to the model after every change. The expected result of a key is fixed
when the key is accepted. A key must give the result of the new
contents when it is accepted more than 64 ``ring_clk`` cycles after the
edge at which the instance drives the status word of the last TAKEN
frame, and more than 64 cycles after the end of the last core reset.
After a ring reset this holds only once the frame that the master
resends has returned TAKEN. A key accepted earlier may give the result
of the contents before or after the change (section 3.5). Tests keep
such windows to
changes for which both answers are known: same-content rewrites, writes
to addresses that no walk reaches, new actions for a rule, and the switch
of one parent node.

1.3 Ring frames
---------------

Frames for other instances are sent between the frames of the master,
with hop counts of 1 to 63 and random content of 1 to 20 words, many of
them status-like values 0 to 3. The master inserts idle cycles inside
frames and drives random data, and in one run random ``sof``, while
``ring_in_valid`` is low. It resends a frame that returns BUSY or NONE or
is lost, sends a new frame only after the previous one returned TAKEN,
and after every ring reset resends the last frame returned TAKEN, in the
first cycle after the reset ends. A one-word frame for another instance
is sent at the edge on which the reset ends, and must be dropped.

2. Checks
=========

2.1 Core side
-------------

The core outputs are judged from the first cycle after the second
``core_clk`` edge of the first core reset, since their state before that
is undefined. From then on the rules below hold in every cycle.

=======================================================================  ========
Rule                                                                     Section
=======================================================================  ========
``scan_out`` is 0                                                        1.3
``key_ready`` does not change within a cycle when the inputs change      1.3
``res_data`` is 0 while ``res_valid`` is low                             1.3
``res_valid`` stays high and ``res_data`` unchanged until the transfer   1.3
every result matches the model, with the handle of the oldest key        2.2, 2.6
no result is offered with no key waiting                                 2.2
the first offer of a result is at edge ``max(k + 22, t + 1)``, for the   4.2
key accepted at edge ``k`` and the previous result taken at edge ``t``
no key is accepted while 32 results wait                                 4.1
no transfer after the second low edge of ``core_rst_n``, until the       5.1
edge after the second high edge
keys accepted up to that second edge are never answered                  5.1
a key offered in the first cycle after a core reset is accepted within   5.1
16 cycles
=======================================================================  ========

The latency rule holds under any result back-pressure, so it also finds a
result that never comes, in the cycle in which it is due.

2.2 Ring side
-------------

The ring outputs are judged from the third ``ring_clk`` edge of the
first ring reset. Each output word is compared with the input word of
the edge before, as the rules below require.

======================================================================  ========
Rule                                                                    Section
======================================================================  ========
``ring_out_sof`` and ``ring_out_data`` are 0 while ``ring_out_valid``   1.3
is low, and an idle input cycle gives an idle output cycle
every header is forwarded with its hop count less 1 modulo 64           3.2
every other word is forwarded unchanged, except the status word of a    3.2
frame with hop count 0
that status word is TAKEN or BUSY, and REJECTED for a reserved kind     3.1, 3.3
or subset, at word 6 for kinds 0 and 2 and word 18 for kinds 1 and 3
no BUSY for a frame started 48 cycles or more after the last TAKEN      3.3
frame, itself started 48 cycles or more after the TAKEN frame before
it, with the core out of reset for 48 cycles
no BUSY for the first frame after a ring reset                          3.3, 5.2
no word that arrives from the third low edge of ``ring_rst_n`` to the   5.2
second high edge is forwarded, nor any after it until a word with
``sof``
======================================================================  ========

Words that arrive at the first two low edges of a ring reset are checked
as at any other edge, so a status word among them must be TAKEN, BUSY or
REJECTED.

2.3 Tests
---------

Beyond the rules of every cycle, the tests check the points below.

- Writes that return TAKEN are written, and their content is read back
  by lookups: roots made malformed and restored, two writes to one word
  in a row, and new actions for rules held in several buckets.
- Frames that return BUSY, frames cut short by a new ``sof``, frames of
  reserved kinds or subsets, and frames cut by a ring reset are never
  written. Each of them carries a malformed root or a rule that matches
  every key, so a write would change many results. Frames of reserved
  kinds or subsets are sent only while both frame registers are free.
- With four engines and keys back to back, ``key_ready`` is low in
  exactly 4 cycles for each node write and 1 for each rule write. With
  three engines it is low in one cycle of every four, plus 3 for each
  node write and at most 1 for each rule write.
- In the workload run, exactly ``ENGINES_PER_SUBSET`` keys are accepted
  in every four cycles, and the largest latency is at most 24 cycles.
- The return buffer fills to exactly 32 results when they are not taken.
- Every bucket rewritten with its slots in a new order, and with a copy
  of one of its rules that can never win (a worse priority, or the same
  priority and a larger rule number), gives the same results
  (section 2.6).
- With one bucket holding up to four rules of a subset, the subset's root
  a leaf naming it and the other roots malformed, the edge keys of those
  rules give the model's results. This step goes through every rule of
  the case.
- Synthetic trees in each subset, written at free addresses with the root
  last, give the model's error bit for every key. Each cut has one child
  on the path of a chosen key and other children with the opposite
  outcome. The paths end in a leaf of an empty bucket, a fourth cut, or
  a malformed node of each kind, including a cut one bit past the end of
  every field. Ignored node bits are random.
- Frames returned TAKEN across both resets are written in every engine
  copy. For this step every root is a leaf to bucket 1, and slot 0 of
  buckets 1 and 2 holds a rule that matches every key at priority 10
  (rules 1 and 2 in subset 0), with the other slots invalid. Frame A
  moves the root of subset 0 to bucket 2. Frame B, a rule write with the
  valid bit 0 to an unused slot, is sent 32 ring cycles after A's status
  and is taken during the core reset. A ring reset 150 ring cycles after
  A's status clears B, which the master resends as the reset ends. Twelve
  keys in consecutive slots must then all give rule 2. In the first pass
  the core reset starts before A and lasts 6,000 cycles, and the keys
  follow 200 ring cycles after its release. The second pass sends them as
  soon as section 3.5 allows. The core reset is then shortened to 1,500
  cycles and started ``k`` core cycles after A's status word arrives, for
  every ``k`` from -4 to 26, with the keys 200 ring cycles after its
  release.

3. Runs
=======

The runs of ``design.json`` are listed below with the case that each
loads and the review findings (Tanaro-CLS Design Review) that each
covers. Every run is also given ``+period_ns=1.111``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 46 12

   * - Plusargs
     - Case
     - Contents
     - Findings
   * - ``+test=random +seed=1``
     - base
     - random key gaps and withdrawals, result back-pressure in random
       stretches, frames for other instances, same-content rewrites;
       then one bucket at a time, shuffled buckets, and every key twelve
       times
     -
   * - ``+test=writes +seed=2``
     - base
     - keys back to back with results always taken, 42 writes (same
       content, and unused addresses) between frames for others, and
       the count of ``key_ready`` low cycles
     - R1
   * - ``+test=frames +seed=3``
     - base
     - two writes to one word, each root malformed and restored, new
       actions back to back under traffic, 12 frames 48 cycles apart,
       frames during a 1 us core reset with a BUSY frame left unsent,
       frames cut short, reserved kinds and subsets, idle ``sof`` noise
     - R2, S3
   * - ``+test=write_reset +seed=4 +reset=core``
     - update_a, update_b
     - the whole update from A to B, then the root switch of update_b
       written 175 times, alternately to A2 and B, with a core reset
       started in each core cycle from 50 to 170 after the header and
       in every fifth to 440; after each write every key that tells A2
       from B is read four times in consecutive slots
     - R3, R6
   * - ``+test=priority +seed=5``
     - priority
     - every key, one bucket at a time, shuffled buckets, every key twelve
       times, then random keys
     - R7
   * - ``+test=resets +seed=6``
     - base
     - core reset alone and ring reset alone from power-up, then 18
       resets in mid-traffic (each alone, both together, and
       overlapping in both orders) at minimum length, each followed by
       a key and a frame in its first cycle, and twice a ring reset
       across the end of one frame and the start of the next
     - R8, S1, S5
   * - ``+test=deep +seed=7``
     - deep
     - every key, shuffled buckets, every key twelve times, 72 synthetic
       trees, then random keys; the error bit and hits beside it must
       occur
     -
   * - ``+test=workload +seed=8``
     - workload
     - one key per cycle with results always taken, and the figures
     - R9
   * - ``+test=full +seed=9``
     - base
     - results held back for 40 to 160 cycles at a time with keys
       offered in every cycle
     -
   * - ``+test=random +seed=10``
     - base
     - as the first run, with another seed
     -
   * - ``+test=write_reset +seed=11 +reset=ring``
     - update_a, update_b
     - as run 4, with a ring reset started in each ring cycle from 0 to
       48 after the header
     - S2
   * - ``+test=write_reset +seed=12 +reset=both``
     - update_a, update_b
     - as run 4, with both resets started together in every fifth core
       cycle from 50 to 440 after the header, then frames returned TAKEN
       across a core reset and a ring reset (section 2.3)
     - S2

The parent switch of update_b is its last node write. The bench takes
the state A2 as the table after the whole update with that one node as
it was in update_a, and the rule list of A2 as that of update_b in the
other subsets and that of update_a in the switched subset. The first
write of the sweep goes to A2, so A2 is checked after every second
write and the whole update B after the others.

The sweeps of runs 4, 11 and 12 reach 440 core cycles after the header,
which is 48 ring cycles. A write must be finished by then, since frames
48 cycles apart are never BUSY (section 3.3).

4. Figures
==========

The workload run prints the two figures below. The rate is taken over
2,000 cycles of steady state, and the latency over every key of the run.

==============================  ============  ============  =======
Figure                          4 engines     3 engines     Limit
==============================  ============  ============  =======
``FIGURE keys_per_kcycle``      1000          750           750
``FIGURE latency_cycles``       22            22            24
==============================  ============  ============  =======

Every result of every run was offered exactly 22 cycles after its key
was accepted whenever results were taken at once.

5. Results
==========

The bench was run on the RTL with Verilator 5.046, on one thread of the
build host. The runs of ``design.json`` gave the results below.

=========================================  ==========  ======  =======
Run                                        Simulated   Wall    Verdict
=========================================  ==========  ======  =======
``test=random,seed=1``                     244 us      1.2 s   pass
``test=writes,seed=2``                     66 us       0.4 s   pass
``test=frames,seed=3``                     112 us      0.6 s   pass
``test=write_reset,seed=4,reset=core``     185 us      0.9 s   pass
``test=priority,seed=5``                   72 us       0.3 s   pass
``test=resets,seed=6``                     72 us       0.3 s   pass
``test=deep,seed=7``                       210 us      1.0 s   pass
``test=workload,seed=8``                   46 us       0.2 s   pass
``test=full,seed=9``                       95 us       0.4 s   pass
``test=random,seed=10``                    247 us      1.2 s   pass
``test=write_reset,seed=11,reset=ring``    75 us       0.4 s   pass
``test=write_reset,seed=12,reset=both``    275 us      1.2 s   pass
=========================================  ==========  ======  =======

The twelve runs take about 8 s together. The frames taken across both
resets add 164 us and 0.5 s to the last run. Each run also passed with
five further seeds, and with every flip-flop, memory word and bench
variable started from random values (Verilator ``--x-initial unique``
with ``+verilator+rand+reset+2``, three seeds) and from all ones
(``+verilator+rand+reset+1``), as the gate-level runs of the sign-off
start.

With three engines per subset (section 7) the runs below passed.

=========================================  ==========  ======  =======
Run                                        Simulated   Wall    Verdict
=========================================  ==========  ======  =======
``test=writes,seed=2``                     67 us       0.3 s   pass
``test=write_reset,seed=4,reset=core``     190 us      0.8 s   pass
``test=write_reset,seed=12,reset=both``    277 us      1.3 s   pass
``test=workload,seed=8``                   48 us       0.2 s   pass
=========================================  ==========  ======  =======

The sign-off's mutant check passed on the RTL in pass-1: all 30 mutants
drawn over all modules and 19 of 20 in control logic were caught. The
survivor holds the write term of one return-buffer entry's clock-gate
enable at 1 (entry 10), so that entry loads ``entry_data`` whenever the
merge stage presents index 10 without a write. No test at the ports can
catch it. With no write, the merge stage presents the dispatch's tail
index, which is either a free slot, later written in full by its own
result, or, with all 32 results outstanding, the slot of the oldest
result, which has already moved to the output register (or moves at the
same edge). The entry's data therefore never reaches ``res_data``
changed, and the mutant only costs clock power. The bench observes
ports alone, so it stays a listed survivor. Line and branch coverage of
the RTL over the bench runs was complete in the sign-off's coverage
check of pass-1.

6. Readings of the specification
================================

The specification leaves the point below open. The bench reads it as
stated.

- Section 1.3 asks for ``scan_out`` at 0 in operation, and section 6
  says only that it carries no function. The bench checks 0, so a
  stitched netlist must gate its chain outputs with ``scan_en``.

7. Use
======

The make fragment ``tests/sim.mk`` has the targets below. Both build with
Verilator as the sign-off does, from the file lists of ``design.json``,
the SRAM and cell models, and a run-time copy of the kit's node SRAM
model in ``build/verif_tb/`` with its OR write replaced by a plain write.

=======================  ==========================================================
Target                   Action
=======================  ==========================================================
``bench``                builds the bench and runs every plusargs entry of
                         ``design.json``, with a time-out each
``bench-engines3``       copies the top to ``build/verif_tb/engines3/`` with
                         ``ENGINES_PER_SUBSET`` 3, and runs the writes, core-reset
                         sweep, both-resets and workload runs against it
=======================  ==========================================================

Both are Tcl scripts (``tests/run_bench.tcl``, ``tests/run_engines3.tcl``)
that print one line per run with its wall time, verdict and figures, and
keep each run's log in the build folder. Both take ``-out`` for another
build folder and ``-design`` for another file list. A single run is
repeated with
``build/verif_tb/bench/obj/bench +test=NAME +seed=N +period_ns=1.111``
from the project's root.

8. Failing runs
===============

The bench was seen to fail on faulty designs. A scratch copy of the top
was wrapped in a shell that changed one port behaviour at a time, and
every run was repeated on each. The first failing line of a run that
caught each fault is shown below.

===============================================  ===============================================================
Fault                                            First failing line
===============================================  ===============================================================
``key_ready`` high one cycle too long after a    ``result of handle 4e not offered at edge 32004`` (writes)
long high stretch
bit 0 of ``res_data`` flipped for handle 0x55    ``result 55b251e89e for key 55, expected 55b251e89f`` (all runs)
hop count of own frames not decremented          ``header 0100 forwarded as ... data 0100, expected fd00``
TAKEN status words replaced by 0                 ``frame addressed to this instance returned status 0000``
words forwarded unchanged during ring reset      ``header 34e3 forwarded as ... data 34e3, expected 30e3`` (resets,
                                                 write_reset ring)
===============================================  ===============================================================

During development the bench also failed twice on its own faults: a
rewrite taken from the original load list restored actions that an
earlier step had changed, and the first reading of section 5.2 dropped a
word that arrived at the second low edge. Both were corrected in the
bench. The first mutant check on the RTL caught 25 of 30 mutants. Each
survivor named a stimulus that the bench lacked: a bucket with two
matching rules in one subset, a walk error in subset 0, valid cuts on
every field at its top bit, keys on the edges of port ranges in every
engine context, and a word at the edge on which a ring reset ends. The
shuffled buckets, compare groups, synthetic trees, edge keys and the word
at the end of a ring reset were added for them.
