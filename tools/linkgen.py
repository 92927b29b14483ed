#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from poslib.crc import link_crc  # noqa: E402
from poslib.formats import MAX_PAYLOAD, MIN_PAYLOAD, WORD_OCTETS, Frame  # noqa: E402

SOF_SIGNATURE = bytes.fromhex("D50FC639")
CHECK_SIGNATURE = bytes.fromhex("E31C9A65")
EOF_SIGNATURE = bytes.fromhex("B8472DD2")
CHECK_INTERVAL = 32
SEQUENCE_MODULUS = 1 << 16

PROTOCOLS = (0x0021, 0x0057, 0x0281, 0x8021, 0xC021, 0x007D, 0x7E21)
ESCAPE_SHARE = 0.05
DEFAULT_COUNT = 1000
PATTERN_13_COUNT = 2000

# The source may send 64 KiB of frame words after stop. Traffic for that case
# is twice the buffer in link octets, so that all-escape traffic, which fills
# the buffer at about half the link rate, reaches the stop threshold and still
# has the allowance to spend.
ALLOWANCE_OCTETS = 65536
AFTER_STOP_OCTETS = 2 * 196608

# Reach of a link error, in link words. The link-lost flag races the words
# still crossing the link FIFO, so a frame ending within the reach before the
# error may be cut or lost, and frames starting within the allowance plus the
# stop latency after it may be lost whole while the link retrains.
LOSS_REACH_WORDS = 16
STOP_LATENCY_WORDS = 64


