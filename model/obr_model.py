from collections import namedtuple

# WIDTHS AND LIMITS
MASK32 = (1 << 32) - 1
SEQ_MODULUS = 1 << 48
TAG_MASK = (1 << 13) - 1
NODES = 512
LEVELS = 256
WINDOW = 32
MAX_SLOTS = 32
WAYS = 2
STASH_DEPTH = 4

# EVENT TYPES
ADD = 0
DELETE = 1
EXECUTE = 2
REPLACE = 3

# OWN OPERATIONS
NEW = 0
MODIFY = 1
CANCEL = 2
OWN_RESERVED = 3

# UPDATE REASONS
R_NEW = 0
R_RESIZE = 1
R_REQUEUE = 2
R_CANCEL = 3
R_AHEAD = 4
R_REJECT = 5
REASON_NAMES = ("NEW", "RESIZE", "REQUEUE", "CANCEL", "AHEAD", "REJECT", "R6", "R7")

# STATUS BITS
ST_INIT_DONE = 1 << 0
ST_HASH_FULL = 1 << 1
ST_NO_NODE = 1 << 2
ST_STASH_USED = 1 << 3

# REGISTER ADDRESSES
A_ID = 0x00
A_STATUS = 0x04
A_LIVE = 0x08
A_FREE = 0x0C
A_EVENTS = 0x10
A_OWNS = 0x14
A_DROP_WINDOW = 0x18
A_DROP_UNKNOWN = 0x1C
A_DROP_DUPLICATE = 0x20
A_DROP_FULL = 0x24
A_OWN_REJECTS = 0x28
A_UPDATES = 0x2C
A_BASE = 0x40
A_BOOK_SEL = 0x60
A_BOOK_DATA = 0x70

COUNTER_ADDRESSES = {
    "EVENTS": A_EVENTS,
    "OWNS": A_OWNS,
    "DROP_WINDOW": A_DROP_WINDOW,
    "DROP_UNKNOWN": A_DROP_UNKNOWN,
    "DROP_DUPLICATE": A_DROP_DUPLICATE,
    "DROP_FULL": A_DROP_FULL,
    "OWN_REJECTS": A_OWN_REJECTS,
    "UPDATES": A_UPDATES,
}


# HASH FUNCTIONS
CRC_POLYNOMIAL = 0x1021


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLYNOMIAL) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return table


CRC_TABLE = _crc_table()


def id_crc(order_id):
    """CRC-16 of the 48-bit ID, polynomial 0x1021, initial value 0, most significant bit first."""
    crc = 0
    for shift in range(40, -8, -8):
        byte = (order_id >> shift) & 0xFF
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def hash0(order_id):
    return id_crc(order_id) & 0xFF


def hash1(order_id):
    return id_crc(order_id) >> 8


# MESSAGE PACKING
Event = namedtuple("Event", "kind pair symbol side order_id price quantity")
OwnOrder = namedtuple("OwnOrder", "op venue slot symbol side offset quantity")
Update = namedtuple("Update", "venue slot reason level ahead tag")


def pack_event(kind, symbol, side, order_id, price, quantity, pair=0):
    return ((kind & 3)
            | (pair & 1) << 2
            | (symbol & 7) << 3
            | (side & 1) << 6
            | (order_id & ((1 << 48) - 1)) << 8
            | (price & MASK32) << 56
            | (quantity & MASK32) << 88)


def unpack_event(word):
    return Event(word & 3, (word >> 2) & 1, (word >> 3) & 7, (word >> 6) & 1,
                 (word >> 8) & ((1 << 48) - 1), (word >> 56) & MASK32, (word >> 88) & MASK32)


def pack_own(op, slot, symbol, side, offset, quantity, venue=0):
    return ((op & 3)
            | (venue & 7) << 2
            | (slot & 31) << 5
            | (symbol & 7) << 10
            | (side & 1) << 13
            | (offset & 31) << 14
            | (quantity & MASK32) << 19)


def unpack_own(word):
    return OwnOrder(word & 3, (word >> 2) & 7, (word >> 5) & 31, (word >> 10) & 7,
                    (word >> 13) & 1, (word >> 14) & 31, (word >> 19) & MASK32)


def pack_update(slot, reason, level, ahead, tag, venue=0):
    return ((venue & 7)
            | (slot & 31) << 3
            | (reason & 7) << 8
            | (level & 0xFF) << 11
            | (min(ahead, MASK32) & MASK32) << 19
            | (tag & TAG_MASK) << 51)


def unpack_update(word):
    return Update(word & 7, (word >> 3) & 31, (word >> 8) & 7, (word >> 11) & 0xFF,
                  (word >> 19) & MASK32, (word >> 51) & TAG_MASK)


def format_update(word):
    update = unpack_update(word)
    return "slot %d %s level 0x%02x ahead %d tag %d" % (
        update.slot, REASON_NAMES[update.reason], update.level, update.ahead, update.tag)


def older(order_seq, own_seq):
    distance = (own_seq - order_seq) % SEQ_MODULUS
    return 1 <= distance < (1 << 47)


