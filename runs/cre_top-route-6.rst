Engine top, sixth routing pass
==============================

The routed block of cre_top-route-4 (its ``5_route.odb``) through the ECO
stage once more, now with a slew mend on the extraction ahead of the
repair on placement estimates (flow at the commit of this record, started
by hand as ``make top-eco`` would run it, NUM_CORES 10 in a folder of its
own). The ECO routes every net again, so the routing is new. Sign-off:
``runs/cre_top-signoff-5.txt``.

Cause
-----

cre_top-route-5 left 1 pin at SS and 11 at FF up to 4.1 ps over the 100 ps
limit. A session on its final block with sign-off's extraction read the two
nets as follows, at the slow corner:

.. code-block:: text

   net                          loads  driver   extracted  placement estimate
   u_tracker/net16874           2      BUFx2    104.1 ps   59.0 ps
   g_rail[5].u_cd_stage2/_198_  42     CKINVDCx16 99.8 ps  60.0 ps

On average the extraction agrees with the estimate's wire values: a
one-off script (not kept) that matched 6,613 nets longer than 5 um between
the final DEF and the SPEF read 0.175 fF/um and 30 ohm/um of routed wire,
against the estimate's 0.173 fF/um and 32 ohm/um. The gap is in single
nets: the first spans 44 um with 2.3 kohm extracted, and
the second has 42 loads in an 18 um by 4.6 um box, where its driver's own
slew is 43 ps and the wire takes it to 100 ps. Repair on the estimate with
a 20% margin cannot see either.

Fix
---

``flow/common/eco_slew.tcl`` reads every load pin over 85 ps on the
extraction (``ECO_SPEF_SLEW_TARGET``), before any other edit. A net whose
wire adds more than 25 ps to its driver's slew and that has more than 8
loads gets its loads cut into groups of at most 10 along its longer side,
with a BUFx4f at each group's centre. Any other net gets a driver of at
least twice the drive in the same family and flavour, or the strongest
there is. Clock nets are left out. The repair on placement estimates then
checks the new nets.

.. code-block:: text

   [INFO FLW-0974] ECO before: 9 early port registers, 11 slew and 0 capacitance misses, 165 pins over the extraction's slew target
   [INFO FLW-0983] slew mend: 31 nets with load pins over 85 ps (worst 103.0 ps)
   [INFO FLW-0986] slew mend: u_tracker/net16874 (88.1 ps at the driver, 103.0 ps at the loads): BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
   [INFO FLW-0984] slew mend: g_rail[5].u_cd_stage2/_198_ (42 loads, 43.0 ps at the driver, 98.6 ps at the loads) cut into 5 groups
   [INFO FLW-0981] ECO: 52 slew mends on the extraction
   [INFO FLW-0972] ECO: 674 cells added, 1301 nets changed
   [INFO FLW-0970] ECO after: setup 31.3 ps, hold 5.1 ps, 0 output ports over 90 ps

Seven nets were cut (28 buffers) and 24 drivers made stronger. Detailed
routing ended with no violation.

Sign-off
--------

The first whole run passed every check but ``electrical``, which failed
only on its stale pending row. With the row removed, the second whole run
ends in ``SIGNOFF PASS cre_top``.

.. list-table::
   :header-rows: 1

   * - figure
     - cre_top-route-5
     - cre_top-route-6
   * - func setup WNS, SS
     - +39.2 ps
     - +31.3 ps
   * - hold WNS
     - +8.1 ps
     - +8.3 ps
   * - pins over 100 ps, SS / TT / FF
     - 1 / 0 / 11
     - 0 / 0 / 0
   * - IR drop VDD / VSS
     - 1.52 / 1.63%
     - 1.52 / 1.63%
   * - cells added by the ECO
     - 652
     - 674

The worst slew in each sign-off report is now on the clock trunk's first
buffer input (clkbuf_trunk_0/A, 98.8 ps at SS), which sign-off holds to the
100 ps data limit and the project's own clock check holds to 60 ps.

Own checks on this pass
-----------------------

.. code-block:: text

   SS func: setup slack -89.6 ps on 2496 endpoints, worst at g_rail[7].u_slice/u_report_queue/_5326_/ENA
   FF func: hold slack -7.2 ps on 118 endpoints, worst at g_rail[2].u_slice/u_rx_buffer/out_data[130]$_DFFE_PP_/D
   SS func: core_clk insertion 662.8 ps, skew 215.1 ps, 288 clock pins over 60 ps (worst 98.8 ps)

The flat and clock figures are within 2 ps of cre_top-route-4's. The flat
setup miss is on the rail ports' tx_ready paths through the slice into its
report queue's clock gate. Flat timing takes the port budgets from the
mean clock arrival over every register, slice flops included, which the
slices reach about 100 ps later than the top's own registers. Balancing
the top's registers to the slices (the plan's tree) moves sign-off's
reference by the same amount, so it would bring this miss into sign-off's
own slack check. That path in the slice must be shortened first.
