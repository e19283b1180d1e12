# Panpipe-LPM model tests

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lpm_model as lpm


def load_engine(table):
    engine = lpm.Engine(table.nb)
    for level in range(4):
        for address in table.node_addresses(level):
            engine.write_node(level, address, table.node_boundaries(level, address))
    for n in range(table.intervals):
        engine.write_leaf(table.index_of_interval(n), table.leaf_pointers[n])
    return engine


def keys_around(table, rng, count):
    keys = [0, lpm.ALL_ONES, 1, lpm.ALL_ONES - 1]
    for boundary in table.sorted[:table.real]:
        keys += [boundary, max(boundary - 1, 0), min(boundary + 1, lpm.ALL_ONES)]
    keys += [rng.getrandbits(64) for _ in range(count)]
    return keys


class SecDedTest(unittest.TestCase):

    def test_columns(self):
        print("  columns of both codes")
        self.assertEqual(lpm.SECDED72.columns[:5], [0x07, 0x0B, 0x0D, 0x0E, 0x13])
        self.assertEqual(lpm.SECDED72.columns[56:], [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57])
        self.assertEqual(len(lpm.SECDED39.columns), 32)
        self.assertEqual(lpm.SECDED39.columns[-1], 0x62)
        self.assertEqual(lpm.SECDED72.encode(0), 0)
        self.assertEqual(lpm.SECDED39.encode(0), 0)

    def check_code(self, code, samples, rng):
        for data in samples:
            word = code.encode(data)
            self.assertEqual(code.decode(word), (data, False, False))

            # every single-bit error is corrected
            for bit in range(code.width):
                self.assertEqual(code.decode(word ^ (1 << bit)), (data, True, False), "bit %d" % bit)

            # sampled double errors are detected and the data passes unchanged
            for _ in range(200):
                first, second = rng.sample(range(code.width), 2)
                damaged = word ^ (1 << first) ^ (1 << second)
                decoded, corrected, uncorrectable = code.decode(damaged)
                self.assertTrue(uncorrectable and not corrected)
                self.assertEqual(decoded, damaged & ((1 << code.data_bits) - 1))

    def test_secded72(self):
        print("  (72,64) single and double errors")
        rng = random.Random(72)
        samples = [0, lpm.ALL_ONES, 1 << 63] + [rng.getrandbits(64) for _ in range(20)]
        self.check_code(lpm.SECDED72, samples, rng)

    def test_secded39(self):
        print("  (39,32) single and double errors")
        rng = random.Random(39)
        samples = [0, lpm.NO_ROUTE, 1 << 31] + [rng.getrandbits(32) for _ in range(20)]
        self.check_code(lpm.SECDED39, samples, rng)

    def test_every_double_error_72(self):
        print("  (72,64) every double error of one word")
        word = lpm.SECDED72.encode(0x0123_4567_89AB_CDEF)
        for first in range(72):
            for second in range(first + 1, 72):
                self.assertTrue(lpm.SECDED72.decode(word ^ (1 << first) ^ (1 << second))[2])


