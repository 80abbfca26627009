===========================================
Leolark-OCL Interface Specification
===========================================

1. Block Ports
==============

The ports of ``ocl_lifter`` are listed below for ``CHANNELS`` = 4. Every
output is driven from a register and every input is captured in a register
before any logic, except that ``load_valid``, ``load_config`` and ``rst_n``
also reach the ``load_ready`` register, and ``rst_n`` the grant register,
directly. Cycle numbers count rising edges of ``clk``. A transfer on
the load stream happens in a cycle in which ``load_valid`` and ``load_ready``
are both high.

===============  =====  ===  ==========================  ===============================================
Port             Width  Dir  Edge                        Function
===============  =====  ===  ==========================  ===============================================
``clk``          1      in   south, centre               clock, 909 ps
``rst_n``        1      in   south, centre               synchronous reset, active low
``load_valid``   1      in   north, centre               load beat offered
``load_config``  1      in   north, centre               beat is a configuration packet
``load_data``    512    in   north, above its consumer   two pixels, or one configuration packet
``load_ready``   1      out  north, centre               beat accepted when high
``acc_valid``    2      out  south, centre               accumulate request, one bit a lane
``acc_voxel``    40     out  south, centre               voxel index, 20 bits a lane
``res_data``     512    out  south, below its partition  result, 2 lanes x 16 channels x 16 bits
``scan_en``      1      in   south                       scan shift enable, 0 in ``func``
``scan_in``      24     in   south                       scan chain inputs
``scan_out``     24     out  south                       scan chain outputs
===============  =====  ===  ==========================  ===============================================

2. Load Stream
==============

2.1 Pixel Beats
---------------

A pixel beat (``load_config`` low) carries two vertically adjacent pixels of
one column. The fields are listed below; in general a pixel is
``32 * CHANNELS + 128`` bits wide.

=============================================  ======================================
Bits                                           Field
=============================================  ======================================
``[255:0]``                                    pixel 0, even row
``[511:256]``                                  pixel 1, odd row
pixel ``[8c+7:8c]``                            INT8 feature of channel c, 0 to 15
pixel ``[32*CHANNELS+4n+3:32*CHANNELS+4n]``    4-bit depth code of bin n, 0 to 31
=============================================  ======================================

Channel c belongs to partition ``c div CHANNELS``, so the feature fields of
partition p lie directly above it. Beat k of a tile (k = 0 to 511) carries
column ``k mod 64`` of row pair ``k div 64``.

2.2 Configuration Packets
-------------------------

A configuration beat (``load_config`` high) uses only the two depth fields:
word A is the depth field of pixel 0 and word B that of pixel 1
(``load_data[255:128]`` and ``load_data[511:384]`` at ``CHANNELS`` = 4), so
configuration never needs the wires above the partitions. The packet type is
``B[2:0]`` and every unlisted bit is ignored.

======  ================  ====================================================================
Type    Packet            Fields of word A
======  ================  ====================================================================
0, 7    none              accepted and ignored
1       matrix row 0      ``m[0][c]`` in ``A[32c+31:32c]``, c = 0 to 3
2       matrix row 1      ``m[1][c]`` likewise
3       matrix row 2      ``m[2][c]`` likewise
4       voxel box         ``i_min [7:0]``, ``i_max [15:8]``, ``j_min [23:16]``,
                          ``j_max [31:24]``, ``k_min [35:32]``, ``k_max [39:36]``
5       bin mapping       ``depth_offset [23:0]``, ``depth_scale [39:24]``,
                          ``weight_shift [41:40]``
6       tile origin       ``origin_x [11:0]``, ``origin_y [27:16]``; opens a tile
======  ================  ====================================================================

Types 1 to 5 write the staging set. A tile-origin packet copies the staging set
with its origin into the buffer that the tile opens, and exactly 512 pixel
beats follow. Values that are not sent again keep their last value.

2.3 Flow Control
----------------

