// Scoreboard and DPI bridge of the top-level testbench
#include "forged.hpp"
#include "frames.hpp"
#include "kenema_model_c.h"

#include <algorithm>
#include <array>
#include <chrono>
#include <cctype>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

using namespace tb;

// The model has no call that writes an SRAM word yet. It is declared weak, so
// the host write under a lock is reported as a check that cannot run until then.
extern "C" int kenema_model_set_sram_word(void *m, unsigned address, unsigned data) __attribute__((weak));

namespace {

constexpr uint64_t ns = 1000;
constexpr uint64_t latency_bound_ps = 4000 * ns;
constexpr uint64_t reopen_margin_ps = 2000 * ns;

// Two minimum frames with their descriptors
constexpr uint32_t ring_margin_words = 36;

// A frame stored this close to a bypass switch may be classified or forwarded
// unclassified, because it can wait in the ring for a context across the switch
constexpr uint64_t bypass_margin_before_ps = 20000 * ns;
constexpr uint64_t bypass_margin_after_ps = 2000 * ns;

// The rings drain the backlog of an engine reset of length t within 3.2 t + 1 us
// of its end (Budgets, Latency)
constexpr double recovery_factor = 3.2;
constexpr uint64_t recovery_margin_ps = 1000 * ns;

// Frames stored up to this long after a forced stall ends may still queue behind it
constexpr uint64_t stall_margin_ps = 300000 * ns;

// Longest wait for a relay to fall, twice the longest stall detection at the slowest oscillator
constexpr uint64_t relay_timeout_ps = 3000000 * ns;

// Longest hold of an engine reset past its length while a link still lacks a
// frame waiting for dispatch
constexpr uint64_t backlog_limit_ps = 400000 * ns;

// A frame that has not reached the MAC stream this long after its last byte
// never will, which is twenty times the longest delay that the MAC section gives
constexpr uint64_t mac_stream_delay_ps = 2000 * ns;

// Verdicts between a frame's model call and its counter update, for reads that meet updates
constexpr uint64_t meet_lag = 16;
constexpr int forward = 0, drop = 1, fault = 2;

// Rule of the program that the swap scenarios load, which drops every frame
constexpr int swap_rule = 15;
constexpr int core = 0, engine = 1, sram_domain = 2, host = 3, receive = 4, oscillator = 12;
const char *domain_names[] = {"core", "engine", "sram", "host"};

// MAC counter order of the register map
const char *counter_names[] = {"rx_good_frames", "rx_good_bytes", "rx_fcs_errors", "rx_runts",
                               "rx_oversize", "rx_phy_errors", "rx_aborted", "rx_fifo_drops",
                               "tx_frames", "tx_bytes"};
constexpr int counter_count = 10;

struct Record {
    Frame frame;
    uint64_t start_ps = 0;
    uint64_t end_ps = 0;
    bool cut = false;
    bool store_risk = false;
    bool loss_risk = false;
    bool fault_risk = false;
    bool seen = false;
    bool skipped = false;
    bool stored = false;
    int seq = -1;
    int epoch = 0;
    bool granted = false;
    bool ended = false;
    bool model_called = false;
    bool unsettled = false;
    int model_code = -1;
    int model_rule = -1;
    int rtl_code = -1;
    int rtl_rule = -1;
    uint32_t flow_before = 0;
    uint32_t flow_after = 0;
    bool out = false;
    bool passed_over = false;
    bool failed = false;
    uint64_t latency_ps = 0;
    uint64_t raw_latency_ps = 0;
    uint64_t busy_mark_ps = 0;
    bool busy_marked = false;
    uint64_t busy_verdict_ps = 0;
    bool busy_at_verdict = false;
    bool bypass = false;
    bool bypass_either = false;
    int program = 0;
    bool stall_exempt = false;
    bool taken = false;
    bool verdict_risk = false;
    uint64_t grant_ps = 0;
    uint64_t verdict_ps = 0;
};

struct Port {
    std::deque<Record> records;
    uint32_t front_serial = 1;
    size_t mac_cursor = 0;
    size_t out_cursor = 0;
    size_t busy_cursor = 0;
    Record *by_seq[64] = {};
    Record *old_by_seq[64] = {};
    int next_seq = 0;
    std::vector<uint8_t> mac_bytes;

    // receive driver
    int rx_state = 0;
    Record *rx_frame = nullptr;
    size_t rx_index = 0;
    int rx_gap_left = 12;
    bool stop_requested = false;
    bool stopped = false;
    bool window = false;
    uint64_t window_end_ps = 0;
    uint64_t resumed_ps = 0;
    uint64_t recovered = 0;
    double offset_ppm = 0, swing_ppm = 0, period_us = 50, phase = 0;

    // transmit monitor
    bool tx_active = false;
    std::vector<uint8_t> tx_bytes;
    uint64_t tx_start_ps = 0;
    uint64_t tx_last_ps = 0;
    int tx_idle = 0;
    bool tx_error = false;
    bool tx_fresh = true;
    uint64_t tx_end_ps = 0;

    // busy time of the transmit pins, through the last frame end and at the current frame start
    bool tx_ended = false;
    uint64_t busy_ps = 0;
    uint64_t busy_start_ps = 0;

    // a forced stall of this port's frames, exempt from the latency bound
    bool stall_window = false;
    uint64_t stall_end_ps = 0;

    // expected counters since the last core reset
    uint64_t counters[counter_count] = {};
    uint64_t missing = 0;
};

struct Window {
    uint64_t entered_ps = 0;
    bool requested = false;
    bool in_reset = false;
    bool open = false;
    uint64_t end_ps = 0;
    uint64_t release_ps = 0;
    uint64_t request_end_ps = 0;
    bool used = false;
    bool report_pending = false;
    uint64_t first_sram_ps = 0;
    bool arranged = false;
    uint64_t first_trace_ps = 0;
    uint64_t first_mac_ps = 0;
};

// One host register access, or a step between accesses
enum class Step { access, mark_on, mark_off };
enum class Expect { none, equal, wait, counter_low, counter_high, policer, poll, in_reset, first, meet_low,
                    meet_high, in_progress, discarded, mdio_read };

struct HostOperation {
    Step step = Step::access;
    bool write = false;
    uint32_t address = 0;
    uint32_t data = 0;
    Expect expect = Expect::none;
    uint32_t expected = 0;
    uint32_t mask = 0xFFFFFFFFu;
    int delay_ns = 0;
    int first_cycle = -1;
    int domain = -1;
    int index = 0;
    uint64_t until_ps = 0;
    uint64_t span_ps = 0;
    bool hold_for_backlog = false;
};

struct PoliceOutcome {
    int pass = 0;
    int policer = 0;
    bool used = false;
    bool reset_cut = false;
    uint64_t at_ps = 0;
};

struct Bench {
    void *model = nullptr;
    std::unique_ptr<Images> images;
    std::unique_ptr<Generator> generator;
    Port ports[8];
    std::vector<uint64_t> sram;
    std::unordered_map<uint32_t, std::vector<uint32_t>> unsettled;
    std::unordered_map<uint32_t, std::deque<uint32_t>> pending_writes;
    Window windows[4];
    int epoch = 0;
    bool sending = false;
    bool started = false;
    double ref_ppm = 0;
    std::string title = "top-level test";
    std::string sram_dump;
    FILE *frame_log = nullptr;

    std::vector<std::string> commands;
    size_t command_index = 0;
    long long args[2] = {0, 0};

    uint64_t passed = 0;
    uint64_t failed = 0;
    int printed = 0;
    uint64_t sent = 0, forwarded = 0, dropped = 0, refused = 0, faults = 0, risky = 0, not_compared = 0;
    uint64_t verdicts_taken = 0, verdicts_at_risk = 0, verdicts_lost = 0;
    bool dispatch_probe = true;
    bool backlog[4] = {};
    bool reset_probe = true;
    bool across = false;
    uint64_t latency_max = 0, latency_raw_max = 0, latency_sum = 0, latency_count = 0, latency_reset_max = 0;
    uint64_t short_gaps = 0, gaps = 0;
    uint64_t port_gaps[8] = {}, port_short_gaps[8] = {};
    int gap_min = 1000;
    uint64_t grants = 0;
    uint64_t verdicts_after[4] = {0, 0, 0, 0};
    uint64_t sram_reads = 0, sram_writes = 0;
    std::chrono::steady_clock::time_point wall_start;
    uint64_t now_ps = 0;
    uint64_t progress_frames = 0;
    double progress_wall = 0;

    // Host port
    std::string rules_path;
    std::deque<HostOperation> host_queue;
    HostOperation host_current;
    uint64_t host_started_ps = 0;
    uint64_t host_accesses = 0;
    bool host_log = std::getenv("TOP_TB_HOST_LOG") != nullptr;
    bool flow_debug = std::getenv("TOP_TB_FLOW_DEBUG") != nullptr;
    uint32_t control = 0;
    std::vector<std::array<uint32_t, 5>> store;
    uint64_t poll_start_ps = 0;
    int polls_refused = 0, polls_accepted = 0;
    uint64_t meet_last = 0;
    uint64_t meet_floor = 0, meet_start_model = 0;
    uint32_t meet_low = 0;

    // Rule counters from the update probe, and the memory read back
    std::vector<uint64_t> updated = std::vector<uint64_t>(4096, 0);
    std::vector<int64_t> last_update_cycle = std::vector<int64_t>(2048, -1000);
    uint64_t distance_seen[9] = {};
    bool distances_required = false;
    bool counter_probe = false;
    std::vector<std::array<uint64_t, 2>> memory_words;
    std::vector<std::array<int, 2>> memory_syndromes;
    std::vector<int> poisoned = std::vector<int>(2048, 0);
    bool counters_compared = false;
    int memory_width = 0;
    uint32_t hash_tables[4][128] = {};

    // Policers
    std::unordered_map<uint32_t, PoliceOutcome> police_outcomes;
    uint64_t police_updates = 0, police_passed = 0;
    bool police_probe = true;
    Record *classifying = nullptr;
    int classifying_engine = 0;

    // Ring occupancy per port in fifths and halves of the traffic time
    uint64_t run_start_ps = 0, run_total_ps = 0;
    uint32_t ring_peak[8] = {}, ring_fifth[8][5] = {}, ring_half[8][2] = {};
    bool ring_probe = false, ring_bound = false;

    // Frames carried per port and the worst latency
    uint64_t carried[8] = {}, verdict_drops[8] = {};
    std::string latency_where;
    uint64_t first_cycles[4] = {};

    // Latency while the rings drain after an engine reset alone
    bool recovery = false;
    bool drain_required = false;
    uint64_t recovery_entered_ps = 0, recovery_release_ps = 0, recovery_end_ps = 0;
    uint64_t recovery_frames = 0, recovery_over = 0, recovery_max = 0, recovery_last_over_ps = 0;
    uint64_t recovered_frames = 0, recovered_max = 0;

    // Relays
    struct HostLock {
        uint32_t address;
        bool write;
        uint32_t value;
    };
    std::deque<HostLock> host_locks[4];
    uint64_t host_grants = 0;

    // Logical bypass and the program in the stores, from the host's writes
    bool link_bypass[4] = {};
    uint64_t bypass_switch_ps[4] = {};
    bool switched[4] = {};
    int program = 0;
    std::string main_program, swap_program;
    std::vector<uint64_t> counter_extra = std::vector<uint64_t>(4096, 0);
    int irq_pin = 1;

