#!/usr/bin/env python3
# =============================================================================
# periphery_model.py
# Reference model of the pixel periphery at its ports
# =============================================================================

import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

GROUPS = 8
BINS_PER_TURN = 1024
BINS_PER_WINDOW = 8
CYCLES_PER_WINDOW = 4
CYCLES_PER_TURN = 512
CLEAR_CYCLES = 256
# The partitions leave reset one cycle after the top, so their clear ends
# with top cycle 256
FIRST_RECORD_CYCLE = CLEAR_CYCLES + 1
MERGE_INPUT_LATENCY = 7
CRC_POLY = 0x8005
CRC_INIT = 0xFFFF

# register map
STATUS = 0x000
SKIPPED = 0x004
LINK_WORDS = 0x008
CONFIG = 0x00C
GROUP_MASK = 0x010
GROUP_BASE = 0x100
GROUP_STRIDE = 0x20
RECORDS = 0x00
HITS = 0x04
DROPPED_CLOSES = 0x08
JOINED = 0x0C
QUEUE_DROPS = 0x10
STALE = 0x14
TIMEWALK_BASE = 0x400
TIMEWALK_STRIDE = 0x100
REVISION = 1


def package_value(name, path=None):
    if path is None:
        path = Path(__file__).resolve().parent.parent / "rtl" / "periphery_pkg.sv"
    text = Path(path).read_text()
    match = re.search(r"\b%s\s*=\s*(\d+)\s*;" % name, text)
    if not match:
        raise ValueError("%s not found in %s" % (name, path))
    return int(match.group(1))


def config_value(depth, span, revision=REVISION):
    return depth | span << 8 | revision << 16


def counter_address(group, offset):
    return GROUP_BASE + GROUP_STRIDE * group + offset


def timewalk_address(group, index):
    return TIMEWALK_BASE + TIMEWALK_STRIDE * group + 4 * index


# -----------------------------------------------------------------------------
# CRC and frames
# -----------------------------------------------------------------------------

