Rail slice, placement 1
=======================

First placement of the slice (``make slice-place``) on the 111.024 um by
126.9 um outline, with the banks, halos, pins and grid of
``flow/cre_slice``. Global placement ran without the routability mode
(``GPL_ROUTABILITY_DRIVEN = 0``) and with timing-driven repair at both
corners. Timing was read afterwards at SS and FF with the graded views,
ideal clocks and placement parasitics, and the design was routed globally
for its congestion (``flow/common/report_place.tcl``).

Tool lines
----------

.. code-block:: text

   [INFO TAP-0005] Inserted 678 tapcells.
   [INFO RSZ-0034] Found 951 slew violations.
   [INFO RSZ-0038] Inserted 2657 buffers in 948 nets.
   Design area 6378 um^2 46% utilization.

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              314665         86454           27.47%             0 /  0 /  0
   M3              404721        160891           39.75%             0 /  0 /  0
   M4              312373         27230            8.72%             0 /  0 /  0
   M5              323030         47391           14.67%             0 /  1 /  1
   M6              226420         34363           15.18%             0 /  0 /  0

   report: level cre_slice wns_ns 0.040 tns_ns 0.000 hold_ss_ns 0.009
           hold_ff_ns -0.017 cells 36438 area_um2 6378 utilization_pct 46.0 overflow 1

Diagnosis
---------

Setup meets at SS with 40 ps to spare. The worst path starts at ``tx_ready``
on the north edge (550 ps budget), runs through ``cre_drain`` and ends in a
``cre_report_queue`` entry by the south edge, so the ready of the transmit
stream reaches the report queue combinationally, across the whole slice.
Hold misses by 17 ps at FF on the staging macros' write data (50 ps of hold
in the macro's view), which the hold repair after the tree must mend.

The routability mode of global placement was left off. On an earlier
bring-up netlist it ran twelve inflation rounds without reaching its target
(estimated congestion 1.22), while the global router later found only four
overflows. Here the router finds one overflow at 22.5% of the resources, so
the placement is routable without it, and global placement took 139 s.

The data transition limit of 100 ps from the grade made the placer's repair
insert 2,657 buffers on 948 nets. Utilization is 46.0% before the tree, hold
buffers and scan, 7 points below the final 53%.

The picture (``cre_slice-place.png``) shows the cells gathered in the west
and middle, under the receive pins, and the north-east corner almost empty,
because the drain is small. The pin channels and the gaps between banks fill
with cells.

Figures
-------

=====================  ===========
figure                 placement 1
=====================  ===========
setup WNS at SS        +0.040 ns
setup TNS at SS        0.000 ns
hold WNS at FF         -0.017 ns
overflow (global route) 1
cells (with taps)      36,438
utilization            46.0%
run time, RTL to place 562 s
=====================  ===========

Not checked: clock tree, scan, timing with propagated clocks, detailed
routing. The ``tx_ready`` path is reported to the RTL owner.