# HASH STRUCTURE
class HashTable:
    """Two skewed tables of 256 words with two ways each, and a small stash.

    The mover is modelled as eager: it settles the stash after every change.
    Outcomes are exact where no move is possible, for example when every
    resident of both candidate words shares those same two words.
    """

    def __init__(self):
        self.words = ([[] for _ in range(LEVELS)], [[] for _ in range(LEVELS)])
        self.stash = []
        self.stash_used = False
        self.moves = 0
        self.peak_stash = 0

    @staticmethod
    def candidates(order_id):
        return ((0, hash0(order_id)), (1, hash1(order_id)))

    def contains(self, order_id):
        if order_id in self.stash:
            return True
        return any(order_id in self.words[table][index]
                   for table, index in self.candidates(order_id))

    def insert(self, order_id):
        (table0, index0), (table1, index1) = self.candidates(order_id)
        free0 = WAYS - len(self.words[table0][index0])
        free1 = WAYS - len(self.words[table1][index1])
        if free0 > 0 and free0 >= free1:
            self.words[table0][index0].append(order_id)
            return "word"
        if free1 > 0:
            self.words[table1][index1].append(order_id)
            return "word"
        if len(self.stash) < STASH_DEPTH:
            self.stash.append(order_id)
            self.stash_used = True
            self.peak_stash = max(self.peak_stash, len(self.stash))
            self.settle()
            return "stash"
        return None

    def remove(self, order_id):
        if order_id in self.stash:
            self.stash.remove(order_id)
        for table, index in self.candidates(order_id):
            if order_id in self.words[table][index]:
                self.words[table][index].remove(order_id)
        self.settle()

    def settle(self):
        progress = True
        while progress and self.stash:
            progress = False
            for entry in list(self.stash):
                if self._place(entry):
                    self.stash.remove(entry)
                    progress = True

    def _place(self, entry):
        for table, index in self.candidates(entry):
            if len(self.words[table][index]) < WAYS:
                self.words[table][index].append(entry)
                return True
        for table, index in self.candidates(entry):
            for resident in self.words[table][index]:
                other_table = 1 - table
                other_index = hash1(resident) if other_table else hash0(resident)
                if len(self.words[other_table][other_index]) < WAYS:
                    self.words[other_table][other_index].append(resident)
                    way = self.words[table][index].index(resident)
                    self.words[table][index][way] = entry
                    self.moves += 1
                    return True
        return False


# BOOK AND OWN TABLE
class Order:
    __slots__ = ("order_id", "level", "side", "quantity", "seq")

    def __init__(self, order_id, level, side, quantity, seq):
        self.order_id = order_id
        self.level = level
        self.side = side
        self.quantity = quantity
        self.seq = seq


class Slot:
    __slots__ = ("level", "side", "quantity", "ahead", "seq")

    def __init__(self, level, side, quantity, ahead, seq):
        self.level = level
        self.side = side
        self.quantity = quantity
        self.ahead = ahead
        self.seq = seq


class ModelError(Exception):
    pass


