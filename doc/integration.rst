Integrating the collective-reduction engine
===========================================

The collective-reduction engine (``cre_top``) is a hardened block that sits
between the eight rail MACs of the NIC on its north edge and the host fabric on
its south edge. It holds eight rail slices (``cre_slice``, one hardened
partition placed eight times) in one row, and below them a strip with the
segmenter, the completion tracker and the APB registers. It runs ``core_clk``
at 800 MHz and ``apb_clk`` at 100 MHz on ASAP7, with the long-life grade
applied to every cell view.

The behaviour at the ports is specified in *Interface of the
collective-reduction engine*, and the structure behind it in
*Collective-reduction engine: specification and plan*.

The outline and pin figures come from the slice's run cre_slice-route-5 and
the top's run cre_top-route-8. The layouts that you receive,
cre_slice-route-7 and cre_top-route-13, keep the same outline and pins, and
the clock, power and IR figures come from them. Both levels pass the
sign-off command, and so do the project's own checks across the hierarchy,
except those listed under Open items.

Outline
-------

The slices are placed unrotated (R0) in rail order, rail 0 at the west, with
8.64 um channels between them and 0.864 um at each end. A 29.97 um strip
along the south edge holds the top's logic, and a 5.13 um strip along the
north edge holds the rail port buffers. The figures below are read from the
final databases of cre_slice-route-5 and cre_top-route-8.

.. code-block:: text

   y = 160.65  +--------------------------------------------------------------+
               |  north strip, rail port buffers          rail<r>_* pins above |
   y = 155.52  |  +-------+ +-------+ +-------+       +-------+ +-------+      |
               |  |slice 0| |slice 1| |slice 2|  ...  |slice 6| |slice 7|      |
   y = 29.97   |  +-------+ +-------+ +-------+       +-------+ +-------+      |
               |  south strip, segmenter, tracker, APB, each rail's share    |
   y = 0       +-------------------------[ host pins ]------------------------+
               x = 0                   x = 414.5 to 507.0                x = 950.4

=====================================  =====================================
item                                   value
=====================================  =====================================
top die                                950.4 um by 160.65 um, 152,681.8 um2
top core                               x 0 to 950.4 um, y 0.54 to 160.11 um,
                                       591 rows
slice die                              111.024 um by 125.55 um, 13,939.1 um2
slice core                             x 0.432 to 110.592 um, y 0.54 to
                                       125.01 um, 461 rows
slice pitch along the row              119.664 um
=====================================  =====================================

======  ======================  ==============  ================  =============
rail    instance                x, um           y, um             ``core_clk``
                                                                  pin x, um
======  ======================  ==============  ================  =============
0       ``g_rail[0].u_slice``   0.864 to        29.97 to 155.52   56.124
                                111.888
1       ``g_rail[1].u_slice``   120.528 to      29.97 to 155.52   175.788
                                231.552
2       ``g_rail[2].u_slice``   240.192 to      29.97 to 155.52   295.452
                                351.216
3       ``g_rail[3].u_slice``   359.856 to      29.97 to 155.52   415.116
                                470.880
4       ``g_rail[4].u_slice``   479.520 to      29.97 to 155.52   534.780
                                590.544
5       ``g_rail[5].u_slice``   599.184 to      29.97 to 155.52   654.444
                                710.208
6       ``g_rail[6].u_slice``   718.848 to      29.97 to 155.52   774.108
                                829.872
7       ``g_rail[7].u_slice``   838.512 to      29.97 to 155.52   893.772
                                949.536
======  ======================  ==============  ================  =============

.. figure:: ../runs/cre_top-final.png
   :width: 100%

   The routed top after the ECO stage (cre_top-route-13), rail 0 at the left.

Signal pins
-----------

Every signal pin is a 0.024 um by 0.096 um shape on M5 at the die edge. The
top has 3,680 pins on the north edge and 298 on the south edge, and none on
the west or east edges. Within each bus the bits ascend from west to east,
bit 0 at the west end. The positions below are pin centres read from the
final database of cre_top-route-8.

North edge
~~~~~~~~~~

Each rail's 460 pins lie directly above the matching pins of its slice, with
only a port buffer and at most 7.1 um of wire between them. The table gives
rail 0. For rail ``r``, add ``r`` times the slice pitch given under Outline
(rail 7 ends at 948.396 um). The pins sit on a 0.24 um pitch, with a few steps
of 0.192 um and 0.288 um where they meet the track grid.

