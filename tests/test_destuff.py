import random
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
TOOLS = ROOT / "tools"
CASES = ROOT / "tests" / "cases" / "destuff"
sys.path.insert(0, str(TOOLS))

import destuff  # noqa: E402
from poslib.crc import FCS16_GOOD, FCS32_GOOD, fcs16, fcs16_octets, fcs32, fcs32_octets  # noqa: E402
from poslib.formats import LINE_FILLER, LINE_MARKER, read_frames, read_lineframes  # noqa: E402

DESTUFF = TOOLS / "destuff.py"


def run_destuff(*args, timeout=120):
    return subprocess.run([sys.executable, str(DESTUFF), *map(str, args)], capture_output=True, text=True,
                          timeout=timeout)


def data_lines(path):
    return [line.split() for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]


# bitwise references

def fcs_bitwise(data, register, polynomial, width):
    for octet in data:
        register ^= octet
        for _ in range(8):
            register = (register >> 1) ^ polynomial if register & 1 else register >> 1
    return register & ((1 << width) - 1)


def escape(octets):
    out = bytearray()
    for octet in octets:
        out += bytes([0x7D, octet ^ 0x20]) if octet in (0x7D, 0x7E) else bytes([octet])
    return bytes(out)


def line_frame(protocol, payload):
    body = b"\xff\x03" + protocol.to_bytes(2, "big") + payload
    check = fcs_bitwise(body, 0xFFFFFFFF, 0xEDB88320, 32) ^ 0xFFFFFFFF
    return escape(body + check.to_bytes(4, "little"))


