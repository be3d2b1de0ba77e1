Engine top, placement 2
=======================

Placement of the top at commit 0c4f5f9 (``make top-place``, then
``make top-report``), with 8 collectives, on the floorplan of placement 1
(950.4 um by 152.01 um, slices 8.64 um apart) and the views of slice
placement 2.

Tool lines
----------

.. code-block:: text

   Design area 119057 um^2 83% utilization.
   Total          4714685        546053           11.58%             0 /  0 /  0
   report: level cre_top wns_ns 0.099 tns_ns 0.000 hold_ss_ns 0.001
           hold_ff_ns -0.006 cells 52630 area_um2 119057 utilization_pct 83.0 overflow 0

Diagnosis
---------

Setup now meets at SS with 99 ps to spare, where placement 1 (16
collectives, 120 untimed header outputs) missed by 24 ps. Halving the
tracker halves the entries that each report is compared with, which was the
worst path. Hold at FF misses by 6 ps before the clock tree and hold repair.
Global routing finds no overflow.

The picture (``cre_top-place.png``) shows the strip's cells gathered below
slices 2 to 5 and in the channels between slices, not spread below every
slice as the plan places each rail's share of the tracker. The placer pulls
each share towards the centre, where the entry states and the segmenter sit.
Fences for the shares are left for the clock-tree and routing pass, because
timing already meets.

Figures
-------

=====================  =============  =============
figure                 placement 1    placement 2
=====================  =============  =============
collectives            16             8
setup WNS at SS        -0.024 ns      +0.099 ns
setup TNS at SS        -0.499 ns      0
hold WNS at FF         -0.006 ns      -0.006 ns
overflow               0              0
cells (with taps)      67,978         52,630
=====================  =============  =============

These figures rest on the slice's abstract and on timing models written from
its placed database with ideal clocks, so they are estimates.

Not checked: clock tree, scan, flat timing across the hierarchy.
