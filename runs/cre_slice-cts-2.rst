Rail slice, clock tree 2
========================

The first tree (clock tree 1) missed skew and clock slew, and asked for
2,364 hold buffers, largely because the tree builder put the staging macros
and the 84 clock gates on one "macro" tree apart from the registers. This
run, on placement 4 without scan chains, takes the macros' ``wclk`` and
``rclk`` off their net before the tree is built and hangs them back on it
afterwards (``flow/common/clock_edits.tcl``).

First try
---------

Each macro pin was joined to the input net of the nearest leaf buffer.

.. code-block:: text

   8 127.5 120.3 30.3 1420.4 ^ delaybuf_10_core_clk/Y (BUFx12f_ASAP7_75t_L)
   7 112.2 143.1 156.5 1576.9 ^ clkbuf_leaf_14_core_clk/Y (BUFx12f_ASAP7_75t_L)
   [INFO RSZ-0032] Inserted 3574 hold buffers.

Each macro clock pin loads 25 fF. Four of them on one leaf net gave 143 ps of
slew and 156 ps of delay, and the registers behind that leaf came 150 ps
late. Hold repair then needed 3,574 buffers.

Second try
----------

Each macro now gets a ``BUFx12f`` of its own beside its pins, fed from the
input net of the nearest leaf buffer, so that the macro is clocked with the
registers around it. The clock port also gets a root buffer beside its pin,
because the tree builder left the port driving two tree roots 50 um away
(76 ps of slew at the port with its ``BUFx4`` driver).

.. code-block:: text

   [INFO RSZ-0046] Found 664 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1284 hold buffers.

Clock arrivals at SS, with placement parasitics and clock wires estimated
on M5, over the 4,457 flops and 16 macro pins:

==============  =========  ==========
figure          first try  second try
==============  =========  ==========
latest sink     520 ps     369 ps
bulk of sinks   260-380    260-370
hold buffers    3,574      1,284
setup WNS       -148 ps    -8.5 ps
==============  =========  ==========

The tree builder's own latency balancing puts chains of up to five delay
buffers ahead of the free registers so that they meet the gated branches.
The clock gates' own clock pins come 120 to 250 ps earlier than the
registers they feed, as expected of a gate ahead of its subtree. The
insertion delay of about 330 ps on average is over the slice's share of
the plan (250 ps), which is listed as open.

Not checked in this run: scan chains, routing. The chains, stitched after
global placement, add hold buffers on the shift paths (see the first routed
run).
