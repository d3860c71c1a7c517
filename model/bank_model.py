import argparse
import pathlib
import random
import sys
from collections import deque, namedtuple

from obr_model import A_BASE, ADD, DELETE, EXECUTE, REPLACE, ModelError, Partition, pack_event, unpack_event

# SIZES
NODES = 512
LEVELS = 256
SLOT = 4
BANK_QUEUE = 4
LEVEL_QUEUE = 2
BOOK_QUEUE = 3
BASES = (10_000, 25_000, 40_000, 1_000_000, 7_000, 123_456, 500, 90_000)

# AREA
FLOP_UM2 = 0.29
CELL_UM2 = 0.135
AREA_LEFT_UM2 = 90.0
FLOP_LIMIT = 250

# A level of None is a price outside the window. word is the feed word, when replayed.
Event = namedtuple("Event", "kind order_id level quantity side word", defaults=(None, None))
START = "start"
END = "end"
PORTS = ("N0", "N1", "L")


def bank(node):
    return node & 1


def side_of(level):
    return (level >> 4) & 1


def symbol_price(level):
    symbol = level >> 5
    return symbol, BASES[symbol] + (level & 31)


def event_side(event):
    return side_of(event.level) if event.side is None else event.side


# CANDIDATES
class Candidate:
    def __init__(self, name, title, flops, cells, move=False, partner_prev=False, partner_held=False,
                 keep=False, store=0, merge=False, hand_over=False, early_refill=False):
        self.name = name
        self.title = title
        self.flops = flops
        self.cells = cells
        self.move = move
        self.partner_prev = partner_prev or partner_held
        self.partner_held = partner_held
        self.keep = keep
        self.store = store
        self.merge = merge
        self.hand_over = hand_over
        self.early_refill = early_refill

    def flop_equivalent(self):
        return self.flops + self.cells * CELL_UM2 / FLOP_UM2

    def area(self):
        return self.flops * FLOP_UM2 + self.cells * CELL_UM2


# A store entry holds a 108-bit word, a 9-bit bank and address, a valid bit and
# an age bit, and needs an address compare and a share of the 108-bit return mux.
STORE_ENTRY_FLOPS = 120
STORE_ENTRY_CELLS = 130

# B widens every held node word by the 9-bit prev of the partner node: the
# 8 queue entries, the lookup register and the link stage's copy.
PARTNER_FLOPS = 9 * (8 + 2) + 17
PARTNER_CELLS = 220

CANDIDATES = (
    Candidate("base", "as built", 0, 0),
    Candidate("A", "re-queue moves to a node opposite the new tail", 72, 100, move=True),
    Candidate("B", "prev in the other bank's word, read again to write it", PARTNER_FLOPS, PARTNER_CELLS,
              partner_prev=True),
    Candidate("BH", "prev in the other bank's word, that word held", PARTNER_FLOPS + 117, PARTNER_CELLS + 40,
              partner_held=True),
    Candidate("C0", "queue keeps drained words", 8, 40, keep=True),
    Candidate("C2", "C0 and a 2-word store", 8 + 2 * STORE_ENTRY_FLOPS, 40 + 2 * STORE_ENTRY_CELLS,
              keep=True, store=2),
    Candidate("C4", "C0 and a 4-word store", 8 + 4 * STORE_ENTRY_FLOPS, 40 + 4 * STORE_ENTRY_CELLS,
              keep=True, store=4),
    Candidate("C8", "C0 and an 8-word store", 8 + 8 * STORE_ENTRY_FLOPS, 40 + 8 * STORE_ENTRY_CELLS,
              keep=True, store=8),
    Candidate("D", "C0 and superseded writes dropped", 16, 90, keep=True, merge=True),
    Candidate("E", "a deleted node handed to the next add", 11, 30, hand_over=True),
    Candidate("F", "the refill read requested with the pop", 2, 20, early_refill=True),
)


# ACCESS PLAN OF ONE OPERATION
class Plan:
    __slots__ = ("kind", "lookup_words", "lookup_level", "link_words", "old_level", "push_words",
                 "level_writes", "freed", "node", "hints", "refill_bank", "small")

    def __init__(self, kind):
        self.kind = kind
        self.lookup_words = []
        self.lookup_level = None
        self.link_words = []
        self.old_level = None
        self.push_words = []
        self.level_writes = []
        self.freed = None
        self.node = None
        self.hints = []
        self.refill_bank = None
        self.small = set()

    def write_words(self):
        return set(self.link_words) | set(self.push_words)

    def counts(self):
        """Accesses per port, as (reads, writes) for N0, N1 and L."""
        reads = [0, 0]
        writes = [0, 0]
        for word in self.lookup_words + self.link_words:
            reads[bank(word)] += 1
        for word in self.link_words + self.push_words:
            writes[bank(word)] += 1
        if self.refill_bank is not None:
            reads[self.refill_bank] += 1
        level_reads = (self.lookup_level is not None) + (self.old_level is not None)
        return ((reads[0], writes[0]), (reads[1], writes[1]), (level_reads, len(self.level_writes)))

    def loads(self):
        return [sum(pair) for pair in self.counts()]

    def listing(self):
        """The accesses in the order of the plan's table: lookup reads, link reads, writes at the commit."""
        def words(group):
            return " ".join("N%d[%d]" % (bank(word), word >> 1) for word in group)

        def levels(group):
            return " ".join("L[0x%02x]" % level for level in group)

        lookup = words(self.lookup_words) + (" " + levels([self.lookup_level]) if self.lookup_level is not None
                                             else "")
        link = (levels([self.old_level]) + " " if self.old_level is not None else "") + words(self.link_words)
        if self.refill_bank is not None:
            link += " (refill N%d)" % self.refill_bank
        commit = words(self.link_words + self.push_words) + " " + levels(self.level_writes)
        counts = " ".join("%s %dr %dw" % (name, reads, writes) for name, (reads, writes) in zip(PORTS, self.counts()))
        return "%-12s lookup %-22s link %-34s commit %-44s %s" % (
            self.kind, lookup.strip(), link.strip(), commit.strip(), counts)


def words_of(changes, partner_prev):
    """Words holding the changed fields, in role order, and the words written blind."""
    words = []
    blind = set()
    for node, field in changes:
        if not partner_prev:
            targets = [node]
            if field == "new":
                blind.add(node)
        elif field == "prev":
            targets = [node ^ 1]
        elif field == "new":
            targets = [node, node ^ 1]
        else:
            targets = [node]
        for word in targets:
            if word not in words:
                words.append(word)
    return words, blind


