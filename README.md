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

The picture shows the routed top of `clean_build_7` (`make signoff` at
commit `0eae3fe` from an empty build folder, drawn by `make picture` from
its final database), the third build of Release 1.1, which is not signed
off: the four partitions (brown), the eight depth banks in four facing
pairs along the north edge (grey), the top's cells in the centre and the
channels (blue), and the rows below and above the partitions that hold the
port buffers. Release 1.0's floorplan is the same.

Release 1.0 is signed off at both levels from one clean build. The head of
this repository builds the design of Release 1.1, which is not signed off;
Release 1.0 is rebuilt by `git checkout 3a92897` and then `make signoff`.
In `clean_build_3` (`make
signoff` at `3a92897`, every stage built from an empty build folder, exit
status 0, `runs/clean_build_3.rst`) the whole sign-off run of the partition
`ocl_sampler` ends in SIGNOFF PASS, 29 checks, that of the top `ocl_lifter`
in SIGNOFF PASS, 30 checks, and every own check passes; the `--release`
runs of both levels on that build end in SIGNOFF PASS as well
(`runs/release_2.rst`). One row stays in `signoff/pending`: M4.S.2 at the
partition's bank bars, `tool:`, with `make check-pad-markers` standing in
(no marker was drawn in this build). Flat timing of that build holds every
port group inside its budget in all four instances
(`runs/flat_timing_7.rst`), and the hand-off made from it passes every part
of `make check-handoff` (`runs/handoff_3.rst`).

Release 1.1, which lowers the block's power at the same function, outline,
pins, clock, modes and budgets, is under way and not signed off. Four
builds were made from an empty build folder:

- `clean_build_4` (`b40fe48`, `runs/clean_build_4.rst`): the flow's `shift`
  session, the grant record and projection record gates, smaller clock
  tree clusters. 161.2 mW.
- `clean_build_6` (`1009c7e`, `runs/clean_build_6.rst`): the feature stage
  and depth word gates (`runs/feature_gates_1.rst`), the partition's
  outline held, a BUFx12 on `rst_n`, hold uncertainty on the partitions'
  clock pins, the tree builder's delay buffers taken out
  (`runs/clock_tree_2.rst`). Its top's ECO was killed for memory.
