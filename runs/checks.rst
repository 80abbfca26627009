==============================================
Project Checks: Scan Shift, Four-State, Vt Mix
==============================================

1. Checks
=========

The sign-off command leaves three things to the project: a scan shift
simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, and the Vt mix limit of the
specification (SLVT at most 32% of cells). Each is a ``make`` target of
``mk/checks.mk`` that exits non-zero with a line containing ``FAIL`` on a miss,
and also when it cannot run (no database, a netlist that does not compile, a
crash or a time-out). ``make checks`` runs all five, so it fails until the
top's routed database exists.

The targets are listed below.

=============================  ==============================  ============================================
Target                         Script                          Input
=============================  ==============================  ============================================
``check-scan-ocl_sampler``     ``scripts/scan_shift_sim.tcl``  partition database, netlist written from it
``check-scan-ocl_lifter``      same                            top database and the partition's
``check-four-state``           ``scripts/scan_shift_sim.tcl``  RTL of ``design.json``, then each netlist
                               (netlist only)                  that exists
``check-vt-mix-ocl_sampler``   ``scripts/check_vt_mix.tcl``    partition database
``check-vt-mix-ocl_lifter``    same                            top database
=============================  ==============================  ============================================

The partition is checked on ``build/ocl_sampler/final/final.odb`` once it
exists, and until then on ``build/ocl_sampler/place.odb``. The top is checked
on ``build/ocl_lifter/final/final.odb`` only. Another database is named on the
command line, for example
``make check-scan-ocl_lifter SCAN_DB_ocl_lifter=build/ocl_lifter/place.odb``
(``VT_DB_*`` and ``FOUR_STATE_DB_*`` likewise).

Netlists are simulated with Icarus Verilog and zero-delay cell models. The
models of the LVT and SLVT cells are written by Yosys from the TT Liberty
files (``read_liberty``) into ``build/checks/models/cells.v``. The clock gate
has no function there and comes from ``sim/models``, as do the SRAM models.
Taps, fill and decaps get empty modules. A cell with no model stops the
compile, so the check fails.

2. Scan Shift Simulation
========================

2.1 Method
----------

OpenROAD reads the database, writes its netlist with ``write_verilog`` and
traces every chain from its ``scan_in`` port. Each step searches the buffer
tree of one net (``BUF``, ``HB``, ``INV``, ``CKINV`` cells) for the one scan
load on it: an ``SI`` pin, a chain input of a hardened block, or a
``scan_out`` port. Functional loads of the same net are passed over. The
trace fails when a net has no scan load or more than one, when a chain
loops, when a ``scan_out`` is reached twice or never, and when a scan flop
lies on no chain. Every ``SDFHx1`` drives only ``QN``, so each flop inverts,
and the inversion of a chain is the parity of its flops and inverters.

At the top, a chain that enters a partition's ``scan_in`` pin continues at
the ``scan_out`` pin that the partition's own trace gives, with the
partition's length and inversion added. The top's simulation links the
partition's netlist, so all 24 chains are shifted through real partition
logic.

The testbench (``tests/scan/scan_shift_tb.v``) holds ``scan_en`` at 1, runs
the clock at 10 ns and drives every ``scan_in`` with three segments:
alternating bits and then a single walking one, each 8 bits longer than the
longest chain, and then 64 bits of a 16-bit LFSR seeded differently for
every input. Each ``scan_out`` is compared in every cycle with the bit that
entered its chain exactly the traced length earlier, inverted where the
trace says so. Flops start unknown, so a chain that is shorter or longer
than traced, cut, crossed with another, or not shifting shows wrong or
unknown bits. The functional inputs are left open, which the scan flops
ignore while ``SE`` is high.

2.2 Result
----------

The partition's placed database gave the chains below, all passing
(``make check-scan-ocl_sampler``, exit 0, 52 s).

=================  =================  ======  =============  ======
Chain input        Chain output       Flops   Inversion      Result
=================  =================  ======  =============  ======
``scan_in[0]``     ``scan_out[0]``    448     not inverted   pass
``scan_in[1]``     ``scan_out[1]``    448     not inverted   pass
``scan_in[2]``     ``scan_out[2]``    448     not inverted   pass
``scan_in[3]``     ``scan_out[3]``    449     inverted       pass
=================  =================  ======  =============  ======

