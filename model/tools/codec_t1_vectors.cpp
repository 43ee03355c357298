#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

#include "codec/dwt.h"
#include "codec/layout.h"
#include "codec/vectors.h"
#include "j2k_codec.h"
#include "codec_scene.h"

using namespace j2k;

namespace {

// Tiles that reach the top bit-planes: the marker bead at its eight shifts,
// then the sign pattern of one coefficient's analysis response for each of
// ten subbands, in a 64 x 64 corner of a mid-grey tile.
std::vector<uint16_t> extreme_tile(uint32_t index) {
    int kind = static_cast<int>(index % 18);
    if (kind < 8) return codec_test::bead_tile(kind);
    static const int probes[10][2] = {{4, 4},   {12, 4},  {4, 12},  {12, 12}, {24, 8},
                                      {8, 24},  {24, 24}, {48, 16}, {16, 48}, {48, 48}};
    const int n = 64;
    const int* probe = probes[kind - 8];
    std::vector<int32_t> work(n * n);
    std::vector<uint16_t> pixels(kTileSize * kTileSize, 2048);
    for (int i = 0; i < n * n; i++) {
        std::fill(work.begin(), work.end(), 0);
        work[i] = 1 << 16;
        dwt53_forward(work.data(), n, n, kLevels);
        int32_t v = work[probe[1] * n + probe[0]];
        pixels[(i / n) * kTileSize + i % n] = v > 0 ? 4095 : v < 0 ? 0 : 2048;
    }
    return pixels;
}

}  // namespace

int main(int argc, char** argv) {
    std::string out_path;
    int count = 1000;
    uint32_t seed = 1;
    bool errors = true;
    bool extreme = false;
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        if (a == "--out" && i + 1 < argc) out_path = argv[++i];
        else if (a == "--count" && i + 1 < argc) count = std::atoi(argv[++i]);
        else if (a == "--seed" && i + 1 < argc) seed = static_cast<uint32_t>(std::atoi(argv[++i]));
        else if (a == "--clean") errors = false;
        else if (a == "--extreme") extreme = true;
        else if (a == "--baseline-cycles") set_cycle_model(baseline_cycle_model());
        else {
            std::fprintf(stderr, "usage: codec_t1_vectors --out file [--count N] [--seed S] [--clean] "
                         "[--extreme] [--baseline-cycles]\n");
            return 2;
        }
    }
    if (out_path.empty() || count <= 0) {
        std::fprintf(stderr, "codec_t1_vectors: --out and a positive --count are needed\n");
        return 2;
    }
    std::FILE* out = std::fopen(out_path.c_str(), "w");
    if (!out) {
        std::fprintf(stderr, "codec_t1_vectors: cannot write %s\n", out_path.c_str());
        return 1;
    }

    std::mt19937 rng(seed);
    long by_status[7] = {0, 0, 0, 0, 0, 0, 0};
    long rolled = 0, bands[4] = {0, 0, 0, 0}, top = 0;
    int written = 0;
    for (uint32_t tile_seed = seed * 1000; written < count; tile_seed++) {
        double noise = 0.5 + (tile_seed % 5) * 0.5;
        double flat = tile_seed % 4 == 0 ? 0.6 : 0.0;
        std::vector<uint16_t> pixels =
            extreme ? extreme_tile(tile_seed - seed * 1000)
                    : codec_test::make_scene(kTileSize, kTileSize, tile_seed, noise, flat);
        std::vector<int32_t> tile(kTileSize * kTileSize);
        for (size_t i = 0; i < tile.size(); i++) tile[i] = pixels[i] - 2048;
        dwt53_forward(tile.data(), kTileSize, kTileSize, kLevels);
        for (const BlockPlace& p : tile_blocks()) {
            if (written >= count) break;
            int mb = 13 + gain_of(p.band);
            EncodedBlock e;
            if (!t1_encode(&tile[p.y0 * kTileSize + p.x0], p.width, p.height, kTileSize, p.band, mb, &e)) {
                std::fprintf(stderr, "codec_t1_vectors: coefficient overflow in seed %u\n", tile_seed);
                return 1;
            }
            BlockJob job;
            job.band = p.band;
            job.width = p.width;
            job.height = p.height;
            job.mb = mb;
            job.zero_planes = e.zero_planes;
            size_t offset = 0;
            for (uint32_t l : e.pass_lengths) {
                job.passes.push_back({e.bytes.data() + offset, l, false});
                offset += l;
            }

            // Every other case carries one injected error.
            std::vector<uint8_t> bytes = e.bytes;
            std::vector<uint8_t> parity(bytes.size(), 0);
            if (errors && written % 2 == 1 && e.passes > 0) {
                int pass = static_cast<int>(rng() % e.passes);
                int kind = static_cast<int>(rng() % 6);
                PassSegment& segment = job.passes[pass];
                size_t at = segment.data - e.bytes.data();
                if (kind == 0 || segment.length == 0) {
                    segment.erased = true;
                } else if (kind == 1) {
                    bytes[at + rng() % segment.length] ^= static_cast<uint8_t>(1u << (rng() % 8));
                } else if (kind == 2) {
                    bytes[at + rng() % segment.length] = static_cast<uint8_t>(rng());
                } else if (kind == 3) {
                    bytes[at + segment.length - 1] ^= static_cast<uint8_t>(1u << (rng() % 8));
                } else if (kind == 4) {
                    job.passes.resize(pass + 1);   // a record cut short is still valid
                } else {
                    size_t i = at + rng() % segment.length;   // ring bit flip caught by parity
                    bytes[i] ^= static_cast<uint8_t>(1u << (rng() % 8));
                    parity[i] = 1;
                }
                for (PassSegment& s : job.passes) {
                    size_t start = s.data - e.bytes.data();
                    s.data = bytes.data() + start;
                    s.parity = parity.data() + start;
                }
            }
            T1Case c = make_case(written, job);
            write_case(out, c);
            for (uint8_t s : c.status) by_status[s]++;
            rolled += c.rolled_back;
            top += e.passes > 0 && mb - 1 - e.zero_planes >= 12;
            bands[static_cast<int>(p.band)]++;
            written++;
        }
    }
    if (std::fclose(out) != 0) {
        std::fprintf(stderr, "codec_t1_vectors: write error on %s\n", out_path.c_str());
        return 1;
    }
    std::printf("%s: %d cases (LL %ld HL %ld LH %ld HH %ld), %ld from plane 12 or 13, %ld rolled "
                "back; pass status 0:%ld 1:%ld 2:%ld 3:%ld 4:%ld 5:%ld 6:%ld\n",
                out_path.c_str(), written, bands[0], bands[1], bands[2], bands[3], top, rolled,
                by_status[0], by_status[1], by_status[2], by_status[3], by_status[4], by_status[5],
                by_status[6]);
    return 0;
}
