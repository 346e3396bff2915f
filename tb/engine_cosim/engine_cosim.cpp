// Engine co-simulation against the reference model

#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vengine_cosim_top.h"
#include "kenema_model_c.h"
#include "verilated.h"

namespace {

// half periods in picoseconds
constexpr uint64_t engine_half_period = 6250;
constexpr uint64_t core_half_period = 4000;
constexpr double engine_hz = 80e6;

constexpr int slots = 16;
constexpr int sram_words = 1 << 19;
constexpr int link_words = 1 << 17;
constexpr int rule_words = 8 * 1024;
constexpr int rule_count = 2048;
constexpr int rule_field = 4096;
constexpr int fault_rule = 13;
constexpr int descriptor_crossing = 3;
constexpr int sram_queue_depth = 8;
constexpr uint64_t stall_limit = 200000;
constexpr uint64_t drain_cycles = 64;

struct Options {
  std::string stimulus, rules, rules_rtl, sram, hash_key, label = "engine_cosim";
  std::vector<std::string> policers;
  uint32_t seed = 1;
  int verdict_stall = 25;
  int table_stall = 20;
  int sram_stall = 20;
  int sram_latency_min = 11;
  int sram_latency_max = 15;
  long parity_after = -1;
  long police_flip = -1;
  long limit = 0;
  long interval = 0;
  bool model_at_end = false;
  int messages = 20;
};

struct Frame {
  int port = 0;
  int issued = 0;
  std::array<uint32_t, 4> descriptor{};
  std::vector<uint32_t> header;
  std::vector<uint8_t> bytes;
};

struct Record {
  int frame = -1;
  int slot = 0;
  int port = 0;
  int seq = 0;
  uint32_t stamp = 0;
  uint64_t accepted = 0;
  uint64_t presented = 0;
  bool model_called = false;
  bool granted = false;
  bool ended = false;
  bool delivered = false;
  bool victim = false;
  int expected_code = -1;
  int expected_rule = -1;
  int end_code = -1;
  int end_rule = -1;
  int verdict_code = -1;
  int verdict_rule = -1;
  int police_requests = 0;
  int police_outcome = -1;
  int police_used = 0;
};

struct TableResponse {
  uint64_t due;
  int context;
  uint32_t data;
};

struct SramAccess {
  uint64_t due;
  bool write;
  uint32_t address;
  uint32_t data;
  int tag;
};

struct PendingDescriptor {
  uint64_t ready;
  std::array<uint32_t, 4> data;
};

uint32_t parity_bits(uint32_t data) {
  uint32_t bits = 0;
  for (int byte = 0; byte < 4; byte++)
    bits |= static_cast<uint32_t>(__builtin_parity((data >> (8 * byte)) & 0xFF)) << byte;
  return bits;
}

std::vector<uint8_t> from_hex(const std::string &text) {
  std::vector<uint8_t> bytes;
  for (size_t i = 0; i + 1 < text.size(); i += 2)
    bytes.push_back(static_cast<uint8_t>(std::stoul(text.substr(i, 2), nullptr, 16)));
  return bytes;
}

bool read_stimulus(const std::string &path, long limit, std::vector<Frame> &frames) {
  std::ifstream input(path);
  if (!input) {
    fprintf(stderr, "cannot read %s\n", path.c_str());
    return false;
  }
  std::string line;
  int number = 0;
  while (std::getline(input, line)) {
    number++;
    std::istringstream fields(line);
    std::string descriptor, header, bytes;
    Frame frame;
    if (!(fields >> frame.port >> frame.issued >> descriptor >> header >> bytes) ||
        descriptor.size() != 26 || header.size() % 8 != 0) {
      fprintf(stderr, "%s:%d: bad stimulus line\n", path.c_str(), number);
      return false;
    }
    for (int word = 0; word < 4; word++) {
      size_t end = descriptor.size() - 8 * word;
      size_t start = end >= 8 ? end - 8 : 0;
      frame.descriptor[word] =
          static_cast<uint32_t>(std::stoul(descriptor.substr(start, end - start), nullptr, 16));
    }
    for (size_t i = 0; i < header.size(); i += 8)
      frame.header.push_back(static_cast<uint32_t>(std::stoul(header.substr(i, 8), nullptr, 16)));
    frame.bytes = from_hex(bytes);
    frames.push_back(std::move(frame));
    if (limit && static_cast<long>(frames.size()) >= limit)
      break;
  }
  return true;
}

bool read_rules(const std::string &path, std::vector<uint32_t> &words) {
  std::ifstream input(path);
  std::string line;
  while (input && std::getline(input, line)) {
    line = line.substr(0, line.find('#'));
    if (line.find_first_not_of(" \t\r") == std::string::npos)
      continue;
    words.push_back(static_cast<uint32_t>(std::stoul(line, nullptr, 16)));
  }
  if (words.size() != rule_words) {
    fprintf(stderr, "%s: expected %d rule words, read %zu\n", path.c_str(), rule_words,
            words.size());
    return false;
  }
  return true;
}

bool read_hash_key(const std::string &path, std::vector<uint32_t> &key) {
  std::ifstream input(path);
  if (!input) {
    fprintf(stderr, "cannot read %s\n", path.c_str());
    return false;
  }
  std::string line;
  while (std::getline(input, line)) {
    line = line.substr(0, line.find('#'));
    if (line.find_first_not_of(" \t\r") == std::string::npos)
      continue;
    key.push_back(static_cast<uint32_t>(std::stoul(line, nullptr, 16)));
  }
  if (key.size() != 128) {
    fprintf(stderr, "%s: expected 128 key words, read %zu\n", path.c_str(), key.size());
    return false;
  }
  return true;
}

bool read_sram(const std::string &path, std::vector<uint64_t> &sram) {
  std::ifstream input(path);
  if (!input) {
    fprintf(stderr, "cannot read %s\n", path.c_str());
    return false;
  }
  std::string line;
  while (std::getline(input, line)) {
    line = line.substr(0, line.find('#'));
    std::istringstream fields(line);
    std::string address, data;
    if (!(fields >> address >> data))
      continue;
    uint32_t index = static_cast<uint32_t>(std::stoul(address, nullptr, 16));
    uint32_t value = static_cast<uint32_t>(std::stoul(data, nullptr, 16));
    if (index >= sram_words) {
      fprintf(stderr, "%s: address %s out of range\n", path.c_str(), address.c_str());
      return false;
    }
    sram[index] = static_cast<uint64_t>(parity_bits(value)) << 32 | value;
  }
  return true;
}

class Bench {
 public:
  Bench(const Options &options, std::vector<Frame> frames, std::vector<uint32_t> rules,
        std::vector<uint64_t> sram, std::vector<uint32_t> hash_key, void *model)
      : options_(options), frames_(std::move(frames)), rules_(std::move(rules)),
        sram_(std::move(sram)), hash_key_(std::move(hash_key)), model_(model),
        random_(options.seed) {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vengine_cosim_top>(context_.get());
    key_.fill(-1);
    slot_record_.fill(-1);
    kenema_model_set_police_hook(model_, &Bench::police_hook, this);
  }

