====================================
Run sampler_route_2: Detailed Route
====================================

1. Result
=========

The router was run again on the global route of ``sampler_route_1`` and
stopped after ten passes with the same 12 markers. The report placed every
one of them on M5 at the north or south die edge, between a signal pin and a
supply strap.

.. code-block:: text

   violation type: Metal Spacing  srcs: net:feature_data[25] net:VDD
     bbox = (26.2980, 130.8370) - (26.3520, 131.0000) on Layer M5
   violation type: Short  srcs: net:result_data[25] net:VDD
     bbox = (4.4820, 0.0000) - (4.4880, 0.1790) on Layer M5

The north and south pins are M5 shapes in the 0.54 um core margin, placed in
the floorplan before the grid. The M5 straps were drawn with
``-extend_to_boundary``, so each one ran through the margin to the die edge
and met any pin on or beside its track. No router pass can move either.

2. Fix
======

The straps now end at the core edge. They are still the partition's supply
pins, and the top reaches them from above. A second fault was mended in the
same rebuild: the scan enable is buffered in the placement stage (see
``sampler_route_1.rst``), not only in the ECO stage.

The figures before and after are listed below.

===========================  ==================  ==================
Figure                       Straps to die edge  Straps to core edge
===========================  ==================  ==================
Router markers               12                  0
Passes to the last marker    not reached         5
Global route overflow        0                   0
WNS, hold at global route    +21.5, +10.0 ps     +21.0, +10.0 ps
Utilization after repair     54.7%               55.0%
===========================  ==================  ==================

3. ECO Stage
============

On extracted parasitics the routed partition had +35.2 ps of setup slack
and one hold miss of 8.3 ps (``g_bank[6].u_bank.write_reg/D``), and one net
over its slew limit. The ECO stage added one hold buffer and one repair
buffer and routed their nets again.

A first version of the ECO stage extracted the parasitics in its own
session and then called the router, which stopped on broken connectivity in
nets that the ECO had not touched (``checkConnectivity break, net
bank_address[26]``). Extraction drops the router's patches from the
database in memory. The extraction now runs in a session of its own
(``flow/extract.tcl``), and the ECO session reads its SPEF.
