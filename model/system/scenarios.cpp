#include "scenarios.h"

#include <algorithm>
#include <stdexcept>

namespace scenarios {

namespace {

using transport::frame_period_ns;

constexpr int64_t us = 1000;
constexpr int64_t ms = 1000000;

uint64_t mix(uint64_t value) {
    value += 0x9E3779B97F4A7C15ull;
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

double draw(uint64_t seed, uint32_t sequence, int link, int purpose) {
    const uint64_t value = mix(seed ^ mix(uint64_t(sequence) * 4 + uint64_t(purpose) + (uint64_t(link) << 40)));
    return double(value >> 11) * 0x1.0p-53;
}

// Receive FIFO words of one datagram: six header words and the payload in whole words
int fifo_cost(size_t payload) { return 6 + int((payload + 3) / 4); }

bool ahead_or_equal(uint32_t a, uint32_t b) { return int32_t(a - b) >= 0; }

void add_decoder_hold(Context& context, int64_t start, int64_t end) {
    context.config.decoder_stalls.push_back({start, end});
    transport::Event hold;
    hold.kind = transport::EventKind::decoder_hold;
    hold.domain = 1;
    hold.time_ns = start;
    context.control.push_back(hold);
    hold.domain = 0;
    hold.time_ns = end;
    context.control.push_back(hold);
}

void add_memory_reset(Context& context, int64_t time) {
    context.config.mem_reset_ns = time;
    transport::Event reset;
    reset.kind = transport::EventKind::soft_reset;
    reset.domain = 2;
    reset.time_ns = time;
    context.control.push_back(reset);
}

int short_burst_frames(const Context& context) {
    return context.profile.width * context.profile.height >= 1536 * 1536 ? 3 : 30;
}

j2k::Image flat_image(const Context& context, uint16_t level) {
    j2k::Image image;
    image.width = context.profile.width;
    image.height = context.profile.height;
    image.pixels.assign(size_t(image.width) * size_t(image.height), level);
    return image;
}

// Uniform 12-bit noise, which the coder cannot compress
j2k::Image random_image(const Context& context, int frame) {
    j2k::Image image;
    image.width = context.profile.width;
    image.height = context.profile.height;
    image.pixels.resize(size_t(image.width) * size_t(image.height));
    for (size_t i = 0; i < image.pixels.size(); ++i)
        image.pixels[i] = uint16_t(mix(context.seed * 977 + uint64_t(frame) * 0x100000000ull + i) & 0xFFF);
    return image;
}

std::vector<Scenario> make_catalogue() {
    std::vector<Scenario> list;

    list.push_back({"dr01_drop_fifo_empty",
                    "Link A goes down in the middle of a datagram of frame 1 while its receive FIFO is empty, and "
                    "comes back 300 us later. Link B carries every datagram, so no frame is degraded.",
                    "", 512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        const auto& layout = c.layout(1);
                        const int64_t start = c.wire_start(0, layout.first_sequence + layout.datagrams / 2) + 700 * 8;
                        c.channels[0].outages.push_back({start, start + 300 * us, false, false});
                        c.finish();
                    }});

    list.push_back({"dr02_loss_tile_edge",
                    "Both links lose the datagram just before the one that holds the SOT of tile 1 in frame 1. "
                    "The parser must place tile 1 by its own SOT, and tile 0 is flagged.",
                    "", 512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        const auto& layout = c.layout(1);
                        const uint32_t lost = c.sequence_of(1, layout.tile_start[1]) - 1;
                        c.impairments[0].drop.insert(lost);
                        c.impairments[1].drop.insert(lost);
                        c.finish();
                    }});

    list.push_back({"dr02_loss_frame_edge",
                    "Both links lose the last datagram of frame 1, just before the frame boundary. Frame 2 must "
                    "start cleanly from its own SOC.",
                    "", 512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        const uint32_t lost = c.last_sequence(1);
                        c.impairments[0].drop.insert(lost);
                        c.impairments[1].drop.insert(lost);
                        c.finish();
                    }});

    list.push_back({"dr03_slow_then_fast",
                    "Frame 1 arrives slowly and frame 2 right behind it at line rate, so frame 2 completes while "
                    "frame 1 is on the raster. Frame 2 must wait for vertical blanking.",
                    "", 512, 256, [](Context& c) {
                        c.begin();
                        c.paced(0, 0);
                        c.add(c.image(1), 1, 40 * ms, 20 * ms);
                        c.burst(2, 60 * ms + 500 * us);
                        c.paced(3, 100 * ms);
                        c.finish();
                    }});