All 1,793 scan flops lie on the four chains, and 1,429 shift cycles were
run. The top has no routed database yet, so ``make check-scan-ocl_lifter``
fails with ``FAIL, no database of ocl_lifter``. Its path was run on the top's
placed database of that time (``build/ocl_lifter/place.odb``), which holds
a trial placement of a simplified top with 716 scan flops, not the RTL. All
24 chains were traced and passed in 4 minutes: 16 through the four
partitions (448, 448, 448 and 449 flops each) and 8 of the top's own (89 or
90 flops).

3. Four-State Simulation
========================

3.1 Method
----------

The testbench (``tests/four_state/four_state_tb.v``) instantiates
``ocl_lifter`` with every register and memory word starting unknown. It holds
``rst_n`` low for 4 cycles, then sends the five configuration packets, a
tile-origin packet and the tile's 512 pixel beats. The box holds two voxels
that project into the tile at depth 4.0, so one merged request (both lanes)
is made and one result returns. From the first cycle after reset to cycle
1,000 every output below is checked on the falling edge of every cycle. The
run fails if any is unknown in any of those cycles, or if no request is made.

The outputs checked are listed below.

==============  ===========  ==================================================
Output          Kind         Why it must be known
==============  ===========  ==================================================
``load_ready``  control      handshake of the load stream
``acc_valid``   control      starts the voxel buffer's read-modify-write
``acc_voxel``   data         reads zero on a lane that is not valid
``res_data``    data         reads zero on a lane with no result
==============  ===========  ==================================================

``res_data`` is the four partitions' ``result_data``, so the partition's
result port is checked in every run. ``scan_out`` is not checked, because in
``func`` it shows data registers that have no reset.

The runs are listed below. The partition's netlist is simulated in place of
its RTL inside the top's RTL, and the top's netlist is simulated with the
partition's netlist once the top's routed database exists.

========  ===============================================  ============
Run       Design                                           Result
========  ===============================================  ============
rtl       RTL of ``design.json`` and ``sim/models``        pass
sampler   top RTL, partition netlist from ``place.odb``    pass
lifter    top netlist and partition netlist                not run
========  ===============================================  ============

In both runs no output was unknown in any of the 996 cycles after reset, 518
beats were accepted and one request and one nonzero result were seen
(``make check-four-state``, exit 0). The lifter run was made on the trial
placement named in section 2.2 and failed, with ``acc_valid`` unknown in 507
cycles. That is a true finding of the trial netlist, whose request valid is
read from depth banks that were never written, and it says nothing about
the design.

Icarus takes the else branch of an ``if`` on an unknown condition, so the
RTL run can hide an unknown that the netlist run shows. The netlist run is
pessimistic instead: a cell model built from a Liberty function can give an
unknown output where the silicon would not. A netlist finding must therefore
be traced to its register before it is judged.

4. Vt Mix
=========

The script counts the standard cells of one level's database by the suffix
of their master name (``_SL``, ``_L``, ``_R``). Macros and hardened blocks
are left out, as are cells without signal pins (taps, fill and decaps), and
each of them is listed with its count. A cell of a master with none of the
three suffixes fails the check.

The count on the partition's placed database is shown below. SLVT is 11.2%
of the cells, within the limit of 32% (``make check-vt-mix-ocl_sampler``,
exit 0). The 8 ``fakeram7_256x32`` macros and 2,646 ``TAPCELL_ASAP7_75t_L``
taps were left out.

==========  ======
Flavour     Cells
==========  ======
SLVT        1,893
LVT         14,934
RVT         0
Total       16,827
==========  ======

The top is counted on its own cells, with the partitions left out as
blocks. The block's share is the average of the levels' shares weighted by
their cell counts, so it is within the limit when every level is.
``make check-vt-mix-ocl_lifter`` fails for want of the top's routed database.
On the trial placement it counted 538 SLVT of 4,382 cells (12.3%).

5. Runs on Bad Inputs
=====================

Each check was run once on an input that must fail it. The bad databases are
written into ``build/checks/cases/`` by the scripts in ``tests/cases/`` from
the partition's placed database, for example:

.. code-block:: text

   CHECK_DB=build/ocl_sampler/place.odb CHECK_BAD=build/checks/cases/scan_cut_chain.odb \
     openroad -no_splash -exit tests/cases/scan_cut_chain.tcl

The bad inputs and the runs are listed below.

