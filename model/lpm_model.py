# Panpipe-LPM reference model

import bisect

NO_ROUTE = 0xFFFFFFFF
ALL_ONES = (1 << 64) - 1
LEAF_COUNT = 4096
NODE_BITS = 512
LEAF_BITS = 39

# levels and TARGET kinds
LEVEL_ROOT = 0
LEVEL_L1 = 1
LEVEL_L2 = 2
LEVEL_L3 = 3
KIND_LEAF = 4
LEVEL_NODES = (1, 8, 64, 512)
LEVEL_NAMES = ("root", "L1", "L2", "L3")

# register offsets
REG_ID = 0x00
REG_STATUS = 0x04
REG_TARGET = 0x08
REG_COMMIT = 0x0C
REG_INJECT = 0x10
REG_SNAPSHOT = 0x14
REG_LEAF = 0x20
REG_IMAGE = 0x40
REG_COUNT = 0x80
ID_BASE = 0x4C504D00

# counter numbers
COUNTER_NAMES = ("root corr", "root uncorr", "L1 corr", "L1 uncorr", "L2 corr", "L2 uncorr",
                 "L3 corr", "L3 uncorr", "RT corr", "RT uncorr")
COUNTER_MAX = 0xFFFFFFFF


def weight(value):
    return bin(value).count("1")


def columns_of_weight(bits, target):
    return [value for value in range(1 << bits) if weight(value) == target]


class SecDed:
    """Hsiao SEC-DED code given by its data columns."""

    def __init__(self, data_bits, check_bits, columns):
        assert len(columns) == data_bits
        assert len(set(columns)) == data_bits
        self.data_bits = data_bits
        self.check_bits = check_bits
        self.columns = columns
        self.column_index = {column: bit for bit, column in enumerate(columns)}
        self.width = data_bits + check_bits

    def check(self, data):
        check = 0
        for bit, column in enumerate(self.columns):
            if (data >> bit) & 1:
                check ^= column
        return check

    def encode(self, data):
        assert 0 <= data < (1 << self.data_bits)
        return data | (self.check(data) << self.data_bits)

    def decode(self, word):
        """Return (data, corrected, uncorrectable)."""
        data = word & ((1 << self.data_bits) - 1)
        stored = word >> self.data_bits
        syndrome = self.check(data) ^ stored
        if syndrome == 0:
            return data, False, False
        if syndrome in self.column_index:
            return data ^ (1 << self.column_index[syndrome]), True, False
        if weight(syndrome) == 1:
            return data, True, False
        return data, False, True


# (72,64): all weight-3 bytes ascending, then the first 8 weight-5 bytes ascending
SECDED72 = SecDed(64, 8, columns_of_weight(8, 3) + columns_of_weight(8, 5)[:8])

# (39,32): the first 32 weight-3 7-bit values ascending
SECDED39 = SecDed(32, 7, columns_of_weight(7, 3)[:32])


def check_nb(nb):
    if nb not in (5, 6, 7):
        raise ValueError("NB must be 5, 6 or 7, not %r" % (nb,))


def fanout(nb):
    return nb + 1


def encode_node(boundaries):
    """Encoded 512-bit node image of up to 7 boundaries."""
    image = 0
    for i, boundary in enumerate(boundaries):
        image |= SECDED72.encode(boundary) << (72 * i)
    return image


def decode_node(image, nb):
    """Return (boundaries as read, corrected, uncorrectable) for one node image."""
    boundaries = []
    corrected = False
    uncorrectable = False
    for i in range(nb):
        word = (image >> (72 * i)) & ((1 << 72) - 1)
        data, corr, err = SECDED72.decode(word)
        boundaries.append(data)
        corrected = corrected or corr
        uncorrectable = uncorrectable or err
    return boundaries, corrected, uncorrectable


def child_of(boundaries, key):
    """Child number: the count of boundaries at or below the key."""
    return sum(1 for boundary in boundaries if boundary <= key)


def flip_mask(positions, width):
    """OR of single-bit masks; equal positions flip one bit, positions past the width are ignored."""
    mask = 0
    for position in positions:
        if 0 <= position < width:
            mask |= 1 << position
    return mask


def wire_index(c0, c1, c2, c3):
    return (c0 << 9) | (c1 << 6) | (c2 << 3) | c3


def split_index(index):
    return (index >> 9) & 7, (index >> 6) & 7, (index >> 3) & 7, index & 7


