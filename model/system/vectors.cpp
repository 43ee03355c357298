#include "vectors.h"

#include <cstdio>
#include <cstring>
#include <fstream>

namespace vectors {

namespace {

const char trace_magic[8] = {'J', '2', 'K', 'T', 'R', 'A', 'C', 'E'};
const char video_magic[8] = {'J', '2', 'K', 'V', 'I', 'D', 'E', 'O'};

class Writer {
public:
    explicit Writer(const std::string& path) : out_(path, std::ios::binary) {}
    bool good() const { return static_cast<bool>(out_); }
    void bytes(const void* data, size_t size) { out_.write(static_cast<const char*>(data), std::streamsize(size)); }
    void u8(uint8_t value) { bytes(&value, 1); }
    void u16(uint16_t value) { little(value, 2); }
    void u32(uint32_t value) { little(value, 4); }
    void u64(uint64_t value) { little(value, 8); }

private:
    void little(uint64_t value, int size) {
        uint8_t buffer[8];
        for (int i = 0; i < size; ++i) buffer[i] = uint8_t(value >> (8 * i));
        bytes(buffer, size_t(size));
    }
    std::ofstream out_;
};

class Reader {
public:
    explicit Reader(const std::string& path) : in_(path, std::ios::binary) {}
    bool good() const { return static_cast<bool>(in_); }
    bool bytes(void* data, size_t size) {
        in_.read(static_cast<char*>(data), std::streamsize(size));
        return in_.gcount() == std::streamsize(size);
    }
    uint64_t little(int size) {
        uint8_t buffer[8] = {};
        if (!bytes(buffer, size_t(size))) failed_ = true;
        uint64_t value = 0;
        for (int i = size - 1; i >= 0; --i) value = (value << 8) | buffer[i];
        return value;
    }
    bool failed() const { return failed_ || !in_; }
    bool at_end() { return in_.peek() == EOF; }

private:
    std::ifstream in_;
    bool failed_ = false;
};

}  // namespace

bool write_trace(const std::string& path, int link, const std::vector<transport::Event>& events, int64_t end_ns) {
    Writer out(path);
    if (!out.good()) return false;
    out.bytes(trace_magic, 8);
    out.u32(version);
    out.u32(uint32_t(link));
    out.u64(events.size());
    out.u64(uint64_t(end_ns));
    for (const transport::Event& event : events) {
        out.u8(uint8_t(event.kind));
        out.u8(event.domain);
        out.u16(event.cut ? 1 : 0);
        out.u32(uint32_t(event.bytes.size()));
        out.u64(uint64_t(event.time_ns));
        out.bytes(event.bytes.data(), event.bytes.size());
    }
    return out.good();
}

bool read_trace(const std::string& path, int& link, std::vector<transport::Event>& events, int64_t& end_ns) {
    Reader in(path);
    char magic[8];
    if (!in.good() || !in.bytes(magic, 8) || std::memcmp(magic, trace_magic, 8) != 0) return false;
    if (in.little(4) != version) return false;
    link = int(in.little(4));
    const uint64_t count = in.little(8);
    end_ns = int64_t(in.little(8));
    events.clear();
    for (uint64_t i = 0; i < count && !in.failed(); ++i) {
        transport::Event event;
        event.kind = transport::EventKind(in.little(1));
        event.domain = uint8_t(in.little(1));
        event.cut = in.little(2) & 1;
        event.bytes.resize(size_t(in.little(4)));
        event.time_ns = int64_t(in.little(8));
        if (!in.bytes(event.bytes.data(), event.bytes.size())) return false;
        events.push_back(std::move(event));
    }
    return !in.failed() && events.size() == count && in.at_end();
}

bool write_video(const std::string& path, const std::vector<receiver::FrameOut>& frames,
                 const std::vector<receiver::FrameOut>& optional, bool timing_free) {
    Writer out(path);
    if (!out.good()) return false;
    out.bytes(video_magic, 8);
    out.u32(version);
    out.u32(uint32_t(frames.size() + optional.size()));
    for (size_t f = 0; f < frames.size() + optional.size(); ++f) {
        const bool skipped = f >= frames.size();
        const receiver::FrameOut& frame = skipped ? optional[f - frames.size()] : frames[f];
        const bool exact_lost = frame.lost_datagrams_exact && !timing_free;
        out.u16(frame.frame);
        out.u16(uint16_t(frame.width));
        out.u16(uint16_t(frame.height));
        out.u16(uint16_t((exact_lost ? 1 : 0) | (frame.cut ? 2 : 0) | (skipped ? 4 : 0)));
        out.u32(timing_free ? latency_half_limit : uint32_t(frame.latency_ns / 10000));
        out.u32(timing_free ? latency_half_limit : latency_tolerance);
        for (uint16_t pixel : frame.pixels) out.u16(pixel);
        for (uint16_t word : frame.trailer) out.u16(word);
        for (size_t i = 0; i < frame.trailer.size(); ++i) {
            uint16_t mask = !(i >= 26 && i <= 30) && !frame.cut ? 0xFFF : 0;
            if ((i == 10 || i == 11) && !exact_lost) mask = 0;

            // Skip reports depend on timing
            if (timing_free && i == 8) mask &= 0xFFB;
            if (timing_free && i >= 16 && i <= 25) mask = 0;
            out.u16(mask);
        }
    }
    return out.good();
}

bool read_video(const std::string& path, std::vector<VideoFrame>& frames) {
    Reader in(path);
    char magic[8];
    if (!in.good() || !in.bytes(magic, 8) || std::memcmp(magic, video_magic, 8) != 0) return false;
    if (in.little(4) != version) return false;
    const uint32_t count = uint32_t(in.little(4));
    frames.clear();
    for (uint32_t i = 0; i < count && !in.failed(); ++i) {
        VideoFrame frame;
        frame.frame = uint16_t(in.little(2));
        frame.width = uint16_t(in.little(2));
        frame.height = uint16_t(in.little(2));
        frame.flags = uint16_t(in.little(2));
        frame.latency = uint32_t(in.little(4));
        frame.tolerance = uint32_t(in.little(4));
        frame.pixels.resize(size_t(frame.width) * frame.height);
        for (uint16_t& pixel : frame.pixels) pixel = uint16_t(in.little(2));
        frame.trailer.resize(frame.width);
        for (uint16_t& word : frame.trailer) word = uint16_t(in.little(2));
        frame.mask.resize(frame.width);
        for (uint16_t& word : frame.mask) word = uint16_t(in.little(2));
        frames.push_back(std::move(frame));
    }
    return !in.failed() && frames.size() == count && in.at_end();
}

bool write_counters(const std::string& path, const std::vector<Counter>& counters) {
    std::FILE* out = std::fopen(path.c_str(), "w");
    if (!out) return false;
    for (const Counter& counter : counters) {
        switch (counter.mode) {
        case Mode::exact:
            std::fprintf(out, "0x%02X %s exact %llu\n", counter.address, counter.name, (unsigned long long)counter.value);
            break;
        case Mode::minimum:
            std::fprintf(out, "0x%02X %s minimum %llu\n", counter.address, counter.name, (unsigned long long)counter.value);
            break;
        case Mode::sum:
            std::fprintf(out, "0x%02X %s sum 0x%02X %llu\n", counter.address, counter.name, counter.other,
                         (unsigned long long)counter.value);
            break;
        case Mode::near:
            std::fprintf(out, "0x%02X %s near %llu %u\n", counter.address, counter.name, (unsigned long long)counter.value,
                         counter.other);
            break;
        }
    }
    return std::fclose(out) == 0;
}

}  // namespace vectors
