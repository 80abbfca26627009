====================================
Run sampler_route_1: Detailed Route
====================================

1. Result
=========

The first detailed route of ``ocl_sampler`` started from a global route
with no overflow and 21.5 ps of setup slack on routed estimates. The router
brought its markers down quickly and then stopped improving.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.    Number of violations = 4365.
   [INFO DRT-0195] Start 1st optimization iteration.    Number of violations = 399.
   [INFO DRT-0195] Start 2nd optimization iteration.    Number of violations = 201.
   [INFO DRT-0195] Start 3rd optimization iteration.    Number of violations = 23.
   [INFO DRT-0195] Start 5th guides tiles iteration.    Number of violations = 15.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.  Number of violations = 12.
   [INFO DRT-0195] Start 15th guides tiles iteration.   Number of violations = 12.

Each later pass took about two minutes on eight threads, so the default of
64 passes would have taken another hour and a half for no gain. The run was
stopped at the 16th pass.

2. Fix
======

Global and detailed route are now separate stages (``grt.odb`` and
``route.odb``), so that the router can be run again without the global route
and its repair. The router stops after ten passes (``route_iterations``).
Markers that remain are left to the routing check at sign-off, which reports
each with its rule and layer.

3. Found at the ECO Stage
=========================

A trial of the ECO stage on the global route found the scan enable on one
unbuffered net of 1,814 pins, with 8.2 ns of slew against the 320 ps limit.
Case analysis holds ``scan_en`` at 0 in ``func`` (and at 1 in ``shift``),
and the resizer leaves a constant net alone, so neither placement nor any
repair had touched it. The ECO stage lifts the case for its electrical
repair, which inserted 70 buffers, and sets it again. The repair belongs in
the placement stage, where it would be legalized and routed with the rest.

4. Unchecked
============

The markers left after ten passes and the ECO stage's result on extracted
parasitics were not known when this record was written.
