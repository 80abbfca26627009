==========================================
Run clean_build_1: make signoff from Empty
==========================================

1. Run
======

``make -j2 signoff`` ran at commit ``6ed90cc`` on a new machine with an empty
build folder, so every stage of both levels was built from the committed
files: synthesis to views of the partition, synthesis to views of the top
on them, ``signoff run`` whole on both levels and the project's own checks.
The one change since ``make signoff`` at ``4f1b1b8`` (``top_signoff_5.rst``)
is the order in which the finish stage reads constraints and parasitics
(``flow/finish.tcl``); it writes its database before that step.

The run took 4 h 20 min. The top's detailed route took 1 h 28 min at twelve
threads (2 h 10 min in ``top_route_6`` on the earlier machine). Its global
route, and later its sign-off run, shared the machine with the run of
``top_grt_3``, so their times are not comparable.

2. Result
=========

Every stage came out as before. The partition's ECO database has the same
checksum as that of the earlier machine, and the top's stage figures, router
passes and ECO swaps are those of ``top_route_6`` and ``top_eco_1``. The
figures are compared below.

===============================  ===================================  ==================================
Figure                           earlier build                        ``clean_build_1``
===============================  ===================================  ==================================
Partition route passes           3,533, 349, 180, 0                   3,533, 349, 180, 0
Partition ECO database (MD5)     ``225d1937...``                      ``225d1937...``
Top cells, place / tree / grt    37,765 / 43,769 / 44,143             37,765 / 43,769 / 44,143
Top WNS, place / tree / grt      +58.2 / +14.3 / +13.3 ps             +58.2 / +14.3 / +13.3 ps
Top route passes                 14,178, 1,669, 1,108, 45, 2, 2, 0    14,178, 1,669, 1,108, 45, 2, 2, 0
Top route peak memory            24.8 GB                              24.8 GB
Top ECO swaps                    5, setup +34.5 ps, hold +1.0 ps      5, the same cells, the same figures
Top finish report, hold          -0.0 ps                              +1.0 ps
Partition sign-off               SIGNOFF PASS, 28 checks              SIGNOFF PASS, 28 checks
Top sign-off                     SIGNOFF OPEN, 28 pass, 2 open        SIGNOFF OPEN, 28 pass, 2 open
===============================  ===================================  ==================================

The finish report now reads the top's hold as sign-off does. The layout
picture drawn by ``make picture`` from the new final database equals the
committed ``doc/layout.png`` byte for byte.

The sign-off figures of both levels equal those of ``top_signoff_5`` and
``sampler_route_5``, and each run's ``record`` check passed (every main
figure within 2% of ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS ocl_sampler: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF OPEN ocl_lifter (not signed off): 28 passed; open: drc,
   electrical; not applicable: frozen, antenna, rebuilt, faults

==========================  ==================  ==================
Figure                      ``ocl_sampler``     ``ocl_lifter``
==========================  ==================  ==================
Setup, SS                   +30.8 ps            +34.5 ps
Hold, FF                    +3.6 ps             +1.0 ps
Port skew                   12.2 ps             40.9 ps
Clock pin slew              52.9 ps             50.4 ps
Static drop                 0.56%               VDD 2.09%, VSS 1.48%
Power                       26.5 mW             164.0 mW
Deck markers                0                   52 (M4.W.3)
==========================  ==================  ==================

The two open items of the top are those of ``top_signoff_5``: the 800 ports
joined straight to a partition pin (``electrical``), and the 52 M4.W.3
markers on the partitions' bank pads, which the row in ``signoff/pending``
gives to the command (``tool:``). Tried again here, the deck gave the same
52, and ``make check-pad-markers`` placed all 52 on bank pins.

The project's own checks all passed, as in ``top_signoff_5``: scan shift
(4 chains of up to 449 flops, 24 of up to 1,101), four-state (RTL, both
netlists), Vt mix (10.8% and 12.3% SLVT), the functional drivers across the
top's tree (79,903 pins), both floorplan checks, the bump feed points (500
VDD and 460 VSS points, as committed) and the M4.W.3 stand-in. Flat timing
(``make flat-timing``) read every figure, and its summary equals
``flat_timing_4.rst``.

3. Not Checked
==============

The run was not repeated on the same machine, and no other thread count was
tried for the top's route. The deck ran on 152 of the die's 756 windows, as
in the earlier runs.
