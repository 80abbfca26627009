=====================================
Run release_2: Release 1.0 Sign-off
=====================================

``signoff run signoff/ocl_sampler.toml --release`` and ``signoff run
signoff/ocl_lifter.toml --release`` ran once each, side by side, on the
build folder of ``clean_build_3`` (``make signoff`` at ``3a92897``), with
``signoff/pending`` holding the M4.S.2 ``tool:`` row:

=============  ============  =========  =========  ==================
Level          Verdict       Checks     Setup      Hold
=============  ============  =========  =========  ==================
ocl_sampler    SIGNOFF PASS  29 passed  +30.8 ps   +3.1 ps
ocl_lifter     SIGNOFF PASS  30 passed  +38.6 ps   +2.7 ps
=============  ============  =========  =========  ==================

Against ``release_1`` (the same runs on ``clean_build_2``) every figure is
the same: wire length 112,490 and 398,853 um, power 26.5 and 164.2 mW,
8,148 and 40,536 timed endpoints. The hand-off of this build is
``handoff_3.rst``; the own checks and flat timing are in
``clean_build_3.rst`` and ``flat_timing_7.rst``.