def node_address(level, fields):
    """Node address from the child fields above it (fields = c0, c1, c2)."""
    address = 0
    for c in fields[:level]:
        address = (address << 3) | c
    return address


def inject_word(pos0=None, pos1=None):
    """INJECT register value for up to two flip positions."""
    value = 0
    if pos0 is not None:
        value |= (pos0 & 0x1FF) | (1 << 15)
    if pos1 is not None:
        value |= ((pos1 & 0x1FF) << 16) | (1 << 31)
    return value


def inject_positions(value):
    positions = []
    if value & (1 << 15):
        positions.append(value & 0x1FF)
    if value & (1 << 31):
        positions.append((value >> 16) & 0x1FF)
    return positions


# prefixes to intervals

def prefix_range(value, length):
    """Key range [low, high] covered by value/length (value masked to its length)."""
    if not 0 <= length <= 64:
        raise ValueError("prefix length %d out of 0..64" % length)
    size = 1 << (64 - length)
    low = value & ~(size - 1) & ALL_ONES
    return low, low + size - 1


def best_match_function(prefixes):
    """Return f(key) = pointer of the longest prefix covering key, or NO_ROUTE."""
    by_length = {}
    for value, length, pointer in prefixes:
        if pointer == NO_ROUTE:
            raise ValueError("pointer 0xFFFFFFFF is reserved for no route")
        low, _ = prefix_range(value, length)
        by_length.setdefault(length, {})[low >> (64 - length) if length else 0] = pointer
    lengths = sorted(by_length, reverse=True)

    def best(key):
        for length in lengths:
            pointer = by_length[length].get(key >> (64 - length) if length else 0)
            if pointer is not None:
                return pointer
        return NO_ROUTE

    return best


def intervals_from_prefixes(prefixes):
    """Sorted boundaries and the pointer of each interval (len(pointers) = len(boundaries) + 1).

    Every prefix start and every first key past a prefix end is a candidate; a candidate is a
    boundary when the best match changes there. Boundary b starts an interval at b.
    """
    best = best_match_function(prefixes)
    candidates = {0}
    for value, length, _ in prefixes:
        low, high = prefix_range(value, length)
        candidates.add(low)
        if high < ALL_ONES:
            candidates.add(high + 1)
    candidates = sorted(candidates)
    boundaries = []
    pointers = [best(0)]
    for candidate in candidates[1:]:
        pointer = best(candidate)
        if pointer != pointers[-1]:
            boundaries.append(candidate)
            pointers.append(pointer)
    return boundaries, pointers


def random_prefixes(rng, count, nested=0.3, lengths=(1, 4, 8, 16, 24, 32, 40, 48, 56, 60, 63, 64)):
    """Random prefix set with nested routes and no default route."""
    prefixes = []
    for _ in range(count):
        if prefixes and rng.random() < nested:
            value, length, _ = rng.choice(prefixes)
            if length < 64:
                new_length = rng.randint(length + 1, 64)
                low, high = prefix_range(value, length)
                value = rng.randint(low, high)
                length = new_length
        else:
            length = rng.choice(lengths)
            value = rng.getrandbits(64)
        low, _ = prefix_range(value, length)
        prefixes.append((low, length, rng.randrange(0, NO_ROUTE)))
    return prefixes