    int relay_pins = 0, fault_pin = 1;
    bool osc_in_reset = false;
    int event_code = -1;
    uint64_t event_ps = 0;
    int relay_links = 0;
    int osc_percent = 0;
};

Bench bench;

double us(uint64_t ps)
{
    return static_cast<double>(ps) / 1e6;
}

void report(uint64_t now_ps, Record *record, const char *format, ...)
{
    bench.failed++;
    if (record)
        record->failed = true;
    if (bench.printed++ >= 40) {
        if (bench.printed == 41)
            std::printf("top_tb: further errors are counted but not printed\n");
        return;
    }
    char text[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    if (record)
        std::printf("top_tb: ERROR at %.3f us: %s (%s, %s, %zu bytes)\n", us(now_ps), text,
                    identity_name(record->frame.identity).c_str(), record->frame.label,
                    record->frame.bytes.size());
    else
        std::printf("top_tb: ERROR at %.3f us: %s\n", us(now_ps), text);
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
    report(now_ps, nullptr, "%s", text);
}

uint64_t parity_of(uint32_t data)
{
    uint64_t bits = 0;
    for (int lane = 0; lane < 4; lane++) {
        uint32_t byte = (data >> (8 * lane)) & 0xFF;
        bits |= uint64_t(__builtin_parity(byte)) << lane;
    }
    return bits << 32;
}

bool window_open(int domain)
{
    Window &window = bench.windows[domain];
    return window.requested || window.in_reset || (window.open && bench.now_ps < window.end_ps);
}

Record *find_identity(uint64_t identity)
{
    int port = static_cast<int>(identity >> 32);
    if (port < 0 || port > 7)
        return nullptr;
    Port &state = bench.ports[port];
    uint32_t serial = static_cast<uint32_t>(identity);
    if (serial < state.front_serial || serial - state.front_serial >= state.records.size())
        return nullptr;
    return &state.records[serial - state.front_serial];
}

// Unsettled flows: a reset or fault cut a frame that held the entry, so the
// entry may hold the value before or after that frame.
void unsettle(Record &record)
{
    if (!record.frame.has_flow || !record.granted)
        return;
    std::vector<uint32_t> &values = bench.unsettled[record.frame.flow_address];
    if (values.empty())
        bench.generator->retire_flow(record.frame.flow_address);
    values.push_back(record.flow_before);
    values.push_back(record.flow_after);
}

// Retire a record once nothing more can happen to it

bool resolved(const Record &record)
{
    if (record.skipped)
        return true;
    if (!record.seen)
        return false;
    if (!record.stored)
        return true;
    if (record.out || record.passed_over)
        return true;
    if (record.ended)
        return record.rtl_code != forward;
    return record.loss_risk && record.epoch < bench.epoch && !window_open(core);
}

void log_record(const Record &record)
{
    if (!bench.frame_log)
        return;
    std::fprintf(bench.frame_log, "%s %d %s %zu %s seq=%d model=%d/%d rtl=%d/%d out=%d latency=%.3f flow=%05x%s\n",
                 identity_name(record.frame.identity).c_str(), record.frame.port, record.frame.label,
                 record.frame.bytes.size(), record.skipped ? "skipped" : record.stored ? "stored" : "refused",
                 record.seq, record.model_code, record.model_rule, record.rtl_code, record.rtl_rule,
                 record.out ? 1 : 0, us(record.latency_ps), record.frame.has_flow ? record.frame.flow_address : 0,
                 record.failed ? " FAILED" : "");
}

// Frames of the flows on the links that a scenario watches, by port and kind
struct FlowTally {
    uint64_t frames = 0, forwarded = 0, dropped = 0, latency_max = 0, raw_max = 0;
};

struct FlowLinks {
    bool watched[4] = {};
    bool forwarded_only[4] = {};
    FlowTally ports[8];
    std::map<std::string, FlowTally> kinds[8];
};

FlowLinks flow_links;

// The watched link carries one flow and its egress is never offered more than
// line rate, so the wait behind earlier frames is held to the bound as well.
void tally_flow_frame(Record &record)
{
    int port = record.frame.port;
    if (!flow_links.watched[port / 2] || !record.frame.connection || !record.stored || !record.ended)
        return;
    for (FlowTally *tally : {&flow_links.ports[port], &flow_links.kinds[port][record.frame.label]}) {
        tally->frames++;
        if (record.rtl_code != forward) {
            tally->dropped++;
        } else if (record.out) {
            tally->forwarded++;
            tally->latency_max = std::max(tally->latency_max, record.latency_ps);
            tally->raw_max = std::max(tally->raw_max, record.raw_latency_ps);
        }
    }
    bool exempt = record.store_risk || record.loss_risk || record.fault_risk || record.verdict_risk ||
                  record.stall_exempt;
    if (record.out && !exempt && record.raw_latency_ps >= latency_bound_ps)
        report(bench.now_ps, &record, "latency %.3f us including the wait behind earlier frames",
               us(record.raw_latency_ps));
}

void tally_pair_frame(const Record &record);

void retire(int port)
{
    Port &state = bench.ports[port];
    while (!state.records.empty() && resolved(state.records.front()) &&
           &state.records.front() != state.rx_frame) {
        Record &record = state.records.front();
        if (!record.failed)
            bench.passed++;
        log_record(record);
        tally_flow_frame(record);
        tally_pair_frame(record);
        for (int seq = 0; seq < 64; seq++) {
            if (state.by_seq[seq] == &record)
                state.by_seq[seq] = nullptr;
            if (state.old_by_seq[seq] == &record)
                state.old_by_seq[seq] = nullptr;
        }
        state.records.pop_front();
        state.front_serial++;
        if (state.mac_cursor)
            state.mac_cursor--;
        if (state.out_cursor)
            state.out_cursor--;
        if (state.busy_cursor)
            state.busy_cursor--;
    }
}

// Receive side

double half_period_ns(Port &state, uint64_t now_ps)
{
    double position = us(now_ps) / state.period_us + state.phase;
    double fraction = position - std::floor(position);
    double triangle = fraction < 0.5 ? 4 * fraction - 1 : 3 - 4 * fraction;
    double ppm = state.offset_ppm + state.swing_ppm * triangle;
    return 4.0 / (1.0 + ppm * 1e-6);
}

// Clock meters
// Clocks 0 to 7 are the receive clocks. A meter times whole windows of rising
// edges, and each window is set against the periods that the bench asked for
// over the same cycles, so a clock source that rounds its period to the time
// step shows here as the whole of its offset.
constexpr int clock_count = 14;
constexpr double clock_tolerance_ppm = 1.0;
constexpr uint64_t clock_settle_ps = 1000 * ns;

struct Meter {
    uint64_t windows = 0, cycles = 0;
    double measured_ps = 0, requested_ps = 0;
};

Meter meters[clock_count];
uint64_t rx_clock_set_ps[8] = {};

const char *clock_names[clock_count] = {"rxc 0", "rxc 1", "rxc 2", "rxc 3", "rxc 4", "rxc 5", "rxc 6", "rxc 7",
                                        "ref_clk", "core_clk", "engine_clk", "host_clk", "sram_clk", "osc_clk"};
const double clock_nominal_ps[clock_count] = {8000, 8000, 8000, 8000, 8000, 8000, 8000, 8000,
                                              40000, 8000, 12500, 20000, 10000, 1e6 * 128.0 / 310.0};

// Period that a clock was asked for at a time
double requested_period_ps(int clock, uint64_t at_ps)
{
    if (clock < 8)
        return 2000.0 * half_period_ns(bench.ports[clock], at_ps);
    if (clock == 8)
        return clock_nominal_ps[clock] / (1.0 + bench.ref_ppm * 1e-6);
    if (clock == 13)
        return clock_nominal_ps[clock] / (1.0 + bench.osc_percent / 100.0);

    // The PLL models take the reference offset as a whole number of ppm
    return clock_nominal_ps[clock] / (1.0 + static_cast<double>(std::lround(bench.ref_ppm)) * 1e-6);
}

void clock_window(int clock, uint64_t cycles, uint64_t first_ps, uint64_t last_ps)
{
    if (clock < 0 || clock >= clock_count || cycles == 0)
        return;

    // Skip a receive window that began before the traffic or before the
    // scenario last set the clock
    if (clock < 8 && (!bench.started || first_ps < std::max(bench.run_start_ps, rx_clock_set_ps[clock]) + clock_settle_ps))
        return;

    // Step through the requested periods, since a receive clock drifts
    double requested = 0;
    for (uint64_t cycle = 0; cycle < cycles; cycle++)
        requested += requested_period_ps(clock, first_ps + static_cast<uint64_t>(requested));

    Meter &meter = meters[clock];
    meter.windows++;
    meter.cycles += cycles;
    meter.measured_ps += static_cast<double>(last_ps - first_ps);
    meter.requested_ps += requested;
}

void report_clocks(uint64_t now_ps)
{
    // Offset over every window, against the nominal frequency
    auto ppm = [](int clock, double ps) {
        return (clock_nominal_ps[clock] * static_cast<double>(meters[clock].cycles) / ps - 1.0) * 1e6;
    };

    const Meter &reference = meters[8];
    for (int clock = 0; clock < clock_count; clock++) {
        const Meter &meter = meters[clock];
        if (!meter.windows) {
            report(now_ps, nullptr, "check cannot run: no whole window of %s was timed", clock_names[clock]);
            continue;
        }
        double requested = ppm(clock, meter.requested_ps);
        double measured = ppm(clock, meter.measured_ps);
        std::printf("top_tb: %s: %llu cycles in %llu windows, %+.3f ppm requested, %+.3f ppm measured",
                    clock_names[clock], static_cast<unsigned long long>(meter.cycles),
                    static_cast<unsigned long long>(meter.windows), requested, measured);

        // Set each receive clock against the reference as measured
        if (clock < 8 && reference.windows) {
            double against = ((1.0 + measured * 1e-6) / (1.0 + ppm(8, reference.measured_ps) * 1e-6) - 1.0) * 1e6;
            double wanted = ((1.0 + requested * 1e-6) / (1.0 + ppm(8, reference.requested_ps) * 1e-6) - 1.0) * 1e6;
            std::printf(", %+.3f ppm against ref_clk (%+.3f requested)", against, wanted);
        }
        std::printf("\n");
        check(std::fabs(measured - requested) <= clock_tolerance_ppm, now_ps,
              "%s runs at %+.3f ppm, %+.3f ppm requested, more than %.1f ppm apart", clock_names[clock], measured,
              requested, clock_tolerance_ppm);
    }
}

// Directed frames of the forged flow scenario. A port given to them sends
// nothing else, and each frame waits for the verdict of the one before, so
// the program sees the frames in the order of the list.
struct Directed {
    std::deque<DirectedFrame> queue;
    bool ports[8] = {};
    bool waiting = false;
    uint64_t identity = 0;
    uint64_t released_ps = 0;
    DirectedFrame current;
    int queued = 0;
    int checked = 0;
};

Directed directed;

// The first frame waits until the receive FIFOs have surely reopened after power-up
bool directed_ready(int port, uint64_t now_ps)
{
    return !directed.waiting && !directed.queue.empty() && directed.queue.front().port == port &&
           now_ps >= directed.released_ps && now_ps >= bench.run_start_ps + reopen_margin_ps + 1000 * ns;
}

// Keep the generator's identity and replace the frame
void take_directed(Frame &frame)
{
    directed.current = directed.queue.front();
    directed.queue.pop_front();
    frame.bytes = directed.current.bytes;
    stamp_directed(frame.bytes, frame.port, static_cast<uint32_t>(frame.identity));
    frame.kind = Kind::good;
    frame.error_byte = -1;
    frame.label = directed.current.label;
    directed.waiting = true;
    directed.identity = frame.identity;
}

// Hold the RTL and the model to the outcome the frame was sent for
void directed_verdict(const Record &record, uint64_t now_ps)
{
    if (!directed.waiting || record.frame.identity != directed.identity)
        return;
    const DirectedFrame &frame = directed.current;
    directed.waiting = false;
    directed.released_ps = now_ps + 1000 * ns;
    directed.checked++;

    // Count the live flow entries of the link in the model, whose writes the design must match
    int live = 0;
    const uint32_t region = static_cast<uint32_t>(frame.port / 2) * 0x20000u;
    for (uint32_t index = 0; index < 0x10000; index++) {
        const uint32_t state = (kenema_model_sram_word(bench.model, region + index) >> 12) & 15;
        live += state >= 1 && state <= 5;
    }

    std::printf("top_tb: %.3f us: %s on port %d: design %s rule %d, model %s rule %d, %d live flow entries\n",
                us(now_ps), frame.label, frame.port, record.rtl_code == forward ? "forward" : "drop",
                record.rtl_rule, record.model_code == forward ? "forward" : "drop", record.model_rule, live);
    check(record.rtl_code == frame.code && record.rtl_rule == frame.rule, now_ps,
          "%s on port %d: verdict %d rule %d, expected %d rule %d", frame.label, frame.port, record.rtl_code,
          record.rtl_rule, frame.code, frame.rule);
    check(record.model_code == frame.code && record.model_rule == frame.rule, now_ps,
          "%s on port %d: the model gives %d rule %d, expected %d rule %d", frame.label, frame.port,
          record.model_code, record.model_rule, frame.code, frame.rule);
    check(live == frame.live, now_ps, "%s on port %d: %d live flow entries on the link, expected %d", frame.label,
          frame.port, live, frame.live);
}

// Frame pairs of the latency scenario. Frame k of the low port of the link
// ends at start + k x period, and frame k of the high port an offset later.
// The offset steps from first to last and back, so consecutive frames of a
// port never move by more than one step.
constexpr uint64_t pair_frame_ps = (8 + 82) * 8 * ns;
constexpr int pair_host_rule = 64;

struct PairFrame {
    bool seen = false;
    bool out = false;
    bool forwarded = false;
    uint64_t end_ps = 0, grant_ps = 0, verdict_ps = 0, tx_ps = 0, latency_ps = 0, raw_ps = 0;
};

struct PairSweep {
    int link = -1;
    uint64_t period_ps = 0;
    int64_t first_ps = 0;
    int64_t step_ps = 0;
    int steps = 1;
    uint64_t start_ps = 0;
    uint64_t started[2] = {0, 0};
    std::map<uint64_t, uint64_t> iteration;
    std::vector<PairFrame> frames[2];
};

PairSweep pair;

int64_t pair_offset(uint64_t k)
{
    if (pair.steps < 2)
        return pair.first_ps;
    uint64_t turn = 2 * static_cast<uint64_t>(pair.steps - 1);
    uint64_t index = k % turn;
    if (index >= static_cast<uint64_t>(pair.steps))
        index = turn - index;
    return pair.first_ps + static_cast<int64_t>(index) * pair.step_ps;
}

// Hold a port of the pair until its next frame is due
bool pair_due(int port, uint64_t now_ps)
{
    if (pair.start_ps == 0) {
        int64_t earliest = std::min<int64_t>(pair.first_ps, pair.first_ps + (pair.steps - 1) * pair.step_ps);
        pair.start_ps = bench.run_start_ps + reopen_margin_ps + 2000 * ns + pair_frame_ps +
                        static_cast<uint64_t>(std::max<int64_t>(0, -earliest));
    }
    int side = port % 2;
    uint64_t k = pair.started[side];
    int64_t end = static_cast<int64_t>(pair.start_ps + k * pair.period_ps) + (side ? pair_offset(k) : 0);
    return static_cast<int64_t>(now_ps + pair_frame_ps) >= end;
}

void pair_started(const Record &record)
{
    int side = record.frame.port % 2;
    uint64_t k = pair.started[side]++;
    pair.iteration[record.frame.identity] = k;
    if (pair.frames[side].size() <= k)
        pair.frames[side].resize(k + 1);
}

void tally_pair_frame(const Record &record)
{
    auto found = pair.iteration.find(record.frame.identity);
    if (found == pair.iteration.end())
        return;
    PairFrame &frame = pair.frames[record.frame.port % 2][found->second];
    pair.iteration.erase(found);
    frame.seen = true;
    frame.end_ps = record.end_ps;
    frame.grant_ps = record.granted ? record.grant_ps : 0;
    frame.verdict_ps = record.verdict_ps;
    frame.forwarded = record.ended && record.rtl_code == forward;
    frame.out = record.out;
    frame.latency_ps = record.latency_ps;
    frame.raw_ps = record.raw_latency_ps;
    frame.tx_ps = record.end_ps + record.raw_latency_ps;
}

// Latency of the pair frames, measured three ways. Each port of the link
// transmits only the other port's pair frames, so the frame ahead of frame k
// on its egress is the last one forwarded before it. Net latency leaves out
// the time by which that frame, on the wire with its gap, pushed the start of
// frame k past the earliest start after its verdict. The earliest start is
// the shortest verdict-to-transmit time of the run.
constexpr uint64_t pair_wire_ps = (8 + 82 + 12) * 8 * ns;

struct PairWorst {
    uint64_t net = 0, raw = 0, bench = 0;
    size_t at = 0;
};

void report_pair(uint64_t now_ps)
{
    if (pair.link < 0)
        return;
    static const char *names[2] = {"rst", "syn"};
    const int low = 2 * pair.link;
    const int64_t step = static_cast<int64_t>(8 * ns);
    size_t pairs = std::min(pair.frames[0].size(), pair.frames[1].size());

    // Net latency of every forwarded frame
    std::vector<uint64_t> net[2];
    uint64_t egress_start[2] = {~uint64_t(0), ~uint64_t(0)};
    for (int side = 0; side < 2; side++)
        for (const PairFrame &frame : pair.frames[side])
            if (frame.seen && frame.out && frame.verdict_ps)
                egress_start[side] = std::min(egress_start[side], frame.tx_ps - frame.verdict_ps);
    for (int side = 0; side < 2; side++) {
        net[side].assign(pair.frames[side].size(), 0);
        const PairFrame *ahead = nullptr;
        for (size_t k = 0; k < pair.frames[side].size(); k++) {
            const PairFrame &frame = pair.frames[side][k];
            if (!frame.seen || !frame.out)
                continue;
            uint64_t behind = 0;
            if (ahead && frame.verdict_ps) {
                uint64_t earliest = frame.verdict_ps + egress_start[side];
                uint64_t free = std::min(frame.tx_ps, ahead->tx_ps + pair_wire_ps);
                behind = free > earliest ? free - earliest : 0;
            }
            net[side][k] = frame.raw_ps - behind;
            ahead = &frame;
        }
    }

    // Worst of each side by offset between the two ends, in steps of 8 ns
    std::map<int64_t, std::array<uint64_t, 2>> by_offset;
    PairWorst worst[2];
    size_t complete = 0, forwarded[2] = {0, 0}, over = 0;
    for (size_t k = 0; k < pairs; k++) {
        const PairFrame &rst = pair.frames[0][k];
        const PairFrame &syn = pair.frames[1][k];
        if (!rst.seen || !syn.seen)
            continue;
        complete++;
        int64_t offset = static_cast<int64_t>(syn.end_ps) - static_cast<int64_t>(rst.end_ps);
        int64_t bucket = (offset >= 0 ? offset + step / 2 : offset - step / 2) / step;
        std::array<uint64_t, 2> &row = by_offset[bucket];
        for (int side = 0; side < 2; side++) {
            const PairFrame &frame = side ? syn : rst;
            if (!frame.out)
                continue;
            forwarded[side]++;
            row[side] = std::max(row[side], net[side][k]);
            PairWorst &top = worst[side];
            if (net[side][k] > top.net) {
                top.net = net[side][k];
                top.at = k;
            }
            top.raw = std::max(top.raw, frame.raw_ps);
            top.bench = std::max(top.bench, frame.latency_ps);
            if (net[side][k] >= latency_bound_ps) {
                over++;
                report(now_ps, nullptr, "pair %zu: %s of port %d, %+lld ns from the other end, net latency %.3f us",
                       k, names[side], low + side, static_cast<long long>(offset / static_cast<int64_t>(ns)),
                       us(net[side][k]));
            }
        }
    }

    std::printf("top_tb: pair on ports %d and %d: %zu pairs, %zu rst and %zu syn frames forwarded, %zu offsets, "
                "shortest verdict to transmit %.3f us (rst) and %.3f us (syn)\n",
                low, low + 1, complete, forwarded[0], forwarded[1], by_offset.size(),
                forwarded[0] ? us(egress_start[0]) : 0.0, forwarded[1] ? us(egress_start[1]) : 0.0);
    for (const auto &row : by_offset)
        std::printf("top_tb: pair offset %+5lld ns: rst %.3f us, syn %.3f us net\n",
                    static_cast<long long>(row.first * 8), us(row.second[0]), us(row.second[1]));
    for (int side = 0; side < 2; side++) {
        if (!forwarded[side])
            continue;
        const PairWorst &top = worst[side];
        const PairFrame &frame = pair.frames[side][top.at];
        const PairFrame &other = pair.frames[1 - side][top.at];
        int64_t offset = static_cast<int64_t>(pair.frames[1][top.at].end_ps) -
                         static_cast<int64_t>(pair.frames[0][top.at].end_ps);
        std::printf("top_tb: pair worst %s: net %.3f us in pair %zu at offset %+lld ns (raw %.3f us), "
                    "worst raw %.3f us, worst as the bench measures %.3f us\n",
                    names[side], us(top.net), top.at, static_cast<long long>(offset / static_cast<int64_t>(ns)),
                    us(frame.raw_ps), us(top.raw), us(top.bench));
        if (frame.grant_ps && frame.verdict_ps)
            std::printf("top_tb: pair worst %s: last byte to lock grant %.3f us, grant to verdict %.3f us, verdict to "
                        "transmit %.3f us, the %s was granted %+.3f us from it\n",
                        names[side], us(frame.grant_ps - frame.end_ps), us(frame.verdict_ps - frame.grant_ps),
                        us(frame.tx_ps - frame.verdict_ps), names[1 - side],
                        other.grant_ps ? (static_cast<double>(other.grant_ps) - static_cast<double>(frame.grant_ps)) / 1e6
                                       : 0.0);
    }
    check(complete > 0 && forwarded[1] > 0, now_ps, "check cannot run: no pair of the latency sweep completed");
    if (complete > 0 && over == 0)
        bench.passed++;
}

// Rule counts and the verdict sweep, kept with the counter checks below
bool sweep_holds(int port, uint64_t now_ps);
void sweep_take(int port, Frame &frame);
void sweep_reset_rise(int domain, uint64_t now_ps);
void count_traced(const Record &record, int port, int seq, int code, int rule);
void count_taken(int port, int seq);
void count_written(uint32_t address, uint32_t data);

void start_frame(int port, uint64_t now_ps)
{
    Port &state = bench.ports[port];
    Record record;
    record.frame = bench.generator->next(port, us(now_ps));
    if (directed.ports[port])
        take_directed(record.frame);
    sweep_take(port, record.frame);
    record.frame.has_flow = flow_entry(record.frame.bytes, port, record.frame.flow_address);
    record.start_ps = now_ps;
    if (window_open(core) || (state.window && (state.stopped || now_ps < state.window_end_ps)))
        record.store_risk = true;
    if (window_open(core))
        record.loss_risk = true;
    if (pair.link == port / 2)
        pair_started(record);
    state.records.push_back(std::move(record));
    state.rx_frame = &state.records.back();
    state.rx_state = 1;
    state.rx_index = 0;
    bench.sent++;
}

int next_rx_byte(int port, uint64_t now_ps)
{
    Port &state = bench.ports[port];
    if (state.rx_state == 0) {
        if (state.rx_gap_left > 0) {
            state.rx_gap_left--;
            return 0;
        }
        if (!bench.sending)
            return 0;
        if (directed.ports[port] && !directed_ready(port, now_ps))
            return 0;
        if (pair.link == port / 2 && !pair_due(port, now_ps))
            return 0;
        if (sweep_holds(port, now_ps))
            return 0;
        start_frame(port, now_ps);
    }

    if (state.rx_state == 1) {
        int byte = state.rx_index++ < 7 ? 0x55 : 0xD5;
        if (state.rx_index == 8) {
            state.rx_state = 2;
            state.rx_index = 0;
        }
        return 0x100 | byte;
    }

    Record &record = *state.rx_frame;
    std::vector<uint8_t> &bytes = record.frame.bytes;

    // Stop the clock inside the frame when asked to
    if (state.stop_requested && state.rx_index >= std::min<size_t>(20, bytes.size() / 2)) {
        state.stop_requested = false;
        state.stopped = true;
        state.window = true;
        state.window_end_ps = ~uint64_t(0);
        record.cut = true;
        record.store_risk = true;
        record.end_ps = now_ps;
        state.rx_state = 0;
        state.rx_gap_left = 12;
        state.rx_frame = nullptr;
        std::printf("top_tb: %.3f us: receive clock of port %d stopped %zu bytes into %s\n", us(now_ps),
                    port, state.rx_index, identity_name(record.frame.identity).c_str());
        return 0x400;
    }

    int code = 0x100 | bytes[state.rx_index];
    if (static_cast<int>(state.rx_index) == record.frame.error_byte)
        code |= 0x200;
    state.rx_index++;
    if (state.rx_index == bytes.size()) {
        record.end_ps = now_ps + 8 * ns;
        state.rx_state = 0;
        state.rx_gap_left = bench.generator->gap_bytes(port, bytes.size());
        state.rx_frame = nullptr;
    }
    return code;
}

// MAC interface

bool matches(const Record &record, int status, int length, const std::vector<uint8_t> &bytes)
{
    if (record.cut)
        return status == status_aborted;
    int expected = record.frame.expected_status();
    if (status != expected)
        return false;
    if (length != std::min<int>(static_cast<int>(record.frame.bytes.size()), 2047))
        return false;
    if (status != status_good)
        return bytes.size() < 12 || identity_of(bytes.data(), bytes.size()) == record.frame.identity;
    if (identity_of(bytes.data(), bytes.size()) != record.frame.identity)
        return false;
    return bytes.size() >= record.frame.bytes.size() &&
           std::equal(record.frame.bytes.begin(), record.frame.bytes.end(), bytes.begin());
}

void store(int port, Record &record, uint64_t now_ps)
{
    Port &state = bench.ports[port];
    record.stored = true;
    record.seq = state.next_seq;
    record.epoch = bench.epoch;
    state.next_seq = (state.next_seq + 1) % 64;
    Record *previous = state.by_seq[record.seq];
    if (previous && !previous->ended && !previous->fault_risk && !previous->loss_risk && !previous->bypass &&
        !previous->bypass_either && !previous->out && !state.stall_window)
        report(now_ps, previous, "still without a verdict when sequence number %d came round", record.seq);
    state.by_seq[record.seq] = &record;
    int link = port / 2;
    bool near_switch = bench.switched[link] && now_ps < bench.bypass_switch_ps[link] + bypass_margin_after_ps &&
                       now_ps + bypass_margin_before_ps > bench.bypass_switch_ps[link];
    record.bypass_either = near_switch;
    record.bypass = bench.link_bypass[link] && !near_switch;
    record.program = bench.program;
    if (state.stall_window && now_ps < state.stall_end_ps)
        record.stall_exempt = true;
    if (state.resumed_ps && record.start_ps > state.window_end_ps)
        state.recovered++;
    if (window_open(engine) || window_open(sram_domain))
        record.fault_risk = true;
}

// A frame at risk of refusal that was received whole and has not reached the
// MAC stream in time was dropped before the ring. A later frame passes over it
// and counts it, but the last frame of a port has none.
bool refused_unseen(const Port &state, const Record &record, uint64_t now_ps)
{
    return record.store_risk && !record.seen && !record.skipped && !record.cut && &record != state.rx_frame &&
           now_ps >= record.end_ps + mac_stream_delay_ps;
}

void mac_end(int port, int status, int length, uint64_t now_ps)
{
    Port &state = bench.ports[port];
    std::vector<uint8_t> bytes;
    bytes.swap(state.mac_bytes);
    for (int domain = 0; domain < 4; domain++)
        if (bench.windows[domain].report_pending && !bench.windows[domain].first_mac_ps)
            bench.windows[domain].first_mac_ps = now_ps;

    // Count what the MAC shows for the counter check
    if (status >= 0 && status <= status_aborted) {
        if (status == status_good) {
            state.counters[0]++;
            state.counters[1] += static_cast<uint64_t>(length);
        } else {
            state.counters[status + 1]++;
        }
    }

    // Walk the records sent on this port in order
    for (size_t index = state.mac_cursor; index < state.records.size(); index++) {
        Record &record = state.records[index];
        if (&record == state.rx_frame)
            break;
        if (matches(record, status, length, bytes)) {
            record.seen = true;
            state.mac_cursor = index + 1;
            if (status == status_good)
                store(port, record, now_ps);
            else
                bench.refused++;
            retire(port);
            return;
        }

        // A record that may have been refused before the ring is passed over
        if (record.cut) {
            report(now_ps, &record, "cut by the stopped clock but not reported as aborted");
            record.skipped = true;
            continue;
        }
        if (record.store_risk) {
            record.skipped = true;
            state.missing++;
            continue;
        }

        // Look ahead for the frame that did arrive and blame the ones before it
        size_t found = index + 1;
        while (found < state.records.size() && found < index + 32 &&
               !matches(state.records[found], status, length, bytes))
            found++;
        if (found < state.records.size() && found < index + 32) {
            for (size_t missing = index; missing < found; missing++) {
                Record &lost = state.records[missing];
                if (lost.cut)
                    report(now_ps, &lost, "cut by the stopped clock but not reported as aborted");
                if (lost.store_risk) {
                    lost.skipped = true;
                    continue;
                }
                report(now_ps, &lost, "never reached the MAC interface of port %d", port);
                lost.seen = true;
                lost.skipped = true;
            }
            Record &arrived = state.records[found];
            arrived.seen = true;
            state.mac_cursor = found + 1;
            if (status == status_good)
                store(port, arrived, now_ps);
            retire(port);
            return;
        }
        break;
    }

    uint64_t identity = identity_of(bytes.data(), bytes.size());
    report(now_ps, nullptr, "MAC interface of port %d shows an unexpected frame, status %s, length %d, "
                            "identity %s", port, status_name(status), length,
           identity ? identity_name(identity).c_str() : "none");
}

// Engine traces

Record *find_sequence(int port, int seq)
{
    Port &state = bench.ports[port];

    // More than 64 frames can wait in a ring behind a stall, so take the oldest
    // stored frame of this epoch that still waits for its verdict
    for (Record &record : state.records)
        if (record.stored && !record.ended && record.seq == (seq & 63) && record.epoch == bench.epoch)
            return &record;
    Record *record = state.by_seq[seq & 63];
    if (record && record->stored && !record->ended)
        return record;
    Record *old = state.old_by_seq[seq & 63];
    if (old && !old->ended && window_open(core))
        return old;
    return record;
}

void call_model(Record &record, uint64_t now_ps)
{
    const Frame &frame = record.frame;
    if (frame.has_flow) {
        record.flow_before = kenema_model_sram_word(bench.model, frame.flow_address);
        if (bench.unsettled.count(frame.flow_address))
            record.unsettled = true;
    }
    int rule = 0, frame_class = 0;
    bench.classifying = &record;
    int code = kenema_model_classify(bench.model, frame.port, frame.bytes.data(),
                                     static_cast<int>(frame.bytes.size()),
                                     static_cast<unsigned>(record.end_ps / (8 * ns)), &rule, &frame_class);
    bench.classifying = nullptr;
    if (code < 0)
        report(now_ps, &record, "the reference model refused the frame");
    record.model_called = true;
    record.model_code = code;
    record.model_rule = rule;
    if (frame.has_flow) {
        record.flow_after = kenema_model_sram_word(bench.model, frame.flow_address);
        if (record.unsettled)
            bench.unsettled[frame.flow_address].push_back(record.flow_after);
        if (record.flow_after != record.flow_before)
            bench.pending_writes[frame.flow_address].push_back(record.flow_after);
    }
}

void note_trace(uint64_t now_ps)
{
    for (int domain = 0; domain < 4; domain++)
        if (bench.windows[domain].report_pending && !bench.windows[domain].first_trace_ps)
            bench.windows[domain].first_trace_ps = now_ps;
}

void host_grant(int engine_number, uint64_t now_ps)
{
    bench.host_grants++;
    std::deque<Bench::HostLock> &locks = bench.host_locks[engine_number];
    if (locks.empty()) {
        report(now_ps, nullptr, "engine %d grants a lock to the host, which asked for none", engine_number);
        return;
    }
    Bench::HostLock lock = locks.front();
    locks.pop_front();
    if (!lock.write)
        return;

    // The host's value is the entry's state from its grant on, for the model too
    if (!kenema_model_set_sram_word) {
        report(now_ps, nullptr, "check cannot run: the model cannot take a host write to the SRAM");
        return;
    }
    kenema_model_set_sram_word(bench.model, lock.address, lock.value);
    bench.pending_writes[lock.address].push_back(lock.value);
    std::printf("top_tb: %.3f us: host holds the lock of flow entry %05x and writes %08x\n", us(now_ps),
                lock.address, lock.value);
}

void grant(int engine_number, int port_in_link, int seq, int host, uint64_t now_ps)
{
    int port = 2 * engine_number + port_in_link;
    note_trace(now_ps);
    bench.grants++;
    if (host) {
        host_grant(engine_number, now_ps);
        return;
    }
    Record *record = find_sequence(port, seq);
    if (!record || !record->stored) {
        report(now_ps, nullptr, "engine %d grants a lock to port %d sequence %d, which holds no frame",
               engine_number, port, seq);
        return;
    }
    if (record->granted) {
        report(now_ps, record, "second lock grant");
        return;
    }
    if (record->ended) {
        report(now_ps, record, "lock grant after the frame ended");
        return;
    }
    record->granted = true;
    record->grant_ps = now_ps;
    if (bench.flow_debug) {
        std::printf("top_tb: %.3f us: engine %d grants %s (%s) seq %d, flow entry %05x, frame ", us(now_ps),
                    engine_number, identity_name(record->frame.identity).c_str(), record->frame.label, seq,
                    record->frame.has_flow ? record->frame.flow_address : 0);
        for (uint8_t byte : record->frame.bytes)
            std::printf("%02x", byte);
        std::printf("\n");
    }
    if (record->bypass)
        report(now_ps, record, "lock grant in logical bypass");
    if (record->program == 0)
        call_model(*record, now_ps);
}

void end_frame(int engine_number, int port_in_link, int seq, int verdict, int rule, uint64_t now_ps)
{
    int port = 2 * engine_number + port_in_link;
    note_trace(now_ps);
    Record *record = find_sequence(port, seq);
    if (!record || !record->stored || record->ended) {
        report(now_ps, nullptr, "engine %d ends port %d sequence %d, which holds no frame", engine_number,
               port, seq);
        return;
    }
    if (record->bypass)
        report(now_ps, record, "classified in logical bypass");
    if (record->program == 1) {
        record->model_called = true;
        record->model_code = drop;
        record->model_rule = swap_rule;
        if (verdict == drop && rule == swap_rule) {
            bench.counter_extra[2 * swap_rule]++;
            bench.counter_extra[2 * swap_rule + 1] += record->frame.bytes.size();
        }
    } else if (!record->model_called) {
        call_model(*record, now_ps);
    }
    record->ended = true;
    record->verdict_ps = now_ps;
    record->rtl_code = verdict;
    record->rtl_rule = rule;
    directed_verdict(*record, now_ps);
    count_traced(*record, port, seq, verdict, rule);

    if (verdict == fault) {
        bench.faults++;
        unsettle(*record);
        if (!record->fault_risk && !record->loss_risk)
            report(now_ps, record, "fault verdict, rule %d, outside a reset", rule);
    } else if (verdict != forward && verdict != drop) {
        report(now_ps, record, "verdict code %d", verdict);
    } else if (verdict != record->model_code || rule != record->model_rule) {
        if (record->unsettled)
            bench.not_compared++;
        else
            report(now_ps, record, "verdict %d rule %d, the model gives %d rule %d", verdict, rule,
                   record->model_code, record->model_rule);
    }
    if (verdict != forward) {
        bench.dropped++;
        bench.verdict_drops[port]++;
    }
    if (verdict != forward && record->frame.connection && flow_links.forwarded_only[engine_number])
        report(now_ps, record, "a frame of the open flow is dropped with rule %d", rule);
    bool after_reset = false;
    bool windows_closed = true;
    for (int domain = 0; domain < 4; domain++) {
        after_reset |= bench.windows[domain].used;
        windows_closed &= !window_open(domain);
    }
    if (after_reset && windows_closed)
        bench.verdicts_after[engine_number]++;
    retire(port);
}

// Verdicts that dispatch takes from the verdict register. From here on the
// traced verdict decides the frame, whatever reset follows.
uint64_t busy_at(const Port &state, uint64_t at_ps);

// Until its verdict is taken a frame is still being classified, so the time
// behind earlier frames counts only from then on.
void take_verdict(int engine_number, int port_in_link, int seq, int code, uint64_t now_ps)
{
    int port = 2 * engine_number + port_in_link;
    bench.verdicts_taken++;
    count_taken(port, seq);

    // Drop verdicts may already be retired, so only a match is checked
    Record *record = nullptr;
    for (Record &candidate : bench.ports[port].records)
        if (candidate.stored && candidate.ended && !candidate.taken && candidate.seq == (seq & 63) &&
            candidate.epoch == bench.epoch) {
            record = &candidate;
            break;
        }
    if (!record)
        return;
    record->taken = true;
    record->verdict_risk = false;
    record->busy_verdict_ps = busy_at(bench.ports[port ^ 1], now_ps);
    record->busy_at_verdict = true;
    if (code != record->rtl_code)
        report(now_ps, record, "dispatch takes verdict %d, the engine traced %d", code, record->rtl_code);
}

// Transmit side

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

void sent_frame(int port, uint64_t now_ps)
{
    Port &state = bench.ports[port];
    std::vector<uint8_t> &bytes = state.tx_bytes;
    int source_port = port ^ 1;
    Port &source = bench.ports[source_port];
    bool fresh = state.tx_fresh;
    state.tx_fresh = false;

    // Preamble and SFD
    size_t sfd = 0;
    while (sfd < bytes.size() && sfd < 8 && bytes[sfd] == 0x55)
        sfd++;
    size_t preamble_bytes = sfd;
    bool preamble_ok = sfd == 7 && bytes.size() > 7 && bytes[7] == 0xD5;
    if (sfd < bytes.size() && bytes[sfd] == 0xD5)
        sfd++;
    std::vector<uint8_t> frame(bytes.begin() + static_cast<long>(std::min(sfd, bytes.size())), bytes.end());

    bool in_core_reset = window_open(core);
    if (!preamble_ok && !in_core_reset)
        report(now_ps, nullptr, "port %d sends %zu preamble bytes before the SFD, expected 7", port,
               preamble_bytes);
    if (state.tx_error)
        report(now_ps, nullptr, "port %d asserts TX_ER", port);

    // Inter-frame gap
    if (!fresh) {
        bench.gaps++;
        bench.port_gaps[port]++;
        bench.gap_min = std::min(bench.gap_min, state.tx_idle);
        if (state.tx_idle < 12) {
            bench.short_gaps++;
            bench.port_short_gaps[port]++;
        }
        if (state.tx_idle < 8)
            report(now_ps, nullptr, "port %d leaves a gap of %d bytes", port, state.tx_idle);
    }

    // Find the frame
    uint64_t identity = identity_of(frame.data(), frame.size());
    Record *record = identity && static_cast<int>(identity >> 32) == source_port ? find_identity(identity)
                                                                               : nullptr;
    if (!record) {
        bool fcs_ok = frame.size() >= 64 && ethernet_crc(frame.data(), frame.size()) == 0x2144DF1C;
        if (!in_core_reset)
            report(now_ps, nullptr, "port %d sends a frame that is not pending from port %d (identity %s, "
                                    "%zu bytes, FCS %s)", port, source_port,
                   identity ? identity_name(identity).c_str() : "none", frame.size(), fcs_ok ? "good" : "bad");
        return;
    }
    if (record->out) {
        report(now_ps, record, "sent twice");
        return;
    }

    bool intact = frame == record->frame.bytes;
    if (!intact) {
        if (in_core_reset && record->loss_risk) {
            record->out = true;
            retire(source_port);
            return;
        }
        report(now_ps, record, "sent on port %d with different contents", port);
    }
    record->out = true;
    bench.forwarded++;
    bench.carried[port]++;

    // A frame whose last byte leaves the pins after the core reset began was
    // finished before it, and the counters that the reset clears never see it
    if (!bench.windows[core].in_reset) {
        state.counters[8]++;
        state.counters[9] += frame.size();
    }

    if (record->frame.kind != Kind::good)
        report(now_ps, record, "a frame that the MAC must refuse was sent");
    else if (!record->stored)
        report(now_ps, record, "sent although it never entered the ring");
    else if (!record->ended && !record->bypass && !record->bypass_either)
        report(now_ps, record, "sent before its verdict");
    else if (record->ended && record->rtl_code != forward)
        report(now_ps, record, "sent after verdict %d", record->rtl_code);

    // Arrival order: every earlier stored frame must be out or dropped
    size_t index = static_cast<uint32_t>(record->frame.identity) - source.front_serial;
    if (index < source.out_cursor) {
        report(now_ps, record, "sent out of arrival order");
    } else {
        for (size_t earlier = source.out_cursor; earlier < index; earlier++) {
            Record &other = source.records[earlier];
            if (!other.stored || other.out)
                continue;
            other.passed_over = true;
            if (other.loss_risk)
                continue;
            if (other.verdict_risk) {
                bench.verdicts_lost++;
                continue;
            }
            if (other.ended && other.rtl_code == forward)
                report(now_ps, &other, "overtaken by %s and never sent", identity_name(record->frame.identity).c_str());
            else if (!other.ended && !other.fault_risk && !other.bypass && !other.bypass_either)
                report(now_ps, &other, "overtaken by %s before its verdict", identity_name(record->frame.identity).c_str());
        }
        source.out_cursor = index + 1;
    }

    // Latency, leaving out the time the pins spent on earlier frames and their gaps
    uint64_t raw = state.tx_start_ps > record->end_ps ? state.tx_start_ps - record->end_ps : 0;
    if (!record->busy_marked)
        report(now_ps, record, "sent with no busy time taken at its last byte");
    uint64_t busy_from = record->busy_at_verdict ? std::max(record->busy_mark_ps, record->busy_verdict_ps)
                                                 : record->busy_mark_ps;
    uint64_t busy = state.busy_start_ps - std::min(busy_from, state.busy_start_ps);
    uint64_t latency = raw > busy ? raw - busy : 0;
    record->latency_ps = latency;
    record->raw_latency_ps = raw;
    if (source.stall_window && record->end_ps < source.stall_end_ps)
        record->stall_exempt = true;
    bool draining = bench.recovery && record->end_ps >= bench.recovery_entered_ps &&
                    record->end_ps < bench.recovery_end_ps;
    if (record->store_risk || record->loss_risk || record->fault_risk || record->verdict_risk ||
        record->stall_exempt) {
        bench.latency_reset_max = std::max(bench.latency_reset_max, latency);
    } else if (draining) {
        bench.recovery_frames++;
        bench.recovery_max = std::max(bench.recovery_max, latency);
        if (latency >= latency_bound_ps) {
            bench.recovery_over++;
            bench.recovery_last_over_ps = std::max(bench.recovery_last_over_ps, record->end_ps);
        }
    } else {
        if (bench.recovery && record->end_ps >= bench.recovery_end_ps) {
            bench.recovered_frames++;
            bench.recovered_max = std::max(bench.recovered_max, latency);
        }
        if (latency > bench.latency_max) {
            char where[160];
            std::snprintf(where, sizeof where, "%s (%s, %zu bytes) leaving port %d at %.3f us",
                          identity_name(record->frame.identity).c_str(), record->frame.label,
                          record->frame.bytes.size(), port, us(state.tx_start_ps));
            bench.latency_where = where;
        }
        bench.latency_max = std::max(bench.latency_max, latency);
        bench.latency_raw_max = std::max(bench.latency_raw_max, raw);
        bench.latency_sum += latency;
        bench.latency_count++;
        if (latency >= latency_bound_ps)
            report(now_ps, record, "latency %.3f us", us(latency));
    }
    retire(source_port);
}

// Resets

void mark_in_flight(int domain, uint64_t now_ps)
{
    for (Port &state : bench.ports) {
        for (Record &record : state.records) {
            if (record.out || record.skipped || (record.seen && !record.stored))
                continue;
            // A traced verdict that dispatch has not taken may be swept by the reset
            if (record.ended && !record.taken && !record.verdict_risk && bench.dispatch_probe &&
                (domain == core || domain == engine)) {
                record.verdict_risk = true;
                bench.verdicts_at_risk++;
            }
            if (domain != core && record.ended)
                continue;
            if (domain == core) {
                record.loss_risk = true;
                if (!record.seen)
                    record.store_risk = true;
            } else if (record.stored && !record.ended) {
                record.fault_risk = true;
            }
            if (record.granted)
                unsettle(record);
            bench.risky++;
        }
    }

    // Excuse an unused policer update only while its frame still waits for a verdict
    if (domain == core || domain == engine)
        for (auto &entry : bench.police_outcomes) {
            if (entry.second.used || entry.second.reset_cut)
                continue;
            int port = static_cast<int>(entry.first >> 6);
            for (const Record &record : bench.ports[port].records)
                if (record.stored && !record.ended && record.seq == static_cast<int>(entry.first & 63))
                    entry.second.reset_cut = true;
        }
    (void)now_ps;
}

void reset_request(int domain, int level, uint64_t now_ps)
{
    // The forced oscillator reset has no window, the oscillator edges are followed instead
    if (domain < core || domain > host) {
        std::printf("top_tb: %.3f us: oscillator reset request %s\n", us(now_ps), level ? "raised" : "dropped");
        return;
    }
    Window &window = bench.windows[domain];
    if (level) {
        std::printf("top_tb: %.3f us: %s reset requested\n", us(now_ps), domain_names[domain]);
        window.requested = true;
        window.used = true;
        window.arranged = domain != core || bench.across;
        if (domain != host)
            mark_in_flight(domain, now_ps);
    } else {
        window.requested = false;
        window.request_end_ps = now_ps;
        bench.across = false;
    }
    std::fflush(stdout);
}

void reset_edge(int domain, int level, uint64_t now_ps)
{
    if (level)
        sweep_reset_rise(domain, now_ps);
    if (domain == oscillator) {
        bench.osc_in_reset = level != 0;
        if (bench.started)
            std::printf("top_tb: %.3f us: oscillator domain %s reset, relay_drive %x, fault_n %d\n", us(now_ps),
                        level ? "enters" : "leaves", bench.relay_pins, bench.fault_pin);
        return;
    }
    if (domain >= receive) {
        int port = domain - receive;
        Port &state = bench.ports[port];
        if (!bench.started)
            return;
        if (level) {
            state.window = true;
            state.window_end_ps = ~uint64_t(0);
        } else {
            state.window_end_ps = now_ps + reopen_margin_ps;
            std::printf("top_tb: %.3f us: receive domain %d leaves reset\n", us(now_ps), port);
        }
        std::fflush(stdout);
        return;
    }

    Window &window = bench.windows[domain];
    if (level)
        window.entered_ps = now_ps;
    if (!bench.started) {
        window.in_reset = level != 0;
        return;
    }
    if (level) {
        window.in_reset = true;
        if (domain == core) {
            bench.epoch++;
            kenema_model_core_reset(bench.model);
            for (Port &state : bench.ports) {
                std::copy(std::begin(state.by_seq), std::end(state.by_seq), std::begin(state.old_by_seq));
                std::fill(std::begin(state.by_seq), std::end(state.by_seq), nullptr);
                state.next_seq = 0;
                state.mac_bytes.clear();
                state.tx_fresh = true;
                std::fill(std::begin(state.counters), std::end(state.counters), 0);
                state.missing = 0;
            }
        }
        if (domain != host)
            mark_in_flight(domain, now_ps);
        return;
    }

    // Start the drain of an engine reset alone
    bool core_too = bench.windows[core].in_reset || bench.windows[core].requested ||
                    bench.windows[core].entered_ps + 1000 * ns >= window.entered_ps;
    if (domain == engine && !core_too) {
        uint64_t length = now_ps - window.entered_ps;
        bench.recovery = true;
        bench.recovery_entered_ps = window.entered_ps;
        bench.recovery_release_ps = now_ps;
        bench.recovery_end_ps = now_ps + static_cast<uint64_t>(recovery_factor * static_cast<double>(length)) +
                                recovery_margin_ps;
        std::printf("top_tb: %.3f us: engine reset of %.3f us, latency bound held again for frames ending after "
                    "%.3f us\n", us(now_ps), us(length), us(bench.recovery_end_ps));
    }

    // Note what reaches the domain first after the release
    if (domain == core)
        for (Port &state : bench.ports)
            state.mac_bytes.clear();
    window.in_reset = false;
    window.open = true;
    window.release_ps = now_ps;
    window.end_ps = now_ps + reopen_margin_ps;
    window.report_pending = true;
    window.first_sram_ps = window.first_trace_ps = window.first_mac_ps = 0;
    int busy = 0;
    for (Port &state : bench.ports)
        busy += state.rx_state != 0;
    std::printf("top_tb: %.3f us: %s domain leaves reset with %d receive ports inside a frame\n", us(now_ps),
                domain_names[domain], busy);
    std::fflush(stdout);
}

void report_windows(uint64_t now_ps)
{
    for (int domain = 0; domain < 4; domain++) {
        Window &window = bench.windows[domain];
        if (!window.report_pending || now_ps < window.end_ps)
            continue;
        window.report_pending = false;
        auto after = [&](uint64_t at) {
            static char text[4][32];
            static int slot = 0;
            slot = (slot + 1) % 4;
            if (at)
                std::snprintf(text[slot], sizeof text[slot], "%.0f ns", static_cast<double>(at - window.release_ps) / ns);
            else
                std::snprintf(text[slot], sizeof text[slot], "none");
            return text[slot];
        };
        std::printf("top_tb: after the %s reset: first SRAM access %s, first engine trace %s, first MAC "
                    "frame %s\n", domain_names[domain], after(window.first_sram_ps), after(window.first_trace_ps),
                    after(window.first_mac_ps));
        std::fflush(stdout);
    }
}

// Ports around domain resets
// In the first cycle after a release, every crossing must still refuse,
// because it reopens by handshake. A port whose sender is reset with it has
// nothing to offer then, and the others must have had a transfer waiting.

const char *port_names[] = {"receive FIFO read side", "descriptor write", "descriptor read", "verdict into dispatch",
                            "SRAM request", "SRAM request queue", "core_clk register bridge",
                            "engine_clk register bridge", "egress push"};
constexpr int egress_port = 8;

bool sender_outside(int port, int domain)
{
    if (domain == engine && window_open(core))
        return false;
    switch (port) {
    case 0: return domain == core;
    case 1: case 2: return domain == engine;
    case 4: case 5: return domain == sram_domain;
    case 6: return domain == core;
    case 7: return domain == engine;
    default: return false;
    }
}

void first_cycle(int port, int index, int domain, int offered, int accepted, uint64_t now_ps)
{
    Window &window = bench.windows[domain];
    if (!bench.started || !window.used)
        return;
    const char *outcome = !offered ? "nothing offered" : accepted ? "offered and accepted" : "offered and refused";
    bool outside = sender_outside(port, domain);
    std::printf("top_tb: %.3f us: first cycle after the %s reset, %s %d: %s%s\n", us(now_ps), domain_names[domain],
                port_names[port], index, outcome, !offered && !outside ? ", the sender is reset with the port" : "");
    if (port != egress_port)
        check(!accepted, now_ps, "%s %d accepts a transfer in the first cycle after the %s reset", port_names[port],
              index, domain_names[domain]);
    if (outside && window.arranged)
        check(offered != 0, now_ps, "%s %d: no transfer was offered in the first cycle after the %s reset",
              port_names[port], index, domain_names[domain]);
    bench.first_cycles[domain]++;
}

void port_violation(int port, int index, uint64_t now_ps)
{
    if (!bench.started)
        return;
    report(now_ps, nullptr, "%s %d accepts a transfer while the logic behind it is in reset", port_names[port],
           index);
}

// Policers

uint32_t police_key(int engine_number, int port_in_link, int seq)
{
    return static_cast<uint32_t>((engine_number << 7) | (port_in_link << 6) | (seq & 63));
}

// Apply one traced update to the model's policers and compare the outcome
void police(int index, uint32_t stamp, int length, int pass, int engine_number, int port_in_link, int seq,
            uint64_t now_ps)
{
    int expected = kenema_model_police(bench.model, index & 15, stamp, static_cast<unsigned>(length));
    bench.police_updates++;
    bench.police_passed += pass != 0;
    check(expected == pass, now_ps, "policer %d at stamp %u, length %d: the design gives %s, the model %s", index,
          stamp, length, pass ? "pass" : "exceed", expected == 1 ? "pass" : expected == 0 ? "exceed" : "an error");

    PoliceOutcome &outcome = bench.police_outcomes[police_key(engine_number, port_in_link, seq)];
    outcome.pass = pass;
    outcome.policer = index;
    outcome.used = false;
    outcome.reset_cut = bench.windows[core].in_reset || bench.windows[engine].in_reset;
    outcome.at_ps = now_ps;
}

// The model asks for the outcome of the frame it is classifying
int police_hook(void *, int policer, int port, unsigned, unsigned)
{
    Record *record = bench.classifying;
    if (!record) {
        report(bench.now_ps, nullptr, "the model polices outside a classification");
        return -1;
    }
    auto found = bench.police_outcomes.find(police_key(port / 2, port % 2, record->seq));
    if (found == bench.police_outcomes.end() || found->second.used) {
        report(bench.now_ps, record, "the model polices with policer %d, the design traced no update", policer);
        return -1;
    }
    found->second.used = true;
    if (found->second.policer != policer)
        report(bench.now_ps, record, "the model uses policer %d, the design policer %d", policer,
               found->second.policer);
    return found->second.pass;
}

// Rule counters

// Hsiao (72,64) check columns: the bytes of weight 3 in ascending order, then
// the first eight of weight 5
const std::array<uint8_t, 64> &check_columns()
{
    static std::array<uint8_t, 64> columns = [] {
        std::array<uint8_t, 64> table{};
        int next = 0;
        for (int weight = 3; weight <= 5; weight += 2)
            for (int value = 0; value < 256 && next < 64; value++)
                if (__builtin_popcount(static_cast<unsigned>(value)) == weight)
                    table[next++] = static_cast<uint8_t>(value);
        return table;
    }();
    return columns;
}

int syndrome_of(uint64_t data, uint8_t check_bits)
{
    uint8_t syndrome = check_bits;
    for (int bit = 0; bit < 64; bit++)
        if ((data >> bit) & 1)
            syndrome ^= check_columns()[bit];
    return syndrome;
}

void counter_update(int engine_number, int rule, int bytes, int64_t cycle, uint64_t now_ps)
{
    bench.counter_probe = true;
    if (rule < 0 || rule > 2047) {
        report(now_ps, nullptr, "engine %d updates counter of rule %d", engine_number, rule);
        return;
    }
    bench.updated[2 * rule]++;
    bench.updated[2 * rule + 1] += static_cast<uint64_t>(bytes);
    int64_t distance = cycle - bench.last_update_cycle[rule];
    if (distance >= 0 && distance <= 8)
        bench.distance_seen[distance]++;
    bench.last_update_cycle[rule] = cycle;
}

void counter_word(int index, int width, const uint32_t *words)
{
    if (bench.memory_words.size() < 2048) {
        bench.memory_words.assign(2048, {0, 0});
        bench.memory_syndromes.assign(2048, {0, 0});
    }
    if (index < 0 || index >= 2048 || width != 144)
        return;
    auto bits = [&](int low, int count) {
        uint64_t value = 0;
        for (int bit = 0; bit < count; bit++) {
            int position = low + bit;
            value |= static_cast<uint64_t>((words[position / 32] >> (position % 32)) & 1) << bit;
        }
        return value;
    };
    for (int half = 0; half < 2; half++) {
        uint64_t data = bits(72 * half, 64);
        uint8_t check_bits = static_cast<uint8_t>(bits(72 * half + 64, 8));
        bench.memory_words[index][half] = data;
        bench.memory_syndromes[index][half] = syndrome_of(data, check_bits);
    }
}

// Every counter in the memory against the model and against the traced updates
void counter_memory_done(int depth, int width, uint64_t now_ps)
{
    if (depth != 2048 || width != 144) {
        report(now_ps, nullptr, "check cannot run: the counter memory is %d words of %d bits, the testbench reads "
                                "2048 of 144", depth, width);
        return;
    }
    bool model_comparable = bench.faults == 0 && bench.unsettled.empty();
    int against_model = 0, against_updates = 0, bad_check = 0, nonzero = 0;
    for (int index = 0; index < 4096; index++) {
        int word = index / 2, half = index % 2;
        uint64_t value = bench.memory_words[word][half];
        int syndrome = bench.memory_syndromes[word][half];
        uint64_t expected = kenema_model_counter(bench.model, index) + bench.counter_extra[index];
        nonzero += value != 0;
        if (bench.poisoned[word])
            continue;
        if (syndrome && bad_check++ < 5)
            report(now_ps, nullptr, "counter %d holds %llu with check syndrome %02x", index,
                   static_cast<unsigned long long>(value), syndrome);
        if (model_comparable && value != expected && against_model++ < 5)
            report(now_ps, nullptr, "counter %d holds %llu, the model gives %llu", index,
                   static_cast<unsigned long long>(value), static_cast<unsigned long long>(expected));
        if (bench.counter_probe && value != bench.updated[index] && against_updates++ < 5)
            report(now_ps, nullptr, "counter %d holds %llu, the traced updates add up to %llu", index,
                   static_cast<unsigned long long>(value), static_cast<unsigned long long>(bench.updated[index]));
    }
    check(bad_check == 0, now_ps, "%d counter words have a nonzero syndrome", bad_check);
    if (model_comparable)
        check(against_model == 0, now_ps, "%d of 4096 counters differ from the model", against_model);
    else
        std::printf("top_tb: counters not compared with the model, because %llu frames ended with a fault or a "
                    "reset cut a flow\n", static_cast<unsigned long long>(bench.faults));
    if (bench.counter_probe)
        check(against_updates == 0, now_ps, "%d of 4096 counters differ from the traced updates", against_updates);
    else
        report(now_ps, nullptr, "check cannot run: no counter update was seen at the counter unit");
    bench.counters_compared = true;
    std::printf("top_tb: %.3f us: 4096 rule counters read from the memory, %d nonzero\n", us(now_ps), nonzero);
}

// Rule counts against the fates of the frames
// A rule counts a frame when dispatch applies the frame's verdict, in the
// cycle it passes the frame to egress. A frame that a reset faults is counted
// only as faulted, and a frame that a core reset loses is not counted at all.
// Each traced verdict waits here for its frame's result at dispatch.
struct TracedVerdict {
    int seq = 0;
    int code = 0;
    int rule = 0;
    int bytes = 0;
    int epoch = 0;
    bool taken = false;
};

struct AppliedCount {
    uint64_t at_ps = 0;
    int rule = 0;
    int bytes = 0;
};

struct RuleCounts {
    bool results_seen = false;
    std::deque<TracedVerdict> traced[8];
    std::vector<uint64_t> certain = std::vector<uint64_t>(4096, 0);
    std::vector<uint64_t> possible = std::vector<uint64_t>(4096, 0);
    std::deque<AppliedCount> recent;
    std::vector<bool> cleared = std::vector<bool>(4096, false);
    uint32_t fault_action = 0;
    bool power_reset = false;
    uint64_t traced_total = 0, applied = 0, faulted = 0, lost = 0, uncertain = 0;
};

RuleCounts rule_counts;

// A count applied this close before a power-level reset or the final read of
// the memory may still be on its way to the counter memory
constexpr uint64_t count_flight_ps = 2000 * ns;

// Each link takes core_reset through a register of its own, so dispatch runs
// for a cycle after the edge that starts the next epoch. A take or result this
// soon after that edge still belongs to the epoch before.
constexpr uint64_t count_epoch_lag_ps = 100 * ns;

int dispatch_epoch(uint64_t now_ps)
{
    bool lagging = bench.epoch > 0 && now_ps < bench.windows[core].entered_ps + count_epoch_lag_ps;
    return lagging ? bench.epoch - 1 : bench.epoch;
}

void add_count(int rule, int bytes, bool certain, uint64_t now_ps)
{
    int index = 2 * (rule & 2047);
    certain = certain && !rule_counts.power_reset;
    std::vector<uint64_t> &counts = certain ? rule_counts.certain : rule_counts.possible;
    counts[index]++;
    counts[index + 1] += static_cast<uint64_t>(bytes);
    if (!certain) {
        rule_counts.uncertain++;
        return;
    }
    rule_counts.recent.push_back({now_ps, rule & 2047, bytes});
    while (rule_counts.recent.front().at_ps + count_flight_ps < now_ps)
        rule_counts.recent.pop_front();
}

// Move the counts applied since a time from the certain to the possible ones
void doubt_counts_since(uint64_t since_ps)
{
    for (const AppliedCount &count : rule_counts.recent) {
        if (count.at_ps < since_ps)
            continue;
        int index = 2 * count.rule;
        rule_counts.certain[index]--;
        rule_counts.certain[index + 1] -= static_cast<uint64_t>(count.bytes);
        rule_counts.possible[index]++;
        rule_counts.possible[index + 1] += static_cast<uint64_t>(count.bytes);
        rule_counts.uncertain++;
    }
    rule_counts.recent.clear();
}

// A verdict whose frame got no result: a core reset cut it, or a force held
// its result back from egress. One that dispatch took may have been counted.
void settle_verdict(const TracedVerdict &verdict, uint64_t now_ps)
{
    if (verdict.taken)
        add_count(verdict.rule, verdict.bytes, false, now_ps);
    else
        rule_counts.lost++;
}

void sweep_traced(const Record &record, int port, int seq);
void sweep_taken(int port, int seq, int epoch);
void sweep_result(int port, int seq, int epoch, bool applied);

void count_traced(const Record &record, int port, int seq, int code, int rule)
{
    rule_counts.traced_total++;
    int bytes = static_cast<int>(record.frame.bytes.size());

    // Without dispatch (the stand-in) every traced verdict is applied at once
    if (!bench.dispatch_probe) {
        add_count(rule, bytes, code != fault, bench.now_ps);
        return;
    }
    TracedVerdict verdict;
    verdict.seq = seq & 63;
    verdict.code = code;
    verdict.rule = rule;
    verdict.bytes = bytes;
    verdict.epoch = record.epoch;
    rule_counts.traced[port].push_back(verdict);
    sweep_traced(record, port, seq);
}

void count_taken(int port, int seq)
{
    int epoch = dispatch_epoch(bench.now_ps);
    for (TracedVerdict &verdict : rule_counts.traced[port])
        if (!verdict.taken && verdict.seq == (seq & 63) && verdict.epoch == epoch) {
            verdict.taken = true;
            break;
        }
    sweep_taken(port, seq, epoch);
}

// Fates at the result of dispatch
constexpr int fate_none = 0, fate_applied = 1, fate_faulted = 2;

// A frame that dispatch faults before its verdict is traced is never sent.
// It is retired at once, so that a verdict traced 64 sequence numbers later is
// not taken for it when no later frame of the port is sent to pass it over.
void retire_swept(int port, int seq, int epoch)
{
    for (Record &record : bench.ports[port].records)
        if (record.stored && !record.ended && record.seq == (seq & 63) && record.epoch == epoch) {
            if (record.fault_risk || record.loss_risk)
                record.passed_over = true;
            break;
        }
    retire(port);
}

void count_result(int engine_number, int side, int seq, int code, uint64_t now_ps)
{
    rule_counts.results_seen = true;
    int port = 2 * engine_number + side;
    std::deque<TracedVerdict> &queue = rule_counts.traced[port];
    int epoch = dispatch_epoch(now_ps);
    if (epoch == bench.epoch)
        queue.erase(std::remove_if(queue.begin(), queue.end(), [&](const TracedVerdict &verdict) {
                        if (verdict.epoch < epoch)
                            settle_verdict(verdict, now_ps);
                        return verdict.epoch < epoch;
                    }), queue.end());

    // A fault is passed on as a forward where FAULT_ACTION says so
    int sweep_code = (rule_counts.fault_action >> engine_number) & 1 ? forward : fault;
    auto waiting = [&](bool taken) {
        return std::find_if(queue.begin(), queue.end(), [&](const TracedVerdict &verdict) {
            return verdict.taken == taken && verdict.seq == (seq & 63) && verdict.epoch == epoch;
        });
    };

    // A verdict that dispatch took is applied if the code fits, and swept if not
    int fate = fate_none;
    auto verdict = waiting(true);
    if (verdict != queue.end()) {
        int expected = verdict->code == forward ? forward : verdict->code == fault ? sweep_code : drop;
        if (code == expected) {
            bool sweep_alike = code == sweep_code && (window_open(core) || window_open(engine));
            add_count(verdict->rule, verdict->bytes, verdict->code != fault && !sweep_alike, now_ps);
            rule_counts.applied++;
            fate = fate_applied;
        } else {
            rule_counts.faulted++;
            fate = fate_faulted;
        }
        queue.erase(verdict);
    } else if ((verdict = waiting(false)) != queue.end()) {
        rule_counts.faulted++;
        fate = fate_faulted;
        queue.erase(verdict);
    }
    sweep_result(port, seq, epoch, fate == fate_applied);
    if (fate == fate_none && code == fault)
        retire_swept(port, seq, epoch);
}

// The counter unit in its power-level reset
void count_power_reset(int level, uint64_t now_ps)
{
    if (level && bench.started && !rule_counts.power_reset) {
        std::printf("top_tb: %.3f us: rule counter unit enters its power-level reset, the counts of the last %.0f us "
                    "may be lost\n", us(now_ps), us(count_flight_ps));
        doubt_counts_since(now_ps > count_flight_ps ? now_ps - count_flight_ps : 0);
    }
    rule_counts.power_reset = level != 0;
}

void count_written(uint32_t address, uint32_t data)
{
    if (address == 0x0007)
        rule_counts.fault_action = data;
    if (address >= 0x4000 && address < 0x6000)
        rule_counts.cleared[(address - 0x4000) / 2] = true;
}

// Every rule counter in the memory against the verdicts that dispatch applied
void rule_counts_done(int depth, uint64_t now_ps)
{
    if (depth != 2048 || bench.memory_width != 144 || bench.memory_words.size() != 2048) {
        report(now_ps, nullptr, "check cannot run: the counter memory is %d words of %d bits, the testbench reads "
                                "2048 of 144", depth, bench.memory_width);
        return;
    }
    if (bench.dispatch_probe && rule_counts.traced_total && !rule_counts.results_seen) {
        report(now_ps, nullptr, "check cannot run: %llu verdicts were traced but no result of dispatch was seen",
               static_cast<unsigned long long>(rule_counts.traced_total));
        return;
    }
    for (std::deque<TracedVerdict> &queue : rule_counts.traced) {
        for (const TracedVerdict &verdict : queue)
            settle_verdict(verdict, now_ps);
        queue.clear();
    }
    doubt_counts_since(now_ps > count_flight_ps ? now_ps - count_flight_ps : 0);

    int compared = 0, differ = 0, skipped = 0;
    for (int index = 0; index < 4096; index++) {
        int word = index / 2, half = index % 2;
        if (bench.poisoned[word] || bench.memory_syndromes[word][half] || rule_counts.cleared[index]) {
            skipped++;
            continue;
        }
        compared++;
        uint64_t value = bench.memory_words[word][half];
        uint64_t low = rule_counts.certain[index];
        uint64_t high = low + rule_counts.possible[index];
        if (value >= low && value <= high)
            continue;
        if (differ++ >= 5)
            continue;
        if (low == high)
            report(now_ps, nullptr, "counter %d (rule %d %s) holds %llu, the verdicts that dispatch applied give %llu",
                   index, word, half ? "bytes" : "packets", static_cast<unsigned long long>(value),
                   static_cast<unsigned long long>(low));
        else
            report(now_ps, nullptr, "counter %d (rule %d %s) holds %llu, the verdicts that dispatch applied give %llu "
                                    "to %llu", index, word, half ? "bytes" : "packets",
                   static_cast<unsigned long long>(value), static_cast<unsigned long long>(low),
                   static_cast<unsigned long long>(high));
    }
    if (!bench.dispatch_probe)
        std::printf("top_tb: no dispatch probe, so the rule counters are compared with the traced verdicts\n");
    std::printf("top_tb: rule counters against the frames: %llu verdicts traced, %llu applied by dispatch, %llu "
                "frames faulted by dispatch, %llu lost in a core reset, %llu counts that a reset leaves open, %d "
                "counters compared, %d left out (damaged or cleared by the host)\n",
                static_cast<unsigned long long>(rule_counts.traced_total),
                static_cast<unsigned long long>(rule_counts.applied),
                static_cast<unsigned long long>(rule_counts.faulted), static_cast<unsigned long long>(rule_counts.lost),
                static_cast<unsigned long long>(rule_counts.uncertain), compared, skipped);
    check(differ == 0, now_ps, "%d of %d rule counters differ from the verdicts that dispatch applied", differ,
          compared);
}

// Reset sweep across the verdicts of single ACKs on link 0
// The connection is opened through the rules, then ACK k ends at start + k x
// period on port 0, and the link carries nothing else. After each ACK the
// host sets and clears the domain's CONTROL bit, timed so that the reset rises
// at first + k x step from the moment that the ACK's verdict leaves the engine.
// That moment and the delay from the start of a CONTROL write to the reset
// are measured first, on an ACK and a reset of their own.
constexpr int sweep_link = 0;
constexpr int sweep_rule = 30;
constexpr uint64_t sweep_open_limit_ps = 300000 * ns;

// A CONTROL write reaches the reset through two clock crossings, so a reset
// can rise a few cycles off its planned offset
constexpr int64_t sweep_reach_ps = 60 * ns;

enum class SweepPhase { idle, open, calibrate, before, frames, after, done };
const char *sweep_phase_names[] = {"idle", "open", "calibrate", "before", "frames", "after", "done"};

struct SweepFrame {
    uint64_t identity = 0;
    uint64_t end_ps = 0;
    int64_t offset_ps = 0;
    int seq = -1;
    int epoch = 0;
    uint64_t reset_ps = 0;
    uint64_t handed_ps = 0;
    bool taken = false;
    int fate = fate_none;
};

struct Sweep {
    bool held = false;
    int domain = -1;
    SweepPhase phase = SweepPhase::idle;
    uint64_t period_ps = 0;
    int64_t first_ps = 0, step_ps = 0;
    uint64_t frame_ps = 0;

    // Opening frames, the last one timing the verdict
    std::vector<DirectedFrame> opening;
    size_t opened = 0;
    bool waiting = false;
    uint64_t waiting_identity = 0;
    uint64_t released_ps = 0, open_limit_ps = 0;
    int timing_seq = -1;
    uint64_t timing_end_ps = 0, timing_handed_ps = 0;

    // Delays measured before the sweep
    uint64_t verdict_delay_ps = 0, write_delay_ps = 0;
    uint64_t write_ps = 0, reset_ps = 0;
    int access = 0;

    std::vector<SweepFrame> frames;
    std::map<uint64_t, size_t> by_identity;
    size_t started = 0, written = 0;
    int late = 0;
    uint32_t reads[2][3] = {};
    uint64_t carried = 0;
};

Sweep sweep;

int sweep_control_bit()
{
    return 12 + sweep.domain;
}

// The link's ports stay quiet outside the frames that the sweep sends
bool sweep_holds(int port, uint64_t now_ps)
{
    if (!sweep.held || port / 2 != sweep_link)
        return false;
    if (sweep.phase == SweepPhase::open)
        return sweep.opened >= sweep.opening.size() || sweep.waiting ||
               sweep.opening[sweep.opened].port != port || now_ps < sweep.released_ps;
    if (sweep.phase == SweepPhase::frames && port == 2 * sweep_link && sweep.started < sweep.frames.size())
        return now_ps + sweep.frame_ps < sweep.frames[sweep.started].end_ps;
    return true;
}

// Keep the generator's identity and send the sweep's frame
void sweep_take(int port, Frame &frame)
{
    if (!sweep.held || port / 2 != sweep_link)
        return;
    if (sweep.phase == SweepPhase::open) {
        const DirectedFrame &next = sweep.opening[sweep.opened++];
        frame.bytes = next.bytes;
        frame.label = next.label;
        sweep.waiting = true;
        sweep.waiting_identity = frame.identity;
    } else {
        frame.bytes = sweep.opening.back().bytes;
        frame.label = "modbus ack of the sweep";
        sweep.by_identity[frame.identity] = sweep.started;
        sweep.frames[sweep.started++].identity = frame.identity;
    }
    stamp_directed(frame.bytes, frame.port, static_cast<uint32_t>(frame.identity));
    frame.kind = Kind::good;
    frame.error_byte = -1;
}

SweepFrame *sweep_frame(uint64_t identity)
{
    auto found = sweep.by_identity.find(identity);
    return found == sweep.by_identity.end() ? nullptr : &sweep.frames[found->second];
}

void sweep_traced(const Record &record, int port, int seq)
{
    if (!sweep.held || port / 2 != sweep_link)
        return;

    // Each opening frame must be forwarded by the Modbus rule
    if (sweep.waiting && record.frame.identity == sweep.waiting_identity) {
        sweep.waiting = false;
        sweep.released_ps = bench.now_ps + 2000 * ns;
        check(record.rtl_code == forward && record.rtl_rule == sweep_rule, bench.now_ps,
              "%s on port %d: verdict %d rule %d, the connection must open with a forward by rule %d",
              record.frame.label, port, record.rtl_code, record.rtl_rule, sweep_rule);
        if (sweep.opened == sweep.opening.size()) {
            sweep.timing_seq = seq & 63;
            sweep.timing_end_ps = record.end_ps;
        }
        return;
    }
    if (SweepFrame *frame = sweep_frame(record.frame.identity)) {
        frame->seq = seq & 63;
        frame->epoch = record.epoch;
    }
}

// Verdicts that engine 0 hands to its verdict FIFO
void sweep_handed(int engine_number, int port_in_link, int seq, uint64_t now_ps)
{
    if (!sweep.held || engine_number != sweep_link || port_in_link != 0)
        return;
    if (sweep.phase == SweepPhase::open && (seq & 63) == sweep.timing_seq && !sweep.timing_handed_ps) {
        sweep.timing_handed_ps = now_ps;
        return;
    }
    // The engine leaves the core reset later than dispatch, so a frame of the
    // epoch before can still be handed over
    for (int epoch : {bench.epoch, bench.epoch - 1})
        for (SweepFrame &frame : sweep.frames)
            if (frame.seq == (seq & 63) && frame.epoch == epoch && !frame.handed_ps && frame.fate == fate_none) {
                frame.handed_ps = now_ps;
                return;
            }
}

void sweep_taken(int port, int seq, int epoch)
{
    if (!sweep.held || port != 2 * sweep_link)
        return;
    for (SweepFrame &frame : sweep.frames)
        if (frame.seq == (seq & 63) && frame.epoch == epoch && !frame.taken && frame.fate == fate_none) {
            frame.taken = true;
            return;
        }
}

// Every result of a sweep frame that does not apply its verdict faults it. A
// frame faulted before its verdict was traced has no sequence number here
// yet, so its record is looked up.
void sweep_result(int port, int seq, int epoch, bool applied)
{
    if (!sweep.held || port != 2 * sweep_link)
        return;
    for (Record &record : bench.ports[port].records) {
        SweepFrame *frame = sweep_frame(record.frame.identity);
        if (!frame || !record.stored || record.seq != (seq & 63) || record.epoch != epoch ||
            frame->fate != fate_none)
            continue;
        frame->fate = applied ? fate_applied : fate_faulted;
        frame->end_ps = record.end_ps;
        return;
    }
}

void sweep_reset_rise(int domain, uint64_t now_ps)
{
    if (domain != sweep.domain)
        return;
    if (sweep.phase == SweepPhase::calibrate && !sweep.reset_ps)
        sweep.reset_ps = now_ps;
    if (sweep.phase == SweepPhase::frames && sweep.written < sweep.frames.size() &&
        !sweep.frames[sweep.written].reset_ps)
        sweep.frames[sweep.written].reset_ps = now_ps;
}

// Reset offset from the moment the frame's verdict left the engine, or would
// have left it had the reset not come first
int64_t sweep_offset(const SweepFrame &frame)
{
    bool handed = frame.handed_ps && frame.handed_ps < frame.reset_ps + 1000 * ns;
    uint64_t moment = handed ? frame.handed_ps : frame.end_ps + sweep.verdict_delay_ps;
    return static_cast<int64_t>(frame.reset_ps) - static_cast<int64_t>(moment);
}

// A frame still in the ring after an engine reset is dispatched again later
const char *sweep_fate(const SweepFrame &frame)
{
    if (frame.fate == fate_applied)
        return "applied";
    if (frame.handed_ps && !frame.taken)
        return frame.fate == fate_faulted ? "handed over, discarded at the reset and faulted by dispatch"
                                          : "handed over, discarded at the reset and lost";
    if (frame.fate == fate_faulted)
        return "faulted by dispatch";
    return sweep.domain == engine ? "not given yet, the ACK waits in the ring" : "lost in the reset";
}

uint64_t parse_time(const std::string &text);
int domain_code(const std::string &name);

bool sweep_configure(const std::vector<std::string> &args)
{
    auto signed_time = [](const std::string &text) {
        return text[0] == '-' ? -static_cast<int64_t>(parse_time(text.substr(1)))
                              : static_cast<int64_t>(parse_time(text));
    };
    sweep.domain = domain_code(args[0]);
    int count = std::atoi(args[1].c_str());
    sweep.period_ps = parse_time(args[2]);
    sweep.first_ps = signed_time(args[3]);
    int64_t last_ps = signed_time(args[4]);
    if ((sweep.domain != core && sweep.domain != engine) || count < 2 || last_ps <= sweep.first_ps ||
        !bench.started || !bench.dispatch_probe) {
        std::printf("top_tb: verdict_sweep needs the core or engine domain, two frames or more, last > first, "
                    "a run before it and the dispatch probe\n");
        return false;
    }
    sweep.step_ps = (last_ps - sweep.first_ps) / (count - 1);

    // Give the link's ports the 12-byte gap of full load, because a gap drawn
    // for a light load can hold back the start of the next ACK
    Mix full;
    full.name = "arp";
    full.arp_flood = full.minimum_only = true;
    full.load = 100;
    bench.generator->set_mix(2 * sweep_link, full);
    bench.generator->set_mix(2 * sweep_link + 1, full);
    sweep.frames.assign(static_cast<size_t>(count), SweepFrame());
    sweep.opening = modbus_frames(sweep_link);
    sweep.opening.push_back(sweep.opening.back());
    sweep.opening.back().label = "modbus ack that times the verdict";
    sweep.frame_ps = (8 + 64) * 8 * ns;
    sweep.released_ps = std::max(bench.now_ps, bench.run_start_ps + reopen_margin_ps + 1000 * ns);
    sweep.open_limit_ps = bench.now_ps + sweep_open_limit_ps;
    sweep.phase = SweepPhase::open;
    std::printf("top_tb: verdict sweep on link %d: %d ACKs %.3f us apart, %s reset from %+.3f to %+.3f us of each "
                "verdict in steps of %.0f ns\n", sweep_link, count, us(sweep.period_ps), domain_names[sweep.domain],
                sweep.first_ps / 1e6, last_ps / 1e6, static_cast<double>(sweep.step_ps) / ns);
    return true;
}

// Next host step of the sweep: 0 at the end, 1 for an access after the delay,
// 2 for a wait alone
struct SweepAccess {
    bool write = false;
    uint32_t address = 0;
    uint32_t data = 0;
    uint64_t delay_ps = 0;
};

void sweep_plan(uint64_t now_ps)
{
    // Leave room for the first reset's write before its frame ends
    uint64_t first_end_ps = now_ps + sweep.write_delay_ps + 4000 * ns;
    for (size_t index = 0; index < sweep.frames.size(); index++) {
        SweepFrame &frame = sweep.frames[index];
        frame.end_ps = first_end_ps + index * sweep.period_ps;
        frame.offset_ps = sweep.first_ps + static_cast<int64_t>(index) * sweep.step_ps;
    }
    sweep.carried = bench.carried[2 * sweep_link + 1];
    std::printf("top_tb: %.3f us: verdict sweep starts, the verdict leaves the engine %.3f us after the last "
                "byte and the reset rises %.3f us after the CONTROL write starts\n", us(now_ps),
                us(sweep.verdict_delay_ps), us(sweep.write_delay_ps));
}

void sweep_report_frame(size_t index, uint64_t now_ps)
{
    const SweepFrame &frame = sweep.frames[index];
    if (!frame.reset_ps) {
        report(now_ps, nullptr, "ACK %zu of the verdict sweep saw no %s reset", index + 1, domain_names[sweep.domain]);
        return;
    }
    std::printf("top_tb: %.3f us: ACK %zu of %zu: %s reset %+.0f ns from its verdict (%+.0f ns planned), verdict %s\n",
                us(now_ps), index + 1, sweep.frames.size(), domain_names[sweep.domain],
                static_cast<double>(sweep_offset(frame)) / ns, static_cast<double>(frame.offset_ps) / ns,
                sweep_fate(frame));
}

int sweep_next(uint64_t now_ps, SweepAccess &access)
{
    const uint32_t control_set = bench.control | (1u << sweep_control_bit());
    const uint32_t faulted_register = 0x0300 + 16 * sweep_link + 3;
    const uint32_t counter_register = 0x4000 + 4 * sweep_rule;
    const uint32_t reads[3] = {counter_register, counter_register + 1, faulted_register};

    switch (sweep.phase) {
    case SweepPhase::open:
        if (sweep.opened < sweep.opening.size() || sweep.waiting || !sweep.timing_handed_ps) {
            if (now_ps < sweep.open_limit_ps) {
                access.delay_ps = 1000 * ns;
                return 2;
            }
            report(now_ps, nullptr, "check cannot run: the connection of the verdict sweep did not open within %.0f us",
                   us(sweep_open_limit_ps));
            sweep.phase = SweepPhase::done;
            return 0;
        }
        sweep.verdict_delay_ps = sweep.timing_handed_ps - sweep.timing_end_ps;
        sweep.phase = SweepPhase::calibrate;
        sweep.access = 0;
        access.delay_ps = 2000 * ns;
        return 2;

    case SweepPhase::calibrate:
        if (sweep.access == 0) {
            sweep.write_ps = now_ps;
            access.write = true;
            access.address = 0x0002;
            access.data = control_set;
            return 1;
        }
        if (sweep.access == 1) {
            reset_request(sweep.domain, 0, now_ps);
            access.write = true;
            access.address = 0x0002;
            access.data = bench.control;
            return 1;
        }
        if (!sweep.reset_ps) {
            report(now_ps, nullptr, "check cannot run: CONTROL bit %d raised no %s reset", sweep_control_bit(),
                   domain_names[sweep.domain]);
            sweep.phase = SweepPhase::done;
            return 0;
        }
        sweep.write_delay_ps = sweep.reset_ps - sweep.write_ps;
        sweep.phase = SweepPhase::before;
        sweep.access = 0;
        access.delay_ps = 5000 * ns;
        return 2;

    case SweepPhase::before:
    case SweepPhase::after:
        if (sweep.access < 3) {
            access.address = reads[sweep.access];
            return 1;
        }
        if (sweep.phase == SweepPhase::after) {
            sweep.phase = SweepPhase::done;
            return 0;
        }
        sweep_plan(now_ps);
        sweep.phase = SweepPhase::frames;
        sweep.access = 0;
        [[fallthrough]];

    case SweepPhase::frames: {
        if (sweep.written == sweep.frames.size()) {
            sweep.phase = SweepPhase::after;
            sweep.access = 0;
            access.delay_ps = 20000 * ns;
            return 2;
        }
        const SweepFrame &frame = sweep.frames[sweep.written];
        access.write = true;
        access.address = 0x0002;
        if (sweep.access == 1) {
            reset_request(sweep.domain, 0, now_ps);
            access.data = bench.control;
            return 1;
        }
        int64_t start = static_cast<int64_t>(frame.end_ps + sweep.verdict_delay_ps) + frame.offset_ps -
                        static_cast<int64_t>(sweep.write_delay_ps);
        if (start < static_cast<int64_t>(now_ps))
            sweep.late++;
        else
            access.delay_ps = static_cast<uint64_t>(start) - now_ps;
        access.data = control_set;
        return 1;
    }

    default:
        return 0;
    }
}

void sweep_done(int status, uint32_t value, int unknown, uint64_t now_ps)
{
    if (unknown)
        report(now_ps, nullptr, "host access of the verdict sweep: spi_miso undefined");
    switch (sweep.phase) {
    case SweepPhase::calibrate:
    case SweepPhase::frames:
        // Mark the request once the set has gone out, as a reset through CONTROL does
        if (sweep.access == 0) {
            reset_request(sweep.domain, 1, now_ps);
            bench.windows[sweep.domain].arranged = false;
            sweep.access = 1;
            return;
        }
        sweep.access = 0;
        if (sweep.phase == SweepPhase::frames)
            sweep_report_frame(sweep.written++, now_ps);
        else
            sweep.access = 2;
        return;
    case SweepPhase::before:
    case SweepPhase::after:
        check(status == 0, now_ps, "host read of the verdict sweep returns status %02x", status);
        sweep.reads[sweep.phase == SweepPhase::after][sweep.access++] = value;
        return;
    default:
        return;
    }
}

// Every ACK counted once, by its rule or as faulted
void report_sweep(uint64_t now_ps)
{
    if (sweep.domain < 0)
        return;
    if (sweep.phase != SweepPhase::done || sweep.written != sweep.frames.size()) {
        report(now_ps, nullptr, "check cannot run: the verdict sweep stopped in its %s phase after %zu of %zu ACKs",
               sweep_phase_names[static_cast<int>(sweep.phase)], sweep.written, sweep.frames.size());
        return;
    }
    auto counter = [](const uint32_t *words) { return static_cast<uint64_t>(words[1]) << 32 | words[0]; };
    uint64_t counted = counter(sweep.reads[1]) - counter(sweep.reads[0]);
    uint64_t faulted = static_cast<uint32_t>(sweep.reads[1][2] - sweep.reads[0][2]);
    uint64_t sent = bench.carried[2 * sweep_link + 1] - sweep.carried;
    uint64_t fates[3] = {0, 0, 0}, discarded = 0;
    int64_t lowest = INT64_MAX, highest = INT64_MIN;
    for (const SweepFrame &frame : sweep.frames) {
        fates[frame.fate]++;
        discarded += frame.handed_ps && !frame.taken;
        if (frame.reset_ps) {
            lowest = std::min(lowest, sweep_offset(frame));
            highest = std::max(highest, sweep_offset(frame));
        }
    }
    const int64_t last = sweep.first_ps + static_cast<int64_t>(sweep.frames.size() - 1) * sweep.step_ps;
    std::printf("top_tb: verdict sweep: %zu ACKs, %s resets from %+.3f to %+.3f us of the verdict, %llu verdicts "
                "applied, %llu frames faulted by dispatch, %llu lost, %llu verdicts discarded after the engine "
                "handed them over\n", sweep.frames.size(), domain_names[sweep.domain], lowest / 1e6, highest / 1e6,
                static_cast<unsigned long long>(fates[fate_applied]),
                static_cast<unsigned long long>(fates[fate_faulted]), static_cast<unsigned long long>(fates[fate_none]),
                static_cast<unsigned long long>(discarded));
    std::printf("top_tb: verdict sweep: rule %d counts %llu packets, engine %d faulted frames %u to %u, %llu ACKs "
                "sent on port %d\n", sweep_rule, static_cast<unsigned long long>(counted), sweep_link,
                sweep.reads[0][2], sweep.reads[1][2], static_cast<unsigned long long>(sent), 2 * sweep_link + 1);

    check(sweep.late == 0, now_ps, "the writes of %d ACKs started late, %.3f us is too short for two CONTROL writes",
          sweep.late, us(sweep.period_ps));
    check(lowest <= sweep.first_ps + sweep_reach_ps && highest >= last - sweep_reach_ps, now_ps,
          "check cannot run: the resets rose from %+.3f to %+.3f us of the verdicts, the sweep asks for %+.3f to "
          "%+.3f us", lowest / 1e6, highest / 1e6, sweep.first_ps / 1e6, last / 1e6);
    check(discarded > 0, now_ps, "check cannot run: no verdict of the sweep was still in the verdict FIFO at a reset");
    if (sweep.domain == engine) {
        check(counted + faulted == sweep.frames.size(), now_ps,
              "rule %d counts %llu ACKs and engine %d faults %llu, %llu counts for %zu ACKs", sweep_rule,
              static_cast<unsigned long long>(counted), sweep_link, static_cast<unsigned long long>(faulted),
              static_cast<unsigned long long>(counted + faulted), sweep.frames.size());
        check(sent == counted, now_ps, "%llu ACKs sent on port %d, rule %d counts %llu", static_cast<unsigned long long>(sent),
              2 * sweep_link + 1, sweep_rule, static_cast<unsigned long long>(counted));
    } else {
        // A core reset clears the faulted frames, and can lose a frame after its verdict was applied
        check(counted == fates[fate_applied], now_ps, "rule %d counts %llu ACKs, dispatch applied %llu verdicts",
              sweep_rule, static_cast<unsigned long long>(counted),
              static_cast<unsigned long long>(fates[fate_applied]));
        check(sent <= counted, now_ps, "%llu ACKs sent on port %d, rule %d counts only %llu",
              static_cast<unsigned long long>(sent), 2 * sweep_link + 1, sweep_rule,
              static_cast<unsigned long long>(counted));
    }
}

// Ring occupancy

void ring_level(int port, uint32_t used, uint64_t now_ps)
{
    bench.ring_probe = true;
    bench.ring_peak[port] = std::max(bench.ring_peak[port], used);
    if (!bench.run_total_ps || now_ps < bench.run_start_ps)
        return;
    uint64_t offset = now_ps - bench.run_start_ps;
    if (offset >= bench.run_total_ps)
        return;
    int fifth = static_cast<int>(5 * offset / bench.run_total_ps);
    int half = static_cast<int>(2 * offset / bench.run_total_ps);
    bench.ring_fifth[port][fifth] = std::max(bench.ring_fifth[port][fifth], used);
    bench.ring_half[port][half] = std::max(bench.ring_half[port][half], used);
}

// Relays

const char *event_names[] = {"ref_clk stopped", "core PLL lock lost", "engine context stalled",
                             "direction stalled"};

void relay_pins(int drive, int fault_level, uint64_t now_ps)
{
    if (bench.osc_in_reset && drive && bench.started)
        report(now_ps, nullptr, "relay_drive %x while the oscillator domain is in reset", drive);
    bench.relay_pins = drive;
    bench.fault_pin = fault_level;
}

// Window from the start of the stopped age to the fall of relay_drive, in
// oscillator periods (Budgets, Relay bound)
struct RelayWindow {
    double above_periods;
    double within_periods;
};

const RelayWindow relay_windows[] = {{0, 21}, {3, 4}, {2048, 3076}, {2048, 3076}};

void relay_measured(int drive, uint64_t elapsed_ps, uint64_t age_ps, uint64_t now_ps)
{
    const char *name = event_names[bench.event_code & 3];
    const RelayWindow &window = relay_windows[bench.event_code & 3];
    double period_ps = 412.9e3 / (1.0 + bench.osc_percent / 100.0);
    double periods = static_cast<double>(age_ps) / period_ps;
    bool fallen = (drive & bench.relay_links) == 0;
    std::printf("top_tb: %.3f us: %s, relay_drive of links %x %s %.3f ms after the event and %.1f oscillator "
                "periods after the age started, window above %.0f and within %.0f periods, fault_n %d\n",
                us(now_ps), name, bench.relay_links, fallen ? "fell" : "still high",
                static_cast<double>(elapsed_ps) / 1e9, periods, window.above_periods, window.within_periods,
                bench.fault_pin);
    check(fallen, now_ps, "%s: relay_drive of links %x did not fall", name, bench.relay_links);
    if (fallen)
        check(periods > window.above_periods && periods <= window.within_periods, now_ps,
              "%s: relay_drive fell %.1f oscillator periods after the age started, outside %.0f to %.0f", name,
              periods, window.above_periods, window.within_periods);
    check((drive & ~bench.relay_links & 15) == (0xF & ~bench.relay_links), now_ps,
          "%s: relay_drive %x, links outside %x must stay inline", name, drive, bench.relay_links);
}

// Power-up SRAM clear
// The clear build starts the SRAM model with random contents. Every word must
// be written after the last SRAM domain reset that came before the clear had
// finished, and STATUS bit 4 must read 1 until then.
constexpr uint32_t sram_words = 1u << 19;

// STATUS bit 4 reaches host_clk through a synchronizer after the clear ends,
// so a read that starts this soon after the last word may still show it
constexpr uint64_t clear_status_margin_ps = 1000 * ns;

// A run of this many zero writes from word 0 up after the clear is a second clear
constexpr uint32_t second_clear_words = 16;

struct SramClear {
    bool armed = false;
    std::vector<uint64_t> power_up;
    std::vector<bool> written;
    uint32_t count = 0;
    uint64_t start_ps = 0;
    uint64_t release_ps = 0;
    bool done = false;
    uint64_t done_ps = 0;
    int interrupted = 0;
    int kept = 0;
    uint32_t kept_words = 0;
    uint64_t busy_reads = 0, idle_reads = 0;
    bool early_reported = false, late_reported = false, idle_seen = false;
    uint32_t restart_run = 0;
    bool restart_reported = false;
};

SramClear sram_clear;

uint32_t power_up_words()
{
    uint32_t words = 0;
    for (uint32_t address = 0; address < sram_words; address++)
        words += bench.sram[address] == sram_clear.power_up[address];
    return words;
}

// Fill the SRAM model as a real part powers up
// The clear leaves every word zero, so the model must start from an empty
// image for the tables to agree after it.
void sram_power_up(uint32_t seed)
{
    uint32_t loaded = 0;
    for (uint32_t address = 0; address < sram_words; address++)
        loaded += kenema_model_sram_word(bench.model, address) != 0;
    check(loaded == 0, 0, "check cannot run: the SRAM image holds %u words, and the clear build needs an empty one",
          loaded);

    std::mt19937_64 random(seed * 104729ull + 3);
    uint32_t bad = 0;
    for (uint32_t address = 0; address < sram_words; address++) {
        uint64_t word = random() & 0xFFFFFFFFFull;
        bad += (word >> 32) != (parity_of(static_cast<uint32_t>(word)) >> 32);
        bench.sram[address] = word;
    }
    sram_clear.power_up = bench.sram;
    sram_clear.written.assign(sram_words, false);
    sram_clear.armed = true;
    std::printf("top_tb: SRAM model powers up with random contents, %u of %u words with bad parity\n", bad,
                sram_words);
}

bool sram_clear_pending()
{
    return sram_clear.armed && !sram_clear.done;
}

void sram_clear_edge(int level, uint64_t now_ps)
{
    SramClear &clear = sram_clear;

    // Note the start of the PLL domains and each later release
    if (!level) {
        bool first = clear.start_ps == 0;
        if (first)
            clear.start_ps = now_ps;
        clear.release_ps = now_ps;
        clear.restart_run = 0;
        if (clear.armed)
            std::printf("top_tb: %.3f us: SRAM domain leaves reset, %s\n", us(now_ps),
                        first ? "the clear must write every word"
                        : clear.done ? "after the clear, which must not run again"
                                     : "before the clear has finished, so every word must be written again");
        return;
    }
    if (!clear.armed || !clear.start_ps)
        return;

    if (clear.done) {
        uint32_t words = 0;
        for (uint32_t address = 0; address < sram_words; address++)
            words += bench.sram[address] != 0;
        clear.kept++;
        clear.kept_words = std::max(clear.kept_words, words);
        std::printf("top_tb: %.3f us: SRAM domain enters reset after the clear, with %u table words to keep\n",
                    us(now_ps), words);
        return;
    }

    // Forget the words of a clear that the reset ends
    clear.interrupted++;
    std::printf("top_tb: %.3f us: SRAM domain enters reset with %u of %u words written since %.3f us\n", us(now_ps),
                clear.count, sram_words, us(clear.release_ps));
    std::fill(clear.written.begin(), clear.written.end(), false);
    clear.count = 0;
}

// Take one SRAM write after it has been stored
void sram_clear_write(uint32_t address, uint64_t word, int lanes, uint64_t now_ps)
{
    SramClear &clear = sram_clear;
    if (!clear.armed)
        return;

    // Watch for a second clear
    if (clear.done) {
        bool zero = word == 0 && lanes == 0xF;
        if (zero && address == clear.restart_run)
            clear.restart_run++;
        else
            clear.restart_run = zero && address == 0 ? 1 : 0;
        if (clear.restart_run == second_clear_words && !clear.restart_reported) {
            clear.restart_reported = true;
            report(now_ps, nullptr, "the SRAM clear runs again after the SRAM domain left reset at %.3f us, though "
                   "it had finished at %.3f us", us(clear.release_ps), us(clear.done_ps));
        }
        return;
    }

    if (!clear.written[address]) {
        clear.written[address] = true;
        clear.count++;
    }
    if (clear.count < sram_words)
        return;

    // Check every word once the last one is written
    clear.done = true;
    clear.done_ps = now_ps;
    std::printf("top_tb: %.3f us: every SRAM word written since the SRAM domain left reset at %.3f us\n",
                us(now_ps), us(clear.release_ps));
    uint32_t wrong = 0;
    for (uint32_t index = 0; index < sram_words; index++)
        if (bench.sram[index] != 0 && wrong++ < 5)
            report(now_ps, nullptr, "SRAM word %05x holds %09llx after the clear", index,
                   static_cast<unsigned long long>(bench.sram[index]));
    check(wrong == 0, now_ps, "%u SRAM words hold something other than zero with good parity after the clear",
          wrong);
}

// Hold STATUS bit 4 to the words written since the last reset
void sram_clear_status(uint32_t value, uint64_t started_ps, uint64_t now_ps)
{
    SramClear &clear = sram_clear;
    if (!clear.armed)
        return;
    if ((value >> 4) & 1) {
        clear.busy_reads++;
        if (clear.done && started_ps > clear.done_ps + clear_status_margin_ps && !clear.late_reported) {
            clear.late_reported = true;
            report(now_ps, nullptr, "STATUS bit 4 reads 1, but the clear had written every word at %.3f us",
                   us(clear.done_ps));
        }
        return;
    }

    clear.idle_reads++;
    if (clear.done) {
        if (!clear.idle_seen)
            std::printf("top_tb: %.3f us: STATUS bit 4 reads 0, %.3f us after the last word of the clear\n",
                        us(now_ps), us(now_ps - clear.done_ps));
        clear.idle_seen = true;
        bench.passed++;
        return;
    }
    if (!clear.early_reported)
        report(now_ps, nullptr, "STATUS bit 4 reads 0 with %u of %u SRAM words written since the SRAM domain left "
               "reset at %.3f us, and %u words still hold their power-up contents", clear.count, sram_words,
               us(clear.release_ps), power_up_words());
    clear.early_reported = true;
}

void sram_clear_finish(uint64_t now_ps)
{
    SramClear &clear = sram_clear;
    if (!clear.armed)
        return;
    std::printf("top_tb: SRAM clear: %llu STATUS reads with bit 4 set and %llu with it clear, %d SRAM resets during "
                "the clear and %d after it\n", static_cast<unsigned long long>(clear.busy_reads),
                static_cast<unsigned long long>(clear.idle_reads), clear.interrupted, clear.kept);
    check(clear.done, now_ps, "the SRAM clear never wrote every word, %u of %u written since the SRAM domain left "
          "reset at %.3f us, %u still hold their power-up contents", clear.count, sram_words, us(clear.release_ps),
          power_up_words());
    check(clear.interrupted > 0, now_ps, "check cannot run: no SRAM domain reset came during the clear");
    check(clear.busy_reads > 0 && clear.idle_reads > 0, now_ps,
          "check cannot run: STATUS bit 4 was not read both set and clear");
    if (clear.kept)
        check(clear.kept_words > 0, now_ps, "check cannot run: the SRAM held no table word at the reset after the "
              "clear");
}

// Host port

void host_queue_write(uint32_t address, uint32_t data)
{
    HostOperation operation;
    operation.write = true;
    operation.address = address;
    operation.data = data;
    bench.host_queue.push_back(operation);
}

void host_queue_read(uint32_t address, Expect expect, uint32_t expected = 0, uint32_t mask = 0xFFFFFFFFu)
{
    HostOperation operation;
    operation.address = address;
    operation.expect = expect;
    operation.expected = expected;
    operation.mask = mask;
    bench.host_queue.push_back(operation);
}

void host_queue_mark(Step step, int domain)
{
    HostOperation operation;
    operation.step = step;
    operation.domain = domain;
    bench.host_queue.push_back(operation);
}

// PHY management
// The MDIO register shows the master's turnaround check in this bit once
// the master has it (Interface, register map). Until then it reads 0.
constexpr int mdio_turnaround_bit = 30;

struct Phy {
    int address = 1;
    int delay_ns = 100;
    bool drive_turnaround = true;
    std::deque<std::array<uint32_t, 4>> expected;
    uint32_t last_read = 0;
    bool read_seen = false;
    uint64_t frames = 0, timed = 0;
    uint64_t period_error_ps = 0, high_error_ps = 0;
    uint64_t setup_ps = ~uint64_t(0), hold_ps = ~uint64_t(0);
};

Phy phys[2];
int phy_reset_pins = -1;
const char *side_names[] = {"left", "right"};

void queue_mdio(int side, bool read, int phy, int register_number, uint32_t data, int expect_turnaround_error,
                long expected_value)
{
    uint32_t address = 0x7100 + static_cast<uint32_t>(side);
    host_queue_write(address, (read ? 1u << 26 : 0u) | static_cast<uint32_t>(phy & 31) << 21 |
                                  static_cast<uint32_t>(register_number & 31) << 16 | (data & 0xFFFF));
    phys[side].expected.push_back({read ? 1u : 0u, static_cast<uint32_t>(phy), static_cast<uint32_t>(register_number),
                                   data & 0xFFFF});
    host_queue_read(address, Expect::wait, 0, 0x80000000u);
    bench.host_queue.back().span_ps = 100000 * ns;
    if (!read)
        return;
    host_queue_read(address, Expect::mdio_read, static_cast<uint32_t>(expect_turnaround_error));
    bench.host_queue.back().index = side;
    bench.host_queue.back().mask = expected_value < 0 ? 0 : static_cast<uint32_t>(expected_value) | 0x10000u;
}

void phy_frame(int side, int read, int phy, int register_number, int data, int turnaround, uint64_t now_ps)
{
    Phy &model = phys[side];
    model.frames++;
    std::printf("top_tb: %.3f us: %s PHY %d sees a %s of register %d with data %04x, turnaround %d%d\n", us(now_ps),
                side_names[side], phy, read ? "read" : "write", register_number, data, (turnaround >> 1) & 1,
                turnaround & 1);
    if (model.expected.empty()) {
        report(now_ps, nullptr, "%s PHY sees a management frame that the host did not start", side_names[side]);
        return;
    }
    std::array<uint32_t, 4> expected = model.expected.front();
    model.expected.pop_front();
    check(static_cast<uint32_t>(read) == expected[0] && static_cast<uint32_t>(phy) == expected[1] &&
              static_cast<uint32_t>(register_number) == expected[2] &&
              (read || static_cast<uint32_t>(data) == expected[3]),
          now_ps, "%s PHY sees %s of PHY %d register %d data %04x, the host asked for %s of PHY %u register %u "
                  "data %04x", side_names[side], read ? "a read" : "a write", phy, register_number, data,
          expected[0] ? "a read" : "a write", expected[1], expected[2], expected[3]);
    if (!read)
        check(turnaround == 2, now_ps, "%s PHY sees write turnaround %d%d, expected 10", side_names[side],
              (turnaround >> 1) & 1, turnaround & 1);
    else if (model.drive_turnaround)
        check(turnaround == 2, now_ps, "%s PHY read turnaround reads %d%d on the line, expected 10",
              side_names[side], (turnaround >> 1) & 1, turnaround & 1);
    if (read) {
        model.last_read = static_cast<uint32_t>(data);
        model.read_seen = true;
    }
}

// MDC is host_clk / 22, and MDIO changes one host_clk cycle after MDC falls
// (Watchdog, PHY management)
constexpr int mdc_cycles = 22;
constexpr int mdio_setup_cycles = mdc_cycles / 2 - 1;
constexpr int mdio_hold_cycles = mdc_cycles / 2 + 1;

// Setup and hold of the master's MDIO changes and the MDC period
void mdio_timing(int side, uint64_t period_error_ps, uint64_t high_error_ps, uint64_t setup_ps, uint64_t hold_ps,
                 int contention, uint64_t now_ps)
{
    Phy &model = phys[side];
    double host_ps = 20000.0 / (1.0 + bench.ref_ppm * 1e-6);
    model.timed++;
    model.period_error_ps = std::max(model.period_error_ps, period_error_ps);
    model.high_error_ps = std::max(model.high_error_ps, high_error_ps);
    model.setup_ps = std::min(model.setup_ps, setup_ps);
    model.hold_ps = std::min(model.hold_ps, hold_ps);
    check(period_error_ps <= 100 && high_error_ps <= 100, now_ps,
          "%s MDC period off by %.3f ns and high time by %.3f ns against host_clk / %d", side_names[side],
          period_error_ps / 1000.0, high_error_ps / 1000.0, mdc_cycles);
    check(static_cast<double>(setup_ps) >= mdio_setup_cycles * host_ps - 100 &&
              static_cast<double>(hold_ps) >= mdio_hold_cycles * host_ps - 100,
          now_ps, "%s MDIO setup %.3f ns and hold %.3f ns, the master gives %d and %d host_clk cycles",
          side_names[side], setup_ps / 1000.0, hold_ps / 1000.0, mdio_setup_cycles, mdio_hold_cycles);
    check(contention == 0, now_ps, "%s MDIO driven by the master and the PHY at %d MDC edges", side_names[side],
          contention);
}

// MDC phases and phy_reset_n through resets
// IEEE 802.3 clause 22.2.2.11 gives MDC at least 160 ns high and low and a
// period of at least 400 ns. It sets no maximum, so MDC may rest low in reset.
// Lengths are taken at the pins with the reference offset in them. Each edge
// is rounded to the 1 ps time step, so 2 ps are allowed.
constexpr uint64_t mdc_phase_min_ps = 160 * ns;
constexpr uint64_t mdc_period_min_ps = 400 * ns;
constexpr uint64_t mdc_rounding_ps = 2;

struct MdcTiming {
    int level = -1;
    bool risen = false, fallen = false;
    uint64_t rise_ps = 0, fall_ps = 0;
    uint64_t highs = 0, lows = 0, periods = 0, short_phases = 0;
    uint64_t shortest_high_ps = ~uint64_t(0), shortest_low_ps = ~uint64_t(0), shortest_period_ps = ~uint64_t(0);
};

MdcTiming mdc_timing[2];
bool mdc_probe = true;

void mdc_edge(int side, int level, uint64_t now_ps)
{
    MdcTiming &timing = mdc_timing[side];
    if (level == timing.level)
        return;

    // The level at time zero is not an edge
    bool first = timing.level < 0;
    timing.level = level;
    if (first)
        return;

    auto measure = [&](const char *what, uint64_t length_ps, uint64_t limit_ps, uint64_t &count,
                       uint64_t &shortest_ps) {
        count++;
        shortest_ps = std::min(shortest_ps, length_ps);
        if (length_ps + mdc_rounding_ps >= limit_ps)
            return;
        timing.short_phases++;
        report(now_ps, nullptr, "%s MDC %s %.3f ns, under the %.0f ns of clause 22%s",
               side_names[side], what, length_ps / 1000.0, limit_ps / 1000.0,
               bench.windows[host].in_reset ? ", host domain in reset" : "");
    };
    if (level) {
        if (timing.fallen)
            measure("low for", now_ps - timing.fall_ps, mdc_phase_min_ps, timing.lows, timing.shortest_low_ps);
        if (timing.risen)
            measure("period", now_ps - timing.rise_ps, mdc_period_min_ps, timing.periods,
                    timing.shortest_period_ps);
        timing.risen = true;
        timing.rise_ps = now_ps;
    } else {
        if (timing.risen)
            measure("high for", now_ps - timing.rise_ps, mdc_phase_min_ps, timing.highs, timing.shortest_high_ps);
        timing.fallen = true;
        timing.fall_ps = now_ps;
    }
}

// Host power resets seen through the pins, each reported once if a pin is high
struct PowerResetPins {
    uint64_t resets = 0, cycles = 0, high_cycles = 0, resets_at_event = 0;
    int last_edges = 0;
    bool reported = false;
};

PowerResetPins power_pins;

void phy_power_reset(int edges, int pins, uint64_t now_ps)
{
    if (edges != power_pins.last_edges + 1) {
        power_pins.resets++;
        power_pins.reported = false;
        std::printf("top_tb: %.3f us: host power reset %llu, phy_reset_n %x after %d host_clk cycles\n", us(now_ps),
                    static_cast<unsigned long long>(power_pins.resets), pins, edges);
    }
    power_pins.last_edges = edges;
    power_pins.cycles++;
    if (pins == 0)
        return;
    power_pins.high_cycles++;
    if (!power_pins.reported)
        report(now_ps, nullptr, "phy_reset_n %x after %d host_clk cycles of host_power_reset, both must be low",
               pins, edges);
    power_pins.reported = true;
}

// Board reset and reference stop
const char *power_event_names[] = {"board reset", "reference stop"};

void control_written(uint32_t data, uint64_t now_ps);

void power_event(int event_code, int level, uint64_t now_ps)
{
    const char *name = power_event_names[event_code & 1];
    std::printf("top_tb: %.3f us: %s %s, phy_reset_n %x\n", us(now_ps), name, level ? "starts" : "ends",
                phy_reset_pins);
    if (level) {
        power_pins.resets_at_event = power_pins.resets;
        return;
    }
    if (power_pins.resets == power_pins.resets_at_event)
        report(now_ps, nullptr, "check cannot run: the %s raised no host power reset", name);

    // The power reset has cleared CONTROL
    bench.control = 0;
    control_written(0, now_ps);
}

// Host resets through CONTROL bit 15, with the phase of the left MDC that each meets
struct HostResetSeries {
    int planned = 0, done = 0, high = 0;
    uint32_t phases = 0;
};

HostResetSeries host_series;

void control_host_reset(uint64_t now_ps)
{
    const MdcTiming &timing = mdc_timing[0];
    double host_ps = 20000.0 / (1.0 + bench.ref_ppm * 1e-6);
    bool high = timing.level == 1;
    uint64_t since_ps = now_ps - (high ? timing.rise_ps : timing.fall_ps);
    int phase = std::min(mdc_cycles - 1,
                         (high ? 0 : mdc_cycles / 2) + static_cast<int>(static_cast<double>(since_ps) / host_ps));
    host_series.done++;
    host_series.high += high;
    host_series.phases |= 1u << phase;
    std::printf("top_tb: %.3f us: host reset %d of %d through CONTROL bit 15, left MDC %s for %.0f ns\n",
                us(now_ps), host_series.done, host_series.planned, high ? "high" : "low", since_ps / 1000.0);
}

void report_phy_resets(uint64_t now_ps)
{
    std::printf("top_tb: phy_reset_n: %llu host power resets, %llu host_clk cycles checked, %llu with a pin high\n",
                static_cast<unsigned long long>(power_pins.resets), static_cast<unsigned long long>(power_pins.cycles),
                static_cast<unsigned long long>(power_pins.high_cycles));
    if (!power_pins.resets)
        report(now_ps, nullptr, "check cannot run: no host power reset was seen");
    else if (!power_pins.high_cycles)
        bench.passed++;

    if (!mdc_probe)
        return;
    for (int side = 0; side < 2; side++) {
        const MdcTiming &timing = mdc_timing[side];
        std::printf("top_tb: %s MDC: %llu high phases, shortest %.3f ns, %llu low phases, shortest %.3f ns, %llu "
                    "periods, shortest %.3f ns\n", side_names[side], static_cast<unsigned long long>(timing.highs),
                    timing.highs ? timing.shortest_high_ps / 1000.0 : 0.0, static_cast<unsigned long long>(timing.lows),
                    timing.lows ? timing.shortest_low_ps / 1000.0 : 0.0,
                    static_cast<unsigned long long>(timing.periods),
                    timing.periods ? timing.shortest_period_ps / 1000.0 : 0.0);
        if (!timing.periods)
            report(now_ps, nullptr, "check cannot run: no MDC period was seen on the %s side", side_names[side]);
        else if (!timing.short_phases)
            bench.passed++;
    }

    if (!host_series.planned)
        return;
    int phases = 0;
    for (int phase = 0; phase < mdc_cycles; phase++)
        phases += (host_series.phases >> phase) & 1;
    std::printf("top_tb: %d of %d host resets through CONTROL bit 15 done, %d in a left MDC high phase, %d of %d "
                "phases met\n", host_series.done, host_series.planned, host_series.high, phases, mdc_cycles);
    check(host_series.done == host_series.planned, now_ps, "%d of %d host resets through CONTROL bit 15 done",
          host_series.done, host_series.planned);
    if (!host_series.high)
        report(now_ps, nullptr, "check cannot run: no host reset through CONTROL bit 15 met an MDC high phase");
    check(phases == mdc_cycles, now_ps, "the host resets through CONTROL bit 15 met %d of the %d MDC phases",
          phases, mdc_cycles);
}

// A register that each domain answers, for the accesses around its reset
uint32_t domain_register(int domain)
{
    switch (domain) {
    case core: return 0x0100;
    case engine: return 0x0300;
    default: return 0x0000;
    }
}

void control_written(uint32_t data, uint64_t now_ps)
{
    for (int link = 0; link < 4; link++) {
        bool bypass = (data >> (4 + link)) & 1;
        if (bypass == bench.link_bypass[link])
            continue;
        bench.link_bypass[link] = bypass;
        bench.bypass_switch_ps[link] = now_ps;
        bench.switched[link] = true;
        std::printf("top_tb: %.3f us: link %d %s logical bypass\n", us(now_ps), link, bypass ? "enters" : "leaves");

        // Frames already stored just before the switch may go either way
        for (int side = 0; side < 2; side++)
            for (Record &record : bench.ports[2 * link + side].records)
                if (record.stored && !record.ended && !record.out &&
                    record.end_ps + bypass_margin_before_ps > now_ps) {
                    record.bypass_either = true;
                    record.bypass = false;
                }
    }
}

// The model's policers take the host's configuration as the design does
void policer_written(uint32_t address, uint32_t data)
{
    int index = static_cast<int>((address >> 2) & 15);
    unsigned fields[4] = {0, 0, 0, 0};
    kenema_model_policer(bench.model, index, &fields[0], &fields[1], &fields[2], &fields[3]);
    fields[address & 3] = data;
    kenema_model_set_policer(bench.model, index, fields[0], fields[1], fields[2], fields[3]);
}

// Keep an engine reset until every link has a committed frame waiting for
// dispatch. Dispatch cannot take it before the release, so each descriptor
// crossing is offered a transfer in the first cycle after it.
bool hold_reset(const HostOperation &operation, uint64_t now_ps)
{
    if (!operation.hold_for_backlog)
        return false;
    int waiting = 0;
    for (int link = 0; link < 4; link++)
        waiting |= bench.backlog[link] << link;
    if (waiting == 0xF && bench.windows[engine].in_reset) {
        std::printf("top_tb: %.3f us: every link has a frame waiting for dispatch, releasing the engine reset\n",
                    us(now_ps));
        return false;
    }
    if (bench.dispatch_probe && now_ps < operation.until_ps + backlog_limit_ps)
        return true;
    report(now_ps, nullptr, "check cannot run: links %x have no frame waiting for dispatch %.0f us into the "
           "engine reset", waiting ^ 0xF, us(now_ps - bench.windows[engine].entered_ps));
    return false;
}

void host_done(int status, uint32_t value, int unknown, uint64_t now_ps)
{
    HostOperation operation = bench.host_current;
    bench.host_accesses++;
    if (bench.host_log)
        std::printf("top_tb: %.3f us: host %s %04x status %02x data %08x\n", us(now_ps),
                    operation.write ? "write" : "read", operation.address, status,
                    operation.write ? operation.data : value);
    const char *kind = operation.write ? "write" : "read";
    if (unknown)
        report(now_ps, nullptr, "host %s of %04x: spi_miso undefined", kind, operation.address);

    // Accesses that the domain's reset may refuse
    if (operation.expect == Expect::poll || operation.expect == Expect::in_reset) {
        const Window &window = bench.windows[operation.domain];
        bool whole = window.in_reset && window.entered_ps <= bench.host_started_ps;
        if (status == 1) {
            bench.polls_refused++;
            bool touched = window.in_reset || window.release_ps >= bench.host_started_ps;
            check(touched, now_ps, "host read of %04x refused with status 1, but the %s domain was not in reset",
                  operation.address, domain_names[operation.domain]);
        } else {
            bench.polls_accepted++;
            check(!whole, now_ps, "host read of %04x accepted with status %d while the %s domain was in reset",
                  operation.address, status, domain_names[operation.domain]);
        }
        if (operation.expect == Expect::poll && (now_ps < operation.until_ps || hold_reset(operation, now_ps))) {
            bench.host_queue.push_front(operation);
        }
        return;
    }

    if (operation.write) {
        if (operation.address == 0x0002)
            control_written(operation.data, now_ps);
        count_written(operation.address, operation.data);
        if (operation.address >= 0x6000 && operation.address < 0x6040)
            policer_written(operation.address, operation.data);
        bench.passed++;
        return;
    }
    bool status_ok = status == 0 || (status == 2 && operation.expect == Expect::wait);
    if (operation.expect != Expect::in_progress && operation.expect != Expect::discarded)
        check(status_ok, now_ps, "host read of %04x returns status %02x", operation.address, status);
    if (operation.address == 0x0001 && status == 0)
        sram_clear_status(value, bench.host_started_ps, now_ps);

    switch (operation.expect) {
    case Expect::none:
        break;
    case Expect::equal:
        check((value & operation.mask) == (operation.expected & operation.mask), now_ps,
              "host read of %04x gives %08x, expected %08x under mask %08x", operation.address, value,
              operation.expected, operation.mask);
        break;
    case Expect::wait:
        if (status == 0 && (value & operation.mask) == (operation.expected & operation.mask)) {
            std::printf("top_tb: %.3f us: register %04x reads %08x\n", us(now_ps), operation.address, value);
            break;
        }
        if (now_ps >= operation.until_ps) {
            report(now_ps, nullptr, "register %04x still reads %08x, expected %08x under mask %08x",
                   operation.address, value, operation.expected, operation.mask);
            break;
        }
        operation.delay_ns = 2000;
        bench.host_queue.push_front(operation);
        break;
    case Expect::counter_low:
        bench.meet_low = value;
        break;
    case Expect::counter_high: {
        uint64_t read = (static_cast<uint64_t>(value) << 32) | bench.meet_low;
        int index = operation.index;
        if (bench.poisoned[index / 2]) {
            std::printf("top_tb: counter %d with a double-bit error reads %llu\n", index,
                        static_cast<unsigned long long>(read));
            break;
        }
        uint64_t expected = kenema_model_counter(bench.model, index) + bench.counter_extra[index];
        check(read == expected, now_ps, "host read of counter %d gives %llu, the model %llu", index,
              static_cast<unsigned long long>(read), static_cast<unsigned long long>(expected));
        break;
    }
    case Expect::meet_low:
        bench.meet_low = value;
        bench.meet_floor = kenema_model_counter(bench.model, operation.index);
        if (bench.meet_start_model < bench.meet_floor)
            bench.meet_floor = bench.meet_start_model;
        break;
    case Expect::meet_high: {
        uint64_t read = (static_cast<uint64_t>(value) << 32) | bench.meet_low;
        uint64_t model = kenema_model_counter(bench.model, operation.index);
        check(read >= bench.meet_last, now_ps, "counter %d read %llu after %llu", operation.index,
              static_cast<unsigned long long>(read), static_cast<unsigned long long>(bench.meet_last));
        check(read <= model && read + meet_lag >= bench.meet_floor, now_ps,
              "counter %d read %llu while the model counts from %llu to %llu", operation.index,
              static_cast<unsigned long long>(read), static_cast<unsigned long long>(bench.meet_floor),
              static_cast<unsigned long long>(model));
        bench.meet_last = read;
        break;
    }
    case Expect::policer: {
        uint32_t fields[4] = {0, 0, 0, 0};
        kenema_model_policer(bench.model, operation.index / 4, &fields[0], &fields[1], &fields[2], &fields[3]);
        check(value == fields[operation.index % 4], now_ps, "policer %d field %d reads %u, expected %u",
              operation.index / 4, operation.index % 4, value, fields[operation.index % 4]);
        break;
    }
    case Expect::first:
        check(value == operation.expected, now_ps, "first access after the %s reset reads %08x, expected %08x",
              domain_names[operation.domain], value, operation.expected);
        break;
    case Expect::in_progress: {
        const Window &window = bench.windows[host];
        if (!window.in_reset && window.release_ps < bench.host_started_ps)
            report(now_ps, nullptr, "check cannot run: the host reset did not overlap the transfer");
        std::printf("top_tb: transfer cut by the host reset gave status %02x and data %08x\n", status, value);
        check(!(status == 0 && value == operation.expected), now_ps,
              "a transfer that the host reset cut was answered in full");
        break;
    }
    case Expect::mdio_read: {
        Phy &model = phys[operation.index];
        bool turnaround_error = (value >> mdio_turnaround_bit) & 1;
        if (!model.read_seen)
            report(now_ps, nullptr, "%s MDIO read ended without a frame at the PHY", side_names[operation.index]);
        check((value & 0xFFFF) == model.last_read, now_ps, "%s MDIO reads %04x, the PHY sent %04x",
              side_names[operation.index], value & 0xFFFF, model.last_read);
        if (operation.mask)
            check(model.last_read == (operation.mask & 0xFFFF), now_ps, "%s PHY sent %04x, expected %04x",
                  side_names[operation.index], model.last_read, operation.mask & 0xFFFF);
        check(turnaround_error == (operation.expected != 0), now_ps,
              "%s MDIO turnaround status bit %d reads %d after a read whose turnaround the PHY %s",
              side_names[operation.index], mdio_turnaround_bit, turnaround_error ? 1 : 0,
              operation.expected ? "left undriven" : "drove low");
        std::printf("top_tb: %.3f us: %s MDIO read gives %08x\n", us(now_ps), side_names[operation.index], value);
        model.read_seen = false;
        break;
    }
    case Expect::discarded:
        check((value & operation.mask) == (operation.expected & operation.mask), now_ps,
              "register %04x reads %08x after a write in reset, expected %08x", operation.address, value,
              operation.expected);
        break;
    default:
        break;
    }
}

// Scenario

uint64_t parse_time(const std::string &text)
{
    double value = std::atof(text.c_str());
    if (text.find("ms") != std::string::npos)
        return static_cast<uint64_t>(value * 1e9);
    if (text.find("us") != std::string::npos)
        return static_cast<uint64_t>(value * 1e6);
    if (text.find("ns") != std::string::npos)
        return static_cast<uint64_t>(value * 1e3);
    return static_cast<uint64_t>(value * 1e6);
}

std::vector<int> parse_ports(const std::string &text)
{
    std::vector<int> ports;
    if (text == "all") {
        for (int port = 0; port < 8; port++)
            ports.push_back(port);
    } else {
        ports.push_back(std::atoi(text.c_str()));
    }
    return ports;
}

int domain_code(const std::string &name)
{
    for (int domain = 0; domain < 4; domain++)
        if (name == domain_names[domain])
            return domain;
    return -1;
}

uint32_t number(const std::string &text)
{
    return static_cast<uint32_t>(std::stoul(text, nullptr, 0));
}

// Control store image, one 144-bit word of 36 hex digits a line
bool read_program(const std::string &path, std::vector<std::array<uint32_t, 5>> &words)
{
    std::ifstream file(path);
    if (!file)
        return false;
    words.assign(1024, {0, 0, 0, 0, 0});
    std::string line;
    size_t index = 0;
    while (std::getline(file, line) && index < 1024) {
        line = line.substr(0, line.find_first_of("/#"));
        line.erase(std::remove_if(line.begin(), line.end(), [](char c) { return std::isspace(c); }), line.end());
        if (line.empty())
            continue;
        if (line.size() > 36)
            return false;
        line.insert(0, 36 - line.size(), '0');
        for (int part = 0; part < 5; part++) {
            size_t end = 36 - 8 * static_cast<size_t>(part);
            size_t start = end >= 8 ? end - 8 : 0;
            words[index][part] = static_cast<uint32_t>(std::stoul(line.substr(start, end - start), nullptr, 16));
        }
        index++;
    }
    return index > 0;
}

// Write the nonzero words of a program that differ from what the stores hold.
// Words left from the previous program are unreachable from the new one.
bool queue_program(const std::string &path, bool discard)
{
    std::vector<std::array<uint32_t, 5>> words;
    if (!read_program(path, words)) {
        std::printf("top_tb: cannot read the program image %s\n", path.c_str());
        return false;
    }
    int changed = 0;
    for (uint32_t index = 0; index < 1024; index++) {
        bool empty = words[index] == std::array<uint32_t, 5>{0, 0, 0, 0, 0};
        if (empty || words[index] == bench.store[index])
            continue;
        host_queue_write(0x1000, index);
        for (uint32_t part = 0; part < 5; part++)
            host_queue_write(0x1001 + part, words[index][part]);
        changed++;
    }
    std::printf("top_tb: loading %d changed words of %s%s\n", changed, path.c_str(),
                discard ? " while the engines run" : "");
    if (discard) {
        host_queue_read(0x0001, Expect::equal, 1, 1);
        return true;
    }
    for (uint32_t index = 0; index < 1024; index++)
        if (words[index] != std::array<uint32_t, 5>{0, 0, 0, 0, 0})
            bench.store[index] = words[index];
    return true;
}

// A random hash key, written before any traffic. The tables built with the
// old key are cleared in the SRAM model and the reference model, which is what
// the host does with SRAM writes, too slow to simulate here.
void set_key(uint32_t seed)
{
    if (bench.started) {
        std::printf("top_tb: hash_key must come before the first run\n");
        std::exit(1);
    }
    std::mt19937 random(seed);
    uint32_t key[128];
    for (uint32_t index = 0; index < 128; index++) {
        key[index] = static_cast<uint32_t>(random());
        host_queue_write(0x7300 + index, key[index]);
    }
    set_hash_key(key);
    for (int link = 0; link < 4; link++) {
        bench.images->blocked_hosts[link].clear();
        bench.images->other_hosts[link].clear();
        bench.images->flows[link].clear();
    }
    std::fill(bench.sram.begin(), bench.sram.end(), 0);
    kenema_model_close(bench.model);
    bench.model = kenema_model_open(bench.rules_path.c_str(), "/dev/null");
    kenema_model_set_police_hook(bench.model, police_hook, nullptr);
    for (int index = 0; index < 128; index++)
        kenema_model_set_hash_key(bench.model, index, key[index]);
    std::printf("top_tb: hash key from seed %u, flow and host tables cleared\n", seed);
}

uint32_t rule_word(int index)
{
    std::ifstream file(bench.rules_path);
    std::string line;
    for (int line_number = 0; std::getline(file, line); line_number++)
        if (line_number == index)
            return static_cast<uint32_t>(std::stoul(line, nullptr, 16));
    return 0;
}

// Reset a domain through CONTROL, with reads of the domain throughout
void queue_reset(int domain, uint64_t duration, bool hold_for_backlog)
{
    constexpr uint32_t id = 0x4B41434Cu;
    if (domain == host) {
        host_queue_write(0x0002, bench.control | 0x8000u);
        host_queue_read(0x0000, Expect::in_progress, id);
        host_queue_write(0x0002, bench.control | 0x8000u);
        host_queue_read(0x0000, Expect::first, id);
        bench.host_queue.back().first_cycle = host;
        bench.host_queue.back().domain = host;
        host_queue_read(0x0002, Expect::equal, bench.control);
        return;
    }

    // A rule table word that the program never reads
    constexpr int spare = 7 * 1024 + 5;
    uint32_t bit = 1u << (12 + domain);
    host_queue_write(0x0002, bench.control | bit);
    host_queue_mark(Step::mark_on, domain);
    if (domain == engine)
        host_queue_write(0x2000 + spare, ~rule_word(spare));

    // The SRAM domain has no register of its own, and its pins are watched by the SRAM model
    if (domain == sram_domain) {
        host_queue_mark(Step::mark_off, domain);
        host_queue_write(0x0002, bench.control);
        bench.host_queue.back().delay_ns = static_cast<int>(duration / ns);
        return;
    }
    host_queue_read(domain_register(domain), Expect::poll);
    bench.host_queue.back().domain = domain;
    bench.host_queue.back().span_ps = duration;
    bench.host_queue.back().hold_for_backlog = hold_for_backlog;
    host_queue_mark(Step::mark_off, domain);
    host_queue_write(0x0002, bench.control);
    host_queue_read(domain_register(domain), Expect::poll);
    bench.host_queue.back().domain = domain;
    bench.host_queue.back().span_ps = 4000 * ns;
    if (domain == engine) {
        host_queue_read(0x2000 + spare, Expect::discarded, rule_word(spare));
        host_queue_read(0x0001, Expect::equal, 1, 1);
    }
}

// The host writes the flow entry of the link's busiest flow while frames hold its lock
bool queue_flow_write(int link, uint32_t rule)
{
    if (!kenema_model_set_sram_word) {
        report(bench.now_ps, nullptr, "check cannot run: the model cannot take a host write to the SRAM");
        return false;
    }
    const Port &state = bench.ports[2 * link];
    for (auto record = state.records.rbegin(); record != state.records.rend(); ++record) {
        if (!record->frame.has_flow || !record->granted)
            continue;
        uint32_t address = record->frame.flow_address;
        uint32_t value = (kenema_model_sram_word(bench.model, address) & 0xFFFFF000u) | (rule & 0xFFF);
        host_queue_write(0x7000, address);
        host_queue_read(0x7001, Expect::wait, 0, 0);
        bench.host_queue.back().span_ps = 100000 * ns;
        host_queue_write(0x7001, value);
        host_queue_read(0x7001, Expect::wait, value, 0xFFFFFFFFu);
        bench.host_queue.back().span_ps = 100000 * ns;
        bench.host_locks[link].push_back({address, false, 0});
        bench.host_locks[link].push_back({address, true, value});
        std::printf("top_tb: host writes flow entry %05x with rule %u\n", address, rule);
        return true;
    }
    report(bench.now_ps, nullptr, "check cannot run: link %d carries no flow to write", link);
    return false;
}

void finish_checks(uint64_t now_ps);

// Every flow entry write must carry the next state that the model reached for
// that entry, in lock-grant order.
void check_flow_write(uint32_t address, uint32_t data, int lanes)
{
    if (address & 0x10000)
        return;
    std::deque<uint32_t> &pending = bench.pending_writes[address];
    bool unsettled = bench.unsettled.count(address) != 0;
    if (lanes != 0xF) {
        report(bench.now_ps, nullptr, "SRAM write to flow entry %05x with byte lanes %x", address, lanes);
        return;
    }
    if (!pending.empty() && pending.front() == data) {
        pending.pop_front();
        bench.passed++;
        return;
    }
    if (unsettled) {
        auto found = std::find(pending.begin(), pending.end(), data);
        if (found != pending.end())
            pending.erase(pending.begin(), found + 1);
        return;
    }
    if (pending.empty()) {
        report(bench.now_ps, nullptr, "SRAM write of %08x to flow entry %05x, which no lock grant changed", data,
               address);
        if (bench.flow_debug)
            for (Port &state : bench.ports)
                for (Record &record : state.records)
                    if (record.frame.has_flow && record.frame.flow_address == address)
                        std::printf("top_tb:   %s %s seq %d stored %d granted %d model %d ended %d\n",
                                    identity_name(record.frame.identity).c_str(), record.frame.label, record.seq,
                                    record.stored, record.granted, record.model_called, record.ended);
    }
    else
        report(bench.now_ps, nullptr, "SRAM write of %08x to flow entry %05x, the model's next state is %08x", data,
               address, pending.front());
}

}

// DPI functions

extern "C" {

int tb_open(const char *scenario, const char *rules, const char *sram_image, const char *program_image, int seed,
            const char *dump, const char *frame_log)
{
    bench.wall_start = std::chrono::steady_clock::now();
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    std::ifstream file(scenario);
    if (!file) {
        std::printf("top_tb: cannot read scenario %s\n", scenario);
        return 1;
    }
    std::string line;
    while (std::getline(file, line)) {
        line = line.substr(0, line.find('#'));
        if (line.find_first_not_of(" \t") != std::string::npos)
            bench.commands.push_back(line);
    }

    // The clock offsets are needed before the first command runs
    for (const std::string &command : bench.commands) {
        std::istringstream fields(command);
        std::string word, value;
        if (!(fields >> word >> value))
            continue;
        if (word == "run")
            bench.run_total_ps += parse_time(value);
        else if (word == "ref_ppm")
            bench.ref_ppm = std::atof(value.c_str());
        else if (word == "osc_percent")
            bench.osc_percent = std::atoi(value.c_str());
        else if (word == "verdict_sweep")
            sweep.held = true;
    }
    bench.rules_path = rules;
    bench.main_program = program_image;
    if (!read_program(program_image, bench.store)) {
        std::printf("top_tb: cannot read the program image %s\n", program_image);
        return 1;
    }

    bench.images = std::make_unique<Images>();
    std::string error;
    if (!bench.images->load(rules, sram_image, error)) {
        std::printf("top_tb: %s\n", error.c_str());
        return 1;
    }
    bench.model = kenema_model_open(rules, sram_image);
    if (!bench.model) {
        std::printf("top_tb: the reference model cannot load %s and %s\n", rules, sram_image);
        return 1;
    }
    kenema_model_set_police_hook(bench.model, police_hook, nullptr);

    // The model must start from the default key of the design. Where it does
    // not, that is one failure, and the model is given the design's key so the
    // rest of the run still compares verdicts.
    uint32_t model_hash = kenema_model_hash_word(bench.model, 0x0A000105u, 0xC0A80114u);
    uint32_t design_hash = hash_word(0x0A000105u, 0xC0A80114u);
    check(model_hash == design_hash, 0, "the model's default hash key gives %08x where the design's gives %08x",
          model_hash, design_hash);
    for (int index = 0; index < 128; index++)
        kenema_model_set_hash_key(bench.model, index, current_hash_key()[index]);

    // Load the SRAM with byte parity
    bench.sram.assign(1u << 19, 0);
    for (uint32_t address = 0; address < (1u << 19); address++) {
        uint32_t data = kenema_model_sram_word(bench.model, address);
        bench.sram[address] = parity_of(data) | data;
    }

    bench.generator = std::make_unique<Generator>(*bench.images, static_cast<uint32_t>(seed));
    std::mt19937 random(static_cast<uint32_t>(seed) * 7919u + 1);
    for (int port = 0; port < 8; port++) {
        bench.ports[port].phase = (random() % 1000) / 1000.0;
        bench.ports[port].rx_gap_left = 12 + static_cast<int>(random() % 50);
    }
    bench.sram_dump = dump ? dump : "";
    if (frame_log && *frame_log)
        bench.frame_log = std::fopen(frame_log, "w");

    size_t flows = 0, hosts = 0;
    for (int link = 0; link < 4; link++) {
        flows += bench.images->flows[link].size();
        hosts += bench.images->blocked_hosts[link].size() + bench.images->other_hosts[link].size();
    }
    std::printf("top_tb: scenario %s, seed %d\n", scenario, seed);
    std::printf("top_tb: rules %s, SRAM %s (%zu preloaded flows, %zu hosts)\n", rules, sram_image, flows, hosts);
    return 0;
}

// Returns the next timed command: 0 end, 1 run, 2 reset, 3 stop a receive clock, 4 drain
int tb_command(int *argument, long long *duration_ps)
{
    *argument = 0;
    *duration_ps = 0;
    while (bench.command_index < bench.commands.size()) {
        std::istringstream fields(bench.commands[bench.command_index++]);
        std::string word;
        fields >> word;
        std::vector<std::string> args;
        std::string arg;
        while (fields >> arg)
            args.push_back(arg);
        auto need = [&](size_t count) {
            if (args.size() < count) {
                std::printf("top_tb: scenario command '%s' needs %zu arguments\n", word.c_str(), count);
                std::exit(1);
            }
        };

        if (word == "title") {
            bench.title.clear();
            for (const std::string &part : args)
                bench.title += (bench.title.empty() ? "" : " ") + part;
            std::printf("top_tb: %s\n", bench.title.c_str());
        } else if (word == "ref_ppm") {
            need(1);
            bench.ref_ppm = std::atof(args[0].c_str());
        } else if (word == "rxc") {
            need(4);
            for (int port : parse_ports(args[0])) {
                bool spread = args[0] == "all" && !(args.size() > 4 && args[4] == "same");
                bench.ports[port].offset_ppm = std::atof(args[1].c_str()) * (spread ? (port % 2 ? -1 : 1) * (1 + port / 2) / 4.0 : 1.0);
                bench.ports[port].swing_ppm = std::atof(args[2].c_str());
                bench.ports[port].period_us = std::max(1.0, std::atof(args[3].c_str()) * (1.0 + 0.13 * port));
                rx_clock_set_ps[port] = bench.now_ps;
            }
        } else if (word == "mix") {
            need(2);
            Mix mix;
            mix.name = args[1];
            mix.single_flow = mix.name == "flow";
            mix.arp_flood = mix.name == "arp";
            mix.forward_flows = mix.name == "forward";
            mix.flow_states = mix.name == "flow_states";
            mix.minimum_only = mix.name == "minimum" || mix.single_flow || mix.arp_flood || mix.forward_flows ||
                               mix.flow_states;
            if (mix.name != "mixed" && !mix.minimum_only && !mix.single_flow) {
                std::printf("top_tb: unknown mix %s\n", mix.name.c_str());
                std::exit(1);
            }
            mix.load = args.size() > 2 ? std::atoi(args[2].c_str()) : 90;
            if (mix.single_flow || mix.flow_states)
                mix.load = 100;
            for (int port : parse_ports(args[0]))
                bench.generator->set_mix(port, mix);
        } else if (word == "run") {
            need(1);
            bench.sending = true;

            // A frame that starts while a receive FIFO is still reopening after
            // power-up may be refused whole and counted (Resets, MAC sections)
            if (!bench.started)
                for (Port &state : bench.ports) {
                    state.mac_bytes.clear();
                    state.window = true;
                    state.window_end_ps = bench.now_ps + 2000000;
                }
            if (!bench.started)
                bench.run_start_ps = bench.now_ps;
            bench.started = true;
            *duration_ps = static_cast<long long>(parse_time(args[0]));
            return 1;
        } else if (word == "reset") {
            need(2);
            int domain = domain_code(args[0]);
            if (domain < 0) {
                std::printf("top_tb: unknown domain %s\n", args[0].c_str());
                std::exit(1);
            }
            bool waiting = args.size() > 2 && args[2] == "waiting";
            if (args.size() > 2 && (!waiting || domain != engine)) {
                std::printf("top_tb: only the engine reset takes 'waiting'\n");
                std::exit(1);
            }
            queue_reset(domain, parse_time(args[1]), waiting);
            return 5;
        } else if (word == "write") {
            need(2);
            host_queue_write(number(args[0]), number(args[1]));
            return 5;
        } else if (word == "read") {
            need(2);
            host_queue_read(number(args[0]), Expect::equal, number(args[1]),
                            args.size() > 2 ? number(args[2]) : 0xFFFFFFFFu);
            return 5;
        } else if (word == "wait") {
            need(4);
            host_queue_read(number(args[0]), Expect::wait, number(args[1]), number(args[2]));
            bench.host_queue.back().span_ps = parse_time(args[3]);
            return 5;
        } else if (word == "control") {
            need(2);
            if (args[0] == "set")
                bench.control |= number(args[1]);
            else
                bench.control &= ~number(args[1]);
            host_queue_write(0x0002, bench.control);
            return 5;
        } else if (word == "load") {
            need(1);
            bool discard = args.size() > 1 && args[1] == "discard";
            bool swap = args[0] == "swap";
            if (!queue_program(swap ? bench.swap_program : bench.main_program, discard))
                std::exit(1);
            if (!discard)
                bench.program = swap;
            return 5;
        } else if (word == "hash_key") {
            need(1);
            set_key(static_cast<uint32_t>(std::atoi(args[0].c_str())));
            bench.commands.insert(bench.commands.begin() + static_cast<long>(bench.command_index), "hash_key_check");
            return 5;
        } else if (word == "forged") {
            need(1);
            const int link = std::atoi(args[0].c_str());
            // The default rules allow UDP 20000, which both constructions use, on ports 4 to 7 only
            if (link != 2 && link != 3) {
                std::printf("top_tb: forged needs link 2 or 3\n");
                std::exit(1);
            }
            for (DirectedFrame &frame : forged_flow_frames(link))
                directed.queue.push_back(frame);
            directed.queued = static_cast<int>(directed.queue.size());
            directed.ports[2 * link] = directed.ports[2 * link + 1] = true;
            std::printf("top_tb: %d forged flow frames on link %d, which carries nothing else\n", directed.queued,
                        link);
        } else if (word == "hash_key_check") {
            return 10;
        } else if (word == "counters") {
            bench.commands.insert(bench.commands.begin() + static_cast<long>(bench.command_index), "counters_host");
            return 6;
        } else if (word == "counters_host") {
            int queued = 0;
            for (int index = 0; index < 4096; index++) {
                if (!kenema_model_counter(bench.model, index) && !bench.counter_extra[index] &&
                    !bench.poisoned[index / 2])
                    continue;
                host_queue_read(0x4000 + 2 * static_cast<uint32_t>(index), Expect::counter_low);
                host_queue_read(0x4001 + 2 * static_cast<uint32_t>(index), Expect::counter_high);
                bench.host_queue.back().index = index;
                queued++;
            }
            std::printf("top_tb: reading %d nonzero counters through the host port\n", queued);
            return 5;
        } else if (word == "counter_read") {
            need(1);
            uint32_t index = number(args[0]);
            host_queue_read(0x4000 + 2 * index, Expect::counter_low);
            host_queue_read(0x4001 + 2 * index, Expect::counter_high);
            bench.host_queue.back().index = static_cast<int>(index);
            return 5;
        } else if (word == "policers") {
            for (int index = 0; index < 64; index++) {
                host_queue_read(0x6000 + static_cast<uint32_t>(index), Expect::policer);
                bench.host_queue.back().index = index;
            }
            return 5;
        } else if (word == "flip") {
            need(2);
            int index = static_cast<int>(number(args[0]));
            *argument = index / 2;
            bench.args[0] = 72 * (index % 2) + std::atoi(args[1].c_str());
            bench.args[1] = args.size() > 2 ? 72 * (index % 2) + std::atoi(args[2].c_str()) : -1;
            if (args.size() > 2)
                bench.poisoned[index / 2] = 1;
            return 7;
        } else if (word == "meet_counter") {
            need(2);
            int rule = std::atoi(args[0].c_str());
            if (args[0] == "busiest")
                for (int candidate = 0; candidate < 2048; candidate++)
                    if (kenema_model_counter(bench.model, 2 * candidate) > kenema_model_counter(bench.model, 2 * rule))
                        rule = candidate;
            std::printf("top_tb: host reads the packet counter of rule %d while engines update it\n", rule);
            for (int read = 0; read < std::atoi(args[1].c_str()); read++) {
                host_queue_read(0x4000 + 4 * static_cast<uint32_t>(rule), Expect::meet_low);
                bench.host_queue.back().index = 2 * rule;
                host_queue_read(0x4001 + 4 * static_cast<uint32_t>(rule), Expect::meet_high);
                bench.host_queue.back().index = 2 * rule;
            }
            bench.meet_last = 0;
            return 5;
        } else if (word == "meet_flow") {
            need(2);
            if (!queue_flow_write(std::atoi(args[0].c_str()), number(args[1])))
                continue;
            return 5;
        } else if (word == "relay") {
            need(3);
            static const char *codes[] = {"ref_stop", "pll_unlock", "context", "direction"};
            int code = static_cast<int>(std::find(codes, codes + 4, args[0]) - codes);
            if (code == 4) {
                std::printf("top_tb: unknown relay event %s\n", args[0].c_str());
                std::exit(1);
            }
            *argument = code;
            bench.args[0] = std::atoi(args[1].c_str());
            bench.args[1] = static_cast<long long>(number(args[2]));
            bench.event_code = code;
            bench.relay_links = static_cast<int>(number(args[2]));
            *duration_ps = static_cast<long long>(relay_timeout_ps);
            return 8;
        } else if (word == "restore") {
            need(2);
            static const char *codes[] = {"ref_stop", "pll_unlock", "context", "direction"};
            *argument = static_cast<int>(std::find(codes, codes + 4, args[0]) - codes);
            bench.args[0] = std::atoi(args[1].c_str());
            return 9;
        } else if (word == "irq") {
            need(1);
            check(bench.irq_pin == std::atoi(args[0].c_str()), bench.now_ps, "host_irq_n is %d, expected %s",
                  bench.irq_pin, args[0].c_str());
        } else if (word == "osc_percent") {
            need(1);
            bench.osc_percent = std::atoi(args[0].c_str());
        } else if (word == "ring_bound") {
            bench.ring_bound = true;
        } else if (word == "drain_rule") {
            bench.drain_required = true;
        } else if (word == "distances") {
            bench.distances_required = true;
        } else if (word == "pair") {
            need(5);
            const int link = std::atoi(args[0].c_str());
            auto signed_time = [](const std::string &text) {
                return text[0] == '-' ? -static_cast<int64_t>(parse_time(text.substr(1)))
                                      : static_cast<int64_t>(parse_time(text));
            };
            pair.link = link;
            pair.period_ps = parse_time(args[1]);
            pair.first_ps = signed_time(args[2]);
            pair.step_ps = std::max<int64_t>(1, signed_time(args[4]));
            pair.steps = 1 + static_cast<int>((signed_time(args[3]) - pair.first_ps) / pair.step_ps);
            // Each port needs its frame, a 12-byte gap and one step within a period
            const uint64_t shortest = pair_frame_ps + 96 * ns + static_cast<uint64_t>(pair.step_ps);
            if (link < 0 || link > 3 || pair.steps < 1 || pair.period_ps < shortest) {
                std::printf("top_tb: pair needs a link from 0 to 3, a period of at least %.3f us and last >= first\n",
                            us(shortest));
                std::exit(1);
            }

            // Preload the host entry of the high side in the SRAM and the model
            if (!kenema_model_set_sram_word) {
                report(bench.now_ps, nullptr, "check cannot run: the model cannot take the host entry of the pair");
                continue;
            }
            const HostEntry entry = bench.generator->open_pair(link, pair_host_rule);
            bench.sram[entry.address] = parity_of(entry.word) | entry.word;
            kenema_model_set_sram_word(bench.model, entry.address, entry.word);

            Mix mix;
            mix.name = "pair";
            mix.latency_pair = true;
            mix.load = 100;
            bench.generator->set_mix(2 * link, mix);
            bench.generator->set_mix(2 * link + 1, mix);
            std::printf("top_tb: pair on link %d every %.3f us, offset %+.3f to %+.3f us in %d steps, host entry "
                        "%05x = %08x\n", link, us(pair.period_ps), pair.first_ps / 1e6,
                        (pair.first_ps + (pair.steps - 1) * pair.step_ps) / 1e6, pair.steps, entry.address,
                        entry.word);
        } else if (word == "verdict_sweep") {
            need(5);
            if (!sweep_configure(args))
                std::exit(1);
            return 12;
        } else if (word == "flow_frames") {
            need(1);
            int link = std::atoi(args[0].c_str());
            if (link < 0 || link > 3) {
                std::printf("top_tb: flow_frames needs a link from 0 to 3\n");
                std::exit(1);
            }
            flow_links.watched[link] = true;
            flow_links.forwarded_only[link] = args.size() > 1 && args[1] == "forwarded";
        } else if (word == "phy") {
            need(3);
            int side = args[0] == "right" ? 1 : 0;
            phys[side].address = static_cast<int>(number(args[1]));
            phys[side].delay_ns = static_cast<int>(parse_time(args[2]) / ns);
            phys[side].drive_turnaround = !(args.size() > 3 && args[3] == "no_turnaround");
            std::printf("top_tb: %s PHY at address %d, output delay %d ns%s\n", side_names[side], phys[side].address,
                        phys[side].delay_ns, phys[side].drive_turnaround ? "" : ", turnaround left undriven");
        } else if (word == "mdio") {
            need(4);
            int side = args[0] == "right" ? 1 : 0;
            bool read = args[1] == "read";
            if (read)
                queue_mdio(side, true, static_cast<int>(number(args[2])), static_cast<int>(number(args[3])), 0,
                           phys[side].drive_turnaround ? 0 : 1, args.size() > 4 ? static_cast<long>(number(args[4])) : -1);
            else
                queue_mdio(side, false, static_cast<int>(number(args[2])), static_cast<int>(number(args[3])),
                           number(args[4]), 0, -1);
            return 5;
        } else if (word == "phy_reset_pins") {
            need(1);
            check(phy_reset_pins == static_cast<int>(number(args[0])), bench.now_ps, "phy_reset_n is %x, expected %s",
                  phy_reset_pins, args[0].c_str());
            std::printf("top_tb: %.3f us: phy_reset_n %x\n", us(bench.now_ps), phy_reset_pins);
        } else if (word == "board_reset" || word == "ref_stop") {
            need(1);
            std::printf("top_tb: %.3f us: %s for %s\n", us(bench.now_ps),
                        word == "board_reset" ? "board_reset_n held low" : "ref_clk stopped", args[0].c_str());

            // Both end in a host power reset, which clears CONTROL
            bench.control = 0;
            *argument = word == "ref_stop";
            *duration_ps = static_cast<long long>(parse_time(args[0]));
            return 21;
        } else if (word == "host_resets") {
            need(3);
            int count = std::atoi(args[0].c_str());
            uint64_t first_ps = parse_time(args[1]), last_ps = parse_time(args[2]);
            if (count < 2 || last_ps < first_ps) {
                std::printf("top_tb: host_resets needs at least two resets and a last spacing no shorter than the "
                            "first\n");
                std::exit(1);
            }
            // Step the spacing evenly, so the resets walk through the MDC phases
            std::vector<std::string> pulses;
            for (int index = 0; index < count; index++) {
                double spacing_ps = static_cast<double>(first_ps) +
                                    static_cast<double>(last_ps - first_ps) * index / (count - 1);
                pulses.push_back("host_reset_pulse " + std::to_string(spacing_ps / 1000.0) + "ns");
            }
            bench.commands.insert(bench.commands.begin() + static_cast<long>(bench.command_index), pulses.begin(),
                                  pulses.end());
            host_series.planned += count;
            std::printf("top_tb: %d host resets through CONTROL bit 15, %.3f to %.3f us apart\n", count,
                        us(first_ps), us(last_ps));
        } else if (word == "host_reset_pulse") {
            need(1);
            *duration_ps = static_cast<long long>(parse_time(args[0]));
            return 22;
        } else if (word == "reset_across") {
            need(2);
            *argument = domain_code(args[0]);
            if (*argument != core && *argument != engine) {
                std::printf("top_tb: reset_across takes the core or engine domain\n");
                std::exit(1);
            }
            bench.across = true;
            *duration_ps = static_cast<long long>(parse_time(args[1]));
            return 11;
        } else if (word == "reset_forced") {
            need(2);
            *argument = args[0] == "osc" ? 4 : domain_code(args[0]);
            if (*argument < 0) {
                std::printf("top_tb: unknown domain %s\n", args[0].c_str());
                std::exit(1);
            }
            *duration_ps = static_cast<long long>(parse_time(args[1]));
            return 2;
        } else if (word == "idle") {
            need(1);
            uint64_t span = parse_time(args[0]);
            if (args.size() > 1 && args[1] == "from_start") {
                if (!sram_clear.start_ps || sram_clear.start_ps + span < bench.now_ps) {
                    report(bench.now_ps, nullptr, "check cannot run: %s after the PLL domains started has passed",
                           args[0].c_str());
                    continue;
                }
                span = sram_clear.start_ps + span - bench.now_ps;
            }
            std::printf("top_tb: %.3f us: idle for %.3f us\n", us(bench.now_ps), us(span));
            *duration_ps = static_cast<long long>(span);
            return 1;
        } else if (word == "stop_rxc") {
            need(2);
            *argument = std::atoi(args[0].c_str());
            *duration_ps = static_cast<long long>(parse_time(args[1]));
            bench.ports[*argument].stop_requested = true;
            return 3;
        } else if (word == "drain") {
            bench.sending = false;
            *duration_ps = static_cast<long long>(args.empty() ? 200 * 1000000ull : parse_time(args[0]));
            return 4;
        } else {
            std::printf("top_tb: unknown scenario command %s\n", word.c_str());
            std::exit(1);
        }
    }
    return 0;
}

void tb_sram_power_up(int seed)
{
    sram_power_up(static_cast<uint32_t>(seed));
}

void tb_swap_program(const char *path)
{
    bench.swap_program = path ? path : "";
}

void tb_irq(int level, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    if (level != bench.irq_pin && bench.started)
        std::printf("top_tb: %.3f us: host_irq_n %s\n", us(bench.now_ps), level ? "released" : "asserted");
    bench.irq_pin = level;
}

long long tb_arg(int index)
{
    return index >= 0 && index < 2 ? bench.args[index] : 0;
}

int tb_osc_percent()
{
    return bench.osc_percent;
}

int tb_host_next(int *write, int *address, int *data, int *delay_ns, int *first_cycle)
{
    while (!bench.host_queue.empty()) {
        HostOperation operation = bench.host_queue.front();
        bench.host_queue.pop_front();
        if (operation.step == Step::mark_on || operation.step == Step::mark_off) {
            reset_request(operation.domain, operation.step == Step::mark_on, bench.now_ps);
            continue;
        }
        if ((operation.expect == Expect::poll || operation.expect == Expect::wait) && !operation.until_ps)
            operation.until_ps = bench.now_ps + operation.span_ps;
        bench.host_current = operation;
        *write = operation.write;
        *address = static_cast<int>(operation.address);
        *data = static_cast<int>(operation.data);
        *delay_ns = operation.delay_ns;
        *first_cycle = operation.first_cycle;
        return 1;
    }
    return 0;
}

void tb_spi_start(long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    bench.host_started_ps = bench.now_ps;
    if (bench.host_current.expect == Expect::meet_low)
        bench.meet_start_model = kenema_model_counter(bench.model, bench.host_current.index);
}

void tb_host_done(int status, int value, int unknown, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    host_done(status, static_cast<uint32_t>(value), unknown, bench.now_ps);
}

void tb_relay_pins(int drive, int fault_level, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    relay_pins(drive, fault_level, bench.now_ps);
}

void tb_event(int event_code, int level, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);

    // Frames held up by a forced stall are not held to the latency bound
    std::vector<int> stalled;
    if (event_code == 2)
        stalled = {2 * static_cast<int>(bench.args[0]), 2 * static_cast<int>(bench.args[0]) + 1};
    if (event_code == 3)
        stalled = {static_cast<int>(bench.args[0])};
    for (int port : stalled) {
        bench.ports[port].stall_window = true;
        bench.ports[port].stall_end_ps = level ? ~uint64_t(0) : bench.now_ps + stall_margin_ps;
    }
    std::printf("top_tb: %.3f us: %s %s\n", us(bench.now_ps), event_names[event_code & 3],
                level ? "starts" : "ends");
}

void tb_relay_measured(int drive, long long elapsed_ps, long long age_ps, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    relay_measured(drive, static_cast<uint64_t>(elapsed_ps), static_cast<uint64_t>(age_ps), bench.now_ps);
}

void tb_police(int index, int stamp, int length, int pass, int engine_number, int port_in_link, int seq,
               long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    if (!bench.started)
        return;
    police(index, static_cast<uint32_t>(stamp), length, pass, engine_number, port_in_link, seq, bench.now_ps);
}

void tb_absent_policers()
{
    bench.police_probe = false;
}

void tb_counter_update(int engine_number, int rule, int bytes, long long cycle, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    counter_update(engine_number, rule, bytes, cycle, bench.now_ps);
}

void tb_counter_word(int index, int width, int word0, int word1, int word2, int word3, int word4)
{
    uint32_t words[5] = {static_cast<uint32_t>(word0), static_cast<uint32_t>(word1), static_cast<uint32_t>(word2),
                         static_cast<uint32_t>(word3), static_cast<uint32_t>(word4)};
    bench.memory_width = width;
    counter_word(index, width, words);
}

void tb_counter_memory_done(int depth, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    counter_memory_done(depth, bench.memory_width, bench.now_ps);
}

void tb_hash_key_word(int engine_number, int word, int value)
{
    if (engine_number >= 0 && engine_number < 4 && word >= 0 && word < 128)
        bench.hash_tables[engine_number][word] = static_cast<uint32_t>(value);
}

// Every engine must hold the key the testbench hashes with
void tb_hash_key_done(long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    for (int engine_number = 0; engine_number < 4; engine_number++) {
        int wrong = 0;
        for (int word = 0; word < 128; word++) {
            uint32_t expected = current_hash_key()[word];
            if (bench.hash_tables[engine_number][word] != expected && wrong++ < 3)
                report(bench.now_ps, nullptr, "engine %d holds hash key word %d (table %d entry %d) %08x, expected %08x",
                       engine_number, word, word / 16, word % 16, bench.hash_tables[engine_number][word], expected);
        }
        check(wrong == 0, bench.now_ps, "engine %d holds %d wrong hash key words", engine_number, wrong);
    }
}

void tb_ring_level(int port, int used, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    ring_level(port, static_cast<uint32_t>(used), bench.now_ps);
}

double tb_ref_ppm()
{
    return bench.ref_ppm;
}

int tb_rx_byte(int port, long long now_ps, double *half_ns)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    Port &state = bench.ports[port];
    *half_ns = half_period_ns(state, static_cast<uint64_t>(now_ps));
    return next_rx_byte(port, static_cast<uint64_t>(now_ps));
}

