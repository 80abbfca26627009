=====================================
Leolark-OCL Feature Lifter
=====================================

1. Design
=========

Leolark-OCL lifts camera features into voxels for the occupancy head of an
automotive NPU. The NPU carries two lifters, one for each half of the surround
camera rig. For each image tile the lifter walks a configured voxel box two
voxels per cycle, projects each voxel centre through the camera matrix, keeps
the voxels whose bilinear footprint lies inside the tile and turns each kept
voxel into one trilinear sample: four pixel corners by two adjacent depth bins,
features times depth probability. Every sample produces one accumulate request
at grant time and one 16-channel result a fixed 9 cycles later.

The block (``ocl_lifter``) contains the shared top logic with eight depth banks
and four identical hardened sampler partitions (``ocl_sampler``,
``u_sampler0`` to ``u_sampler3``). Each partition holds ``CHANNELS`` of the 16
INT8 feature channels (planned 4) in eight feature banks and forms the weighted
sums of its channels.

The levels are listed in the following table.

=========  ===============  =========  ==============  ============  =======================
Level      Module           Instances  Signal layers   Cells, plan   Macros
=========  ===============  =========  ==============  ============  =======================
Top        ``ocl_lifter``   1          M1 to M7        37,200 own    8 x ``fakeram_256x128``
Partition  ``ocl_sampler``  4          M1 to M5        16,600        8 x ``fakeram7_256x32``
=========  ===============  =========  ==============  ============  =======================

The cell counts were first estimated at 17,000 for the top's own logic and
23,000 for the partition. They are now the synthesized sizes at ``CHANNELS`` =
4, and section 14.4 gives the reason unit by unit. The block as a whole,
about 103,800 cells, stays near the first estimate of 109,000, since the
partitions came out smaller by about as much as the top came out larger.

The ports, the transfer rules and the outcome of every collision are given in
the interface specification (``doc/interface.rst``). This document gives the
function, number formats, pipeline, memories, floorplan, clocking and budgets.

2. Clock and Reset
==================

The block runs on one clock, ``clk``, at 909 ps (1.1 GHz). Setup is signed off
at the SS corner (0.63 V, 100 C) and hold at SS, TT and FF, with 27 ps setup
and 8 ps hold uncertainty and 5% on-chip variation derates, early and late.
The SRAM views are typical only, so they are derated by 10% and every figure
that rests on them is an estimate.

Reset (``rst_n``) is synchronous and active low. It is captured by a register
in each level, so the internal reset is asserted in cycle P when ``rst_n`` is
sampled low at the edge that starts cycle P. The partitions take the block's
``rst_n`` straight from the pin, so both levels are in reset in the same
cycles. The two port registers that face another unit across a reset
(``load_ready`` and the grant register behind ``acc_valid``) take the raw
``rst_n`` into their next state, so both are low in cycle P.

Every register group with an enable sits behind an ``ocl_clock_gate``, whose
enable is forced on while the internal reset is asserted. This is needed
because a synchronous reset cannot reach a register whose clock is off.

The two modes are listed below.

=========  ==========  ===========  ====================================
Mode       Period      ``scan_en``  Use
=========  ==========  ===========  ====================================
``func``   909 ps      0            normal operation
``shift``  10 ns       1            scan shift through every chain
=========  ==========  ===========  ====================================

3. Number Formats
=================

3.1 Notation
------------

Qm.n is a two's complement number with m integer bits and n fraction bits
where the type is signed, and an unsigned number otherwise. ``floor`` rounds
toward minus infinity. All arithmetic below is exact on integers unless a
shift or a saturation is written.

3.2 Configuration Values
------------------------

The configuration values are listed in the following table.

=================  =====  ==========  ============================================
Value              Bits   Format      Meaning
=================  =====  ==========  ============================================
``m[r][c]``        32     signed      projection matrix, row r 0 to 2, column c
                          Q15.16      0 to 3
``i_min i_max``    8 + 8  unsigned    voxel box along x
``j_min j_max``    8 + 8  unsigned    voxel box along y
``k_min k_max``    4 + 4  unsigned    voxel box along z
``origin_x``       12     unsigned    tile origin column in the image
``origin_y``       12     unsigned    tile origin row in the image
``depth_offset``   24     Q8.16       depth of the near edge of bin 0
``depth_scale``    16     Q4.12       bins per unit of depth
``weight_shift``   2      unsigned    weight scale, 0 to 3
=================  =====  ==========  ============================================

Every value is zero after reset.

3.3 Voxel Index
---------------

A voxel is named by its grid index (i, j, k), with i and j from 0 to 255 and
k from 0 to 15. Its 20-bit voxel index on ``acc_voxel`` is ``{k, j, i}``.

4. Function
===========

4.1 Walk
--------

For each tile the walker visits the box of the tile's configuration in the
order below, two voxels per slot.

.. code-block:: text

   for k in k_min .. k_max
     for j in j_min .. j_max
       for i in i_min, i_min + 2, ... while i <= i_max
         slot: lane 0 = (i, j, k), lane 1 = (i + 1, j, k) if i + 1 <= i_max

