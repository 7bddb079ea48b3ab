"""Reference model of the Kirtle-BSF filter, functional and cycle-level."""

import argparse
import random
import sys
from collections import Counter, deque, namedtuple
from concurrent.futures import ProcessPoolExecutor

DIMENSIONS = 8
LANES = 4
KEY_BITS = 17
BANKS = 16
BANK_ROWS = 256
WORDS_PER_DIMENSION = 2048
ROW_ID_MASK = 0xFFFFFFFF

DIM_ENABLE = 0x00
ROW_BASE = 0x04
STATUS = 0x08
ROWS_IN = 0x10
ROWS_OUT = 0x14
GROUPS_IN = 0x18
REPLAYS_BASE = 0x20

Beat = namedtuple("Beat", "mask row_ids")


# Bank mappings

def bank_base(key):
    return (key >> 5) & 0xF


def bank_xor(key):
    return ((key >> 5) ^ (key >> 9)) & 0xF


BANK_MAPPINGS = {"base": bank_base, "xor": bank_xor}


def idle_replays(keys, bank_of):
    """Lookups of one group that enter the pool of an idle partition."""
    banks = [bank_of(key) for key in keys]
    return sum(1 for lane, bank in enumerate(banks) if bank in banks[:lane])


def compact(first_row_id, survivors):
    row_ids = [(first_row_id + row) & ROW_ID_MASK for row in range(LANES) if survivors >> row & 1]
    mask = (1 << len(row_ids)) - 1
    return Beat(mask, row_ids + [0] * (LANES - len(row_ids)))


class DimensionBitmap:
    """One dimension's bitmap, kept in the partition's SRAM layout."""

    def __init__(self, bank_of):
        self.bank_of = bank_of
        self.banks = [[0] * BANK_ROWS for _ in range(BANKS)]

    def load(self, address, data):
        for half in range(2):
            key = address << 6 | half << 5
            self.banks[self.bank_of(key)][key >> 9] = data >> (32 * half) & 0xFFFFFFFF

    def lookup(self, key):
        return self.banks[self.bank_of(key)][key >> 9] >> (key & 31) & 1