- `clean_build_7` (`0eae3fe`, `runs/clean_build_7.rst`): the same and the
  ECO's removal of spare hold buffers on the partition's worst paths.
  160.25 mW; mean top insertion 464 ps at SS, skew 148.8 ps, top setup
  +31.4 ps, partition setup +32.5 ps; both levels pass every check but
  `record` (power and wire length, which 1.1 moves; the top's `levels`
  follows the partition's verdict); flat timing misses three port groups.
- `clean_build_8` (`a2a5d87`, `runs/stage_check_1.rst`): the first build
  whose stages fail on a single unconstrained endpoint. Its sign-off
  verdicts, figures and own checks equal `clean_build_7`'s.

Against the 1.1 targets, power (155.8 mW), top insertion (400 ps), skew
(100 ps), top setup (+38.6 ps) and flat timing are still missed, so no
build is a release. The standard cells leak 0.19 mW in all, so a
threshold swap cannot close the power gap (`runs/clock_tree_2.rst`,
section 4). The power record of Release 1.0 is
`runs/power_breakdown_1.rst`. Every figure below is Release 1.0's.

## Targets and results

The targets of the specification and the figures measured are listed below.
Every figure comes from `clean_build_2` (`make signoff` at `5cbdc3a` from
an empty build folder, `runs/clean_build_2.rst`) unless the last column
names another run; `clean_build_3` (`make signoff` at `3a92897`,
`runs/clean_build_3.rst`) gave every one of them again, its sign-off
reports equal to `clean_build_2`'s. Every figure that rests on the typical-only SRAM views
is an estimate: timing, drop and power of both levels.

| Target | Specification | Result | Source |
|---|---|---|---|
| Clock, partition | 909 ps at SS, hold at FF | setup +30.8 ps, hold +3.1 ps (estimate); SIGNOFF PASS, 29 checks | sign-off, `clean_build_2` |
| Clock, top | 909 ps at SS, hold at FF | setup +38.6 ps, hold +2.7 ps, port skew 42.5 ps (limit 45.5), clock pin slew 50.7 ps at TT (limit 60) (estimate); SIGNOFF PASS, 30 checks, in `make signoff` and with `--release` | sign-off, `clean_build_3`, `release_2` |
| Flat timing, both levels | every port group within its budget | met in all four instances, both modes; setup +30.8 ps, hold +2.7 ps; smallest margin 1.4 ps (`scan_in*` hold, `u_sampler3`) (estimate) | `make flat-timing` at `c835d0a` on `clean_build_3`, `runs/flat_timing_7.rst`, `doc/budget_record.rst` section 7 |
| Modes | `func`, `shift` | both constrained; every sign-off timing item of both levels passes in both | sign-off, `clean_build_2` |
| I/O budgets | 410, 455, 500, 365 ps | in the SDC of both modes; sign-off `sdc` passes at both levels | sign-off, `clean_build_2` |
| Vt mix | SLVT at most 32% | partition 10.8%, top 12.1% | `make check-vt-mix-ocl_sampler`, `make check-vt-mix-ocl_lifter` |
| Partition utilization | 52% | 54.9% routed | sign-off, `clean_build_2` |
| Channels between partitions | at most 10 um | 9.9 um | floorplan check |
| Layers | partition M1 to M5, top M1 to M7, power M8/M9 | partition M2 to M5 used; top routed on M2 to M7 with 0 markers, mesh on M8 and M9; sign-off `routing` and `lvs` pass | sign-off, `clean_build_2` |
| Static IR drop | 0.8% partition, 2.2% top | partition 0.56%, top 2.09% at the assumed bump grid (estimate) | sign-off, `clean_build_2` |
| Power | none | partition 26.5 mW, block 164.2 mW on the workload (estimate) | sign-off, `clean_build_2` |
| DRC | clean GDS at sign-off | partition 0 (36 of 112 windows); top 0 (152 of 756 windows). M4.S.2 at the bars beside the bank signal pins stays listed as `tool:` with its stand-in (10 markers in `top_signoff_6`, none drawn in this run) | sign-off, `clean_build_2`, `runs/sampler_bars_1.rst` |
| Sustained rate | at least 1,500 voxels per 1,000 cycles | 1,819 | bench `test=workload` |
| Result latency | at most 12 cycles | 9 | bench `test=workload` |
| Tile load | at most 512 cycles | 512 | bench `test=workload` |
| Cells, partition | 16,600 planned (first estimate 23,000) | 16,637 synthesized, 18,334 routed | sign-off, `clean_build_2`, `runs/unit_sizes_1.rst` |
| Cells, top own | 37,200 planned (first estimate 17,000), 51,000 allowed in synthesis | 37,204 synthesized, 44,494 routed with the port buffers | sign-off, `clean_build_2`, `runs/unit_sizes_1.rst` |
| Bench, mutants, coverage | pass; 85% and 70% of mutants; 90% lines and branches | pass; top 100% and 100%, partition 93.3% and 80%; 100% lines, 100% branches | `make ci`, sign-off, `clean_build_2` |
| Equivalence, gate simulation | final netlist equal to synthesis and RTL | both levels pass | sign-off, `clean_build_2` |

`CHANNELS` is 4. At 4 the partition has 16,645 cells after its first synthesis;
6 would be nearest the first estimate of 23,000 but needs a macro wider than the
platform's 256 x 32 and a change to the locked limits, so it was not made
(`runs/sampler_place_1.rst`). The planned sizes are now the synthesized ones,
with the reason for each unit in specification section 14.4. The top's own
logic is more than twice its first estimate of 17,000: every unit is pipelined
for 909 ps (8,801 flops), the projection divides by the 24-bit depth in both
lanes over 11 stages (10,242 cells), the walker's running sums are 41 to 43 bits
wide to keep the projection exact (4,322), and the tile fold (4,813), which
keeps multipliers out of the projection, was added after the estimate. The
partition is smaller because it holds only what grows with `CHANNELS`, the 32
products of an INT8 feature and an 8-bit weight with their sums and the corner
crossbar, while addresses, corner selects and weights are formed once in the
top. Together the four partitions and the top come to about 103,800 cells
against the first estimate of 109,000.

The RTL is frozen from commit `df5e77f` (specification section 16). A later
RTL change names its reason in the commit message.

## What is closed and what is open

Closed:
- Stage constraint check (`runs/stage_check_1.rst`): from `a2a5d87` each
  stage of the flow fails on every warning of `check_setup`, one
  unconstrained endpoint as several, and on unclocked register pins,
  loops, generated clocks without a source and unread lines. Seen failing
  on a stage with exactly one unconstrained endpoint. `clean_build_8`
  carries it; the 16 stage reports of `clean_build_8` and of Release 1.0
  rebuilt at `3a92897` hold no warning, so no constraint and no layout
  changed.
- Clean build (`runs/clean_build_3.rst`): `make signoff` at `3a92897` from
  an empty build folder built both levels in 4 h 11 min and exited 0:
  partition SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks; every own
  check passed. `--release` on both levels of that build: SIGNOFF PASS
  (`runs/release_2.rst`).
- Hand-off (`runs/handoff_3.rst`): `make check-handoff` passes in all three
  parts. The handed-off `shift` SDC files had named a reference register
  0.9 to 2.9 ps from the sign-off session's, because `scan_en` was held
  while the constraints were read and OpenSTA then passes no rising edge
  through the clock gates; they are now written with the case analysis
  applied after the reading, `check-handoff-sdc` compares each file with the
  sign-off session's own record of the constraints (it fails on the old
  files), and the top's slack from the handed-off views equals sign-off's
  within 0.05 ps in both modes at SS, TT and FF (`doc/integration.rst`,
  section 11.1, says how to time `shift` in OpenSTA).
