Rail slice, placement 3
=======================

The slice placed with scan flops (``make slice-place``, ``make
slice-report``, then ``make slice-views`` for the top), on the outline,
banks and pins of placement 2, to measure what scan costs in area and slack
before the chains are stitched.

Scan flops
----------

The floorplan script swaps every flop for its scan twin
(``flow/common/scan.tcl``, sourced from the level's floorplan script ahead
of the floorplan's timing repair). Mapping bars DFFHQx4, so every plain flop
is a DFFHQN, and each becomes the SDFH of the same drive and flavour. Both
have QN alone, and with SE low SDFH has DFFHQN's function, so no inverter
is added. odb changes masters only between cells with the same pins, so
each flop is rebuilt under its own name and module and joined to the same
nets. SE goes to ``scan_en``. SI is tied to the flop's own QN until the
chains are stitched by location, which leaves no input undriven and puts on
QN the load that the chain will. The clock gates' test enable (SE of ICGx1),
which synthesis tied low, now hangs on ``scan_en`` as well. The SDFL flops
stay barred from mapping and repair, while the SDFH flops may be sized.

Tool lines
----------

.. code-block:: text

   scan: 4457 flops swapped to SDFH, SE of 84 clock gates on scan_en, 12 tie cells removed
   Design area 6736 um^2 49% utilization.

   M4              312373         39406           12.62%             2 /  0 / 67
   M6              226420         32967           14.56%             2 /  0 / 117
   Total          1564652        375138           23.98%             6 /  2 / 194

   report: level cre_slice wns_ns 0.057 tns_ns 0.000 hold_ss_ns 0.013
           hold_ff_ns -0.012 cells 36508 area_um2 6736 utilization_pct 48.6 overflow 187

   PASS 0 flops without scan, 4457 scan flops, 0 with asynchronous reset kept
   PASS 0 scan flop pins unconnected
   PASS 0 scan flops and clock gates with SE off scan_en
   check PASS: cre_slice, func mode
   check PASS: cre_slice, shift mode

Area
----

The flops grow from 1,303 um2 to 1,630 um2 (SDFHx1 is 0.3645 um2 against
0.2916 um2 for DFFHQNx1), and the cell area of the slice from 6,381 um2 to
6,736 um2, 5.6% more. The rest of the growth is the buffer tree of
``scan_en`` (317 nets from the port to 4,541 SE pins). Placed utilization
rises from 46.0% to 48.6% of the core, inside the 53% of the final layout,
which must still take the clock tree and the hold buffers.

Slack
-----

SDFH needs more setup on D than DFFHQN. On the worst paths at SS the
library setup time is 23 to 28 ps against 8 ps, so each register endpoint
loses 15 to 20 ps. The worst path is still ``tx_ready`` into a report queue
entry. It came out at +57 ps against +20 ps, a difference of placement
that hides the setup cost rather than a gain from scan. Hold at FF is -12 ps on the staging macros' write
data as before. The SI loops hold by at least +15 ps at FF.

``scan_en`` reaches the last SE 456 ps after the port, through eight
buffers that repair strung in a chain, and meets with +448 ps. The slice's
timing view therefore asks for ``scan_en`` 455 ps before the clock.

Congestion
----------

Global routing now leaves 187 overflows (194 on the layers' totals), where
placement 2 had none. They lie in the lower 20 um of banks 1 and 2, between
x = 30 um and 60 um, mostly horizontal on M6 and M4: the pin channel of
bank 1, the gap between banks 1 and 2 and the pin channel of bank 2. The
nets through them are the staging data, the buffers in front of the
macros' inputs and the macros' read data. No ``scan_en`` or SI net is
among them. The added 355 um2 of cells pushed more of the datapath into the
channels, which were already at their limit (placement 1 had one overflow
there).

The picture (``cre_slice-place.png``) is of this placement. The cells lie
as in placement 2, with the datapath down into the bank channels.

Figures
-------

======================  ===========  ============
figure                  placement 2  placement 3
======================  ===========  ============
scan                    none         SDFH, SI on own QN
setup WNS at SS         +0.020 ns    +0.057 ns
setup TNS at SS         0            0
hold WNS at FF          -0.017 ns    -0.012 ns
overflow                0            187
cells                   36,288       36,508
cell area               6,381 um2    6,736 um2
flop area               1,303 um2    1,630 um2
utilization             46.0%        48.6%
======================  ===========  ============

Open
----

The bank channels need room before routing. A partial placement blockage
over the pin channels and the gaps between banks, or wider gaps, are the
choices. Either is a change to the slice floorplan and needs its own run.
Not checked: chains, clock tree, hold repair, detailed routing.
