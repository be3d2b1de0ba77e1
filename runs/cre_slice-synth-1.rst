Rail slice, synthesis 1
=======================

First synthesis of the slice RTL, as it stood uncommitted in the work tree,
with the graded SS views (``make slice-synth``, then ``make cells``).
Settings: ``CORNER = WC``, ``ASAP7_USE_VT = LVT SLVT``, an empty
``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, ``SYNTH_HIERARCHICAL = 1`` with
``SYNTH_MINIMUM_KEEP_SIZE = 0``, DFFHQx4 barred, and clock gating onto
``ICGx1_ASAP7_75t_R`` for groups of at least eight registers.

Result
------

.. code-block:: text

   module                   copies    cells   flops  gates   area um2
   ------------------------------------------------------------------
   cre_fp_add                    8    10192     344     16     1097.4
   cre_accumulate                1     5558    1628      8      808.0
   cre_slot_table                1     3262     624     32      436.5
   cre_drain                     1     2643     637      5      358.6
   cre_report_queue              1     2462     300      9      288.7
   cre_ingress                   1     2002     341      9      278.8
   cre_staging                   1     1936       4      0      190.2
   cre_skid_buffer               2     1383     524      4      222.6
   cre_cd_path                   1      698      65      1       92.6
   cre_crc8                      2      340       0      0       56.2
   cre_slice                     1       18       2      0        2.3
   cre_ram_128x64                8       16       0      0     2247.5
   ------------------------------------------------------------------
   total                              30510    4469     84     6079.3

   logic cells (no buffers or ties) 28317, macros 8, SLVT 23.4% of cells

Diagnosis
---------

The slice is 30,500 cells and 3,830 um2 of standard cells, 16% over the plan's
first estimate of 25,000 cells and 3,300 um2. SLVT is 23.4% of cells, inside
the 28% limit. The 16 ties per macro (``wmask_in`` held high) sit in
``cre_staging``.

Decision
--------

The outline was sized from this area instead of the first estimate. With 12%
for scan and 20% for the tree, hold buffers and repair, the final layout holds
about 5,130 um2 of cells and 2,200 um2 of macros, which at 53% needs
13,840 um2. The bank row fixes the core width at 110.16 um (four banks of
22.7 um, each in its own quarter with a 4.8 um gap), so the core is 125.82 um
high. The die is 111.024 um by 126.9 um.

Not checked: the SLVT share after placement repair, and the cell count after
scan insertion.