void tb_clock_window(int clock, int cycles, long long first_ps, long long last_ps)
{
    clock_window(clock, static_cast<uint64_t>(cycles), static_cast<uint64_t>(first_ps), static_cast<uint64_t>(last_ps));
}

int tb_rx_stopped(int port)
{
    return bench.ports[port].stopped;
}

void tb_rx_resume(int port, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    bench.ports[port].stopped = false;
    bench.ports[port].window_end_ps = bench.now_ps + 20 * reopen_margin_ps;
    bench.ports[port].resumed_ps = bench.now_ps;
    std::printf("top_tb: %.3f us: receive clock of port %d runs again\n", us(static_cast<uint64_t>(now_ps)), port);
}

void tb_tx_byte(int port, int value, int enable_rise, int enable_fall, long long rise_ps)
{
    bench.now_ps = static_cast<uint64_t>(rise_ps);
    Port &state = bench.ports[port];

    // Registers start from random values in Verilator, so the pins carry
    // nothing to check before the first scenario command runs
    if (!bench.started) {
        state.tx_active = false;
        state.tx_error = false;
        state.tx_fresh = true;
        return;
    }
    uint64_t now_ps = static_cast<uint64_t>(rise_ps);
    if (enable_rise != enable_fall)
        state.tx_error = true;

    // Take the busy time at the last byte of each frame that has ended on the partner port
    Port &source = bench.ports[port ^ 1];
    while (source.busy_cursor < source.records.size()) {
        Record &record = source.records[source.busy_cursor];
        if (!record.end_ps || record.end_ps > now_ps)
            break;
        record.busy_mark_ps = busy_at(state, record.end_ps);
        record.busy_marked = true;
        source.busy_cursor++;
    }

    if (enable_rise) {
        if (!state.tx_active) {
            state.busy_start_ps = busy_at(state, now_ps);
            state.tx_active = true;
            state.tx_bytes.clear();
            state.tx_start_ps = now_ps;
        }
        state.tx_bytes.push_back(static_cast<uint8_t>(value));
        state.tx_last_ps = now_ps;
        return;
    }
    if (state.tx_active) {
        state.tx_active = false;
        sent_frame(port, now_ps);
        state.tx_end_ps = state.tx_last_ps + 8 * ns;
        state.busy_ps = state.busy_start_ps + (state.tx_end_ps - state.tx_start_ps);
        state.tx_ended = true;
        state.tx_idle = 0;
        state.tx_error = false;
    }
    if (state.tx_idle < 1000000)
        state.tx_idle++;
}