    list.push_back({"dr03_tiles_missing",
                    "Both links lose every datagram that lies wholly inside tile 2 of frame 1. The tile is "
                    "zero-filled, flagged, and frame 2 is not affected.",
                    "", 768, 512, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        const auto& layout = c.layout(1);
                        const uint32_t first = c.sequence_of(1, layout.tile_start[2]) + 1;
                        const uint32_t last = c.sequence_of(1, layout.tile_start[3]);
                        for (uint32_t s = first; s != last; ++s) {
                            c.impairments[0].drop.insert(s);
                            c.impairments[1].drop.insert(s);
                        }
                        c.finish();
                    }});

    list.push_back({"dr04_corrupt_one_link",
                    "One datagram in five on link A has a payload bit flipped after its CRC was made. Port A "
                    "drops them on the CRC and link B fills every slot.",
                    "", 512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        c.impairments[0].payload_rate = 0.2;
                        c.finish();
                    }});

    list.push_back({"dr04_corrupt_both_links",
                    "The same two datagrams of frame 1 are corrupted on both links, so both are lost and the "
                    "tiles that hold them are flagged.",
                    "", 512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        const auto& layout = c.layout(1);
                        for (uint32_t s : {layout.first_sequence + 5, layout.first_sequence + 30}) {
                            c.impairments[0].corrupt_payload.insert(s);
                            c.impairments[1].corrupt_payload.insert(s);
                        }
                        c.finish();
                    }});

    list.push_back({"dr05_head_restart",
                    "The head restarts halfway through frame 2 with a new stream number and sequence 0, then "
                    "sends frames 0 to 2 of the new stream.",
                    "", 512, 256, [](Context& c) {
                        c.begin(0x21, 5000);
                        c.paced(0, 0);
                        c.paced(1, frame_period_ns);
                        const std::vector<uint8_t> probe = j2k::encode_frame(c.image(2), c.profile, 2);
                        const size_t half = (probe.size() / transport::payload_bytes) / 2;
                        c.builder->add_frame(c.image(2), 2, 2 * frame_period_ns, frame_period_ns / 2, {}, half);
                        c.builder->restart_head(0x22, 0);
                        for (int f = 0; f < 3; ++f)
                            c.add(c.image(3 + f), f, 2 * frame_period_ns + 20 * ms + f * frame_period_ns,
                                  frame_period_ns - 40 * us);
                        c.finish();
                    }});

    list.push_back({"dr05_sequence_wrap",
                    "The sequence number starts 60 below 2^32, so it wraps inside frame 1.", "", 512, 256,
                    [](Context& c) {
                        c.begin(0x21, 0xFFFFFFFFu - 59);
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        c.impairments[0].drop_rate = 0.1;
                        c.finish();
                    }});

    list.push_back({"dr21_lower_stream",
                    "Stream 100 sends two frames and goes silent. A spare head starts 2 ms later on stream 60, "
                    "which is older in serial arithmetic, on both links. Its first frame and end-of-frame messages "
                    "are dropped as late until stream 100 has been absent for 10 ms, the merge then switches to "
                    "stream 60, and frames 1 and 2 of it must come out exactly.",
                    "", 512, 256, [](Context& c) {
                        c.begin(100, 5000);
                        c.paced(0, 0);
                        c.paced(1, frame_period_ns);
                        c.builder->idle_until(2 * frame_period_ns);
                        const int64_t silent = c.builder->sends().back().time_ns;
                        c.builder->restart_head(60, 0);

                        // Frame 0 goes back to back, so that its end-of-frame message and the repeats that
                        // follow it each millisecond fall 0.5 ms off the end of the 10 ms absence.
                        const size_t bytes = j2k::encode_frame(c.image(2), c.profile, 0).size();
                        const int64_t count = int64_t((bytes + transport::payload_bytes - 1) / transport::payload_bytes);
                        const int64_t wire = int64_t(transport::payload_bytes + 90) * transport::byte_ns;
                        c.add(c.image(2), 0, silent + 2500 * us - count * wire, 0);
                        for (int f = 1; f < 3; ++f)
                            c.add(c.image(2 + f), f, silent + 15 * ms + (f - 1) * frame_period_ns,
                                  frame_period_ns - 40 * us);
                        c.finish();
                    }});

    list.push_back({"clean_paced",
                    "Clean stream at the nominal datagram spacing. Every tile must come out clean, which fails "
                    "if a code-block is decoded before its bytes are in the ring.",
                    "", 768, 512, [](Context& c) {
                        c.frames = 3;
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        c.finish();
                    }});

    list.push_back({"noisy_paced",
                    "Noisy scene, the reference scene with the least compression, at the nominal datagram "
                    "spacing. Every frame must come out bit-exact and none may be skipped.",
                    "", 768, 512, [](Context& c) {
                        c.scene.kind = scene::Kind::noisy;
                        c.frames = 3;
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        c.finish();
                    }});

    list.push_back({"collimated_paced",
                    "Collimated scene (about 4:1) at the nominal datagram spacing. Every frame must come out "
                    "bit-exact and none may be skipped.",
                    "", 768, 512, [](Context& c) {
                        c.scene.kind = scene::Kind::collimated;
                        c.frames = 3;
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        c.finish();
                    }});

    list.push_back({"dr07_dense_last_tile",
                    "Frame 0 ends in a dense tile and frame 1 begins with a flat one, sent back to back at line "
                    "rate. Frame 0 must not be shown before its last tile is written.",
                    "", 512, 256, [](Context& c) {
                        c.frames = 3;
                        c.begin();
                        scene::Settings noisy = c.scene;
                        noisy.kind = scene::Kind::noisy;
                        j2k::Image dense = c.image(0);
                        const j2k::Image noise = scene::render(noisy, 0);
                        const int width = dense.width;
                        for (int y = dense.height - 256; y < dense.height; ++y)
                            for (int x = width - 256; x < width; ++x)
                                dense.pixels[size_t(y) * width + x] = noise.pixels[size_t(y) * width + x];
                        j2k::Image flat = c.image(1);
                        for (int y = 0; y < 256; ++y)
                            for (int x = 0; x < 256; ++x) flat.pixels[size_t(y) * width + x] = 64;
                        c.add(dense, 0, 0, 0);
                        c.add(flat, 1, 1 * ms, 0);
                        c.paced(2, frame_period_ns);
                        c.finish();
                    }});

    list.push_back({"dr08_gaps_and_bursts",
                    "Frames at line rate with idle gaps of 18, 3 and 9 ms between them. No datagram may be "
                    "declared lost in this clean stream.",
                    "", 512, 256, [](Context& c) {
                        c.begin();
                        const int64_t starts[4] = {0, 19 * ms, 23 * ms, 33 * ms};
                        for (int f = 0; f < 4; ++f) c.burst(f, starts[f]);
                        c.finish();
                    }});

    for (int skew : {0, 12, 100}) {
        list.push_back({"dr09_skew_" + std::to_string(skew) + (skew ? "us" : ""),
                        "Link B runs " + std::to_string(skew) +
                            " us behind link A, and link A loses one datagram in ten. Late copies on B must "
                            "fill the gaps and never land behind the reader.",
                        "", 512, 256, [skew](Context& c) {
                            c.begin();
                            for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                            c.channels[1].skew_ns = skew * us;
                            c.impairments[0].drop_rate = 0.1;
                            c.finish();
                        }});
    }

    list.push_back({"dr10_collimated_stall",
                    "A collimated stream (about 4:1) with every decoder held for 70 ms during frame 1. The "
                    "frames that cannot start within 45 ms of their last datagram are skipped and reported.",
                    "The decoder stall is not a pin event. The bench must hold cb_dispatch through a hook between "
                    "the two decoder_hold events of control.trace.",
                    512, 256, [](Context& c) {
                        c.scene.kind = scene::Kind::collimated;
                        c.frames = 6;
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        const int64_t start = frame_period_ns + 10 * ms;
                        add_decoder_hold(c, start, start + 70 * ms);
                        c.finish();
                    }});

    list.push_back({"one_link_loss",
                    "Link A loses 5% of its datagrams and has FCS errors on 3%. Link B is clean, so no frame "
                    "may be degraded.",
                    "", 512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        c.impairments[0].drop_rate = 0.05;
                        c.impairments[0].fcs_rate = 0.03;
                        c.finish();
                    }});

    list.push_back({"last_datagram_lost_pause",
                    "Link B is down throughout, link A loses the last datagram of frame 1, and the head pauses "
                    "60 ms before frame 2 while it repeats the end-of-frame message. Frame 1 must come out "
                    "flagged within 45 ms of that message.",
                    "", 512, 256, [](Context& c) {
                        c.begin();
                        c.paced(0, 0);
                        c.paced(1, frame_period_ns);
                        c.paced(2, 2 * frame_period_ns + 60 * ms);
                        c.paced(3, 3 * frame_period_ns + 60 * ms);
                        c.impairments[0].drop.insert(c.last_sequence(1));
                        c.channels[1].outages.push_back({0, INT64_MAX, false, false});
                        c.finish();
                    }});

    list.push_back({"burst_ring_full",
                    "After a 10 ms gap the head sends three frames back to back at line rate. At 1536 x 1536 "
                    "the ring fills, the buffered frames finish and only what does not fit is lost. Three short "
                    "frames fit in the ring, so at 512 x 256 the case only checks that nothing is lost.",
                    "Which frames are skipped depends on decoder and raster timing, so the bench compares each "
                    "frame that comes out with the expected frame of the same number.",
                    512, 256, [](Context& c) {
                        c.frames = 3;
                        c.begin();
                        int64_t start = 10 * ms;
                        for (int f = 0; f < c.frames; ++f) {
                            c.burst(f, start);
                            start = c.last_send_ns + 2 * 1538 * 8;
                        }
                        c.finish(60 * ms);
                    }});
    list.back().by_number = true;

    list.push_back({"dr01_drop_fifo_busy",
                    "Thirty short frames (or three full ones) back to back at line rate fill the ring, and link A "
                    "goes down in mid-datagram while its receive FIFO holds at least three datagrams.",
                    "",
                    512, 256, [](Context& c) {
                        c.frames = short_burst_frames(c);
                        c.begin();
                        int64_t start = 10 * ms;
                        for (int f = 0; f < c.frames; ++f) {
                            c.burst(f, start);
                            start = c.last_send_ns + 2 * 1538 * 8;
                        }
                        c.finish(60 * ms);
                    }});
    list.back().by_number = true;
    list.back().refine = [](Context& c, const receiver::Result& first) {
        // The state up to the drop is that of the first run, because nothing before it changes
        for (const auto& [time, depth] : first.fifo_depth[0]) {
            if (depth < 3) continue;
            const int64_t start = c.data_frame_after(0, time) + 700 * 8;
            c.channels[0].outages.push_back({start, start + 300 * us, false, false});
            return;
        }
        throw std::runtime_error("receive FIFO A never held three datagrams");
    };

    list.push_back({"clock_stop_fifo_wrap",
                    "The receive clock of port A stops for 300 us while the merge reads a datagram whose bytes "
                    "wrap around the end of the receive FIFO.",
                    "The wrap point follows the receive FIFO format assumed in the system specification "
                    "(1,024 words, six header words and the payload in whole words per datagram).",
                    512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        const auto& layout = c.layout(1);
                        int64_t position = 0;
                        for (const auto& send : c.builder->sends()) {
                            const size_t payload = send.datagram.payload.size();
                            const int cost = fifo_cost(payload);
                            const bool wraps = position % c.config.fifo_words + cost > c.config.fifo_words;
                            position += cost;
                            if (!wraps || send.datagram.end_of_frame()) continue;
                            if (ahead_or_equal(send.datagram.header.sequence, layout.first_sequence)) {
                                const int64_t start = c.wire_start(0, send.datagram.header.sequence);
                                const int64_t commit = start + int64_t(payload + 90) * 8 + transport::commit_latency_ns;
                                c.channels[0].outages.push_back({commit + 1 * us, commit + 301 * us, true, false});
                                break;
                            }
                        }
                        c.finish();
                    }});

    list.push_back({"dr04_ring_parity",
                    "One ring byte of a packet body in frame 1 fails parity after the merge wrote it. The "
                    "decoder reads it as an erasure, so the code-block rolls back and the tile is flagged.",
                    "The bench flips the bit in its SRAM B model at the time of the ring_flip event in "
                    "control.trace.",
                    512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        const auto& layout = c.layout(1);
                        const uint32_t packet_start = layout.packet_end[2];
                        const uint32_t offset = packet_start + (layout.packet_end[3] - packet_start) / 3;
                        const uint32_t sequence = c.sequence_of(1, offset);
                        const int byte = int(offset % transport::payload_bytes);
                        c.config.parity_errors.push_back({sequence, byte});
                        transport::Event flip;
                        flip.kind = transport::EventKind::ring_flip;
                        flip.time_ns = c.wire_start(0, sequence) + 1538 * 8 + 20 * us;
                        const uint32_t slot = sequence % 1024, word = uint32_t(byte / 4), lane = 3 - uint32_t(byte % 4);
                        flip.bytes = {uint8_t(slot), uint8_t(slot >> 8), uint8_t(word), uint8_t(word >> 8), uint8_t(lane)};
                        c.control.push_back(flip);
                        c.finish();
                    }});

    list.push_back({"dr12_spi_stopped_port",
                    "The receive clock of port B stops 20 ms in and never returns, while the bench reads the "
                    "port B registers at 10 MHz. Video goes on from link A.",
                    "The register reads are the bench's own. Every port B register must read with STALE set.",
                    512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        c.channels[1].outages.push_back({20 * ms, INT64_MAX, true, false});
                        c.finish();
                    }});

    list.push_back({"dr12_spi_domain_reset",
                    "SOFT_RESET of port A 20 ms in, while the bench reads port A registers at 10 MHz during "
                    "the reset.",
                    "The register reads are the bench's own. Reads during the reset must have STALE set.",
                    512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        c.channels[0].outages.push_back({20 * ms, 20 * ms + transport::steady_clock_ns, false, true});
                        c.finish();
                    }});

    list.push_back({"skipped_frame_reuse",
                    "Twelve frames at line rate build a backlog, so a late one is skipped at the 45 ms limit. "
                    "The head then restarts in the middle of the next frame, whose missing tiles must come out "
                    "zero-filled and flagged, never with pixels of the skipped frame.",
                    "Which frames are skipped depends on decoder and raster timing, so the bench compares each "
                    "frame that comes out with the expected frame of the same number.",
                    768, 512, [](Context& c) {
                        c.frames = 12;
                        c.begin();
                        int64_t start = 0;
                        for (int f = 0; f < c.frames; ++f) {
                            c.burst(f, start);
                            start = c.last_send_ns + 2 * 1538 * 8;
                        }
                        const std::vector<uint8_t> probe = j2k::encode_frame(c.image(12), c.profile, 12);
                        const transport::Markers markers = transport::find_markers(probe);
                        const size_t keep = markers.sot.size() > 2 ? markers.sot[2] / transport::payload_bytes : 1;
                        c.builder->add_frame(c.image(12), 12, start, 0, {}, keep);
                        c.builder->restart_head(0x22, 0);
                        c.paced(0, start + 5 * ms);
                        c.finish(60 * ms);
                    }});
    list.back().by_number = true;

    for (int port = 0; port < 2; ++port) {
        list.push_back({port == 0 ? "reset_rx_a" : "reset_rx_b",
                        std::string("SOFT_RESET of port ") + (port == 0 ? "A" : "B") +
                            " in the middle of a datagram of frame 1. The port drops it, rejoins after 100 us, "
                            "and the other link covers the gap.",
                        "", 512, 256, [port](Context& c) {
                            c.begin();
                            for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                            const auto& layout = c.layout(1);
                            const int64_t start = c.wire_start(port, layout.first_sequence + 10) + 300 * 8;
                            c.channels[size_t(port)].outages.push_back(
                                {start, start + transport::steady_clock_ns, false, true});
                            c.finish();
                        }});
    }

    list.push_back({"reset_pix",
                    "SOFT_RESET of the pix_clk domain 100 lines into frame 1 on the raster. Frame 1 is cut "
                    "short without a trailer line and counted as sent, and the raster restarts in blanking.",
                    "", 512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        c.finish();
                    }});
    list.back().refine = [](Context& c, const receiver::Result& first) {
        if (first.frames.size() < 2) throw std::runtime_error("frame 1 never reached the raster");
        const int64_t time = first.frames[1].line0_ns + 100 * 20480 + 5000;
        c.config.raster_resets.push_back(time);
        transport::Event reset;
        reset.kind = transport::EventKind::soft_reset;
        reset.domain = 3;
        reset.time_ns = time;
        c.control.push_back(reset);
    };

    list.push_back({"reset_mem",
                    "SOFT_RESET of the mem_clk domain halfway through frame 1 on the links. Frame 0 on the "
                    "raster is cut if still there, frame 1 is lost, and the stream is found again from the "
                    "next end-of-frame message or first datagram.",
                    "", 512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        add_memory_reset(c, frame_period_ns + frame_period_ns / 2);
                        c.finish();
                    }});

    list.push_back({"dr05_mem_reset",
                    "SOFT_RESET of the mem_clk domain in mid-stream while link B runs 100 us behind and link A "
                    "loses one datagram in ten. Copies that B still delivers from before the reset must not "
                    "land in the new ring.",
                    "", 512, 256, [](Context& c) {
                        c.frames = 5;
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        c.channels[1].skew_ns = 100 * us;
                        c.impairments[0].drop_rate = 0.1;
                        const auto& layout = c.layout(2);
                        add_memory_reset(c, c.wire_start(0, layout.first_sequence + layout.datagrams / 3) + 4 * us);
                        c.finish();
                    }});

    list.push_back({"reset_tx",
                    "SOFT_RESET of the tx_clk domain during frame 1. Status replies stop and resume, and the "
                    "video output is that of a clean stream.",
                    "The status replies themselves are not in the expected output.",
                    512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.paced(f, f * frame_period_ns);
                        transport::Event reset;
                        reset.kind = transport::EventKind::soft_reset;
                        reset.domain = 4;
                        reset.time_ns = frame_period_ns + 10 * ms;
                        c.control.push_back(reset);
                        c.finish();
                    }});

    // MURPHI COUNTEREXAMPLES
    list.push_back({"murphi_c1_old_stream_after_sync",
                    "The head restarts right after a mem_clk reset. Link A carries the new stream from sequence 0 "
                    "at once, while link B, 100 us behind, still carries the end of the old stream. The old "
                    "stream must be dropped as older, so only new-stream frames come out.",
                    "", 512, 256, [](Context& c) {
                        c.begin(0x21, 7000);
                        c.paced(0, 0);
                        c.burst(1, frame_period_ns);
                        const int64_t restart = c.last_send_ns + 2 * 1538 * 8;
                        c.builder->restart_head(0x22, 0);
                        for (int f = 0; f < 3; ++f)
                            c.add(c.image(2 + f), f, restart + f * frame_period_ns, frame_period_ns - 40 * us);
                        c.channels[1].skew_ns = 100 * us;
                        add_memory_reset(c, restart - 2 * us);
                        c.finish();
                    }});

    list.push_back({"murphi_c2_held_slot_restart",
                    "Slot 0 is still held by the decoders for an old-stream datagram when the head restarts at "
                    "sequence 0, port A is down and link B is clean. New datagram 0 must wait at B's FIFO head "
                    "and reach the parser as data once the slot is released, never as a loss.",
                    "The decoder hold needs the bench hook on cb_dispatch (decoder_hold events).",
                    512, 256, [](Context& c) {
                        c.frames = 1;
                        c.begin(0x21, 1024 - 40);
                        c.burst(0, 0);
                        const int64_t restart = c.last_send_ns + 200 * us;
                        add_decoder_hold(c, 0, restart + 300 * us);
                        // The new stream starts slowly, so its datagrams fit in B's FIFO until slot 0 is free
                        c.builder->restart_head(0x22, 0);
                        for (int f = 0; f < 3; ++f)
                            c.add(c.image(1 + f), f, restart + f * 4 * frame_period_ns, 4 * frame_period_ns - 40 * us);
                        c.channels[0].outages.push_back({restart - 100 * us, restart + 3 * ms, false, false});
                        c.finish();
                    }});

    list.push_back({"murphi_c3_always_second_link",
                    "Link A runs 12 us behind link B for the whole run. The decoders hold the ring full, and B "
                    "loses the first datagram beyond it. A's copy waits at its FIFO head behind the held slot and "
                    "must be handed as data once the decoders let go.",
                    "The decoder hold needs the bench hook on cb_dispatch (decoder_hold events).",
                    512, 256, [](Context& c) {
                        c.frames = 16;
                        c.begin();
                        int64_t start = 1 * ms;
                        for (int f = 0; f < 12; ++f) {
                            c.burst(f, start);
                            start = c.last_send_ns + 2 * 1538 * 8;
                        }
                        for (int f = 12; f < c.frames; ++f) c.paced(f, start + (f - 12) * frame_period_ns);
                        c.channels[0].skew_ns = 12 * us;
                        const uint32_t beyond = c.layout(0).first_sequence + 1024;
                        c.impairments[1].drop.insert(beyond);
                        const int64_t waiting = c.wire_start(0, beyond) + 1538 * 8 + 100 * us;
                        add_decoder_hold(c, 1 * ms, waiting);
                        c.finish(60 * ms);
                    }});
    list.back().by_number = true;

    list.push_back({"murphi_c4_both_ports_reset_draining",
                    "The decoders hold the ring full until the first two datagrams beyond it wait in both "
                    "FIFOs. Both links then go down together for 40 ms, and the decoders are let go 1 ms later. "
                    "Every committed datagram must reach the parser, and the frames sent while both links were "
                    "down are lost.",
                    "The decoder hold needs the bench hook on cb_dispatch (decoder_hold events).",
                    512, 256, [](Context& c) {
                        c.frames = 20;
                        c.begin();
                        int64_t start = 1 * ms;
                        for (int f = 0; f < 13; ++f) {
                            c.burst(f, start);
                            start = c.last_send_ns + 2 * 1538 * 8;
                        }
                        const uint32_t beyond = c.layout(0).first_sequence + 1025;
                        const int64_t down = c.wire_start(1, beyond) + 1538 * 8 + 2 * us;
                        for (int f = 13; f < 16; ++f) c.add(c.image(f), f, start + (f - 13) * 10 * ms, 10 * ms - 50 * us);
                        add_decoder_hold(c, 1 * ms, down + 1 * ms);
                        c.channels[0].outages.push_back({down, down + 40 * ms, false, false});
                        c.channels[1].outages.push_back({down, down + 40 * ms, false, false});
                        for (int f = 16; f < c.frames; ++f) c.paced(f, down + 50 * ms + (f - 16) * frame_period_ns);
                        c.finish();
                    }});
    list.back().by_number = true;

    list.push_back({"murphi_c5_same_datagram_both_ports",
                    "Both links carry every datagram with no skew, so the two copies of a datagram reach the merge "
                    "within a few mem_clk cycles of each other as the receive clocks drift. Each datagram must be "
                    "written to the ring exactly once.",
                    "The bench must check the single SRAM B write burst per datagram itself, and sweep the phase "
                    "between the ports with its clock drift.",
                    512, 256, [](Context& c) {
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) c.burst(f, f * frame_period_ns);
                        c.finish();
                    }});

    // SHORT CASES FOR CI
    list.push_back({"short_corruption",
                    "Two frames at line rate. At the source, before the CRC is made, frame 0 has one bit flipped "
                    "in the body of tile 0's last packet and the SOP of tile 1's second packet broken, so both "
                    "pass the ports. The same datagram of frame 1 is corrupted on both links and lost. The flip "
                    "rolls its code-block back, the parser resumes at the next SOP, the lost datagram is an "
                    "erasure, and the tiles they touch are flagged.",
                    "", 512, 256, [](Context& c) {
                        c.frames = 2;
                        c.begin();
                        c.add(c.image(0), 0, 0, 0, [](std::vector<uint8_t>& codestream) {
                            const transport::Markers markers = transport::find_markers(codestream);
                            if (markers.sot.size() < 2 || markers.sop.size() < 6)
                                throw std::runtime_error("short_corruption: frame 0 has too few markers");
                            const uint32_t body_end = markers.sot[1];
                            uint32_t flip = markers.sop[3] + (body_end - markers.sop[3]) * 3 / 4;
                            while (flip + 1 < body_end &&
                                   (codestream[flip - 1] == 0xFF || (codestream[flip] ^ 0x04) == 0xFF))
                                ++flip;
                            codestream[flip] ^= 0x04;
                            codestream[markers.sop[5] + 1] = 0x00;
                        });
                        c.burst(1, c.last_send_ns + 2 * ms);
                        const uint32_t lost = c.layout(1).first_sequence + c.layout(1).datagrams / 2;
                        c.impairments[0].corrupt_payload.insert(lost);
                        c.impairments[1].corrupt_payload.insert(lost);
                        c.finish();
                    }});

    list.push_back({"short_reset_rx_a",
                    "Two frames at line rate. SOFT_RESET of port A in the middle of the last datagram of frame 0, "
                    "while its FIFO still holds the datagrams ahead of it. Link B covers the gap, and port A "
                    "rejoins before frame 1 and carries it with B.",
                    "", 512, 256, [](Context& c) {
                        c.frames = 2;
                        c.begin();
                        c.burst(0, 0);
                        const int64_t start = c.wire_start(0, c.last_sequence(0)) + 300 * 8;
                        c.channels[0].outages.push_back({start, start + transport::steady_clock_ns, false, true});
                        c.burst(1, c.last_send_ns + 2 * ms);
                        c.finish();
                    }});

    list.push_back({"reset_rx_a_in_burst",
                    "Two frames at line rate. SOFT_RESET of port A in the middle of datagram 10 of frame 0, with "
                    "about eight more datagrams of the burst due within the following 100 us. Link B covers "
                    "the gap, and port A rejoins for the rest of the burst.",
                    "", 512, 256, [](Context& c) {
                        c.frames = 2;
                        c.begin();
                        c.burst(0, 0);
                        const int64_t start = c.wire_start(0, c.layout(0).first_sequence + 10) + 300 * 8;
                        c.channels[0].outages.push_back({start, start + transport::steady_clock_ns, false, true});
                        c.burst(1, c.last_send_ns + 2 * ms);
                        c.finish();
                    }});

    list.push_back({"dr20_bead_tile",
                    "Four frames of a black image with a full-scale 11 x 11 marker bead in each tile, moved "
                    "diagonally by one pixel from tile to tile through all eight shifts. Three of them take LL3 "
                    "past 4,095, which only the two guard bits can code, and every frame must come out exactly.",
                    "", 512, 256, [](Context& c) {
                        c.frames = 4;
                        c.begin();
                        for (int f = 0; f < c.frames; ++f) {
                            j2k::Image image;
                            image.width = 512;
                            image.height = 256;
                            image.pixels.assign(size_t(512) * 256, 0);
                            for (int tile = 0; tile < 2; ++tile) {
                                const int shift = 2 * f + tile;
                                for (int y = 120 + shift; y < 131 + shift; ++y)
                                    for (int x = 120 + shift; x < 131 + shift; ++x)
                                        image.pixels[size_t(y) * 512 + tile * 256 + x] = 4095;
                            }
                            c.add(image, f, f * frame_period_ns, frame_period_ns - 2 * 1538 * transport::byte_ns);
                        }
                        c.finish();
                    }});

    // HEAD RESTARTS AND BURSTS
    list.push_back({"restart_twice_skewed",
                    "Frame 1 on both links, then two head restarts 300 us later: stream 0x22 sends a flat frame 10 "
                    "and its end-of-frame message on link B only, and stream 0x23 sends frame 20 on both links with "
                    "link A 60 us behind. Every datagram of frame 20 reaches both ports, so it must come out clean "
                    "with no datagram lost; port B may drop only datagrams that link A delivers.",
                    "", 256, 256, [](Context& c) {
                        c.frames = 1;
                        c.begin(0x21, 1000);
                        c.channels[0].skew_ns = 60 * us;
                        c.burst(1, 0);

                        const int64_t first_restart = c.last_send_ns + 300 * us;
                        c.builder->restart_head(0x22, 40000);
                        c.add(flat_image(c, 700), 10, first_restart, 0);
                        const int64_t second_restart = c.last_send_ns + 2 * 1538 * transport::byte_ns;
                        c.impairments[0].quiet.push_back({first_restart, second_restart});

                        c.builder->restart_head(0x23, 80000);
                        c.burst(20, second_restart);
                        c.finish();
                    }});

    list.push_back({"restart_during_decode",
                    "Four decoders. Frame 0 of stream 0x21 at line rate, then frame 1 cut after 20 datagrams "
                    "by a head restart. Stream 0x22 starts from a new sequence number with frames 5 and 6 while "
                    "the decoders still work on stream 0x21, link B 20 us behind. Frame 5 must come out clean, "
                    "with no datagram lost and no receive FIFO overflow.",
                    "Needs the four-decoder bench build (make bench-four).", 256, 256, [](Context& c) {
                        c.frames = 2;
                        c.config.decoders = 4;
                        c.begin(0x21, 3000);
                        c.channels[1].skew_ns = 20 * us;
                        c.burst(0, 0);
                        c.builder->add_frame(c.image(1), 1, c.last_send_ns + 100 * us, 0, {}, 20);

                        c.builder->restart_head(0x22, uint32_t(mix(c.seed) >> 40));
                        const int64_t restart = c.builder->sends().back().time_ns + 200 * us;
                        c.burst(5, restart);
                        c.burst(6, c.last_send_ns + 300 * us);
                        c.finish();
                    }});

    list.push_back({"four_decoder_frame",
                    "Four decoders. One clean frame of 19 code-blocks at line rate, so the dispatcher must hand "
                    "the fifth and later blocks to the four decoders that exist.",
                    "Needs the four-decoder bench build (make bench-four).", 256, 256, [](Context& c) {
                        c.frames = 1;
                        c.config.decoders = 4;
                        c.begin();
                        c.burst(0, 0);
                        c.finish();
                    }});

    list.push_back({"burst_both_links_skew",
                    "Six-tile frames 1 to 4 of random content, each at line rate on both links, 100 to 500 us "
                    "apart, with link B 80 us behind. Now and then a datagram has a bad FCS or is missing on one "
                    "link, and four datagrams of frames 1 to 3 are lost on both. Exactly those four are lost, no "
                    "receive FIFO overflows, and frame 4 comes out clean.",
                    "", 768, 512, [](Context& c) {
                        c.frames = 4;
                        c.begin(0x21, 2000);
                        c.channels[1].skew_ns = 80 * us;
                        int64_t start = 0;
                        const int64_t gaps[3] = {100 * us, 500 * us, 300 * us};
                        for (int f = 1; f <= 4; ++f) {
                            c.add(random_image(c, f), f, start, 0);
                            if (f < 4) start = c.last_send_ns + gaps[f - 1];
                        }

                        // One-sided faults on about one datagram in eight
                        const uint32_t first = c.layout(1).first_sequence;
                        const uint32_t end = c.last_sequence(4) + 1;
                        for (uint32_t s = first; s != end; ++s) {
                            const double roll = draw(c.seed, s, 0, 7);
                            const int link = draw(c.seed, s, 1, 7) < 0.5 ? 0 : 1;
                            if (roll < 0.07) c.impairments[size_t(link)].drop.insert(s);
                            else if (roll < 0.12) c.impairments[size_t(link)].corrupt_fcs.insert(s);
                        }

                        const uint32_t both[4] = {c.layout(1).first_sequence + 9, c.layout(2).first_sequence + 20,
                                                  c.layout(3).first_sequence + 7, c.layout(3).first_sequence + 40};
                        for (uint32_t s : both)
                            for (int link = 0; link < 2; ++link) {
                                c.impairments[size_t(link)].corrupt_fcs.erase(s);
                                c.impairments[size_t(link)].drop.insert(s);
                            }
                        c.finish();
                    }});

    list.push_back({"restart_one_link_latency",
                    "Frame 0 on both links, then a head restart. Stream 0x22 sends frame 1, a single datagram, "
                    "and its end-of-frame message on link A only, while link B stays up and silent until the "
                    "message repeat 1 ms later. The latency of frame 1 counts from the end of its datagram on "
                    "link A, not from the time the merge takes it.",
                    "", 256, 256, [](Context& c) {
                        c.frames = 1;
                        c.begin(0x21, 6000);
                        c.burst(0, 0);

                        const int64_t restart = c.last_send_ns + 300 * us;
                        c.builder->restart_head(0x22, 500);
                        c.add(flat_image(c, 900), 1, restart, 300 * us);
                        c.impairments[1].quiet.push_back({restart, restart + 500 * us});
                        c.finish();
                    }});

    return list;
}

}  // namespace

