#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <vector>

#include "codec/dwt.h"
#include "codec/layout.h"
#include "codec/t1.h"
#include "codec_check.h"
#include "codec_scene.h"

using namespace j2k;

namespace {

struct Block {
    Band band;
    int width, height;
    std::vector<int32_t> values;
};

int mb_of(Band band) { return 13 + gain_of(band); }

BlockJob job_of(const Block& b, const EncodedBlock& e) {
    BlockJob job;
    job.band = b.band;
    job.width = b.width;
    job.height = b.height;
    job.mb = mb_of(b.band);
    job.zero_planes = e.zero_planes;
    size_t offset = 0;
    for (uint32_t length : e.pass_lengths) {
        PassSegment segment;
        segment.data = e.bytes.data() + offset;
        segment.length = length;
        job.passes.push_back(segment);
        offset += length;
    }
    return job;
}

std::vector<Block> scene_blocks(uint32_t seed, double noise) {
    std::vector<uint16_t> pixels = codec_test::make_scene(kTileSize, kTileSize, seed, noise,
                                                          seed % 3 == 0 ? 0.5 : 0.0);
    std::vector<int32_t> tile(kTileSize * kTileSize);
    for (size_t i = 0; i < tile.size(); i++) tile[i] = pixels[i] - 2048;
    dwt53_forward(tile.data(), kTileSize, kTileSize, kLevels);
    std::vector<Block> blocks;
    for (const BlockPlace& p : tile_blocks()) {
        Block b{p.band, p.width, p.height, {}};
        for (int y = 0; y < p.height; y++)
            for (int x = 0; x < p.width; x++)
                b.values.push_back(tile[(p.y0 + y) * kTileSize + p.x0 + x]);
        blocks.push_back(b);
    }
    return blocks;
}

Block random_block(std::mt19937& rng) {
    Block b;
    b.band = static_cast<Band>(rng() % 4);
    b.width = b.height = rng() % 2 ? 64 : 32;
    int planes = rng() % (std::min(mb_of(b.band), kMostPlanes) + 1);
    int density = rng() % 4;
    for (int i = 0; i < b.width * b.height; i++) {
        int32_t m = planes ? static_cast<int32_t>(rng() % (1u << planes)) : 0;
        if (density == 0 && rng() % 8) m = 0;
        if (density == 1) m >>= rng() % (planes + 1);
        b.values.push_back(rng() % 2 ? -m : m);
    }
    return b;
}

// Reference: decode only the first k passes, reconstruct from the lowest
// decoded plane of each sample.
std::vector<int32_t> reference(const BlockJob& job, int k) {
    BlockResult r;
    std::vector<int> lowest;
    t1_decode(job, &r, k, &lowest);
    for (size_t i = 0; i < r.coefficients.size(); i++) {
        int32_t v = r.coefficients[i];
        if (v == 0) continue;
        int32_t m = std::abs(v);
        if (lowest[i] > 0) m += 1 << (lowest[i] - 1);
        r.coefficients[i] = v < 0 ? -m : m;
    }
    return r.coefficients;
}

}  // namespace

