import random
import sys

from obr_model import (
    ADD, DELETE, EXECUTE, REPLACE, NEW, MODIFY, CANCEL, R_NEW, R_RESIZE, R_REQUEUE, R_CANCEL, R_AHEAD,
    R_REJECT, MASK32, ST_HASH_FULL, ST_STASH_USED, HashTable, Partition, hash0, hash1, id_crc, older,
    pack_event, pack_own, pack_update, unpack_event, unpack_own, unpack_update, format_update,
)

# Set by --wrong-input: the book check then feeds one execute of the wrong size.
WRONG_INPUT = "--wrong-input" in sys.argv


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def reference_crc(bits):
    crc = 0
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def test_hash_functions():
    message = [(byte >> shift) & 1 for byte in b"123456789" for shift in range(7, -1, -1)]
    check(reference_crc(message) == 0x31C3, "bitwise CRC-16 of '123456789'")
    rng = random.Random(1)
    for _ in range(500):
        order_id = rng.getrandbits(48)
        crc = reference_crc([(order_id >> shift) & 1 for shift in range(47, -1, -1)])
        check(hash0(order_id) == crc & 0xFF and hash1(order_id) == crc >> 8, "ID 0x%012x" % order_id)
        other = rng.getrandbits(48)
        check(id_crc(order_id ^ other) == id_crc(order_id) ^ id_crc(other), "CRC is linear")
    check(id_crc(0) == 0 and id_crc(1) == 0x1021, "small IDs")


def test_packing():
    word = pack_event(REPLACE, 5, 1, 0xABCDEF123456, 0xFFFFFFF0, 77, pair=1)
    check(unpack_event(word) == (REPLACE, 1, 5, 1, 0xABCDEF123456, 0xFFFFFFF0, 77), "event fields")
    check(word >> 120 == 0 and (word >> 7) & 1 == 0, "event reserved bits")
    own = pack_own(MODIFY, 31, 7, 1, 31, MASK32, venue=6)
    check(unpack_own(own) == (MODIFY, 6, 31, 7, 1, 31, MASK32) and own >> 51 == 0, "own order fields")
    update = pack_update(17, R_AHEAD, 0xE3, 1 << 40, 0x1FFF)
    check(unpack_update(update) == (0, 17, R_AHEAD, 0xE3, MASK32, 0x1FFF), "update saturates ahead")


def test_serial_compare():
    check(older(5, 6) and not older(6, 6) and not older(7, 6), "plain order")
    check(older((1 << 48) - 1, 0), "wrap")
    check(not older(0, 1 << 47), "half range is not older")


def test_book_and_own():
    model = Partition()
    model.write_base(0, 1000)
    updates = []

    def event(kind, order_id, price, quantity, side=0):
        updates.extend(model.event(pack_event(kind, 0, side, order_id, price, quantity)))

    def own(op, slot, offset, quantity, side=0):
        updates.extend(model.own(pack_own(op, slot, 0, side, offset, quantity)))

    event(ADD, 1, 1003, 100)
    event(ADD, 2, 1003, 50)
    own(NEW, 0, 3, 10)
    event(EXECUTE, 1, 1003, 41 if WRONG_INPUT else 40)
    event(ADD, 3, 1003, 25)
    event(DELETE, 3, 1003, 0)
    own(MODIFY, 0, 3, 8)
    event(REPLACE, 2, 1003, 20)
    event(REPLACE, 2, 1003, 30)
    own(MODIFY, 0, 3, 9)
    event(REPLACE, 1, 1040, 60)
    own(CANCEL, 0, 3, 0)
    own(CANCEL, 0, 3, 0)
    own(NEW, 1, 3, 5, side=1)
    own(MODIFY, 1, 4, 5, side=1)
    own(MODIFY, 1, 4, 0, side=1)

    expected = [
        (2, R_NEW, 0x03, 150), (3, R_AHEAD, 0x03, 110), (6, R_RESIZE, 0x03, 110),
        (7, R_AHEAD, 0x03, 80), (8, R_AHEAD, 0x03, 60), (9, R_REQUEUE, 0x03, 90),
        (10, R_AHEAD, 0x03, 30), (11, R_CANCEL, 0x03, 0), (12, R_REJECT, 0x03, 0), (13, R_NEW, 0x03, 30),
        (14, R_REQUEUE, 0x04, 0), (15, R_CANCEL, 0x04, 0),
    ]
    seen = [(opnum, unpack_update(word).reason, unpack_update(word).level, unpack_update(word).ahead)
            for opnum, word in updates]
    check(seen == expected, "updates differ:\n  seen     %s\n  expected %s" % (seen, expected))
    check([unpack_update(word).tag for _, word in updates] == [opnum for opnum, _ in updates], "tags")
    book = model.book()
    check(book == {0x03: (30, [(30, 0, 0x03, 3)])}, "book %s" % book)
    check(model.counters["EVENTS"] == 8 and model.counters["OWNS"] == 8, "counters")
    check(model.counters["OWN_REJECTS"] == 1 and model.counters["UPDATES"] == 12, "own counters")
    model.check_invariants()


