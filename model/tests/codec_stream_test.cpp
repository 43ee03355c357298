#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <stdexcept>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "codec/dwt.h"
#include "codec/t1.h"
#include "codec_check.h"
#include "codec_scene.h"
#include "j2k_codec.h"

using namespace j2k;

namespace {

constexpr size_t kPayload = 1448;

struct Coded {
    Image image;
    std::vector<uint8_t> stream;
    std::vector<size_t> sot;        // offset of each tile's SOT
    std::vector<std::array<size_t, 4>> sop;
};

Coded make_frame(int width, int height, uint32_t seed, double noise, double flat) {
    Coded c;
    c.image.width = width;
    c.image.height = height;
    c.image.pixels = codec_test::make_scene(width, height, seed, noise, flat);
    c.stream = encode_frame(c.image, Profile{}, 0);
    for (size_t i = 0; i + 4 <= c.stream.size(); i++) {
        uint32_t m = (c.stream[i] << 24) | (c.stream[i + 1] << 16) | (c.stream[i + 2] << 8) | c.stream[i + 3];
        if (m == 0xFF90000A) {
            c.sot.push_back(i);
            c.sop.push_back({0, 0, 0, 0});
        }
        if (m == 0xFF910004) c.sop.back()[c.stream[i + 5]] = i;
    }
    return c;
}

std::vector<Slot> slots_of(const Coded& c, uint16_t frame, uint32_t first_sequence) {
    std::vector<Slot> slots;
    for (size_t off = 0; off < c.stream.size(); off += kPayload) {
        Slot s;
        s.sequence = first_sequence + static_cast<uint32_t>(slots.size());
        s.first_of_frame = off == 0;
        s.last_of_frame = off + kPayload >= c.stream.size();
        s.frame_number = frame;
        s.byte_offset = static_cast<uint32_t>(off);
        int tile = 0;
        for (size_t t = 0; t < c.sot.size(); t++)
            if (c.sot[t] <= off) tile = static_cast<int>(t);
        s.tile_index = static_cast<uint8_t>(tile);
        size_t end = std::min(c.stream.size(), off + kPayload);
        s.bytes.assign(c.stream.begin() + off, c.stream.begin() + end);
        slots.push_back(s);
    }
    return slots;
}

struct Outcome {
    std::vector<TileResult> tiles;
    DecoderCounters counters;
};

Outcome run(const std::vector<Slot>& slots, bool end_token = true) {
    StreamDecoder decoder(Profile{});
    Outcome o;
    for (const Slot& s : slots) {
        decoder.push(s);
        TileResult t;
        while (decoder.pop(t)) o.tiles.push_back(t);
    }
    if (end_token) {
        Slot end;
        end.stream_end = true;
        decoder.push(end);
    }
    TileResult t;
    while (decoder.pop(t)) o.tiles.push_back(t);
    o.counters = decoder.counters();
    return o;
}

bool tile_matches(const Coded& c, const TileResult& t) {
    int tiles_wide = c.image.width / 256;
    int tx = (t.tile_index % tiles_wide) * 256, ty = (t.tile_index / tiles_wide) * 256;
    for (int y = 0; y < 256; y++)
        for (int x = 0; x < 256; x++)
            if (t.pixels[y * 256 + x] != c.image.pixels[(ty + y) * c.image.width + tx + x]) return false;
    return true;
}

// Every undamaged tile must equal the source; returns the damaged tiles.
std::vector<int> damaged(const Coded& c, const std::vector<TileResult>& tiles, uint16_t frame,
                         bool* clean_ok) {
    std::vector<int> out;
    for (const TileResult& t : tiles) {
        if (t.frame_number != frame) continue;
        if (t.damaged)
            out.push_back(t.tile_index);
        else if (!tile_matches(c, t))
            *clean_ok = false;
    }
    return out;
}

std::string list(const std::vector<int>& v) {
    std::string s;
    for (int x : v) s += (s.empty() ? "" : ",") + std::to_string(x);
    return s.empty() ? "none" : s;
}

size_t slot_of(size_t offset) { return offset / kPayload; }

}  // namespace

