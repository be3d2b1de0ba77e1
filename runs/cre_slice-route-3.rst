Rail slice, third routed run
============================

The slice again from synthesis to GDS (flow started at 0454a7a's scripts,
``FLOW_VARIANT=v3`` and then copied to the base results), then through the
new ECO stage on the routed database. Changes against cre_slice-route-2:

- synthesis maps register arrays word by word (``memory -nowiden``), so the
  slot timers are named ``time_left[s][b]`` as in the RTL;
- hold repair may use the HB delay cells, with a 20 ps hold margin;
- the flow repairs output ports to 60 ps (sign-off keeps 100 ps).

Flow
----

.. code-block:: text

   4_1_cts   [INFO RSZ-0046] Found 5591 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 2188 hold buffers.       (4,572 at 10 ps in route-2)
   5_1_grt   worst slack max 10.99, min 20.02 (ps, flow estimate)
   5_2_route [INFO DRT-0199]   Number of violations = 0.      (70 minutes on 6 threads)

ECO stage
---------

``flow/common/eco_route.tcl`` extracted the routed block with the kit's
rules. The 60 ps target of the flow had not held at the ports: eight
``rpt_data`` outputs were still over 90 ps, one at twice the limit.

.. code-block:: text

   [INFO FLW-0970] ECO before: setup 12.2 ps, hold 10.2 ps, 8 output ports over 90 ps (worst rpt_data[14] 202.9 ps)
   [INFO FLW-0972] ECO: 8 cells added, 16 nets changed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0970] ECO after: setup 11.6 ps, hold 10.1 ps, 0 output ports over 90 ps

The ports' drivers sit above the staging banks, and their wires run down
through the bank channels to pins on the south edge; the placement
estimate misses most of that length. A buffer beside each pin mends it.

First sign-off of the ECO result
--------------------------------

The stage had extracted the block once more for its report and only then
written it. Extraction drops the router's patch wires, so the written
block lost them (``runs/cre_slice-signoff-3.txt``):

.. code-block:: text

   fail rules/Min_Area/M2: 13872 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 10477 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS

Everything that does not read the wires passed, among them the rtl check
(every register matched, 9 of 14,843 points on random cycles) and the
electrical check (no port over 100 ps). Their pending rows went. The
stage now writes the block before it extracts, and the ECO ran again.

Figures of this run
-------------------

From the first sign-off run, which read the same netlist and placement:
setup +13.8 ps (func, SS), hold +13.0 ps, clock latency 283 ps, skew
103 ps, port skew 40 ps, clock slew 40 ps, IR drop 0.55%, utilization
54.26% against 53%. The 20 ps hold margin and the repaired port slews put
utilization 1.26 points over route-2's; a core about 2.2 um taller holds
it under 53%, which moves the top's floorplan too and waits for the next
pass.

Sign-off after the ECO
----------------------

With the block written before extraction, the ECO ran again (same eight
port buffers, no hold or setup edit, router clean), and the whole sign-off
run passed (``runs/cre_slice-signoff-4.txt``, flow at 9202f35):

.. code-block:: text

   SIGNOFF PASS cre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ============  ==========  ==========
figure                      limit         route 2     route 3
==========================  ============  ==========  ==========
setup WNS, func, SS         0             +25 ps      +13.8 ps
hold WNS                    0             +1 ps       +13.0 ps
clock latency, SS           250 ps share  284 ps      283 ps
clock skew                  40 ps share   92 ps       103 ps
clock slew                  60 ps         43 ps       40 ps
utilization (own check)     53%           53.001%     54.26%
IR drop                     0.75%         0.56%       0.55%
output pins over 100 ps     0             4           0
router and DRC markers      0             0           0
rtl check                   pass          428 differ  pass
==========================  ============  ==========  ==========

The project's own checks on this slice: SLVT 14.0% of cells, utilization
54.26% (fails), 146.7 um of trunk wire routed below M5 on 36 nets (fails),
no control output unknown after reset, 4 of 4 chains flushed.
