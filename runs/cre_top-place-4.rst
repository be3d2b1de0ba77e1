Engine top, placement 4
=======================

The top placed with scan flops, on the fences of placement 3 and the views
of slice placement 3 (``make top-place``, then ``make top-report`` and
``make top-check``), to measure what scan costs at the top against
placement 3.

The floorplan script swaps the top's flops for SDFH before it makes the
fences, so that the fences are sized with them (see slice placement 3 for
the swap). The six flops of the three reset synchronizers have an
asynchronous reset and no scan twin, so they stay DFFASRHQN.

Tool lines
----------

.. code-block:: text

   scan: 9980 flops swapped to SDFH, SE of 247 clock gates on scan_en, 50 tie cells removed
   scan: 6 flops with asynchronous set or reset kept: {u_apb_reset_sync/first_stage$_DFF_PN0_} ...

First try, with ``scan_en`` on the host ports' one-cycle budget:

.. code-block:: text

   report: level cre_top wns_ns -0.347 tns_ns -390.242 hold_ss_ns 0.023
           hold_ff_ns 0.006 cells 55016 area_um2 120013 utilization_pct 83.7 overflow 0

      680.0  680.0 v input external delay
   ...
     17   23.4   55.2   55.4 1483.4 v g_rail[0].u_queue/place25030/Y (BUFx5_ASAP7_75t_L)
                66.9   13.7 1497.1 v g_rail[0].u_queue/slot_data[18]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                            -346.7   slack (VIOLATED)

With ``scan_en`` given four cycles in the flow, placed again:

.. code-block:: text

   Total          4676860        863239           18.46%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 585832 um
   report: level cre_top wns_ns 0.070 tns_ns 0.000 hold_ss_ns 0.023
           hold_ff_ns 0.006 cells 55043 area_um2 120014 utilization_pct 83.7 overflow 0
   check PASS: cre_top, func mode
   check PASS: cre_top, shift mode

Diagnosis
---------

``scan_en`` now reaches 10,227 SE pins at the top (9,980 flops and 247
clock gates) and, through each slice's view, another 4,541 in every slice.
The functional constraints gave it the host ports' budget of 680 ps, which
leaves 530 ps of a cycle. From the host ports to the far end of rail 0 the
buffer chain alone took 813 ps, and each slice's own tree needs 455 ps
before its clock, so the first try missed by 347 ps at 10,000 endpoints
(TNS -390 ns). No placement can close that in one cycle.

``scan_en`` changes only around shift, on the shift clock. The shift mode
times it at 10 ns with a 4.5 ns port budget, and sign-off holds it at 0 in
the functional mode. The top's functional constraints now give its paths
four core_clk cycles in the flow only (a multicycle path of 4 for setup and
3 for hold, outside ``SIGNOFF_MODE``), so that the flow still builds and
repairs its tree without chasing an at-speed target it never has. The
slice's own constraints are unchanged, because the slice meets the single
cycle by 448 ps. With the multicycle, the worst ``scan_en`` path to a rail
has +2,982 ps of its 5 ns.

With the constraint fixed, the worst path is the fill level of rail 7's
queue through the segmenter into rail 0's queue, as in placement 3. It
lost 44 ps. Of that, 19 ps is the scan flop itself: QN comes 3.5 ps later
from SDFHx1 (76.3 ps against 72.8 ps) and D needs 23.3 ps of setup against
7.8 ps. The rest is the longer buffer chain of this placement. The
self-loops from QN to SI hold by +15 ps at FF.

The top's own cells grow by 833 um2 (12.9%), of which about 728 um2 are
the flops (9,980 times 0.073 um2). Global routing needs 56,000 um more wire
(the ``scan_en`` tree, the SE and SI pins) and uses 18.5% of the resources,
still with no overflow. Legalization moved cells 1.2 um on average and at
most 19.9 um.

The level checks pass in both modes, with the scan data ports left out
while every SI is still tied to its own flop. The check traces SI back
through buffers, because repair may buffer a QN net and leave SI behind
the buffer. Sign-off's early run passes on the top's netlist and on the
slice's global placement with scan.

The picture (``cre_top-place.png``) is of this placement. It looks as
placement 3 did: each rail's strip logic below its own slice, the central
logic in front of the host ports, the buffers above the fences and in the
gaps.

Figures
-------

==============================  =============  =============
figure                          placement 3    placement 4
==============================  =============  =============
scan                            none           SDFH, SI on own QN
setup WNS at SS                 +0.098 ns      +0.070 ns
worst register to register      +0.114 ns      +0.070 ns
setup TNS at SS                 0              0
hold WNS at FF                  -0.000 ns      +0.006 ns
overflow                        0              0
routing resources used          16.8%          18.5%
global route wirelength         529,666 um     585,832 um
cells (with taps)               54,179         55,043
top's own cell area             6,469 um2      7,302 um2
cell area, slices included      119,181 um2    120,014 um2
==============================  =============  =============

The slices count as their outline in the area, which scan does not change,
so the top's own cells are the area less 8 x 14,089 um2. Timing rests on
ideal clocks and on the slice's abstract and timing models, so it is an
estimate. Not checked: chains, clock tree, hold repair, detailed routing.
