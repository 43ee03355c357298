#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vt1_decoder.h"
#include "verilated.h"

namespace {

constexpr uint64_t kWordMask = (uint64_t(1) << 36) - 1;
constexpr uint32_t kSlotBytes = 1448;
constexpr uint32_t kSlotWords = 384;
constexpr uint32_t kPayloadWords = 362;
constexpr size_t kMaxOutstanding = 16;
constexpr int kClearCycles = 1024;
constexpr uint64_t kCycleLimit = (uint64_t(1) << 20) - 1;

// VECTOR FILE
struct Case {
  int id = 0;
  int band = 0, size = 0, planes = 0, zero = 0;
  std::vector<uint32_t> lengths;
  std::vector<int> erased;
  std::vector<int> status;
  std::vector<uint8_t> bytes;
  std::set<uint32_t> parity;
  int kept = 0, rolled_back = 0;
  uint64_t cycles = 0;
  std::vector<int32_t> coefficients;
};

class Reader {
 public:
  explicit Reader(const std::string& path) : in_(path) {
    if (!in_) throw std::runtime_error("cannot open " + path);
  }

  bool next(Case* c) {
    std::string word;
    if (!(in_ >> word)) return false;
    want(word, "case");
    c->id = number();

    want(token(), "block");
    c->band = number();
    c->size = number();
    c->planes = number();
    c->zero = number();
    int passes = number();
    if (c->band < 0 || c->band > 3 || (c->size != 32 && c->size != 64) || passes < 0 || passes > 40)
      throw std::runtime_error("bad block line in case " + std::to_string(c->id));

    want(token(), "lengths");
    c->lengths.assign(passes, 0);
    for (uint32_t& length : c->lengths) length = static_cast<uint32_t>(number());
    want(token(), "erased");
    c->erased.assign(passes, 0);
    for (int& flag : c->erased) flag = number();

    want(token(), "bytes");
    size_t count = static_cast<size_t>(number());
    c->bytes.clear();
    while (c->bytes.size() < count) {
      std::string hex = token();
      if (hex.size() % 2) throw std::runtime_error("odd hex line in case " + std::to_string(c->id));
      for (size_t i = 0; i < hex.size(); i += 2)
        c->bytes.push_back(static_cast<uint8_t>(std::stoul(hex.substr(i, 2), nullptr, 16)));
    }
    if (c->bytes.size() != count) throw std::runtime_error("byte count in case " + std::to_string(c->id));

    want(token(), "parity");
    c->parity.clear();
    for (int k = number(); k > 0; k--) c->parity.insert(static_cast<uint32_t>(number()));
    want(token(), "status");
    c->status.assign(passes, 0);
    for (int& code : c->status) code = number();

    want(token(), "result");
    c->kept = number();
    c->rolled_back = number();
    c->cycles = static_cast<uint64_t>(number());
    want(token(), "coefficients");
    c->coefficients.assign(static_cast<size_t>(c->size) * c->size, 0);
    for (int32_t& value : c->coefficients) value = number();
    want(token(), "end");
    return true;
  }

 private:
  std::string token() {
    std::string word;
    if (!(in_ >> word)) throw std::runtime_error("vector file ends inside a case");
    return word;
  }
  int number() {
    std::string word = token();
    size_t used = 0;
    int value = std::stoi(word, &used);
    if (used != word.size()) throw std::runtime_error("not a number: '" + word + "'");
    return value;
  }
  static void want(const std::string& got, const char* word) {
    if (got != word) throw std::runtime_error(std::string("expected '") + word + "', got '" + got + "'");
  }
  std::ifstream in_;
};

// MEMORY PORT
// Random ready, random latency, responses in request order and at most one a
// cycle. Due times are kept strictly increasing, so a latency drawn up to 16
// never makes any response later than 16 cycles after its request.
struct MemoryPort {
  std::string name;
  std::map<uint32_t, uint64_t> words;
  std::mt19937_64 random;
  int ready_percent = 100;
  int min_latency = 1, max_latency = 2;
  bool ready = true;

  struct Pending {
    uint64_t due;
    uint64_t accepted;
    uint64_t data;
    bool write;
  };
  std::deque<Pending> pending;
  uint64_t last_due = 0;

