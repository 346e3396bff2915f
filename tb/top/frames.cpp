// Frame generator of the top-level testbench
#include "frames.hpp"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <unordered_map>

namespace tb {

uint32_t crc32c_word(uint32_t state, uint32_t word)
{
    for (int i = 0; i < 32; i++) {
        uint32_t bit = (state ^ (word >> i)) & 1;
        state = (state >> 1) ^ (bit ? 0x82F63B78u : 0);
    }
    return state;
}

// Keyed flow hash, one key word per nibble of state xor word
static uint32_t hash_key[128];

// Finalizer of MurmurHash3, which spreads the default key words
static uint32_t mix32(uint32_t value)
{
    value ^= value >> 16;
    value *= 0x85EBCA6Bu;
    value ^= value >> 13;
    value *= 0xC2B2AE35u;
    return value ^ (value >> 16);
}

// The design's key from configuration, word 16n + i holding K[n][i]
[[maybe_unused]] static bool key_ready = [] {
    for (uint32_t index = 0; index < 128; index++)
        hash_key[index] = mix32((index + 1) * 0x9E3779B9u);
    return true;
}();

void set_hash_key(const uint32_t *key)
{
    std::copy(key, key + 128, hash_key);
}

const uint32_t *current_hash_key()
{
    return hash_key;
}

uint32_t hash_word(uint32_t state, uint32_t word)
{
    uint32_t value = state ^ word;
    uint32_t result = 0;
    for (int table = 0; table < 8; table++)
        result ^= hash_key[16 * table + ((value >> (4 * table)) & 15)];
    return result;
}

// IPv6 address digest, hashed word by word from the first
static uint32_t address_digest(const uint32_t *words, bool ipv6)
{
    if (!ipv6)
        return words[0];
    uint32_t value = 0;
    for (int i = 0; i < 4; i++)
        value = hash_word(value, words[i]);
    return value;
}

// Flow hash before its last step, which adds the ports
static uint32_t flow_start(uint32_t low, uint32_t high, int proto)
{
    return hash_word(hash_word(hash_word(static_cast<uint32_t>(proto), 0), low), high);
}

// Find a value that hashes to the target. The low and high half each select
// four key words, so tabulate the low halves and look each high half up.
bool hash_preimage(uint32_t target, uint32_t &value)
{
    std::unordered_map<uint32_t, uint32_t> low_halves;
    low_halves.reserve(1 << 16);
    for (uint32_t low = 0; low < (1u << 16); low++) {
        uint32_t part = 0;
        for (int table = 0; table < 4; table++)
            part ^= hash_key[16 * table + ((low >> (4 * table)) & 15)];
        low_halves.emplace(part, low);
    }
    for (uint32_t high = 0; high < (1u << 16); high++) {
        uint32_t part = 0;
        for (int table = 4; table < 8; table++)
            part ^= hash_key[16 * table + ((high >> (4 * (table - 4))) & 15)];
        auto found = low_halves.find(target ^ part);
        if (found != low_halves.end()) {
            value = (high << 16) | found->second;
            return true;
        }
    }
    return false;
}

uint32_t ethernet_crc(const uint8_t *data, size_t length)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
    }
    return ~crc;
}

const char *status_name(int status)
{
    static const char *names[] = {"GOOD", "FCS_ERROR", "RUNT", "OVERSIZE", "PHY_ERROR", "ABORTED"};
    return status >= 0 && status < 6 ? names[status] : "UNKNOWN";
}

int Frame::expected_status() const
{
    int length = static_cast<int>(bytes.size());
    if (kind == Kind::receive_error)
        return status_phy_error;
    if (length > 1526)
        return status_oversize;
    if (length < 64)
        return status_runt;
    if (kind == Kind::bad_fcs)
        return status_fcs_error;
    return status_good;
}

std::string identity_name(uint64_t identity)
{
    char text[32];
    std::snprintf(text, sizeof text, "p%d#%u", static_cast<int>(identity >> 32),
                  static_cast<unsigned>(identity & 0xFFFFFFFFu));
    return text;
}

uint64_t identity_of(const uint8_t *bytes, size_t length)
{
    if (length < 12 || bytes[6] != 0x02 || bytes[7] > 7)
        return 0;
    uint32_t serial = (uint32_t(bytes[8]) << 24) | (uint32_t(bytes[9]) << 16) |
                      (uint32_t(bytes[10]) << 8) | bytes[11];
    return (uint64_t(bytes[7]) << 32) | serial;
}

// Flow entry of a TCP or UDP frame, found with a short parse
bool flow_entry(const std::vector<uint8_t> &bytes, int port, uint32_t &address)
{
    if (bytes.size() < 64)
        return false;
    size_t l3 = 14;
    int type = (bytes[12] << 8) | bytes[13];
    for (int tag = 0; tag < 2 && (type == 0x8100 || type == 0x88A8); tag++) {
        type = (bytes[l3 + 2] << 8) | bytes[l3 + 3];
        l3 += 4;
    }
    uint32_t source, destination;
    int proto;
    size_t l4;
    auto word = [&](size_t at) {
        return (uint32_t(bytes[at]) << 24) | (uint32_t(bytes[at + 1]) << 16) | (uint32_t(bytes[at + 2]) << 8) |
               bytes[at + 3];
    };
    if (type == 0x0800 && bytes.size() > l3 + 24) {
        proto = bytes[l3 + 9];
        l4 = l3 + (bytes[l3] & 15) * 4u;
        source = word(l3 + 12);
        destination = word(l3 + 16);
    } else if (type == 0x86DD && bytes.size() > l3 + 44) {
        proto = bytes[l3 + 6];
        l4 = l3 + 40;
        uint32_t source_words[4], destination_words[4];
        for (size_t i = 0; i < 4; i++) {
            source_words[i] = word(l3 + 8 + 4 * i);
            destination_words[i] = word(l3 + 24 + 4 * i);
        }
        source = address_digest(source_words, true);
        destination = address_digest(destination_words, true);
    } else {
        return false;
    }
    if ((proto != 6 && proto != 17) || bytes.size() < l4 + 4)
        return false;
    uint32_t source_port = (uint32_t(bytes[l4]) << 8) | bytes[l4 + 1];
    uint32_t destination_port = (uint32_t(bytes[l4 + 2]) << 8) | bytes[l4 + 3];
    uint32_t low = std::min(source, destination), high = std::max(source, destination);
    uint32_t ports = source < destination ? (source_port << 16) | destination_port
                                          : (destination_port << 16) | source_port;
    uint32_t hash = hash_word(flow_start(low, high, proto), ports);
    address = static_cast<uint32_t>(port / 2) * 0x20000u + (hash & 0xFFFF);
    return true;
}

