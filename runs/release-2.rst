Release run 2
=============

``make signoff`` from a clean clone of d1cc3a5, with an empty ``HOME`` and
``NUM_CORES=7 STA_THREADS=4 STA_JOBS=2``. It rebuilt both levels from the
RTL to GDS (the slice as cre_slice-route-6, the top as cre_top-route-10), ran
the ``signoff`` command on each and then the project's own checks. It
started at 03:57 and ended at 07:19, 3 hours 21 minutes, on a machine that
ran the development top and its sign-off beside it for the first two hours.
make exited with status 2, because one own check failed.

Both levels pass sign-off, and every own check passes except the trunk
clock layers, which stays open in ``signoff/pending`` with its three
attempts. The requirements list a clean clock-layer report among the exit
criteria, so the engine is not tagged 1.0.

Every figure of the README's table that names this run or d1cc3a5 was
compared with this record and with the two sign-off reports, and they agree.

The slice was rebuilt exactly as in release run 1 (the same figures at every
stage and in sign-off). The top differs in two fixes of 95a9b90: the slice's
timing views now read their extraction back, and the top's registers are
centred on the slices' clock arrival (``runs/cre_top-route-10.rst``).

Sign-off
--------

The ``lock`` check reads ``N/A`` in the clone, because it finds the locked
limits only beside the checkout. Run in the checkout at d1cc3a5 it passes
for both levels.

==============================  ================  ==================  ==================
figure                          limit             cre_slice-route-6   cre_top-route-10
==============================  ================  ==================  ==================
result                          ``SIGNOFF PASS``  pass, 28 checks     pass, 29 checks
setup WNS, SS                   0                 +107.6 ps           +32.7 ps
hold WNS, FF                    0                 +5.8 ps             +3.7 ps
clock latency (mean), SS        270 ps share      237.4 ps            463.9 ps
clock skew, SS                                    27.1 ps             89.7 ps
port skew, SS                   62.5 ps           16.5 ps             33.0 ps
IR drop                         0.75% / 1.75%     0.52%               VSS 1.23%, VDD 0.65%
power, TT workload                                64.4 mW             522.9 mW
utilization                     52% to 53%        52.44%
die area                        14,450 / 158,000  13,939 um2          152,682 um2
                                um2
placed cells                                      36,160              50,543
router and DRC markers          0                 0                   0
==============================  ================  ==================  ==================

The top's sign-off latency and skew count its own registers only, from the
clock pin. The excerpts are in ``runs/cre_slice-signoff-8.txt`` and
``runs/cre_top-signoff-8.txt``.

Own checks
----------

=======================================  ================  =====================================
own check                                limit             release run 2
=======================================  ================  =====================================
flat setup WNS, every corner and mode    0                 +18.4 ps, SS func
                                                           (u_segmenter/_1241__leaf_370/ENA)
flat hold WNS, every corner and mode     0                 +2.7 ps, FF (g_rail[5].u_queue/
                                                           slot_data[188], a scan input)
clock insertion, SS / TT / FF            600 ps            569.4 / 434.2 / 367.2 ps
clock skew, SS / TT / FF                 100 ps            96.8 / 69.7 / 64.1 ps
clock pins over 60 ps                    0                 0, worst 57.3 ps at SS (slice 1)
trunk wire routed below M5               0                 slice 404.1 um on 70 nets, top
                                                           304.8 um on 146 nets, fails
SLVT share                               28%               14.9% of the engine
slice utilization                        53%               52.44%
channels                                 12 um             8.64 um
scan flush                               every chain       4 of 4 slice, 8 of 8 top
outputs unknown after reset              0                 0 at both levels
=======================================  ================  =====================================

Pin access, counted apart from the trunk wire, is 83.6 um in the slice and
186.0 um at the top. The skew at SS is set by the scan lock-up element
``scan_lockup_3`` at 569.4 ps. Without it the spread would be 76.5 ps.

Against release run 1, flat setup went from -36.1 ps to +18.4 ps, flat hold
from -18.3 ps to +2.7 ps and the skew at SS from 164.1 ps to 96.8 ps. The
top's sign-off setup fell from +46.1 ps to +32.7 ps, because the slice's
views now carry their wire delays.

Hand-off
--------

``make handoff`` was run on the release build afterwards, from the checkout
at 36df927, in 20 minutes. That commit lets the view script find its via
resistance file when the hand-off runs it with its own constraints folder,
where the first attempt at d1cc3a5 stopped. The views it writes are the same
as the release's.

It wrote 32 files with their manifest, and read both GDS back in KLayout.
The top's GDS holds the slice merged, and its eight ``cre_slice`` instances
have the same shapes as the slice's own GDS. The integrator's timing check
passed in 590 s. Each level timed from its hand-off views matches the
project's constraints within 0.001 ps, and the flat check's worst paths,
timed again from the hand-off views, match within 0.1 ps once the port
budgets' reference is allowed for:

.. code-block:: text

   corner mode   check       flat  hand-off  same path  port shift  off by  path
   SS     func   setup       18.4      31.6       31.6        13.2    0.00  desc_valid to u_segmenter/_1241__leaf_370/ENA
   FF     func   hold         2.7     -11.5        2.7         0.0    0.03  g_rail[6].u_queue/slot_data[153]$_DFFE_PP_ to g_rail[5].u_queue/slot_data[188]$_DFFE_PP_/SI

Read flat with the hand-off constraints, the engine misses hold at FF by
11.5 ps on 80 endpoints, the worst from ``rail4_rx_data[26]`` into
``g_rail[4].u_slice/u_rx_buffer/out_data[26]``. The flat check passes the
same endpoint by 3.2 ps. The difference is the port budgets' reference. The
hand-off constraints, like the top's sign-off, count it from the mean
arrival at the top's own registers, and the flat check from the mean over
every register of the engine, which lies later. The top's sign-off passes
these paths (hold +3.7 ps) because it times them through the slice's
Liberty view, whose clock latency is written with an ideal edge at the
slice's clock pin. In the engine that pin sees the trunk's slew. The
endpoint's clock arrives 182.2 ps after the output of the last trunk buffer
at FF (169.7 ps to 351.9 ps), while the slice's FF view gives at most
170.8 ps from its pin to any sink. This is open in ``signoff/pending``
(``handoff_port_hold``).
