// Reference model tests
#include "kenema_model.hpp"
#include "kenema_model_c.h"

#include <cstdio>
#include <exception>
#include <fstream>
#include <functional>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string &name)
{
    if (condition) {
        ++passed;
    } else {
        ++failed;
        std::printf("  FAIL %s\n", name.c_str());
    }
}

// Run a group and count an exception as one failure
void group(const std::string &name, const std::function<void()> &body)
{
    const int failed_before = failed;
    const int passed_before = passed;
    std::printf("%s\n", name.c_str());
    try {
        body();
    } catch (const std::exception &error) {
        check(false, name + ": " + error.what());
    }
    std::printf("  %d passed, %d failed\n", passed - passed_before, failed - failed_before);
}

std::vector<std::string> read_lines(const std::string &path)
{
    std::ifstream in(path);
    if (!in)
        throw std::runtime_error(path + ": cannot open");
    std::vector<std::string> lines;
    std::string line;
    while (std::getline(in, line))
        lines.push_back(line);
    return lines;
}

std::vector<std::string> split(const std::string &line)
{
    std::istringstream fields(line);
    std::vector<std::string> words;
    std::string word;
    while (fields >> word)
        words.push_back(word);
    return words;
}

uint32_t hex(const std::string &text)
{
    return static_cast<uint32_t>(std::stoul(text, nullptr, 16));
}

struct Frame {
    std::string name;
    int port;
    uint32_t stamp;
    std::vector<uint8_t> bytes;
};

std::vector<Frame> read_frames(const std::string &path)
{
    std::vector<Frame> frames;
    std::string name;
    for (const std::string &line : read_lines(path)) {
        if (line.empty())
            continue;
        if (line[0] == '#') {
            name = line.size() > 2 ? line.substr(2) : "";
            continue;
        }
        const std::vector<std::string> words = split(line);
        const bool stamped = words.at(1)[0] == '@';
        const std::string &digits = words.at(stamped ? 2 : 1);
        Frame frame{name, std::stoi(words.at(0)),
                    stamped ? static_cast<uint32_t>(std::stoul(words[1].substr(1))) : 0u, {}};
        for (size_t i = 0; i + 1 < digits.size(); i += 2)
            frame.bytes.push_back(static_cast<uint8_t>(hex(digits.substr(i, 2))));
        frames.push_back(frame);
    }
    return frames;
}

kenema::HashKey read_key(const std::string &path)
{
    kenema::HashKey key{};
    const std::vector<std::string> lines = read_lines(path);
    if (lines.size() != key.size())
        throw std::runtime_error(path + ": expected 128 key words");
    for (size_t index = 0; index < key.size(); index++)
        key[index] = hex(lines[index]);
    return key;
}

std::string write_file(const std::string &path, const std::string &text)
{
    std::ofstream out(path);
    out << text;
    if (!out)
        throw std::runtime_error(path + ": cannot write");
    return path;
}

std::string repeat_line(const std::string &line, int count)
{
    std::string text;
    for (int i = 0; i < count; i++)
        text += line + "\n";
    return text;
}

// CRC-32C word step

void test_crc(const std::string &cases)
{
    for (const std::string &line : read_lines(cases + "/crc32c.txt")) {
        const std::vector<std::string> words = split(line);
        const uint32_t result = kenema::crc32c_word(hex(words.at(0)), hex(words.at(1)));
        check(result == hex(words.at(2)), "crc32c_word(" + words[0] + ", " + words[1] + ")");
    }

    // Check whole messages against RFC 3720, appendix B.4
    struct Vector {
        const char *name;
        uint32_t crc;
        std::function<uint8_t(int)> byte;
    };
    const Vector vectors[] = {
        {"32 zero bytes", 0x8A9136AA, [](int) { return uint8_t{0}; }},
        {"32 bytes of ones", 0x62A8AB43, [](int) { return uint8_t{0xFF}; }},
        {"32 incrementing bytes", 0x46DD794E, [](int i) { return static_cast<uint8_t>(i); }},
        {"32 decrementing bytes", 0x113FDB5C, [](int i) { return static_cast<uint8_t>(31 - i); }},
    };
    for (const Vector &vector : vectors) {
        uint32_t state = 0xFFFFFFFF;
        for (int i = 0; i < 32; i += 4) {
            uint32_t word = 0;
            for (int k = 3; k >= 0; k--)
                word = word << 8 | vector.byte(i + k);
            state = kenema::crc32c_word(state, word);
        }
        check(~state == vector.crc, std::string("RFC 3720 ") + vector.name);
    }
}

