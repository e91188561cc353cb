.. ------------------------------------------------------------------
.. design_review.rst : Tanaro-CLS plan review findings and their fixes
.. ------------------------------------------------------------------

=============================
Tanaro-CLS Design Review
=============================

The plan was reviewed twice against the statement of work before the
RTL, each time by readers who had no part in writing it and who worked
concrete cases through it. The first review took the plan as first
written. The second took the plan as fixed after the first, and its case
S1 replaces the fix of R8. The plan for release 1.2 was reviewed
against the records and scripts of release 1.1 (section 3).
Each finding below was shown by a failing case. The tables give the
case, its severity, the fix, and the test or run that covers it.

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
       TAKEN after every ring reset of that instance. A ring reset keeps
       a frame in the write payload register whose write has not been
       acknowledged, since the resend brings back only the last frame
       taken, which can be a later one in the assembly register. The
       kept frame is written in full once the core is out of reset and a
       frame has been taken after the ring reset.
     - bench run ``test=write_reset`` (both resets in each cycle, and
       two frames taken during a core reset ahead of a ring reset)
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

3. Release 1.2 plan review
==========================

The plan for release 1.2 takes up what release 1.1 (run rel-3) left
open: hold cells that cost setup, the congestion at the rule SRAMs, and
the IR figure without SRAM pin bridging. Its review against the run
records and flow scripts of release 1.1 gave five findings, all serious.
The last column names the runs that answer each finding, whose figures
are in the Release runs of 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The flow has no step that takes back hold cells once setup needs
       the time. Two HB4xp67 hold cells of the clock-tree stage
       (``hold12302``, ``hold12303``, 87.6 and 84.8 ps at SS) sit on the
       node-fetch loop of engine 0 in subset 1, the worst path of rel-3
       at +10.5 ps. With the smallest cells of the family the loop has
       +112.6 ps and keeps +27.1 ps of hold at FF (Release run of 1.1,
       section 6).
     - serious
     - Every stage follows its hold repair with a pass that steps hold
       cells down to smaller delay cells while the hold through each
       cell keeps 15 ps in both modes at both corners.
     - trial-3 (the loop +51.3 ps after the first ECO round), rel-5
       (no hold cell on the worst loop, which had +40.0 ps against +50)
       and rel-6 (every loop +60.5 ps or more once the second ECO round
       delays the loop endpoints' clock; hold cells by mode, section 1)
   * - P2
     - Global routing leaves 2,005 overflow, all of it at x 120 to
       170 um over rule SRAMs 0 and 1 and their compare channel in each
       band, almost all of it on vertical layers (M5 1,247, M3 444).
       Over the macros only M5, 62% of it taken by straps, and M7 run
       north to south. The channel of pair 1 does not overflow.
     - serious
     - The vertical traffic over rule SRAMs 0 and 1 and into their
       channel (their read data, the table-write bus, clock and ring
       nets) is taken at its cause, and judged against the channel of
       pair 1. A change to the M5 straps is judged against the
       unbridged IR figure of P3.
     - cong-1 to cong-5, grt-12, rel-5 and rel-6 (the bus left the
       channel, gcells over capacity 531 to 164; overflow 2,171 against
       200, pending; section 4)
   * - P3
     - The IR figures bridge each SRAM's supply pins into one node, in
       the sign-off and in the own IR record alike, so current crosses
       each macro between straps with no resistance. The 2.30% and
       2.35% of rel-3 rest on that bridge, while the specification's
       ladder gives 2.65% with no bridge and 1.83% with ideal ones, so
       the margin to 3% is not established.
     - serious
     - The own IR record draws each SRAM's current at its own supply
       pins and joins them only through the block's grid, and judges
       that drop against 3% at TT. The bridged figure stays beside it
       for comparison with the sign-off.
     - ir-6 (3.01% and 3.04% on rel-3, a miss), ir-9 to ir-12, rel-5
       and rel-6 (2.80% and 2.87% on the widened grid; section 3); the record's
       bad input fails (section 8)
   * - P4
     - The IR load counts the SRAMs twice: the sign-off adds the
       specification's 1.5 and 3 mW per macro (54.0 mW) to what their
       Liberty views give on the workload (61.2 mW), so the 127.9 mW of
       rel-3 holds both. The drop is judged at TT only, and at SS, 0.63 V
       it is 1.2 times the TT figure (run ir-2), because the SRAMs'
       stated power does not fall with the supply.
     - serious
     - The double count stays, since the sign-off adds the stated
       figures by its own rule and the larger load only raises the drop.
       The documents say so and give the split (Tanaro-CLS Integration
       Notes, section 6.3). The own IR record gives the drop with the
       specification's SRAM figures alone beside it, and SS, 0.63 V
       beside TT.
     - the own IR record of rel-5 and rel-6 at both loads and both
       corners (section 3) and rel-6's power by group (README,
       Tanaro-CLS Integration Notes, section 6.3)
   * - P5
     - ``core_clk`` enters on the south edge at x 141.2 to 149.2 um, at
       the foot of the pair-0 channel of the south band and inside the
       congested column of P2, so the root of the tree starts in the
       gcells that overflow.
     - serious
     - The pin moves along the south edge to the gap between the node
       and rule SRAM groups (x 97.8 to 105.8 um), and clock wire on
       over-capacity gcells is measured with the root nets left out.
     - grt-12, the first global route of rel-5's tree (clock wire on
       over-capacity gcells 73.0 to 24.5 um, root nets left out;
       section 4)