class Table:
    """A whole search table: padded boundary list and one leaf pointer per interval."""

    def __init__(self, nb, boundaries, pointers):
        check_nb(nb)
        self.nb = nb
        self.fanout = fanout(nb)
        self.intervals = self.fanout ** 4
        capacity = self.intervals - 1
        if len(boundaries) > capacity:
            raise ValueError("%d boundaries exceed the capacity %d for NB = %d" % (len(boundaries), capacity, nb))
        if len(pointers) != len(boundaries) + 1:
            raise ValueError("need one pointer per interval")
        for low, high in zip(boundaries, boundaries[1:]):
            if low > high:
                raise ValueError("boundaries must ascend")
        self.real = len(boundaries)
        self.sorted = list(boundaries) + [ALL_ONES] * (capacity - len(boundaries))

        # interval n keeps the pointer of its first key; padding intervals get the last real one
        last = len(pointers) - 1
        self.leaf_pointers = [pointers[min(n, last)] for n in range(self.intervals)]

    @classmethod
    def from_prefixes(cls, nb, prefixes):
        boundaries, pointers = intervals_from_prefixes(prefixes)
        return cls(nb, boundaries, pointers)

    def copy(self):
        other = Table.__new__(Table)
        other.__dict__.update(self.__dict__)
        other.sorted = list(self.sorted)
        other.leaf_pointers = list(self.leaf_pointers)
        return other

    def interval_start(self, n):
        return 0 if n == 0 else self.sorted[n - 1]

    def interval_empty(self, n):
        if n == self.intervals - 1:
            return False
        return self.interval_start(n) >= self.sorted[n]

    def interval_of(self, key):
        return bisect.bisect_right(self.sorted, key)

    def interval_number(self, index):
        f = self.fanout
        c0, c1, c2, c3 = split_index(index)
        if max(c0, c1, c2, c3) > self.nb:
            return None
        return ((c0 * f + c1) * f + c2) * f + c3

    def index_of_interval(self, n):
        f = self.fanout
        return wire_index(n // f ** 3, n // f ** 2 % f, n // f % f, n % f)

    def node_boundaries(self, level, address):
        """Boundaries of a node, from the implicit tree formulas."""
        f = self.fanout
        nb = self.nb
        c0, c1, c2 = (address >> 6) & 7, (address >> 3) & 7, address & 7
        if level == LEVEL_ROOT:
            return [self.sorted[(i + 1) * f ** 3 - 1] for i in range(nb)]
        if level == LEVEL_L1:
            c0 = address
            return [self.sorted[c0 * f ** 3 + (i + 1) * f ** 2 - 1] for i in range(nb)]
        if level == LEVEL_L2:
            c0, c1 = address >> 3, address & 7
            return [self.sorted[c0 * f ** 3 + c1 * f ** 2 + (i + 1) * f - 1] for i in range(nb)]
        return [self.sorted[c0 * f ** 3 + c1 * f ** 2 + c2 * f + i] for i in range(nb)]

    def node_addresses(self, level):
        """Addresses of every written node of a level."""
        fields = range(self.fanout)
        if level == LEVEL_ROOT:
            return [0]
        if level == LEVEL_L1:
            return list(fields)
        if level == LEVEL_L2:
            return [(a << 3) | b for a in fields for b in fields]
        return [(a << 6) | (b << 3) | c for a in fields for b in fields for c in fields]

    def leaf_pointer(self, index):
        n = self.interval_number(index)
        return None if n is None else self.leaf_pointers[n]

    def leaf_indices(self):
        return [self.index_of_interval(n) for n in range(self.intervals)]

    def path(self, key):
        """Child fields (c0, c1, c2, c3) of an error-free search."""
        fields = []
        for level in range(4):
            boundaries = self.node_boundaries(level, node_address(level, fields))
            fields.append(child_of(boundaries, key))
        return tuple(fields)

    def node_range(self, level, address):
        """First interval number under a node and the number of intervals it covers."""
        f = self.fanout
        fields = [(address >> 6) & 7, (address >> 3) & 7, address & 7]
        fields = fields[3 - level:] if level else []
        first = 0
        for depth, c in enumerate(fields):
            first += c * f ** (3 - depth)
        return first, f ** (4 - level)

    def set_boundary(self, position, value):
        if position >= self.real:
            raise ValueError("only real boundaries can move")
        low = self.sorted[position - 1] if position else 0
        high = self.sorted[position + 1] if position + 1 < self.real else ALL_ONES
        if not low <= value <= high:
            raise ValueError("boundary would leave its order")
        self.sorted[position] = value

    def node_of_position(self, position):
        """(level, address, slot) of the node holding sorted[position]."""
        f = self.fanout
        n = position + 1
        digits = [n // f ** 3, n // f ** 2 % f, n // f % f, n % f]
        if digits[1] == digits[2] == digits[3] == 0:
            return LEVEL_ROOT, 0, digits[0] - 1
        if digits[2] == digits[3] == 0:
            return LEVEL_L1, digits[0], digits[1] - 1
        if digits[3] == 0:
            return LEVEL_L2, (digits[0] << 3) | digits[1], digits[2] - 1
        return LEVEL_L3, (digits[0] << 6) | (digits[1] << 3) | digits[2], digits[3] - 1


class LookupResult:
    """What the RTL shows for one lookup."""

    def __init__(self, index, ix_corr, ix_err, rt_corr, rt_err, pointer):
        self.index = index
        self.ix_corr = ix_corr
        self.ix_err = ix_err
        self.rt_corr = rt_corr
        self.rt_err = rt_err
        self.err = ix_err != 0 or rt_err
        if self.err:
            self.ptr, self.hit = 0, False
        elif pointer == NO_ROUTE:
            self.ptr, self.hit = 0, False
        else:
            self.ptr, self.hit = pointer, True

    def __repr__(self):
        return ("LookupResult(index=0x%03x, corr=0x%x, err=0x%x, rt_corr=%d, rt_err=%d, ptr=0x%08x, hit=%d, rsp_err=%d)"
                % (self.index, self.ix_corr, self.ix_err, self.rt_corr, self.rt_err, self.ptr, self.hit, self.err))


class UnwrittenError(LookupError):
    pass


class Engine:
    """Transaction-level model of lpm_top with its four identical replicas.

    A commit takes effect at the accepted COMMIT write; busy stays set until settle() (the
    bench's poll). A snapshot copies the counters at the SNAPSHOT write; snap_busy stays set
    until settle_snapshot().
    """

    def __init__(self, nb):
        check_nb(nb)
        self.nb = nb
        self.nodes = [[None] * count for count in LEVEL_NODES]
        self.leaves = [None] * LEAF_COUNT
        self.counters = [0] * 10
        self.snapshot = [None] * 10
        self.node_fill = None
        self.leaf_fill = None

        # staging (no reset) and AHB state
        self.target = None
        self.image = [None] * (2 * nb)
        self.leaf = None
        self.inject = 0
        self.busy = False
        self.snap_busy = False
        self.core_in_reset = False

    # table access

    def write_node(self, level, address, boundaries, positions=()):
        assert len(boundaries) == self.nb
        image = encode_node(boundaries) ^ flip_mask(positions, NODE_BITS)
        self.nodes[level][address] = image

    def write_leaf(self, index, pointer, positions=()):
        self.leaves[index] = SECDED39.encode(pointer) ^ flip_mask(positions, LEAF_BITS)

    def read_node(self, level, address):
        image = self.nodes[level][address]
        if image is None:
            if self.node_fill is None:
                raise UnwrittenError("%s node %d read before it was written" % (LEVEL_NAMES[level], address))
            self.write_node(level, address, self.node_fill(level, address))
            image = self.nodes[level][address]
        return image

    def read_leaf(self, index):
        word = self.leaves[index]
        if word is None:
            if self.leaf_fill is None:
                raise UnwrittenError("leaf %d read before it was written" % index)
            self.write_leaf(index, self.leaf_fill(index))
            word = self.leaves[index]
        return word

    # lookup

    def lookup(self, key, count=True):
        assert 0 <= key <= ALL_ONES
        fields = []
        ix_corr = 0
        ix_err = 0
        for level in range(4):
            image = self.read_node(level, node_address(level, fields))
            boundaries, corrected, uncorrectable = decode_node(image, self.nb)
            ix_corr |= corrected << level
            ix_err |= uncorrectable << level

            # an uncorrectable word is compared as stored
            fields.append(child_of(boundaries, key))
        index = wire_index(*fields)
        pointer, rt_corr, rt_err = SECDED39.decode(self.read_leaf(index))
        result = LookupResult(index, ix_corr, ix_err, rt_corr, rt_err, pointer)
        if count:
            events = []
            for level in range(4):
                events += [(ix_corr >> level) & 1, (ix_err >> level) & 1]
            events += [int(rt_corr), int(rt_err)]
            self.add_events(events)
        return result

    def add_events(self, events):
        for k, amount in enumerate(events):
            self.counters[k] = min(COUNTER_MAX, self.counters[k] + amount)

    # AHB register map

    def register_name(self, address):
        offset = address & 0xFF
        fixed = {REG_ID: "ID", REG_STATUS: "STATUS", REG_TARGET: "TARGET", REG_COMMIT: "COMMIT",
                 REG_INJECT: "INJECT", REG_SNAPSHOT: "SNAPSHOT", REG_LEAF: "LEAF"}
        if offset in fixed:
            return fixed[offset]
        if REG_IMAGE <= offset < REG_IMAGE + 8 * self.nb:
            return "IMAGE"
        if REG_COUNT <= offset < REG_COUNT + 40:
            return "COUNT"
        return None

    def status(self):
        return int(self.busy) | (int(self.core_in_reset) << 1) | (int(self.snap_busy) << 2)

    def target_valid(self):
        if self.target is None:
            return False
        address = self.target & 0xFFF
        kind = (self.target >> 16) & 7
        if kind == KIND_LEAF:
            return True
        if kind > KIND_LEAF:
            return False
        return address < LEVEL_NODES[kind]

    def ahb_read(self, address):
        """Return (data, error)."""
        name = self.register_name(address)
        if address & 3 or name is None:
            return 0, True
        offset = address & 0xFF
        if name == "ID":
            return ID_BASE + self.nb, False
        if name == "STATUS":
            return self.status(), False
        if name == "TARGET":
            return self.target, False
        if name in ("COMMIT", "SNAPSHOT"):
            return 0, False
        if name == "INJECT":
            return self.inject, False
        if name == "LEAF":
            return self.leaf, False
        if name == "IMAGE":
            return self.image[(offset - REG_IMAGE) // 4], False
        if self.snap_busy:
            return 0, True
        return self.snapshot[(offset - REG_COUNT) // 4], False

    def ahb_write(self, address, data):
        """Return True when the write gets the ERROR response."""
        name = self.register_name(address)
        offset = address & 0xFF
        data &= 0xFFFFFFFF
        if address & 3 or name is None:
            return True
        if name in ("ID", "STATUS", "COUNT"):
            return True
        if name == "SNAPSHOT":
            if self.snap_busy or self.core_in_reset:
                return True
            self.snapshot = list(self.counters)
            self.snap_busy = True
            return False
        if self.busy or self.core_in_reset:
            return True
        if name == "TARGET":
            self.target = data & 0x0007_0FFF
        elif name == "INJECT":
            self.inject = data & 0x81FF_81FF
        elif name == "LEAF":
            self.leaf = data
        elif name == "IMAGE":
            self.image[(offset - REG_IMAGE) // 4] = data
        else:
            if not self.target_valid():
                return True
            self.run_commit()
            self.busy = True
        return False

    def run_commit(self):
        kind = (self.target >> 16) & 7
        address = self.target & 0xFFF
        positions = inject_positions(self.inject)
        if kind == KIND_LEAF:
            if self.leaf is None:
                raise UnwrittenError("LEAF staging register never written")
            self.write_leaf(address, self.leaf, positions)
            return
        if None in self.image:
            raise UnwrittenError("IMAGE staging registers not all written")
        boundaries = [self.image[2 * i] | (self.image[2 * i + 1] << 32) for i in range(self.nb)]
        self.write_node(kind, address, boundaries, positions)

    def settle(self):
        """The commit handshake has finished (STATUS busy reads 0)."""
        self.busy = False

    def settle_snapshot(self):
        self.snap_busy = False

    # resets

    def reset_core(self):
        """rst_n pulse: the table is kept, counters clear, a commit still requested runs again."""
        self.counters = [0] * 10
        if self.snap_busy:
            self.snapshot = [0] * 10

    def reset_ahb(self):
        """hresetn pulse: INJECT and the handshake state clear; staging data is kept."""
        self.inject = 0
        self.busy = False
        self.snap_busy = False


# AHB write sequences

def node_load_writes(nb, level, address, boundaries, positions=()):
    """(register, data) writes that load one node; a poll of STATUS busy follows COMMIT."""
    writes = [(REG_TARGET, (level << 16) | address)]
    for i, boundary in enumerate(boundaries[:nb]):
        writes.append((REG_IMAGE + 8 * i, boundary & 0xFFFFFFFF))
        writes.append((REG_IMAGE + 8 * i + 4, boundary >> 32))
    writes.append((REG_INJECT, inject_word(*(list(positions) + [None, None])[:2])))
    writes.append((REG_COMMIT, 0))
    return writes


def leaf_load_writes(index, pointer, positions=()):
    writes = [(REG_TARGET, (KIND_LEAF << 16) | index), (REG_LEAF, pointer)]
    writes.append((REG_INJECT, inject_word(*(list(positions) + [None, None])[:2])))
    writes.append((REG_COMMIT, 0))
    return writes


def brute_force_lpm(prefixes, key):
    """Longest-prefix match by a scan of every prefix (later entries win on a tie)."""
    best_length = -1
    best_pointer = NO_ROUTE
    for value, length, pointer in prefixes:
        low, high = prefix_range(value, length)
        if low <= key <= high and length >= best_length:
            best_length = length
            best_pointer = pointer
    return best_pointer
