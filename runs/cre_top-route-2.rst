Engine top, second routing attempt
==================================

The top from synthesis to GDS (flow at 5ec2aad's scripts, started by hand
stage by stage as ``make top-final`` would run them), on the slice views of
cre_slice-route-2 and the slice chain lengths of cre_slice-route-3. Four
causes of the first attempt's failure (cre_top-route-1) were mended first,
and three more came out on the way.

Changes before the run
----------------------

- South strip 29.97 um instead of 19.98 um (die 162.0 um high).
- The tree builder gets ``-clk_nets``: the eight rail roots, the 247 clock
  gate outputs and ``apb_clk``. It no longer buffers the slice trunk again.
- Hold repair may use the kit's HB delay cells, which the platform's
  ``*xp*`` pattern bars.
- Register arrays are mapped word by word in synthesis (rtl check names).

What failed on the way
----------------------

Tree stage, first try. The tree stage's hold buffers join no fence group,
and OpenROAD keeps every cell that is not a member out of a fence, so they
went into the ten free rows under the slices until those were full:

.. code-block:: text

   [INFO RSZ-0032] Inserted 6416 hold buffers.
   [INFO DPL-0035]  g_rail\[5\].u_queue/place21509
   [ERROR DPL-0036] Detailed placement failed.

The same try showed ``scan_out[7]`` 289 ps late before repair and 62 ps
after. The path ran from the chain's last flop (beside the port) out to
x = 827 um and back, through the buffers that placement had put on the RTL
net from slice 7's ``scan_out[3]`` to the port before the chains were
stitched.

Tree stage, second try, with new cells joined to the fence they sat in:
setup closed except ``scan_out``, 4,933 hold buffers. Global routing then
overflowed worse than in the first attempt:

.. code-block:: text

   congestion-5.rpt   3,896 edges, 96,934 tracks over
   congestion-15.rpt  3,724 edges, 86,685 tracks over (3,715 horizontal)

The edges lay at x = 500-530 um and 600-630 um, the west edges of the rail 4
and rail 5 fences, and the nets were those rails' own tracker nets. The
layout picture of the placed strip showed each of those two fences with
its cells piled into a wedge against its west edge and the rest empty. The
wedge came from the legalizer: global placement had spread each region's
cells over its fence (picture of ``3_3_place_gp.odb``), rail 5's wedge
appeared in the place stage's legalization and rail 4's in the tree
stage's. Routing was stopped at the 18th round.

Fixes
-----

- The fences serve global placement only and are dropped after it
  (``flow/common/post_global_place.tcl``). Legalization after the place
  stage's repair then moved cells 0.2 um on average and 1.5 um at most.
- The buffers between each top chain's last flop and ``scan_out`` are taken
  out after stitching.

Result
------

.. code-block:: text

   [INFO FLW-0951] Top registers: mean arrival 550.3 ps against 539.8 ps at the slices, 2 delay buffers a rail
   tree stage repair   final |  10 |  62 | ... |  10.483 | ... |  0 |   (setup, 10 ps margin)
                       final |  27 | 4849 | ... | 10.003 | ... |     (hold, 10 ps margin)
   congestion-5.rpt    265 edges;  congestion-10.rpt  11 edges; none after
   global route stage  worst slack max 13.21, min 10.00 (ps, flow estimate)
   [INFO RSZ-0032] Inserted 81 hold buffers.

Global routing converged in the global-route stage (5.5 minutes).
Detailed routing took 75 minutes on 8 threads and left no marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.

The GDS merges the slice's GDS of cre_slice-route-3 (after its ECO). The
ECO stage was not run on the top in this pass: its routing again would
have taken another 75 minutes.

Sign-off
--------

``signoff run signoff/cre_top.toml --record`` in full (excerpt in
``runs/cre_top-signoff-1.txt``). Passed: lock, design, bench, coverage,
mutants, size, placement, grid, macros, parasitics, corners, equiv, power,
routing, lvs, ir, drc, goals, exceptions, constrained, sdc, and levels in a
run of its own once the slice's whole run had passed on the same GDS.
Func setup +9.0 ps at SS, func hold +3.2 ps at FF, IR drop 0.22%, clock
latency 476 ps and skew 136 ps over the top's own registers. Open, each with
its figure in ``signoff/pending``:

.. code-block:: text

   gatesim     0 of 20: cre_report_queue.sv:91 assertion in g_rail[7] (synthesis netlist), g_rail[1] (final)
   rtl         12 differences from the RTL in 64 random runs: cpl_data[20..23], [56] and 7 more, in cycle 0
   slack       shift hold -0.384 ns, u_apb_port/req_addr[10] to u_reg_bank/addr[10]; removal -0.075 ns on core_rst_n;
               output hold -0.225 ns, apb_prdata[24] to scan_out[3]
   electrical  24 pins over 100 ps at SS, worst g_rail[0].u_slice/scan_in[0] 0.751 ns
   clocks      port skew 71 ps against 62.5 ps on 2 of 250 port registers
   crossings   u_apb_port.apb_prdata[24] (apb_clk) to scan_out[3] (core_clk), unlisted
   structure   120 constant outputs and 72 unread inputs not yet listed under [[allow]]

Own checks across the hierarchy (``make sta-flat sta-clocks clock-layers
slvt-share utilization xcheck-top scan-flush-top``):

.. code-block:: text

   SS func: core_clk insertion 652.9 ps at g_rail[4].u_slice/u_staging/g_bank[1].u_lo/u_macro/wclk is over the 600 ps limit
   SS func: core_clk skew 214.6 ps ... is over the 100 ps limit
   SS func: 288 clock pins over the 60 ps transition limit, worst 83.4 ps
   FF func: hold slack -12.4 ps on 293 endpoints, worst at g_rail[6].u_slice/u_slot_table/time_left[3][14]$_DFFE_PP_/D
   clock_layers: FAIL 45 trunk nets routed below M5, 183.0 um
   slvt_share: PASS engine (top + 8 slices): 49457 of 369392 cells SLVT, 13.4% against 28%
   xcheck: PASS cre_top
   scan flush: 8 of 8 chains pass, 396 s in all

Next
----

The gate-level failure and the cpl_data differences come first, since they
may be real. Then hold in shift mode on the APB request words, buffers on
the slices' scan inputs (the ECO stage on the top), and the clock: the
slice trunk's repeaters and the rail roots bring the slices' macros to
653 ps, so the trunk needs fewer, stronger stages or the slice a shorter
tree.