  // Per job
  std::vector<std::string> errors;
  std::map<uint32_t, int> write_count;
  std::vector<uint32_t> read_addresses;
  uint64_t stall_cycles = 0;
  uint64_t last_write_latency = 0;
  uint64_t last_write_response = 0;

  void clear_job() {
    errors.clear();
    write_count.clear();
    read_addresses.clear();
    stall_cycles = 0;
    last_write_latency = 0;
    last_write_response = 0;
  }

  uint64_t background(uint32_t address) {
    auto it = words.find(address);
    return it == words.end() ? random() & kWordMask : it->second;
  }

  void request(uint64_t cycle, bool valid, bool write, uint32_t address, uint64_t data, unsigned byte_enable) {
    if (valid && !ready) stall_cycles++;
    if (valid && ready) {
      if (pending.size() >= kMaxOutstanding) errors.push_back(name + ": more than 16 requests outstanding");
      uint64_t reply = random() & kWordMask;
      if (write) {
        uint64_t word = background(address);
        for (int lane = 0; lane < 4; lane++)
          if (byte_enable >> lane & 1) {
            uint64_t mask = uint64_t(0x1FF) << (9 * lane);
            word = (word & ~mask) | (data & mask);
          }
        if (byte_enable != 0xF) errors.push_back(name + ": write with byte enables " + std::to_string(byte_enable));
        words[address] = word;
        write_count[address]++;
      } else {
        reply = background(address);
        read_addresses.push_back(address);
      }
      uint64_t due = cycle + min_latency + random() % (max_latency - min_latency + 1);
      if (due <= last_due) due = last_due + 1;
      last_due = due;
      pending.push_back({due, cycle, reply, write});
    }
    ready = static_cast<int>(random() % 100) < ready_percent;
  }

  bool respond(uint64_t cycle, uint64_t* data) {
    if (pending.empty() || pending.front().due > cycle) return false;
    *data = pending.front().data;
    if (pending.front().write) {
      last_write_latency = cycle - pending.front().accepted;
      last_write_response = cycle;
    }
    pending.pop_front();
    return true;
  }

