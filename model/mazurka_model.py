"""Mazurka-GSS reference model"""

from dataclasses import dataclass, field

MASK32 = 0xFFFF_FFFF
NO_NODE = 0xFFFF_FFFF

STATUS_OK = 0
STATUS_BUSY = 1
STATUS_BAD = 2
STATUS_AXI_ERROR = 3

QUEUE_SIZE = 64
NEIGHBORS = 32
BATCH_SIZE = 8


# Hashes shared with the testbench

def mix(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def distance(key, node):
    return mix(mix(node) ^ key) & 0x7FFF_FFFF


# Synthetic graph

@dataclass
class Graph:
    """Neighbor lists of every 32-bit ID, hashed, with a table of fixed nodes."""

    seed: int
    nodes: int
    special: dict = field(default_factory=dict)
    errors: set = field(default_factory=set)

    def random_node(self, index):
        return (index * 0x9E3779B1 + 0x7F4A7C15) & MASK32

    def raw(self, node, place):
        return mix((mix(node ^ self.seed) + place * 0x9E3779B9) & MASK32)

    def neighbor(self, node, place):
        value = self.raw(node, place)
        kind = value >> 27

        # Leave one place in 32 empty
        if kind == 0:
            return NO_NODE

        # Repeat the previous place's node in one place in 32
        if kind == 1 and place > 0:
            value = self.raw(node, place - 1)
        return self.random_node(value % self.nodes)

    def neighbors(self, node):
        if node in self.special:
            return list(self.special[node])
        return [self.neighbor(node, place) for place in range(NEIGHBORS)]

    def is_error(self, node):
        return node in self.errors


# Visited filter

def raw_tag(node):
    folded = (node & 0x3F_FFFF) ^ (node >> 22)
    return (folded >> 6) & 0xFFFF


def filter_hash(node):
    folded = (node & 0x3F_FFFF) ^ (node >> 22)
    tag = raw_tag(node)
    if tag == 0:
        tag = 1
    index = (folded & 0x3F) ^ ((folded >> 16) & 0x3F)
    return index, tag


class VisitedFilter:
    def __init__(self):
        self.sets = [[0] * 8 for _ in range(64)]

    def seen(self, node):
        index, tag = filter_hash(node)
        return tag in self.sets[index]

    def visit(self, node):
        """Return True for a new ID, which is then inserted at way 0."""
        index, tag = filter_hash(node)
        ways = self.sets[index]
        if tag in ways:
            return False
        self.sets[index] = [tag] + ways[:7]
        return True


# Candidate queue

class Queue:
    def __init__(self):
        self.entries = []

    def merge(self, batch):
        present = {entry[1] for entry in self.entries}
        for dist, node in batch:
            if node == NO_NODE or node in present:
                continue
            present.add(node)
            self.entries.append([dist, node, False])
        self.entries.sort(key=lambda entry: (entry[0], entry[1]))
        del self.entries[QUEUE_SIZE:]

    def pick(self, length):
        for position in range(min(length, len(self.entries))):
            if not self.entries[position][2]:
                return position
        return None


# Commands and results

@dataclass
class Command:
    entry: int
    slot: int
    length: int
    count: int
    hop_limit: int
    reserved: int = 0

    def word(self):
        return ((self.entry & MASK32)
                | (self.slot & 0x1F) << 32
                | (self.length & 0x7F) << 37
                | (self.count & 0x7F) << 44
                | (self.hop_limit & 0xFF) << 51
                | (self.reserved & 0x1F) << 59)

    def is_bad(self):
        return (self.length == 0 or self.length > QUEUE_SIZE
                or self.count == 0 or self.count > self.length
                or self.entry == NO_NODE)


@dataclass
class Result:
    status: int
    slot: int
    hops: int = 0
    entries: list = field(default_factory=list)
    batches: int = 0
    marking_passes: int = 0
    requested: list = field(default_factory=list)

    def header(self):
        return (len(self.entries) | (self.hops & 0xFF) << 8
                | (self.slot & 0x1F) << 16 | (self.status & 0xF) << 60)

    def beats(self):
        return [node | dist << 32 for dist, node in self.entries]

    def request_summary(self):
        """Return the ID sum, ID count and zero-tag count of the requests."""
        total = 0
        zero_tags = 0
        for batch in self.requested:
            for lane, node in enumerate(batch):
                total = (total + mix((node + lane) & MASK32)) & MASK32
                zero_tags += raw_tag(node) == 0
        count = sum(len(batch) for batch in self.requested)
        return total, count, zero_tags


def busy_result(slot):
    return Result(STATUS_BUSY, slot)


def search(command, key, graph):
    """Run one query as the specification describes and return its result."""
    if command.is_bad():
        return Result(STATUS_BAD, command.slot)

    visited = VisitedFilter()
    queue = Queue()

    # Start from the entry node
    visited.visit(command.entry)
    queue.merge([(distance(key, command.entry), command.entry)])
    requested = [[command.entry]]
    marking_passes = 0
    hops = 0

    # Expand until no pick is left or the hop limit is reached
    while True:
        position = queue.pick(command.length)
        if position is None or hops == command.hop_limit:
            break
        queue.entries[position][2] = True
        hops += 1
        node = queue.entries[position][1]

        if graph.is_error(node):
            return Result(STATUS_AXI_ERROR, command.slot, hops, [],
                          len(requested), marking_passes, requested)

        unvisited = [neighbor for neighbor in graph.neighbors(node)
                     if neighbor != NO_NODE and visited.visit(neighbor)]
        if not unvisited:
            marking_passes += 1
            continue
        requested += [unvisited[first:first + BATCH_SIZE]
                      for first in range(0, len(unvisited), BATCH_SIZE)]
        queue.merge([(distance(key, neighbor), neighbor) for neighbor in unvisited])

    count = min(command.count, len(queue.entries))
    entries = [(dist, node) for dist, node, _ in queue.entries[:count]]
    return Result(STATUS_OK, command.slot, hops, entries, len(requested), marking_passes,
                  requested)


# Statistics counters

RELEASES = ("1.0", "1.1")

COUNTER_ADDRESSES = {"DISTANCES": 0x10, "MERGES": 0x11, "HITS": 0x12,
                     "MISSES": 0x13, "DROPPED": 0x14, "AXI_ERRORS": 0x15}
MERGE_MAX_ADDRESS = 0x16

# Most clk cycles from an event to its count in the counter. The bench
# takes the same number for the free window around a clear.
COUNT_WINDOW = 8


class Counters:
    """The counters of the core, one clk cycle at a time. Release 1.0 ignores
    every write, and from release 1.1 a write to a counter clears it."""

    def __init__(self, release="1.0"):
        if release not in RELEASES:
            raise ValueError(f"release {release} is not one of {', '.join(RELEASES)}")
        self.release = release
        self.values = dict.fromkeys(COUNTER_ADDRESSES, 0)
        self.merge_max = 0

    def reset(self):
        self.values = dict.fromkeys(COUNTER_ADDRESSES, 0)
        self.merge_max = 0

    def clears(self, address):
        """Return the counter that a write to address clears, or None."""
        if self.release == "1.0":
            return None
        for name, counter_address in COUNTER_ADDRESSES.items():
            if counter_address == address:
                return name
        return None

    def cycle(self, counts=None, write=None, merge_length=None):
        """Run one cycle. counts maps a counter to its step in this cycle,
        write is the (address, data) that the core takes in it, and
        merge_length the length of a merge that ends in it."""
        cleared = self.clears(write[0]) if write is not None else None
        for name, step in (counts or {}).items():
            self.values[name] = (self.values[name] + step) & MASK32

        # The clear wins, so this cycle's count is lost
        if cleared is not None:
            self.values[cleared] = 0
        if merge_length is not None:
            self.merge_max = max(self.merge_max, merge_length)

    def read(self, address):
        for name, counter_address in COUNTER_ADDRESSES.items():
            if counter_address == address:
                return self.values[name]
        if address == MERGE_MAX_ADDRESS:
            return self.merge_max
        raise ValueError(f"address {address:#x} is not a counter")


def clear_bounds(events, request, acknowledge, window=COUNT_WINDOW):
    """Return the least and the greatest count that a counter can hold after
    a clear, once every event has been counted. events lists (cycle, step) of
    the events at the ports, request is the first clk cycle after the rise of
    csr_req and acknowledge the first one after the rise of csr_ack. The
    clear is taken in a cycle from request to acknowledge - 1, and an event
    is counted 0 to window cycles after its own cycle."""
    least = sum(step for cycle, step in events if cycle >= acknowledge)
    greatest = sum(step for cycle, step in events if cycle > request - window)
    return least & MASK32, greatest & MASK32
