Engine top, third routing pass
==============================

The top from synthesis to GDS and the routed-block ECO (flow at 6d90df5 and
ea37d3d, started by hand stage by stage as ``make top-eco`` would run them,
with NUM_CORES 10 to routing and 12 for the ECO), on the slice views of
cre_slice-route-3. Sign-off: ``runs/cre_top-signoff-2.txt``.

Changes before the pass
-----------------------

Each mends a miss of the sign-off run on cre_top-route-2:

- RTL: the report queue's checks are armed by the slice's first reset
  (gate-level runs), the completion record's reserved bits are constants
  (rtl comparison), the west scan chains run from slice 3 down to slice 0
  (see below).
- Scan chain 3 closes with eight core flops behind a second lockup latch on
  ``apb_clk`` (an unlisted crossing and -225 ps of output hold on
  ``scan_out[3]``).
- Shift mode: the resets and the APB request words get the functional
  mode's crossing bound without hold (-75 ps removal, -384 ps hold).
- Global-route timing repair keeps its slew buffers (``SKIP_BUFFER_REMOVAL``),
  and a slew miss left after it is repaired again.
- The ECO holds port registers to the mean clock arrival, repairs slew and
  capacitance, and repairs hold into the slices against 26 ps.

A first try with the west chains still entering slice 0 read -80 ps of
setup at global routing on ``g_rail[0].u_slice/scan_in[1]``: with the
buffers kept, the 470 um nets from ``scan_in`` could no longer be made fast
by taking them out. It was stopped in detailed routing; the chains were
reordered and the pass started again from synthesis.

Flow
----

.. code-block:: text

   scan: 9968 flops on 8 chains (chain 3 ends on u_tracker flops after scan_lockup_3_core)
   [INFO FLW-0951] Top registers: mean arrival 555.6 ps against 543.5 ps at the slices, 2 delay buffers a rail
   global route      0 overflow; worst slack max +12.72 ps, min +10.01 ps (flow estimate)
   [INFO FLW-0990] After repair on global routes: 1 slew and 0 capacitance misses
   detailed route    64 min 40 s, 0 violations

ECO on the routed block
-----------------------

.. code-block:: text

   [INFO FLW-0979] ECO: hold uncertainty 26 ps at 8 block clock pins
   [INFO FLW-0970] ECO before: setup 39.7 ps, hold -19.6 ps, 0 output ports over 90 ps
   [INFO FLW-0964] core_clk: 235 port registers from -71.4 to +43.6 ps of the mean 490.2 ps; 9 early and 67 late by more than 40 ps, 0 delay buffers
   [INFO FLW-0967] core_clk port register g_rail[7].cfg_enable_stage2$_SDFF_PN0_/CLK 71.4 ps early of the mean 490.2 ps: 4 buffers
   [INFO FLW-0963] core_clk: ... 28 delay buffers
   [INFO RSZ-0034] Found 4 slew violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (g_rail[0].u_slice/tx_ready, -0.32 ps)
   [INFO FLW-0972] ECO: 1666 cells added, 3308 nets changed
   detailed route    0 violations
   [INFO FLW-0970] ECO after: setup -13.5 ps, hold -0.6 ps, 0 output ports over 90 ps

The hold repair into the slices also lengthened the rail ports' paths into
the slices, whose input budget leaves little room: sign-off reads -55.4 ps
of setup on ``rail1_tx_ready`` to ``g_rail[1].u_slice/tx_ready``, through
two HB4 delay cells (one from the tree stage, one from the ECO). The final
netlist holds 1,811 hold cells.

Sign-off
--------

Twenty-one checks pass, among them drc, lvs, routing, equiv, levels, shift
mode slack and every hold check. Clocks (port skew within 62.5 ps),
crossings, gatesim (20 of 20 runs), rtl and structure failed only on their
stale pending rows, which are now gone. Three checks stay open, each in
``signoff/pending``: func setup -55.4 ps on 4 endpoints, slew over 100 ps
on 24 pins at SS (worst 141.2 ps), and IR drop of 1.88% and 2.74% against
1.75%, with the slices' 529.7 mW counted for the first time.
