Engine top, placement 1
=======================

First placement of the top (``make top-place``) with the views of placement 2
of the slice, written from its placed database one corner a session
(``make slice-views``). The eight slices sit in one row in rail order on a
950.4 um by 152.01 um die, 8.64 um apart, above a 19.98 um south strip.

Tool lines
----------

The first try stopped in the floorplan, because the outline still had the
plan's slice width:

.. code-block:: text

   [ERROR MPL-0034] Cannot place g_rail\[7\].u_slice at (838.512, 19.98) (949.536, 146.88),
   outside of the core (0, 0) (863.892, 150.12).

With the outline derived from the slice's own width, the grid check then
failed on the south edge:

.. code-block:: text

   [WARNING PDN-0195] Removing 26400 via(s) between M1 and M2 at (475.2000 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (950.400um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

With the core two rows inside the die:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VSS are connected.
   check FAIL: check_setup reports 120 problems: {rail0_tx_header[41]} ...
   report: level cre_top wns_ns -0.024 tns_ns -0.499 hold_ss_ns 0.002
           hold_ff_ns -0.006 cells 67978 area_um2 121294 utilization_pct 84.6 overflow 0

Diagnosis
---------

A core that ends on the die edge puts half of the first VSS rail outside the
die. pdngen drops its vias, and the first row's cells hang on a rail joined
to nothing. The core now starts and ends two rows inside the die.

The top's own cells fill 27.9% of the area outside the slices, and global
routing finds no overflow. Setup misses by 24 ps at SS with ideal clocks
(TNS -0.5 ns). The worst paths run from the report stages of a rail
(``g_rail[7].u_rpt_stage2``) into its tracker share's ``due_count``, which
compares every report with all 16 entries in one cycle.

The 120 unconstrained endpoints are the reserved header bits
``rail<r>_tx_header[55:41]``, which the slice drives from constants, so its
timing model has no arc to them (see the top's synthesis 1). The level check
fails on them as it must, until the RTL drives them otherwise.

Figures
-------

=====================  =============
figure                 placement 1
=====================  =============
setup WNS at SS        -0.024 ns
setup TNS at SS        -0.499 ns
hold WNS at FF         -0.006 ns
overflow               0
cells (top, with taps) 67,978
strip utilization      27.9%
=====================  =============

These figures rest on the slice's abstract and on timing models written from
its placed database with ideal clocks, so they are estimates. The picture
(``cre_top-place.png``) shows placement density, since single cells are
below its scale.

Not checked: clock tree, scan, flat timing across the hierarchy.
