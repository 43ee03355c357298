#include <cstring>
#include <string>
#include <vector>

#include "system/channel.h"
#include "system/transport.h"
#include "system/vectors.h"
#include "system_check.h"

namespace {

using namespace transport;

// A codestream-like byte string with SOT and SOP markers at known places
std::vector<uint8_t> fake_codestream(size_t size, std::vector<uint32_t>& sot, std::vector<uint32_t>& sop) {
    std::vector<uint8_t> bytes(size);
    for (size_t i = 0; i < size; ++i) bytes[i] = uint8_t((i * 37 + 11) & 0x7F);
    bytes[0] = 0xFF;
    bytes[1] = 0x4F;
    const uint32_t tiles[3] = {200, 3000, 5000};
    for (int t = 0; t < 3; ++t) {
        const uint32_t at = tiles[t];
        const uint8_t marker[12] = {0xFF, 0x90, 0x00, 0x0A, 0x00, uint8_t(t), 0, 0, 0, 0, 0, 1};
        std::memcpy(&bytes[at], marker, sizeof marker);
        sot.push_back(at);
        for (int p = 0; p < 4; ++p) {
            const uint32_t packet = at + 14 + uint32_t(p) * 200;
            const uint8_t start[6] = {0xFF, 0x91, 0x00, 0x04, 0x00, uint8_t(p)};
            std::memcpy(&bytes[packet], start, sizeof start);
            sop.push_back(packet);
        }
    }
    return bytes;
}

}  // namespace

