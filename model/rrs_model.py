#!/usr/bin/env python3
# ==========================================================================
# rrs_model.py -- transaction-level reference model of Praxidike-RRS
# ==========================================================================

import argparse
import sys

CHANNELS = 8
DIES = 8
LEVELS = 7
BINS = 16
STEPS = 16

STATE_READY = "ready"
STATE_ISSUED = "issued"


# --------------------------------------------------------------------------
# Arithmetic helpers
# --------------------------------------------------------------------------

def saturate(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def pack_offsets(offsets):
    word = 0
    for level, offset in enumerate(offsets):
        word |= to_unsigned(offset, 8) << (8 * level)
    return word


def unpack_offsets(word):
    return [to_signed(field(word, 8 * level + 7, 8 * level), 8) for level in range(LEVELS)]


# --------------------------------------------------------------------------
# Superblock interleave
# --------------------------------------------------------------------------

def owner_partition(sb):
    return sb & 0x7


def owner_bank(sb):
    return (sb >> 3) & 0x1


def owner_row(sb, wl):
    return ((sb >> 4) << 4) | (wl >> 4)


def estimate_key(sb, wl):
    return (owner_partition(sb), owner_bank(sb), owner_row(sb, wl))


# --------------------------------------------------------------------------
# Descriptor decode
# --------------------------------------------------------------------------

class ReadDescriptor:
    def __init__(self, channel, die, sb, wl, level):
        self.channel = channel
        self.die = die
        self.sb = sb
        self.wl = wl
        self.level = level

    def __repr__(self):
        return "Read(ch%d die%d sb%02x wl%02x L%d)" % (self.channel, self.die, self.sb, self.wl, self.level)


class ConfigPacket:
    def __init__(self, op, index, value):
        self.op = op
        self.index = index
        self.value = value


def decode_descriptor(word):
    """Return a ReadDescriptor, a ConfigPacket or None for a malformed word."""
    kind = field(word, 63, 62)

    if kind == 0:
        level = field(word, 39, 37)
        if level == 7 or field(word, 36, 0) != 0:
            return None
        return ReadDescriptor(field(word, 61, 59), field(word, 58, 56), field(word, 55, 48),
                              field(word, 47, 40), level)

    if kind == 1:
        op = field(word, 61, 60)
        index = field(word, 59, 56)
        value = field(word, 55, 0)
        if op == 0:
            return ConfigPacket(op, index, value)
        if op == 1:
            if index != 0 or field(value, 55, 5) != 0 or field(value, 4, 0) > STEPS:
                return None
            return ConfigPacket(op, index, value)
        return None

    return None


def encode_read(channel, die, sb, wl, level):
    return (channel << 59) | (die << 56) | (sb << 48) | (wl << 40) | (level << 37)


def encode_step_write(index, deltas):
    return (1 << 62) | (index << 56) | pack_offsets(deltas)


def encode_step_count(count):
    return (1 << 62) | (1 << 60) | count


# --------------------------------------------------------------------------
# Retry table
# --------------------------------------------------------------------------

class RetryTable:
    def __init__(self):
        self.clear()

    def clear(self):
        self.deltas = [[0] * LEVELS for _ in range(STEPS)]
        self.count = 0

    def apply(self, packet):
        if packet.op == 0:
            self.deltas[packet.index] = unpack_offsets(packet.value)
        else:
            self.count = field(packet.value, 4, 0)

    def offsets(self, estimate, step):
        if step == 0:
            return list(estimate)
        deltas = self.deltas[step - 1]
        return [saturate(estimate[level] + deltas[level], -128, 127) for level in range(LEVELS)]


# --------------------------------------------------------------------------
# Estimate table and update arithmetic
# --------------------------------------------------------------------------

class EstimateRow:
    def __init__(self, offsets=None, confidence=0, counts=None):
        self.offsets = list(offsets) if offsets else [0] * LEVELS
        self.confidence = confidence
        self.counts = list(counts) if counts else [0] * BINS

    def copy(self):
        return EstimateRow(self.offsets, self.confidence, self.counts)

    def lookup_word(self):
        return (self.confidence << 56) | pack_offsets(self.offsets)


def valley_bin(bins):
    # The lowest index wins a tie
    return min(range(BINS), key=lambda index: (bins[index], index))


def update_row(row, level, applied, bins):
    """Section 6.1 of the interface specification. bins are already saturated to 255."""
    new = row.copy()

    valley = saturate(applied + 2 * (valley_bin(bins) - 8), -128, 127)

    difference = valley - row.offsets[level]
    shift = 2 if row.confidence >= 128 else 1
    new.offsets[level] = row.offsets[level] + (difference >> shift)

    new.counts = [count - (count >> 2) + (returned >> 2) for count, returned in zip(row.counts, bins)]
    new.confidence = max(new.counts) - min(new.counts)

    return new


class EstimateTable:
    def __init__(self):
        self.rows = {}

    def sweep(self):
        self.rows = {}

    def row(self, sb, wl):
        return self.rows.get(estimate_key(sb, wl), EstimateRow())

    def update(self, sb, wl, level, applied, bins):
        key = estimate_key(sb, wl)
        self.rows[key] = update_row(self.row(sb, wl), level, applied, bins)


# --------------------------------------------------------------------------
# Commands and completions
# --------------------------------------------------------------------------

class Command:
    def __init__(self, channel, die, sb, wl, level, offsets, tag, retry):
        self.channel = channel
        self.die = die
        self.sb = sb
        self.wl = wl
        self.level = level
        self.offsets = offsets
        self.tag = tag
        self.retry = retry

    def word(self):
        return (pack_offsets(self.offsets) | (self.level << 56) | (self.die << 59) | (self.sb << 62)
                | (self.wl << 70) | (self.tag << 78) | (self.retry << 79))

    def __repr__(self):
        return "Command(ch%d die%d sb%02x wl%02x L%d tag%d retry%d %s)" % (
            self.channel, self.die, self.sb, self.wl, self.level, self.tag, self.retry, self.offsets)


def decode_command(word):
    return dict(offsets=unpack_offsets(field(word, 55, 0)), level=field(word, 58, 56), die=field(word, 61, 59),
                sb=field(word, 69, 62), wl=field(word, 77, 70), tag=field(word, 78, 78), retry=field(word, 79, 79))


def completion_beats(die, tag, passed, bins):
    """Four 64-bit beats; bins are 12-bit counts."""
    wide = 0
    for index, count in enumerate(bins):
        wide |= (count & 0xFFF) << (12 * index)
    beat0 = die | (tag << 3) | (int(passed) << 4)
    return [beat0, field(wide, 63, 0), field(wide, 127, 64), field(wide, 191, 128)]


def decode_completion(beats):
    wide = beats[1] | (beats[2] << 64) | (beats[3] << 128)
    bins = [field(wide, 12 * index + 11, 12 * index) for index in range(BINS)]
    return field(beats[0], 2, 0), field(beats[0], 3, 3), field(beats[0], 4, 4), bins


# --------------------------------------------------------------------------
# Block model
# --------------------------------------------------------------------------

class Read:
    def __init__(self, descriptor, estimate):
        self.descriptor = descriptor
        self.estimate = estimate
        self.step = 0
        self.state = STATE_READY
        self.applied = None


class Die:
    def __init__(self):
        self.outstanding = False
        self.tag = 0
        self.stale = False
        self.read = None


class Channel:
    def __init__(self, depth):
        self.depth = depth
        self.queue = []
        self.dies = [Die() for _ in range(DIES)]


# Completion outcomes
ENDED = "ended"
RETRY = "retry"
DROP_IDLE = "dropped: no read outstanding"
DROP_STALE = "dropped: issued before the last core reset"
DROP_TAG = "dropped: tag differs"


class Block:
    """Transaction level. A read's lookup is taken when the read is accepted, so a test that needs
    exact offsets must let every update to the row be granted first."""

    def __init__(self, depth=32):
        self.depth = depth
        self.table = RetryTable()
        self.estimates = EstimateTable()
        self.channels = [Channel(depth) for _ in range(CHANNELS)]

    # Descriptors
    def accept(self, word):
        """Returns False when the read's queue is full and the descriptor is not taken."""
        decoded = decode_descriptor(word)
        if decoded is None:
            return True
        if isinstance(decoded, ConfigPacket):
            self.table.apply(decoded)
            return True
        channel = self.channels[decoded.channel]
        if len(channel.queue) >= channel.depth:
            return False
        row = self.estimates.row(decoded.sb, decoded.wl)
        channel.queue.append(Read(decoded, list(row.offsets)))
        return True

    # Issue
    def eligible(self, channel_number):
        """Reads that may be issued next, oldest first. The oldest read of each die holds that die."""
        channel = self.channels[channel_number]
        held = set()
        result = []
        for read in channel.queue:
            die = read.descriptor.die
            if die in held:
                continue
            held.add(die)
            if read.state == STATE_READY and not channel.dies[die].outstanding:
                result.append(read)
        return result

    def issue(self, channel_number, read=None):
        candidates = self.eligible(channel_number)
        if not candidates:
            return None
        if read is None:
            read = candidates[0]
        assert read in candidates
        channel = self.channels[channel_number]
        descriptor = read.descriptor
        die = channel.dies[descriptor.die]

        offsets = self.table.offsets(read.estimate, read.step)
        die.tag ^= 1
        die.outstanding = True
        die.read = read
        read.state = STATE_ISSUED
        read.applied = offsets[descriptor.level]

        return Command(channel_number, descriptor.die, descriptor.sb, descriptor.wl, descriptor.level,
                       offsets, die.tag, int(read.step != 0))

    # Completions
    def complete(self, channel_number, die_number, tag, passed, bins):
        channel = self.channels[channel_number]
        die = channel.dies[die_number]

        if not die.outstanding:
            return DROP_IDLE
        if die.stale:
            die.outstanding = False
            die.stale = False
            return DROP_STALE
        if tag != die.tag:
            return DROP_TAG

        read = die.read
        descriptor = read.descriptor
        die.outstanding = False
        die.read = None
        saturated = [min(count, 255) for count in bins]
        self.estimates.update(descriptor.sb, descriptor.wl, descriptor.level, read.applied, saturated)

        if passed or read.step >= self.table.count:
            channel.queue.remove(read)
            return ENDED
        read.step += 1
        read.state = STATE_READY
        return RETRY

    # Resets
    def core_reset(self):
        self.table.clear()
        self.estimates.sweep()
        for channel in self.channels:
            channel.queue = []
            for die in channel.dies:
                die.read = None
                die.stale = die.outstanding

    def channel_reset(self, channel_number):
        channel = self.channels[channel_number]
        for die in channel.dies:
            die.outstanding = False
            die.tag = 0
            die.stale = False
            die.read = None
        for read in channel.queue:
            read.state = STATE_READY


# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, name, seen, wanted):
        self.checks += 1
        if seen != wanted:
            self.failures += 1
            print("FAIL %s: got %r, expected %r" % (name, seen, wanted))


def selftest():
    test = SelfTest()

    # Descriptor decode
    read = decode_descriptor(encode_read(5, 3, 0xA7, 0x4C, 6))
    test.expect("read fields", (read.channel, read.die, read.sb, read.wl, read.level), (5, 3, 0xA7, 0x4C, 6))
    test.expect("level 7 malformed", decode_descriptor(encode_read(0, 0, 0, 0, 7)), None)
    test.expect("reserved bit malformed", decode_descriptor(encode_read(0, 0, 0, 0, 1) | (1 << 20)), None)
    test.expect("kind 10 malformed", decode_descriptor(2 << 62), None)
    test.expect("kind 11 malformed", decode_descriptor(3 << 62), None)
    test.expect("op 10 malformed", decode_descriptor((1 << 62) | (2 << 60)), None)
    test.expect("count 17 malformed", decode_descriptor(encode_step_count(17)), None)
    test.expect("count 16 taken", decode_descriptor(encode_step_count(16)).value, 16)
    test.expect("count with index malformed", decode_descriptor(encode_step_count(2) | (1 << 56)), None)
    test.expect("count with high bit malformed", decode_descriptor(encode_step_count(2) | (1 << 40)), None)

    # Command and completion formats
    command = Command(3, 5, 0xC4, 0x9A, 2, [1, -1, 0, 0, 0, 0, -128], 1, 1)
    test.expect("command word", command.word(),
                (1 << 79) | (1 << 78) | (0x9A << 70) | (0xC4 << 62) | (5 << 59) | (2 << 56) | (0x80 << 48) | 0xFF01)
    test.expect("command decode", decode_command(command.word())["offsets"], command.offsets)
    bins = [0xFFF, 0x001] + [0x123] * 13 + [0xABC]
    beats = completion_beats(6, 1, True, bins)
    test.expect("beat 0", beats[0], 0x1E)
    test.expect("bin 5 in beat 1", field(beats[1], 63, 60), 0x3)
    test.expect("completion round trip", decode_completion(beats), (6, 1, 1, bins))

    # Interleave
    test.expect("owner of sb 0xB5", estimate_key(0xB5, 0x9F), (5, 0, 0xB9))
    test.expect("owner of sb 0x4E", estimate_key(0x4E, 0x21), (6, 1, 0x42))

    # Update arithmetic, worked by hand
    bins = [200] * BINS
    bins[11] = 40
    bins[13] = 40
    row = update_row(EstimateRow(), 2, 0, bins)
    test.expect("valley and low-confidence blend", row.offsets, [0, 0, 3, 0, 0, 0, 0])
    test.expect("decayed counts", (row.counts[0], row.counts[11]), (50, 10))
    test.expect("confidence", row.confidence, 40)

    high = EstimateRow([0, 0, -19, 0, 0, 0, 0], 130, [0] * BINS)
    bins = [255] * BINS
    bins[0] = 0
    row = update_row(high, 2, -20, bins)
    test.expect("high-confidence blend rounds down", row.offsets[2], -24)

    row = update_row(EstimateRow([0] * 7, 128, None), 5, 0, [3] + [9] * 15)
    test.expect("confidence 128 takes the quarter weight", row.offsets[5], -4)

    row = update_row(EstimateRow([0] * 7, 0, None), 4, 120, [9] * 15 + [3])
    test.expect("valley saturates at +127", row.offsets[4], 63)

    row = update_row(EstimateRow([0, 0, 0, 0, 0, 0, -127], 0, None), 6, -127, [3] + [9] * 15)
    test.expect("offset reaches -128", row.offsets[6], -128)

    # Retry offsets saturate
    table = RetryTable()
    table.apply(decode_descriptor(encode_step_write(0, [100, -100, 1, -1, 0, 0, 0])))
    test.expect("step 1 offsets", table.offsets([100, -100, 5, 5, 0, 0, 0], 1), [127, -128, 6, 4, 0, 0, 0])

    # Retry flow with tags
    block = Block()
    block.accept(encode_step_write(0, [4] * 7))
    block.accept(encode_step_write(1, [-4] * 7))
    block.accept(encode_step_count(2))
    block.accept(encode_read(1, 2, 0x10, 0x00, 3))
    block.accept(encode_read(1, 2, 0x20, 0x00, 3))
    command = block.issue(1)
    test.expect("first command", (command.sb, command.tag, command.retry), (0x10, 1, 0))
    test.expect("younger read waits for its die", block.issue(1), None)
    test.expect("wrong tag dropped", block.complete(1, 2, 0, False, [0] * BINS), DROP_TAG)
    test.expect("failure retries", block.complete(1, 2, 1, False, [100] * BINS), RETRY)
    command = block.issue(1)
    test.expect("retry command", (command.sb, command.tag, command.retry, command.offsets[0]), (0x10, 0, 1, 4))
    block.complete(1, 2, 0, False, [100] * BINS)
    command = block.issue(1)
    test.expect("last step", (command.sb, command.offsets[0]), (0x10, -4))
    test.expect("last step ends", block.complete(1, 2, 1, False, [100] * BINS), ENDED)
    test.expect("idle die drops", block.complete(1, 2, 1, True, [0] * BINS), DROP_IDLE)
    command = block.issue(1)
    test.expect("younger read follows", (command.sb, command.tag), (0x20, 0))

    # Step count lowered below the step of a read in flight
    block = Block()
    block.accept(encode_step_count(4))
    block.accept(encode_read(2, 0, 0x05, 0x00, 0))
    for tag in (1, 0):
        block.issue(2)
        block.complete(2, 0, tag, False, [80] * BINS)
    block.accept(encode_step_count(1))
    block.issue(2)
    test.expect("step past the count ends", block.complete(2, 0, 1, False, [80] * BINS), ENDED)

    # Core reset with a read in flight, twice
    block = Block()
    block.accept(encode_read(0, 4, 0x33, 0x10, 1))
    command = block.issue(0)
    block.core_reset()
    block.core_reset()
    block.accept(encode_read(0, 4, 0x44, 0x10, 1))
    test.expect("stale die takes no command", block.issue(0), None)
    test.expect("stale completion dropped", block.complete(0, 4, command.tag ^ 1, True, [0] * BINS), DROP_STALE)
    test.expect("stale completion leaves no update", block.estimates.rows, {})
    command = block.issue(0)
    test.expect("die free after stale completion", (command.sb, command.tag), (0x44, 0))

    # Channel reset with a read in flight
    block = Block()
    block.accept(encode_step_count(3))
    block.accept(encode_read(7, 1, 0x01, 0x00, 0))
    block.issue(7)
    block.complete(7, 1, 1, False, [50] * BINS)
    block.issue(7)
    block.channel_reset(7)
    command = block.issue(7)
    test.expect("reissued after channel reset", (command.retry, command.tag), (1, 1))

    # Sweep
    block.estimates.update(0x01, 0x00, 0, 20, [1] * BINS)
    block.core_reset()
    test.expect("sweep zeroes rows", block.estimates.row(0x01, 0x00).lookup_word(), 0)

    print("%d checks, %d failed" % (test.checks, test.failures))
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Praxidike-RRS reference model")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
