=====================================
Leolark-OCL Reference Model
=====================================

1. Design
=========

The reference model reproduces the lifter's datapath bit for bit from the
specification. It decodes configuration packets into the staging set, walks
each tile's box in slot order with its mark, projects every voxel exactly,
applies the keep rule and forms the sample coordinates, corner banks and
addresses, the 8-bit corner weights and the saturated 16-bit sums. A second
part generates the three-camera workload and measures the sustained rate with
a cycle model of the walker, the sample queue and the conflict arbiter, so
that the queue depth is known before the arbiter is written.

The model is written in Python 3.11 with the standard library only. Its
modules are listed below.

=========================  ==========================================================
Module                     Content
=========================  ==========================================================
``model/ocl_model.py``     datapath, tile memory, transaction model, command line
``model/ocl_workload.py``  cameras, matrices and tile boxes of the workload
``model/ocl_vectors.py``   directed beats for the testbench
``model/ocl_rate.py``      cycle model of walker, projection, queue and arbiter
=========================  ==========================================================

2. Commands
===========

Every command is run from the repository root as
``python3 model/ocl_model.py COMMAND``. The commands are listed below.

============  =======================================================  ==============================
Command       Function                                                 Writes
============  =======================================================  ==============================
``workload``  builds and checks the workload, prints every tile        ``workload_config.hex``,
                                                                       ``workload_counts.hex``
``vectors``   builds the directed stream and its expected requests     ``model_beats.hex``,
                                                                       ``model_expect.hex``,
                                                                       ``model_counts.hex``
``expect``    expected requests of any beats file in the same format   the named file
``rate``      sustained rate for the queue depths given                nothing
============  =======================================================  ==============================

Files are written to ``tests/cases`` unless ``--output`` names another
folder. Every file starts with a ``//`` line naming the command that wrote it,
which ``$readmemh`` skips.

3. Datapath Model
=================

3.1 Functions
-------------

The functions below can be imported by a test harness. Integers are exact, so
every shift, floor and saturation is the one in the specification.

==================================  ==================================================
Function                            Result
==================================  ==================================================
``apply_packet(staging, type, A)``  writes one packet into a staging set
``tile_packets(staging, config)``   packets that move the staging set to a tile
``walk(config)``                    slots in walk order, ``None`` for the mark
``project(config, voxel)``          ``p[0..2]`` as exact integers
``classify(config, voxel, buf)``    the rule that drops the voxel, or its ``Sample``
``Sample.record()``                 the 79-bit sample record
``corner_weights(sample, codes)``   ``w[0..3]``
``weighted_sums(features, w)``      16 saturated results
``Lifter.accept(config, data)``     requests of one accepted beat, in issue order
==================================  ==================================================

3.2 Transaction Model
---------------------

``Lifter`` takes the accepted beats in order and evaluates a tile when its
512th pixel beat arrives. Since a buffer is loaded only when it is EMPTY, a
tile's bank contents do not change while it is walked, and the results equal
those of the cycle-timed design. Requests come out in walk order, lane 0
before lane 1, which is the order of ``acc_valid`` grants. Pixel beats with no
open tile are dropped and a tile-origin packet on an open tile restarts it at
beat 0. Reset, scan and the cycle of each request are not modelled.

4. Workload
===========

4.1 Cameras
-----------

The workload has three cameras at the grid's centre, 1.5 m above its floor,
looking outward horizontally. The grid is 64 x 64 x 8 voxels of 0.5 m, so
voxel (i, j, k) has its centre at 0.5 (i, j, k) + 0.25 m. The camera values
are listed below.

=====================  ==================================================
Value                  Setting
=====================  ==================================================
Position               (16.0, 16.0, 1.5) m
Yaw                    -60, 0 and +60 degrees from the grid's x axis
Feature map            127 x 31 pixels, four tiles
Tile origins           (0, 0), (63, 0), (0, 15), (63, 15)
Focal length           63.5 / tan(35 degrees) = 90.687 pixels
Principal point        column 63, row 15
Bin mapping            ``depth_offset`` 1.0 m, ``depth_scale`` 1.0 bin/m
``weight_shift``       0
=====================  ==================================================

Each matrix maps the voxel index to homogeneous pixel coordinates, with
``p[2]`` the camera depth in metres. Every entry is rounded to the nearest
Q15.16 value. The bin rule keeps depths from 1 m up to 32 m, so each tile's
box is the grid-clipped bounding box of the voxel centres in its frustum
between these two depths. The ``workload`` command checks that ``p[2]`` stays
below 2^24 and ``p`` within 42 bits on every walked voxel, that every kept
voxel of the whole grid lies in its tile's box, and that no voxel is kept by
two tiles of one camera.

4.2 Tiles
---------

The tiles are listed below in load order. A tile sends the packets that
changed and then its tile-origin packet, 34 packets in all.

