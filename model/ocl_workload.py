# ============================================================================
# ocl_workload.py : three-camera workload of the sustained-rate goal
# ============================================================================

import math
import os

import ocl_model as model

VOXEL_SIZE     = 0.5
GRID           = (64, 64, 8)
CAMERA_CENTRE  = (16.0, 16.0, 1.5)
CAMERA_YAWS    = (-60.0, 0.0, 60.0)
IMAGE_WIDTH    = 127
IMAGE_HEIGHT   = 31
FIELD_OF_VIEW  = 70.0
TILE_ORIGINS   = ((0, 0), (63, 0), (0, 15), (63, 15))
DEPTH_OFFSET   = 1.0
DEPTH_SCALE    = 1.0
WEIGHT_SHIFT   = 0

FOCAL          = (IMAGE_WIDTH / 2) / math.tan(math.radians(FIELD_OF_VIEW / 2))
CENTRE_X       = (IMAGE_WIDTH - 1) / 2
CENTRE_Y       = (IMAGE_HEIGHT - 1) / 2
NEAR_DEPTH     = DEPTH_OFFSET
FAR_DEPTH      = DEPTH_OFFSET + (model.BINS - 1) / DEPTH_SCALE


def quantize(value, fraction_bits):
    return math.floor(value * (1 << fraction_bits) + 0.5)


# ----------------------------------------------------------------------------
# Camera geometry
# ----------------------------------------------------------------------------

def camera_axes(yaw):
    angle = math.radians(yaw)
    forward = (math.cos(angle), math.sin(angle), 0.0)
    right = (math.sin(angle), -math.cos(angle), 0.0)
    down = (0.0, 0.0, -1.0)
    return right, down, forward


def dot(first, second):
    return sum(a * b for a, b in zip(first, second))


def camera_matrix(yaw):
    """Rows map voxel index (i, j, k, 1) to homogeneous pixel coordinates."""
    right, down, forward = camera_axes(yaw)
    rows = [
        [FOCAL * r + CENTRE_X * f for r, f in zip(right, forward)],
        [FOCAL * d + CENTRE_Y * f for d, f in zip(down, forward)],
        list(forward),
    ]
    half = VOXEL_SIZE / 2
    matrix = []
    for row in rows:
        offset = sum(row[axis] * (half - CAMERA_CENTRE[axis]) for axis in range(3))
        matrix.append([row[axis] * VOXEL_SIZE for axis in range(3)] + [offset])
    return [[quantize(value, 16) for value in row] for row in matrix]


def frustum_box(yaw, origin_x, origin_y):
    """Grid-clipped bounding box of the voxel centres in a tile's frustum."""
    right, down, forward = camera_axes(yaw)
    corners = []
    for x in (origin_x, origin_x + model.TILE_STEP_X):
        for y in (origin_y, origin_y + model.TILE_STEP_Y):
            for depth in (NEAR_DEPTH, FAR_DEPTH):
                across = (x - CENTRE_X) / FOCAL * depth
                below = (y - CENTRE_Y) / FOCAL * depth
                corners.append([CAMERA_CENTRE[axis] + across * right[axis]
                                + below * down[axis] + depth * forward[axis]
                                for axis in range(3)])
    box = []
    for axis in range(3):
        low = min(corner[axis] for corner in corners) / VOXEL_SIZE - 0.5
        high = max(corner[axis] for corner in corners) / VOXEL_SIZE - 0.5
        box.append(max(0, math.ceil(low)))
        box.append(min(GRID[axis] - 1, math.floor(high)))
    return box


def tile_configs():
    tiles = []
    for camera, yaw in enumerate(CAMERA_YAWS):
        matrix = camera_matrix(yaw)
        for origin_x, origin_y in TILE_ORIGINS:
            config = model.Config(matrix=[list(row) for row in matrix])
            (config.i_min, config.i_max, config.j_min, config.j_max,
             config.k_min, config.k_max) = frustum_box(yaw, origin_x, origin_y)
            config.origin_x = origin_x
            config.origin_y = origin_y
            config.depth_offset = quantize(DEPTH_OFFSET, 16)
            config.depth_scale = quantize(DEPTH_SCALE, 12)
            config.weight_shift = WEIGHT_SHIFT
            tiles.append((camera, config))
    return tiles


def workload_packets():
    """Packets of every tile in send order, one list a tile."""
    staging = model.Config()
    return [model.tile_packets(staging, config) for _, config in tile_configs()]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_tile(config):
    """Walk a tile, check the number ranges and count walked and kept voxels."""
    walked = 0
    kept = 0
    for slot in model.walk(config):
        if slot is None:
            break
        for voxel in slot:
            if voxel is None:
                continue
            walked += 1
            p = model.project(config, voxel)
            assert p[2] < model.DEPTH_LIMIT, f"depth out of range at {voxel}"
            assert all(-(1 << 41) <= value < (1 << 41) for value in p), f"p overflows 42 bits at {voxel}"
            if model.classify(config, voxel)[1] is not None:
                kept += 1
    return walked, kept


def check_cover(tiles):
    """Every voxel of the grid is kept by at most one tile of a camera, inside its box."""
    outside = 0
    doubled = 0
    for camera in range(len(CAMERA_YAWS)):
        configs = [config for owner, config in tiles if owner == camera]
        for k in range(GRID[2]):
            for j in range(GRID[1]):
                for i in range(GRID[0]):
                    owners = [config for config in configs
                              if model.classify(config, (i, j, k))[1] is not None]
                    doubled += len(owners) > 1
                    for config in owners:
                        inside = (config.i_min <= i <= config.i_max
                                  and config.j_min <= j <= config.j_max
                                  and config.k_min <= k <= config.k_max)
                        outside += not inside
    return outside, doubled


# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

def command(arguments):
    tiles = tile_configs()
    packets = workload_packets()

    print(f"focal length {FOCAL:.3f} pixels, camera at {CAMERA_CENTRE} m")
    for camera, yaw in enumerate(CAMERA_YAWS):
        print(f"camera {camera} yaw {yaw:+.0f}: matrix {camera_matrix(yaw)}")

    print("tile camera origin    box (i, j, k)                walked   kept  packets")
    total_walked = 0
    total_kept = 0
    for number, ((camera, config), tile) in enumerate(zip(tiles, packets)):
        walked, kept = check_tile(config)
        total_walked += walked
        total_kept += kept
        box = (f"{config.i_min:2d}..{config.i_max:2d} {config.j_min:2d}..{config.j_max:2d} "
               f"{config.k_min}..{config.k_max}")
        print(f"{number:4d} {camera:6d} ({config.origin_x:2d},{config.origin_y:2d})  "
              f"{box:28s} {walked:7d} {kept:6d} {len(tile):8d}")
    print(f"total {total_walked} walked, {total_kept} kept")

    outside, doubled = check_cover(tiles)
    print(f"kept voxels outside their tile box: {outside}, kept by two tiles of one camera: {doubled}")
    if outside or doubled:
        raise SystemExit("workload check failed")

    lines = [f"{packet_type:01x}{word:032x}" for tile in packets for packet_type, word in tile]
    model.write_hex(os.path.join(arguments.output, "workload_config.hex"),
                    "model/ocl_model.py workload: {type[3:0], word A[127:0]} in send order", lines)
    model.write_hex(os.path.join(arguments.output, "workload_counts.hex"),
                    "model/ocl_model.py workload: number of configuration packets", [f"{len(lines):08x}"])
    print(f"{len(lines)} packets written")