=============================  =====  =====  ============================
port of rail 0                 dir    bits   x, um, west to east
=============================  =====  =====  ============================
``rail0_rx_valid``             in     1      1.980
``rail0_rx_ready``             out    1      2.220
``rail0_rx_sop``               in     1      2.460
``rail0_rx_eop``               in     1      2.700
``rail0_rx_flow[1:0]``         in     2      2.940 to 3.132
``rail0_rx_header[63:0]``      in     64     3.372 to 18.204
``rail0_rx_data[127:0]``       in     128    18.444 to 48.252
``rail0_cd_valid``             out    1      48.492
``rail0_cd_ready``             in     1      48.732
``rail0_cd_data[63:0]``        out    64     48.972 to 64.236
``rail0_tx_valid``             out    1      64.476
``rail0_tx_ready``             in     1      64.716
``rail0_tx_sop``               out    1      64.956
``rail0_tx_eop``               out    1      65.196
``rail0_tx_header[63:0]``      out    64     65.436 to 80.412
``rail0_tx_data[127:0]``       out    128    80.652 to 110.748
=============================  =====  =====  ============================

South edge
~~~~~~~~~~

The host pins form one row in the middle of the south edge, with the
descriptor and completion ports to the west of the clock and reset pins and
the APB and scan ports to the east. The pitch is 0.288 um to 0.336 um,
with gaps of 0.48 um to 1.92 um around ``core_clk``, ``core_rst_n`` and
``apb_clk``.

=============================  =====  =====  ============================
port                           dir    bits   x, um, west to east
=============================  =====  =====  ============================
``desc_valid``                 in     1      414.540
``desc_ready``                 out    1      414.828
``desc_data[127:0]``           in     128    415.164 to 453.228
``cpl_valid``                  out    1      453.564
``cpl_ready``                  in     1      453.852
``cpl_data[63:0]``             out    64     454.140 to 473.052
``core_clk``                   in     1      474.972
``core_rst_n``                 in     1      475.452
``apb_clk``                    in     1      477.372
``apb_rst_n``                  in     1      477.660
``apb_psel``                   in     1      477.948
``apb_penable``                in     1      478.236
``apb_pwrite``                 in     1      478.572
``apb_paddr[11:0]``            in     12     478.860 to 482.172
``apb_pwdata[31:0]``           in     32     482.460 to 491.772
``apb_prdata[31:0]``           out    32     492.060 to 501.372
``apb_pready``                 out    1      501.660
``apb_pslverr``                out    1      501.948
``scan_en``                    in     1      502.236
``scan_in[7:0]``               in     8      502.572 to 504.636
``scan_out[7:0]``              out    8      504.972 to 507.036
=============================  =====  =====  ============================

Clocks
------

``core_clk`` enters on the south edge 0.228 um west of the die centre, and
``apb_clk`` enters beside it (see South edge). A root buffer beside the
``core_clk`` pin drives a balanced binary trunk along the strip, 2.7 um below
the slices, that reaches every slice clock pin through the same wire length
and number of buffers. The top's own registers hang on rail roots beside each
slice, fed from the same trunk. The trunk runs on M5 to M7 at the top and on
M5 and M6 inside the slice. ``apb_clk`` has a small tree of its own for its
85 sinks in the APB block.

The constraints set no source latency, so the engine is timed with the clock
edge at its clock pins. Your source latency up to the pin adds to every
figure below. The port budgets count from the engine's mean register arrival
(see Port budgets), so the registers of your chip that face the engine must
be balanced to that arrival, not to the pin.

The insertion delay in the table is the late arrival of the active edge at a
register or macro clock pin, from the pin, with the derates.

=====================================  =======  =======  =======  ==================
figure, ps                             SS       TT       FF       run
=====================================  =======  =======  =======  ==================
``core_clk`` insertion, latest sink    564.7    439.8    370.7    own check
                                                                  ``make
                                                                  sta-clocks``,
                                                                  cre_top-route-13
``core_clk``, earliest sink (a top     481.2    368.4    304.7    same
register)
``core_clk``, latest top register      564.7    434.4    360.5    same
``core_clk`` skew across the           83.4     71.4     66.0     same
hierarchy
``apb_clk`` insertion, latest and      99.8,    72.0,    57.6,    same
earliest sink                          87.7     64.5     51.7
``core_clk`` mean arrival at the       479.0    368.0    305.1    sign-off,
top's registers (the port budgets'                                cre_top-route-13
reference)
``apb_clk`` mean arrival at its        83.6     61.8     49.7     sign-off,
registers                                                         cre_top-route-13
slice clock latency from its own pin   225.7                      sign-off,
(mean arrival)                                                    cre_slice-route-7
=====================================  =======  =======  =======  ==================

