# Collective-reduction engine

The collective-reduction engine sums the chunks of an all-reduce collective as
they arrive on the eight 100 Gb/s rails of an 800G AI-training NIC. Eight rail
slices (`cre_slice`, one hardened partition placed eight times) add FP16 or
BF16 contributions into staging memory at one beat a cycle and drain each
finished chunk to the rail transmitter. The engine top (`cre_top`) holds the
slices, the segmenter that splits reduce buffers into chunks, the completion
tracker and the APB registers. Both levels are built for ASAP7 at 800 MHz with
the long-life grade (a 4% late derate on every cell delay, 100 ps data and
60 ps clock transitions, clock trunks on M5 and up) applied by a build script.

![Routed engine top, cre_top-route-13](runs/cre_top-final.png)

## Status

Both levels were laid out anew on the RTL of 2ce3396 and the constraints of
d4c08c9, which mend three faults: back-to-back frames of one contribution a
chunk left four idle cycles on `tx`, a reused identifier could sum a late
peer's contribution of the failed collective before it, and no mode timed
`scan_en`. The slice is cre_slice-route-7, built in the checkout with the flow
of d4372c9. The top is cre_top-route-13, built in the checkout with the flow
of b1c68ce through detailed routing, the ECO stage of 97e09b2, and then its
trunk reroute (7153054) and threshold swaps (88c0221) on that routed
database. Its trunk's runs to the slice pins have repeaters at most 40 um
apart, so every clock pin of the engine reads 60 ps or less (worst 52.2 ps at
SS, where cre_top-route-11 read 61.8 ps at slice 5's pin buffer). Both levels
pass sign-off: `SIGNOFF PASS cre_slice` (28 checks) and `SIGNOFF PASS
cre_top` (29 checks). The shift mode leaves `scan_en` free at both levels, so
each level's sign-off times its paths to that level's scan enables. The ECO
stage's trunk reroute and threshold swaps are steps of the make flow, which
runs them in that order; on cre_top-route-13 the threshold swaps of
cre_top-route-12 came first (runs/cre_top-route-13.rst). Apart from these
steps of the make flow, no ECO patch or metal change was made to a finished
layout, so no such script is kept.

Across the hierarchy the own checks pass on functional timing (setup
+22.0 ps at SS, hold +1.0 ps at FF), clock insertion, skew and transition
(564.7 ps, 83.4 ps and 52.2 ps at SS), SLVT share, utilization, channels,
scan flush and x-check. Two fail and stay open in `signoff/pending`. Read
flat in the shift mode, setup from `scan_en` misses at SS by 1,301.5 ps in
the west slices, through 207 cells in series that each level's sign-off
sees only in part, so at SS a change of `scan_en` needs 6.8 ns before the
clock edge that has to see it (`scan_enable_budget`). Trunk clock wire is
routed below M5 at both levels (`clock_layers`). At the top the ECO's trunk
reroute took it to 323.8 um on 145 nets, from 342.7 um on cre_top-route-12
and 332.9 um on cre_top-route-11. The `scan_en` miss is 0.5 ps more than on
cre_top-route-12 (1.8 ps less than on cre_top-route-11): its worst path is
unchanged, and only the engine's mean register arrival, to which the flat
check keys the port delays, moved 0.5 ps later with the rerouted trunk.

The requirements count a clean clock-layer report among the exit criteria,
so the engine is not tagged 1.0. `make handoff` wrote the hand-off views from
these layouts, and `make handoff-check` passed (26 minutes in all). Read flat
with the hand-off constraints, the engine misses hold at FF by 5.0 ps on the
rail 5 receive paths, which the own flat check, counting the port budgets
from the mean over every register of the engine, passes by 1.5 ps
(`signoff/pending`, `handoff_port_hold`; cre_top-route-12 missed by 7.3 ps,
release run 2 by 11.5 ps).

Every figure below is from cre_slice-route-7 with cre_top-route-13 unless
another run is named.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| slice rate, beats per 1,000 cycles | at least 1000 | 1000 with one or more contributions a chunk | slice bench `workload` and `stream`, d4372c9 |
| accumulate latency, cycles | at most 10 | 8 | slice bench `workload`, d4372c9 |
| top rate, lowest rail, beats per 1,000 cycles | at least 1000 | 1000 with four contributions a chunk; one contribution a chunk is measured in the slice only | top bench `workload`, d4372c9 |
| engine cells in synthesis | planned 215,000 | 293,047 (slices 8 x 30,842, top 46,311) | `make cells`, 2ce3396 |
| slice sign-off | `SIGNOFF PASS` | pass, 28 checks | cre_slice-route-7 |
| top sign-off | `SIGNOFF PASS` | pass, 29 checks | cre_top-route-13 |
| slice setup WNS, SS / hold WNS, FF | 0 / 0 | +35.2 ps / +7.5 ps | cre_slice-route-7 |
| top setup WNS, SS / hold WNS, FF | 0 / 0 | +22.0 ps / +1.6 ps | cre_top-route-13 |
| `scan_en` to every scan enable, shift mode, setup at SS / hold at FF | 0 / 0 | -1,301.5 ps / +37.4 ps (TT setup +586.4 ps), open | own check `make sta-flat`, shift mode |
| slice clock latency and skew at SS | 270 ps and 40 ps shares | 225.7 ps, 26.6 ps | cre_slice-route-7 |
| IR drop, slice / top | 0.75% / 1.75% | 0.51% / 1.23% | cre_slice-route-7, cre_top-route-13 |
| slice utilization | 52% to 53% | 52.50% | cre_slice-route-7 |
| slice die area | at most 14,450 um2 | 13,939 um2 (111.024 by 125.55 um) | cre_slice-route-7 |
| top die area, outline | at most 158,000 um2, about 6:1 | 152,682 um2, 950.4 by 160.65 um, 5.9:1 | cre_top-route-13 |
| router and DRC markers | 0 | 0 at both levels | cre_slice-route-7, cre_top-route-13 |
| flat setup WNS, every corner and mode | 0 | +22.0 ps (SS func); -1,301.5 ps (SS shift, from `scan_en`), open | own check `make sta-flat` |
| flat hold WNS, every corner and mode | 0 | +1.0 ps (FF) | own check `make sta-flat` |
| clock insertion across the hierarchy, SS / TT / FF | at most 600 ps | 564.7 / 439.8 / 370.7 ps | own check `make sta-clocks` |
| clock skew across the hierarchy, SS / TT / FF | at most 100 ps | 83.4 / 71.4 / 66.0 ps | own check `make sta-clocks` |
| clock pins over 60 ps, every corner and mode | 0 | 0 (worst 52.2 ps at SS, 48.6 ps at TT, 47.7 ps at FF) | own check `make sta-clocks` |
| trunk clock wire routed below M5 | 0 | slice 372.1 um, top 323.8 um (pin access 97.3 um and 204.9 um apart), open | own check `make clock-layers` |
| SLVT share | at most 28% | 15.3% of the engine | own check `make slvt-share` |
| channels between slices | at most 12 um | 8.64 um | own check `make utilization` |
| scan flush | every chain | 4 of 4 slice chains, 8 of 8 top chains | own check |
| control outputs unknown after reset | 0 | 0 at both levels | own check |
| mutants caught, slice / top | 85% and 70% in control logic | 100% and 100% / 96.7% and 95% | sign-off `mutants` |

The engine was planned at 215,000 cells, 25,000 for each slice and 15,000 for
the top. With `COLLECTIVES` at its smallest accepted value of 8 it
synthesizes to 293,047 standard cells at 2ce3396 (8 x 30,842 in the slices
and 46,311 at the top), 36% over the plan. The tracker's rows that count
opened slots add about 9,900 of the top's cells. The final layouts of
cre_slice-route-3 and cre_top-route-6 held 30.8% more cells than synthesis,
mostly hold cells (runs/cre_engine-cells-1.rst). No function was added or
left out to move the count. `doc/plan.rst` gives the breakdown by unit at
48d0d6f.

RTL freeze: the RTL was frozen at 0c4f5f9. Later changes need a reason from
a report, a review or a failing test, named in the commit: 43f8d67, eb5ab6b
and ea37d3d from sign-off reports of the top, and a9c07ec, which takes the
drain's done and stall events from flops because flat timing missed setup
by 89.6 ps from `rail7_tx_ready` to a report-queue clock gate (review in
`doc/design_review.rst`, findings T1 to T4). Two repairs follow failing
tests: the drain starts the next complete slot while the current frame is
sent (bcab8d5, bca1b4e and 2ce3396), because back-to-back frames left four
idle cycles and one contribution a chunk could not reach one beat a cycle
(slice bench run `stream`), and the tracker counts the slots that
contributions open in the held count (ac9a40d), because a reused identifier
summed a late peer's contribution of the failed collective before it (top
bench run `late_peer`).