def split_words(plan, changes, in_hand, candidate):
    words, blind = words_of(changes, candidate.partner_prev)
    for word in words:
        if word in in_hand or word in blind:
            plan.push_words.append(word)
        else:
            plan.link_words.append(word)


# BOOK WITH NODE INDICES
class Book:
    def __init__(self, candidate):
        self.candidate = candidate
        self.order = [None] * NODES
        self.level = [0] * NODES
        self.quantity = [0] * NODES
        self.side = [0] * NODES
        self.prev = list(range(NODES))
        self.next = list(range(NODES))
        self.head = [None] * LEVELS
        self.tail = [None] * LEVELS
        self.size = [0] * LEVELS
        self.total = [0] * LEVELS
        self.node_of = {}
        self.free = [list(range(510, -1, -2)), list(range(511, 0, -2))]
        self.reference = Partition()
        for symbol, price in enumerate(BASES):
            self.reference.write_base(symbol, price)

    # LISTS
    def unlink(self, node):
        prev, next_ = self.prev[node], self.next[node]
        has_prev, has_next = prev != node, next_ != node
        level = self.level[node]
        if has_prev:
            self.next[prev] = next_ if has_next else prev
        else:
            self.head[level] = next_ if has_next else None
        if has_next:
            self.prev[next_] = prev if has_prev else next_
        else:
            self.tail[level] = prev if has_prev else None
        self.size[level] -= 1
        self.total[level] -= self.quantity[node]

    def append(self, node, level):
        tail = self.tail[level]
        if tail is None:
            self.head[level] = node
            self.prev[node] = node
        else:
            self.next[tail] = node
            self.prev[node] = tail
        self.next[node] = node
        self.tail[level] = node
        self.level[node] = level
        self.size[level] += 1
        self.total[level] += self.quantity[node]

    def neighbours(self, node):
        prev, next_ = self.prev[node], self.next[node]
        return (prev if prev != node else None), (next_ if next_ != node else None)

    def orders(self, level):
        return self.walk(self.head[level], self.next)

    def walk(self, node, links):
        result = []
        while node is not None:
            result.append(node)
            if len(result) > NODES:
                raise ModelError("the links from node %d never end" % result[0])
            node = links[node] if links[node] != node else None
        return result

    def live(self):
        return len(self.node_of)

    def preferred_bank(self, level):
        tail = self.tail[level]
        return 1 - bank(tail) if tail is not None else 1

    def guess_node(self, level):
        for choice in (self.preferred_bank(level), 1 - self.preferred_bank(level)):
            if self.free[choice]:
                return self.free[choice][-1]
        return None

    # OPERATION KIND
    def classify(self, event):
        if event.kind == ADD:
            return "add"
        node = self.node_of[event.order_id]
        if event.kind == DELETE:
            return "delete"
        if event.kind == EXECUTE:
            return "delete" if event.quantity >= self.quantity[node] else "partial"
        if (event.level == self.level[node] and event_side(event) == self.side[node]
                and event.quantity <= self.quantity[node]):
            return "cut"
        return "requeue_same" if event.level == self.level[node] else "requeue"

    def book_event(self, event):
        """The operation that the hash front end sends for an event, or None for a drop."""
        live = event.order_id in self.node_of
        if event.kind == ADD:
            return event if event.level is not None and not live else None
        if event.kind in (DELETE, EXECUTE):
            return event if live else None
        keeps = event.level is not None and event.quantity > 0
        if live:
            return event if keeps else event._replace(kind=DELETE)
        return event._replace(kind=ADD) if keeps else None

    def wants_node(self, event):
        if event.kind == ADD:
            return True
        return self.candidate.move and event.kind == REPLACE

    # PLAN WITHOUT CHANGING THE BOOK
    def plan(self, event, new_node=None):
        candidate = self.candidate
        kind = self.classify(event)
        plan = Plan(kind)

        if kind == "add":
            level = event.level
            tail = self.tail[level]
            plan.node = new_node
            plan.lookup_level = level
            changes = ([(tail, "next")] if tail is not None else []) + [(new_node, "new")]
            split_words(plan, changes, set(), candidate)
            plan.level_writes = [level]
            if new_node is not None:
                plan.hints = [(level, bank(new_node), 2)]
            return plan

        node = self.node_of[event.order_id]
        level = self.level[node]
        prev, next_ = self.neighbours(node)
        plan.lookup_words = [node] + ([node ^ 1] if candidate.partner_prev else [])
        in_hand = set(plan.lookup_words) if candidate.partner_held else {node}
        plan.node = node

        if kind == "delete":
            changes = []
            if prev is not None:
                changes.append((prev, "next"))
            if next_ is not None:
                changes.append((next_, "prev"))
            changes.append((node, "free"))
            split_words(plan, changes, in_hand, candidate)
            plan.old_level = level
            plan.level_writes = [level]
            plan.freed = node
            if next_ is None and prev is not None:
                plan.hints = [(level, bank(prev), 2)]
            return plan

        if kind in ("partial", "cut"):
            split_words(plan, [(node, "data")], in_hand, candidate)
            if kind == "partial":
                plan.old_level = level
            else:
                plan.lookup_level = level
            plan.level_writes = [level]
            if candidate.move and new_node is not None:
                # The node taken for a re-queue goes back to its chain.
                split_words(plan, [(new_node, "free")], {new_node}, candidate)
                plan.freed = new_node
                plan.small = {new_node}
            return plan

        target = event.level
        moved = node
        if candidate.move and new_node is not None:
            moved = new_node
        plan.node = moved
        plan.lookup_level = target
        changes = []
        if prev is not None:
            changes.append((prev, "next"))
        if next_ is not None:
            changes.append((next_, "prev"))
        if kind == "requeue":
            tail = self.tail[target]
        elif next_ is None:
            tail = prev
        elif self.next[next_] == next_:
            tail = next_
        else:
            tail = self.tail[level]
        if tail is not None and tail not in (prev, next_):
            changes.append((tail, "next"))
        elif tail is not None and tail == next_:
            changes.append((next_, "next"))
        changes.append((moved, "new"))
        if moved != node:
            changes.append((node, "free"))
            plan.freed = node
            plan.small = {node}
        split_words(plan, changes, in_hand, candidate)
        if kind == "requeue":
            plan.old_level = level
            plan.level_writes = [level, target]
            plan.hints = [(target, bank(moved), 2)]
            if next_ is None and prev is not None:
                plan.hints.append((level, bank(prev), 3))
        else:
            plan.level_writes = [target]
            plan.hints = [(target, bank(moved), 2)]
        return plan

    # APPLY IN OPERATION ORDER
    def apply(self, event, new_node=None):
        plan = self.plan(event, new_node)
        kind = plan.kind
        if kind == "add":
            node = new_node
            self.order[node] = event.order_id
            self.quantity[node] = event.quantity
            self.side[node] = event_side(event)
            self.node_of[event.order_id] = node
            self.append(node, event.level)
        elif kind == "delete":
            node = plan.node
            self.unlink(node)
            del self.node_of[event.order_id]
            self.order[node] = None
        elif kind in ("partial", "cut"):
            node = self.node_of[event.order_id]
            removed = min(event.quantity, self.quantity[node]) if kind == "partial" else (
                self.quantity[node] - event.quantity)
            self.quantity[node] -= removed
            self.total[self.level[node]] -= removed
        else:
            node = self.node_of[event.order_id]
            self.unlink(node)
            moved = plan.node
            if moved != node:
                self.order[node] = None
                self.order[moved] = event.order_id
                self.node_of[event.order_id] = moved
            self.quantity[moved] = event.quantity
            self.side[moved] = event_side(event)
            self.append(moved, event.level)
        return plan

    def reference_event(self, event):
        if event.word is not None:
            self.reference.event(event.word)
            return
        symbol, price = symbol_price(event.level)
        if event.kind in (DELETE, EXECUTE) and event.order_id in self.reference.orders:
            level = self.reference.orders[event.order_id].level
            symbol, price = symbol_price(level)
        word = pack_event(event.kind, symbol, event_side(event), event.order_id, price, event.quantity)
        self.reference.event(word)

    # CHECKS AGAINST THE FUNCTIONAL MODEL
    def check_level(self, level):
        listed = [self.order[node] for node in self.orders(level)]
        expected = self.reference.levels[level]
        if listed != expected:
            raise ModelError("level 0x%02x: nodes list %s, the functional model %s" % (level, listed, expected))
        backward = [self.order[node] for node in self.walk(self.tail[level], self.prev)]
        if backward[::-1] != expected:
            raise ModelError("level 0x%02x: prev links disagree with next links" % level)
        if self.total[level] != self.reference.totals[level]:
            raise ModelError("level 0x%02x: total %d against %d" % (level, self.total[level],
                                                                    self.reference.totals[level]))

    def check_all(self):
        for level in range(LEVELS):
            self.check_level(level)
        live = set(self.node_of.values())
        free = set(self.free[0]) | set(self.free[1])
        if len(free) != len(self.free[0]) + len(self.free[1]):
            raise ModelError("a node is twice on the free chains")
        if live & free:
            raise ModelError("live nodes on a free chain: %s" % sorted(live & free)[:8])
        if any(bank(node) != chain for chain in (0, 1) for node in self.free[chain]):
            raise ModelError("a node on the other bank's free chain")
        if len(live) + len(free) != NODES:
            raise ModelError("%d live and %d free nodes" % (len(live), len(free)))


