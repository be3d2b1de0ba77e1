Rail slice, placement 4
=======================

Placement 3 left 187 global-route overflows in the pin channels of banks 1
and 2, where global placement had packed the datapath against the macros'
pins. This run adds soft placement blockages over every pin channel and
every gap between banks, from the core's south edge to the top of the
macros (``flow/cre_slice/floorplan.tcl``). Global placement treats them as
full, and the detailed placer ignores them, so repair and hold buffers can
still sit next to the pins. With 1,340 um2 of channel taken out of global
placement, the target density went from 0.62 to 0.66.

Two variants ran side by side from the same netlist, as flow variants of
the slice build. They differ only in how much global placement may fill the
channels.

Tool lines
----------

.. code-block:: text

   Channel blockages up to 34.176 um, 0% density in global placement
   report: level cre_slice wns_ns 0.055 tns_ns 0.000 hold_ss_ns 0.013
           hold_ff_ns -0.010 cells 36581 area_um2 6745 utilization_pct 48.7 overflow 0

   Channel blockages up to 34.176 um, 30% density in global placement
   report: level cre_slice wns_ns 0.046 tns_ns 0.000 hold_ss_ns 0.013
           hold_ff_ns -0.011 cells 36502 area_um2 6739 utilization_pct 48.6 overflow 0

Figures
-------

=====================  ===========  ===========  ===========
figure                 placement 3  channels 0%  channels 30%
=====================  ===========  ===========  ===========
overflow               187          0            0
setup WNS at SS        +0.057 ns    +0.055 ns    +0.046 ns
hold WNS at FF         -0.012 ns    -0.010 ns    -0.011 ns
wire length (GR)       --           264,669 um   261,202 um
utilization            48.6%        48.7%        48.6%
=====================  ===========  ===========  ===========

Both variants remove every overflow. The empty channels are kept, because
they leave the most room for the hold buffers in front of the macro inputs
and kept 9 ps more setup slack. The flow's default is now 0% with a target
density of 0.66.

Not checked in this run: scan chains, clock tree, detailed routing.
