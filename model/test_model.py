"""Self-test of the reference model against hand-worked examples."""

import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ple_model as model  # noqa: E402
from ple_model import GROUP, HOME, NEIGHBOR, END, atom_word, entry, lane_test  # noqa: E402

R = 2000
T = model.threshold_for(R)


def at(x, y, z, index=0):
    return atom_word(index, x, y, z)


def moved(home, dx, dy, dz):
    x, y, z = model.atom_axes(home)
    return at(x + dx, y + dy, z + dz)


# Lane test

def test_minimum_image():
    assert model.minimum_image(65000, 300) == 836
    assert model.minimum_image(200, 65400) == -336
    assert model.minimum_image(0, 0x8000) == -32768
    assert model.minimum_image(0x8000, 0) == -32768
    assert model.minimum_image(0, 0x7FFF) == 32767


def test_axis_limit_edges():
    assert T == 250000
    home = at(10000, 10000, 10000)
    assert lane_test(home, moved(home, R, 0, 0), R, T)
    assert lane_test(home, moved(home, 0, -R, 0), R, T)
    assert not lane_test(home, moved(home, R + 1, 0, 0), R, T)
    assert not lane_test(home, moved(home, 0, 0, -(R + 1)), R, T)

    # the axis limit alone rejects R+1, the sum would pass
    assert model.truncated_square_sum(home, moved(home, R + 1, 0, 0)) == T


def test_sum_edges():
    home = at(10000, 10000, 10000)
    assert model.truncated_square_sum(home, moved(home, 1200, 1600, 0)) == T
    assert lane_test(home, moved(home, 1200, -1600, 0), R, T)
    assert not lane_test(home, moved(home, 4, 2000, 0), R, T)
    assert not lane_test(home, moved(home, -387, 989, -1698), R, T)

    # bits 1 and 0 are dropped before squaring
    assert model.truncated_square_sum(home, moved(home, 1203, -1602, 3)) == T
    assert lane_test(home, moved(home, 1203, -1602, 3), R, T)
    assert not model.exact_keep(home, moved(home, 1203, -1602, 3), R)


def test_half_box_and_wrap():
    home = at(0, 100, 100)
    assert not lane_test(home, at(0x8000, 100, 100), 8191, 0xFFFFFF)
    assert not lane_test(at(0x8000, 5, 5), at(0, 5, 5), 8191, 0xFFFFFF)
    assert lane_test(at(65530, 65530, 65530), at(5, 5, 5), 20, T)
    assert lane_test(at(3, 5, 7), at(3, 5, 7 - R), R, T)
    assert not lane_test(at(3, 5, 7), at(3 - R - 1, 5, 7), R, T)


def test_half_shell():
    a = at(1, 1, 1, index=40)
    b = at(2, 2, 2, index=41)
    twin = at(3, 3, 3, index=40)
    assert model.half_shell_keep(a, b, 1, 4)
    assert not model.half_shell_keep(b, a, 0, 4)
    assert not model.half_shell_keep(a, twin, 2, 4)
    assert not model.half_shell_keep(twin, a, 0, 4)
    assert not model.half_shell_keep(a, a, 0, 4)
    assert model.half_shell_keep(b, a, 4, 4)
    assert model.half_shell_keep(a, twin, 7, 4)


def test_equal_indices_never_paired():
    atoms = [at(1000, 1000, 1000, index=9), at(1010, 1000, 1000, index=9), at(1020, 1000, 1000, index=9)]
    result = model.build(atoms, 3, R, T)
    assert result.pair_count == 0
    assert result.entries == [entry(END, 0)]


def test_threshold_rule_keeps_every_exact_pair():
    for r in range(0, 24):
        threshold = model.threshold_for(r)
        home = at(65530, 3, 40000)
        for dx in range(-r, r + 1):
            for dy in range(-r, r + 1):
                for dz in range(-r, r + 1):
                    if dx * dx + dy * dy + dz * dz <= r * r:
                        assert lane_test(home, moved(home, dx, dy, dz), r, threshold), (r, dx, dy, dz)

    rng = random.Random(5)
    for r in (25, 255, 1001, 2000, 2047, 4095, 6143, 8191):
        threshold = model.threshold_for(r)
        for _ in range(4000):
            while True:
                d = [rng.randint(-r, r) for _ in range(3)]
                if sum(c * c for c in d) <= r * r:
                    break
            if rng.random() < 0.5:
                scale = r / max(1, sum(c * c for c in d)) ** 0.5
                d = [int(c * scale) for c in d]
            home = at(*(rng.randrange(0x10000) for _ in range(3)))
            broadcast = moved(home, *d)
            assert model.exact_keep(home, broadcast, r)
            assert lane_test(home, broadcast, r, threshold), (r, d)


# Build

def small_build():
    atoms = [
        at(1000, 1000, 1000, index=5),
        at(1100, 1000, 1000, index=3),
        at(1000, 1200, 1000, index=9),
        at(30000, 1000, 1000, index=1),
    ]
    return atoms, model.build(atoms, 2, 400, 10000)