int main(int argc, char** argv) {
    int trials = argc > 1 ? std::atoi(argv[1]) : 40;
    codec_test::Tally tally;

    // WHOLE FRAMES
    struct Case {
        int w, h;
        uint32_t seed;
        double noise, flat;
    };
    const Case cases[] = {{512, 256, 1, 1.0, 0.0}, {768, 512, 2, 2.0, 0.0}, {768, 512, 3, 0.5, 0.6},
                          {1536, 1536, 4, 1.0, 0.0}, {256, 256, 5, 3.0, 0.0}};
    for (const Case& k : cases) {
        Coded c = make_frame(k.w, k.h, k.seed, k.noise, k.flat);
        Image out;
        DecodeReport report;
        bool ok = decode_codestream(c.stream, true, &out, &report);
        std::printf("frame %dx%d seed %u: %zu bytes (%.2f:1), direct decode %s, damaged %d\n", k.w,
                    k.h, k.seed, c.stream.size(), c.image.pixels.size() * 1.5 / c.stream.size(),
                    ok && out.pixels == c.image.pixels ? "lossless" : "WRONG", report.damaged_tiles);
        tally.check(ok && out.pixels == c.image.pixels && report.damaged_tiles == 0,
                    "direct decode lossless");
        tally.check(report.counters.rolled_back == 0, "no pass check fails on a valid frame");
        Outcome o = run(slots_of(c, 7, 100));
        bool clean = true;
        std::vector<int> bad = damaged(c, o.tiles, 7, &clean);
        tally.check(o.tiles.size() == static_cast<size_t>(k.w / 256 * k.h / 256) && bad.empty() && clean,
                    "stream decode lossless");
    }

    Coded c = make_frame(768, 512, 11, 1.0, 0.0);   // 6 tiles
    Coded next = make_frame(768, 512, 12, 1.0, 0.0);
    const int tiles = 6;
    auto expect = [&](const char* name, const Outcome& o, uint16_t frame, std::vector<int> want,
                      uint64_t resyncs, uint64_t header_errors) {
        bool clean = true;
        std::vector<int> got = damaged(c, o.tiles, frame, &clean);
        int count = 0;
        bool order = true;
        for (const TileResult& t : o.tiles)
            if (t.frame_number == frame) {
                order &= t.tile_index == count;
                count++;
            }
        bool ok = got == want && clean && count == tiles && order && o.counters.resyncs == resyncs &&
                  o.counters.header_errors == header_errors;
        std::printf("%-34s damaged %-8s (want %s), resyncs %llu (%llu), header errors %llu (%llu), "
                    "lost %llu, rolled back %llu%s\n",
                    name, list(got).c_str(), list(want).c_str(),
                    static_cast<unsigned long long>(o.counters.resyncs),
                    static_cast<unsigned long long>(resyncs),
                    static_cast<unsigned long long>(o.counters.header_errors),
                    static_cast<unsigned long long>(header_errors),
                    static_cast<unsigned long long>(o.counters.lost_blocks),
                    static_cast<unsigned long long>(o.counters.rolled_back), ok ? "" : "  <-- FAIL");
        tally.check(ok, name);
    };

    // LOSS JUST BEFORE A TILE BOUNDARY
    // Drop the slot ahead of the one holding tile 3's SOT, and make sure
    // that slot starts inside tile 2.
    {
        std::vector<Slot> s = slots_of(c, 1, 0);
        size_t k = slot_of(c.sot[3]);
        s[k - 1].lost = true;
        s[k - 1].bytes.clear();
        std::vector<int> want;
        for (int t = 0; t < tiles; t++)
            if (c.sot[t] < (k - 1) * kPayload + kPayload && (t + 1 == tiles || c.sot[t + 1] > (k - 1) * kPayload))
                want.push_back(t);
        expect("loss before a tile boundary", run(s), 1, want, 0, 0);
    }

    // LOSS OF A HEADER, THEN RESYNC ON SOT
    {
        std::vector<Slot> s = slots_of(c, 1, 0);
        size_t k = slot_of(c.sop[2][3]);
        s[k].lost = true;
        s[k].bytes.clear();
        std::vector<int> want;
        for (int t = 0; t < tiles; t++) {
            size_t begin = c.sot[t], end = t + 1 < tiles ? c.sot[t + 1] : c.stream.size();
            if (begin < (k + 1) * kPayload && end > k * kPayload) want.push_back(t);
        }
        expect("loss of a packet header", run(s), 1, want, 1, 0);
    }

    // LOSS JUST BEFORE A FRAME BOUNDARY
    {
        std::vector<Slot> a = slots_of(c, 1, 0);
        std::vector<Slot> b = slots_of(next, 2, static_cast<uint32_t>(a.size()));
        a.back().lost = true;
        a.back().bytes.clear();
        std::vector<Slot> s = a;
        s.insert(s.end(), b.begin(), b.end());
        Outcome o = run(s);
        std::vector<int> want;
        size_t lost_from = (a.size() - 1) * kPayload;
        for (int t = 0; t < tiles; t++) {
            size_t end = t + 1 < tiles ? c.sot[t + 1] : c.stream.size();
            if (end > lost_from) want.push_back(t);
        }
        expect("loss before a frame boundary", o, 1, want, 1, 0);
        bool clean = true;
        std::vector<int> got = damaged(next, o.tiles, 2, &clean);
        tally.check(got.empty() && clean, "next frame clean after loss at frame end");
    }

    // CORRUPT PACKET HEADER
    {
        std::vector<Slot> s = slots_of(c, 1, 0);
        size_t at = c.sop[4][2] + 6;
        s[slot_of(at)].bytes[at % kPayload] ^= 0xFF;
        s[slot_of(at + 1)].bytes[(at + 1) % kPayload] ^= 0x5A;
        expect("corrupt packet header", run(s), 1, {4}, 1, 1);
    }

    // FAILED EPH
    {
        std::vector<Slot> s = slots_of(c, 1, 0);
        size_t at = c.sop[1][1] + 6;
        while (!(c.stream[at] == 0xFF && c.stream[at + 1] == 0x92)) at++;
        s[slot_of(at + 1)].bytes[(at + 1) % kPayload] = 0x00;
        expect("failed EPH", run(s), 1, {1}, 1, 1);
    }

    // NSOP OUT OF ORDER
    {
        std::vector<Slot> s = slots_of(c, 1, 0);
        size_t at = c.sop[2][2] + 5;
        s[slot_of(at)].bytes[at % kPayload] = 3;
        expect("Nsop out of order", run(s), 1, {2}, 1, 1);
    }

    // SCAN REFUSES AN NSOP ALREADY ACCEPTED
    // EPH of packet 1 fails; the scan then meets packet 2 relabelled as
    // Nsop 0, which its tile has already accepted.
    {
        std::vector<Slot> s = slots_of(c, 1, 0);
        size_t at = c.sop[1][1] + 6;
        while (!(c.stream[at] == 0xFF && c.stream[at + 1] == 0x92)) at++;
        s[slot_of(at + 1)].bytes[(at + 1) % kPayload] = 0x00;
        size_t nsop = c.sop[1][2] + 5;
        s[slot_of(nsop)].bytes[nsop % kPayload] = 0;
        Outcome o = run(s);
        expect("scan refuses a repeated Nsop", o, 1, {1}, 1, 2);
        tally.check(o.counters.lost_blocks == 6, "packets 1 and 2 lost");
    }

    // CORRUPT SOT
    {
        std::vector<Slot> s = slots_of(c, 1, 0);
        size_t at = c.sot[3] + 5;
        s[slot_of(at)].bytes[at % kPayload] = 40;
        expect("corrupt SOT", run(s), 1, {2, 3}, 1, 2);
    }

    // WRONG BYTES WHERE EOC IS DUE
    // The frame ends two bytes later, but a marker fails at its first wrong
    // byte, so this is a header error of the open tile.
    {
        std::vector<Slot> s = slots_of(c, 1, 0);
        s.back().bytes[s.back().bytes.size() - 2] = 0x12;
        s.back().bytes[s.back().bytes.size() - 1] = 0x34;
        expect("wrong bytes where EOC is due", run(s), 1, {5}, 1, 1);
    }

    // PARITY ERASURE IN A BODY
    {
        std::vector<Slot> s = slots_of(c, 1, 0);
        size_t at = c.stream.size() - 40;
        Slot& slot = s[slot_of(at)];
        slot.erased.assign(slot.bytes.size(), 0);
        slot.erased[at % kPayload] = 1;
        Outcome o = run(s);
        expect("parity erasure in a body", o, 1, {5}, 0, 0);
        tally.check(o.counters.rolled_back == 1 && o.counters.lost_blocks == 0,
                    "erased body byte rolls one block back");
        tally.check(o.counters.parity_words == 1, "the block's decoder reads the word once");

        // A second failing lane in the same word is still one word read
        slot.erased[(at % kPayload) ^ 1] = 1;
        tally.check(run(s).counters.parity_words == 1, "two failing lanes of one word");
    }

    // MAIN HEADER LOST
    {
        std::vector<Slot> a = slots_of(c, 1, 0);
        std::vector<Slot> b = slots_of(c, 2, static_cast<uint32_t>(a.size()));
        b[0].lost = true;
        b[0].bytes.clear();
        std::vector<Slot> s = a;
        s.insert(s.end(), b.begin(), b.end());
        std::vector<int> want;
        for (int t = 0; t < tiles; t++)
            if (c.sot[t] < kPayload) want.push_back(t);
        expect("main header lost", run(s), 2, want, 1, 0);
    }

    // PARITY ERROR IN A MAIN HEADER
    // The header counts as lost and the scan starts after this frame's SOC.
    {
        std::vector<Slot> a = slots_of(c, 1, 0);
        std::vector<Slot> b = slots_of(c, 2, static_cast<uint32_t>(a.size()));
        b[0].erased.assign(b[0].bytes.size(), 0);
        b[0].erased[30] = 1;
        std::vector<Slot> s = a;
        s.insert(s.end(), b.begin(), b.end());
        Outcome o = run(s);
        expect("parity error in a main header", o, 2, {}, 1, 0);
        tally.check(o.counters.parity_words == 1, "the parser reads the main header word once");
    }

    // MAIN HEADER OUTSIDE THE PROFILE
    {
        std::vector<Slot> s = slots_of(c, 1, 0);
        std::vector<Slot> b = slots_of(c, 2, static_cast<uint32_t>(s.size()));
        b[0].bytes[0x39] = 0x34;   // code-block style
        s.insert(s.end(), b.begin(), b.end());
        expect("main header mismatch", run(s), 2, {0, 1, 2, 3, 4, 5}, 0, 1);
    }

    // FRAME NEVER SEEN BUT ENDED
    {
        std::vector<Slot> s = slots_of(c, 1, 0);
        Slot end;
        end.frame_end = true;
        end.frame_number = 2;
        s.push_back(end);
        Outcome o = run(s);
        int count = 0;
        for (const TileResult& t : o.tiles) count += t.frame_number == 2 && t.damaged;
        std::printf("frame ended unseen: %d damaged tiles of frame 2\n", count);
        tally.check(count == tiles, "unseen frame yields every tile, damaged");
    }
    // GUARD BITS
    // The bead tile takes LL3 past 4,095 (Mb with one guard bit) at three of
    // its eight shifts. With two guard bits every shift must code and decode
    // losslessly, and so must the sign pattern of one LL3 coefficient's
    // analysis response, the worst case for LL3.
    {
        int over_one = 0, lossless = 0;
        for (int shift = 0; shift < 8; shift++) {
            Image image;
            image.width = image.height = 256;
            image.pixels = codec_test::bead_tile(shift);
            std::vector<int32_t> tile(256 * 256);
            for (int i = 0; i < 256 * 256; i++) tile[i] = image.pixels[i] - 2048;
            dwt53_forward(tile.data(), 256, 256, 3);
            int32_t peak = 0;
            for (int y = 0; y < 32; y++)
                for (int x = 0; x < 32; x++) peak = std::max(peak, std::abs(tile[y * 256 + x]));
            over_one += peak > 4095;
            bool ok = false;
            try {
                Coded c;
                c.image = image;
                c.stream = encode_frame(image, Profile{}, 0);
                Image out;
                DecodeReport report;
                ok = decode_codestream(c.stream, true, &out, &report) && out.pixels == image.pixels &&
                     report.damaged_tiles == 0 && report.counters.rolled_back == 0;
            } catch (const std::overflow_error&) {
                ok = false;
            }
            lossless += ok;
            std::printf("bead shift %d: LL3 peak %d, %s\n", shift, peak, ok ? "lossless" : "NOT CODED");
        }
        tally.check(over_one == 3, "bead tile passes one guard bit at three shifts");
        tally.check(lossless == 8, "bead tile lossless at every shift");

        const int n = 64;
        std::vector<int32_t> work(n * n), pattern(n * n);
        for (int i = 0; i < n * n; i++) {
            std::fill(work.begin(), work.end(), 0);
            work[i] = 1 << 16;
            dwt53_forward(work.data(), n, n, 3);
            pattern[i] = work[4 * n + 4];
        }
        Image image;
        image.width = image.height = 256;
        image.pixels.assign(256 * 256, 2048);
        for (int y = 0; y < n; y++)
            for (int x = 0; x < n; x++) {
                int32_t v = pattern[y * n + x];
                image.pixels[y * 256 + x] = static_cast<uint16_t>(v > 0 ? 4095 : v < 0 ? 0 : 2048);
            }
        bool ok = false;
        try {
            std::vector<uint8_t> stream = encode_frame(image, Profile{}, 0);
            Image out;
            DecodeReport report;
            ok = decode_codestream(stream, true, &out, &report) && out.pixels == image.pixels &&
                 report.damaged_tiles == 0;
        } catch (const std::overflow_error&) {
            ok = false;
        }
        std::printf("worst-case LL3 pattern: %s\n", ok ? "lossless" : "NOT CODED");
        tally.check(ok, "worst-case LL3 pattern lossless");

        // A 15th HH plane is refused, because a block holds 14.
        std::vector<int32_t> block(32 * 32, 0);
        block[0] = 1 << 14;
        EncodedBlock e;
        bool refused = !t1_encode(block.data(), 32, 32, 32, Band::HH, 15, &e);
        block[0] = (1 << 14) - 1;
        bool fits = t1_encode(block.data(), 32, 32, 32, Band::HH, 15, &e) && e.zero_planes == 1;
        tally.check(refused && fits, "encoder codes 14 HH planes and refuses a 15th");
    }

    // RANDOM LOSS AND PARITY ERRORS
    // With erasures only, every tile that leaves unflagged must equal its
    // source exactly, and every frame must yield all its tiles in order.
    {
        std::mt19937 rng(99);
        std::vector<Coded> frames = {c, next, make_frame(768, 512, 13, 2.0, 0.0),
                                     make_frame(768, 512, 14, 0.5, 0.6)};
        long streams = 0, bad_order = 0, unflagged_wrong = 0, damaged_tiles = 0, clean_tiles = 0;
        for (int trial = 0; trial < trials; trial++) {
            std::vector<Slot> stream;
            std::vector<int> which;
            std::vector<bool> header_lost;
            uint32_t sequence = 0;
            for (int f = 0; f < 4; f++) {
                int k = static_cast<int>(rng() % frames.size());
                which.push_back(k);
                std::vector<Slot> s = slots_of(frames[k], static_cast<uint16_t>(10 + f), sequence);
                sequence += static_cast<uint32_t>(s.size());
                for (Slot& slot : s) {
                    uint32_t roll = rng() % 1000;
                    if (roll < 15) {
                        slot.lost = true;
                        slot.bytes.clear();
                    } else if (roll < 40) {
                        slot.erased.assign(slot.bytes.size(), 0);
                        int errors = 1 + rng() % 3;
                        for (int e = 0; e < errors; e++) {
                            size_t i = (rng() % slot.bytes.size()) & ~size_t(3);
                            for (size_t j = i; j < std::min(i + 4, slot.bytes.size()); j++) {
                                slot.erased[j] = 1;
                                slot.bytes[j] ^= static_cast<uint8_t>(rng());
                            }
                        }
                    }
                }
                bool lost = s[0].lost;
                for (size_t i = 0; i < s[0].erased.size() && i < 74; i++) lost |= s[0].erased[i] != 0;
                header_lost.push_back(lost);
                stream.insert(stream.end(), s.begin(), s.end());
            }
            Outcome o = run(stream);
            streams++;
            size_t at = 0;
            int grid = 36;   // before any valid main header
            for (int f = 0; f < 4; f++) {
                const Coded& src = frames[which[f]];
                if (!header_lost[f]) grid = src.image.width / 256 * (src.image.height / 256);
                int count = grid;
                for (int t = 0; t < count; t++, at++) {
                    if (at >= o.tiles.size() || o.tiles[at].frame_number != 10 + f ||
                        o.tiles[at].tile_index != t) {
                        bad_order++;
                        continue;
                    }
                    if (o.tiles[at].damaged) {
                        damaged_tiles++;
                    } else {
                        clean_tiles++;
                        if (!tile_matches(src, o.tiles[at])) unflagged_wrong++;
                    }
                }
            }
            if (at != o.tiles.size()) bad_order++;
        }
        std::printf("random erasures: %ld streams of 4 frames, %ld tiles damaged, %ld clean, %ld clean "
                    "but wrong, %ld order errors\n",
                    streams, damaged_tiles, clean_tiles, unflagged_wrong, bad_order);
        tally.check(bad_order == 0, "every frame yields its tiles in order");
        tally.check(unflagged_wrong == 0, "no unflagged tile differs under erasures");
        tally.check(damaged_tiles > 0 && clean_tiles > 0, "erasure trials exercise both outcomes");
    }
    // SILENT CORRUPTION
    // Flipped bits with no erasure flag, as source-side errors arrive. Only
    // the tile count and order are checked; unflagged differences are
    // counted as escapes.
    {
        std::mt19937 rng(7);
        long streams = 0, flips = 0, bad_order = 0, escapes = 0, damaged_tiles = 0;
        for (int trial = 0; trial < std::max(1, trials / 4); trial++) {
            std::vector<Slot> s = slots_of(c, 1, 0);
            int count = 1 + static_cast<int>(rng() % 6);
            bool header_hit = false;
            for (int k = 0; k < count; k++) {
                size_t n = rng() % s.size();
                size_t i = rng() % s[n].bytes.size();
                s[n].bytes[i] ^= static_cast<uint8_t>(1u << (rng() % 8));
                header_hit |= n == 0 && i < 74;
                flips++;
            }
            Outcome o = run(s);
            streams++;
            // a main header hit leaves the grid of the profile default
            size_t want = header_hit ? 36 : static_cast<size_t>(tiles);
            if (o.tiles.size() != want && o.tiles.size() != static_cast<size_t>(tiles)) bad_order++;
            for (size_t t = 0; t < o.tiles.size(); t++) {
                if (o.tiles[t].tile_index != static_cast<int>(t)) bad_order++;
                if (o.tiles[t].tile_index >= tiles) continue;
                if (o.tiles[t].damaged)
                    damaged_tiles++;
                else if (!tile_matches(c, o.tiles[t]))
                    escapes++;
            }
        }
        std::printf("silent corruption: %ld streams, %ld flipped bits, %ld tiles damaged, %ld unflagged "
                    "tiles differ from the source, %ld order errors\n",
                    streams, flips, damaged_tiles, escapes, bad_order);
        tally.check(bad_order == 0, "tiles in order under silent corruption");
    }
    return tally.finish();
}