void Context::begin(uint8_t stream, uint32_t first_sequence) {
    builder = std::make_unique<transport::StreamBuilder>(profile, stream, first_sequence);
}

void Context::add(const j2k::Image& image, int frame, int64_t start_ns, int64_t window_ns,
                  const std::function<void(std::vector<uint8_t>&)>& corrupt) {
    builder->add_frame(image, uint16_t(frame), start_ns, window_ns, corrupt);

    // Back-to-back sends queue on the wire, so the last one leaves later
    const int64_t count = builder->layouts().back().datagrams;
    if (window_ns == 0) last_send_ns = start_ns + count * (transport::payload_bytes + 90) * transport::byte_ns;
    else last_send_ns = start_ns + window_ns * (count - 1) / count;
}

void Context::paced(int frame, int64_t start_ns) {
    add(image(frame), frame, start_ns, frame_period_ns - 2 * 1538 * transport::byte_ns);
}

void Context::burst(int frame, int64_t start_ns) { add(image(frame), frame, start_ns, 0); }

const receiver::FrameLayout& Context::layout(int frame) const {
    for (const auto& layout : builder->layouts())
        if (layout.frame == frame) return layout;
    throw std::runtime_error("no layout for frame " + std::to_string(frame));
}

uint32_t Context::last_sequence(int frame) const {
    const auto& found = layout(frame);
    return found.first_sequence + found.datagrams - 1;
}