  int run();

 private:
  bool chance(int percent) { return static_cast<int>(random_() % 100) < percent; }
  int uniform(int low, int high) { return low + static_cast<int>(random_() % (high - low + 1)); }

  static int police_hook(void *user, int policer, int port, unsigned stamp, unsigned length);

  void fail(const char *format, ...) __attribute__((format(printf, 2, 3)));
  void check_frame(Record &record);
  void call_model(Record &record);
  Record *find(int port, int seq, const char *where);

  void sample_engine();
  void drive_engine();
  void drive_core();
  bool finished() const;
  void final_checks();
  void report_rates();

  Options options_;
  std::vector<Frame> frames_;
  std::vector<uint32_t> rules_;
  std::vector<uint64_t> sram_;
  std::vector<uint32_t> hash_key_;
  size_t key_written_ = 0;
  void *model_;
  Record *classifying_ = nullptr;
  std::mt19937 random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vengine_cosim_top> top_;
  int engine_ = 0;

  // frames
  std::vector<Record> records_;
  std::array<int, 128> key_;
  std::array<int, slots> slot_record_;
  std::array<int, 2> next_seq_{};
  size_t next_frame_ = 0;
  int in_flight_ = 0;
  int unfinished_ = 0;
  long delivered_ = 0;
  long victims_ = 0;

  // core side
  int writing_record_ = -1;
  size_t writing_word_ = 0;
  uint64_t core_cycle_ = 0;
  uint64_t first_start_ = 0;

  // engine side
  uint64_t cycle_ = 0;
  bool resetting_ = true;
  std::deque<PendingDescriptor> descriptors_;
  bool descriptor_valid_ = false;
  bool verdict_ready_ = false;
  bool table_ready_ = false;
  bool sram_ready_ = false;
  std::deque<TableResponse> table_responses_;
  std::deque<SramAccess> sram_queue_;
  uint64_t table_last_due_ = 0;
  uint64_t sram_last_due_ = 0;
  bool parity_armed_ = false;
  bool parity_fired_ = false;
  uint64_t last_progress_ = 0;

