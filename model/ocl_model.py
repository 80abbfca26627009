#!/usr/bin/env python3
# ============================================================================
# ocl_model.py : bit-exact reference model of the feature lifter
# ============================================================================

import argparse
import os
import sys
from dataclasses import dataclass, field

CHANNELS_TOTAL   = 16
BINS             = 32
TILE_WIDTH       = 64
TILE_HEIGHT      = 16
TILE_STEP_X      = 63
TILE_STEP_Y      = 15
BEATS_PER_TILE   = 512
BANKS            = 8
RESULT_LATENCY   = 9
TILE_GAP         = 10

PACKET_NONE      = 0
PACKET_BOX       = 4
PACKET_BINS      = 5
PACKET_ORIGIN    = 6
PACKET_MATRIX    = (1, 2, 3)

MASK32           = (1 << 32) - 1
MASK128          = (1 << 128) - 1
DEPTH_LIMIT      = 1 << 24
Z_LIMIT          = (BINS - 1) * 16


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Configuration and packets
# ----------------------------------------------------------------------------

@dataclass
class Config:
    matrix:       list = field(default_factory=lambda: [[0] * 4 for _ in range(3)])
    i_min:        int  = 0
    i_max:        int  = 0
    j_min:        int  = 0
    j_max:        int  = 0
    k_min:        int  = 0
    k_max:        int  = 0
    origin_x:     int  = 0
    origin_y:     int  = 0
    depth_offset: int  = 0
    depth_scale:  int  = 0
    weight_shift: int  = 0

    def copy(self):
        duplicate = Config(**self.__dict__)
        duplicate.matrix = [list(row) for row in self.matrix]
        return duplicate

    def box(self):
        return (self.i_min, self.i_max, self.j_min, self.j_max, self.k_min, self.k_max)

    def box_voxels(self):
        count = 1
        for low, high in ((self.i_min, self.i_max), (self.j_min, self.j_max), (self.k_min, self.k_max)):
            count *= max(0, high - low + 1)
        return count


def matrix_word(row):
    word = 0
    for column, value in enumerate(row):
        word |= (value & MASK32) << (32 * column)
    return word


def box_word(config):
    return (config.i_min & 0xff) | (config.i_max & 0xff) << 8 \
        | (config.j_min & 0xff) << 16 | (config.j_max & 0xff) << 24 \
        | (config.k_min & 0xf) << 32 | (config.k_max & 0xf) << 36


def bins_word(config):
    return (config.depth_offset & 0xffffff) | (config.depth_scale & 0xffff) << 24 \
        | (config.weight_shift & 0x3) << 40


def origin_word(origin_x, origin_y):
    return (origin_x & 0xfff) | (origin_y & 0xfff) << 16


def apply_packet(staging, packet_type, word):
    packet_type &= 0x7
    if packet_type in PACKET_MATRIX:
        row = packet_type - 1
        staging.matrix[row] = [signed(word >> (32 * column), 32) for column in range(4)]
    elif packet_type == PACKET_BOX:
        staging.i_min = word & 0xff
        staging.i_max = (word >> 8) & 0xff
        staging.j_min = (word >> 16) & 0xff
        staging.j_max = (word >> 24) & 0xff
        staging.k_min = (word >> 32) & 0xf
        staging.k_max = (word >> 36) & 0xf
    elif packet_type == PACKET_BINS:
        staging.depth_offset = word & 0xffffff
        staging.depth_scale = (word >> 24) & 0xffff
        staging.weight_shift = (word >> 40) & 0x3
    elif packet_type == PACKET_ORIGIN:
        staging.origin_x = word & 0xfff
        staging.origin_y = (word >> 16) & 0xfff


def tile_packets(staging, target):
    """Packets that move the staging set to target, then its tile origin."""
    packets = []
    for row in range(3):
        if staging.matrix[row] != target.matrix[row]:
            packets.append((PACKET_MATRIX[row], matrix_word(target.matrix[row])))
    if staging.box() != target.box():
        packets.append((PACKET_BOX, box_word(target)))
    if bins_word(staging) != bins_word(target):
        packets.append((PACKET_BINS, bins_word(target)))
    packets.append((PACKET_ORIGIN, origin_word(target.origin_x, target.origin_y)))
    for packet_type, word in packets:
        apply_packet(staging, packet_type, word)
    return packets


# ----------------------------------------------------------------------------
# Load beats
# ----------------------------------------------------------------------------

def config_beat(packet_type, word):
    return (packet_type & 0x7) << 384 | (word & MASK128) << 128


def pixel_field(features, depths):
    value = 0
    for channel, feature in enumerate(features):
        value |= (feature & 0xff) << (8 * channel)
    for depth_bin, code in enumerate(depths):
        value |= (code & 0xf) << (128 + 4 * depth_bin)
    return value


def pixel_beat(pixel0, pixel1):
    return pixel_field(*pixel0) | pixel_field(*pixel1) << 256


def beat_packet(load_data):
    return (load_data >> 384) & 0x7, (load_data >> 128) & MASK128


