import random

import pytest

import bsf_model as model


def group_of(keys_by_row, dimension=0, fill=0):
    """A group with the given key per row in one dimension and fill elsewhere."""
    return [[keys_by_row[row] if d == dimension else fill for d in range(model.DIMENSIONS)]
            for row in range(model.LANES)]


def set_key(bsf, dimension, key):
    address = key >> 6
    word = 0
    for bit in range(64):
        word |= bsf.bitmaps[dimension].lookup(address << 6 | bit) << bit
    bsf.load(dimension, address, word | 1 << (key & 63))


def make_key(bank, row, bit):
    return row << 9 | bank << 5 | bit


# Compaction

def test_compaction_example():
    bsf = model.Filter()
    bsf.write_register(model.DIM_ENABLE, 0b1001)
    bsf.write_register(model.ROW_BASE, 100)
    keys = [[1000 + 10 * row + d for d in range(model.DIMENSIONS)] for row in range(model.LANES)]
    for row in (1, 3):
        set_key(bsf, 0, keys[row][0])
        set_key(bsf, 3, keys[row][3])

    # rows 0 and 2 pass dimension 0 but not 3
    set_key(bsf, 0, keys[0][0])
    set_key(bsf, 0, keys[2][0])

    beat = bsf.accept_group(keys)

    assert beat == model.Beat(0b0011, [101, 103, 0, 0])
    assert bsf.read_register(model.ROW_BASE) == 104
    assert bsf.read_register(model.ROWS_OUT) == 2


def test_no_dimension_enabled_passes_every_row():
    bsf = model.Filter()
    bsf.write_register(model.ROW_BASE, 8)

    beat = bsf.accept_group(group_of([1, 2, 3, 4]))

    assert beat == model.Beat(0b1111, [8, 9, 10, 11])


def test_group_without_survivor_gives_no_beat():
    bsf = model.Filter()
    bsf.write_register(model.DIM_ENABLE, 0xFF)

    assert bsf.accept_group(group_of([1, 2, 3, 4])) is None
    assert bsf.read_register(model.GROUPS_IN) == 1
    assert bsf.read_register(model.ROWS_IN) == 4
    assert bsf.read_register(model.ROWS_OUT) == 0
    assert bsf.read_register(model.ROW_BASE) == 4


def test_disabled_dimension_passes():
    bsf = model.Filter()
    set_key(bsf, 0, 0)
    set_key(bsf, 1, 0)
    keys = group_of([5, 6, 7, 8], dimension=2)
    bsf.write_register(model.DIM_ENABLE, 0b111)
    assert bsf.accept_group(keys) is None

    bsf.write_register(model.DIM_ENABLE, 0b011)
    assert bsf.accept_group(keys) == model.Beat(0b1111, [4, 5, 6, 7])


# Row IDs

def test_row_ids_wrap():
    bsf = model.Filter()
    bsf.write_register(model.ROW_BASE, 0xFFFFFFFE)

    beat = bsf.accept_group(group_of([0, 0, 0, 0]))

    assert beat.row_ids == [0xFFFFFFFE, 0xFFFFFFFF, 0, 1]
    assert bsf.read_register(model.ROW_BASE) == 2


def test_wrapped_row_ids_compact_in_row_order():
    bsf = model.Filter()
    bsf.write_register(model.DIM_ENABLE, 0b1)
    bsf.write_register(model.ROW_BASE, 0xFFFFFFFD)
    keys = group_of([10, 11, 12, 13])
    set_key(bsf, 0, 10)
    set_key(bsf, 0, 13)

    assert bsf.accept_group(keys) == model.Beat(0b0011, [0xFFFFFFFD, 0, 0, 0])


# Loads

@pytest.mark.parametrize("mapping", ["base", "xor"])
def test_load_addressing(mapping):
    bsf = model.Filter(mapping)
    bsf.load(5, 0x7FF, 1 << 63 | 1 << 32 | 1)
    bsf.load(5, 0x123, 1 << 40)

    set_keys = {0x1FFC0, 0x1FFE0, 0x1FFFF, 0x123 << 6 | 40}
    for key in range(1 << model.KEY_BITS):
        assert bsf.bitmaps[5].lookup(key) == (key in set_keys)
    assert not any(bsf.bitmaps[4].lookup(key) for key in set_keys)


def test_last_load_to_an_address_wins():
    bsf = model.Filter()
    bsf.load(0, 3, 0xFFFF)
    bsf.load(0, 3, 0x10000)

    assert [bsf.bitmaps[0].lookup(3 << 6 | bit) for bit in (0, 15, 16)] == [0, 0, 1]


def test_revised_mapping_swaps_halves_within_a_row():
    bsf = model.Filter("xor")
    bsf.load(0, 0b1000, 0x00000002_00000001)

    # key 0x200 has bits 8:5 = 0 and bits 12:9 = 1, so the low half goes to bank 1
    assert bsf.bitmaps[0].banks[1][1] == 1
    assert bsf.bitmaps[0].banks[0][1] == 2