// Images

bool Images::load(const std::string &rules, const std::string &sram, std::string &error)
{
    std::ifstream rule_file(rules);
    if (!rule_file) {
        error = "cannot read " + rules;
        return false;
    }
    std::string line;
    int index = 0;
    while (std::getline(rule_file, line)) {
        if (line.empty())
            continue;
        uint32_t word = static_cast<uint32_t>(std::stoul(line, nullptr, 16));
        int table = index / 1024;
        if (table < 6 && (word >> 31)) {
            RuleEntry entry;
            entry.key = static_cast<int>(((word >> 25) & 0x3F) << 10) | (index % 1024);
            entry.port_mask = static_cast<int>((word >> 17) & 0xFF);
            entry.stateless = (word >> 16) & 1;
            entry.rule = static_cast<int>(word & 0xFFF);
            tables[table].push_back(entry);
        }
        index++;
    }
    if (index != 8192) {
        error = rules + ": expected 8192 words";
        return false;
    }

    std::ifstream sram_file(sram);
    if (!sram_file) {
        error = "cannot read " + sram;
        return false;
    }
    std::mt19937 search(1);
    while (std::getline(sram_file, line)) {
        line = line.substr(0, line.find('#'));
        std::istringstream fields(line);
        std::string address_text, data_text;
        if (!(fields >> address_text >> data_text))
            continue;
        uint32_t address = static_cast<uint32_t>(std::stoul(address_text, nullptr, 16));
        uint32_t data = static_cast<uint32_t>(std::stoul(data_text, nullptr, 16));
        int link = static_cast<int>(address >> 17);
        uint32_t hash = (data & 0xFFFF0000u) | (address & 0xFFFF);
        int field = static_cast<int>((data >> 12) & 0xF);

        // Recover a source address for each host entry
        uint32_t preimage = 0;
        if (!hash_preimage(hash, preimage)) {
            error = "SRAM word " + address_text + " has no key that hashes to it";
            return false;
        }
        if (address & 0x10000) {
            uint32_t source = preimage ^ 255u;
            (field == 1 ? blocked_hosts : other_hosts)[link].push_back(source);
            continue;
        }

        // Recover a flow key for each live flow entry, low address below high
        flow_entries.insert(address);
        if (field < 1 || field > 5)
            continue;
        for (int attempt = 0; attempt < 1000; attempt++) {
            Flow flow;
            flow.proto = field == 5 ? 17 : 6;
            flow.high = 0xC0000000u | (search() & 0x3FFFFFFFu);
            flow.low = search() & 0xBFFFFFFFu;
            flow.ports = flow_start(flow.low, flow.high, flow.proto) ^ preimage;
            int dport = static_cast<int>(flow.ports & 0xFFFF);
            bool stateless = false;
            for (const RuleEntry &entry : tables[flow.proto == 6 ? 2 : 3])
                stateless |= entry.key == dport && entry.stateless;
            if (flow.low < flow.high && !stateless) {
                flows[link].push_back(flow);
                break;
            }
        }
    }
    return true;
}

// Generator

// A frame that starts while a receive FIFO still reopens after power-up may be
// refused, so a flow opens only this long after its link's first frame
constexpr double reopen_us = 5.0;

Generator::Generator(const Images &images, uint32_t seed) : images_(images), random_(seed)
{
    for (int port = 0; port < 8; port++)
        serial_[port] = 0;
}

void Generator::set_mix(int port, const Mix &mix)
{
    mixes_[port] = mix;
}

void Generator::retire_flow(uint32_t address)
{
    retired_.push_back(address);
    for (Connection &connection : connections_)
        if (connection.flow_address == address)
            connection.closed = true;
    for (std::vector<Connection> &flows : forward_flows_)
        for (Connection &connection : flows)
            if (connection.flow_address == address)
                connection.closed = true;
}

int Generator::pick(const std::vector<int> &weights)
{
    int total = 0;
    for (int weight : weights)
        total += weight;
    int draw = static_cast<int>(random_() % static_cast<uint32_t>(total));
    for (size_t i = 0; i < weights.size(); i++) {
        if (draw < weights[i])
            return static_cast<int>(i);
        draw -= weights[i];
    }
    return 0;
}

int Generator::frame_length(int port, int content)
{
    int shortest = std::max(64, content + 4);
    if (mixes_[port].minimum_only)
        return shortest;
    int draw = static_cast<int>(random_() % 100);
    if (draw < 85 || shortest >= 512)
        return shortest;
    if (draw < 97)
        return shortest + static_cast<int>(random_() % static_cast<uint32_t>(512 - shortest));
    return shortest + static_cast<int>(random_() % static_cast<uint32_t>(1527 - shortest));
}

int Generator::gap_bytes(int port, size_t frame_length)
{
    int load = std::clamp(mixes_[port].load, 1, 100);
    if (load == 100)
        return 12;
    double wire = static_cast<double>(frame_length) + 20.0;
    double mean = wire * (100.0 - load) / load;
    return 12 + static_cast<int>(std::uniform_real_distribution<double>(0.0, 2.0 * mean)(random_));
}

int Generator::pick_vlan(int port, bool allowed_only)
{
    const std::vector<RuleEntry> &vlans = images_.tables[0];
    std::vector<int> choices;
    int pair = (1 << port) | (1 << (port ^ 1));
    for (const RuleEntry &entry : vlans)
        if (!allowed_only || (entry.port_mask & pair) == pair)
            choices.push_back(entry.key & 0xFFF);
    if (choices.empty() || (!allowed_only && random_() % 4 == 0))
        return 4000 + static_cast<int>(random_() % 90);
    return choices[random_() % choices.size()];
}

int Generator::pick_key(int table, bool hits_only)
{
    const std::vector<RuleEntry> &entries = images_.tables[table];
    if (entries.empty() || (!hits_only && random_() % 5 == 0))
        return table >= 4 ? 200 + static_cast<int>(random_() % 50)
                          : 1024 + static_cast<int>(random_() % 30000);
    return entries[random_() % entries.size()].key;
}