def beat_pixels(load_data):
    return load_data & ((1 << 256) - 1), load_data >> 256


def beat_line(load_config, load_data):
    return f"{(load_config & 1) << 512 | load_data:0129x}"


# ----------------------------------------------------------------------------
# Walk and projection
# ----------------------------------------------------------------------------

def walk(config):
    """Slots of a tile in walk order: voxel pairs, then None for the mark."""
    for k in range(config.k_min, config.k_max + 1):
        for j in range(config.j_min, config.j_max + 1):
            for i in range(config.i_min, config.i_max + 1, 2):
                lane1 = (i + 1, j, k) if i + 1 <= config.i_max else None
                yield ((i, j, k), lane1)
    yield None


def project(config, voxel):
    i, j, k = voxel
    return tuple(row[0] * i + row[1] * j + row[2] * k + row[3] for row in config.matrix)


def voxel_index(voxel):
    i, j, k = voxel
    return k << 16 | j << 8 | i


def pixel_bank(x, y):
    return (y & 1) << 2 | (x & 3)


def pixel_address(buffer, x, y):
    return (buffer & 1) << 7 | ((y >> 1) & 7) << 4 | ((x >> 2) & 15)


@dataclass(frozen=True)
class Sample:
    voxel:        tuple
    buffer:       int
    p:            tuple
    u:            int
    v:            int
    z:            int
    weight_shift: int

    @property
    def xb(self):
        return self.u >> 6

    @property
    def fx(self):
        return self.u & 63

    @property
    def yb(self):
        return self.v >> 6

    @property
    def fy(self):
        return self.v & 63

    @property
    def bin(self):
        return self.z >> 4

    @property
    def fz(self):
        return self.z & 15

    @property
    def bank(self):
        return pixel_bank(self.xb, self.yb)

    def corner_pixels(self):
        return [(self.xb + (corner & 1), self.yb + (corner >> 1)) for corner in range(4)]

    def corner_banks(self):
        return [pixel_bank(x, y) for x, y in self.corner_pixels()]

    def corner_addresses(self):
        return [pixel_address(self.buffer, x, y) for x, y in self.corner_pixels()]

    def record(self):
        value = voxel_index(self.voxel) | self.buffer << 20 | self.bank << 21
        for corner, address in enumerate(self.corner_addresses()):
            value |= address << (24 + 8 * corner)
        value |= self.fx << 56 | self.fy << 62 | self.bin << 68 | self.fz << 73
        return value | self.weight_shift << 77


def classify(config, voxel, buffer=0):
    """Return (None, sample) for a kept voxel, else (rule, None)."""
    p = project(config, voxel)
    depth = p[2]
    if not 0 < depth < DEPTH_LIMIT:
        return "depth", None

    q_x = p[0] - config.origin_x * depth
    q_y = p[1] - config.origin_y * depth
    if not 0 <= q_x < TILE_STEP_X * depth:
        return "column", None
    if not 0 <= q_y < TILE_STEP_Y * depth:
        return "row", None

    z = ((depth - config.depth_offset) * config.depth_scale) >> 24
    if not 0 <= z < Z_LIMIT:
        return "bin", None

    u = (64 * q_x) // depth
    v = (64 * q_y) // depth
    return None, Sample(voxel, buffer, p, u, v, z, config.weight_shift)


# ----------------------------------------------------------------------------
# Weights and sums
# ----------------------------------------------------------------------------

def corner_weights(sample, depth_codes):
    """depth_codes[c] holds the 32 depth codes of corner c."""
    shift = sample.weight_shift
    across = (64 - sample.fx, sample.fx)
    down = (64 - sample.fy, sample.fy)
    weights = []
    for corner in range(4):
        bilinear = across[corner & 1] * down[corner >> 1]
        codes = depth_codes[corner]
        depth = codes[sample.bin] * (16 - sample.fz) + codes[sample.bin + 1] * sample.fz
        weight = (bilinear * depth + (1 << (11 - shift))) >> (12 - shift)
        weights.append(min(255, weight))
    return weights


def weighted_sums(features, weights):
    """features[c][ch] is the signed feature of corner c."""
    results = []
    for channel in range(CHANNELS_TOTAL):
        total = sum(features[corner][channel] * weights[corner] for corner in range(4))
        results.append(saturate(total, -32768, 32767))
    return results


def result_word(results):
    word = 0
    for channel, value in enumerate(results):
        word |= (value & 0xffff) << (16 * channel)
    return word


# ----------------------------------------------------------------------------
# Tile memory
# ----------------------------------------------------------------------------