  // measurements
  uint64_t first_accept_ = 0;
  uint64_t last_verdict_ = 0;
  uint64_t issues_ = 0;
  uint64_t heartbeats_ = 0;
  bool last_heartbeat_ = false;
  uint64_t table_lookups_ = 0;
  uint64_t sram_reads_ = 0;
  uint64_t sram_writes_ = 0;
  uint64_t grants_ = 0;
  uint64_t police_requests_ = 0;
  uint64_t police_passed_ = 0;
  uint64_t context_starts_ = 0;
  uint64_t header_words_ = 0;
  uint64_t latency_total_ = 0;
  uint64_t latency_max_ = 0;
  std::vector<uint64_t> counter_packets_ = std::vector<uint64_t>(rule_field);
  std::vector<uint64_t> counter_bytes_ = std::vector<uint64_t>(rule_field);

  // results
  long frame_passed_ = 0;
  long frame_failed_ = 0;
  long protocol_errors_ = 0;
  long checks_passed_ = 0;
  long checks_failed_ = 0;
  int messages_ = 0;
};

void Bench::fail(const char *format, ...) {
  if (messages_++ >= options_.messages)
    return;
  va_list arguments;
  va_start(arguments, format);
  printf("%s: cycle %" PRIu64 ": ", options_.label.c_str(), cycle_);
  vprintf(format, arguments);
  printf("\n");
  va_end(arguments);
}

Record *Bench::find(int port, int seq, const char *where) {
  int index = key_[port << 6 | seq];
  if (index < 0) {
    protocol_errors_++;
    fail("%s for port %d sequence %d, which is not in flight", where, port, seq);
    return nullptr;
  }
  return &records_[index];
}

// The model's POLICE takes the outcome that the bench gave the RTL for the same frame.
int Bench::police_hook(void *user, int policer, int port, unsigned stamp, unsigned length) {
  Bench &bench = *static_cast<Bench *>(user);
  Record *record = bench.classifying_;
  if (!record || record->police_requests != 1 || record->police_used++) {
    bench.protocol_errors_++;
    bench.fail("model polices frame %d with policer %d, but the RTL sent %d police requests",
               record ? record->frame : -1, policer, record ? record->police_requests : 0);
    return -1;
  }
  if (static_cast<uint32_t>(port) != static_cast<uint32_t>(bench.frames_[record->frame].port) ||
      stamp != record->stamp || length != bench.frames_[record->frame].bytes.size()) {
    bench.protocol_errors_++;
    bench.fail("model polices frame %d with stamp %u length %u", record->frame, stamp, length);
  }
  return record->police_outcome;
}

void Bench::call_model(Record &record) {
  if (record.model_called || record.victim)
    return;
  const Frame &frame = frames_[record.frame];
  int rule = 0;
  int frame_class = 0;
  classifying_ = &record;
  record.expected_code =
      kenema_model_classify(model_, frame.port, frame.bytes.data(),
                            static_cast<int>(frame.bytes.size()), record.stamp, &rule, &frame_class);
  classifying_ = nullptr;
  record.expected_rule = rule;
  record.model_called = true;
  if (record.expected_code < 0) {
    protocol_errors_++;
    fail("model refused frame %d", record.frame);
  }
}

// compare once trace end and verdict are in
void Bench::check_frame(Record &record) {
  if (!record.ended || !record.delivered)
    return;
  key_[record.port << 6 | record.seq] = -1;
  unfinished_--;
  int code = record.victim ? 2 : record.expected_code;
  int rule = record.victim ? fault_rule : record.expected_rule;
  if (record.verdict_code == code && record.verdict_rule == rule && record.end_code == code &&
      record.end_rule == rule) {
    frame_passed_++;
    return;
  }
  frame_failed_++;
  fail("frame %d port %d: RTL verdict %d rule %d (trace %d rule %d), expected %d rule %d%s",
       record.frame, frames_[record.frame].port, record.verdict_code, record.verdict_rule,
       record.end_code, record.end_rule, code, rule, record.victim ? " (parity error)" : "");
}

void Bench::sample_engine() {
  cycle_++;
  if (resetting_)
    return;

  // count issues
  if (top_->cs_enable)
    issues_++;
  if (top_->heartbeat != last_heartbeat_)
    heartbeats_++;
  last_heartbeat_ = top_->heartbeat;

  // retire the offered descriptor
  if (descriptor_valid_ && top_->desc_ready) {
    int slot = static_cast<int>(descriptors_.front().data[0] & 15);
    Record &record = records_[slot_record_[slot]];
    record.accepted = cycle_;
    if (!first_accept_)
      first_accept_ = cycle_;
    descriptors_.pop_front();
    descriptor_valid_ = false;
  }

  // count frame starts
  context_starts_ += static_cast<uint64_t>(__builtin_popcount(top_->context_start));

  // Answer a POLICE from the model's policers in request order, and keep the
  // outcome for the model's own POLICE of the same frame.
  if (top_->table_request_valid && table_ready_ && top_->table_request_police) {
    int context = top_->table_request_context;
    int port = top_->table_request_port;
    int index = slot_record_[context];
    uint32_t stamp = top_->table_request_stamp;
    uint32_t length = top_->table_request_length;
    int outcome = kenema_model_police(model_, static_cast<int>(top_->table_request_key & 15), stamp,
                                      length);
    if (index < 0 || !records_[index].accepted || records_[index].port != port) {
      protocol_errors_++;
      fail("police request from context %d port %d without its frame", context, port);
    } else {
      Record &record = records_[index];
      const Frame &frame = frames_[record.frame];
      if (stamp != record.stamp || length != frame.bytes.size() ||
          static_cast<int>(top_->table_request_seq) != record.seq) {
        protocol_errors_++;
        fail("police request of frame %d carries stamp %u length %u seq %d, expected %u %zu %d",
             record.frame, stamp, length, static_cast<int>(top_->table_request_seq), record.stamp,
             frame.bytes.size(), record.seq);
      }
      record.police_requests++;
      record.police_outcome = outcome;
    }
    uint64_t due = std::max(cycle_ + uniform(1, 8), table_last_due_ + 1);
    table_last_due_ = due;
    // A flipped answer reaches the RTL only, as a seeded fault.
    bool flip = static_cast<long>(police_requests_) == options_.police_flip;
    table_responses_.push_back({due, context, static_cast<uint32_t>((outcome == 1) != flip)});
    police_requests_++;
    police_passed_ += outcome == 1;
  }

  // answer a rule table lookup
  if (top_->table_request_valid && table_ready_ && !top_->table_request_police) {
    int context = top_->table_request_context;
    int port = top_->table_request_port;
    int record = slot_record_[context];
    if (record < 0 || !records_[record].accepted || records_[record].port != port) {
      protocol_errors_++;
      fail("table request from context %d port %d without its frame", context, port);
    }
    int global_port = 2 * engine_ + port;
    uint32_t key = top_->table_request_key;
    uint32_t word = rules_[top_->table_request_table * 1024 + (key & 1023)];
    uint32_t hit = (word >> 31) & ((word >> 25 & 63) == (key >> 10 & 63));
    uint32_t allowed = hit & (word >> (17 + global_port));
    uint32_t data = (word & 0x7FFF0FFFu) | hit << 31 | allowed << 15;
    uint64_t due = std::max(cycle_ + uniform(1, 8), table_last_due_ + 1);
    table_last_due_ = due;
    table_responses_.push_back({due, context, data});
    table_lookups_++;
  }

  // queue an SRAM request
  if (top_->sram_request_valid && sram_ready_) {
    uint32_t address = static_cast<uint32_t>(engine_) * link_words + top_->sram_request_address;
    bool write = top_->sram_request_write;
    int tag = top_->sram_request_tag;
    if (!write && (slot_record_[tag] < 0 || !records_[slot_record_[tag]].accepted)) {
      protocol_errors_++;
      fail("SRAM read for context %d without its frame", tag);
    }
    uint64_t due = std::max(cycle_ + uniform(options_.sram_latency_min, options_.sram_latency_max),
                            sram_last_due_ + 1);
    sram_last_due_ = due;
    sram_queue_.push_back({due, write, address, top_->sram_request_data, tag});
    (write ? sram_writes_ : sram_reads_)++;
  }

  // add counter updates
  if (top_->counter_update_valid) {
    counter_packets_[top_->counter_update_rule]++;
    counter_bytes_[top_->counter_update_rule] += top_->counter_update_bytes;
  }

  // Handle a grant before an end of the same cycle, because the model must run in lock-grant order.
  if (top_->trace_grant_valid) {
    grants_++;
    Record *record = find(top_->trace_grant_port, top_->trace_grant_seq, "lock grant");
    if (record) {
      if (record->granted || record->ended || record->victim) {
        protocol_errors_++;
        fail("unexpected lock grant for frame %d", record->frame);
      }
      record->granted = true;
      if (!options_.model_at_end)
        call_model(*record);
    }
  }

  if (top_->trace_end_valid) {
    Record *record = find(top_->trace_end_port, top_->trace_end_seq, "frame end");
    if (record) {
      if (record->ended) {
        protocol_errors_++;
        fail("second end for frame %d", record->frame);
      }
      call_model(*record);
      record->ended = true;
      record->end_code = top_->trace_end_verdict;
      record->end_rule = top_->trace_end_rule;
      check_frame(*record);
    }
  }

  // take the verdict
  if (top_->verdict_valid) {
    uint32_t verdict = top_->verdict_data;
    int slot = verdict & 15;
    int port = verdict >> 4 & 1;
    int seq = verdict >> 5 & 63;
    Record *record = find(port, seq, "verdict");
    if (record && !record->presented) {
      record->presented = cycle_;
      uint64_t latency = cycle_ - record->accepted;
      latency_total_ += latency;
      latency_max_ = std::max(latency_max_, latency);
    }
    if (record && verdict_ready_) {
      if (record->delivered || record->slot != slot) {
        protocol_errors_++;
        fail("verdict in slot %d for frame %d in slot %d%s", slot, record->frame, record->slot,
             record->delivered ? ", a second time" : "");
      }
      call_model(*record);
      record->delivered = true;
      record->verdict_code = verdict >> 11 & 3;
      record->verdict_rule = verdict >> 13 & 4095;
      slot_record_[record->slot] = -1;
      in_flight_--;
      delivered_++;
      last_verdict_ = cycle_;
      last_progress_ = cycle_;
      check_frame(*record);
      if (delivered_ % 1000 == 0)
        printf("%s: %ld frames, cycle %" PRIu64 "\n", options_.label.c_str(), delivered_, cycle_);
    }
  }
}

void Bench::drive_engine() {
  top_->engine_reset = cycle_ < 8;
  if (cycle_ == 8) {
    engine_ = top_->engine_number;
    last_progress_ = cycle_;
  }

  // Write the hash key after reset and hold traffic off until it is in.
  top_->hash_key_write = 0;
  if (cycle_ >= 8 && key_written_ < hash_key_.size()) {
    top_->hash_key_write = 1;
    top_->hash_key_address = static_cast<uint32_t>(key_written_);
    top_->hash_key_data = hash_key_[key_written_];
    kenema_model_set_hash_key(model_, static_cast<int>(key_written_), hash_key_[key_written_]);
    key_written_++;
    return;
  }
  if (resetting_ && cycle_ >= 8) {
    resetting_ = false;
    last_progress_ = cycle_;
  }

  // offer the next descriptor
  if (!descriptor_valid_ && !descriptors_.empty() && descriptors_.front().ready <= cycle_)
    descriptor_valid_ = true;
  top_->desc_valid = descriptor_valid_;
  if (descriptor_valid_)
    for (int word = 0; word < 4; word++)
      top_->desc_data[word] = descriptors_.front().data[word];

  // draw backpressure
  verdict_ready_ = !resetting_ && !chance(options_.verdict_stall);
  table_ready_ = !resetting_ && !chance(options_.table_stall);
  sram_ready_ = !resetting_ && sram_queue_.size() < sram_queue_depth && !chance(options_.sram_stall);
  top_->verdict_ready = verdict_ready_;
  top_->table_request_ready = table_ready_;
  top_->sram_request_ready = sram_ready_;

  // return a rule table response
  top_->table_response_valid = 0;
  if (!table_responses_.empty() && table_responses_.front().due == cycle_ + 1) {
    top_->table_response_valid = 1;
    top_->table_response_context = table_responses_.front().context;
    top_->table_response_data = table_responses_.front().data;
    table_responses_.pop_front();
  }

  // perform one SRAM access in request order
  top_->sram_response_valid = 0;
  top_->sram_response_error = 0;
  if (!sram_queue_.empty() && sram_queue_.front().due == cycle_ + 1) {
    SramAccess access = sram_queue_.front();
    sram_queue_.pop_front();
    if (access.write) {
      sram_[access.address] = static_cast<uint64_t>(parity_bits(access.data)) << 32 | access.data;
    } else {
      uint64_t word = sram_[access.address];
      bool host_table = access.address & 0x10000;
      int record = slot_record_[access.tag];

      // Corrupt only a host read that comes before any grant, because the model must not have
      // seen the victim frame.
      if (parity_armed_ && host_table && record >= 0 && !records_[record].model_called &&
          !records_[record].granted) {
        word ^= 1;
        records_[record].victim = true;
        parity_armed_ = false;
        parity_fired_ = true;
        victims_++;
        printf("%s: parity error injected on the host read of frame %d\n", options_.label.c_str(),
               records_[record].frame);
      }
      uint32_t data = static_cast<uint32_t>(word);
      top_->sram_response_valid = 1;
      top_->sram_response_tag = access.tag;
      top_->sram_response_data = data;
      top_->sram_response_error = parity_bits(data) != (word >> 32 & 15);
    }
  }

  if (options_.parity_after >= 0 && !parity_fired_ && delivered_ >= options_.parity_after)
    parity_armed_ = true;
}

void Bench::drive_core() {
  core_cycle_++;
  top_->header_write = 0;

  // start the next frame in a free slot
  uint64_t start_time = first_start_ + next_frame_ * static_cast<uint64_t>(options_.interval) * 1000;
  bool paced = next_frame_ > 0 && context_->time() < start_time;
  if (writing_record_ < 0 && next_frame_ < frames_.size() && !resetting_ && !paced) {
    std::vector<int> free;
    for (int slot = 0; slot < slots; slot++)
      if (slot_record_[slot] < 0)
        free.push_back(slot);
    if (!free.empty()) {
      if (next_frame_ == 0)
        first_start_ = context_->time();
      Record record;
      record.frame = static_cast<int>(next_frame_++);
      record.slot = free[random_() % free.size()];
      record.port = frames_[record.frame].port & 1;
      record.seq = next_seq_[record.port];
      next_seq_[record.port] = (record.seq + 1) & 63;
      record.stamp = static_cast<uint32_t>(core_cycle_);
      writing_record_ = static_cast<int>(records_.size());
      writing_word_ = 0;
      slot_record_[record.slot] = writing_record_;
      key_[record.port << 6 | record.seq] = writing_record_;
      records_.push_back(record);
      in_flight_++;
      unfinished_++;
    }
  }
  if (writing_record_ < 0)
    return;

  // write one header word per cycle
  Record &record = records_[writing_record_];
  const Frame &frame = frames_[record.frame];
  top_->header_write = 1;
  top_->header_address = static_cast<uint32_t>(record.slot << 5 | writing_word_);
  top_->header_data = frame.header[writing_word_];
  header_words_++;
  if (++writing_word_ < frame.header.size())
    return;

  // queue the descriptor behind the crossing delay
  std::array<uint32_t, 4> data = frame.descriptor;
  data[0] |= static_cast<uint32_t>(record.slot) | static_cast<uint32_t>(record.seq) << 5;
  uint64_t stamp = static_cast<uint64_t>(record.stamp) << 22;
  data[0] |= static_cast<uint32_t>(stamp);
  data[1] |= static_cast<uint32_t>(stamp >> 32);
  descriptors_.push_back({cycle_ + descriptor_crossing, data});
  writing_record_ = -1;
}

bool Bench::finished() const {
  return next_frame_ == frames_.size() && unfinished_ == 0 && sram_queue_.empty() &&
         table_responses_.empty();
}

void Bench::final_checks() {
  auto check = [this](bool ok, const char *name) {
    printf("%s: %s %s\n", options_.label.c_str(), ok ? "pass" : "FAIL", name);
    (ok ? checks_passed_ : checks_failed_)++;
  };

  // check that every frame finished
  long missing = 0;
  for (const Record &record : records_)
    missing += !record.ended || !record.delivered;
  missing += static_cast<long>(frames_.size() - records_.size());
  if (missing)
    printf("%s: %ld frames without a verdict or a trace end\n", options_.label.c_str(), missing);
  check(missing == 0, "every frame has one verdict and one trace end");

  // compare rule counters, adding the injected faults
  long counter_errors = 0;
  for (int rule = 0; rule < rule_field; rule++) {
    uint64_t packets = rule < rule_count ? kenema_model_counter(model_, 2 * rule) : 0;
    uint64_t bytes = rule < rule_count ? kenema_model_counter(model_, 2 * rule + 1) : 0;
    if (rule == fault_rule) {
      for (const Record &record : records_) {
        if (record.victim) {
          packets++;
          bytes += frames_[record.frame].bytes.size();
        }
      }
    }
    if (packets != counter_packets_[rule] || bytes != counter_bytes_[rule]) {
      if (counter_errors++ < 5)
        printf("%s: rule %d counted %" PRIu64 " frames %" PRIu64 " bytes, model %" PRIu64
               " frames %" PRIu64 " bytes\n",
               options_.label.c_str(), rule, counter_packets_[rule], counter_bytes_[rule], packets,
               bytes);
    }
  }
  check(counter_errors == 0, "rule counter updates match the model");

  // compare flow and host tables
  long sram_errors = 0;
  for (uint32_t address = 0; address < sram_words; address++) {
    uint32_t expected = kenema_model_sram_word(model_, address);
    uint32_t actual = static_cast<uint32_t>(sram_[address]);
    if (expected != actual && sram_errors++ < 5)
      printf("%s: SRAM %05x holds %08x, model %08x\n", options_.label.c_str(), address, actual,
             expected);
  }
  check(sram_errors == 0, "SRAM flow and host tables match the model");

  // check fault verdicts
  long faults = 0;
  for (const Record &record : records_)
    faults += record.verdict_code == 2;
  check(faults == victims_ && top_->fault_count == (victims_ & 0xFFFF),
        "fault verdicts and fault count only for injected errors");
  if (options_.parity_after >= 0)
    check(parity_fired_, "parity error injected");

  // check one context start per frame
  check(context_starts_ == records_.size(), "one context start per frame");
  check(protocol_errors_ == 0, "interface protocol");
}

void Bench::report_rates() {
  uint64_t cycles = last_verdict_ > first_accept_ ? last_verdict_ - first_accept_ + 1 : 1;
  double frames = static_cast<double>(std::max(delivered_, 1L));
  long predicted = 0;
  for (const Frame &frame : frames_)
    predicted += frame.issued;
  printf("%s: %ld frames in %" PRIu64 " cycles\n", options_.label.c_str(), delivered_, cycles);
  printf("%s: issue rate %.3f per cycle, %.2f issued per frame (ISA simulator %.2f), heartbeat "
         "toggles %" PRIu64 "\n",
         options_.label.c_str(), static_cast<double>(issues_) / static_cast<double>(cycles),
         static_cast<double>(issues_) / frames, static_cast<double>(predicted) / frames,
         heartbeats_);
  printf("%s: %.3f million frames per second at 80 MHz, %.1f cycles per frame\n",
         options_.label.c_str(), frames * engine_hz / static_cast<double>(cycles) / 1e6,
         static_cast<double>(cycles) / frames);
  printf("%s: header write port busy %.0f %%\n", options_.label.c_str(),
         100.0 * static_cast<double>(header_words_ * core_half_period) /
             static_cast<double>(cycles * engine_half_period));
  printf("%s: descriptor to verdict %.1f cycles average, %" PRIu64 " maximum\n",
         options_.label.c_str(), static_cast<double>(latency_total_) / frames, latency_max_);
  printf("%s: per frame %.2f table lookups, %.2f SRAM reads, %.2f SRAM writes, %.2f lock grants\n",
         options_.label.c_str(), static_cast<double>(table_lookups_) / frames,
         static_cast<double>(sram_reads_) / frames, static_cast<double>(sram_writes_) / frames,
         static_cast<double>(grants_) / frames);
  printf("%s: %" PRIu64 " police requests, %" PRIu64 " conform, %" PRIu64 " exceed\n",
         options_.label.c_str(), police_requests_, police_passed_,
         police_requests_ - police_passed_);
}

int Bench::run() {
  printf("%s: %zu frames from %s\n", options_.label.c_str(), frames_.size(),
         options_.stimulus.c_str());
  top_->engine_clk = 0;
  top_->core_clk = 0;
  top_->engine_reset = 1;
  top_->eval();
  engine_ = top_->engine_number;
  for (const Frame &frame : frames_) {
    if (frame.port / 2 != engine_) {
      printf("%s: FAIL stimulus port %d is not on link %d\n", options_.label.c_str(), frame.port,
             engine_);
      printf("0 passed, 1 failed\n");
      return 1;
    }
  }

  uint64_t next_engine = engine_half_period;
  uint64_t next_core = core_half_period;
  bool stalled = false;
  uint64_t finished_at = 0;
  for (;;) {
    // Run on after the last verdict, because counter updates and traces may trail it.
    if (!finished_at && finished())
      finished_at = cycle_;
    if (finished_at && cycle_ >= finished_at + drain_cycles)
      break;

    uint64_t now = std::min(next_engine, next_core);
    bool engine_edge = now == next_engine;
    bool core_edge = now == next_core;
    bool engine_rise = engine_edge && !top_->engine_clk;
    bool core_rise = core_edge && !top_->core_clk;
    context_->time(now);

    if (engine_rise)
      sample_engine();
    if (engine_edge) {
      top_->engine_clk = !top_->engine_clk;
      next_engine += engine_half_period;
    }
    if (core_edge) {
      top_->core_clk = !top_->core_clk;
      next_core += core_half_period;
    }
    top_->eval();

    if (engine_rise)
      drive_engine();
    if (core_rise)
      drive_core();
    if (engine_rise || core_rise)
      top_->eval();

    if (!resetting_ && cycle_ - last_progress_ > stall_limit) {
      stalled = true;
      break;
    }
  }

  if (stalled) {
    printf("%s: no verdict for %" PRIu64 " cycles, %d frames unfinished\n",
           options_.label.c_str(), stall_limit, unfinished_);
    for (const Record &record : records_) {
      if (record.ended && record.delivered)
        continue;
      printf("%s:   frame %d slot %d port %d seq %d accepted %d granted %d ended %d verdict %d\n",
             options_.label.c_str(), record.frame, record.slot, record.port, record.seq,
             record.accepted != 0, record.granted, record.ended, record.delivered);
    }
  }

  report_rates();
  final_checks();
  long passed = frame_passed_ + checks_passed_;
  long failed = frame_failed_ + checks_failed_;
  printf("%s: %ld frames match the model, %ld differ\n", options_.label.c_str(), frame_passed_,
         frame_failed_);
  printf("%ld passed, %ld failed\n", passed, failed);
  top_->final();
  return failed ? 1 : 0;
}

void usage() {
  fprintf(stderr,
          "usage: engine_cosim --stimulus F --rules R --sram S [--rules-rtl R] [--seed N]\n"
          "         [--verdict-stall PERCENT] [--table-stall PERCENT] [--sram-stall PERCENT]\n"
          "         [--sram-latency MIN MAX] [--parity-after FRAMES] [--limit FRAMES]"
          " [--label NAME]\n"
          "         [--interval NS] [--model-order grant|end] [--messages N]\n"
          "         [--hash-key FILE] [--policer INDEX:SHIFT:BURST:CREDIT:STAMP]..."
          " [--police-flip N]\n");
}

}  // namespace

