=====================
Leolark-OCL Flow Runs
=====================

1. Runs
=======

The runs below were made with the project's own flow (``make`` targets of
``mk/flow.mk``). Timing is at the SS corner with ideal clocks, 27 ps setup
uncertainty and 5% derates (10% on the typical-only SRAM views), so every
figure is an estimate until the clock tree is built and parasitics are
extracted. Hold, overflow and DRC count are not measured before routing.

The runs are listed in the following table.

=====================  ===========  ========  =======  ======  ========  ====  =====================
Run                    Stage        WNS (ps)  TNS      Hold    Overflow  DRC   Area
=====================  ===========  ========  =======  ======  ========  ====  =====================
sampler_place_1        place        +39.7     0        n/a     n/a       n/a   76.9 x 131 um, 53.0%
sampler_cts_1          cts          +20.3     0        +8.7    n/a       n/a   76.9 x 131 um, 56.7%
sampler_grt_1          grt          n/a       n/a      n/a     128       n/a   76.9 x 131 um, 54.6%
sampler_route_1        route        +21.5     0        +10.0   0         12    76.9 x 131 um, 54.7%
sampler_route_2        signoff      +35.0     0        +5.4    0         0     76.9 x 131 um, 55.0%
check_floorplan_fault  floorplan    n/a       n/a      n/a     n/a       n/a   76.9 x 131 um, 51.2%
top_place_1            place        +44.5     0        n/a     0         n/a   540 x 135 um, 41.5%
top_place_2            place        +20.6     0        -7.8    n/a       n/a   540 x 135 um, 37,749 cells
sampler_route_3        signoff      +39.4     0        +3.7    0         0     76.9 x 131 um, 55.0%
top_place_3            place        +57.9     0        +11.2   n/a       n/a   540 x 135 um, 37,762 cells
top_cts_1              cts          -11.6     -19.1    -2.8    n/a       n/a   540 x 135 um, 42,591 cells
top_grt_1              grt          -33.4     -48.7    -43.5   0         n/a   540 x 135 um, 43,221 cells
top_route_1            route        n/a       n/a      n/a     0         open  540 x 135 um, 43,221 cells
top_grt_2              grt          -34.1     -54.8    -2.7    0         n/a   540 x 135 um, 42,865 cells
top_route_2            route        n/a       n/a      n/a     0         1695  540 x 135 um, 42,865 cells
top_signoff_1          signoff      -78.0     -136.8   -0.1    0         1695  540 x 135 um, 42,865 cells
top_route_3            route        -60.9     -138.6   +9.9    0         0     540 x 135 um, 43,218 cells
top_signoff_2          signoff      -47.3     -102.0   -0.1    0         1064  540 x 135 um, 43,218 cells
top_route_4            grt          -56.0     -128.8   +8.7    0         n/a   540 x 135 um, 43,245 cells
sampler_route_4        signoff      +17.1     0        +3.3    0         0     76.9 x 131 um, 55.3%
top_route_5            grt          +20.1     0        +9.8    0         n/a   540 x 135 um, 44,506 cells
top_signoff_3          signoff      +20.1     0        -10.0   0         52    540 x 135 um, 44,506 cells
sampler_route_5        signoff      +30.8     0        +3.6    0         0     76.9 x 131 um, 54.9%
top_route_6            grt          +13.3     0        +7.2    0         n/a   540 x 135 um, 44,143 cells
top_signoff_4          signoff      +34.5     0        -0.5    0         52    540 x 135 um, 44,143 cells
top_eco_1              eco          +34.5     0        +1.0    0         n/a   540 x 135 um, 44,143 cells
top_signoff_5          signoff      +34.5     0        +1.0    0         52    540 x 135 um, 44,143 cells
clean_build_1          signoff      +34.5     0        +1.0    0         52    540 x 135 um, 44,143 cells
top_grt_3              grt          +4.3      0        +9.4    0         n/a   540 x 135 um, 44,979 cells
handoff_1              handoff      +34.5     0        +1.0    n/a       n/a   540 x 135 um, 44,143 cells
sampler_route_6        signoff      +30.8     0        +3.6    0         6     76.9 x 131 um, 54.9%
top_grt_4              grt          -22.1     -22.1    +10.0   0         n/a   540 x 135 um, 44,730 cells
top_grt_5              grt          +21.3     0        +9.5    0         n/a   540 x 135 um, 46,312 cells
top_grt_6              grt          +16.1     0        +10.0   0         n/a   540 x 135 um, 44,557 cells
sampler_route_7        signoff      +30.8     0        +3.2    0         0     76.9 x 131 um, 54.9%
top_grt_7              grt          +15.4     0        +9.7    0         n/a   540 x 135 um, 44,550 cells
top_route_7            eco          +30.7     0        +2.7    0         0     540 x 135 um, 44,550 cells
top_signoff_6          signoff      +30.7     0        +2.7    0         10    540 x 135 um, 44,550 cells
sampler_bars_1         drc          n/a       n/a      n/a     n/a       0     76.9 x 131 um, 54.9%
top_cts_2              cts          -8.0      -25.4    -2.3    n/a       n/a   540 x 135 um, 44,224 cells
clean_build_2          signoff      +38.6     0        +2.7    0         0     540 x 135 um, 44,494 cells
top_signoff_7          signoff      +38.6     0        +2.7    0         0         540 x 135 um, 44,494 cells
handoff_2              handoff      +38.6     0        +2.7    n/a       n/a   540 x 135 um, 44,494 cells
release_1              signoff      +38.6     0        +2.7    0         0         540 x 135 um, 44,494 cells
clean_build_3          signoff      +38.6     0        +2.7    0         0     540 x 135 um, 44,494 cells
handoff_3              handoff      +38.6     0        +2.7    n/a       n/a   540 x 135 um, 44,494 cells
release_2              signoff      +38.6     0        +2.7    0         0     540 x 135 um, 44,494 cells
power_breakdown_1      power        n/a       n/a      n/a     n/a       n/a   164.2 mW, clean_build_3
flow_shift_1           cts          n/a       n/a      n/a     n/a       n/a   20,268 shift endpoints
clock_tree_1           cts          +1.9      0        -2.4    n/a       n/a   540 x 135 um, 42,657 cells
clean_build_4          signoff      +32.8     0        +2.6    0         0     540 x 135 um, 43,171 cells
clock_tree_2           cts          n/a       n/a      n/a     n/a       n/a   540 x 135 um, clean_build_5
feature_gates_1        signoff      +32.3     0        +5.3    0         0     77.3 x 131 um, 25.94 mW
clean_build_6          signoff      +28.9     0        +3.1    0         0     76.9 x 131 um, 26.03 mW
clean_build_7          signoff      +31.4     0        +2.9    0         0     540 x 135 um, 160.25 mW
stage_check_1          all stages   n/a       n/a      n/a     n/a       n/a   16 reports of 2 builds
clean_build_8          signoff      +31.4     0        +2.9    0         0     540 x 135 um, 160.25 mW
pad_markers_1          drc          n/a       n/a      n/a     n/a       97    2 seed draws, clean_build_8
=====================  ===========  ========  =======  ======  ========  ====  =====================

