// Engine unit testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vengine_unit_top.h"
#include "verilated.h"

struct Event {
  char kind;
  uint32_t a, b, c;
  bool operator==(const Event &o) const {
    return kind == o.kind && a == o.a && b == o.b && c == o.c;
  }
};

struct Frame {
  unsigned slot, port, seq, length;
  uint64_t descriptor[2];
  uint32_t header[32];
  int verdict = -1;
  unsigned rule = 0;
  std::vector<Event> expected;
  std::vector<Event> seen;
  int got_verdict = -1;
  bool lost = false;
  uint64_t end_cycle = 0;
  unsigned got_rule = 0;
  int grant_index = -1;
  unsigned assigned_slot = 0;
  bool lock_read = false;
  bool read_failed = false;
  uint32_t read_data = 0;
};

struct Case {
  std::string name;
  std::map<unsigned, std::string> program;
  std::vector<Frame> frames;
  std::map<uint32_t, uint32_t> tables[8];
  std::map<uint32_t, uint32_t> sram;
  std::set<uint32_t> bad;
  std::map<uint32_t, uint32_t> final_sram;
  std::map<std::string, long> options;
  std::vector<std::pair<long, long>> passes;
  long option(const std::string &key, long fallback) const {
    auto it = options.find(key);
    return it == options.end() ? fallback : it->second;
  }
};

static bool load_case(const std::string &dir, Case &c) {
  c.name = dir.substr(dir.find_last_of('/') + 1);
  std::ifstream program(dir + "/program.hex");
  std::ifstream frames(dir + "/frames.txt");
  std::ifstream expect(dir + "/expect.txt");
  if (!program || !frames || !expect) return false;
  unsigned address;
  std::string word;
  while (program >> std::hex >> address >> word) c.program[address] = word;

  std::string line;
  while (std::getline(frames, line)) {
    if (line.empty()) continue;
    std::istringstream in(line);
    Frame f;
    std::string descriptor, header;
    in >> std::dec >> f.slot >> f.port >> f.seq >> f.length >> descriptor >> header;
    descriptor = std::string(32 - descriptor.size(), '0') + descriptor;
    f.descriptor[1] = std::stoull(descriptor.substr(0, 16), nullptr, 16);
    f.descriptor[0] = std::stoull(descriptor.substr(16, 16), nullptr, 16);
    for (int i = 0; i < 32; i++) f.header[i] = std::stoul(header.substr(8 * i, 8), nullptr, 16);
    c.frames.push_back(f);
  }

  while (std::getline(expect, line)) {
    if (line.empty()) continue;
    std::istringstream in(line);
    unsigned index, events;
    in >> std::dec >> index >> c.frames[index].verdict >> c.frames[index].rule >> events;
    for (unsigned i = 0; i < events; i++) {
      std::getline(expect, line);
      std::istringstream ev(line);
      Event e{};
      ev >> e.kind >> std::hex >> e.a >> e.b >> e.c;
      c.frames[index].expected.push_back(e);
    }
  }

  std::ifstream tables(dir + "/tables.txt");
  unsigned table;
  uint32_t key, data;
  while (tables >> std::hex >> table >> key >> data) c.tables[table][key] = data;
  std::ifstream sram(dir + "/sram.txt");
  while (sram >> std::hex >> key >> data) c.sram[key] = data;
  std::ifstream bad(dir + "/bad.txt");
  while (bad >> std::hex >> key) c.bad.insert(key);
  std::ifstream final_sram(dir + "/final.txt");
  while (final_sram >> std::hex >> key >> data) c.final_sram[key] = data;
  std::ifstream options(dir + "/options.txt");
  std::string name;
  long value;
  while (options >> name >> std::dec >> value) c.options[name] = value;
  std::ifstream passes(dir + "/passes.txt");
  long shortest, longest;
  while (passes >> std::dec >> shortest >> longest) c.passes.push_back({shortest, longest});
  return true;
}

