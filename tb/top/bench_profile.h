#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>

#include "verilated.h"

namespace bench {

// Nets of one t1_decoder, read in the last time slot before a dec_clk edge.
struct DecoderNets {
  const CData* state = nullptr;
  const CData* ptype = nullptr;
  const CData* raw = nullptr;
  const CData* setup_count = nullptr;
  const CData* stall = nullptr;
  const CData* cycle_scan = nullptr;
  const CData* cycle_p = nullptr;
  const CData* cycle_d = nullptr;
  const CData* cycle_raw = nullptr;
  const CData* a_issue = nullptr;
  const CData* a_write = nullptr;
  const CData* a_valid = nullptr;
  const CData* a_response = nullptr;
  const CData* a_outstanding = nullptr;
  const CData* b_issue = nullptr;
  const CData* b_response = nullptr;
  const CData* fetch_valid = nullptr;
};

// Where the cycles of every job go, by state and by what the decoder waits on.
class DecoderProfile {
 public:
  enum Share {
    kSetup,          // the 40 cycles of the cycle rules
    kRecordWait,     // setup beyond them, record words still due from SRAM A
    kPassEntry,      // S_PASS
    kSkip,
    kSkipWait,       // S_SKIP with the ring queue empty
    kLoad,
    kLoadWait,       // S_LOAD with the ring queue empty
    kDrain,
    kSegment,
    kCheck,
    kScan,
    kLookup,
    kDecode,
    kRaw,
    kStreamWait,     // loop stalled on stream bits, ring queue empty
    kStreamStall,    // loop stalled on stream bits, bytes queued
    kColumnStall,    // loop stalled on the column queue
    kWrite,          // readout, a write taken
    kWriteReady,     // readout, a write waits on req_ready
    kWriteCredit,    // readout, a write waits on 16 requests in flight
    kReadout,        // readout, no write ready
    kFlush,
    kOther,
    kShares
  };

  static const char* name(int share) {
    static const char* names[kShares] = {
        "setup", "record wait A", "pass entry", "skip", "skip wait B", "load", "load wait B", "drain",
        "segmentation", "check", "scan", "lookup", "decode", "raw bit", "stream wait B", "stream stall",
        "column stall", "write", "write wait ready A", "write wait credit A", "readout other", "flush", "other"};
    return names[share];
  }

  void sample(int decoder, const DecoderNets& nets) {
    Seen& s = seen_[decoder];
    s.state = *nets.state;
    s.ptype = *nets.ptype;
    s.raw = *nets.raw;
    s.setup_count = *nets.setup_count;
    s.stall = *nets.stall;
    s.scan = *nets.cycle_scan;
    s.p = *nets.cycle_p;
    s.d = *nets.cycle_d;
    s.raw_cycle = *nets.cycle_raw;
    s.a_issue = *nets.a_issue;
    s.a_write = *nets.a_write;
    s.a_valid = *nets.a_valid;
    s.a_response = *nets.a_response;
    s.a_outstanding = *nets.a_outstanding;
    s.b_issue = *nets.b_issue;
    s.b_response = *nets.b_response;
    s.fetch_valid = *nets.fetch_valid;
  }

  void edge(int decoder, uint64_t now) {
    const Seen& s = seen_[decoder];
    Latency& a = latency_a_[decoder];
    Latency& b = latency_b_[decoder];
    if (s.a_issue) a.issued.push_back(now);
    if (s.b_issue) b.issued.push_back(now);
    if (s.a_response && !a.issued.empty()) a.take(now);
    if (s.b_response && !b.issued.empty()) b.take(now);

    if (s.state == kStateSetup && last_state_[decoder] != kStateSetup) jobs_++;
    last_state_[decoder] = s.state;
    if (s.state <= kStateIdle || s.state >= kStateDone) return;
    int kind = s.raw ? 3 + (s.ptype & 1) : s.ptype % 3;
    int share = classify(s);
    cycles_[share][kind]++;
  }

