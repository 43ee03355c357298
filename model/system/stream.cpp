#include "stream.h"

#include <algorithm>

namespace transport {

receiver::FrameLayout frame_layout(const std::vector<uint8_t>& codestream, uint8_t stream, uint16_t frame,
                                   uint32_t first_sequence) {
    receiver::FrameLayout layout;
    layout.stream = stream;
    layout.frame = frame;
    layout.first_sequence = first_sequence;
    layout.bytes = uint32_t(codestream.size());
    layout.datagrams = uint32_t((codestream.size() + payload_bytes - 1) / payload_bytes);

    // A packet body ends where the next SOP or SOT begins, the last one at EOC
    const Markers markers = find_markers(codestream);
    layout.tile_start = markers.sot;
    const uint32_t end_of_stream = uint32_t(codestream.size() >= 2 ? codestream.size() - 2 : 0);
    for (size_t t = 0; t < markers.sot.size(); ++t) {
        const uint32_t tile_end = t + 1 < markers.sot.size() ? markers.sot[t + 1] : end_of_stream;
        std::vector<uint32_t> starts;
        for (uint32_t sop : markers.sop)
            if (sop > markers.sot[t] && sop < tile_end) starts.push_back(sop);
        for (size_t p = 0; p < 4; ++p)
            layout.packet_end.push_back(p + 1 < starts.size() ? starts[p + 1] : tile_end);
    }
    return layout;
}

void StreamBuilder::add_frame(const j2k::Image& image, uint16_t frame, int64_t start_ns, int64_t window_ns,
                              const std::function<void(std::vector<uint8_t>&)>& corrupt, size_t datagram_limit) {
    j2k::EncodeStats stats;
    const std::vector<uint8_t> clean = j2k::encode_frame(image, profile_, frame, &stats);
    std::vector<uint8_t> sent = clean;
    if (corrupt) corrupt(sent);
    layouts_.push_back(frame_layout(clean, head_.stream(), frame, head_.next_sequence()));
    sources_[{head_.stream(), frame}] = image;
    stats_.push_back(stats);
    stream_bytes_ += clean.size();

    std::vector<Datagram> datagrams = head_.packetize(clean, sent, frame);
    if (datagrams.size() > datagram_limit) {
        datagrams.resize(datagram_limit);
        timeline_.add_frame(datagrams, head_.end_of_frame(frame), start_ns, window_ns, false);
        return;
    }
    timeline_.add_frame(datagrams, head_.end_of_frame(frame), start_ns, window_ns);
}

void StreamBuilder::restart_head(uint8_t stream, uint32_t first_sequence) {
    head_.restart(stream, first_sequence);
    timeline_.forget_end_of_frame();
}

const j2k::Image* StreamBuilder::source(uint8_t stream, uint16_t frame) const {
    const auto found = sources_.find({stream, frame});
    return found == sources_.end() ? nullptr : &found->second;
}

Links transmit_both(const std::vector<Send>& sends, const std::array<Channel, 2>& channels) {
    Links links;
    for (size_t p = 0; p < 2; ++p) {
        Channel channel = channels[p];
        channel.link = int(p);
        links.events[p] = transmit(sends, channel);
        links.ports[p] = receive(links.events[p], int(p));
    }
    return links;
}

}  // namespace transport
