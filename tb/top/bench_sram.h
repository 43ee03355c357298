#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "bench_files.h"

namespace bench {

// Pin values of one SRAM as the FPGA drives them, without board delay.
struct SramPins {
  bool ce_n = true;
  bool we_n = true;
  bool adv_ld = false;
  unsigned bw_n = 0xF;
  uint32_t addr = 0;
  uint64_t dq_out = 0;
  uint64_t dq_enable = 0;
  bool in_reset = false;  // mem_clk domain reset, read from the design
};

struct SramTiming {
  Time board = 4600;       // FPGA output delay plus flight to the SRAM
  Time flight_back = 400;  // flight from the SRAM to the FPGA
  Time clock_to_output = 3400;
  Time output_hold = 1300;
  Time setup = 1500;
  Time hold = 500;
};

// Pipelined no-turnaround SRAM with two-cycle read latency and byte lanes.
class SramModel {
 public:
  static constexpr uint64_t kWordMask = (uint64_t(1) << 36) - 1;
  static constexpr uint64_t kSettleEdges = 4;

  SramModel(const char* name, int address_bits, uint64_t seed, SramTiming timing)
      : name_(name), words_(size_t(1) << address_bits), timing_(timing) {
    std::mt19937_64 random(seed);
    for (uint64_t& word : words_) word = random() & kWordMask;
    garbage_ = std::mt19937_64(seed ^ 0x5A5A5A5A);
  }

  // Rising edge of sram_clk as seen at the FPGA pin.
  void edge(Time now, const SramPins& pins) {
    // The first edges come before the asynchronous resets have acted in a
    // two-state simulation with random initial values, so they are skipped.
    if (++edges_ <= kSettleEdges) return;
    if (now - last_change_ < timing_.setup && last_change_ != 0)
      violation(now, "address, control or data changed " + std::to_string(now - last_change_) +
                         " ps before the clock edge");

    // WRITE DATA OF THE OPERATION TWO EDGES BACK
    if (stage_[1].active && stage_[1].write) {
      writes_++;
      for (int lane = 0; lane < 4; lane++) {
        if (stage_[1].bw_n >> lane & 1) continue;
        uint64_t lane_mask = uint64_t(0x1FF) << (9 * lane);
        if ((pins.dq_enable & lane_mask) != lane_mask)
          violation(now, "write data lane " + std::to_string(lane) + " not driven");
        words_[stage_[1].addr] = (words_[stage_[1].addr] & ~lane_mask) | (pins.dq_out & lane_mask);
      }
    }

    // READ DATA OF THE OPERATION ONE EDGE BACK
    // The word is valid at the FPGA pin from tCO after this edge until tDOH
    // after the next one, with random bits outside that window.
    if (stage_[1].active && !stage_[1].write && pins.dq_enable)
      violation(now, "FPGA drives the bus in a read data slot");
    if (stage_[0].active && !stage_[0].write) {
      reads_++;
      Time delay = timing_.board + timing_.flight_back;
      schedule(now + delay + timing_.output_hold, garbage_() & kWordMask);
      schedule(now + delay + timing_.clock_to_output, words_[stage_[0].addr]);
      driving_ = true;
    } else if (driving_) {
      schedule(now + timing_.board + timing_.flight_back + timing_.output_hold, garbage_() & kWordMask);
      driving_ = false;
    }

    // NEW OPERATION
    stage_[1] = stage_[0];
    stage_[0] = Operation();
    if (!pins.ce_n) {
      if (pins.in_reset) violation(now, "access while the mem_clk domain is in reset");
      if (pins.adv_ld) violation(now, "ADV/LD high on an access (burst)");
      if (pins.addr >= words_.size()) violation(now, "address out of range");
      stage_[0].active = true;
      stage_[0].write = !pins.we_n;
      stage_[0].addr = pins.addr % words_.size();
      stage_[0].bw_n = pins.we_n ? 0xF : pins.bw_n;
      if (!pins.we_n && pins.bw_n == 0xF) violation(now, "write with every byte lane disabled");
      const Operation& older = stage_[1];
      if (older.active && older.addr == stage_[0].addr && older.write != stage_[0].write)
        violation(now, std::string(older.write ? "read" : "write") + " of word " + std::to_string(pins.addr) +
                           " while a " + (older.write ? "write" : "read") + " to it is in flight");
    }
    last_edge_ = now;
  }

  // Any change of the FPGA's address, control or data pins.
  void pins_changed(Time now) {
    if (last_edge_ && now - last_edge_ < timing_.hold)
      violation(now, "address, control or data changed " + std::to_string(now - last_edge_) +
                         " ps after the clock edge");
    last_change_ = now;
  }

  Time next_drive() const { return drives_.empty() ? kNever : drives_.front().time; }

  uint64_t take_drive() {
    uint64_t value = drives_.front().value;
    drives_.pop_front();
    return value;
  }

  void flip_bit(uint32_t address, int bit) { words_.at(address) ^= uint64_t(1) << bit; }

  const std::vector<std::string>& errors() const { return errors_; }
  uint64_t violations() const { return violation_count_; }
  uint64_t reads() const { return reads_; }
  uint64_t writes() const { return writes_; }

 private:
  struct Operation {
    bool active = false;
    bool write = false;
    uint32_t addr = 0;
    unsigned bw_n = 0xF;
  };
  struct Drive {
    Time time;
    uint64_t value;
  };

  void schedule(Time when, uint64_t value) {
    while (!drives_.empty() && drives_.back().time >= when) drives_.pop_back();
    drives_.push_back({when, value});
  }

  void violation(Time now, const std::string& what) {
    violation_count_++;
    if (errors_.size() < 10) {
      char head[64];
      snprintf(head, sizeof head, "%s at %.3f us: ", name_, now / 1e6);
      errors_.push_back(head + what);
    }
  }

  const char* name_;
  std::vector<uint64_t> words_;
  SramTiming timing_;
  std::mt19937_64 garbage_;
  Operation stage_[2];
  bool driving_ = false;
  std::deque<Drive> drives_;
  Time last_change_ = 0, last_edge_ = 0;
  uint64_t edges_ = 0, reads_ = 0, writes_ = 0, violation_count_ = 0;
  std::vector<std::string> errors_;
};

}  // namespace bench