A box with any minimum above its maximum is empty and has no voxel. Every
tile ends with one mark-only slot with no lane valid, which travels through the
projection pipeline and the sample queue and tells the arbiter that the tile's
last sample has passed.

4.2 Projection
--------------

The projected homogeneous coordinates of voxel (i, j, k) are

.. code-block:: text

   p[r] = m[r][0] * i + m[r][1] * j + m[r][2] * k + m[r][3]      r = 0, 1, 2

as exact 42-bit signed Q25.16 numbers, which cannot overflow. The walker forms
them by adding matrix columns to running sums, which gives the same exact
values. ``p[2]`` is the depth.

The tile-relative numerators are

.. code-block:: text

   q_x = p[0] - origin_x * p[2]
   q_y = p[1] - origin_y * p[2]

4.3 Keep Rule
-------------

A voxel is kept when all of the following hold.

#. The depth is in range: ``0 < p[2] < 2^24`` (below 256.0 in Q8.16).
#. The bilinear base pixel lies in columns 0 to 62 and rows 0 to 14 of the tile:
   ``0 <= q_x < 63 * p[2]`` and ``0 <= q_y < 15 * p[2]``.
#. The bin pair lies in bins 0 to 31: ``0 <= z < 496``, with
   ``z = floor((p[2] - depth_offset) * depth_scale / 2^24)``.

Tiles step by 63 columns and 15 rows and overlap by one pixel, so every voxel
whose bilinear footprint lies in the image is kept by exactly one tile of a
camera. A voxel whose base pixel lies in the last column or row of a tile
belongs to the next tile. A voxel whose base pixel lies in the last column or
row of the image has no right or lower neighbour and is kept by no tile.

4.4 Sample Coordinates
----------------------

For a kept voxel the coordinates below are formed.

.. code-block:: text

   u  = floor(64 * q_x / p[2])          0 .. 4031
   v  = floor(64 * q_y / p[2])          0 .. 959
   xb = u >> 6      fx = u & 63         base column 0..62, fraction Q0.6
   yb = v >> 6      fy = v & 63         base row 0..14, fraction Q0.6
   b  = z >> 4      fz = z & 15         base bin 0..30, fraction Q0.4

The four corners are (xb + dx, yb + dy) with dx, dy in {0, 1}. Corner number
``c = 2 * dy + dx`` is used for every corner-ordered field.

4.5 Weights
-----------

Each corner's weight folds the bilinear and the depth weight into 8 bits.
``D[c][n]`` is the 4-bit depth code of bin n at corner c.

.. code-block:: text

   bx[0] = 64 - fx      bx[1] = fx
   by[0] = 64 - fy      by[1] = fy
   bilinear[c] = bx[dx] * by[dy]                              0 .. 4096
   depth[c]    = D[c][b] * (16 - fz) + D[c][b + 1] * fz       0 .. 240
   w[c] = min(255, (bilinear[c] * depth[c] + 2^(11 - s)) >> (12 - s))

with ``s = weight_shift``. At ``s = 0`` a weight of 256 would be 1.0 and the
weights of one sample add up to at most about 240. Each step of ``s`` doubles
the weight scale, so that a camera whose depth codes are small can use the
whole 8-bit range. Weights saturate at 255.

4.6 Weighted Sums
-----------------

For each channel ``ch`` of a sample, with ``F[c][ch]`` the signed INT8 feature
of corner c,

.. code-block:: text

   sum[ch]    = F[0][ch] * w[0] + F[1][ch] * w[1] + F[2][ch] * w[2] + F[3][ch] * w[3]
   result[ch] = min(32767, max(-32768, sum[ch]))

Each product fits 16 bits and the sum 18 bits. The result is the saturated
16-bit sum. Saturation is reached only with ``weight_shift`` above 0.

5. Memories
===========

5.1 Bank Mapping
----------------

Both kinds of bank use the same pixel interleave. Tile pixel (x, y), x from 0
to 63 and y from 0 to 15, of tile buffer ``buf`` lies in

.. code-block:: text

   bank    = {y[0], x[1:0]}                 0 .. 7
   address = {buf, y[3:1], x[5:2]}          0 .. 255

The four corners of one sample always lie in four different banks, since
x and x + 1 differ in ``x[1:0]`` and y and y + 1 differ in ``y[0]``. The
corner banks of a sample follow from its base bank ``{yb[0], xb[1:0]}`` alone:
corner (dx, dy) is in bank ``{yb[0] ^ dy, xb[1:0] + dx}``.

5.2 Macros
----------

The memories are listed below. Every macro sits behind a wrapper
(``ocl_sram_depth``, ``ocl_sram_feature``) that also holds its clock gate, and
every bank's clock is gated off in cycles with no access.

==================  =====================  =====  ============================  ===============
Memory              Macro                  Count  Word                          Size (um)
==================  =====================  =====  ============================  ===============
Depth bank          ``fakeram_256x128``    8      32 bins x 4 bits of a pixel   16.72 x 84.0
Feature bank        ``fakeram7_256x32``    8 x 4  CHANNELS x 8 bits of a pixel  8.36 x 42.0
==================  =====================  =====  ============================  ===============