uint32_t Generator::flow_address(int link, const uint32_t *source, const uint32_t *destination,
                                 bool ipv6, int proto, uint16_t source_port,
                                 uint16_t destination_port) const
{
    uint32_t src = address_digest(source, ipv6);
    uint32_t dst = address_digest(destination, ipv6);
    uint32_t low, high, ports;
    if (src < dst) {
        low = src;
        high = dst;
        ports = (uint32_t(source_port) << 16) | destination_port;
    } else {
        low = dst;
        high = src;
        ports = (uint32_t(destination_port) << 16) | source_port;
    }
    uint32_t hash = hash_word(flow_start(low, high, proto), ports);
    return static_cast<uint32_t>(link) * 0x20000u + (hash & 0xFFFF);
}

// Builders

static void put16(std::vector<uint8_t> &bytes, uint32_t value)
{
    bytes.push_back(static_cast<uint8_t>(value >> 8));
    bytes.push_back(static_cast<uint8_t>(value));
}

static void put32(std::vector<uint8_t> &bytes, uint32_t value)
{
    put16(bytes, value >> 16);
    put16(bytes, value & 0xFFFF);
}

std::vector<uint8_t> Generator::ethernet(int port, const Shape &shape, int ethertype,
                                         const std::vector<uint8_t> &payload)
{
    std::vector<uint8_t> bytes = {0x02, 0xEE, 0x00, 0x00, 0x00, static_cast<uint8_t>(port ^ 1)};
    uint32_t serial = serial_[port];
    bytes.push_back(0x02);
    bytes.push_back(static_cast<uint8_t>(port));
    put32(bytes, serial);
    for (int tag = 0; tag < shape.tags; tag++) {
        put16(bytes, tag == 0 && shape.tags > 1 ? 0x88A8 : 0x8100);
        put16(bytes, (tag == 0 ? static_cast<uint32_t>(shape.vlan) : 100u + static_cast<uint32_t>(tag)) & 0xFFF);
    }
    put16(bytes, static_cast<uint32_t>(ethertype));
    bytes.insert(bytes.end(), payload.begin(), payload.end());
    return bytes;
}

std::vector<uint8_t> Generator::ipv4(int proto, uint32_t source, uint32_t destination,
                                     const std::vector<uint8_t> &l4, int options, int fragment,
                                     bool bad_checksum, int total_override)
{
    std::vector<uint8_t> header;
    int ihl = 5 + options;
    int total = total_override >= 0 ? total_override : ihl * 4 + static_cast<int>(l4.size());
    header.push_back(static_cast<uint8_t>(0x40 | ihl));
    header.push_back(0);
    put16(header, static_cast<uint32_t>(total));
    put16(header, random_() & 0xFFFF);
    put16(header, fragment ? static_cast<uint32_t>(fragment) : 0x4000u);
    header.push_back(64);
    header.push_back(static_cast<uint8_t>(proto));
    put16(header, 0);
    put32(header, source);
    put32(header, destination);
    for (int option = 0; option < options * 4; option++)
        header.push_back(option == options * 4 - 1 ? 0x00 : 0x01);

    uint32_t sum = 0;
    for (size_t i = 0; i < header.size(); i += 2)
        sum += (uint32_t(header[i]) << 8) | header[i + 1];
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    uint32_t checksum = ~sum & 0xFFFF;
    if (bad_checksum)
        checksum ^= 0x0100;
    header[10] = static_cast<uint8_t>(checksum >> 8);
    header[11] = static_cast<uint8_t>(checksum);
    header.insert(header.end(), l4.begin(), l4.end());
    return header;
}

std::vector<uint8_t> Generator::ipv6(int next, const uint32_t *source, const uint32_t *destination,
                                     const std::vector<uint8_t> &payload, int payload_override)
{
    std::vector<uint8_t> header;
    put32(header, 0x60000000u);
    put16(header, static_cast<uint32_t>(payload_override >= 0 ? payload_override
                                                                : static_cast<int>(payload.size())));
    header.push_back(static_cast<uint8_t>(next));
    header.push_back(64);
    for (int i = 0; i < 4; i++)
        put32(header, source[i]);
    for (int i = 0; i < 4; i++)
        put32(header, destination[i]);
    header.insert(header.end(), payload.begin(), payload.end());
    return header;
}

std::vector<uint8_t> Generator::tcp(uint16_t source, uint16_t destination, int flags)
{
    std::vector<uint8_t> header;
    put16(header, source);
    put16(header, destination);
    put32(header, random_());
    put32(header, random_());
    header.push_back(0x50);
    header.push_back(static_cast<uint8_t>(flags));
    put16(header, 0x2000);
    put16(header, 0);
    put16(header, 0);
    return header;
}

std::vector<uint8_t> Generator::udp(uint16_t source, uint16_t destination)
{
    std::vector<uint8_t> header;
    put16(header, source);
    put16(header, destination);
    put16(header, 12);
    put16(header, 0);
    return header;
}

// Append the identity, pad and add the FCS
void Generator::finish(Frame &frame, int port, int length)
{
    frame.port = port;
    frame.identity = (uint64_t(port) << 32) | serial_[port];
    if (length < static_cast<int>(frame.bytes.size()) + 4)
        length = static_cast<int>(frame.bytes.size()) + 4;
    frame.bytes.resize(static_cast<size_t>(length - 4), 0);
    uint32_t crc = ethernet_crc(frame.bytes.data(), frame.bytes.size());
    for (int i = 0; i < 4; i++)
        frame.bytes.push_back(static_cast<uint8_t>(crc >> (8 * i)));
}

static std::vector<uint8_t> identity_bytes(uint32_t serial)
{
    std::vector<uint8_t> bytes;
    put32(bytes, serial);
    return bytes;
}

