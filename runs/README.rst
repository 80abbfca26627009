====================
Leolark-OCL Flow Runs
====================

1. Runs
=======

The runs below were made with the project's own flow (``make`` targets of
``mk/flow.mk``). Timing is at the SS corner with ideal clocks, 27 ps setup
uncertainty and 5% derates (10% on the typical-only SRAM views), so every
figure is an estimate until the clock tree is built and parasitics are
extracted. Hold, overflow and DRC count are not measured before routing.

The runs are listed in the following table.

=====================  ===========  ========  =======  ====  ========  ===  =====================
Run                    Stage        WNS (ps)  TNS      Hold  Overflow  DRC  Area
=====================  ===========  ========  =======  ====  ========  ===  =====================
sampler_place_1        place        +39.7     0        n/a   n/a       n/a  76.9 x 131 um, 53.0%
check_floorplan_fault  floorplan    n/a       n/a      n/a   n/a       n/a  76.9 x 131 um, 51.2%
=====================  ===========  ========  =======  ====  ========  ===  =====================

The top (``ocl_lifter``) was synthesized once with the partitions as black
boxes. Its own logic came to 58,486 cells against a plan of 17,000, of which
the projection takes 24,867, the weight unit 14,818, the walker 7,561 and the
sample queue 5,037. It has not been placed yet.

The records of the runs that decided something are ``sampler_place_1.rst``
and ``check_floorplan_fault.rst``.
