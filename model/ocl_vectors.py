# ============================================================================
# ocl_vectors.py : directed beats and expected requests for the testbench
# ============================================================================

import os
import random

import ocl_model as model
from ocl_workload import quantize

SEED = 20411


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

def pixel_matrix(depth_row, column_row, row_row):
    """Matrix with x = column / depth and y = row / depth, all rows linear in (i, j, k, 1)."""
    return [[quantize(value, 16) for value in row]
            for row in (column_row, row_row, depth_row)]


def near_tile():
    # Bins are 0.125 m apart and the depth steps 0.37 m along i, while the
    # pixel hardly moves in row j = 0, so neighbouring samples there share
    # bank reads but straddle a bin edge.
    depth = [0.37, 0.13, 0.29, 3.0]
    column = [4.0 * d + extra for d, extra in zip(depth, [0.45, 55.0, 6.0, 2.0])]
    row = [0.25, 0.6, 55.0, -1.0]
    config = model.Config(matrix=pixel_matrix(depth, column, row))
    config.i_min, config.i_max = 0, 9
    config.j_min, config.j_max = 0, 4
    config.k_min, config.k_max = 0, 1
    config.origin_x, config.origin_y = 0, 0
    config.depth_offset = quantize(3.1, 16)
    config.depth_scale = quantize(8.0, 12)
    config.weight_shift = 0
    return config


def far_tile():
    # Bins are 16 m apart, so voxels beyond 256 m pass the bin rule and are
    # dropped by the depth range alone.
    depth = [4.0, 2.0, 25.0, 200.0]
    column = [64.0 * d + extra for d, extra in zip(depth, [700.0, 4000.0, 0.0, -300.0])]
    row = [15.0 * d + extra for d, extra in zip(depth, [60.0, 900.0, 100.0, -250.0])]
    config = model.Config(matrix=pixel_matrix(depth, column, row))
    config.i_min, config.i_max = 1, 7
    config.j_min, config.j_max = 0, 3
    config.k_min, config.k_max = 0, 2
    config.origin_x, config.origin_y = 63, 15
    config.depth_offset = 0
    config.depth_scale = quantize(1.0 / 16, 12)
    config.weight_shift = 3
    return config


def random_pixel(generator):
    features = [generator.randint(-128, 127) for _ in range(model.CHANNELS_TOTAL)]
    depths = [generator.randint(0, 15) for _ in range(model.BINS)]
    return features, depths


def tile_beats(generator):
    return [(0, model.pixel_beat(random_pixel(generator), random_pixel(generator)))
            for _ in range(model.BEATS_PER_TILE)]


def stream(seed):
    generator = random.Random(seed)
    staging = model.Config()
    beats = []
    for number, config in enumerate((near_tile(), far_tile())):
        if number:
            beats.append((1, model.config_beat(7, 0x5a5a)))
        for packet_type, word in model.tile_packets(staging, config):
            beats.append((1, model.config_beat(packet_type, word)))
        beats.extend(tile_beats(generator))
    return beats


# ----------------------------------------------------------------------------
# Coverage of the stream
# ----------------------------------------------------------------------------

def drop_counts(config):
    counts = {}
    for slot in model.walk(config):
        if slot is None:
            break
        for voxel in slot:
            if voxel is not None:
                rule = model.classify(config, voxel)[0] or "kept"
                counts[rule] = counts.get(rule, 0) + 1
    return counts


def mergeable(first, second):
    """Both samples can issue together and share at least one bank read."""
    reads = dict(zip(first.corner_banks(), first.corner_addresses()))
    shared = 0
    for bank, address in zip(second.corner_banks(), second.corner_addresses()):
        if bank in reads:
            if reads[bank] != address:
                return False
            shared += 1
    return shared > 0


def straddling_pairs(requests):
    """Neighbouring requests that share a bank read but need different bins."""
    pairs = 0
    for first, second in zip(requests, requests[1:]):
        pairs += mergeable(first.sample, second.sample) and first.sample.bin != second.sample.bin
    return pairs


# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

def command(arguments):
    beats = stream(arguments.seed)
    lifter = model.Lifter()
    requests = []
    for load_config, load_data in beats:
        requests.extend(lifter.accept(load_config, load_data))

    for name, config in (("near", near_tile()), ("far", far_tile())):
        print(f"{name} tile: weight_shift {config.weight_shift}, {drop_counts(config)}")
    weights = [weight for request in requests for weight in request.weights]
    results = [value for request in requests for value in request.results]
    print(f"{len(beats)} beats, {len(requests)} requests")
    print(f"merged pairs across a bin edge: {straddling_pairs(requests)}")
    print(f"weights at 255: {weights.count(255)} of {len(weights)}")
    print(f"results saturated: {sum(abs(value) >= 32767 for value in results)} of {len(results)}")

    title = f"model/ocl_model.py vectors --seed {arguments.seed}"
    model.write_hex(os.path.join(arguments.output, "model_beats.hex"),
                    f"{title}: {{3'b000, load_config, load_data[511:0]}}",
                    [model.beat_line(load_config, load_data) for load_config, load_data in beats])
    model.write_hex(os.path.join(arguments.output, "model_expect.hex"),
                    f"{title}: {{voxel[19:0], result[255:0]}} in request order",
                    [request.line() for request in requests])
    model.write_hex(os.path.join(arguments.output, "model_counts.hex"),
                    f"{title}: beats, then expected requests",
                    [f"{len(beats):08x}", f"{len(requests):08x}"])
