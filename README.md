# Tanaro-CLS

Tanaro-CLS is the ingress ACL classifier of one 400G port of a 12.8 Tb/s
data-center switch. It takes one 128-bit key per core cycle from the
parser (IPv4 5-tuple, port group and packet handle), walks the cut trees
of three rule subsets held in SRAM, compares the key against a bucket of
four rules in each subset, and returns a 40-bit result for every key in
key order. Tables are loaded through a 16-bit register ring that passes
through all 32 instances on the switch. The block is one flat level,
`tanaro_cls`, on ASAP7 with a seven-metal stack (M8, M9 and their vias
removed) at 900 MHz, with four walk engines per subset, 24 SRAM macros
and 45,890 placed standard cells (55,868 with taps).

![Placed layout of tanaro_cls, units in colour, SRAMs dark grey (run pass-1, commit 812c321)](doc/images/placed.png)

**Status: not signed off.** RTL freeze is declared (commit 812c321,
outline fixed at 290.304 x 240.030 um). The second full pass, pass-2,
ran `make signoff` from a clean checkout through the ECO stage, which
now routes clean, and signed off the ECO result in both modes at SS, TT
and FF (`runs/second_pass.rst`). The verdict is SIGNOFF OPEN, with 27 checks passing: only slack is
open, with hold misses of -20.0 ps in the shift mode at `scan_in[11]`
and -7.1 ps in the functional mode at FF on 7 endpoints. The clock-pin
slew, port-register skew and `scan_en` slew misses of pass-1 are closed
by the ECO. The open items stand in `signoff/pending` with their
figures, with the project's own checks that miss.

## Targets and results

