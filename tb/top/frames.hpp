// Frame generator of the top-level testbench
#ifndef TB_FRAMES_HPP
#define TB_FRAMES_HPP

#include <cstddef>
#include <cstdint>
#include <random>
#include <string>
#include <unordered_set>
#include <vector>

namespace tb {

uint32_t crc32c_word(uint32_t state, uint32_t word);
uint32_t hash_word(uint32_t state, uint32_t word);
bool hash_preimage(uint32_t target, uint32_t &value);
void set_hash_key(const uint32_t *key);
const uint32_t *current_hash_key();
uint32_t ethernet_crc(const uint8_t *data, size_t length);

// MAC frame status at the core side of the MAC
enum Status { status_good = 0, status_fcs_error = 1, status_runt = 2, status_oversize = 3,
              status_phy_error = 4, status_aborted = 5 };

const char *status_name(int status);

enum class Kind { good, bad_fcs, runt, oversize, receive_error };

struct Frame {
    uint64_t identity = 0;
    int port = 0;
    Kind kind = Kind::good;
    std::vector<uint8_t> bytes;
    int error_byte = -1;
    const char *label = "";
    bool has_flow = false;
    bool connection = false;
    uint32_t flow_address = 0;

    int expected_status() const;
};

bool flow_entry(const std::vector<uint8_t> &bytes, int port, uint32_t &address);
std::string identity_name(uint64_t identity);
uint64_t identity_of(const uint8_t *bytes, size_t length);

struct RuleEntry {
    int key;
    int port_mask;
    bool stateless;
    int rule;
};

struct Images {
    std::vector<RuleEntry> tables[6];
    std::vector<uint32_t> blocked_hosts[4];
    std::vector<uint32_t> other_hosts[4];
    struct Flow {
        uint32_t low, high, ports;
        int proto;
    };
    std::vector<Flow> flows[4];
    std::unordered_set<uint32_t> flow_entries;

    bool load(const std::string &rules, const std::string &sram, std::string &error);
};

// Offered traffic of one port
struct Mix {
    std::string name = "mixed";
    int load = 90;
    bool minimum_only = false;
    bool single_flow = false;
    bool arp_flood = false;
    bool forward_flows = false;
    bool flow_states = false;
    bool latency_pair = false;
};

// Host-table word that the latency pair of a link needs
struct HostEntry {
    uint32_t address = 0;
    uint32_t word = 0;
};

class Generator {
public:
    Generator(const Images &images, uint32_t seed);

    void set_mix(int port, const Mix &mix);
    const Mix &mix(int port) const { return mixes_[port]; }
    Frame next(int port, double now_us);
    int gap_bytes(int port, size_t frame_length);
    void retire_flow(uint32_t address);
    HostEntry open_pair(int link, int rule);

private:
    struct Connection {
        int link = 0;
        int client_side = 0;
        int fin_side = 0;
        bool ipv6 = false;
        bool udp = false;
        uint32_t client[4] = {0, 0, 0, 0};
        uint32_t server[4] = {0, 0, 0, 0};
        uint16_t client_port = 0;
        uint16_t server_port = 0;
        int vlan = -1;
        int step = 0;
        int data_steps = 0;
        bool ending_with_reset = false;
        double last_us = -1e9;
        bool closed = false;
        uint32_t flow_address = 0;
    };

    struct Shape {
        int tags = 0;
        int vlan = 0;
        bool ipv6 = false;
        int options = 0;
        int length = 0;
    };

    int pick(const std::vector<int> &weights);
    int frame_length(int port, int content);
    int pick_vlan(int port, bool allowed_only);
    int pick_key(int table, bool hits_only);
    uint32_t flow_address(int link, const uint32_t *source, const uint32_t *destination, bool ipv6,
                          int proto, uint16_t source_port, uint16_t destination_port) const;

    std::vector<uint8_t> ethernet(int port, const Shape &shape, int ethertype,
                                  const std::vector<uint8_t> &payload);
    std::vector<uint8_t> ipv4(int proto, uint32_t source, uint32_t destination,
                              const std::vector<uint8_t> &l4, int options, int fragment,
                              bool bad_checksum, int total_override);
    std::vector<uint8_t> ipv6(int next, const uint32_t *source, const uint32_t *destination,
                              const std::vector<uint8_t> &payload, int payload_override);
    std::vector<uint8_t> tcp(uint16_t source, uint16_t destination, int flags);
    std::vector<uint8_t> udp(uint16_t source, uint16_t destination);

    Frame connection_frame(int port, double now_us, bool allow_new);
    Frame preloaded_flow_frame(int port);
    Frame host_frame(int port);
    Frame plain_frame(int port, int choice);
    Frame bad_frame(int port, int choice);
    Frame forward_frame(int port, double now_us);
    void open_forward_flows(int link);
    Frame stateless_frame(int port, const char *label);
    Frame state_frame(int port, double now_us);
    Frame pair_frame(int port);
    void finish(Frame &frame, int port, int length);

    const Images &images_;
    std::mt19937 random_;
    Mix mixes_[8];
    uint32_t serial_[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    std::vector<Connection> connections_;
    std::vector<uint32_t> retired_;
    std::vector<Connection> forward_flows_[4];
    double forward_start_us_[4] = {0, 0, 0, 0};
    double single_start_us_[4] = {-1, -1, -1, -1};
    Connection state_flows_[4];
    double state_start_us_[4] = {-1, -1, -1, -1};
    int state_steps_[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    Connection pair_flows_[4];
    uint32_t next_host_ = 1;
};

}

#endif
