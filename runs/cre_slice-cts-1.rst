Rail slice, clock tree 1
========================

A first tree on placement 2 (``make slice-cts``), to try the clock stage's
scripts: LVT buffers (``BUFx12f``, ``BUFx8``, ``BUFx4f``), clusters of 24
sinks within 20 um, clock wires estimated on M5, and, after the tree, the
mode's SDC read again with ``clock_tree_built`` set so that the port budgets
count from the mean clock arrival, then timing repair and legalization
(``flow/common/post_cts.tcl``). Timing was read afterwards with propagated
clocks and placement parasitics.

Tool lines
----------

.. code-block:: text

   [INFO RSZ-0046] Found 1584 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2364 hold buffers.

   setup SS -2.17 ps, hold SS +3.8 ps, hold FF -0.35 ps (1 endpoint)

   123.82  399.39 latency
           275.57 skew

   u_staging/g_bank[2].u_lo/u_macro/wclk   60.0   72.8  -12.8 (VIOLATED)
   u_accumulate/s5_beat[102]$_DFFE_PP_/CLK 60.0   71.2  -11.2 (VIOLATED)

Diagnosis
---------

The stage runs end to end, and the SDC read after the tree names a
reference register for every port delay (1,172 delays with
``-reference_pin``). Timing is within a few picoseconds, but the tree itself
misses three targets. Skew is 276 ps against 100 ps, between the free branch
(124 ps) and the branches behind the 84 clock gates (up to 399 ps), which the
tree builder balances only coarsely. Clock slew reaches 72.8 ps against 60 ps,
at the staging macros' clock pins and at the ends of the longest leaves. The
hold repair inserted 2,364 buffers, mostly for the macros' 50 ps of hold.

Open
----

The clock stage still needs its own work: the macros' clock pins hung on the
register tree after the tree is built, the gated branches balanced, and the
leaf clusters made smaller for the slew. This run decided nothing for
placement, and its database is not an input of the top.
