# Collective-reduction engine

The collective-reduction engine sums the chunks of an all-reduce collective as
they arrive on the eight 100 Gb/s rails of an 800G AI-training NIC. Eight rail
slices (`cre_slice`, one hardened partition placed eight times) add FP16 or
BF16 contributions into staging memory at one beat a cycle and drain each
finished chunk to the rail transmitter. The engine top (`cre_top`) holds the
slices, the segmenter that splits reduce buffers into chunks, the completion
tracker and the APB registers. Both levels are built for ASAP7 at 800 MHz with
the long-life grade (a 4% late derate on every cell delay, 100 ps data and
60 ps clock transitions) applied by a build script.

![Routed engine top after the ECO stage, cre_top-route-6](runs/cre_top-final.png)

![Routed rail slice, cre_slice-route-3](runs/cre_slice-final.png)

Both levels pass sign-off. The rail slice's whole sign-off run on the routed
slice after the ECO stage ends in `SIGNOFF PASS` (cre_slice-route-3, run
again against the RTL of 43f8d67, `runs/cre_slice-signoff-5.txt`). The
top's whole run on cre_top-route-6 ends in `SIGNOFF PASS cre_top`
(`runs/cre_top-signoff-5.txt`), with setup and hold met in every mode and
corner, no pin over the slew limit, static IR drop from the stated bump
array of 1.52% and 1.63% against the top's 1.75%, and gate-level
simulation, the rtl and equiv comparisons, crossings, clocks, drc and lvs
passing. The project's own checks across the hierarchy still fail on clock
insertion, skew and slew and on flat timing of the rail ports into the
slices. These are listed in the table below with the run that made each
figure, and every open item is listed with its figure in `signoff/pending`.

RTL freeze: the RTL was frozen at commit 0c4f5f9. Coverage reaches 100% of
lines and branches at both levels with two excluded default arms (sign-off
`coverage`, c5aa903). Later RTL changes need a reason from a report, a
review or a failing test, named in the commit. Three have been made, each
from a sign-off report of the routed top:

- 43f8d67: the report queue's checks are armed by the slice's first reset,
  since in the engine the slice runs a few cycles from its power-up state
  before the top's reset pipeline reaches it (every top gate-level run
  failed on them). The slice's synthesis netlist is unchanged.