// Frame cases

void test_frames(const std::string &cases)
{
    kenema::Model model(cases + "/rules.hex", cases + "/sram.hex");
    model.set_hash_key(read_key(cases + "/hash_key.hex"));
    const std::vector<Frame> frames = read_frames(cases + "/frames.txt");
    const std::vector<std::string> expected = read_lines(cases + "/expected.txt");
    check(!frames.empty() && frames.size() == expected.size(), "frame and verdict counts agree");

    std::multimap<size_t, std::vector<std::string>> checks;
    for (const std::string &line : read_lines(cases + "/checks.txt")) {
        const std::vector<std::string> words = split(line);
        checks.emplace(std::stoul(words.at(1)), words);
    }

    // Classify and compare every frame
    for (size_t index = 0; index < frames.size() && index < expected.size(); index++) {
        const Frame &frame = frames[index];
        const std::string label = std::to_string(index) + " " + frame.name;
        const kenema::Verdict verdict =
            model.classify(frame.port, frame.bytes.data(), frame.bytes.size(), frame.stamp);
        std::ostringstream got;
        got << index << ' ' << frame.port << ' ' << verdict.code << ' ' << verdict.rule << ' '
            << verdict.frame_class;
        check(got.str() == expected[index], label + ": got " + got.str() + ", expected " +
                                                expected[index]);

        const kenema::Descriptor descriptor = model.parse(frame.bytes.data(), frame.bytes.size());
        check(descriptor.frame_class == verdict.frame_class, label + ": parse class");

        auto range = checks.equal_range(index);
        for (auto item = range.first; item != range.second; ++item) {
            const std::vector<std::string> &words = item->second;
            if (words[0] == "desc") {
                std::ostringstream fields;
                fields << descriptor.frame_class << ' ' << descriptor.vid << ' ' << descriptor.proto
                       << ' ' << descriptor.payload_length << ' ' << descriptor.l3_base << ' '
                       << descriptor.l4_base;
                std::string want;
                for (size_t i = 2; i < words.size(); i++)
                    want += (i > 2 ? " " : "") + words[i];
                check(fields.str() == want,
                      label + ": descriptor " + fields.str() + ", expected " + want);
            } else if (words[0] == "policer") {
                const kenema::Policer state = model.policer(std::stoi(words.at(2)));
                const std::string got = std::to_string(state.shift) + " " +
                                        std::to_string(state.burst) + " " +
                                        std::to_string(state.credit) + " " +
                                        std::to_string(state.stamp);
                const std::string want = words.at(3) + " " + words.at(4) + " " + words.at(5) + " " +
                                         words.at(6);
                check(got == want, label + ": policer " + got + ", expected " + want);
            } else {
                const uint32_t word = model.sram_word(hex(words.at(2)));
                check(word == hex(words.at(3)), label + ": SRAM " + words[2] + " holds " +
                                                    std::to_string(word));
            }
        }
    }
    check(model.frames() == frames.size(), "frame count");

    // Compare every counter
    std::vector<uint64_t> counters(kenema::counters, 0);
    for (const std::string &line : read_lines(cases + "/counters.txt")) {
        const std::vector<std::string> words = split(line);
        counters.at(std::stoul(words.at(0))) = std::stoull(words.at(1));
    }
    int wrong_counters = 0;
    for (int index = 0; index < kenema::counters; index++) {
        if (model.counter(index) != counters[static_cast<size_t>(index)]) {
            ++wrong_counters;
            std::printf("  counter %d is %llu, expected %llu\n", index,
                        static_cast<unsigned long long>(model.counter(index)),
                        static_cast<unsigned long long>(counters[static_cast<size_t>(index)]));
        }
    }
    check(wrong_counters == 0, "all 4096 counters");

    // Compare the whole SRAM, which catches stray writes
    std::vector<uint32_t> sram(kenema::sram_words, 0);
    for (const std::string &line : read_lines(cases + "/sram_final.hex")) {
        const std::vector<std::string> words = split(line);
        sram.at(hex(words.at(0))) = hex(words.at(1));
    }
    int wrong_words = 0;
    for (uint32_t address = 0; address < kenema::sram_words; address++) {
        if (model.sram_word(address) != sram[address]) {
            ++wrong_words;
            std::printf("  SRAM %05x is %08x, expected %08x\n", address, model.sram_word(address),
                        sram[address]);
        }
    }
    check(wrong_words == 0, "all SRAM words");
}

// Image files