Each macro has one read-write port with every signal pin on its left edge on
M4. Depth code n of a pixel is bits ``4n+3:4n`` of its depth word, and local
channel ``ch`` is bits ``8ch+7:8ch`` of its feature word.

6. Tiles and Loading
====================

6.1 Tile Buffers
----------------

The two tile buffers each hold one 64 x 16 pixel tile in every bank and one
configuration slot. A buffer moves through the states below.

===========  ==========================================================  ===========
State        Entered when                                                Next
===========  ==========================================================  ===========
EMPTY        reset, or the arbiter consumes the tile's end mark          LOADING
LOADING      a tile-origin packet is accepted for this buffer, or one    READY
             arrives while this buffer's tile is open (abort)
READY        the 512th pixel beat of the tile is accepted                SAMPLING
SAMPLING     the walker starts the tile                                  EMPTY
===========  ==========================================================  ===========

Tiles are loaded into the buffers alternately and walked in the order in which
they were loaded. The pointer to the next buffer to load moves when the 512th
beat of a tile is accepted. An aborted tile's buffer stays LOADING and
restarts at beat 0 with the new packet's configuration. The walker starts a
READY tile while the previous tile's samples are still draining, since every
sample carries its buffer bit.

6.2 Configuration Staging
-------------------------

Configuration packets are written into one staging set, which keeps its values
until it is written again. When a tile-origin packet is accepted, the whole
staging set, with the new origin, is taken for the tile that the packet
opens: the box and the weight shift into the buffer's configuration slot, and
the matrix, origin and bin mapping into the tile fold (section 14.3). A packet that is not sent again therefore keeps its
last value for every later tile, and a packet accepted after a tile-origin
packet affects only later tiles. After reset every staging value is zero.

6.3 Load Beats
--------------

A pixel beat ``k`` of an open tile (k = 0 to 511) carries column ``k mod 64``
of row pair ``r = k div 64``, pixel 0 in row ``2r`` and pixel 1 in row
``2r + 1``. It writes banks ``{0, x[1:0]}`` and ``{1, x[1:0]}`` at address
``{buf, r, x[5:2]}`` in the depth banks and in the feature banks of every
partition.

A beat accepted in cycle t enters the arbiter in cycle t + 1, reserves its two
banks there, and is written to the depth banks at G = t + 2 and to the feature
banks at G + 3. Every partition holds its 64-bit feature slice of each beat for
the five cycles from the pin to the bank. Reads and writes pass the same
stages, so their order at the banks is their order at the arbiter.

7. Sample Queue and Arbiter
===========================

7.1 Sample Queue
----------------

Kept samples enter a first-in first-out queue of 16 entries in walk order, lane
0 before lane 1. A mark-only slot enters as one mark entry. When the queue
cannot take two more entries after the current cycle's pops and pushes, a
registered stall freezes the walker and the
whole projection pipeline by gating their clock, so no entry is ever lost. The
depth of 16 is set by the sustained rate in section 13.

Each entry carries its voxel index, buffer bit, base bank, the four corner
addresses, ``fx``, ``fy``, ``b``, ``fz`` and its buffer's ``weight_shift``.

7.2 Issue
---------

In each cycle the arbiter looks at the two oldest entries, head 0 and head 1,
and issues in order.

#. A mark at head 0 is consumed alone. Its buffer becomes EMPTY.
#. Head 0 issues on lane 0 unless one of its banks is reserved by the load beat
   in the arbiter, or the tile-gap rule below holds it.
#. Head 1 issues on lane 1 exactly when head 0 issues, head 1 is a sample, and
   each of its banks is either unused by head 0 and unreserved, or used by
   head 0 at the same address, in which case the two reads merge.
#. A head that does not issue stays at the head and is tried again in the next
   cycle. It is never dropped.

The bank check uses only pairwise compares of precomputed banks and addresses,
so the decision closes in one cycle.

7.3 Tile Gap
------------

Two tiles can keep the same voxel (the views of neighbouring cameras overlap),
and the voxel buffer reads a voxel at grant time and writes it when the result
arrives. The arbiter therefore grants the first sample after a mark no earlier
than 10 cycles after the last sample grant before the mark. The count runs
from grant to grant, so the marks of empty tiles in between do not restart it,
and it starts expired after reset. Within one tile a
voxel is walked once, so any two requests for one voxel are at least 10 cycles
apart, one more than the result latency. This costs at most 10 cycles a tile.

8. Pipeline and Latency
=======================

The arbiter decides in cycle A and the grant register drives the request in
cycle G = A + 1. The stages after the grant are listed below.

======  ======================================================  ===========================================
Cycle   Top                                                     Partition
======  ======================================================  ===========================================
G       grant register, ``acc_valid``, ``acc_voxel``;
        depth bank commands set up; bilinear weights