The top (``ocl_lifter``) was first synthesized with the partitions as black
boxes. Its own logic came to 58,486 cells against a plan of 17,000, of which
the projection took 24,867, the weight unit 14,818, the walker 7,561 and the
sample queue 5,037. After the projection, the walker and the weight unit were
reduced it came to 37,030 cells and was placed in ``top_place_1``. Its area
there is the share of the free rows of the centre and the channels, since the
partitions and depth banks fill most of the core. Its overflow comes from a
global route of the placed database.

From the clock tree on, timing is taken at SS for setup and at SS and FF
for hold, with propagated clocks. The tree and global route figures rest on
estimated parasitics. The hold column gives the worst hold slack after the
stage's own repair. The figures of ``sampler_route_2`` are sign-off's own, on
extracted parasitics, and its DRC column counts the router's markers and the
deck's judged markers.

The records of the runs that decided something are ``sampler_place_1.rst``,
``check_floorplan_fault.rst``, ``sampler_cts_1.rst``, ``sampler_grt_1.rst``,
``sampler_route_1.rst``, ``sampler_route_2.rst``, ``sampler_signoff_1.rst``,
``top_place_1.rst``, ``top_place_2.rst``, ``sampler_route_3.rst``,
``top_place_3.rst``, ``top_cts_1.rst`` (with ``top_grt_1``),
``top_route_1.rst``, ``top_grt_2.rst``, ``top_route_2.rst``,
``top_signoff_1.rst``, ``top_route_3.rst`` and ``top_signoff_2.rst``. The
timing of ``top_route_3`` in the table is its global route's; that of
``top_signoff_2`` is sign-off's on the routed top without ECO; its DRC
column counts the deck's markers (the router left none), and that of
``top_signoff_1`` the router's, since its deck ran on a GDS with two
partitions out of place. ``top_route_4`` is the top rebuilt by ``make`` from
synthesis at ``f4b8442``, with the corrected re-stitch and the smaller supply
stacks; its row gives its global route, where setup misses only on three
partition resets and the next endpoint keeps +6.9 ps. Its detailed route was stopped
unfinished for the rebudget below. ``sampler_route_4`` is the partition built
again on the budgets of the one rebudget (``sampler_route_4.rst``), with
sign-off's own figures; ``top_route_5`` is the top built again on its views
from synthesis, with the port-register lead of the clock balance and the
5.4 um mesh, and its row gives its global route; its detailed route ended
with no marker and its ECO stopped (``top_route_5.rst``).
``top_signoff_3`` is sign-off's run on that routed top without ECO
(``top_signoff_3.rst``), its DRC column the deck's judged markers. The figures of ``top_signoff_1`` are sign-off's own on
a top without ECO, whose 384 clock feed and balance nets had no parasitics. The top's hold column in
``top_place_2`` is the ideal-clock figure before any hold repair.
``sampler_route_5`` is the partition built again from synthesis with its
clock nets from M4, with sign-off's own figures (SIGNOFF PASS,
``sampler_route_5.rst``); ``top_route_6`` is the top built again on its
views with the partitions and port registers balanced against the measured
register mean, and its row gives its global route (``top_route_6.rst``);
``top_signoff_4`` is sign-off's run on that routed top without ECO
(``top_signoff_4.rst``), its DRC column the deck's judged markers.
``top_eco_1`` is the top's ECO stage on that routed top, five swaps between
LVT and SLVT twins and no new route, with the stage's own figures on the
extracted parasitics (``top_eco_1.rst``); ``top_signoff_5`` is sign-off's
run on the top after that ECO, made by ``make signoff``
(``top_signoff_5.rst``), its DRC column the deck's judged markers.
The flat timing of ``top_route_5``, ``top_route_6`` and ``top_eco_1`` is
recorded in ``flat_timing_2.rst``, ``flat_timing_3.rst`` and
``flat_timing_4.rst``, generated by ``scripts/flat_summary.py``.
``clean_build_1`` is ``make signoff`` at ``6ed90cc`` from an empty build
folder, whose stages and sign-off figures repeat those of ``top_route_6``,
``top_eco_1`` and ``top_signoff_5`` (``clean_build_1.rst``).
The run of the tile fold model, outside the flow, is recorded in
``model_tile_fold_1.rst``, and its reset with bench case T9 in
``model_tile_fold_2.rst``. The cell counts by unit that correct the
planned sizes are recorded in ``unit_sizes_1.rst``.
``top_grt_3`` gives the top rows beside the partitions' long edges for
the buffers of the ports wired to partition pins; judged at global route,
it routed to 185 markers and was taken back out (``top_grt_3.rst``).
``handoff_1`` made the hand-off folder from the build of ``clean_build_1``
and read it back; its row gives the top's slack in ``func`` from the
handed-off views alone, which equals sign-off's (``handoff_1.rst``).
``sampler_route_6`` adds M4 shapes over the partition's bank supply pins
(``sampler_route_6.rst``), and ``top_grt_4`` to ``top_grt_6`` bring back the
rows beside the partitions with the core one row further in
(``top_grt_4.rst``).
``sampler_route_7`` covers each bank supply pin under a via with one M4 bar
and ends in SIGNOFF PASS (``sampler_route_7.rst``, worst paths in
``sampler_route_7_worst_paths.rst``). ``top_grt_7`` judges the band rows'
grid by a drop estimate and completes it (``top_grt_7.rst``).
``top_route_7`` routes that top in detail with no marker and closes it by
swaps in its ECO stage, with each partition's feed shift derived from its
measured lead (``top_route_7.rst``).
``top_signoff_6`` is the top's whole sign-off run inside ``make signoff`` at
``a48cdb7``: SIGNOFF FAIL, with the failures listed in the README.
``sampler_bars_1`` tries three shapes of the partition's bank bars against
the top's M4.S.2 markers with the partition's own DRC (``sampler_bars_1.rst``);
its DRC column is that of the bars kept. ``top_cts_2`` builds the top's tree
on ``top_route_7``'s placement with grouped slew buffers and the partition
leads counted from the partition's mean register arrival (``top_cts_2.rst``).
``clean_build_2`` is ``make signoff`` at ``5cbdc3a`` from an empty build
folder (``clean_build_2.rst``, worst paths in
``clean_build_2_worst_paths_sampler.rst`` and
``clean_build_2_worst_paths_lifter.rst``, flat timing in
``flat_timing_6.rst``); ``top_signoff_7`` is the top's whole sign-off run
again on that build once its wire length was recorded, ``handoff_2`` the
hand-off made from it (``handoff_2.rst``) and ``release_1`` the
``--release`` runs of both levels on it (``release_1.rst``).
``clean_build_3`` is ``make signoff`` at ``3a92897`` from an empty build
folder, exit status 0, SIGNOFF PASS on both levels and every own check
passed (``clean_build_3.rst``); flat timing was run again on it at
``c835d0a`` (``flat_timing_7.rst``), ``handoff_3`` is its hand-off with the
corrected ``shift`` constraints and checks (``handoff_3.rst``) and
``release_2`` the ``--release`` runs of both levels on it
(``release_2.rst``). ``power_breakdown_1`` splits its sign-off power by
unit, kind and clock gate (``power_breakdown_1.rst``). ``flow_shift_1`` counts the endpoints of the
flow's ``shift`` session (``flow_shift_1.rst``), and ``clock_tree_1`` tries
tree settings of both levels on ``clean_build_3``'s placement
(``clock_tree_1.rst``). ``clean_build_4`` is ``make signoff`` at
``b40fe48`` from an empty build folder with those changes: 161.2 mW, not a
release (``clean_build_4.rst``). ``clock_tree_2`` tries further tree settings on the placement
of ``clean_build_5`` (``make signoff`` at ``8a74c13``, stopped after its
placement and tree stage) and measures the cells' leakage
(``clock_tree_2.rst``); ``feature_gates_1`` checks the feature stage gates
and builds the partition alone with them (``feature_gates_1.rst``).
``clean_build_6`` (``1009c7e``) was stopped in the top's ECO, and its row
gives the partition's sign-off (``clean_build_6.rst``). ``clean_build_7``
(``0eae3fe``) is the third build of Release 1.1: 160.25 mW, not a release
(``clean_build_7.rst``). ``stage_check_1`` shows the stage constraint check
failing on one unconstrained endpoint and reads the stage reports of
``clean_build_8`` (``make signoff`` at ``a2a5d87``, the first build with that
check, whose figures equal ``clean_build_7``'s) and of Release 1.0 rebuilt at
``3a92897`` to its final stage (``stage_check_1.rst``). ``pad_markers_1``
draws other DRC windows of ``clean_build_8``'s top: 43 and 54 M4.S.2 markers,
all on bank pins (``pad_markers_1.rst``).
