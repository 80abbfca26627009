==============================================
Run handoff_3: Hand-off with Shift Constraints
==============================================

1. Cause of the Shift Difference
================================

``check-handoff-timing`` had failed in ``shift`` on ``handoff_1`` and
``handoff_2``: the top's worst slack from the handed-off views differed from
sign-off's by up to 11.3 ps (hold at SS: 25.6 ps against 14.3 ps). The
sessions below were run on the build folder and hand-off of
``clean_build_2`` to find the cause.

- The kit's Liberty conditions the rising clock arc of ``ICGx1`` on
  ``ENA + SE`` and gives a second arc with no condition. With ``scan_en``
  held at 1, OpenSTA reports that arc of every clock gate as "Disabled by
  constant" (``report_edges``), so no rising edge passes the gate. A plain
  session of the handed-off ``shift`` SDC timed 3,430 endpoints against
  the 20,268 of sign-off's report (``sta.tsv``); the registers behind the
  gates were unclocked.
- The sign-off session reads its own copies of the sequential libraries, in
  which that condition is left out (10 lines for each file, seen by
  comparing them with the kit's files). It clocks every register in
  ``shift`` and, as the scan flops' ``D`` checks keep their unconditioned
  arc, also times the functional ``D`` pins. Its ``shift`` hold figures
  therefore equal its ``func`` ones.
- The same scan enable case decided the reference register of the port
  budgets. Where ``scan_en`` was held while the constraints were read, the
  mean clock arrival left out the registers behind the gates, and the
  handed-off ``shift`` SDC of each corner named another register than the
  sign-off session: ``u_load_unit/write_depth[235]_reg`` against
  ``u_arbiter/grant_write_depth[254]_reg`` at SS (means 484.9 and 484.0 ps),
  ``write_depth[121]`` against ``grant_write_depth[230]`` at TT (359.8 and
  357.6 ps), ``u_sample_queue/head1_address[14]_reg`` against
  ``u_broadcast/west_bank_address[7]_reg`` at FF (287.4 and 284.5 ps). The
  partition's ``shift`` files differed likewise. ``check-handoff-sdc`` had
  passed on them, because both of its sessions read the project's SDC in
  the same way.
- A session of the routed database with the sign-off session's libraries,
  the handed-off SPEF and the handed-off ``shift`` SDC gave the figures of a
  plain session of the kit's libraries with ``scan_en`` left free (setup /
  hold 7102.3 / 14.3 ps at SS, 7213.6 / 9.9 at TT, 7276.0 / 2.7 at FF).
  With the project's SDC in place of the handed-off one, it gave sign-off's
  setup at TT, 7211.4 ps, against 7213.6 ps: the remaining difference lay
  in the reference register alone.

2. Changes
==========

``c835d0a``: the hand-off's constraints and flat timing read the project's
SDC with its case analysis held back and applied after it
(``scripts/case_after_read.tcl``), so that the reference register is chosen
with every register clocked; ``check-handoff-sdc`` compares each handed-off
file with the sign-off session's ``effective.sdc``, command by command; and
``scripts/integrator_timing.tcl`` leaves ``scan_en`` free in ``shift``, as
flat timing did already (``doc/integration.rst``, section 11.1).

3. Run
======

``make handoff HANDOFF_RUN=clean_build_3`` and ``make check-handoff`` ran at
``c835d0a`` on the build folder of ``clean_build_3`` (``make signoff`` at
``3a92897``, whose flow, constraints and RTL equal ``c835d0a``'s), with no
flow stage run again; the twelve SDC files were written anew. After the
budget record took its final section, ``make handoff`` ran once more at
``bcff12a``; its ``MANIFEST`` names that commit, no changed tracked file,
and both sign-off verdicts (PASS), and ``check-handoff-files`` passed on it.

4. Result
=========

``check-handoff-files`` passed: 27 files in ``MANIFEST``, 55 sign-off
inputs unchanged, 48 budgets equal in the record, the partition's SDC and
the sign-off configuration, 1,475 pins on their edges. ``check-handoff-sdc``
passed: every command of all twelve files (1,070 for each of the
partition's, 3,365 for each of the top's) equals the sign-off session's,
and each mode of a corner names the same reference register.
``check-handoff-timing`` passed: the top's worst slack from the handed-off
views alone, in ps:

======  ======  =====  ==========  ==========  ==========
Mode    Corner  Check  Hand-off    Sign-off    Difference
======  ======  =====  ==========  ==========  ==========
func    SS      setup  38.6        38.6        -0.02
func    SS      hold   14.3        14.3        0.01
func    TT      setup  158.3       158.3       -0.05
func    TT      hold   9.9         9.9         0.01
func    FF      setup  210.5       210.5       -0.03
func    FF      hold   2.7         2.7         -0.04
shift   SS      setup  7103.3      7103.3      0.03
shift   SS      hold   14.3        14.3        0.01
shift   TT      setup  7211.4      7211.4      0.02
shift   TT      hold   9.9         9.9         0.01
shift   FF      setup  7273.1      7273.1      0.04
shift   FF      hold   2.7         2.7         -0.04
======  ======  =====  ==========  ==========  ==========

5. Failing Cases
================

- ``check-handoff-sdc`` on the hand-off of ``clean_build_2`` (kept apart
  before the SDC files were written anew), against the sign-off runs of
  ``clean_build_3``, which equal ``clean_build_2``'s figure for figure:
  FAIL, 42 faults, all six ``shift`` files (1,412 and 4,472 differing
  commands for a partition and a top file, each on the reference register);
  the six ``func`` files equal.
- ``handoff_sdc_port.sed`` (one partition input budget, 630 to 640 ps):
  ``check-handoff-sdc`` FAIL, 2 faults, on that command.
- ``handoff_sdc_period.sed`` (the top's period, 909 to 899 ps):
  ``check-handoff-timing`` FAIL, ``func`` SS setup 28.6 ps against 38.6 ps.

Not run again: the failing cases of ``check-handoff-files``
(``budget_record_moved``, ``interface_acc_north``), whose script did not
change (``handoff_1.rst``, section 5).