====  ======  ==========  ========  ========  =====  ======  ====  =======
Tile  Camera  Origin      i         j         k      Walked  Kept  Packets
====  ======  ==========  ========  ========  =====  ======  ====  =======
0     0       (0, 0)      33..63    0..30     3..7   4805    1914  6
1     0       (63, 0)     25..63    0..29     3..7   5850    1167  2
2     0       (0, 15)     33..63    0..30     0..2   2883    1350  2
3     0       (63, 15)    25..63    0..29     0..2   3510    904   2
4     1       (0, 0)      34..63    32..63    3..7   4800    1260  5
5     1       (63, 0)     34..63    0..31     3..7   4800    1260  2
6     1       (0, 15)     34..63    32..63    0..2   2880    956   2
7     1       (63, 15)    34..63    0..31     0..2   2880    956   2
8     2       (0, 0)      25..63    34..63    3..7   5850    1167  5
9     2       (63, 0)     33..63    33..63    3..7   4805    1914  2
10    2       (0, 15)     25..63    34..63    0..2   3510    904   2
11    2       (63, 15)    33..63    33..63    0..2   2883    1350  2
====  ======  ==========  ========  ========  =====  ======  ====  =======

The workload walks 49,456 voxels and keeps 15,102, so a workload run issues
15,102 requests.

5. Directed Vectors
===================

The directed stream has two tiles whose features and depth codes are drawn
from a fixed seed (20411). Each tile is preceded by the packets that changed,
and a type 7 packet, which must be ignored, stands before the second. The
tiles are listed below.

======  ======  =========  =============  =====  ================================
Tile    Buffer  Origin     Box (i, j, k)  Shift  Voxels walked
======  ======  =========  =============  =====  ================================
near    0       (0, 0)     0..9, 0..4,    0      86 kept, 10 dropped by row,
                           0..1                  2 by column, 2 by bin
far     1       (63, 15)   1..7, 0..3,    3      43 kept, 29 dropped by depth,
                           0..2                  6 by column, 6 by row
======  ======  =========  =============  =====  ================================

In the near tile the depth steps 0.37 m along i while the bins are 0.125 m
apart, so 25 neighbouring pairs of requests share a bank read at one address
but need different bins. In the far tile the bins are 16 m apart, so voxels
beyond 256 m pass the bin rule and are dropped by the depth range alone. Its
odd i range ends every row with a single-lane slot. At ``weight_shift`` 3,
60 of the 516 weights saturate at 255 and 142 of the 2,064 results saturate.

The files are listed below, one beat or request a line after the title line.

=======================  =============  =============================================
File                     Digits a line  Line
=======================  =============  =============================================
``model_beats.hex``      129            ``{3'b000, load_config, load_data[511:0]}``
``model_expect.hex``     69             ``{voxel[19:0], result[255:0]}``, channel c at
                                        ``[16c+15:16c]``, in request order
``model_counts.hex``     8              beats (1,037), then requests (129)
``workload_config.hex``  33             ``{type[3:0], A[127:0]}``, in send order
``workload_counts.hex``  8              packets (34)
=======================  =============  =============================================

6. Sustained Rate
=================

6.1 Cycle Model
---------------

The cycle model runs the workload through the units that set the rate. It
covers the following.

- Load source. The packets of each tile, then 512 pixel beats, whenever
  ``load_ready`` is high, without gaps.
- Tile manager. The buffer states of specification section 6.1, with tiles
  loaded into the buffers alternately and walked in load order. ``load_ready``
  is high when a tile is open or the next buffer to load is EMPTY.
- Walker. One slot a cycle, two voxels a slot, and a mark slot at the end of
  each tile. A tile starts with a one-cycle ``tile_start`` while the walker is
  idle, and its first slot follows in the next cycle.
- Projection. A fixed delay of 8 cycles, frozen as a whole by the stall.
- Sample queue. The depth is a parameter. The stall is registered and is
  raised when fewer than two entries are free after the cycle.
- Arbiter. In-order dual issue from head 0 and head 1, merge on equal bank and
  address, replay of head 1, a mark consumed alone, the 10-cycle tile gap and
  the reservation of banks ``{0, x[1:0]}`` and ``{1, x[1:0]}`` by the beat
  accepted in the cycle before.

A buffer released by the mark consumed in cycle A is EMPTY in cycle A + 1,
and ``load_ready`` is high in that cycle. The model checks that every kept
sample is granted exactly once.

6.2 Results
-----------

The rate is counted in voxels walked per 1,000 cycles, from the cycle of the
first tile-origin beat to the cycle of the last request, both included. The
tile load span counts the cycles from the first to the last pixel beat of a
tile, both included, and is the longest over the 12 tiles. The results of
``python3 model/ocl_model.py rate --depth 8 16`` are listed below.

===========  ===========  ======  ==============  =============  ================
Queue depth  Load writes  Cycles  Stalled cycles  Voxels/kcycle  Tile load span
===========  ===========  ======  ==============  =============  ================
8            yes          28,061  2,299           1,762          512
8            no           26,511  749             1,865          512
16           yes          27,164  1,402           1,821          512
16           no           25,766  4               1,919          512
===========  ===========  ======  ==============  =============  ================

Both depths meet the goal of 1,500. The planned 16 entries give 1,821, and the
load writes cost 98 voxels per 1,000 cycles at that depth. The walker alone
bounds the rate at 1,920. It needs 25,216 slots for the 49,456 voxels, since
976 rows end in a single-lane slot, and the first tile cannot start before
its 512 pixel beats have arrived.
A projection delay of 4 or 16 cycles changes the rate by at most 1.

6.3 Limits
----------

The cycle model leaves out reset, scan, the weight unit and the partitions,
since nothing stalls the results, and tile aborts, which the workload does
not contain. Its figures rest on the stated projection delay and on the
``load_ready`` and ``tile_start`` timing above, which the RTL may differ from
by a cycle a tile. The testbench's ``voxels_per_kilocycle`` is the figure
that is signed off.