Frame Generator::next(int port, double now_us)
{
    serial_[port]++;
    const Mix &mix = mixes_[port];
    Frame frame;
    if (mix.latency_pair) {
        frame = pair_frame(port);
    } else if (mix.forward_flows) {
        frame = forward_frame(port, now_us);
    } else if (mix.flow_states) {
        frame = state_frame(port, now_us);
    } else if (mix.single_flow) {
        frame = connection_frame(port, now_us, false);
    } else if (mix.arp_flood) {
        frame = plain_frame(port, 0);
        frame.label = "arp flood";
    } else if (mix.minimum_only) {
        int choice = pick({55, 5, 40});
        if (choice == 0)
            frame = connection_frame(port, now_us, true);
        else if (choice == 1 && !images_.flows[port / 2].empty())
            frame = preloaded_flow_frame(port);
        else
            frame = plain_frame(port, pick({20, 20, 20, 0, 0, 0, 0, 0, 0, 0, 20, 20}));
    } else {
        int choice = pick({40, 4, 3, 45, 8});
        if (choice == 0)
            frame = connection_frame(port, now_us, true);
        else if (choice == 1 && !images_.flows[port / 2].empty())
            frame = preloaded_flow_frame(port);
        else if (choice == 2)
            frame = host_frame(port);
        else if (choice == 4)
            frame = bad_frame(port, pick({3, 2, 1, 2}));
        else
            frame = plain_frame(port, pick({10, 10, 12, 5, 5, 4, 4, 4, 3, 5, 6, 6}));
    }
    return frame;
}

// TCP and UDP connections between the two ports of a link

Frame Generator::connection_frame(int port, double now_us, bool allow_new)
{
    int link = port / 2;
    int side = port % 2;
    const Mix &mix = mixes_[port];

    connections_.erase(std::remove_if(connections_.begin(), connections_.end(),
                                      [](const Connection &connection) { return connection.closed; }),
                       connections_.end());

    // Choose an open connection whose next step belongs to this side
    std::vector<size_t> eligible;
    int open = 0;
    for (size_t i = 0; i < connections_.size(); i++) {
        Connection &connection = connections_[i];
        if (connection.closed || connection.link != link)
            continue;
        open++;
        int step = connection.step;
        int end_step = 3 + connection.data_steps;
        bool data = connection.udp ? step > 1 : step >= 3 && step <= end_step;
        double spacing = mix.single_flow && data ? 0.0 : data ? 1.0 : 4.0;
        if (now_us - connection.last_us < spacing)
            continue;
        int owner = connection.udp ? (step == 0 ? connection.client_side : side)
                    : step == 0 || step == 2 ? connection.client_side
                    : step == 1 ? 1 - connection.client_side
                    : step > end_step ? 1 - connection.fin_side
                    : side;
        if (owner == side)
            eligible.push_back(i);
    }

    // Fill with ARP while the single flow waits for its handshake
    bool fresh = eligible.empty() || (allow_new && open < 12 && random_() % 4 == 0);
    if (mix.single_flow && open > 0)
        fresh = false;
    if (mix.single_flow && single_start_us_[link] < 0)
        single_start_us_[link] = now_us;
    if (mix.single_flow && now_us < single_start_us_[link] + reopen_us)
        fresh = false;
    if (eligible.empty() && !fresh) {
        Shape plain;
        std::vector<uint8_t> payload(28, 0);
        std::vector<uint8_t> id = identity_bytes(serial_[port]);
        payload.insert(payload.end(), id.begin(), id.end());
        Frame frame;
        frame.label = "arp while the flow waits";
        frame.bytes = ethernet(port, plain, 0x0806, payload);
        finish(frame, port, 64);
        return frame;
    }

    if (fresh) {
        Connection connection;
        connection.link = link;
        connection.client_side = side;
        connection.udp = !mix.single_flow && random_() % 4 == 0;
        connection.ipv6 = !mix.minimum_only && !mix.single_flow && random_() % 4 == 0;
        connection.client_port = static_cast<uint16_t>(32768 + random_() % 28000);
        connection.server_port = static_cast<uint16_t>(
            mix.single_flow ? 502 : pick_key(connection.udp ? 3 : 2, false));
        if (!mix.minimum_only && !mix.single_flow && random_() % 8 == 0)
            connection.vlan = pick_vlan(port, random_() % 4 != 0);
        connection.data_steps = mix.single_flow ? 1 << 30 : 1 + static_cast<int>(random_() % 6);
        connection.ending_with_reset = random_() % 4 == 0;

        // Take fresh addresses until the flow entry is not one that a reset left unsettled
        do {
            uint32_t host = next_host_++;
            if (connection.ipv6) {
                uint32_t base[4] = {0xFD000000u | static_cast<uint32_t>(link), 0, 0x00010000u, host};
                for (int i = 0; i < 4; i++) {
                    connection.client[i] = base[i];
                    connection.server[i] = base[i] ^ (i == 2 ? 0x00030000u : 0);
                }
            } else {
                connection.client[0] = 0x0A000000u | (static_cast<uint32_t>(link) << 16) | 0x0100u |
                                       (host & 0xFF) | ((host & 0x7F00) << 9);
                connection.server[0] = 0x0A000000u | (static_cast<uint32_t>(link) << 16) | 0x0200u |
                                       ((host * 7) & 0xFF);
            }
            connection.flow_address = flow_address(link, connection.client, connection.server,
                                                   connection.ipv6, connection.udp ? 17 : 6,
                                                   connection.client_port, connection.server_port);
        } while (std::find(retired_.begin(), retired_.end(), connection.flow_address) != retired_.end());

        connections_.push_back(connection);
        eligible.assign(1, connections_.size() - 1);
    }

    size_t index = eligible[random_() % eligible.size()];
    Connection &connection = connections_[index];
    bool client = side == connection.client_side;
    int step = connection.step;
    int end_step = 3 + connection.data_steps;
    int flags = 0x10;
    const char *label = "";
    if (connection.udp) {
        label = step == 0 ? "udp open" : "udp";
        connection.step++;
        if (connection.step > 1 + static_cast<int>(random_() % 8))
            connection.closed = true;
    } else if (step == 0) {
        flags = 0x02;
        label = "tcp syn";
        connection.step++;
    } else if (step == 1) {
        flags = 0x12;
        label = "tcp syn ack";
        connection.step++;
    } else if (step == 2) {
        label = "tcp ack";
        connection.step++;
    } else if (step < end_step) {
        flags = random_() % 2 ? 0x18 : 0x10;
        label = "tcp data";
        connection.step++;
    } else if (step == end_step) {
        flags = connection.ending_with_reset ? 0x14 : 0x11;
        label = connection.ending_with_reset ? "tcp rst" : "tcp fin";
        connection.fin_side = side;
        connection.step++;
        if (connection.ending_with_reset)
            connection.closed = true;
    } else {
        label = "tcp last ack";
        connection.closed = true;
    }
    if (random_() % 32 == 0)
        flags |= 0x40;
    connection.last_us = now_us;

    const uint32_t *source = client ? connection.client : connection.server;
    const uint32_t *destination = client ? connection.server : connection.client;
    uint16_t source_port = client ? connection.client_port : connection.server_port;
    uint16_t destination_port = client ? connection.server_port : connection.client_port;

    std::vector<uint8_t> l4 = connection.udp ? udp(source_port, destination_port)
                                             : tcp(source_port, destination_port, flags);
    std::vector<uint8_t> id = identity_bytes(serial_[port]);
    l4.insert(l4.end(), id.begin(), id.end());

    Shape shape;
    shape.tags = connection.vlan >= 0 ? 1 : 0;
    shape.vlan = connection.vlan;
    int proto = connection.udp ? 17 : 6;
    std::vector<uint8_t> l3;
    int ethertype;
    if (connection.ipv6) {
        l3 = ipv6(proto, source, destination, l4, -1);
        ethertype = 0x86DD;
    } else {
        int options = !mix.minimum_only && random_() % 8 == 0 ? 1 + static_cast<int>(random_() % 3) : 0;
        l3 = ipv4(proto, source[0], destination[0], l4, options, 0, false, -1);
        ethertype = 0x0800;
    }

    Frame frame;
    frame.label = label;
    frame.bytes = ethernet(port, shape, ethertype, l3);
    frame.has_flow = true;
    frame.connection = true;
    frame.flow_address = connection.flow_address;
    finish(frame, port, frame_length(port, static_cast<int>(frame.bytes.size())));
    return frame;
}