bool rejects(const std::string &rules, const std::string &sram)
{
    try {
        kenema::Model model(rules, sram);
    } catch (const std::runtime_error &) {
        return true;
    }
    return false;
}

void test_images(const std::string &cases, const std::string &scratch)
{
    const std::string rules = cases + "/rules.hex";
    const std::string empty = write_file(scratch + "/empty.hex", "");
    const std::string zero = "00000000";

    // Accept the plain forms
    check(!rejects(rules, empty), "empty SRAM image is valid");
    const std::string commented = write_file(scratch + "/commented.hex",
                                             "# comment\n\n7ffff ffffffff   # last word\n1 2\n");
    check(!rejects(rules, commented), "SRAM image with comments and short fields");
    {
        kenema::Model model(rules, commented);
        check(model.sram_word(0x7FFFF) == 0xFFFFFFFF && model.sram_word(1) == 2 &&
                  model.sram_word(0) == 0,
              "SRAM image contents");
    }
    check(!rejects(write_file(scratch + "/crlf.hex", repeat_line(zero + "\r", 8192)), empty),
          "rule image with CRLF line ends");

    // Reject bad rule images
    check(rejects(scratch + "/missing.hex", empty), "missing rule image");
    check(rejects(write_file(scratch + "/short.hex", repeat_line(zero, 8191)), empty),
          "rule image of 8191 lines");
    check(rejects(write_file(scratch + "/long.hex", repeat_line(zero, 8193)), empty),
          "rule image of 8193 lines");
    check(rejects(write_file(scratch + "/digits.hex", repeat_line(zero, 8191) + "0000000\n"),
                  empty),
          "rule line of 7 digits");
    check(rejects(write_file(scratch + "/letter.hex", "0000000g\n" + repeat_line(zero, 8191)),
                  empty),
          "rule line with a non-hex digit");
    check(rejects(write_file(scratch + "/rule15.hex", "8000000f\n" + repeat_line(zero, 8191)),
                  empty),
          "valid entry with rule 15");
    check(rejects(write_file(scratch + "/rule2048.hex", "80000800\n" + repeat_line(zero, 8191)),
                  empty),
          "valid entry with rule 2048");
    check(rejects(write_file(scratch + "/bits.hex", "80001010\n" + repeat_line(zero, 8191)),
                  empty),
          "valid entry with bit 12 set");
    check(!rejects(write_file(scratch + "/invalid.hex", "7fffffff\n" + repeat_line(zero, 8191)),
                   empty),
          "invalid entry may hold anything");

    // Reject bad SRAM images
    check(rejects(rules, scratch + "/missing.hex"), "missing SRAM image");
    check(rejects(rules, write_file(scratch + "/s1.hex", "80000 00000000\n")),
          "SRAM address beyond 19 bits");
    check(rejects(rules, write_file(scratch + "/s2.hex", "00010 100000000\n")),
          "SRAM data of 9 digits");
    check(rejects(rules, write_file(scratch + "/s3.hex", "00010\n")), "SRAM line without data");
    check(rejects(rules, write_file(scratch + "/s4.hex", "00010 1 2\n")), "SRAM line with 3 fields");
    check(rejects(rules, write_file(scratch + "/s5.hex", "00010 1\n10 2\n")),
          "SRAM address given twice");
    check(rejects(rules, write_file(scratch + "/s6.hex", "10000 00001800\n")),
          "blocking host entry with rule 2048");
    check(rejects(rules, write_file(scratch + "/s7.hex", "00000 00003800\n")),
          "live flow entry with rule 2048");
    check(!rejects(rules, write_file(scratch + "/s8.hex", "00000 00007800\n10000 00002800\n")),
          "dead entries may hold any rule");
}

// Arguments out of range

template <typename Error> bool throws(const std::function<void()> &body)
{
    try {
        body();
    } catch (const Error &) {
        return true;
    }
    return false;
}

