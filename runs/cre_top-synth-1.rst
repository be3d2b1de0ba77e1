Engine top, synthesis 1
=======================

Trial synthesis of the top with the slices kept as black boxes
(``make top-synth``, then ``make cells``), at the RTL's default of 16
collectives and at 8 and 24 (``VERILOG_TOP_PARAMS``), to set ``COLLECTIVES``.
Settings as for the slice.

Result
------

At 16 collectives:

.. code-block:: text

   module                   copies    cells   flops  gates   area um2
   ------------------------------------------------------------------
   cre_tracker_rail              8    32794    6727    272     4653.2
   cre_rail_queue                8     6792    2240     32     1087.7
   cre_skid_buffer              16     5552    2080     32      901.4
   cre_tracker                   1     2675     918     33      439.0
   cre_segmenter                 1     1002      94      2      125.1
   cre_reg_bank                  1      954     115      2      102.9
   cre_pipe_stage               16      720     336     16      124.8
   cre_top                       1      598     291      0       99.0
   cre_apb_port                  1      223      78      2       33.3
   cre_reset_sync                3       15       6      0        2.8
   cre_sync                      2       12       4      0        2.0
   ------------------------------------------------------------------
   total                              51337   12889    391     7571.2

   logic cells (no buffers or ties) 48581, macros 0, SLVT 17.3% of cells

===========  ===========  ===========  ==============  ==========
collectives  top cells    logic cells  tracker rails   area um2
===========  ===========  ===========  ==============  ==========
8            37,760       35,846       20,843          5,560
16           51,337       48,581       32,794          7,571
24           63,862       60,455       (not split)     9,472
===========  ===========  ===========  ==============  ==========

Diagnosis
---------

The per-rail share of the tracker (``cre_tracker_rail``) is 64% of the top at
16 collectives and grows by about 1,500 cells a collective. The top's limit
is 30,000 cells, and sign-off's size check allows 1.5 times that in logic
cells, 45,000. Only 8 collectives stay inside it (35,846). With 8, the engine
is 8 x 30,510 + 37,760 = 281,800 cells, against the specification's 215,000,
so the slices are the larger excess.

Sign-off's early run on this netlist (16 collectives) found two further
items. The top's scan ports had no budget in the functional mode (now given
in the configuration, 680 ps like the host ports). And 120 rail outputs,
``rail<r>_tx_header[55:41]``, have no timed path, because the slice drives
these reserved header bits from constants, so its timing model has no arc
to them.

Open
----

``COLLECTIVES`` must be set to 8, or the tracker rail made smaller, before
the top can pass its size check. The constant header bits need a change in
the RTL (drive them at the top, or from a register). Both are for the RTL
owner. The top's outline was kept at the plan's 20 um south strip.
