import re
from dataclasses import dataclass

WORD_OCTETS = 16
# egress training words, octet 0 first
LINE_MARKER = b"\x7d" * 8 + b"\x3a" * 8
LINE_FILLER = b"\x3a" * 8 + b"\x7d" * 8
MIN_PAYLOAD = 4
MAX_PAYLOAD = 9216

# comment lines that qualify the frame line after them
MARKERS = ("may-abort", "may-drop")

_HEX_WORD = re.compile(r"[0-9A-Fa-f]{32}")
_FRAME_FIELDS = re.compile(r"([0-9A-Fa-f]{4})\s+((?:[0-9A-Fa-f]{2})*)((?:\s+\S+)*)")


class FormatError(Exception):
    def __init__(self, path, line_number, message):
        super().__init__(f"{path}:{line_number}: {message}")
        self.path = path
        self.line_number = line_number


@dataclass
class Frame:
    protocol: int
    payload: bytes
    abort: int | None = None
    fcs16: bool = False
    markers: tuple = ()

    def line(self):
        text = f"{self.protocol:04X} {self.payload.hex().upper()}"
        if self.abort is not None:
            text += f" abort={self.abort}"
        if self.fcs16:
            text += " fcs16"
        return text

    def lines(self):
        return [f"# {marker}" for marker in self.markers] + [self.line()]


def _content_lines(path):
    with open(path, encoding="ascii", errors="replace") as stream:
        for line_number, line in enumerate(stream, 1):
            text = line.strip()
            if text:
                yield line_number, text


# words files

def _parse_slow(path, block, first_line):
    words = bytearray()
    for offset, line in enumerate(block.split(b"\n")):
        text = line.strip()
        if not text or text.startswith(b"#"):
            continue
        if not _HEX_WORD.fullmatch(text.decode("ascii", "replace")):
            raise FormatError(path, first_line + offset, f"expected 32 hex digits, got {text[:40]!r}")
        words += bytes.fromhex(text.decode("ascii"))
    return bytes(words)


def _parse_block(path, block, first_line):
    # fast path: nothing but lines of exactly 32 hex digits
    count = len(block) // 33
    if len(block) == 33 * count and block[32::33] == b"\n" * count:
        try:
            words = bytes.fromhex(block.decode("ascii"))
        except ValueError:
            words = b""
        if len(words) == 16 * count:
            return words
    return _parse_slow(path, block, first_line)


def read_words(path, block_size=1 << 22):
    """Yield the words of a *.words file in blocks of whole words."""
    line_number = 1
    rest = b""
    with open(path, "rb") as stream:
        while True:
            block = stream.read(block_size)
            if not block:
                break
            block = rest + block
            cut = block.rfind(b"\n") + 1
            rest = block[cut:]
            if len(rest) > block_size:
                raise FormatError(path, line_number, "line too long")
            block = block[:cut]
            if block:
                words = _parse_block(path, block, line_number)
                line_number += block.count(b"\n")
                if words:
                    yield words
    if rest:
        words = _parse_slow(path, rest, line_number)
        if words:
            yield words


# frames files

def parse_frame(text, path="<frames>", line_number=0, markers=()):
    match = _FRAME_FIELDS.fullmatch(text)
    if not match:
        raise FormatError(path, line_number, f"expected 'PPPP HEX [abort=N] [fcs16]', got {text[:60]!r}")
    frame = Frame(int(match[1], 16), bytes.fromhex(match[2]), markers=tuple(markers))
    for option in match[3].split():
        if option.startswith("abort=") and option[6:].isdigit() and frame.abort is None:
            frame.abort = int(option[6:])
        elif option == "fcs16" and not frame.fcs16:
            frame.fcs16 = True
        else:
            raise FormatError(path, line_number, f"unknown option {option!r}")
    if frame.abort is not None and frame.abort > len(frame.payload):
        raise FormatError(path, line_number, f"abort={frame.abort} beyond a payload of {len(frame.payload)} octets")
    return frame


def read_frames(path):
    markers = []
    for line_number, text in _content_lines(path):
        if text.startswith("#"):
            word = text[1:].strip()
            if word in MARKERS:
                markers.append(word)
            continue
        yield parse_frame(text, path, line_number, markers)
        markers = []


# lineframes files

LINE_STATES = ("ok", "ok16", "abort", "fcs", "short")


def read_lineframes(path):
    for line_number, text in _content_lines(path):
        if text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 2 or fields[0] not in LINE_STATES or not re.fullmatch(r"(?:[0-9A-Fa-f]{2})+", fields[1]):
            raise FormatError(path, line_number, f"expected 'ok|ok16|abort|fcs|short HEX', got {text[:60]!r}")
        yield fields[0], bytes.fromhex(fields[1])