void test_arguments(const std::string &cases)
{
    kenema::Model model(cases + "/rules.hex", cases + "/sram.hex");
    std::vector<uint8_t> frame(1527, 0);
    frame[12] = 0x08;
    frame[13] = 0x06;

    check(throws<std::invalid_argument>([&] { model.classify(8, frame.data(), 64, 0); }),
          "port 8");
    check(throws<std::invalid_argument>([&] { model.classify(-1, frame.data(), 64, 0); }),
          "port -1");
    check(throws<std::invalid_argument>([&] { model.classify(0, frame.data(), 63, 0); }),
          "63-byte frame");
    check(throws<std::invalid_argument>([&] { model.classify(0, frame.data(), 1527, 0); }),
          "1527-byte frame");
    check(throws<std::invalid_argument>([&] { model.classify(0, nullptr, 64, 0); }), "null frame");
    check(throws<std::invalid_argument>([&] { model.parse(frame.data(), 63); }), "parse of 63 bytes");
    check(model.frames() == 0 && model.counter(8) == 0, "rejected frames are not counted");

    model.set_policer(0, kenema::Policer{0, 2000, 2000, 0});
    check(model.classify(7, frame.data(), 64, 0).rule == 4, "64-byte ARP frame");
    check(model.classify(0, frame.data(), 1526, 0xFFFFFFFF).rule == 4, "1526-byte ARP frame");
    check(model.counter(8) == 2 && model.counter(9) == 1590, "ARP counters");

    check(throws<std::out_of_range>([&] { model.sram_word(1u << 19); }), "SRAM address 0x80000");
    check(throws<std::out_of_range>([&] { model.counter(4096); }), "counter 4096");
    check(throws<std::out_of_range>([&] { model.counter(-1); }), "counter -1");
    check(throws<std::out_of_range>([&] { model.policer(16); }), "policer 16");
    check(throws<std::out_of_range>([&] { model.set_policer(-1, {}); }), "policer -1");
    check(throws<std::invalid_argument>([&] { model.set_policer(0, {32, 0, 0, 0}); }), "shift 32");
    check(throws<std::out_of_range>([&] { model.set_hash_key_word(128, 0); }), "key word 128");
}

// Keyed hash

void test_hash(const std::string &cases)
{
    const kenema::HashKey test_key = read_key(cases + "/hash_key.hex");
    for (const std::string &line : read_lines(cases + "/hash.txt")) {
        const std::vector<std::string> words = split(line);
        if (words.at(0) == "word") {
            const uint32_t index = hex(words.at(1));
            check(kenema::default_hash_key().at(index) == hex(words.at(2)),
                  "default key word " + std::to_string(index));
            continue;
        }
        const kenema::HashKey key = words.at(0) == "default" ? kenema::default_hash_key() : test_key;
        const uint32_t result = kenema::hash_word(hex(words.at(1)), hex(words.at(2)), key);
        check(result == hex(words.at(3)), "hash_word(" + words[1] + ", " + words[2] + ") with the " +
                                              words[0] + " key");
    }

    // The model starts with the default key and takes a new one word by word
    kenema::Model model(cases + "/rules.hex", cases + "/sram.hex");
    check(model.hash(0x12345678, 0x9ABCDEF0) ==
              kenema::hash_word(0x12345678, 0x9ABCDEF0, kenema::default_hash_key()),
          "default key after construction");
    for (int address = 0; address < kenema::hash_key_words; address++)
        model.set_hash_key_word(address, test_key[static_cast<size_t>(address)]);
    check(model.hash_key() == test_key, "key loaded word by word");
    check(model.hash(0x12345678, 0x9ABCDEF0) == model.hash(0x9ABCDEF0, 0x12345678),
          "hash_word depends on state xor word only");
}

// Policers