int main(int argc, char** argv) {
    int tiles = argc > 1 ? std::atoi(argv[1]) : 40;
    codec_test::Tally tally;
    std::mt19937 rng(777);

    // ROUND TRIP
    long blocks = 0, segments = 0, bad_blocks = 0, failed_checks = 0;
    long band_count[4] = {0, 0, 0, 0};
    auto round_trip = [&](const Block& b) {
        EncodedBlock e;
        if (!t1_encode(b.values.data(), b.width, b.height, b.width, b.band, mb_of(b.band), &e)) {
            bad_blocks++;
            return;
        }
        BlockJob job = job_of(b, e);
        BlockResult r;
        t1_decode(job, &r);
        blocks++;
        band_count[static_cast<int>(b.band)]++;
        segments += e.passes;
        if (r.rolled_back) failed_checks++;
        if (r.coefficients != b.values) bad_blocks++;
    };
    for (int t = 0; t < tiles; t++)
        for (const Block& b : scene_blocks(1000 + t, 0.5 + (t % 4) * 0.5)) round_trip(b);
    long scene_blocks_done = blocks;
    for (int n = 0; n < tiles * 20; n++) round_trip(random_block(rng));
    std::printf("round trip: %ld blocks (%ld scene-like; LL %ld HL %ld LH %ld HH %ld), %ld passes, "
                "%ld mismatched, %ld with a failed check\n",
                blocks, scene_blocks_done, band_count[0], band_count[1], band_count[2],
                band_count[3], segments, bad_blocks, failed_checks);
    tally.check(bad_blocks == 0, "tier-1 round trip");
    tally.check(failed_checks == 0, "pass checks on valid blocks");
    for (int band = 0; band < 4; band++) tally.check(band_count[band] > 0, "every band type");

    // INJECTED ERRORS
    // Corrupt one pass, or flag it erased; the result must equal the
    // reference decode of the passes before the first failing one.
    long injected = 0, detected = 0, escaped = 0, wrong = 0, early = 0;
    // by the type of the damaged pass: MQ significance or refinement, cleanup, raw
    long kind_injected[3] = {0, 0, 0}, kind_escaped[3] = {0, 0, 0};
    for (int t = 0; t < tiles; t++) {
        for (const Block& b : scene_blocks(5000 + t, 1.0)) {
            EncodedBlock e;
            t1_encode(b.values.data(), b.width, b.height, b.width, b.band, mb_of(b.band), &e);
            if (e.passes == 0) continue;
            for (int trial = 0; trial < 4; trial++) {
                EncodedBlock bad = e;
                int pass = rng() % e.passes;
                BlockJob job = job_of(b, bad);
                int kind = rng() % 4;
                if (kind == 0 || job.passes[pass].length == 0) {
                    job.passes[pass].erased = true;
                } else {
                    size_t offset = job.passes[pass].data - bad.bytes.data();
                    size_t i = offset + rng() % job.passes[pass].length;
                    if (kind == 1)
                        bad.bytes[i] ^= static_cast<uint8_t>(1u << (rng() % 8));
                    else
                        bad.bytes[i] = static_cast<uint8_t>(rng());
                    if (bad.bytes[i] == e.bytes[i]) continue;
                }
                injected++;
                int group = pass_is_raw(pass) ? 2 : pass_type(pass) == kCleanup ? 1 : 0;
                bool erasure = job.passes[pass].erased;
                if (!erasure) kind_injected[group]++;
                BlockResult r;
                t1_decode(job, &r);
                if (!r.rolled_back) {
                    escaped++;
                    if (!erasure) kind_escaped[group]++;
                    continue;
                }
                detected++;
                if (r.passes_kept < pass) early++;
                if (r.coefficients != reference(job, r.passes_kept)) wrong++;
            }
        }
    }
    std::printf("injected %ld: detected %ld, escaped every check %ld (%.2f%%), rollback "
                "mismatches %ld, failures before the damaged pass %ld\n",
                injected, detected, escaped, 100.0 * escaped / injected, wrong, early);
    const char* names[3] = {"MQ significance/refinement", "cleanup", "raw"};
    for (int g = 0; g < 3; g++)
        std::printf("  byte errors in %s passes: %ld, escaped %ld (%.2f%%)\n", names[g],
                    kind_injected[g], kind_escaped[g],
                    kind_injected[g] ? 100.0 * kind_escaped[g] / kind_injected[g] : 0.0);
    tally.check(wrong == 0, "rollback matches the reference");
    tally.check(early == 0, "no pass fails ahead of the damage");
    tally.check(detected > 0, "injected errors detected");

    // RECONSTRUCTION OF TRUNCATED BLOCKS
    long truncated = 0, truncated_wrong = 0;
    for (const Block& b : scene_blocks(9000, 1.0)) {
        EncodedBlock e;
        t1_encode(b.values.data(), b.width, b.height, b.width, b.band, mb_of(b.band), &e);
        for (int k = 0; k < e.passes; k++) {
            BlockJob job = job_of(b, e);
            job.passes.resize(k);
            BlockResult r;
            t1_decode(job, &r);
            truncated++;
            if (r.coefficients != reference(job, k) || r.rolled_back) truncated_wrong++;
        }
    }
    std::printf("truncated decodes %ld, mismatches %ld\n", truncated, truncated_wrong);
    tally.check(truncated_wrong == 0, "midpoint reconstruction of truncated blocks");
    return tally.finish();
}