  void print() const {
    uint64_t total = 0;
    for (const auto& row : cycles_)
      for (uint64_t v : row) total += v;
    printf("  profile: %llu jobs, %llu cycles, %.0f a job\n", static_cast<unsigned long long>(jobs_),
           static_cast<unsigned long long>(total), jobs_ ? double(total) / jobs_ : 0.0);
    printf("  profile: %-20s %12s %8s %10s   %10s %10s %10s %10s %10s\n", "share", "cycles", "%", "per job",
           "cleanup", "sig", "refine", "raw sig", "raw ref");
    static const int order[5] = {2, 0, 1, 3, 4};
    for (int share = 0; share < kShares; share++) {
      uint64_t sum = 0;
      for (uint64_t v : cycles_[share]) sum += v;
      if (sum == 0) continue;
      printf("  profile: %-20s %12llu %7.2f%% %10.1f  ", name(share), static_cast<unsigned long long>(sum),
             100.0 * sum / total, jobs_ ? double(sum) / jobs_ : 0.0);
      for (int k : order) printf(" %10llu", static_cast<unsigned long long>(cycles_[share][k]));
      printf("\n");
    }
    print_latency("SRAM A", latency_a_);
    print_latency("SRAM B", latency_b_);
  }

 private:
  static constexpr int kDecoders = 16;
  static constexpr uint8_t kStateIdle = 1, kStateSetup = 2, kStatePass = 3, kStateSkip = 4, kStateLoad = 5,
                           kStateLoop = 6, kStateDrain = 7, kStateSegment = 8, kStateCheck = 9,
                           kStateRead = 10, kStateFlush = 11, kStateDone = 12;
  static constexpr int kSetupCycles = 40;

  struct Seen {
    uint8_t state = 0, ptype = 0, raw = 0, setup_count = 0, stall = 0, scan = 0, p = 0, d = 0, raw_cycle = 0;
    uint8_t a_issue = 0, a_write = 0, a_valid = 0, a_response = 0, a_outstanding = 0;
    uint8_t b_issue = 0, b_response = 0, fetch_valid = 0;
  };

  struct Latency {
    std::deque<uint64_t> issued;
    uint64_t count = 0, sum = 0, most = 0;
    void take(uint64_t now) {
      uint64_t wait = now - issued.front();
      issued.pop_front();
      count++;
      sum += wait;
      if (wait > most) most = wait;
    }
  };

  static int classify(const Seen& s) {
    switch (s.state) {
      case kStateSetup: return s.setup_count < kSetupCycles ? kSetup : kRecordWait;
      case kStatePass: return kPassEntry;
      case kStateSkip: return s.fetch_valid ? kSkip : kSkipWait;
      case kStateLoad: return s.fetch_valid ? kLoad : kLoadWait;
      case kStateDrain: return kDrain;
      case kStateSegment: return kSegment;
      case kStateCheck: return kCheck;
      case kStateLoop:
        if (s.stall) {
          if (s.d || s.raw_cycle) return s.fetch_valid ? kStreamStall : kStreamWait;
          return kColumnStall;
        }
        if (s.scan) return kScan;
        if (s.p) return kLookup;
        if (s.d) return kDecode;
        if (s.raw_cycle) return kRaw;
        return kOther;
      case kStateRead:
        if (s.a_issue && s.a_write) return kWrite;
        if (s.a_valid) return kWriteReady;
        if (s.a_outstanding >= 16) return kWriteCredit;
        return kReadout;
      case kStateFlush: return kFlush;
      default: return kOther;
    }
  }

  static void print_latency(const char* memory, const Latency* per_decoder) {
    uint64_t count = 0, sum = 0, most = 0;
    for (int d = 0; d < kDecoders; d++) {
      count += per_decoder[d].count;
      sum += per_decoder[d].sum;
      if (per_decoder[d].most > most) most = per_decoder[d].most;
    }
    printf("  profile: %s %llu requests answered, latency %.1f cycles on average, at most %llu\n", memory,
           static_cast<unsigned long long>(count), count ? double(sum) / count : 0.0,
           static_cast<unsigned long long>(most));
  }

  Seen seen_[kDecoders];
  uint8_t last_state_[kDecoders] = {};
  Latency latency_a_[kDecoders];
  Latency latency_b_[kDecoders];
  uint64_t cycles_[kShares][5] = {};
  uint64_t jobs_ = 0;
};

// Nets of the SRAM A controller and its two bridges.
struct PathNets {
  const CData* port_valid = nullptr;   // controller ports: idwt53, bridge A0, bridge A1
  const CData* port_ready = nullptr;
  const CData* issue_valid = nullptr;
  const CData* issue_write = nullptr;
  const CData* issue_port = nullptr;
  const CData* parked = nullptr;
  // Per bridge. Verilator keeps a 9-client vector in 16 bits and an
  // 8-client one in 8 bits.
  const CData* in_flight[2] = {};       // popped and not yet answered
  const void* held[2] = {};             // clients holding a request
  const void* granted[2] = {};
  bool wide[2] = {};

