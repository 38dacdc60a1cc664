"""Bit-exact reference model of the Cuprite-PLE pair-list builder and replay."""

from dataclasses import dataclass, field

LANES = 6
SLOTS = 1024
BANKS = 4
PAIR_LANES = 4
ENTRIES_PER_WORD = 10
LIST_WORDS = 512
LIST_CAPACITY = ENTRIES_PER_WORD * LIST_WORDS

HOME = 0
NEIGHBOR = 1
GROUP = 2
END = 3
TAG_NAMES = {HOME: "HOME", NEIGHBOR: "NEIGHBOR", GROUP: "GROUP", END: "END"}

MASK16 = 0xFFFF
POSITION_MASK = (1 << 48) - 1


# Atom words

def atom_word(index, x, y, z):
    return ((index & MASK16) << 48) | ((z & MASK16) << 32) | ((y & MASK16) << 16) | (x & MASK16)


def atom_index(word):
    return (word >> 48) & MASK16


def atom_position(word):
    return word & POSITION_MASK


def atom_axes(word):
    return (word & MASK16, (word >> 16) & MASK16, (word >> 32) & MASK16)


def bank_of(slot):
    return slot & (BANKS - 1)


# Fill

def fill_beats(atoms):
    """Beats for a fill of len(atoms) slots; an odd count pads the upper half with zero."""
    beats = []
    for i in range(0, len(atoms), 2):
        low = atoms[i]
        high = atoms[i + 1] if i + 1 < len(atoms) else 0
        beats.append((high << 64) | low)
    return beats


def beat_count(atom_count):
    return (atom_count + 1) // 2


def slots_from_beats(beats):
    slots = []
    for beat in beats:
        slots.append(beat & ((1 << 64) - 1))
        slots.append(beat >> 64)
    return slots


# Lane test

def minimum_image(home_axis, broadcast_axis):
    d = (broadcast_axis - home_axis) & MASK16
    return d - 0x10000 if d & 0x8000 else d


def truncated_square_sum(home_word, broadcast_word):
    total = 0
    for h, b in zip(atom_axes(home_word), atom_axes(broadcast_word)):
        m = abs(minimum_image(h, b))
        total += ((m >> 2) & 0x7FF) ** 2
    return total & 0xFFFFFF


def lane_test(home_word, broadcast_word, rcut_skin, threshold):
    rcut_skin &= 0x1FFF
    threshold &= 0xFFFFFF
    for h, b in zip(atom_axes(home_word), atom_axes(broadcast_word)):
        if abs(minimum_image(h, b)) > rcut_skin:
            return False
    return truncated_square_sum(home_word, broadcast_word) <= threshold


def half_shell_keep(home_word, broadcast_word, broadcast_slot, home_count):
    if broadcast_slot >= home_count:
        return True
    return atom_index(home_word) < atom_index(broadcast_word)


def exact_keep(home_word, broadcast_word, cutoff):
    """Exact minimum-image test |r| <= cutoff, for checking that the filter is conservative."""
    total = 0
    for h, b in zip(atom_axes(home_word), atom_axes(broadcast_word)):
        total += minimum_image(h, b) ** 2
    return total <= cutoff * cutoff


def threshold_for(rcut_skin):
    """THRESHOLD that keeps every pair within RCUT_SKIN of each other."""
    return (rcut_skin * rcut_skin) >> 4


# Entries and words

def entry(tag, slot):
    return ((tag & 3) << 10) | (slot & 0x3FF)


def entry_tag(value):
    return (value >> 10) & 3


def entry_slot(value):
    return value & 0x3FF


def pack_word(entries):
    if len(entries) > ENTRIES_PER_WORD:
        raise ValueError("a list word holds at most ten entries")
    word = len(entries) << 120
    for j, value in enumerate(entries):
        word |= (value & 0xFFF) << (12 * j)
    return word


def unpack_word(word):
    count = (word >> 120) & 0xF
    return [(word >> (12 * j)) & 0xFFF for j in range(count)]


def pack_list(entries):
    return [pack_word(entries[i:i + ENTRIES_PER_WORD])
            for i in range(0, len(entries), ENTRIES_PER_WORD)]


def list_buffer_location(word_number):
    """(buffer, address) of a list word."""
    return word_number & 1, (word_number >> 1) & 0xFF


# Build

@dataclass
class BroadcastCycle:
    group: int
    slot: int
    pointer: int
    survivors: list
    entries: list
    written: bool


@dataclass
class BuildResult:
    lanes: int
    atom_count: int
    home_count: int
    entries: list
    words: list
    list_length: int
    pair_count: int
    overflow: bool
    first_group: int
    build_cycles: int
    cycles: list = field(default_factory=list)

    @property
    def list_valid(self):
        return not self.overflow


def group_count(home_count, lanes):
    return (home_count + lanes - 1) // lanes


def build_cycles(atom_count, home_count, lanes):
    """BUILD_CYCLES without the pipeline constant D."""
    return min(lanes, home_count) + group_count(home_count, lanes) * atom_count