# CYCLE MODEL OF THE BACK END AND THE SLOT
class Entry:
    __slots__ = ("word", "owner", "closed", "filled", "version", "small")

    def __init__(self, word, owner, closed, filled, version, small=False):
        self.word = word
        self.owner = owner
        self.closed = closed
        self.filled = filled
        self.version = version
        self.small = small


def occupancy(queue, normal=0, small=0):
    """Entries in use. Under A one freed word a bank sits in a side register of its own."""
    smalls = small + sum(1 for entry in queue if entry.small)
    return normal + sum(1 for entry in queue if not entry.small) + max(0, smalls - 1)


class Read:
    __slots__ = ("kind", "flight", "word", "source", "version", "port")

    def __init__(self, kind, flight, word, port):
        self.kind = kind
        self.flight = flight
        self.word = word
        self.port = port
        self.source = None
        self.version = None


class Flight:
    def __init__(self, index, event, plan, time):
        self.index = index
        self.event = event
        self.plan = plan
        self.e2_time = time
        self.commit_time = None
        self.lookup_issued = set()
        self.lookup_have = set()
        self.level_issued = False
        self.level_have = False
        self.link_issued = set()
        self.link_have = set()
        self.old_issued = False
        self.old_have = False
        self.handed = False
        self.writes = plan.write_words()
        self.level_write_set = set(plan.level_writes)
        self.expected = {}
        self.expected_level = {}

    def lookup_done(self):
        return (len(self.lookup_have) == len(self.plan.lookup_words)
                and (self.plan.lookup_level is None or self.level_have))

    def links_done(self):
        return (len(self.link_have) == len(self.plan.link_words)
                and (self.plan.old_level is None or self.old_have))


