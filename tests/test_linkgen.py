import random
import subprocess
import sys
from itertools import islice
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
TOOLS = ROOT / "tools"
CASES = ROOT / "tests" / "cases" / "linkgen"
sys.path.insert(0, str(TOOLS))

import linkgen  # noqa: E402
from poslib.crc import link_crc  # noqa: E402
from poslib.formats import Frame, read_frames  # noqa: E402

LINKGEN = TOOLS / "linkgen.py"
SOF, CHECK, EOF = bytes.fromhex("D50FC639"), bytes.fromhex("E31C9A65"), bytes.fromhex("B8472DD2")


def link_crc_bitwise(data, register=0xFFFFFFFF):
    for octet in data:
        register ^= octet << 24
        for _ in range(8):
            register = ((register << 1) ^ 0x04C11DB7 if register & 0x80000000 else register << 1) & 0xFFFFFFFF
    return register


def run_linkgen(*args):
    return subprocess.run([sys.executable, str(LINKGEN), *map(str, args)], capture_output=True, text=True,
                          timeout=300)


def read_link(path):
    """Return link records: ('words', [word, ...]) or ('idle', N), in file order."""
    records = []
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        if line.startswith("idle "):
            records.append(("idle", int(line[5:])))
        else:
            assert len(line) == 32, line
            word = bytes.fromhex(line)
            if records and records[-1][0] == "words":
                records[-1][1].append(word)
            else:
                records.append(("words", [word]))
    return records