=====================  ====================================================================
Bad input              What was changed
=====================  ====================================================================
scan_cut_chain         ``SI`` of the 200th flop of the chain from ``scan_in[2]`` disconnected
scan_enable_tied       ``SE`` of the 100th flop of the chain from ``scan_in[1]`` tied low
four_state_no_reset    ``sum_valid`` of ``ocl_sampler_lane`` left out of its reset
vt_swap_slvt           every third LVT cell with an SLVT twin swapped to it
=====================  ====================================================================

The commands, the lines they printed and their exit codes follow. The
scripts exit with 1 on a miss, and ``make`` then exits with 2.

.. code-block:: text

   $ make check-scan-ocl_sampler SCAN_DB_ocl_sampler=build/checks/cases/scan_cut_chain.odb
   FAIL  scan_in[2] ends at net _00783_ after 199 flops
   FAIL  scan_out[2] is reached by no chain
   FAIL  249 of 1793 scan flops of ocl_sampler lie on no chain
   Scan trace of ocl_sampler: 3 failed
   check-scan-ocl_sampler: FAIL, chains could not be traced
   exit 2

   $ make check-scan-ocl_sampler SCAN_DB_ocl_sampler=build/checks/cases/scan_enable_tied.odb
   Scan trace of ocl_sampler: 4 chains, 1793 of 1793 own scan flops on them
   chain scan_in[1] to scan_out[1], 448 flops, not inverted: FAIL, 981 of 981 bits wrong, first in cycle 448
   SCAN SHIFT FAIL: 1 of 4 chains, 1429 shift cycles
   check-scan-ocl_sampler: FAIL, see build/checks/scan/ocl_sampler/sim.log
   exit 2

   $ sed -f tests/cases/four_state_no_reset.sed rtl/ocl_sampler_lane.v > build/checks/cases/ocl_sampler_lane.v
   $ make check-four-state FOUR_STATE_REPLACE=build/checks/cases/ocl_sampler_lane.v
   res_data: FAIL, unknown in 1 of 996 cycles after reset, first in cycle 5
   FOUR STATE FAIL: 1 findings in 1000 cycles
   check-four-state: FAIL in run rtl, see build/checks/four_state/rtl/sim.log
   exit 2

   $ make check-vt-mix-ocl_sampler VT_DB_ocl_sampler=build/checks/cases/vt_swap_slvt.odb
   FAIL  SLVT 40.8% of 16827 cells, above 32%
   check-vt-mix-ocl_sampler: FAIL
   exit 2

The cut chain is found by the trace alone. The tied scan enable leaves every
connection of the chain in place, so only the simulation finds it: that flop
loads its unknown ``D`` input, and every bit behind it is wrong. The missing
reset shows as one unknown cycle of ``res_data``, when the unknown
``sum_valid`` opens the result register's clock gate and loads an unknown
sum.

6. Open Points
==============

The points below are not covered yet.

- The top has no routed database, so both top targets fail and the four-state
  lifter run is not made. Both were run only on the trial placement.
- The partition was checked on its placed database. The checks must be
  repeated on ``final/final.odb`` after the clock tree, repair and routing.
- The simulations have no delays. Shift timing and hold on the scan paths
  belong to the sign-off timing of the ``shift`` mode.
- The chain trace follows buffers and inverters by master name. A scan path
  through any other cell ends the chain and fails the check.
- The four-state run covers one small tile and one request. A second tile,
  replays and mid-traffic resets are left to the top testbench.

7. Clock Gating and Supply Feed Points
======================================

Two further checks were added with the routed partition.

``make check-gating`` builds the top testbench once more with
``OCL_GATE_CHECKS`` defined, which binds checks to the SRAM models and the
clock gate cell. A feature or depth bank must be clocked at the start of cycle
t + 1 exactly when it is accessed or reset is asserted in cycle t, and the
lane stage registers exactly four to eight cycles after a grant on that lane.
Sign-off's bench must not reach inside the design, so these checks stay out
of it, and the bank and lane gating faults that sign-off's mutant draw cannot
see from the ports are caught here. All 12 runs pass on the RTL. Copies of
``ocl_sampler.v`` and ``ocl_sampler_lane.v`` with a bank gate held open, a gate
enable with the reset inverted, held at 1 or held at 0, and a lane valid held
at 1 each failed in the ``gap`` and ``reset`` runs, for example:

