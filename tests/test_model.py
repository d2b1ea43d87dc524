"""Reference model against the hand-worked cases, plus properties."""

import filecmp
import glob
import itertools
import json
import os
import random
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "cases")
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import dba_model as model  # noqa: E402
import gen_vectors  # noqa: E402

SIDE = {"bid": model.BID, "ask": model.ASK}


def load(name):
    with open(os.path.join(CASES, name)) as handle:
        return json.load(handle)


def cases_of(kind):
    names = []
    for path in sorted(glob.glob(os.path.join(CASES, "*.json"))):
        with open(path) as handle:
            if json.load(handle)["kind"] == kind:
                names.append(os.path.basename(path))
    return names


def levels_of(pairs):
    return [tuple(pair) for pair in pairs]


def settings_of(triples):
    return [model.VwapSetting(*triple) for triple in triples]


def cross_levels_of(triples):
    return [model.CrossLevel(price, size, overflow) for price, size, overflow in triples]


# Hand-worked books and VWAPs

@pytest.mark.parametrize("name", cases_of("book"))
def test_book_case(name):
    case = load(name)
    book = model.build_book(levels_of(case["provider_levels"]), SIDE[case["side"]], case["depth"])
    expected = case["expected"]

    if "levels" in expected:
        assert list(zip(book.prices, book.sizes)) == levels_of(expected["levels"])
        assert book.count == len(expected["levels"])
    if "notional" in expected:
        assert book.notionals == expected["notional"]
    if "cumulative_notional" in expected:
        assert book.cumulative_notionals == expected["cumulative_notional"]
    if "cumulative_size" in expected:
        assert book.cumulative_sizes == expected["cumulative_size"]
    if "last_cumulative_notional" in expected:
        assert book.cumulative_notionals[-1] == expected["last_cumulative_notional"]
    if "last_cumulative_size" in expected:
        assert book.cumulative_sizes[-1] == expected["last_cumulative_size"]
    if "vwaps" in expected:
        vwaps = model.book_vwaps(book, settings_of(case["vwap"]))
        assert vwaps == [tuple(pair) for pair in expected["vwaps"]]


# Hand-worked crosses

@pytest.mark.parametrize("name", cases_of("cross"))
def test_cross_case(name):
    case = load(name)
    side = SIDE[case["side"]]
    book_a = model.build_book(levels_of(case["leg_a"]), side, case["depth"])
    book_b = model.build_book(levels_of(case["leg_b"]), side, case["depth"])

    a_points, b_points = model.cross_breakpoints(book_a, book_b)
    assert a_points == case["expected"]["breakpoints_a"]
    assert b_points == case["expected"]["breakpoints_b"]
    assert model.cross_walk(book_a, book_b) == cross_levels_of(case["expected"]["levels"])


@pytest.mark.parametrize("name", cases_of("cross_price"))
def test_cross_price_case(name):
    case = load(name)
    for entry in case["cases"]:
        assert model.cross_price(entry["price_a"], entry["price_b"]) == (entry["price"], entry["overflow"])

    walk = case["walk"]
    side = SIDE[walk["side"]]
    book_a = model.build_book(levels_of(walk["leg_a"]), side)
    book_b = model.build_book(levels_of(walk["leg_b"]), side)
    assert model.cross_walk(book_a, book_b) == cross_levels_of(walk["levels"])


def test_cross_empty_leg():
    case = load("cross_empty_leg.json")
    side = SIDE[case["side"]]
    full = model.build_book(levels_of(case["full_leg"]), side)
    empty = model.build_book(levels_of(case["empty_leg"]), side)

    assert empty.count == 0
    assert model.cross_walk(full, empty) == []
    assert model.cross_walk(empty, full) == []
    assert model.cross_walk(empty, empty) == []
    beats = model.encode_cross_message(0, side, [])
    assert beats == [0x1_0000_0002, 0]


# Hand-worked beats and messages

def test_update_decode_case():
    for entry in load("update_decode.json")["cases"]:
        update = model.decode_update(int(entry["beat"], 16))
        if not entry["accepted"]:
            assert update is None, entry["why"]
            continue
        assert update == model.Update(entry["pair"], entry["side"], entry["provider"], entry["level"],
                                      entry["price"], entry["size"])
        assert model.encode_update(update.pair, update.side, update.provider, update.level,
                                   update.price, update.size) == int(entry["beat"], 16)