class Machine:
    def __init__(self, candidate, pattern, seed):
        self.candidate = candidate
        self.book = Book(candidate)
        self.rng = random.Random(seed)
        self.events = pattern(self.book, self.rng)
        self.time = 0
        self.errors = []

        # back end
        self.book_queue = []
        self.link = None
        self.queues = [[], []]
        self.kept = [[], []]
        self.store = []
        self.level_queue = []
        self.returning = []
        self.refill_pending = [False, False]
        self.refill_addr = [0, 0]
        self.refill_owner = [None, None]
        self.sram = {}
        self.logical = {}
        self.level_sram = {}
        self.level_logical = {}
        self.planned = {}
        self.planned_level = {}

        # free list registers
        self.successor_valid = [True, True]
        self.refill_busy = [False, False]
        self.refill_stale = [False, False]
        self.refill_req = [False, False]
        self.refill_node = [0, 0]

        # front end
        self.hint = [0] * LEVELS
        self.hint_writes = []
        self.slot = None
        self.op_hold = False
        self.slot_hint = 0
        self.pass_active = False
        self.chosen = None
        self.pending = None
        self.pending_from = 0
        self.done_events = False
        self.removals = []
        self.flights = []
        self.window = [None, None]
        self.log = []
        self.feed = []
        self.accesses = {}
        self.fetch()

    # EVENT SOURCE
    def fetch(self):
        self.slot = None
        while not self.done_events:
            try:
                item = next(self.events)
            except StopIteration:
                self.done_events = True
                break
            if item == START:
                self.window[0] = len(self.log)
            elif item == END:
                self.window[1] = len(self.log)
            else:
                self.slot = item
                break

    def count(self, port, kind, owner):
        key = (owner, port, kind)
        self.accesses[key] = self.accesses.get(key, 0) + 1

    # QUEUE SEARCH
    def newest(self, queue, word):
        for entry in reversed(queue):
            if entry.word == word and entry.filled:
                return entry
        return None

    def kept_version(self, port, word):
        for held, version in reversed(self.kept[port]):
            if held == word:
                return version
        for held, version in reversed(self.store):
            if held == word:
                return version
        return None

    def remember(self, word, version):
        if self.candidate.store:
            self.store = [pair for pair in self.store if pair[0] != word]
            self.store.append((word, version))
            del self.store[:-self.candidate.store]

    def trim_kept(self, port):
        room = BANK_QUEUE - occupancy(self.queues[port])
        if room <= 0:
            self.kept[port] = []
        else:
            self.kept[port] = self.kept[port][-room:]

    # ONE CYCLE
    def step(self):
        t = self.time
        phase = t % SLOT
        candidate = self.candidate
        book = self.book
        count_before = [len(book.free[0]), len(book.free[1])]
        top_before = [chain[-1] if chain else 0 for chain in book.free]
        queue_count = len(self.book_queue)

        # READ RETURNS
        # Data arrives now and is searched against the queues as they stand;
        # the stages see it from the next cycle.
        refill_valid = [False, False]
        arrived = []
        for read in self.returning:
            if read.port == 2:
                entry = self.newest(self.level_queue, read.word)
                version = entry.version if entry is not None else read.version
                expected = read.flight.expected_level[read.word]
                if version != expected:
                    self.errors.append("cycle %d: operation %d read level 0x%02x at version %s, not %d" % (
                        t, read.flight.index, read.word, version, expected))
                arrived.append((read, None))
                continue
            queue = self.queues[read.port]
            entry = self.newest(queue, read.word)
            if entry is not None:
                version = entry.version
            elif read.source == "queue":
                self.errors.append("cycle %d: word %d was queued at issue and gone at return" % (t, read.word))
                version = -1
            else:
                version = read.version
            if read.flight is not None:
                expected = read.flight.expected[read.word]
            else:
                expected = self.logical.get(read.word, 0)
            if version != expected:
                self.errors.append("cycle %d: %s read of word %d saw version %s, not %d" % (
                    t, read.kind, read.word, version, expected))
            if read.kind == "refill":
                refill_valid[read.port] = True
            else:
                arrived.append((read, version))
        self.returning = []

        # COMMIT AND TRANSFER
        link = self.link
        commit = False
        commit_push = [0, 0]
        commit_small = [0, 0]
        if link is not None and link.links_done():
            for word in link.plan.push_words:
                if word in link.plan.small:
                    commit_small[bank(word)] += 1
                else:
                    commit_push[bank(word)] += 1
            room = all(occupancy(self.queues[port], commit_push[port], commit_small[port]) <= BANK_QUEUE
                       for port in (0, 1))
            level_room = len(self.level_queue) + len(link.plan.level_writes) <= LEVEL_QUEUE
            commit = room and level_room
        if not commit:
            commit_push = [0, 0]
            commit_small = [0, 0]
        head = self.book_queue[0] if self.book_queue else None
        transfer = head is not None and head.lookup_done() and (link is None or commit)
        source = head if transfer else (link if link is not None and not commit else None)

        # LINK READS, ONE A BANK IN ROLE ORDER
        selected = [None, None]
        blocked = [False, False]
        if source is not None:
            for word in source.plan.link_words:
                port = bank(word)
                if word in source.link_issued or blocked[port]:
                    continue
                blocked[port] = True
                if occupancy(self.queues[port], commit_push[port], commit_small[port]) < BANK_QUEUE:
                    selected[port] = word
        old_read = source is not None and source.plan.old_level is not None and not source.old_issued

        # LOOKUP REQUESTS
        lookup_request = [None, None]
        level_request = None
        if head is not None and not transfer:
            held_words = link.writes if (link is not None and not commit) else set()
            held_levels = link.level_write_set if (link is not None and not commit) else set()
            for word in head.plan.lookup_words:
                if word not in head.lookup_issued and word not in held_words and lookup_request[bank(word)] is None:
                    lookup_request[bank(word)] = word
            level = head.plan.lookup_level
            if level is not None and not head.level_issued and level not in held_levels:
                level_request = level

        # NODE BANK PORTS
        issued = []
        refill_grant = [False, False]
        for port in (0, 1):
            queue = self.queues[port]
            read = None
            if selected[port] is not None:
                read = Read("link", source, selected[port], port)
                source.link_issued.add(selected[port])
            elif self.refill_pending[port]:
                read = Read("refill", None, self.refill_addr[port], port)
                refill_grant[port] = True
            elif lookup_request[port] is not None:
                read = Read("lookup", head, lookup_request[port], port)
                head.lookup_issued.add(lookup_request[port])
            if read is not None:
                owner = read.flight.index if read.flight is not None else self.refill_owner[port]
                if any(entry.word == read.word for entry in queue):
                    read.source = "queue"
                else:
                    version = self.kept_version(port, read.word)
                    if version is not None:
                        read.source = "kept"
                        read.version = version
                    else:
                        read.source = "sram"
                        read.version = self.sram.get(read.word, 0)
                        self.count(port, "read", owner)
                        self.remember(read.word, read.version)
                issued.append(read)
            if ((read is None or read.source != "sram") and queue and queue[0].closed
                    and not (read is not None and queue[0].word == read.word)):
                entry = queue.pop(0)
                if entry.version < self.sram.get(entry.word, 0):
                    self.errors.append("cycle %d: word %d written back to an older version" % (t, entry.word))
                self.sram[entry.word] = entry.version
                self.count(port, "write", entry.owner.index)
                if candidate.keep:
                    self.kept[port] = [pair for pair in self.kept[port] if pair[0] != entry.word]
                    self.kept[port].append((entry.word, entry.version))
                    self.trim_kept(port)
                self.remember(entry.word, entry.version)

        # LEVEL PORT
        read = None
        if old_read:
            read = Read("old", source, source.plan.old_level, 2)
            source.old_issued = True
        elif level_request is not None:
            read = Read("level", head, level_request, 2)
            head.level_issued = True
        if read is not None:
            if any(entry.word == read.word for entry in self.level_queue):
                read.source = "queue"
            else:
                read.source = "sram"
                read.version = self.level_sram.get(read.word, 0)
                self.count(2, "read", read.flight.index)
            issued.append(read)
        if ((read is None or read.source != "sram") and self.level_queue
                and not (read is not None and self.level_queue[0].word == read.word)):
            entry = self.level_queue.pop(0)
            self.level_sram[entry.word] = entry.version
            self.count(2, "write", entry.owner.index)

        # COMMIT EFFECTS
        push_now = [None, None]
        if commit:
            plan = link.plan
            for word in link.writes:
                self.logical[word] = self.logical.get(word, 0) + 1
            for port in (0, 1):
                for entry in self.queues[port]:
                    if entry.owner is link and not entry.closed:
                        entry.closed = True
                        entry.version = self.logical[entry.word]
            for word in plan.push_words:
                self.queues[bank(word)].append(Entry(word, link, True, True, self.logical[word],
                                                     word in plan.small))
            if candidate.merge:
                for port in (0, 1):
                    self.drop_superseded(port, link)
            for level in plan.level_writes:
                self.level_logical[level] = self.level_logical.get(level, 0) + 1
                self.level_queue.append(Entry(level, link, True, True, self.level_logical[level]))
            if plan.freed is not None and not link.handed:
                book.free[bank(plan.freed)].append(plan.freed)
                push_now[bank(plan.freed)] = plan.freed
            for level, value, delay in plan.hints:
                self.hint_writes.append((t + delay, level, value))
            link.commit_time = t
            if link in self.removals:
                self.removals.remove(link)
            self.link = None
        if transfer:
            self.book_queue.pop(0)
            self.link = head
        for port in (0, 1):
            if selected[port] is not None:
                self.queues[port].append(Entry(selected[port], source, False, False, None))
            if candidate.keep:
                self.trim_kept(port)
            if occupancy(self.queues[port]) > BANK_QUEUE:
                self.errors.append("cycle %d: bank %d queue holds %d words" % (t, port, len(self.queues[port])))
        if len(self.level_queue) > LEVEL_QUEUE:
            self.errors.append("cycle %d: level queue holds %d words" % (t, len(self.level_queue)))
        self.returning = issued

        # SLOT
        accepted = None
        if self.pending is not None and self.pending_from <= t and queue_count < BOOK_QUEUE:
            accepted = self.pending
            self.pending = None
        pop_now = [False, False]
        available = [push_now[port] is not None or (count_before[port] != 0 and (
            count_before[port] == 1 or self.successor_valid[port])) for port in (0, 1)]
        if self.slot is not None:
            event = self.slot
            if phase == 1:
                self.op_hold = self.pending is not None
                while self.hint_writes and min(self.hint_writes)[0] <= t:
                    self.hint_writes.sort()
                    _, level, value = self.hint_writes.pop(0)
                    self.hint[level] = value
                self.slot_hint = self.hint[event.level] if event.level is not None else 0
                self.pass_active = False
            elif phase == 2:
                self.e2(event, available, t)
            elif phase == 3 and self.pass_active:
                if self.chosen is not None:
                    chain = book.free[bank(self.chosen)]
                    if self.chosen not in chain[-2:]:
                        self.errors.append("cycle %d: node %d is not at the head of its chain" % (t, self.chosen))
                    chain.remove(self.chosen)
                    pop_now[bank(self.chosen)] = True
                    self.refill_owner[bank(self.chosen)] = len(self.flights) - 1
                    self.chosen = None
                self.fetch()
        if accepted is not None:
            self.book_queue.append(accepted)
        for read, version in arrived:
            if read.kind == "old":
                read.flight.old_have = True
            elif read.kind == "level":
                read.flight.level_have = True
            elif read.kind == "lookup":
                read.flight.lookup_have.add(read.word)
            else:
                for slot in self.queues[read.port]:
                    if slot.word == read.word and slot.owner is read.flight and not slot.filled:
                        slot.filled = True
                        slot.version = version
                        break
                read.flight.link_have.add(read.word)

        # FREE LIST REGISTERS
        for port in (0, 1):
            need_refill = not self.successor_valid[port] and count_before[port] > 1 and not self.refill_busy[port]
            push = push_now[port] is not None
            pop = pop_now[port]
            if push and not pop:
                self.successor_valid[port] = count_before[port] != 0
            elif pop and not push:
                self.successor_valid[port] = False
            elif not push and not pop and refill_valid[port] and not self.refill_stale[port]:
                self.successor_valid[port] = True
            request = False
            early = (self.candidate.early_refill and pop and not push and count_before[port] > 2
                     and not self.refill_busy[port] and not self.refill_pending[port])
            if early:
                # The node that becomes the head is the successor, so its word is read at once.
                self.refill_busy[port] = True
                self.refill_stale[port] = False
                self.refill_pending[port] = True
                self.refill_addr[port] = book.free[port][-1]
            elif refill_valid[port]:
                self.refill_busy[port] = False
                self.refill_stale[port] = False
            elif need_refill and not push:
                request = True
                self.refill_busy[port] = True
                self.refill_stale[port] = False
                self.refill_node[port] = top_before[port]
            elif self.refill_busy[port] and push:
                self.refill_stale[port] = True
            if early:
                pass
            elif refill_grant[port]:
                self.refill_pending[port] = False
            elif self.refill_req[port] and not self.refill_pending[port] and not refill_valid[port]:
                self.refill_pending[port] = True
                self.refill_addr[port] = self.refill_node[port]
            self.refill_req[port] = request

        self.time += 1

    def drop_superseded(self, port, flight):
        queue = self.queues[port]
        newest = {}
        for position, entry in enumerate(queue):
            if entry.closed and entry.owner is flight:
                newest[entry.word] = position
        keep = []
        for position, entry in enumerate(queue):
            if entry.closed and entry.owner is not flight and position < newest.get(entry.word, -1):
                continue
            keep.append(entry)
        self.queues[port] = keep

    def e2(self, event, available, t):
        book = self.book
        if self.op_hold:
            return
        feed_event = event
        event = book.book_event(feed_event)
        if event is None:
            book.reference_event(feed_event)
            self.feed.append(feed_event)
            self.log.append((t, None))
            self.pass_active = True
            return
        new_node = None
        handed = False
        if book.wants_node(event):
            preferred = 1 - self.slot_hint
            choice = preferred if available[preferred] else (1 - preferred if available[1 - preferred] else None)
            if choice is not None:
                new_node = book.free[choice][-1]
            elif event.kind == ADD:
                donor = self.donor()
                if donor is None:
                    if not self.removals and not book.free[0] and not book.free[1]:
                        self.errors.append("cycle %d: add with no free node and no removal in flight" % t)
                    return
                donor.handed = True
                handed = True
                new_node = donor.plan.node
        plan = book.apply(event, new_node)
        book.reference_event(feed_event)
        if new_node is not None and not handed:
            self.chosen = new_node
            if len(book.free[bank(new_node)]) >= 3:
                plan.refill_bank = bank(new_node)
        flight = Flight(len(self.flights), event, plan, t)

        # Every read of an operation must see the writes of every older one.
        for word in plan.lookup_words + plan.link_words:
            flight.expected[word] = self.planned.get(word, 0)
        for level in (plan.lookup_level, plan.old_level):
            if level is not None:
                flight.expected_level[level] = self.planned_level.get(level, 0)
        for word in flight.writes:
            self.planned[word] = self.planned.get(word, 0) + 1
        for level in flight.level_write_set:
            self.planned_level[level] = self.planned_level.get(level, 0) + 1
        self.flights.append(flight)
        self.feed.append(feed_event)
        self.log.append((t, flight))
        if plan.kind in ("delete", "partial"):
            self.removals.append(flight)
        self.pending = flight
        self.pending_from = t + 1
        self.pass_active = True

    def donor(self):
        if not self.candidate.hand_over:
            return None
        for flight in reversed(self.removals):
            if flight.event.kind == DELETE and not flight.handed and flight.commit_time is None:
                return flight
        return None

    def idle(self):
        return (self.done_events and self.slot is None and self.pending is None and not self.book_queue
                and self.link is None and not self.queues[0] and not self.queues[1] and not self.level_queue
                and not self.returning)

    # RUN AND RESULTS
    def run(self, limit=400_000):
        last = len(self.flights)
        while not self.idle():
            self.step()
            if len(self.flights) != last:
                last = len(self.flights)
                flight = self.flights[-1]
                levels = {flight.event.level} - {None}
                if flight.plan.old_level is not None:
                    levels.add(flight.plan.old_level)
                try:
                    for level in levels:
                        self.book.check_level(level)
                except ModelError as error:
                    self.errors.append(str(error))
            if self.time > limit:
                self.errors.append("no end after %d cycles" % limit)
                break
            if len(self.errors) > 20:
                break
        self.final_checks()
        return self

    def final_checks(self):
        try:
            self.book.check_all()
        except ModelError as error:
            self.errors.append(str(error))
        order = [flight.commit_time for flight in self.flights]
        if None in order:
            self.errors.append("%d operations never committed" % order.count(None))
        elif order != sorted(order):
            self.errors.append("operations committed out of order")
        for word, version in self.logical.items():
            if self.sram.get(word, 0) != version:
                self.errors.append("word %d holds version %d, last written %d" % (
                    word, self.sram.get(word, 0), version))
                break
        for level, version in self.level_logical.items():
            if self.level_sram.get(level, 0) != version:
                self.errors.append("level 0x%02x holds version %d, last written %d" % (
                    level, self.level_sram.get(level, 0), version))
                break

    def figures(self):
        start, end = self.window
        entries = self.log[start:end]
        flights = [flight for _, flight in entries if flight is not None]
        events = len(entries)
        times = [time for time, _ in entries]
        interval = (times[-1] - times[4]) / (events - 5)
        structural = [0, 0, 0]
        simulated = [0, 0, 0]
        kinds = {}
        indices = {flight.index for flight in flights}
        for flight in flights:
            for port, load in enumerate(flight.plan.loads()):
                structural[port] += load
            kinds[flight.plan.kind] = kinds.get(flight.plan.kind, 0) + 1
        for (owner, port, _), number in self.accesses.items():
            if owner in indices:
                simulated[port] += number
        per_event = [load / events for load in structural]
        return {
            "events": events,
            "interval": interval,
            "structural": per_event,
            "simulated": [load / events for load in simulated],
            "bound": max(SLOT, max(per_event)),
            "kinds": kinds,
        }