uint32_t Context::sequence_of(int frame, uint32_t offset) const {
    return layout(frame).first_sequence + offset / transport::payload_bytes;
}

int64_t Context::wire_start(int link, uint32_t sequence) const {
    transport::Channel dry = channels[size_t(link)];
    dry.link = link;
    dry.action = {};
    dry.outages.clear();
    const auto events = transport::transmit(builder->sends(), dry);
    for (const auto& event : events) {
        if (event.kind != transport::EventKind::frame || event.bytes.size() < 58) continue;
        const transport::Header header = transport::read_header(event.bytes.data() + 50);
        if (!(header.flags & transport::flag_end_of_frame) && header.sequence == sequence) return event.time_ns;
    }
    throw std::runtime_error("sequence not on the wire");
}

int64_t Context::data_frame_after(int link, int64_t time_ns) const {
    transport::Channel dry = channels[size_t(link)];
    dry.link = link;
    dry.outages.clear();
    for (const auto& event : transport::transmit(builder->sends(), dry))
        if (event.kind == transport::EventKind::frame && event.time_ns > time_ns && event.bytes.size() > 1000)
            return event.time_ns;
    throw std::runtime_error("no datagram on the wire after that time");
}

void Context::finish(int64_t tail_ns) {
    int64_t last = 0;
    for (const auto& send : builder->sends()) last = std::max(last, send.time_ns);
    builder->idle_until(last + tail_ns);
    end_ns = last + tail_ns;
}