G+1     depth read; two bin-pair selects at each bank;
        bilinear times ``fz``
G+2     depth crossbar; depth-weighted products in
        carry-save form; commands and corner bits launched
G+3     final add, rounding, shift and saturation to 8 bits     bank command register; feature bank access
G+4     weight broadcast                                        feature read and crossbar
G+5                                                             products
G+6                                                             two pair sums
G+7                                                             final sum and saturation
G+8                                                             result port register at the south edge
G+9                                                             ``res_data`` valid
======  ======================================================  ===========================================

The result latency is therefore 9 cycles, three fewer than the 12 that the
voxel buffer allows. A beat's depth write follows the same slots: its depth
bank write is at G and its feature bank write at G + 3.

9. Sampler Partition
====================

Each partition contains the feature write path (its slice of each beat, held
for the fixed write delay), the eight feature banks, the bank-to-corner
crossbar, one multiply and four-corner sum for each of its channels and both
samples, and the result port registers at its south edge. It takes every
command from the top on registers at its inner edge and drives every result
from a register at its south edge. Its port list is in the interface
specification.

Each lane's five stage registers (corner select, feature, pair, product and
sum) are clocked only in the cycles G + 4 to G + 8 of a grant to that lane in
cycle G, and in every cycle of the internal reset. A feature bank is clocked
at the start of cycle t + 1 exactly when it is accessed or the internal reset
is asserted in cycle t. No port shows when these gates open, and the sign-off
testbench may only watch the ports, so it cannot hold the gates to either
rule. ``make check-gating`` builds the same testbench with checks bound to the
SRAM models and the clock gate cell, and every one of its runs holds both
rules.

The feature write path holds each beat for five cycles in five stage
registers. The first takes the pins in every cycle. The second is clocked
only in a cycle in which it differs from the first, and each later stage only
in the cycle after the stage before it was clocked, and in every cycle of the
internal reset. A stage that is not clocked then already holds the beat of
the stage before it, so the banks see the same beat in every cycle as behind
a free shift register. ``make check-feature-delay`` compares the write beat
with a free shift register while every bit of the comparison changes alone,
and ``make check-gating`` holds the rule as an assertion in all its runs.

The size is set by ``CHANNELS``. The bank word is ``8 * CHANNELS`` bits, the
load width ``64 * CHANNELS + 256``, the result width ``128 * CHANNELS``. The
accepted range is 3 to 6. A value of 5 or 6 needs a wider macro than the
platform's 256 x 32, so the chosen value and the cell count that set it are
recorded in the runs.

10. Floorplan
=============

10.1 Strip
----------

The block is a strip about 540 x 135 um (4:1), set by the image backbone to
the north and the voxel buffer to the south. From west to east it holds
partition 0 and partition 1 (placed MY), the centre with the depth banks and
top logic, and partition 2 and partition 3 (placed R0). The channel between
two partitions of one side is at most 10 um wide.

The main sizes are derived below.

===============================  ==============================================  ===========
Quantity                         Derivation                                      Value
===============================  ==============================================  ===========
Partition height                 strip height less 2 um margins                  131 um
Partition width                  netlist area at 52% utilization over height     76.9 um
Depth bank row width             8 x 16.72 um, four pin channels of 10 um        173.7 um
Strip width                      height times the 4:1 aspect ratio               540 um
Centre width                     540 less 4 x 76.9, 2 x 9.9 and edge margins     208.2 um
Feature bank area                8 x 8.36 x 42.0 um2                             2,809 um2
===============================  ==============================================  ===========