def test_book_message_case():
    case = load("message_encoding.json")["book"]
    book = model.build_book(levels_of(case["provider_levels"]), case["side"], case["depth"])
    vwaps = model.book_vwaps(book, settings_of(case["vwap"]))
    beats = model.encode_book_message(case["pair"], case["side"], book, vwaps, case["sequence"], case["depth"])
    assert beats == [int(beat, 16) for beat in case["beats"]]

    message = model.decode_message(beats, case["depth"])
    assert (message["kind"], message["index"], message["side"]) == (model.MESSAGE_BOOK, case["pair"], case["side"])
    assert message["sequence"] == case["sequence"]
    assert message["levels"] == list(zip(book.prices, book.sizes))
    assert message["vwaps"] == vwaps


def test_cross_message_case():
    for case in load("message_encoding.json")["crosses"]:
        levels = cross_levels_of(case["levels"])
        beats = model.encode_cross_message(case["cross"], case["side"], levels, case["sequence"])
        assert beats == [int(beat, 16) for beat in case["beats"]]

        message = model.decode_message(beats)
        assert (message["kind"], message["index"], message["side"]) == (model.MESSAGE_CROSS, case["cross"],
                                                                        case["side"])
        assert message["levels"] == levels
        assert message["count"] == len(levels)


# Hand-worked registers

def live_of(registers):
    live = registers.live
    vwap = [[setting.size, setting.reciprocal, setting.shift] for setting in live.vwap]
    crosses = [[index, cross.leg_a, cross.leg_b] for index, cross in enumerate(live.crosses) if cross.enable]
    return live.control, vwap, crosses


def test_register_case():
    registers = model.Registers()
    for step in load("registers.json")["steps"]:
        op = step["op"]
        if op == "write":
            assert registers.write(step["address"], step["data"], step.get("size", 2)) == step["response"], step
        elif op == "read":
            assert registers.read(step["address"], step.get("size", 2)) == (step["response"], step["data"]), step
        elif op == "live":
            assert live_of(registers) == (step["control"], step["vwap"], step["crosses"])
        elif op == "complete_apply":
            registers.complete_apply()
        elif op == "fabric_reset":
            registers.fabric_reset()
        elif op == "compute_reset":
            registers.compute_reset()
        else:
            raise AssertionError(op)


def test_register_reset_values():
    registers = model.Registers()
    expected = {model.ADDR_ID: 0x0DBA0001, model.ADDR_CONTROL: 0x3}
    for address in sorted(model.REGISTER_ADDRESSES):
        assert registers.read(address) == (model.OKAY, expected.get(address, 0))
    for address in range(0, 0x1000, 4):
        if address not in model.REGISTER_ADDRESSES:
            assert registers.read(address)[0] == model.ERROR
            assert registers.write(address, 0) == model.ERROR


def test_apply_written_during_compute_reset():
    registers = model.Registers()
    registers.write(model.ADDR_VWAP_SIZE, 10)
    registers.write(model.ADDR_APPLY, 1)
    registers.compute_reset()
    registers.complete_apply()
    assert registers.live.vwap[0].size == 10


def test_publish_control_and_compute_reset():
    block = model.Dba()
    block.configure([(model.ADDR_CROSS, model.encode_cross_register(0, 1, True))])
    block.send(model.encode_update(0, model.BID, 0, 0, 10_850_000, 5))
    assert len(block.final_messages()) == 2 * model.PAIRS + 2

    block.configure([(model.ADDR_CONTROL, 0x1)])
    assert len(block.final_messages()) == 2 * model.PAIRS
    block.configure([(model.ADDR_CONTROL, 0x2)])
    assert len(block.final_messages()) == 2

    block.compute_reset()
    assert block.configuration == model.Configuration()
    assert block.book(0, model.BID).count == 0
    assert (block.accepted, block.dropped) == (0, 0)


def test_snapshot_counters():
    registers = model.Registers()
    assert registers.write(model.ADDR_SNAPSHOT, 1) == model.OKAY
    registers.complete_snapshot([5, 6, 1 << 32, 8])
    assert registers.read(model.ADDR_CNT_ACCEPTED) == (model.OKAY, 5)
    assert registers.read(model.ADDR_CNT_BOOKS) == (model.OKAY, 0)
    assert registers.read(model.ADDR_SNAPSHOT) == (model.OKAY, 0)


# Properties

def random_levels(rng, count, price_range, size_range, empty_share=0.2):
    levels = []
    for _ in range(count):
        size = 0 if rng.random() < empty_share else rng.randrange(*size_range)
        levels.append((rng.randrange(*price_range), size))
    return levels