def test_small_build_by_hand():
    atoms, result = small_build()
    assert result.entries == [0x800, 0x400, 0x001, 0x402, 0x000, 0x001, 0xC00]
    assert result.list_length == 7
    assert result.pair_count == 3
    assert not result.overflow
    assert result.first_group == 0
    assert result.build_cycles == 2 + 1 * 4
    assert result.words == [(7 << 120) | 0xC00_001_000_402_001_400_800]


def test_interface_example():
    atoms = [at(1000, 1000, 1000, index=10), at(1000, 300, 1000, index=11),
             at(1000, 2400, 1000, index=12), at(1000, 1700, 1000, index=13)]
    result = model.build(atoms, 3, 1000, model.threshold_for(1000))
    assert result.words == [0x07000000000c00002000403000401800]
    assert (result.list_length, result.pair_count, result.build_cycles) == (7, 3, 3 + 4)
    pairs = model.replay(result.words, atoms)
    assert [(p.home_slot, p.neighbor_slot, p.lane) for p in pairs] == [(0, 1, 0), (0, 3, 1), (2, 3, 2)]


def test_small_replay_by_hand():
    atoms, result = small_build()
    pairs = model.replay(result.words, atoms)
    assert [(p.neighbor_slot, p.home_slot, p.lane) for p in pairs] == [(0, 1, 0), (2, 0, 1), (2, 1, 2)]
    first = model.split_pair(pairs[0].word)
    assert first["neighbor_slot"] == 0 and first["home_slot"] == 1
    assert first["neighbor_position"] == model.atom_position(atoms[0])
    assert first["home_position"] == model.atom_position(atoms[1])
    assert pairs[1].word == (2 << 108) | (model.atom_position(atoms[2]) << 60) | model.atom_position(atoms[0])


def test_word_layout():
    entries = [entry(HOME, j) for j in range(9)] + [entry(END, 0)]
    word = model.pack_word(entries)
    assert word >> 120 == 10
    assert (word >> 108) & 0xFFF == 0xC00
    assert (word >> 12) & 0xFFF == 1
    assert model.unpack_word(word) == entries
    assert model.list_buffer_location(0) == (0, 0)
    assert model.list_buffer_location(5) == (1, 2)
    assert model.list_buffer_location(511) == (1, 255)


def full_lane_atoms(neighbors, extra_groups=0):
    """Eight home atoms (LANES 8) with one index per group at one spot, then imported atoms that pass every lane."""
    atoms = []
    for group in range(1 + extra_groups):
        atoms += [at(1000 + 10000 * group, 1000, 1000, index=group)] * 8
    for group, count in neighbors:
        atoms += [at(1000 + 10000 * group, 1000, 1000, index=100)] * count
    return atoms


def test_pointer_at_nine_with_every_lane():
    atoms = full_lane_atoms([(0, 2), (1, 1)], extra_groups=1)
    result = model.build(atoms, 16, R, T, lanes=8)
    firsts = [c for c in result.cycles if model.entry_tag(c.entries[0]) == GROUP]
    assert [(c.group, c.pointer, len(c.entries)) for c in firsts] == [(0, 0, 10), (1, 19, 10)]
    assert result.list_length == 30
    word1 = [entry(NEIGHBOR, 17)] + [entry(HOME, lane) for lane in range(8)] + [entry(GROUP, 8)]
    word2 = [entry(NEIGHBOR, 18)] + [entry(HOME, 8 + lane) for lane in range(8)] + [entry(END, 0)]
    assert result.words[1:] == [model.pack_word(word1), model.pack_word(word2)]


def test_pointer_at_nine_with_six_lanes():
    atoms = [at(1000, 1000, 1000, index=0)] * 3 + [at(2000, 1000, 1000, index=0)] * 3
    atoms += [at(21000, 1000, 1000, index=1)] * 6
    atoms += [at(1500, 1000, 1000)] * 2 + [at(-500, 1000, 1000), at(21000, 1000, 1000)]
    result = model.build(atoms, 12, R, T)
    firsts = [c for c in result.cycles if model.entry_tag(c.entries[0]) == GROUP]
    assert [(c.group, c.pointer, len(c.entries)) for c in firsts] == [(0, 0, 8), (1, 19, 8)]
    assert result.list_length == 28
    word1 = [entry(HOME, lane) for lane in range(1, 6)] + [entry(NEIGHBOR, 14)] \
        + [entry(HOME, lane) for lane in range(3)] + [entry(GROUP, 6)]
    word2 = [entry(NEIGHBOR, 15)] + [entry(HOME, 6 + lane) for lane in range(6)] + [entry(END, 0)]
    assert result.words[1:] == [model.pack_word(word1), model.pack_word(word2)]


def edge_of_list_atoms(last_lanes):
    """568 neighbors on every lane, then one on the last_lanes highest lanes, with RCUT_SKIN 35."""
    atoms = [at(1000 + 10 * lane, 1000, 1000, index=7) for lane in range(8)]
    atoms += [at(1035, 1000, 1000)] * 568
    atoms.append(at(1035 + 10 * (8 - last_lanes), 1000, 1000))
    return model.build(atoms, 8, 35, 0xFFFFFF, lanes=8)