``load_ready`` is a register. It is high when a tile is open, or when no tile
is open and the next buffer to load is EMPTY. Its next state is formed from
the state after the current cycle, so a beat accepted in cycle t (the 512th
beat of a tile, say) and a buffer released in cycle t are both seen in cycle
t + 1. For that reason ``load_valid`` and ``load_config`` reach the
``load_ready`` register directly, besides their input register (section 1). It
is low in every cycle in which the internal reset is asserted. While no tile
is open and the next buffer is not EMPTY, configuration beats wait as well.

The load stream has the outcomes below wherever requests meet.

==========================================================  =================================================================
Case                                                        Outcome
==========================================================  =================================================================
Pixel beat with no tile open                                accepted and dropped; no bank write, no reservation
Tile-origin packet while a tile is open                     the open tile is aborted; its buffer restarts LOADING with the
                                                            new packet's staged configuration and origin, at beat 0, and
                                                            the fold starts again from the new packet
Beat of an aborted tile and a beat of its restart on one    written in the order of acceptance, so the restart's beat is
bank address                                                the one kept
Configuration packet while a tile is open                   accepted; writes the staging set only, for later tiles
Configuration packet in the cycle after a tile-origin       accepted; the tile just opened keeps the staging set as it was
packet                                                      when its origin packet was accepted
Configuration packet while earlier tiles are walked         accepted; every walked or READY tile keeps the configuration
                                                            with which it was opened
Pixel beat and a sample read on one bank in one cycle       the beat wins; the sample is tried again in each later cycle,
                                                            and beats on its two columns hold it at most two cycles
Load write and sample read on one bank address              cannot happen: writes go to a LOADING buffer and reads to a
                                                            SAMPLING one, and the buffer bit is part of the address
Two beats in a row                                          every beat is written; a load never waits for a sample
Load of buffer n while buffer n is walked                   cannot happen: a buffer is loaded only when EMPTY
Tile-origin packet while the other buffer's tile waits for  cannot happen: the packet is accepted only when its buffer is
the walker                                                  EMPTY, and by then the walker has taken the other tile's fold
                                                            set, so the one fold set is never overwritten before use
==========================================================  =================================================================

3. Requests and Results
=======================

3.1 Request
-----------

Request lane s is ``acc_valid[s]`` with ``acc_voxel[20s+19:20s]``. A request
is issued in cycle G, when the arbiter grants a sample. Lane 1 is valid only
together with lane 0, and lane 0 always carries the older sample. A lane that
is not valid reads zero on ``acc_voxel``. The request has no backpressure.

3.2 Result
----------

Result channel c of lane s is ``res_data[256s+16c+15:256s+16c]``, a signed
16-bit number. The result of the request on lane s in cycle G is on lane s in
cycle G + 9, and in no other cycle. A lane with no result reads zero, so a
result that is lost to a reset adds nothing in the voxel buffer.

3.3 Order and Collisions
------------------------

Requests leave in walk order of their tile, tiles in load order. The outcome
wherever requests meet is given below.

===========================================================  ================================================================
Case                                                         Outcome
===========================================================  ================================================================
Two samples need one bank at the same address                both issue in one cycle; the bank is read once and serves both
                                                             (merge). Each lane gets its own bin pair.
Two samples need one bank at different addresses             head 0 issues; head 1 is replayed and issues in a later cycle
Two requests for one voxel                                   at least 10 cycles apart, so a read-modify-write of 9 cycles
                                                             completes before the second read; this holds for the requests
                                                             of one block only, never between two blocks
A mark and a sample at the queue head                        the mark is consumed alone in its cycle
A sample of the next tile after a mark                       held until 10 cycles after the last grant before the mark
A voxel on the one-pixel overlap of two tiles                kept by the tile in which its base pixel lies in columns 0 to 62
                                                             and rows 0 to 14; dropped by the other
===========================================================  ================================================================

4. Reset
========

The block has one clock domain and one reset. The internal reset is asserted
in every cycle P whose starting edge samples ``rst_n`` low. Its effect is
listed below.

