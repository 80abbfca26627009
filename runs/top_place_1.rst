==========================
Run top_place_1: Top Level
==========================

1. Result
=========

The first designed floorplan of ``ocl_lifter`` was taken through the scan
swap, the power grid and detailed placement at 909 ps. It met the clock at
placement, with ideal clocks and the partitions timed by the views of the
placed partition, so every figure is an estimate.

Four passes were made on the same floorplan while the top's units were being
reduced: two states of the RTL on the first grid, the second again on the
final grid of section 3, and the current RTL on the final grid. The figures
are listed below. TNS was 0, the probe global route ended without overflow
and the early sign-off passed all five of its groups in every pass.

====  ==========  =====  ==================  ==================  ======  =========
Pass  RTL         Grid   Cells, synthesis    Cells, placed       SLVT    WNS at SS
====  ==========  =====  ==================  ==================  ======  =========
1     first       first  38,558 (8,912 FF)   39,120              17.9%   +34.0 ps
2     second      first  38,238 (8,904 FF)   38,836              17.9%   +23.7 ps
3     second      final  38,238 (8,904 FF)   39,151              17.8%   +23.4 ps
4     current     final  37,030 (8,836 FF)   37,933              13.1%   +44.5 ps
====  ==========  =====  ==================  ==================  ======  =========

In pass 4 the cells take 6,705 um2, which is 41.5% of the 16,159 um2 of rows
that remain once the partitions, the banks and their halos are taken out. The
report's own utilization (82.3%) counts the partitions and banks over the
whole core. Passes 3 and 4 carry about 330 more buffers than pass 2, the
tree of ``scan_en``, which the flow repairs with its case analysis lifted
since pass 3.

2. Floorplan
============

The strip keeps the height of 135 um and the 4:1 aspect ratio. The
partitions and their channels come from the abstract (76.896 x 131 um), so
the centre takes the rest. The logic needs 178.0 um of centre at 60% of the
free area, which the centre exceeds, so the strip stays at 540 um.

=============================  ================================================
Item                           Size or place
=============================  ================================================
Strip                          540.0 x 135.0 um, rows from 2.16 to 133.38 um
Partitions 0, 1 (MY)           x = 2.160 and 88.992 um, y = 2.16 um
Partitions 2, 3 (R0)           x = 374.112 and 460.944 um
Channels between partitions    9.936 um
Centre                         165.888 to 374.112 um, 208.224 um wide
Depth bank row                 173.664 um from x = 183.168 um, y = 49.344 um
Bank pin channels              9.956 um, four, one in each facing pair
Beside the bank row            17.3 um of the centre on each side
Halo                           rows cut 1.08 um around every macro
Soft blockages                 5.4 um at the mouth of every channel
Taps                           6,076 end caps and 688 taps, one or more a row
=============================  ================================================

Each feature field and result slice stands on the track of the partition pin
that it joins; the checker finds all 768 straight above or below. Each half
of a pixel's depth field (64 bits) stands within 12 um over the pin channel
of one of its pairs, the handshake over the middle of the bank row, and the
requests, clock, reset and the top's chains in the middle of the south edge,
with each side's partition chains towards that side.

3. Power Grid
=============

The grid has M1 and M2 rails, M5 straps of 0.216 um and an M8 and M9 mesh of
1.6 um straps. The stacks from M5 to M8 use a cut pitch of 0.078 um and the
vias from M8 to M9 one of 0.114 um. ``check_power_grid`` finds every shape of
both nets connected.

The first grid had one M5 strap of each net every 5.4 um and one mesh strap
of each net every 20 um. A static drop analysis of the placed database at TT
(0.7 V) read 3.66% at the worst cell, against the top's share of 2.2%. The
loads were the timer's default activity for the top's cells, 7.1 mW for each
depth bank and 92 mW for each partition, taken as one load (80 mW from the
placed partition at default activity, plus the required 1.5 mW for each of
its eight banks). M8 and M9 have no resistance in the platform, so they were
given the extraction rules' 8.4e-3 and 8.9e-3 with ``set_layer_rc``. The grid
was fed at its M8 and M9 pins, as the sign-off feeds a block, and the bump
settings of the analysis had no effect on that.

Halving either pitch brought the worst cell near the limit, and the mesh
pitch also cured the drop at the partitions. Both were halved. The worst
drops on VDD are listed below.

=============================  ==========  ==========  ============  ==========
M5 pitch, mesh pitch           Worst cell  Worst bank  Partitions    VSS worst
=============================  ==========  ==========  ============  ==========
5.4 um, 20 um                  3.66%       0.45%       7.66%         2.92%
2.7 um, 20 um                  2.05%       0.25%       7.66%         2.20%
5.4 um, 10 um                  2.06%       0.22%       2.08%         2.02%
2.7 um, 10 um (final)          1.20%       0.12%       2.08%         2.02%
=============================  ==========  ==========  ============  ==========

