Engine top, fifth routing pass
==============================

The routed block of cre_top-route-4 (its ``5_route.odb``) through the ECO
stage again, with two changes to the stage (flow at the commit of this
record, started by hand as ``make top-eco`` would run it, NUM_CORES 9 in a
folder of its own while the own checks of cre_top-route-4 ran). The ECO
routes every net again, so the routing is new. Sign-off:
``runs/cre_top-signoff-4.txt``.

Changes to the ECO
------------------

Both misses of cre_top-route-4 came from the ECO's own session. It read
only the extraction, where a net that repair makes has no parasitics
(EST-0027). Its slew buffers were placed as if their output wires cost
nothing (56 pins up to 217 ps), and its hold repair read at least 5 ps of
setup left where sign-off read -25.7 ps.

- Slew is repaired on placement estimates, and the extraction is then read
  again for the nets that it holds. New nets keep their estimates, so the
  hold and setup repairs after it see their wires too.
- Hold repair keeps 30 ps of setup on the paths that it lengthens
  (``ECO_HOLD_SETUP_MARGIN``).

On placement estimates the routed block reads fewer slew misses than on
the extraction, so the repair found less to do:

.. code-block:: text

   pins over 100 ps    extraction 11    placement estimate 1
   pins over 80 ps     extraction 351   placement estimate 69

.. code-block:: text

   [INFO FLW-0974] ECO before: 9 early port registers, 11 slew and 0 capacitance misses
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 9 nets.
   [INFO RSZ-0046] Found 161 endpoints with hold violations.
   [INFO FLW-0980] ECO: block pins back to the clock's hold uncertainty, hold -1.7 ps
   [INFO RSZ-0046] Found 468 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (g_rail[4].u_slice/tx_ready, +4.9 ps)
   [INFO FLW-0972] ECO: 652 cells added, 1275 nets changed
   [INFO FLW-0970] ECO after: setup 42.8 ps, hold 5.2 ps, 0 output ports over 90 ps

Sign-off
--------

``slack`` now passes, with +39.2 ps of setup and +8.1 ps of hold. It
failed only on its stale pending row, which is removed. ``ir`` reads the
same drop as before. One check stays open:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_tracker/_1639_/B 0.1041 ns (at most 0.1)
   fail slew/func/FF: 11 pins over; worst g_rail[5].u_cd_stage2/place21611/A 0.1034 ns (at most 0.1)

The ECO left these nets as they were, since placement estimates read them
below its target. The FF misses are on one net with 42 loads, driven by a
CKINVDCx16.

.. list-table::
   :header-rows: 1

   * - figure
     - cre_top-route-4
     - cre_top-route-5
   * - func setup WNS, SS
     - -25.7 ps (9 endpoints)
     - +39.2 ps
   * - hold WNS
     - +4.5 ps
     - +8.1 ps
   * - pins over 100 ps, SS / TT / FF
     - 56 / 14 / 0
     - 1 / 0 / 11
   * - IR drop VDD / VSS
     - 1.52 / 1.63%
     - 1.52 / 1.63%
   * - cells added by the ECO
     - 698
     - 652

The own checks (flat timing, clocks across the hierarchy, scan flush) were
run on cre_top-route-4 and not again on this pass.
