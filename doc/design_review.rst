=====================================
Leolark-OCL Design Review Record
=====================================

1. Scope
========

The plan was reviewed before any design work against the requirements alone.
Each finding below is a case that fails on the plan as first written, worked
step by step. A second reading of the plan and the requirements added the
cases S1 and S2. The fix of every finding is now part of the specification
(``doc/specification.rst``) or the interface specification
(``doc/interface.rst``), and every serious or moderate finding is covered by a
named testbench run (``+test=NAME`` of ``tb/ocl_lifter_tb.sv``), a model or a
flow run.

2. Findings
===========

The findings are listed in the following table.

====  ===========================================================  ========  ===============================================  ====================================
Id    Failing case                                                 Severity  Fix                                              Covered by
====  ===========================================================  ========  ===============================================  ====================================
R1    Two samples share a pixel and merge one depth read, but      serious   One bin-pair select for each lane at each depth  ``test=conflict``, ``test=model``
      need bins (10, 11) and (11, 12). One select serves both, so            bank; the depth crossbar picks by lane
      one lane gets wrong weights.
R2    A one-cycle reset arrives while the queue is full and the    moderate  Every clock gate's enable is forced on while     ``test=reset``
      walker's clock is gated off. Its registers keep the old                the internal reset is asserted
      tile and later release a live buffer.
R3    ``load_ready`` is still high in the first cycle of reset,    moderate  The ``load_ready`` register takes the raw        ``test=reset``, ``test=protocol``
      so a beat is accepted by logic in reset and lost.                      ``rst_n`` into its next state
R4    A tile with an empty box emits no sample, so no end mark     moderate  The walker ends every tile with a mark-only      ``test=boxes``, tile buffer model
      releases its buffer. Two such tiles deadlock the load.                 slot
R5    After a reset of the lifter alone at beat 300, the rest of   moderate  Pixel beats with no open tile are dropped; a     ``test=reset``, ``test=protocol``
      the tile's beats are counted as a new tile and every later             tile-origin packet inside a tile aborts it
      tile is shifted.
R6    The eight depth banks take 133.8 um of the 175 um centre,    serious   10 um pin channels; partition inner-edge pins    top placement and global route
      so the pin channels can be at most 10.3 um wide.                       in the lower 45 um of the edge
R7    Macro power counts the view's 1.345 pJ every edge plus the   moderate  Bank clocks gated off when idle; grids sized     static IR run of each level
      required figure, so a grid sized for the required                      for 4.6 mW and 7.1 mW a bank
      figure alone misses its share of the drop.
R8    One depth field feeds two pin channels 43 um apart, but its  minor     Field registered once under its pins; the copy   top placement
      pins sit above only one of them.                                       crosses the neighbouring pair on M6
R9    Counted from the tile-origin packet a tile takes at least    minor     ``tile_load_cycles`` counts from the first to    ``test=workload``
      513 cycles, against a goal of 512.                                     the last pixel beat
R10   Load writes cost about 0.2 voxels a cycle, more than the     moderate  16-entry queue, set by the reference model's     rate model, ``test=workload``
      plan allowed for, leaving a 5% margin at 8 entries.                    rate before the arbiter was written
S1    Tile A ends and tile B begins at voxel V, which both keep.   serious   The first sample grant after a tile-end mark     ``test=gap``, arbiter model
      The two requests leave two cycles apart, so the voxel                  waits until 10 cycles after the last grant
      buffer reads V before A's result is written, and A's                   before the mark
      contribution is lost.
S2    Matrix and bin mapping are sent once a camera, but each      serious   One staging set keeps every packet; the whole    ``test=config``, tile buffer model
      buffer has its own slot, so the second tile of the camera              set is copied into the claimed buffer's slot
      uses the other buffer's stale matrix.                                  when the tile-origin packet is accepted
====  ===========================================================  ========  ===============================================  ====================================

3. Checked and Closing
======================

The review recomputed the following and found them closing: the stage
alignment between the top and the partitions (9-cycle latency), the five-cycle
feature write delay, the bank addressing and corner uniqueness, the lane
pairing of requests and results, double buffering in steady state, the block
I/O budgets, the SRAM stages, the broadcast to the outer partitions, the cell
and macro counts, the partition utilization, SRAM hold and the IR split.