void apply_impairments(Context& context) {
    for (int link = 0; link < 2; ++link) {
        const Impairment impairment = context.impairments[size_t(link)];
        const uint64_t seed = context.seed;
        context.channels[size_t(link)].seed = seed + uint64_t(link);
        context.channels[size_t(link)].action = [impairment, seed, link](const transport::Send& send, size_t) {
            const transport::Header& header = send.datagram.header;
            const bool message = header.flags & transport::flag_end_of_frame;
            for (const auto& [start, end] : impairment.quiet)
                if (send.time_ns >= start && send.time_ns < end) return transport::Action::drop;
            if (!message) {
                if (impairment.drop.count(header.sequence)) return transport::Action::drop;
                if (impairment.corrupt_payload.count(header.sequence)) return transport::Action::corrupt_payload;
                if (impairment.corrupt_fcs.count(header.sequence)) return transport::Action::corrupt_fcs;
            }
            if (message && impairment.spare_messages) return transport::Action::pass;
            const uint32_t key = message ? header.sequence ^ 0x80000000u : header.sequence;
            if (draw(seed, key, link, 0) < impairment.drop_rate) return transport::Action::drop;
            if (draw(seed, key, link, 1) < impairment.fcs_rate) return transport::Action::corrupt_fcs;
            if (!message && draw(seed, key, link, 2) < impairment.payload_rate) return transport::Action::corrupt_payload;
            return transport::Action::pass;
        };
    }
}