// Long-lived flows that carry every frame of the forward mix

void Generator::open_forward_flows(int link)
{
    constexpr int flows_per_link = 16;
    std::vector<Connection> &flows = forward_flows_[link];
    for (int index = 0; index < flows_per_link; index++) {
        Connection connection;
        connection.link = link;
        connection.client_side = index % 2;
        connection.udp = index % 4 == 3;
        connection.data_steps = 1 << 30;

        // Take a service that admits the client's port and keeps state
        int client_port = 2 * link + connection.client_side;
        std::vector<int> services;
        for (const RuleEntry &entry : images_.tables[connection.udp ? 3 : 2])
            if (!entry.stateless && ((entry.port_mask >> client_port) & 1))
                services.push_back(entry.key);
        if (services.empty())
            continue;
        connection.server_port = static_cast<uint16_t>(services[random_() % services.size()]);

        // Keep clear of every entry in use, so no frame meets another flow's state
        for (;;) {
            uint32_t host = next_host_++;
            connection.client_port = static_cast<uint16_t>(32768 + random_() % 28000);
            connection.client[0] = 0x0A000000u | (static_cast<uint32_t>(link) << 16) | 0x0100u |
                                   (host & 0xFF) | ((host & 0x7F00) << 9);
            connection.server[0] = 0x0A000000u | (static_cast<uint32_t>(link) << 16) | 0x0200u |
                                   ((host * 7) & 0xFF);
            connection.flow_address = flow_address(link, connection.client, connection.server, false,
                                                   connection.udp ? 17 : 6, connection.client_port,
                                                   connection.server_port);
            bool taken = images_.flow_entries.count(connection.flow_address) != 0 ||
                         std::find(retired_.begin(), retired_.end(), connection.flow_address) != retired_.end();
            for (const Connection &other : flows)
                taken |= other.flow_address == connection.flow_address;
            if (!taken)
                break;
        }
        flows.push_back(connection);
    }
}

Frame Generator::forward_frame(int port, double now_us)
{
    int link = port / 2;
    int side = port % 2;
    if (forward_flows_[link].empty()) {
        open_forward_flows(link);
        forward_start_us_[link] = now_us;
    }

    // Each handshake step waits until the one before it has been classified.
    // The first steps wait until the receive FIFOs have surely reopened after
    // power-up, because a refused opening frame would leave its flow closed.
    constexpr double step_spacing_us = 4.0;
    std::vector<size_t> eligible;
    std::vector<Connection> &flows = forward_flows_[link];
    for (size_t i = 0; i < flows.size() && now_us >= forward_start_us_[link] + reopen_us; i++) {
        const Connection &connection = flows[i];
        if (connection.closed || now_us - connection.last_us < step_spacing_us * (connection.step < 3))
            continue;
        int owner = connection.step == 0 || (!connection.udp && connection.step == 2) ? connection.client_side
                    : connection.step == 1 && !connection.udp ? 1 - connection.client_side
                    : side;
        if (owner == side)
            eligible.push_back(i);
    }

    // Fill the wire with a stateless service while the handshakes run
    if (eligible.empty())
        return stateless_frame(port, "stateless udp while flows open");

    Connection &connection = flows[eligible[random_() % eligible.size()]];
    bool client = side == connection.client_side;
    int flags = random_() % 2 ? 0x18 : 0x10;
    const char *label = connection.udp ? "udp" : "tcp data";
    if (connection.step == 0) {
        flags = 0x02;
        label = connection.udp ? "udp open" : "tcp syn";
    } else if (connection.step == 1 && !connection.udp) {
        flags = 0x12;
        label = "tcp syn ack";
    } else if (connection.step == 2 && !connection.udp) {
        flags = 0x10;
        label = "tcp ack";
    }
    if (connection.step < 3)
        connection.step = connection.udp && connection.step == 0 ? 2 : connection.step + 1;
    connection.last_us = now_us;

    const uint32_t *source = client ? connection.client : connection.server;
    const uint32_t *destination = client ? connection.server : connection.client;
    uint16_t source_port = client ? connection.client_port : connection.server_port;
    uint16_t destination_port = client ? connection.server_port : connection.client_port;
    std::vector<uint8_t> l4 = connection.udp ? udp(source_port, destination_port)
                                             : tcp(source_port, destination_port, flags);
    std::vector<uint8_t> id = identity_bytes(serial_[port]);
    l4.insert(l4.end(), id.begin(), id.end());

    Frame frame;
    Shape shape;
    frame.label = label;
    frame.bytes = ethernet(port, shape, 0x0800, ipv4(connection.udp ? 17 : 6, source[0], destination[0], l4, 0, 0,
                                                     false, -1));
    frame.has_flow = true;
    frame.flow_address = connection.flow_address;
    finish(frame, port, 64);
    return frame;
}