- Flat timing (`runs/flat_timing_7.rst`): every port group inside its
  budget in all four instances, setup +30.8 ps, hold +2.7 ps; the budget
  record's final section is `doc/budget_record.rst` section 7. The same
  reading fault had made flat timing's `shift` figures up to 4.1 ps more
  favourable; corrected in `c835d0a`.
- Clock slew of the top (grouped slew buffers, `runs/top_cts_2.rst`):
  worst clock pin slew 50.7 ps at TT, tree skew 145 ps. Partition leads
  counted from the partition's mean register arrival.
- Port buffers at the top: all 1,119 signal ports have a cell of their own.
- Partition bank bars: M4.W.3 and M4.AUX.3 clean; the bars grow on the side
  of their pin free of bank signal pins (`runs/sampler_bars_1.rst`).
- Own checks, each seen to fail once on a bad input (`runs/checks.rst`):
  scan shift, four-state, Vt mix, functional drivers, both floorplan checks,
  bump feed points, the M4.S.2 stand-in, flat timing, the hand-off checks.
- Specification, interface, design review record, reference model, the
  three Murphi models, the RTL of both levels and its self-checking bench,
  RTL freeze at `df5e77f`; the one rebudget of the partition (specification
  section 12) with its record.

Open:
- Release 1.1 is not signed off. Its best build, `clean_build_7`
  (`runs/clean_build_7.rst`), misses: block power 160.25 mW against 155.8
  mW; mean top insertion 464 ps at SS against 400 ps (`clean_build_4`:
  446); skew 148.8 ps against 100 ps; top setup +31.4 ps against 1.0's
  +38.6 ps (internal projection paths at the flow's repair margin of 20
  ps); flat timing, with `u_sampler3` `rst_n` setup 26.2 ps, `u_sampler3`
  `scan_in*` hold 6.0 ps and `u_sampler1` `feature_data*` setup 0.3 ps
  outside their budgets. The ECO makes the partitions' clocks up to 20.5 ps
  earlier to reach their leads, which moves the reset's arrival past its
  budget. The tree settings tried and their figures are in
  `runs/clock_tree_1.rst` and `runs/clock_tree_2.rst`: smaller tree buffers
  cost insertion, and no setting of the tree builder lowered the mean by
  more than 10 ps at the tree stage. The records in `runs/signoff.csv`
  keep Release 1.0's power and the partition's wire length until a
  release build renews them. No `--release` run or hand-off was made for
  1.1, and the integration notes keep
  Release 1.0's clock and power figures. `scripts/bank_pin_windows.tcl`
  and `.py` list the 100 windows of the top that hold a bank signal pin
  beside a bank supply pin, for those draws. Read on the default draw of
  `clean_build_7`'s top (152 windows), it placed 151 windows, 136 of them
  between x = 150 and 400 um, and none of the 100 target windows. The
  default and two `--seed` draws of `clean_build_8` took 7 of them
  (`runs/pad_markers_1.rst`).
- The top's ECO detailed route takes 25 to 40 min an attempt and stopped
  once in each of `clean_build_6` and `clean_build_7` on a pin without
  access point; with a second top routing beside it, it ran out of the
  machine's 48 GB (about 28 GB each).
- M4.S.2 at the top (`signoff/pending`, `tool:`): each partition bar lies on
  a bank supply pin, which the bank's abstract ends 24 nm from a signal pin
  at the same height, so the routed wire on that pin reads 36 nm from the
  bar in the top's run, which draws no bank pin inside a partition's GDS
  (10 markers in `top_signoff_6`). The default draw (152 of 756 windows)
  held no marker in `clean_build_2`, 3, 4, 7 and 8; the `--seed 1` and
  `--seed 2` draws of `clean_build_8`'s top read 43 and 54 markers, every
  one on a bank pin (`runs/pad_markers_1.rst`), so the row stays. `make
  check-pad-markers` stands in. No bar shape passes both levels' runs
  (`runs/sampler_bars_1.rst`).
