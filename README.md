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

![Routed engine top, cre_top-route-10](runs/cre_top-final.png)

## Status

Release run 2 (`runs/release-2.rst`) rebuilt both levels from a clean clone
of d1cc3a5 with `make signoff`. Both levels pass sign-off on it:
`SIGNOFF PASS cre_slice` (cre_slice-route-6, 28 checks) and
`SIGNOFF PASS cre_top` (cre_top-route-10, 29 checks). Every own check across
the hierarchy passes except one, trunk clock wire routed below M5 at both
levels, which stays open in `signoff/pending` with the records of three
attempts. The requirements count a clean clock-layer report among the exit
criteria, so the engine is not tagged 1.0. `make handoff` on the release
build writes every hand-off view and its check passes, but read flat with
the hand-off constraints the engine misses hold at FF by 11.5 ps on 80
endpoints, which the own flat check, counting the port budgets from another
reference, passes (`signoff/pending`, `handoff_port_hold`).

Every figure below is from release run 2 at d1cc3a5 unless another run is
named.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| slice rate, beats per 1,000 cycles | at least 1000 | 1000 | slice bench `workload`, release run 2 |
| accumulate latency, cycles | at most 10 | 8 | slice bench `workload`, release run 2 |
| top rate, lowest rail, beats per 1,000 cycles | at least 1000 | 1000 | top bench `workload`, release run 2 |
| engine cells in synthesis | planned 215,000 | 282,543 (slices 8 x 30,762, top 36,447) | cre_engine-cells-1, 48d0d6f |
| slice sign-off | `SIGNOFF PASS` | pass, 28 checks | cre_slice-route-6, d1cc3a5 |
| top sign-off | `SIGNOFF PASS` | pass, 29 checks | cre_top-route-10, d1cc3a5 |
| slice setup WNS, SS / hold WNS, FF | 0 / 0 | +107.6 ps / +5.8 ps | cre_slice-route-6, d1cc3a5 |
| top setup WNS, SS / hold WNS, FF | 0 / 0 | +32.7 ps / +3.7 ps | cre_top-route-10, d1cc3a5 |
| slice clock latency and skew at SS | 270 ps and 40 ps shares | 237.4 ps, 27.1 ps | cre_slice-route-6, d1cc3a5 |
| IR drop, slice / top | 0.75% / 1.75% | 0.52% / 1.23% | cre_slice-route-6, cre_top-route-10 |
| slice utilization | 52% to 53% | 52.44% | cre_slice-route-6, d1cc3a5 |
| slice die area | at most 14,450 um2 | 13,939 um2 (111.024 by 125.55 um) | cre_slice-route-6, d1cc3a5 |
| top die area, outline | at most 158,000 um2, about 6:1 | 152,682 um2, 950.4 by 160.65 um, 5.9:1 | cre_top-route-10, d1cc3a5 |
| router and DRC markers | 0 | 0 at both levels | release run 2, d1cc3a5 |
| flat setup WNS, every corner and mode | 0 | +18.4 ps (SS func) | own check, release run 2 |
| flat hold WNS, every corner and mode | 0 | +2.7 ps (FF) | own check, release run 2 |
| clock insertion across the hierarchy, SS / TT / FF | at most 600 ps | 569.4 / 434.2 / 367.2 ps | own check, release run 2 |
| clock skew across the hierarchy, SS / TT / FF | at most 100 ps | 96.8 / 69.7 / 64.1 ps | own check, release run 2 |
| clock pins over 60 ps, every corner and mode | 0 | 0 (worst 57.3 ps at SS) | own check, release run 2 |
| trunk clock wire routed below M5 | 0 | slice 404.1 um, top 304.8 um (pin access 83.6 um and 186.0 um apart), open | own check, release run 2 |
| SLVT share | at most 28% | 14.9% of the engine | own check, release run 2 |
| channels between slices | at most 12 um | 8.64 um | own check, release run 2 |
| scan flush | every chain | 4 of 4 slice chains, 8 of 8 top chains | own check, release run 2 |
| control outputs unknown after reset | 0 | 0 at both levels | own check, release run 2 |
| mutants caught, slice / top | 85% and 70% in control logic | 100% and 100% / 96.7% and 95% | sign-off `mutants`, release run 2 |

The engine was planned at 215,000 cells, 25,000 for each slice and 15,000 for
the top. With `COLLECTIVES` at its smallest accepted value of 8 it
synthesizes to 282,543 standard cells at 48d0d6f (8 x 30,762 in the slices and
36,447 at the top), 31% over the plan, and the drain change of a9c07ec adds
151 cells a slice. The final layouts of cre_slice-route-3 and cre_top-route-6
held 30.8% more cells than synthesis, mostly hold cells (runs/cre_engine-cells-1.rst).
No function was added or left out to move the count. `doc/plan.rst` gives
the breakdown by unit.

RTL freeze: the RTL was frozen at 0c4f5f9. Later changes need a reason from
a report, a review or a failing test, named in the commit: 43f8d67, eb5ab6b
and ea37d3d from sign-off reports of the top, and a9c07ec, which takes the
drain's done and stall events from flops because flat timing missed setup
by 89.6 ps from `rail7_tx_ready` to a report-queue clock gate (review in
`doc/design_review.rst`, findings T1 to T4).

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
| `make slice-eco`, `make top-eco` | a level to GDS through the ECO stage on the routed block |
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