void tb_mac_word(int port, int word)
{
    if (!bench.started || bench.windows[core].in_reset)
        return;
    std::vector<uint8_t> &bytes = bench.ports[port].mac_bytes;
    for (int shift = 24; shift >= 0; shift -= 8)
        bytes.push_back(static_cast<uint8_t>(static_cast<uint32_t>(word) >> shift));
}

void tb_mac_end(int port, int status, int length, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);

    // Ignore an end sampled while core_reset is high, as the words are. A
    // frame_end registered at the edge that raises the reset is still shown
    // for one cycle, but the packet buffer and counters are in reset then.
    if (!bench.started || bench.windows[core].in_reset)
        return;
    mac_end(port, status, length, static_cast<uint64_t>(now_ps));
}

void tb_grant(int engine_number, int port_in_link, int seq, int host_grant, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    if (!bench.started)
        return;
    grant(engine_number, port_in_link, seq, host_grant, static_cast<uint64_t>(now_ps));
}

void tb_end(int engine_number, int port_in_link, int seq, int verdict, int rule, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    if (!bench.started)
        return;
    end_frame(engine_number, port_in_link, seq, verdict, rule, static_cast<uint64_t>(now_ps));
}

void tb_dispatch(int engine_number, int port_in_link, int seq, int code, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    if (!bench.started)
        return;
    take_verdict(engine_number, port_in_link, seq, code, bench.now_ps);
}