The variants were analysed on the placement of pass 2 and the final grid on
that of pass 3. On pass 4 the final grid reads 0.99% at the worst cell and
0.13% at the worst bank. Every partition is now reached by 182 VDD and 191
VSS stacks onto its M5 straps, and the M5 usage at global route rose from
9.0% to 11.0% between passes 2 and 3.

4. Worst Paths
==============

The worst setup slack in each unit of pass 4 is listed below, with the
number of its endpoints under 100 ps. Units not listed have no endpoint under
150 ps.

================  =========  =========  ==========================================================
Unit              Slack      Under 100  Worst path
================  =========  =========  ==========================================================
Sample queue      +44.5 ps   80         ``u_load_unit/beat_config`` through the arbiter to
                                        ``head1_address[39]``
Projection        +58.5 ps   40         ``lanes[1].stages[2].y_bits_held[0]`` to
                                        ``stages[4].step.y_step.y_one``
Walker            +68.0 ps   19         ``rows[2].operand_groups[1].select[1]`` to
                                        ``rows[2].pair_high_held[20]``
Broadcast         +86.1 ps   2          ``u_weight_unit/g_lane[1].g_corner[1].shift[3]`` to
                                        ``west_sample_weight[40]``
Weight unit       +129.9 ps  0          ``u_arbiter/grant_record1[58]`` to ``g_lane[1].bilinear[24]``
================  =========  =========  ==========================================================

The sample queue's path starts at the load unit's configuration flag, which
reserves banks in the arbiter and then selects the queue's pop, with fanouts
of 29, 57 and 32 on the way (17 cells). The projection's is one divider
step, a chain of majority and AND-OR cells (17 cells), and the walker's a
select into an adder (17 cells). The broadcast's is the weight unit's shift
and rounding, which ends in the west copy of the weights, the far one from
the weight unit at the east side. In pass 2 the weight unit was worst (+23.7 ps, 133
endpoints under 100 ps), from ``g_lane[1].area_base[2]`` through a fanout of
45 to ``g_lane[1].sum_bits[12]``, and in pass 1 the projection (+34.0 ps).
The raw ``rst_n``, which the arbiter takes on purpose to hold requests low in
the first cycle of a reset, gave +95.7 ps in pass 2 against its 410 ps
budget.

5. Placement and Congestion
===========================

The walker and the tile manager sit at the west side of the centre, the
projection in the band under the banks, and the sample queue, the weight
unit and the broadcast at the east side. The placer's weighted congestion
ended at 0.96 against a target of 1.01. A global route of the placed database
(M2 to M7, 25% of each layer held back) started with overflow and ended at 0
after 12 extra iterations, with 444,308 um of wire.

.. code-block:: text

   M2              561430        141694           25.24%             0 /  0 /  0
   M3              645139        195640           30.33%             0 /  0 /  0
   M4              560679        106875           19.06%             0 /  0 /  0
   M5              565636         64220           11.35%             0 /  0 /  0
   M6              926046         93576           10.10%             0 /  0 /  0
   M7             1315430         22206            1.69%             0 /  0 /  0

Each bank pin channel holds 1,413 to 1,712 cells besides its 622 taps, of
which 427 to 759 belong to the weight unit, and 387 to 537 nets cross its
edge, against the plan's 190. Besides the bin-pair selects, the channels hold
the load unit's staging registers and the tile manager's configuration slots,
since configuration packets arrive on the depth fields whose pins stand over
the channels. Global routing found room for them.

6. Early Sign-off
=================

``signoff run signoff/ocl_lifter.toml --early build/ocl_lifter/place.odb``
passed every group that it runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 10 s
   PASS  exceptions   3 of 3 items passed, 70 s
   PASS  constrained  19 of 19 items passed, 70 s
   PASS  sdc          20 of 20 items passed, 72 s
   figures: timed_endpoints=40662 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL ocl_lifter (not signed off): 5 passed

``scripts/check_floorplan.tcl`` passed all its items on the placed database.

7. Unchecked and Open
=====================

The top has 37,933 cells placed against the specification's ceiling of
34,000, which the size check of a whole sign-off run will fail. In pass 3,
after the flow's repair of ``scan_en``, four buffers of its tree still drove
2.2 pF with a slew of 1.78 ns once the case analysis was lifted, and a second
``repair_design`` cleared them with five buffers. The partition views come
from the placed partition without a clock tree. The drop analysis used
default activity and lumped partitions, so it sizes the grid but does not
stand for the sign-off figure. Hold, the clock tree and routing have not been
run.