def test_mappings_agree_at_the_ports():
    generator = random.Random(7)
    filters = [model.Filter("base"), model.Filter("xor")]
    for bsf in filters:
        bsf.write_register(model.DIM_ENABLE, 0xFF)
    for _ in range(3000):
        dimension = generator.randrange(model.DIMENSIONS)
        address = generator.randrange(model.WORDS_PER_DIMENSION)
        data = generator.getrandbits(64) | generator.getrandbits(64)
        for bsf in filters:
            bsf.load(dimension, address, data)

    for _ in range(300):
        keys = model.uniform_keys(generator, None, None)
        assert filters[0].accept_group(keys) == filters[1].accept_group(keys)


# Registers

def test_register_map():
    bsf = model.Filter()
    bsf.write_register(model.DIM_ENABLE, 0xFFFFFFFF)
    bsf.write_register(model.ROWS_IN, 55)
    bsf.write_register(0x44, 1)

    assert bsf.read_register(model.DIM_ENABLE) == 0xFF
    assert bsf.read_register(model.ROWS_IN) == 0
    assert bsf.read_register(model.STATUS) == 0
    assert [bsf.read_register(address) for address in (0x01, 0x0C, 0x1C, 0x40, 0x44, 0xFC)] == [0] * 6


def test_core_reset_keeps_bitmaps():
    bsf = model.Filter()
    bsf.load(1, 0, 0xF)
    bsf.write_register(model.DIM_ENABLE, 0b10)
    bsf.write_register(model.ROW_BASE, 40)
    bsf.accept_group(group_of([0, 1, 2, 3], dimension=1))

    bsf.reset()

    assert [bsf.read_register(address) for address in (0x00, 0x04, 0x10, 0x14, 0x18, 0x24)] == [0] * 6
    assert bsf.bitmaps[1].lookup(3) == 1


# Replays

@pytest.mark.parametrize("banks, replays", [
    ([7, 7, 7, 7], 3),
    ([0, 1, 2, 3], 0),
    ([4, 9, 4, 9], 2),
    ([2, 5, 6, 5], 1),
])
def test_replays_of_a_single_group(banks, replays):
    keys = [make_key(bank, row=lane * 3, bit=lane) for lane, bank in enumerate(banks)]
    bsf = model.Filter()
    bsf.write_register(model.DIM_ENABLE, 0b100)
    bsf.accept_group(group_of(keys, dimension=2))

    result = model.CycleModel(enable=0b1, groups=[group_of(keys)]).run(30)

    assert bsf.read_register(model.REPLAYS_BASE + 8) == replays
    assert result.replays[0] == replays
    assert result.groups_out == 1


@pytest.mark.parametrize("mapping", ["base", "xor"])
def test_hot_bank_group_adds_three_or_four(mapping):
    keys = model.hot_bank_keys(random.Random(1), model.BANK_MAPPINGS[mapping], [9] * 8)
    assert {model.BANK_MAPPINGS[mapping](key) for row in keys for key in row} == {9}

    result = model.CycleModel(pool_depth=8, mapping=mapping, workload="hot", enable=0b1).run(400)

    assert set(result.group_replays[0]) <= {3, 4}
    assert result.group_replays[0][4] > result.group_replays[0][3] > 0


# Cycle model

def test_cycle_model_matches_functional_model():
    reference = model.Filter()
    generator = random.Random(3)
    for d in range(model.DIMENSIONS):
        for address in range(model.WORDS_PER_DIMENSION):
            reference.load(d, address, generator.getrandbits(64) | generator.getrandbits(64))
    check = model.Filter()
    check.bitmaps = reference.bitmaps
    check.write_register(model.DIM_ENABLE, 0xFF)
    check.write_register(model.ROW_BASE, 0xFFFFFF00)
    reference.write_register(model.ROW_BASE, 0xFFFFFF00)

    keys = [model.uniform_keys(generator, None, None) for _ in range(400)]
    cycles = model.CycleModel(pool_depth=8, reference=reference, groups=keys)
    result = cycles.run(len(keys) + 100)

    expected = [beat for beat in map(check.accept_group, keys) if beat is not None]
    assert result.groups_out == len(keys)
    assert result.beats == expected
    assert len(expected) > 50


def test_latency_without_conflicts():
    keys = [make_key(bank, row=bank, bit=bank) for bank in (0, 5, 10, 15)]
    result = model.CycleModel(enable=0b1, groups=[group_of(keys)] * 20).run(40)

    assert result.groups_out == 20
    assert set(result.latency) == {8}


def test_hot_bank_latency_repeats():
    # The interface specification's figure: with every key of a dimension in one bank, the latency
    # repeats 34, 37 and 40 cycles once the ramp is over.
    result = model.CycleModel(pool_depth=16, workload="hot", seed=1).run(2000, warmup=1000)
    assert set(result.latency) == {34, 37, 40}


@pytest.mark.parametrize("mapping", ["base", "xor"])
def test_uniform_throughput_at_pool_depth_8(mapping):
    result = model.CycleModel(pool_depth=8, mapping=mapping, seed=5).run(3000, warmup=200)
    assert result.rows_per_cycle >= 3.9


def test_hot_bank_throughput():
    result = model.CycleModel(pool_depth=16, workload="hot", seed=5).run(3000, warmup=200)
    assert result.rows_per_cycle == pytest.approx(1.0, abs=0.01)
    assert max(result.occupancy) <= 16
