=============================
Partition Budget Record
=============================

1. Scope
========

This record keeps, for every port group of the partition ``ocl_sampler``,
its budget before and after the one rebudget of specification section 12,
and its flat arrival in each of the four instances. The arrivals before the
rebudget come from the first flat timing with extracted parasitics of both
levels (``make flat-timing`` on the routed top of run ``top_route_3`` without
ECO, and the routed partition of ``sampler_route_3``). The generated table of
that run, with every mode and check, is ``runs/flat_timing_1.rst``.

Arrivals are in ps at the partition pin, counted from the instance's mean
clock arrival at its registers; setup figures are at SS, hold figures at FF.
A budget is written as its minimum and maximum delay, ``min / max``: an input
may arrive as early as its minimum and as late as its maximum; an output's
maximum is the time left outside, and a negative minimum asks the output to
change no earlier than that many ps after the clock. Paths that touch the
depth banks rest on their typical-only views and are estimates.

2. Budgets and Flat Arrivals
============================

=====================  =============  ===========  ==========  ==========  ==========  ==========
Port group             Before         After        u_sampler0  u_sampler1  u_sampler2  u_sampler3
=====================  =============  ===========  ==========  ==========  ==========  ==========
``rst_n``              0 / 560        50 / 680     647.1       599.7       622.9       653.1
                                                   111.4       76.8        88.1        107.4
``bank_* sample_*``    0 / 500        25 / 630     606.6       520.4       399.9       452.9
                                                   72.0        81.5        46.9        44.2
``feature_data*``      0 / 480        -30 / 500    469.7       479.9       481.4       467.6
                                                   -20.1       -3.6        -2.1        -21.7
``result_data*``       0 / 420        -10 / 420    310.2       300.0       298.4       312.2
                                                   21.4        4.9         3.4         23.1
``scan_in*`` (func)    0 / 500        -10 / 560    538.5       499.3       509.2       538.4
                                                   12.8        4.1         10.7        12.3
``scan_out*`` (func)   0 / 420        -5 / 420     371.4       316.8       304.8       354.6
                                                   54.4        13.8        7.6         54.9
``scan_in*`` (shift)   0 / 2500       -10 / 2700   2619.2      2580.0      2589.9      2619.1
                                                   10.7        2.0         8.6         10.2
``scan_out*`` (shift)  0 / 2500       -5 / 2600    2515.8      2461.2      2449.2      2499.0
                                                   56.5        16.0        9.7         57.0
=====================  =============  ===========  ==========  ==========  ==========  ==========

Each group has two lines of arrivals before the rebudget: the first is the
latest arrival (``func`` at SS), the second the earliest (``func`` at FF,
``shift`` for the shift rows). In ``shift`` the functional groups arrived
within 10 ps of their ``func`` figures (``runs/flat_timing_1.rst``).

The arrivals after the rebudget are in section 4.

3. Rebudget
===========

Every input of the partition is registered at its pin, behind the port
buffer. The flat paths of the first run showed that the misses were not in
the partition's registers but in the hold cells that the partition had put
ahead of them: with a minimum input delay of 0 ps, its hold repair put a
delay cell of the largest size on inputs that in fact arrive 44 to 111 ps
after the partition's clock. In ``u_sampler3`` such cells took 219 and 84 ps
of the reset path, and in ``u_sampler0`` one took 380 ps of a weight path,
since the top drives that pin with a 211 ps edge. The
rebudget therefore sets each group's minimum delay from its earliest flat
arrival less a margin, and its maximum delay from its latest flat arrival
plus a margin:

- ``rst_n``: 50 / 680 ps. Latest 653.1 ps, earliest 76.8 ps. The reset
  reaches the outer partitions through the top's ports and about 190 ps of
  buffered wire, more than the 150 ps that the first budget assumed.