void test_policers(const std::string &cases)
{
    using kenema::Policer;
    auto same = [](const Policer &a, const Policer &b) {
        return a.shift == b.shift && a.burst == b.burst && a.credit == b.credit && a.stamp == b.stamp;
    };

    // Each update against a state worked out by hand
    Policer bucket{4, 200, 0, 100};
    check(kenema::police(bucket, 100 + 16 * 80, 80) && same(bucket, {4, 200, 0, 1380}),
          "80 ticks of 16 earn exactly 80 bytes");
    check(!kenema::police(bucket, 1380 + 16 * 79, 80) && same(bucket, {4, 200, 79, 2644}),
          "one byte short keeps the credit");
    bucket = {0, 1000, 80, 5000};
    check(kenema::police(bucket, 4000, 80) && same(bucket, {0, 1000, 0, 5000}),
          "an older stamp earns nothing and keeps the stored stamp");
    bucket = {0, 100, 0, 0xFFFFFFC0};
    check(kenema::police(bucket, 0x40, 64) && same(bucket, {0, 100, 36, 0x40}),
          "the interval wraps modulo 2^32");
    bucket = {0, 0xFFFFFFFF, 0xFFFFFFF0, 0};
    check(kenema::police(bucket, 0x7FFFFFFF, 80) && same(bucket, {0, 0xFFFFFFFF, 0xFFFFFFAF, 0x7FFFFFFF}),
          "the credit saturates at the burst");
    bucket = {31, 10, 5, 0};
    check(!kenema::police(bucket, 0x7FFFFFFF, 6) && same(bucket, {31, 10, 5, 0x7FFFFFFF}),
          "shift 31 earns nothing below 2^31 ticks");
    bucket = {0, 0, 0, 0};
    check(kenema::police(bucket, 1000, 0) && same(bucket, {0, 0, 0, 1000}),
          "a zero length conforms with burst 0");

    // Reset configuration, core reset and the model's own policers
    kenema::Model model(cases + "/rules.hex", cases + "/sram.hex");
    check(same(model.policer(0), {10, 1024, 0, 0}), "policer 0 resets to shift 10, burst 1024");
    bool others = true;
    for (int index = 1; index < kenema::policers; index++)
        others = others && same(model.policer(index), {0, 0, 0, 0});
    check(others, "policers 1 to 15 reset to zero");
    model.set_policer(5, {3, 500, 400, 77});
    check(model.police(5, 77 + 8 * 36, 436) && same(model.policer(5), {3, 500, 0, 365}),
          "police through the model");
    model.set_policer(0, {10, 1024, 1000, 99});
    model.core_reset();
    check(same(model.policer(0), {10, 1024, 0, 0}) && same(model.policer(5), {3, 500, 0, 0}),
          "a core reset clears credit and stamp and keeps shift and burst");

    // A hook answers POLICE and leaves the model's policers alone
    std::vector<uint8_t> arp(64, 0);
    arp[12] = 0x08;
    arp[13] = 0x06;
    std::vector<kenema::PoliceRequest> requests;
    int answer = 0;
    model.set_police_hook([&](const kenema::PoliceRequest &request) {
        requests.push_back(request);
        return answer;
    });
    check(model.classify(3, arp.data(), 64, 1234).rule == 14, "hook says exceed");
    answer = 1;
    check(model.classify(3, arp.data(), 64, 1235).rule == 4, "hook says conform");
    check(requests.size() == 2 && requests[0].policer == 0 && requests[0].port == 3 &&
              requests[0].stamp == 1234 && requests[0].length == 64,
          "hook sees policer, port, stamp and length");
    check(same(model.policer(0), {10, 1024, 0, 0}), "hook leaves policer 0 alone");
    answer = -1;
    const size_t counted = model.frames();
    check(throws<std::runtime_error>([&] { model.classify(3, arp.data(), 64, 1236); }) &&
              model.frames() == counted,
          "no outcome throws and counts nothing");
    model.set_police_hook(nullptr);
    model.set_policer(0, {0, 64, 64, 0});
    check(model.classify(3, arp.data(), 64, 0).rule == 4 && model.policer(0).credit == 0,
          "without the hook the model polices again");
}

// C interface

