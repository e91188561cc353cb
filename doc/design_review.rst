.. ------------------------------------------------------------------
.. design_review.rst : Tanaro-CLS plan review findings and their fixes
.. ------------------------------------------------------------------

=============================
Tanaro-CLS Design Review
=============================

The plan was reviewed twice against the statement of work, each time by
readers who had no part in writing it and who worked concrete cases
through it. The first review took the plan as first written. The second
took the plan as fixed after the first, and its case S1 replaces the fix
of R8. Each finding below was shown by a failing case. The tables give
the case, its severity, the fix now in the specification, and the test
or run that covers it.

The repository's history records both reviews before the RTL. The fixes
of both are already in the first commit of the Tanaro-CLS Interface
Specification (commit 9a90e84): resets that enter and leave on their
own clock's edges (S1), the ring master's rules (S2, S3) and the restart
at ``sof`` after a ring reset (S5). These tables were committed with the
reference model and the table compiler (commit ccbbba2). The RTL
followed (commit 64cbb6a), and the trial synthesis, run synth-1, ran on
it. The history does not show when each review was held within that
span.

1. First review
===============

The first review gave ten findings, of which five were serious.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With three engines, a key accepted before an idle slot overwrote
       the key input register. With four engines and keys back to back,
       a table write never found a free slot.
     - serious
     - ``key_ready`` is registered and decided one cycle ahead. It is low
       before an idle slot, before a slot claimed by a write, and while
       32 results wait. A pending write claims its slots ahead of keys.
     - bench run ``test=writes`` (both engine counts, the second by the
       project's own script)
   * - R2
     - Back-to-back node write frames overwrote a payload that was still
       held under a high request, and a core held in reset lost frames
       without notice.
     - serious
     - Separate assembly and payload registers, a status word rewritten
       as TAKEN, BUSY or REJECTED, hop-count addressing, and resend by
       the ring master.
     - bench run ``test=frames``
   * - R3
     - A core reset after an early acknowledge cancelled SRAM writes that
       the ring side counted as done, so engine copies disagreed.
     - serious
     - The core copies the payload when it first sees the request and
       acknowledges only after the last SRAM write is registered at the
       macro pins.
     - bench run ``test=write_reset``
   * - R4
     - The IR model fed every M7 strap from a layer above M7, which the
       seven-metal stack does not have.
     - serious
     - Superseded by case S4 of the second review: the strap ends are the
       signed-off feed.
     - IR estimate at floorplan, then the sign-off ``ir`` check
   * - R5
     - A double-width clock rule gave widths that the DRC deck rejects
       (M5.W.3, M6.W.3).
     - serious
     - Default width with double spacing, or the width table's 0.12 um
       (M5) and 0.16 um (M6).
     - sign-off ``drc`` on the routed GDS, no M5.W.3 or M6.W.3 marker
       in the windows that the deck ran on (run pass-2)
   * - R6
     - With three engines, a node write placed in three consecutive
       slots could miss one engine copy.
     - minor
     - A node write uses slots 0 to E-1 of one round of four.
     - bench run ``test=write_reset`` reads every copy by lookups in
       consecutive slots
   * - R7
     - Equal priorities made the result depend on the bucket layout.
     - minor
     - A unique 10-bit rule number breaks ties and is returned.
     - bench run ``test=priority``
   * - R8
     - Synchronous-assert reset synchronizers let keys in after the reset
       fell.
     - minor
     - Superseded by case S1: the reset is synchronized in both
       directions, the ports are gated by the timed synchronizer output,
       and the specification states the window in which a transfer can
       still complete and what becomes of it.
     - bench run ``test=resets``
   * - R9
     - With three engines a key meeting the idle slot waited a cycle,
       and two wire stages would give 25 cycles.
     - minor
     - ``key_ready`` falls before an idle slot, so no key waits, and the
       latency is 22 cycles with either engine count.
     - bench run ``test=workload`` (``FIGURE latency_cycles``)
   * - R10
     - The M7 strap clearance to the reserved tracks was misstated.
     - minor
     - The design specification gives the real figures.
     - M5 to M7 track-use table of the own checks (runs pass-1 and
       pass-2)

2. Second review
================

The second review gave five further cases. Each held for the plan as
fixed after the first review, and each was fixed in the specification
before the affected RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An asynchronous-clear reset synchronizer dropped the reset net in
       mid-cycle, so the SRAM pin registers could load a cleared address
       with a write enable still set, and a neighbour could sample
       ``key_ready`` or ``res_valid`` while they changed.
     - serious
     - Plain two-flop synchronizers in each domain. Every functional
       reset and the port gating come from the timed synchronizer
       output, and the reset's minimum length includes the two cycles.
     - timing of the synchronizer outputs as ordinary paths; bench run
       ``test=resets``
   * - S2
     - A frame already returned TAKEN was lost, or left done in some
       engine copies only, by a ring reset or by both resets.
     - serious
     - The ring master resends the last frame that an instance returned
       TAKEN after every ring reset of that instance.
     - bench run ``test=write_reset`` (both resets in each cycle)
   * - S3
     - A single resent frame overtook a later write to the same node and
       restored stale data.
     - serious
     - The ring master sends an instance its next write only after the
       previous one returned TAKEN, and resends only that one.
     - interface specification section 3.4; bench run ``test=frames``
   * - S4
     - The bump feed needs a via from a pad to M7, which the stack does
       not have, so the signed-off IR figure would not hold on the chip.
     - serious
     - The M7 strap ends at the north and south edges are the signed-off
       feed, and the grid is sized for 3% with it. The bump feed is
       reported beside it for comparison only.
     - IR estimate at floorplan, then the sign-off ``ir`` check
   * - S5
     - A ring reset in one instance joined the start of one frame to the
       end of the next, and the target took the joined frame.
     - serious
     - After a ring reset the ring node neither forwards nor decodes any
       word until the next word with ``sof``.
     - bench run ``test=resets`` (reset spanning two frames)