void tb_result(int engine_number, int side, int seq, int code, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    if (!bench.started)
        return;
    count_result(engine_number, side, seq, code, bench.now_ps);
}

void tb_handover(int engine_number, int port_in_link, int seq, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    if (!bench.started)
        return;
    sweep_handed(engine_number, port_in_link, seq, bench.now_ps);
}

void tb_counter_power_reset(int level, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    count_power_reset(level, bench.now_ps);
}

void tb_rule_counts_done(int depth, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    rule_counts_done(depth, bench.now_ps);
}

int tb_sweep_next(long long now_ps, int *write, int *address, int *data, long long *delay_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    SweepAccess access;
    int step = sweep_next(bench.now_ps, access);
    *write = access.write;
    *address = static_cast<int>(access.address);
    *data = static_cast<int>(access.data);
    *delay_ps = static_cast<long long>(access.delay_ps);
    return step;
}

void tb_sweep_done(int status, int value, int unknown, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    sweep_done(status, static_cast<uint32_t>(value), unknown, bench.now_ps);
}

void tb_absent_reset_checks()
{
    bench.reset_probe = false;
    std::printf("top_tb: no reset checks bound into the design, so the ports are not watched around resets\n");
}

void tb_dispatch_backlog(int link, int waiting, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    bench.backlog[link & 3] = waiting != 0;
}