The partitions stand 2.16 um above the south edge and 1.62 um below the
north edge. The top's rows reach into both strips and hold the buffers of the
ports wired to a partition pin (the feature fields, the result slices and the
partitions' scan ports), each below or above the pin that it serves. The core
keeps 0.54 um from the die edge, so that the M5 stubs of its outer rail stand
0.35 um clear of the 0.192 um port pins, and the rows keep a halo of 0.54 um
above and below every macro. Four rows remain below the partitions and two
above them.

The first floorplan's partition of 85 um came from the estimate of 23,000
cells. The partition is sized here from its synthesized netlist (section
14.4), so the partitions are narrower and the centre is wider than first
drawn, which gives the top's larger logic room below the bank row at about
42% of the free rows.

10.2 Partition
--------------

The eight feature banks stand in two rows of two facing pairs at the
partition's outer side, one row at the north edge and one at the south. The
north row stands 2.7 um below the core edge, so that routes can pass above it
to the north pins, since no partition layer can cross a bank. The M5 straps
end at the core edge, clear of the north and south pins. Each
facing pair shares one pin channel. The crossbar and multipliers fill the
inner 40 um and the band between the rows, and the result registers sit along
the inner part of the south edge. The pins are at the inner edge (clock,
reset, scan enable, commands, corner bits and weights, in its lower 45 um),
the north edge (``feature_data``) and the south edge (``result_data``,
``scan_out``). One abstract serves all four instances.

10.3 Centre
-----------

The eight depth banks stand in one row along the north edge of the centre as
four facing pairs. Each pair holds two banks of one row parity, and its two
bin-pair selects sit in its pin channel, so 16 bits a lane leave each bank,
not 128. The depth banks block M1 to M4 over the top 84 um of the centre. The
arbiter, walker, projection and weight unit fill the band below the banks,
with the request registers at the south edge. The broadcast leaves the band
west and east, reaches partitions 1 and 2 directly, and reaches partitions 0
and 3 over them on M6 and M7, with repeaters in the 10 um channels.

11. Clock, Scan and Power
=========================

The top builds one tree from ``clk``. Partition clock pins are balanced against
the mean clock arrival at the partition's registers, which the partition's
views stage writes beside each timing view, and SRAM clock pins
are taken off the macro tree and joined to the register tree. Registers on port
paths stay within 5% of the period of the mean arrival.

The tree is built in three steps. The tree builder first clocks the top's own
registers and gates, with the partition clock pins taken off the net. Each
partition pin then gets a line of its own from the clock port, one buffer
every 60 um. Last, every branch that holds no further gate (a gate's own tree,
a subtree of ungated registers, a partition) is delayed at its entry until its
mean arrival meets its aim, a partition's registers counting at its pin plus
their mean arrival behind the partition's clock pin at SS, each register
taken at the midpoint of its early and late arrival, as the port budgets
count it. (The view's latest register, taken before, stands about 25 ps
later, and put the routed partitions 20 ps further ahead than the budgets
assume.) Other branches aim at the latest
branch; the depth banks lead it by 45 ps at SS, because their inputs need
50 ps of hold and come straight from registers beside them. Once these are
balanced, the mean arrival of the top's registers is measured, and the
branches that follow it are balanced last: a branch with port registers aims
at the mean, and each partition's registers lead it by 50 ps at SS, the lead
from which the port budgets of section 12 were set, so that the partitions'
inputs from the top's ports, each behind its port buffer, meet hold without
further cells. The last cell of each such branch is sized
to bring it nearest its aim.

The last misses of the routed top are mended in its ECO stage, on the
extracted parasitics, first by swapping cells between their LVT and SLVT
twins, which share outline and pin shapes, so that no wire changes: clock
cells above the port registers furthest from the mean, the feed line of a
partition whose lead came out short of its port budgets, the driver of a pin
over its slew limit and a cell on a path short of hold. Only what such swaps
cannot mend is repaired with new or resized cells and routed again, which on
the top is a detailed route of the whole die.

Scan is full. Every flop is mapped to a plain flip-flop and swapped for
``SDFHx1`` by the project's own script, and the scan flops have no
asynchronous reset, hence the synchronous reset. Each partition has four
chains and the top eight, 24 at the block's ports, stitched by placement.
After its clock tree is built, the top stitches its chains again with the
flops of each clock branch in one run, so that few chain hops cross branches
and need hold buffers.

Each partition has M1 and M2 rails and M5 straps, which are its supply pins;
its banks join the M5 straps from their M4 pins. The via arrays there leave
M4 pads of 216 x 96 nm. M4 may not be an even multiple of its 24 nm minimum
width tall (M4.W.3), and the pad passes only where it merges with the bank's
pin, which a partition GDS inside the top does not hold. Every bank supply
pin under a via is therefore covered by an M4 bar of the pin's length and
120 nm tall (five minimum widths), so that pin, pad and bar merge into one
rectangle that passes the width rule alone, and the vias and so the bank's
connection stay as they were. A wider shape centred on the pad alone left
bends in the merged outline where it met the pin's ends, which the deck
reads as non-right-angle vertices (M4.AUX.3), and so does a bar shorter than
its pin. The bank's abstract ends each supply pin 48 nm inside its edge and
sets signal pins in the 24 nm beside the edge, some level with a supply pin,
so each bar grows its 24 nm on the side of its pin where no signal pin lies
within the growth (every bar of the partition has such a side). A bar still
ends 36 nm from the routed wire on a signal pin level with its own pin,
since the pin itself ends 24 nm from that signal pin. The partition's
sign-off, which draws the bank's pins, has shown no marker there in the
windows drawn so far; the top's, which draws no bank pin inside a
partition, reads it as M4.S.2. The top has an M8 and M9 mesh
that reaches the partitions' M5 straps, the depth banks and its own rails. The
rows beside the partitions' long edges lie under no M8 strap, so a pair of M6
straps along each strip joins their M5 stubs to the M5 straps of the channels
and the centre. The same strips run above the depth banks, whose two rows
hold logic of the centre. The grids of the partitions and banks keep a halo
of 0.27 um on these sides, half the rows' halo, so that the band's M5 stubs
reach the rail next to the macro and the lower strap above the banks, 0.49 um
above them, is not cut. With the rows' halo the rows above the banks had no
VSS strap and the south band's top VSS rail no stub, and an estimate at
global route put their VSS drop at 2.35% and 1.56%; with the smaller halo it
reads 0.71% (``runs/top_grt_7.rst``). The
block is fed from an assumed bump grid of 16 um bumps at a 50 um pitch, VDD
and VSS alternating like a checkerboard, the first at (20, 17.5) um. Each bump
feeds the M9 straps of its own net that lie under it over the bump's whole
height, and these points are the sources of the drop analysis. The
static drop is at most 3% per rail in total, shared as 0.8% in the partition
and 2.2% in the top, because the drops of the two levels add. The grids are
sized for the macro powers below, in which the required figure is added to the
view's own 1.345 pJ a clock edge.

=====================  =================  ==================  ==================
Macro                  Required           View, every cycle   Sized for
=====================  =================  ==================  ==================
``fakeram7_256x32``    1.5 mW             3.1 mW              4.6 mW
``fakeram_256x128``    4.0 mW             3.1 mW              7.1 mW
=====================  =================  ==================  ==================

Flops and the tree builder's clock buffers are LVT; the clock cells that the
top's ECO swaps (section 11) are SLVT. SLVT is used on critical paths, at most
32% of cells.

12. Timing Budgets
==================

The block budgets are listed below. They count from the mean clock arrival at
the port registers, in ``func``.

=========================  =========  ==========
Port group                 Direction  Budget
=========================  =========  ==========
``load_*``, ``rst_n``      in         410 ps
``load_ready``             out        455 ps
``acc_valid acc_voxel``    out        500 ps
``res_data``               out        365 ps
``scan_in scan_out``       in, out    2.5 ns in ``shift``
=========================  =========  ==========

The partition has one budget set for its inner and outer instances, since one
abstract serves all four. Its first values follow from the stage plan: a top
register launches every command and weight input, and a partition register
drives every result output, so each crossing gets the share of the period
below. ``feature_data`` and ``rst_n`` come from block pins through their port
buffers, so they inherit the block's 410 ps and the wire from the pin.

=========================  =========  ==========  =================================================
Partition port             Direction  Budget      Derivation
=========================  =========  ==========  =================================================
``bank_* sample_*``        in         500 ps      top register and up to 250 um of buffered wire
``feature_data``           in         480 ps      block budget 410 ps and 70 ps of wire
``rst_n``                  in         560 ps      block budget 410 ps and 150 ps to the outer copy
``result_data``            out        420 ps      block budget 365 ps and 55 ps of wire to the pin
``scan_in scan_out``       in, out    2.5 ns      ``shift`` only
=========================  =========  ==========  =================================================

After the first flat timing with extracted parasitics across both levels, the
partition is rebudgeted once and closed again. The budget record
(``doc/budget_record.rst``) keeps, for every port group, the budget before and
after and the flat arrival in each of the four instances. The rebudget gives
every group a minimum delay as well as a maximum, both in ps from the
partition's mean clock arrival:

=========================  =========  ===========  =============================================
Partition port             Direction  Budget       Derivation from the flat arrivals
=========================  =========  ===========  =============================================
``bank_* sample_*``        in         25 / 630     latest 606.6, earliest 44.2
``feature_data``           in         -30 / 500    latest 481.4, earliest -23.9
``rst_n``                  in         50 / 680     latest 653.1, earliest 76.8
``result_data``            out        -10 / 420    latest 312.2, outside path 3.4 at the least
``scan_in`` (``func``)     in         -10 / 560    latest 538.5, earliest 4.1
``scan_out`` (``func``)    out        -5 / 420     latest 371.4, outside path 7.6 at the least
``scan_in`` (``shift``)    in         -10 / 2700   latest 2619.2, earliest 2.0
``scan_out`` (``shift``)   out        -5 / 2600    latest 2515.8, outside path 9.7 at the least
=========================  =========  ===========  =============================================

13. Sustained Rate
==================

The sustained rate is measured on the three-camera workload: three cameras
60 degrees apart over one half of the rig, each with a 127 x 31 pixel feature
map in four tiles and a 70 degree horizontal field of view, over a 64 x 64 x 8
grid of 0.5 m voxels, with 32 depth bins 1 m apart. Each tile's box is the
grid-clipped bounding box of its frustum. The load source streams without
gaps and nothing stalls the results. The rate is counted in voxels walked per
1,000 cycles from the first tile-origin beat to the last request, and the goal
is at least 1,500.

The workload walks 49,456 voxels and keeps 15,102. The cycle model of the
reference model (``python3 model/ocl_model.py rate``, described in
``doc/model.rst``) gives the rates below, before the arbiter RTL was written.
The walker alone caps the rate at 1,920, because odd box widths leave lane 1
empty at the end of every row.

===========  ========================  ===========================
Queue depth  With load writes          Without load writes
===========  ========================  ===========================
8            1,762                     1,865
16           1,821                     1,919
===========  ========================  ===========================

The queue has 16 entries, as planned. The testbench's workload run on the
RTL gives 1,819 voxels per 1,000 cycles, a result latency of 9 cycles and a
longest tile load of 512 cycles. Only 31% of the walked voxels are kept
in this workload, so the arbiter seldom limits the rate, and a denser workload
would score lower. The longest tile load span is 512 cycles in every case.

14. Units
=========

14.1 Top Units
--------------

The top contains the units below, in data-flow order. Each is one module.

=====================  ==========================  ====================================================
Unit                   Module                      Function
=====================  ==========================  ====================================================
Load unit              ``ocl_load_unit``           input register, packet decode, staging set, beat
                                                   count and column, load write reservation
Tile manager           ``ocl_tile_manager``        buffer states and slots, ``load_ready``, tile start
Tile fold              ``ocl_tile_fold``           fold of the tile origin and bin mapping into the
                                                   matrix columns as a tile opens, fold set
Walker                 ``ocl_walker``              box walk, running sums of the tile-relative
                                                   numerators, depth and bin numerator
Projection             ``ocl_projection``          keep rule, dividers, bin, record
Sample queue           ``ocl_sample_queue``        16-entry queue, registered stall
Conflict arbiter       ``ocl_arbiter``             issue, merge, replay, reservation, tile gap,
                                                   grant register and bank commands
Weight unit            ``ocl_weight_unit``         depth banks, bin-pair selects, bilinear weights,
                                                   depth crossbar, weighted products, weights
Broadcast              ``ocl_broadcast``           command and weight registers toward each side
=====================  ==========================  ====================================================

14.2 Sample Record
------------------

A kept sample travels from the projection through the queue to the arbiter
as one record, laid out as below (``rtl/ocl_defs.vh``). A mark carries only
its buffer bit.

==============  ========  ======================================================
Field           Bits      Content
==============  ========  ======================================================
voxel           19:0      voxel index ``{k, j, i}``
buffer          20        tile buffer
bank            23:21     base bank ``{yb[0], xb[1:0]}``
address         55:24     ``[24+8c+7:24+8c]`` is the bank address of corner c
fx              61:56     column fraction
fy              67:62     row fraction
bin             72:68     base bin b
fz              76:73     bin fraction
weight_shift    78:77     the buffer's weight shift
==============  ========  ======================================================

The grant register keeps, for each lane, only the fields that the weight unit
reads. The voxel index leaves on ``acc_voxel`` from the queue heads and the
corner addresses become bank commands, so neither is held there. The grant
record is laid out as below.

==============  ========  ======================================================
Field           Bits      Sample record bits
==============  ========  ======================================================
bank            2:0       23:21
fx              8:3       61:56
fy              14:9      67:62
bin             19:15     72:68
fz              23:20     76:73
weight_shift    25:24     78:77
==============  ========  ======================================================

14.3 Unit Handshakes
--------------------

The walker and projection form one pipeline that freezes as a whole while the
queue's registered ``stall`` is high. The queue takes the projection's output
slot in every cycle in which ``stall`` is low and ignores it otherwise, so a
slot presented during a stall is taken in the first cycle after it. A slot
holds up to two kept samples (lane 0 first) or one mark. The queue raises
``stall`` when fewer than two entries would be free, so it never overflows.

The projection's output records are clocked only for a kept lane, and lane
0's also for a mark, so the record of a lane that is not valid keeps its last
value. The queue reads a record only together with its valid or mark bit.
The arbiter's depth word register, which feeds only the depth banks' write
data, is clocked only at the end of a cycle with a load write, so it changes
only with a write to the banks.

The tile fold unit folds the tile origin and the bin mapping into the matrix
columns with a bit-serial engine, which saves every multiplier of the
projection. It starts when a tile-origin packet is accepted, takes the origin
from the packet and the rest of the staging set in the next cycle, before a
later packet can change it, and its fold set holds the walker's step constants
and start sums within 66 cycles of the packet (20 cycles to clear the engine,
then 44 to fold), counted from ``origin_accept``, one cycle after the packet
on the pins. An abort restarts it. The tile is READY no earlier than 512 beats later,
so the fold is always complete when the walker starts it. One fold set serves
both buffers. A tile-origin packet is accepted only when the buffer that it
opens is EMPTY (an abort excepted, whose buffer is still LOADING), and by then the walker has started any tile of the other
buffer, at the latest in the same cycle, so the fold set is never overwritten
before it is taken. The sums are exact wherever the keep rule can pass, since
``0 < p[2] < 2^24`` bounds ``q_x`` and ``q_y`` to 43 bits and the bin
numerator to 41 bits.

A tile-origin packet accepted in the cycle in which ``rst_n`` is low is
decoded in the first reset cycle and opens no buffer. If the reset lasts
that one cycle, the capture register, which has no reset, starts the engine
once with no buffer to serve. That fold is never taken, because every tile's
own ``origin_accept`` restarts the engine at least 512 beats before the tile
can start.

The tile manager starts a tile with a one-cycle ``tile_start`` while the
walker is idle and ``stall`` is low, with the buffer's configuration slot
(box and weight shift) on its outputs in that cycle. The walker takes the
slot and the fold set with ``tile_start`` and puts out the tile's first slot
two cycles later.

The arbiter's grant register holds, in cycle G, the bank commands of the
eight depth banks (enable, write, address), the two lanes' valid bits and
grant records, and the depth fields of a load beat being written. The weight
unit and the broadcast take everything from that register.

14.4 Unit Sizes
---------------

The cell counts at ``CHANNELS`` = 4 are listed below against the first
estimates, which were made for each level only. They count standard cells
after synthesis, without macros and partition instances. The top's figures
come from its own synthesis, which keeps every unit as a module of its own
(``build/ocl_lifter/synth/stat.txt``). The partition is synthesized flat, so
its split comes from a second synthesis at the same settings that keeps
``ocl_sampler_lane`` as a module (``runs/unit_sizes_1.rst``). That run maps
16,794 cells, 157 more than the flat one.

======================  ========  ===========  ==================================================
Unit                    First     Synthesized  Reason
                        estimate
======================  ========  ===========  ==================================================
Top, own logic          17,000    37,065       sum of the units below
``ocl_projection``                10,255       two divisions for each lane, u to 12 and v to 10
                                               quotient bits, one bit a stage over 11 stages
                                               to meet 909 ps; every stage keeps remainder,
                                               divisor, quotient bits and voxel index (2,488
                                               flops)
``ocl_weight_unit``               9,193        16 bin-pair selects, the depth crossbar, bilinear
                                               weights, the areas of both bins and rounding to
                                               8 bits, for four corners of two lanes, with
                                               copies of the select and digit registers to keep
                                               their fanout low (944 flops)
``ocl_tile_fold``                 4,813        unit added after the first estimate: it folds
                                               origin and bin mapping into the matrix columns,
                                               which saves the projection its multipliers
                                               (section 14.3), and holds the fold set (1,296
                                               flops)
``ocl_sample_queue``              4,337        16 entries of the 79-bit record and a mark bit,
                                               two pushes and two pops a cycle (1,401 flops)
``ocl_walker``                    4,322        four rows of three step constants and two
                                               running sums of 41 to 43 bits, which make the
                                               incremental projection exact (990 flops)
``ocl_load_unit``                 1,704        depth fields of the input register and the
                                               staging set of every packet (741 flops)
``ocl_arbiter``                   1,400        grant register with both grant records, the
                                               depth write fields and the bank commands
                                               (436 flops)
``ocl_broadcast``                 807          command and weight registers toward each side
                                               (308 flops)
``ocl_tile_manager``              230          buffer states and configuration slots
``ocl_lifter``                    12           port buffers and tie cells
Partition               23,000    16,637       flat synthesis
``ocl_sampler_lane``              2 x 7,772    16 products of an INT8 feature and an 8-bit
                                               weight, the corner crossbar, pair and final sums
                                               of one lane (627 flops)
``ocl_sampler``                   1,250        command registers, the five-stage feature write
                                               delay and the result registers (539 flops)
======================  ========  ===========  ==================================================

The top is more than twice its first estimate because every unit is
pipelined for 909 ps, so 8,695 of its cells are flops, and because of three
units. The projection divides by the depth in both lanes and cannot narrow
the divisor, since the depth spans 24 bits. The walker needs sums of 41 to
43 bits to stay exact over the whole box, and the tile fold exists to keep
multipliers out of the projection. None of these can be dropped without
losing the exact projection of section 4 or the rate of two voxels a cycle.

The partition is smaller than its estimate because it holds only the work
that grows with ``CHANNELS``: for each lane the products and sums of four
channels and the crossbar in front of them. Everything that is common to the
channels is done once in the top and broadcast: bank addresses, corner
selects and the four 8-bit weights of each sample. The products are 8 by 8
bits and the sums 18 bits wide, so the partition needs no wider arithmetic.
Its size is not padded, and ``CHANNELS`` stays at 4 for the reason given in
section 9.

15. Protocol Models
===================

The tile-buffer messages and the arbiter pipeline were model-checked in Murphi
before the arbiter RTL was trusted (``make model``, described in
``doc/models.rst``). The ordering argument of section 14.3 for the one fold
set is checked by a third model, cycle by cycle at the design's numbers (512
beats, 20 and 44 fold cycles) and with a reset allowed in any cycle; it
found no fault, and the fold has 447 cycles
in hand before the earliest tile start. The models found no ownership, data, order or deadlock
fault once the following readings were fixed, and each is now part of this
specification or the interface specification.

#. ``load_ready`` is formed from the state after the current cycle.
#. The load pointer moves with the 512th beat, and an aborted tile's buffer
   stays LOADING.
#. The stall counts free entries after the current cycle's pops and pushes.
#. The tile gap runs from grant to grant and starts expired after reset.
#. A sample blocked by load beats waits up to two cycles, and up to 10 with the
   tile gap.
#. The staging set is cleared by reset, so the source sends the configuration
   again after a reset of the lifter alone.

16. RTL Freeze
==============

The RTL is frozen from commit ``df5e77f``, at which the bench passes every run
with 100% of lines and branches covered and every mutant caught, and coverage
runs in CI. A later change to ``rtl/`` must name in its commit message the
report, review finding or failing test that calls for it.
