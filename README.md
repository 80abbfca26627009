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

![Routed top level](doc/layout.png)

The picture shows the routed top after its ECO (`top_eco_1`, files of commit
`4f1b1b8`, drawn by `make picture` from its final database; the ECO swapped
five cells in place, so the picture equals that of `top_route_6`, and the
clean build of `6ed90cc` drew it again byte for byte): the
four partitions (brown), the eight depth banks in four facing pairs along the
north edge (grey) and the top's cells in the centre and the channels (blue).

The partition `ocl_sampler` is signed off: rebudgeted once from the flat
timing of both levels (specification section 12, `doc/budget_record.rst`)
and built again from synthesis with its clock nets on M4 and M5
(`sampler_route_5`, files of commit `b878e66`), its whole sign-off run ends
in SIGNOFF PASS (28 checks in `make signoff` at `4f1b1b8`). The block is not
signed off. The top was built again from synthesis on the signed-off
partition's views (`top_route_6`, files of `b878e66`) and routed without
marker; its ECO stage mended its last hold, slew and port skew misses by
swapping five cells to their LVT or SLVT twins, with no new wire
(`top_eco_1`, files of `4f1b1b8`). Its whole sign-off run in `make signoff`
(`top_signoff_5`) ends in SIGNOFF OPEN: 28 checks pass, and two stay open
under `signoff/pending`: a buffer at each of the 800 ports that join a
partition pin straight, and one deck rule that the command cannot judge
here (`tool:`). Flat timing across both levels meets every port budget
(`runs/flat_timing_4.rst`). `make signoff` from an empty build folder at
`6ed90cc` rebuilt both levels and gave the same databases, figures and
verdicts (`runs/clean_build_1.rst`).

A floorplan that gives the top rows beside the partitions' long edges for
the buffers of those 800 ports was built to detailed route
(`runs/top_grt_3.rst`, commit `1bbcd58`) and taken back out of the flow,
because it left 185 router markers at the die edge; the head of `main`
builds the signed-off top.

## Targets and results

The targets of the specification and the figures measured are listed below.
Every figure that rests on the typical-only SRAM views is an estimate. The
partition's figures come from run `sampler_route_5` (files of commit
`b878e66`, signed off again in `make signoff` at `4f1b1b8`), the top's from
the rebuilt top `top_route_6` (files of `b878e66`, routed) after its ECO
`top_eco_1` (files of `4f1b1b8`) and its sign-off run `top_signoff_5`,
unless the last column names another. `make signoff` from an empty build
folder at `6ed90cc` (`clean_build_1`) gave every figure of both sign-off
runs again.

