Engine top, thirteenth routed run
=================================

The layout of cre_top-route-12, on the slices of cre_slice-route-7, with two
more steps of the ECO stage on its routed database. On cre_top-route-12 the
own clock-layer check read 342.7 um of trunk wire below M5 at the top,
against 332.9 um on cre_top-route-11. The cells, the placement and every
other wire stay as they were.

1. ``eco_trunk_route.tcl`` (7153054) takes the trunk nets with 0.5 um or
   more of wire below M5 outside their pins' reach (``ECO_TRUNK_LOW_UM``),
   removes only their wires and routes them again along their guides, with
   every other wire in place.
2. The threshold-swap stage gives the input ports' paths into the slices a
   margin of their own (88c0221, ``ECO_VT_PORT_HOLD_PS`` = 25 ps), because
   after the first step flat timing read -0.6 ps of FF hold from
   ``rail5_rx_data[124]`` into slice 5's receive buffer, where the top read
   +22.6 ps through the slice's timing view.

Both steps ran in the checkout on 8 threads, on the ``6_1_fill.odb`` that
cre_top-route-12's threshold swaps had written. The make flow runs the trunk
step after the ECO's routing and before the threshold swaps, as here; on
this layout the swaps of cre_top-route-12 came before the trunk step, and
the swap stage then found no more register path to swap.

Flow
----

.. code-block:: text

   6_0_trunk    [INFO FLW-1011] Trunk reroute: 74 of 235 trunk nets with 0.5 um or more below M5, 199.8 um on all trunks
                [INFO DRT-0199]   Number of violations = 210.   (pass 0)
                [INFO DRT-0199]   Number of violations = 0.     (pass 4)
                [INFO FLW-1012] Trunk reroute: 183.0 um below M5 on all trunks, from 199.8 um
   6_0_vt_hold  [INFO FLW-1006] Threshold swaps: hold -1.0 ps, setup 4.8 ps before
                [INFO FLW-1013] Threshold swaps on input port paths into the blocks: round 0, 98 endpoints under 25 ps, 98 cells to swap
                [INFO FLW-1014] Threshold swaps on input port paths into the blocks: 98 cells, 23 endpoints still under 25 ps
                [INFO FLW-1007] Threshold swaps: 98 cells, hold -1.0 ps, setup 4.8 ps after

The trunk step took 12 minutes, its detailed routing 8 minutes in five
passes. Its own count (each straight piece alone) ranks the nets; the
figures below are the own check's. A second trunk pass on the result, in a
copy of the build, read 183.6 um by the same count, so one pass stays. The
threshold-swap session has both corners loaded and reads the register paths
a few ps worse than sign-off does (below); the 98 swaps are input buffers
from LVT to RVT, and the 23 paths still under 25 ps have no LVT or SLVT
cell left at the top.

Sign-off
--------

``signoff run signoff/cre_top.toml --record -j 8`` ends in
``SIGNOFF PASS cre_top: 29 passed`` (``runs/cre_top-signoff-11.txt``). A
whole run on the layout after the trunk step alone, before the port path
swaps, also passed its 29 checks, with setup +22.0 ps and hold +1.6 ps.

==============================  ============  ==================  ==================
figure                          limit         cre_top-route-12    cre_top-route-13
==============================  ============  ==================  ==================
setup WNS, func, SS             0             +22.4 ps            +22.0 ps
hold WNS, FF                    0             +1.6 ps             +1.6 ps
mean register arrival, SS                     478.8 ps            479.0 ps
port skew                       62.5 ps       38.2 ps             38.4 ps
IR drop, VDD / VSS              1.75%         0.65% / 1.23%       0.65% / 1.23%
power                                         523.8 mW            523.8 mW
placed cells                                  60,144              60,144
wire length                                   495,519 um          495,528 um
router and DRC markers          0             0                   0
==============================  ============  ==================  ==================

The die, the pins, the bump map and the slice stay as they were. The
slice's sign-off was run again on cre_slice-route-7 in the same checkout
(``signoff run signoff/cre_slice.toml --record -j 6``) and passed its 28
checks with the same figures.

Across the hierarchy
--------------------

``make clock-layers`` reads 323.8 um of trunk wire below M5 on 145 nets at
the top, with 204.9 um of pin access apart, against 342.7 um on 147 nets on
cre_top-route-12 and 332.9 um on 139 nets on cre_top-route-11. The longest
low runs are still on rail subtree nets in the south strip
(``clknet_clktree_261`` 16.9 um, ``_308`` 13.8 um, ``_254`` 13.7 um): short
M2 to M4 links between leaf buffers and clock gates a few um apart, which
the detailed router keeps below M5 although their guides lie on M5 and M6.
The slice reads 372.1 um on 70 nets, unchanged. The check still fails.

``make sta-flat`` and ``make sta-clocks`` on cre_slice-route-7 with this
top, both levels extracted, on 2 jobs of 3 threads:

=====================================  ==========  ==================  ==================
figure                                 limit       cre_top-route-12    cre_top-route-13
=====================================  ==========  ==================  ==================
flat setup WNS, SS func                0           +22.1 ps            +22.0 ps
flat hold WNS, FF                      0           +0.5 ps             +1.0 ps
flat setup WNS, SS shift               0           -1,301.0 ps         -1,301.5 ps
scan enables failing, SS shift         0           4,373               4,380
insertion, SS / TT / FF                600 ps      564.3 / 439.8 /     564.7 / 439.8 /
                                                   370.7 ps            370.7 ps
skew, SS / TT / FF                     100 ps      82.9 / 71.3 /       83.4 / 71.4 /
                                                   65.9 ps             66.0 ps
worst clock pin transition, SS / TT /  60 ps       52.2 / 48.6 /       52.2 / 48.6 /
FF                                                 47.7 ps             47.7 ps
=====================================  ==========  ==================  ==================

On the layout after the trunk step alone, flat FF hold read -0.6 ps from
``rail5_rx_data[124]`` and -0.1 ps from ``rail4_rx_data[106]`` into the
slices' receive buffers, which led to the port path swaps. After them the
two paths read +1.5 ps and +2.1 ps, and the worst flat hold is
``u_tracker/entry_taken[5]`` at +1.0 ps.

The shift-mode miss from ``scan_en`` reads -1,301.5 ps at SS, 0.5 ps more
than on cre_top-route-12 and 1.8 ps less than on cre_top-route-11. Its worst
path, to ``g_rail[0].u_slice/u_rx_buffer/out_data[132]``'s SE pin, has the
same cells as on cre_top-route-12, with delays within 0.1 ps and the same
required time, read by the same flat check on a saved copy of that layout.
Only its launch moved, by 0.5 ps: the flat check keys the port delays to the
engine's mean register arrival, and the register that stands for it arrives
0.5 ps later at SS on this layout. Paths from ``scan_en`` pass setup at TT
by 586.4 ps and at FF by 1,659.8 ps, and hold at every corner (37.4 ps at
FF).

``make handoff`` wrote the views from this layout, and ``make
handoff-check`` passed (26 minutes). Read flat with the hand-off
constraints, FF hold misses by 5.0 ps on ``rail5_rx_data[124]`` into
slice 5's receive buffer, against 7.3 ps on cre_top-route-12.

Scan flush (8 of 8 top chains, 406 s), x-check of the top, SLVT share
(15.3% of the engine's cells) and the utilization and channel checks
(52.50%, 8.64 um) pass. The slice's scan flush and x-check were not run
again, because the slice is unchanged.
