"""Field layouts of the ring flits, the slice request and the SEC-DED code."""

from dataclasses import dataclass, replace


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def put(value, high, low):
    width = high - low + 1
    assert 0 <= value < (1 << width), (value, high, low)
    return value << low


# Request flit

@dataclass(frozen=True)
class Request:
    dest: int
    requester: int
    txn: int
    write: int
    address: int
    retry: int = 0
    bounces: int = 0
    stamped: int = 0
    stamp: int = 0

    def pack(self):
        return (put(self.dest, 79, 75) | put(self.requester, 74, 69) | put(self.txn, 68, 63)
                | put(self.write, 62, 62) | put(self.retry, 61, 61) | put(self.bounces, 60, 57)
                | put(self.stamped, 56, 56) | put(self.stamp, 55, 46) | put(self.address, 45, 0))

    @classmethod
    def unpack(cls, flit):
        return cls(dest=field(flit, 79, 75), requester=field(flit, 74, 69), txn=field(flit, 68, 63),
                   write=field(flit, 62, 62), retry=field(flit, 61, 61), bounces=field(flit, 60, 57),
                   stamped=field(flit, 56, 56), stamp=field(flit, 55, 46), address=field(flit, 45, 0))

    def as_retry(self, stamp):
        return replace(self, retry=1, dest=self.requester >> 1, stamped=1, stamp=stamp,
                       bounces=min(self.bounces + 1, 15))

    def as_resend(self, home):
        return replace(self, retry=0, dest=home)


# Response flit

WRITE_DONE = 0
RETRY = 1


@dataclass(frozen=True)
class Response:
    requester: int
    txn: int
    kind: int
    home: int
    stamp: int = 0
    bounces: int = 0

    @property
    def dest(self):
        return self.requester >> 1

    def pack(self):
        return (put(self.dest, 39, 35) | put(self.requester, 34, 29) | put(self.txn, 28, 23)
                | put(self.kind, 22, 22) | put(self.stamp, 21, 12) | put(self.bounces, 11, 8)
                | put(self.home, 7, 3))

    @classmethod
    def unpack(cls, flit):
        return cls(requester=field(flit, 34, 29), txn=field(flit, 28, 23), kind=field(flit, 22, 22),
                   stamp=field(flit, 21, 12), bounces=field(flit, 11, 8), home=field(flit, 7, 3))


# Data flit

@dataclass(frozen=True)
class Data:
    dest: int
    requester: int
    txn: int
    beat: int
    data: int
    check_low: int
    check_high: int

    def pack(self):
        return (put(self.dest, 291, 287) | put(self.requester, 286, 281) | put(self.txn, 280, 275)
                | put(self.beat, 274, 274) | put(self.check_high, 273, 265)
                | put(self.check_low, 264, 256) | put(self.data, 255, 0))

    @classmethod
    def unpack(cls, flit):
        return cls(dest=field(flit, 291, 287), requester=field(flit, 286, 281), txn=field(flit, 280, 275),
                   beat=field(flit, 274, 274), check_high=field(flit, 273, 265),
                   check_low=field(flit, 264, 256), data=field(flit, 255, 0))

    @classmethod
    def encoded(cls, dest, requester, txn, beat, data):
        return cls(dest, requester, txn, beat, data, secded_encode(data & MASK128),
                   secded_encode(data >> 128))


# Slice request

@dataclass(frozen=True)
class SliceRequest:
    address: int
    write: int
    tag: int
    requester: int
    txn: int
    stamp: int
    bounces: int
    escalated: int
    direction: int

    def pack(self):
        return (put(self.address, 45, 0) | put(self.write, 46, 46) | put(self.tag, 52, 47)
                | put(self.requester, 58, 53) | put(self.txn, 64, 59) | put(self.stamp, 74, 65)
                | put(self.bounces, 78, 75) | put(self.escalated, 79, 79) | put(self.direction, 80, 80))

    @classmethod
    def unpack(cls, word):
        return cls(address=field(word, 45, 0), write=field(word, 46, 46), tag=field(word, 52, 47),
                   requester=field(word, 58, 53), txn=field(word, 64, 59), stamp=field(word, 74, 65),
                   bounces=field(word, 78, 75), escalated=field(word, 79, 79),
                   direction=field(word, 80, 80))


# SEC-DED (137,128)

MASK128 = (1 << 128) - 1

DATA_POSITIONS = [position for position in range(1, 137) if position & (position - 1)]
assert len(DATA_POSITIONS) == 128
POSITION_TO_BIT = {position: bit for bit, position in enumerate(DATA_POSITIONS)}


def _parity(value):
    return bin(value).count("1") & 1


_CHECK_MASKS = []
for _i in range(8):
    _CHECK_MASKS.append(sum(1 << bit for bit, position in enumerate(DATA_POSITIONS) if position >> _i & 1))


def _hamming(data):
    return sum(_parity(data & mask) << i for i, mask in enumerate(_CHECK_MASKS))


def secded_encode(data):
    c = _hamming(data)
    p = _parity(data) ^ _parity(c)
    return p << 8 | c


def secded_decode(data, check):
    """Returns (corrected data, corrected_error, uncorrectable_error)."""
    received_c = check & 0xFF
    syndrome = _hamming(data) ^ received_c
    parity = _parity(data) ^ _parity(check)
    if syndrome == 0 and parity == 0:
        return data, False, False
    if parity == 1:
        if syndrome > 136:
            return data, False, True
        if syndrome in POSITION_TO_BIT:
            data ^= 1 << POSITION_TO_BIT[syndrome]
        return data, True, False
    return data, False, True


def decode_beat(data, check_low, check_high):
    """Both halves of one beat: (data, corrected halves, uncorrectable halves)."""
    low, low_ce, low_ue = secded_decode(data & MASK128, check_low)
    high, high_ce, high_ue = secded_decode(data >> 128, check_high)
    return high << 128 | low, int(low_ce) + int(high_ce), int(low_ue) + int(high_ue)

