#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from poslib.crc import FCS16_GOOD, FCS32_GOOD, fcs16, fcs32  # noqa: E402
from poslib.formats import LINE_FILLER, LINE_MARKER, WORD_OCTETS, Frame, FormatError, read_words  # noqa: E402

FLAG = 0x7E
ESCAPE = 0x7D
HEADER_OCTETS = 4
# header and a 32-bit FCS, in either FCS mode
SHORT_OCTETS = 8

_NOT_FLAG = re.compile(rb"[^\x7e]+")
_UNESCAPED = [bytes([value ^ 0x20]) for value in range(256)]


@dataclass
class LineFrame:
    state: str
    escaped: bytes
    decoded: bytes

    def line(self):
        return f"{self.state} {self.escaped.hex().upper()}"


def unescape(escaped):
    """Return the decoded octets and whether a 0x7D was left open before the flag."""
    index = escaped.find(ESCAPE)
    if index < 0:
        return escaped, False
    parts = []
    position = 0
    while index >= 0:
        parts.append(escaped[position:index])
        if index + 1 == len(escaped):
            return b"".join(parts), True
        parts.append(_UNESCAPED[escaped[index + 1]])
        position = index + 2
        index = escaped.find(ESCAPE, position)
    parts.append(escaped[position:])
    return b"".join(parts), False


class Destuffer:
    def __init__(self, scramble=True, on_frame=None):
        self.scramble = scramble
        self.on_frame = on_frame
        self.words = 0
        self.training = 0
        self.flags = 0
        self.counts = {"ok": 0, "ok16": 0, "abort": 0, "fcs": 0, "short": 0}
        self.hunted = 0
        self.bad_address = 0
        self._history = bytes(6)
        self._open = False
        self._pending = []

    # descrambler
    # Every received bit, training included, enters the 43-bit history, and the
    # history starts at zero like the transmitter's after reset.

    def _descramble(self, raw):
        if not self.scramble:
            return raw
        stream = self._history + raw
        self._history = stream[-6:]
        value = int.from_bytes(stream, "big")
        return (value ^ (value >> 43)).to_bytes(len(stream), "big")[6:]

    @staticmethod
    def _training_offsets(raw):
        offsets = []
        for pattern in (LINE_MARKER, LINE_FILLER):
            index = raw.find(pattern)
            while index >= 0:
                if index % WORD_OCTETS == 0:
                    offsets.append(index)
                    index = raw.find(pattern, index + WORD_OCTETS)
                else:
                    index = raw.find(pattern, index - index % WORD_OCTETS + WORD_OCTETS)
        return sorted(offsets)

    def feed(self, raw):
        if len(raw) % WORD_OCTETS:
            raise ValueError("line data must be whole words")
        self.words += len(raw) // WORD_OCTETS
        data = self._descramble(raw)
        start = 0
        for offset in self._training_offsets(raw):
            self._octets(data[start:offset])
            self.training += 1
            self._cut()
            start = offset + WORD_OCTETS
        self._octets(data[start:])

    def finish(self):
        """Return the octets of a frame still open at the end of the input."""
        return sum(len(part) for part in self._pending)

    # deframing

    def _octets(self, data):
        if not data:
            return
        self.flags += data.count(FLAG)
        previous = 0
        for match in _NOT_FLAG.finditer(data):
            start, end = match.span()
            if start > previous:
                self._flag()
            if self._open:
                self._pending.append(match[0])
            else:
                self.hunted += end - start
            previous = end
        if previous < len(data):
            self._flag()

    def _flag(self):
        if self._pending:
            self._emit(b"".join(self._pending), cut=False)
            self._pending = []
        self._open = True

    def _cut(self):
        if self._pending:
            self._emit(b"".join(self._pending), cut=True)
            self._pending = []
        self._open = False

    def _emit(self, escaped, cut):
        decoded, open_escape = unescape(escaped)
        if cut or open_escape:
            state = "abort"
        elif len(decoded) < SHORT_OCTETS:
            state = "short"
        elif fcs32(decoded) == FCS32_GOOD:
            state = "ok"
        elif fcs16(decoded) == FCS16_GOOD:
            state = "ok16"
        else:
            state = "fcs"
        self.counts[state] += 1
        if decoded[:2] != b"\xff\x03"[:len(decoded)]:
            self.bad_address += 1
        if self.on_frame:
            self.on_frame(LineFrame(state, escaped, decoded))

    def decoded_frame(self, frame):
        """Return the *.frames line of a line frame, or a comment for one without a payload.

        The line does not show the FCS mode of an aborted frame, so its line never has fcs16.
        """
        octets = frame.decoded
        protocol = int.from_bytes(octets[2:4], "big")
        if frame.state == "ok":
            return Frame(protocol, octets[HEADER_OCTETS:-4]).line()
        if frame.state == "ok16":
            return Frame(protocol, octets[HEADER_OCTETS:-2], fcs16=True).line()
        if frame.state == "abort" and len(octets) >= HEADER_OCTETS:
            payload = octets[HEADER_OCTETS:]
            return Frame(protocol, payload, abort=len(payload)).line()
        return f"# {frame.state} {frame.escaped.hex().upper()}"

    def summary(self, tail=0):
        counts = self.counts
        text = (f"words {self.words} training {self.training} flags {self.flags} "
                f"frames ok {counts['ok']} ok16 {counts['ok16']} abort {counts['abort']} fcs {counts['fcs']} "
                f"short {counts['short']}")
        if self.hunted:
            text += f" before-first-flag {self.hunted}"
        if tail:
            text += f" open-at-end {tail}"
        if self.bad_address:
            text += f" bad-address {self.bad_address}"
        return text


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Descramble and de-stuff egress line words into line frames.")
    parser.add_argument("words", help="input *.words file")
    parser.add_argument("-o", "--output", required=True, help="output *.lineframes file, - for standard output")
    parser.add_argument("--decode", metavar="FILE", help="also write the decoded frames as a *.frames file")
    parser.add_argument("--no-scramble", action="store_true", help="the line was sent without the x^43+1 scrambler")
    args = parser.parse_args(argv)

    command = "destuff.py " + " ".join(sys.argv[1:] if argv is None else argv)
    output = sys.stdout if args.output == "-" else open(args.output, "w")
    decode = open(args.decode, "w") if args.decode else None
    output.write(f"# generated by {command}\n")
    if decode:
        decode.write(f"# generated by {command}\n")

    def on_frame(frame):
        output.write(frame.line() + "\n")
        if decode:
            decode.write(destuffer.decoded_frame(frame) + "\n")

    destuffer = Destuffer(scramble=not args.no_scramble, on_frame=on_frame)
    try:
        for block in read_words(args.words):
            destuffer.feed(block)
    except (FormatError, OSError) as error:
        print(f"destuff: {error}", file=sys.stderr)
        return 1
    finally:
        if output is not sys.stdout:
            output.close()
        if decode:
            decode.close()

    summary = destuffer.summary(destuffer.finish())
    print(summary, file=sys.stderr if output is sys.stdout else sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