void test_c_interface(const std::string &cases)
{
    const std::string rules = cases + "/rules.hex";
    const std::string sram = cases + "/sram.hex";
    std::printf("  the error messages in this group are expected\n");
    check(kenema_model_open("/nonexistent/rules.hex", sram.c_str()) == nullptr,
          "open with a missing file");
    check(kenema_model_open(nullptr, sram.c_str()) == nullptr, "open with a null path");

    void *model = kenema_model_open(rules.c_str(), sram.c_str());
    check(model != nullptr, "open");
    if (!model)
        return;

    // Load the key and replay the frames through the C calls
    const kenema::HashKey key = read_key(cases + "/hash_key.hex");
    int key_errors = 0;
    for (int address = 0; address < kenema::hash_key_words; address++)
        key_errors += kenema_model_set_hash_key(model, address, key[static_cast<size_t>(address)]) != 0;
    check(key_errors == 0 && kenema_model_hash_word(model, 5, 9) == kenema::hash_word(5, 9, key),
          "key loaded through kenema_model_set_hash_key");
    const std::vector<Frame> frames = read_frames(cases + "/frames.txt");
    const std::vector<std::string> expected = read_lines(cases + "/expected.txt");
    int mismatches = 0;
    for (size_t index = 0; index < frames.size() && index < expected.size(); index++) {
        int rule = -1;
        int frame_class = -1;
        const int code = kenema_model_classify(model, frames[index].port, frames[index].bytes.data(),
                                               static_cast<int>(frames[index].bytes.size()),
                                               frames[index].stamp, &rule, &frame_class);
        std::ostringstream got;
        got << index << ' ' << frames[index].port << ' ' << code << ' ' << rule << ' '
            << frame_class;
        if (got.str() != expected[index])
            ++mismatches;
    }
    check(mismatches == 0, "every frame through kenema_model_classify");

    kenema::Model reference(rules, sram);
    reference.set_hash_key(key);
    for (const Frame &frame : frames)
        reference.classify(frame.port, frame.bytes.data(), frame.bytes.size(), frame.stamp);
    bool same = true;
    for (int index = 0; index < kenema::counters; index++)
        same = same && kenema_model_counter(model, index) == reference.counter(index);
    for (uint32_t address = 0; address < kenema::sram_words; address++)
        same = same && kenema_model_sram_word(model, address) == reference.sram_word(address);
    check(same, "counters and SRAM through the C calls");

    // Report errors without throwing
    int rule = 0;
    check(kenema_model_classify(model, 8, frames.at(0).bytes.data(), 64, 0, &rule, nullptr) == -1,
          "classify on port 8 returns -1");
    check(kenema_model_classify(model, 0, frames.at(0).bytes.data(), 10, 0, nullptr, nullptr) == -1,
          "classify of 10 bytes returns -1");
    check(kenema_model_sram_word(model, 1u << 19) == 0, "SRAM address 0x80000 reads 0");
    check(kenema_model_counter(model, 4096) == 0, "counter 4096 reads 0");

    // Policers and the hook
    unsigned state[4] = {};
    check(kenema_model_set_policer(model, 2, 1, 100, 10, 50) == 0 &&
              kenema_model_police(model, 2, 50 + 2 * 60, 70) == 1 &&
              kenema_model_policer(model, 2, &state[0], &state[1], &state[2], &state[3]) == 0 &&
              state[0] == 1 && state[1] == 100 && state[2] == 0 && state[3] == 170,
          "set, police and read policer 2");
    check(kenema_model_police(model, 2, 171, 1) == 0, "policer 2 exceeds");
    check(kenema_model_set_policer(model, 16, 0, 0, 0, 0) == -1 &&
              kenema_model_police(model, 16, 0, 0) == -1 &&
              kenema_model_policer(model, -1, nullptr, nullptr, nullptr, nullptr) == -1 &&
              kenema_model_set_hash_key(model, 128, 0) == -1,
          "policer and key indices out of range return -1");
    kenema_model_core_reset(model);
    kenema_model_policer(model, 2, &state[0], &state[1], &state[2], &state[3]);
    check(state[0] == 1 && state[1] == 100 && state[2] == 0 && state[3] == 0, "core reset");

    struct Answers {
        int outcome;
        int calls;
        unsigned stamp;
    } answers{1, 0, 0};
    auto hook = [](void *user, int policer, int, unsigned stamp, unsigned) {
        Answers &given = *static_cast<Answers *>(user);
        given.calls++;
        given.stamp = stamp;
        return policer == 0 ? given.outcome : -1;
    };
    std::vector<uint8_t> arp(64, 0);
    arp[12] = 0x08;
    arp[13] = 0x06;
    check(kenema_model_set_police_hook(model, hook, &answers) == 0, "install the hook");
    rule = 0;
    check(kenema_model_classify(model, 1, arp.data(), 64, 777, &rule, nullptr) == 0 && rule == 4 &&
              answers.calls == 1 && answers.stamp == 777,
          "the hook answers conform");
    answers.outcome = -1;
    check(kenema_model_classify(model, 1, arp.data(), 64, 778, &rule, nullptr) == -1,
          "a hook without an outcome makes classify return -1");
    check(kenema_model_set_police_hook(model, nullptr, nullptr) == 0 &&
              kenema_model_classify(model, 1, arp.data(), 64, 779, &rule, nullptr) == 1 && rule == 14,
          "removing the hook restores the model's policers");
    kenema_model_close(model);
    kenema_model_close(nullptr);
}

}

int main(int argc, char **argv)
{
    if (argc != 3) {
        std::fprintf(stderr, "usage: test_model CASES_DIR SCRATCH_DIR\n");
        return 2;
    }
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    const std::string cases = argv[1];
    const std::string scratch = argv[2];

    group("crc32c_word", [&] { test_crc(cases); });
    group("hash_word", [&] { test_hash(cases); });
    group("policers", [&] { test_policers(cases); });
    group("frames", [&] { test_frames(cases); });
    group("image files", [&] { test_images(cases, scratch); });
    group("arguments", [&] { test_arguments(cases); });
    group("C interface", [&] { test_c_interface(cases); });

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