# PATTERN HELPERS
# Back-to-back adds alternate banks whatever the tail-bank table says, because a bank's
# successor is refilled only after the next slot's E2. A round-robin fill over an odd
# number of levels therefore builds alternating lists, and one over an even number
# builds lists in one bank.
ACTIVE = tuple((symbol << 5) | offset for symbol in (0, 1, 2) for offset in (1, 4, 7, 10, 13, 16, 19, 22))[:23]
PARKED = tuple((symbol << 5) | offset for symbol in (4, 5, 6, 7) for offset in range(0, 32, 4))
COLD = 6


class Ids:
    def __init__(self, rng):
        self.rng = rng
        self.used = set()

    def fresh(self):
        while True:
            order_id = self.rng.getrandbits(48)
            if order_id and order_id not in self.used:
                self.used.add(order_id)
                return order_id


def fill(book, rng, ids, levels, per_level):
    for _ in range(per_level):
        for level in levels:
            yield Event(ADD, ids.fresh(), level, rng.randrange(100, 2000))


def delete_where(book, levels, keep):
    for level in levels:
        for node in book.orders(level):
            if not keep(node):
                yield Event(DELETE, book.order[node], level, 0)


class Recent:
    def __init__(self, depth=COLD):
        self.nodes = deque(maxlen=4 * depth)
        self.levels = deque(maxlen=2)

    def note(self, book, event, nodes):
        self.nodes.extend(node for node in nodes if node is not None)
        if event.order_id in book.node_of:
            self.nodes.append(book.node_of[event.order_id])
        self.levels.append(event.level)

    def cold(self, *nodes):
        return all(node is None or node not in self.nodes for node in nodes)


