Rail slice, fifth routed run
============================

The slice of cre_slice-route-4 with two changes, each from that run's
figures:

- The net from the pin buffer ``clkbuf_port_core_clk`` on the south edge to
  the first level of the tree at the slice's centre is 89.5 um long, and its
  load pin read 64.6 ps at SS against 60 ps in flat timing. A ``BUFx16f``
  halfway now splits it (``leaf_tree::repeat_root``, pieces of at most
  45 um).
- Sign-off counts cells, taps and macros against the core, 7,195 um2 on the
  453-row core (53.40%). The core is 8 rows taller, 461 rows, for 52.5% on
  the same cells. The die is 111.024 um by 125.55 um.

Run outside the checkout with the flow of 850fa03, through the make flow's
ORFS stages on 6 threads. Detailed routing took 14 minutes 22 seconds and
the ECO stage 18 minutes. A first start stopped after the tree, whose
repeater count came out as one piece from an integer division, and the run
went on from the tree stage.

Flow
----

.. code-block:: text

   4_1_cts    [INFO FLW-0961] Clock gates: 84 in the netlist, 315 copies for groups of at most 16 registers
              [INFO FLW-0964] Clock levels: 475 leaf drivers below 4 levels of BUFx16f_ASAP7_75t_L
              [INFO FLW-0976] Clock root: 89.5 um from clkbuf_port_core_clk in 2 pieces
   5_1_grt    overflow 0; worst slack max 99.36, min 8.01 (ps, flow estimate)
   5_2_route  [INFO DRT-0199]   Number of violations = 0.
   6_0_eco    ECO before: setup 110.0 ps, hold 4.1 ps, 9 output ports over 90 ps (worst rpt_data[13] 135.0 ps)
              ECO: 83 cells added, 132 nets changed
              ECO after: setup 111.9 ps, hold 5.2 ps, 1 output ports over 90 ps (worst rpt_data[28] 91.0 ps)

Sign-off
--------

The whole run (``signoff run signoff/cre_slice.toml -j 4``) passed 28 checks
and failed ``electrical`` on one port:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 361 s
           fail slew/func/SS: 1 pins over; worst rpt_data[28] 0.1043 ns (at most 0.1)
           fail slew/shift/SS: 1 pins over; worst rpt_data[28] 0.1043 ns (at most 0.1)
   SIGNOFF FAIL cre_slice (not signed off): 28 passed; failed: electrical

``rpt_data[28]`` was under the ECO's 90 ps port target before the ECO's
reroute, read 91.0 ps after it, and 104.3 ps in sign-off's extraction, 15%
more. The ECO now buffers every output port over 80 ps (``ECO_SLEW_TARGET``
in the slice's settings, 18c646a). That change is first built in the
release run.

==============================  ============  ==================  ==================
figure                          limit         cre_slice-route-4   cre_slice-route-5
==============================  ============  ==================  ==================
setup WNS, func, SS             0             +92.0 ps            +111.9 ps
hold WNS, FF                    0             +7.6 ps             +5.3 ps
clock latency (mean), SS        270 ps share  218 ps              236.8 ps
clock skew, SS                  40 ps share   29.7 ps             26.8 ps
utilization (sign-off)          52% to 53%    53.40%              52.43%
IR drop                         0.75%         0.58%               0.58%
die area                        14,450 um2    13,699 um2          13,939 um2
router and DRC markers          0             0                   0
==============================  ============  ==================  ==================

The repeater adds 19 ps to the mean latency. The top built on this slice is
cre_top-route-8.