class TileMemory:
    """Depth and feature banks, all 16 channels in one feature word."""

    def __init__(self):
        self.depth = [[0] * 256 for _ in range(BANKS)]
        self.feature = [[0] * 256 for _ in range(BANKS)]

    def write_beat(self, buffer, beat, load_data):
        x = beat % TILE_WIDTH
        row_pair = beat // TILE_WIDTH
        for pixel, value in enumerate(beat_pixels(load_data)):
            y = 2 * row_pair + pixel
            bank = pixel_bank(x, y)
            address = pixel_address(buffer, x, y)
            self.feature[bank][address] = value & MASK128
            self.depth[bank][address] = (value >> 128) & MASK128

    def corner(self, bank, address):
        word = self.feature[bank][address]
        features = [signed(word >> (8 * channel), 8) for channel in range(CHANNELS_TOTAL)]
        word = self.depth[bank][address]
        codes = [(word >> (4 * depth_bin)) & 0xf for depth_bin in range(BINS)]
        return features, codes

    def evaluate(self, sample):
        corners = [self.corner(bank, address)
                   for bank, address in zip(sample.corner_banks(), sample.corner_addresses())]
        weights = corner_weights(sample, [codes for _, codes in corners])
        return weights, weighted_sums([features for features, _ in corners], weights)


# ----------------------------------------------------------------------------
# Transaction model of the block
# ----------------------------------------------------------------------------

@dataclass
class Request:
    sample:  Sample
    weights: list
    results: list

    def line(self):
        return f"{voxel_index(self.sample.voxel):05x}{result_word(self.results):064x}"


class Lifter:
    """Takes accepted load beats in order and returns requests in issue order.

    Timing is not modelled. A tile is evaluated when its 512th beat arrives,
    which gives the same results because a buffer is loaded only when EMPTY.
    """

    def __init__(self):
        self.memory = TileMemory()
        self.reset()

    def reset(self):
        self.staging = Config()
        self.slot = [Config(), Config()]
        self.open_buffer = None
        self.beat_count = 0
        self.next_load = 0

    def accept(self, load_config, load_data):
        if load_config:
            packet_type, word = beat_packet(load_data)
            apply_packet(self.staging, packet_type, word)
            if packet_type == PACKET_ORIGIN:
                if self.open_buffer is None:
                    self.open_buffer = self.next_load
                self.slot[self.open_buffer] = self.staging.copy()
                self.beat_count = 0
            return []

        if self.open_buffer is None:
            return []
        self.memory.write_beat(self.open_buffer, self.beat_count, load_data)
        self.beat_count += 1
        if self.beat_count < BEATS_PER_TILE:
            return []

        buffer = self.open_buffer
        self.open_buffer = None
        self.next_load ^= 1
        return self.walk_tile(buffer)

    def walk_tile(self, buffer):
        config = self.slot[buffer]
        requests = []
        for slot in walk(config):
            if slot is None:
                break
            for voxel in slot:
                if voxel is None:
                    continue
                _, sample = classify(config, voxel, buffer)
                if sample is not None:
                    weights, results = self.memory.evaluate(sample)
                    requests.append(Request(sample, weights, results))
        return requests


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------

def write_hex(path, title, lines):
    with open(path, "w") as handle:
        handle.write(f"// {title}\n")
        for line in lines:
            handle.write(line + "\n")


def read_hex(path):
    with open(path) as handle:
        return [line.split("//")[0].strip() for line in handle
                if line.split("//")[0].strip()]


def read_beats(path):
    beats = []
    for line in read_hex(path):
        value = int(line, 16)
        beats.append(((value >> 512) & 1, value & ((1 << 512) - 1)))
    return beats


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def command_expect(arguments):
    lifter = Lifter()
    requests = []
    for load_config, load_data in read_beats(arguments.beats):
        requests.extend(lifter.accept(load_config, load_data))
    write_hex(arguments.output, f"model/ocl_model.py expect {arguments.beats}",
              [request.line() for request in requests])
    print(f"{len(requests)} requests written to {arguments.output}")


def main():
    # The helper modules import this module by name, so they share it when it
    # runs as a script. No bytecode is written, to keep the source tree clean.
    sys.dont_write_bytecode = True
    sys.modules.setdefault("ocl_model", sys.modules[__name__])
    import ocl_workload
    import ocl_vectors
    import ocl_rate

    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
    cases = os.path.relpath(cases)
    parser = argparse.ArgumentParser(description="Leolark-OCL reference model")
    commands = parser.add_subparsers(dest="command", required=True, metavar="command")

    workload = commands.add_parser("workload", help="write the three-camera workload packets")
    workload.add_argument("--output", default=cases)
    workload.set_defaults(run=ocl_workload.command)

    vectors = commands.add_parser("vectors", help="write the directed beats and expected requests")
    vectors.add_argument("--output", default=cases)
    vectors.add_argument("--seed", type=int, default=ocl_vectors.SEED)
    vectors.set_defaults(run=ocl_vectors.command)

    expect = commands.add_parser("expect", help="expected requests of a beats file")
    expect.add_argument("beats")
    expect.add_argument("output")
    expect.set_defaults(run=command_expect)

    rate = commands.add_parser("rate", help="sustained rate of the workload, cycle by cycle")
    rate.add_argument("--depth", type=int, nargs="+", default=[8, 16])
    rate.add_argument("--pipeline", type=int, default=ocl_rate.PIPELINE_DELAY)
    rate.add_argument("--tiles", action="store_true", help="print every tile's timing")
    rate.set_defaults(run=ocl_rate.command)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
