Engine top, tenth routed run
============================

The top on the slices of cre_slice-route-6, with the slice's timing views
written again by the corrected view script (95a9b90). Run outside the
checkout on 8 threads with the flow of 95a9b90, from the synthesis of
cre_top-route-8: floorplan to global routing 15 minutes, detailed routing
16 minutes, the ECO stage with the final report and GDS 34 minutes. Release
run 2 rebuilt it from a clean clone of d1cc3a5, whose flow differs only in
comments, with the same figures at every stage.

Cause
-----

In release run 1 (cre_top-route-9) the top's registers arrived 389.8 ps to
463.2 ps after the ``core_clk`` pin at SS and the slices' 495.5 ps to
553.8 ps. Flat setup missed by 36.1 ps, flat hold by 18.3 ps and the skew
across the hierarchy read 164.1 ps.

The tree stage balances the top's registers to the arrival at a slice pin
plus the slice's own insertion, which it reads from the record that the view
script writes beside the slice's timing views. That script extracted the
routed slice but never read the SPEF back, so the timer saw pin loads alone.
The slice's mean register arrival read 172.9 ps at SS, against 249.3 ps with
the extraction read back and the kit's via resistance set, as the flat check
sets it. The Liberty views that the top's flow and sign-off read had the same
fault.

Fix
---

- The view script sets the via resistance, writes the extraction to SPEF and
  reads it back, and records the earliest arrival beside the mean and latest.
- The tree stage centres the top's register range on the slices' range, in
  place of holding the top's latest register to the slices' mean. The top's
  registers spread twice as wide as a slice's, so centring gives the least
  skew.

.. code-block:: text

   4_1_cts    [INFO FLW-0951] Top registers: 523.1 to 568.8 ps, middle 545.9 ps against 545.9 ps at the slices (pin 298.4 ps, own 230.8 to 264.0 ps), 4 delay buffers a rail
   5_2_route  [INFO DRT-0199]   Number of violations = 0.
   6_0_eco    ECO before: setup 46.2 ps, hold -21.5 ps, 0 output ports over 90 ps
              ECO: 237 cells added, 432 nets changed
              ECO after: setup 41.2 ps, hold 3.0 ps, 0 output ports over 90 ps

Across the hierarchy
--------------------

``make sta-flat`` and ``make sta-clocks`` on cre_slice-route-6 with this top,
both levels extracted, 12 minutes on 2 jobs of 4 threads:

=====================================  ==========  =================  ==================
figure                                 limit       cre_top-route-9    cre_top-route-10
=====================================  ==========  =================  ==================
flat setup WNS, SS func                0           -36.1 ps           +18.4 ps
flat hold WNS, FF                      0           -18.3 ps           +2.7 ps
top registers, SS                                  389.8 to 463.2 ps  472.6 to 569.4 ps
slice registers and macros, SS                     495.5 to 553.8 ps  496.4 to 549.1 ps
insertion, SS / TT / FF                600 ps      553.8 / 437.0 /    569.4 / 434.2 /
                                                   370.7 ps           367.2 ps
skew, SS / TT / FF                     100 ps      164.1 / 131.4 /    96.8 / 69.7 /
                                                   112.3 ps           64.1 ps
worst clock pin transition, SS         60 ps       58.0 ps            57.3 ps
=====================================  ==========  =================  ==================

Every corner and mode passes. The worst setup endpoint is still the
segmenter's clock-gate enable ``u_segmenter/_1241__leaf_370/ENA``, now
+18.4 ps, and the worst hold endpoint ``g_rail[5].u_queue/slot_data[188]``
(a scan input), +2.7 ps at FF.

The skew at SS is set by one sink, the scan lock-up element
``scan_lockup_3``, which the clock reaches at 569.4 ps, 23.9 ps after the
next top register (``u_tracker/entry_collective[42]``, 545.5 ps). Without it
the spread would be 76.5 ps, from 472.6 ps at rail 7's tracker to 549.1 ps at
slice 4's staging macros. The rails' own registers come earliest (472.6 ps to
544.3 ps by rail) and the central tracker and register bank latest. That
leaves 3.2 ps of margin at SS. Moving the lock-up element onto an earlier
leaf was not attempted.

Sign-off
--------

Release run 2 signs the top off (``runs/cre_top-signoff-8.txt``):
``SIGNOFF PASS cre_top``, 29 checks. Setup +32.7 ps at SS (``desc_valid`` to
the segmenter's clock-gate enable), hold +3.7 ps, port skew 33.0 ps about
a mean arrival of 463.9 ps at SS, IR drop VSS 1.23% and VDD 0.65%, power
522.9 mW, 50,543 placed cells. Setup is 13.4 ps lower than in
cre_top-route-9, because the slice's Liberty views now carry their wire
delays.

A sign-off run of this top in the development build failed ``lvs``, ``drc``
and ``levels`` on one item each, and ``record`` on power (7.7 mW against
529.7 mW). Its GDS had merged the slice of cre_slice-route-5, which the
development build still held when the top's GDS was written, so the slice
was not drawn as in its library and the slices' own sign-off runs did not
count. The release run, with the slice of cre_slice-route-6 throughout,
passes all four.
