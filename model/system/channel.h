#pragma once

#include <cstdint>
#include <functional>
#include <vector>

#include "transport.h"

namespace transport {

constexpr int64_t byte_ns = 8;          // 1 Gb/s
constexpr int64_t gap_bytes = 12;       // least inter-frame gap
constexpr int64_t end_of_frame_repeat_ns = 1000000;

// HEAD TIMELINE
struct Send {
    int64_t time_ns = 0;
    Datagram datagram;
};

class Timeline {
public:
    // Spreads the datagrams evenly over the window (0 sends them back to back)
    // and sends the end-of-frame message right after the last one.
    void add_frame(const std::vector<Datagram>& datagrams, const Datagram& end_of_frame, int64_t start_ns,
                   int64_t window_ns, bool send_end_of_frame = true);

    // Repeats the last end-of-frame message every 1 ms up to the given time
    void idle_until(int64_t time_ns);

    // The head restarts, so no message of the old stream is repeated
    void forget_end_of_frame() { has_message_ = false; }

    const std::vector<Send>& sends() const { return sends_; }

private:
    std::vector<Send> sends_;
    Datagram message_;
    int64_t message_time_ = 0;
    bool has_message_ = false;
};

// LINK EVENTS
enum class EventKind : uint8_t {
    frame = 0,
    link_down = 1,
    link_up = 2,
    clock_stop = 3,
    clock_start = 4,
    soft_reset = 5,
    ring_flip = 6,      // control only: flip one ring bit in SRAM B, bytes give slot, word and lane
    decoder_hold = 7,   // control only: domain 1 holds every decoder, 0 lets them go
};

struct Event {
    EventKind kind = EventKind::frame;
    int64_t time_ns = 0;             // first preamble byte on the wire for a frame
    uint8_t domain = 0;              // soft reset: bit number of SOFT_RESET
    std::vector<uint8_t> bytes;      // frame: every byte driven, preamble to FCS
    bool cut = false;                // frame stopped before its FCS by the event after it
};

// What the channel does to one datagram on one link
enum class Action { pass, drop, corrupt_payload, corrupt_fcs };

struct Outage {
    int64_t start_ns = 0;
    int64_t end_ns = 0;       // INT64_MAX for an outage that never ends
    bool clock_stop = false;  // receive clock stops, else the PHY reports link down
    bool soft_reset = false;  // SOFT_RESET of the port, the wire carries on
};

struct Channel {
    int link = 0;
    int64_t skew_ns = 0;
    std::function<Action(const Send& send, size_t index)> action;
    std::vector<Outage> outages;  // in time order
    uint64_t seed = 1;            // picks the corrupted bit
};

// Puts the head sends on one link at 1 Gb/s, with skew, loss, corruption and
// outages. A frame on the wire when an outage starts is cut there.
std::vector<Event> transmit(const std::vector<Send>& sends, const Channel& channel);

// RECEIVE PORT
struct PortCounters {
    uint64_t frames = 0;
    uint64_t fcs_errors = 0;
    uint64_t filtered = 0;
    uint64_t crc_errors = 0;
    uint64_t truncated = 0;
    uint64_t overflow = 0;
    uint64_t link_drops = 0;     // kept through every port reset
    uint64_t dropped_in_reset = 0;
};

struct Arrival {
    int64_t time_ns = 0;  // datagram committed to the receive FIFO
    Datagram datagram;
};

struct Liveness {
    int64_t dead_from_ns = 0;  // not waited for by the merge from here
    int64_t live_from_ns = 0;  // out of reset again
};

struct PortResult {
    std::vector<Arrival> arrivals;
    std::vector<Liveness> outages;
    PortCounters counters;
    bool counters_exact = true;  // false once a port reset has cleared the counters
};

constexpr int64_t clock_stop_detect_ns = 2000;
constexpr int64_t steady_clock_ns = 100000;
// A soft reset of a port whose clock keeps running ends when the merge has
// drained the port, within 3 us, because the clock has already run steadily.
constexpr int64_t soft_reset_hold_ns = 3000;
constexpr int64_t commit_latency_ns = 200;

// Checks every frame as rx_port does and returns the committed datagrams.
PortResult receive(const std::vector<Event>& events, int link);

}  // namespace transport