def test_list_exactly_full():
    result = edge_of_list_atoms(5)
    assert not result.overflow
    assert result.list_length == model.LIST_CAPACITY
    assert len(result.words) == model.LIST_WORDS
    assert result.entries[-1] == entry(END, 0)
    assert result.pair_count == 568 * 8 + 5


def test_overflow_leaves_room_for_end():
    result = edge_of_list_atoms(6)
    assert result.overflow
    assert result.list_length == 1 + 568 * 9
    assert result.pair_count == 568 * 8 + 6
    assert len(result.words) == result.list_length // 10
    assert result.build_cycles == 8 + 577


def test_partial_group_lanes():
    atoms = [at(5000 * slot, 0, 0, index=slot) for slot in range(10)]
    atoms.append(at(5000 * 8 + 1, 0, 0))
    atoms.append(at(5000 * 9 + 1, 0, 0))
    for lanes in (6, 8):
        result = model.build(atoms, 9, R, T, lanes)
        assert [(c.group, c.slot, c.survivors) for c in result.cycles] == [(1, 10, [8])]
        assert result.build_cycles == lanes + 2 * 12
        assert model.build(atoms, 3, R, T, lanes).build_cycles == 3 + 12


# Registers

def test_registers():
    atoms, expected = small_build()
    regs = model.RegisterModel(lanes=8, pipeline_constant=5)
    assert regs.read(model.ID) == 0x4408

    regs.write(model.COMMAND, model.COMMAND_FILL)
    assert regs.read(model.STATUS) == 0x10
    regs.write(model.STATUS, 0x10)
    regs.write(model.ATOM_COUNT, 0x800 | len(atoms))
    assert regs.read(model.ATOM_COUNT) == 4
    regs.write(model.HOME_COUNT, 2)
    regs.write(model.RCUT_SKIN, 0xE000 | 400)
    regs.write(model.THRESHOLD, 10000)
    assert regs.read(model.RCUT_SKIN) == 400

    regs.write(model.COMMAND, model.COMMAND_REPLAY)
    assert regs.read(model.STATUS) == 0x10
    regs.write(model.STATUS, 0x10)

    regs.write(model.COMMAND, model.COMMAND_FILL)
    assert regs.read(model.STATUS) == model.STATE_FILL
    assert regs.fill(model.fill_beats(atoms)[:1]) == 1
    regs.write(model.THRESHOLD, 1)
    regs.write(model.COMMAND, model.COMMAND_BUILD)
    assert regs.read(model.STATUS) == 0x10 | model.STATE_FILL
    assert regs.read(model.THRESHOLD) == 10000
    assert regs.fill(model.fill_beats(atoms)[1:] * 3) == 1
    regs.write(model.STATUS, 0x10)

    regs.write(model.COMMAND, model.COMMAND_BUILD)
    assert regs.read(model.STATUS) == 0x4
    assert regs.read(model.LIST_LENGTH) == 7
    assert regs.read(model.PAIR_COUNT) == 3
    assert regs.read(model.BUILD_CYCLES) == 6 + 5

    regs.write(model.LIST_INDEX, 0x200)
    assert [regs.read(model.LIST_DATA0 + 4 * i) for i in range(4)] == \
        [(expected.words[0] >> (32 * i)) & 0xFFFFFFFF for i in range(4)]

    regs.write(model.COMMAND, model.COMMAND_REPLAY)
    assert regs.read(model.REPLAY_PAIRS) == 3
    regs.write(model.COMMAND, model.COMMAND_REPLAY)
    assert regs.read(model.STATUS) == 0x4

    regs.write(model.COMMAND, 4)
    assert regs.read(model.STATUS) == 0x14
    regs.write(model.STATUS, 0x10)
    regs.write(model.COMMAND, 0x100 | model.COMMAND_REPLAY)
    assert regs.read(model.STATUS) == 0x14
    regs.write(model.STATUS, 0x10)
    regs.write(model.LIST_LENGTH, 0)
    assert regs.read(model.STATUS) == 0x4 and regs.read(model.LIST_LENGTH) == 7
    regs.write(model.HOME_COUNT, 5)
    regs.write(model.COMMAND, model.COMMAND_BUILD)
    assert regs.read(model.STATUS) == 0x14

    regs.reset()
    assert regs.read(model.STATUS) == 0
    assert regs.read(model.ATOM_COUNT) == 0
    regs.write(model.COMMAND, model.COMMAND_REPLAY)
    assert regs.read(model.STATUS) == 0x10
    assert regs.list_buffer[0] == expected.words[0]


def run_all():
    failures = 0
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    for name, function in tests:
        try:
            function()
            print("pass  " + name)
        except AssertionError as error:
            failures += 1
            print("FAIL  %s %s" % (name, error))
    print("%d of %d tests passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(run_all())