def test_saturating_merge_is_order_independent():
    rng = random.Random(1)
    for _ in range(200):
        levels = random_levels(rng, 64, (1000, 1010), (1, 1 << 32))
        side = rng.randrange(2)
        reference = model.build_book(levels, side)
        for _ in range(3):
            rng.shuffle(levels)
            assert model.build_book(levels, side) == reference


def test_pairwise_saturation_equals_saturated_sum():
    rng = random.Random(2)
    for _ in range(200):
        sizes = [rng.randrange(1 << 32) for _ in range(rng.randrange(1, 9))]
        for order in itertools.islice(itertools.permutations(sizes), 24):
            running = 0
            for size in order:
                running = model.sat32(running + size)
            assert running == model.sat32(sum(sizes))


def test_book_order_and_depth():
    rng = random.Random(3)
    for depth in (12, 14, 16):
        for _ in range(100):
            levels = random_levels(rng, 64, (0, 200), (1, 1000))
            for side in (model.BID, model.ASK):
                book = model.build_book(levels, side, depth)
                present = {price for price, size in levels if size}
                assert book.count == min(depth, len(present))
                step = -1 if side == model.BID else 1
                assert all(step * (b - a) > 0 for a, b in zip(book.prices, book.prices[1:]))
                assert all(size > 0 for size in book.sizes)


def test_cumulative_values():
    rng = random.Random(4)
    for _ in range(200):
        levels = random_levels(rng, 64, (1 << 31, 1 << 32), (1 << 31, 1 << 32), 0.5)
        book = model.build_book(levels, rng.randrange(2))
        for k in range(book.count):
            exact = sum(book.prices[m] * book.sizes[m] for m in range(k + 1))
            assert book.cumulative_notionals[k] == min(exact, model.MAX64)
            assert book.cumulative_sizes[k] == sum(book.sizes[:k + 1])
            assert book.cumulative_sizes[k] < 1 << 36


def test_vwap_close_to_exact_average():
    rng = random.Random(5)
    for _ in range(300):
        levels = random_levels(rng, 64, (1, 1 << 32), (1, 1 << 24))
        book = model.build_book(levels, rng.randrange(2))
        quantity = rng.randrange(1, book.cumulative_sizes[-1] + 1)
        reciprocal, shift = model.reciprocal_for(quantity)
        value, valid = model.vwap(book, model.VwapSetting(quantity, reciprocal, shift))

        filled = 0
        notional = 0
        for price, size in zip(book.prices, book.sizes):
            take = min(size, quantity - filled)
            notional += price * take
            filled += take
        assert valid
        assert notional // quantity <= value <= min(model.MAX32, notional // quantity + 2)


def test_reciprocal_rule():
    for quantity in (1, 2, 3, 7, 8, 10, 999_999, 1_000_000, 50_000_000, (1 << 31) + 1, model.MAX32):
        reciprocal, shift = model.reciprocal_for(quantity)
        assert reciprocal >> 31 == 1
        assert 31 <= shift <= 63
        assert abs(reciprocal * quantity - (1 << shift)) * (1 << 31) <= quantity << shift


def test_cross_sizes_sum_to_smaller_leg():
    rng = random.Random(6)
    for _ in range(300):
        side = rng.randrange(2)
        book_a = model.build_book(random_levels(rng, 64, (9_000_000, 11_000_000), (1, 5_000_000)), side)
        book_b = model.build_book(random_levels(rng, 64, (100_000_000, 200_000_000), (1, 5_000_000)), side)
        levels = model.cross_walk(book_a, book_b)
        if book_a.count == 0 or book_b.count == 0:
            assert levels == []
            continue

        a_points, b_points = model.cross_breakpoints(book_a, book_b)
        total = min(a_points[-1], b_points[-1]) // model.PRICE_UNIT
        assert sum(level.size for level in levels) == total
        assert len(levels) <= book_a.count + book_b.count - 1
        assert all(level.size > 0 and not level.overflow for level in levels)


def test_cross_of_a_leg_with_itself():
    book = model.build_book([(10_000_000, 3), (20_000_000, 2)], model.ASK)
    levels = model.cross_walk(book, book)
    assert [(level.price, level.size) for level in levels] == [(10_000_000, 3), (40_000_000, 2)]