// A minimum frame to the stateless UDP service 514, which every port may reach
Frame Generator::stateless_frame(int port, const char *label)
{
    int link = port / 2;
    std::vector<uint8_t> l4 = udp(static_cast<uint16_t>(32768 + random_() % 1000), 514);
    std::vector<uint8_t> id = identity_bytes(serial_[port]);
    l4.insert(l4.end(), id.begin(), id.end());
    uint32_t source = 0x0A000000u | (static_cast<uint32_t>(link) << 16) | 0x0500u | (random_() & 0xFF);
    uint32_t destination = 0x0A000000u | (static_cast<uint32_t>(link) << 16) | 0x0600u | (random_() & 0xFF);
    Frame frame;
    Shape shape;
    frame.label = label;
    frame.bytes = ethernet(port, shape, 0x0800, ipv4(17, source, destination, l4, 0, 0, false, -1));
    finish(frame, port, 64);
    return frame;
}

// One TCP connection per link whose every frame changes or tests its state.
// Each port steps through SYN, SYN and ACK, ACK, FIN and RST at line rate and
// skips a step one time in eight, so the two directions meet in every state.
// Which frame of a pair takes the lock first decides the verdicts, and the
// model follows the design's grant order.
Frame Generator::state_frame(int port, double now_us)
{
    static const int flags[5] = {0x02, 0x12, 0x10, 0x11, 0x14};
    static const char *labels[5] = {"tcp syn", "tcp syn ack", "tcp ack", "tcp fin", "tcp rst"};
    int link = port / 2;
    int side = port % 2;
    Connection &connection = state_flows_[link];

    // Take an entry that no other flow and no entry of the SRAM image holds
    if (state_start_us_[link] < 0) {
        state_start_us_[link] = now_us;
        connection.link = link;
        connection.client_side = 0;
        connection.server_port = 502;
        for (;;) {
            uint32_t host = next_host_++;
            connection.client_port = static_cast<uint16_t>(32768 + random_() % 28000);
            connection.client[0] = 0x0A000000u | (static_cast<uint32_t>(link) << 16) | 0x0100u | (host & 0xFF) |
                                   ((host & 0x7F00) << 9);
            connection.server[0] = 0x0A000000u | (static_cast<uint32_t>(link) << 16) | 0x0200u | ((host * 7) & 0xFF);
            connection.flow_address = flow_address(link, connection.client, connection.server, false, 6,
                                                   connection.client_port, connection.server_port);
            if (images_.flow_entries.count(connection.flow_address) == 0 &&
                std::find(retired_.begin(), retired_.end(), connection.flow_address) == retired_.end())
                break;
        }
    }
    if (now_us < state_start_us_[link] + reopen_us ||
        std::find(retired_.begin(), retired_.end(), connection.flow_address) != retired_.end())
        return stateless_frame(port, "stateless udp while the flow waits");

    int step = (state_steps_[port] + side) % 5;
    state_steps_[port] += random_() % 8 == 0 ? 2 : 1;
    bool client = side == connection.client_side;
    const uint32_t *source = client ? connection.client : connection.server;
    const uint32_t *destination = client ? connection.server : connection.client;
    uint16_t source_port = client ? connection.client_port : connection.server_port;
    uint16_t destination_port = client ? connection.server_port : connection.client_port;
    std::vector<uint8_t> l4 = tcp(source_port, destination_port, flags[step]);
    std::vector<uint8_t> id = identity_bytes(serial_[port]);
    l4.insert(l4.end(), id.begin(), id.end());

    Frame frame;
    Shape shape;
    frame.label = labels[step];
    frame.bytes = ethernet(port, shape, 0x0800, ipv4(6, source[0], destination[0], l4, 0, 0, false, -1));
    frame.has_flow = true;
    frame.connection = true;
    frame.flow_address = connection.flow_address;
    finish(frame, port, 64);
    return frame;
}

// Latency pair of a link
//
// Both ports carry one tagged IPv6 TCP flow to service 502. The high side
// (port 2e + 1) sends a SYN from a source whose host entry matches without
// blocking, the longest path of the program, and opens the flow. The low side
// (port 2e) sends an RST, which clears the entry in three locked passes.

HostEntry Generator::open_pair(int link, int rule)
{
    Connection &connection = pair_flows_[link];
    connection.link = link;
    connection.client_side = 1;
    connection.ipv6 = true;
    connection.vlan = 100;
    connection.server_port = 502;

    // Take addresses that make the client the high side, on free entries
    HostEntry entry;
    for (;;) {
        uint32_t host = next_host_++;
        uint32_t client[4] = {0xFD000000u | static_cast<uint32_t>(link), 0, 0x00070000u, host};
        uint32_t server[4] = {0xFD000000u | static_cast<uint32_t>(link), 0, 0x00080000u, host};
        uint32_t high = address_digest(client, true);
        uint32_t low = address_digest(server, true);
        if (high <= low)
            continue;
        for (int i = 0; i < 4; i++) {
            connection.client[i] = client[i];
            connection.server[i] = server[i];
        }
        connection.client_port = static_cast<uint16_t>(32768 + random_() % 28000);
        connection.flow_address = flow_address(link, connection.client, connection.server, true, 6,
                                               connection.client_port, connection.server_port);
        uint32_t hash = hash_word(high, 255);
        entry.address = static_cast<uint32_t>(link) * 0x20000u + 0x10000u + (hash & 0xFFFF);
        entry.word = (hash & 0xFFFF0000u) | (2u << 12) | (static_cast<uint32_t>(rule) & 0xFFF);
        bool taken = images_.flow_entries.count(connection.flow_address) != 0 ||
                     std::find(retired_.begin(), retired_.end(), connection.flow_address) != retired_.end();
        for (const std::vector<uint32_t> *hosts : {&images_.blocked_hosts[link], &images_.other_hosts[link]})
            for (uint32_t source : *hosts)
                taken |= (hash_word(source, 255) & 0xFFFF) == (hash & 0xFFFF);
        if (!taken)
            return entry;
    }
}