const std::vector<Scenario>& catalogue() {
    static const std::vector<Scenario> list = make_catalogue();
    return list;
}

const Scenario* find(const std::string& name) {
    for (const Scenario& scenario : catalogue())
        if (scenario.name == name) return &scenario;
    return nullptr;
}

std::unique_ptr<Outcome> run(const Scenario& scenario, int width, int height, bool flush_at_end) {
    auto outcome = std::make_unique<Outcome>();
    Context& context = outcome->context;
    context.profile.width = width ? width : scenario.width;
    context.profile.height = height ? height : scenario.height;
    context.scene.width = context.profile.width;
    context.scene.height = context.profile.height;
    context.scene.seed = context.seed;
    for (int link = 0; link < 2; ++link) context.channels[size_t(link)].link = link;
    scenario.build(context);
    apply_impairments(context);

    auto simulate = [&] {
        outcome->links = transport::transmit_both(context.builder->sends(), context.channels);
        outcome->result = receiver::run(context.config, outcome->links.ports, context.builder->layouts(),
                                        context.profile, flush_at_end);
    };
    simulate();

    if (scenario.refine) {
        scenario.refine(context, outcome->result);
        simulate();
    }

    for (const auto& events : outcome->links.events)
        for (const auto& event : events)
            if (event.kind == transport::EventKind::soft_reset) context.control.push_back(event);
    std::sort(context.control.begin(), context.control.end(),
              [](const transport::Event& a, const transport::Event& b) { return a.time_ns < b.time_ns; });
    return outcome;
}

}  // namespace scenarios