The sign-off mean lies midway between the early and late arrival, so it
reads lower than the own check's late figures. Sign-off's port skew of the
top, the spread of the port registers about the mean, is 38.4 ps
(cre_top-route-13).

The limits across the hierarchy are 600 ps of insertion, 100 ps of skew and 60
ps of clock transition, and the engine is within all three. The worst clock
pins are the inputs of ``clkbuf_trunk_18`` and ``clkbuf_trunk_24``, 52.2 ps
at SS, 48.6 ps at TT and 47.7 ps at FF, and the slices' pin buffers see at
most 30.6 ps at SS. The slices' registers and macros arrive 489.3 ps to
561.4 ps at SS, slice 4 latest, and the top's registers 481.2 ps to
564.7 ps.

Port budgets
------------

A budget is the part of the clock period that your chip takes outside the
engine. An input must be stable at the pin no later than its budget after
the reference edge, and an output is valid at the pin no later than the
period less its budget. The minimum of 0 on every port means that an input
must not change before the reference edge and that an output never changes
before it. The reference edge is the clock's mean arrival at the top's
registers (``at_mean_arrival`` in the constraints), which the table under
Clocks gives for each corner. Sign-off holds every register on
a port path within 5% of the period (62.5 ps) of that mean.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - ports
     - mode
     - clock
     - max, in and out
     - min, in and out
   * - ``rail<r>_*``
     - func
     - ``core_clk``
     - 500 ps
     - 0
   * - ``desc_*``, ``cpl_*``
     - func
     - ``core_clk``
     - 680 ps
     - 0
   * - ``scan_in``, ``scan_out``
     - func
     - ``core_clk``
     - 680 ps
     - 0
   * - ``apb_*``
     - func
     - ``apb_clk``
     - 4.5 ns
     - 0
   * - every port but the clocks and resets
     - shift
     - ``core_clk``, or ``apb_clk`` for ``apb_*``
     - 4.5 ns
     - 0
   * - ``core_rst_n``, ``apb_rst_n``
     - both
     - none
     - 1.25 ns from the pin to the synchronizers
     - no hold check

The rail ports have no register of the top behind them. Each passes through
one port buffer (about 30 ps at SS with the grade) to its slice pin, so its
path starts or ends at a slice register.

The constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every
output with 5 fF. They limit transitions to 100 ps on data and 60 ps on
clocks, at the pins too. If your driver is weaker or your load larger, time
the engine's ports with your own values.

The functional mode holds ``scan_en`` at 0, so no path starts from it there.
The shift mode leaves it free and times its paths to every scan enable, the
``SE`` pins of the scan flops and clock gates, at the 10 ns shift period
against the 4.5 ns budget of the table. Each level's sign-off meets that
budget at its own ``scan_en`` pin. Read flat (own check ``make sta-flat`` on
cre_slice-route-7 with cre_top-route-13), the paths reach all 51,709 scan
enables of the engine. Hold passes at every corner (37.4 ps at FF), and
setup passes at TT (586.4 ps) and FF (1,659.8 ps), but at SS it misses by
1,301.5 ps in the west slices, where the path runs through 207 cells in
series. At SS a change of ``scan_en`` at the pin must therefore be stable
3.2 ns after a ``core_clk`` edge, 6.8 ns before the edge that has to see it,
until the tree is rebuilt (see Open items). The engine does not time a
faster change, so a capture at the functional clock rate is not supported.

Power
-----

The engine's supply pins are its M9 straps. The top's mesh has straps of one
width and pitch on M8 and M9 (the M9 straps are in the table), and it fills
about three quarters of both layers. M8 joins each slice's M7 straps, and the
slice carries the supply down to its M1 and M2 rails through M5 and M6 straps.

=======  ======  =====  ========  ===========  ====================  ======
level    net     layer  width,    pitch, um    extent                count
                        um
=======  ======  =====  ========  ===========  ====================  ======
top      VDD     M9     2.0       5.4          full height, first    175
                                               strap at x 6.7 um