Frame Generator::pair_frame(int port)
{
    const Connection &connection = pair_flows_[port / 2];
    bool client = port % 2 == connection.client_side;
    const uint32_t *source = client ? connection.client : connection.server;
    const uint32_t *destination = client ? connection.server : connection.client;
    uint16_t source_port = client ? connection.client_port : connection.server_port;
    uint16_t destination_port = client ? connection.server_port : connection.client_port;

    Shape shape;
    shape.tags = 1;
    shape.vlan = connection.vlan;
    Frame frame;
    frame.label = client ? "pair syn" : "pair rst";
    frame.bytes = ethernet(port, shape, 0x86DD,
                           ipv6(6, source, destination, tcp(source_port, destination_port, client ? 0x02 : 0x14), -1));
    frame.has_flow = true;
    frame.connection = true;
    frame.flow_address = connection.flow_address;
    finish(frame, port, 82);
    return frame;
}

// Frames of the flows preloaded in the SRAM image

Frame Generator::preloaded_flow_frame(int port)
{
    int link = port / 2;
    const Images::Flow &flow = images_.flows[link][random_() % images_.flows[link].size()];
    bool from_low = random_() % 2 == 0;
    uint32_t source = from_low ? flow.low : flow.high;
    uint32_t destination = from_low ? flow.high : flow.low;
    uint16_t source_port = static_cast<uint16_t>(from_low ? flow.ports >> 16 : flow.ports & 0xFFFF);
    uint16_t destination_port = static_cast<uint16_t>(from_low ? flow.ports & 0xFFFF : flow.ports >> 16);

    std::vector<uint8_t> l4 = flow.proto == 17 ? udp(source_port, destination_port)
                                               : tcp(source_port, destination_port, 0x10);
    std::vector<uint8_t> id = identity_bytes(serial_[port]);
    l4.insert(l4.end(), id.begin(), id.end());

    uint32_t address = flow_address(link, &source, &destination, false, flow.proto, source_port,
                                     destination_port);
    if (std::find(retired_.begin(), retired_.end(), address) != retired_.end())
        return plain_frame(port, 0);

    Frame frame;
    Shape shape;
    frame.label = "preloaded flow";
    frame.bytes = ethernet(port, shape, 0x0800, ipv4(flow.proto, source, destination, l4, 0, 0, false, -1));
    frame.has_flow = true;
    frame.flow_address = address;
    finish(frame, port, frame_length(port, static_cast<int>(frame.bytes.size())));
    return frame;
}

// Opening frames from the hosts of the SRAM image

Frame Generator::host_frame(int port)
{
    int link = port / 2;
    const std::vector<uint32_t> &blocked = images_.blocked_hosts[link];
    const std::vector<uint32_t> &other = images_.other_hosts[link];
    bool use_blocked = !blocked.empty() && (other.empty() || random_() % 3 != 0);
    if (blocked.empty() && other.empty())
        return plain_frame(port, 0);
    uint32_t source = use_blocked ? blocked[random_() % blocked.size()] : other[random_() % other.size()];
    uint32_t destination = 0x0A000000u | (static_cast<uint32_t>(link) << 16) | 0x0300u | (random_() & 0xFF);
    bool is_udp = random_() % 2 == 0;
    uint16_t source_port = static_cast<uint16_t>(32768 + random_() % 28000);
    uint16_t destination_port = static_cast<uint16_t>(pick_key(is_udp ? 3 : 2, true));

    uint32_t address = flow_address(link, &source, &destination, false, is_udp ? 17 : 6, source_port,
                                     destination_port);
    if (std::find(retired_.begin(), retired_.end(), address) != retired_.end())
        return plain_frame(port, 0);

    std::vector<uint8_t> l4 = is_udp ? udp(source_port, destination_port)
                                     : tcp(source_port, destination_port, 0x02);
    std::vector<uint8_t> id = identity_bytes(serial_[port]);
    l4.insert(l4.end(), id.begin(), id.end());

    Frame frame;
    Shape shape;
    frame.label = use_blocked ? "blocked host" : "listed host";
    frame.bytes = ethernet(port, shape, 0x0800, ipv4(is_udp ? 17 : 6, source, destination, l4, 0, 0, false, -1));
    frame.has_flow = true;
    frame.flow_address = address;
    finish(frame, port, frame_length(port, static_cast<int>(frame.bytes.size())));
    return frame;
}

// Frames that take no flow lock