class Filter:
    """What is seen at the ports and registers of kirtle_bsf, one transfer at a time."""

    def __init__(self, mapping="base"):
        self.bank_of = BANK_MAPPINGS[mapping]

        # Bitmaps have no reset. Unloaded words read 0 here, where the design gives any value.
        self.bitmaps = [DimensionBitmap(self.bank_of) for _ in range(DIMENSIONS)]
        self.reset()

    def reset(self):
        self.dim_enable = 0
        self.row_next = 0
        self.rows_in = 0
        self.rows_out = 0
        self.groups_in = 0
        self.replays = [0] * DIMENSIONS

    def load(self, dimension, address, data):
        self.bitmaps[dimension].load(address & (WORDS_PER_DIMENSION - 1), data)

    def write_register(self, address, value):
        if address == DIM_ENABLE:
            self.dim_enable = value & 0xFF
        elif address == ROW_BASE:
            self.row_next = value & ROW_ID_MASK

    def read_register(self, address):
        if address == DIM_ENABLE:
            return self.dim_enable
        if address == ROW_BASE:
            return self.row_next
        if address == ROWS_IN:
            return self.rows_in
        if address == ROWS_OUT:
            return self.rows_out
        if address == GROUPS_IN:
            return self.groups_in
        if REPLAYS_BASE <= address < REPLAYS_BASE + 4 * DIMENSIONS and address % 4 == 0:
            return self.replays[(address - REPLAYS_BASE) // 4]
        return 0

    def hits(self, keys, enable):
        survivors = 0
        for row in range(LANES):
            if all(self.bitmaps[d].lookup(keys[row][d]) for d in range(DIMENSIONS) if enable >> d & 1):
                survivors |= 1 << row
        return survivors

    def accept_group(self, keys):
        """Take one group, keys[row][dimension], and return its beat or None."""
        enable = self.dim_enable
        first_row_id = self.row_next
        self.row_next = (self.row_next + LANES) & ROW_ID_MASK
        self.groups_in = (self.groups_in + 1) & ROW_ID_MASK
        self.rows_in = (self.rows_in + LANES) & ROW_ID_MASK

        # Replays counted as if every group found its partitions idle. Under traffic the
        # design counts more, depending on what the pool holds, so use the cycle model then.
        for d in range(DIMENSIONS):
            if enable >> d & 1:
                count = idle_replays([keys[row][d] for row in range(LANES)], self.bank_of)
                self.replays[d] = (self.replays[d] + count) & ROW_ID_MASK

        survivors = self.hits(keys, enable)
        if not survivors:
            return None
        beat = compact(first_row_id, survivors)
        self.rows_out = (self.rows_out + bin(beat.mask).count("1")) & ROW_ID_MASK
        return beat


# Workloads

def uniform_keys(generator, bank_of, hot_banks):
    return [[generator.getrandbits(KEY_BITS) for _ in range(DIMENSIONS)] for _ in range(LANES)]


def hot_bank_keys(generator, bank_of, hot_banks):
    """Random keys with every key of dimension d in bank hot_banks[d]."""
    group = []
    for _ in range(LANES):
        row = []
        for d in range(DIMENSIONS):
            key = generator.getrandbits(KEY_BITS) & ~(0xF << 5)
            row.append(key | (hot_banks[d] ^ bank_of(key)) << 5)
        group.append(row)
    return group


WORKLOADS = {"uniform": uniform_keys, "hot": hot_bank_keys}


def endless(workload, generator, bank_of, hot_banks):
    while True:
        yield workload(generator, bank_of, hot_banks)


# Cycle model

class Link:
    """Push-with-stop ready path: the receiver's ready register and the sender's sample."""

    def __init__(self):
        self.ready = False
        self.sampled = False

    def update(self, room, margin):
        self.sampled = self.ready
        self.ready = room >= margin


class CompletionSlot:
    def __init__(self, group):
        self.group = group
        self.done = 0
        self.hits = 0


class Partition:
    """One dim_probe: pin register, request FIFO, pick with replay pool, completion buffer."""

    def __init__(self, dimension, pool_depth, request_depth, completion_depth, margin, bank_of):
        self.dimension = dimension
        self.pool_depth = pool_depth
        self.request_depth = request_depth
        self.completion_depth = completion_depth
        self.margin = margin
        self.bank_of = bank_of

        self.request_link = Link()
        self.pin = None
        self.requests = deque()

        # Pool kept in age order. The design's slots are fixed, but only their count matters here.
        self.pool = []
        self.completion = deque()
        self.sram = deque()
        self.output = None

        self.clear_statistics()

    def clear_statistics(self):
        self.replays = 0
        self.group_replays = Counter()
        self.occupancy = Counter()
        self.pool_blocked = 0
        self.completion_blocked = 0

    def step(self, cycle, beat, result_ready, lookup):
        """One clock cycle. Returns the result beat held in the output register at its start."""
        sent = self.output
        completion_used = len(self.completion)
        self.occupancy[len(self.pool)] += 1

        # Retire
        self.output = None
        if result_ready and self.completion and self.completion[0].done == 0xF:
            slot = self.completion.popleft()
            self.output = (slot.group, slot.hits)

        # Pick, from the registered pool and free vectors
        head = self.requests[0] if self.requests else self.pin
        enters = False
        if head is not None:
            if self.pool_depth - len(self.pool) < LANES:
                self.pool_blocked += 1
            elif completion_used >= self.completion_depth:
                self.completion_blocked += 1
            else:
                enters = True

        granted_banks = set()
        remaining = []
        for entry in self.pool:
            bank, slot, lane, hit = entry
            if bank in granted_banks:
                remaining.append(entry)
            else:
                granted_banks.add(bank)
                self.sram.append((cycle + 2, slot, lane, hit))

        if enters:
            group, keys = head
            slot = CompletionSlot(group)
            replays = self.replays
            for lane, key in enumerate(keys):
                bank = self.bank_of(key)
                hit = lookup(key)
                if bank in granted_banks:
                    remaining.append((bank, slot, lane, hit))
                    self.replays += 1
                else:
                    granted_banks.add(bank)
                    self.sram.append((cycle + 2, slot, lane, hit))
            self.completion.append(slot)
            self.group_replays[self.replays - replays] += 1
        self.pool = remaining

        # Completion write at the end of the SRAM read cycle
        while self.sram and self.sram[0][0] == cycle:
            _, slot, lane, hit = self.sram.popleft()
            slot.done |= 1 << lane
            slot.hits |= hit << lane

        # Request FIFO, with the pin register going straight to the pick when the FIFO is empty
        if enters and self.requests:
            self.requests.popleft()
        if self.pin is not None and not (enters and head is self.pin):
            self.requests.append(self.pin)
            if len(self.requests) > self.request_depth:
                raise AssertionError(f"request FIFO of dimension {self.dimension} overflowed")
        self.pin = beat
        self.request_link.update(self.request_depth - len(self.requests), self.margin)
        return sent


RunResult = namedtuple(
    "RunResult",
    "rows_per_cycle cycles groups_out latency replays group_replays occupancy "
    "pool_blocked completion_blocked dispatch_stalls beats",
)


class CycleModel:
    """kirtle_bsf with eight partitions and the output always ready.

    The key input is valid while the given groups last, or always for a named workload.
    Call run once per model.
    """

    def __init__(self, pool_depth=16, mapping="base", workload="uniform", seed=1,
                 enable=0xFF, request_depth=4, completion_depth=16, alignment_depth=8,
                 margin=3, skid_depth=2, reference=None, groups=None):
        self.bank_of = BANK_MAPPINGS[mapping]
        generator = random.Random(seed)
        hot_banks = [generator.randrange(BANKS) for _ in range(DIMENSIONS)]
        self.groups = iter(groups) if groups is not None else endless(
            WORKLOADS[workload], generator, self.bank_of, hot_banks)
        self.enable = enable
        self.alignment_depth = alignment_depth
        self.margin = margin
        self.skid_depth = skid_depth
        self.reference = reference or Filter(mapping)
        self.reference.write_register(DIM_ENABLE, enable)

        self.partitions = [
            Partition(d, pool_depth, request_depth, completion_depth, margin, self.bank_of)
            for d in range(DIMENSIONS)
        ]
        self.result_links = [Link() for _ in range(DIMENSIONS)]
        self.alignment = [deque() for _ in range(DIMENSIONS)]
        self.skid = deque()
        self.key_ready = False
        self.tracker = deque()
        self.groups_in = 0

    def run(self, cycles, warmup=0):
        enabled = [d for d in range(DIMENSIONS) if self.enable >> d & 1]
        accepted_at = {}
        latencies = Counter()
        beats = []
        groups_out = 0
        measured_in = 0
        dispatch_stalls = Counter()

        for cycle in range(warmup + cycles):
            if cycle == warmup:
                latencies.clear()
                dispatch_stalls.clear()
                groups_out = 0
                for partition in self.partitions:
                    partition.clear_statistics()

            # Output stage: AND and compaction of the head group
            if self.tracker and all(self.alignment[d] for d in enabled):
                group, first_row_id = self.tracker.popleft()
                survivors = 0xF
                for d in enabled:
                    result_group, hits = self.alignment[d].popleft()
                    if result_group != group:
                        raise AssertionError(f"dimension {d} returned group {result_group} for {group}")
                    survivors &= hits
                groups_out += 1
                latencies[cycle + 1 - accepted_at.pop(group)] += 1
                if survivors:
                    beats.append(compact(first_row_id, survivors))

            # Dispatch to every enabled partition in the same cycle
            sent = None
            if self.skid:
                blocked = [d for d in enabled if not self.partitions[d].request_link.sampled]
                if blocked:
                    dispatch_stalls[len(blocked)] += 1
                else:
                    sent = self.skid.popleft()
                    self.tracker.append(sent[:2])

            # Partitions, and result beats into the alignment FIFOs
            for d in range(DIMENSIONS):
                partition = self.partitions[d]
                request = None
                if sent is not None and d in enabled:
                    request = (sent[0], [sent[2][row][d] for row in range(LANES)])
                lookup = self.reference.bitmaps[d].lookup
                result = partition.step(cycle, request, self.result_links[d].sampled, lookup)
                if result is not None:
                    self.alignment[d].append(result)
                    if len(self.alignment[d]) > self.alignment_depth:
                        raise AssertionError(f"alignment FIFO of dimension {d} overflowed")
                self.result_links[d].update(self.alignment_depth - len(self.alignment[d]), self.margin)

            # Key input into the skid
            keys = next(self.groups, None) if self.key_ready else None
            if keys is not None:
                first_row_id = self.reference.row_next
                self.reference.accept_group(keys)
                self.skid.append((self.groups_in, first_row_id, keys))
                accepted_at[self.groups_in] = cycle
                self.groups_in += 1
                if cycle >= warmup:
                    measured_in += 1
            self.key_ready = len(self.skid) <= self.skid_depth - 1

        return RunResult(
            rows_per_cycle=LANES * measured_in / cycles,
            cycles=cycles,
            groups_out=groups_out,
            latency=latencies,
            replays=[p.replays for p in self.partitions],
            group_replays=[p.group_replays for p in self.partitions],
            occupancy=sum((p.occupancy for p in self.partitions), Counter()),
            pool_blocked=sum(p.pool_blocked for p in self.partitions),
            completion_blocked=sum(p.completion_blocked for p in self.partitions),
            dispatch_stalls=dispatch_stalls,
            beats=beats,
        )


# Command line

def throughput_run(arguments):
    pool_depth, mapping, workload, cycles, warmup, seed = arguments
    model = CycleModel(pool_depth=pool_depth, mapping=mapping, workload=workload, seed=seed)
    return pool_depth, model.run(cycles, warmup)


def occupancy_line(occupancy, pool_depth):
    total = sum(occupancy.values())
    return " ".join(f"{occupancy[n] / total:.4f}" for n in range(pool_depth + 1))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pool-depth", type=int, nargs="+", default=[8, 12, 16, 20, 24])
    parser.add_argument("--mapping", choices=sorted(BANK_MAPPINGS), default="base")
    parser.add_argument("--workload", choices=sorted(WORKLOADS), default="uniform")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args(argv)

    jobs = [(depth, options.mapping, options.workload, options.cycles, options.warmup, options.seed)
            for depth in options.pool_depth]
    with ProcessPoolExecutor() as executor:
        results = list(executor.map(throughput_run, jobs))

    print(f"{options.workload} keys, {options.mapping} mapping, {options.cycles} cycles after "
          f"{options.warmup} of warm-up, all dimensions enabled, output always ready")
    print("pool_depth rows_per_cycle dispatch_stalls pool_blocked completion_blocked "
          "replays_per_group latency_min latency_mean")
    for depth, result in results:
        replays = sum(result.replays) / max(result.groups_out, 1)
        latency_mean = sum(n * count for n, count in result.latency.items()) / result.groups_out
        print(f"{depth:10d} {result.rows_per_cycle:14.4f} {sum(result.dispatch_stalls.values()):15d} "
              f"{result.pool_blocked:12d} {result.completion_blocked:18d} {replays:17.3f} "
              f"{min(result.latency):11d} {latency_mean:12.2f}")

    print("pool occupancy at the start of a cycle, fraction of partition cycles for 0, 1, 2, ...")
    for depth, result in results:
        print(f"{depth:10d} {occupancy_line(result.occupancy, depth)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
