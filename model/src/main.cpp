// Classification model front end
#include "kenema_model.hpp"

#include <cstdio>
#include <cstring>
#include <exception>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

namespace {

struct Options {
    std::string rules;
    std::string sram;
    std::string frames;
    std::string dump_sram;
    std::string counters;
    std::string hash_key;
    std::string police_outcomes;
    std::string dump_policers;
    std::vector<std::string> policers;
};

void usage()
{
    std::fprintf(stderr, "usage: kenema-model --rules FILE --sram FILE --frames FILE"
                         " [--dump-sram FILE] [--counters FILE]\n"
                         "         [--hash-key FILE] [--policer INDEX:SHIFT:BURST:CREDIT:STAMP]..."
                         " [--police-outcomes FILE] [--dump-policers FILE]\n");
}

bool read_options(int argc, char **argv, Options &options)
{
    for (int i = 1; i < argc; i++) {
        const std::string name = argv[i];
        if (i + 1 >= argc)
            return false;
        const std::string value = argv[++i];
        if (name == "--rules")
            options.rules = value;
        else if (name == "--sram")
            options.sram = value;
        else if (name == "--frames")
            options.frames = value;
        else if (name == "--dump-sram")
            options.dump_sram = value;
        else if (name == "--counters")
            options.counters = value;
        else if (name == "--hash-key")
            options.hash_key = value;
        else if (name == "--policer")
            options.policers.push_back(value);
        else if (name == "--police-outcomes")
            options.police_outcomes = value;
        else if (name == "--dump-policers")
            options.dump_policers = value;
        else
            return false;
    }
    return !options.rules.empty() && !options.sram.empty() && !options.frames.empty();
}

std::runtime_error line_error(const std::string &path, size_t line, const std::string &message)
{
    return std::runtime_error(path + ":" + std::to_string(line) + ": " + message);
}

std::vector<uint8_t> decode_bytes(const std::string &digits)
{
    std::vector<uint8_t> bytes;
    if (digits.size() % 2)
        throw std::invalid_argument("odd number of hex digits");
    for (size_t i = 0; i < digits.size(); i += 2) {
        const std::string pair = digits.substr(i, 2);
        if (pair.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
            throw std::invalid_argument("bad hex byte " + pair);
        bytes.push_back(static_cast<uint8_t>(std::stoul(pair, nullptr, 16)));
    }
    return bytes;
}

void write_sram(const kenema::Model &model, const std::string &path)
{
    std::FILE *out = std::fopen(path.c_str(), "w");
    if (!out)
        throw std::runtime_error(path + ": cannot write");
    for (uint32_t address = 0; address < kenema::sram_words; address++) {
        const uint32_t data = model.sram_word(address);
        if (data)
            std::fprintf(out, "%05x %08x\n", address, data);
    }
    if (std::fclose(out))
        throw std::runtime_error(path + ": write error");
}

// Key file of 128 lines of eight hex digits
kenema::HashKey read_hash_key(const std::string &path)
{
    std::ifstream in(path);
    if (!in)
        throw std::runtime_error(path + ": cannot open hash key");
    kenema::HashKey key{};
    std::string line;
    size_t number = 0;
    int words = 0;
    while (std::getline(in, line)) {
        ++number;
        line = line.substr(0, line.find('#'));
        std::istringstream fields(line);
        std::string text;
        if (!(fields >> text))
            continue;
        if (text.size() != 8 || text.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
            throw line_error(path, number, "expected 8 hex digits");
        if (words == kenema::hash_key_words)
            throw line_error(path, number, "more than 128 key words");
        key[static_cast<size_t>(words++)] = static_cast<uint32_t>(std::stoul(text, nullptr, 16));
    }
    if (words != kenema::hash_key_words)
        throw std::runtime_error(path + ": " + std::to_string(words) + " key words, expected 128");
    return key;
}

// INDEX:SHIFT:BURST:CREDIT:STAMP in decimal
void set_policer(kenema::Model &model, const std::string &text)
{
    std::vector<unsigned long> fields;
    size_t start = 0;
    while (start <= text.size()) {
        const size_t end = std::min(text.find(':', start), text.size());
        const std::string field = text.substr(start, end - start);
        if (field.empty() || field.find_first_not_of("0123456789") != std::string::npos ||
            field.size() > 10)
            throw std::runtime_error("policer " + text + " is not INDEX:SHIFT:BURST:CREDIT:STAMP");
        fields.push_back(std::stoul(field));
        start = end + 1;
    }
    if (fields.size() != 5 || fields[0] >= kenema::policers || fields[1] > 31 ||
        fields[2] > 0xFFFFFFFFul || fields[3] > 0xFFFFFFFFul || fields[4] > 0xFFFFFFFFul)
        throw std::runtime_error("policer " + text + " is out of range");
    model.set_policer(static_cast<int>(fields[0]),
                      kenema::Policer{static_cast<uint32_t>(fields[1]), static_cast<uint32_t>(fields[2]),
                                      static_cast<uint32_t>(fields[3]), static_cast<uint32_t>(fields[4])});
}

// One line per POLICE, frame index then 1 (conform) or 0 (exceed)
std::map<size_t, int> read_outcomes(const std::string &path)
{
    std::ifstream in(path);
    if (!in)
        throw std::runtime_error(path + ": cannot open police outcomes");
    std::map<size_t, int> outcomes;
    std::string line;
    size_t number = 0;
    while (std::getline(in, line)) {
        ++number;
        line = line.substr(0, line.find('#'));
        std::istringstream fields(line);
        std::string frame_text, outcome_text, extra;
        if (!(fields >> frame_text))
            continue;
        if (!(fields >> outcome_text) || (fields >> extra) || (outcome_text != "0" && outcome_text != "1") ||
            frame_text.find_first_not_of("0123456789") != std::string::npos)
            throw line_error(path, number, "expected a frame index and 0 or 1");
        if (!outcomes.emplace(std::stoul(frame_text), outcome_text == "1").second)
            throw line_error(path, number, "frame " + frame_text + " given twice");
    }
    return outcomes;
}

void write_policers(const kenema::Model &model, const std::string &path)
{
    std::FILE *out = std::fopen(path.c_str(), "w");
    if (!out)
        throw std::runtime_error(path + ": cannot write");
    for (int index = 0; index < kenema::policers; index++) {
        const kenema::Policer state = model.policer(index);
        std::fprintf(out, "%d %u %u %u %u\n", index, state.shift, state.burst, state.credit,
                     state.stamp);
    }
    if (std::fclose(out))
        throw std::runtime_error(path + ": write error");
}

void write_counters(const kenema::Model &model, const std::string &path)
{
    std::FILE *out = std::fopen(path.c_str(), "w");
    if (!out)
        throw std::runtime_error(path + ": cannot write");
    for (int index = 0; index < kenema::counters; index++) {
        const unsigned long long value = model.counter(index);
        if (value)
            std::fprintf(out, "%d %llu\n", index, value);
    }
    if (std::fclose(out))
        throw std::runtime_error(path + ": write error");
}

void run(const Options &options)
{
    kenema::Model model(options.rules, options.sram);
    if (!options.hash_key.empty())
        model.set_hash_key(read_hash_key(options.hash_key));
    for (const std::string &text : options.policers)
        set_policer(model, text);

    // Answer each POLICE from the outcome file instead of the model's policers
    std::map<size_t, int> outcomes;
    if (!options.police_outcomes.empty()) {
        outcomes = read_outcomes(options.police_outcomes);
        model.set_police_hook([&](const kenema::PoliceRequest &) {
            const auto found = outcomes.find(model.frames());
            return found == outcomes.end() ? -1 : found->second;
        });
    }

    std::ifstream in(options.frames);
    if (!in)
        throw std::runtime_error(options.frames + ": cannot open frame file");

    // Classify the frames in file order
    size_t verdicts[3] = {0, 0, 0};
    std::string line;
    size_t number = 0;
    while (std::getline(in, line)) {
        ++number;
        const size_t comment = line.find('#');
        if (comment != std::string::npos)
            line.erase(comment);

        std::istringstream fields(line);
        std::string port_text;
        if (!(fields >> port_text))
            continue;
        std::string digits;
        std::string group;
        std::string stamp_text;
        while (fields >> group) {
            if (digits.empty() && stamp_text.empty() && group[0] == '@')
                stamp_text = group.substr(1);
            else
                digits += group;
        }

        int port = 0;
        uint32_t stamp = 0;
        std::vector<uint8_t> frame;
        try {
            size_t used = 0;
            port = std::stoi(port_text, &used);
            if (used != port_text.size())
                throw std::invalid_argument("bad port " + port_text);
            if (!stamp_text.empty()) {
                if (stamp_text.size() > 10 ||
                    stamp_text.find_first_not_of("0123456789") != std::string::npos ||
                    std::stoull(stamp_text) > 0xFFFFFFFFull)
                    throw std::invalid_argument("bad stamp @" + stamp_text);
                stamp = static_cast<uint32_t>(std::stoull(stamp_text));
            }
            frame = decode_bytes(digits);
        } catch (const std::exception &error) {
            throw line_error(options.frames, number, error.what());
        }

        // A frame without a stamp arrives at stamp 0
        kenema::Verdict verdict{};
        try {
            verdict = model.classify(port, frame.data(), frame.size(), stamp);
        } catch (const std::exception &error) {
            throw line_error(options.frames, number, error.what());
        }
        std::printf("%zu %d %d %d %d\n", model.frames() - 1, port, verdict.code, verdict.rule,
                    verdict.frame_class);
        ++verdicts[verdict.code];
    }
    if (in.bad())
        throw std::runtime_error(options.frames + ": read error");
    std::fflush(stdout);

    if (!options.dump_sram.empty())
        write_sram(model, options.dump_sram);
    if (!options.counters.empty())
        write_counters(model, options.counters);
    if (!options.dump_policers.empty())
        write_policers(model, options.dump_policers);

    std::fprintf(stderr, "kenema-model: %zu frames, %zu forwarded, %zu dropped, %zu faults\n",
                 model.frames(), verdicts[0], verdicts[1], verdicts[2]);
}

}

int main(int argc, char **argv)
{
    Options options;
    if (!read_options(argc, argv, options)) {
        usage();
        return 2;
    }
    try {
        run(options);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "kenema-model: %s\n", error.what());
        return 1;
    }
    return 0;
}