Frame Generator::plain_frame(int port, int choice)
{
    int link = port / 2;
    Frame frame;
    Shape shape;
    std::vector<uint8_t> id = identity_bytes(serial_[port]);
    uint32_t source = 0x0A000000u | (static_cast<uint32_t>(link) << 16) | 0x0500u | (random_() & 0xFF);
    uint32_t destination = 0x0A000000u | (static_cast<uint32_t>(link) << 16) | 0x0600u | (random_() & 0xFF);
    uint32_t source6[4] = {0xFD000000u | static_cast<uint32_t>(link), 0, 5, static_cast<uint32_t>(random_())};
    uint32_t destination6[4] = {0xFD000000u | static_cast<uint32_t>(link), 0, 6, static_cast<uint32_t>(random_())};
    const Mix &mix = mixes_[port];

    // Tag some of the frames, mostly with an admitted VLAN
    if (!mix.minimum_only && random_() % 6 == 0) {
        shape.tags = random_() % 4 == 0 ? 2 : 1;
        shape.vlan = pick_vlan(port, false);
    }

    std::vector<uint8_t> payload;
    int ethertype = 0x0800;
    switch (choice) {
    case 0: {
        frame.label = "arp";
        ethertype = 0x0806;
        payload = {0, 1, 8, 0, 6, 4, 0, 1};
        payload.resize(28, 0x11);
        break;
    }
    case 1: {
        frame.label = "ethertype";
        ethertype = pick_key(1, false) & 0xFFFF;
        if (ethertype == 0x0800 || ethertype == 0x86DD || ethertype == 0x0806 || ethertype == 0x8100 ||
            ethertype == 0x88A8)
            ethertype = 0x9000;
        payload.assign(8, 0x22);
        break;
    }
    case 2: {
        bool v6 = !mix.minimum_only && random_() % 3 == 0;
        int type = pick_key(v6 ? 5 : 4, false);
        std::vector<uint8_t> l4 = {static_cast<uint8_t>(type), 0, 0, 0, 0, 1, 0, 1};
        l4.insert(l4.end(), id.begin(), id.end());
        frame.label = v6 ? "icmpv6" : "icmp";
        if (v6) {
            ethertype = 0x86DD;
            payload = ipv6(58, source6, destination6, l4, -1);
        } else {
            payload = ipv4(1, source, destination, l4, 0, 0, false, -1);
        }
        id.clear();
        break;
    }
    case 3: {
        frame.label = "ipv4 fragment";
        std::vector<uint8_t> l4 = udp(1000, 53);
        l4.insert(l4.end(), id.begin(), id.end());
        payload = ipv4(17, source, destination, l4, 0, random_() % 2 ? 0x2000 : 0x0010, false, -1);
        id.clear();
        break;
    }
    case 4: {
        std::vector<uint8_t> l4 = tcp(1000, 502, 0x02);
        l4.insert(l4.end(), id.begin(), id.end());
        bool checksum = random_() % 3 != 0;
        frame.label = checksum ? "ipv4 bad checksum" : "ipv4 bad length";
        payload = ipv4(6, source, destination, l4, 0, 0, checksum, checksum ? -1 : 1400);
        id.clear();
        break;
    }
    case 5: {
        frame.label = "ipv4 other protocol";
        std::vector<uint8_t> l4(8, 0x33);
        l4.insert(l4.end(), id.begin(), id.end());
        payload = ipv4(random_() % 2 ? 47 : 2, source, destination, l4, 0, 0, false, -1);
        id.clear();
        break;
    }
    case 6: {
        frame.label = "ipv6 extension header";
        std::vector<uint8_t> extension = {6, 0, 1, 4, 0, 0, 0, 0};
        std::vector<uint8_t> l4 = tcp(1000, 502, 0x02);
        extension.insert(extension.end(), l4.begin(), l4.end());
        extension.insert(extension.end(), id.begin(), id.end());
        ethertype = 0x86DD;
        payload = ipv6(0, source6, destination6, extension, -1);
        id.clear();
        break;
    }
    case 7: {
        frame.label = "ipv6 fragment";
        std::vector<uint8_t> extension = {17, 0, 0, 1, 0, 0, 0, 7};
        std::vector<uint8_t> l4 = udp(1000, 53);
        extension.insert(extension.end(), l4.begin(), l4.end());
        extension.insert(extension.end(), id.begin(), id.end());
        ethertype = 0x86DD;
        payload = ipv6(44, source6, destination6, extension, -1);
        id.clear();
        break;
    }
    case 8: {
        frame.label = "three tags";
        shape.tags = 3;
        shape.vlan = pick_vlan(port, true);
        std::vector<uint8_t> l4 = udp(1000, 53);
        l4.insert(l4.end(), id.begin(), id.end());
        payload = ipv4(17, source, destination, l4, 0, 0, false, -1);
        id.clear();
        break;
    }
    case 9: {
        bool v6 = !mix.minimum_only && random_() % 3 == 0;
        int proto = random_() % 3;
        std::vector<uint8_t> l4;
        int short_length = proto == 0 ? 12 : proto == 1 ? 6 : 2;
        if (proto == 0)
            l4 = tcp(1000, 502, 0x02);
        else
            l4 = udp(1000, 53);
        l4.resize(static_cast<size_t>(std::max(short_length, 8)), 0);
        frame.label = "short l4";
        int number = proto == 0 ? 6 : proto == 1 ? 17 : (v6 ? 58 : 1);
        if (v6) {
            ethertype = 0x86DD;
            payload = ipv6(number, source6, destination6, l4, short_length);
        } else {
            payload = ipv4(number, source, destination, l4, 0, 0, false, 20 + short_length);
        }
        break;
    }
    case 10: {
        frame.label = "stateless tcp";
        int service = 443;
        for (const RuleEntry &entry : images_.tables[2])
            if (entry.stateless && random_() % 2)
                service = entry.key;
        std::vector<uint8_t> l4 = tcp(static_cast<uint16_t>(32768 + random_() % 1000),
                                      static_cast<uint16_t>(service), 0x18);
        l4.insert(l4.end(), id.begin(), id.end());
        payload = ipv4(6, source, destination, l4, 0, 0, false, -1);
        id.clear();
        break;
    }
    default: {
        frame.label = "stateless udp";
        int service = 123;
        for (const RuleEntry &entry : images_.tables[3])
            if (entry.stateless && random_() % 2)
                service = entry.key;
        std::vector<uint8_t> l4 = udp(static_cast<uint16_t>(32768 + random_() % 1000),
                                      static_cast<uint16_t>(service));
        l4.insert(l4.end(), id.begin(), id.end());
        payload = ipv4(17, source, destination, l4, 0, 0, false, -1);
        id.clear();
        break;
    }
    }
    if (mix.minimum_only)
        shape.tags = 0;
    payload.insert(payload.end(), id.begin(), id.end());
    frame.bytes = ethernet(port, shape, ethertype, payload);
    finish(frame, port, frame_length(port, static_cast<int>(frame.bytes.size())));
    return frame;
}

// Frames that the MAC must refuse

Frame Generator::bad_frame(int port, int choice)
{
    Frame frame = plain_frame(port, 0);
    switch (choice) {
    case 0:
        frame.kind = Kind::bad_fcs;
        frame.label = "bad fcs";
        frame.bytes[frame.bytes.size() - 1 - random_() % 4] ^= static_cast<uint8_t>(1u << (random_() % 8));
        break;
    case 1: {
        frame.kind = Kind::runt;
        frame.label = "runt";
        int length = 20 + static_cast<int>(random_() % 44);
        frame.bytes.resize(static_cast<size_t>(length - 4));
        finish(frame, port, length);
        break;
    }
    case 2: {
        frame.kind = Kind::oversize;
        frame.label = "oversize";
        int length = 1527 + static_cast<int>(random_() % 80);
        frame.bytes.resize(static_cast<size_t>(length - 4), 0x44);
        finish(frame, port, length);
        break;
    }
    default:
        frame.kind = Kind::receive_error;
        frame.label = "receive error";
        frame.error_byte = 14 + static_cast<int>(random_() % (frame.bytes.size() - 18));
        break;
    }
    return frame;
}

}