.. code-block:: text

   BENCH FAIL cycle 6: ocl_lifter_tb.dut.u_sampler0.g_bank[4].u_bank.u_ram.u_gate_check:
     1 bank clock edges at the start of cycle 6, expected 0 (access 0, reset 0)

The checks were then offered to sign-off's own bench, with ``OCL_GATE_CHECKS``
among the bench's defines in ``designs/ocl_sampler.json``. All 12 runs passed,
but the design check refused the bench:

.. code-block:: text

   fail bench/inside: 4 places where the bench reaches inside the design:
     tb/ocl_lifter_gating.svh:62 bind ocl_lifter_tb, tb/ocl_lifter_gating.svh:103
     bind fakeram7_256x32, tb/ocl_lifter_gating.svh:108 bind fakeram_256x128,
     tb/ocl_lifter_gating.svh:174 bind ICGx1_ASAP7_75t_L

The checks do reach inside the design: they watch the gated clocks of the
banks and lanes, which no port shows. A check placed in the SRAM model or in
a replacement clock gate model would watch the same nets out of sign-off's
sight, so none was written, and the define was taken out again.

A sign-off run of the partition's design, bench and mutants on the unchanged
testbench passed with 93.3% and 80% and the same six survivors as before
(numbers 12, 31, 97, 104, 105 and 107 of its draw). Its mutated RTL was built
again with sign-off's own build command and ``-DOCL_GATE_CHECKS`` added. Each
of the six survivors failed all 12 runs, and with no mutant chosen all 12
passed. The first failure of each in the ``reset`` run is listed below.

======  ========================================================  =======================
Mutant  Change                                                    First failure
======  ========================================================  =======================
12      ``sample_valid[1]`` stuck at 1 in the ``command_valid``   lane 1 corner gate,
        logic                                                     cycle 7
31      reset inverted in the bank 6 gate enable                  bank 6, cycle 2
97      bank 4 gate enable stuck at 1                             bank 4, cycle 6
104     reset stuck at 1 in the bank 6 gate enable                bank 6, cycle 6
105     reset stuck at 0 in the bank 5 gate enable                bank 5, cycle 2
107     lane 1 ``read_valid`` stuck at 1                          lane 1 feature gate,
                                                                  cycle 6
======  ========================================================  =======================

``make check-bump-sources`` writes the feed points under the assumed bump
grid from the top's power grid (``scripts/bump_sources.tcl``) and fails when
``signoff/ocl_lifter.toml`` no longer holds them. A copy of the configuration
with one VDD point moved by 10 um failed:

.. code-block:: text

   $ make check-bump-sources BUMP_TOML=build/probe/bump_moved.toml
   build/probe/bump_moved.toml: stale sources.VDD
   make: *** [mk/flow.mk:264: check-bump-sources] Error 1

The gating checks find lane gates by instance name, so a renamed stage would
go unchecked, and the result register gates are not checked.

8. Routed Partition
===================

The scan shift, four-state and Vt mix checks were run again on the routed
partition (``build/ocl_sampler/final/final.odb`` of ``sampler_route_3``). The
clock tree stage had sized each bank's clock gate up to ``ICGx4``, which the
Liberty models leave without a function, so the first run stopped with the
netlist not compiling. ``sim/models/ICGx4_ASAP7_75t_L.v`` now gives it the
function of ``ICGx1``, and all three passed.

.. code-block:: text

   SCAN SHIFT PASS: 4 chains, longest 449 flops, 1429 shift cycles
   FOUR STATE PASS: 1000 cycles, reset for 4       (runs rtl and sampler)
   pass  SLVT 10.6% of 18465 cells, at most 32%

The top's runs wait for its routed database.

9. Partition Pins on the Top's Tracks
=====================================

The floorplan check allowed a partition pin to stand up to 24 nm from the
block pin that it joins. The mirrored partitions' M5 pins stood exactly that
far off the top's M5 tracks, and the first detailed route of the top left all
of its last 1,695 markers on M6 at their north and south edges
(``runs/top_route_2.rst``). The check now wants the two pins at the same x and
that x on one of the top's M5 tracks. It was run on the database that showed
the fault and on the placement of the corrected floorplan:

