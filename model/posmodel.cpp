#include "posmodel.hpp"

#include <algorithm>
#include <array>
#include <cctype>
#include <fstream>
#include <iostream>
#include <iterator>
#include <random>
#include <sstream>
#include <stdexcept>

namespace posmodel {

namespace {

template <typename T>
std::array<T, 256> reflected_table(T polynomial)
{
    std::array<T, 256> table{};
    for (unsigned index = 0; index < 256; ++index) {
        T value = T(index);
        for (int bit = 0; bit < 8; ++bit)
            value = (value & 1) ? T((value >> 1) ^ polynomial) : T(value >> 1);
        table[index] = value;
    }
    return table;
}

int hex_value(char digit)
{
    if (digit >= '0' && digit <= '9')
        return digit - '0';
    if (digit >= 'a' && digit <= 'f')
        return digit - 'a' + 10;
    if (digit >= 'A' && digit <= 'F')
        return digit - 'A' + 10;
    return -1;
}

bool decode_hex(const std::string &text, Octets &out)
{
    if (text.size() % 2)
        return false;
    out.resize(text.size() / 2);
    for (size_t i = 0; i < out.size(); ++i) {
        int high = hex_value(text[2 * i]);
        int low = hex_value(text[2 * i + 1]);
        if (high < 0 || low < 0)
            return false;
        out[i] = uint8_t(high << 4 | low);
    }
    return true;
}

const char hex_digits[] = "0123456789ABCDEF";

void append_hex(std::string &out, const uint8_t *data, size_t length)
{
    for (size_t i = 0; i < length; ++i) {
        out.push_back(hex_digits[data[i] >> 4]);
        out.push_back(hex_digits[data[i] & 15]);
    }
}

bool parse_number(const std::string &text, unsigned long long &value)
{
    if (text.empty() || text.size() > 18)
        return false;
    value = 0;
    for (char digit : text) {
        if (digit < '0' || digit > '9')
            return false;
        value = value * 10 + unsigned(digit - '0');
    }
    return true;
}

// calls visit(line number, fields) for every line that is neither blank nor a comment
template <typename Visit>
void for_each_line(const std::string &text, Visit visit)
{
    size_t start = 0;
    long number = 0;
    std::vector<std::string> fields;
    while (start < text.size()) {
        size_t end = text.find('\n', start);
        if (end == std::string::npos)
            end = text.size();
        ++number;

        fields.clear();
        size_t position = start;
        while (position < end) {
            while (position < end && isspace(uint8_t(text[position])))
                ++position;
            size_t first = position;
            while (position < end && !isspace(uint8_t(text[position])))
                ++position;
            if (position > first)
                fields.emplace_back(text, first, position - first);
        }
        if (!fields.empty() && fields[0][0] != '#')
            visit(number, fields);
        start = end + 1;
    }
}

std::runtime_error line_error(long number, const std::string &message)
{
    return std::runtime_error("line " + std::to_string(number) + ": " + message);
}

}

uint32_t fcs32_update(uint32_t fcs, const uint8_t *data, size_t length)
{
    static const auto table = reflected_table<uint32_t>(0xedb88320);
    for (size_t i = 0; i < length; ++i)
        fcs = (fcs >> 8) ^ table[(fcs ^ data[i]) & 0xff];
    return fcs;
}

uint16_t fcs16_update(uint16_t fcs, const uint8_t *data, size_t length)
{
    static const auto table = reflected_table<uint16_t>(0x8408);
    for (size_t i = 0; i < length; ++i)
        fcs = uint16_t((fcs >> 8) ^ table[(fcs ^ data[i]) & 0xff]);
    return fcs;
}

Octets header(const Frame &frame)
{
    return {address, control, uint8_t(frame.protocol >> 8), uint8_t(frame.protocol)};
}

// complement sent least significant octet first
Octets fcs_octets(const Frame &frame)
{
    Octets head = header(frame);
    if (frame.fcs16) {
        uint16_t fcs = fcs16_update(fcs16_initial, head.data(), head.size());
        fcs = uint16_t(~fcs16_update(fcs, frame.payload.data(), frame.payload.size()));
        return {uint8_t(fcs), uint8_t(fcs >> 8)};
    }
    uint32_t fcs = fcs32_update(fcs32_initial, head.data(), head.size());
    fcs = ~fcs32_update(fcs, frame.payload.data(), frame.payload.size());
    return {uint8_t(fcs), uint8_t(fcs >> 8), uint8_t(fcs >> 16), uint8_t(fcs >> 24)};
}

void append_escaped(Octets &out, const uint8_t *data, size_t length)
{
    for (size_t i = 0; i < length; ++i) {
        if (data[i] == flag || data[i] == escape) {
            out.push_back(escape);
            out.push_back(data[i] ^ 0x20);
        } else {
            out.push_back(data[i]);
        }
    }
}

Octets line_frame(const Frame &frame)
{
    Octets out;
    out.reserve(2 * (frame.payload.size() + 8));
    Octets head = header(frame);
    append_escaped(out, head.data(), head.size());

    if (frame.aborted()) {
        append_escaped(out, frame.payload.data(), size_t(frame.abort_after));
        out.push_back(escape);
        return out;
    }

    append_escaped(out, frame.payload.data(), frame.payload.size());
    Octets fcs = fcs_octets(frame);
    append_escaped(out, fcs.data(), fcs.size());
    return out;
}

// the taps of an octet lie 36 to 43 bits back, all sent before it, so the
// octet is scrambled in one step (history bit 0 is the last bit sent)
uint8_t Scrambler::scramble(uint8_t data)
{
    uint8_t sent = uint8_t(data ^ (history >> 35));
    history = history << 8 | sent;
    return sent;
}

uint8_t Scrambler::descramble(uint8_t received)
{
    uint8_t data = uint8_t(received ^ (history >> 35));
    history = history << 8 | received;
    return data;
}

void Scrambler::send_plain(uint8_t sent)
{
    history = history << 8 | sent;
}

uint8_t training_pattern(uint64_t word, size_t octet)
{
    bool marker = word % 4 == 0;
    return (octet < word_octets / 2) == marker ? training_escape : training_other;
}

Octets line_stream(const std::vector<Frame> &frames, const LineOptions &options)
{
    Octets stream;
    for (long word = 0; word < options.training; ++word)
        for (size_t octet = 0; octet < word_octets; ++octet)
            stream.push_back(training_pattern(uint64_t(word), octet));
    stream.insert(stream.end(), word_octets, flag);

    std::mt19937_64 random(options.seed);
    for (const Frame &frame : frames) {
        Octets body = line_frame(frame);
        stream.insert(stream.end(), body.begin(), body.end());

        // an abort is closed by its own 0x7e and then the flag
        if (frame.aborted())
            stream.push_back(flag);
        stream.push_back(flag);

        uint64_t extra = uint64_t(options.gap);
        if (options.random_gap)
            extra = random() % (extra + 1);
        stream.insert(stream.end(), extra, flag);
    }

    while (stream.size() % word_octets)
        stream.push_back(flag);
    if (options.scramble)
        scramble_words(stream, options.training);
    return stream;
}

// training words go out as they are but still enter the history
void scramble_words(Octets &stream, long training)
{
    Scrambler scrambler;
    size_t plain = std::min(stream.size(), size_t(training) * word_octets);
    for (size_t i = 0; i < plain; ++i)
        scrambler.send_plain(stream[i]);
    for (size_t i = plain; i < stream.size(); ++i)
        stream[i] = scrambler.scramble(stream[i]);
}

void descramble_words(Octets &stream, long training)
{
    Scrambler scrambler;
    size_t plain = std::min(stream.size(), size_t(training) * word_octets);
    for (size_t i = 0; i < plain; ++i)
        scrambler.send_plain(stream[i]);
    for (size_t i = plain; i < stream.size(); ++i)
        stream[i] = scrambler.descramble(stream[i]);
}

std::vector<Frame> parse_frames(const std::string &text)
{
    std::vector<Frame> frames;
    for_each_line(text, [&](long number, const std::vector<std::string> &fields) {
        Frame frame;
        Octets protocol;
        if (fields.size() < 2 || fields[0].size() != 4 || !decode_hex(fields[0], protocol))
            throw line_error(number, "expected PPPP HEX [abort=N] [fcs16]");
        frame.protocol = uint16_t(protocol[0] << 8 | protocol[1]);
        if (!decode_hex(fields[1], frame.payload))
            throw line_error(number, "bad payload hex");
        if (frame.payload.size() < min_payload || frame.payload.size() > max_payload)
            throw line_error(number, "payload of " + std::to_string(frame.payload.size()) + " octets, outside " +
                                         std::to_string(min_payload) + " to " + std::to_string(max_payload));

        for (size_t i = 2; i < fields.size(); ++i) {
            unsigned long long value = 0;
            if (fields[i] == "fcs16" && !frame.fcs16) {
                frame.fcs16 = true;
            } else if (fields[i].compare(0, 6, "abort=") == 0 && !frame.aborted() &&
                       parse_number(fields[i].substr(6), value)) {
                if (value > frame.payload.size())
                    throw line_error(number, "abort point not inside the payload");
                frame.abort_after = long(value);
            } else {
                throw line_error(number, "unknown field '" + fields[i] + "'");
            }
        }
        frames.push_back(std::move(frame));
    });
    return frames;
}

Octets parse_words(const std::string &text)
{
    Octets stream;
    Octets word;
    for_each_line(text, [&](long number, const std::vector<std::string> &fields) {
        if (fields.size() != 1 || fields[0].size() != 2 * word_octets || !decode_hex(fields[0], word))
            throw line_error(number, "expected one word of 32 hex digits");
        stream.insert(stream.end(), word.begin(), word.end());
    });
    return stream;
}

// The *.lineframes states are read from the octets, so an fcs-16 frame whose
// octets also happen to leave the fcs-32 residue is ok and not ok16.
std::string line_state(const Frame &frame)
{
    if (frame.aborted())
        return "abort";
    if (!frame.fcs16)
        return "ok";
    Octets whole = header(frame);
    whole.insert(whole.end(), frame.payload.begin(), frame.payload.end());
    Octets fcs = fcs_octets(frame);
    whole.insert(whole.end(), fcs.begin(), fcs.end());
    return fcs32_update(fcs32_initial, whole.data(), whole.size()) == fcs32_good ? "ok" : "ok16";
}

std::string format_lineframes(const std::vector<Frame> &frames)
{
    std::string out;
    for (const Frame &frame : frames) {
        Octets body = line_frame(frame);
        out += line_state(frame) + " ";
        append_hex(out, body.data(), body.size());
        out += '\n';
    }
    return out;
}

std::string format_words(const Octets &stream)
{
    std::string out;
    out.reserve(stream.size() / word_octets * (2 * word_octets + 1));
    for (size_t i = 0; i + word_octets <= stream.size(); i += word_octets) {
        append_hex(out, &stream[i], word_octets);
        out += '\n';
    }
    return out;
}

Command parse_command(const std::vector<std::string> &args)
{
    const std::string usage =
        "usage: posmodel frames IN.frames [-o OUT]\n"
        "       posmodel line IN.frames [--train N] [--gap K] [--seed S] [--no-scramble] [-o OUT]\n"
        "       posmodel scramble|descramble IN.words [--train N] [-o OUT]\n"
        "IN may be - for standard input. With --seed, each frame is followed by\n"
        "mt19937_64(S) % (K + 1) extra flags instead of K.";
    if (args.empty())
        throw std::runtime_error(usage);

    Command command;
    command.mode = args[0];
    bool line = command.mode == "line";
    bool filter = command.mode == "scramble" || command.mode == "descramble";
    if (!line && !filter && command.mode != "frames")
        throw std::runtime_error("unknown mode '" + command.mode + "'\n" + usage);
    if (filter)
        command.line.training = 0;

    for (size_t i = 1; i < args.size(); ++i) {
        const std::string &arg = args[i];
        bool valued = arg == "-o" || arg == "--train" || arg == "--gap" || arg == "--seed";
        if (valued && i + 1 == args.size())
            throw std::runtime_error(arg + " needs a value");
        unsigned long long value = 0;
        bool number = valued && parse_number(args[i + 1], value);
        if (valued && arg != "-o" && !number)
            throw std::runtime_error(arg + " needs a number");

        if (arg == "-o") {
            command.output = args[++i];
        } else if (arg == "--train" && (line || filter) && number) {
            command.line.training = long(value);
            ++i;
        } else if (arg == "--gap" && line && number) {
            command.line.gap = long(value);
            ++i;
        } else if (arg == "--seed" && line && number) {
            command.line.random_gap = true;
            command.line.seed = value;
            ++i;
        } else if (arg == "--no-scramble" && line) {
            command.line.scramble = false;
        } else if ((arg == "-" || arg[0] != '-') && command.input.empty()) {
            command.input = arg;
        } else {
            throw std::runtime_error("bad argument '" + arg + "' for " + command.mode + "\n" + usage);
        }
    }
    if (command.input.empty())
        throw std::runtime_error("no input file\n" + usage);
    return command;
}

std::string read_input(const std::string &path)
{
    if (path == "-")
        return std::string(std::istreambuf_iterator<char>(std::cin), {});
    std::ifstream file(path, std::ios::binary);
    if (!file)
        throw std::runtime_error("cannot read " + path);
    std::ostringstream text;
    text << file.rdbuf();
    return text.str();
}

std::string execute(const Command &command, const std::string &input)
{
    std::string out = "# generated by posmodel " + command.mode;
    if (command.mode == "frames")
        return out + "\n" + format_lineframes(parse_frames(input));

    const LineOptions &options = command.line;
    out += " --train " + std::to_string(options.training);
    if (command.mode == "line") {
        out += " --gap " + std::to_string(options.gap);
        if (options.random_gap)
            out += " --seed " + std::to_string(options.seed);
        if (!options.scramble)
            out += " --no-scramble";
        return out + "\n" + format_words(line_stream(parse_frames(input), options));
    }

    Octets stream = parse_words(input);
    if (command.mode == "scramble")
        scramble_words(stream, options.training);
    else
        descramble_words(stream, options.training);
    return out + "\n" + format_words(stream);
}

}
