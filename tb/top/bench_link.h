#pragma once

#include <cmath>
#include <cstdint>
#include <random>
#include <vector>

#include "bench_files.h"

namespace bench {

// Plays one link trace into the RGMII receive pins of a PHY. The receive
// clock runs at 125 MHz with its own frequency offset and edge jitter, and
// data and control change a quarter period ahead of every clock edge.
class LinkDriver {
 public:
  struct Pins {
    bool rxc = false;
    bool rx_ctl = false;
    uint8_t rxd = 0;
    bool int_n = true;
  };

  LinkDriver(const Trace& trace, Time offset, double ppm, Time jitter, uint64_t seed)
      : jitter_(jitter), random_(seed) {
    half_ = 4000.0 / (1.0 + ppm * 1e-6);
    for (const TraceEvent& event : trace.events) {
      TraceEvent shifted = event;
      shifted.time += offset;
      if (event.kind == kFrame) frames_.push_back(std::move(shifted));
      else control_.push_back(std::move(shifted));
    }
    restart_clock(0);
  }

  Time next() const {
    Time clock = running_ ? (phase_ == 0 ? data_time_ : edge_time_) : kNever;
    Time control = next_control_ < control_.size() ? control_[next_control_].time : kNever;
    return clock < control ? clock : control;
  }

  void fire(Time now) {
    while (next_control_ < control_.size() && control_[next_control_].time <= now) apply(control_[next_control_++], now);
    if (!running_) return;
    if (phase_ == 0 && data_time_ <= now) {
      drive_data();
      phase_ = 1;
    }
    if (phase_ == 1 && edge_time_ <= now) {
      pins.rxc = edge_ % 2 == 0;
      edge_++;
      schedule_edge();
    }
  }

  bool running() const { return running_; }
  bool link_up() const { return link_up_; }
  Time last_clock_change() const { return clock_change_; }
  uint64_t frames_sent() const { return frames_sent_; }
  uint64_t frames_dropped() const { return frames_dropped_; }

  Pins pins;

 private:
  void apply(const TraceEvent& event, Time now) {
    switch (event.kind) {
      case kLinkDown:
        link_up_ = false;
        pins.int_n = false;
        drop_active();
        break;
      case kLinkUp:
        link_up_ = true;
        pins.int_n = true;
        break;
      case kClockStop:
        running_ = false;
        pins.rxc = false;
        clock_change_ = now;
        drop_active();
        break;
      case kClockStart:
        restart_clock(now);
        clock_change_ = now;
        // Frames timed inside the stop were never on the wire.
        while (next_frame_ < frames_.size() && frames_[next_frame_].time < now) {
          next_frame_++;
          frames_dropped_++;
        }
        break;
      default:
        break;
    }
  }

  void drop_active() {
    if (active_) frames_dropped_++;
    active_ = false;
    pins.rx_ctl = false;
  }

  void restart_clock(Time now) {
    running_ = true;
    base_ = now + static_cast<Time>(half_);
    edge_ = 0;
    schedule_edge();
  }

  void schedule_edge() {
    double nominal = base_ + edge_ * half_;
    int64_t wobble = jitter_ ? static_cast<int64_t>(random_() % (2 * jitter_ + 1)) - static_cast<int64_t>(jitter_) : 0;
    edge_time_ = static_cast<Time>(std::llround(nominal) + wobble);
    data_time_ = static_cast<Time>(std::llround(nominal - half_ / 2));
    phase_ = 0;
  }

  // Byte of this clock period, low nibble before the rising edge and high
  // nibble before the falling one.
  void drive_data() {
    bool rising = edge_ % 2 == 0;
    if (rising) {
      Time rise = edge_time_;
      if (!active_ && next_frame_ < frames_.size() && frames_[next_frame_].time <= rise && idle_ >= 12) {
        active_ = true;
        index_ = 0;
        frames_sent_++;
      }
      if (active_) {
        const std::vector<uint8_t>& bytes = frames_[next_frame_].bytes;
        byte_ = bytes[index_++];
        valid_ = true;
        idle_ = 0;
        if (index_ >= bytes.size()) {
          active_ = false;
          next_frame_++;
        }
      } else {
        // In-band status between frames: link up, 1000 Mb/s, full duplex.
        byte_ = link_up_ ? 0xDD : 0x00;
        valid_ = false;
        idle_++;
      }
      pins.rxd = byte_ & 0xF;
      pins.rx_ctl = valid_;
    } else {
      pins.rxd = byte_ >> 4;
      pins.rx_ctl = valid_;
    }
  }