| Target | Specification | Result | Source |
|---|---|---|---|
| Clock, partition | 909 ps at SS, hold at FF | setup +30.8 ps, hold +3.6 ps, routed and extracted, after the rebudget (estimate); SIGNOFF PASS | sign-off, `sampler_route_5` |
| Clock, top | 909 ps at SS, hold at FF | setup +34.5 ps, hold +1.0 ps, routed and extracted, after the ECO (estimate); port skew 40.9 ps (limit 45.5), clock pin slew 50.4 ps (limit 60) | sign-off, `top_signoff_5` |
| Flat timing, both levels | every port group within its budget | every budget met in all four instances; setup +30.8 ps, hold +1.0 ps; smallest margin 2.9 ps (estimate). Without the top's ECO (`top_route_6`): feature hold of `u_sampler0` 0.5 ps early; after the rebudget, on `top_route_5`: `rst_n` 40.3 ps late; before it: setup -97.8 ps | `make flat-timing`, `runs/flat_timing_4.rst`, `runs/flat_timing_3.rst`, `runs/flat_timing_2.rst`, `doc/budget_record.rst` |
| Modes | `func`, `shift` | both constrained; every sign-off timing item of both levels passes in both | `sampler_route_5`, `top_signoff_5` |
| I/O budgets | 410, 455, 500, 365 ps | in the SDC of both modes; sign-off `sdc` passes at both levels | `sampler_route_5`, `top_signoff_5` |
| Vt mix | SLVT at most 32% | partition 10.8% (`sampler_route_5`), top 12.3% (`top_eco_1`) | `make check-vt-mix-ocl_sampler`, `make check-vt-mix-ocl_lifter` |
| Partition utilization | 52% | 54.9% routed | `sampler_route_5` |
| Channels between partitions | at most 10 um | 9.9 um | floorplan check, `top_route_6` placement |
| Layers | partition M1 to M5, top M1 to M7, power M8/M9 | partition M2 to M5 used, clock nets M4 and M5; top routed on M2 to M7 with 0 markers, mesh on M8 and M9; sign-off `routing` and `lvs` pass | `sampler_route_5`, `top_signoff_5` |
| Static IR drop | 0.8% partition, 2.2% top | partition 0.56%; top VDD 2.09%, VSS 1.48% at the assumed bump grid on the 5.4 um mesh (estimate) | `sampler_route_5`, `top_signoff_5` |
| Power | none | partition 26.5 mW, block 164.0 mW on the workload (estimate) | `sampler_route_5`, `top_signoff_5` |
| DRC | clean GDS at sign-off | partition 0; top: M4.W.3 52 on the partition's own via4 pads over its banks, whose LEF pins the top's run does not take in (pending, `tool:`, the same with signoff 1.6d in `top_signoff_4` and `top_signoff_5`; `make check-pad-markers` stands in and places all 52 on bank pins) | `sampler_route_5`, `top_signoff_5` |
| Sustained rate | at least 1,500 voxels per 1,000 cycles | 1,819 | bench `test=workload` |
| Result latency | at most 12 cycles | 9 | bench `test=workload` |
| Tile load | at most 512 cycles | 512 | bench `test=workload` |
| Cells, partition | 23,000 planned | 16,637 synthesized, 18,333 routed | `sampler_route_5` |
| Cells, top own | 17,000 planned, 51,000 allowed in synthesis | 37,204 synthesized, 44,143 routed | `top_signoff_5` |
| Bench, mutants, coverage | pass; 85% and 70% of mutants; 90% lines and branches | pass; top 100% and 100%, partition 93.3% and 80%; 100% lines, 100% branches | `make ci`, sign-off `sampler_route_5`, `top_signoff_5` |
| Equivalence, gate simulation | final netlist equal to synthesis and RTL | both levels pass | `sampler_route_5`, `top_signoff_5` |

`CHANNELS` is 4. At 4 the partition has 16,645 cells after its first synthesis;
6 would be nearest the plan's 23,000 but needs a macro wider than the
platform's 256 x 32 and a change to the locked limits, so it was not made
(`runs/sampler_place_1.rst`). Together the four partitions and the top come to
about 104,000 cells against the plan's 109,000, with the top larger and the
partitions smaller than planned.

The RTL is frozen from commit `df5e77f` (specification section 16). A later
RTL change names its reason in the commit message.

## What is closed and what is open

Closed:
- Specification, interface, design review record, reference model and the
  three Murphi models, whose decisions are in the specification. The third
  checks cycle by cycle, at the design's numbers, the ordering argument by
  which one fold set serves both tile buffers (specification section 14.3):
  no fault, 343,266 states in 67 s, and its two fault cases are found
  (`runs/model_tile_fold_1.rst`).
- The RTL of both levels and the self-checking bench, with every review finding
  and protocol counterexample as a directed case; coverage and mutants run in
  CI; RTL freeze.
- The one rebudget of the partition from flat timing (specification section
  12): every port group has a minimum and a maximum delay, recorded before and
  after in `doc/budget_record.rst`; the partition closed again on it
  (`runs/sampler_route_4.rst`).
- Partition sign-off: built again from synthesis with its clock nets routed
  from M4 (`runs/sampler_route_5.rst`), the whole run ends in SIGNOFF PASS;
  the clock pin slew miss of `sampler_route_4` (61.9 ps) is gone (52.9 ps).
  Scan shift (4 chains) and Vt mix (10.8% SLVT) pass on it.
