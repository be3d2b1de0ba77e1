Rail slice, first routed run
============================

The first pass of the slice from RTL to GDS (``make slice-final`` at commit
8f7ce85): placement 4's floorplan, scan chains stitched by location after
global placement, the tree of clock tree 2, repair at both corners with
10 ps of setup and hold margin, global and detailed routing, fill and GDS.
``signoff run signoff/cre_slice.toml`` then ran in full.

Tool lines
----------

.. code-block:: text

   scan: chain 0 length 1115 inversions 1115
   scan: chain 1 length 1114 inversions 1114
   [INFO RSZ-0046] Found 2999 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4572 hold buffers.
   Total          1564508        406661           25.99%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [ERROR DPL-0050] No fillers found for RVTN.

The fill stage stopped first, because the platform's filler list has no RVT
fillers for the RVT clock gates. The kit settings now list the fillers of
every flavour, and the run went on from the routed database.

Sign-off figures
----------------

==========================  ============  ==========
figure                      limit         measured
==========================  ============  ==========
setup WNS, func, SS         0             +27 ps
hold WNS, func, FF          0             +5 ps
setup WNS, shift, SS        0             -469 ps
clock latency, SS           250 ps share  271 ps
clock skew                  40 ps share   74 ps
clock slew                  60 ps         32 ps
utilization                 53%           52.6%
IR drop                     0.75%         1.51%
router and DRC markers      0             0 and 0
power, workload             --            65.5 mW
==========================  ============  ==========

Misses and their causes
-----------------------

- Shift setup: ``rst_n`` and ``cfg_enable`` run straight through to
  ``cd_in_ready``, and 5 ns of input and 5 ns of output budget left the
  path no time. The shift budgets are now the top's 4.5 ns a side, and the
  slack check then passes on this database.
- IR drop of 1.5% at the staging macros, whose 44 M4 rails a net met only
  two M5 straps at a 5.4 um pitch. The M5 and M6 straps now run at 2.16 um
  and 3.6 um (the next run).
- Port slew: 53 output pins over 100 ps at SS, worst ``scan_out[0]`` at
  240 ps, which the chain's last flop drove without a port buffer. The
  scan_out ports now get a buffer each, and repair works with 20% slew and
  capacitance margins.
- Structure: the 15 reserved header bits are constant outputs. They are
  now listed with their reason.
- rtl: 429 registers differ in the check's random runs, all downstream of
  slot 1's timers, while 405 registers (the ingress flow-key array among
  them) stay unmatched between RTL and netlist. The bench passes on the
  final netlist (gatesim). The cause is not settled.

After the tree, 2,999 endpoints missed hold, against 664 in clock tree 2
without chains, so most of the 4,572 hold buffers are on the chains' SI
paths. Stitching by location puts neighbours from different clock leaves
next to each other. Ordering each chain by clock leaf after the tree would
save most of them, and is not done yet.
