// Behavioural stand-in for the design under test
#include "frames.hpp"
#include "kenema_model_c.h"

#include <algorithm>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

using namespace tb;

extern "C" void tb_fail(const char *message, long long now_ps);

namespace {

constexpr uint64_t ns = 1000;
constexpr int forward = 0, fault = 2;

struct Held {
    std::vector<uint8_t> bytes;
    int port = 0;
    int seq = 0;
    uint64_t stored_ps = 0;
    uint64_t grant_ps = 0;
    uint64_t end_ps = 0;
    bool lock = false;
    bool dispatched = false;
    bool granted = false;
    bool grant_traced = false;
    bool ended = false;
    int code = -1;
    int rule = 0;
    uint32_t flow_address = 0;
    bool write = false;
    uint32_t written = 0;
    uint64_t hold_ps = 0;
    bool classified = false;
};

using HeldPointer = std::shared_ptr<Held>;

struct Received {
    std::vector<uint8_t> bytes;
    int status = 0;
    int length = 0;
    bool complete = false;
    bool dropped = false;
    uint64_t complete_ps = 0;
};

struct Port {
    // receive side, in rx_clk
    bool in_frame = false;
    int preamble = 0;
    bool receive_error = false;
    Received *open = nullptr;

    // core side
    std::deque<Received> fifo;
    size_t word = 0;
    bool present = true;
    int next_seq = 0;
    uint32_t counters[10] = {};
    std::deque<HeldPointer> ring;

    // transmit side, frames from the partner port
    std::vector<uint8_t> wire;
    size_t wire_index = 0;
    int gap = 0;
    bool tx_error = false;
};

struct Link {
    std::deque<HeldPointer> waiting;
    std::vector<HeldPointer> active;
    std::deque<HeldPointer> grants;
    std::deque<HeldPointer> ends;
};

struct PoliceUpdate {
    int index;
    uint32_t stamp;
    int length;
    int pass;
    int engine;
    int port;
    int seq;
};

struct SramOperation {
    bool write;
    uint32_t address;
    uint32_t data;
    uint32_t expected;
    bool known;
};

struct StandIn {
    void *model = nullptr;
    Port ports[8];
    Link links[4];
    std::deque<SramOperation> sram_queue;
    std::deque<SramOperation> sram_reads;
    int sram_spacing = 0;
    int deselects = 0;
    int sram_writes = 0;
    int sram_read_count = 0;
    std::mt19937 random{5};
    std::string fault;
    int ends = 0;
    int sent = 0;
    bool planted = false;
    bool core_reset = true;
    bool engine_reset = true;
    bool fcs_fault_used = false;
    bool reordered = false;
    bool sram_reset = false;
    bool drained = false;
    bool engine_was_reset = false;
    int grant_count = 0;
    bool burst_done = false;
    bool dead_port = false;
    std::vector<uint32_t> diverged;
    std::deque<PoliceUpdate> police;
    uint64_t police_last_ps = 0;
    Held *classifying = nullptr;
    int bypass = 0;
    bool program_replaced = false;
    uint32_t counter_high = 0;
    int police_count = 0;
    std::vector<uint64_t> counts = std::vector<uint64_t>(4096, 0);
};

StandIn stand_in;

uint64_t parity_bits(uint32_t data)
{
    uint64_t bits = 0;
    for (int lane = 0; lane < 4; lane++)
        bits |= uint64_t(__builtin_parity((data >> (8 * lane)) & 0xFF)) << lane;
    return bits << 32;
}

bool fault_is(const char *name)
{
    return stand_in.fault == name;
}

void classify(Held &held, uint64_t now_ps)
{
    // The only program the testbench swaps in drops every frame with rule 15
    if (stand_in.program_replaced) {
        held.code = 1;
        held.rule = 15;
        held.lock = false;
        return;
    }
    uint32_t before = held.lock ? kenema_model_sram_word(stand_in.model, held.flow_address) : 0;
    int rule = 0;
    stand_in.classifying = &held;
    held.code = kenema_model_classify(stand_in.model, held.port, held.bytes.data(),
                                      static_cast<int>(held.bytes.size()),
                                      static_cast<unsigned>(held.stored_ps / (8 * ns)), &rule, nullptr);
    stand_in.classifying = nullptr;
    held.rule = rule;
    if (held.code < 0) {
        tb_fail("stand-in: the model refused a stored frame", static_cast<long long>(now_ps));
        held.code = 1;
    }
    if (!held.lock)
        return;

    // Read the entry now and write it back at the end of the frame when it changed
    uint32_t after = kenema_model_sram_word(stand_in.model, held.flow_address);
    bool known = std::find(stand_in.diverged.begin(), stand_in.diverged.end(), held.flow_address) ==
                 stand_in.diverged.end();
    stand_in.sram_queue.push_back({false, held.flow_address, 0, before, known});
    held.write = after != before;
    held.written = after;
}

void post_write(Held &held)
{
    if (held.lock && held.write)
        stand_in.sram_queue.push_back({true, held.flow_address, held.written, 0, true});
}

// Police from the model's own buckets and trace each update
int police_hook(void *, int policer, int, unsigned stamp, unsigned length)
{
    Held *held = stand_in.classifying;
    int pass = kenema_model_police(stand_in.model, policer, stamp, length);
    if (held)
        stand_in.police.push_back({policer, stamp, static_cast<int>(length), pass, held->port / 2, held->port % 2,
                                   held->seq});
    return pass;
}

void core_reset_all()
{
    kenema_model_core_reset(stand_in.model);
    for (Port &port : stand_in.ports) {
        port.fifo.clear();
        port.open = nullptr;
        port.word = 0;
        port.next_seq = 0;
        std::fill(std::begin(port.counters), std::end(port.counters), 0);
        port.ring.clear();
        port.wire.clear();
        port.wire_index = 0;
        port.gap = 0;
    }
    for (Link &link : stand_in.links) {
        link.waiting.clear();
        link.active.clear();
        link.grants.clear();
        link.ends.clear();
    }
}

}

