Engine top, synthesis 2
=======================

Synthesis of the top at commit 0c4f5f9, with ``COLLECTIVES`` at 8, the slot
ownership rules in the tracker and the reserved transmit header bits tied at
the top (``make top-synth``, then ``make cells``). Settings as in synthesis 1.

Result
------

.. code-block:: text

   module                   copies    cells   flops  gates   area um2
   ------------------------------------------------------------------
   cre_tracker_rail              8    19085    4207    144     2716.5
   cre_rail_queue                8     6584    2208     32     1046.3
   cre_skid_buffer              16     5552    2080     32      901.4
   cre_tracker                   1     1851     552     17      285.0
   cre_reg_bank                  1      897     115      2      101.4
   cre_segmenter                 1      801      93      2       99.0
   cre_pipe_stage               16      752     352     16      130.4
   cre_top                       1      719     291      0      107.8
   cre_apb_port                  1      223      78      2       33.3
   cre_reset_sync                3       15       6      0        2.8
   cre_sync                      2       12       4      0        2.0
   ------------------------------------------------------------------
   total                              36491    9986    247     5425.8

   logic cells (no buffers or ties) 34545, macros 0, SLVT 17.8% of cells

The slice at the same commit (synthesis of ``make slice-place``) is 30,463
cells, 28,205 of them logic cells, with 23.8% SLVT.

Diagnosis
---------

With 8 collectives the engine is 8 x 30,463 + 36,491 = 280,195 cells, 30%
over the specification's 215,000. The parameter is at the lowest value that
the specification accepts, so the count stays off. The slices carry most of
the excess: their eight adder lanes alone are 10,137 cells. At the top the
tracker's rail shares are 52% of the cells, and the two skid-buffer stages
and the four-entry queue of each rail another 33%. The top's logic cells
(34,545) lie inside sign-off's allowance of 1.5 times its planned 30,000.

Not checked: the count after scan insertion.
