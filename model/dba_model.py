#!/usr/bin/env python3
"""Bit-exact reference model of Petrolina-DBA."""

import argparse
import json
import sys
from dataclasses import dataclass

DEPTH = 12
PAIRS = 16
SIDES = 2
PROVIDERS = 8
LEVELS = 8
CROSSES = 8
CROSS_LEVELS = 32

BID = 0
ASK = 1

MAX32 = (1 << 32) - 1
MAX64 = (1 << 64) - 1
MAX128 = (1 << 128) - 1
PRICE_UNIT = 10**7


def sat32(value):
    return min(value, MAX32)


def sat64(value):
    return min(value, MAX64)


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Update beats

@dataclass(frozen=True)
class Update:
    pair: int
    side: int
    provider: int
    level: int
    price: int
    size: int


UPDATE_TYPE_LEVEL = 1
UPDATE_RESERVED_MASK = (((1 << 17) - 1) << 15) | (MAX32 << 96)


def encode_update(pair, side, provider, level, price, size, kind=UPDATE_TYPE_LEVEL, reserved=0):
    beat = kind & 0xF
    beat |= (pair & 0xF) << 4
    beat |= (side & 1) << 8
    beat |= (provider & 7) << 9
    beat |= (level & 7) << 12
    beat |= (price & MAX32) << 32
    beat |= (size & MAX32) << 64
    return beat | (reserved & UPDATE_RESERVED_MASK)


def decode_update(beat):
    """Return the Update of an accepted beat, or None for a dropped one."""
    if field_of(beat, 0, 4) != UPDATE_TYPE_LEVEL:
        return None
    if beat & UPDATE_RESERVED_MASK:
        return None
    return Update(pair=field_of(beat, 4, 4),
                  side=field_of(beat, 8, 1),
                  provider=field_of(beat, 9, 3),
                  level=field_of(beat, 12, 3),
                  price=field_of(beat, 32, 32),
                  size=field_of(beat, 64, 32))


# Provider ladders

