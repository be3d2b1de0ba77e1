Release run 1
=============

``make signoff`` from a clean clone of 5a6df81, with an empty ``HOME`` and
``NUM_CORES=12 STA_THREADS=4 STA_JOBS=2``. It rebuilt both levels from the
RTL to GDS (the slice as cre_slice-route-6, the top as cre_top-route-9), ran
the ``signoff`` command on each and then the project's own checks. It
started at 00:29 and ended at 03:01, 2 hours 31 minutes. Sign-off of both
levels had ended by 02:45. make exited with status 2, because three own
checks failed.

Both levels pass sign-off. The engine is not released as 1.0, because three
of the own checks across the hierarchy fail (below, and ``signoff/pending``).

A first attempt at 18c646a stopped in the slice's ECO stage with GRT-0062:
make expands a recipe before its first line runs, and in a clean checkout
the graded views that give the trunk layer did not exist yet. The ECO
targets now wait for them (5a6df81).

Sign-off
--------

The ``lock`` check reads ``N/A`` in the clone, because it finds the locked
limits only beside the checkout. Run in the checkout at 5a6df81 it passes
for both levels (2 of 2 items each).

==============================  ================  ==================  ==================
figure                          limit             cre_slice-route-6   cre_top-route-9
==============================  ================  ==================  ==================
result                          ``SIGNOFF PASS``  pass, 28 checks     pass, 29 checks
setup WNS, SS                   0                 +107.6 ps           +46.1 ps
hold WNS, FF                    0                 +5.8 ps             +0.8 ps
clock latency (mean), SS        270 ps share      237.4 ps            385.0 ps
clock skew, SS                                    27.1 ps             67.2 ps
IR drop                         0.75% / 1.75%     0.52%               VSS 1.23%, VDD 0.65%
utilization                     52% to 53%        52.44%
die area                        14,450 / 158,000  13,939 um2          152,682 um2
                                um2
placed cells                                      36,160              50,037
router and DRC markers          0                 0                   0
==============================  ================  ==================  ==================

The slice's run reproduced cre_slice-route-5 up to its ECO stage (ECO before:
setup 109.9 ps, hold 4.1 ps), where it now buffers 12 output ports over
80 ps. The top's run reproduced cre_top-route-8 through its ECO stage
(ECO after: setup 39.5 ps, hold 1.4 ps). The slice's M7 supply straps at
5.4 um brought the top's drop from 1.82% (cre_top-route-8) to 1.23%.

Own checks
----------

=======================================  ================  =====================================
own check                                limit             release run 1
=======================================  ================  =====================================
flat setup WNS, every corner and mode    0                 -36.1 ps, SS func, 46 endpoints
                                                           (worst u_segmenter/_1241__leaf_370/ENA),
                                                           fails
flat hold WNS, every corner and mode     0                 -18.3 ps, FF, 234 endpoints (worst
                                                           g_rail[3].u_slice/u_rx_buffer/
                                                           out_data[191]), fails
clock insertion, SS / TT / FF            600 ps            553.8 / 437.0 / 370.7 ps
clock skew, SS / TT / FF                 100 ps            164.1 / 131.4 / 112.3 ps, fails
clock pins over 60 ps                    0                 0, worst 58.0 ps at SS
trunk wire routed below M5               0                 slice 404.1 um on 70 nets, top
                                                           319.9 um on 114 nets, fails
SLVT share                               28%               14.9% of the engine
slice utilization                        53%               52.44%
channels                                 12 um             8.64 um
scan flush                               every chain       4 of 4 slice, 8 of 8 top
outputs unknown after reset              0                 0 at both levels
=======================================  ================  =====================================

The flat checks and the skew fail for one cause. At SS the top's registers
arrive 389.8 ps to 463.2 ps after the clock port and the slices' 495 ps to
554 ps. The tree stage holds the top's latest register to the slices' mean
arrival, which it estimates as the arrival at a slice pin plus the mean
latency inside the slice. It estimated 471.3 ps, against 553.8 ps in
cre_top-route-7 with the same trunk, and so added no delay buffers to the
rail roots (3 a rail in cre_top-route-7, whose flat checks passed with
79.2 ps of skew). The slice's mean latency rose by 19.7 ps with the root
repeater, so most of the 100 ps drop is in the estimate of the slice pin's
arrival. Its cause was not traced in this run.

Hand-off
--------

``make handoff-views`` ran on the release build afterwards (588 s). It wrote
32 files with their manifest, and read both GDS back in KLayout: the top's
GDS holds the slice's cells merged, and its eight ``cre_slice`` instances
have the same shapes as the slice's own GDS. The integrator's timing check
(``make handoff-check``, 632 s) passed. Each level timed from its hand-off
views matches the project's constraints within 0.001 ps, and the two levels
read flat from the hand-off views match the flat check within 0.1 ps once
the port budgets' reference is allowed for:

.. code-block:: text

   corner mode   check       flat  hand-off  same path  port shift  off by  path
   SS     func   setup      -36.1      45.1       45.1        81.2   -0.01  desc_valid to u_segmenter/_1241__leaf_370/ENA
   FF     func   hold       -18.3     -63.7      -63.7       -45.4    0.03  rail3_rx_header[59] to g_rail[3].u_slice/u_rx_buffer/out_data[191]$_DFFE_PP_/D

Both flat misses are port paths. The flat check counts the port budgets from
the mean arrival over every register of the engine, and the hand-off
constraints from the mean over the top's own registers, 81.2 ps earlier at
SS. With the top's registers balanced to the slices' again, the two
references should meet; that was not run.