  uint32_t read(const void* net, int bridge) const {
    return wide[bridge] ? *static_cast<const SData*>(net) : *static_cast<const CData*>(net);
  }
};

// How SRAM A spends its mem_clk cycles and why the bridges hold requests back.
class PathProfile {
 public:
  static constexpr int kPorts = 3;

  void sample_mem(const PathNets& nets) {
    mem_.valid = *nets.port_valid;
    mem_.ready = *nets.port_ready;
    mem_.issue = *nets.issue_valid;
    mem_.write = *nets.issue_write;
    mem_.port = *nets.issue_port;
    mem_.parked = *nets.parked;
  }

  void mem_edge() {
    mem_cycles_++;
    if (mem_.issue && mem_.port < kPorts) slots_[mem_.port][mem_.write & 1]++;
    else if (mem_.parked) turnarounds_++;
    else idle_++;
    for (int p = 0; p < kPorts; p++)
      if ((mem_.valid >> p & 1) && !(mem_.ready >> p & 1)) port_waits_[p]++;
  }

  void sample_dec(const PathNets& nets) {
    for (int b = 0; b < 2; b++) {
      dec_[b].in_flight = *nets.in_flight[b];
      dec_[b].held = nets.read(nets.held[b], b);
      dec_[b].granted = nets.read(nets.granted[b], b);
    }
  }

  void dec_edge(unsigned limit) {
    dec_cycles_++;
    for (int b = 0; b < 2; b++) {
      Bridge& s = bridge_[b];
      s.in_flight_sum += dec_[b].in_flight;
      if (!dec_[b].held) continue;
      s.held_cycles++;
      s.held_clients += __builtin_popcount(dec_[b].held);
      if (dec_[b].granted) s.grants++;
      else if (dec_[b].in_flight >= limit) s.limit_blocked++;
      else s.other_blocked++;
    }
  }

  void print() const {
    if (!mem_cycles_ || !dec_cycles_) return;
    double m = static_cast<double>(mem_cycles_);
    printf("  path A: %llu mem_clk cycles: reads idwt53 %.3f A0 %.4f A1 %.4f, writes A0 %.3f A1 %.3f, "
           "turnarounds %.3f, idle %.3f a cycle; port held idwt53 %.3f A0 %.3f A1 %.3f\n",
           static_cast<unsigned long long>(mem_cycles_), slots_[0][0] / m, slots_[1][0] / m, slots_[2][0] / m,
           slots_[1][1] / m, slots_[2][1] / m, turnarounds_ / m, idle_ / m, port_waits_[0] / m,
           port_waits_[1] / m, port_waits_[2] / m);
    for (int b = 0; b < 2; b++) {
      const Bridge& s = bridge_[b];
      double h = s.held_cycles ? static_cast<double>(s.held_cycles) : 1.0;
      printf("  path A: bridge A%d, %llu of %llu dec_clk cycles with a request held (%.1f clients on average): "
             "granted %.3f, at the in-flight limit %.3f, other %.3f; %.1f requests in flight on average\n",
             b, static_cast<unsigned long long>(s.held_cycles), static_cast<unsigned long long>(dec_cycles_),
             s.held_clients / h, s.grants / h, s.limit_blocked / h, s.other_blocked / h,
             s.in_flight_sum / static_cast<double>(dec_cycles_));
    }
  }

 private:
  struct Bridge {
    uint64_t in_flight_sum = 0, held_cycles = 0, held_clients = 0, grants = 0, limit_blocked = 0, other_blocked = 0;
  };
  struct {
    uint8_t valid = 0, ready = 0, issue = 0, write = 0, port = 0, parked = 0;
  } mem_;
  struct {
    uint32_t in_flight = 0, held = 0, granted = 0;
  } dec_[2];
  uint64_t mem_cycles_ = 0, slots_[kPorts][2] = {}, turnarounds_ = 0, idle_ = 0, port_waits_[kPorts] = {};
  uint64_t dec_cycles_ = 0;
  Bridge bridge_[2];
};

}  // namespace bench
