#include <cstdio>
#include <string>

#include "system/scenarios.h"
#include "system/vectors.h"
#include "system_check.h"

namespace {

std::unique_ptr<scenarios::Outcome> play(const std::string& name) {
    const scenarios::Scenario* scenario = scenarios::find(name);
    if (!scenario) {
        std::printf("no scenario %s\n", name.c_str());
        return nullptr;
    }
    return scenarios::run(*scenario, 0, 0, false);
}

// Frames out that equal their own source exactly, and how many are flagged
struct Score {
    size_t exact = 0;
    size_t degraded = 0;
    size_t frames = 0;
};

Score score(const scenarios::Outcome& outcome, uint8_t stream, int shift = 0) {
    Score result;
    for (const auto& frame : outcome.result.frames) {
        ++result.frames;
        result.degraded += frame.damage != 0;
        const j2k::Image* source = outcome.context.builder->source(stream, uint16_t(frame.frame + shift));
        if (source && source->pixels == frame.pixels) ++result.exact;
    }
    return result;
}

bool trailer_crc_holds(std::vector<uint16_t> words, bool spoil) {
    if (spoil) words[3] ^= 1;
    uint8_t bytes[56];
    for (int i = 0; i < 28; ++i) {
        bytes[2 * i] = uint8_t(words[size_t(i)] >> 8);
        bytes[2 * i + 1] = uint8_t(words[size_t(i)]);
    }
    const uint32_t crc = transport::crc32(bytes, sizeof bytes);
    return words[0] == 0x00F && words[1] == 0xA5F && words[28] == (crc & 0xFFF) &&
           words[29] == ((crc >> 12) & 0xFFF) && words[30] == (crc >> 24) && words[31] == 0;
}

}  // namespace