- Smallest flat margins are small: `scan_in*` hold of `u_sampler3` 1.4 ps,
  of `u_sampler0` 2.6 ps, feature setup 2.3 ps, `rst_n` setup 2.6 ps, in
  both modes. The outer partitions' feed lines have no faster cell left, so
  their leads stay 11 and 17 ps short of the ECO's aim.
- A plain OpenSTA session with the kit's views and the `shift` SDC as
  written leaves the registers behind the clock gates untimed (3,430 of
  20,268 endpoints); the integration notes give the session that reads the
  signed-off figures. The flow's own stages read the same views in Release 1.0; from `b5d7b1d` they read copies without the gates' arc condition and repair hold in `shift` too (`runs/flow_shift_1.rst`).
- Six mutants of the partition's own draw survive in sign-off (four in the
  bank clock gates, two in lane 1's valid bits); sign-off refuses a bench
  that watches the gates (`bench/inside`), and `make check-gating` catches
  all six outside it (`runs/checks.rst`, section 7).
- 106 registers (`u_arbiter/grant_record0`) load only the scan chain in
  Release 1.0; the RTL of `76edda4` removes them, and no build of it is
  signed off yet.
- Mutant 17 of the top's draw (one bit of the partition's feature stage
  comparison stuck at 0) survives the locked bench; `make
  check-feature-delay`, which flips every bit of that comparison alone,
  catches it (`runs/feature_gates_1.rst`).
- The locked limits carry the first estimates' size ceilings (`cells`
  34,000 for the top, 46,000 for the partition); the top's 37,204 cells lie
  above its ceiling and within sign-off's bar of 1.5 times it.

## Release 1.0

Release 1.0 is the build of `clean_build_3`: `make signoff` at commit
`3a92897` from an empty build folder (exit 0, both levels SIGNOFF PASS,
every own check passed; rebuilt by `git checkout 3a92897` and then
`make signoff`), then `signoff run --release` once on each level of
that build (`runs/release_2.rst`: partition SIGNOFF PASS, 29 checks; top
SIGNOFF PASS, 30 checks, with the M4.S.2 `tool:` row in `signoff/pending`),
and `make handoff HANDOFF_RUN=clean_build_3` at `bcff12a`, whose flow,
constraints and RTL equal `3a92897`'s; the commits between change the
hand-off and flat timing scripts, records and documents. The hand-off
(`build/handoff/`, listed with checksums, run and commit in its `MANIFEST`)
holds the partition's LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS and
stand-alone SDC of both modes at each corner; the top's GDS, LEF, Liberty
at the three corners, netlist, SPEF and stand-alone SDC; and the budget
record. `make check-handoff` passes on it (`runs/handoff_3.rst`). Every open
item is listed above with its figure and cause.

## Use

The project needs the installed tools Yosys, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and the sign-off command `signoff`, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. The
Murphi models need Debian's `rumur` package.

| Command | Function |
|---|---|
| `make ci` | the test command: lock, design and bench of both levels, mutants and coverage of the top, the clock gating checks, the feature write delay check and its fault case, the partition through placement, early sign-off of both levels, floorplan check |
| `make signoff` | both levels from a clean checkout to GDS and views, a whole `signoff run` of each, and the project's own checks |
| `make views` | the views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) under `build/LEVEL/views/` |
| `make handoff HANDOFF_RUN=NAME` | the hand-off folder `build/handoff/` with stand-alone SDC files and its `MANIFEST` |
| `make check-handoff` | the hand-off against the sign-off runs, the budget record and the interface specification, and the top timed from the handed-off views alone |
| `make own-checks` | scan shift, four-state, Vt mix, functional drivers across the top's clock tree, floorplan, bump feed points and flat timing on the routed databases |
| `make model` | the three Murphi protocol models (outside CI); `make model_faults` runs the tile fold model's two fault cases, which must fail |
| `make place-ocl_sampler`, `make final-ocl_lifter` and so on | the flow by stage, one database a stage under `build/` |
| `make worst-paths LEVEL=ocl_sampler` | the three worst setup and hold paths of each mode and corner, read from the level's sign-off timing reports, in `build/LEVEL/reports/worst_paths.rst` |
| `make picture` | `doc/layout.png` from the routed top |
| `python3 model/ocl_model.py --help` | the reference model, workload and rate model |

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, number formats, memories, pipeline, floorplan, clocking, budgets |
| `doc/interface.rst` | ports, transfer rules, collisions and reset |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/model.rst`, `doc/models.rst` | reference model and rate; Murphi models |
| `doc/integration.rst` | integration notes: outline, pins, clock, budgets, reset, scan, supply, power, hand-off |
| `runs/` | run table and records |