  // The bridge shares the decoder's reset, so responses in flight are lost.
  void reset() {
    pending.clear();
    ready = false;
  }
};

uint64_t lane(uint8_t byte, bool bad_parity) {
  unsigned parity = (__builtin_popcount(byte) % 2 == 0) ? 1 : 0;
  if (bad_parity) parity ^= 1;
  return static_cast<uint64_t>(parity) << 8 | byte;
}

uint32_t sign_magnitude(int32_t value) {
  return value < 0 ? (1u << 17) | static_cast<uint32_t>(-value) : static_cast<uint32_t>(value);
}

struct Options {
  std::string file;
  int limit = 0;
  int expect = -1;
  int ready_percent = 100;
  int min_latency = 1;
  int max_latency = 2;
  int done_stall_percent = 0;
  int reset_percent = 0;
  uint64_t seed = 1;
  bool exact_cycles = false;
  bool verbose = false;
};

// Placement of one job in SRAM A, after the tile buffer and record layout.
struct Placement {
  uint32_t record, out_addr, stride, slot, offset;
};

Placement place(const Case& c, std::mt19937_64& random) {
  Placement p{};
  p.record = 0x40000 + static_cast<uint32_t>(random() % 128) * 0x400 + static_cast<uint32_t>(random() % 19) * 32;
  uint32_t buffer = static_cast<uint32_t>(random() % 8) * 0x8000;
  if (c.size == 32) {
    static const uint32_t level3[4] = {0x7E00, 0x7800, 0x7A00, 0x7C00};
    p.stride = 16;
    p.out_addr = buffer + level3[c.band];
  } else if (random() % 2) {
    static const uint32_t level2[4] = {0, 0x6000, 0x6800, 0x7000};
    p.stride = 32;
    p.out_addr = buffer + level2[c.band == 0 ? 1 : c.band];
  } else {
    static const uint32_t level1[4] = {0, 0x0000, 0x2000, 0x4000};
    p.stride = 64;
    uint32_t block = static_cast<uint32_t>(random() % 4);
    p.out_addr = buffer + level1[c.band == 0 ? 1 : c.band] + (block / 2) * 64 * 64 + (block % 2) * 32;
  }
  p.slot = static_cast<uint32_t>(random() % 1024);
  p.offset = static_cast<uint32_t>(random() % kSlotBytes);
  return p;
}

uint32_t ring_word(const Placement& p, uint32_t index, int* lane_index) {
  uint32_t position = p.offset + index;
  uint32_t slot = (p.slot + position / kSlotBytes) % 1024;
  uint32_t byte = position % kSlotBytes;
  *lane_index = 3 - static_cast<int>(byte % 4);
  return slot * kSlotWords + byte / 4;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  try {
    for (int i = 1; i < argc; i++) {
      std::string arg = argv[i];
      auto value = [&]() -> int {
        if (i + 1 >= argc) throw std::runtime_error("missing value after " + arg);
        return std::stoi(argv[++i]);
      };
      if (arg == "--limit") options.limit = value();
      else if (arg == "--expect") options.expect = value();
      else if (arg == "--ready") options.ready_percent = value();
      else if (arg == "--latency") options.max_latency = value();
      else if (arg == "--min-latency") options.min_latency = value();
      else if (arg == "--done-stall") options.done_stall_percent = value();
      else if (arg == "--reset") options.reset_percent = value();
      else if (arg == "--seed") options.seed = static_cast<uint64_t>(value());
      else if (arg == "--exact-cycles") options.exact_cycles = true;
      else if (arg == "--verbose") options.verbose = true;
      else if (arg.rfind("+", 0) == 0) continue;
      else if (arg.rfind("-", 0) == 0) throw std::runtime_error("unknown option " + arg);
      else options.file = arg;
    }
  } catch (const std::exception& e) {
    fprintf(stderr, "t1_unit: %s\n", e.what());
    return 2;
  }
  if (options.file.empty() || options.min_latency < 1 || options.max_latency < options.min_latency ||
      options.max_latency > 16) {
    fprintf(stderr,
            "usage: t1_unit FILE [--limit N] [--expect N] [--ready PERCENT] [--min-latency N] [--latency MAX<=16]\n"
            "               [--done-stall PERCENT] [--reset PERCENT] [--seed S] [--exact-cycles] [--verbose]\n");
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->randSeed(static_cast<int>(options.seed));
  auto top = std::make_unique<Vt1_decoder>(context.get());
  std::mt19937_64 random(options.seed);

  MemoryPort port_a, port_b;
  port_a.name = "SRAM A";
  port_b.name = "SRAM B";
  port_a.random.seed(options.seed * 7 + 1);
  port_b.random.seed(options.seed * 7 + 2);
  for (MemoryPort* port : {&port_a, &port_b}) {
    port->ready_percent = options.ready_percent;
    port->min_latency = options.min_latency;
    port->max_latency = options.max_latency;
  }

  uint64_t cycle = 0;
  bool in_reset = false;
  std::vector<std::string> errors;

  // One clock cycle. Inputs are set while the clock is low, outputs are
  // sampled after that evaluation, and the rising edge follows.
  auto tick = [&]() {
    uint64_t data = 0;
    top->a_rsp_valid = !in_reset && port_a.respond(cycle, &data);
    top->a_rsp_rdata = data;
    data = 0;
    top->b_rsp_valid = !in_reset && port_b.respond(cycle, &data);
    top->b_rsp_rdata = data;
    top->a_req_ready = !in_reset && port_a.ready;
    top->b_req_ready = !in_reset && port_b.ready;
    top->clk = 0;
    top->eval();
    if (in_reset) {
      if (top->job_ready || top->done_valid || top->a_req_valid || top->b_req_valid)
        errors.push_back("handshake output high in reset at cycle " + std::to_string(cycle));
    } else {
      if (top->b_req_valid && top->b_req_write) errors.push_back("write request on the ring port");
      port_a.request(cycle, top->a_req_valid, top->a_req_write, top->a_req_addr, top->a_req_wdata, top->a_req_byte_en);
      port_b.request(cycle, top->b_req_valid, top->b_req_write, top->b_req_addr, top->b_req_wdata, top->b_req_byte_en);
    }
    top->clk = 1;
    top->eval();
    cycle++;
  };

  // Reset asserted asynchronously between edges, released while the clock is
  // low, as the domain's reset synchronizer does. job_ready must then stay low
  // for the memory clear, and the job is offered from the first cycle.
  auto reset = [&](int length) -> bool {
    in_reset = true;
    top->clk = 0;
    top->rst_n = 0;
    top->job_valid = 0;
    top->done_ready = 0;
    top->eval();
    port_a.reset();
    port_b.reset();
    for (int i = 0; i < length; i++) tick();
    top->clk = 0;
    top->rst_n = 1;
    top->eval();
    in_reset = false;
    int low = 0;
    for (; low < kClearCycles + 64; low++) {
      top->clk = 0;
      top->eval();
      if (top->job_ready) break;
      tick();
    }
    if (low < kClearCycles) {
      errors.push_back("job_ready high " + std::to_string(low) + " cycles after reset, before the memory clear");
      return false;
    }
    if (low >= kClearCycles + 64) {
      errors.push_back("job_ready still low " + std::to_string(low) + " cycles after reset");
      return false;
    }
    return true;
  };

  top->rst_n = 1;
  top->clk = 0;
  top->eval();
  reset(8);
  if (!errors.empty()) {
    printf("FAIL start-up: %s\n", errors.front().c_str());
    return 1;
  }

  Reader reader(options.file);
  Case c;
  int passed = 0, failed = 0, cases = 0;
  int with_rollback = 0, with_erasure = 0, with_parity = 0, resets = 0;
  int reads_past = 0, cases_reading_past = 0;
  std::set<int64_t> extra_cycles;
  uint64_t total_cycles = 0, model_cycles = 0;

  try {
    while ((options.limit == 0 || cases < options.limit) && reader.next(&c)) {
      cases++;
      errors.clear();
      with_rollback += c.rolled_back;
      bool erasure = false;
      for (int flag : c.erased) erasure |= flag != 0;
      with_erasure += erasure;
      with_parity += !c.parity.empty();

      // RECORD AND RING
      Placement p = place(c, random);
      port_a.words.clear();
      port_b.words.clear();
      port_a.words[p.record] = uint64_t(1) << 35 | uint64_t(c.lengths.size()) << 28 | uint64_t(c.zero) << 23 |
                               uint64_t(p.slot) << 11 | p.offset;
      for (uint32_t pass = 0; pass < 40; pass++) {
        uint64_t field = 0;
        if (pass < c.lengths.size()) field = uint64_t(c.erased[pass] ? 1 : 0) << 17 | c.lengths[pass];
        uint64_t& word = port_a.words[p.record + 1 + pass / 2];
        if (pass % 2 == 0) word = (word & 0x3FFFF) | field << 18;
        else word = (word & ~uint64_t(0x3FFFF)) | field;
      }

      // Lanes around the block carry random bytes, half of them with bad
      // parity, because they belong to other code-blocks or headers.
      std::set<uint32_t> block_words;
      for (uint32_t i = 0; i < c.bytes.size(); i++) {
        int lane_index = 0;
        uint32_t address = ring_word(p, i, &lane_index);
        if (block_words.insert(address).second) {
          uint64_t word = 0;
          for (int k = 0; k < 4; k++) word |= lane(static_cast<uint8_t>(random()), random() % 2) << (9 * k);
          port_b.words[address] = word;
        }
        uint64_t mask = uint64_t(0x1FF) << (9 * lane_index);
        uint64_t& word = port_b.words[address];
        word = (word & ~mask) | lane(c.bytes[i], c.parity.count(i) != 0) << (9 * lane_index);
      }

      // JOB
      uint64_t reset_at = 0;
      if (options.reset_percent > 0 && static_cast<int>(random() % 100) < options.reset_percent)
        reset_at = 1 + random() % (c.cycles + 1);
      bool result_ok = false;
      int rolled_back = -1, kept = -1;
      uint64_t cycles = 0;
      for (int attempt = 0; attempt < 2 && !result_ok; attempt++) {
        port_a.clear_job();
        port_b.clear_job();
        top->job_valid = 1;
        top->job_record = p.record;
        top->job_band = static_cast<uint8_t>(c.band);
        top->job_size_log2 = c.size == 64 ? 6 : 5;
        top->job_planes = static_cast<uint8_t>(c.planes);
        top->job_out_addr = p.out_addr;
        top->job_out_stride = static_cast<uint8_t>(p.stride);
        top->done_ready = 0;
        uint64_t limit = cycle + 4000000, taken_at = 0;
        bool taken = false, risen = false, done = false, was_reset = false;
        int held_rolled = 0, held_passes = 0, held_cycles = 0;
        while (!done && cycle < limit) {
          if (taken && reset_at && attempt == 0 && cycle - taken_at == reset_at) {
            resets++;
            was_reset = true;
            reset(3 + static_cast<int>(random() % 6));
            break;
          }
          bool ready_now = options.done_stall_percent == 0 ||
                           static_cast<int>(random() % 100) >= options.done_stall_percent;
          top->done_ready = ready_now;
          top->clk = 0;
          top->eval();
          bool job_taken = top->job_valid && top->job_ready;
          if (top->done_valid && !risen) {
            risen = true;
            held_rolled = top->done_rolled_back;
            held_passes = top->done_passes;
            held_cycles = top->done_cycles;
            if (!taken) errors.push_back("done_valid before the job was taken");
            if (!port_b.pending.empty()) errors.push_back("done_valid with ring reads unanswered");
            if (!port_a.pending.empty()) errors.push_back("done_valid with SRAM A responses outstanding");
            if (port_a.last_write_response >= cycle && !port_a.write_count.empty())
              errors.push_back("done_valid not after the last write response");
          }
          if (risen) {
            if (!top->done_valid) errors.push_back("done_valid fell before done_ready");
            if (top->done_rolled_back != held_rolled || top->done_passes != held_passes ||
                static_cast<int>(top->done_cycles) != held_cycles)
              errors.push_back("result fields changed while done_valid was held");
          }
          if (taken && top->job_ready) errors.push_back("job_ready high while a block is in progress");
          bool done_seen = top->done_valid && top->done_ready;
          if (done_seen) {
            rolled_back = top->done_rolled_back;
            kept = top->done_passes;
            cycles = top->done_cycles;
          }
          tick();
          if (job_taken) {
            taken = true;
            taken_at = cycle - 1;
            top->job_valid = 0;
          }
          if (done_seen) done = true;
        }
        top->done_ready = 0;
        if (was_reset) continue;
        if (!taken || !done) {
          errors.push_back("no done within 4 M cycles");
          break;
        }
        result_ok = true;
      }

      // RESULT FIELDS
      if (kept != c.kept) errors.push_back("passes kept " + std::to_string(kept) + ", expected " + std::to_string(c.kept));
      if (rolled_back != c.rolled_back)
        errors.push_back("rolled back " + std::to_string(rolled_back) + ", expected " + std::to_string(c.rolled_back));

      // COEFFICIENT PAIRS
      int mismatches = 0;
      std::set<uint32_t> region;
      for (int y = 0; y < c.size; y++)
        for (int x = 0; x < c.size; x += 2) {
          uint32_t address = p.out_addr + static_cast<uint32_t>(y) * p.stride + static_cast<uint32_t>(x / 2);
          region.insert(address);
          uint64_t want = uint64_t(sign_magnitude(c.coefficients[y * c.size + x])) << 18 |
                          sign_magnitude(c.coefficients[y * c.size + x + 1]);
          auto it = port_a.write_count.find(address);
          if (it == port_a.write_count.end()) {
            if (mismatches++ < 3)
              errors.push_back("pair at row " + std::to_string(y) + " column " + std::to_string(x) + " not written");
          } else if (port_a.words[address] != want) {
            if (mismatches++ < 3) {
              char text[160];
              snprintf(text, sizeof text, "row %d columns %d-%d: 0x%09llX, expected 0x%09llX", y, x, x + 1,
                       static_cast<unsigned long long>(port_a.words[address]),
                       static_cast<unsigned long long>(want));
              errors.push_back(text);
            }
          }
        }
      if (mismatches > 3) errors.push_back(std::to_string(mismatches) + " coefficient pairs differ");
      int outside = 0, twice = 0;
      for (const auto& [address, count] : port_a.write_count) {
        if (!region.count(address)) outside++;
        if (count > 1) twice++;
      }
      if (outside) errors.push_back(std::to_string(outside) + " words written outside the block");
      if (twice) errors.push_back(std::to_string(twice) + " words written more than once");

      // RECORD AND RING READS
      std::set<uint32_t> record_words;
      for (uint32_t address : port_a.read_addresses) {
        if (address < p.record || address > p.record + 20) errors.push_back("SRAM A read outside the record");
        record_words.insert(address);
      }
      if (port_a.read_addresses.size() != 21 || record_words.size() != 21)
        errors.push_back(std::to_string(port_a.read_addresses.size()) + " record reads, expected 21 distinct");
      // Ring reads must walk the ring in order from the block's first word.
      // The reader may run past the last word before it knows the block's
      // byte count, which the memory port allows, so those are only counted.
      int out_of_order = 0, past = 0;
      uint32_t expected_slot = p.slot, expected_word = p.offset / 4;
      for (uint32_t address : port_b.read_addresses) {
        if (address != expected_slot * kSlotWords + expected_word) out_of_order++;
        if (!block_words.count(address)) past++;
        if (++expected_word == kPayloadWords) {
          expected_word = 0;
          expected_slot = (expected_slot + 1) % 1024;
        }
      }
      if (out_of_order) errors.push_back(std::to_string(out_of_order) + " ring reads out of ring order");
      if (past) {
        reads_past += past;
        cases_reading_past++;
      }

      // CYCLES
      // L is the response cycle minus the request cycle of the last write,
      // and stalls can only add one cycle each on either port.
      int64_t extra = static_cast<int64_t>(cycles) - static_cast<int64_t>(c.cycles) -
                      static_cast<int64_t>(port_a.last_write_latency);
      extra_cycles.insert(extra);
      total_cycles += cycles;
      model_cycles += c.cycles;
      uint64_t stalls = port_a.stall_cycles + port_b.stall_cycles;

      // The decoder counts its outstanding requests in a register, so a write
      // can follow the 16th write before it only one cycle after that write's
      // answer. With every answer L > 15 cycles late, each group of 16
      // coefficient writes after the first waits L - 15 cycles.
      uint64_t write_wait = 0;
      if (options.min_latency == options.max_latency && options.min_latency > 15)
        write_wait = static_cast<uint64_t>(c.size * c.size / 2 / 16 - 1) * (options.min_latency - 15);
      if (options.exact_cycles && options.ready_percent == 100) {
        if (cycles != std::min(c.cycles + port_a.last_write_latency + write_wait, kCycleLimit))
          errors.push_back("done_cycles " + std::to_string(cycles) + ", expected model " + std::to_string(c.cycles) +
                           " + L " + std::to_string(port_a.last_write_latency) + " + write wait " +
                           std::to_string(write_wait));
      } else if (extra < 0 || static_cast<uint64_t>(extra) > stalls) {
        errors.push_back("done_cycles " + std::to_string(cycles) + " outside model " + std::to_string(c.cycles) +
                         " + L " + std::to_string(port_a.last_write_latency) + " + 0.." + std::to_string(stalls) +
                         " stall cycles");
      }

      for (MemoryPort* port : {&port_a, &port_b})
        for (const std::string& error : port->errors) errors.push_back(error);

      if (errors.empty()) {
        passed++;
      } else {
        failed++;
        if (failed <= 10 || options.verbose) {
          printf("FAIL case %d (band %d, %dx%d, %zu passes, kept %d):", c.id, c.band, c.size, c.size,
                 c.lengths.size(), c.kept);
          for (size_t i = 0; i < errors.size() && i < 4; i++) printf(" %s;", errors[i].c_str());
          printf("\n");
        }
      }
    }
  } catch (const std::exception& e) {
    printf("FAIL %s: %s after %d cases\n", options.file.c_str(), e.what(), cases);
    return 1;
  }
  top->final();

  printf("t1_unit %s: %d passed, %d failed; %d rolled back, %d with erasures, %d with parity errors, %d resets; "
         "ready %d%%, latency %d-%d, done stall %d%%, seed %llu; done_cycles - (model + L) from %lld to %lld, "
         "total %llu against model %llu; %d ring reads past the block in %d cases\n",
         options.file.c_str(), passed, failed, with_rollback, with_erasure, with_parity, resets, options.ready_percent,
         options.min_latency, options.max_latency, options.done_stall_percent,
         static_cast<unsigned long long>(options.seed),
         extra_cycles.empty() ? 0LL : static_cast<long long>(*extra_cycles.begin()),
         extra_cycles.empty() ? 0LL : static_cast<long long>(*extra_cycles.rbegin()),
         static_cast<unsigned long long>(total_cycles), static_cast<unsigned long long>(model_cycles), reads_past,
         cases_reading_past);
  if (options.expect >= 0 && cases != options.expect) {
    printf("FAIL %d cases read, expected %d\n", cases, options.expect);
    return 1;
  }
  return failed == 0 && passed > 0 ? 0 : 1;
}