- eb5ab6b: the completion record's reserved bits are constants, not flops
  (the top's rtl comparison differed on them in cycle 0).
- ea37d3d: the west scan chains run from slice 3 down to slice 0, so that
  no scan input crosses half the die in the functional mode's one cycle.

## Targets and results

Each figure names the run (a record in `runs/`) and the commit it was made
at. Placement figures rest on ideal clocks and, at the top, on the slice's
abstract and timing models, so they are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| slice rate, beats per 1,000 cycles | at least 1000 | 1000 | slice bench `workload`, 9b3b329 |
| accumulate latency, cycles | at most 10 | 8 | slice bench `workload`, 9b3b329 |
| top rate, lowest rail, beats per 1,000 cycles | at least 1000 | 1000 | top bench `workload`, 6ebff9c |
| slice cells | planned 25,000, limit 50,000 | 30,463 | cre_slice-place-2, 9b3b329 |
| top cells at `COLLECTIVES` 8 | planned 15,000, limit 30,000 (1.5 times in logic cells) | 36,491 (34,545 logic) | cre_top-synth-2, 0c4f5f9 |
| engine cells | planned 215,000 | 280,195 | cre_top-synth-2, 0c4f5f9 |
| slice placed setup WNS at SS, with scan flops | no worse than -62 ps | +55 ps | cre_slice-place-4, 8f7ce85 |
| slice routed setup WNS, func, SS | 0 | +13.8 ps | cre_slice-route-3, 9202f35 |
| slice routed hold WNS, FF | 0 | +13.0 ps | cre_slice-route-3, 9202f35 |
| slice clock latency, skew, slew at SS | 250 ps share, 40 ps share, 60 ps | 283 ps, 103 ps, 40 ps | cre_slice-route-3, 9202f35 |
| slice IR drop | 0.75% | 0.55% | cre_slice-route-3, 9202f35 |
| slice output pins over the 100 ps slew limit | 0 | 0 (8 mended by the ECO stage) | cre_slice-route-3, 9202f35 |
| top placed setup WNS at SS, with scan flops | no worse than -62 ps | +70 ps | cre_top-place-4, a236426 |
| slice utilization | 53% in the final layout | 54.26% | cre_slice-route-3, 9202f35 |
| global-route overflow at placement | 0 | slice 0, top 0 | cre_slice-place-4, cre_top-place-4 |
| channels between slices | at most 12 um | 8.64 um | own check, cre_top-route-2 |
| top outline | about 6:1 | 950.4 um by 162.0 um, 5.9:1 | cre_top-route-2, 5ec2aad |
| SLVT share | at most 28% | 14.0% of slice cells, 9.7% of top cells, 13.4% of the engine | own check, cre_slice-route-3, cre_top-route-6 |
| top global-route overflow | 0 | 0 | cre_top-route-4, 9fb47ab |
| top router markers | 0 | 0, also after the ECO stage | cre_top-route-6, 246bc5c |
| top routed setup WNS, func, SS | 0 | +31.3 ps | cre_top-route-6, 246bc5c |
| top routed hold WNS, every mode and corner | 0 | +8.3 ps | cre_top-route-6, 246bc5c |
| top port-register skew, SS | 62.5 ps | within it (sign-off `clocks` passes) | cre_top-route-6, 246bc5c |
| top pins over the 100 ps slew limit, every corner | 0 | 0 (12 on cre_top-route-5, mended by the ECO's slew step) | cre_top-route-6, 246bc5c |
| top IR drop from the bump array, VDD / VSS | 1.75% | 1.52% / 1.63% | cre_top-route-6, 246bc5c |
| clock insertion across the hierarchy, SS | at most 600 ps | 662.8 ps | own check, cre_slice-route-3 with cre_top-route-6 |
| clock skew across the hierarchy, SS / TT / FF | at most 100 ps | 215.1 / 169.3 / 143.5 ps | own check, same run |
| clock pins over 60 ps, SS | 0 | 288 (worst 98.8 ps), 8 at the top and 35 in each slice | own check, same run |
| flat func hold WNS, FF | 0 | -7.2 ps on 118 endpoints, rail ports into the slices' receive buffers | own check, same run |
| flat func setup WNS, SS | 0 | -89.6 ps on 2,496 endpoints, from the rail ports' tx_ready into the slices | own check, same run |
| trunk clock wire below M5 | 0 | slice 146.7 um, top 308.9 um | own check, cre_slice-route-3, cre_top-route-6 |
| scan flush | every chain | 4 of 4 slice chains (cre_slice-route-3), 8 of 8 top chains (cre_top-route-6) | own check |
| control outputs unknown after reset | 0 | 0 at both levels (top on cre_top-route-6) | own check, same runs |
| mutants caught, slice | 85% and 70% in control logic | 97% and 100% | sign-off `mutants` in CI, 44d28e3 |
| mutants caught, top | 85% and 70% in control logic | 97% and 95% | sign-off `mutants` in CI, 44d28e3 |

Open against the targets: the top's sign-off items and the own checks
across the hierarchy listed above, each with its figure in `signoff/pending`.
The project's own scripts are run by `make signoff`.

The engine is 30% over its planned 215,000 cells, with `COLLECTIVES` at its
smallest accepted value of 8 (cre_top-synth-2). The slices alone synthesise
to 243,700 cells: each slice's eight adder lanes take about 10,100 cells, and
the accumulate pipeline's forwarding and write history another 5,600. At the
top, the tracker's shares below the slices take 52% of the cells and grow by
about 1,500 cells per collective. No function was cut or padded to move the
count.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbenches of both levels and the staging macro's model |
| `model/` | Python reference model, exact FP16/BF16 arithmetic, Murphi models |
| `formal/` | SymbiYosys proofs of the slot table and their checkers |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table, protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | Tcl flow library on OpenROAD-flow-scripts: setup, floorplan, power grid, clock and ECO files of each level |
| `scripts/` | grade script, floorplan check, cell table |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by sign-off and the flow |
| `tests/` | unit tests; `tests/cases/` holds the inputs that the project writes |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The project needs the tools of an ASAP7 physical-design machine on its PATH:
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the installed
`signoff` command, which is the project's sign-off. `make model` also needs
Debian's `rumur`, which it installs when missing.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests, adder unit test, the slot table proofs and their refusal test, both levels' benches and mutants through sign-off, the slice flow through global placement with its checks, and `signoff run --early` on both levels |
| `make grade` | writes the graded views under `build/grade` |
| `make slice-place`, `make top-place` | synthesis, floorplan and placement of a level |
| `make cells` | cells per level and module |
| `make model` | runs the Murphi models (outside CI) |
| `make proof`, `make proof-test` | proves the slot table's state range and that no slot completes and fails in one cycle (SymbiYosys, k-induction), and sees each proof refuse a wrong claim |
| `make proof-slice` | the second proof on the whole slice, 10 to 15 minutes (outside CI) |
| `make slice-final`, `make top-final` | a level to GDS |
| `make slice-eco`, `make top-eco` | the ECO stage on a routed level: extraction, then, where extraction shows a miss, port buffers, hold and setup repair and, at the top, delay on early port registers' clock pins, a slew mend of nets over 85 ps on the extraction, slew repair 20% below the limit on placement estimates, and hold repair of register paths into the slices against a 26 ps margin; routing again, final report and GDS |
| `make slice-views` | the slice's LEF abstract and a Liberty view for each corner, one session a corner |
| `make signoff` | rebuilds both levels, runs the signoff command on each and the project's own checks (hours, outside CI) |
| `make scan-flush-slice`, `make scan-flush-top` | shifts a pattern through every scan chain of a level in simulation |
| `make pictures` | layout pictures of the finished levels |

`build/` holds every generated file and is not committed. Layout stages run on `NUM_CORES` threads (8 unless given), and each run record in `runs/` gives the count that made it (cre_slice-route-3 routed on 6, cre_top-route-6 on 10).