class Bench {
 public:
  explicit Bench(VerilatedContext *context) : top(new Vengine_unit_top(context)) {}

  std::unique_ptr<Vengine_unit_top> top;
  uint64_t time = 0;
  uint64_t next_engine = 0, next_core = 0;
  uint64_t engine_cycles = 0;
  std::mt19937 random{1};

  // Advance to the next clock edge. Returns true for an engine edge.
  bool step() {
    bool engine_edge = next_engine <= next_core;
    time = engine_edge ? next_engine : next_core;
    if (engine_edge) {
      top->clk = 1;
      top->eval();
      top->clk = 0;
      next_engine += 12500;
      engine_cycles++;
    } else {
      top->core_clk = 1;
      top->eval();
      top->core_clk = 0;
      next_core += 8000;
    }
    top->eval();
    return engine_edge;
  }

  void engine_cycle() {
    while (!step()) {
    }
  }

  void reset_engine() {
    top->reset = 1;
    for (int i = 0; i < 4; i++) engine_cycle();
    top->reset = 0;
    top->eval();
  }

  void load_program(const Case &c) {
    for (unsigned address = 0; address < 1024; address++) {
      auto it = c.program.find(address);
      std::string word = it == c.program.end() ? std::string("0") : it->second;
      word = std::string(36 - word.size(), '0') + word;
      top->host_write = 1;
      top->host_address = address;
      for (int i = 0; i < 5; i++) {
        unsigned end = 36 - 8 * i;
        unsigned begin = end >= 8 ? end - 8 : 0;
        top->host_data[i] = std::stoul(word.substr(begin, end - begin), nullptr, 16);
      }
      engine_cycle();
    }
    top->host_write = 0;
    top->eval();
  }
};

static size_t lookups_checked = 0;

