=====================================
Run flow_shift_1: Shift in the Flow
=====================================

1. Cause
========

The flow's stages timed and repaired ``func`` alone, with the kit's
sequential views. In those views the clock gates' ``CLK`` to ``GCLK`` arc
carries the condition ``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 by
case analysis, OpenSTA passes no clock edge through a gate on it, so a
``shift`` session of the kit's views clocks only the registers outside the
gates. Sign-off reads copies of the sequential views without that condition
and clocks every register in both modes (``handoff_3.rst``, section 1).

2. Change
=========

``b5d7b1d``: every OpenROAD session of the flow reads run-time copies of the
sequential views in which ``flow/gate_views.py`` removes that condition from
the clock gates' timing arcs (10 arcs in each file, one a gate cell; the
internal power groups and the pulse width checks keep theirs). The
constraints are read with their case analysis held back and applied after
them (``scripts/case_after_read.tcl``), as in the hand-off's SDC, so that
the port budgets' reference register is chosen among every register. Each
hold repair of the tree, global-route and ECO stages then reads ``shift``
over ``func``, repairs hold there and returns to ``func``
(``read_mode`` and ``repair_hold`` in ``flow/stage.tcl``); each mode's
SDC sets every command that the other sets. The stage logs give the count
of timed endpoints in ``shift`` at each repair.

3. Endpoints Timed
==================

The global-route databases of ``clean_build_3`` were read in a session of
the SS views with placement parasitics, once with the kit's views and once
with the flow's copies, and the endpoints with a hold check were counted in
each mode (``sta::find_timing_paths -path_delay min``, one path an
endpoint). The table below gives the counts.

===========  ======  ===========  ===========  ========
Level        Mode    Kit's views  Flow's       Sign-off
                                  views
===========  ======  ===========  ===========  ========
ocl_sampler  func    4,074        4,074        4,074
ocl_sampler  shift   672          4,074        4,074
ocl_lifter   func    20,268       20,268       20,268
ocl_lifter   shift   2,322        20,268       20,268
===========  ======  ===========  ===========  ========

Sign-off's count is half its ``timed_endpoints`` figure, which adds both
modes (8,148 and 40,536 in ``clean_build_3``).

The tree stage of the top on ``clean_build_3``'s placement, run with the new
stage code, logged ``Shift hold: 20268 endpoints timed, worst 10.0 ps``
before its ``shift`` hold repair.

4. Not Checked
==============

The counts were taken on ``clean_build_3``'s databases with placement
parasitics, not on a routed database of the new flow; the build of the
next release logs them at each repair.
