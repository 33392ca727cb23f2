#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mapping_study.py : RAM accesses per read cycle, two buffer mappings
# ----------------------------------------------------------------------

import argparse
import itertools
import sys
from collections import Counter

WORD = 16
LINE = 64
RAMS = 16
SLOTS = 4
RING = 128
HEADER = 12
BEAT = 64
WINDOW = HEADER + BEAT
LANES = 4
QUEUE = 0


class Fragment:
    def __init__(self, addr, length, slot, base, position):
        self.addr = addr
        self.length = length
        self.slot = slot
        self.base = base
        self.position = position

    def first_word(self):
        return self.addr // WORD

    def words(self):
        return (self.addr + self.length - 1) // WORD - self.first_word() + 1


# ----------------------------------------------------------------------
# Mappings: host word of a fragment to (RAM, row)
# ----------------------------------------------------------------------

def place_by_line(fragment, word):
    line = word * WORD // LINE
    column = word % (LINE // WORD)
    bank = (line - fragment.addr // LINE + fragment.slot) % 4
    row = (QUEUE << 3) | (fragment.slot << 1) | ((line >> 2) & 1)
    return 4 * bank + column, row


def place_by_word(fragment, word):
    number = (fragment.base + word - fragment.first_word()) % RING
    return number % RAMS, (QUEUE << 3) | (number >> 4)


MAPPINGS = {
    "a": ("line i of a fragment in bank (i + slot) mod 4", place_by_line),
    "b": ("word n of a queue in RAM n mod 16", place_by_word),
}


# ----------------------------------------------------------------------
# Packets, beats and read cycles
# ----------------------------------------------------------------------

def build_packet(shapes, first_slot=0, first_base=0):
    fragments = []
    slot = first_slot
    base = first_base
    position = 0
    for addr, length in shapes:
        if not (0 <= addr < 512 and 1 <= length and addr + length <= 512):
            raise ValueError(f"fragment {addr}+{length} leaves its 512-byte window")
        fragment = Fragment(addr, length, slot, base, position)
        fragments.append(fragment)
        slot = (slot + 1) % SLOTS
        base = (base + fragment.words()) % RING
        position += length
    return fragments


def beat_count(fragments):
    total = sum(fragment.length for fragment in fragments)
    return max(1, -(-(total - HEADER) // BEAT))


def pieces(fragments, beat):
    total = sum(fragment.length for fragment in fragments)
    low = 0 if beat == 0 else BEAT * beat + HEADER
    high = min(BEAT * beat + WINDOW, total) - 1
    result = []
    for fragment in fragments:
        start = max(low, fragment.position)
        end = min(high, fragment.position + fragment.length - 1)
        if start <= end:
            result.append((fragment, start - fragment.position, end - start + 1))
    return result


def read_cycle(group, place):
    """Return words, most rows on one RAM, most words in one piece, read window ok."""
    rows = {}
    piece_words = 0
    numbers = []
    for fragment, offset, count in group:
        first = (fragment.addr + offset) // WORD
        last = (fragment.addr + offset + count - 1) // WORD
        piece_words = max(piece_words, last - first + 1)
        for word in range(first, last + 1):
            ram, row = place(fragment, word)
            rows.setdefault(ram, set()).add(row)
            numbers.append((fragment.base + word - fragment.first_word()) % RING)
    words = sum(len(found) for found in rows.values())
    most = max(len(found) for found in rows.values())

    # the word-stream read takes the 16 word numbers from the first one
    start = numbers[0]
    window = all((number - start) % RING < RAMS for number in numbers)
    return words, most, piece_words, window


def drain(fragments, place):
    cycles = []
    for beat in range(beat_count(fragments)):
        found = pieces(fragments, beat)
        for index in range(0, len(found), LANES):
            cycles.append((beat,) + read_cycle(found[index:index + LANES], place))
    return cycles


# ----------------------------------------------------------------------
# Enumeration of beats that draw on one to four fragments
# ----------------------------------------------------------------------

# Fewest bytes that give a piece n words: one byte, or a piece that starts
# on the last byte of a word.
def piece_shape(words):
    if words == 1:
        return 0, 1
    return WORD - 1, WORD * (words - 2) + 2


def enumerated_beats():
    """Yield (description, fragments, beat) for every class of beat.

    A beat is set by each piece's word count, the column of the first word
    of every later fragment, and the RAM of the first word of the beat.
    Offsets within a word beyond the fewest bytes only add bytes, and a
    shorter beat is the last beat of a packet, so every class is covered.
    """
    for first_beat in (True, False):
        budget = WINDOW if first_beat else BEAT
        for count in range(1, LANES + 1):
            for words in itertools.product(range(1, 7), repeat=count):
                shapes = [piece_shape(n) for n in words]
                if sum(length for _, length in shapes) > budget:
                    continue
                for start in range(RAMS):
                    for columns in itertools.product(range(4), repeat=count - 1):
                        yield from _beat(first_beat, words, shapes, start, columns)


def _beat(first_beat, words, shapes, start, columns):
    offset, length = shapes[0]
    later = [(WORD * column + shape[0], shape[1])
             for column, shape in zip(columns, shapes[1:])]

    if first_beat:
        head = [(WORD * (start % 4) + offset, length)]
        fragments = build_packet(head + later, first_slot=0, first_base=start)
        beat = 0
        skip = 0
    else:
        # the piece starts on line start // 4, column start % 4 of a
        # fragment at offset 0 in slot 0, after a filler fragment
        skip = LINE * (start // 4) + WORD * (start % 4) + offset
        beat = max(1, -(-(skip - HEADER) // BEAT))
        filler = BEAT * beat + HEADER - skip
        head = [(0, skip + length)]
        base = (start - skip // WORD) % RING
        if filler:
            filler_shape = [(0, filler)]
            filler_words = (filler - 1) // WORD + 1
            fragments = build_packet(filler_shape + head + later, first_slot=SLOTS - 1,
                                     first_base=(base - filler_words) % RING)
        else:
            fragments = build_packet(head + later, first_slot=0, first_base=base)

    found = pieces(fragments, beat)
    if len(found) != len(words):
        raise AssertionError("enumerated beat does not hold its pieces")
    label = ("beat 0" if first_beat else f"beat {beat}") + ", pieces " + ", ".join(
        f"{fragment.addr + piece_offset}+{piece_length}"
        for fragment, piece_offset, piece_length in found)
    yield label, fragments, beat


# ----------------------------------------------------------------------
# Named cases
# ----------------------------------------------------------------------

NAMED = [
    ("Design review R1, 16 B at 56, 120, 184, 248",
     [[(56, 16), (120, 16), (184, 16), (248, 16)]]),
    ("Design review R1, 16 B at 192, 128, 64, 0",
     [[(192, 16), (128, 16), (64, 16), (0, 16)]]),
    ("Design review R1, 16 B at 64, 0, 192, 128",
     [[(64, 16), (0, 16), (192, 16), (128, 16)]]),
    ("Design review R1, four 16 B at 56",
     [[(56, 16)] * 4]),
    ("Design review R2, 77 B at 60",
     [[(60, 77)]]),
    ("Design review R4, 200 B at 0 and 53 to 63",
     [[(offset, 200)] for offset in [0] + list(range(53, 64))]),
    ("76-byte beat 0, 66 B at 15 then 10 B at 0",
     [[(15, 66), (0, 10)]]),
    ("76-byte beat 0, four 19 B at 15",
     [[(15, 19)] * 4]),
    ("Beat 1, 58 B tail then three 2 B at 15",
     [[(3, 134), (15, 2), (15, 2), (15, 2)]]),
]


def summarize(cycles):
    words = max(cycle[1] for cycle in cycles)
    most = max(cycle[2] for cycle in cycles)
    piece = max(cycle[3] for cycle in cycles)
    window = all(cycle[4] for cycle in cycles)
    return len(cycles), words, most, piece, window


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Count RAM accesses per read cycle.")
    parser.add_argument("--check", choices=sorted(MAPPINGS), default="b",
                        help="mapping that must never put two words on one RAM (default b)")
    arguments = parser.parse_args()

    # enumeration
    stats = {}
    for name, (_, place) in MAPPINGS.items():
        stats[name] = {"beats": 0, "histogram": Counter(), "words": 0, "piece": 0,
                       "window": 0, "worst": None, "most": 0, "widest": None}
    for label, fragments, beat in enumerated_beats():
        group = pieces(fragments, beat)
        for name, (_, place) in MAPPINGS.items():
            words, most, piece, window = read_cycle(group, place)
            entry = stats[name]
            entry["beats"] += 1
            entry["histogram"][most] += 1
            if most > entry["most"]:
                entry["most"] = most
                entry["worst"] = label
            if words > entry["words"]:
                entry["words"] = words
                entry["widest"] = label
            entry["piece"] = max(entry["piece"], piece)
            entry["window"] += 0 if window else 1

    print("Enumerated beats of one to four fragments, one read cycle each\n")
    rows = []
    for name, (text, _) in MAPPINGS.items():
        entry = stats[name]
        conflicts = entry["beats"] - entry["histogram"][1]
        rows.append([f"({name}) {text}", entry["beats"], conflicts, entry["most"],
                     entry["words"], entry["piece"]])
    print(table(["Mapping", "Beat classes", "With conflict", "Most on one RAM",
                 "Most words", "Most words a piece"], rows))
    print()
    for name in MAPPINGS:
        entry = stats[name]
        histogram = ", ".join(f"{most}: {count}" for most, count in sorted(entry["histogram"].items()))
        print(f"({name}) beats by most accesses on one RAM: {histogram}")
        if entry["most"] > 1:
            print(f"({name}) first beat with {entry['most']} accesses on one RAM: {entry['worst']}")
        print(f"({name}) first beat with {entry['words']} words: {entry['widest']}")
    print()

    # named cases
    print("Named cases, every beat of the packet, first fragment in each slot\n")
    rows = []
    named = {}
    for title, packets in NAMED:
        summary = {}
        for name, (_, place) in MAPPINGS.items():
            cycles = []
            for shapes in packets:
                for first_slot in range(SLOTS):
                    cycles += drain(build_packet(shapes, first_slot=first_slot), place)
            summary[name] = summarize(cycles)
        beats = sum(beat_count(build_packet(shapes)) for shapes in packets)
        named[title] = summary
        rows.append([title, len(packets), beats, summary["b"][1],
                     summary["a"][2], summary["b"][2], summary["b"][3]])
    print(table(["Case", "Packets", "Beats", "Most words", "(a) most on one RAM",
                 "(b) most on one RAM", "Most words a piece"], rows))
    print()

    # verdict
    checked = stats[arguments.check]
    failures = []
    if checked["most"] > 1:
        failures.append(f"{checked['beats'] - checked['histogram'][1]} enumerated beats put two "
                        f"words on one RAM, first {checked['worst']}")
    if checked["words"] > RAMS:
        failures.append(f"a read cycle needs {checked['words']} words")
    for title, summary in named.items():
        if summary[arguments.check][2] > 1:
            failures.append(f"named case '{title}' puts two words on one RAM")
    if arguments.check == "b" and checked["window"]:
        failures.append(f"{checked['window']} read cycles leave the 16-word read window")
    if failures:
        for failure in failures:
            print(f"FAIL mapping ({arguments.check}): {failure}")
        return 1
    print(f"PASS mapping ({arguments.check}): at most one word on every RAM in every read cycle, "
          f"at most {checked['words']} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