def test_hash_set_full():
    model = Partition()
    low_for_crc = {id_crc(low): low for low in range(1 << 16)}
    target = id_crc(0x5A5A01)
    group = [(high << 16) | low_for_crc[target ^ id_crc(high << 16)] for high in range(1, 10)]
    check(len({id_crc(order_id) for order_id in group}) == 1, "nine IDs of one set")
    for position, order_id in enumerate(group):
        model.event(pack_event(ADD, 0, 0, order_id, position, 10))
    check(model.live() == 8 and model.counters["DROP_FULL"] == 1, "eight fit, the ninth is dropped")
    check(model.status & ST_HASH_FULL and model.status & ST_STASH_USED, "status bits")
    check(len(model.hash.stash) == 4, "stash holds four")
    model.event(pack_event(DELETE, 0, 0, group[0], 0, 0))
    check(len(model.hash.stash) == 3, "a freed way takes a stash entry")
    model.check_invariants()


def test_gateway_ids():
    table = HashTable()
    for counter in range(64):
        for gateway in range(1, 9):
            order_id = (gateway << 40) | (0x5A << 16) | counter
            check(table.insert(order_id) is not None, "ID 0x%012x dropped" % order_id)
    check(table.peak_stash == 0, "512 gateway IDs needed the stash")
    for gateway in range(1, 9):
        table.remove((gateway << 40) | (0x5A << 16) | 7)
        check(not table.contains((gateway << 40) | (0x5A << 16) | 7), "removed ID still found")


def test_random_traffic():
    rng = random.Random(7)
    model = Partition()
    ids = []
    for _ in range(5000):
        kind = rng.randrange(4)
        if kind == ADD or not ids:
            order_id = rng.getrandbits(48)
            ids.append(order_id)
        else:
            order_id = rng.choice(ids)
        model.event(pack_event(kind, 0, rng.randrange(2), order_id, rng.randrange(40), rng.randrange(1, 100)))
        if rng.random() < 0.05:
            model.own(pack_own(rng.randrange(3), rng.randrange(32), 0, 0, rng.randrange(32), rng.randrange(50)))
    model.check_invariants()
    check(model.live() <= 512, "node limit")
    check(format_update(pack_update(3, R_AHEAD, 5, 9, 1)) == "slot 3 AHEAD level 0x05 ahead 9 tag 1", "format")


TESTS = [test_hash_functions, test_packing, test_serial_compare, test_book_and_own, test_hash_set_full,
         test_gateway_ids, test_random_traffic]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
            print("pass  %s" % test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s: %s" % (test.__name__, error))
    print("%d of %d passed" % (len(TESTS) - failed, len(TESTS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