def build(atoms, home_count, rcut_skin, threshold, lanes=LANES):
    """One BUILD over slots 0..len(atoms)-1.

    On an overflow the words hold only the completed words, because no END closes the list."""
    atom_count = len(atoms)
    if not 0 < home_count <= atom_count <= SLOTS:
        raise ValueError("BUILD needs 0 < HOME_COUNT <= ATOM_COUNT <= 1024")

    entries = []
    cycles = []
    pair_count = 0
    overflow = False
    first_group = None

    for group in range(group_count(home_count, lanes)):
        base = group * lanes
        group_started = False
        for slot in range(atom_count):
            broadcast = atoms[slot]
            survivors = []
            for lane in range(lanes):
                home_slot = base + lane
                if home_slot >= home_count:
                    continue
                home = atoms[home_slot]
                if not lane_test(home, broadcast, rcut_skin, threshold):
                    continue
                if half_shell_keep(home, broadcast, slot, home_count):
                    survivors.append(home_slot)
            if not survivors:
                continue

            cycle_entries = []
            if not group_started:
                cycle_entries.append(entry(GROUP, base))
                group_started = True
                if first_group is None:
                    first_group = base
            cycle_entries.append(entry(NEIGHBOR, slot))
            cycle_entries.extend(entry(HOME, s) for s in survivors)
            pair_count += len(survivors)

            pointer = len(entries)
            if not overflow and pointer + len(cycle_entries) + 1 > LIST_CAPACITY:
                overflow = True
            if not overflow:
                entries.extend(cycle_entries)
            cycles.append(BroadcastCycle(group, slot, pointer, survivors, cycle_entries, not overflow))

    if overflow:
        words = pack_list(entries[:len(entries) - len(entries) % ENTRIES_PER_WORD])
    else:
        entries.append(entry(END, 0))
        words = pack_list(entries)

    return BuildResult(
        lanes=lanes,
        atom_count=atom_count,
        home_count=home_count,
        entries=entries,
        words=words,
        list_length=len(entries),
        pair_count=pair_count & 0x1FFFFF,
        overflow=overflow,
        first_group=first_group if first_group is not None else 0,
        build_cycles=build_cycles(atom_count, home_count, lanes),
        cycles=cycles,
    )


# Replay

def pair_word(neighbor_slot, neighbor_word, home_slot, home_word):
    return ((neighbor_slot & 0xFFF) << 108) | (atom_position(neighbor_word) << 60) \
        | ((home_slot & 0xFFF) << 48) | atom_position(home_word)


def split_pair(word):
    return {
        "neighbor_slot": (word >> 108) & 0xFFF,
        "neighbor_position": (word >> 60) & POSITION_MASK,
        "home_slot": (word >> 48) & 0xFFF,
        "home_position": word & POSITION_MASK,
    }


@dataclass
class ReplayPair:
    number: int
    lane: int
    group: int
    neighbor_slot: int
    home_slot: int
    word: int


def replay(words, atoms):
    """Pairs of a list in replay order, with the output lane of each."""
    pairs = []
    group = None
    neighbor = None
    for word_number, word in enumerate(words):
        for value in unpack_word(word):
            tag = entry_tag(value)
            slot = entry_slot(value)
            if tag == END:
                return pairs
            if tag == GROUP:
                group = slot
                neighbor = None
            elif tag == NEIGHBOR:
                if group is None:
                    raise ValueError("NEIGHBOR before any GROUP in word %d" % word_number)
                neighbor = slot
            else:
                if neighbor is None:
                    raise ValueError("HOME without a NEIGHBOR in word %d" % word_number)
                number = len(pairs)
                pairs.append(ReplayPair(number, number % PAIR_LANES, group, neighbor, slot,
                                        pair_word(neighbor, atoms[neighbor], slot, atoms[slot])))
    raise ValueError("list has no END")


def fetch_schedule(words):
    """Neighbor fetches grouped by issue cycle under the bank rule alone.

    Up to four fetches issue a cycle, one per bank, in list order, and a fetch that meets
    a bank already used in the cycle waits for the next one, so issue stops there."""
    neighbors = []
    for word in words:
        for value in unpack_word(word):
            if entry_tag(value) == NEIGHBOR:
                neighbors.append(entry_slot(value))
            elif entry_tag(value) == END:
                break
    cycles = []
    current = []
    for slot in neighbors:
        if len(current) == BANKS or any(bank_of(s) == bank_of(slot) for s in current):
            cycles.append(current)
            current = []
        current.append(slot)
    if current:
        cycles.append(current)
    return cycles


# Registers

ID = 0x0000
COMMAND = 0x0004
STATUS = 0x0008
ATOM_COUNT = 0x000C
HOME_COUNT = 0x0010
RCUT_SKIN = 0x0014
THRESHOLD = 0x0018
LIST_LENGTH = 0x001C
PAIR_COUNT = 0x0020
BUILD_CYCLES = 0x0024
REPLAY_PAIRS = 0x0028
LIST_INDEX = 0x002C
LIST_DATA0 = 0x0030

STATE_IDLE = 0
STATE_FILL = 1
STATE_BUILD = 2
STATE_REPLAY = 3