def data_words(length):
    return -(-length // WORD_OCTETS)


def word_count(length):
    data = data_words(length)
    return 2 + data + (data - 1) // CHECK_INTERVAL


def _crc_pair(value):
    return value.to_bytes(4, "big") + (value ^ 0xFFFFFFFF).to_bytes(4, "big")


def link_words(protocol, payload, sequence, header_error=False):
    """Return the SOF, DATA, CHECK and EOF words of one frame."""
    length = len(payload)
    if not MIN_PAYLOAD <= length <= MAX_PAYLOAD:
        raise ValueError(f"payload of {length} octets, outside {MIN_PAYLOAD} to {MAX_PAYLOAD}")
    sequence_octets = sequence.to_bytes(2, "big")
    header = SOF_SIGNATURE + length.to_bytes(2, "big") + protocol.to_bytes(2, "big") + sequence_octets + bytes(2)
    sof = header + (link_crc(header) ^ int(header_error)).to_bytes(4, "big")
    words = [sof]
    running = link_crc(sof)

    count = data_words(length)
    padded = bytes(payload) + bytes(count * WORD_OCTETS - length)
    block_octets = CHECK_INTERVAL * WORD_OCTETS
    for block, start in enumerate(range(0, len(padded), block_octets), 1):
        chunk = padded[start:start + block_octets]
        words.extend(chunk[offset:offset + WORD_OCTETS] for offset in range(0, len(chunk), WORD_OCTETS))
        running = link_crc(chunk, running)
        if start + block_octets < len(padded):
            words.append(CHECK_SIGNATURE + sequence_octets + block.to_bytes(2, "big") + _crc_pair(running))

    words.append(EOF_SIGNATURE + sequence_octets + length.to_bytes(2, "big") + _crc_pair(running))
    return words


def _spoil_crc(word):
    value = int.from_bytes(word[8:12], "big") ^ 1
    return word[:8] + _crc_pair(value)


def _flip_bit(word, first, bit):
    """Flip bit BIT, counted from the lsb, of the 32-bit field at octets FIRST to FIRST + 3."""
    field = int.from_bytes(word[first:first + 4], "big") ^ (1 << bit)
    return word[:first] + field.to_bytes(4, "big") + word[first + 4:]


# payloads

def _escape_tables():
    tables = []
    for count in range(257):
        table = bytearray(range(256))
        for value in range(256):
            if value < count:
                table[value] = 0x7D + (value & 1)
            elif value in (0x7D, 0x7E):
                table[value] = value ^ 0x80
        tables.append(bytes(table))
    return tables


_ESCAPE_TABLES = _escape_tables()


def random_payload(rng, length, share):
    """Random octets, each 0x7E or 0x7D with probability share."""
    exact = share * 256
    count = int(exact)
    if rng.random() < exact - count:
        count += 1
    return rng.randbytes(length).translate(_ESCAPE_TABLES[min(count, 256)])


def mix_length(rng):
    draw = rng.random()
    if draw < 0.55:
        return rng.randint(4, 64)
    if draw < 0.85:
        return rng.randint(65, 1518)
    if draw < 0.97:
        return rng.randint(1519, 9215)
    return 9216


def fcs16_marks(seed, fcs16):
    """Endless FCS-16 marks: fcs16 is False, True or the share of marked frames.

    A share strictly between 0 and 1 draws from a generator of its own, so the frames of a seed
    are the same whatever the share.
    """
    if not 0 <= fcs16 <= 1:
        raise ValueError(f"FCS-16 share {fcs16} outside 0 to 1")
    if fcs16 in (0, 1):
        while True:
            yield bool(fcs16)
    rng = random.Random(f"fcs16 {seed}")
    while True:
        yield rng.random() < fcs16


def frame_stream(kind="mix", seed=1, length=None, share=ESCAPE_SHARE, protocol=None, fcs16=False):
    """Endless frames of one kind: mix, shortest, jumbo or fixed (with length)."""
    rng = random.Random(seed)
    marks = fcs16_marks(seed, fcs16)
    while True:
        if kind == "mix":
            size = mix_length(rng)
        elif kind == "shortest":
            size = MIN_PAYLOAD
        elif kind == "jumbo":
            size = MAX_PAYLOAD
        else:
            size = length
        chosen = protocol if protocol is not None else rng.choice(PROTOCOLS)
        yield Frame(chosen, random_payload(rng, size, share), fcs16=next(marks))


@dataclass
class Entry:
    frame: Frame
    gap: int = 0


def traffic(kind="mix", count=None, total=None, after_stop=False, gap=0, random_gap=False, seed=1,
            length=None, share=ESCAPE_SHARE, protocol=None, fcs16=False, backlog_every=None):
    """Return a list of entries, each a frame and the IDLE words after it."""
    rng = random.Random(seed + 1)
    marks = fcs16_marks(seed + 1, fcs16)
    entries = []
    if kind == "pattern-13":
        jumbo = Frame(protocol if protocol is not None else 0x0021, random_payload(rng, MAX_PAYLOAD, 1.0),
                      fcs16=next(marks))
        entries.append(Entry(jumbo, 0))
        frames = frame_stream("fixed", seed, 13, share, protocol, fcs16)
        gap, random_gap = 1, False
        if count is None and total is None:
            count = PATTERN_13_COUNT
    else:
        frames = frame_stream(kind, seed, length, share, protocol, fcs16)
    if count is None and total is None and not after_stop:
        count = DEFAULT_COUNT

    made = payload_octets = link_octets = 0
    while True:
        done = [count is None or made >= count,
                total is None or payload_octets >= total,
                not after_stop or link_octets >= AFTER_STOP_OCTETS]
        if all(done):
            break
        added = []
        # an all-escape jumbo frame takes twice its link time on the line, so one every
        # few frames keeps a backlog in the buffer
        if backlog_every and made % backlog_every == 0:
            chosen = protocol if protocol is not None else 0x0021
            added.append(Entry(Frame(chosen, random_payload(rng, MAX_PAYLOAD, 1.0), fcs16=next(marks)), 0))
        frame = next(frames)
        added.append(Entry(frame, rng.randint(0, gap) if random_gap else gap))
        for entry in added:
            entries.append(entry)
            payload_octets += len(entry.frame.payload)
            link_octets += word_count(len(entry.frame.payload)) * WORD_OCTETS
        made += 1
    return entries


# link and expected frames

@dataclass
class Faults:
    bad_crc: set = field(default_factory=set)
    bad_check: set = field(default_factory=set)
    bad_header: set = field(default_factory=set)
    skip_seq: set = field(default_factory=set)
    replay: set = field(default_factory=set)
    bad_eof_signature: set = field(default_factory=set)
    bad_eof_complement: set = field(default_factory=set)
    eof_bit: int = 0

    def by_frame(self):
        found = {}
        for name in ("bad_crc", "bad_check", "bad_header", "skip_seq", "replay", "bad_eof_signature",
                     "bad_eof_complement"):
            for index in getattr(self, name):
                if index in found:
                    raise ValueError(f"frame {index} has two faults")
                found[index] = name
        return found


@dataclass
class Link:
    records: list
    expected: list
    frame_words: int
    idle_words: int


def build(entries, seq_start=0, faults=None):
    """Make the link records (word lists and IDLE counts) and the frames the line must show."""
    faults = faults or Faults()
    if not 0 <= faults.eof_bit < 32:
        raise ValueError(f"EOF bit {faults.eof_bit} outside 0 to 31")
    fault_of = faults.by_frame()
    for index in fault_of:
        if not 0 <= index < len(entries):
            raise ValueError(f"fault on frame {index}, but there are {len(entries)} frames")

    records = []
    expected = []
    first_word = []
    last_word = []
    frame_word_offset = []
    position = frame_words = idle_words = 0
    skipped = 0
    for index, entry in enumerate(entries):
        frame = entry.frame
        fault = fault_of.get(index)
        if fault == "skip_seq":
            skipped += 1
        sequence = (seq_start + index + skipped) % SEQUENCE_MODULUS
        words = link_words(frame.protocol, frame.payload, sequence, header_error=fault == "bad_header")
        shown = Frame(frame.protocol, frame.payload, frame.abort, frame.fcs16)
        notes = []

        if fault == "bad_crc":
            words[-1] = _spoil_crc(words[-1])
            shown.abort = len(frame.payload)
            notes.append("link CRC error at EOF: whole payload, then the abort")
        elif fault == "bad_check":
            if len(words) < 36:
                raise ValueError(f"frame {index} has no CHECK word ({len(frame.payload)} octets)")
            words[33] = _spoil_crc(words[33])
            shown.abort = CHECK_INTERVAL * WORD_OCTETS
            notes.append("link CRC error at the first CHECK")
        elif fault == "bad_header":
            shown = None
            notes.append(f"frame {index} dropped: header check error, the link retrains")
        elif fault in ("bad_eof_signature", "bad_eof_complement"):
            first, part = (0, "signature") if fault == "bad_eof_signature" else (12, "complement")
            words[-1] = _flip_bit(words[-1], first, faults.eof_bit)
            notes.append(f"link error in the EOF {part}: the frame ends with an abort or is missing, the link "
                         "retrains")
        elif fault == "skip_seq" and index == 0:
            notes.append("sequence number skipped, taken as the first SOF after training")
        elif fault == "skip_seq":
            shown = None
            notes.append(f"frame {index} dropped: sequence number skipped")
        elif fault == "replay":
            words = words + words
            notes.append("sent twice, the copy is dropped as a sequence error")

        first_word.append(position)
        frame_word_offset.append(frame_words)
        records.append(words)
        position += len(words)
        frame_words += len(words)
        last_word.append(position - 1)
        if entry.gap:
            records.append(entry.gap)
            position += entry.gap
            idle_words += entry.gap
        expected.append((notes, shown))

    # a header check error is a loss at the SOF, and an EOF signature or complement error one at the EOF
    markers = [set() for _ in entries]
    drop_reach = ALLOWANCE_OCTETS // WORD_OCTETS + STOP_LATENCY_WORDS
    losses = {index: first_word[index] for index in faults.bad_header}
    losses.update({index: last_word[index] for index in faults.bad_eof_signature | faults.bad_eof_complement})
    for index, word in losses.items():
        for other in range(index - 1, -1, -1):
            if last_word[other] < word - LOSS_REACH_WORDS:
                break
            markers[other].add("may-abort")
        for other in range(index + 1, len(entries)):
            if frame_word_offset[other] - frame_word_offset[index] >= drop_reach:
                break
            markers[other].add("may-drop")
    for index, fault in fault_of.items():
        if markers[index]:
            raise ValueError(f"fault on frame {index} lies within the reach of a link error")
    for index in losses:
        markers[index].add("may-abort")

    listed = []
    for (notes, shown), marks in zip(expected, markers):
        if shown is not None:
            shown.markers = tuple(sorted(marks))
        listed.append((notes, shown))
    return Link(records, listed, frame_words, idle_words)


def write_link(path, link, command):
    with open(path, "w") as stream:
        stream.write(f"# generated by {command}\n")
        for record in link.records:
            if isinstance(record, int):
                stream.write(f"idle {record}\n")
            else:
                stream.write(b"".join(record).hex("\n", WORD_OCTETS).upper() + "\n")


def write_frames(path, link, command):
    with open(path, "w") as stream:
        stream.write(f"# generated by {command}\n")
        for notes, frame in link.expected:
            for note in notes:
                stream.write(f"# {note}\n")
            if frame is not None:
                stream.write("\n".join(frame.lines()) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Make ingress link words (PREFIX.link) and the frames the line must then show "
                    "(PREFIX.frames).",
        epilog="In PREFIX.frames a comment line '# may-abort' before a frame means the line may show it whole, "
               "cut by an abort or not at all, and '# may-drop' means whole or not at all. Both follow a "
               "header check error, whose outcome depends on the link FIFO timing and the source's stop "
               "response. The link words do not carry the FCS mode: a frame marked fcs16 must be opened "
               "with CONTROL.FCS16 set. A frame whose EOF signature or complement is corrupt is listed may-abort, "
               "although the line must never show it whole.")
    parser.add_argument("prefix", help="output path without suffix")
    kinds = parser.add_mutually_exclusive_group()
    kinds.add_argument("--mix", action="store_const", dest="kind", const="mix",
                       help="random lengths 4 to 9216, weighted towards short (default)")
    kinds.add_argument("--shortest-b2b", action="store_const", dest="kind", const="shortest",
                       help="4-octet payloads back to back")
    kinds.add_argument("--jumbo", action="store_const", dest="kind", const="jumbo", help="9216-octet payloads")
    kinds.add_argument("--length", type=int, metavar="L", help="payloads of L octets")
    kinds.add_argument("--pattern-13", action="store_const", dest="kind", const="pattern-13",
                       help="one all-escape jumbo frame, then 13-octet payloads each followed by one IDLE word")
    contents = parser.add_mutually_exclusive_group()
    contents.add_argument("--all-escape", action="store_true", help="payloads of only 0x7E and 0x7D")
    contents.add_argument("--escape-share", type=float, default=ESCAPE_SHARE, metavar="P",
                          help=f"share of 0x7E and 0x7D payload octets (default {ESCAPE_SHARE})")
    parser.add_argument("--count", type=int, metavar="N",
                        help=f"number of frames (default {DEFAULT_COUNT}, or {PATTERN_13_COUNT} 13-octet frames)")
    parser.add_argument("--bytes", type=int, metavar="B", help="at least B payload octets in all")
    parser.add_argument("--after-stop", action="store_true",
                        help=f"at least {AFTER_STOP_OCTETS} link octets of frames, to spend 64 KiB after stop")
    parser.add_argument("--gap", type=int, default=0, metavar="K", help="IDLE words after each frame")
    parser.add_argument("--backlog-every", type=int, metavar="K",
                        help="an all-escape jumbo frame ahead of frames 0, K, 2K and so on, to keep a backlog")
    parser.add_argument("--random-gap", action="store_true", help="a random gap of 0 to K IDLE words instead")
    parser.add_argument("--seed", type=int, default=1, metavar="S")
    parser.add_argument("--seq-start", type=int, default=0, metavar="N", help="sequence number of the first frame")
    parser.add_argument("--protocol", type=lambda text: int(text, 16), metavar="PPPP",
                        help="protocol number in hex (default random)")
    modes = parser.add_mutually_exclusive_group()
    modes.add_argument("--fcs16", action="store_const", const=1.0, default=0.0,
                       help="mark every frame for the 16-bit FCS")
    modes.add_argument("--fcs16-share", type=float, dest="fcs16", metavar="P",
                       help="mark each frame for the 16-bit FCS with probability P")
    for name, text in (("bad-crc", "frame K's EOF carries a wrong link CRC"),
                       ("bad-check", "frame K's first CHECK word carries a wrong link CRC"),
                       ("bad-header", "frame K's SOF carries a wrong header check"),
                       ("skip-seq", "frame K's sequence number jumps by one, as if a frame were lost"),
                       ("replay", "frame K's words are sent twice"),
                       ("bad-eof-signature", "one bit of frame K's EOF signature (octets 0 to 3) is wrong"),
                       ("bad-eof-complement", "one bit of frame K's EOF complement (octets 12 to 15) is wrong")):
        parser.add_argument(f"--{name}", type=int, action="append", default=[], metavar="K",
                            help=text + " (frames count from 0, may be repeated)")
    parser.add_argument("--eof-bit", type=int, default=0, metavar="B",
                        help="bit that --bad-eof-signature and --bad-eof-complement flip, 0 (lsb of the field's "
                             "last octet, default) to 31")
    args = parser.parse_args(argv)

    kind = "fixed" if args.length is not None else args.kind or "mix"
    if kind == "fixed" and not MIN_PAYLOAD <= args.length <= MAX_PAYLOAD:
        parser.error(f"--length must be {MIN_PAYLOAD} to {MAX_PAYLOAD}")
    if kind in ("shortest", "pattern-13") and (args.gap or args.random_gap):
        parser.error("--shortest-b2b and --pattern-13 fix the gap")
    if not 0 <= args.seq_start < SEQUENCE_MODULUS:
        parser.error("--seq-start must be 0 to 65535")
    if not 0.0 <= args.escape_share <= 1.0 or args.gap < 0:
        parser.error("--escape-share must be 0 to 1 and --gap at least 0")
    if not 0.0 <= args.fcs16 <= 1.0:
        parser.error("--fcs16-share must be 0 to 1")
    if args.backlog_every is not None and (args.backlog_every < 1 or kind == "pattern-13"):
        parser.error("--backlog-every must be at least 1 and does not go with --pattern-13")

    entries = traffic(kind, args.count, args.bytes, args.after_stop, args.gap, args.random_gap, args.seed,
                      args.length, 1.0 if args.all_escape else args.escape_share, args.protocol, args.fcs16,
                      args.backlog_every)
    faults = Faults(set(args.bad_crc), set(args.bad_check), set(args.bad_header), set(args.skip_seq),
                    set(args.replay), set(args.bad_eof_signature), set(args.bad_eof_complement), args.eof_bit)
    try:
        link = build(entries, args.seq_start, faults)
    except ValueError as error:
        parser.error(str(error))

    command = "linkgen.py " + " ".join(sys.argv[1:] if argv is None else argv)
    write_link(args.prefix + ".link", link, command)
    write_frames(args.prefix + ".frames", link, command)
    payload = sum(len(entry.frame.payload) for entry in entries)
    shown = sum(1 for _, frame in link.expected if frame is not None)
    print(f"frames {len(entries)} payload {payload} frame-words {link.frame_words} idle-words {link.idle_words} "
          f"listed {shown}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