def scramble_bitwise(octets, training_mask, state=0):
    """x^43+1 scrambler one bit at a time; words flagged in training_mask go out as they are."""
    history = [(state >> (42 - index)) & 1 for index in range(43)]
    out = bytearray()
    for number, octet in enumerate(octets):
        training = training_mask[number // 16]
        sent_octet = 0
        for bit in range(7, -1, -1):
            data = (octet >> bit) & 1
            sent = data if training else data ^ history[-43]
            history.append(sent)
            sent_octet = (sent_octet << 1) | sent
        del history[:-43]
        out.append(sent_octet)
    return bytes(out)


def write_words(path, octets):
    assert len(octets) % 16 == 0
    path.write_text("".join(octets[start:start + 16].hex().upper() + "\n" for start in range(0, len(octets), 16)))


# crc

def test_fcs32_check_value_and_residue():
    assert fcs32(b"123456789") ^ 0xFFFFFFFF == 0xCBF43926
    rng = random.Random(7)
    for length in (0, 1, 4, 15, 16, 17, 100, 1500):
        data = rng.randbytes(length)
        assert fcs32(data) == fcs_bitwise(data, 0xFFFFFFFF, 0xEDB88320, 32)
        assert fcs32(data + fcs32_octets(data)) == FCS32_GOOD == 0xDEBB20E3


def test_fcs16_check_value_and_residue():
    assert fcs16(b"123456789") ^ 0xFFFF == 0x906E
    rng = random.Random(8)
    for length in (0, 1, 6, 100):
        data = rng.randbytes(length)
        assert fcs16(data) == fcs_bitwise(data, 0xFFFF, 0x8408, 16)
        assert fcs16(data + fcs16_octets(data)) == FCS16_GOOD == 0xF0B8


# hand cases

@pytest.mark.parametrize("case, options", [("escape", ["--no-scramble"]), ("abort", ["--no-scramble"]),
                                           ("fcs16", ["--no-scramble"])])
def test_hand_case(tmp_path, case, options):
    result = run_destuff(CASES / f"{case}.words", *options, "-o", tmp_path / "out.lineframes",
                         "--decode", tmp_path / "out.frames")
    assert result.returncode == 0, result.stderr
    assert data_lines(tmp_path / "out.lineframes") == data_lines(CASES / f"{case}.lineframes")
    assert list(read_frames(tmp_path / "out.frames")) == list(read_frames(CASES / f"{case}.frames"))


def test_abort_case_summary(tmp_path):
    result = run_destuff(CASES / "abort.words", "--no-scramble", "-o", tmp_path / "out.lineframes")
    assert result.stdout.split() == ("words 13 training 4 flags 66 frames ok 1 ok16 0 abort 4 fcs 2 short 1 "
                                     "before-first-flag 2 open-at-end 4").split()


def test_fcs16_case_summary(tmp_path):
    result = run_destuff(CASES / "fcs16.words", "--no-scramble", "-o", tmp_path / "out.lineframes")
    assert result.stdout.split() == "words 8 training 0 flags 61 frames ok 1 ok16 3 abort 1 fcs 1 short 1".split()


def test_escape_before_flag_is_not_an_abort():
    frames = []
    destuffer = destuff.Destuffer(scramble=False, on_frame=frames.append)
    destuffer.feed(bytes.fromhex("7EFF030021AA7D7D7E7E7E7E7E7E7E7E"))
    assert [(frame.state, frame.decoded) for frame in frames] == [("short", bytes.fromhex("FF030021AA5D"))]


# negative cases

def test_bad_fcs_gives_fcs(tmp_path):
    text = (CASES / "escape.words").read_text().replace("FF0300217D5E7D5D117D5E", "FF0300217D5E7D5D127D5E")
    (tmp_path / "bad.words").write_text(text)
    result = run_destuff(tmp_path / "bad.words", "--no-scramble", "-o", tmp_path / "out.lineframes")
    assert result.returncode == 0, result.stderr
    states = [state for state, _ in read_lineframes(tmp_path / "out.lineframes")]
    assert states == ["fcs", "ok", "ok", "ok", "ok"]


# fcs-16 frames

def line_frame16(protocol, payload):
    body = b"\xff\x03" + protocol.to_bytes(2, "big") + payload
    check = fcs_bitwise(body, 0xFFFF, 0x8408, 16) ^ 0xFFFF
    return escape(body + check.to_bytes(2, "little"))


def destuffed(*frames):
    found = []
    destuffer = destuff.Destuffer(scramble=False, on_frame=found.append)
    stream = b"\x7e" + b"\x7e".join(frames) + b"\x7e"
    destuffer.feed(stream + b"\x7e" * (-len(stream) % 16))
    return [(frame.state, frame.escaped) for frame in found], destuffer


def test_mixed_modes_frame_by_frame():
    rng = random.Random(31)
    frames = []
    for _ in range(400):
        payload = bytes(rng.choice((0x7E, 0x7D, rng.randrange(256))) for _ in range(rng.choice((4, 5, 17, 300))))
        fcs16_mode = rng.random() < 0.5
        frames.append(("ok16" if fcs16_mode else "ok",
                       (line_frame16 if fcs16_mode else line_frame)(rng.randrange(65536), payload)))
    states, destuffer = destuffed(*(frame for _, frame in frames))
    assert states == frames
    assert destuffer.counts["ok16"] == sum(state == "ok16" for state, _ in frames) > 150


@pytest.mark.parametrize("bit", range(16))
def test_flipped_fcs16_bit_gives_fcs(bit):
    good = bytes.fromhex("FF03002101020304AE77")
    bad = good[:8] + (int.from_bytes(good[8:], "big") ^ 1 << bit).to_bytes(2, "big")
    states, _ = destuffed(good, bad)
    assert states == [("ok16", good), ("fcs", bad)]


def test_flipped_payload_bit_of_an_fcs16_frame_gives_fcs():
    good = line_frame16(0x0021, bytes(range(100)))
    bad = good[:50] + bytes([good[50] ^ 0x10]) + good[51:]
    assert destuffed(good, bad)[0] == [("ok16", good), ("fcs", bad)]


def test_good_fcs32_wins_over_good_fcs16():
    # six payload octets solved over GF(2) so that the fcs-16 frame also leaves the fcs-32 residue
    body = bytes.fromhex("FF0300210000F1C4F313")
    frame = line_frame16(0x0021, body[4:])
    assert frame == body + bytes.fromhex("8E1F")
    assert fcs_bitwise(frame, 0xFFFFFFFF, 0xEDB88320, 32) == FCS32_GOOD
    assert fcs_bitwise(frame, 0xFFFF, 0x8408, 16) == FCS16_GOOD
    assert destuffed(frame)[0] == [("ok", frame)]


def test_short_rule_against_the_shortest_frames():
    # the shortest frames of either mode are well clear of the 8-octet limit
    shortest16 = line_frame16(0x0021, bytes(4))
    shortest32 = line_frame(0x0021, bytes(4))
    assert (len(shortest16), len(shortest32)) == (10, 12)
    short = line_frame16(0x0021, bytes(1))
    least = line_frame16(0x0021, bytes(2))
    states, _ = destuffed(shortest16, shortest32, short, least)
    assert states == [("ok16", shortest16), ("ok", shortest32), ("short", short), ("ok16", least)]


def test_decoded_fcs16_frames(tmp_path):
    frames = [line_frame16(0x0057, bytes([0x7E, 0x7D]) * 3), line_frame(0x0021, bytes(5)),
              line_frame16(0xC021, bytes(4))[:8] + b"\x7d"]
    stream = b"\x7e" * 16 + b"\x7e".join(frames) + b"\x7e\x7e"
    write_words(tmp_path / "mixed.words", stream + b"\x7e" * (-len(stream) % 16))
    result = run_destuff(tmp_path / "mixed.words", "--no-scramble", "-o", tmp_path / "out.lineframes",
                         "--decode", tmp_path / "out.frames")
    assert result.returncode == 0, result.stderr
    assert [state for state, _ in read_lineframes(tmp_path / "out.lineframes")] == ["ok16", "ok", "abort"]
    assert [frame.line() for frame in read_frames(tmp_path / "out.frames")] == [
        "0057 7E7D7E7D7E7D fcs16", "0021 0000000000", "C021 00000000 abort=4"]


def test_training_cuts_open_frame(tmp_path):
    frame = line_frame(0x0021, bytes(range(40)))
    stream = b"\x7e" * 16 + frame[:32] + LINE_MARKER + LINE_FILLER * 3 + b"\x7e" * 16 + frame
    stream += b"\x7e" * (16 - len(stream) % 16)
    write_words(tmp_path / "cut.words", stream)
    result = run_destuff(tmp_path / "cut.words", "--no-scramble", "-o", tmp_path / "out.lineframes")
    assert result.returncode == 0, result.stderr
    assert "training 4 " in result.stdout
    assert list(read_lineframes(tmp_path / "out.lineframes")) == [("abort", frame[:32]), ("ok", frame)]


def test_training_words_are_written_independently():
    assert LINE_MARKER == bytes.fromhex("7D7D7D7D7D7D7D7D3A3A3A3A3A3A3A3A")
    assert LINE_FILLER == bytes.fromhex("3A3A3A3A3A3A3A3A7D7D7D7D7D7D7D7D")


def aligned_payload_stream(payloads):
    """Frames that each start a line word, with 12 octets ahead of the payload so that it starts the next."""
    stream = bytearray(b"\x7e" * 16)
    frames = []
    for payload in payloads:
        frame = line_frame(0x0021, bytes(range(12)) + payload)
        stream += frame + b"\x7e"
        stream += b"\x7e" * (-len(stream) % 16)
        frames.append(("ok", frame))
    return bytes(stream + b"\x7e" * 16), frames


def test_old_training_words_in_payload_are_data(tmp_path):
    old_marker, old_filler = b"\x2b" * 16, b"\x35" * 16
    stream, expected = aligned_payload_stream([old_marker + old_filler * 3, old_filler * 2 + old_marker])
    assert stream.find(old_marker + old_filler) % 16 == 0
    write_words(tmp_path / "old.words", stream)
    result = run_destuff(tmp_path / "old.words", "--no-scramble", "-o", tmp_path / "out.lineframes")
    assert result.returncode == 0, result.stderr
    assert "training 0 " in result.stdout
    assert list(read_lineframes(tmp_path / "out.lineframes")) == expected


def test_new_training_words_in_payload_are_escaped_data(tmp_path):
    stream, expected = aligned_payload_stream([LINE_MARKER + LINE_FILLER * 3, LINE_FILLER + LINE_MARKER])
    write_words(tmp_path / "new.words", stream)
    result = run_destuff(tmp_path / "new.words", "--no-scramble", "-o", tmp_path / "out.lineframes")
    assert result.returncode == 0, result.stderr
    assert "training 0 " in result.stdout
    assert list(read_lineframes(tmp_path / "out.lineframes")) == expected


# no stuffed stream holds a training word

def forbidden_pair(octets):
    """True when a 0x7D is followed by an octet that stuffing or an abort never puts after it."""
    return any(first == 0x7D and second not in (0x5D, 0x5E, 0x7E) for first, second in zip(octets, octets[1:]))


def training_offsets(line):
    return [offset for offset in range(len(line) - 15) if line[offset:offset + 16] in (LINE_MARKER, LINE_FILLER)]


def plain_for(sent, history):
    """Plain octets that the x^43+1 scrambler turns into sent after the 43 bits in history."""
    bits = [(history >> (42 - index)) & 1 for index in range(43)]
    out = bytearray()
    for octet in sent:
        plain = 0
        for bit in range(7, -1, -1):
            value = (octet >> bit) & 1
            plain = (plain << 1) | (value ^ bits[-43])
            bits.append(value)
        out.append(plain)
    return bytes(out)


def test_training_word_needs_a_pair_that_stuffing_never_sends():
    # sent as they are, and scrambled from any state: octets 6 to 15 of the plain
    # word lie 43 bits or more into it and do not depend on the state
    rng = random.Random(21)
    for word in (LINE_MARKER, LINE_FILLER):
        assert forbidden_pair(word)
        tails = {plain_for(word, rng.getrandbits(43))[6:] for _ in range(200)}
        assert len(tails) == 1
        assert forbidden_pair(tails.pop())


def stuffed_line(rng, octets):
    """Random frames, aborts and idle flags in the egress line's own forms, escaped, padded to whole words."""
    choices = (0x7E, 0x7D, 0x5D, 0x5E, 0x3A, 0x2B, 0x35, rng.randrange(256))
    stream = bytearray(b"\x7e" * rng.randint(1, 20))
    while len(stream) < octets:
        payload = bytes(rng.choice(choices) for _ in range(rng.randint(4, 60)))
        if rng.random() < 0.2:
            # cut anywhere, then the abort, which is a lone 0x7E after a 0x7D
            cut = escape(b"\xff\x03\x00\x21" + payload)[:rng.randint(1, len(payload) + 4)]
            stream += cut + (b"\x7e" * 16 if cut[-1] == 0x7D else b"\x7d\x7e")
        else:
            stream += line_frame(0x0021, payload)
        stream += b"\x7e" * rng.randint(1, 20)
    return bytes(stream + b"\x7e" * (-len(stream) % 16))


@pytest.mark.parametrize("scramble", [False, True])
def test_no_training_word_in_a_stuffed_line_at_any_octet_offset(scramble):
    rng = random.Random(22 + scramble)
    plain = stuffed_line(rng, 60000)
    assert not forbidden_pair(plain)
    line = scramble_bitwise(plain, [False] * (len(plain) // 16), rng.getrandbits(43)) if scramble else plain
    assert training_offsets(line) == []
    assert training_offsets(b"\x7e" * 64) == training_offsets(scramble_bitwise(b"\x7e" * 64, [False] * 4)) == []


def test_training_search_finds_an_unescaped_payload():
    plain = b"\x7e" * 16 + LINE_FILLER[:5] + LINE_MARKER + b"\x7e" * 11
    assert forbidden_pair(plain)
    assert training_offsets(plain) == [21]
    history = random.Random(23).getrandbits(43)
    assert training_offsets(scramble_bitwise(plain_for(LINE_FILLER, history), [False], history)) == [0]


@pytest.mark.parametrize("line", ["0123456789ABCDEF0123456789ABCDE", "0123456789ABCDEF0123456789ABCDEF0",
                                  "0123456789ABCDEF0123456789ABCDEG", "idle 4", "0123456789ABCDEF 123456789ABCDEF"])
def test_malformed_file_fails(tmp_path, line):
    (tmp_path / "bad.words").write_text("7E" * 16 + "\n# comment\n" + line + "\n" + "7E" * 16 + "\n")
    result = run_destuff(tmp_path / "bad.words", "-o", tmp_path / "out.lineframes")
    assert result.returncode != 0
    assert "bad.words:3:" in result.stderr


def test_missing_file_fails(tmp_path):
    assert run_destuff(tmp_path / "none.words", "-o", tmp_path / "out.lineframes").returncode != 0


def test_comments_blank_lines_and_crlf(tmp_path):
    text = "# head\r\n\r\n" + "7e" * 16 + "\r\n" + "ff0300577d01222324ac195f597e7e7e" + "\r\n  \n" + "7E" * 16
    (tmp_path / "crlf.words").write_text(text)
    result = run_destuff(tmp_path / "crlf.words", "--no-scramble", "-o", tmp_path / "out.lineframes")
    assert result.returncode == 0, result.stderr
    assert list(read_lineframes(tmp_path / "out.lineframes")) == [("ok", bytes.fromhex("FF0300577D01222324AC195F59"))]


# scrambled line

def scrambled_case(seed, state=0):
    rng = random.Random(seed)
    octets = bytearray()
    training = []
    expected = []

    def add(data, is_training=False):
        octets.extend(data)
        training.extend([is_training] * (len(data) // 16))

    for count in range(12):
        add(LINE_MARKER if count % 4 == 0 else LINE_FILLER, True)
    add(b"\x7e" * 16)
    body = bytearray()
    for _ in range(60):
        payload = bytes(rng.choice((0x7E, 0x7D, rng.randrange(256))) for _ in range(rng.randint(4, 80)))
        frame = line_frame(rng.choice((0x0021, 0x7D7E)), payload)
        body += frame + b"\x7e" * rng.randint(1, 3)
        expected.append(("ok", frame))
    body += b"\x7e" * (-len(body) % 16)
    add(bytes(body))

    # training in the middle of a frame, then flags and one more frame
    frame = line_frame(0x0057, bytes(range(64)))
    add(b"\x7e" + frame[:31])
    expected.append(("abort", frame[:31]))
    for count in range(8):
        add(LINE_MARKER if count % 4 == 0 else LINE_FILLER, True)
    tail = b"\x7e" * 16 + frame + b"\x7e"
    add(tail + b"\x7e" * (-len(tail) % 16))
    expected.append(("ok", frame))
    return bytes(octets), training, expected


def test_scrambled_stream_matches_bitwise_scrambler(tmp_path):
    octets, training, expected = scrambled_case(11)
    write_words(tmp_path / "line.words", scramble_bitwise(octets, training))
    result = run_destuff(tmp_path / "line.words", "-o", tmp_path / "out.lineframes", "--decode",
                         tmp_path / "out.frames")
    assert result.returncode == 0, result.stderr
    assert list(read_lineframes(tmp_path / "out.lineframes")) == expected
    assert f"training {sum(training)} " in result.stdout
    decoded = list(read_frames(tmp_path / "out.frames"))
    assert len(decoded) == len(expected)
    assert decoded[-2].protocol == 0x0057 and decoded[-2].abort == 27 and decoded[-2].payload == bytes(range(27))


def test_descrambler_locks_after_43_bits():
    octets, training, expected = scrambled_case(12)
    start = 16 * training.index(False)
    sent = scramble_bitwise(octets[start:], training[start // 16:], state=random.Random(5).getrandbits(43))
    frames = []
    destuff.Destuffer(on_frame=frames.append).feed(sent)
    # the first 43 bits descramble wrongly and may hold a false flag
    assert [(frame.state, frame.escaped) for frame in frames][-len(expected):] == expected
    assert len(frames) - len(expected) <= 1


def test_without_scrambler_the_stream_is_garbage():
    octets, training, expected = scrambled_case(13)
    frames = []
    destuff.Destuffer(scramble=False, on_frame=frames.append).feed(scramble_bitwise(octets, training))
    assert sum(frame.state == "ok" for frame in frames) == 0


# speed

def test_twenty_megabytes_well_under_a_minute(tmp_path):
    rng = random.Random(3)
    count = 20 * 1024 * 1024 // 16
    path = tmp_path / "random.words"
    with open(path, "w") as stream:
        for _ in range(count // 65536):
            stream.write(rng.randbytes(16 * 65536).hex("\n", 16) + "\n")
    began = time.monotonic()
    result = run_destuff(path, "-o", tmp_path / "out.lineframes")
    elapsed = time.monotonic() - began
    assert result.returncode == 0, result.stderr
    assert result.stdout.startswith(f"words {count} ")
    assert elapsed < 30, f"{elapsed:.1f} s"
