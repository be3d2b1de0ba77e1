Rail slice, seventh routed run
==============================

The slice with two repairs, each from a failing test, and one constraint
change:

- The drain holds two started frames and reads the next complete slot's
  lines from the cycle after the current frame's last read (bcab8d5,
  bca1b4e, 2ce3396). With one contribution a chunk, back-to-back frames used
  to leave ``tx_valid`` low for four cycles (slice bench run ``stream``).
- The shift mode leaves ``scan_en`` free, so its paths to every scan enable
  are timed at the shift period (d4c08c9).
- The ECO stage repairs the hold of those paths, places port buffers from
  60 ps, and places a port buffer halfway to a driver more than 40 um away
  (7e5fb56, ecd908f, d4372c9).

Built in the checkout through the make flow's ORFS stages on 8 threads, with
the last ECO stage on 12. Detailed routing took 13 minutes 48 seconds and
the ECO stage about 16 minutes.

Flow
----

.. code-block:: text

   4_1_cts    [INFO FLW-0961] Clock gates: 85 in the netlist, 321 copies for groups of at most 16 registers
              [INFO FLW-0964] Clock levels: 480 leaf drivers below 4 levels of BUFx16f_ASAP7_75t_L
              [INFO FLW-0976] Clock root: 90.0 um from clkbuf_port_core_clk in 2 pieces
   5_2_route  [INFO DRT-0199]   Number of violations = 0.
   6_0_eco    ECO before: setup 37.6 ps, hold 4.9 ps, 30 output ports over 60 ps (worst rpt_data[4] 123.6 ps)
              ECO: hold with scan_en free -31.0 ps
              ECO: 92 cells added, 162 nets changed
              ECO after: setup 35.2 ps, hold 7.7 ps, 1 output ports over 60 ps (worst rpt_data[0] 62.0 ps)

Attempts
--------

Four sign-off runs were needed. Each failure named its cause, and the fix
went into the flow or the RTL before the next run.

#. The first build, on the drain of bca1b4e, failed ``slack`` and
   ``electrical``. Hold in the shift mode missed by up to 6.9 ps (TT) on
   five paths from ``scan_en`` to SE pins, which no stage repaired, and
   ``rpt_data[26]`` read 112.3 ps at SS. It was under the 80 ps port target
   before the ECO's reroute and 91.8 ps after it.
#. The ECO then read the shift constraints over the routed ones. Their port
   delays stayed beside the routed delays, because ``at_mean_arrival`` keys
   them to another reference pin, so the setup pass saw -8.19 ns at
   ``cd_in_ready`` and the incremental global route stopped (GRT-0703). The
   pass now lifts the functional case analysis on ``scan_en`` instead.
#. The second ECO passed ``slack`` and ``electrical``, and ``rtl`` failed on
   8 outputs (``tx_header[41]`` and up) and 16 registers. The frame entries
   held the reserved header bits as unreset flops loaded with 0, which
   synthesis made constant. The entries now hold the CRC and fields only
   (2ce3396), and the slice was built again from synthesis.
#. That build failed ``electrical`` at ``eco_port_buf_19/A``, 108.1 ps. The
   port buffer of ``rpt_data[10]`` sat at the port, 80 um of wire away from
   the BUFx3 that drove it. The ECO stage was run again with the buffer
   placed halfway, and sign-off passed.

The new synthesis moved the worst setup path. It is now the feedthrough from
``rst_n`` to ``cd_out_valid``, +35.2 ps at SS, which carries an 84 ps hold
cell that the flow put on ``rst_n`` for the hold of its register loads.

Sign-off
--------

``signoff run signoff/cre_slice.toml --record -j 3`` ends in
``SIGNOFF PASS cre_slice: 28 passed`` (``runs/cre_slice-signoff-9.txt``).

==============================  ============  ==================  ==================
figure                          limit         cre_slice-route-6   cre_slice-route-7
==============================  ============  ==================  ==================
setup WNS, func, SS             0             +107.6 ps           +35.2 ps
hold WNS, FF                    0             +5.8 ps             +7.5 ps
hold WNS, shift, FF             0             scan_en untimed     +7.5 ps
clock latency (mean), SS        270 ps share  237.4 ps            225.7 ps
clock skew, SS                  40 ps share   27.1 ps             26.6 ps
utilization (sign-off)          52% to 53%    52.44%              52.50%
IR drop                         0.75%         0.52%               0.51%
power                                         64.4 mW             64.4 mW
cells in synthesis                            30,901              30,834
placed cells                                  36,160              36,220
router and DRC markers          0             0                   0
==============================  ============  ==================  ==================

The die stays 111.024 um by 125.55 um (13,939 um2). The slice bench's
``stream`` run passes at 1000 beats per 1,000 cycles with no idle ``tx``
cycle between waiting frames, and the mutant score is 100%. The top built
on this slice is cre_top-route-11.