def requeue_pairs(book, rng, recent, levels, same_level, samples=400):
    """Random cold re-queues as (node, P, N, T, target level)."""
    sources = [level for level in levels if book.size[level] >= 3 and level not in recent.levels]
    if same_level:
        targets = None
    else:
        mean = sum(book.size[level] for level in levels) / len(levels)
        targets = [level for level in levels if book.size[level] <= 1.6 * mean]
    pairs = []
    for _ in range(samples):
        if not sources:
            break
        source = rng.choice(sources)
        members = book.orders(source)
        node = members[rng.randrange(1, len(members) - 1)]
        prev, next_ = book.neighbours(node)
        if same_level:
            target = source
            tail = book.tail[source]
            if tail in (node, next_):
                continue
        else:
            target = rng.choice(targets)
            if target == source or target in recent.levels:
                continue
            tail = book.tail[target]
        if recent.cold(node, prev, next_, tail):
            pairs.append((node, prev, next_, tail, target))
    return pairs


def requeue_event(book, rng, pair, same_level):
    node, _, _, _, target = pair
    quantity = book.quantity[node] + (rng.randrange(1, 100) if same_level else 0)
    return Event(REPLACE, book.order[node], target, quantity)


def requeue_run(book, rng, recent, levels, runs, test, same_level=False):
    """Cold re-queues that pass the test while any does, or with no test the ones that load N0 most."""
    for _ in range(runs):
        pairs = requeue_pairs(book, rng, recent, levels, same_level)
        if not pairs:
            recent.nodes.clear()
            recent.levels.clear()
            pairs = requeue_pairs(book, rng, recent, levels, same_level)
        if test:
            matching = [pair for pair in pairs if test(pair)]
            if not matching:
                return
            pair = rng.choice(matching)
        else:
            pair = max(pairs, key=lambda choice: pressure(book, requeue_event(book, rng, choice, same_level),
                                                          choice[4]))
        event = requeue_event(book, rng, pair, same_level)
        yield event
        recent.note(book, event, pair[:4])