extern "C" {

int si_open(const char *rules, const char *sram, const char *fault)
{
    stand_in.model = kenema_model_open(rules, sram);
    if (stand_in.model) {
        kenema_model_set_police_hook(stand_in.model, police_hook, nullptr);
        for (int index = 0; index < 128; index++)
            kenema_model_set_hash_key(stand_in.model, index, current_hash_key()[index]);
    }
    stand_in.fault = fault ? fault : "";
    if (!stand_in.fault.empty())
        std::printf("stand-in: planted fault %s\n", fault);
    return stand_in.model ? 0 : 1;
}

// One byte from the DDR input cells
void si_rx(int port_number, int valid, int error, int value, int in_reset, long long now_ps)
{
    Port &port = stand_in.ports[port_number];
    if (in_reset) {
        port.in_frame = false;
        port.open = nullptr;
        port.preamble = 0;
        return;
    }
    if (!valid) {
        if (port.in_frame && port.open) {
            Received &frame = *port.open;
            frame.length = static_cast<int>(std::min<size_t>(frame.bytes.size(), 2047));
            bool fcs_ok = frame.bytes.size() >= 4 &&
                          ethernet_crc(frame.bytes.data(), frame.bytes.size()) == 0x2144DF1C;
            frame.status = port.receive_error        ? status_phy_error
                           : frame.length > 1526     ? status_oversize
                           : frame.length < 64       ? status_runt
                           : !fcs_ok                 ? status_fcs_error
                                                     : status_good;
            if (frame.status == status_fcs_error && fault_is("fcs_forward") && !stand_in.fcs_fault_used) {
                frame.status = status_good;
                stand_in.fcs_fault_used = true;
            }
            if (frame.status == status_runt && fault_is("runt_good"))
                frame.status = status_good;
            frame.complete = true;
            frame.complete_ps = static_cast<uint64_t>(now_ps) + 100 * ns;
        } else if (port.in_frame) {
            port.counters[7]++;
        }
        port.in_frame = false;
        port.open = nullptr;
        port.preamble = 0;
        return;
    }
    if (!port.in_frame) {
        if (value == 0x55) {
            port.preamble++;
        } else if (value == 0xD5 && port.preamble > 0) {
            port.in_frame = true;
            port.receive_error = false;
            port.open = nullptr;
            if (!stand_in.core_reset) {
                port.fifo.emplace_back();
                port.open = &port.fifo.back();
            }
        } else {
            port.preamble = -1000;
        }
        return;
    }
    if (error)
        port.receive_error = true;
    if (port.open)
        port.open->bytes.push_back(static_cast<uint8_t>(value));
}

// One core_clk cycle of the MAC to packet buffer stream
int si_mac(int port_number, int present, int core_reset, long long now_ps, int *word, int *status, int *length)
{
    Port &port = stand_in.ports[port_number];
    uint64_t now = static_cast<uint64_t>(now_ps);
    stand_in.core_reset = core_reset;
    if (core_reset) {
        core_reset_all();
        return 0;
    }

    // Lost receive clock: end the open frame as aborted
    if (port.present && !present && port.in_frame && port.open) {
        Received &frame = *port.open;
        frame.status = fault_is("abort_good") ? status_good : status_aborted;
        frame.length = static_cast<int>(frame.bytes.size());
        frame.complete = true;
        frame.complete_ps = now;
        port.in_frame = false;
        port.open = nullptr;
    }
    if (!present && port_number == 5 && fault_is("dead_port"))
        stand_in.dead_port = true;
    port.present = present;

    if (port.fifo.empty())
        return 0;
    if (port_number == 5 && stand_in.dead_port) {
        port.fifo.clear();
        port.open = nullptr;
        return 0;
    }
    Received &frame = port.fifo.front();
    size_t words = (frame.bytes.size() + 3) / 4;
    if (!frame.complete && 4 * (port.word + 1) > frame.bytes.size())
        return 0;
    if (port.word < words) {
        uint32_t value = 0;
        for (size_t lane = 0; lane < 4; lane++) {
            size_t index = 4 * port.word + lane;
            value = (value << 8) | (index < frame.bytes.size() ? frame.bytes[index] : 0);
        }
        *word = static_cast<int>(value);
        port.word++;
        return 1;
    }

    // End pulse: count, and store a good frame in the ring
    if (frame.complete_ps > now)
        return 0;
    *status = frame.status;
    *length = frame.length;
    if (frame.status == status_good) {
        port.counters[0]++;
        port.counters[1] += static_cast<uint32_t>(frame.length);
        if (port_number == 2 && fault_is("counter"))
            port.counters[0]++;
        auto held = std::make_shared<Held>();
        held->bytes = frame.bytes;
        held->port = port_number;
        held->seq = port.next_seq;
        held->stored_ps = now;
        port.next_seq = (port.next_seq + 1) % 64;
        if (port_number == 3 && fault_is("seq") && held->seq == 10)
            port.next_seq = (port.next_seq + 1) % 64;
        held->lock = flow_entry(held->bytes, port_number, held->flow_address) && !stand_in.program_replaced;
        port.ring.push_back(held);
        if (stand_in.bypass >> (port_number / 2) & 1) {
            held->ended = true;
            held->code = forward;
            held->dispatched = true;
        } else {
            stand_in.links[port_number / 2].waiting.push_back(held);
        }
    } else {
        port.counters[frame.status + 1]++;
    }
    port.fifo.pop_front();
    port.word = 0;
    return 2;
}

int si_stat(int port, int select)
{
    return select >= 0 && select < 10 ? static_cast<int>(stand_in.ports[port].counters[select]) : 0;
}

// One engine_clk cycle of link e: dispatch, grants, ends and their traces
int si_engine(int number, int engine_reset, long long now_ps, int *grant_port, int *grant_seq, int *end_port,
              int *end_seq, int *verdict, int *rule, int *bytes)
{
    Link &link = stand_in.links[number];
    uint64_t now = static_cast<uint64_t>(now_ps);
    stand_in.engine_reset = engine_reset;
    if (engine_reset && stand_in.ends > 0)
        stand_in.engine_was_reset = true;
    if (stand_in.engine_was_reset && fault_is("dead_engine"))
        return 0;
    if (engine_reset) {
        for (HeldPointer &held : link.active) {
            held->ended = true;
            held->code = fault;
            held->rule = 13;
            if (held->grant_traced && held->write)
                stand_in.diverged.push_back(held->flow_address);
        }
        link.active.clear();
        link.grants.clear();
        link.ends.clear();
        return 0;
    }

    // An SRAM reset ends every frame that waits on the SRAM with a fault
    if (stand_in.sram_reset) {
        for (HeldPointer &held : link.active) {
            if (held->grant_traced && !held->ended && held->code != fault) {
                held->code = fault;
                held->rule = 13;
                if (held->write)
                    stand_in.diverged.push_back(held->flow_address);
                held->write = false;
                held->end_ps = now;
            }
        }
    }

    // Dispatch into a free context
    while (!link.waiting.empty() && link.active.size() < 16 && link.waiting.front()->stored_ps + 300 * ns <= now) {
        HeldPointer held = link.waiting.front();
        link.waiting.pop_front();
        held->dispatched = true;
        uint64_t work = (400 + stand_in.random() % 300) * ns;
        held->grant_ps = now + work;
        held->end_ps = now + work + (500 + stand_in.random() % 800) * ns;
        link.active.push_back(held);
    }

    // Due grants, one holder per flow entry at a time, then due ends
    for (HeldPointer &held : link.active) {
        if (!held->lock || held->granted || held->grant_ps > now)
            continue;
        bool held_elsewhere = false;
        for (const std::deque<HeldPointer> *group : {&link.ends, &link.grants})
            for (const HeldPointer &other : *group)
                held_elsewhere |= other->lock && other->flow_address == held->flow_address;
        for (HeldPointer &other : link.active)
            held_elsewhere |= other != held && other->granted && !other->ended && other->lock &&
                              other->flow_address == held->flow_address;
        if (held_elsewhere) {
            held->end_ps = std::max(held->end_ps, now + 200 * ns);
            continue;
        }
        held->granted = true;
        link.grants.push_back(held);
    }
    std::vector<HeldPointer> still;
    for (HeldPointer &held : link.active) {
        if (held->end_ps <= now && (!held->lock || held->granted))
            link.ends.push_back(held);
        else
            still.push_back(held);
    }
    link.active.swap(still);

    int events = 0;
    if (!link.grants.empty()) {
        HeldPointer held = link.grants.front();
        link.grants.pop_front();
        classify(*held, now);
        held->grant_traced = true;
        *grant_port = held->port % 2;
        *grant_seq = held->seq;
        events |= 1;
        if (fault_is("double_grant") && ++stand_in.grant_count == 12)
            link.grants.push_front(held);
    }
    if (!link.ends.empty() && !link.ends.front()->lock && !link.ends.front()->classified) {
        classify(*link.ends.front(), now);
        link.ends.front()->classified = true;
    }
    bool police_quiet = stand_in.police.empty() && now > stand_in.police_last_ps;
    if (!link.ends.empty() && police_quiet && (!link.ends.front()->lock || link.ends.front()->grant_traced)) {
        HeldPointer held = link.ends.front();
        link.ends.pop_front();
        if (fault_is("stuck") && stand_in.ends == 29) {
            stand_in.ends++;
            return events;
        }
        stand_in.ends++;
        if (stand_in.ends == 15 && fault_is("verdict"))
            held->code ^= 1;
        if (stand_in.ends == 15 && fault_is("rule"))
            held->rule += 1;
        if (stand_in.ends == 25 && fault_is("fault")) {
            held->code = fault;
            held->rule = 13;
        }
        held->ended = true;
        if (!(fault_is("stuck") && stand_in.ends == 30))
            post_write(*held);
        *end_port = held->port % 2;
        *end_seq = held->seq;
        *verdict = held->code;
        *rule = held->rule;
        *bytes = static_cast<int>(held->bytes.size());
        if (held->code != fault && held->rule >= 0 && held->rule < 2048) {
            stand_in.counts[2 * held->rule]++;
            stand_in.counts[2 * held->rule + 1] += held->bytes.size();
        }
        events |= 2;
    }
    return events;
}

// One core_clk cycle of transmit port q: returns 0x100 | byte while TX_EN is high
int si_tx(int port_number, int core_reset, long long now_ps)
{
    Port &port = stand_in.ports[port_number];
    Port &source = stand_in.ports[port_number ^ 1];
    uint64_t now = static_cast<uint64_t>(now_ps);
    if (core_reset)
        return 0;

    if (port.wire_index < port.wire.size()) {
        int code = 0x100 | port.wire[port.wire_index++];
        if (port.wire_index == port.wire.size()) {
            port.counters[8]++;
            port.counters[9] += static_cast<uint32_t>(port.wire.size() - 8);
        }
        return code;
    }
    if (port.gap > 0) {
        port.gap--;
        return 0;
    }

    // Release the partner's frames in arrival order
    while (!source.ring.empty()) {
        HeldPointer held = source.ring.front();
        if (!held->ended)
            return 0;
        if (held->code != forward) {
            source.ring.pop_front();
            continue;
        }
        if (held->hold_ps == 0)
            held->hold_ps = held->end_ps + 250 * ns;
        if (held->hold_ps > now)
            return 0;

        // Planted faults take the first chance after ten frames. The late frame
        // waits for forty, because frames of the first 2 us may be held anyway.
        stand_in.sent++;
        bool chance = stand_in.sent >= (fault_is("late") ? 40 : 10) && !stand_in.planted;
        if (chance && fault_is("late")) {
            held->hold_ps = now + 5000 * ns;
            stand_in.planted = true;
            return 0;
        }
        HeldPointer next = source.ring.size() > 1 ? source.ring[1] : nullptr;
        bool next_ready = next && next->ended && next->code == forward && next->end_ps + 250 * ns <= now;
        source.ring.pop_front();
        bool planted = chance && (next_ready || !(fault_is("reorder") || fault_is("gap")));
        if (planted)
            stand_in.planted = true;
        if (planted && fault_is("drop"))
            continue;
        if (planted && fault_is("reorder"))
            std::swap(source.ring.front(), held);
        port.wire.assign(planted && fault_is("preamble") ? 6 : 7, 0x55);
        port.wire.push_back(0xD5);
        port.wire.insert(port.wire.end(), held->bytes.begin(), held->bytes.end());
        if (planted && fault_is("corrupt"))
            port.wire[30] ^= 0x20;
        if (planted && fault_is("duplicate"))
            port.wire.insert(port.wire.end(), port.wire.begin(), port.wire.end());
        port.wire_index = 0;
        port.tx_error = planted && fault_is("txer");
        port.gap = planted && fault_is("gap") ? 6 : source.ring.size() > 1 ? 8 : 12;
        if (planted && fault_is("duplicate"))
            port.gap = 0;
        int code = 0x100 | port.wire[port.wire_index++];
        return code;
    }
    return 0;
}

int si_tx_error(int port_number)
{
    return stand_in.ports[port_number].tx_error ? 1 : 0;
}

// One sram_clk cycle: 0 idle, 1 read, 2 write, with the address and the write data
int si_sram(int drain, int in_reset, long long now_ps, int *address, long long *data, int *drain_done)
{
    (void)now_ps;
    *drain_done = 0;
    stand_in.sram_reset = in_reset != 0;
    if (in_reset || !drain)
        stand_in.drained = false;
    if (in_reset) {
        stand_in.sram_spacing = 0;
        stand_in.deselects = 0;
        return 0;
    }
    if (drain && (stand_in.sram_queue.empty() || stand_in.drained)) {
        stand_in.drained = true;
        if (fault_is("drain")) {
            *drain_done = 1;
            *address = 0;
            stand_in.sram_reads.push_back({false, 0, 0, kenema_model_sram_word(stand_in.model, 0), true});
            return 1;
        }
        *drain_done = ++stand_in.deselects >= 4;
        return 0;
    }
    if (stand_in.sram_spacing > 0 || stand_in.sram_queue.empty()) {
        stand_in.sram_spacing--;
        stand_in.deselects++;
        return 0;
    }
    SramOperation operation = stand_in.sram_queue.front();
    stand_in.sram_queue.pop_front();
    stand_in.sram_spacing = 2;
    stand_in.deselects = 0;
    *address = static_cast<int>(operation.address);
    if (!operation.write) {
        stand_in.sram_read_count++;
        stand_in.sram_reads.push_back(operation);
        return 1;
    }
    stand_in.sram_writes++;
    if (stand_in.sram_writes == 3 && fault_is("no_write"))
        return 0;
    uint64_t word = parity_bits(operation.data) | operation.data;
    if (stand_in.sram_writes == 5 && fault_is("parity"))
        word ^= 1ull << 33;
    if (stand_in.sram_writes == 5 && fault_is("state"))
        word = parity_bits(operation.data ^ 0x2000) | (operation.data ^ 0x2000);
    *data = static_cast<long long>(word);
    return 2;
}

int si_sram_burst()
{
    if (!fault_is("burst") || stand_in.burst_done || stand_in.sram_writes < 4)
        return 0;
    stand_in.burst_done = true;
    return 1;
}

int si_sram_contention()
{
    return fault_is("contention") && stand_in.sram_read_count == 5 ? 1 : 0;
}

// Read data captured at the FPGA
void si_sram_data(long long value, long long now_ps)
{
    if (stand_in.sram_reads.empty())
        return;
    SramOperation operation = stand_in.sram_reads.front();
    stand_in.sram_reads.pop_front();
    uint64_t word = static_cast<uint64_t>(value);
    uint32_t data = static_cast<uint32_t>(word);
    if ((word & 0xF00000000ull) != parity_bits(data) || (operation.known && data != operation.expected)) {
        char text[160];
        std::snprintf(text, sizeof text, "stand-in: SRAM read of %05x returned %09llx, expected %08x",
                      operation.address, static_cast<unsigned long long>(word), operation.expected);
        tb_fail(text, now_ps);
    }
}

// One policer update a cycle, in the order the model applied them
int si_police(long long now_ps, int *index, int *stamp, int *length, int *pass, int *engine, int *port, int *seq)
{
    if (stand_in.police.empty())
        return 0;
    PoliceUpdate update = stand_in.police.front();
    stand_in.police.pop_front();
    if (fault_is("police") && ++stand_in.police_count == 20)
        update.pass ^= 1;
    stand_in.police_last_ps = static_cast<uint64_t>(now_ps);
    *index = update.index;
    *stamp = static_cast<int>(update.stamp);
    *length = update.length;
    *pass = update.pass;
    *engine = update.engine;
    *port = update.port;
    *seq = update.seq;
    return 1;
}

// Registers behind the host port that the model holds
int si_counter(int address)
{
    int index = (address & 0x1FFF) / 2;
    uint64_t value = stand_in.counts[static_cast<size_t>(index)];
    if (address & 1)
        return static_cast<int>(stand_in.counter_high);
    stand_in.counter_high = static_cast<uint32_t>(value >> 32);
    return static_cast<int>(value);
}

int si_policer(int address)
{
    unsigned fields[4] = {0, 0, 0, 0};
    kenema_model_policer(stand_in.model, (address >> 2) & 15, &fields[0], &fields[1], &fields[2], &fields[3]);
    return static_cast<int>(fields[address & 3]);
}

void si_control(int control, int program_replaced)
{
    stand_in.bypass = (control >> 4) & 15;
    stand_in.program_replaced = program_replaced != 0;
}

void si_policer_write(int address, int data)
{
    unsigned fields[4] = {0, 0, 0, 0};
    int index = (address >> 2) & 15;
    kenema_model_policer(stand_in.model, index, &fields[0], &fields[1], &fields[2], &fields[3]);
    fields[address & 3] = static_cast<unsigned>(data);
    kenema_model_set_policer(stand_in.model, index, fields[0], fields[1], fields[2], fields[3]);
}

// One word of the counter memory: the packet and byte counters of a rule, each
// with the Hsiao check bits of the design
void si_counter_word(int word, int *word0, int *word1, int *word2, int *word3, int *word4)
{
    static uint8_t columns[64];
    static bool ready = false;
    if (!ready) {
        int next = 0;
        for (int weight = 3; weight <= 5; weight += 2)
            for (int value = 0; value < 256 && next < 64; value++)
                if (__builtin_popcount(static_cast<unsigned>(value)) == weight)
                    columns[next++] = static_cast<uint8_t>(value);
        ready = true;
    }
    uint32_t bits[5] = {0, 0, 0, 0, 0};
    for (int half = 0; half < 2; half++) {
        uint64_t data = stand_in.counts[static_cast<size_t>(2 * word + half)];
        uint8_t check = 0;
        for (int bit = 0; bit < 64; bit++)
            if ((data >> bit) & 1)
                check ^= columns[bit];
        for (int bit = 0; bit < 72; bit++) {
            int value = bit < 64 ? static_cast<int>((data >> bit) & 1) : (check >> (bit - 64)) & 1;
            int position = 72 * half + bit;
            bits[position / 32] |= static_cast<uint32_t>(value) << (position % 32);
        }
    }
    *word0 = static_cast<int>(bits[0]);
    *word1 = static_cast<int>(bits[1]);
    *word2 = static_cast<int>(bits[2]);
    *word3 = static_cast<int>(bits[3]);
    *word4 = static_cast<int>(bits[4]);
}

int si_hash_key(int word)
{
    return static_cast<int>(current_hash_key()[word & 127]);
}

}
