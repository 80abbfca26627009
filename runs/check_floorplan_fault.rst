==================================
Run check_floorplan_fault: Checker
==================================

1. Purpose
==========

``scripts/check_floorplan.tcl`` was run on a database that must fail it: the
partition's ``floorplan.odb``, written before the scan swap. It failed on that
one item, as expected, and passed everything else.

.. code-block:: text

   pass  utilization 51.2% within 50% to 55%
   pass  feature banks in facing pairs, channels at most 10 um
   pass  159 pins on the west edge in the lower 45 um
   FAIL  0 scan flops, 1787 plain flops
   note  chains not stitched yet
   Floorplan check: 1 failed

2. Fault Found in the Checker
=============================

On the placed partition the first version counted 3 chains of 4. The last flop
of chain 3 (``command_address[63]_reg``) drives a net that repair had
buffered, and the checker followed the first buffer it met, which led into the
functional logic. The checker now searches the whole buffer tree of each chain
net, and reports 4 chains on the same database.
