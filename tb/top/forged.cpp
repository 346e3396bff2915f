// Forged flow frames
#include "forged.hpp"
#include "frames.hpp"

#include <algorithm>
#include <array>

namespace tb {

namespace {

constexpr int tcp = 6, udp = 17;
constexpr int syn = 0x02, ack = 0x10;
constexpr int forward = 0, drop = 1;

// Rules of tests/cases/default.rules, UDP 20000 allowed on ports 4 to 7 only
constexpr int modbus = 502, dnp3 = 20000;
constexpr int rule_modbus = 30, rule_dnp3_tcp = 32, rule_dnp3_udp = 44, rule_no_flow = 10;

struct Endpoint {
    bool ipv6;
    std::array<uint32_t, 4> address;
    uint16_t port;
};

void put16(std::vector<uint8_t> &bytes, uint32_t value)
{
    bytes.push_back(static_cast<uint8_t>(value >> 8));
    bytes.push_back(static_cast<uint8_t>(value));
}

void put32(std::vector<uint8_t> &bytes, uint32_t value)
{
    put16(bytes, value >> 16);
    put16(bytes, value & 0xFFFF);
}

// Frame without identity and FCS, which stamp_directed adds when it is sent
std::vector<uint8_t> build(int port, int proto, const Endpoint &source, const Endpoint &destination, int flags)
{
    std::vector<uint8_t> bytes = {0x02, 0xEE, 0x00, 0x00, 0x00, static_cast<uint8_t>(port ^ 1),
                                  0x02, static_cast<uint8_t>(port), 0, 0, 0, 0};
    put16(bytes, source.ipv6 ? 0x86DD : 0x0800);
    const uint32_t l4_length = proto == tcp ? 20 : 8;

    if (source.ipv6) {
        put32(bytes, 0x60000000u);
        put16(bytes, l4_length);
        bytes.push_back(static_cast<uint8_t>(proto));
        bytes.push_back(64);
        for (uint32_t word : source.address)
            put32(bytes, word);
        for (uint32_t word : destination.address)
            put32(bytes, word);
    } else {
        const size_t start = bytes.size();
        bytes.push_back(0x45);
        bytes.push_back(0);
        put16(bytes, 20 + l4_length);
        put16(bytes, 0x4B46);
        put16(bytes, 0x4000);
        bytes.push_back(64);
        bytes.push_back(static_cast<uint8_t>(proto));
        put16(bytes, 0);
        put32(bytes, source.address[0]);
        put32(bytes, destination.address[0]);

        // Fill in the header checksum
        uint32_t sum = 0;
        for (size_t index = start; index < start + 20; index += 2)
            sum += static_cast<uint32_t>(bytes[index] << 8 | bytes[index + 1]);
        while (sum >> 16)
            sum = (sum & 0xFFFF) + (sum >> 16);
        bytes[start + 10] = static_cast<uint8_t>(~sum >> 8);
        bytes[start + 11] = static_cast<uint8_t>(~sum);
    }

    put16(bytes, source.port);
    put16(bytes, destination.port);
    if (proto == tcp) {
        put32(bytes, 0x1000);
        put32(bytes, flags & ack ? 0x2000 : 0);
        bytes.push_back(0x50);
        bytes.push_back(static_cast<uint8_t>(flags));
        put16(bytes, 0x2000);
        put32(bytes, 0);
    } else {
        put16(bytes, 8);
        put16(bytes, 0);
    }
    return bytes;
}

}

void stamp_directed(std::vector<uint8_t> &bytes, int port, uint32_t serial)
{
    bytes[7] = static_cast<uint8_t>(port);
    for (int index = 0; index < 4; index++)
        bytes[8 + index] = static_cast<uint8_t>(serial >> (24 - 8 * index));
    bytes.resize(std::max<size_t>(bytes.size(), 60), 0);
    const uint32_t crc = ethernet_crc(bytes.data(), bytes.size());
    for (int index = 0; index < 4; index++)
        bytes.push_back(static_cast<uint8_t>(crc >> (8 * index)));
}

// Both constructions on one link, each frame with its verdict and the live
// flow entries of the link after it
std::vector<DirectedFrame> forged_flow_frames(int link)
{
    const int inside = 2 * link, outside = 2 * link + 1;
    std::vector<DirectedFrame> frames;
    auto add = [&](int port, const char *label, int proto, const Endpoint &source, const Endpoint &destination,
                   int flags, int code, int rule, int live) {
        DirectedFrame frame;
        frame.port = port;
        frame.label = label;
        frame.bytes = build(port, proto, source, destination, flags);
        frame.code = code;
        frame.rule = rule;
        frame.live = live;
        frames.push_back(frame);
    };

    // IPv6 client, server, and a forger whose address folds like the client's
    const Endpoint client = {true, {0x20010DB8u, 0x00000005u, 0, 0x10}, 40001};
    const Endpoint server = {true, {0x20010DB8u, 0x00000006u, 0, 0x20}, modbus};
    Endpoint forger = client;
    forger.address[0] ^= 0x00A50000u;
    forger.address[1] ^= 0x00A50000u;

    add(inside, "ipv6 syn", tcp, client, server, syn, forward, rule_modbus, 1);
    add(outside, "ipv6 syn ack", tcp, server, client, syn | ack, forward, rule_modbus, 1);
    add(inside, "ipv6 ack", tcp, client, server, ack, forward, rule_modbus, 1);
    add(inside, "forged ipv6 ack", tcp, forger, server, ack, drop, rule_no_flow, 1);
    add(outside, "ack to the forged ipv6 address", tcp, server, forger, ack, drop, rule_no_flow, 1);
    add(inside, "ipv6 ack after the forgery", tcp, client, server, ack, forward, rule_modbus, 1);

    // The forged UDP frame opens a flow of its own rather than matching
    Endpoint client_udp = client, forger_udp = forger, server_udp = server;
    client_udp.port = forger_udp.port = 40002;
    server_udp.port = dnp3;
    add(inside, "ipv6 udp", udp, client_udp, server_udp, 0, forward, rule_dnp3_udp, 2);
    add(inside, "forged ipv6 udp", udp, forger_udp, server_udp, 0, forward, rule_dnp3_udp, 3);

    // IPv4 TCP from low, UDP from low xor 0x17, same high address and port pairs
    const Endpoint low = {false, {0x0A020010u, 0, 0, 0}, 41000};
    const Endpoint high = {false, {0x0A0200C8u, 0, 0, 0}, dnp3};
    Endpoint twin = low;
    twin.address[0] ^= 0x17;
    Endpoint low_second = low, twin_second = twin;
    low_second.port = 41001;
    twin_second.port = 41001;

    add(inside, "tcp syn from low", tcp, low, high, syn, forward, rule_dnp3_tcp, 4);
    add(outside, "tcp syn ack to low", tcp, high, low, syn | ack, forward, rule_dnp3_tcp, 4);
    add(inside, "udp from low xor 0x17 beside tcp", udp, twin, high, 0, forward, rule_dnp3_udp, 5);
    add(inside, "udp from low xor 0x17, second pair", udp, twin_second, high, 0, forward, rule_dnp3_udp, 6);
    add(inside, "tcp syn beside udp from low xor 0x17", tcp, low_second, high, syn, forward, rule_dnp3_tcp, 7);
    add(outside, "tcp syn ack, second pair", tcp, high, low_second, syn | ack, forward, rule_dnp3_tcp, 7);
    add(inside, "tcp ack from low", tcp, low, high, ack, forward, rule_dnp3_tcp, 7);
    add(inside, "udp from low xor 0x17 again", udp, twin, high, 0, forward, rule_dnp3_udp, 7);
    return frames;
}

// One Modbus/TCP connection opened from the low port of a link to the high
// port, then an ACK from the low port that the open entry forwards
std::vector<DirectedFrame> modbus_frames(int link)
{
    const int inside = 2 * link, outside = 2 * link + 1;
    const uint32_t subnet = static_cast<uint32_t>(link) << 16;
    const Endpoint client = {false, {0x0A000010u | subnet, 0, 0, 0}, 42000};
    const Endpoint server = {false, {0x0A0000C8u | subnet, 0, 0, 0}, modbus};

    std::vector<DirectedFrame> frames;
    auto add = [&](int port, const char *label, const Endpoint &source, const Endpoint &destination, int flags) {
        DirectedFrame frame;
        frame.port = port;
        frame.label = label;
        frame.bytes = build(port, tcp, source, destination, flags);
        frame.code = forward;
        frame.rule = rule_modbus;
        frame.live = 1;
        frames.push_back(frame);
    };
    add(inside, "modbus syn", client, server, syn);
    add(outside, "modbus syn ack", server, client, syn | ack);
    add(inside, "modbus ack", client, server, ack);
    return frames;
}

}