def parse_link(words):
    """Walk link words as the decoder and writer would and return (sequence, protocol, payload, errors) per frame."""
    frames = []
    position = 0
    while position < len(words):
        sof = words[position]
        assert sof[:4] == SOF, f"word {position} is not a SOF"
        assert sof[10:12] == bytes(2)
        length = int.from_bytes(sof[4:6], "big")
        protocol = int.from_bytes(sof[6:8], "big")
        sequence = int.from_bytes(sof[8:10], "big")
        assert 4 <= length <= 9216
        errors = []
        if int.from_bytes(sof[12:16], "big") != link_crc_bitwise(sof[:12]):
            errors.append("header")
        running = link_crc_bitwise(sof)
        payload = bytearray()
        data_count = -(-length // 16)
        position += 1
        for index in range(1, data_count + 1):
            word = words[position]
            position += 1
            payload += word
            running = link_crc_bitwise(word, running)
            if index % 32 == 0 and index < data_count:
                check = words[position]
                position += 1
                assert check[:4] == CHECK and check[4:6] == sof[8:10]
                assert int.from_bytes(check[6:8], "big") == index // 32
                assert int.from_bytes(check[12:16], "big") == int.from_bytes(check[8:12], "big") ^ 0xFFFFFFFF
                if int.from_bytes(check[8:12], "big") != running:
                    errors.append(f"check {index // 32}")
        assert payload[length:] == bytes(len(payload) - length)
        eof = words[position]
        position += 1
        assert eof[:4] == EOF and eof[4:6] == sof[8:10] and int.from_bytes(eof[6:8], "big") == length
        assert int.from_bytes(eof[12:16], "big") == int.from_bytes(eof[8:12], "big") ^ 0xFFFFFFFF
        if int.from_bytes(eof[8:12], "big") != running:
            errors.append("eof")
        frames.append((sequence, protocol, bytes(payload[:length]), errors))
    return frames


def link_frames(path):
    words = [word for kind, value in read_link(path) if kind == "words" for word in value]
    return parse_link(words)


# link crc

def test_link_crc_hand_worked_words():
    cases = [line.split() for line in (CASES / "link_crc.cases").read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    assert len(cases) == 4
    for word, expected in cases:
        assert len(word) == 32
        assert link_crc(bytes.fromhex(word)) == int(expected, 16)
        assert link_crc_bitwise(bytes.fromhex(word)) == int(expected, 16)


def test_link_crc_matches_bitwise_and_chains():
    assert link_crc(b"123456789") == 0x0376E6E7
    rng = random.Random(1)
    for length in (1, 12, 16, 100, 513):
        data = rng.randbytes(length)
        assert link_crc(data) == link_crc_bitwise(data)
        assert link_crc(data[7:], link_crc(data[:7])) == link_crc_bitwise(data)


# frame words

def test_sof_layout():
    words = linkgen.link_words(0xC021, bytes(range(20)), 0x1234)
    assert words[0][:12] == bytes.fromhex("D50FC639 0014 C021 1234 0000")
    assert int.from_bytes(words[0][12:], "big") == link_crc_bitwise(words[0][:12])
    assert [word[:4] for word in words] == [SOF, bytes(range(4)), bytes(range(16, 20)), EOF]
    assert words[2] == bytes(range(16, 20)) + bytes(12)


def test_jumbo_takes_595_words():
    words = linkgen.link_words(0x0021, bytes(9216), 7)
    assert len(words) == linkgen.word_count(9216) == 595
    checks = [index for index, word in enumerate(words) if word[:4] == CHECK]
    assert checks == [33 * count for count in range(1, 18)]


def test_word_count_formula_every_length():
    payload = bytes(range(256)) * 36
    for length in range(4, 9217):
        data = -(-length // 16)
        formula = 2 + data + (data - 1) // 32
        words = linkgen.link_words(0x0021, payload[:length], length & 0xFFFF)
        assert len(words) == formula == linkgen.word_count(length), length
        kinds = [word[:4] for word in words]
        assert kinds.count(CHECK) == (data - 1) // 32
    assert linkgen.word_count(4) == 3


def test_link_words_parse_back():
    rng = random.Random(4)
    words = []
    sent = []
    for sequence in range(65533, 65533 + 40):
        payload = rng.randbytes(rng.choice((4, 15, 16, 17, 511, 512, 513, 1024, 1025, 9216)))
        words += linkgen.link_words(0x0057, payload, sequence % 65536)
        sent.append((sequence % 65536, 0x0057, payload, []))
    assert parse_link(words) == sent


def test_length_limits():
    for length in (3, 9217):
        with pytest.raises(ValueError):
            linkgen.link_words(0x0021, bytes(length), 0)


# traffic

def test_sequence_start_and_wrap(tmp_path):
    result = run_linkgen(tmp_path / "wrap", "--count", 5, "--seq-start", 65534)
    assert result.returncode == 0, result.stderr
    assert [frame[0] for frame in link_frames(tmp_path / "wrap.link")] == [65534, 65535, 0, 1, 2]


def test_gap_lines(tmp_path):
    run_linkgen(tmp_path / "fixed", "--count", 4, "--gap", 3)
    assert [record for record in read_link(tmp_path / "fixed.link") if record[0] == "idle"] == [("idle", 3)] * 4
    run_linkgen(tmp_path / "random", "--count", 400, "--gap", 5, "--random-gap", "--length", 20)
    gaps = [value for kind, value in read_link(tmp_path / "random.link") if kind == "idle"]
    assert set(gaps) == {1, 2, 3, 4, 5} and 400 - len(gaps) > 20


def test_shortest_back_to_back(tmp_path):
    run_linkgen(tmp_path / "short", "--shortest-b2b", "--count", 300)
    records = read_link(tmp_path / "short.link")
    assert len(records) == 1 and len(records[0][1]) == 900
    assert {len(frame[2]) for frame in link_frames(tmp_path / "short.link")} == {4}


def test_all_escape_and_share(tmp_path):
    run_linkgen(tmp_path / "escape", "--all-escape", "--count", 50)
    payloads = [frame.payload for frame in read_frames(tmp_path / "escape.frames")]
    octets = b"".join(payloads)
    assert set(octets) == {0x7D, 0x7E}
    run_linkgen(tmp_path / "share", "--length", 1000, "--count", 200, "--escape-share", 0.2)
    octets = b"".join(frame.payload for frame in read_frames(tmp_path / "share.frames"))
    share = (octets.count(0x7E) + octets.count(0x7D)) / len(octets)
    assert 0.19 < share < 0.21
    run_linkgen(tmp_path / "none", "--length", 1000, "--count", 20, "--escape-share", 0)
    octets = b"".join(frame.payload for frame in read_frames(tmp_path / "none.frames"))
    assert 0x7E not in octets and 0x7D not in octets


def test_mix_lengths(tmp_path):
    run_linkgen(tmp_path / "mix", "--mix", "--count", 4000, "--seed", 9)
    lengths = [len(frame.payload) for frame in read_frames(tmp_path / "mix.frames")]
    assert len(lengths) == 4000 and min(lengths) == 4 and max(lengths) == 9216
    assert 0.5 < sum(length <= 64 for length in lengths) / 4000 < 0.6
    run_linkgen(tmp_path / "mix2", "--mix", "--count", 50, "--seed", 9)
    run_linkgen(tmp_path / "mix3", "--mix", "--count", 50, "--seed", 10)
    first = (tmp_path / "mix.frames").read_text().splitlines()[1:51]
    assert (tmp_path / "mix2.frames").read_text().splitlines()[1:] == first
    assert (tmp_path / "mix3.frames").read_text().splitlines()[1:] != first


def test_bytes_and_after_stop(tmp_path):
    run_linkgen(tmp_path / "bytes", "--jumbo", "--bytes", 100000)
    assert len(list(read_frames(tmp_path / "bytes.frames"))) == 11
    run_linkgen(tmp_path / "stop", "--all-escape", "--after-stop")
    words = sum(len(value) for kind, value in read_link(tmp_path / "stop.link") if kind == "words")
    assert 16 * words >= 2 * 196608


def test_pattern_13(tmp_path):
    run_linkgen(tmp_path / "p13", "--pattern-13", "--count", 100)
    frames = list(read_frames(tmp_path / "p13.frames"))
    assert len(frames) == 101
    assert len(frames[0].payload) == 9216 and set(frames[0].payload) <= {0x7D, 0x7E}
    assert {len(frame.payload) for frame in frames[1:]} == {13}
    records = read_link(tmp_path / "p13.link")
    assert records[0][0] == "words" and len(records[0][1]) == 595 + 3
    assert [record[0] for record in records[1:]] == ["idle", "words"] * 99 + ["idle"]
    assert {value for kind, value in records[1:] if kind == "idle"} == {1}
    assert {len(value) for kind, value in records[1:] if kind == "words"} == {3}


def test_backlog_every(tmp_path):
    result = run_linkgen(tmp_path / "mixed", "--shortest-b2b", "--count", 25, "--backlog-every", 10, "--seed", 3)
    assert result.returncode == 0, result.stderr
    frames = list(read_frames(tmp_path / "mixed.frames"))
    lengths = [len(frame.payload) for frame in frames]
    assert lengths == [9216] + [4] * 10 + [9216] + [4] * 10 + [9216] + [4] * 5
    for index in (0, 11, 22):
        assert set(frames[index].payload) == {0x7D, 0x7E}
    assert {len(frame[2]) for frame in link_frames(tmp_path / "mixed.link")} == {4, 9216}
    assert [frame[0] for frame in link_frames(tmp_path / "mixed.link")] == list(range(28))
    for bad in ("0", "-2"):
        assert run_linkgen(tmp_path / "bad", "--backlog-every", bad).returncode != 0
    assert run_linkgen(tmp_path / "bad", "--pattern-13", "--backlog-every", 5).returncode != 0


def test_link_matches_frames_file(tmp_path):
    result = run_linkgen(tmp_path / "mix", "--count", 300, "--gap", 2, "--random-gap", "--seed", 5, "--seq-start", 100)
    assert result.returncode == 0, result.stderr
    link_lines = (tmp_path / "mix.link").read_text().splitlines()
    assert link_lines[0].startswith("# generated by linkgen.py")
    assert (tmp_path / "mix.frames").read_text().startswith("# generated by linkgen.py")
    sent = link_frames(tmp_path / "mix.link")
    listed = list(read_frames(tmp_path / "mix.frames"))
    assert [(protocol, payload) for _, protocol, payload, _ in sent] == [(f.protocol, f.payload) for f in listed]
    assert all(not errors for *_, errors in sent)
    assert [frame[0] for frame in sent] == list(range(100, 400))


def test_fcs16_marks(tmp_path):
    run_linkgen(tmp_path / "f16", "--count", 3, "--fcs16")
    assert all(frame.fcs16 for frame in read_frames(tmp_path / "f16.frames"))


def test_fcs16_share_leaves_the_link_words_alone(tmp_path):
    for name, options in (("f32", []), ("f16", ["--fcs16"]), ("half", ["--fcs16-share", 0.5])):
        result = run_linkgen(tmp_path / name, "--count", 400, "--seed", 9, *options)
        assert result.returncode == 0, result.stderr
    words = {name: [line for line in (tmp_path / f"{name}.link").read_text().splitlines()[1:]]
             for name in ("f32", "f16", "half")}
    assert words["f32"] == words["f16"] == words["half"]
    marks = {name: [frame.fcs16 for frame in read_frames(tmp_path / f"{name}.frames")]
             for name in ("f32", "f16", "half")}
    assert marks["f32"] == [False] * 400 and marks["f16"] == [True] * 400
    assert 150 < sum(marks["half"]) < 250
    assert "fcs16" in (tmp_path / "half.frames").read_text()


def test_fcs16_share_in_the_api():
    frames = list(islice(linkgen.frame_stream("mix", 4, fcs16=0.25), 2000))
    plain = list(islice(linkgen.frame_stream("mix", 4), 2000))
    assert [(frame.protocol, frame.payload) for frame in frames] == [(frame.protocol, frame.payload)
                                                                     for frame in plain]
    assert 400 < sum(frame.fcs16 for frame in frames) < 600
    with pytest.raises(ValueError):
        next(linkgen.frame_stream("mix", 4, fcs16=1.5))


@pytest.mark.parametrize("share", ["-0.1", "1.5"])
def test_fcs16_share_out_of_range(tmp_path, share):
    result = run_linkgen(tmp_path / "bad", "--count", 3, "--fcs16-share", share)
    assert result.returncode != 0 and "--fcs16-share" in result.stderr


# faults

def test_bad_crc(tmp_path):
    run_linkgen(tmp_path / "crc", "--count", 6, "--bad-crc", 2, "--seed", 2)
    sent = link_frames(tmp_path / "crc.link")
    listed = list(read_frames(tmp_path / "crc.frames"))
    assert [errors for *_, errors in sent] == [[], [], ["eof"], [], [], []]
    assert [frame.abort for frame in listed] == [None, None, len(sent[2][2]), None, None, None]
    assert listed[2].payload == sent[2][2]


def test_bad_check(tmp_path):
    run_linkgen(tmp_path / "check", "--jumbo", "--count", 3, "--bad-check", 1)
    sent = link_frames(tmp_path / "check.link")
    listed = list(read_frames(tmp_path / "check.frames"))
    assert [errors for *_, errors in sent] == [[], ["check 1"], []]
    assert [frame.abort for frame in listed] == [None, 512, None]
    result = run_linkgen(tmp_path / "short", "--length", 512, "--count", 3, "--bad-check", 1)
    assert result.returncode != 0 and "no CHECK word" in result.stderr


def test_bad_header(tmp_path):
    run_linkgen(tmp_path / "header", "--length", 1000, "--count", 80, "--bad-header", 10, "--gap", 4)
    sent = link_frames(tmp_path / "header.link")
    assert sent[10][3] == ["header"] and all(not errors for index, (*_, errors) in enumerate(sent) if index != 10)
    listed = list(read_frames(tmp_path / "header.frames"))
    assert len(listed) == 79
    payloads = [frame.payload for frame in listed]
    assert sent[10][2] not in payloads
    markers = [frame.markers for frame in listed]
    # 70 words a frame with its gap: frame 9 ends 5 words before the SOF, frame 8 75 words before
    assert markers[:10] == [()] * 9 + [("may-abort",)]
    # 4,160 frame words from the SOF at 66 words a frame reach frame 73
    assert markers[10:] == [("may-drop",)] * 63 + [()] * 6
    text = (tmp_path / "header.frames").read_text()
    assert "# may-abort\n" in text and "# may-drop\n" in text and "header check error" in text


@pytest.mark.parametrize("option, first", [("--bad-eof-signature", 0), ("--bad-eof-complement", 12)])
def test_bad_eof(tmp_path, option, first):
    common = ("--length", 10, "--count", 3, "--gap", 40, "--seed", 8)
    run_linkgen(tmp_path / "good", *common)
    assert run_linkgen(tmp_path / "bad", *common, option, 1, "--eof-bit", 9).returncode == 0
    good, bad = (read_link(tmp_path / f"{name}.link") for name in ("good", "bad"))
    changed = [(record, index) for record, (kind, words) in enumerate(good) if kind == "words"
               for index, word in enumerate(words) if word != bad[record][1][index]]
    # frame 1 is the second words record, and its EOF its third word
    assert changed == [(2, 2)]
    field = int.from_bytes(good[2][1][2][first:first + 4], "big") ^ int.from_bytes(bad[2][1][2][first:first + 4], "big")
    assert field == 1 << 9
    listed = list(read_frames(tmp_path / "bad.frames"))
    assert [frame.markers for frame in listed] == [(), ("may-abort",), ("may-drop",)]
    assert [frame.abort for frame in listed] == [None] * 3
    assert "link error in the EOF" in (tmp_path / "bad.frames").read_text()


def test_bad_eof_options_checked(tmp_path):
    assert run_linkgen(tmp_path / "x", "--count", 3, "--bad-eof-signature", 1, "--eof-bit", 32).returncode != 0
    assert run_linkgen(tmp_path / "x", "--length", 10, "--count", 3, "--bad-eof-complement", 0,
                       "--bad-crc", 1).returncode != 0


def test_skip_seq(tmp_path):
    run_linkgen(tmp_path / "skip", "--count", 6, "--skip-seq", 3, "--seed", 4)
    sent = link_frames(tmp_path / "skip.link")
    assert [frame[0] for frame in sent] == [0, 1, 2, 4, 5, 6]
    listed = list(read_frames(tmp_path / "skip.frames"))
    assert [frame.payload for frame in listed] == [sent[index][2] for index in (0, 1, 2, 4, 5)]
    run_linkgen(tmp_path / "first", "--count", 3, "--skip-seq", 0)
    assert len(list(read_frames(tmp_path / "first.frames"))) == 3


def test_replay(tmp_path):
    run_linkgen(tmp_path / "replay", "--count", 4, "--replay", 1, "--seed", 6)
    sent = link_frames(tmp_path / "replay.link")
    assert [frame[0] for frame in sent] == [0, 1, 1, 2, 3] and sent[1] == sent[2]
    listed = list(read_frames(tmp_path / "replay.frames"))
    assert [frame.payload for frame in listed] == [sent[index][2] for index in (0, 1, 3, 4)]


def test_fault_options_checked(tmp_path):
    assert run_linkgen(tmp_path / "x", "--count", 3, "--bad-crc", 3).returncode != 0
    assert run_linkgen(tmp_path / "x", "--count", 3, "--bad-crc", 1, "--replay", 1).returncode != 0
    assert run_linkgen(tmp_path / "x", "--count", 9, "--bad-header", 1, "--bad-crc", 4).returncode != 0
    assert run_linkgen(tmp_path / "x", "--shortest-b2b", "--gap", 2).returncode != 0
    assert run_linkgen(tmp_path / "x", "--length", 3).returncode != 0


def test_api_build():
    entries = [linkgen.Entry(Frame(0x0021, bytes(10)), gap) for gap in (0, 2, 0)]
    link = linkgen.build(entries, seq_start=9, faults=linkgen.Faults(bad_crc={1}))
    assert [record if isinstance(record, int) else len(record) for record in link.records] == [3, 3, 2, 3]
    assert link.frame_words == 9 and link.idle_words == 2
    assert [frame.abort for _, frame in link.expected] == [None, 10, None]