- The top built again from synthesis on the signed-off partition's views
  (`runs/top_route_6.rst`), with the partitions and the port registers'
  branch balanced against the measured mean of the top's registers and a
  second electrical repair at global route: global route without overflow,
  detailed route without marker in 2 h 10 min.
- The top's ECO stage (`runs/top_eco_1.rst`): on the extracted routed top
  it first swaps cells between their LVT and SLVT twins, which share
  outline and pins, so that no wire changes (`flow/ocl_lifter/eco_pre.tcl`,
  specification section 11). Five swaps mended the port skew (46.7 to 40.9
  ps, measured as sign-off measures it), the one slew miss, the one hold
  miss (-0.5 to +1.0 ps worst) and the short clock lead of `u_sampler0`
  (13.7 ps earlier); nothing was left for the stage's repair with new cells,
  whose route is a pass over the whole die. The stage took 6 minutes.
- `make signoff` at `4f1b1b8` (`runs/top_signoff_5.rst`): it ran again the
  stages whose inputs had changed (both ECO stages; the partition's came out
  byte for byte as before, so its finish and views kept their stamps; the
  top's finish, GDS and views), then `signoff run` whole on both levels and
  the project's own checks, and exited 0. The partition ends in SIGNOFF
  PASS (28 checks). The top ends in SIGNOFF OPEN: 28 checks pass, among
  them slack (setup +34.5 ps, hold +1.0 ps), clocks (port skew 40.9 ps,
  clock pin slew 50.4 ps), levels, equivalence, gate simulation, LVS,
  routing and the static drop (VDD 2.09%, VSS 1.48%); the two open items
  are below.
- Flat timing across both levels on this top (`runs/flat_timing_4.rst`):
  every port budget of the four instances is met, setup +30.8 ps, hold
  +1.0 ps. The budget record is closed (`doc/budget_record.rst`, section 6).
- The top's hand-off views (`make views-ocl_lifter`: GDS, LEF, Liberty at
  SS, TT and FF, netlist, SPEF, SDC of both modes) were written from this
  top, one session a corner; they were not read by a consumer.
- Reproducibility (`runs/clean_build_1.rst`): `make signoff` at `6ed90cc`
  from an empty build folder on a new machine rebuilt both levels in 4 h 20
  min. The partition's ECO database has the checksum of the earlier build,
  the top's stages, router passes and ECO swaps repeat `top_route_6` and
  `top_eco_1`, and both sign-off runs give the verdicts and figures of
  `top_signoff_5`, their `record` checks passing. The finish stage now reads
  the parasitics before the constraints, as sign-off does, and its report
  reads the top's hold as +1.0 ps (it read -0.0 ps).
- The project's own checks (`make own-checks`), each seen to fail once on a
  bad input (`runs/checks.rst`), all passed in `make signoff` at
  `4f1b1b8` and again in `clean_build_1`: scan shift (partition 4 chains, longest 449 flops; top 24
  chains, longest 1,101 flops), four-state (RTL, partition and top
  netlists), Vt mix (10.8% and 12.3% SLVT), the functional driver check
  across the top's tree (79,903 pins), both floorplan checks (partition
  utilization 53.4% at placement; channels 9.9 um), the bump feed points
  (500 VDD and 460 VSS points), flat timing and the M4.W.3 stand-in.

Open:
- Sign-off's `electrical` check wants a buffer at each of the 800 ports that
  join a partition pin straight (the `load_data` slices of the partitions'
  feature inputs, `res_data` and scan); the first cell behind each is the
  partition's own port buffer, and the top has no rows there: the
  partitions fill 131 of the strip's 135 um height. A floorplan with three
  rows below the partitions and one above them, joined to the grid by M6
  straps, buffered all 800 ports and reached global route with 0 overflow,
  setup +4.3 ps and hold +9.4 ps, but its detailed route ended at 185
  markers, all M5 between VSS stubs and port wires within 0.4 um of the die
  edge (`runs/top_grt_3.rst`, commit `1bbcd58`). It was taken back out of
  the flow. The next attempt keeps the core one row further from the die
  edge and gives the partitions' long edges a row halo of 0.54 um (a
  change to the tap step that the partition shares).
