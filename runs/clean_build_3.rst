============================================
Run clean_build_3: make signoff from Empty
============================================

1. Run
======

``make -j2 signoff`` ran at commit ``3a92897`` with an empty build folder,
so every stage of both levels was built from the committed files. Its flow,
constraints and RTL equal those of ``clean_build_2`` (``5cbdc3a``); the
commits between change the floorplan check's keep-out model, the recorded
wire length, records and documents. The run started at 06:10 and ended at
10:21 (4 h 11 min) and exited with status 0.

2. Result
=========

- Partition: SIGNOFF PASS, 29 checks; setup +30.8 ps, hold +3.1 ps, drop
  0.56%, 26.5 mW.
- Top: SIGNOFF PASS, 30 checks; setup +38.6 ps, hold +2.7 ps, port skew
  42.5 ps, clock pin slew 50.7 ps at TT, drop 2.09%, 164.2 mW, wire length
  398,853 um, 44,494 cells.
- Own checks: all passed (scan shift of both levels, four-state, Vt mix
  10.8% and 12.1%, functional drivers 79,793 pins, both floorplan checks,
  bump feed points, ``check-pad-markers`` with no M4.S.2 marker, flat
  timing).

The global-routed and routed databases of the top are byte for byte those
of ``clean_build_2``, and so is the partition's final DEF; every sign-off
figure of both levels equals ``clean_build_2``'s but the simulators' run
times. The M4.S.2 ``tool:`` row was tried again by this run: no marker in
the 152 windows that the top's DRC drew, as in ``clean_build_2``.

Flat timing inside this run used the script of ``3a92897`` and gave the
figures of ``runs/flat_timing_6.rst``; it was run again at ``c835d0a`` with
the constraints' case analysis applied after them (``flat_timing_7.rst``,
``handoff_3.rst``). The worst paths of both levels equal those of
``clean_build_2_worst_paths_sampler.rst`` and
``clean_build_2_worst_paths_lifter.rst`` (same timing reports, same
figures).