def crc16_word(crc, word, width=32):
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((word >> bit) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16(words):
    crc = CRC_INIT
    for word in words:
        crc = crc16_word(crc, word)
    return crc


def header_word(turn, skipped=0):
    return (0b10 << 30) | (min(skipped, 255) << 16) | (turn & 0xFFFF)


def trailer_word(count, crc):
    return (0b11 << 30) | ((count & 0x3FFF) << 16) | crc


def hit_word(group, pixel, time, tot, true_turn, joined):
    return ((1 if joined else 0) << 30) | (group << 27) | (pixel << 19) \
        | ((true_turn & 1) << 18) | (time << 8) | tot


def build_frame(turn, hit_words, skipped=0):
    header = header_word(turn, skipped)
    crc = crc16([header] + list(hit_words))
    return [header] + list(hit_words) + [trailer_word(len(hit_words), crc)]


class FrameError(Exception):
    pass


def parse_frames(words):
    """Checks framing and returns (turn, group, pixel, time, tot, joined, true turn) per hit."""
    hits = []
    turn = None
    in_frame = False
    body = []
    for position, word in enumerate(words):
        kind = word >> 30
        if kind == 0b10:
            if in_frame:
                raise FrameError("word %d: header inside frame" % position)
            skipped = (word >> 16) & 0xFF
            number = word & 0xFFFF
            if (word >> 24) & 0x3F:
                raise FrameError("word %d: reserved header bits set" % position)
            if turn is None:
                if number != 0 or skipped != 0:
                    raise FrameError("word %d: first header %04x skipped %d" % (position, number, skipped))
            elif number != (turn + 1 + skipped) & 0xFFFF:
                raise FrameError("word %d: header turn %d after %d with %d skipped" % (position, number, turn, skipped))
            turn = number
            in_frame = True
            body = [word]
        elif kind == 0b11:
            if not in_frame:
                raise FrameError("word %d: trailer outside frame" % position)
            count = (word >> 16) & 0x3FFF
            if count != len(body) - 1:
                raise FrameError("word %d: trailer count %d, frame holds %d" % (position, count, len(body) - 1))
            if (word & 0xFFFF) != crc16(body):
                raise FrameError("word %d: CRC %04x, expected %04x" % (position, word & 0xFFFF, crc16(body)))
            in_frame = False
        else:
            if not in_frame:
                raise FrameError("word %d: hit outside frame" % position)
            body.append(word)
            parity = (word >> 18) & 1
            true_turn = turn if parity == (turn & 1) else turn - 1
            hits.append((turn, (word >> 27) & 7, (word >> 19) & 0xFF, (word >> 8) & 0x3FF,
                         word & 0xFF, kind == 0b01, true_turn))
    return hits


# -----------------------------------------------------------------------------
# Hits
# -----------------------------------------------------------------------------

class Hit:
    def __init__(self, group, lane, pixel, start, tot, window, arrival):
        self.group = group
        self.queue = group              # a joined hit stays in the queue of its stored half
        self.lane = lane
        self.pixel = pixel
        self.start = start              # absolute bin since the core reset
        self.tot = tot
        self.window = window            # absolute closing window
        self.arrival = arrival          # cycle at the merge input
        self.corrected = None           # absolute corrected bin
        self.alternative = None         # corrected bin if a racing table write lands first
        self.joined = False
        self.removed = False

    @property
    def row(self):
        return self.pixel >> 1

    @property
    def column(self):
        return self.pixel & 1

    @property
    def time(self):
        return self.corrected % BINS_PER_TURN

    @property
    def true_turn(self):
        return self.corrected // BINS_PER_TURN

    def key(self):
        return (self.true_turn, self.joined, self.group, self.pixel, self.time, self.tot)

    def __repr__(self):
        return "Hit(g%d p%02x t%d/%d tot%d w%d a%d%s)" % (
            self.group, self.pixel, self.true_turn, self.time, self.tot,
            self.window, self.arrival, " joined" if self.joined else "")


# -----------------------------------------------------------------------------
# Pulse splitter
# -----------------------------------------------------------------------------

class PixelState:
    __slots__ = ("low", "high", "start", "crossed", "saturated", "window4")

    def __init__(self):
        self.low = 0
        self.high = 0
        self.start = 0
        self.crossed = 0
        self.saturated = 0
        self.window4 = 0

    def word(self):
        return (self.window4 << 28) | (self.saturated << 27) | (self.crossed << 26) \
            | ((self.start % BINS_PER_TURN) << 16) | (self.high << 8) | self.low


def split(state, data, window):
    """Updates state in place for a record of absolute window; returns the closes as (start, tot, bin)."""
    low = data & 0xFF
    high = (data >> 8) & 0xFF

    # gap rule
    if state.window4 != (window - 1) & 0xF:
        state.low = 0
        state.high = 0
        state.crossed = 0
        state.saturated = 0

    closes = []
    previous_low = (state.low >> 7) & 1
    previous_high = (state.high >> 7) & 1
    start = state.start
    crossed = state.crossed
    saturated = state.saturated

    for i in range(BINS_PER_WINDOW):
        this_bin = BINS_PER_WINDOW * window + i
        low_bit = (low >> i) & 1
        high_bit = (high >> i) & 1
        if not low_bit:
            if previous_low:
                if saturated:
                    saturated = 0
                else:
                    closes.append((start, (this_bin - start) % BINS_PER_TURN, this_bin))
            crossed = 0
        elif not previous_low:
            start = this_bin
            crossed = high_bit
            saturated = 0
        elif not saturated:
            if high_bit and not previous_high and crossed:
                closes.append((start, (this_bin - start) % BINS_PER_TURN, this_bin))
                start = this_bin
                crossed = 1
            else:
                if high_bit:
                    crossed = 1
                if (this_bin - start) % BINS_PER_TURN == 255:
                    closes.append((start, 255, this_bin))
                    saturated = 1
        previous_low = low_bit
        previous_high = high_bit

    state.low = low
    state.high = high
    state.start = start
    state.crossed = crossed
    state.saturated = saturated
    state.window4 = window & 0xF
    return closes


# -----------------------------------------------------------------------------
# Column group
# -----------------------------------------------------------------------------

class ColumnGroup:
    def __init__(self, index, table):
        self.index = index
        self.table = table
        self.history = [PixelState() for _ in range(256)]
        self.records = 0
        self.hits = 0
        self.dropped_closes = 0

    def record(self, cycle, data, racing_table=None):
        window = cycle // CYCLES_PER_WINDOW - 1
        pixel = (data >> 16) & 0xFF
        closes = split(self.history[pixel], data, window)
        self.records += 1
        lanes = []
        for lane, (start, tot, _) in enumerate(closes[:2]):
            hit = Hit(self.index, lane, pixel, start, tot, window, cycle + MERGE_INPUT_LATENCY)
            entry = self.table[min(tot, len(self.table) - 1)]
            hit.corrected = start - entry
            if racing_table is not None:
                hit.alternative = start - racing_table[min(tot, len(racing_table) - 1)]
            lanes.append(hit)
        self.hits += len(lanes)
        self.dropped_closes += max(0, len(closes) - 2)
        return lanes


# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------

def times_close(first, second):
    return (first - second) % BINS_PER_TURN in (0, 1, 2, BINS_PER_TURN - 2, BINS_PER_TURN - 1)


def window_tolerance(span):
    # Partners one window apart arrive up to 7 cycles apart. A shorter span
    # would reach some of them by slot order, so it keeps to one window.
    # Pairs two windows apart are never joined.
    return 1 if span - 1 >= 2 * CYCLES_PER_WINDOW - 1 else 0


def windows_close(first, second, tolerance):
    gap = (first - second) % 4
    return gap == 0 or (tolerance >= 1 and gap in (1, 3))


def pair_matches(left, right, tolerance):
    return left.row == right.row and times_close(left.time, right.time) \
        and windows_close(left.window, right.window, tolerance)


def join(stored, prober, left, right):
    if left.time == right.time:
        earlier = left
    elif (right.time - left.time) % BINS_PER_TURN in (1, 2):
        earlier = left
    else:
        earlier = right
    other = right if earlier is left else left
    stored.group = earlier.group
    stored.pixel = earlier.pixel
    stored.corrected = earlier.corrected
    stored.tot = max(earlier.tot, other.tot)
    stored.window = earlier.window
    stored.joined = True
    prober.removed = True


def merge(hits, span):
    """Joins boundary pairs in place by the order of arrival; returns the hits that leave the merge."""
    tolerance = window_tolerance(span)
    for boundary in range(GROUPS - 1):
        left_by_cycle = {}
        right_by_cycle = {}
        for hit in hits:
            if hit.group == boundary and hit.column == 1:
                left_by_cycle.setdefault(hit.arrival, []).append(hit)
            elif hit.group == boundary + 1 and hit.column == 0:
                right_by_cycle.setdefault(hit.arrival, []).append(hit)

        def stored(by_cycle, cycle):
            found = []
            for age in range(span - 1, 0, -1):
                for hit in sorted(by_cycle.get(cycle - age, []), key=lambda h: h.lane):
                    if not hit.joined and not hit.removed:
                        found.append(hit)
            return found

        for cycle in sorted(set(left_by_cycle) | set(right_by_cycle)):
            new_left = sorted(left_by_cycle.get(cycle, []), key=lambda h: h.lane)
            new_right = sorted(right_by_cycle.get(cycle, []), key=lambda h: h.lane)
            taken = set()

            # candidates come oldest first, lane 0 before lane 1
            stored_right = stored(right_by_cycle, cycle)
            for prober in new_left:
                for candidate in stored_right:
                    if id(candidate) not in taken and pair_matches(prober, candidate, tolerance):
                        taken.add(id(candidate))
                        join(candidate, prober, prober, candidate)
                        break

            candidates = stored(left_by_cycle, cycle) + [h for h in new_left if not h.removed]
            for prober in new_right:
                for candidate in candidates:
                    if id(candidate) not in taken and pair_matches(candidate, prober, tolerance):
                        taken.add(id(candidate))
                        join(candidate, prober, candidate, prober)
                        break

    return [h for h in hits if not h.removed]


# -----------------------------------------------------------------------------
# Group mask
# -----------------------------------------------------------------------------

class GroupMask:
    """GROUP_MASK as seen at the merge input, by the cycle in which a hit is presented.

    Each change gives the range of cycles in which the first hit judged by the
    new value can be presented, because a port access or a reset synchronizer
    places it to within a cycle or two. A hit presented inside that range in a
    group whose bit changes is uncertain.
    """

    def __init__(self, value=0):
        self.initial = value & 0xFF
        self.changes = []

    def change(self, first, last, value):
        if self.changes and first <= self.changes[-1][1]:
            raise ValueError("mask changes at cycles %d and %d overlap" % (self.changes[-1][1], first))
        self.changes.append((first, last, value & 0xFF))

    @property
    def final(self):
        return self.changes[-1][2] if self.changes else self.initial

    def judge(self, group, presented):
        """Returns (kept, uncertain change or None, kept by the new value)."""
        value = self.initial
        for index, (first, last, new) in enumerate(self.changes):
            if presented >= last:
                value = new
            elif presented >= first:
                old_kept = not (value >> group) & 1
                new_kept = not (new >> group) & 1
                if old_kept == new_kept:
                    return old_kept, None, new_kept
                return True, index, new_kept
            else:
                break
        return not (value >> group) & 1, None, None


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class Periphery:
    """One epoch between core resets. The time-walk tables and the group mask are passed in because they survive it."""

    def __init__(self, tables, span, mask=None):
        self.tables = tables
        self.span = span
        self.mask = mask if mask is not None else GroupMask()
        self.groups = [ColumnGroup(g, tables[g]) for g in range(GROUPS)]
        self.lane_hits = []

    def record(self, cycle, group, data, racing_table=None):
        if cycle < FIRST_RECORD_CYCLE:
            return []
        lanes = self.groups[group].record(cycle, data, racing_table)
        self.lane_hits.extend(lanes)
        return lanes

    def run(self, records):
        for cycle, group, data in sorted(records, key=lambda r: (r[0], r[1])):
            self.record(cycle, group, data)
        return self.finish()

    def finish(self):
        if hasattr(self, "final"):
            return self.final

        # discarded at the merge input
        entering = []
        for hit in self.lane_hits:
            kept, change, new_kept = self.mask.judge(hit.group, hit.arrival)
            hit.discarded = not kept
            hit.switch = None if change is None else (change, new_kept)
            if kept:
                entering.append(hit)

        # An uncertain hit is merged as present. Unless it joins, its absence
        # changes nothing else, so the result holds either way.
        hits = merge(entering, self.span)
        for hit in entering:
            if hit.switch is not None and (hit.joined or hit.removed):
                raise ValueError("%s, uncertain at mask change %d, takes part in a join" % (hit, hit.switch[0]))
        self.final = hits
        joined = [0] * GROUPS
        for hit in hits:
            if hit.joined:
                joined[hit.queue] += 1
        self.joined = joined
        return hits

    def counters(self):
        return {
            "records": [g.records for g in self.groups],
            "hits": [g.hits for g in self.groups],
            "dropped_closes": [g.dropped_closes for g in self.groups],
            "joined": self.joined,
        }


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test():
    failures = 0

    def expect(name, condition):
        nonlocal failures
        print("%-52s %s" % (name, "ok" if condition else "FAIL"))
        if not condition:
            failures += 1

    # CRC-16/CMS check value
    crc = CRC_INIT
    for byte in b"123456789":
        crc = crc16_word(crc, byte, 8)
    expect("CRC-16 0x8005 init 0xFFFF check value 0xAEE7", crc == 0xAEE7)

    # DR-2: pulse opens at bin 82, high rises again at bin 97
    with_high = PixelState()
    without_high = PixelState()
    split(with_high, 0x38FC, 10)
    split(without_high, 0x00FC, 10)
    split(with_high, 0x00FF, 11)
    split(without_high, 0x00FF, 11)
    expect("DR-2 stored words differ only in bit 26",
           with_high.word() ^ without_high.word() == 1 << 26)
    closes_with = split(with_high, 0x020F, 12)
    closes_without = split(without_high, 0x020F, 12)
    expect("DR-2 re-crossing at bin 97 after a high crossing",
           [(c[0], c[1]) for c in closes_with] == [(82, 15), (97, 3)])
    expect("DR-2 first crossing at bin 97 keeps one pulse",
           [(c[0], c[1]) for c in closes_without] == [(82, 18)])

    # DR-3
    idle = PixelState()
    expect("DR-3 0x55 from idle closes four", len(split(idle, 0x55, 5)) == 4)

    # DR-4
    state = PixelState()
    closes = []
    for window in range(1, 140):
        closes += split(state, 0xFF if window < 138 else 0x00, window)
    expect("DR-4 long pulse saturates once at 255", [c[1] for c in closes] == [255])

    # window rule of the merge
    left = Hit(2, 0, 81, 83, 4, 10, 100)
    right = Hit(3, 0, 80, 83, 5, 11, 102)
    left.corrected = right.corrected = 83
    expect("adjacent closing windows join at a span of 8", pair_matches(left, right, window_tolerance(8)))
    expect("adjacent closing windows stay apart at a span of 4", not pair_matches(left, right, window_tolerance(4)))
    right.window = 12
    expect("closing windows two apart stay apart at a span of 8", not pair_matches(left, right, window_tolerance(8)))
    right.window = 10
    expect("equal closing windows join at a span of 4", pair_matches(left, right, window_tolerance(4)))

    # arrival at the span's edge, either side first
    for first_side in ("left", "right"):
        for gap, joined in ((7, True), (8, False)):
            left = Hit(2, 0, 81, 83, 4, 10, 100 if first_side == "left" else 100 + gap)
            right = Hit(3, 0, 80, 83, 5, 11, 100 + gap if first_side == "left" else 100)
            left.corrected = right.corrected = 83
            kept = merge([left, right], 8)
            expect("%s first, %d cycles apart, %s at a span of 8" % (first_side, gap, "joins" if joined else "apart"),
                   len(kept) == (1 if joined else 2) and kept[0].joined == joined)

    # group mask on the example pair, right half presented 2 cycles after the left
    for masked, first, outcome in ((3, 100, "left alone"), (2, 101, "joined"), (2, 100, "right alone"),
                                   (3, 103, "joined")):
        left = Hit(2, 0, 81, 83, 4, 10, 100)
        right = Hit(3, 0, 80, 83, 5, 11, 102)
        left.corrected = right.corrected = 83
        periphery = Periphery([[0] * 16 for _ in range(GROUPS)], 8, GroupMask())
        periphery.mask.change(first, first, 1 << masked)
        periphery.lane_hits = [left, right]
        kept = periphery.finish()
        if outcome == "joined":
            good = len(kept) == 1 and kept[0].joined and kept[0].group == 2 and kept[0].tot == 5
        else:
            alone = left if outcome == "left alone" else right
            good = kept == [alone] and not alone.joined
        expect("group %d masked from cycle %d: %s" % (masked, first, outcome), good)
    mask = GroupMask(0x80)
    mask.change(100, 102, 0x08)
    expect("mask change uncertain inside its range only",
           mask.judge(3, 99) == (True, None, None) and mask.judge(3, 101) == (True, 0, False)
           and mask.judge(3, 102) == (False, None, None) and mask.judge(7, 101) == (True, 0, True)
           and mask.judge(7, 99) == (False, None, None) and mask.judge(5, 101) == (True, None, True))

    # frame checker rejects a corrupted word
    words = build_frame(0, [hit_word(1, 2, 3, 4, 0, False), hit_word(2, 3, 4, 5, 0, True)])
    words += build_frame(1, [hit_word(3, 4, 5, 6, 1, False)])
    expect("frame checker accepts good frames", len(parse_frames(words)) == 3)
    for position, bit, what in ((1, 0, "hit bit"), (0, 0, "header turn"), (3, 16, "trailer count"),
                                (3, 3, "trailer CRC")):
        bad = list(words)
        bad[position] ^= 1 << bit
        try:
            parse_frames(bad)
            rejected = False
        except FrameError as error:
            rejected = True
            print("    rejected: %s" % error)
        expect("frame checker rejects corrupted %s" % what, rejected)

    print("MODEL SELF-TEST %s" % ("PASS" if failures == 0 else "FAIL"))
    return failures == 0


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
