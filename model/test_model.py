"""Reference model unit tests"""

import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from mazurka_model import (COUNT_WINDOW, COUNTER_ADDRESSES, MERGE_MAX_ADDRESS,  # noqa: E402
                           NO_NODE, STATUS_AXI_ERROR, STATUS_BAD, STATUS_OK, Command,
                           Counters, Graph, Queue, VisitedFilter, clear_bounds, distance,
                           filter_hash, mix, raw_tag, search)


class HashTest(unittest.TestCase):
    def test_mix_is_32_bits(self):
        for value in (0, 1, 0x1234_5678, NO_NODE, 1 << 40):
            self.assertLess(mix(value), 1 << 32)

    def test_distance_has_bit_31_clear(self):
        for node in range(200):
            self.assertEqual(distance(0xDEAD_BEEF, node) >> 31, 0)

    def test_filter_hash_fields(self):
        # Fold bits 31:22 into the low bits before taking tag and index
        index, tag = filter_hash(0x0040_0000 | 0x1C3)
        self.assertEqual((index, tag), ((0x1C3 ^ 1) & 0x3F, (0x1C3 ^ 1) >> 6))

    def test_zero_tag_becomes_one(self):
        self.assertEqual(filter_hash(5), (5, 1))
        self.assertEqual(filter_hash(69), (5, 1))


class FilterTest(unittest.TestCase):
    def test_alias_pair_is_taken_for_one(self):
        visited = VisitedFilter()
        self.assertTrue(visited.visit(5))
        self.assertFalse(visited.visit(69))

    def test_ninth_tag_evicts_the_oldest(self):
        visited = VisitedFilter()
        nodes = gen_cases.fan_neighbors()[:9]
        for node in nodes:
            self.assertTrue(visited.visit(node))
        self.assertFalse(visited.seen(nodes[0]))
        self.assertTrue(all(visited.seen(node) for node in nodes[1:]))
        self.assertTrue(visited.visit(nodes[0]))
        self.assertFalse(visited.seen(nodes[1]))

    def test_fan_shares_one_set(self):
        sets = {filter_hash(node)[0] for node in gen_cases.fan_neighbors()}
        tags = {filter_hash(node)[1] for node in gen_cases.fan_neighbors()}
        self.assertEqual(sets, {gen_cases.FAN_INDEX})
        self.assertEqual(len(tags), 32)


class QueueTest(unittest.TestCase):
    def test_merge_drops_duplicates_and_padding(self):
        queue = Queue()
        queue.merge([(5, 1), (3, 2), (5, 1), (0, NO_NODE)])
        queue.merge([(3, 2), (4, 9)])
        self.assertEqual([entry[:2] for entry in queue.entries], [[3, 2], [4, 9], [5, 1]])

    def test_merge_keeps_64_by_distance_then_id(self):
        queue = Queue()
        queue.merge([(100 - node, node) for node in range(70)])
        queue.merge([(40, 7), (40, 500)])
        self.assertEqual(len(queue.entries), 64)
        self.assertEqual(queue.entries[0][:2], [31, 69])
        keys = [(entry[0], entry[1]) for entry in queue.entries]
        self.assertEqual(keys, sorted(keys))
        nodes = [entry[1] for entry in queue.entries]
        self.assertEqual(nodes.index(500), nodes.index(60) + 1)
        self.assertEqual([entry[0] for entry in queue.entries if entry[1] == 7], [93])

    def test_pick_looks_at_first_length_entries(self):
        queue = Queue()
        queue.merge([(1, 1), (2, 2), (3, 3)])
        queue.entries[0][2] = True
        queue.entries[1][2] = True
        self.assertIsNone(queue.pick(2))
        self.assertEqual(queue.pick(3), 2)


class SearchTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.graphs = gen_cases.build_graphs()

    def run_query(self, entry, length=16, count=8, hop_limit=10, key=7):
        return search(Command(entry, 3, length, count, hop_limit), key, self.graphs[0])

    def test_bad_commands(self):
        for fields in ((5, 0, 1), (5, 65, 1), (5, 16, 0), (5, 16, 17), (NO_NODE, 16, 8)):
            result = search(Command(fields[0], 9, fields[1], fields[2], 3), 1, self.graphs[0])
            self.assertEqual(result.status, STATUS_BAD)
            self.assertEqual(result.header(), 2 << 60 | 9 << 16)

    def test_hop_limit_zero_returns_entry(self):
        result = self.run_query(1234, hop_limit=0)
        self.assertEqual((result.status, result.hops), (STATUS_OK, 0))
        self.assertEqual(result.entries, [(distance(7, 1234), 1234)])

    def test_dead_end(self):
        result = self.run_query(gen_cases.EMPTY)
        self.assertEqual((result.hops, len(result.entries), result.marking_passes), (1, 1, 1))

    def test_clique_ends_with_marking_passes(self):
        result = self.run_query(gen_cases.CLIQUE[0], count=8)
        self.assertEqual((result.hops, len(result.entries)), (4, 4))
        self.assertEqual((result.batches, result.marking_passes), (2, 3))

    def test_error_node(self):
        result = self.run_query(gen_cases.ERROR_ENTRY)
        self.assertEqual((result.status, result.hops, result.entries), (STATUS_AXI_ERROR, 1, []))
        result = self.run_query(gen_cases.ERROR_PARENT)
        self.assertEqual((result.status, result.hops), (STATUS_AXI_ERROR, 2))
        self.assertEqual(result.header() >> 60, 3)

    def test_fan_sends_32_ids(self):
        result = self.run_query(gen_cases.FAN, hop_limit=1, length=64, count=64)
        self.assertEqual(result.batches, 5)
        self.assertEqual(len(result.entries), 33)

    def test_alias_drops_partner(self):
        result = self.run_query(gen_cases.ALIAS, hop_limit=1, length=64, count=64)
        nodes = [node for _, node in result.entries]
        self.assertIn(5, nodes)
        self.assertNotIn(69, nodes)

    def test_zero_tags_are_sent_and_their_aliases_dropped(self):
        neighbors = self.graphs[0].neighbors(gen_cases.ZERO_TAG)
        zero = [node for node in neighbors if raw_tag(node) == 0]
        self.assertEqual(len(set(zero)), 16)
        aliases = [node for node in neighbors if raw_tag(node) == 1]
        self.assertEqual([filter_hash(node) for node in aliases],
                         [filter_hash(node) for node in zero[:2]])
        result = self.run_query(gen_cases.ZERO_TAG, hop_limit=1, length=32, count=32)
        sent = [node for batch in result.requested for node in batch]
        self.assertTrue(all(node in sent for node in zero))
        self.assertFalse(any(node in sent for node in aliases))
        self.assertEqual(result.request_summary()[2], 16)

    def test_request_summary_weights_lanes(self):
        result = self.run_query(1234, hop_limit=0)
        self.assertEqual(result.request_summary(), (mix(1234), 1, 0))
        result = self.run_query(gen_cases.FAN, hop_limit=1, length=64, count=64)
        total, count, _ = result.request_summary()
        self.assertEqual(count, 33)
        fan = gen_cases.fan_neighbors()
        expected = mix(gen_cases.FAN)
        for position, node in enumerate(fan):
            expected = (expected + mix(node + position % 8)) & 0xFFFF_FFFF
        self.assertEqual(total, expected)

    def test_tied_lists_are_sent_in_lane_order(self):
        for node in (gen_cases.TIE, gen_cases.DEEP_TIE):
            neighbors = self.graphs[0].neighbors(node)
            result = search(Command(node, 4, 64, 64, 1), gen_cases.TIE_KEY, self.graphs[0])
            self.assertEqual(result.requested[1:], [neighbors[first:first + 8] for first in range(0, 32, 8)])
            distances = [distance(gen_cases.TIE_KEY, neighbor) for neighbor in neighbors]
            self.assertGreaterEqual(len(distances) - len(set(distances)), 12)
            keys = [(dist, node) for dist, node in result.entries]
            self.assertEqual(keys, sorted(keys))

    def test_graphs_differ(self):
        self.assertNotEqual(self.graphs[0].neighbors(77), self.graphs[1].neighbors(77))

    def test_random_graph_stays_in_node_set(self):
        graph = Graph(0, 50)
        members = {graph.random_node(index) for index in range(50)}
        for node in members:
            for neighbor in graph.neighbors(node):
                self.assertTrue(neighbor == NO_NODE or neighbor in members)

    def test_result_is_order_free(self):
        # Merging each expansion batch by batch gives the same queue
        graph = self.graphs[0]
        queue = Queue()
        whole = Queue()
        for node in graph.neighbors(99)[:24]:
            queue.merge([(distance(1, node), node)])
        whole.merge([(distance(1, node), node) for node in graph.neighbors(99)[:24]])
        self.assertEqual(queue.entries, whole.entries)