void tb_absent_dispatch()
{
    bench.dispatch_probe = false;
    std::printf("top_tb: no dispatch probe, so every traced verdict must decide its frame across an engine "
                "reset\n");
}

void tb_reset_request(int domain, int level, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    reset_request(domain, level, static_cast<uint64_t>(now_ps));
}

void tb_reset_edge(int domain, int level, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    if (domain == sram_domain)
        sram_clear_edge(level, bench.now_ps);
    reset_edge(domain, level, static_cast<uint64_t>(now_ps));
}

long long tb_sram_read(int address, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    bench.sram_reads++;
    for (Window &window : bench.windows)
        if (window.report_pending && !window.first_sram_ps)
            window.first_sram_ps = static_cast<uint64_t>(now_ps);
    return static_cast<long long>(bench.sram[static_cast<uint32_t>(address) & 0x7FFFF]);
}

void tb_sram_write(int address, long long data, int lanes, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    bench.sram_writes++;
    if (!sram_clear_pending())
        check_flow_write(static_cast<uint32_t>(address) & 0x7FFFF, static_cast<uint32_t>(data), lanes);
    for (Window &window : bench.windows)
        if (window.report_pending && !window.first_sram_ps)
            window.first_sram_ps = static_cast<uint64_t>(now_ps);
    uint64_t &word = bench.sram[static_cast<uint32_t>(address) & 0x7FFFF];
    for (int lane = 0; lane < 4; lane++) {
        if (!(lanes >> lane & 1))
            continue;
        uint64_t mask = (0xFFull << (8 * lane)) | (1ull << (32 + lane));
        word = (word & ~mask) | (static_cast<uint64_t>(data) & mask);
    }
    sram_clear_write(static_cast<uint32_t>(address) & 0x7FFFF, static_cast<uint64_t>(data), lanes, bench.now_ps);
}