## Building and testing

The project needs the tools of an ASAP7 physical-design machine on its PATH:
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, SymbiYosys, Python 3 with pytest, and the
installed `signoff` command, which is the project's sign-off. `make model`
also needs Debian's `rumur`, which it installs when missing.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model and adder tests, the slot table proofs and their refusal tests, both levels' benches and mutants through sign-off, the slice flow through global placement with its checks, the `tx_ready` fan-out check and its refusal test, and `signoff run --early` on both levels |
| `make signoff` | rebuilds both levels to GDS, runs the `signoff` command on each and the project's own checks (hours, outside CI) |
| `make slice-eco`, `make top-eco` | a level to GDS through the ECO stage, its trunk reroute and its threshold swaps on the routed block |
| `make slice-views` | the slice's LEF abstract and a Liberty view for each corner, one session a corner |
| `make handoff`, `make handoff-test` | the hand-off views of both levels with a manifest, timed as an integrator reads them, and the check refusing bad views |
| `make sta-flat`, `make sta-clocks` | flat timing and the clock trees across both levels, every corner and mode |
| `make clock-layers`, `make slvt-share`, `make utilization` | clock wire by layer (trunk, pin access, leaf), SLVT share, slice utilization and channels |
| `make scan-flush-slice`, `make scan-flush-top`, `make xcheck-slice`, `make xcheck-top` | a pattern through every scan chain, and the four-state simulation after reset |
| `make proof`, `make proof-test` | the slot table proofs and their wrong claims (CI) |
| `make proof-slice`, `make -j3 proof-owner`, `make proof-owner-test` | the slower proofs behind the two top mutant survivors (outside CI) |
| `make cells`, `make cell-growth` | cells per level and module, and their growth from synthesis to layout |
| `make grade`, `make grade-test` | the graded views under `build/grade`, and the grade refusing to loosen a kit value |
| `make pictures` | layout pictures of the finished levels |

`build/` holds every generated file and is not committed. Layout stages run
on `NUM_CORES` threads (8 unless given); each run record gives the count that
made it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbenches of both levels and the staging macro's model |
| `model/` | Python reference model, exact FP16/BF16 arithmetic, Murphi models |
| `formal/` | SymbiYosys proofs and their checkers |
| `doc/` | specification (`plan.rst`), interface, integration guide, review table, protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | Tcl flow library on OpenROAD-flow-scripts: setup, floorplan, power grid, clock and ECO files of each level |
| `scripts/` | grade script, own checks, hand-off views, cell tables |
| `signoff/` | sign-off configurations, locked limits, the bump map and the pending list |
| `designs/` | design descriptions read by sign-off and the flow |
| `tests/` | unit tests; `tests/cases/` holds the inputs that the project writes |
| `runs/` | run table, run records and layout pictures |