.. code-block:: text

   $ FLOW_LEVEL=ocl_lifter FLOW_DB=build/ocl_lifter/grt.odb \
       openroad -no_splash -exit scripts/check_floorplan.tcl        # top_grt_2
   FAIL  384 partition pins on an M5 track straight under or over their block pins, 384 not: {u_sampler0/feature_data[0]} ...
   $ FLOW_LEVEL=ocl_lifter FLOW_DB=build/ocl_lifter/place.odb \
       openroad -no_splash -exit scripts/check_floorplan.tcl        # top_route_3
   pass  768 partition pins on an M5 track straight under or over their block pins
   Floorplan check: all passed

10. Functional Drivers across the Clock Tree
============================================

Sign-off's ``equiv`` and ``gatesim`` on ``top_route_3`` found 22 registers of
the tile fold whose next state differed from the synthesized netlist, and a
bench run on the final netlist that saw the wrong voxel. Both came from the
top's clock tree stage: the walk back from a scan output to its chain's last
flop passed a repair buffer whose output also fed logic, and stitching the
chain again moved that buffer's input to another flop, with its two
functional loads. ``cts_post.tcl`` now ends the walk below such a buffer.

``make check-drivers-ocl_lifter`` (``scripts/functional_drivers.tcl``,
``scripts/compare_drivers.py``) lists the first logic driver behind any
buffers of every functional input pin of the placed and the clock tree
database and fails when one differs. It was run on the tree of
``top_route_3`` and on a tree built again with the corrected script from the
same placement:

.. code-block:: text

   $ make check-drivers-ocl_lifter   # top_route_3: place.odb against cts.odb
   MOVED u_tile_fold/_4637_/A: u_tile_fold/depth_scale\[6\]_reg/QN -> u_load_unit/stage_matrix\[349\]_reg/QN
   MOVED u_tile_fold/_4935_/A: u_tile_fold/depth_scale\[6\]_reg/QN -> u_load_unit/stage_matrix\[349\]_reg/QN
   DRIVERS FAIL: 2 of 79903 pins changed their driver
   $ make check-drivers-ocl_lifter   # same placement, corrected tree
   DRIVERS PASS: 79903 pins keep their driver
   $ make check-drivers-ocl_lifter   # top rebuilt by make at f4b8442, place.odb against cts.odb
   DRIVERS PASS: 79903 pins keep their driver

The check does not follow inverters, and it compares only pins present in
both databases, so it sees no change on a pin that a stage removed.

11. Deck Markers on the Partition's Bank Pins
=============================================

In the top's sign-off run the deck reads each partition's GDS with its
feature banks as black boxes and does not take the banks' LEF pins as
metal, as the partition's own run does, so the partition's M4 pads of
216 x 96 nm under the via4 arrays at the bank pins break M4.W.3 (52 markers
in ``top_signoff_3``). The sign-off command cannot be set to merge them, so
this item stays open with a ``tool:`` reason, and
``make check-pad-markers`` (``scripts/check_pad_markers.py``, run by
``openroad -python``) stands in: every M4.W.3 marker of the top's run
(``build/signoff/ocl_lifter/drc/violations.txt``) must lie, within 1 nm, on
an M4 pin of a ``fakeram7_256x32`` inside one of the four partition
instances, the pins taken from the partition's routed database through each
instance's placement. A marker anywhere else, a missing file and a line that
does not parse fail the check. It does not judge the pad's width itself;
the partition's own run, in which pad and pin merge, passes the rule on the
same GDS.

.. code-block:: text

   $ make check-pad-markers   # markers of the --only drc run on top_route_5 and sampler_route_4
   check-pad-markers: 52 M4.W.3 markers, 1480 M4 pins of fakeram7_256x32 in each of 4 instances of ocl_sampler
   check-pad-markers: pass, all 52 M4.W.3 markers lie on bank pins
   $ make check-pad-markers PAD_MARKERS=tests/cases/pad_marker_off_pin.txt
   check-pad-markers: marker of line 2 at (1.000, 1.000) (1.000, 1.096) um lies on no bank pin
   check-pad-markers: FAIL, 1 of 1 M4.W.3 markers lie on no bank pin

12. Worst Path Excerpts
=======================

The final run record of each level shows the three worst setup and hold
paths of every mode and corner. ``make worst-paths LEVEL=ocl_sampler`` (or
``LEVEL=ocl_lifter``) writes them with ``scripts/worst_paths.py`` from the
sign-off timing reports (``build/signoff/LEVEL/timing/MODE/CORNER/setup.rpt``
and ``hold.rpt``, five paths each) into
``build/LEVEL/reports/worst_paths.rst``. For every path it gives start, end
and slack, the launch clock (with the reference register and input delay of
a port), the data path with its three largest stages and the capture clock
with the terms of the required time. The excerpt fails, and writes nothing,
when ``report.json`` or one of the 12 reports is missing, when a report holds
fewer than three paths, when a line does not parse, and when the launch
clock, the stages and the terms do not add up to the report's required time
and slack within 0.4 ps.