top      VSS     M9     2.0       5.4          full height, first    175
                                               strap at x 4.0 um
slice    VDD     M7     0.544     5.4          full core height,     20
                                               first at x 2.832 um
slice    VSS     M7     0.544     5.4          full core height,     21
                                               first at x 2.16 um
=======  ======  =====  ========  ===========  ====================  ======

The top's database also carries small supply pins where its M1 and M2
rails and its M6 and M8 straps end at the west and east die edges. The IR
figures below assume a feed on M9 only.

Bump array
~~~~~~~~~~

The top's static IR analysis feeds the supply at the bump positions below.
Place your bumps, or the grid that feeds the engine from above, at these
points or denser.

=====================================  =====================================
item                                   value
=====================================  =====================================
array                                  4 rows by 23 columns at a 40 um pitch,
                                       centred on the die
columns, x                             35.2 um to 915.2 um
rows, y                                20.325, 60.325, 100.325 and
                                       140.325 um
nets                                   VDD and VSS alternate along rows and
                                       columns, VDD at the south-west bump
pad                                    20 um wide
feed in the analysis                   three points on each M9 strap of the
                                       bump's net under the pad, at the
                                       bump's y and 6 um either side, 510
                                       points of VDD and 516 of VSS
=====================================  =====================================

The points are written into ``signoff/cre_top.bumps.toml`` by
``make top-bumps`` from each floorplan, and the table gives the map of
cre_top-route-8, which release runs 1 and 2, cre_top-route-11 and
cre_top-route-12 wrote again unchanged. cre_top-route-13 keeps the floorplan
of cre_top-route-12.

IR drop
~~~~~~~

The specification's static limit of 2.5% of the supply is shared out between
the levels because their drops add. The table gives each level's share, in
millivolts at the typical supply of 0.7 V. The top's analysis feeds each
slice's current into the centre of its M7 supply pins, so the top's figure ends
at the slice pins and the slice's figure starts there.

===========  =================  ==================  =========================
level        limit              measured            run
===========  =================  ==================  =========================
slice        0.75% (5.3 mV)     VDD 0.51% (3.6      cre_slice-route-7
                                mV), VSS 0.44%
top          1.75% (12.3 mV)    VDD 0.65%, VSS      cre_top-route-13
                                1.23% (8.6 mV)
engine       2.5%               VDD 1.16%, VSS      sum of the two, an
                                1.67%               upper bound
===========  =================  ==================  =========================

The shares of the two levels take the whole limit, so no share is left for
your package, bumps and grid above the bump points. Against the measured
figures, 1.34% of the supply remains on VDD and 0.83% on VSS (9.4 mV and
5.8 mV). The drop above the bump points must fit in that margin, unless your
chip's budget gives the engine the whole limit from the bump points.

The engine draws 523.8 mW in sign-off (cre_top-route-13), of which each slice
takes 64.4 mW (cre_slice-route-7), about 92 mA at 0.7 V. Sign-off takes the
staging macros' power from their Liberty views, which gives them 51.6 mW of
each slice's power. The specification takes each staging macro at 2 mW, so
the drop is judged at a higher current than required.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain. You can therefore drive both resets without
any timing relation to the clocks. Both clocks must run while a reset is
held, because the minimum lengths count cycles of both.

================  ================================  ============================
reset             minimum length                    what the length clears
================  ================================  ============================
``core_rst_n``    32 ``core_clk`` cycles and        both synchronizers, the
                  4 ``apb_clk`` cycles              reset stages and the APB
                                                    handshake
``apb_rst_n``     4 ``apb_clk`` cycles and          the APB synchronizer and
                  4 ``core_clk`` cycles             the request
================  ================================  ============================

A core reset reaches every core register of the top and each slice's
``rst_n`` on the same edge. The logic behind the rail, descriptor and
completion ports is in reset from the third rising ``core_clk`` edge after
``core_rst_n`` falls until the fifth edge after it rises. A transfer taken on
the first three edges after the fall is lost. No port takes a transfer from
the fourth edge after the fall until the seventh edge after the rise, and
every valid output is 0 over the same time.

A core reset alone clears the slices, the segmenter, the tracker and the
registers. It loses the collectives in flight without completion records and
cuts off a frame on ``tx``. While the APB side sees the core reset, it ends
the access in flight and every new access at once with ``apb_pslverr``. An
access caught by a core reset never takes effect late.

