=====================================
Leolark-OCL Integration Notes
=====================================

1. Block
========

``ocl_lifter`` is the camera-to-voxel feature lifter of the occupancy NPU, a
hardened strip of 540 x 135 um that sits between the image backbone to the
north and the voxel buffer to the south. The NPU carries two lifters, one for
each half of the surround camera rig. Each has one clock (``clk``), one
synchronous reset (``rst_n``), one supply pair (VDD, VSS) and no other clock
or power domain. The port list, the transfer rules and the outcome of every
collision are in the interface specification (``doc/interface.rst``).

The figures below come from the clean build ``clean_build_2``
(``runs/clean_build_2.rst``: ``make signoff`` at ``5cbdc3a`` from an empty
build folder) and from the hand-off made from it (``make handoff
HANDOFF_RUN=clean_build_2``, whose ``MANIFEST`` names the run and commit of
every file). Where a table still gives figures of the earlier clean build
``clean_build_1``, it says so. The partition is signed off; the top's status
is given in the README. Every timing and power figure rests on the
typical-only SRAM views and is an estimate.

2. Outline and Placement
========================

The abstract (``ocl_lifter.lef``) is a block of 540 x 135 um with its origin
at the lower left corner. It blocks M1 to M9 over its whole area, so no chip
wire may cross it. Every signal pin is an M5 shape of 0.024 x 0.192 um at
the north or south edge, on the M5 track grid of the block (offset 0.012 um,
pitch 0.048 um). The supply pins are the M8 and M9 straps of the block's mesh.

The orientations are listed below. Only R0 and MY keep the load pins facing
the image backbone and the request and result pins facing the voxel buffer.

===========  ========  ======================================================
Orientation  Allowed   Condition
===========  ========  ======================================================
R0           yes       x origin such that the block's M5 tracks fall on the
                       chip's
MY           yes       x origin 0.024 um off the positions allowed for R0,
                       since the pins mirror about x = 270 um and would land
                       half a track off. The bit order along each edge is
                       reversed.
MX, R180     no        the load pins would face south
R90, R270    no        the strip would stand across the data flow
===========  ========  ======================================================

The assumed bump grid of section 8 is symmetric about x = 270 um, so an MY
placement sees the same feed points as R0 and the same drop.

3. Pins
=======

There are 515 pins on the north edge and 605 on the south edge. The
partitions stand west to east as ``u_sampler0`` to ``u_sampler3``, at x =
2.184, 89.016, 374.112 and 460.944 um, each 76.896 um wide, and the centre
between them spans x = 165.912 to 374.112 um. The pin groups in R0 are
listed below, with x in um.

=========================================  =====  ==================  ==========================================
Pins                                       Edge   x                   Order
=========================================  =====  ==================  ==========================================
``load_data[32p+31:32p]``, p = 0 to 3      north  over partition p    pixel 0 features of partition p, bit 0
                                                                      nearest the centre
``load_data[256+32p+31:256+32p]``          north  over partition p    pixel 1 features, beside the pixel 0
                                                                      slice on the side away from the centre
``load_data[255:128]``                     north  198.972 to 254.172  pixel 0 depth codes, ascending eastward
``load_valid load_config load_ready``      north  269.004 to 271.020  in this order, eastward
``load_data[511:384]``                     north  285.804 to 341.004  pixel 1 depth codes, ascending eastward
``res_data[256s+64p+63:256s+64p]``         south  under partition p   lane s of partition p, bit 0 nearest the
                                                                      centre, lane 0 nearer the centre