static bool run_case(Bench &bench, Case &c, std::string &why) {
  auto &top = bench.top;
  auto &random = bench.random;
  random.seed(c.option("seed", 1));

  long table_latency = c.option("table_latency", 12);
  long sram_latency = c.option("sram_latency", 18);
  long sram_minimum = c.option("sram_minimum", 1);
  long verdict_stall = c.option("verdict_stall", 0);
  long request_stall = c.option("request_stall", 10);
  long long_stall = c.option("long_stall", 0);
  long lock_key = c.option("lock_key", -1);
  long lock_reads_expected = c.option("lock_reads", -1);
  long fair_spread = c.option("fair_spread", 0);
  long handoff_cycles = c.option("handoff_cycles", 0);
  bool write_headers = !c.option("no_header", 0);
  long reset_at = c.option("reset_at", -1);
  long sram_error_at = c.option("sram_error_at", -1);
  long host_at = c.option("host_at", -1);
  long host_key = c.option("host_key", 0);
  long host_value = c.option("host_value", 0);

  bench.reset_engine();
  bench.load_program(c);

  auto is_lock_key = [&](uint32_t address) {
    return lock_key >= 0 && (address == (uint32_t)lock_key || address == (uint32_t)lock_key + 2);
  };

  std::map<uint32_t, uint32_t> sram = c.sram;
  struct Pending {
    uint64_t due;
    unsigned tag;
    uint32_t address;
    uint32_t data;
    bool error;
  };
  std::deque<Pending> table_queue, sram_queue;
  std::vector<int> slot_frame(16, -1);
  std::map<unsigned, int> identity_frame;
  std::vector<int> grant_order;
  std::vector<uint64_t> grant_cycles;
  std::vector<uint64_t> address_cycles;
  std::vector<uint32_t> counters_expected, counters_seen;
  size_t next_frame = 0;
  int header_word = -1;
  int dispatch_slot = -1;
  bool desc_pending = false;
  bool draining = false;
  bool reset_done = false;
  unsigned done = 0, lost = 0, trace_ends = 0, lock_reads = 0;
  uint64_t start = bench.engine_cycles;
  uint64_t limit = bench.engine_cycles + 200000 + 4000 * c.frames.size();
  uint64_t request_closed_until = 0;
  uint16_t fault_start = top->fault_count;
  unsigned faults_expected = 0;
  for (auto &f : c.frames) faults_expected += f.verdict == 2;

  // host requester: FLOCK of host_key, then SWRITE of host_value
  enum { HOST_IDLE, HOST_LOCK, HOST_WAIT, HOST_WRITE, HOST_DONE } host = HOST_IDLE;
  bool host_read = false, host_granted = false;
  uint32_t host_read_data = 0;

  auto uniform = [&](long high) { return high <= 0 ? 0 : (long)(random() % (unsigned long)(high + 1)); };

  while (done + lost < c.frames.size() || (host != HOST_IDLE && host != HOST_DONE)) {
    if (bench.engine_cycles > limit) {
      why = "timeout with " + std::to_string(c.frames.size() - done - lost) + " frames open";
      return false;
    }
    uint64_t now = bench.engine_cycles - start;

    // drive inputs for the coming edge
    bool engine_edge = bench.next_engine <= bench.next_core;
    if (!engine_edge) {
      // dispatch writes the header slot in core_clk
      top->header_write = 0;
      if (!desc_pending && next_frame < c.frames.size()) {
        Frame &f = c.frames[next_frame];
        if (dispatch_slot < 0) {
          // take a free slot at random
          std::vector<int> free;
          for (int s = 0; s < 16; s++)
            if (slot_frame[s] < 0) free.push_back(s);
          if (!free.empty()) dispatch_slot = free[random() % free.size()];
        }
        if (dispatch_slot >= 0 && !write_headers) {
          f.assigned_slot = (unsigned)dispatch_slot;
          desc_pending = true;
        } else if (dispatch_slot >= 0) {
          if (header_word < 0) header_word = 0;
          f.assigned_slot = (unsigned)dispatch_slot;
          top->header_write = 1;
          top->header_address = f.assigned_slot << 5 | header_word;
          top->header_data = f.header[header_word];
          if (++header_word == 32) {
            header_word = -1;
            desc_pending = true;
          }
        }
      }
      bench.step();
      continue;
    }

    // An engine reset first drains the SRAM requests: the request queue
    // closes and every read already taken is answered. Then the engine is
    // reset with a descriptor waiting, which is offered again in the first
    // cycle after the reset.
    if (reset_at >= 0 && !reset_done && now >= (uint64_t)reset_at && desc_pending) draining = true;
    if (draining && sram_queue.empty()) {
      draining = false;
      reset_done = true;
      top->desc_valid = 0;
      top->table_response_valid = 0;
      top->sram_response_valid = 0;
      top->host_lock_valid = 0;
      for (int s = 0; s < 16; s++)
        if (slot_frame[s] >= 0) {
          c.frames[slot_frame[s]].lost = true;
          slot_frame[s] = -1;
          lost++;
        }
      table_queue.clear();
      top->reset = 1;
      for (int i = 0; i < 3; i++) {
        top->eval();
        if (top->desc_ready || top->verdict_valid || top->table_request_valid || top->sram_request_valid ||
            top->host_lock_ready || top->counter_update_valid) {
          why = "a port is open during reset";
          return false;
        }
        bench.engine_cycle();
      }
      top->reset = 0;
      top->eval();
      printf("  reset at cycle %llu, %u frames lost, descriptor offered in the next cycle\n",
             (unsigned long long)(bench.engine_cycles - start), lost);
      fault_start = top->fault_count;
      faults_expected = 0;
      for (size_t i = next_frame; i < c.frames.size(); i++) faults_expected += c.frames[i].verdict == 2;
      continue;
    }

    // An SRAM reset answers every read still queued with an error and
    // closes the request queue for a while.
    if (sram_error_at >= 0 && now == (uint64_t)sram_error_at) {
      printf("  SRAM reset at cycle %llu, %zu reads answered with an error\n", (unsigned long long)now,
             sram_queue.size());
      for (auto &p : sram_queue) p.error = true;
      request_closed_until = now + 60;
    }

    top->desc_valid = 0;
    if (desc_pending) {
      Frame &f = c.frames[next_frame];
      top->desc_valid = 1;
      top->desc_data[0] = ((uint32_t)f.descriptor[0] & ~15u) | f.assigned_slot;
      top->desc_data[1] = (uint32_t)(f.descriptor[0] >> 32);
      top->desc_data[2] = (uint32_t)f.descriptor[1];
      top->desc_data[3] = (uint32_t)(f.descriptor[1] >> 32);
    }
    bool stall_phase = long_stall && (bench.engine_cycles / long_stall) % 2 == 1;
    top->verdict_ready = !stall_phase && uniform(99) >= verdict_stall;
    top->table_request_ready = uniform(99) >= request_stall;
    top->sram_request_ready = !stall_phase && !draining && now >= request_closed_until &&
                              uniform(99) >= request_stall;

    // host operations
    top->host_lock_valid = 0;
    if (host == HOST_IDLE && host_at >= 0 && now >= (uint64_t)host_at) host = HOST_LOCK;
    if (host == HOST_LOCK || host == HOST_WRITE) {
      top->host_lock_valid = 1;
      top->host_lock_operation = host == HOST_LOCK ? 0 : 2;
      top->host_lock_value = host == HOST_LOCK ? (uint32_t)host_key : (uint32_t)host_value;
    }

    // responses in request order
    top->table_response_valid = 0;
    if (!table_queue.empty() && table_queue.front().due <= bench.engine_cycles) {
      top->table_response_valid = 1;
      top->table_response_context = table_queue.front().tag;
      top->table_response_data = table_queue.front().data;
      table_queue.pop_front();
    }
    top->sram_response_valid = 0;
    if (!sram_queue.empty() && sram_queue.front().due <= bench.engine_cycles) {
      Pending &p = sram_queue.front();
      top->sram_response_valid = 1;
      top->sram_response_tag = p.tag;
      top->sram_response_data = p.data;
      top->sram_response_error = p.error;
      if (p.address < 0x10000) {
        if (p.tag == 16) {
          host_read = !p.error;
          host_read_data = p.data;
        } else if (slot_frame[p.tag] >= 0) {
          Frame &f = c.frames[slot_frame[p.tag]];
          f.lock_read = true;
          f.read_failed = p.error;
          f.read_data = p.data;
        }
      }
      sram_queue.pop_front();
    }
    top->eval();

    // sample the handshakes before the edge
    if (top->desc_valid && top->desc_ready) {
      Frame &f = c.frames[next_frame];
      slot_frame[f.assigned_slot] = (int)next_frame;
      identity_frame[f.port << 6 | f.seq] = (int)next_frame;
      desc_pending = false;
      dispatch_slot = -1;
      next_frame++;
    }
    if (top->host_lock_valid && top->host_lock_ready)
      host = host == HOST_LOCK ? HOST_WAIT : HOST_DONE;
    if (top->host_lock_answer_valid) {
      if (host != HOST_WAIT || top->host_lock_answer_error) {
        why = "unexpected answer to the host";
        return false;
      }
      host = HOST_WRITE;
    }
    if (top->table_request_valid && top->table_request_ready) {
      unsigned context = top->table_request_context;
      int frame = slot_frame[context];
      if (frame < 0) {
        why = "table request from an idle context";
        return false;
      }
      Frame &f = c.frames[frame];
      uint32_t data = 0;
      if (top->table_request_police) {
        // answer every policer request with a pass, in order with the lookups
        if (top->table_request_seq != f.seq || top->table_request_port != f.port) {
          why = "policer request carries the wrong port or sequence number";
          return false;
        }
        f.seen.push_back({'P', (uint32_t)top->table_request_key & 15u, (uint32_t)top->table_request_length,
                          (uint32_t)top->table_request_stamp});
        data = 1;
      } else {
        f.seen.push_back({'T', (uint32_t)top->table_request_table, (uint32_t)top->table_request_key,
                          (uint32_t)top->table_request_port});
        auto entry = c.tables[top->table_request_table].find(top->table_request_key);
        data = entry == c.tables[top->table_request_table].end() ? 0 : entry->second;
      }
      uint64_t due = bench.engine_cycles + 1 + uniform(table_latency);
      if (!table_queue.empty() && table_queue.back().due > due) due = table_queue.back().due;
      table_queue.push_back({due, context, 0, data, false});
    }
    if (top->sram_request_valid && top->sram_request_ready) {
      uint32_t address = top->sram_request_address;
      unsigned tag = top->sram_request_tag;
      if (top->sram_request_write) {
        sram[address] = top->sram_request_data;
      } else {
        if (tag < 16) {
          int frame = slot_frame[tag];
          if (frame < 0) {
            why = "SRAM read for an idle context";
            return false;
          }
          if (!is_lock_key(address)) c.frames[frame].seen.push_back({'R', address, 0, 0});
        }
        if (is_lock_key(address)) lock_reads++;
        uint64_t due = bench.engine_cycles + sram_minimum + uniform(sram_latency);
        if (!sram_queue.empty() && sram_queue.back().due > due) due = sram_queue.back().due;
        auto entry = sram.find(address);
        sram_queue.push_back({due, tag, address, entry == sram.end() ? 0u : entry->second, c.bad.count(address) > 0});
      }
    }
    if (top->trace_grant_valid) {
      grant_cycles.push_back(bench.engine_cycles);
      if (top->trace_grant_host) {
        host_granted = true;
        grant_order.push_back(-1);
      } else {
        auto it = identity_frame.find(top->trace_grant_port << 6 | top->trace_grant_seq);
        if (it == identity_frame.end()) {
          why = "grant for an unknown frame";
          return false;
        }
        c.frames[it->second].grant_index = (int)grant_order.size();
        grant_order.push_back(it->second);
      }
    }
    if (top->cs_enable) address_cycles.push_back(bench.engine_cycles);
    if (top->trace_end_valid) trace_ends++;
    if (top->counter_update_valid)
      counters_seen.push_back((uint32_t)top->counter_update_rule << 12 | top->counter_update_bytes);
    if (top->verdict_valid && top->verdict_ready) {
      uint32_t v = top->verdict_data;
      unsigned slot = v & 15, port = v >> 4 & 1, seq = v >> 5 & 63;
      int frame = slot_frame[slot];
      if (frame < 0) {
        why = "verdict for an idle slot";
        return false;
      }
      Frame &f = c.frames[frame];
      counters_expected.push_back((v >> 13 & 0xFFF) << 12 | f.length);
      if (f.port != port || f.seq != seq) {
        why = "verdict carries the wrong port or sequence number";
        return false;
      }
      f.got_verdict = v >> 11 & 3;
      f.got_rule = v >> 13 & 0xFFF;
      f.end_cycle = bench.engine_cycles;
      slot_frame[slot] = -1;
      done++;
    }

    bench.step();
  }

  // drain posted writes
  top->host_lock_valid = 0;
  for (int i = 0; i < 200; i++) {
    top->sram_request_ready = 1;
    top->eval();
    if (top->sram_request_valid && top->sram_request_write) sram[top->sram_request_address] = top->sram_request_data;
    if (top->counter_update_valid)
      counters_seen.push_back((uint32_t)top->counter_update_rule << 12 | top->counter_update_bytes);
    bench.engine_cycle();
  }

  // In a lock case each frame sees the value left by the holder before it,
  // or the value read from the SRAM when its grant needed a read. Frames of
  // odd class release without writing, and class bit 2 faults after the
  // read. Class bit 3 marks a frame that takes no lock. The host writes
  // host_value.
  auto takes_lock = [&](const Frame &f) { return lock_key >= 0 && !(f.descriptor[0] >> 54 & 8); };
  std::map<uint32_t, long> lock_value;
  std::map<int, unsigned> lock_rule;
  std::set<int> lock_fault;
  if (lock_key >= 0) {
    for (auto &f : c.frames)
      if (!f.lost && takes_lock(f) && f.grant_index < 0) {
        why = "a frame was never granted the lock";
        return false;
      }
    for (size_t g = 0; g < grant_order.size(); g++) {
      int i = grant_order[g];
      if (i < 0) {
        if (host_read) lock_value[host_key] = host_read_data;
        lock_value[host_key] = host_value;
        continue;
      }
      Frame &f = c.frames[i];
      unsigned cls = f.descriptor[0] >> 54 & 31;
      uint32_t key = (uint32_t)lock_key + (cls & 2);
      if (f.lock_read) {
        if (f.read_failed) {
          lock_fault.insert(i);
          continue;
        }
        lock_value[key] = f.read_data;
      }
      bool writes = !(cls & 1) && !(cls & 4);
      if (cls & 4)
        lock_fault.insert(i);
      else
        lock_rule[i] = (unsigned)lock_value[key] & 0xFFF;
      if (writes) lock_value[key]++;
    }
    if (lock_reads_expected >= 0 && lock_reads != (unsigned)lock_reads_expected) {
      why = std::to_string(lock_reads) + " locked reads, expected " + std::to_string(lock_reads_expected);
      return false;
    }
    if (host_at >= 0 && !host_granted) {
      why = "the host was never granted";
      return false;
    }

    // check every hand-off after the first grant against the budget
    for (size_t g = 2; handoff_cycles > 0 && g < grant_cycles.size(); g++) {
      uint64_t spacing = grant_cycles[g] - grant_cycles[g - 1];
      printf("  grant %zu follows grant %zu after %llu cycles\n", g, g - 1, (unsigned long long)spacing);
      if (spacing > (uint64_t)handoff_cycles) {
        why = "grant " + std::to_string(g) + " comes " + std::to_string(spacing) +
              " cycles after the one before, budget " + std::to_string(handoff_cycles);
        return false;
      }
    }
    if (handoff_cycles > 0 && grant_cycles.size() < 3) {
      why = "fewer than two hand-offs to check";
      return false;
    }
  }

  // compare
  for (size_t i = 0; i < c.frames.size(); i++) {
    Frame &f = c.frames[i];
    if (f.lost) continue;
    int verdict = f.verdict;
    unsigned rule = f.rule;
    if (takes_lock(f)) {
      verdict = lock_fault.count((int)i) ? 2 : 0;
      rule = lock_fault.count((int)i) ? 13 : lock_rule[(int)i];
    }
    if (f.got_verdict != verdict || f.got_rule != rule) {
      char text[160];
      snprintf(text, sizeof text, "frame %zu: verdict %d rule %u, expected %d rule %u", i,
               f.got_verdict, f.got_rule, verdict, rule);
      why = text;
      return false;
    }
    std::vector<Event> expected;
    for (auto &e : f.expected)
      if (e.kind != 'W' && !(e.kind == 'R' && is_lock_key(e.a))) expected.push_back(e);
    if (!(expected == f.seen)) {
      char text[200];
      snprintf(text, sizeof text, "frame %zu: %zu lookups seen, %zu expected", i, f.seen.size(),
               expected.size());
      why = text;
      for (size_t k = 0; k < std::max(expected.size(), f.seen.size()); k++) {
        char row[120];
        snprintf(row, sizeof row, "\n    %zu seen %c %x %x %x expected %c %x %x %x", k,
                 k < f.seen.size() ? f.seen[k].kind : '-', k < f.seen.size() ? f.seen[k].a : 0,
                 k < f.seen.size() ? f.seen[k].b : 0, k < f.seen.size() ? f.seen[k].c : 0,
                 k < expected.size() ? expected[k].kind : '-', k < expected.size() ? expected[k].a : 0,
                 k < expected.size() ? expected[k].b : 0, k < expected.size() ? expected[k].c : 0);
        why += row;
      }
      return false;
    }
    lookups_checked += expected.size();
  }

  // final SRAM words, the lock entries from the grant order
  if (!reset_done) {
    std::map<uint32_t, uint32_t> final_sram = c.final_sram;
    for (auto &entry : lock_value) final_sram[entry.first] = (uint32_t)entry.second;
    for (auto &entry : final_sram) {
      auto it = sram.find(entry.first);
      uint32_t got = it == sram.end() ? 0 : it->second;
      if (got != entry.second) {
        char text[120];
        snprintf(text, sizeof text, "SRAM %05x holds %08x, expected %08x", entry.first, got, entry.second);
        why = text;
        return false;
      }
    }
  }

  // With one frame in the engine every control store read is its own, so
  // the spacing of the reads is the length of each pass.
  if (!c.passes.empty()) {
    if (c.frames.size() != 1 || address_cycles.size() != c.passes.size() + 1) {
      why = std::to_string(address_cycles.size()) + " control store reads, expected " +
            std::to_string(c.passes.size() + 1) + " from one frame";
      return false;
    }
    for (size_t k = 0; k < c.passes.size(); k++) {
      long length = (long)(address_cycles[k + 1] - address_cycles[k]);
      printf("  pass %zu takes %ld cycles\n", k, length);
      if (length < c.passes[k].first || length > c.passes[k].second) {
        why = "pass " + std::to_string(k) + " takes " + std::to_string(length) + " cycles, expected " +
              std::to_string(c.passes[k].first) + " to " + std::to_string(c.passes[k].second);
        return false;
      }
    }
  }

  // Frames that start together and run alike finish together under a
  // round-robin pick.
  if (fair_spread) {
    uint64_t first = ~0ull, last = 0;
    for (auto &f : c.frames) {
      first = std::min(first, f.end_cycle);
      last = std::max(last, f.end_cycle);
    }
    if (last - first > (uint64_t)fair_spread) {
      why = "frames finish " + std::to_string(last - first) + " cycles apart";
      return false;
    }
  }
  if (counters_seen != counters_expected) {
    why = "counter updates do not match the verdicts";
    return false;
  }
  if (!reset_done && trace_ends != c.frames.size()) {
    why = "frame ends do not match the verdicts";
    return false;
  }
  unsigned faults_now = lock_key >= 0 ? (unsigned)lock_fault.size() : faults_expected;
  if ((uint16_t)(top->fault_count - fault_start) != faults_now) {
    why = "fault count " + std::to_string((uint16_t)(top->fault_count - fault_start)) + ", expected " +
          std::to_string(faults_now);
    return false;
  }
  if (top->context_busy != 0 || top->verdict_valid || top->table_request_valid) {
    why = "engine not idle at the end";
    return false;
  }
  return true;
}

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  Bench bench(context.get());
  bench.top->clk = 0;
  bench.top->core_clk = 0;
  bench.top->eval();

  int passed = 0, failed = 0;
  for (int i = 1; i < argc; i++) {
    std::string dir = argv[i];
    if (dir[0] == '+') continue;
    Case c;
    if (!load_case(dir, c)) {
      printf("%-28s cannot read the case files\n", dir.c_str());
      failed++;
      continue;
    }
    uint64_t start = bench.engine_cycles;
    lookups_checked = 0;
    std::string why;
    bool ok = run_case(bench, c, why);
    printf("%-28s %4zu frames %5zu lookups %6llu cycles  %s%s%s\n", c.name.c_str(), c.frames.size(),
           lookups_checked, (unsigned long long)(bench.engine_cycles - start), ok ? "passed" : "FAILED",
           ok ? "" : ": ", why.c_str());
    fflush(stdout);
    ok ? passed++ : failed++;
  }
  if (argc < 2) failed++;
  printf("%d passed, %d failed\n", passed, failed);
  bench.top->final();
  return failed ? 1 : 0;
}
