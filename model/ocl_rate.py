# ============================================================================
# ocl_rate.py : cycle model of walker, sample queue and arbiter
# ============================================================================

from collections import deque

import ocl_model as model
import ocl_workload as workload

PIPELINE_DELAY = 8
CYCLE_LIMIT    = 1000000

EMPTY, LOADING, READY, SAMPLING = range(4)


# ----------------------------------------------------------------------------
# Workload slots
# ----------------------------------------------------------------------------

def tile_slots(config, buffer):
    """Walk slots as (voxels walked, kept samples), each sample a bank read list."""
    slots = []
    for slot in model.walk(config):
        if slot is None:
            break
        walked = 0
        samples = []
        for voxel in slot:
            if voxel is None:
                continue
            walked += 1
            _, sample = model.classify(config, voxel, buffer)
            if sample is not None:
                reads = [-1] * model.BANKS
                for bank, address in zip(sample.corner_banks(), sample.corner_addresses()):
                    reads[bank] = address
                samples.append(tuple(reads))
        slots.append((walked, samples))
    return slots


def workload_tiles():
    """Packets sent and walk slots of every tile, in load order."""
    packets = workload.workload_packets()
    tiles = []
    for number, (_, config) in enumerate(workload.tile_configs()):
        tiles.append((len(packets[number]), tile_slots(config, number % 2)))
    return tiles


# ----------------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.walked = 0
        self.first_origin = None
        self.last_request = None
        self.stall_cycles = 0
        self.blocked_cycles = 0
        self.held_cycles = 0
        self.granted = 0
        self.first_pixel = {}
        self.last_pixel = {}
        self.tile_start = {}
        self.tile_end = {}

    def span(self):
        return self.last_request - self.first_origin + 1

    def rate(self):
        return 1000.0 * self.walked / self.span()

    def load_span(self):
        return max(self.last_pixel[tile] - self.first_pixel[tile] + 1 for tile in self.first_pixel)


def simulate(tiles, depth=16, pipeline=PIPELINE_DELAY, load_writes=True):
    stream = []
    for number, (packet_count, _) in enumerate(tiles):
        stream += [("config", number, 0)] * (packet_count - 1)
        stream.append(("origin", number, 0))
        stream += [("pixel", number, beat) for beat in range(model.BEATS_PER_TILE)]

    result = Result()
    state = [EMPTY, EMPTY]
    buffer_tile = [None, None]
    open_buffer = None
    beat_count = 0
    next_load = 0
    next_walk = 0
    position = 0

    walker_slots = None
    walker_position = 0
    walker_buffer = 0
    pipe = deque([None] * pipeline)
    queue = deque()
    stall = False
    reserved = ()
    last_grant = None
    gap_until = 0
    tiles_done = 0

    for cycle in range(CYCLE_LIMIT):
        if tiles_done == len(tiles):
            break

        # Decisions on the state at the start of the cycle
        load_ready = open_buffer is not None or state[next_load] == EMPTY
        tile_start = walker_slots is None and not stall and state[next_walk] == READY
        next_reserved = ()

        # Load stream
        if load_ready and position < len(stream):
            kind, number, beat = stream[position]
            position += 1
            if kind == "origin":
                if result.first_origin is None:
                    result.first_origin = cycle
                if open_buffer is None:
                    open_buffer = next_load
                state[open_buffer] = LOADING
                buffer_tile[open_buffer] = number
                beat_count = 0
            elif kind == "pixel" and open_buffer is not None:
                column = beat % model.TILE_WIDTH
                if load_writes:
                    next_reserved = (column & 3, 4 | (column & 3))
                result.first_pixel.setdefault(number, cycle)
                result.last_pixel[number] = cycle
                beat_count += 1
                if beat_count == model.BEATS_PER_TILE:
                    state[open_buffer] = READY
                    open_buffer = None
                    next_load ^= 1

        # Arbiter
        if queue:
            head = queue[0]
            if not isinstance(head, tuple):
                queue.popleft()
                state[head] = EMPTY
                result.tile_end[buffer_tile[head]] = cycle
                tiles_done += 1
                if last_grant is not None:
                    gap_until = last_grant + model.TILE_GAP
            elif cycle < gap_until:
                result.held_cycles += 1
            elif any(head[bank] >= 0 for bank in reserved):
                result.blocked_cycles += 1
            else:
                issued = 1
                if len(queue) > 1 and isinstance(queue[1], tuple):
                    second = queue[1]
                    issued = 2
                    for bank in range(model.BANKS):
                        if second[bank] < 0:
                            continue
                        if head[bank] >= 0:
                            if head[bank] != second[bank]:
                                issued = 1
                                break
                        elif bank in reserved:
                            issued = 1
                            break
                for _ in range(issued):
                    queue.popleft()
                result.granted += issued
                last_grant = cycle
                result.last_request = cycle + 1

        # Walker, projection pipeline and queue input
        if stall:
            result.stall_cycles += 1
        else:
            slot = pipe.pop()
            if isinstance(slot, int):
                queue.append(slot)
            elif slot is not None:
                queue.extend(slot)

            entering = None
            if walker_slots is not None:
                if walker_position < len(walker_slots):
                    walked, samples = walker_slots[walker_position]
                    walker_position += 1
                    result.walked += walked
                    entering = samples
                else:
                    entering = walker_buffer
                    walker_slots = None
            elif tile_start:
                walker_buffer = next_walk
                walker_slots = tiles[buffer_tile[next_walk]][1]
                walker_position = 0
                result.tile_start[buffer_tile[next_walk]] = cycle
                state[next_walk] = SAMPLING
                next_walk ^= 1
            pipe.appendleft(entering)

        # Registered stall and load reservation
        stall = depth - len(queue) < 2
        reserved = next_reserved
    else:
        raise RuntimeError("cycle limit reached")

    return result


# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

def command(arguments):
    tiles = workload_tiles()
    kept = sum(len(samples) for _, slots in tiles for _, samples in slots)
    print(f"{len(tiles)} tiles, {kept} samples kept, projection delay {arguments.pipeline} cycles")
    print("depth  load writes  cycles  walked  stall  blocked  held  voxels/kcycle  tile load span")
    for depth in arguments.depth:
        for load_writes in (True, False):
            result = simulate(tiles, depth, arguments.pipeline, load_writes)
            if result.granted != kept:
                raise SystemExit(f"{result.granted} samples granted, {kept} kept")
            label = "yes" if load_writes else "no"
            print(f"{depth:5d}  {label:>11s}  {result.span():6d}  {result.walked:6d}  "
                  f"{result.stall_cycles:5d}  {result.blocked_cycles:7d}  {result.held_cycles:4d}  {result.rate():13.0f}  "
                  f"{result.load_span():14d}")
            if arguments.tiles:
                for tile in sorted(result.tile_start):
                    print(f"       tile {tile:2d}: pixels {result.first_pixel[tile]:6d} to "
                          f"{result.last_pixel[tile]:6d}, walk from {result.tile_start[tile]:6d}, "
                          f"mark at {result.tile_end[tile]:6d}")
