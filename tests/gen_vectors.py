#!/usr/bin/env python3
"""Directed vectors for the top-level testbench, made from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import dba_model as model  # noqa: E402

SEED = 0xDBA
VWAP_SIZES = (1, 7, 1_000_000, 50_000_000)
TERMINATOR_WORD = 0xFFFFFFFF
TERMINATOR_BEAT = model.MAX128


# Configuration

def configuration_writes():
    writes = [(model.ADDR_CONTROL, 0x3)]

    for q, quantity in enumerate(VWAP_SIZES):
        reciprocal, shift = model.reciprocal_for(quantity)
        writes.append((model.ADDR_VWAP_SIZE + 4 * q, quantity))
        writes.append((model.ADDR_VWAP_RECIP + 4 * q, reciprocal))
        writes.append((model.ADDR_VWAP_SHIFT + 4 * q, shift))

    crosses = {
        0: (0, 1, True),
        1: (2, 1, True),
        2: (5, 5, True),
        3: (0, 7, True),
        4: (3, 0, True),
        5: (1, 2, True),
        6: (4, 6, True),
        7: (8, 9, True),
    }
    for cross, (leg_a, leg_b, enable) in crosses.items():
        writes.append((model.ADDR_CROSS + 4 * cross, model.encode_cross_register(leg_a, leg_b, enable)))

    # Cross 5 is switched off again before APPLY, and cross 6 is rewritten with
    # every unused bit set, which must not reach the live set.
    writes.append((model.ADDR_CROSS + 4 * 5, model.encode_cross_register(1, 2, False)))
    writes.append((model.ADDR_CROSS + 4 * 6, 0xFFFEF0F0 | model.encode_cross_register(4, 6, True)))
    return writes


# Update traffic

class Traffic:
    def __init__(self, rng):
        self.rng = rng
        self.chunks = []

    def add(self, *beats):
        self.chunks.append(list(beats))

    def level(self, pair, side, provider, level, price, size):
        return model.encode_update(pair, side, provider, level, price, size)

    def quote_ladder(self, pair, side, providers, levels, best, tick, ties, sizes):
        step = -tick if side == model.BID else tick
        for provider in providers:
            offset = self.rng.randrange(ties)
            for level in range(levels):
                price = best + step * (offset + level)
                size = self.rng.choice(sizes)
                self.add(self.level(pair, side, provider, level, price, size))

    def beats(self):
        self.rng.shuffle(self.chunks)
        return [beat for chunk in self.chunks for beat in chunk]


def liquid_pairs(traffic):
    sizes = [step * 100_000 for step in range(5, 60)]

    # pair 0 near 1.0850, pair 1 near 150.00, pair 2 near 1.2700
    traffic.quote_ladder(0, model.BID, range(8), 4, 10_850_000, 100, 3, sizes)
    traffic.quote_ladder(0, model.ASK, range(8), 4, 10_850_100, 100, 3, sizes)
    traffic.quote_ladder(1, model.BID, range(6), 3, 1_500_000_000, 100_000, 2, sizes)
    traffic.quote_ladder(1, model.ASK, range(6), 3, 1_500_100_000, 100_000, 2, sizes)
    traffic.quote_ladder(2, model.BID, range(4), 3, 12_700_000, 100, 2, sizes)
    traffic.quote_ladder(2, model.ASK, range(4), 3, 12_700_200, 100, 2, sizes)


def deep_pair(traffic):
    # 40 distinct bid prices and 24 distinct ask prices, more than DEPTH
    prices = list(range(40))
    traffic.rng.shuffle(prices)
    for index, rank in enumerate(prices):
        provider, level = divmod(index, 8)
        traffic.add(traffic.level(3, model.BID, provider, level, 9_000_000 - 50 * rank, 1_000_000 + rank))
    for provider in range(3):
        for level in range(8):
            rank = provider + 3 * level
            traffic.add(traffic.level(3, model.ASK, provider, level, 9_001_000 + 50 * rank, 2_000_000 + rank))


def saturating_pairs(traffic):
    # pair 4 bid: four providers at one price whose sizes overflow 32 bits
    for provider in range(4):
        traffic.add(traffic.level(4, model.BID, provider, 0, 11_000_000, 0xF000_0000 + provider))
    traffic.add(traffic.level(4, model.BID, 4, 0, 10_990_000, 0xFFFF_FFFF))

    # pair 4 ask: top price, so the VWAP for Q = 7 saturates
    traffic.add(traffic.level(4, model.ASK, 0, 0, model.MAX32, 4))
    traffic.add(traffic.level(4, model.ASK, 1, 3, model.MAX32, 6))

    # pair 5: cumulative notional saturates at 64 bits on both sides
    for provider in range(3):
        traffic.add(traffic.level(5, model.BID, provider, 0, 4_000_000_000 - provider, 0xFFFF_FF00 - provider))
        traffic.add(traffic.level(5, model.ASK, provider, 1, 4_100_000_000 + provider, 0xFFFF_0000 + provider))
    traffic.add(traffic.level(5, model.ASK, 3, 0, 4_100_000_000, 12))


def thin_pairs(traffic):
    traffic.add(traffic.level(6, model.BID, 2, 0, 12_345_600, 3))
    traffic.add(traffic.level(6, model.BID, 5, 0, 12_345_500, 3))
    traffic.add(traffic.level(6, model.ASK, 7, 7, 12_346_000, 1))

    # pair 7 is quoted and then emptied again
    traffic.add(traffic.level(7, model.BID, 0, 0, 11_000_000, 5),
                traffic.level(7, model.BID, 0, 0, 11_000_000, 0))
    traffic.add(traffic.level(7, model.ASK, 1, 2, 11_000_100, 0))

    # pair 8 ask holds a level at price 0, which is the best ask
    traffic.add(traffic.level(8, model.ASK, 4, 5, 0, 1_000))
    traffic.add(traffic.level(8, model.ASK, 3, 0, 8_500_000, 2_000))
    traffic.add(traffic.level(8, model.BID, 3, 0, 8_499_000, 2_000))
    traffic.add(traffic.level(8, model.BID, 6, 1, 8_498_000, 3_000))


def random_pairs(traffic):
    for pair in range(9, 16):
        base = traffic.rng.randrange(5_000_000, 2_000_000_000)
        tick = max(1, base // 100_000)
        for _ in range(8):
            side = traffic.rng.randrange(2)
            step = -tick if side == model.BID else tick
            price = base + step * traffic.rng.randrange(1, 6)
            size = traffic.rng.randrange(1, 20_000_000)
            traffic.add(traffic.level(pair, side, traffic.rng.randrange(8), traffic.rng.randrange(8), price, size))


def word_pairs_and_bursts(traffic):
    # levels 2k and 2k+1 of one provider back to back (one ladder word)
    for provider, k in ((0, 0), (3, 1), (6, 3), (7, 2)):
        traffic.add(traffic.level(9, model.ASK, provider, 2 * k, 15_000_000 + 10 * provider, 1_000 + k),
                    traffic.level(9, model.ASK, provider, 2 * k + 1, 15_000_100 + 10 * provider, 2_000 + k))

    # the same level twice in a row, the later one wins
    traffic.add(traffic.level(10, model.BID, 1, 0, 7_000_000, 123),
                traffic.level(10, model.BID, 1, 0, 7_000_500, 456))

    # a burst to ladder memory 0 only
    burst = []
    for index in range(28):
        provider = index % 8
        level = 2 * ((4 - provider % 4) % 4) + (index // 8) % 2
        assert model.ladder_memory(provider, level) == 0
        burst.append(traffic.level(11 + index % 5, index % 2, provider, level,
                                   20_000_000 + 7 * index, 500 + index))
    traffic.add(*burst)


def deletions(traffic):
    for pair, side, provider, level in ((0, model.BID, 0, 0), (0, model.ASK, 3, 1), (1, model.BID, 2, 2),
                                        (1, model.ASK, 5, 0), (2, model.BID, 1, 1), (3, model.BID, 0, 3),
                                        (3, model.ASK, 2, 7), (4, model.BID, 2, 0), (9, model.ASK, 6, 6),
                                        (12, model.ASK, 1, 1)):
        traffic.add(traffic.level(pair, side, provider, level, 0xDEAD_BEEF, 0))


def malformed(traffic):
    good = model.encode_update(0, model.BID, 7, 7, 99_000_000, 777)
    for kind in (0, 2, 3, 9, 15):
        traffic.add((good & ~0xF) | kind)
    for bit in (15, 16, 23, 31, 96, 110, 127):
        traffic.add(good | (1 << bit))
    traffic.add(good | model.UPDATE_RESERVED_MASK)
    traffic.add(model.encode_update(1, model.ASK, 0, 0, 1, 1, kind=0, reserved=1 << 20))


def update_beats(rng):
    traffic = Traffic(rng)
    liquid_pairs(traffic)
    deep_pair(traffic)
    saturating_pairs(traffic)
    thin_pairs(traffic)
    random_pairs(traffic)
    word_pairs_and_bursts(traffic)
    deletions(traffic)
    malformed(traffic)
    return traffic.beats()


# Output files

def header_lines(depth, purpose):
    return ["// Generated by tests/gen_vectors.py from model/dba_model.py (seed 0x%X, DEPTH %d). Do not edit."
            % (SEED, depth), "// " + purpose]


def write_memh(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


def generate(output, depth):
    rng = random.Random(SEED)
    block = model.Dba(depth)

    writes = configuration_writes()
    responses = block.configure(writes)
    assert all(response == model.OKAY for response in responses)

    beats = update_beats(rng)
    assert TERMINATOR_BEAT not in beats
    for beat in beats:
        block.send(beat)

    messages = block.final_messages()
    expected = [beat for message in messages for beat in message]
    assert TERMINATOR_BEAT not in expected

    cfg = header_lines(depth, "AHB write address then data, ending with FFFFFFFF FFFFFFFF; APPLY follows")
    for address, data in writes:
        cfg += ["%08X" % address, "%08X" % data]
    cfg += ["%08X" % TERMINATOR_WORD] * 2

    upd = header_lines(depth, "update beats in sending order (%d), ending with an all-ones beat that is not sent"
                       % len(beats))
    upd += ["%032X" % beat for beat in beats]
    upd.append("%032X" % TERMINATOR_BEAT)

    exp = header_lines(depth, "final book of every pair-side, then every enabled cross-side, sequence numbers 0")
    for message in messages:
        header = model.decode_header(message[0])
        name = "book pair" if header["kind"] == model.MESSAGE_BOOK else "cross"
        exp.append("// %s %d %s" % (name, header["index"], ("bid", "ask")[header["side"]]))
        exp += ["%032X" % beat for beat in message]
    exp.append("%032X" % TERMINATOR_BEAT)

    counts = header_lines(depth, "CNT_ACCEPTED then CNT_DROPPED")
    counts += ["%08X" % block.accepted, "%08X" % block.dropped]

    os.makedirs(output, exist_ok=True)
    write_memh(os.path.join(output, "directed_cfg.memh"), cfg)
    write_memh(os.path.join(output, "directed_upd.memh"), upd)
    write_memh(os.path.join(output, "directed_exp.memh"), exp)
    write_memh(os.path.join(output, "directed_counts.memh"), counts)
    return block, beats, messages


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the directed testbench vectors")
    parser.add_argument("--depth", type=int, default=model.DEPTH)
    parser.add_argument("--output", default=os.path.join(HERE, "cases"))
    arguments = parser.parse_args(argv)

    block, beats, messages = generate(arguments.output, arguments.depth)
    print("%d beats (%d accepted, %d dropped), %d messages" % (len(beats), block.accepted, block.dropped,
                                                               len(messages)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