int main(int argc, char** argv) {
    Checks checks(argc, argv);
    const bool plant = checks.plant;

    // CRC
    const char* text = plant ? "123456788" : "123456789";
    checks.expect(crc32(reinterpret_cast<const uint8_t*>(text), 9) == 0xCBF43926u, "CRC-32 check value");

    // HEADER
    Header header;
    header.flags = flag_first;
    header.sequence = 0xFFFFFFFEu;
    header.stream = 9;
    header.tile = 35;
    header.frame = 65535;
    header.offset = 123456;
    header.marker = 77;
    header.length = 1448;
    header.crc = 0xDEADBEEF;
    uint8_t raw[header_bytes];
    write_header(header, raw);
    if (plant) raw[5] ^= 1;
    const Header back = read_header(raw);
    checks.expect(back.sequence == header.sequence && back.offset == header.offset && back.crc == header.crc &&
                      back.frame == header.frame && back.marker == header.marker && raw[0] == 0x4A && raw[1] == 0x32,
                  "header round trip, big-endian");

    // PACKETIZER
    std::vector<uint32_t> sot, sop;
    const std::vector<uint8_t> stream = fake_codestream(6000, sot, sop);
    Head head(3, plant ? 0u : 0xFFFFFFFFu);
    std::vector<uint8_t> clean = stream, sent = stream;
    if (plant) {
        clean[3000] = 0;
        sent[4000] ^= 0x10;
    }
    std::vector<Datagram> datagrams = head.packetize(clean, sent, 42);
    bool shape = datagrams.size() == 5 && head.next_sequence() == 4;
    for (size_t i = 0; i < datagrams.size(); ++i) {
        const Header& h = datagrams[i].header;
        const bool last = i + 1 == datagrams.size();
        shape = shape && h.sequence == uint32_t(0xFFFFFFFFu + i) && h.offset == i * 1448 && h.frame == 42 && h.stream == 3;
        shape = shape && h.length == (last ? 6000 - 4 * 1448 : 1448);
        shape = shape && ((h.flags & flag_first) != 0) == (i == 0) && ((h.flags & flag_last) != 0) == last;
    }
    checks.expect(shape, "datagram sizes, offsets, flags and wrapping sequence");

    // Datagram 1 covers bytes 1448 to 2895 and holds no marker, datagram 2 covers 2896 to
    // 4343 and holds the SOT of tile 1 at 3000
    bool markers = datagrams[0].header.marker == 200 && datagrams[0].header.tile == 0;
    markers = markers && datagrams[1].header.marker == 0xFFFF && datagrams[1].header.tile == 0;
    markers = markers && datagrams[2].header.marker == 3000 - 2896 && datagrams[2].header.tile == 0;
    markers = markers && datagrams[3].header.tile == 1 && datagrams[4].header.tile == 2;
    checks.expect(markers, "marker offset and tile of byte 0");

    // The CRC covers the bytes as sent, so source corruption passes it
    const Datagram& third = datagrams[2];
    const bool crc_of_sent = crc32(third.payload.data(), third.payload.size()) == third.header.crc;
    const bool clean_payload = std::equal(third.payload.begin(), third.payload.end(), stream.begin() + 2896);
    checks.expect(crc_of_sent && clean_payload, "payload and CRC as made at the source");

    // RECEIVE PORT
    Timeline timeline;
    Head paced(1, 100);
    std::vector<uint8_t> copy = stream;
    timeline.add_frame(paced.packetize(stream, copy, 7), paced.end_of_frame(7), 0, 1000000);
    timeline.idle_until(4500000);
    const std::vector<Send>& sends = timeline.sends();
    size_t messages = 0;
    for (const Send& send : sends) messages += send.datagram.end_of_frame();
    checks.expect(sends.size() == 5 + 4 && messages == 4 && sends[5].time_ns > sends[4].time_ns &&
                      sends[7].time_ns - sends[6].time_ns == (plant ? 1 : end_of_frame_repeat_ns),
                  "pacing and end-of-frame repeats every 1 ms");

    Channel channel;
    channel.link = 0;
    channel.action = [plant](const Send& send, size_t) {
        const uint32_t sequence = send.datagram.header.sequence;
        if (send.datagram.end_of_frame()) return Action::pass;
        if (sequence == 101) return Action::corrupt_payload;
        if (sequence == 102) return Action::corrupt_fcs;
        if (sequence == 103 && !plant) return Action::drop;
        return Action::pass;
    };
    const std::vector<Event> events = transmit(sends, channel);
    PortResult port = receive(events, 0);
    checks.expect(port.counters.crc_errors == 1 && port.counters.fcs_errors == 1 && port.arrivals.size() == 2 + 4,
                  "payload corruption caught by the CRC, FCS corruption by the FCS");

    bool spacing = true;
    for (size_t i = 1; i < events.size(); ++i) {
        const int64_t end = events[i - 1].time_ns + int64_t(events[i - 1].bytes.size()) * byte_ns;
        spacing = spacing && events[i].time_ns >= end + gap_bytes * byte_ns;
    }
    std::vector<Send> crowded = sends;
    if (plant) crowded[1].time_ns = crowded[0].time_ns + 100;
    const std::vector<Event> queued = transmit(crowded, Channel{});
    for (size_t i = 1; i < queued.size(); ++i)
        spacing = spacing && queued[i].time_ns >= queued[i - 1].time_ns + int64_t(queued[i - 1].bytes.size() + 12) * 8;
    checks.expect(spacing && (!plant || queued[1].time_ns == crowded[1].time_ns), "wire time and inter-frame gap");

    // A frame for port B is filtered at port A
    const PortResult crossed = receive(transmit(sends, [&] {
        Channel other;
        other.link = plant ? 0 : 1;
        return other;
    }()), 0);
    checks.expect(crossed.counters.filtered == 9 && crossed.arrivals.empty(), "other port's address filtered");

    // A link drop cuts the frame on the wire, which counts as truncated
    Channel dropping;
    dropping.outages.push_back({events[1].time_ns + (plant ? -4000 : 4000), events[1].time_ns + 5000000, false, false});
    const PortResult cut = receive(transmit(sends, dropping), 0);
    checks.expect(cut.counters.link_drops == 1 && cut.counters.frames == 0 && !cut.counters_exact &&
                      cut.outages.size() == 1 && transmit(sends, dropping)[1].cut,
                  "link drop in mid-datagram");

    // RX_LINK_DROPS goes on from the board reset: a link loss and a clock stop
    // count, and a soft reset between them neither counts nor clears them.
    Channel flapping;
    const int64_t base = events[1].time_ns;
    flapping.outages.push_back({base + 4000, base + 200000, false, false});
    flapping.outages.push_back({base + 500000, base + (plant ? 600000 : 500000), false, !plant});
    flapping.outages.push_back({base + 800000, base + 1200000, true, false});
    const PortResult flapped = receive(transmit(sends, flapping), 0);
    checks.expect(flapped.counters.link_drops == 2 && !flapped.counters_exact, "link drops through port resets");

    // Skew delays every frame on the link
    Channel late;
    late.skew_ns = 100000;
    const std::vector<Event> skewed = transmit(sends, late);
    checks.expect(skewed[0].time_ns == events[0].time_ns + (plant ? 1 : 100000), "skew between links");

    // VECTOR FILES
    const std::string path = "build/system/system_transport.trace";
    std::vector<Event> read_back;
    int link = -1;
    int64_t end = 0;
    bool round_trip = vectors::write_trace(path, 1, events, 77);
    if (plant) {
        std::FILE* file = std::fopen(path.c_str(), "r+b");
        if (file) {
            std::fseek(file, -3, SEEK_END);
            std::fputc(0, file);
            std::fputc(0, file);
            std::fclose(file);
            round_trip = vectors::read_trace(path, link, read_back, end) && read_back.back().bytes == events.back().bytes;
        }
    } else {
        round_trip = round_trip && vectors::read_trace(path, link, read_back, end);
        round_trip = round_trip && link == 1 && end == 77 && read_back.size() == events.size();
        for (size_t i = 0; round_trip && i < events.size(); ++i)
            round_trip = read_back[i].bytes == events[i].bytes && read_back[i].time_ns == events[i].time_ns;
    }
    checks.expect(round_trip, "trace file round trip");

    return checks.finish();
}