int main(int argc, char** argv) {
    Checks checks(argc, argv);
    const bool plant = checks.plant;
    const uint8_t stream = 0x21;

    // CLEAN STREAM
    const auto clean = play("clean_paced");
    if (!clean) return 1;
    const Score clean_score = score(*clean, stream, plant ? 1 : 0);
    checks.expect(clean_score.frames == 3 && clean_score.exact == 3 && clean_score.degraded == 0,
                  "clean paced stream decodes to the source, every tile clean");
    bool trailers = !clean->result.frames.empty();
    for (const auto& frame : clean->result.frames) trailers = trailers && trailer_crc_holds(frame.trailer, plant);
    checks.expect(trailers, "trailer marker and CRC");
    int64_t latency = 0;
    for (const auto& frame : clean->result.frames) latency = std::max(latency, frame.latency_ns);
    checks.expect(latency > 0 && latency < (plant ? 100000 : 45000000), "latency within 45 ms");

    // LOSS ON ONE LINK
    const auto one_link = play(plant ? "dr04_corrupt_both_links" : "one_link_loss");
    const Score one_score = score(*one_link, stream);
    checks.expect(one_score.frames == 4 && one_score.exact == 4 && one_score.degraded == 0 &&
                      one_link->result.merge.lost == 0,
                  "loss on one link gives no degraded frame");

    // LOSS BEFORE A TILE EDGE
    const auto edge = play("dr02_loss_tile_edge");
    const auto& frames = edge->result.frames;
    const uint64_t expected_damage = plant ? 2 : 1;
    checks.expect(frames.size() == 4 && frames[1].damage == expected_damage && frames[0].damage == 0 &&
                      frames[2].damage == 0 && edge->result.merge.lost == 1 && score(*edge, stream).exact == 3,
                  "loss before a tile edge flags only the tile that held it");

    // HEAD RESTART AND WRAP
    const auto restart = play("dr05_head_restart");
    const Score restarted = score(*restart, 0x22);
    size_t new_stream_exact = 0;
    for (size_t i = 3; i < restart->result.frames.size(); ++i) {
        const auto& frame = restart->result.frames[i];
        const j2k::Image* source = restart->context.builder->source(0x22, frame.frame);
        const j2k::Image expected = restart->context.image(plant ? frame.frame : frame.frame + 3);
        new_stream_exact += source && source->pixels == frame.pixels && expected.pixels == frame.pixels;
    }
    checks.expect(restart->result.merge.restarts == 1 && restarted.frames == 6 && new_stream_exact == 3 &&
                      restart->result.frames[2].damage != 0,
                  "head restart: interrupted frame flagged, new stream decoded");
    const auto wrap = play("dr05_sequence_wrap");
    const Score wrap_score = score(*wrap, stream, plant ? 1 : 0);
    checks.expect(wrap_score.exact == 4 && wrap_score.degraded == 0, "sequence wrap at 2^32");

    // SWAP ONLY IN BLANKING
    const auto slow = play("dr03_slow_then_fast");
    const auto& shown = slow->result.frames;
    const int64_t line = 20480;
    const int64_t gap = (256 + 1 + 23 + (plant ? 1000 : 0)) * line;
    checks.expect(shown.size() == 4 && shown[2].line0_ns >= shown[1].line0_ns + gap &&
                      shown[2].complete_ns < shown[1].line0_ns + gap,
                  "fast frame waits for vertical blanking");

    // END-OF-FRAME MESSAGE COMPLETES A FRAME
    const auto pause = play("last_datagram_lost_pause");
    const auto& paused = pause->result.frames;
    checks.expect(paused.size() == 4 && paused[1].damage != 0 &&
                      paused[1].latency_ns < (plant ? 10000 : 45000000) && paused[1].line0_ns < paused[2].frame_time_ns,
                  "lost last datagram: frame completes on the end-of-frame message");

    // SKIP AT THE LATENCY LIMIT
    const auto stall = play("dr10_collimated_stall");
    bool reported = !stall->result.skipped.empty();
    size_t reports = 0;
    for (const auto& frame : stall->result.frames) {
        if (frame.skipped.empty()) continue;
        ++reports;
        reported = reported && (frame.trailer[8] & 4) && frame.trailer[16] == frame.skipped.size() &&
                   frame.trailer[18] == frame.skipped.front();
    }
    if (plant) reports = 0;
    checks.expect(reported && reports >= 1, "skipped frame counted and named in the next trailer");

    // RESETS
    const auto pix = play("reset_pix");
    size_t cut = 0, pix_exact = 0;
    for (const auto& frame : pix->result.frames) {
        cut += frame.cut;
        const j2k::Image* source = pix->context.builder->source(stream, uint16_t(frame.frame + (plant ? 1 : 0)));
        pix_exact += source && source->pixels == frame.pixels;
    }
    checks.expect(pix->result.frames.size() == 4 && cut == 1 && pix->result.frames[1].cut && pix_exact == 4,
                  "pix_clk reset cuts the frame on the raster only");
    const auto mem = play("reset_mem");
    bool after_reset = mem->result.counted_from_ns > 0 && !mem->result.frames.empty();
    for (const auto& frame : mem->result.frames) {
        const j2k::Image* source = mem->context.builder->source(stream, uint16_t(frame.frame + (plant ? 1 : 0)));
        after_reset = after_reset && frame.frame != 1 && source && source->pixels == frame.pixels;
    }
    checks.expect(after_reset, "mem_clk reset drops the frame in flight, later frames exact");

    // A new datagram that waits for a held slot is not lost
    const auto held = play("murphi_c2_held_slot_restart");
    const Score held_score = score(*held, 0x22);
    checks.expect(held->result.merge.lost == (plant ? 1u : 0u) && held->result.merge.restarts == 1 &&
                      held_score.exact == 3,
                  "datagram behind a held slot after a restart reaches the parser");

    // RING SLOTS GO BACK IN SEQUENCE ORDER
    // The ring fills, and tiles whose datagrams overflowed are done as soon as
    // the parser passes them. No release may free a slot of a tile that a
    // decoder still reads. Frame 0 is left out, because the new stream has one.
    const auto reuse = play("skipped_frame_reuse");
    const int64_t early = plant ? 2000000 : 0;
    size_t releases_checked = 0, held_freed = 0;
    for (const auto& release : reuse->result.ring_releases) {
        if (release.epoch != 0) continue;
        ++releases_checked;
        for (const auto& block : reuse->result.blocks) {
            if (block.frame == 0 || block.end_ns <= release.time_ns - early) continue;
            for (const auto& layout : reuse->context.builder->layouts()) {
                if (layout.stream != stream || layout.frame != block.frame) continue;
                const uint32_t first = layout.first_sequence +
                                       layout.tile_start[size_t(block.tile)] / transport::payload_bytes;
                held_freed += int32_t(release.below - first) > 0;
            }
        }
    }
    checks.expect(releases_checked > 0 && held_freed == 0 && reuse->result.merge.overflow[0] > 0,
                  "no ring release frees a slot that a decoder still reads");

    // The old stream drains only as fast as the parser gets tile buffers, so
    // the switch comes late and the new stream's datagrams overflow meanwhile
    checks.expect(reuse->result.parser_waits > (plant ? 1000000u : 0u), "the reader waits for a parser held by the dispatcher");

    // The restart locks behind the new stream's first datagrams, which overflowed
    checks.expect(reuse->result.merge.restarts == 1 && reuse->result.unsequenced + (plant ? 1 : 0) == 0,
                  "a frame begun before the stream switch is sequenced");

    // VIDEO FILE
    const std::string path = "build/system/system_receiver.video";
    std::vector<vectors::VideoFrame> video;
    bool round_trip = vectors::write_video(path, clean->result.frames) && vectors::read_video(path, video);
    round_trip = round_trip && video.size() == clean->result.frames.size();
    for (size_t i = 0; round_trip && i < video.size(); ++i) {
        const auto& frame = clean->result.frames[i];
        round_trip = video[i].pixels == frame.pixels && video[i].trailer == frame.trailer && video[i].mask[26] == 0 &&
                     video[i].mask[0] == 0xFFF && video[i].frame == frame.frame;
    }
    if (plant && !video.empty()) round_trip = round_trip && video[0].trailer[5] == 0x123;
    checks.expect(round_trip, "expected video file round trip");

    return checks.finish();
}
