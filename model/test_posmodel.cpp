#include "posmodel.hpp"

#include <algorithm>
#include <cstring>
#include <iostream>
#include <random>
#include <set>
#include <sstream>
#include <stdexcept>

using namespace posmodel;

namespace {

bool corrupt = false;
int passed = 0;
int failed = 0;
std::mt19937 random_source(20261221);
const size_t jumbo = 9216;

std::string hex(const Octets &data)
{
    static const char digits[] = "0123456789ABCDEF";
    std::string out;
    for (size_t i = 0; i < data.size() && i < 40; ++i) {
        out += digits[data[i] >> 4];
        out += digits[data[i] & 15];
    }
    if (data.size() > 40)
        out += "... (" + std::to_string(data.size()) + " octets)";
    return out;
}

std::string show(uint64_t value)
{
    std::ostringstream text;
    text << "0x" << std::hex << std::uppercase << value;
    return text.str();
}

std::string show(const Octets &data) { return hex(data); }

std::string show(const std::string &text)
{
    return text.size() > 80 ? text.substr(0, 80) + "..." : text;
}

// in corrupt mode every expectation is spoiled and every check must fail
uint64_t spoil(uint64_t value) { return value ^ 1; }

Octets spoil(Octets value)
{
    if (value.empty())
        value.push_back(0);
    else
        value.back() ^= 1;
    return value;
}

std::string spoil(std::string value) { return value + "?"; }

template <typename T>
void check(const std::string &name, const T &actual, T expected)
{
    if (corrupt)
        expected = spoil(expected);
    if (actual == expected) {
        ++passed;
        return;
    }
    ++failed;
    std::cout << "FAIL " << name << ": got " << show(actual) << ", expected " << show(expected) << "\n";
}

void check_true(const std::string &name, bool condition)
{
    check<uint64_t>(name, condition, 1);
}

Octets from_hex(const std::string &text)
{
    Octets out;
    for (size_t i = 0; i + 1 < text.size(); i += 2)
        out.push_back(uint8_t(std::stoi(text.substr(i, 2), nullptr, 16)));
    return out;
}

Octets concat(Octets first, const Octets &second)
{
    first.insert(first.end(), second.begin(), second.end());
    return first;
}

Octets random_octets(size_t length, const Octets &alphabet = {})
{
    Octets out(length);
    for (uint8_t &octet : out)
        octet = alphabet.empty() ? uint8_t(random_source()) : alphabet[random_source() % alphabet.size()];
    return out;
}

Frame make_frame(uint16_t protocol, Octets payload, long abort_after = -1, bool fcs16 = false)
{
    Frame frame;
    frame.protocol = protocol;
    frame.payload = std::move(payload);
    frame.abort_after = abort_after;
    frame.fcs16 = fcs16;
    return frame;
}

Octets escaped_by_rule(const Octets &data)
{
    Octets out;
    for (uint8_t octet : data) {
        if (octet == 0x7e || octet == 0x7d)
            out.insert(out.end(), {0x7d, uint8_t(octet ^ 0x20)});
        else
            out.push_back(octet);
    }
    return out;
}

Octets unescaped(const Octets &data)
{
    Octets out;
    for (size_t i = 0; i < data.size(); ++i)
        out.push_back(data[i] == 0x7d && i + 1 < data.size() ? data[++i] ^ 0x20 : data[i]);
    return out;
}

// frames between flags and the number of flags in front of each
struct Split {
    std::vector<Octets> frames;
    std::vector<size_t> flags_before;
};

Split split_on_flags(const Octets &stream, size_t start)
{
    Split split;
    Octets current;
    size_t flags = 0;
    for (size_t i = start; i < stream.size(); ++i) {
        if (stream[i] != 0x7e) {
            current.push_back(stream[i]);
            continue;
        }
        if (current.empty()) {
            ++flags;
            continue;
        }
        split.frames.push_back(current);
        split.flags_before.push_back(flags);
        current.clear();
        flags = 1;
    }
    return split;
}

// bit-serial x^43+1 straight from its definition, as a reference for the octet form
std::vector<int> bits_of(const Octets &data)
{
    std::vector<int> bits;
    for (uint8_t octet : data)
        for (int bit = 7; bit >= 0; --bit)
            bits.push_back(octet >> bit & 1);
    return bits;
}

Octets octets_of(const std::vector<int> &bits)
{
    Octets out(bits.size() / 8);
    for (size_t i = 0; i < bits.size(); ++i)
        out[i / 8] = uint8_t(out[i / 8] | bits[i] << (7 - i % 8));
    return out;
}

Octets scrambled_by_bits(const Octets &data, size_t plain_octets)
{
    std::vector<int> bits = bits_of(data);
    std::vector<int> sent(bits.size());
    for (size_t i = 0; i < bits.size(); ++i) {
        int tap = i >= 43 ? sent[i - 43] : 0;
        sent[i] = i < 8 * plain_octets ? bits[i] : bits[i] ^ tap;
    }
    return octets_of(sent);
}

Octets line_unscrambled(const std::vector<Frame> &frames, long training, long gap = 0)
{
    LineOptions options;
    options.training = training;
    options.gap = gap;
    options.scramble = false;
    return line_stream(frames, options);
}

std::vector<std::vector<std::string>> data_lines(const std::string &text)
{
    std::vector<std::vector<std::string>> lines;
    std::istringstream input(text);
    std::string line;
    while (std::getline(input, line)) {
        std::istringstream fields(line);
        std::vector<std::string> words;
        std::string word;
        while (fields >> word)
            words.push_back(word);
        if (!words.empty() && words[0][0] != '#')
            lines.push_back(words);
    }
    return lines;
}

std::vector<std::string> lines_of(const std::string &text)
{
    std::vector<std::string> lines;
    std::istringstream input(text);
    std::string line;
    while (std::getline(input, line))
        lines.push_back(line);
    return lines;
}

std::string normalized(const std::string &text)
{
    std::string out;
    for (const auto &line : data_lines(text)) {
        for (const std::string &word : line) {
            std::string upper = word;
            std::transform(upper.begin(), upper.end(), upper.begin(), ::toupper);
            out += upper + " ";
        }
        out += "\n";
    }
    return out;
}

void test_known_fcs(const std::string &cases)
{
    for (const auto &line : data_lines(read_input(cases + "/fcs_known.txt"))) {
        Octets data = from_hex(line.at(1));
        uint64_t expected = std::stoull(line.at(2), nullptr, 16);
        uint64_t actual = line[0] == "fcs16"
                              ? uint16_t(~fcs16_update(fcs16_initial, data.data(), data.size()))
                              : uint32_t(~fcs32_update(fcs32_initial, data.data(), data.size()));
        check(line[0] + " of " + line[1], actual, expected);
    }
}

void test_residues()
{
    for (bool fcs16 : {false, true}) {
        uint64_t residue = fcs16 ? fcs16_good : fcs32_good;
        for (size_t length : {size_t(4), size_t(5), size_t(63), size_t(1500), jumbo}) {
            Frame frame = make_frame(uint16_t(random_source()), random_octets(length), -1, fcs16);
            Octets whole = concat(concat(header(frame), frame.payload), fcs_octets(frame));
            uint64_t actual = fcs16 ? fcs16_update(fcs16_initial, whole.data(), whole.size())
                                    : fcs32_update(fcs32_initial, whole.data(), whole.size());
            check(std::string(fcs16 ? "fcs16" : "fcs32") + " good residue, payload of " +
                      std::to_string(length),
                  actual, residue);
        }
    }
}

// payloads counted up until the FCS holds the wanted octet in the wanted place
void test_escaped_fcs()
{
    for (bool fcs16 : {false, true}) {
        for (uint8_t value : {uint8_t(0x7e), uint8_t(0x7d)}) {
            for (size_t place = 0; place < (fcs16 ? 2u : 4u); ++place) {
                std::string name = std::string(fcs16 ? "fcs16" : "fcs32") + " holding " + show(value) +
                                   " in octet " + std::to_string(place);
                Frame frame;
                Octets fcs;
                for (uint32_t count = 0; count < (1u << 20); ++count) {
                    frame = make_frame(0x0021, {uint8_t(count >> 24), uint8_t(count >> 16), uint8_t(count >> 8),
                                                uint8_t(count)},
                                       -1, fcs16);
                    fcs = fcs_octets(frame);
                    if (fcs[place] == value)
                        break;
                }
                Octets expected = concat(escaped_by_rule(concat(header(frame), frame.payload)), escaped_by_rule(fcs));
                check("escaped " + name, line_frame(frame), fcs[place] == value ? expected : Octets{});
            }
        }
    }
}

void test_escape_random()
{
    Octets heavy = {0x7e, 0x7d, 0x5e, 0x5d, 0x20, 0x00, 0xff, 0x03};
    bool decoded = true;
    bool clean = true;
    for (int round = 0; round < 500; ++round) {
        Frame frame = make_frame(uint16_t(heavy[round % 8] << 8 | heavy[(round / 8) % 8]),
                                 random_octets(4 + random_source() % 300, heavy), -1, round % 3 == 0);
        Octets body = line_frame(frame);
        decoded &= unescaped(body) == concat(concat(header(frame), frame.payload), fcs_octets(frame));
        for (size_t i = 0; i < body.size(); ++i) {
            clean &= body[i] != 0x7e;
            if (body[i] == 0x7d) {
                clean &= i + 1 < body.size() && (body[i + 1] == 0x5e || body[i + 1] == 0x5d);
                ++i;
            }
        }
    }
    check_true("escaped frames decode to header, payload and FCS", decoded);
    check_true("no 0x7e between flags and every 0x7d starts a pair", clean);

    Frame flags = make_frame(0x0021, Octets(jumbo, 0x7e));
    Octets expected = header(flags);
    for (size_t i = 0; i < jumbo; ++i)
        expected.insert(expected.end(), {0x7d, 0x5e});
    expected = concat(expected, escaped_by_rule(fcs_octets(flags)));
    check("payload of 9216 flags", line_frame(flags), expected);
}

void test_abort()
{
    Octets payload = {0x01, 0x7e, 0x7d, 0x02, 0x03, 0x04};
    for (long after : {0L, 1L, 2L, 5L}) {
        Frame frame = make_frame(0x7d21, payload, after);
        Octets kept(payload.begin(), payload.begin() + after);
        Octets expected = escaped_by_rule(concat(header(frame), kept));
        expected.push_back(0x7d);
        check("aborted after " + std::to_string(after) + " octets", line_frame(frame), expected);
    }

    Frame aborted = make_frame(0x0021, payload, 2);
    Frame next = make_frame(0x0021, {1, 2, 3, 4});
    Octets expected(word_octets, 0x7e);
    expected = concat(expected, line_frame(aborted));
    expected.insert(expected.end(), {0x7e, 0x7e});
    expected = concat(expected, line_frame(next));
    expected.push_back(0x7e);
    expected.resize((expected.size() + 15) / 16 * 16, 0x7e);
    check("aborted frame on the line ends 7D 7E 7E", line_unscrambled({aborted, next}, 0), expected);
}

// the fcs-16 frame with payload 0000F1C4F313 also leaves the fcs-32 residue
// (solved over GF(2)), so its octets read as ok
void test_line_states()
{
    Octets payload = random_octets(40);
    check("state of an fcs-32 frame", line_state(make_frame(0x0021, payload)), std::string("ok"));
    check("state of an fcs-16 frame", line_state(make_frame(0x0021, payload, -1, true)), std::string("ok16"));
    check("state of an aborted fcs-16 frame", line_state(make_frame(0x0021, payload, 3, true)),
          std::string("abort"));

    Frame both = make_frame(0x0021, from_hex("0000F1C4F313"), -1, true);
    Octets whole = concat(concat(header(both), both.payload), fcs_octets(both));
    check("both residues good", whole, from_hex("FF0300210000F1C4F3138E1F"));
    check("state with both residues good", line_state(both), std::string("ok"));

    int ok16 = 0;
    for (int round = 0; round < 200; ++round)
        ok16 += line_state(make_frame(uint16_t(random_source()), random_octets(4 + random_source() % 100), -1,
                                      true)) == "ok16";
    check<uint64_t>("random fcs-16 frames in ok16", uint64_t(ok16), 200);
}

void test_flag_sharing()
{
    std::vector<Frame> frames;
    for (int i = 0; i < 5; ++i)
        frames.push_back(make_frame(0x0021, random_octets(4)));

    Octets expected(word_octets, 0x7e);
    for (const Frame &frame : frames) {
        expected = concat(expected, line_frame(frame));
        expected.push_back(0x7e);
    }
    expected.resize((expected.size() + 15) / 16 * 16, 0x7e);
    check("back-to-back shortest frames share one flag", line_unscrambled(frames, 0), expected);

    Split split = split_on_flags(line_unscrambled(frames, 0, 3), 0);
    check<uint64_t>("frames found with --gap 3", split.frames.size(), frames.size());
    check<uint64_t>("flags between frames with --gap 3",
                    std::count(split.flags_before.begin() + 1, split.flags_before.end(), 4),
                    frames.size() - 1);

    std::vector<Frame> many(64, frames[0]);
    LineOptions options;
    options.training = 0;
    options.gap = 3;
    options.random_gap = true;
    options.seed = 7;
    options.scramble = false;
    split = split_on_flags(line_stream(many, options), 0);
    std::set<size_t> seen(split.flags_before.begin() + 1, split.flags_before.end());
    check<uint64_t>("frames found with --seed", split.frames.size(), many.size());
    check_true("random gaps take 1 to 4 flags and vary", seen.size() > 1 && *seen.begin() >= 1 && *seen.rbegin() <= 4);
}

void test_lengths()
{
    for (size_t length : {size_t(4), jumbo}) {
        Frame frame = make_frame(0x0021, random_octets(length, {0x7e, 0x11, 0x7d, 0x22, 0x33}));
        Octets body = line_frame(frame);
        size_t specials = std::count(body.begin(), body.end(), 0x7d);
        check<uint64_t>("line length of a frame of " + std::to_string(length), body.size(),
                        4 + length + 4 + specials);
        Octets plain = unescaped(body);
        check<uint64_t>("residue of a frame of " + std::to_string(length),
                        fcs32_update(fcs32_initial, plain.data(), plain.size()), fcs32_good);

        Split split = split_on_flags(line_unscrambled({frame}, 1), word_octets);
        check("line stream carries the frame of " + std::to_string(length),
              split.frames.size() == 1 ? split.frames[0] : Octets{}, body);
    }
}

void test_training()
{
    std::vector<Frame> frames = {make_frame(0x0021, random_octets(40))};
    Octets plain = line_unscrambled(frames, 1024);
    Octets sent = line_stream(frames, LineOptions());

    const Octets marker = {0x7d, 0x7d, 0x7d, 0x7d, 0x7d, 0x7d, 0x7d, 0x7d, 0x3a, 0x3a, 0x3a, 0x3a, 0x3a, 0x3a, 0x3a, 0x3a};
    const Octets filler = {0x3a, 0x3a, 0x3a, 0x3a, 0x3a, 0x3a, 0x3a, 0x3a, 0x7d, 0x7d, 0x7d, 0x7d, 0x7d, 0x7d, 0x7d, 0x7d};
    Octets training;
    for (int word = 0; word < 1024; ++word) {
        const Octets &pattern = word % 4 == 0 ? marker : filler;
        training.insert(training.end(), pattern.begin(), pattern.end());
    }
    check("default training words sent as they are", Octets(sent.begin(), sent.begin() + 1024 * 16), training);
    check("flags word after training", Octets(plain.begin() + 1024 * 16, plain.begin() + 1025 * 16),
          Octets(word_octets, 0x7e));
    check("line stream scrambled after the training words", sent, scrambled_by_bits(plain, 1024 * 16));
}

void test_scrambler()
{
    Octets data = random_octets(4096);
    for (long training : {0L, 3L}) {
        Octets sent = data;
        scramble_words(sent, training);
        check("octet scrambler against bit-serial x^43+1, training " + std::to_string(training), sent,
              scrambled_by_bits(data, size_t(training) * word_octets));
        descramble_words(sent, training);
        check("descramble(scramble(x)) = x, training " + std::to_string(training), sent, data);
    }

    // a descrambler started from zero state, mid-stream, is wrong only where the
    // 43 bits before its start were ones
    Octets sent = data;
    scramble_words(sent, 0);
    uint64_t late = 0;
    bool early = true;
    for (size_t start : {size_t(7), size_t(100), size_t(2001)}) {
        Scrambler descrambler;
        Octets out;
        for (size_t i = start; i < sent.size(); ++i)
            out.push_back(descrambler.descramble(sent[i]));
        std::vector<int> wrong = bits_of(out);
        std::vector<int> right = bits_of(Octets(data.begin() + long(start), data.end()));
        std::vector<int> before = bits_of(Octets(sent.begin() + long(start) - 6, sent.begin() + long(start)));
        for (size_t i = 0; i < wrong.size(); ++i) {
            wrong[i] ^= right[i];
            if (i >= 43)
                late += uint64_t(wrong[i]);
            else
                early &= wrong[i] == before[i + 5];
        }
    }
    check<uint64_t>("self-synchronization, wrong bits from bit 44 on", late, 0);
    check_true("self-synchronization, bits 1 to 43 wrong where the earlier line bits were ones", early);
}

void test_parse()
{
    std::string text = "# comment\n\n7e7D 0102037e fcs16 abort=3\r\n0021 " + std::string(2 * jumbo, 'a') + "\n";
    std::vector<Frame> frames = parse_frames(text);
    check<uint64_t>("frames file lines", frames.size(), 2);
    if (frames.size() == 2)
        check("frames file fields",
              Octets{uint8_t(frames[0].protocol >> 8), uint8_t(frames[0].protocol), uint8_t(frames[0].abort_after),
                     uint8_t(frames[0].fcs16), uint8_t(frames[1].abort_after), uint8_t(frames[1].payload.size() >> 8)},
              Octets{0x7e, 0x7d, 3, 1, 0xff, uint8_t(jumbo >> 8)});

    std::vector<std::string> bad_frames = {
        "0021 010203",         "0021 " + std::string(2 * jumbo + 2, '0'), "0021 01020304 abort=5",
        "0021 010203045",      "021 01020304",                            "0021 0102030g",
        "0021 01020304 fcs17", "0021 01020304 abort=1 abort=2",           "0021"};
    for (const std::string &bad : bad_frames) {
        bool thrown = false;
        try {
            parse_frames(bad + "\n");
        } catch (const std::runtime_error &) {
            thrown = true;
        }
        check_true("frames line refused: " + bad.substr(0, 40), thrown);
    }

    for (std::string bad : {"0011223344556677889900112233445", "00112233445566778899001122334455 00"}) {
        bool thrown = false;
        try {
            parse_words(bad + "\n");
        } catch (const std::runtime_error &) {
            thrown = true;
        }
        check_true("words line refused: " + bad, thrown);
    }
}

void test_cases(const std::string &cases)
{
    for (auto line : data_lines(read_input(cases + "/cases.list"))) {
        std::string name;
        for (const std::string &word : line)
            name += (name.empty() ? "" : " ") + word;
        std::string expected = line.back();
        line.pop_back();
        std::string actual;
        try {
            Command command = parse_command(line);
            actual = execute(command, read_input(cases + "/" + command.input));
            expected = read_input(cases + "/" + expected);
        } catch (const std::exception &error) {
            actual = std::string("error: ") + error.what();
        }
        std::vector<std::string> left = lines_of(normalized(actual));
        std::vector<std::string> right = lines_of(normalized(expected));
        size_t line_number = 0;
        while (line_number < left.size() && line_number < right.size() && left[line_number] == right[line_number])
            ++line_number;
        auto at = [&](const std::vector<std::string> &lines) {
            return line_number < lines.size() ? lines[line_number] : std::string(left == right ? "" : "<end>");
        };
        check("case " + name, at(left), at(right));
    }
}

}

int main(int argc, char **argv)
{
    std::string cases;
    for (int i = 1; i < argc; ++i) {
        if (std::strcmp(argv[i], "--corrupt") == 0)
            corrupt = true;
        else
            cases = argv[i];
    }
    if (cases.empty()) {
        std::cerr << "usage: test_posmodel [--corrupt] CASES_DIR\n";
        return 2;
    }

    try {
        test_known_fcs(cases);
        test_residues();
        test_escaped_fcs();
        test_escape_random();
        test_abort();
        test_line_states();
        test_flag_sharing();
        test_lengths();
        test_training();
        test_scrambler();
        test_parse();
        test_cases(cases);
    } catch (const std::exception &error) {
        std::cout << "FAIL test program stopped: " << error.what() << "\n";
        ++failed;
    }

    std::cout << passed << " passed, " << failed << " failed\n";
    return failed ? 1 : 0;
}