  double half_;
  Time jitter_;
  std::mt19937_64 random_;
  std::vector<TraceEvent> frames_, control_;
  size_t next_frame_ = 0, next_control_ = 0;
  bool running_ = false, link_up_ = true;
  Time base_ = 0, edge_time_ = 0, data_time_ = 0, clock_change_ = 0;
  uint64_t edge_ = 0;
  int phase_ = 0;
  bool active_ = false, valid_ = false;
  size_t index_ = 0;
  uint8_t byte_ = 0;
  uint64_t idle_ = 1000;
  uint64_t frames_sent_ = 0, frames_dropped_ = 0;
};

// SPI mode 0 master at up to 10 MHz.
class SpiMaster {
 public:
  struct Transfer {
    std::vector<uint8_t> out;
    std::vector<uint8_t> in;
    bool driven = true;  // MISO enabled at every sample of the data bytes
    int first_data_byte = 0;
    uint64_t tag = 0;
    Time started = 0, finished = 0;
  };

  explicit SpiMaster(Time half_period) : half_(half_period) {}

  void queue(const Transfer& transfer) { waiting_.push_back(transfer); }

  uint64_t read(unsigned address, uint64_t tag) {
    Transfer transfer;
    transfer.out = {0x03, static_cast<uint8_t>(address), 0, 0, 0, 0, 0};
    transfer.first_data_byte = 3;
    transfer.tag = tag;
    queue(transfer);
    return tag;
  }

  void write(unsigned address, uint32_t value, uint64_t tag) {
    Transfer transfer;
    transfer.out = {0x02, static_cast<uint8_t>(address), static_cast<uint8_t>(value >> 24),
                    static_cast<uint8_t>(value >> 16), static_cast<uint8_t>(value >> 8), static_cast<uint8_t>(value)};
    transfer.first_data_byte = 6;
    transfer.tag = tag;
    queue(transfer);
  }

  // Starts the next transfer now, for an access in the first cycle after a reset.
  void start_now(Time now) {
    if (!busy_ && !waiting_.empty()) next_ = now;
  }

  Time next() const { return busy_ || !waiting_.empty() ? next_ : kNever; }
  bool busy() const { return busy_ || !waiting_.empty(); }

  // Returns true when a transfer finished at this call.
  bool fire(Time now, bool miso, bool miso_enable) {
    if (now < next_) return false;
    if (!busy_) {
      if (waiting_.empty()) return false;
      if (miso_enable) idle_drive_errors_++;
      current_ = waiting_.front();
      waiting_.erase(waiting_.begin());
      current_.in.assign(current_.out.size(), 0);
      current_.started = now;
      busy_ = true;
      bit_ = 0;
      sck = false;
      cs_n = false;
      mosi = bit_out(0);
      next_ = now + half_;
      return false;
    }
    size_t bits = current_.out.size() * 8;
    if (bit_ < bits && !sck) {
      sck = true;
      size_t byte = bit_ / 8;
      current_.in[byte] = static_cast<uint8_t>(current_.in[byte] << 1 | (miso ? 1 : 0));
      if (static_cast<int>(byte) >= current_.first_data_byte && !miso_enable) current_.driven = false;
      next_ = now + half_;
      return false;
    }
    if (bit_ < bits && sck) {
      sck = false;
      bit_++;
      if (bit_ < bits) mosi = bit_out(bit_);
      next_ = now + half_;
      return false;
    }
    cs_n = true;
    mosi = false;
    busy_ = false;
    current_.finished = now;
    finished_.push_back(current_);
    next_ = now + 2 * half_;
    return true;
  }

  std::vector<Transfer> take_finished() {
    std::vector<Transfer> out;
    out.swap(finished_);
    return out;
  }

  uint64_t idle_drive_errors() const { return idle_drive_errors_; }

  bool sck = false, cs_n = true, mosi = false;

 private:
  bool bit_out(size_t bit) const { return current_.out[bit / 8] >> (7 - bit % 8) & 1; }

  Time half_;
  Time next_ = 0;
  bool busy_ = false;
  size_t bit_ = 0;
  Transfer current_;
  std::vector<Transfer> waiting_;
  std::vector<Transfer> finished_;
  uint64_t idle_drive_errors_ = 0;
};

inline uint32_t read_value(const SpiMaster::Transfer& transfer) {
  const std::vector<uint8_t>& in = transfer.in;
  return static_cast<uint32_t>(in[3]) << 24 | in[4] << 16 | in[5] << 8 | in[6];
}

}  // namespace bench