It was run on a copy of the sign-off output of a complete build (partition
SIGNOFF PASS, top SIGNOFF OPEN, signoff 1.6d), whose worst slacks are those
of ``clean_build_1``. Its worst path of each section equals the slack figure
of the same mode and corner in ``report.json``.

.. code-block:: text

   $ make worst-paths LEVEL=ocl_sampler
   worst-paths: setup func SS: worst 30.8 ps, g_lane[1].u_lane.g_channel[1].pair1[0]_reg to g_lane[1].u_lane.sum[21]_reg
   worst-paths: hold func FF: worst 3.6 ps, g_bank[7].u_bank.enable_reg to g_bank[7].u_bank.u_ram
   worst-paths: build/ocl_sampler/reports/worst_paths.rst
   $ make worst-paths LEVEL=ocl_lifter
   worst-paths: setup func SS: worst 34.5 ps, u_projection/lanes[0].stages[4].x_bits_held[0]_reg to u_projection/lanes[0].stages[5].x_remainder[22]_reg
   worst-paths: hold func FF: worst 1.0 ps, u_tile_fold/fold_step_k[116]_reg to u_walker/rows[2].step_k[30]_reg
   worst-paths: build/ocl_lifter/reports/worst_paths.rst

Two copies of the partition's sign-off output, one without
``timing/shift/FF/hold.rpt`` and one with the first clock-to-output row of
``timing/func/SS/setup.rpt`` cut short by
``tests/cases/worst_paths_cut_row.sed``, each stopped it (the commands are
in ``mk/reports.mk``):

.. code-block:: text

   $ make worst-paths LEVEL=ocl_sampler WORST_PATHS_RUN=build/worst_paths_case/missing
   worst-paths: FAIL, no report at build/worst_paths_case/missing/timing/shift/FF/hold.rpt
   exit 2
   $ make worst-paths LEVEL=ocl_sampler WORST_PATHS_RUN=build/worst_paths_case/cut
   worst-paths: FAIL, build/worst_paths_case/cut/timing/func/SS/setup.rpt:21: row not understood:      3    6.2387    0.0737    0.0929
   exit 2

The excerpt reads only what sign-off reported: five paths for each report,
one for each endpoint, so a second path to the same endpoint is not shown.

13. Hand-off
============

``make check-handoff`` (``mk/handoff.mk``, ``scripts/check_handoff.py``)
holds the hand-off folder to the signed-off runs in three parts, each of
which fails on a missing file, report or line that does not parse.

========================  ====================================================================
Target                    Comparison
========================  ====================================================================
``check-handoff-files``   checksums against ``MANIFEST`` and against the files that both
                          sign-off runs read, the budgets of ``doc/budget_record.rst``
                          against the partition's SDC and ``[[timing.port]]``, the pins of
                          both abstracts against the interface specification, the GDS
                          outlines in KLayout
``check-handoff-sdc``     every command of each handed-off SDC, with its objects and values,
                          against the constraints as the sign-off session of that mode and
                          corner read them (``timing/MODE/CORNER/effective.sdc``)
``check-handoff-timing``  the top's worst setup and hold slack from the handed-off views
                          in OpenSTA against sign-off's reports, within 1 ps
========================  ====================================================================

Each part failed on a bad input made by a sed script of ``tests/cases``
(``budget_record_moved``, ``interface_acc_north``, ``handoff_sdc_port``,
``handoff_sdc_period``). The commands are in ``mk/handoff.mk``, and the
lines printed are in ``handoff_1.rst``, section 5, and ``handoff_3.rst``.

Until ``c835d0a``, ``check-handoff-sdc`` timed every port with the project's
and the handed-off SDC in two of the project's own sessions. Both sessions
read the project's ``shift`` SDC with ``scan_en`` held while the reference
register was chosen, as the handed-off file had been written, so the check
passed on handed-off ``shift`` files whose reference register differed from
the sign-off session's (``handoff_3.rst``). The comparison with the sign-off
session's own record of the constraints replaced it; it fails on those
files.