class CounterTest(unittest.TestCase):
    # Writes that reach the core but clear nothing: ID, CORE, STATUS, BIST_FAIL,
    # MERGE_MAX and unmapped addresses
    IGNORED = (0x00, 0x01, 0x02, 0x05, 0x08, 0x09, 0x0F, MERGE_MAX_ADDRESS, 0x17, 0xFF)
    DATA = (0, 1, 0xFFFF_FFFF, 0x8000_0000, 0x5A5A_A5A5)

    def loaded(self, release):
        counters = Counters(release)
        for step, name in enumerate(COUNTER_ADDRESSES, start=1):
            counters.values[name] = 0x100 * step + step
        counters.merge_max = 37
        return counters

    def test_default_is_release_1_0(self):
        self.assertEqual(Counters().release, "1.0")
        with self.assertRaises(ValueError):
            Counters("1.2")

    def test_release_1_0_ignores_counter_writes(self):
        counters = self.loaded("1.0")
        before = dict(counters.values)
        for address in COUNTER_ADDRESSES.values():
            counters.cycle(write=(address, 0))
        self.assertEqual(counters.values, before)

    def test_write_clears_only_its_counter_whatever_the_data(self):
        for data in self.DATA:
            for name, address in COUNTER_ADDRESSES.items():
                counters = self.loaded("1.1")
                expected = dict(counters.values, **{name: 0})
                counters.cycle(write=(address, data))
                self.assertEqual(counters.values, expected)
                self.assertEqual(counters.read(MERGE_MAX_ADDRESS), 37)

    def test_counters_cleared_one_after_the_other(self):
        counters = self.loaded("1.1")
        names = list(COUNTER_ADDRESSES)
        for position, name in enumerate(reversed(names)):
            counters.cycle(write=(COUNTER_ADDRESSES[name], 0xFFFF_FFFF))
            cleared = names[len(names) - 1 - position:]
            for other in names:
                self.assertEqual(counters.values[other] == 0, other in cleared, other)

    def test_other_writes_change_nothing(self):
        for release in ("1.0", "1.1"):
            counters = self.loaded(release)
            before = (dict(counters.values), counters.merge_max)
            for address in self.IGNORED:
                for data in self.DATA:
                    counters.cycle(write=(address, data))
            self.assertEqual((counters.values, counters.merge_max), before)

    def test_clear_wins_over_a_count_in_its_cycle(self):
        counters = self.loaded("1.1")
        counters.cycle(counts={"DISTANCES": 8, "MERGES": 3, "HITS": 1},
                       write=(COUNTER_ADDRESSES["DISTANCES"], 0))
        self.assertEqual(counters.values["DISTANCES"], 0)
        self.assertEqual(counters.values["MERGES"], 0x202 + 3)
        self.assertEqual(counters.values["HITS"], 0x303 + 1)
        counters.cycle(counts={"DISTANCES": 8})
        self.assertEqual(counters.values["DISTANCES"], 8)

    def test_full_counter_clears_and_wraps(self):
        for name, address in COUNTER_ADDRESSES.items():
            counters = Counters("1.1")
            counters.values[name] = 0xFFFF_FFFF
            self.assertEqual(counters.read(address), 0xFFFF_FFFF)
            counters.cycle(counts={name: 1}, write=(address, 0x1234))
            self.assertEqual(counters.read(address), 0)
            counters.values[name] = 0xFFFF_FFF8
            counters.cycle(counts={name: 8})
            self.assertEqual(counters.read(address), 0)

    def test_reset_clears_every_counter(self):
        counters = self.loaded("1.1")
        counters.reset()
        self.assertEqual(set(counters.values.values()), {0})
        self.assertEqual(counters.merge_max, 0)

    def test_clear_bounds_hold_every_take_cycle_and_latency(self):
        # Events at random cycles around a clear requested in cycle 40 and
        # acknowledged in cycle 52, against every take cycle and latency
        rng = random.Random(11)
        request, acknowledge = 40, 52
        for _ in range(20):
            events = sorted((rng.randrange(20, 80), rng.choice((1, 8))) for _ in range(30))
            least, greatest = clear_bounds(events, request, acknowledge)
            seen = set()
            for take in range(request, acknowledge):
                for latency in range(COUNT_WINDOW + 1):
                    counters = Counters("1.1")
                    for cycle in range(100):
                        steps = sum(step for event, step in events if event + latency == cycle)
                        write = (COUNTER_ADDRESSES["DISTANCES"], 0) if cycle == take else None
                        counters.cycle(counts={"DISTANCES": steps}, write=write)
                    value = counters.values["DISTANCES"]
                    self.assertTrue(least <= value <= greatest, (take, latency, value))
                    seen.add(value)
            self.assertEqual((min(seen), max(seen)), (least, greatest))

    def test_clear_bounds_without_events_are_zero(self):
        self.assertEqual(clear_bounds([], 40, 52), (0, 0))
        self.assertEqual(clear_bounds([(10, 8), (32, 8)], 40, 52), (0, 0))
        self.assertEqual(clear_bounds([(33, 8), (60, 1)], 40, 52), (1, 9))


if __name__ == "__main__":
    unittest.main()
