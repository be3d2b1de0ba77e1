Engine top, placement 3
=======================

The top placed again on the floorplan of placement 2 (950.4 um by
152.01 um, slice views of slice placement 2, no scan), now with the strip's
logic fenced below the slices, to compare with placement 2 (``make
top-place``, then ``make top-report``).

Placement 2 gathered the strip's cells below slices 2 to 5 and into the
channels, because each rail's tracker share talks to the entry states and
the segmenter at the centre. The specification (Floorplan, Top) places each
rail's share below its own slice and the central logic below slices 3 and 4,
in front of the host ports.

Fences
------

The top's floorplan script sorts the cells by name. Every cell under
``g_rail[r]`` other than the slice (the queue, both descriptor and report
stages, the tracker share, and the configuration and reset stage registers)
goes into the group of rail ``r``. The segmenter, tracker centre, register
bank, APB port, the three reset synchronizers and the top's own reset stages
go into the central group. Each group gets an odb region below its slice,
from the core's bottom row up to 2.7 um short of the slice halo, and 2.16 um
inside the slice's sides. The strip below slices 3 and 4 is shared by rails
3 and 4 and the central group in proportion to their cell area, with the
central fence in the middle.

OpenROAD treats every region as a fence, whatever its type. The global
placer keeps all other cells out of them, and the legalizer moves any
ungrouped cell out, which includes every repair buffer and, later, every
clock buffer. The free rows above the fences, the 13 um between neighbouring
fences (4.3 um between the three below slices 3 and 4) and the channels are
where those buffers go, next to their loads.

Tool lines
----------

.. code-block:: text

   Fence rail0: 4010 cells in (3.024 0.54 109.728 16.74)
   Fence rail3: 3965 cells in (362.016 0.54 437.67 16.74)
   Fence central: 3802 cells in (441.99 0.54 507.708 16.74)
   Fence rail4: 4065 cells in (512.028 0.54 588.384 16.74)

   [INFO GPL-0014] Region name: rail0.
   [INFO GPL-0019] Utilization:                    36.901 %
   [INFO GPL-0014] Region name: central.
   [INFO GPL-0019] Utilization:                    52.050 %
   [WARNING GPL-0302] Target density 0.4500 is too low for the available free area.
   [INFO GPL-0057] Target density at minimum routing congestion: 0.5300 (central)

   [INFO DPL-0313] Found 0 cells in wrong regions.
   average displacement        1.0 u
   max displacement           19.6 u

   Total          4714484        793510           16.83%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 529666 um
   report: level cre_top wns_ns 0.098 tns_ns 0.000 hold_ss_ns 0.014
           hold_ff_ns -0.000 cells 54179 area_um2 119181 utilization_pct 83.1 overflow 0

The placer raised its target density in the three fences below slices 3
and 4 (GPL-0302), which are 52% full against 37% in the others.

Diagnosis
---------

Setup is unchanged. The worst path at SS is still ``rail0_tx_ready`` into
slice 0 (+98 ps), which the fences do not touch. The worst path between
registers is now the queue fill level of rail 7 through the segmenter into
the queue of rail 0 (+114 ps), where placement 2 had the segmenter's chunk
count into the queue of rail 6 (+108 ps). Both cross most of the die, so
spreading the shares did not lengthen the longest path. Placement 2 was run
again from the same inputs for this figure, and its report matched
placement 2's in every figure.

The wires are longer. Global routing needs 40% more wire (529,666 um against
378,169 um) and uses 16.8% of the resources against 11.6%, with no overflow.
The growth is in the broadcasts from the tracker centre and the segmenter to
every rail, which now span the die. The repair inside global placement
found 420 long wires against 199 and added 5,377 buffers against 3,734, so
the top holds 1,549 more cells.

Legalization moved cells 1.0 um on average and at most 19.6 um, against
0.2 um and 30.7 um in placement 2. The buffers pushed out of the fences
account for the larger average, and none moved far.

The picture of this placement showed each rail's share below its own
slice, the central logic in the middle in front of the host ports, the
buffers in the rows above the fences and in the gaps, and the channels
clear. ``cre_top-place.png`` now shows placement 4, which keeps these
fences.

Figures
-------

==============================  =============  =============
figure                          placement 2    placement 3
==============================  =============  =============
setup WNS at SS                 +0.099 ns      +0.098 ns
worst register to register      +0.108 ns      +0.114 ns
setup TNS at SS                 0              0
hold WNS at FF                  -0.006 ns      -0.000 ns
overflow                        0              0
routing resources used          11.6%          16.8%
global route wirelength         378,169 um     529,666 um
cells (with taps)               52,630         54,179
cell area, slices included      119,057 um2    119,181 um2
legalization, mean and largest  0.2, 30.7 um   1.0, 19.6 um
==============================  =============  =============

Timing rests on ideal clocks and on the slice's abstract and timing models,
so it is an estimate. Not checked: clock tree, where every clock buffer of a
fenced register is placed outside its fence, and detailed routing.