def pressure(book, event, target):
    loads = book.plan(event, book.guess_node(target)).loads()
    return loads[0], loads[0] + loads[1]


def shared_bank(pair, with_node=None):
    """P, N and T in one bank, and X in that bank too, in the other, or in either."""
    node, prev, next_, tail, _ = pair
    if prev is None or next_ is None or tail is None:
        return False
    if not bank(prev) == bank(next_) == bank(tail):
        return False
    return with_node is None or (bank(node) == bank(prev)) == with_node


def other_bank(pair):
    return shared_bank(pair, False)


def same_bank(pair):
    return shared_bank(pair, True)


# PATTERNS
def requeue_shared_bank(book, rng, runs=400):
    """Re-queues to another level whose P, N and new tail T share a bank, X in the other."""
    ids = Ids(rng)
    yield from fill(book, rng, ids, ACTIVE, 12)
    yield START
    yield from requeue_run(book, rng, Recent(), ACTIVE, runs, other_bank)
    yield END


def requeue_shared_bank_with_node(book, rng, runs=400):
    """The same with X in that bank too, on lists left in N0 by deleting the odd nodes."""
    ids = Ids(rng)
    yield from fill(book, rng, ids, ACTIVE, 16)
    yield from delete_where(book, ACTIVE, lambda node: bank(node) == 0)
    yield START
    yield from requeue_run(book, rng, Recent(), ACTIVE, runs, same_bank)
    yield END


def requeue_own_level(book, rng, runs=400):
    """Size increases that re-queue an order at the tail of its own level, P, N and T in one bank, X in the other."""
    ids = Ids(rng)
    yield from fill(book, rng, ids, ACTIVE, 12)
    yield START
    yield from requeue_run(book, rng, Recent(), ACTIVE, runs, other_bank, same_level=True)
    yield END


def even_only_mixed(book, rng, runs=600):
    """Mixed traffic on a book in even nodes only, every odd node held on parked levels."""
    ids = Ids(rng)
    yield from fill(book, rng, ids, PARKED, 16)
    yield from delete_where(book, PARKED, lambda node: bank(node) == 1)
    yield from fill(book, rng, ids, ACTIVE, 6)
    yield START
    yield from mixed_run(book, rng, ids, ACTIVE, runs, len(ACTIVE) * 6)
    yield END


def full_store_delete_add(book, rng, runs=150):
    """Alternating delete and add with all 512 nodes live."""
    ids = Ids(rng)
    yield from fill(book, rng, ids, PARKED, 16)
    recent = Recent()
    yield START
    for _ in range(runs):
        level = rng.choice(PARKED)
        members = [node for node in book.orders(rng.choice(PARKED)) if recent.cold(node)]
        if not members:
            continue
        node = rng.choice(members)
        victim = Event(DELETE, book.order[node], book.level[node], 0)
        yield victim
        recent.note(book, victim, [node])
        yield Event(ADD, ids.fresh(), level, rng.randrange(100, 2000))
    yield END


def worst_requeue(book, rng, runs=400):
    """Each step takes the cold re-queue that loads one bank most in the candidate's own layout."""
    ids = Ids(rng)
    yield from fill(book, rng, ids, ACTIVE, 16)
    yield from delete_where(book, ACTIVE, lambda node: rng.random() < 0.6)
    yield START
    yield from requeue_run(book, rng, Recent(), ACTIVE, runs, None)
    yield END


def mixed_traffic(book, rng, runs=600):
    """Reference: mixed traffic on lists built by adds alone."""
    ids = Ids(rng)
    yield from fill(book, rng, ids, ACTIVE, 8)
    yield START
    yield from mixed_run(book, rng, ids, ACTIVE, runs, len(ACTIVE) * 8)
    yield END


def warm_requeue(book, rng, runs=400):
    """Reference, not a worst case: the second order of one level re-queued to another, in a rota of four."""
    ids = Ids(rng)
    rota = ACTIVE[:4]
    yield from fill(book, rng, ids, rota, 20)
    yield START
    moves = ((0, 1), (2, 3), (1, 0), (3, 2))
    for step in range(runs):
        source, target = moves[step % 4]
        node = book.orders(rota[source])[1]
        yield Event(REPLACE, book.order[node], rota[target], book.quantity[node])
    yield END


WORKLOAD = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "workload.hex"
MARK_START = 0x0E
MARK_END = 0x0F
EVENT_RECORD = 0x01
CONFIG_WRITE = 0x03


def workload_replay(book, rng):
    """The feed events of the bench's workload run, with its measured window."""
    bases = list(BASES)
    for line in WORKLOAD.read_text().splitlines()[2:]:
        kind, payload = int(line[0:2], 16), int(line[4:], 16)
        if kind == CONFIG_WRITE and A_BASE <= payload >> 32 < A_BASE + 32:
            symbol = ((payload >> 32) - A_BASE) // 4
            bases[symbol] = payload & 0xFFFF_FFFF
            if bases[symbol] != BASES[symbol]:
                raise ModelError("workload: base of symbol %d differs from the model's" % symbol)
        elif kind == MARK_START:
            yield START
        elif kind == MARK_END:
            yield END
        elif kind == EVENT_RECORD:
            word = payload & ((1 << 128) - 1)
            event = unpack_event(word)
            offset = event.price - bases[event.symbol]
            level = (event.symbol << 5) | offset if 0 <= offset < 32 else None
            if event.kind in (DELETE, EXECUTE) and event.order_id in book.node_of:
                level = book.level[book.node_of[event.order_id]]
            yield Event(event.kind, event.order_id, level, event.quantity, event.side, word)


def mixed_run(book, rng, ids, levels, runs, target):
    recent = Recent()
    for _ in range(runs):
        live = [node for level in levels for node in book.orders(level)]
        cold = [node for node in live if recent.cold(node)]
        if not cold or rng.random() < (0.40 if len(live) < target else 0.20):
            level = rng.choice(levels)
            event = Event(ADD, ids.fresh(), level, rng.randrange(100, 2000))
            yield event
            recent.note(book, event, [])
            continue
        node = rng.choice(cold)
        order_id = book.order[node]
        level = book.level[node]
        quantity = book.quantity[node]
        roll = rng.random()
        if roll < 0.35:
            event = Event(DELETE, order_id, level, 0)
        elif roll < 0.60:
            event = Event(EXECUTE, order_id, level, rng.randrange(1, quantity + 200))
        elif roll < 0.75:
            event = Event(REPLACE, order_id, level, rng.randrange(1, quantity + 1))
        elif roll < 0.85:
            event = Event(REPLACE, order_id, level, quantity + rng.randrange(1, 500))
        else:
            event = Event(REPLACE, order_id, rng.choice(levels), rng.randrange(100, 2000))
        prev, next_ = book.neighbours(node)
        yield event
        recent.note(book, event, [node, prev, next_])