``scan_in[15:8] scan_out[15:8]``           south  167.532 to 216.348  chains of ``u_sampler0`` and ``u_sampler1``
``scan_in[7:0]``, ``scan_en``              south  218.796 to 232.476  top chains, then ``scan_en``
``acc_voxel[19:0]``                        south  234.156 to 266.604  lane 0, ascending eastward
``acc_valid[0] clk rst_n acc_valid[1]``    south  268.284 to 273.420  at 268.284, 270.012, 271.740 and 273.420
``acc_voxel[39:20]``                       south  275.148 to 307.548  lane 1, ascending eastward
``scan_out[7:0]``                          south  309.276 to 321.228  top chains
``scan_in[23:16] scan_out[23:16]``         south  323.676 to 372.492  chains of ``u_sampler2`` and ``u_sampler3``
=========================================  =====  ==================  ==========================================

Every feature slice lies over the partition that takes it, and every result
slice under the partition that drives it, so that those 768 wires run
straight through the block's edge to the partition pin. ``make
check-handoff-files`` holds every pin of the abstract to the edge and place
that the interface specification gives.

4. Clock
========

The block's port budgets count from the clock arrival at one register of
the block, the one nearest the mean arrival of all its registers. A chip
register that launches into or captures from the block meets the budgets of
section 5 when its own clock edge arrives at the same time as that register's,
that is, one block insertion delay after the edge at ``clk``. The block's
measured clock figures are listed below (sign-off of ``clean_build_2``, in
``func``; the mean of the views stage is taken in the block's own session
with an ideal clock port, sign-off's with ``clk`` driven).

==============================  ==========  ==========  ==========
Figure                          SS          TT          FF
==============================  ==========  ==========  ==========
Mean insertion delay            484.0 ps    357.6 ps    284.5 ps
(sign-off)
Mean insertion delay            467.7 ps    346.9 ps    277.3 ps
(views stage, ``.mean``)
Skew over all registers         141.3 ps
Port register furthest from     42.5 ps
the mean (any corner)
Clock tree path in the view     188.8 to    145.0 to    119.9 to
                                563.5 ps    420.9 ps    338.9 ps
==============================  ==========  ==========  ==========

The port registers lie within 5% of the period (45.5 ps) of the mean. The
block was timed with ``clk`` driven by a ``BUFx4_ASAP7_75t_L``, and its
worst clock pin slew then read 50.7 ps at TT against a limit of 60 ps. The chip's tree must
reach the pin with no slower edge. Because the insertion delay scales by
200 ps from SS to FF, a chip tree balanced against one corner is off at the
others by that scaling, so the chip balances against the timing views, whose
clock tree paths carry the delay at each corner.

5. Port Budgets
===============

The budgets are the specification's, counted from the reference register's
clock arrival. A maximum is the time that the outside may take: for an input
the latest arrival at the pin, for an output the time left between the pin
and the capturing register. A minimum of 0 ps asks an input to change no
earlier than the reference edge, and an output to hold its value until that
edge at the least. The port groups and the registers that they meet are listed
below, by their RTL names.

================================  ====  =================  =====================================================
Port group                        Dir   Max / min (ps)     Register at the block side
================================  ====  =================  =====================================================
``load_valid load_config``        in    410 / 0            ``u_load_unit`` ``beat_valid``, ``beat_config``, and
                                                           through logic ``u_tile_manager`` ``load_ready``
``load_data`` depth fields        in    410 / 0            ``u_load_unit`` ``beat_depth``
``load_data`` feature fields      in    410 / 0            first stage of ``feature_delay`` in the partition
                                                           below, behind its port buffer
``rst_n``                         in    410 / 0            ``reset`` of the top and of each partition, and
                                                           through logic ``load_ready`` and the grant registers
``load_ready``                    out   455 / 0            ``u_tile_manager`` ``load_ready``
``acc_valid acc_voxel``           out   500 / 0            ``u_arbiter`` ``acc_valid``, ``acc_voxel``
``res_data``                      out   365 / 0            result register of the partition above
``scan_in``                       in    410 / 0 (func),    first flop of the chain
                                        2500 / 0 (shift)
``scan_out``                      out   365 / 0 (func),    last flop of the chain
                                        2500 / 0 (shift)
``scan_en``                       in    none               a case value in both modes (section 7)
================================  ====  =================  =====================================================

Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driving each pin and outputs
with a load of 5 fF. The inputs that reach a register through logic as well
are listed in interface specification section 1.

The project's constraints find the reference register through the
sign-off command's procedures when they are read. The handed-off SDC files
name it instead, one file for each mode and corner, so that they stand
alone. In each corner's session the register nearest the mean is another
one, since the branches of the tree scale differently. Both modes share the
register of each corner: the clock reaches every register in ``shift`` as in
``func`` (section 11.1 says why a plain session needs care there). The
registers of the signed-off build (the heads of its handed-off SDC files, equal
to those of the sign-off sessions) are listed below, with their early and late
clock arrival and the registers' mean.

===========  =====  ======  =====================================================  ===============  ========
Level        Mode   Corner  Reference register                                     Early / late     Mean
===========  =====  ======  =====================================================  ===============  ========
top          func   SS      ``u_arbiter/grant_write_depth[254]_reg``               452.0 / 516.1    484.0
top          func   TT      ``u_arbiter/grant_write_depth[230]_reg``               334.4 / 380.7    357.6
top          func   FF      ``u_broadcast/west_bank_address[7]_reg``               265.9 / 303.2    284.5
top          shift  SS      ``u_arbiter/grant_write_depth[254]_reg``               452.0 / 516.1    484.0
top          shift  TT      ``u_arbiter/grant_write_depth[230]_reg``               334.4 / 380.7    357.6
top          shift  FF      ``u_broadcast/west_bank_address[7]_reg``               265.9 / 303.2    284.5
partition    func   SS      ``g_lane[1].u_lane.g_channel[3].pair1[15]_reg``        230.0 / 269.7    249.8
partition    func   TT      ``g_lane[1].u_lane.g_channel[1].pair1[16]_reg``        171.0 / 200.2    185.6
partition    func   FF      ``g_lane[1].u_lane.g_channel[1].product3[7]_reg``      138.4 / 159.8    149.1
partition    shift  SS      ``g_lane[1].u_lane.g_channel[3].pair1[15]_reg``        230.0 / 269.7    249.8
partition    shift  TT      ``g_lane[1].u_lane.g_channel[1].pair1[16]_reg``        171.0 / 200.2    185.6
partition    shift  FF      ``g_lane[1].u_lane.g_channel[1].product3[7]_reg``      138.4 / 159.8    149.1
===========  =====  ======  =====================================================  ===============  ========

Times are in ps from the edge at ``clk``. ``make check-handoff-sdc`` finds
every command of each handed-off file, with its objects and values, in the
constraints as the sign-off session of that mode and corner read them.

6. Reset
========

``rst_n`` is synchronous and active low, and the block has no synchronizer
for it. The chip must drive it from a register of the block's clock, within
the budget of section 5, and hold it low for at least one cycle. The
internal reset is asserted in every cycle P whose starting edge samples
``rst_n`` low, in the top and in all four partitions alike, since each
captures the pin itself. The first cycle after reset is the cycle Q whose
starting edge samples ``rst_n`` high. The ports then behave as listed below.

================================  ========================================  ===============================================
Port                              During reset                              First cycle after reset (Q)
================================  ========================================  ===============================================
``load_ready``                    low in every cycle P                      high, and a beat offered in Q is accepted
``load_valid load_config``        ignored                                   taken, since ``load_ready`` is high
``load_data``                     ignored                                   taken with the beat
``acc_valid acc_voxel``           zero                                      zero, since a request needs a loaded tile
``res_data``                      zero from P + 1                           zero until the first result of a new request
``scan_out``                      the last flop of each chain, no function  the same
================================  ========================================  ===============================================

The staging set is cleared by reset, so a load source that streams through
a reset of one lifter must send every configuration packet again before the
next tile-origin packet (interface specification, section 4). After a reset
of one lifter alone the voxel sums of the frame in progress are incomplete,
since the results of grants in P - 8 to P - 1 add zero and loaded tiles are
not walked, so that frame must be discarded.

7. Scan
=======

Scan is full and the block has 24 chains at its ports, eight of the top and
four of each partition, all shifted together. In ``shift`` (``scan_en`` = 1)
the clock runs at 100 MHz and the scan ports have 2.5 ns from the reference
register at both ends. The chains are listed below (scan shift check of
``clean_build_1``; in ``clean_build_2`` the check found the same 24 chains,
longest 1,101 flops in the top and 449 in a partition). Every scan flop drives its next scan input from ``QN``,
so a chain with an odd number of flops inverts.

=================  =====================  ===========  ============
Chains             Flops                  Through      Inverted
=================  =====================  ===========  ============
0 to 6             1,100 each             top          no
7                  1,101                  top          yes
8 + 4p to 10 + 4p  448 each               partition p  no
11 + 4p            449                    partition p  yes
=================  =====================  ===========  ============

``scan_en`` is held as a case value in both modes, so its own transitions
are not timed. The chip's test control must time them itself, or change
``scan_en`` while the clock is stopped. The capture cycle is timed by
``func``.

8. Supply
=========

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh of 1.6 um
straps with one strap of each net every 5.4 um, M8 horizontal and M9
vertical. The M8 and M9 straps are the supply pins. The drop was computed with
the block fed from an assumed bump grid of 16 um bumps at a 50 um pitch, VDD
and VSS alternating like a checkerboard, the first (VDD) at (20, 17.5) um in
block coordinates. Each bump feeds the M9 straps of its own net under it
(500 VDD and 460 VSS feed points). A chip grid that feeds the block more
sparsely than this must repeat the drop analysis.

The static drop limit of 3% per rail is shared between the levels, since
their drops add. The shares and the figures are listed below (estimates).

==============  =========  ==============================================  ===================
Level           Share      Measured                                        Run
==============  =========  ==============================================  ===================
Partition       0.8%       0.56% (3.9 mV)                                  ``clean_build_2``
Top             2.2%       VDD 2.09% (14.7 mV at ``u_sampler1``),          ``clean_build_2``
                           VSS 1.47% (10.3 mV at ``u_sampler0``)
==============  =========  ==============================================  ===================

The grids are sized for 4.6 mW per feature bank and 7.1 mW per depth bank
(specification, section 11). Every SRAM's clock is gated off in cycles with
no access.

9. Power
========

The power on the three-camera workload of the testbench (24.8 us at TT,
sign-off's own activity) is listed below. Both figures are estimates.

==================  ===========  ===================  ===================
Scope               Power        Energy of the run    Run
==================  ===========  ===================  ===================
One partition       26.5 mW                           ``clean_build_2``
Whole block         164.2 mW     4,065 nJ             ``clean_build_2``
==================  ===========  ===================  ===================

10. Neighbours
==============

The voxel buffer reads a voxel when ``acc_valid`` names it in cycle G and
adds the result that arrives on the same lane in cycle G + 9. One lifter
never requests one voxel twice within 10 cycles, so a read-modify-write that
completes within 9 cycles never loses a contribution and needs no
forwarding. This rule holds within one lifter only. The two lifters of the
NPU run independently, and the frustums of the two halves of the rig can
meet at their seam, so their requests for one voxel can fall in any cycle.
The voxel buffer must either serve each lifter from its own accumulator or
order the two read-modify-writes itself. A lane that carries no result reads
zero, so the buffer may add every cycle's result unconditionally.

The configuration is kept in a staging set that survives from tile to tile,
so a camera's matrix and bin mapping need to be sent once, before its first
tile. Pixel beats that arrive with no tile open are accepted and dropped, so
a source that was cut off mid-tile by a reset can finish its tile without
harm.

11. Hand-off
============

``make handoff HANDOFF_RUN=NAME`` collects the files below under
``build/handoff/`` from the final databases and views of both levels and
writes ``build/handoff/MANIFEST``, which gives each file's SHA-256, the run
and the commit, and both sign-off verdicts.

=========================================================  ==================================================
File                                                       Content
=========================================================  ==================================================
``ocl_lifter/ocl_lifter.gds``                              top layout, with the partitions' own layout inside
``ocl_lifter/ocl_lifter.lef``                              top abstract
``ocl_lifter/ocl_lifter_{ss,tt,ff}.lib``                   top timing views, one corner each
``ocl_lifter/ocl_lifter.v``                                top netlist, partitions as instances of
                                                           ``ocl_sampler``
``ocl_lifter/ocl_lifter.spef``                             top parasitics
``ocl_lifter/ocl_lifter_{func,shift}_{ss,tt,ff}.sdc``      top constraints, one mode and corner each
``ocl_sampler/ocl_sampler.gds``                            partition layout, the one that the top's sign-off
                                                           read
``ocl_sampler/ocl_sampler.lef``                            partition abstract, one for all four instances
``ocl_sampler/ocl_sampler_{ss,tt,ff}.lib``                 partition timing views
``ocl_sampler/ocl_sampler.v``                              partition netlist
``ocl_sampler/ocl_sampler.spef``                           partition parasitics
``ocl_sampler/ocl_sampler_{func,shift}_{ss,tt,ff}.sdc``    partition constraints, one mode and corner each
``budget_record.rst``                                      the partition's budgets before and after the
                                                           rebudget, and the flat arrivals
=========================================================  ==================================================

``make check-handoff`` compares the folder with the signed-off runs: the
checksums against the files that sign-off read, the budgets in the record
against the partition's constraints and sign-off configuration, the pins
against the interface specification, each SDC against the constraints as
the sign-off session read them, and the top's slack read from the handed-off
views alone (section 11.1) against sign-off's reports. Its results are in
``runs/handoff_3.rst``.

11.1 Timing the Hand-off in OpenSTA
-----------------------------------

The kit's views condition the clock arc of the clock gate ``ICGx1`` on
``ENA + SE``. OpenSTA (3.1, as installed) then passes no rising edge through
a gate whose ``SE`` is held at 1, and ``shift`` holds ``scan_en``, which drives
every gate's ``SE``, at 1. A plain session of the handed-off ``shift`` SDC
therefore leaves the registers behind the clock gates unclocked: on the
hand-off of ``clean_build_2`` it timed 3,430 endpoints of the top against
sign-off's 20,268, and gave hold 25.6 ps at SS against sign-off's 14.3 ps.
The sign-off session clocks those registers, and it also times the
functional ``D`` pins of the scan flops in ``shift``.

The signed-off figures are read from the handed-off files in one session a
corner, as ``make check-handoff-timing`` does (``scripts/integrator_timing.tcl``):

1. the kit's Liberty of the corner (``asap7sc7p5t`` LVT and SLVT),
   ``fakeram_256x128.lib`` and ``ocl_sampler/ocl_sampler_CORNER.lib``;
2. ``ocl_lifter/ocl_lifter.v``, linked with ``ocl_lifter`` as the top;
3. ``ocl_lifter/ocl_lifter.spef``;
4. ``ocl_lifter/ocl_lifter_MODE_CORNER.sdc``;
5. in ``shift`` only, ``unset_case_analysis [get_ports scan_en]``, so that
   the clock reaches every register; the functional paths into the scan
   flops are then timed as well, as sign-off times them.

A timer that passes the clock through a gate held open needs no step 5 to
clock those registers, but leaves the functional ``D`` pins untimed in
``shift``, which can only give it more slack than sign-off's. The stand-alone
SDC files name their reference register, so the reference does not depend
on the timer's reading of the clock gates.