class Partition:
    """One venue: book, own table, counters and status, in operation order."""

    def __init__(self, own_slots=MAX_SLOTS):
        self.own_slots = own_slots
        self.base = [0] * 8
        self.levels = [[] for _ in range(LEVELS)]
        self.totals = [0] * LEVELS
        self.orders = {}
        self.hash = HashTable()
        self.slots = [None] * MAX_SLOTS
        self.sequence = 0
        self.opnum = 0
        self.status = ST_INIT_DONE
        self.counters = dict.fromkeys(COUNTER_ADDRESSES, 0)

    # HELPERS
    def live(self):
        return len(self.orders)

    def level_of(self, symbol, price):
        offset = price - self.base[symbol]
        if 0 <= offset < WINDOW:
            return (symbol << 5) | offset
        return None

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, MASK32)

    def _take(self):
        opnum = self.opnum
        self.opnum += 1
        return opnum

    def _emit(self, updates, slot, reason, level, ahead, opnum):
        updates.append((opnum, pack_update(slot, reason, level, ahead, opnum & TAG_MASK)))
        self.count("UPDATES")

    def _removal(self, order, removed, opnum, updates):
        if removed <= 0:
            return
        for index, slot in enumerate(self.slots):
            if slot is None or slot.level != order.level:
                continue
            if older(order.seq, slot.seq):
                slot.ahead = max(0, slot.ahead - removed)
                self._emit(updates, index, R_AHEAD, slot.level, slot.ahead, opnum)

    def _link(self, order):
        order.seq = self.sequence
        self.sequence = (self.sequence + 1) % SEQ_MODULUS
        self.levels[order.level].append(order.order_id)
        self.totals[order.level] += order.quantity

    def _unlink(self, order):
        self.levels[order.level].remove(order.order_id)
        self.totals[order.level] -= order.quantity

    def _delete(self, order, opnum, updates):
        self._unlink(order)
        del self.orders[order.order_id]
        self.hash.remove(order.order_id)
        self._removal(order, order.quantity, opnum, updates)

    def _add(self, order_id, level, side, quantity):
        if self.live() >= NODES:
            self.count("DROP_FULL")
            self.status |= ST_NO_NODE
            return False
        placed = self.hash.insert(order_id)
        if placed is None:
            self.count("DROP_FULL")
            self.status |= ST_HASH_FULL
            return False
        if placed == "stash":
            self.status |= ST_STASH_USED
        order = Order(order_id, level, side, quantity, 0)
        self.orders[order_id] = order
        self._link(order)
        return True

    # FEED EVENTS
    def event(self, word):
        """Apply one feed event; returns [(opnum, update word)]."""
        event = unpack_event(word)
        opnum = self._take()
        self.count("EVENTS")
        updates = []
        level = self.level_of(event.symbol, event.price)
        order = self.orders.get(event.order_id)

        if event.kind == ADD:
            if level is None:
                self.count("DROP_WINDOW")
            elif order is not None:
                self.count("DROP_DUPLICATE")
            else:
                self._add(event.order_id, level, event.side, event.quantity)

        elif event.kind == DELETE:
            if order is None:
                self.count("DROP_UNKNOWN")
            else:
                self._delete(order, opnum, updates)

        elif event.kind == EXECUTE:
            if order is None:
                self.count("DROP_UNKNOWN")
            else:
                removed = min(event.quantity, order.quantity)
                if removed == order.quantity:
                    self._delete(order, opnum, updates)
                else:
                    order.quantity -= removed
                    self.totals[order.level] -= removed
                    self._removal(order, removed, opnum, updates)

        else:
            if order is None:
                if level is None or event.quantity == 0:
                    self.count("DROP_UNKNOWN")
                else:
                    self._add(event.order_id, level, event.side, event.quantity)
            elif level is None or event.quantity == 0:
                self._delete(order, opnum, updates)
            elif (level == order.level and event.side == order.side
                  and event.quantity <= order.quantity):
                removed = order.quantity - event.quantity
                order.quantity = event.quantity
                self.totals[order.level] -= removed
                self._removal(order, removed, opnum, updates)
            else:
                self._unlink(order)
                self._removal(order, order.quantity, opnum, updates)
                order.level = level
                order.side = event.side
                order.quantity = event.quantity
                self._link(order)

        return updates

    # OWN ORDERS
    def own(self, word):
        """Apply one own order; returns [(opnum, update word)]."""
        own = unpack_own(word)
        opnum = self._take()
        self.count("OWNS")
        updates = []
        level = (own.symbol << 5) | own.offset
        slot = self.slots[own.slot] if own.slot < self.own_slots else None

        refused = (own.slot >= self.own_slots or own.op == OWN_RESERVED
                   or (own.op in (MODIFY, CANCEL) and slot is None))
        if refused:
            self.count("OWN_REJECTS")
            self._emit(updates, own.slot, R_REJECT, level, 0, opnum)
            return updates

        if own.op == NEW:
            self.slots[own.slot] = Slot(level, own.side, own.quantity, self.totals[level], self.sequence)
            self._emit(updates, own.slot, R_NEW, level, self.totals[level], opnum)
        elif own.op == CANCEL or own.quantity == 0:
            self.slots[own.slot] = None
            self._emit(updates, own.slot, R_CANCEL, slot.level, 0, opnum)
        elif level == slot.level and own.side == slot.side and own.quantity <= slot.quantity:
            slot.quantity = own.quantity
            self._emit(updates, own.slot, R_RESIZE, slot.level, slot.ahead, opnum)
        else:
            self.slots[own.slot] = Slot(level, own.side, own.quantity, self.totals[level], self.sequence)
            self._emit(updates, own.slot, R_REQUEUE, level, self.totals[level], opnum)
        return updates

    # CONFIGURATION AND READ-BACK
    def write_base(self, symbol, price):
        self.base[symbol] = price & MASK32

    def clear_status(self, bits):
        self.status &= ~(bits & (ST_HASH_FULL | ST_NO_NODE | ST_STASH_USED))

    def book(self):
        """Non-empty levels: {level: (total, [(quantity, side, level, seq), ...])}."""
        result = {}
        for level, queue in enumerate(self.levels):
            if queue:
                entries = []
                for order_id in queue:
                    order = self.orders[order_id]
                    entries.append((order.quantity, order.side, order.level, order.seq))
                result[level] = (self.totals[level], entries)
        return result

    def check_invariants(self):
        for level, queue in enumerate(self.levels):
            total = sum(self.orders[order_id].quantity for order_id in queue)
            if total != self.totals[level]:
                raise ModelError("level 0x%02x total %d, orders add to %d" % (level, self.totals[level], total))
            for order_id in queue:
                if self.orders[order_id].level != level:
                    raise ModelError("order 0x%x listed on the wrong level" % order_id)
        listed = sum(len(queue) for queue in self.levels)
        if listed != self.live():
            raise ModelError("%d orders listed, %d live" % (listed, self.live()))
        for order_id in self.orders:
            if not self.hash.contains(order_id):
                raise ModelError("live order 0x%x missing from the hash" % order_id)
        for slot in self.slots:
            if slot is not None and slot.ahead < 0:
                raise ModelError("negative quantity ahead")
