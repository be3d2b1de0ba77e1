Rail slice, placement 2
=======================

The slice placed again on the same outline after the RTL changed, now with
``global_connect`` after global and detailed placement
(``flow/common/supply.tcl``), and held to the level checks
(``make slice-check``) and the floorplan targets (``make check-floorplan``).

Tool lines
----------

Before the supply hooks, on placement 1's database:

.. code-block:: text

   check FAIL: 7590 supply pins are on no net

After them:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   check PASS: cre_slice, func mode
   check PASS: cre_slice, shift mode
   check_floorplan: 0 failed

   report: level cre_slice wns_ns 0.020 tns_ns 0.000 hold_ss_ns 0.009
           hold_ff_ns -0.017 cells 36288 area_um2 6381 utilization_pct 46.0 overflow 0

Diagnosis
---------

The placer's repair adds about 3,000 buffers after the power grid is built,
and ORFS joins them to the supply nets only in later stages. The level check
found their supply pins on no net, which sign-off's grid check would also
refuse, so each placement step now ends with ``global_connect``.

The level checks were also shown to refuse bad constraints
(``make check-constraints-test``): a port pattern that matches nothing
(``tests/cases/constraints_bad_unmatched.sdc``) and transmit outputs without
an output delay (``tests/cases/constraints_bad_unconstrained.sdc``, 129 ports
on untimed paths). OpenSTA's ``check_setup`` does not count an output
without an output delay as an endpoint, so the check traces every port's
paths itself. The floorplan check refuses a staging macro turned away from
its channel (``make check-floorplan-test``).

Sign-off's early run (``--early`` on this database, with the slice's own port
budgets in ``signoff/cre_slice.toml``) passed lock, placement (taps), sdc,
constrained and exceptions.

Figures
-------

=====================  ===========  ===========
figure                 placement 1  placement 2
=====================  ===========  ===========
synthesized cells      30,510       30,463
setup WNS at SS        +0.040 ns    +0.020 ns
setup TNS at SS        0.000 ns     0.000 ns
hold WNS at FF         -0.017 ns    -0.017 ns
overflow               1            0
utilization            46.0%        46.0%
SLVT share (synthesis) 23.4%        23.8%
=====================  ===========  ===========

The worst setup path is still ``tx_ready`` into ``cre_report_queue``. Timing
is with ideal clocks, before the tree, scan and hold repair.