int main(int argc, char **argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string option = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        usage();
        exit(2);
      }
      return argv[++i];
    };
    if (option == "--stimulus") options.stimulus = value();
    else if (option == "--rules") options.rules = value();
    else if (option == "--rules-rtl") options.rules_rtl = value();
    else if (option == "--sram") options.sram = value();
    else if (option == "--seed") options.seed = static_cast<uint32_t>(std::stoul(value()));
    else if (option == "--verdict-stall") options.verdict_stall = std::stoi(value());
    else if (option == "--table-stall") options.table_stall = std::stoi(value());
    else if (option == "--sram-stall") options.sram_stall = std::stoi(value());
    else if (option == "--sram-latency") {
      options.sram_latency_min = std::stoi(value());
      options.sram_latency_max = std::stoi(value());
    }
    else if (option == "--parity-after") options.parity_after = std::stol(value());
    else if (option == "--limit") options.limit = std::stol(value());
    else if (option == "--label") options.label = value();
    else if (option == "--messages") options.messages = std::stoi(value());
    else if (option == "--hash-key") options.hash_key = value();
    else if (option == "--police-flip") options.police_flip = std::stol(value());
    else if (option == "--policer") options.policers.push_back(value());
    else if (option == "--interval") options.interval = std::stol(value());
    else if (option == "--model-order") {
      std::string order = value();
      if (order != "grant" && order != "end") {
        usage();
        return 2;
      }
      options.model_at_end = order == "end";
    }
    else {
      usage();
      return 2;
    }
  }
  if (options.stimulus.empty() || options.rules.empty() || options.sram.empty() ||
      options.sram_latency_min < 1 || options.sram_latency_max < options.sram_latency_min) {
    usage();
    return 2;
  }
  if (options.rules_rtl.empty())
    options.rules_rtl = options.rules;

  // read inputs, failing on any error
  std::vector<Frame> frames;
  std::vector<uint32_t> rules;
  std::vector<uint64_t> sram(sram_words, 0);
  std::vector<uint32_t> hash_key;
  bool inputs_read = false;
  try {
    inputs_read = read_stimulus(options.stimulus, options.limit, frames) && !frames.empty() &&
                  read_rules(options.rules_rtl, rules) && read_sram(options.sram, sram) &&
                  (options.hash_key.empty() || read_hash_key(options.hash_key, hash_key));
  } catch (const std::exception &error) {
    fprintf(stderr, "bad number in an input file: %s\n", error.what());
  }
  if (!inputs_read) {
    printf("0 passed, 1 failed\n");
    return 1;
  }
  void *model = kenema_model_open(options.rules.c_str(), options.sram.c_str());
  if (!model) {
    printf("0 passed, 1 failed\n");
    return 1;
  }

  // Configure the model's policers, which answer the RTL's POLICE requests
  for (const std::string &text : options.policers) {
    unsigned index = 0, shift = 0, burst = 0, credit = 0, stamp = 0;
    if (sscanf(text.c_str(), "%u:%u:%u:%u:%u", &index, &shift, &burst, &credit, &stamp) != 5 ||
        kenema_model_set_policer(model, static_cast<int>(index), shift, burst, credit, stamp)) {
      fprintf(stderr, "bad policer %s\n", text.c_str());
      printf("0 passed, 1 failed\n");
      kenema_model_close(model);
      return 1;
    }
  }

  int status = Bench(options, std::move(frames), std::move(rules), std::move(sram),
                     std::move(hash_key), model).run();
  kenema_model_close(model);
  return status;
}