class TableTest(unittest.TestCase):

    def load_engine(self, table):
        return load_engine(table)

    def test_lookup_equals_brute_force(self):
        for nb in (5, 6, 7):
            for trial, count in enumerate([0, 1, 5, 80, (nb + 1) ** 4 // 3]):
                rng = random.Random(100 * nb + trial)
                prefixes = lpm.random_prefixes(rng, count)
                table = lpm.Table.from_prefixes(nb, prefixes)
                engine = self.load_engine(table)
                keys = keys_around(table, rng, 300)
                print("  NB %d trial %d: %d prefixes, %d boundaries, %d keys" % (nb, trial, len(prefixes), table.real, len(keys)))
                for key in keys:
                    result = engine.lookup(key)
                    expected = lpm.brute_force_lpm(prefixes, key)
                    self.assertFalse(result.err)
                    self.assertEqual(result.ix_corr, 0)
                    self.assertEqual(result.hit, expected != lpm.NO_ROUTE, hex(key))
                    self.assertEqual(result.ptr, 0 if expected == lpm.NO_ROUTE else expected, hex(key))
                    self.assertEqual(lpm.wire_index(*table.path(key)), result.index)
                    self.assertEqual(table.interval_number(result.index), table.interval_of(key))

    def test_keys_zero_and_all_ones(self):
        print("  keys 0 and all ones reach the first and last interval")
        for nb in (5, 6, 7):
            rng = random.Random(nb)
            table = lpm.Table.from_prefixes(nb, lpm.random_prefixes(rng, 40))
            self.assertEqual(table.path(0)[0], 0)
            self.assertEqual(table.path(lpm.ALL_ONES), (nb, nb, nb, nb))
            self.assertEqual(table.interval_of(lpm.ALL_ONES), table.intervals - 1)
            engine = self.load_engine(table)
            self.assertEqual(engine.lookup(lpm.ALL_ONES).index, lpm.wire_index(nb, nb, nb, nb))

    def test_all_ones_prefix(self):
        print("  a /64 on the all-ones key and a default route")
        prefixes = [(0, 0, 5), (lpm.ALL_ONES, 64, 9), (lpm.ALL_ONES - 1, 64, 7)]
        for nb in (5, 6, 7):
            engine = self.load_engine(lpm.Table.from_prefixes(nb, prefixes))
            self.assertEqual(engine.lookup(lpm.ALL_ONES).ptr, 9)
            self.assertEqual(engine.lookup(lpm.ALL_ONES - 1).ptr, 7)
            self.assertEqual(engine.lookup(lpm.ALL_ONES - 2).ptr, 5)
            self.assertEqual(engine.lookup(0).ptr, 5)

    def test_padding(self):
        print("  padding with all ones")
        prefixes = [(0x2001_0DB8_0000_0000, 32, 11)]
        table = lpm.Table.from_prefixes(6, prefixes)
        self.assertEqual(table.real, 2)
        self.assertEqual(len(table.sorted), 7 ** 4 - 1)
        self.assertTrue(all(value == lpm.ALL_ONES for value in table.sorted[2:]))
        self.assertEqual(table.node_boundaries(lpm.LEVEL_ROOT, 0), [lpm.ALL_ONES] * 6)
        self.assertEqual(table.node_boundaries(lpm.LEVEL_L3, 0), [0x2001_0DB8_0000_0000, 0x2001_0DB9_0000_0000] + [lpm.ALL_ONES] * 4)
        self.assertEqual(table.leaf_pointers[0], lpm.NO_ROUTE)
        self.assertEqual(table.leaf_pointers[1], 11)
        self.assertEqual(table.leaf_pointers[-1], lpm.NO_ROUTE)

    def test_capacity(self):
        print("  capacity F^4 - 1")
        for nb in (5, 6, 7):
            capacity = (nb + 1) ** 4 - 1
            lpm.Table(nb, list(range(1, capacity + 1)), list(range(capacity + 1)))
            with self.assertRaises(ValueError):
                lpm.Table(nb, list(range(1, capacity + 2)), list(range(capacity + 2)))
        with self.assertRaises(ValueError):
            lpm.Table(8, [], [0])

    def test_node_of_position(self):
        print("  every sorted position sits in exactly one node")
        for nb in (5, 6, 7):
            table = lpm.Table(nb, list(range(1, (nb + 1) ** 4)), list(range((nb + 1) ** 4)))
            seen = set()
            for level in range(4):
                for address in table.node_addresses(level):
                    for slot, value in enumerate(table.node_boundaries(level, address)):
                        self.assertEqual(table.node_of_position(value - 1), (level, address, slot))
                        seen.add(value)
            self.assertEqual(len(seen), (nb + 1) ** 4 - 1)


class ErrorTest(unittest.TestCase):

    def setUp(self):
        rng = random.Random(5)
        self.table = lpm.Table.from_prefixes(7, lpm.random_prefixes(rng, 400))
        self.engine = load_engine(self.table)
        self.key = self.table.sorted[300] + 3
        self.path = self.table.path(self.key)

    def rewrite(self, level, positions):
        address = lpm.node_address(level, self.path)
        self.engine.write_node(level, address, self.table.node_boundaries(level, address), positions)

    def test_single_errors_every_level(self):
        print("  single errors at every level and in the leaf")
        clean = self.engine.lookup(self.key)
        for level in range(4):
            for position in (0, 63, 64, 71, 72 * 6 + 5):
                self.rewrite(level, [position])
                result = self.engine.lookup(self.key)
                self.assertEqual(result.ix_corr, 1 << level)
                self.assertEqual((result.ptr, result.hit, result.err), (clean.ptr, clean.hit, False))
            self.rewrite(level, [])
        index = clean.index
        pointer = self.table.leaf_pointer(index)
        for position in (0, 31, 32, 38):
            self.engine.write_leaf(index, pointer, [position])
            result = self.engine.lookup(self.key)
            self.assertTrue(result.rt_corr and not result.err)
            self.assertEqual(result.ptr, clean.ptr)
        self.engine.write_leaf(index, pointer)

    def test_double_errors_every_level(self):
        print("  double errors at every level and in the leaf")
        for level in range(4):
            self.rewrite(level, [10, 11])
            result = self.engine.lookup(self.key)
            self.assertEqual(result.ix_err & (1 << level), 1 << level)
            self.assertEqual((result.ptr, result.hit, result.err), (0, False, True))
            self.rewrite(level, [])
        index = self.engine.lookup(self.key).index
        self.engine.write_leaf(index, self.table.leaf_pointer(index), [3, 35])
        result = self.engine.lookup(self.key)
        self.assertTrue(result.rt_err and result.err)

    def test_two_single_errors_in_two_boundaries(self):
        print("  single errors in two boundaries of one node")
        self.rewrite(lpm.LEVEL_L2, [5, 72 + 70])
        result = self.engine.lookup(self.key)
        self.assertEqual((result.ix_corr, result.ix_err, result.err), (4, 0, False))

    def test_uncorrected_data_steers(self):
        print("  an uncorrectable boundary is compared as stored")
        level = lpm.LEVEL_ROOT
        boundaries = self.table.node_boundaries(level, 0)

        # flip two high data bits of root boundary 0 so it grows past the key
        self.rewrite(level, [62, 61])
        damaged = boundaries[0] ^ (3 << 61)
        result = self.engine.lookup(self.key)
        self.assertEqual(result.index >> 9, sum(1 for b in [damaged] + boundaries[1:] if b <= self.key))
        self.assertTrue(result.err)

    def test_unused_bits_and_equal_positions(self):
        print("  flips in unused bits are ignored and equal positions flip once")
        engine = lpm.Engine(5)
        table = lpm.Table(5, [10, 20], [1, 2, 3])
        for level in range(4):
            for address in table.node_addresses(level):
                engine.write_node(level, address, table.node_boundaries(level, address), [72 * 5 + 1, 511])
        for n in range(table.intervals):
            engine.write_leaf(table.index_of_interval(n), table.leaf_pointers[n], [100, 200])
        result = engine.lookup(15)
        self.assertEqual((result.ix_corr, result.ix_err, result.rt_corr, result.ptr), (0, 0, False, 2))
        self.assertEqual(lpm.flip_mask([7, 7], 72), 1 << 7)

    def test_counters_saturate(self):
        print("  counters add per lookup and saturate")
        self.rewrite(lpm.LEVEL_L1, [4])
        self.engine.counters = [0] * 10
        for _ in range(3):
            self.engine.lookup(self.key)
        self.assertEqual(self.engine.counters, [0, 0, 3, 0, 0, 0, 0, 0, 0, 0])
        self.engine.counters[2] = lpm.COUNTER_MAX - 1
        self.engine.add_events([0, 0, 4, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(self.engine.counters[2], lpm.COUNTER_MAX)
        self.engine.lookup(self.key)
        self.assertEqual(self.engine.counters[2], lpm.COUNTER_MAX)


class RegisterTest(unittest.TestCase):

    def setUp(self):
        self.engine = lpm.Engine(6)

    def test_id_and_unmapped(self):
        print("  ID, unmapped, misaligned and read-only accesses")
        self.assertEqual(self.engine.ahb_read(lpm.REG_ID), (0x4C504D06, False))
        self.assertTrue(self.engine.ahb_read(0x18)[1])
        self.assertTrue(self.engine.ahb_read(0x42)[1])
        self.assertTrue(self.engine.ahb_read(lpm.REG_IMAGE + 8 * 6)[1])
        self.assertFalse(self.engine.ahb_read(lpm.REG_IMAGE + 8 * 5 + 4)[1])
        self.assertTrue(self.engine.ahb_write(lpm.REG_ID, 0))
        self.assertTrue(self.engine.ahb_write(lpm.REG_COUNT, 0))
        self.assertTrue(self.engine.ahb_write(lpm.REG_STATUS, 0))

    def test_commit_rules(self):
        print("  commit target checks and busy")
        engine = self.engine
        for i in range(12):
            engine.ahb_write(lpm.REG_IMAGE + 4 * i, i)

        # root address 1, L1 node 8, L2 node 64, L3 node 512 and kind 5
        for target, refused in ((0x00001, True), (0x10008, True), (0x20040, True), (0x30200, True), (0x50000, True)):
            engine.ahb_write(lpm.REG_TARGET, target)
            self.assertEqual(engine.ahb_write(lpm.REG_COMMIT, 0), refused, hex(target))
            engine.settle()
        self.assertFalse(engine.ahb_write(lpm.REG_TARGET, (3 << 16) | 511))
        self.assertFalse(engine.ahb_write(lpm.REG_COMMIT, 0))
        self.assertEqual(engine.ahb_read(lpm.REG_STATUS), (1, False))
        self.assertTrue(engine.ahb_write(lpm.REG_TARGET, 0))
        self.assertTrue(engine.ahb_write(lpm.REG_COMMIT, 0))
        engine.settle()
        self.assertFalse(engine.ahb_write(lpm.REG_TARGET, 0))
        self.assertEqual(engine.ahb_read(lpm.REG_TARGET), (0, False))

    def test_write_sequences(self):
        print("  node and leaf load sequences through the register map")
        table = lpm.Table(6, [100, 200, 300], [1, 2, 3, 4])
        engine = self.engine
        for level in range(4):
            for address in table.node_addresses(level):
                for register, data in lpm.node_load_writes(6, level, address, table.node_boundaries(level, address)):
                    self.assertFalse(engine.ahb_write(register, data))
                engine.settle()
        for n in range(table.intervals):
            for register, data in lpm.leaf_load_writes(table.index_of_interval(n), table.leaf_pointers[n]):
                self.assertFalse(engine.ahb_write(register, data))
            engine.settle()
        self.assertEqual(engine.lookup(250).ptr, 3)
        self.assertEqual(engine.lookup(50).hit, True)

        # injected flips through INJECT
        for register, data in lpm.leaf_load_writes(lpm.wire_index(0, 0, 0, 2), 3, [1, 2]):
            engine.ahb_write(register, data)
        self.assertTrue(engine.lookup(250).err)
        self.assertEqual(engine.ahb_read(lpm.REG_INJECT), (lpm.inject_word(1, 2), False))

    def test_snapshot(self):
        print("  snapshot, COUNT reads and resets")
        engine = self.engine
        engine.counters[4] = 7
        self.assertFalse(engine.ahb_write(lpm.REG_SNAPSHOT, 0))
        self.assertTrue(engine.ahb_read(lpm.REG_COUNT + 16)[1])
        self.assertTrue(engine.ahb_write(lpm.REG_SNAPSHOT, 0))
        engine.settle_snapshot()
        self.assertEqual(engine.ahb_read(lpm.REG_COUNT + 16), (7, False))
        engine.reset_core()
        self.assertEqual(engine.counters, [0] * 10)
        self.assertEqual(engine.ahb_read(lpm.REG_COUNT + 16), (7, False))
        engine.core_in_reset = True
        self.assertTrue(engine.ahb_write(lpm.REG_SNAPSHOT, 0))
        self.assertTrue(engine.ahb_write(lpm.REG_LEAF, 0))


if __name__ == "__main__":
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    outcome = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    failed = len(outcome.failures) + len(outcome.errors)
    print("%d passed, %d failed" % (outcome.testsRun - failed, failed))
    sys.exit(0 if outcome.wasSuccessful() else 1)
