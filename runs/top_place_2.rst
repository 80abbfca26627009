=================================
Run top_place_2: Top After Fold
=================================

1. Result
=========

The top was placed again after the tile fold moved from the walk start into
the tile's load (``ocl_tile_fold``), on the floorplan, grid and settings of
``top_place_1``. The partitions are timed by the views of the routed
partition (``sampler_route_2``), with ideal clocks, so every figure is an
estimate.

.. code-block:: text

   Summary: cells 37749  scan_flops 8801  slvt_pct 14.0  utilization_pct 82.2  wns_ps 20.6  tns_ps 0.0  hold_ps -7.8

The figures before and after are listed below.

=============================  ======================  ======================
Figure                         top_place_1             top_place_2
=============================  ======================  ======================
Cells after synthesis          37,030                  37,345
Cells after placement          37,933                  37,749
Scan flops, in 8 chains        8,836                   8,801
SLVT share                     13.1%                   14.0%
WNS, TNS at SS                 +44.5 ps, 0 ps          +20.6 ps, 0 ps
Floorplan check                all passed              all passed
=============================  ======================  ======================

2. Worst Path
=============

The worst path runs from the load unit's registered configuration flag
through the arbiter's load reservation into the sample queue's next head 0.
The reservation fans out to 27 loads in the arbiter and the queue's pop
select to 44 and 31, which the placer's buffers carry over about 300 ps.

.. code-block:: text

   u_load_unit/beat_config_reg/QN        73.6
   u_arbiter/place2681/Y (27 loads)     270.3
   u_sample_queue/place2556/Y (44)      544.8
   u_sample_queue/place2554/Y (15)      722.8
   u_sample_queue/head0_record[70]_reg/D  829.4   required 850.0

The same path stood at +44.5 ps in ``top_place_1`` and moved because the
queue maps differently in synthesis. Duplicating the reservation flag in the
load unit and the pop select in the queue is the fix to take if the clock
tree eats the margin.

3. Unchecked
============

No clock tree, routing or extraction has been run at the top, so hold
(-7.8 ps before any repair), the balance of the partition clock pins and the
routed slack are not known.
