// Classification reference model
#ifndef KENEMA_MODEL_HPP
#define KENEMA_MODEL_HPP

#include <array>
#include <cstddef>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

namespace kenema {

// Verdict codes
constexpr int verdict_forward = 0;
constexpr int verdict_drop = 1;
constexpr int verdict_fault = 2;

// Frame classes, bits 3:0 of DCLASS
constexpr int class_other = 0;
constexpr int class_arp = 1;
constexpr int class_ipv4_tcp = 2;
constexpr int class_ipv4_udp = 3;
constexpr int class_ipv4_icmp = 4;
constexpr int class_ipv4_other = 5;
constexpr int class_ipv6_tcp = 6;
constexpr int class_ipv6_udp = 7;
constexpr int class_ipv6_icmp = 8;
constexpr int class_ipv6_other = 9;
constexpr int class_ip_bad = 10;
constexpr int class_ip_frag = 11;
constexpr int class_l4_short = 12;
constexpr int class_tags = 13;
constexpr int class_tagged = 16;

// Sizes
constexpr size_t min_frame_length = 64;
constexpr size_t max_frame_length = 1526;
constexpr int ports = 8;
constexpr int rule_tables = 8;
constexpr int rule_table_words = 1024;
constexpr uint32_t sram_words = 1u << 19;
constexpr int counters = 4096;
constexpr int hash_key_words = 128;
constexpr int policers = 16;

struct Verdict {
    int code;
    int rule;
    int frame_class;
};

struct Descriptor {
    int frame_class;
    int vid;
    int proto;
    int payload_length;
    int l3_base;
    int l4_base;
};

// Hash key, word 16n + i holds K[n][i]
using HashKey = std::array<uint32_t, hash_key_words>;

uint32_t crc32c_word(uint32_t state, uint32_t word);
HashKey default_hash_key();
uint32_t hash_word(uint32_t state, uint32_t word, const HashKey &key);

struct Policer {
    uint32_t shift;
    uint32_t burst;
    uint32_t credit;
    uint32_t stamp;
};

// One token bucket update, true when the frame conforms
bool police(Policer &policer, uint32_t stamp, uint32_t length);

struct PoliceRequest {
    int policer;
    int port;
    uint32_t stamp;
    uint32_t length;
};

// Returns 1 (conform), 0 (exceed), or a negative value when it has no outcome
using PoliceHook = std::function<int(const PoliceRequest &)>;

class Model {
public:
    explicit Model(const std::string &rule_image_path, const std::string &sram_image_path);

    Descriptor parse(const uint8_t *frame, size_t length) const;
    Verdict classify(int port, const uint8_t *frame, size_t length, uint32_t stamp);

    uint32_t sram_word(uint32_t address) const;
    void set_sram_word(uint32_t address, uint32_t value);
    uint64_t counter(int index) const;
    size_t frames() const;

    void set_hash_key(const HashKey &key);
    void set_hash_key_word(int address, uint32_t value);
    const HashKey &hash_key() const;
    uint32_t hash(uint32_t state, uint32_t word) const;

    void set_policer(int index, const Policer &state);
    Policer policer(int index) const;
    bool police(int index, uint32_t stamp, uint32_t length);
    void core_reset();
    void set_police_hook(PoliceHook hook);

private:
    struct Header;
    struct Lookup;

    Header dissect(const uint8_t *frame, size_t length) const;
    Lookup lookup(int table, uint32_t key, int port) const;
    Verdict decide(int port, const Header &header, const uint8_t *frame, size_t length,
                   uint32_t stamp);
    Verdict decide_stateful(int port, const Header &header, const uint8_t *frame);

    std::vector<uint32_t> rules_;
    std::vector<uint32_t> sram_;
    bool call_policer(int index, int port, uint32_t stamp, uint32_t length);

    std::vector<uint64_t> counters_;
    size_t frames_ = 0;
    HashKey key_;
    std::array<Policer, policers> policers_;
    PoliceHook police_hook_;
};

}

#endif
