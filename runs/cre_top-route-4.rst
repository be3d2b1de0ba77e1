Engine top, fourth routing pass
===============================

The top from its power grid to GDS and the routed-block ECO (flow at 9fb47ab
and ea4d07a, started by hand as ``make top-eco`` would run it, NUM_CORES 10
to routing and 12 for the ECO), on the slice views of cre_slice-route-3.
Synthesis, floorplan and macro placement were kept from cre_top-route-3,
since their inputs were unchanged. Sign-off: ``runs/cre_top-signoff-3.txt``.

Power grid and bumps
--------------------

Sign-off of cre_top-route-3 read 1.88% and 2.74% of static drop, fed along
every M9 strap. Setting one layer's resistance near zero at a time on the
floorplan database, with the slices' current, showed where it was:

.. code-block:: text

   as built          19.2 mV (VSS)
   M9 at zero        19.2 mV
   M8 at zero        13.7 mV
   V7 at zero        17.7 mV
   M7 at zero         1.0 mV

The drop analysis feeds each hardened block's current into the centre of
each of its supply pins, so nearly all of it was in the slices' M7 straps
between the centre and the nearest M8 crossing, which lay 1.5 um (VDD) and
3.5 um (VSS) away with straps at 10.8 um. The plan also feeds the top from
stated bump positions, not along every strap. A 40 um bump array was
written into the sign-off configuration (``scripts/bump_map.py``), and the
grid was judged against it on the floorplan database, about a minute a run:

.. code-block:: text

   M8              M9              fed along M9   from the bumps (VDD / VSS)
   1.6 um / 10.8   1.6 um / 21.6   1.88 / 2.74%
   2.0 um / 5.4    1.6 um / 21.6   0.87 / 1.35%   4.51 / 3.64%
   2.0 um / 5.4    2.0 um / 10.8   0.79 / 1.22%   2.39 / 2.21%
   2.0 um / 5.4    2.0 um / 5.4    0.64 / 1.15%   1.54 / 1.64%

The last line was built. Limiting the M8 to M9 vias to 6 by 6 cuts, to
keep the GDS small, read 1.89% from the bumps, so the vias stay full.

Flow
----

.. code-block:: text

   [INFO FLW-0951] Top registers: mean arrival 555.6 ps against 543.5 ps at the slices, 2 delay buffers a rail
   global route      0 overflow; worst slack max +12.72 ps, min +10.01 ps (flow estimate)
   detailed route    72 min 21 s, 0 violations (64 min 40 s in cre_top-route-3)

Placement, the tree and global routing came out as in cre_top-route-3,
to the same slack.

ECO on the routed block
-----------------------

The hold margin of 26 ps at the slices' clock pins now leaves the input
ports' paths out (a hold false path from the ports to the slice pins, taken
away again after the first round), and a second round holds every path to
the clock's own uncertainty. Slew is repaired 20% below the limit.

The first try stopped at ``check_placement``: detailed placement held the
19 cells that repair had resized, and four of them overlapped their
neighbours (DPL-0033). Resized cells are now legalized with the new ones,
and the second try passed.

.. code-block:: text

   [INFO FLW-0970] ECO before: setup 40.0 ps, hold -19.7 ps, 0 output ports over 90 ps
   [INFO FLW-0974] ECO before: 9 early port registers, 11 slew and 0 capacitance misses
   [INFO RSZ-0034] Found 71 slew violations.
   [INFO RSZ-0038] Inserted 59 buffers in 55 nets.
   [INFO RSZ-0046] Found 161 endpoints with hold violations.
   [INFO FLW-0980] ECO: block pins back to the clock's hold uncertainty, hold -1.7 ps
   [INFO RSZ-0046] Found 470 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (g_rail[4].u_slice/tx_ready, +4.9 ps)
   [INFO FLW-0972] ECO: 698 cells added, 1365 nets changed
   [INFO FLW-0970] ECO after: setup -11.3 ps, hold 3.3 ps, 0 output ports over 90 ps

Sign-off
--------

Twenty-six checks pass, among them ir, drc, lvs, routing, gatesim, equiv,
crossings, clocks and every hold check. ``ir`` failed only on its stale
pending row and ``record`` only on the better setup figure. Two stay open:

.. code-block:: text

   fail setup/func/SS: -0.025732 ns (at least 0), desc_valid to u_segmenter/address[2]$_DFFE_PP_/D; 9 of 22476 endpoints miss
   fail slew/func/SS: 56 pins over; worst place20364/A 0.2167 ns (at most 0.1), wire28867/Y 0.215 ns (at most 0.1)
   ir VDD 1.52 %, VSS 1.63 % (at most 1.75), from the 510 and 516 points of power.sources

The ECO's repair ran on the extraction alone. The nets that repair made had
no parasitics there (EST-0027), so its slew buffers were placed as if their
output wires cost nothing, and after routing 56 pins read up to 217 ps. For
the same reason its hold repair read at least 5 ps of setup left on the
desc_valid path when it put two HB4 cells (215 ps) on it.

.. list-table::
   :header-rows: 1

   * - figure
     - cre_top-route-3
     - cre_top-route-4
   * - func setup WNS, SS
     - -55.4 ps (4 endpoints)
     - -25.7 ps (9 endpoints)
   * - hold WNS
     - +8.7 ps
     - +4.5 ps
   * - pins over 100 ps, SS / TT / FF
     - 24 / 1 / 28
     - 56 / 14 / 0
   * - IR drop VDD / VSS
     - 1.88 / 2.74% (along M9)
     - 1.52 / 1.63% (bumps)
   * - cells added by the ECO
     - 1666
     - 698
   * - cell area
     - 8104.5 um2
     - 8005 um2

Next: the ECO repairs on placement estimates and takes the extraction back
for the nets that it holds, and its hold repair keeps 30 ps of setup on the
paths it lengthens.