An APB reset alone clears the APB protocol logic. The core keeps running,
and the registers keep their values. An access in flight is abandoned. A
write that had already crossed to the core takes effect once, and any other
access does not. The APB port is in reset from the fall of ``apb_rst_n``
until the second rising ``apb_clk`` edge after its rise, with ``apb_pready``
and ``apb_pslverr`` at 0.

The cycle-exact rules are in *Interface of the collective-reduction engine*,
section Resets.

Scan
----

Scan uses multiplexed scan flops (``SDFH``) and the kit's integrated clock
gate. ``scan_en`` is the only test control. It selects the scan input of
every flop and enables every clock gate, and the engine has no test-mode
pin. In the shift mode both clocks come from the tester at 100 MHz, in phase.
``scan_en`` is 1 while the chains shift and 0 for the capture edge.

The top has eight chains from ``scan_in[c]`` to ``scan_out[c]``. Each chain
enters its first slice beside the scan pins and runs through one chain of
four slices, then through a share of the top's own flops back to its
``scan_out``. Chain 3 holds the flops of the ``apb_clk`` domain between
two lockup latches, so every ``scan_out`` is driven from ``core_clk``. The
six flops of the three reset synchronizers are on no chain.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 38 12

   * - chain
     - slices, in shift order
     - slice chain and its length
     - top's own elements, in shift order
     - length
   * - 0 to 2
     - 3, 2, 1, 0
     - same index, 1,114
     - 1,245 ``core_clk`` flops
     - 5,701
   * - 3
     - 3, 2, 1, 0
     - 3, 1,113
     - 1,161 ``core_clk`` flops, latch ``scan_lockup_3``, 80 ``apb_clk``
       flops, latch ``scan_lockup_3_core``, 8 ``core_clk`` flops
     - 5,701
   * - 4 to 6
     - 4, 5, 6, 7
     - index less 4, 1,114
     - 1,245 ``core_clk`` flops
     - 5,701
   * - 7
     - 4, 5, 6, 7
     - 3, 1,113
     - 1,249 ``core_clk`` flops
     - 5,701

Each slice has four chains, all on ``core_clk``, with the lengths in the
table. The engine holds 45,608 scan flops in all. Each ``SDFH`` flop inverts
from its scan input to its output, so a chain of odd length delivers the
shifted pattern inverted. Every top chain has an odd length and inverts.

Take the chain order from the chain order files delivered with the hand-off
views, one for each level, which list every element in shift order from
``scan_in``. The chains were stitched by location before the clock tree, the
top's at the placement of cre_top-route-4, which cre_top-route-6 continues,
and the slice's in cre_slice-route-3. A shift simulation passed on every
chain of both runs (``make scan-flush-slice``, 4 of 4, and
``make scan-flush-top``, 8 of 8). The chains will be reordered by clock leaf
after the tree in a later pass, so the order will change while the lengths
above stay.

Long-life grade
---------------

The grade covers ten years at full duty. ``scripts/grade.py`` applies it to
the installed kit at build time, and it is handed over with the views so
that you can grade your own views the same way. It only tightens what the
kit gives.

The script reads these files from the kit's platform folder (``--kit``, for
example ``$FLOW_HOME/platforms/asap7``):

- the technology LEF (``lef/asap7_tech_*.lef``), for the routing layers
- ``config.mk``, for the kit's lowest clock layer (``MIN_CLK_ROUTING_LAYER``,
  M4 in this kit)
- the Liberty views of the standard cells under ``lib/NLDM`` for every
  family, flavour and corner named in the settings (the oldest dated view
  where several ship), and the macro views named there

The settings (``--settings``, ``flow/grade.toml`` for the engine) give the
OCV that the constraints set (5%), the grade's late cell factor (1.04) and
early factor (1.0), the transition limits given under Port budgets, the
libraries and the clock trunk layers of each level. It writes
these files under ``--out``:

==========================  ===================================================
file                        content
==========================  ===================================================
``lib/``                    each library with its default, data and clock pin
                            transition limits clamped to the grade's. A macro
                            view is written once for each corner under its
                            own library name.
``derate.sdc``              ``set_timing_derate -late -cell_delay 1.09`` on
                            every cell (5% OCV and the 4% grade) and 1.14 on
                            the typical-only staging macro
``clock_layers.tcl``        the trunk layers of each level, as given under
                            Clocks
``grade.json``              the derates, limits, layers and the pin limits
                            changed in each library