int tb_phy_setting(int side, int item)
{
    const Phy &model = phys[side & 1];
    return item == 0 ? model.address : item == 1 ? model.delay_ns : model.drive_turnaround;
}

void tb_phy_frame(int side, int read, int phy, int register_number, int data, int turnaround, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    if (bench.started)
        phy_frame(side & 1, read, phy, register_number, data, turnaround, bench.now_ps);
}

void tb_mdio_timing(int side, long long period_error_ps, long long high_error_ps, long long setup_ps,
                    long long hold_ps, int contention, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    if (bench.started)
        mdio_timing(side & 1, static_cast<uint64_t>(period_error_ps), static_cast<uint64_t>(high_error_ps),
                    static_cast<uint64_t>(setup_ps), static_cast<uint64_t>(hold_ps), contention, bench.now_ps);
}

void tb_phy_reset_pins(int value, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    if (bench.started && value != phy_reset_pins)
        std::printf("top_tb: %.3f us: phy_reset_n changes to %x\n", us(bench.now_ps), value);
    phy_reset_pins = value;
}

void tb_mdc_edge(int side, int level, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    if (mdc_probe)
        mdc_edge(side & 1, level != 0, bench.now_ps);
}

void tb_absent_mdc()
{
    mdc_probe = false;
    std::printf("top_tb: no management master in the design under test, so the MDC phases are not timed\n");
}

