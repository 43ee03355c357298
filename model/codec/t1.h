#pragma once

#include <cstdint>
#include <vector>

namespace j2k {

enum class Band : int { LL = 0, HL = 1, LH = 2, HH = 3 };

enum PassType : int { kSignificance = 0, kRefinement = 1, kCleanup = 2 };

enum PassStatus : int {
    kPassOk = 0,
    kPassMqTermination = 1,
    kPassRawPadding = 2,
    kPassSegmentationSymbol = 3,
    kPassErased = 4,
    kPassNotDecoded = 5,       // after the first failed pass
    kPassParity = 6            // decoded, but a byte failed ring parity
};

inline int gain_of(Band band) {
    return band == Band::LL ? 0 : band == Band::HH ? 2 : 1;
}
inline PassType pass_type(int pass) { return static_cast<PassType>((pass + 2) % 3); }
inline int pass_plane(int first_plane, int pass) { return first_plane - (pass + 2) / 3; }
inline bool pass_is_raw(int pass) { return pass >= 10 && pass_type(pass) != kCleanup; }

struct EncodedBlock {
    int zero_planes = 0;
    int passes = 0;
    std::vector<uint8_t> bytes;            // all passes back to back
    std::vector<uint32_t> pass_lengths;
};

// The decoder keeps 14 magnitude bits a sample and 40 pass lengths a block.
// With two guard bits only HH has a 15th plane, which no 12-bit image reaches.
constexpr int kMostPlanes = 14;

// Coefficients are signed integers, row-major with the given stride.
// Returns false when a magnitude needs more than mb or kMostPlanes bit-planes.
bool t1_encode(const int32_t* coefficients, int width, int height, int stride, Band band, int mb,
               EncodedBlock* out);

struct PassSegment {
    const uint8_t* data = nullptr;
    uint32_t length = 0;
    bool erased = false;               // record flag: not decoded
    const uint8_t* parity = nullptr;   // per byte, nonzero on a ring parity error
};

struct BlockJob {
    Band band = Band::LL;
    int width = 64;
    int height = 64;
    int mb = 12;
    int zero_planes = 0;
    std::vector<PassSegment> passes;
};

struct BlockResult {
    std::vector<int32_t> coefficients;     // row-major, width x height
    std::vector<uint8_t> pass_status;      // one per pass in the job
    int passes_kept = 0;
    bool rolled_back = false;
    uint64_t cycles = 0;
};

// Decodes until the first failed pass and rolls that pass back.
// pass_limit >= 0 stops after that many passes without any check and returns
// the bare decoded magnitudes, which with lowest_plane (per sample, the lowest
// plane whose bit was decoded, -1 if none) is the brute-force reference.
void t1_decode(const BlockJob& job, BlockResult* result, int pass_limit = -1,
               std::vector<int>* lowest_plane = nullptr);

}  // namespace j2k