COMMAND_FILL = 1
COMMAND_BUILD = 2
COMMAND_REPLAY = 3

CONFIG_WIDTHS = {ATOM_COUNT: 11, HOME_COUNT: 11, RCUT_SKIN: 13, THRESHOLD: 24, LIST_INDEX: 9}


class RegisterModel:
    """Register map and commands, one access at a time with commands run to completion.

    FILL stays in the FILL state until fill() has taken its beats, while BUILD and REPLAY
    finish within the write. BUILD_CYCLES reads back with the pipeline constant given here.
    Memory words never written read as None (unknown)."""

    def __init__(self, lanes=LANES, pipeline_constant=0):
        self.lanes = lanes
        self.pipeline_constant = pipeline_constant
        self.banks = [None] * SLOTS
        self.list_buffer = [None] * LIST_WORDS
        self.replayed = []
        self.reset()

    def reset(self):
        """rst_n alone: registers clear, banks and list buffers keep their contents."""
        self.state = STATE_IDLE
        self.list_valid = False
        self.overflow = False
        self.error = False
        self.config = {address: 0 for address in CONFIG_WIDTHS}
        self.list_length = 0
        self.pair_count = 0
        self.build_cycles = 0
        self.replay_pairs = 0
        self.list_data = [0, 0, 0, 0]
        self.first_group = 0
        self.fill_beat = 0

    def read(self, address):
        if address == ID:
            return (self.lanes & 0xFF) | (PAIR_LANES << 8) | (BANKS << 12)
        if address == STATUS:
            return self.state | (self.list_valid << 2) | (self.overflow << 3) | (self.error << 4)
        if address in CONFIG_WIDTHS:
            return self.config[address]
        if address == LIST_LENGTH:
            return self.list_length
        if address == PAIR_COUNT:
            return self.pair_count
        if address == BUILD_CYCLES:
            return self.build_cycles
        if address == REPLAY_PAIRS:
            return self.replay_pairs
        if LIST_DATA0 <= address <= LIST_DATA0 + 12 and address % 4 == 0:
            return self.list_data[(address - LIST_DATA0) // 4]
        return 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == STATUS:
            if data & 0x10:
                self.error = False
            return
        if address == COMMAND:
            self._command(data)
            return
        if address in CONFIG_WIDTHS:
            if self.state != STATE_IDLE:
                self.error = True
                return
            value = data & ((1 << CONFIG_WIDTHS[address]) - 1)
            self.config[address] = value
            if address == LIST_INDEX:
                word = self.list_buffer[value]
                if word is None:
                    self.list_data = [None] * 4
                else:
                    self.list_data = [(word >> (32 * i)) & 0xFFFFFFFF for i in range(4)]

    def _command(self, value):
        atom_count = self.config[ATOM_COUNT]
        home_count = self.config[HOME_COUNT]
        if self.state != STATE_IDLE or value not in (COMMAND_FILL, COMMAND_BUILD, COMMAND_REPLAY):
            self.error = True
        elif value == COMMAND_FILL:
            if atom_count == 0 or atom_count > SLOTS:
                self.error = True
                return
            self.state = STATE_FILL
            self.fill_beat = 0
            self.list_valid = False
            self.overflow = False
        elif value == COMMAND_BUILD:
            if home_count == 0 or home_count > atom_count or atom_count > SLOTS:
                self.error = True
                return
            self._build(atom_count, home_count)
        else:
            if not self.list_valid:
                self.error = True
                return
            self._replay()

    def fill(self, beats):
        """Beats offered while in FILL; returns how many were taken."""
        if self.state != STATE_FILL:
            return 0
        needed = beat_count(self.config[ATOM_COUNT]) - self.fill_beat
        taken = beats[:needed]
        for beat in taken:
            self.banks[2 * self.fill_beat] = beat & ((1 << 64) - 1)
            self.banks[2 * self.fill_beat + 1] = beat >> 64
            self.fill_beat += 1
        if len(taken) == needed:
            self.state = STATE_IDLE
        return len(taken)

    def _build(self, atom_count, home_count):
        atoms = self.banks[:atom_count]
        if any(word is None for word in atoms):
            raise ValueError("BUILD over slots that were never filled")
        result = build(atoms, home_count, self.config[RCUT_SKIN], self.config[THRESHOLD], self.lanes)
        for number, word in enumerate(result.words):
            self.list_buffer[number] = word
        self.list_length = result.list_length
        self.pair_count = result.pair_count
        self.overflow = result.overflow
        self.list_valid = result.list_valid
        self.first_group = result.first_group
        self.build_cycles = (result.build_cycles + self.pipeline_constant) & 0x1FFFFF
        self.state = STATE_IDLE
        return result

    def _replay(self):
        words = []
        for word in self.list_buffer:
            words.append(word)
            if word is not None and END in [entry_tag(v) for v in unpack_word(word)]:
                break
        self.replayed = replay(words, self.banks)
        self.replay_pairs = len(self.replayed) & 0x1FFF
        self.state = STATE_IDLE
        return self.replayed
