#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "channel.h"
#include "receiver.h"

namespace vectors {

constexpr uint32_t version = 1;

// Trace of one link, or of the control events when link is 2
bool write_trace(const std::string& path, int link, const std::vector<transport::Event>& events, int64_t end_ns);
bool read_trace(const std::string& path, int& link, std::vector<transport::Event>& events, int64_t& end_ns);

// Tolerance of the latency field, 10 us units
constexpr uint32_t latency_tolerance = 50;

// Half the 45 ms limit, 10 us units. A latency of this within this is any
// latency inside the limit.
constexpr uint32_t latency_half_limit = 2250;

// With timing_free set, only what does not depend on timing is compared: the
// pixels, the frame number, the damage flags and the code-block counts. The
// latency may be anything within the limit. The optional frames are those the
// model skipped, written with flag bit 2, so the bench may see them or not.
bool write_video(const std::string& path, const std::vector<receiver::FrameOut>& frames,
                 const std::vector<receiver::FrameOut>& optional = {}, bool timing_free = false);

struct VideoFrame {
    uint16_t frame = 0;
    uint16_t width = 0;
    uint16_t height = 0;
    uint16_t flags = 0;
    uint32_t latency = 0;
    uint32_t tolerance = 0;
    std::vector<uint16_t> pixels;
    std::vector<uint16_t> trailer;
    std::vector<uint16_t> mask;
};

bool read_video(const std::string& path, std::vector<VideoFrame>& frames);

enum class Mode { exact, minimum, sum, near };

struct Counter {
    uint32_t address;
    const char* name;
    Mode mode;
    uint64_t value;
    uint32_t other = 0;  // second register of a sum, or the tolerance of near
};

bool write_counters(const std::string& path, const std::vector<Counter>& counters);

}  // namespace vectors
