// Scoreboard of the gate-level testbench
#include "frames.hpp"
#include "kenema_model_c.h"

#include <algorithm>
#include <chrono>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <string>
#include <vector>

using namespace tb;

namespace {

constexpr uint64_t ns = 1000;
constexpr uint64_t latency_bound_ps = 4000 * ns;
constexpr int forward = 0;

// MAC counter order of the register map
const char *counter_names[] = {"rx_good_frames", "rx_good_bytes", "rx_fcs_errors", "rx_runts", "rx_oversize",
                               "rx_phy_errors", "rx_aborted", "rx_fifo_drops", "tx_frames", "tx_bytes"};
constexpr int counter_count = 10;

// Rules that the default rule set and the program can give
const int rule_numbers[] = {1,  2,  3,  4,  5,  6,  7,  8,  9,  10, 11, 12, 13, 14, 16, 17, 18, 20,
                            21, 22, 30, 31, 32, 33, 34, 40, 41, 42, 43, 44, 50, 51, 52, 53, 54, 55,
                            60, 61, 62, 63};

struct Expected {
    Frame frame;
    uint64_t end_ps = 0;
    int code = -1;
    int rule = -1;
    uint64_t busy_mark_ps = 0;
    bool busy_marked = false;
};

struct Port {
    // receive driver
    Frame frame;
    bool in_frame = false;
    int preamble = 0;
    size_t index = 0;
    int gap_left = 12;
    uint64_t start_ps = 0;
    double offset_ppm = 0;

    // frames that the model forwards or drops, in arrival order
    std::deque<Expected> pending;
    size_t busy_cursor = 0;

    // transmit monitor
    bool tx_active = false;
    bool tx_fresh = true;
    bool tx_error = false;
    std::vector<uint8_t> tx_bytes;
    uint64_t tx_start_ps = 0, tx_last_ps = 0, tx_end_ps = 0;
    int tx_idle = 0;

    // busy time of the transmit pins, through the last frame end and at the current frame start
    bool tx_ended = false;
    uint64_t busy_ps = 0, busy_start_ps = 0;