def ladder_memory(provider, level):
    return (provider + level // 2) % 4


class Ladders:
    def __init__(self):
        self.reset()

    def reset(self):
        self.levels = [[[[(0, 0)] * LEVELS for _ in range(PROVIDERS)]
                        for _ in range(SIDES)] for _ in range(PAIRS)]

    def apply(self, update):
        self.levels[update.pair][update.side][update.provider][update.level] = (update.price, update.size)

    def provider_levels(self, pair, side):
        return [level for provider in self.levels[pair][side] for level in provider]


# Consolidated book

def drop_empty_levels(levels):
    return [(price, size) for price, size in levels if size != 0]


def merge_equal_prices(levels):
    merged = {}
    for price, size in levels:
        merged[price] = sat32(merged.get(price, 0) + size)
    return merged


def order_best_first(merged, side):
    return sorted(merged.items(), key=lambda item: -item[0] if side == BID else item[0])


@dataclass
class Book:
    side: int
    prices: list
    sizes: list
    notionals: list
    cumulative_notionals: list
    cumulative_sizes: list

    @property
    def count(self):
        return len(self.prices)

    def level(self, k):
        return (self.prices[k], self.sizes[k]) if k < self.count else (0, 0)


def consolidate(levels, side, depth=DEPTH):
    merged = merge_equal_prices(drop_empty_levels(levels))
    return order_best_first(merged, side)[:depth]


def accumulate(kept, side):
    prices = [price for price, _ in kept]
    sizes = [size for _, size in kept]
    notionals = [price * size for price, size in kept]
    cumulative_notionals = []
    cumulative_sizes = []
    running_notional = 0
    running_size = 0
    for notional, size in zip(notionals, sizes):
        running_notional = sat64(running_notional + notional)
        running_size += size
        cumulative_notionals.append(running_notional)
        cumulative_sizes.append(running_size)
    return Book(side, prices, sizes, notionals, cumulative_notionals, cumulative_sizes)


def build_book(levels, side, depth=DEPTH):
    return accumulate(consolidate(levels, side, depth), side)


# VWAP

@dataclass(frozen=True)
class VwapSetting:
    size: int = 0
    reciprocal: int = 0
    shift: int = 0


def vwap(book, setting):
    """Return (vwap, valid) for one configured size."""
    quantity = setting.size
    if quantity == 0 or book.count == 0 or quantity > book.cumulative_sizes[-1]:
        return 0, False

    k = next(index for index, total in enumerate(book.cumulative_sizes) if total >= quantity)
    notional_before = book.cumulative_notionals[k - 1] if k > 0 else 0
    size_before = book.cumulative_sizes[k - 1] if k > 0 else 0
    fill_notional = sat64(notional_before + book.prices[k] * (quantity - size_before))

    return min(MAX32, (fill_notional * setting.reciprocal) >> setting.shift), True


def book_vwaps(book, settings):
    return [vwap(book, setting) for setting in settings]


def reciprocal_for(quantity):
    """R with its top bit set and t from 31 to 63, R rounded up from 2^t / Q."""
    shift = 31 + (quantity - 1).bit_length()
    return -(-(1 << shift) // quantity), shift


# Cross walk

@dataclass(frozen=True)
class CrossLevel:
    price: int
    size: int
    overflow: bool


def cross_breakpoints(book_a, book_b):
    a_points = list(book_a.cumulative_notionals)
    b_points = [total * PRICE_UNIT for total in book_b.cumulative_sizes]
    return a_points, b_points


def cross_price(price_a, price_b):
    raw = (price_a * price_b + PRICE_UNIT // 2) // PRICE_UNIT
    return min(raw, MAX32), raw >= MAX32


def walk_breakpoints(prices_a, a_points, prices_b, b_points):
    i = 0
    j = 0
    previous = 0
    levels = []
    while i < len(a_points) and j < len(b_points):
        cut = min(a_points[i], b_points[j])
        size = sat32(cut // PRICE_UNIT - previous // PRICE_UNIT)
        if size > 0 and len(levels) < CROSS_LEVELS:
            price, overflow = cross_price(prices_a[i], prices_b[j])
            levels.append(CrossLevel(price, size, overflow))
        previous = cut
        step_a = a_points[i] <= b_points[j]
        step_b = b_points[j] <= a_points[i]
        if step_a:
            i += 1
        if step_b:
            j += 1
    return levels


def cross_walk(book_a, book_b):
    a_points, b_points = cross_breakpoints(book_a, book_b)
    return walk_breakpoints(book_a.prices, a_points, book_b.prices, b_points)


# Publish messages

MESSAGE_BOOK = 1
MESSAGE_CROSS = 2


def encode_header(kind, index, side, sequence, following):
    return kind | (index << 4) | (side << 8) | ((sequence & 0xFFFF) << 16) | (following << 32)


def encode_book_message(pair, side, book, vwaps, sequence=0, depth=DEPTH):
    beats = [encode_header(MESSAGE_BOOK, pair, side, sequence, depth // 2 + 2)]

    for j in range(depth // 2):
        price_even, size_even = book.level(2 * j)
        price_odd, size_odd = book.level(2 * j + 1)
        beats.append(price_even | (size_even << 32) | (price_odd << 64) | (size_odd << 96))

    trailer0 = 0
    flags = 0
    for q, (value, valid) in enumerate(vwaps):
        trailer0 |= value << (32 * q)
        flags |= int(valid) << q
    beats.append(trailer0)
    beats.append(book.count | (flags << 8))
    return beats


def encode_cross_message(cross, side, levels, sequence=0):
    beats = [encode_header(MESSAGE_CROSS, cross, side, sequence, len(levels) + 1)]
    for k, level in enumerate(levels):
        beats.append(level.price | (level.size << 32) | (k << 64) | (int(level.overflow) << 72))
    beats.append(len(levels))
    return beats


def decode_header(beat):
    return {"kind": field_of(beat, 0, 4),
            "index": field_of(beat, 4, 4),
            "side": field_of(beat, 8, 1),
            "sequence": field_of(beat, 16, 16),
            "following": field_of(beat, 32, 8)}


def decode_message(beats, depth=DEPTH):
    header = decode_header(beats[0])
    if len(beats) != header["following"] + 1:
        raise ValueError("message length does not match its header")
    message = dict(header)

    if header["kind"] == MESSAGE_BOOK:
        levels = []
        for body in beats[1:1 + depth // 2]:
            levels.append((field_of(body, 0, 32), field_of(body, 32, 32)))
            levels.append((field_of(body, 64, 32), field_of(body, 96, 32)))
        trailer0, trailer1 = beats[1 + depth // 2:]
        message["count"] = field_of(trailer1, 0, 5)
        message["levels"] = levels[:message["count"]]
        message["vwaps"] = [(field_of(trailer0, 32 * q, 32), bool(field_of(trailer1, 8 + q, 1)))
                            for q in range(4)]
    elif header["kind"] == MESSAGE_CROSS:
        message["levels"] = []
        for k, body in enumerate(beats[1:-1]):
            if field_of(body, 64, 5) != k:
                raise ValueError("cross level index out of order")
            message["levels"].append(CrossLevel(field_of(body, 0, 32), field_of(body, 32, 32),
                                                bool(field_of(body, 72, 1))))
        message["count"] = field_of(beats[-1], 0, 6)
    else:
        raise ValueError("unknown message type %d" % header["kind"])
    return message


def split_messages(beats):
    messages = []
    position = 0
    while position < len(beats):
        following = decode_header(beats[position])["following"]
        messages.append(beats[position:position + following + 1])
        position += following + 1
    return messages


# Registers

ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_APPLY = 0x008
ADDR_SNAPSHOT = 0x00C
ADDR_VWAP_SIZE = 0x010
ADDR_VWAP_RECIP = 0x020
ADDR_VWAP_SHIFT = 0x030
ADDR_CROSS = 0x040
ADDR_CNT_ACCEPTED = 0x080
ADDR_CNT_DROPPED = 0x084
ADDR_CNT_BOOKS = 0x088
ADDR_CNT_CROSSES = 0x08C

ID_VALUE = 0x0DBA0001
CONTROL_RESET = 0x3
CROSS_FIELDS = 0x10F0F

OKAY = "OKAY"
ERROR = "ERROR"


@dataclass(frozen=True)
class CrossSetting:
    leg_a: int = 0
    leg_b: int = 0
    enable: bool = False


def decode_cross_register(value):
    return CrossSetting(field_of(value, 0, 4), field_of(value, 8, 4), bool(field_of(value, 16, 1)))


def encode_cross_register(leg_a, leg_b, enable):
    return (leg_a & 0xF) | ((leg_b & 0xF) << 8) | (int(enable) << 16)


@dataclass(frozen=True)
class Configuration:
    control: int = CONTROL_RESET
    vwap: tuple = (VwapSetting(),) * 4
    crosses: tuple = (CrossSetting(),) * CROSSES

    @property
    def publish_books(self):
        return bool(self.control & 1)

    @property
    def publish_crosses(self):
        return bool(self.control & 2)


def shadow_layout():
    """Address to (shadow name, index, mask) for every shadow register."""
    layout = {ADDR_CONTROL: ("control", 0, 0x3)}
    for q in range(4):
        layout[ADDR_VWAP_SIZE + 4 * q] = ("size", q, MAX32)
        layout[ADDR_VWAP_RECIP + 4 * q] = ("reciprocal", q, MAX32)
        layout[ADDR_VWAP_SHIFT + 4 * q] = ("shift", q, 0x3F)
    for c in range(CROSSES):
        layout[ADDR_CROSS + 4 * c] = ("cross", c, CROSS_FIELDS)
    return layout


SHADOW_LAYOUT = shadow_layout()
COUNTER_ADDRESSES = (ADDR_CNT_ACCEPTED, ADDR_CNT_DROPPED, ADDR_CNT_BOOKS, ADDR_CNT_CROSSES)
REGISTER_ADDRESSES = frozenset(SHADOW_LAYOUT) | {ADDR_ID, ADDR_APPLY, ADDR_SNAPSHOT} | set(COUNTER_ADDRESSES)


class Registers:
    """AHB register map with the APPLY and SNAPSHOT handshakes as explicit steps."""

    def __init__(self):
        self.live = Configuration()
        self.held = None
        self.fabric_reset()

    def fabric_reset(self):
        self.shadow = {"control": [CONTROL_RESET], "size": [0] * 4, "reciprocal": [0] * 4,
                       "shift": [0] * 4, "cross": [0] * CROSSES}
        self.apply_busy = False
        self.snapshot_busy = False
        self.counters = [0] * 4

    def compute_reset(self):
        self.live = Configuration()

    def shadow_configuration(self):
        vwap_settings = tuple(VwapSetting(self.shadow["size"][q], self.shadow["reciprocal"][q],
                                          self.shadow["shift"][q]) for q in range(4))
        crosses = tuple(decode_cross_register(value) for value in self.shadow["cross"])
        return Configuration(self.shadow["control"][0], vwap_settings, crosses)

    def write(self, address, data, size=2):
        if size != 2 or address not in REGISTER_ADDRESSES:
            return ERROR
        if address == ADDR_ID or address in COUNTER_ADDRESSES:
            return ERROR

        if address == ADDR_SNAPSHOT:
            if self.snapshot_busy:
                return ERROR
            self.snapshot_busy = bool(data & 1)
            return OKAY

        if self.apply_busy:
            return ERROR
        if address == ADDR_APPLY:
            if data & 1:
                self.held = self.shadow_configuration()
                self.apply_busy = True
            return OKAY

        name, index, mask = SHADOW_LAYOUT[address]
        self.shadow[name][index] = data & mask
        return OKAY

    def read(self, address, size=2):
        if size != 2 or address not in REGISTER_ADDRESSES:
            return ERROR, 0
        if address == ADDR_ID:
            return OKAY, ID_VALUE
        if address == ADDR_APPLY:
            return OKAY, int(self.apply_busy)
        if address == ADDR_SNAPSHOT:
            return OKAY, int(self.snapshot_busy)
        if address in COUNTER_ADDRESSES:
            return OKAY, self.counters[COUNTER_ADDRESSES.index(address)]
        name, index, _ = SHADOW_LAYOUT[address]
        return OKAY, self.shadow[name][index]

    def complete_apply(self):
        """Return (previous live set, new live set) once the handshake has returned."""
        previous = self.live
        if self.apply_busy:
            self.live = self.held
            self.apply_busy = False
        return previous, self.live

    def complete_snapshot(self, counters):
        if self.snapshot_busy:
            self.counters = [value & MAX32 for value in counters]
            self.snapshot_busy = False


# Whole block

class Dba:
    def __init__(self, depth=DEPTH):
        self.depth = depth
        self.ladders = Ladders()
        self.registers = Registers()
        self.accepted = 0
        self.dropped = 0

    def compute_reset(self):
        self.ladders.reset()
        self.registers.compute_reset()
        self.accepted = 0
        self.dropped = 0

    @property
    def configuration(self):
        return self.registers.live

    def send(self, beat):
        update = decode_update(beat)
        if update is None:
            self.dropped = (self.dropped + 1) & MAX32
            return False
        self.ladders.apply(update)
        self.accepted = (self.accepted + 1) & MAX32
        return True

    def configure(self, writes):
        """Do (address, data) writes, then APPLY, and return the responses."""
        responses = [self.registers.write(address, data) for address, data in writes]
        responses.append(self.registers.write(ADDR_APPLY, 1))
        self.registers.complete_apply()
        return responses

    def book(self, pair, side):
        return build_book(self.ladders.provider_levels(pair, side), side, self.depth)

    def vwaps(self, book):
        return book_vwaps(book, self.configuration.vwap)

    def cross(self, cross, side):
        setting = self.configuration.crosses[cross]
        return cross_walk(self.book(setting.leg_a, side), self.book(setting.leg_b, side))

    def book_message(self, pair, side, sequence=0):
        book = self.book(pair, side)
        return encode_book_message(pair, side, book, self.vwaps(book), sequence, self.depth)

    def cross_message(self, cross, side, sequence=0):
        return encode_cross_message(cross, side, self.cross(cross, side), sequence)

    def final_messages(self):
        """Last book of every pair-side, then the last cross of every enabled cross-side."""
        messages = []
        for pair in range(PAIRS):
            for side in (BID, ASK):
                if self.configuration.publish_books:
                    messages.append(self.book_message(pair, side))
        for cross in range(CROSSES):
            if self.configuration.crosses[cross].enable and self.configuration.publish_crosses:
                for side in (BID, ASK):
                    messages.append(self.cross_message(cross, side))
        return messages


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Petrolina-DBA reference model")
    parser.add_argument("--depth", type=int, default=DEPTH)
    parser.add_argument("--decode", metavar="HEX", help="decode one update beat")
    parser.add_argument("--book", metavar="JSON",
                        help='book of a side from provider levels, e.g. \'{"side": 0, "levels": [[11000000, 5]]}\'')
    arguments = parser.parse_args(argv)

    if arguments.decode:
        update = decode_update(int(arguments.decode, 16))
        print("dropped" if update is None else update)
    if arguments.book:
        request = json.loads(arguments.book)
        book = build_book([tuple(level) for level in request["levels"]], request["side"], arguments.depth)
        for k in range(book.count):
            print("%2d %10d %10d %20d %12d" % (k, book.prices[k], book.sizes[k],
                                                book.cumulative_notionals[k], book.cumulative_sizes[k]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
