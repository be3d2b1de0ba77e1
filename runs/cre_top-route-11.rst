Engine top, eleventh routed run
===============================

The top on the slices of cre_slice-route-7, with two changes:

- Each rail's tracker share counts the slots that contributions opened in
  the held count, by identifier, in eight rows (ac9a40d). A reused
  identifier used to join a late peer's slot of the failed collective before
  it (top bench run ``late_peer``). The rows add about 9,900 cells in
  synthesis, 46,311 against 36,447 before.
- The shift mode leaves ``scan_en`` free (d4c08c9), and the ECO stage
  repairs the hold of its paths with the functional case analysis lifted
  (ecd908f). The reset crossings are listed for the shift mode too
  (1aa0ea3), which sign-off's crossing search now covers.

Built in the checkout with the flow of d4372c9 through the make flow's ORFS
stages on 12 threads: global placement 7 minutes, the tree stage 4 minutes,
global routing 8 minutes, detailed routing 17 minutes and the ECO stage with
the final report and GDS 26 minutes.

Flow
----

.. code-block:: text

   4_1_cts    [INFO FLW-0951] Top registers: 505.7 to 547.8 ps, middle 526.7 ps against 534.9 ps at the slices (pin 298.5 ps, own 219.6 to 253.2 ps), 3 delay buffers a rail
   5_2_route  [INFO DRT-0199]   Number of violations = 0.
   6_0_eco    ECO before: setup 26.4 ps, hold -31.9 ps, 0 output ports over 90 ps
              ECO: 75 slew mends on the extraction
              ECO: block pins back to the clock's hold uncertainty, hold -13.9 ps
              ECO: hold with scan_en free -130.4 ps
              ECO: 741 cells added, 1433 nets changed
              ECO after: setup 26.1 ps, hold 7.0 ps, 0 output ports over 90 ps

The pass with ``scan_en`` free put four delay cells (about 300 ps at SS)
right behind the ``scan_en`` pin.

Sign-off
--------

``signoff run signoff/cre_top.toml --record -j 8`` ends in
``SIGNOFF PASS cre_top: 29 passed`` (``runs/cre_top-signoff-9.txt``). A first
whole run was stopped after ``crossings`` failed: with ``scan_en`` free, the
crossing search covers the shift mode, and the reset ports' entries named the
functional mode alone.

==============================  ============  ==================  ==================
figure                          limit         cre_top-route-10    cre_top-route-11
==============================  ============  ==================  ==================
setup WNS, func, SS             0             +32.7 ps            +25.9 ps
hold WNS, FF                    0             +3.7 ps             +7.2 ps
setup WNS, shift, SS            0             scan_en untimed     +160.6 ps
mean register arrival, SS                     463.9 ps            438.4 ps
port skew                                     33.0 ps             31.6 ps
IR drop, VDD / VSS              1.75%         0.65% / 1.23%       0.65% / 1.23%
power                                         522.9 mW            523.8 mW
cells in synthesis                            36,447              46,311
placed cells                                  50,543              60,436
mutants caught, control logic   70%           95%                 95%
router and DRC markers          0             0                   0
==============================  ============  ==================  ==================

The die stays 950.4 um by 160.65 um. The cells in synthesis are counted by
``make cells``, at 48d0d6f and 2ce3396. The top bench's ``late_peer`` run
passes, and the mutant score is 96.7%, with the same two survivors in the slot
table.

Across the hierarchy
--------------------

``make sta-flat`` and ``make sta-clocks`` on cre_slice-route-7 with this
top, both levels extracted, on 2 jobs of 3 threads:

=====================================  ==========  ==================  ==================
figure                                 limit       cre_top-route-10    cre_top-route-11
=====================================  ==========  ==================  ==================
flat setup WNS, SS func                0           +18.4 ps            +7.6 ps
flat hold WNS, FF                      0           +2.7 ps             +5.6 ps
flat setup WNS, SS shift               0           scan_en untimed     -1,303.3 ps
insertion, SS / TT / FF                600 ps      569.4 / 434.2 /     535.5 / 421.0 /
                                                   367.2 ps            356.0 ps
skew, SS / TT / FF                     100 ps      96.8 / 69.7 /       90.4 / 77.9 /
                                                   64.1 ps             70.4 ps
worst clock pin transition, SS         60 ps       57.3 ps             61.8 ps
trunk wire below M5, top / slice       0           304.8 / 404.1 um    332.9 / 372.1 um
=====================================  ==========  ==================  ==================

The worst functional setup endpoint is ``u_tracker/cpl_fields[37]`` at
+7.6 ps, behind the new rows. The worst hold endpoints are scan inputs in the
slices' slot tables, +5.6 ps at FF.

The shift mode misses setup at SS on 4,246 scan enables, all in the west
slices, the worst ``g_rail[0].u_slice/u_rx_buffer/out_data[132]``'s SE pin
at -1,303.3 ps. TT passes by 594.4 ps and FF by 1,671.5 ps, and hold passes
at every corner. The path from the ``scan_en`` pin runs through 194 buffers
in series, which placement repair built for the high fan-out: 137 in the top,
4.7 ns from the pin to slice 0's ``scan_en`` pin, and 57 inside the slice,
1.9 ns. Each
level's sign-off meets its own 4.5 ns budget, and the top's sign-off does
not see the slice pins, because the slice's timing views are written in the
functional mode, which holds ``scan_en``, and so carry no arc for it. A
balanced ``scan_en`` tree at both levels, and slice views with its shift
arcs, were not built.

Two clock pins read over 60 ps at SS: the input of
``g_rail[5].u_slice/clkbuf_port_core_clk`` at 61.8 ps and of
``clkbuf_rail_5`` at 61.2 ps, both on rail 5's branch of the trunk.

Scan flush, x-check, SLVT share (15.2% of the engine's cells) and the
utilization and channel checks (52.50%, 8.64 um) pass.