void tb_phy_power_reset(int edges, int pins, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    phy_power_reset(edges, pins, bench.now_ps);
}

void tb_power_event(int event_code, int level, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    power_event(event_code, level, bench.now_ps);
}

void tb_control_host_reset(long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    control_host_reset(bench.now_ps);
}

// Every port is inside a frame with at least this many bytes still to come
int tb_all_inside(int bytes)
{
    for (const Port &state : bench.ports) {
        if (state.rx_state == 1)
            continue;
        if (state.rx_state != 2 || !state.rx_frame ||
            state.rx_frame->frame.bytes.size() < state.rx_index + static_cast<size_t>(bytes))
            return 0;
    }
    return 1;
}

void tb_queue_poll(int domain)
{
    host_queue_read(domain_register(domain), Expect::poll);
    bench.host_queue.back().domain = domain;
}

void tb_first_cycle(int port, int index, int domain, int offered, int accepted, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    first_cycle(port, index, domain, offered, accepted, bench.now_ps);
}

void tb_port_violation(int port, int index, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    port_violation(port, index, bench.now_ps);
}

void tb_fail(const char *message, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    report(static_cast<uint64_t>(now_ps), nullptr, "%s", message);
}

void tb_pass()
{
    bench.passed++;
}

void tb_mac_counter(int port, int index, int value, long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    Port &state = bench.ports[port];
    uint64_t got = static_cast<uint32_t>(value);
    uint64_t expected = state.counters[index] & 0xFFFFFFFFu;
    if (index == 7) {
        uint64_t refused = state.missing;
        for (const Record &record : state.records)
            refused += refused_unseen(state, record, bench.now_ps);
        check(got <= refused, static_cast<uint64_t>(now_ps),
              "port %d %s reads %llu, at most %llu frames were refused before the ring", port,
              counter_names[index], static_cast<unsigned long long>(got), static_cast<unsigned long long>(refused));
        return;
    }
    check(got == expected, static_cast<uint64_t>(now_ps), "port %d %s reads %llu, expected %llu", port,
          counter_names[index], static_cast<unsigned long long>(got), static_cast<unsigned long long>(expected));
}

int tb_counter_count()
{
    return counter_count;
}

// Nothing is left to come out
int tb_quiet(long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    report_windows(static_cast<uint64_t>(now_ps));
    for (Port &state : bench.ports) {
        if (state.rx_state != 0 || state.tx_active)
            return 0;
        for (const Record &record : state.records) {
            if (record.skipped || record.out || record.passed_over)
                continue;
            if (!record.seen && !refused_unseen(state, record, bench.now_ps))
                return 0;
            if (record.stored && !record.ended && !record.fault_risk && !record.loss_risk)
                return 0;
            if (record.stored && record.ended && record.rtl_code == forward && !record.loss_risk &&
                !record.verdict_risk)
                return 0;
        }
    }
    for (const auto &entry : bench.pending_writes)
        if (!entry.second.empty() && !bench.unsettled.count(entry.first))
            return 0;
    return 1;
}

void tb_progress(long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    report_windows(static_cast<uint64_t>(now_ps));
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - bench.wall_start).count();
    double rate = wall > bench.progress_wall ? (bench.sent - bench.progress_frames) / (wall - bench.progress_wall) : 0;
    bench.progress_frames = bench.sent;
    bench.progress_wall = wall;
    std::printf("top_tb: %.1f us, %llu frames sent, %llu forwarded, %llu dropped by verdict, %llu refused, "
                "%llu errors, %.0f frames per second, %.0f s\n",
                us(static_cast<uint64_t>(now_ps)), static_cast<unsigned long long>(bench.sent),
                static_cast<unsigned long long>(bench.forwarded), static_cast<unsigned long long>(bench.dropped),
                static_cast<unsigned long long>(bench.refused), static_cast<unsigned long long>(bench.failed), rate,
                wall);
    if (sram_clear_pending() && !bench.windows[sram_domain].in_reset)
        std::printf("top_tb: %.1f us, %u of %u SRAM words cleared\n", us(static_cast<uint64_t>(now_ps)),
                    sram_clear.count, sram_words);
}

void tb_finish(long long now_ps)
{
    bench.now_ps = static_cast<uint64_t>(now_ps);
    if (!bench.model || !bench.generator) {
        std::printf("%llu passed, %llu failed\n", static_cast<unsigned long long>(bench.passed),
                    static_cast<unsigned long long>(std::max<uint64_t>(bench.failed, 1)));
        std::exit(1);
    }
    finish_checks(static_cast<uint64_t>(now_ps));
}

}

namespace {

void finish_checks(uint64_t now_ps)
{
    report_windows(~uint64_t(0));

    // Print the end-of-run checks even when the run printed its share of errors
    bench.printed = 0;

    // Every frame must have come to its end
    for (int port = 0; port < 8; port++) {
        Port &state = bench.ports[port];
        for (Record &record : state.records) {
            if (&record == state.rx_frame || resolved(record)) {
                if (!record.failed && &record != state.rx_frame)
                    bench.passed++;
                log_record(record);
                tally_flow_frame(record);
                continue;
            }
            if (!record.seen && !record.store_risk)
                report(now_ps, &record, "never reached the MAC interface of port %d", port);
            else if (record.stored && (record.bypass || record.bypass_either) && !record.ended && !record.out &&
                     !record.loss_risk)
                report(now_ps, &record, "forwarded in logical bypass but never sent");
            else if (record.stored && !record.ended && !record.fault_risk && !record.loss_risk)
                report(now_ps, &record, "never got a verdict");
            else if (record.stored && record.ended && record.rtl_code == forward && !record.loss_risk &&
                     !record.verdict_risk)
                report(now_ps, &record, "forwarded by its verdict but never sent");
            else if (!record.failed)
                bench.passed++;
            if (record.verdict_risk && !record.out)
                bench.verdicts_lost++;
            log_record(record);
        }
    }

    // Every directed frame must have had its verdict checked
    if (directed.queued)
        check(directed.checked == directed.queued, now_ps, "%d of %d forged flow frames got a verdict",
              directed.checked, directed.queued);

    // Every state change must have reached the SRAM
    int unwritten = 0;
    for (auto &entry : bench.pending_writes)
        if (!entry.second.empty() && !bench.unsettled.count(entry.first) && unwritten++ < 5)
            report(now_ps, nullptr, "flow entry %05x never received state %08x", entry.first, entry.second.front());
    check(unwritten == 0, now_ps, "%d flow entries miss a state write", unwritten);

    // Frames must end after the drain of an engine reset, for its latency rule to be checked
    if (bench.drain_required && !bench.recovery)
        report(now_ps, nullptr, "check cannot run: the scenario asks for the drain rule but had no engine reset alone");
    if (bench.drain_required && bench.recovery)
        check(bench.recovered_frames > 0, now_ps, "check cannot run: no frame was forwarded from the end of the "
              "drain after the engine reset");

    // Every reset must end and traffic must resume after it
    for (int domain = 0; domain < 4; domain++) {
        Window &window = bench.windows[domain];
        if (!window.used)
            continue;
        check(window.release_ps > window.request_end_ps, now_ps, "the %s domain never left reset",
              domain_names[domain]);
        if (domain != host && bench.reset_probe)
            check(bench.first_cycles[domain] > 0, now_ps, "check cannot run: no port reported the first cycle after "
                  "the %s reset", domain_names[domain]);
        for (int link = 0; link < 4; link++)
            check(bench.verdicts_after[link] > 0, now_ps, "engine %d gives no verdict after the %s reset", link,
                  domain_names[domain]);
    }

    // A port whose clock stopped must carry frames again
    for (int port = 0; port < 8; port++)
        if (bench.ports[port].resumed_ps)
            check(bench.ports[port].recovered > 0, now_ps, "port %d carries no frame after its clock came back",
                  port);

    sram_clear_finish(now_ps);

    // Flow and host tables against the model
    for (int link = 0; link < 4; link++) {
        int mismatches = 0;
        int unsettled_words = 0;
        for (uint32_t offset = 0; offset < 0x20000; offset++) {
            uint32_t address = static_cast<uint32_t>(link) * 0x20000 + offset;
            uint64_t word = bench.sram[address];
            uint32_t data = static_cast<uint32_t>(word);
            uint32_t expected = kenema_model_sram_word(bench.model, address);
            bool ok = data == expected && (word >> 32) == (parity_of(data) >> 32);
            auto found = bench.unsettled.find(address);
            if (!ok && found != bench.unsettled.end()) {
                const std::vector<uint32_t> &values = found->second;
                ok = std::find(values.begin(), values.end(), data) != values.end();
                unsettled_words += ok;
            }
            if (!ok && mismatches++ < 5)
                report(now_ps, nullptr, "SRAM word %05x holds %09llx, the model gives %08x", address,
                       static_cast<unsigned long long>(word), expected);
        }
        check(mismatches == 0, now_ps, "link %d: %d SRAM words differ from the model", link, mismatches);
        if (unsettled_words)
            std::printf("top_tb: link %d: %d flow entries cut by a reset hold an earlier value\n", link,
                        unsettled_words);
    }

    // Policer outcomes, each taken by the model exactly once unless a reset ended its frame
    int unused = 0, cut = 0;
    for (const auto &entry : bench.police_outcomes) {
        if (entry.second.used)
            continue;
        if (entry.second.reset_cut) {
            std::printf("top_tb: policer %d update at %.3f us for engine %u port %u sequence %u, whose frame a "
                        "reset ended\n", entry.second.policer, us(entry.second.at_ps), entry.first >> 7,
                        (entry.first >> 6) & 1, entry.first & 63);
            cut++;
        } else {
            unused++;
        }
    }
    if (cut)
        std::printf("top_tb: %d policer updates of frames that a reset ended before the model classified them\n",
                    cut);
    if (bench.police_updates)
        check(unused == 0, now_ps, "%d policer updates of the design belong to no frame the model policed", unused);

    // Every management frame the host started must have reached its PHY
    for (int side = 0; side < 2; side++) {
        const Phy &model = phys[side];
        if (!model.frames && model.expected.empty())
            continue;
        check(model.expected.empty(), now_ps, "%zu management frames never reached the %s PHY",
              model.expected.size(), side_names[side]);
        std::printf("top_tb: %s PHY: %llu frames, MDC period within %.3f ns and high time within %.3f ns of "
                    "host_clk / %d, MDIO setup %.3f ns and hold %.3f ns at least\n", side_names[side],
                    static_cast<unsigned long long>(model.frames), model.period_error_ps / 1000.0,
                    model.high_error_ps / 1000.0, mdc_cycles, model.setup_ps / 1000.0, model.hold_ps / 1000.0);
    }

    // MDC phases and phy_reset_n through every reset
    report_phy_resets(now_ps);

    // Every lock the host asked for must have been granted
    for (int link = 0; link < 4; link++)
        for (const Bench::HostLock &lock : bench.host_locks[link])
            report(now_ps, nullptr, "the host's lock of flow entry %05x was never granted", lock.address);

    // Same-index counter updates at every distance from 1 to 8 cycles
    if (bench.distances_required) {
        if (!bench.counter_probe)
            report(now_ps, nullptr, "check cannot run: no counter update was seen at the counter unit");
        std::string seen;
        for (int distance = 0; distance <= 8; distance++)
            seen += " " + std::to_string(distance) + ":" + std::to_string(bench.distance_seen[distance]);
        std::printf("top_tb: same-rule counter updates by distance in cycles%s\n", seen.c_str());
        for (int distance = 1; distance <= 8; distance++)
            check(bench.distance_seen[distance] > 0, now_ps, "no two updates of one rule %d cycles apart",
                  distance);
    }

    // Ring occupancy must not grow from the first to the second half
    if (bench.ring_bound && !bench.ring_probe)
        report(now_ps, nullptr, "check cannot run: the ring occupancy is not probed");
    if (bench.ring_bound && bench.ring_probe)
        for (int port = 0; port < 8; port++)
            check(bench.ring_half[port][1] <= bench.ring_half[port][0] + ring_margin_words, now_ps,
                  "port %d ring peak grows from %u words in the first half to %u in the second", port,
                  bench.ring_half[port][0], bench.ring_half[port][1]);

    report_pair(now_ps);
    report_sweep(now_ps);

    // Frames of the watched flows, every one forwarded where the scenario says so
    for (int link = 0; link < 4; link++) {
        if (!flow_links.watched[link])
            continue;
        for (int port = 2 * link; port <= 2 * link + 1; port++) {
            const FlowTally &tally = flow_links.ports[port];
            std::printf("top_tb: port %d flow: %llu frames, %llu forwarded, %llu dropped by verdict, worst latency "
                        "%.3f us, %.3f us including the wait behind earlier frames\n", port,
                        static_cast<unsigned long long>(tally.frames), static_cast<unsigned long long>(tally.forwarded),
                        static_cast<unsigned long long>(tally.dropped), us(tally.latency_max), us(tally.raw_max));
            for (const auto &kind : flow_links.kinds[port])
                std::printf("top_tb: port %d flow: %s, %llu frames, %llu forwarded, %llu dropped, worst latency "
                            "%.3f us, %.3f us including the wait\n", port, kind.first.c_str(),
                            static_cast<unsigned long long>(kind.second.frames),
                            static_cast<unsigned long long>(kind.second.forwarded),
                            static_cast<unsigned long long>(kind.second.dropped), us(kind.second.latency_max),
                            us(kind.second.raw_max));
            check(tally.frames > 0, now_ps, "check cannot run: port %d carried no frame of the flow", port);
            if (flow_links.forwarded_only[link])
                check(tally.dropped == 0 && tally.forwarded == tally.frames, now_ps,
                      "port %d: %llu of %llu frames of the open flow forwarded", port,
                      static_cast<unsigned long long>(tally.forwarded),
                      static_cast<unsigned long long>(tally.frames));
        }
    }

    // Dump the SRAM
    if (!bench.sram_dump.empty()) {
        FILE *file = std::fopen(bench.sram_dump.c_str(), "w");
        if (!file) {
            report(now_ps, nullptr, "cannot write %s", bench.sram_dump.c_str());
        } else {
            for (uint32_t address = 0; address < bench.sram.size(); address++)
                if (static_cast<uint32_t>(bench.sram[address]))
                    std::fprintf(file, "%05x %08x\n", address, static_cast<uint32_t>(bench.sram[address]));
            std::fclose(file);
        }
    }

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - bench.wall_start).count();
    std::printf("top_tb: %s\n", bench.title.c_str());
    std::printf("top_tb: %llu frames sent, %llu forwarded, %llu dropped by verdict, %llu refused by the MAC, "
                "%llu fault verdicts\n",
                static_cast<unsigned long long>(bench.sent), static_cast<unsigned long long>(bench.forwarded),
                static_cast<unsigned long long>(bench.dropped), static_cast<unsigned long long>(bench.refused),
                static_cast<unsigned long long>(bench.faults));
    std::printf("top_tb: %llu lock grants, %llu SRAM reads, %llu SRAM writes, %llu frames in flight at a reset, "
                "%llu verdicts not compared on flows cut by a reset\n",
                static_cast<unsigned long long>(bench.grants), static_cast<unsigned long long>(bench.sram_reads),
                static_cast<unsigned long long>(bench.sram_writes), static_cast<unsigned long long>(bench.risky),
                static_cast<unsigned long long>(bench.not_compared));
    if (bench.dispatch_probe)
        std::printf("top_tb: %llu verdicts taken by dispatch, %llu traced verdicts still queued at a reset, %llu of "
                    "their frames never sent\n", static_cast<unsigned long long>(bench.verdicts_taken),
                    static_cast<unsigned long long>(bench.verdicts_at_risk),
                    static_cast<unsigned long long>(bench.verdicts_lost));
    if (bench.latency_count)
        std::printf("top_tb: latency maximum %.3f us (%.3f us including the wait behind earlier frames), "
                    "mean %.3f us\n", us(bench.latency_max), us(bench.latency_raw_max),
                    us(bench.latency_sum / bench.latency_count));
    if (bench.latency_reset_max)
        std::printf("top_tb: latency maximum %.3f us for frames in flight at a reset, not held to the bound\n",
                    us(bench.latency_reset_max));
    if (bench.recovery) {
        std::printf("top_tb: engine reset of %.3f us: %llu frames ended while the rings drained, %llu of them at "
                    "or above 4 us, maximum %.3f us", us(bench.recovery_release_ps - bench.recovery_entered_ps),
                    static_cast<unsigned long long>(bench.recovery_frames),
                    static_cast<unsigned long long>(bench.recovery_over), us(bench.recovery_max));
        if (bench.recovery_over)
            std::printf(", the last ending %.3f us after the release",
                        us(bench.recovery_last_over_ps - bench.recovery_release_ps));
        std::printf("\n");
        std::printf("top_tb: engine reset of %.3f us: %llu frames ended more than %.3f us after the release, "
                    "maximum %.3f us\n", us(bench.recovery_release_ps - bench.recovery_entered_ps),
                    static_cast<unsigned long long>(bench.recovered_frames),
                    us(bench.recovery_end_ps - bench.recovery_release_ps), us(bench.recovered_max));
    }
    if (bench.gaps)
        std::printf("top_tb: transmit gaps %llu, %llu below 12 bytes, shortest %d bytes\n",
                    static_cast<unsigned long long>(bench.gaps), static_cast<unsigned long long>(bench.short_gaps),
                    bench.gap_min);
    for (int port = 0; port < 8; port++)
        if (bench.port_gaps[port])
            std::printf("top_tb: port %d sends %llu transmit gaps, %llu below 12 bytes (%.3f %%)\n", port,
                        static_cast<unsigned long long>(bench.port_gaps[port]),
                        static_cast<unsigned long long>(bench.port_short_gaps[port]),
                        100.0 * static_cast<double>(bench.port_short_gaps[port]) /
                            static_cast<double>(bench.port_gaps[port]));
    for (int port = 0; port < 8; port++) {
        std::printf("top_tb: port %d: %llu frames carried to port %d, %llu dropped by verdict", port,
                    static_cast<unsigned long long>(bench.carried[port ^ 1]), port ^ 1,
                    static_cast<unsigned long long>(bench.verdict_drops[port]));
        if (bench.ring_probe)
            std::printf(", ring peak %u words, first fifth %u, last fifth %u, halves %u and %u", bench.ring_peak[port],
                        bench.ring_fifth[port][0], bench.ring_fifth[port][4], bench.ring_half[port][0],
                        bench.ring_half[port][1]);
        std::printf("\n");
    }
    if (!bench.latency_where.empty())
        std::printf("top_tb: worst latency at %s\n", bench.latency_where.c_str());
    if (bench.host_accesses)
        std::printf("top_tb: %llu host accesses, %d refused and %d accepted around resets, %llu host lock grants\n",
                    static_cast<unsigned long long>(bench.host_accesses), bench.polls_refused, bench.polls_accepted,
                    static_cast<unsigned long long>(bench.host_grants));
    if (bench.police_updates)
        std::printf("top_tb: %llu policer updates, %llu passed\n", static_cast<unsigned long long>(bench.police_updates),
                    static_cast<unsigned long long>(bench.police_passed));
    report_clocks(now_ps);
    std::printf("top_tb: %.3f us simulated in %.0f s\n", us(now_ps), wall);
    check(bench.forwarded > 0, now_ps, "no frame was forwarded");
    std::printf("%llu passed, %llu failed\n", static_cast<unsigned long long>(bench.passed),
                static_cast<unsigned long long>(bench.failed));
    std::fflush(stdout);
    if (bench.frame_log)
        std::fclose(bench.frame_log);
    kenema_model_close(bench.model);
    std::exit(bench.failed ? 1 : 0);
}

}
