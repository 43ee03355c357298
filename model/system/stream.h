#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <vector>

#include "../j2k_codec.h"
#include "channel.h"
#include "receiver.h"

namespace transport {

constexpr int64_t frame_period_ns = 33333333;

// Encodes frames, cuts them into datagrams and places them on the head's
// timeline, keeping what the receiver model needs to score and time them.
class StreamBuilder {
public:
    StreamBuilder(const j2k::Profile& profile, uint8_t stream, uint32_t first_sequence)
        : profile_(profile), head_(stream, first_sequence) {}

    // The corruption hook changes the codestream before the CRC is computed
    // A head that restarts in mid-frame sends only the first datagrams
    void add_frame(const j2k::Image& image, uint16_t frame, int64_t start_ns, int64_t window_ns,
                   const std::function<void(std::vector<uint8_t>&)>& corrupt = {}, size_t datagram_limit = SIZE_MAX);
    void restart_head(uint8_t stream, uint32_t first_sequence);
    void idle_until(int64_t time_ns) { timeline_.idle_until(time_ns); }

    const std::vector<Send>& sends() const { return timeline_.sends(); }
    const std::vector<receiver::FrameLayout>& layouts() const { return layouts_; }
    const j2k::Image* source(uint8_t stream, uint16_t frame) const;
    uint32_t next_sequence() const { return head_.next_sequence(); }
    uint64_t stream_bytes() const { return stream_bytes_; }
    const std::vector<j2k::EncodeStats>& encode_stats() const { return stats_; }

private:
    const j2k::Profile& profile_;
    Head head_;
    Timeline timeline_;
    std::vector<receiver::FrameLayout> layouts_;
    std::map<std::pair<uint8_t, uint16_t>, j2k::Image> sources_;
    std::vector<j2k::EncodeStats> stats_;
    uint64_t stream_bytes_ = 0;
};

receiver::FrameLayout frame_layout(const std::vector<uint8_t>& codestream, uint8_t stream, uint16_t frame,
                                   uint32_t first_sequence);

struct Links {
    std::array<std::vector<Event>, 2> events;
    std::array<PortResult, 2> ports;
};

Links transmit_both(const std::vector<Send>& sends, const std::array<Channel, 2>& channels);

}  // namespace transport
