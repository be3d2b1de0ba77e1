Engine top, eighth routed run
=============================

The top on the slices of cre_slice-route-5, whose die is 2.16 um taller. The
die is 950.4 um by 160.65 um, which holds four rows of 40 um bumps again
(three on the 158.49 um die of cre_top-route-7). Run outside the checkout
with the flow of 850fa03 on 8 threads: floorplan to global routing 16
minutes, detailed routing 16 minutes, the ECO stage with the final report
and GDS 30 minutes.

Flow
----

.. code-block:: text

   4_1_cts    [INFO FLW-0950] Slice clock trunk: 22 buffers of BUFx16f_ASAP7_75t_L to 8 slice clock pins, at most 80 um apart
              [INFO FLW-0951] Top registers: latest arrival 486.0 ps against 471.3 ps at the slices, 0 delay buffers a rail
   5_2_route  [INFO DRT-0199]   Number of violations = 0.
   6_0_eco    ECO before: setup 40.0 ps, hold -23.5 ps, 0 output ports over 90 ps
              ECO: 574 cells added, 1108 nets changed
              ECO after: setup 39.5 ps, hold 1.4 ps, 0 output ports over 90 ps

Sign-off
--------

``signoff run signoff/cre_top.toml -j 6`` passed 25 checks up to ``sdc`` and
failed ``ir``. It was stopped in ``drc`` to free the threads for the next
slice, so ``drc``, ``mutants``, ``levels``, ``goals`` and ``record`` were not
run on this block. A run of ``slack`` alone gave setup +46.1 ps (SS) and hold
+0.8 ps (FF).

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 838 s
           fail drop/VSS: 1.8194 % (at most 1.75), 12.7 mV at g_rail[0].u_slice (57.296, 92.745)

The drop peaks at one node in each slice, 10.4 mV to 12.7 mV, against about
5 mV in the top's mesh around it. The analysis feeds each of the slice's M7
supply pins with its share of the slice's current at the pin's centre. From
that node the current runs along the 0.544 um M7 strap to the nearest M8
crossings, 1.62 um and 1.83 um away, at 4.7 mA and 3.9 mA, which at
0.401 ohm per square is about 5.5 mV. cre_top-route-7 read 1.73% with its
slices' centres at another offset from the M8 straps.

M7 has no width above 0.544 um, so the slice now has a strap of each supply
every 5.4 um instead of 10.8 um, which halves each pin's share
(cre_slice-route-6 and cre_top-route-9).
