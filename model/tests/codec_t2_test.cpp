#include <algorithm>
#include <cstdio>
#include <random>
#include <vector>

#include "codec/t1.h"
#include "codec/t2.h"
#include "codec_check.h"

using namespace j2k;

namespace {

std::vector<BandHeaders> random_bands(std::mt19937& rng) {
    std::vector<BandHeaders> bands;
    int count = rng() % 2 ? 1 : 3;
    int side = rng() % 2 ? 2 : 1;
    for (int b = 0; b < count; b++) {
        BandHeaders band;
        band.blocks_wide = band.blocks_high = side;
        band.mb = 12 + static_cast<int>(rng() % 3);
        int skew = rng() % 4;
        for (int k = 0; k < side * side; k++) {
            BlockHeader h;
            h.included = skew == 0 ? false : rng() % 4 != 0;
            if (h.included) {
                h.zero_planes = static_cast<int>(rng() % band.mb);
                int most = 1 + 3 * (band.mb - 1 - h.zero_planes);
                h.passes = 1 + static_cast<int>(rng() % most);
                for (int p = 0; p < h.passes; p++) {
                    uint32_t limit = skew == 1 ? 8 : skew == 2 ? 300 : 6000;
                    h.lengths.push_back(rng() % limit);
                }
            } else {
                h.zero_planes = band.mb;
            }
            band.blocks.push_back(h);
        }
        bands.push_back(band);
    }
    return bands;
}

bool same(const std::vector<BandHeaders>& a, const std::vector<BandHeaders>& b) {
    for (size_t i = 0; i < a.size(); i++)
        for (size_t k = 0; k < a[i].blocks.size(); k++) {
            const BlockHeader& x = a[i].blocks[k];
            const BlockHeader& y = b[i].blocks[k];
            if (x.included != y.included) return false;
            if (x.included && (x.zero_planes != y.zero_planes || x.passes != y.passes ||
                               x.lengths != y.lengths))
                return false;
        }
    return true;
}

}  // namespace

int main(int argc, char** argv) {
    long trials = argc > 1 ? std::atol(argv[1]) : 20000;
    codec_test::Tally tally;
    std::mt19937 rng(31);
    long mismatched = 0, wrong_end = 0, with_ff = 0, corrupt_runs = 0, corrupt_accepted = 0;
    for (long n = 0; n < trials; n++) {
        std::vector<BandHeaders> bands = random_bands(rng);
        std::vector<uint8_t> bytes;
        write_packet_header(&bytes, bands);
        for (size_t i = 0; i < bytes.size(); i++) with_ff += bytes[i] == 0xFF;
        size_t written = bytes.size();
        bytes.push_back(0xFF);   // EPH follows
        bytes.push_back(0x92);

        std::vector<BandHeaders> read = bands;
        size_t position = 0;
        HeaderError e = read_packet_header(bytes.data(), nullptr, bytes.size(), &position, &read);
        if (e != HeaderError::kNone || !same(bands, read)) mismatched++;
        if (position != written) wrong_end++;

        // A flipped bit ahead of the last byte (which may hold padding) must
        // never read back as the original header.
        if (written < 2) continue;
        std::vector<uint8_t> bad = bytes;
        bad[rng() % (written - 1)] ^= static_cast<uint8_t>(1u << (rng() % 8));
        position = 0;
        e = read_packet_header(bad.data(), nullptr, bad.size(), &position, &read);
        corrupt_runs++;
        if (e == HeaderError::kNone && same(bands, read) && position == written) corrupt_accepted++;
    }
    std::printf("packet headers %ld: mismatched %ld, wrong end %ld, 0xFF bytes written %ld; one bit "
                "flipped: %ld runs, %ld read back unchanged\n",
                trials, mismatched, wrong_end, with_ff, corrupt_runs, corrupt_accepted);
    tally.check(mismatched == 0, "packet header round trip");
    tally.check(wrong_end == 0, "header ends where the writer stopped");
    tally.check(with_ff > 0, "bit stuffing exercised");
    tally.check(corrupt_accepted == 0, "a flipped bit never reads back as the original");

    // HH with two guard bits: Mb 15, of which a block may code 14, never all 15
    long hh_mismatched = 0;
    for (long n = 0; n < trials / 10; n++) {
        BandHeaders hh;
        hh.mb = 15;
        hh.blocks_wide = hh.blocks_high = 2;
        for (int k = 0; k < 4; k++) {
            BlockHeader h;
            h.included = rng() % 4 != 0;
            h.zero_planes = h.included ? 1 + static_cast<int>(rng() % 14) : 15;
            if (h.included) {
                h.passes = 1 + static_cast<int>(rng() % (1 + 3 * (14 - h.zero_planes)));
                for (int p = 0; p < h.passes; p++) h.lengths.push_back(rng() % 3000);
            }
            hh.blocks.push_back(h);
        }
        std::vector<BandHeaders> one = {hh}, back = {hh};
        std::vector<uint8_t> header;
        write_packet_header(&header, one);
        header.push_back(0xFF);
        header.push_back(0x92);
        size_t at = 0;
        if (read_packet_header(header.data(), nullptr, header.size(), &at, &back) != HeaderError::kNone ||
            !same(one, back))
            hh_mismatched++;
    }
    std::printf("HH headers with Mb 15: %ld, mismatched %ld\n", trials / 10, hh_mismatched);
    tally.check(hh_mismatched == 0, "HH header round trip with Mb 15");

    for (int zero : {1, 0}) {
        BandHeaders hh;
        hh.mb = 15;
        BlockHeader h;
        h.included = true;
        h.zero_planes = zero;
        h.passes = 1;
        h.lengths = {5};
        hh.blocks.push_back(h);
        std::vector<BandHeaders> one = {hh};
        std::vector<uint8_t> header;
        write_packet_header(&header, one);
        header.push_back(0xFF);
        header.push_back(0x92);
        size_t at = 0;
        HeaderError e = read_packet_header(header.data(), nullptr, header.size(), &at, &one);
        std::printf("HH block with %d zero bit-planes: %s\n", zero,
                    e == HeaderError::kNone ? "accepted" : "refused");
        tally.check(zero == 1 ? e == HeaderError::kNone : e == HeaderError::kBadValue,
                    zero == 1 ? "HH block of 14 planes accepted" : "HH block of 15 planes refused");
    }

    // Erased byte inside the header
    std::vector<BandHeaders> bands = random_bands(rng);
    bands[0].blocks[0].included = true;
    bands[0].blocks[0].zero_planes = 1;
    bands[0].blocks[0].passes = 3;
    bands[0].blocks[0].lengths = {10, 20, 30};
    std::vector<uint8_t> bytes;
    write_packet_header(&bytes, bands);
    std::vector<uint8_t> erased(bytes.size(), 0);
    erased[0] = 1;
    size_t position = 0;
    tally.check(read_packet_header(bytes.data(), erased.data(), bytes.size(), &position, &bands) ==
                    HeaderError::kErased,
                "erased header byte reported");
    position = 0;
    tally.check(read_packet_header(bytes.data(), nullptr, 1, &position, &bands) == HeaderError::kEnd ||
                    bytes.size() == 1,
                "header past the end reported");
    return tally.finish();
}