- The deck's M4.W.3 fires 52 times on the partition's own M4 pads (216 x 96
  nm) under the via4 arrays that join its feature banks to its M5 straps. In
  the partition's own run the banks are taken as their LEF pins and the pads
  merge with them; the top's run does so only for its own banks, and naming
  the bank's LEF under its `[[macro]]` changed nothing (`signoff run --only
  drc`, same 52 markers). This is a limit of the command for a black box
  inside a hardened block: the pending row starts with `tool:`.
  `make check-pad-markers` stands in (`runs/checks.rst`, section 11): all 52
  markers of `top_route_5`, `top_route_6` and `top_eco_1` lie on M4 pins of
  the partitions' banks, where the partition's own run, which passes this
  rule on the same GDS, merges pad and pin. The check does not judge the
  pad's width. Tried again with signoff 1.6d in `top_signoff_4`,
  `top_signoff_5` and `clean_build_1`: the same 52.
- The clock balance of the tree stage still aims on the placement's
  estimates and at the mean of late arrivals; on the routed top the port
  branch came out 1.2 ps over the limit and the partitions' leads 22 to 47
  ps where it aimed at 50. The ECO's swaps mended this top; a rebuilt top
  may need other swaps, and `u_sampler0`'s shift of 13.7 ps is set in the
  ECO script from this top's flat timing.
- The ECO's repair with new cells has not run on the top: it was not
  needed. Its route is a pass over the whole die (about 7 min on the
  partition, 20 to 50 min a pass on the top), and its restart on a pin
  without access point (`DRT-1231`) has not been tried in practice.
- 110 repair buffers that fed only scan inputs before the top's chains were
  stitched again drive nothing: deleting them made the next repair crash.
- Six mutants of the partition's own draw survive in sign-off (bank and lane
  clock gating, invisible at the ports); `make check-gating` catches all six
  outside sign-off's bench.
- The top's own logic is more than twice the plan's 17,000 cells, although
  within the size bar of sign-off.
- The tile fold model does not cover reset: read from the RTL, a one-cycle
  pulse of `rst_n` just after a tile origin on the pins starts a fold that
  no buffer owns, since the capture register has no reset. The next origin
  restarts the engine before any tile can take it; no model or bench case
  checks this (`runs/model_tile_fold_1.rst`).
- The ECO stage (`flow/eco.tcl`) reads the constraints before the
  extracted parasitics, as the finish stage did, so the port budgets'
  reference register is chosen on estimated wires until the top's swap
  script reads both again after its port skew swaps. Mending it restamps
  the ECO stage of both levels.

## Use

The project needs the installed tools Yosys, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and the sign-off command `signoff`, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. The
Murphi models need Debian's `rumur` package.

| Command | Function |
|---|---|
| `make ci` | the test command: lock, design and bench of both levels, mutants and coverage of the top, the clock gating checks, the partition through placement, early sign-off of both levels, floorplan check |
| `make signoff` | both levels from a clean checkout to GDS and views, a whole `signoff run` of each, and the project's own checks |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) under `build/LEVEL/views/` |
| `make own-checks` | scan shift, four-state, Vt mix, functional drivers across the top's clock tree, floorplan, bump feed points and flat timing on the routed databases |
| `make model` | the three Murphi protocol models (outside CI); `make model_faults` runs the tile fold model's two fault cases, which must fail |
| `make place-ocl_sampler`, `make final-ocl_lifter` and so on | the flow by stage, one database a stage under `build/` |
| `make picture` | `doc/layout.png` from the routed top |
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