PATTERNS = (
    ("requeue_shared_bank", requeue_shared_bank),
    ("requeue_shared_bank_with_node", requeue_shared_bank_with_node),
    ("requeue_own_level", requeue_own_level),
    ("even_only_mixed", even_only_mixed),
    ("full_store_delete_add", full_store_delete_add),
    ("worst_requeue", worst_requeue),
    ("mixed_traffic", mixed_traffic),
    ("warm_requeue", warm_requeue),
    ("workload_replay", workload_replay),
)


# REPORT
def run_all(candidates, patterns, seed):
    results = {}
    failures = []
    for pattern_name, pattern in patterns:
        for candidate in candidates:
            machine = Machine(candidate, pattern, seed).run()
            if machine.errors:
                failures.append("%s on %s: %s" % (candidate.name, pattern_name, machine.errors[0]))
                continue
            results[(pattern_name, candidate.name)] = machine.figures()
    return results, failures


def write_case(machine, name, directory):
    """The run as a case of obr_part_tb, with the book's links and level ends read back at the end."""
    import gen_cases

    script = gen_cases.Script("bank_" + name, 1)
    script.bases(list(BASES))
    start, end = machine.window
    for index, (_, flight) in enumerate(machine.log):
        if index == start:
            script.mark_start(gen_cases.FIG_DELETE_REPLACE)
        if index == end:
            script.mark_end(gen_cases.FIG_DELETE_REPLACE)
        event = machine.feed[index]
        symbol, price = symbol_price(event.level)
        side = event_side(event)
        if event.kind in (DELETE, EXECUTE):
            order = script.model.orders[event.order_id]
            symbol, price, side = order.level >> 5, script.price(order.level), order.side
        script.event(event.kind, symbol, side, event.order_id, price, event.quantity)
    if end == len(machine.log):
        script.mark_end(gen_cases.FIG_DELETE_REPLACE)

    # Placement: every live node's links and every level's head and tail
    book = machine.book
    for node in range(NODES):
        if book.order[node] is not None:
            script.write(gen_cases.A_BOOK_SEL, node | (1 << 12))
            script.read(gen_cases.A_BOOK_DATA, (book.prev[node] << 9) | book.next[node], mask=0x3FFFF,
                        barrier=False)
    for level in range(LEVELS):
        if book.head[level] is not None:
            script.write(gen_cases.A_BOOK_SEL, level)
            script.read(gen_cases.A_BOOK_DATA, (book.tail[level] << 9) | book.head[level], mask=0x3FFFF,
                        barrier=False)
    script.check(levels="all", nodes=True)
    return script.save(directory)


def print_table(results, candidates, patterns, field):
    width = max(len(name) for name, _ in patterns)
    print("%-*s  %s" % (width, "pattern", "  ".join("%6s" % candidate.name for candidate in candidates)))
    for pattern_name, _ in patterns:
        cells = []
        for candidate in candidates:
            figures = results.get((pattern_name, candidate.name))
            cells.append("%6s" % ("fail" if figures is None else "%.2f" % field(figures)))
        print("%-*s  %s" % (width, pattern_name, "  ".join(cells)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--only", nargs="*", help="patterns to run (default: all)")
    parser.add_argument("--detail", action="store_true", help="accesses per port and per event")
    parser.add_argument("--list", metavar="PATTERN", help="list the accesses of the first operations of a run")
    parser.add_argument("--candidate", default="base")
    parser.add_argument("--count", type=int, default=12)
    parser.add_argument("--cases", type=pathlib.Path, metavar="DIR",
                        help="write the baseline runs as cases of obr_part_tb")
    parser.add_argument("--bank-queue", type=int, default=BANK_QUEUE, help="entries of each bank's write queue")
    args = parser.parse_args()
    globals()["BANK_QUEUE"] = args.bank_queue

    if args.cases:
        args.cases.mkdir(parents=True, exist_ok=True)
        for name, pattern in PATTERNS:
            if name == "workload_replay" or (args.only and name not in args.only):
                continue
            machine = Machine(CANDIDATES[0], pattern, args.seed).run()
            if machine.errors:
                sys.exit("CHECK FAILED base on %s: %s" % (name, machine.errors[0]))
            case, records = write_case(machine, name, args.cases)
            print("%-40s %5d records, model %.2f cycles per event" % (case, records,
                                                                      machine.figures()["interval"]))
        sys.exit(0)

    if args.list:
        candidate = next(choice for choice in CANDIDATES if choice.name == args.candidate)
        pattern = dict(PATTERNS)[args.list]
        machine = Machine(candidate, pattern, args.seed).run()
        start = machine.window[0]
        for time, flight in machine.log[start:start + args.count]:
            print("%6d  %s" % (time, "dropped" if flight is None else flight.plan.listing()))
        sys.exit(1 if machine.errors else 0)

    patterns = [pattern for pattern in PATTERNS if not args.only or pattern[0] in args.only]
    results, failures = run_all(CANDIDATES, patterns, args.seed)

    print("Cycles per event, cycle model")
    print_table(results, CANDIDATES, patterns, lambda figures: figures["interval"])
    print()
    print("Lower bound from accesses per event on the busiest port")
    print_table(results, CANDIDATES, patterns, lambda figures: figures["bound"])
    if args.detail:
        for pattern_name, _ in patterns:
            print()
            print(pattern_name)
            for candidate in CANDIDATES:
                figures = results.get((pattern_name, candidate.name))
                if figures is None:
                    continue
                print("  %-4s %4d events; N0 %.2f N1 %.2f L %.2f counted; N0 %.2f N1 %.2f L %.2f made; %s" % (
                    candidate.name, figures["events"], *figures["structural"], *figures["simulated"],
                    ", ".join("%s %d" % item for item in sorted(figures["kinds"].items()))))
    print()
    print("Cost")
    for candidate in CANDIDATES:
        equivalent = candidate.flop_equivalent()
        print("  %-4s %5.0f flops' worth, %5.1f um2 of %.0f left%s  %s" % (
            candidate.name, equivalent, candidate.area(), AREA_LEFT_UM2,
            ", over" if equivalent > FLOP_LIMIT else "      ", candidate.title))
    if failures:
        print()
        for failure in failures:
            print("CHECK FAILED " + failure)
        sys.exit(1)


if __name__ == "__main__":
    main()
