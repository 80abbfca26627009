==============================================
Run feature_gates_1: Feature Stage Gates
==============================================

1. Change
=========

``a8e05e2`` puts the two largest groups of free registers behind clock
gates (specification sections 9 and 14.3):

- in each partition, feature stages 1 to 4 of the write delay (256
  registers), stage 1 clocked when it differs from stage 0 and each later
  stage in the cycle after the stage before it was clocked;
- in the top, the arbiter's depth word (256 registers), clocked after a
  cycle with a load write.

2. Checks
=========

All were run at ``a8e05e2``:

- ``signoff run signoff/ocl_lifter.toml --only
  lock,design,bench,coverage,mutants``: 5 passed. The bench figures are
  unchanged (1,819 voxels per 1,000 cycles, result latency 9, tile load
  512). Mutant 17, bit 9 of the stage comparison stuck at 0, survived (29
  of 30 caught; 26 needed). Mutants 3 and 13 were set aside by sign-off's
  rule (a RAM's idle pins, unused reads or scan mode).
- ``signoff run signoff/ocl_sampler.toml --only lock,design,bench``: 3
  passed.
- ``make check-gating``: all 12 runs passed, with the new assertion that a
  closed stage already holds the beat of the stage before it.
- ``make check-feature-delay`` (new): the write beat equalled a free
  five-stage shift register in 3,992 cycles, in which every bit of the
  comparison changed alone at least once. ``make
  check-feature-delay-fault`` applies ``tests/cases/feature_stage_bit.sed``
  (bit 9 left out of the comparison, as mutant 17): the check then failed,
  first at cycle 84, as it must.

3. Early Partition Build
========================

The partition alone was built and signed off at ``a8e05e2``
(``make gds-ocl_sampler views-ocl_sampler``, then ``signoff run``; 20 min
and 6 min, from 21:20 to 21:46). It gave SIGNOFF FAIL with 26 checks passed:

- ``goals``: a die of 10,130 um2 against at most 10,074. The floorplan
  sized the width from the cells at 52% utilization, and the gates' cells
  (11.6 um2 more) took it from 76.896 to 77.328 um.
- ``record``: 25.94 mW against the recorded 26.47 (Release 1.0; 2%
  allowed), 0.24 mW below ``clean_build_4``'s 26.18 mW.
- Setup at SS +32.3 ps (lane multiplier paths), against the
  specification's +30.8 ps and ``clean_build_4``'s +37.7 ps.

Hence ``eb938d0`` fixes the partition's width at the released 76.896 um
(``die_width``) and raises its setup repair margin from 20 to 25 ps. The
power figure is renewed in ``runs/signoff.csv`` only from the release's
build.

The sampler's mutants in that run: survivors 14, 17 (bit 63 of the same
comparison, which ``check-feature-delay`` also flips alone), 100, 108 and
109; the check passed.