=====================================  =============================================================
Item                                   After reset
=====================================  =============================================================
Tile buffers                           both EMPTY, no tile open, next buffer to load and walk 0
Staging set                            all values zero
Sample queue, walker, pipelines        empty; no mark is pending
``load_ready``                         low in every cycle of reset, high in the first cycle after it
``acc_valid``, ``acc_voxel``           zero in every cycle of reset
``res_data``                           zero from cycle P + 1 to the first result of a new request
Requests granted in P - 8 to P - 1     their results read zero
Bank contents                          kept, but unreachable, since every buffer is EMPTY
=====================================  =============================================================

No port accepts a transfer while the logic behind it is in reset. A beat
accepted in cycle P - 1 is discarded with its open tile, and a tile-origin
packet accepted there opens no tile, so pixel beats after the reset are
dropped until the next tile-origin packet. Such a packet can start a fold
that runs on after a reset of one cycle, since the fold's start register has
no reset. No buffer owns that fold, no tile can start before the next
tile-origin packet, and that packet restarts the fold, so the fold has no
effect at the ports. Because the staging
set is cleared, a load source that keeps streaming through a reset of the
lifter alone must send every configuration packet again before the next
tile-origin packet. The first cycle after
reset is the cycle Q whose starting edge samples ``rst_n`` high; a beat
offered in Q is accepted and processed normally.

5. Partition Ports
==================

The ports of ``ocl_sampler`` are listed below for ``CHANNELS`` = 4, with edges
given for the R0 view (inner edge west). Bank b of the commands is bank b of
section 5.1 of the specification.

=================  =====  ===  ===========  ========================================================
Port               Width  Dir  Edge         Function
=================  =====  ===  ===========  ========================================================
``clk``            1      in   west         clock
``rst_n``          1      in   west         block reset, straight from the block pin
``scan_en``        1      in   west         scan shift enable
``scan_in``        4      in   west         scan chain inputs
``scan_out``       4      out  south        scan chain outputs
``bank_enable``    8      in   west         bank b is accessed, launched in G + 2
``bank_write``     8      in   west         the access is a load write, launched in G + 2
``bank_address``   64     in   west         ``[8b+7:8b]`` is bank b's address, launched in G + 2
``sample_valid``   2      in   west         lane s has a sample, launched in G + 2
``sample_corner``  6      in   west         ``[3s+2:3s]`` is lane s's base bank, launched in G + 2
``sample_weight``  64     in   west         ``[32s+8c+7:32s+8c]`` is weight c of lane s, launched in G + 4
``feature_data``   64     in   north        ``16*CHANNELS`` bits; ``[8*CHANNELS*p+8c+7:8*CHANNELS*p+8c]`` is local channel c of pixel p
``result_data``    128    out  south        ``32*CHANNELS`` bits; ``[16*CHANNELS*s+16c+15:16*CHANNELS*s+16c]`` is local channel c of lane s
=================  =====  ===  ===========  ========================================================

``feature_data`` carries this partition's feature fields of the beat on the
pins: its low half is the partition's slice of pixel 0 and its high half that
of pixel 1 (``[31:0]`` and ``[63:32]`` at ``CHANNELS`` = 4). A load write to
bank b takes pixel ``b[2]`` of the beat that was on ``feature_data`` five
cycles before the command reached the partition's command register. The write
delay runs on through reset, and a command launched in the cycle before the
first reset cycle still writes. A partition's lane s of ``result_data`` is
zero when lane s had no sample.

A command carries one access for each bank, so requests can meet on a bank
only as listed below. The top sends only the allowed cases.

==========================================================  =================================================================
Case                                                        Outcome
==========================================================  =================================================================
Both lanes have a corner in bank b                          the bank is read once at ``bank_address`` of b, and both lanes
                                                            take that word (the merge of section 3.3)
``bank_write[b]`` with ``bank_enable[b]`` low               no access; the write is ignored
A lane's corner in a bank that the same command writes      not allowed (the load reservation keeps it from happening); the
                                                            lane's result is undefined
A lane's corner in a bank that the command does not enable  not allowed; the lane's result is undefined
Any command while the partition's reset is asserted         ignored; the enable, write and lane valid registers are cleared
==========================================================  =================================================================
