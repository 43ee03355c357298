#pragma once

#include <array>

#include "codec/t1.h"

namespace j2k {

constexpr int kTileSize = 256;
constexpr int kLevels = 3;
constexpr int kBlocksPerTile = 19;
constexpr int kResolutions = 4;

struct BlockPlace {
    Band band;
    int resolution;
    int x0, y0;    // in the tile's Mallat layout
    int width, height;
};

inline const std::array<BlockPlace, kBlocksPerTile>& tile_blocks() {
    static const std::array<BlockPlace, kBlocksPerTile> blocks = [] {
        std::array<BlockPlace, kBlocksPerTile> b{};
        int n = 0;
        b[n++] = {Band::LL, 0, 0, 0, 32, 32};
        for (int r = 1; r < kResolutions; r++) {
            int half = kTileSize >> (kLevels - r + 1);   // 32, 64, 128
            int size = half < 64 ? half : 64;
            const Band bands[3] = {Band::HL, Band::LH, Band::HH};
            for (Band band : bands) {
                int bx = band == Band::LH ? 0 : half;
                int by = band == Band::HL ? 0 : half;
                for (int y = 0; y < half; y += size)
                    for (int x = 0; x < half; x += size)
                        b[n++] = {band, r, bx + x, by + y, size, size};
            }
        }
        return b;
    }();
    return blocks;
}

// First block of each resolution and the count in it
inline int resolution_first_block(int r) { return r == 0 ? 0 : r == 1 ? 1 : r == 2 ? 4 : 7; }
inline int resolution_block_count(int r) { return r == 0 ? 1 : r == 3 ? 12 : 3; }

}  // namespace j2k
