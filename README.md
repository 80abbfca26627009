# Leolark-OCL

Leolark-OCL is the camera-to-voxel feature lifter of an automotive occupancy
NPU, in ASAP7 at 1.1 GHz. For each image tile it walks a configured voxel box
two voxels a cycle, projects every voxel centre through the camera matrix,
keeps the voxels whose bilinear footprint lies in the tile and turns each into
one trilinear sample of 16 INT8 channels, features times depth probability.
The block is a 540 x 135 um strip: a top level (`ocl_lifter`) with the eight
depth banks and the arbitration, projection and weight logic, and four
identical hardened sampler partitions (`ocl_sampler`), each holding four
channels in eight feature banks.

![Placed top level](doc/layout.png)

The picture shows the placed top (run `top_place_2`): the four partitions
(brown), the eight depth banks in four facing pairs along the north edge
(grey) and the top logic in the centre (blue).

The design is not signed off. The partition has passed every check of a whole
sign-off run but one, and the top has been placed but not yet routed.

## Targets and results

The targets of the specification and the figures measured so far are listed
below. Figures from placement use ideal clocks, and every figure that rests on
the typical-only SRAM views is an estimate. All figures come from commit
`0384067` or earlier commits with the same RTL and flow for the level named.

| Target | Specification | Result | Source |
|---|---|---|---|
| Clock, partition | 909 ps at SS, hold at FF | setup +35.0 ps, hold +5.4 ps, routed and extracted (estimate) | `signoff` run of `sampler_route_2` |
| Clock, top | 909 ps at SS | WNS +20.6 ps, TNS 0 at placement (estimate) | `top_place_2` |
| Modes | `func`, `shift` | both constrained; early sign-off passes at both levels | `make ci` |
| I/O budgets | 410, 455, 500, 365 ps | in the SDC of both modes; early sign-off `sdc` passes | `make ci` |
| Vt mix | SLVT at most 32% | partition 11.2%, top 14.0% | `runs/checks.rst`, `top_place_2` |
| Partition utilization | 52% | 53.0% placed, 55.0% routed | `sampler_place_1`, `sampler_route_2` |
| Channels between partitions | at most 10 um | 9.9 um | floorplan check, `top_place_2` |
| Layers | partition M1 to M5, top M1 to M7, power M8/M9 | partition routed on M1 to M5; top set up to M7 and M9, not routed | floorplan check |
| Static IR drop | 0.8% partition, 2.2% top | partition 0.68% (estimate); top not run by sign-off | `sampler_route_2` |
| Sustained rate | at least 1,500 voxels per 1,000 cycles | 1,819 | bench `test=workload` |
| Result latency | at most 12 cycles | 9 | bench `test=workload` |
| Tile load | at most 512 cycles | 512 | bench `test=workload` |
| Cells, partition | 23,000 planned | 16,637 synthesized, 18,250 placed | `sampler_route_2` |
| Cells, top own | 17,000 planned, 51,000 allowed in synthesis | 37,345 synthesized, 37,749 placed | `top_place_2` |
| Bench, mutants, coverage | pass; 85% and 70% of mutants; 90% lines and branches | pass; 100%, 100%; 100% lines, 100% branches | `make ci` |

`CHANNELS` is 4. At 4 the partition has 16,645 cells after its first synthesis;
6 would be nearest the plan's 23,000 but needs a macro wider than the
platform's 256 x 32 and a change to the locked limits, so it was not made
(`runs/sampler_place_1.rst`). Together the four partitions and the top come to
about 104,000 cells against the plan's 109,000, with the top larger and the
partitions smaller than planned.

## What is closed and what is open

Closed:
- Specification, interface, design review record, reference model and the two
  Murphi models, whose decisions are in the specification.
- The RTL of both levels and the self-checking bench, with every review finding
  and protocol counterexample as a directed case.
- Constraints of both levels and modes, and the flow through placement of both
  levels on a designed floorplan at 909 ps.
- The partition through clock tree, routing, GDS, views and a whole sign-off run.

Open:
- The partition's input `bank_write[7]` meets a gate with no port buffer
  (`signoff/pending`); the fix is a port buffer in the placement stage.
- The top's clock tree, routing, GDS, views and sign-off; flat timing across
  both levels and the rebudget; the budget record; the scan shift and
  four-state checks on the routed top.
- The top's own logic is more than twice the plan's 17,000 cells, although
  within the size bar of sign-off.
- The tile fold keeps one fold set for both buffers. Its safety rests on an
  ordering argument (specification section 14.3) that no model checks.
- RTL freeze has not been declared.

## Use

The project needs the installed tools Yosys, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and the sign-off command `signoff`, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. The
Murphi models need Debian's `rumur` package.

| Command | Function |
|---|---|
| `make ci` | the test command: lock, design and bench of both levels, mutants and coverage of the top, the partition through placement, early sign-off of both levels, floorplan check |
| `make model` | the two Murphi protocol models (outside CI) |
| `make place-ocl_sampler`, `make place-ocl_lifter` | the flow through placement, one database a stage under `build/` |
| `python3 model/ocl_model.py --help` | the reference model, workload and rate model |

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, number formats, memories, pipeline, floorplan, clocking, budgets |
| `doc/interface.rst` | ports, transfer rules, collisions and reset |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/model.rst`, `doc/models.rst` | reference model and rate; Murphi models |
| `doc/integration.rst` | notes for chip integration |
| `runs/` | run table and records |
