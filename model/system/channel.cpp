#include "channel.h"

#include <algorithm>

namespace transport {

namespace {

constexpr size_t preamble_bytes = 8;
constexpr size_t payload_start = preamble_bytes + 14 + 20 + 8 + header_bytes;

uint64_t mix(uint64_t value) {
    value += 0x9E3779B97F4A7C15ull;
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

uint32_t get16(const uint8_t* in) { return (uint32_t(in[0]) << 8) | in[1]; }
uint32_t get32(const uint8_t* in) { return (get16(in) << 16) | get16(in + 2); }

}  // namespace

// HEAD TIMELINE
void Timeline::add_frame(const std::vector<Datagram>& datagrams, const Datagram& end_of_frame, int64_t start_ns,
                         int64_t window_ns, bool send_end_of_frame) {
    idle_until(start_ns);
    const int64_t count = int64_t(datagrams.size());
    int64_t time = start_ns;
    const int64_t wire = int64_t(payload_bytes + 90) * byte_ns;
    for (int64_t i = 0; i < count; ++i) {
        time = start_ns + (window_ns > 0 ? window_ns * i / count : wire * i);
        sends_.push_back({time, datagrams[size_t(i)]});
    }
    if (!send_end_of_frame) {
        has_message_ = false;
        return;
    }
    message_ = end_of_frame;
    message_time_ = time + wire;
    has_message_ = true;
    sends_.push_back({message_time_, message_});
}

void Timeline::idle_until(int64_t time_ns) {
    if (!has_message_) return;
    for (int64_t next = message_time_ + end_of_frame_repeat_ns; next < time_ns; next += end_of_frame_repeat_ns) {
        sends_.push_back({next, message_});
        message_time_ = next;
    }
}

// LINK
std::vector<Event> transmit(const std::vector<Send>& sends, const Channel& channel) {
    const LinkAddresses addresses = link_addresses(channel.link);
    std::vector<Event> frames;
    int64_t wire_free = INT64_MIN;
    uint64_t draw = channel.seed;

    auto outage_at = [&](int64_t time) -> const Outage* {
        for (const Outage& outage : channel.outages)
            if (!outage.soft_reset && time >= outage.start_ns && time < outage.end_ns) return &outage;
        return nullptr;
    };

    for (size_t i = 0; i < sends.size(); ++i) {
        const Send& send = sends[i];
        const Action action = channel.action ? channel.action(send, i) : Action::pass;
        std::vector<uint8_t> bytes =
            ethernet_frame(send.datagram, addresses, uint16_t(send.datagram.header.sequence));
        const int64_t start = std::max(send.time_ns + channel.skew_ns, wire_free);
        const int64_t end = start + int64_t(bytes.size()) * byte_ns;
        wire_free = end + gap_bytes * byte_ns;
        if (action == Action::drop || outage_at(start)) continue;

        if (action == Action::corrupt_payload && !send.datagram.payload.empty()) {
            draw = mix(draw);
            const size_t at = payload_start + draw % send.datagram.payload.size();
            bytes[at] ^= uint8_t(1u << ((draw >> 32) % 8));
            refresh_fcs(bytes);
        } else if (action == Action::corrupt_fcs) {
            draw = mix(draw);
            const size_t at = preamble_bytes + draw % (bytes.size() - preamble_bytes);
            bytes[at] ^= uint8_t(1u << ((draw >> 32) % 8));
        }

        Event event;
        event.kind = EventKind::frame;
        event.time_ns = start;
        for (const Outage& outage : channel.outages) {
            if (!outage.soft_reset && outage.start_ns > start && outage.start_ns < end) {
                bytes.resize(size_t((outage.start_ns - start) / byte_ns));
                event.cut = true;
                break;
            }
        }
        event.bytes = std::move(bytes);
        frames.push_back(std::move(event));
    }

    // Outage edges go in time order, after a frame they cut
    std::vector<Event> events;
    size_t next_frame = 0;
    for (const Outage& outage : channel.outages) {
        for (int edge = 0; edge < (outage.soft_reset ? 1 : 2); ++edge) {
            const int64_t time = edge == 0 ? outage.start_ns : outage.end_ns;
            if (time == INT64_MAX) break;
            while (next_frame < frames.size() && frames[next_frame].time_ns < time) events.push_back(frames[next_frame++]);
            Event event;
            event.time_ns = time;
            if (outage.soft_reset) {
                event.kind = EventKind::soft_reset;
                event.domain = uint8_t(channel.link);
            } else if (outage.clock_stop) event.kind = edge == 0 ? EventKind::clock_stop : EventKind::clock_start;
            else event.kind = edge == 0 ? EventKind::link_down : EventKind::link_up;
            events.push_back(event);
        }
    }
    while (next_frame < frames.size()) events.push_back(frames[next_frame++]);
    return events;
}

// RECEIVE PORT
PortResult receive(const std::vector<Event>& events, int link) {
    const LinkAddresses addresses = link_addresses(link);
    PortResult result;
    PortCounters& counters = result.counters;
    bool in_reset = false;
    int64_t live_from = 0;

    // A soft reset drops the frame in flight, which the trace still carries whole
    std::vector<int64_t> soft_resets;
    for (const Event& event : events)
        if (event.kind == EventKind::soft_reset && event.domain == link) soft_resets.push_back(event.time_ns);
    auto hit_by_reset = [&](const Event& frame) {
        const int64_t end = frame.time_ns + int64_t(frame.bytes.size()) * byte_ns + commit_latency_ns;
        for (int64_t time : soft_resets)
            if (time >= frame.time_ns && time < end) return true;
        return false;
    };

    for (const Event& event : events) {
        switch (event.kind) {
        case EventKind::link_down:
        case EventKind::clock_stop: {
            const int64_t dead = event.time_ns + (event.kind == EventKind::clock_stop ? clock_stop_detect_ns : 0);
            // RX_LINK_DROPS counts from the board reset. A clock stop always
            // counts, and a link loss only while the port is out of reset.
            const uint64_t drops = counters.link_drops +
                                   (event.kind == EventKind::clock_stop || (!in_reset && event.time_ns >= live_from));
            if (!in_reset) result.outages.push_back({dead, INT64_MAX});
            in_reset = true;
            counters = PortCounters{};
            counters.link_drops = drops;
            result.counters_exact = false;
            continue;
        }
        case EventKind::link_up:
        case EventKind::clock_start:
            live_from = event.time_ns + steady_clock_ns;
            if (in_reset && !result.outages.empty()) result.outages.back().live_from_ns = live_from;
            in_reset = false;
            continue;
        case EventKind::soft_reset: {
            if (event.domain != link) continue;
            result.outages.push_back({event.time_ns, event.time_ns + soft_reset_hold_ns});
            live_from = event.time_ns + soft_reset_hold_ns;
            const uint64_t drops = counters.link_drops;
            counters = PortCounters{};
            counters.link_drops = drops;
            result.counters_exact = false;
            continue;
        }
        case EventKind::ring_flip:
        case EventKind::decoder_hold:
            continue;
        case EventKind::frame:
            break;
        }

        if (in_reset || event.time_ns < live_from) {
            ++counters.dropped_in_reset;
            continue;
        }
        if (event.cut || hit_by_reset(event)) {
            ++counters.truncated;
            continue;
        }

        // Ethernet
        const std::vector<uint8_t>& bytes = event.bytes;
        const size_t size = bytes.size();
        bool preamble = size >= preamble_bytes + 64;
        for (size_t i = 0; preamble && i < 7; ++i) preamble = bytes[i] == 0x55;
        if (!preamble || bytes[7] != 0xD5) {
            ++counters.fcs_errors;
            continue;
        }
        const uint8_t* frame = bytes.data() + preamble_bytes;
        const size_t frame_size = size - preamble_bytes;
        const uint32_t fcs = crc32(frame, frame_size - 4);
        const uint32_t sent = uint32_t(frame[frame_size - 4]) | (uint32_t(frame[frame_size - 3]) << 8) |
                              (uint32_t(frame[frame_size - 2]) << 16) | (uint32_t(frame[frame_size - 1]) << 24);
        if (fcs != sent) {
            ++counters.fcs_errors;
            continue;
        }

        // Addresses and IPv4
        const uint8_t* ip = frame + 14;
        const uint8_t* udp = ip + 20;
        bool good = std::equal(addresses.receiver.mac, addresses.receiver.mac + 6, frame) && get16(frame + 12) == 0x0800;
        good = good && ip[0] == 0x45 && (get16(ip + 6) & 0x3FFF) == 0 && ip[9] == 17;
        uint32_t sum = 0;
        for (int i = 0; i < 20; i += 2) sum += get16(ip + i);
        while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
        good = good && sum == 0xFFFF && get16(ip + 2) == frame_size - 18;
        good = good && get32(ip + 16) == addresses.receiver.ip && get16(udp + 2) == addresses.receiver.port;
        good = good && get16(udp + 4) == frame_size - 38;
        if (!good) {
            ++counters.filtered;
            continue;
        }

        // Transport header and payload CRC
        const size_t payload_size = frame_size - 18 - 20 - 8 - header_bytes;
        const Header header = read_header(udp + 8);
        const uint8_t* payload = udp + 8 + header_bytes;
        const bool message = header.flags & flag_end_of_frame;
        good = header.magic == magic && header.version == 1 && (header.flags & ~7u) == 0;
        good = good && header.length == payload_size;
        if (message) good = good && header.length == 0 && header.crc == 0 && (header.flags & 3) == 0;
        else good = good && header.length >= 1 && header.length <= payload_bytes &&
                    (header.length == payload_bytes || (header.flags & flag_last));
        good = good && (message || crc32(payload, payload_size) == header.crc);
        if (!good) {
            ++counters.crc_errors;
            continue;
        }

        ++counters.frames;
        Arrival arrival;
        arrival.time_ns = event.time_ns + int64_t(size) * byte_ns + commit_latency_ns;
        arrival.datagram.header = header;
        arrival.datagram.payload.assign(payload, payload + payload_size);
        result.arrivals.push_back(std::move(arrival));
    }
    return result;
}

}  // namespace transport
