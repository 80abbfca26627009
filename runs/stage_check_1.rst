==============================================
Run stage_check_1: Stage Constraint Check
==============================================

1. Change
=========

Each stage of the flow (place, cts, grt and final, at both levels) runs
``check_setup -verbose -unconstrained_endpoints -no_clock -loops
-generated_clocks``, writes its text to ``reports/STAGE.check_setup.rpt``
and fails on what it finds (``flow/report.tcl``). Up to ``bb9180c`` the
stage matched the text against ``unconstrained endpoints|no clock|combinational
loop``. The sign-off machine's OpenROAD words each of these warnings by its
count ("There is 1 unconstrained endpoint.", "There are 2 unconstrained
endpoints."), and words the unclocked check "unclocked register/latch
pin", so the old pattern passed a stage with exactly one unconstrained
endpoint, and any number of unclocked register pins or generated clocks
without a source, unless an unconstrained endpoint count of two or more
came with them.

From ``a2a5d87`` the stage reads every line of the text: each line
``Warning: There is|are N ...`` fails the stage with its count and kind,
the indented lines under such a warning are its objects, and a line of any
other form fails the stage as unread.

The other matches of tool messages in the flow and the own checks were
read for the same fault: the unmatched-constraint warnings of
``flow/load.tcl`` and ``scripts/integrator_timing.tcl``, the
annotation counts of ``scripts/flat_timing.tcl`` ("Found N unannotated
drivers.", worded alike for every count), the router's "Pin NAME does not
have access point" in ``flow/eco.tcl``, the ECO's own message that
``mk/flow.mk`` looks for, and the checker messages of ``mk/model.mk``. None
of their wording depends on a count.

2. The Stage Check on Bad Inputs
================================

Both versions of ``flow/report.tcl`` (``bb9180c`` and ``a2a5d87``) were
sourced in an OpenROAD session after the constraints of each case below, as
a stage sources it; the cases and the session script were written for this
run and are not kept.

Case of one flip-flop whose output drives the ports ``y`` and ``z``, each
through a buffer, with ``clk`` and ``d`` constrained:

================================  ==============================================  ========  ========
Constraints                       check_setup                                     Old       New
================================  ==============================================  ========  ========
output delay on ``y`` and ``z``   nothing                                         passes    passes
output delay on ``y`` only        There is 1 unconstrained endpoint (``z``)       passes    fails
no output delay                   There are 2 unconstrained endpoints             fails     fails
no clock on ``clk``               1 unclocked register/latch pin, and 3           fails     fails
                                  unconstrained endpoints
================================  ==============================================  ========  ========

The partition's placement of ``clean_build_8`` (section 3) with its
``func`` constraints, the output delays of ``scan_out*`` limited to
``scan_out[1]`` to ``scan_out[3]``:

- check_setup: "Warning: There is 1 unconstrained endpoint." with
  ``scan_out[0]`` under it;
- old stage check: the stage passes;
- new stage check: the stage fails with "check_setup: 1 unconstrained
  endpoint (see .../reports/place.check_setup.rpt)".

3. Stage Reports Read
=====================

The stage reports were read in two builds made on this machine from empty
build folders, since the builds that the earlier records name were made on
another machine and their build folders are gone:

- ``clean_build_8``: ``make -j2 signoff`` at ``a2a5d87`` (the mended stage
  check), from 15:20 to 19:11 (3 h 51 min, beside the build below); the
  latest full build. Its flow, constraints and RTL equal those of
  ``clean_build_7`` (``0eae3fe``); the commits between change records, the
  M4.S.2 window script and ``flow/report.tcl``'s check alone.
- ``clean_build_3`` again: ``make grt-ocl_lifter`` and then ``make
  final-ocl_lifter`` at ``3a92897`` (Release 1.0) from an empty build
  folder, from 15:20 to 19:28, with the top's route held back until
  ``clean_build_8``'s top ECO had ended, for memory. Sign-off and the own
  checks were not run on it. Its figures equal Release 1.0's: the top's
  grt stage 44,494 cells, setup +18.1 ps and hold +10.0 ps, its final
  stage setup +38.6 ps and hold +2.7 ps, SLVT 12.1%; the partition's final
  stage setup +30.8 ps, hold +3.1 ps.

In each build, the four reports ``place``, ``cts``, ``grt`` and ``final``
of both levels (``build/ocl_sampler/reports/STAGE.check_setup.rpt`` and
``build/ocl_lifter/reports/STAGE.check_setup.rpt``), 16 reports in all,
were read whole. Each holds one empty line and nothing else: no
unconstrained endpoint, singular or plural, no unclocked register pin, no
loop and no generated clock without a source. No stage needed a
constraint, so no layout changed and no ECO was needed.

4. Result
=========

- The mended check failed a stage on exactly one unconstrained endpoint,
  where the old one passed (section 2), and still passes the stages of both
  builds.
- ``clean_build_8`` ran every stage of both levels with the mended check.
  Its sign-off verdicts and figures equal those recorded for
  ``clean_build_7``: partition SIGNOFF FAIL on ``record`` alone (wire
  length 115,779 um against the recorded 112,485; ``clean_build_7``'s
  record gives 115,784), 26.03 mW, setup +32.5 ps, hold +3.2 ps; top SIGNOFF
  FAIL on ``record`` (power 160.25 mW against the recorded 164.0) and
  ``levels``, which follows the partition's verdict; top setup +31.4 ps,
  hold +2.85 ps, skew 148.8 ps, port skew 39.8 ps, drop 2.06%, 43,195
  cells, drc 0 markers in 152 of 756 windows with nothing failing under the
  M4.S.2 row. The own checks ran inside the same ``make`` run: all passed
  but flat timing, whose three misses are those of ``clean_build_7``
  (``u_sampler3`` ``rst_n`` setup -26.2 ps, ``u_sampler3`` ``scan_in*`` hold
  -6.0 ps, ``u_sampler1`` ``feature_data*`` setup -0.3 ps). ``make`` exited
  with status 2. Power, drop and timing rest on the typical-only SRAM views
  and are estimates.
- Neither build is signed off: the head builds the unreleased design of
  Release 1.1, whose records still hold Release 1.0's figures, and Release
  1.0 stays the build of ``3a92897``.
