==============================================
Run pad_markers_1: M4.S.2 Draws of the Top
==============================================

1. Run
======

The ``tool:`` row of ``signoff/pending`` (M4.S.2 at the partitions' bank
bars) was tried again on the top of ``clean_build_8`` (``make signoff`` at
``a2a5d87``, ``stage_check_1.rst``), with sign-off 1.6d:

- the default draw, inside ``make signoff``;
- ``signoff run signoff/ocl_lifter.toml --only drc --seed 1 --out
  build/drc_seed1`` and the same with ``--seed 2`` and ``--out
  build/drc_seed2``, side by side after the build (21 min each).

Each draw checks 152 of the top's 756 windows. ``make check-pad-markers
PAD_MARKERS=build/drc_seedN/drc/violations.txt`` read each seed's markers,
and ``scripts/bank_pin_windows.py`` placed the drawn windows against the 100
target windows (a bank signal pin beside a bank supply pin, from
``scripts/bank_pin_windows.tcl`` on this build's partition and top).

2. Result
=========

=========  ==============  ======================  ==================================
Draw       Target windows  M4.S.2 markers          ``check-pad-markers``
=========  ==============  ======================  ==================================
default    0 of 100        0                       pass, no marker
seed 1     4 of 100        43, first at (442.15,   pass, all 43 on bank pins
                           2.80) um
seed 2     5 of 100        54, first at (442.15,   pass, all 54 on bank pins
                           2.80) um
=========  ==============  ======================  ==================================

The three draws took 7 of the 100 target windows between them (the seeds
share two); 93 were never drawn. Both seed runs end in SIGNOFF PARTIAL with
``drc`` OPEN: M4.S.2 is the one judged rule that fails, and it fails under
the pending row alone.

The fault that the row names is thus seen again in this build, and every
marker lies on a bank pin. Which of the drawn target windows hold the
markers was not read. The row stays, with ``make check-pad-markers``
standing in; its reason now gives these draws. Sign-off's note on the
default draw ("nothing fails under the pending row") holds only for the
windows of that draw.
