#pragma once

#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace posmodel {

using Octets = std::vector<uint8_t>;

constexpr uint8_t flag = 0x7e;
constexpr uint8_t escape = 0x7d;
constexpr uint8_t address = 0xff;
constexpr uint8_t control = 0x03;
// egress training: the marker word has 0x7d in octets 0 to 7 and 0x3a in 8 to
// 15, the filler word the reverse
constexpr uint8_t training_escape = 0x7d;
constexpr uint8_t training_other = 0x3a;
constexpr size_t word_octets = 16;
constexpr size_t min_payload = 4;
constexpr size_t max_payload = 9216;

constexpr uint32_t fcs32_initial = 0xffffffff;
constexpr uint32_t fcs32_good = 0xdebb20e3;
constexpr uint16_t fcs16_initial = 0xffff;
constexpr uint16_t fcs16_good = 0xf0b8;

struct Frame {
    uint16_t protocol = 0;
    Octets payload;
    long abort_after = -1;
    bool fcs16 = false;

    bool aborted() const { return abort_after >= 0; }
};

// fcs registers before the final complement
uint32_t fcs32_update(uint32_t fcs, const uint8_t *data, size_t length);
uint16_t fcs16_update(uint16_t fcs, const uint8_t *data, size_t length);

Octets header(const Frame &frame);
Octets fcs_octets(const Frame &frame);
void append_escaped(Octets &out, const uint8_t *data, size_t length);

// octets strictly between the opening flag and the 0x7e that ends the
// frame, so an aborted frame ends with its 0x7d
Octets line_frame(const Frame &frame);
// ok, ok16 or abort, as a *.lineframes line gives it
std::string line_state(const Frame &frame);

class Scrambler {
public:
    uint8_t scramble(uint8_t data);
    uint8_t descramble(uint8_t received);
    void send_plain(uint8_t sent);

private:
    uint64_t history = 0;
};

struct LineOptions {
    long training = 1024;
    long gap = 0;
    bool random_gap = false;
    uint64_t seed = 0;
    bool scramble = true;
};

uint8_t training_pattern(uint64_t word, size_t octet);
Octets line_stream(const std::vector<Frame> &frames, const LineOptions &options);
void scramble_words(Octets &stream, long training);
void descramble_words(Octets &stream, long training);

std::vector<Frame> parse_frames(const std::string &text);
Octets parse_words(const std::string &text);
std::string format_lineframes(const std::vector<Frame> &frames);
std::string format_words(const Octets &stream);

struct Command {
    std::string mode;
    std::string input;
    std::string output;
    LineOptions line;
};

Command parse_command(const std::vector<std::string> &args);
std::string read_input(const std::string &path);
std::string execute(const Command &command, const std::string &input);

}
