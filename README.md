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

![Placed engine top](runs/cre_top-place.png)

![Routed rail slice, cre_slice-route-2](runs/cre_slice-final.png)

The design is **not signed off**. The slice is routed to GDS with its scan
chains stitched, and its second whole sign-off run (cre_slice-route-2, flow
at 37f7302) passes 23 checks with no DRC or router marker. Open at the
slice: four output ports over the slew limit, the rtl check, utilization
0.001 points over 53%, and its clock skew share. The top is placed with its
clock tree, and global routing did not converge under slices 3 and 4
(cre_top-route-1). Every open
item is listed in `signoff/pending`.

RTL freeze: the RTL is frozen at commit 0c4f5f9, the last commit that
changed `rtl/`. Coverage reaches 100% of lines and branches at both levels
with two excluded default arms (sign-off `coverage`, c5aa903). Later RTL
changes need a reason from a report, a review or a failing test, named in
the commit.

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
| slice routed setup WNS, func, SS | 0 | +25 ps | cre_slice-route-2, 37f7302 |
| slice routed hold WNS, FF | 0 | +1 ps | cre_slice-route-2, 37f7302 |
| slice clock latency, skew, slew at SS | 250 ps share, 40 ps share, 60 ps | 284 ps, 92 ps, 43 ps | cre_slice-route-2, 37f7302 |
| slice IR drop | 0.75% | 0.56% | cre_slice-route-2, 37f7302 |
| slice output pins over the 100 ps slew limit | 0 | 4 | cre_slice-route-2, 37f7302 |
| top placed setup WNS at SS, with scan flops | no worse than -62 ps | +70 ps | cre_top-place-4, a236426 |
| slice utilization | 53% in the final layout | 53.001% | cre_slice-route-2, 37f7302 |
| global-route overflow at placement | 0 | slice 0, top 0 | cre_slice-place-4, cre_top-place-4 |
| channels between slices | at most 12 um | 8.64 um | cre_top-place-4, a236426 |
| top outline | about 6:1 | 950.4 um by 152.01 um, 6.25:1 | cre_top-place-4, a236426 |
| SLVT share | at most 28% | 23.8% of slice cells, 17.8% of top cells | cre_slice-place-2, cre_top-synth-2 |
| mutants caught, slice | 85% and 70% in control logic | 97% and 100% | sign-off `mutants` in CI, 44d28e3 |
| mutants caught, top | 85% and 70% in control logic | 97% and 95% | sign-off `mutants` in CI, 44d28e3 |

Open against the targets: the routed top, timing across the hierarchy, the
clock-layer report, the SLVT share of the final netlists and the four-state
simulation. The project's own scripts for them are run by `make signoff`.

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
| `make ci` | the test command: reference model tests, adder unit test, both levels' benches and the slice's mutants through sign-off, the slice flow through global placement with its checks, and `signoff run --early` on both levels |
| `make grade` | writes the graded views under `build/grade` |
| `make slice-place`, `make top-place` | synthesis, floorplan and placement of a level |
| `make cells` | cells per level and module |
| `make model` | runs the Murphi models (outside CI) |
| `make slice-final`, `make top-final` | a level to GDS |
| `make slice-views` | the slice's LEF abstract and a Liberty view for each corner, one session a corner |
| `make signoff` | rebuilds both levels, runs the signoff command on each and the project's own checks (hours, outside CI) |
| `make scan-flush-slice`, `make scan-flush-top` | shifts a pattern through every scan chain of a level in simulation |
| `make pictures` | layout pictures of the finished levels |

`build/` holds every generated file and is not committed.
