Engine top, first routing attempt
=================================

The top from the floorplan to global routing on the routed slice's views
(``make top-final``, flow started at f307a8a's scripts), with the scan
chains stitched after global placement and the clock tree of the slice
trunk and rail roots (``flow/cre_top/trunk.tcl``, ``flow/cre_top/rails.tcl``).

First clock tree
----------------

An earlier attempt hung every top register on one tree from the port.
The tree builder strung BUFx8 repeaters across the 950 um strip, so the top
registers came 650 ps after the port at SS in the flow's estimate, against
523 ps for the slices' registers behind the trunk. Hold repair then stopped:

.. code-block:: text

   final |       3 |   11401 |     0 |    +0.7% | -116.007 | -24292.633 | g_rail[3].u_tracker_rail/held_count[22]$_SDFFE_PP0P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The worst path ran from slice 3's ``scan_out[2]`` (launched behind a 258 ps
trunk) into a top register clocked at 649 ps.

Rail roots
----------

The top's registers and clock gates now hang on a rail root beside each
slice, fed from the trunk net that feeds that slice's leaf buffer, and the
tree builder grows each rail's tree. One delay buffer a rail then brings
the top registers to the slices' mean arrival. Repair may add up to 40% of
buffers.

.. code-block:: text

   [INFO FLW-0952] Rail roots: 2726 clock sinks on 8 rail roots
   [INFO FLW-0951] Top registers: mean arrival 635.1 ps against 622.6 ps at the slices, 1 delay buffers a rail
   final |      24 |      93 |  0 |  0 |  0 |    -0.0% |   -5.835 | ... | g_rail\[0\].u_slice/scan_in[2]
   final |       2 |   11528 |     0 |    +0.7% |  10.000 |   0.000 | g_rail[5].u_queue/slot_data[61]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 11528 hold buffers.

Hold now closes with its 10 ps margin, and setup is 6 ps short on one
scan input path. The tree builder also traced through the trunk and gave
it delay buffers of its own, so the slice pins come at about 400 ps and
the registers at 635 ps in the estimate, over the 600 ps insertion limit.

Global routing
--------------

Global routing did not converge. After 25 rounds the congestion report
still held 1,060 overflowing edges, horizontal and in the south strip
between x = 425 um and 600 um, under slices 3 and 4. That is the central
fence (segmenter, tracker centre, register bank, APB port), the host ports
at the middle of the south edge, and the hold buffers of the chains that
cross it. The first report (5 rounds) had 3,095, most at y = 0 to 30 um.

Next
----

The central strip needs more routing room: a taller south strip or a wider
central fence at lower density, and the chains ordered by clock leaf so
that fewer hold buffers crowd it. The trunk nets should be kept from the
tree builder. Not reached: detailed routing, GDS and sign-off of the top.