    uint64_t counters[counter_count] = {};
    uint64_t sent = 0, carried = 0, dropped = 0;
};

struct HostAccess {
    bool write = false;
    uint32_t address = 0;
    uint32_t data = 0;
    int counter = -1;
    int port = -1;
    int field = -1;
};

struct Bench {
    void *model = nullptr;
    std::unique_ptr<Images> images;
    std::unique_ptr<Generator> generator;
    Port ports[8];
    std::vector<uint64_t> sram = std::vector<uint64_t>(1u << 19, 0);
    bool sending = false;
    bool ready = false;
    uint64_t passed = 0, failed = 0;
    int printed = 0;
    uint64_t sent = 0, forwarded = 0, dropped = 0, refused = 0;
    uint64_t latency_max = 0, gaps = 0, short_gaps = 0;
    int gap_min = 1000;
    std::string latency_where;
    uint64_t sram_reads = 0, sram_writes = 0, early_writes = 0;
    std::deque<HostAccess> host_queue;
    HostAccess host_current;
    uint32_t counter_low = 0;
    uint64_t counters_read = 0, counters_nonzero = 0;
    std::chrono::steady_clock::time_point wall_start;
};

Bench bench;

double us(uint64_t ps)
{
    return static_cast<double>(ps) / 1e6;
}

void report(uint64_t now_ps, const char *format, ...)
{
    bench.failed++;
    if (bench.printed++ >= 40)
        return;
    char text[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("gate_tb: ERROR at %.3f us: %s\n", us(now_ps), text);
    std::fflush(stdout);
}

void check(bool ok, uint64_t now_ps, const char *format, ...)
{
    if (ok) {
        bench.passed++;
        return;
    }
    char text[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    report(now_ps, "%s", text);
}

uint64_t parity_of(uint32_t data)
{
    uint64_t bits = 0;
    for (int lane = 0; lane < 4; lane++)
        bits |= uint64_t(__builtin_parity((data >> (8 * lane)) & 0xFF)) << lane;
    return bits << 32;
}

// Classify a frame whose last byte has left the driver
void frame_done(int port, uint64_t now_ps)
{
    Port &state = bench.ports[port];
    Frame &frame = state.frame;
    int status = frame.expected_status();
    state.sent++;
    if (status != status_good) {
        state.counters[status + 1]++;
        bench.refused++;
        return;
    }
    state.counters[0]++;
    state.counters[1] += frame.bytes.size();

    Expected expected;
    expected.end_ps = now_ps;
    int frame_class = 0;
    expected.code = kenema_model_classify(bench.model, port, frame.bytes.data(), static_cast<int>(frame.bytes.size()),
                                          static_cast<unsigned>(now_ps / (8 * ns)), &expected.rule, &frame_class);
    if (expected.code < 0)
        report(now_ps, "the reference model refused %s", identity_name(frame.identity).c_str());
    expected.frame = std::move(frame);
    state.pending.push_back(std::move(expected));
}

// A frame keeps the transmit pins busy from its first preamble byte to its
// end, and then for a 12-byte gap unless the next frame starts sooner. The
// moment must not lie before the last start or end of a frame on the pins.
constexpr uint64_t busy_gap_ps = 96 * ns;

uint64_t busy_at(const Port &state, uint64_t at_ps)
{
    if (state.tx_active)
        return state.busy_start_ps + (at_ps > state.tx_start_ps ? at_ps - state.tx_start_ps : 0);
    if (!state.tx_ended || at_ps <= state.tx_end_ps)
        return state.busy_ps;
    return state.busy_ps + std::min(at_ps - state.tx_end_ps, busy_gap_ps);
}

// A frame seen at the transmit pins of a port, which carries its partner's frames
void frame_sent(int port, uint64_t now_ps)
{
    Port &state = bench.ports[port];
    Port &source = bench.ports[port ^ 1];
    bool fresh = state.tx_fresh;
    state.tx_fresh = false;

    std::vector<uint8_t> &bytes = state.tx_bytes;
    size_t sfd = 0;
    while (sfd < bytes.size() && sfd < 8 && bytes[sfd] == 0x55)
        sfd++;
    check(sfd == 7 && bytes.size() > 7 && bytes[7] == 0xD5, now_ps, "port %d sends %zu preamble bytes before the SFD",
          port, sfd);
    if (sfd < bytes.size() && bytes[sfd] == 0xD5)
        sfd++;
    std::vector<uint8_t> frame(bytes.begin() + static_cast<long>(std::min(sfd, bytes.size())), bytes.end());
    if (state.tx_error)
        report(now_ps, "port %d asserts TX_ER", port);
    if (!fresh) {
        bench.gaps++;
        bench.gap_min = std::min(bench.gap_min, state.tx_idle);
        bench.short_gaps += state.tx_idle < 12;
        if (state.tx_idle < 8)
            report(now_ps, "port %d leaves a gap of %d bytes", port, state.tx_idle);
    }
    state.counters[8]++;
    state.counters[9] += frame.size();

    // Every frame before this one from the partner must have been dropped by the model
    uint64_t identity = identity_of(frame.data(), frame.size());
    auto found = std::find_if(source.pending.begin(), source.pending.end(),
                              [&](const Expected &entry) { return entry.frame.identity == identity; });
    if (!identity || found == source.pending.end()) {
        report(now_ps, "port %d sends a frame that is not pending from port %d (identity %s, %zu bytes)", port,
               port ^ 1, identity ? identity_name(identity).c_str() : "none", frame.size());
        return;
    }
    for (auto earlier = source.pending.begin(); earlier != found; ++earlier) {
        if (earlier->code == forward)
            report(now_ps, "%s (%s) forwarded by the model, overtaken by %s and never sent",
                   identity_name(earlier->frame.identity).c_str(), earlier->frame.label,
                   identity_name(identity).c_str());
        else
            bench.passed++;
    }
    const Expected &entry = *found;
    if (entry.code != forward)
        report(now_ps, "%s (%s) sent, the model drops it with rule %d", identity_name(identity).c_str(),
               entry.frame.label, entry.rule);
    else
        check(frame == entry.frame.bytes, now_ps, "%s sent on port %d with different contents",
              identity_name(identity).c_str(), port);

    // Latency, leaving out the time the pins spent on earlier frames and their gaps
    uint64_t raw = state.tx_start_ps > entry.end_ps ? state.tx_start_ps - entry.end_ps : 0;
    if (!entry.busy_marked)
        report(now_ps, "%s sent with no busy time taken at its last byte", identity_name(identity).c_str());
    uint64_t busy = state.busy_start_ps - std::min(entry.busy_mark_ps, state.busy_start_ps);
    uint64_t latency = raw > busy ? raw - busy : 0;
    if (latency > bench.latency_max) {
        char where[160];
        std::snprintf(where, sizeof where, "%s (%s, %zu bytes) leaving port %d at %.3f us",
                      identity_name(identity).c_str(), entry.frame.label, entry.frame.bytes.size(), port,
                      us(state.tx_start_ps));
        bench.latency_where = where;
        bench.latency_max = latency;
    }
    check(latency < latency_bound_ps, now_ps, "%s latency %.3f us", identity_name(identity).c_str(), us(latency));
    bench.forwarded++;
    source.carried++;
    size_t removed = static_cast<size_t>(found - source.pending.begin()) + 1;
    source.busy_cursor -= std::min(source.busy_cursor, removed);
    source.pending.erase(source.pending.begin(), found + 1);
}

void unused(const char *name)
{
    report(0, "%s called, which the gate-level testbench does not provide", name);
}

void queue_read(uint32_t address, int counter = -1, int port = -1, int field = -1)
{
    HostAccess access;
    access.address = address;
    access.counter = counter;
    access.port = port;
    access.field = field;
    bench.host_queue.push_back(access);
}

void queue_write(uint32_t address, uint32_t data)
{
    HostAccess access;
    access.write = true;
    access.address = address;
    access.data = data;
    bench.host_queue.push_back(access);
}

}

extern "C" {

int gate_open(const char *rules, const char *sram_image, int seed, int load)
{
    bench.wall_start = std::chrono::steady_clock::now();
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    bench.images = std::make_unique<Images>();
    std::string error;
    if (!bench.images->load(rules, sram_image, error)) {
        std::printf("gate_tb: %s\n", error.c_str());
        return 1;
    }
    bench.model = kenema_model_open(rules, sram_image);
    if (!bench.model) {
        std::printf("gate_tb: the reference model cannot load %s and %s\n", rules, sram_image);
        return 1;
    }
    for (int index = 0; index < 128; index++)
        kenema_model_set_hash_key(bench.model, index, current_hash_key()[index]);

    // Every ARP frame passes policer 0, because the testbench cannot see the
    // arrival stamps that decide a frame near the edge of its credit
    kenema_model_set_policer(bench.model, 0, 10, 0x7FFFFFFFu, 0x7FFFFFFFu, 0);
    queue_write(0x6001, 0x7FFFFFFFu);
    queue_write(0x6002, 0x7FFFFFFFu);
    queue_read(0x6001, -1, -1, 1);
    queue_read(0x6002, -1, -1, 2);

    bench.generator = std::make_unique<Generator>(*bench.images, static_cast<uint32_t>(seed));
    for (int port = 0; port < 8; port++) {
        Mix mix;
        mix.load = load;
        bench.generator->set_mix(port, mix);
        bench.ports[port].offset_ppm = (port % 2 ? -1 : 1) * 25.0 * (1 + port / 2);
        bench.ports[port].gap_left = 12 + 7 * port;
    }
    std::printf("gate_tb: rules %s, SRAM %s, seed %d, mixed traffic at %d %% load on every port\n", rules,
                sram_image, seed, load);
    return 0;
}

// The SRAM has been cleared by the design, so load the image the model starts from
void gate_ready(long long now_ps)
{
    for (uint32_t address = 0; address < (1u << 19); address++) {
        uint32_t data = kenema_model_sram_word(bench.model, address);
        bench.sram[address] = parity_of(data) | data;
    }
    bench.ready = true;
    std::printf("gate_tb: %.3f us: SRAM clear done after %llu writes, image loaded\n", us(static_cast<uint64_t>(now_ps)),
                static_cast<unsigned long long>(bench.early_writes));
    check(bench.early_writes == (1u << 19), static_cast<uint64_t>(now_ps),
          "the SRAM clear after power-up wrote %llu words, expected every one of 524288",
          static_cast<unsigned long long>(bench.early_writes));
}

void gate_sending(int on, long long now_ps)
{
    bench.sending = on != 0;
    std::printf("gate_tb: %.3f us: traffic %s\n", us(static_cast<uint64_t>(now_ps)), on ? "starts" : "stops");
}

// Read back every counter of the rules the program can give, and the MAC counters
void gate_queue_counters()
{
    for (int rule : rule_numbers)
        for (int half = 0; half < 2; half++) {
            int index = 2 * rule + half;
            queue_read(0x4000 + 2 * static_cast<uint32_t>(index), index);
            queue_read(0x4001 + 2 * static_cast<uint32_t>(index), index);
        }
    for (int port = 0; port < 8; port++)
        for (int field = 0; field < counter_count; field++)
            queue_read(0x0100 + 16 * static_cast<uint32_t>(port) + static_cast<uint32_t>(field), -1, port, field);
}

int gate_host_next(int *write, int *address, int *data)
{
    if (bench.host_queue.empty())
        return 0;
    bench.host_current = bench.host_queue.front();
    bench.host_queue.pop_front();
    *write = bench.host_current.write;
    *address = static_cast<int>(bench.host_current.address);
    *data = static_cast<int>(bench.host_current.data);
    return 1;
}

void gate_host_done(int status, int value, int unknown, long long now_ps)
{
    uint64_t now = static_cast<uint64_t>(now_ps);
    const HostAccess &access = bench.host_current;
    uint32_t word = static_cast<uint32_t>(value);
    check(!unknown, now, "host access of %04x: spi_miso undefined", access.address);
    if (access.write) {
        bench.passed++;
        return;
    }
    check(status == 0, now, "host read of %04x returns status %02x", access.address, status);
    if (access.field >= 0 && access.port < 0) {
        check(word == 0x7FFFFFFFu, now, "policer 0 field %d reads %08x after the write", access.field, word);
        return;
    }
    if (access.counter >= 0 && (access.address & 1) == 0) {
        bench.counter_low = word;
        return;
    }
    if (access.counter >= 0) {
        uint64_t read = (static_cast<uint64_t>(word) << 32) | bench.counter_low;
        uint64_t expected = kenema_model_counter(bench.model, access.counter);
        bench.counters_read++;
        bench.counters_nonzero += read != 0;
        check(read == expected, now, "rule counter %d (rule %d %s) reads %llu, the model gives %llu", access.counter,
              access.counter / 2, access.counter % 2 ? "bytes" : "packets", static_cast<unsigned long long>(read),
              static_cast<unsigned long long>(expected));
        return;
    }
    if (access.port >= 0) {
        uint64_t expected = bench.ports[access.port].counters[access.field] & 0xFFFFFFFFu;
        check(word == expected, now, "port %d %s reads %u, expected %llu", access.port, counter_names[access.field],
              word, static_cast<unsigned long long>(expected));
    }
}

int tb_rx_byte(int port, long long now_ps, double *half_ns)
{
    uint64_t now = static_cast<uint64_t>(now_ps);
    Port &state = bench.ports[port];
    *half_ns = 4.0 / (1.0 + state.offset_ppm * 1e-6);
    if (!state.in_frame) {
        if (state.gap_left > 0) {
            state.gap_left--;
            return 0;
        }
        if (!bench.sending)
            return 0;
        state.frame = bench.generator->next(port, us(now));
        state.in_frame = true;
        state.preamble = 0;
        state.index = 0;
        state.start_ps = now;
        bench.sent++;
    }
    if (state.preamble < 8)
        return 0x100 | (state.preamble++ < 7 ? 0x55 : 0xD5);
    int code = 0x100 | state.frame.bytes[state.index];
    if (static_cast<int>(state.index) == state.frame.error_byte)
        code |= 0x200;
    if (++state.index == state.frame.bytes.size()) {
        state.in_frame = false;
        state.gap_left = bench.generator->gap_bytes(port, state.frame.bytes.size());
        frame_done(port, now + 8 * ns);
    }
    return code;
}

int tb_rx_stopped(int)
{
    return 0;
}

void tb_tx_byte(int port, int value, int enable_rise, int enable_fall, long long rise_ps)
{
    uint64_t now = static_cast<uint64_t>(rise_ps);
    Port &state = bench.ports[port];
    if (!bench.ready) {
        state.tx_active = false;
        state.tx_fresh = true;
        if (enable_rise || enable_fall)
            report(now, "port %d transmits before any traffic", port);
        return;
    }
    if (enable_rise != enable_fall)
        state.tx_error = true;

    // Take the busy time at the last byte of each frame that has ended on the partner port
    Port &source = bench.ports[port ^ 1];
    for (; source.busy_cursor < source.pending.size(); source.busy_cursor++) {
        Expected &entry = source.pending[source.busy_cursor];
        if (entry.end_ps > now)
            break;
        entry.busy_mark_ps = busy_at(state, entry.end_ps);
        entry.busy_marked = true;
    }

    if (enable_rise) {
        if (!state.tx_active) {
            state.busy_start_ps = busy_at(state, now);
            state.tx_active = true;
            state.tx_bytes.clear();
            state.tx_start_ps = now;
        }
        state.tx_bytes.push_back(static_cast<uint8_t>(value));
        state.tx_last_ps = now;
        return;
    }
    if (state.tx_active) {
        state.tx_active = false;
        frame_sent(port, now);
        state.tx_end_ps = state.tx_last_ps + 8 * ns;
        state.busy_ps = state.busy_start_ps + (state.tx_end_ps - state.tx_start_ps);
        state.tx_ended = true;
        state.tx_idle = 0;
        state.tx_error = false;
    }
    if (state.tx_idle < 1000000)
        state.tx_idle++;
}

long long tb_sram_read(int address, long long)
{
    bench.sram_reads++;
    return static_cast<long long>(bench.sram[static_cast<uint32_t>(address) & 0x7FFFF]);
}

// Writes before the image is loaded are the design's clear, and must write zero
void tb_sram_write(int address, long long data, int lanes, long long now_ps)
{
    uint64_t &word = bench.sram[static_cast<uint32_t>(address) & 0x7FFFF];
    if (!bench.ready) {
        bench.early_writes++;
        if ((static_cast<uint32_t>(data) != 0 || lanes != 0xF) && bench.early_writes < 1000000)
            report(static_cast<uint64_t>(now_ps), "SRAM clear writes %09llx with lanes %x to %05x",
                   static_cast<unsigned long long>(data), lanes, address);
    } else {
        bench.sram_writes++;
    }
    for (int lane = 0; lane < 4; lane++) {
        if (!(lanes >> lane & 1))
            continue;
        uint64_t mask = (0xFFull << (8 * lane)) | (1ull << (32 + lane));
        word = (word & ~mask) | (static_cast<uint64_t>(data) & mask);
    }
}

void tb_fail(const char *message, long long now_ps)
{
    report(static_cast<uint64_t>(now_ps), "%s", message);
}

void tb_pass()
{
    bench.passed++;
}

// Bridge functions of the top-level package that no module here calls
void tb_absent_policers() { unused("tb_absent_policers"); }
long long tb_arg(int) { unused("tb_arg"); return 0; }
void tb_clock_window(int, int, long long, long long) { unused("tb_clock_window"); }
int tb_command(int*, long long*) { unused("tb_command"); return 0; }
int tb_counter_count() { unused("tb_counter_count"); return 0; }
void tb_counter_memory_done(int, long long) { unused("tb_counter_memory_done"); }
void tb_counter_update(int, int, int, long long, long long) { unused("tb_counter_update"); }
void tb_counter_word(int, int, int, int, int, int, int) { unused("tb_counter_word"); }
void tb_end(int, int, int, int, int, long long) { unused("tb_end"); }
void tb_event(int, int, long long) { unused("tb_event"); }
void tb_finish(long long) { unused("tb_finish"); }
void tb_grant(int, int, int, int, long long) { unused("tb_grant"); }
void tb_hash_key_done(long long) { unused("tb_hash_key_done"); }
void tb_hash_key_word(int, int, int) { unused("tb_hash_key_word"); }
void tb_host_done(int, int, int, long long) { unused("tb_host_done"); }
int tb_host_next(int*, int*, int*, int*, int*) { unused("tb_host_next"); return 0; }
void tb_irq(int, long long) { unused("tb_irq"); }
void tb_mac_counter(int, int, int, long long) { unused("tb_mac_counter"); }
void tb_mac_end(int, int, int, long long) { unused("tb_mac_end"); }
void tb_mac_word(int, int) { unused("tb_mac_word"); }
int tb_open(const char*, const char*, const char*, const char*, int, const char*, const char*) { unused("tb_open"); return 0; }
int tb_osc_percent() { unused("tb_osc_percent"); return 0; }
void tb_police(int, int, int, int, int, int, int, long long) { unused("tb_police"); }
void tb_progress(long long) { unused("tb_progress"); }
int tb_quiet(long long) { unused("tb_quiet"); return 0; }
double tb_ref_ppm() { unused("tb_ref_ppm"); return 0; }
void tb_relay_measured(int, long long, long long, long long) { unused("tb_relay_measured"); }
void tb_relay_pins(int, int, long long) { unused("tb_relay_pins"); }
void tb_reset_edge(int, int, long long) { unused("tb_reset_edge"); }
void tb_reset_request(int, int, long long) { unused("tb_reset_request"); }
void tb_ring_level(int, int, long long) { unused("tb_ring_level"); }
void tb_rx_resume(int, long long) { unused("tb_rx_resume"); }
void tb_spi_start(long long) { unused("tb_spi_start"); }
void tb_swap_program(const char*) { unused("tb_swap_program"); }

int gate_quiet()
{
    for (const Port &state : bench.ports) {
        if (state.in_frame || state.tx_active)
            return 0;
        for (const Expected &entry : state.pending)
            if (entry.code == forward)
                return 0;
    }
    return 1;
}

void gate_progress(long long now_ps)
{
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - bench.wall_start).count();
    std::printf("gate_tb: %.1f us, %llu frames sent, %llu forwarded, %llu errors, %.0f s\n",
                us(static_cast<uint64_t>(now_ps)), static_cast<unsigned long long>(bench.sent),
                static_cast<unsigned long long>(bench.forwarded), static_cast<unsigned long long>(bench.failed), wall);
}

void gate_finish(long long now_ps)
{
    uint64_t now = static_cast<uint64_t>(now_ps);
    bench.printed = 0;

    // Frames the model forwards must all have left
    for (int port = 0; port < 8; port++)
        for (const Expected &entry : bench.ports[port].pending) {
            if (entry.code == forward)
                report(now, "%s (%s) forwarded by the model, never sent", identity_name(entry.frame.identity).c_str(),
                       entry.frame.label);
            else
                bench.passed++;
            bench.ports[port].dropped += entry.code != forward;
        }
    bench.dropped = 0;
    for (const Port &state : bench.ports)
        bench.dropped += state.sent - state.carried;
    check(bench.ready, now, "the SRAM clear never finished");
    check(bench.forwarded > 0, now, "no frame was forwarded");
    check(bench.counters_read > 0, now, "no rule counter was read");

    // SRAM against the model
    int mismatches = 0;
    for (uint32_t address = 0; address < (1u << 19); address++) {
        uint32_t expected = kenema_model_sram_word(bench.model, address);
        uint64_t word = bench.sram[address];
        if (static_cast<uint32_t>(word) != expected || (word >> 32) != (parity_of(expected) >> 32))
            if (mismatches++ < 5)
                report(now, "SRAM word %05x holds %09llx, the model gives %08x", address,
                       static_cast<unsigned long long>(word), expected);
    }
    check(mismatches == 0, now, "%d SRAM words differ from the model", mismatches);

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - bench.wall_start).count();
    std::printf("gate_tb: %llu frames sent, %llu forwarded, %llu not forwarded (%llu refused by the MAC)\n",
                static_cast<unsigned long long>(bench.sent), static_cast<unsigned long long>(bench.forwarded),
                static_cast<unsigned long long>(bench.dropped), static_cast<unsigned long long>(bench.refused));
    std::printf("gate_tb: %llu SRAM reads and %llu writes after the clear, %llu rule counters read (%llu nonzero)\n",
                static_cast<unsigned long long>(bench.sram_reads), static_cast<unsigned long long>(bench.sram_writes),
                static_cast<unsigned long long>(bench.counters_read),
                static_cast<unsigned long long>(bench.counters_nonzero));
    if (!bench.latency_where.empty())
        std::printf("gate_tb: latency maximum %.3f us at %s\n", us(bench.latency_max), bench.latency_where.c_str());
    if (bench.gaps)
        std::printf("gate_tb: transmit gaps %llu, %llu below 12 bytes, shortest %d bytes\n",
                    static_cast<unsigned long long>(bench.gaps), static_cast<unsigned long long>(bench.short_gaps),
                    bench.gap_min);
    for (int port = 0; port < 8; port++)
        std::printf("gate_tb: port %d: %llu frames sent to the design, %llu carried to port %d\n", port,
                    static_cast<unsigned long long>(bench.ports[port].sent),
                    static_cast<unsigned long long>(bench.ports[port].carried), port ^ 1);
    std::printf("gate_tb: %.3f us simulated in %.0f s\n", us(now), wall);
    std::printf("%llu passed, %llu failed\n", static_cast<unsigned long long>(bench.passed),
                static_cast<unsigned long long>(bench.failed));
    std::fflush(stdout);
    kenema_model_close(bench.model);
    std::exit(bench.failed ? 1 : 0);
}

}