def test_cross_cap_at_32_levels(monkeypatch):
    rng = random.Random(7)
    prices = rng.sample(range(10_000_000, 10_100_000), 32)
    book_a = model.build_book([(price, 10) for price in prices], model.BID, depth=32)
    book_b = model.build_book([(150_000_000 + 1000 * k, 7) for k in range(32)], model.BID, depth=32)
    capped = model.cross_walk(book_a, book_b)
    assert len(capped) == model.CROSS_LEVELS

    monkeypatch.setattr(model, "CROSS_LEVELS", 64)
    uncapped = model.cross_walk(book_a, book_b)
    assert len(uncapped) > 32
    assert uncapped[:32] == capped


def test_cross_size_saturation_in_walk():
    levels = model.walk_breakpoints([10_000_000], [(1 << 33) * model.PRICE_UNIT],
                                    [10_000_000], [(1 << 33) * model.PRICE_UNIT])
    assert levels == [model.CrossLevel(10_000_000, model.MAX32, False)]


def test_update_reserved_bits_and_types():
    good = model.encode_update(5, 1, 2, 3, 12345, 678)
    assert model.decode_update(good) == model.Update(5, 1, 2, 3, 12345, 678)
    for bit in list(range(15, 32)) + list(range(96, 128)):
        assert model.decode_update(good | (1 << bit)) is None
    for kind in range(16):
        assert (model.decode_update((good & ~0xF) | kind) is None) == (kind != 1)


def test_message_round_trip():
    rng = random.Random(8)
    for depth in (12, 14, 16):
        for _ in range(50):
            side = rng.randrange(2)
            book = model.build_book(random_levels(rng, 64, (1, 1 << 32), (1, 1 << 32)), side, depth)
            settings = [model.VwapSetting(rng.randrange(1 << 32), rng.randrange(1 << 32), rng.randrange(64))
                        for _ in range(4)]
            vwaps = model.book_vwaps(book, settings)
            sequence = rng.randrange(1 << 16)
            beats = model.encode_book_message(7, side, book, vwaps, sequence, depth)
            assert len(beats) == depth // 2 + 3
            message = model.decode_message(beats, depth)
            assert message["sequence"] == sequence
            assert message["levels"] == list(zip(book.prices, book.sizes))
            assert message["vwaps"] == vwaps
            assert all(beat >> 128 == 0 for beat in beats)


def test_split_messages():
    book = model.build_book([(100, 1)], model.BID)
    stream = (model.encode_book_message(1, 0, book, [(0, False)] * 4, 0)
              + model.encode_cross_message(2, 1, [model.CrossLevel(5, 6, False)], 1)
              + model.encode_cross_message(3, 0, [], 2))
    messages = model.split_messages(stream)
    assert [len(message) for message in messages] == [model.DEPTH // 2 + 3, 3, 2]
    assert [model.decode_header(message[0])["sequence"] for message in messages] == [0, 1, 2]


# Directed vectors

def test_directed_vectors_are_current(tmp_path):
    gen_vectors.generate(str(tmp_path), model.DEPTH)
    for name in ("directed_cfg.memh", "directed_upd.memh", "directed_exp.memh", "directed_counts.memh"):
        assert filecmp.cmp(str(tmp_path / name), os.path.join(CASES, name), shallow=False), name


def test_directed_vectors_cover_the_cases(tmp_path):
    block, beats, messages = gen_vectors.generate(str(tmp_path), model.DEPTH)
    live = block.configuration
    enabled = [cross for cross in live.crosses if cross.enable]

    assert 250 <= len(beats) <= 400
    assert block.dropped >= 10
    assert len(enabled) >= 4 and len(enabled) < model.CROSSES
    assert any(cross.leg_a == cross.leg_b for cross in enabled)
    assert all(setting.size and setting.reciprocal >> 31 == 1 for setting in live.vwap)
    assert len(messages) == 2 * model.PAIRS + 2 * len(enabled)

    books = [block.book(pair, side) for pair in range(model.PAIRS) for side in (model.BID, model.ASK)]
    assert any(book.count == model.DEPTH for book in books)
    assert any(model.MAX32 in book.sizes for book in books)
    assert any(book.count and book.cumulative_notionals[-1] == model.MAX64 for book in books)
    assert any(not valid for book in books for _, valid in block.vwaps(book))
    crosses = [block.cross(c, side) for c in range(model.CROSSES) for side in (model.BID, model.ASK)
               if live.crosses[c].enable]
    assert any(level.overflow for levels in crosses for level in levels)
    assert any(not levels for levels in crosses)