- ``bank_* sample_*``: 25 / 630 ps. Latest 606.6 ps (``sample_weight`` into
  ``u_sampler0``, across the top's whole width), earliest 44.2 ps.
- ``feature_data*``: -30 / 500 ps. These inputs come straight from the
  block pins and reach the outer instances up to 23.9 ps ahead of their mean
  clock at FF; no top cell can delay them, so the partition holds them with
  its own cells. Latest 481.4 ps.
- ``result_data*``: -10 / 420 ps. The earliest outside path left 3.4 ps;
  the partition now keeps its results 10 ps longer.
- ``scan_in*``, ``scan_out*``: -10 / 560 and -5 / 420 ps in ``func``,
  -10 / 2700 and -5 / 2600 ps in ``shift``. The top's scan ports take the
  full 2.5 ns that the block's limits give them, and the wire to the
  partitions adds up to 119 ps; with a 10 ns period the partition has room.

The partition closes again on these budgets (both modes, ``signoff run
signoff/ocl_sampler.toml``), its views are written again, and the top is
built again on them. The partitions' clock lead of 70 ps at the top stays
as it was, since each group's budget is set from arrivals measured with it.

4. Flat Arrivals after the Rebudget
===================================

The second flat timing (``make flat-timing``, generated table
``runs/flat_timing_2.rst``) read the rebudgeted partition of
``sampler_route_4`` and the rebuilt top of ``top_route_5``, routed and
extracted, without the top's ECO. Every net was annotated.

=====================  ===========  ==========  ==========  ==========  ==========  ============
Port group             After        u_sampler0  u_sampler1  u_sampler2  u_sampler3  State
=====================  ===========  ==========  ==========  ==========  ==========  ============
``rst_n``              50 / 680     720.3       630.2       666.1       684.6       miss by 40.3
                                    141.9       72.0        94.0        105.5       met
``bank_* sample_*``    25 / 630     570.2       484.5       389.5       413.9       met
                                    75.6        64.9        24.2        32.9        miss by 0.8
``feature_data*``      -30 / 500    495.4       481.2       485.0       455.6       met
                                    -16.1       -18.6       -16.0       -46.9       miss by 16.9
``result_data*``       -10 / 420    285.2       299.6       295.7       325.1       met
                                    9.8         12.3        9.7         40.7        met
``scan_in*`` (func)    -10 / 560    567.0       498.3       507.9       522.9       miss by 7.0
                                    17.1        -2.5        4.4         -6.2        met
``scan_out*`` (func)   -5 / 420     346.7       316.2       301.9       363.2       met
``scan_in*`` (shift)   -10 / 2700   2634.1      2565.4      2574.9      2590.0      met
                                    9.5         -10.1       -3.2        -13.8       miss by 3.8
``scan_out*`` (shift)  -5 / 2600    2504.6      2474.1      2459.8      2521.1      met
=====================  ===========  ==========  ==========  ==========  ==========  ============

The first line of a group is its latest arrival in ``func`` at SS (the
shift rows: in ``shift``), the second its earliest at FF, in the mode of
the row (``shift`` for the functional groups, where it is the earlier).

Flat setup slack is +17.1 ps at worst, inside the partitions: every input
meets its registers with margin, the reset of ``u_sampler0`` by +23.8 ps
although it arrives 40.3 ps after its budget. Flat hold misses by 10.0 ps on
a depth bank input of the top, which the ECO repairs and which did not run
here, and by 2.7 ps on a feature input of ``u_sampler3`` in ``shift``.

The budgets were set against arrivals measured on the previous top. On the
rebuilt top the partitions' registers lead the top's mean by 68, 54, 58 and
28 ps at SS (43 to 56 ps before), so ``u_sampler0`` sees its inputs later
and ``u_sampler3`` earlier than before. The misses are the top's to mend, by
the feed lines' balance and the reset's buffering, since the specification
allows one rebudget only. The budget record stays open.

5. Flat Arrivals on the Balanced Top
====================================

The top's feed balance was then changed: the partitions' registers lead the
measured mean of the top's registers by 50 ps at the tree stage, the
specification's lead from which the budgets were set (section 11). The third
flat timing (``make flat-timing``, generated table ``runs/flat_timing_3.rst``)
read the signed-off partition of ``sampler_route_5`` and the top of
``top_route_6``, routed and extracted, without the top's ECO. Every net was
annotated.

=====================  ===========  ==========  ==========  ==========  ==========  ============
Port group             After        u_sampler0  u_sampler1  u_sampler2  u_sampler3  State
=====================  ===========  ==========  ==========  ==========  ==========  ============
``rst_n``              50 / 680     634.9       622.0       654.5       677.8       met
                                    75.2        72.6        95.2        106.9       met
``bank_* sample_*``    25 / 630     469.7       439.2       354.7       395.5       met
                                    51.2        72.2        39.2        29.4        met
``feature_data*``      -30 / 500    460.5       479.6       480.1       465.3       met
                                    -30.5       -4.9        -4.2        -26.3       miss by 0.5
``result_data*``       -10 / 420    319.5       300.5       299.9       314.7       met
                                    31.2        5.5         4.9         27.0        met
``scan_in*`` (func)    -10 / 560    525.4       497.0       512.0       542.8       met
                                    6.2         3.4         9.9         9.8         met
``scan_out*`` (func)   -5 / 420     370.9       317.5       305.9       367.2       met
``scan_in*`` (shift)   -10 / 2700   2610.3      2581.9      2596.9      2627.6      met
                                    6.9         4.1         10.6        10.5        met
``scan_out*`` (shift)  -5 / 2600    2511.0      2457.6      2446.1      2507.3      met
=====================  ===========  ==========  ==========  ==========  ==========  ============

The first line of a group is its latest arrival in ``func`` at SS (the
shift rows: in ``shift``), the second its earliest at FF, the earlier of the
two modes for the functional groups.

Every budget but one is met: the feature inputs of ``u_sampler0`` arrive
0.5 ps before their -30 ps minimum at FF in ``func`` (-29.8 ps in
``shift``). Flat setup slack is +30.8 ps, and flat hold slack -0.5 ps, on
the top's own hold miss that its ECO repairs and that did not run here.

The balance met its 50 ps lead on the placement's estimates, but on the
routed top the partitions' registers lead the top's mean by 22.2, 46.8,
47.4 and 27.3 ps (``runs/top_route_6.rst``): the long feed lines of
``u_sampler0`` and ``u_sampler3`` came out slower than estimated, so these
two see their inputs earlier. The balance is to be corrected on routed
estimates. The budget record stays open on that one group.

6. Fourth Flat Timing, after the Top's ECO
==========================================

The top's ECO stage (``runs/top_eco_1.rst``) then made the feed line of
``u_sampler0`` 13.7 ps faster at SS by swapping two of its buffers to their
SLVT twins, with no new wire, and mended the top's last hold, slew and port
skew misses the same way. The fourth flat timing (``make flat-timing`` in
``make signoff``, generated table ``runs/flat_timing_4.rst``) read the
signed-off partition of ``sampler_route_5`` and that top (``top_eco_1``),
routed and extracted. Every net was annotated.

=====================  ===========  ==========  ==========  ==========  ==========  ============
Port group             After        u_sampler0  u_sampler1  u_sampler2  u_sampler3  State
=====================  ===========  ==========  ==========  ==========  ==========  ============
``rst_n``              50 / 680     648.0       621.3       653.8       677.1       met
                                    79.1        71.9        94.4        106.2       met
``bank_* sample_*``    25 / 630     483.5       439.2       354.7       395.5       met
                                    55.9        72.1        39.2        29.4        met
``feature_data*``      -30 / 500    473.7       478.9       479.5       464.6       met
                                    -26.6       -5.6        -5.0        -27.1       met
``result_data*``       -10 / 420    306.3       301.2       300.6       315.4       met
                                    26.3        5.3         4.7         26.8        met
``scan_in*`` (func)    -10 / 560    538.6       496.3       511.3       542.1       met
                                    10.1        2.6         9.1         9.1         met
``scan_out*`` (func)   -5 / 420     357.8       318.2       306.6       367.9       met
``scan_in*`` (shift)   -10 / 2700   2622.1      2579.9      2594.9      2625.6      met
                                    11.7        4.2         10.7        10.7        met
``scan_out*`` (shift)  -5 / 2600    2499.2      2459.6      2448.0      2509.3      met
=====================  ===========  ==========  ==========  ==========  ==========  ============

The lines are as in section 5. Every budget is met in all four instances.
Flat setup slack is +30.8 ps and flat hold slack +1.0 ps. The smallest
margins are ``rst_n`` setup in ``u_sampler3`` (2.9 ps), feature hold in
``u_sampler3`` (2.9 ps) and in ``u_sampler0`` (3.4 ps), and bank and sample
hold in ``u_sampler3`` (4.4 ps). The feed line of ``u_sampler0`` moved its
feature hold from -30.5 to -26.6 ps at FF, less than its 13.7 ps at SS,
since the SLVT gain is smaller at FF. That top was later rebuilt, so the
final figures are those of section 7.

7. Final Flat Timing, Clean Build
=================================

The final section comes from ``clean_build_3`` (``runs/clean_build_3.rst``):
``make signoff`` at ``3a92897`` from an empty build folder, whose partition
and top both end in SIGNOFF PASS. Its top has rows for the port buffers
beside the partitions, and its tree and ECO count each partition's lead
from the partition's mean register arrival, the reference of these budgets.
The ECO left the partitions 38.9, 49.3, 48.4 and 33.4 ps ahead of the top's
mean at SS by its own measure; flat timing read 31.3, 43.5, 42.8 and 29.6 ps.
Flat timing (``make flat-timing`` at ``c835d0a`` on that build, generated
table ``runs/flat_timing_7.rst``) read both levels routed and extracted,
every net annotated, with the top's constraints read as in sign-off, their
case analysis applied after them. Each cell gives the latest arrival at SS
(first line) and the earliest at FF (second line) in ``func``, and for the
scan ports in ``shift`` as well, in ps from the instance's mean clock
arrival.

=====================  ===========  ==========  ==========  ==========  ==========  ============
Port group             Budget       u_sampler0  u_sampler1  u_sampler2  u_sampler3  State
=====================  ===========  ==========  ==========  ==========  ==========  ============
``rst_n``              50 / 680     677.4       623.4       650.6       673.5       met
                                    122.6       80.7        96.9        112.3       met
``bank_* sample_*``    25 / 630     507.8       478.1       338.0       400.9       met
                                    79.1        83.7        40.9        45.4        met
``feature_data*``      -30 / 500    485.7       497.7       497.5       484.8       met
                                    -12.3       4.5         2.1         -14.3       met
``result_data*``       -10 / 420    352.0       339.8       340.7       354.0       met
                                    38.3        21.5        23.9        40.3        met
``scan_in*`` (func)    -10 / 560    496.6       515.5       531.9       503.1       met
                                    -7.4        11.3        12.6        -8.6        met
``scan_out*`` (func)   -5 / 420     360.2       366.2       353.7       361.0       met
                                    41.0        29.2        27.8        42.5        met
``scan_in*`` (shift)   -10 / 2700   2586.6      2605.5      2621.9      2593.1      met
                                    -7.4        11.3        12.6        -8.6        met
``scan_out*`` (shift)  -5 / 2600    2495.2      2501.2      2488.7      2496.0      met
                                    41.0        29.2        27.8        42.5        met
=====================  ===========  ==========  ==========  ==========  ==========  ============

Every port group is inside its budget in all four instances. Flat setup
slack is +30.8 ps at SS and flat hold slack +2.7 ps at FF, in both modes.
The smallest margins are ``scan_in*`` hold in ``u_sampler3`` (1.4 ps) and
in ``u_sampler0`` (2.6 ps), feature setup in ``u_sampler1`` and
``u_sampler2`` (2.3 and 2.5 ps) and ``rst_n`` setup in ``u_sampler0``
(2.6 ps); in ``shift`` they are the same. The budgets are those of the one
rebudget (section 3), unchanged. The flat timing inside ``make signoff`` at
``3a92897`` read the top's ``shift`` constraints with ``scan_en`` held while
their reference register was chosen (``runs/handoff_3.rst``, section 1):
its ``shift`` figures, equal to those of ``runs/flat_timing_6.rst``, came
out up to 4.1 ps more favourable, and every group was inside its budget
there too. The budget record is closed on this run; every figure rests on the
typical-only SRAM views and is an estimate.
