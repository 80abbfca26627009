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

The design is not signed off. Its state is given below.

## Targets and results

Status of figures is given in the table that follows.

| Target | Specification | Result | Source |
|---|---|---|---|

## What is closed and what is open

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