Each figure names the run that made it and the commit it ran on. The run
table and records are in `runs/`. Sign-off figures are from pass-2: the
stages to the finished route (byte-identical to pass-1's, commit
812c321's scripts), the ECO at commit 18a41f7, and the sign-off and own
checks at commit a2820f7, whose changes since 18a41f7 are the pending
list and records.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1111 ps, 5% OCV, 30 ps uncertainty | +46.0 ps (func SS) | pass-2, a2820f7 | met |
| Hold at FF and in shift | met, 8 ps uncertainty | -7.1 ps (func FF, 7 endpoints); -20.0 ps in shift at SS on one path, `scan_in[11]` to its first flop | pass-2, a2820f7 | open |
| Clock-pin slew at TT | at most 60 ps | within the limit at every clock pin (sign-off clocks check passes) | pass-2, a2820f7 | met |
| Port-register skew | within 5% of the period of the mean arrival | within the limit for every port register (sign-off clocks check passes) | pass-2, a2820f7 | met |
| Throughput | 750 keys per 1000 cycles (locked goal) | 1000 keys per 1000 cycles | bench workload, ca1d470 | met |
| Latency | at most 24 cycles | 22 cycles | bench workload, ca1d470 | met |
| Bench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | 16 of 16 runs; 100% lines and branches; 30 of 30 and 19 of 20 caught | pass-1, 812c321 | met |
| Outline | 1.2:1 at 50% starting utilization, fixed at RTL freeze | 290.304 x 240.030 um = 69,682 um2 (1.209:1), 49.3% (50.0% with taps) | pass-1, 812c321 | met, frozen |
| Pin edges | keys west, results east, ring north | as specified, checked by `flow/check_floorplan.tcl` | pass-1, 812c321 | met |
| Layers (deliverable 1) | M2 to M7, no shape above M7 | 0 shapes on V7, M8, V8, M9 in the final GDS | pass-1, 812c321 | met |
| Reserved M7 tracks (deliverable 1) | tracks 0 to 3 of every 12 free | 0 block shapes on them in the final GDS | pass-1, 812c321 | met |
| Track use M5 to M7 (deliverable 2) | table from the routed database | power 62.0% / 15.3% / 57.4% of M5 / M6 / M7, signal 4.3% / 9.3% / 0.6%, reserved 33.3% of M7 free | pass-1, 812c321 | met |
| Vt mix | SLVT at most 25% of cells | 0% SLVT, 82.1% LVT, 17.9% RVT of 45,890 cells | pass-1, 812c321 | met |
| Static IR drop | at most 3% per rail, strap-end feed | 2.29% VDD, 2.35% VSS (sign-off); the own IR record disagrees, see open items | pass-2, a2820f7 | met by sign-off; own record open |
| Power | measured on the bench workload | 127.7 mW at TT | pass-2, a2820f7 | measured |
| DRC and LVS | no violation; every pin on its net | drc and lvs checks pass (0 violations) | pass-2, a2820f7 | met |

The SRAM views are typical only, and their power is what their Liberty
views and the specification's per-macro figures give, so every figure
that rests on them is an estimate.

## Building and testing

The project needs the machine's `signoff` command, which is its
sign-off, and Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus
Verilog 13, KLayout with its Python module, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Only SIGNOFF PASS from
`signoff` counts as signed off.

The test command, which CI runs, is:

    make ci

It runs lock, design, bench, mutants and coverage through `signoff`, the
flow through global placement with its log checks and the floorplan and
scan check, and `signoff run --early` on the placed database. It takes
about ten minutes on eight threads (run at commit c5bca07 in a fresh clone with an empty environment).

| Command | What it does |
|---|---|
| `make place` | seven-metal stack, synthesis, floorplan, power grid and placement |
| `make ir` | IR estimate at floorplan with both feed models |
| `make cts route finish eco views` | clock tree, routing, fill and final views, ECO, hand-off views |
| `make signoff` | every stage to GDS and the hand-off views, then `signoff run --record` and the project's own checks; the hand-off is the ECO result, or the finished route with `HANDOFF_FROM=6_final` |
| `make own-checks` | the project's own checks on the hand-off database and GDS (`make -f signoff/checks.mk own-checks-bad` runs each on its bad input) |
| `make bench` | the twelve bench runs with Verilator, outside `signoff` |
| `make bench-engines3` | the writes, write-reset and workload runs with three engines |
| `make cases` | regenerates the table images in `tests/cases/` |

`build/` holds every result and is rebuilt from the committed files. A
stage runs again only when the content of its inputs changes.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | behavioural model of the rule SRAM (the kit ships only a stub) |
| `model/` | the linear-search reference model |
| `tb/` | the self-checking testbench |
| `tests/` | table compiler, generated cases, simulation scripts and bad inputs of the own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the stack script and one Yosys or OpenROAD script per stage |
| `signoff/` | sign-off configuration, locked limits, pending list and the project's own checks |
| `doc/` | interface and design specifications, pipeline, ring, verification, testbench, review and integration notes |
| `runs/` | run table and run records |

## Open items

- Slack: hold -20.0 ps in the shift mode at SS on `scan_in[11]` to its
  first flop's SI (-13.0 ps TT, -7.5 ps FF on 8 endpoints), and -7.1 ps
  in the functional mode at FF on 7 endpoints (worst
  `u_subset0.u_compare.best_q[46]` to `u_merge.transfer_q[46]`). The
  ECO's hold repair ran on the finished route's parasitics and did not
  hold once its nets were routed, and its shift-mode view saw no
  violation on the `scan_in[11]` path; a second ECO round has not run.
- The ECO routes only with the nets around five known pins freed
  (`flow/eco_stops.txt`); why the router finds no access point on them
  (DRT-1231) is not found.
- Own checks that miss: clock-report (trunk buffer inputs over its
  60 ps at every pin and corner) and ir-record, which reads about five
  times the sign-off's drop on the same database. With its metal
  resistances scaled by 0.1 it read 1.42% on VDD on pass-1's database,
  so the gap lies in the metal sheet resistance that the script takes
  from the platform's RC table; it is not resolved.
- 5,761 of the 6,828 hold cells added at the clock tree sit on scan
  paths between flops on different leaves.
- The engine logic is not fenced, and placement gathers it below the
  node SRAM rows rather than in the channels between the mirrored pairs.
- One control mutant survives: entry 10's clock-gate enable of the
  return buffer with its write term held at 1. No port-level test can
  catch it (reasoning in the Tanaro-CLS Testbench document), and the
  bench observes ports alone.
- The locked planned size (`cells = 100000`) is twice the statement of
  work's 50,000 placed instances. It is listed as pending.