==========================  ===================================================

To grade your chip's own views, run the script on your kit installation with
a settings file that lists your families, flavours, corners and macros under
``[kit]`` and your levels under ``[clock_trunk]``, and keep ``[derate]`` and
``[transition]`` as the engine's or tighter. Read the graded ``lib/`` in place
of the kit's libraries, source ``derate.sdc`` in every mode's SDC after your
5% OCV derates, as the engine's constraints do, and keep clock trunks on the
layers of ``clock_layers.tcl``.

The script refuses a late factor below 1.0, an early factor above 1.0, an
OCV below 5%, a transition limit above the kit's own default (320 ps), and a
trunk layer that is not a routing layer, lies below the kit's lowest clock
layer or breaks a run of adjacent layers. It then prints
``grade: REFUSED`` with the reason, exits with 1 and writes no view.
``make grade-test`` runs it on three settings files that would loosen the
kit (a late factor of 0.98, a data limit of 400 ps and a slice trunk on M3
and M4), demands a refusal of each, and demands that the engine's own
settings pass. CI runs it as the first step of ``make flow-ci``.

Abstract and routing layers
---------------------------

The slice's abstract (``cre_slice.lef``, from cre_slice-route-5) covers the
slice die given under Outline. It blocks M1 to M7 and the threshold-voltage
layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP) over x 0.432 um to 110.704 um
and the full height. Its signal pins are on M5 at the north and south edges
and its supply pins are the M7 straps given under Power.

=============  ==================  ==================  ==========================
level          signal layers       supply layers       blocked in the abstract
=============  ==================  ==================  ==========================
``cre_slice``  M1 to M6            M1, M2, M5, M6,     M1 to M7 over the whole
                                   M7 (pins)           block
``cre_top``    M1 to M7            M1, M2, M5 to M7,   written by
                                   M8, M9 (pins)       ``make handoff``
=============  ==================  ==================  ==========================

The top's signals use M1 to M7 (13.1 um of wire on M7 in cre_top-route-6),
and its mesh takes M8 and M9 (see Power). Plan no routing of
your chip over the engine.

Hand-off views
--------------

``make handoff`` builds the hand-off views of both levels into
``build/handoff``, with a manifest:

- GDS of the slice and the top (the top's GDS holds the slices' layout)
- LEF abstracts of both levels
- Liberty timing models of both levels at SS, TT and FF
- the final netlists of both levels
- SPEF of both levels for each corner (the kit has one set of extraction
  rules, so the corners carry the same parasitics)
- SDC of each level and mode (``func``, ``shift``), with the figures that the
  committed constraints compute or source at run time written in
- the scan chain order files of both levels
- the grade script and its settings

Read the top as a hard macro. The slice views are delivered because the top's
netlist instantiates the slice.

Open items
----------

The items below are open against the specification's limits. Each figure
comes from cre_slice-route-7 with cre_top-route-13 (the own checks of both
together), unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 20 40 15 25

   * - item
     - figure
     - limit
     - run
   * - setup from ``scan_en`` in the shift mode, read flat
     - -1,301.5 ps at SS on 4,380 scan enables in the west slices, through
       207 cells in series. Each level's sign-off meets the 4.5 ns budget
       at its own pin, and the slice's timing views carry no arc for
       ``scan_en``.
     - 0
     - own check ``make sta-flat``
   * - clock trunk wire below M5
     - slice 372.1 um on 70 nets, top 323.8 um on 145 nets, with 97.3 um and
       204.9 um of pin access counted apart
     - 0
     - own check ``make clock-layers``
   * - input hold under the hand-off constraints, read flat
     - -5.0 ps at FF, the worst from ``rail5_rx_data[124]`` into
       ``g_rail[5].u_slice/u_rx_buffer``. The own flat check, which counts
       the port budgets from the mean over every register of the engine,
       reads +1.5 ps on that path and +1.0 ps at its worst.
     - 0
     - ``make handoff``, cre_top-route-13
   * - engine cells
     - 293,047 in synthesis (eight slices of 30,842 and a top of 46,311)
     - planned 215,000
     - ``make cells``, 2ce3396
   * - mutant survivors
     - two survivors in the top's slot table, which no test can kill. Both
       are shown to be equivalent to the design by proofs (``make
       proof-slice``, ``make -j3 proof-owner``).
     - 85% caught, 70% in control logic (met, 97% and 95%)
     - sign-off ``mutants``
