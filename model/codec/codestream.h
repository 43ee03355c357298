#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "codec/layout.h"
#include "j2k_codec.h"

namespace j2k {

constexpr int kMainHeaderBytes = 74;

std::vector<uint8_t> profile_main_header(int width, int height);

// Tile grid and bit-plane counts that a main header sets up.
struct Grid {
    int tiles_wide = 0;
    int tiles_high = 0;
    std::array<int, 4> mb{13, 14, 14, 15};   // by Band, two guard bits
    int tiles() const { return tiles_wide * tiles_high; }
};

enum class MainHeader { kValid, kMismatch, kLost };

// Slot ranges of one frame's codestream, as the parser sees them.
struct FrameSlot {
    uint32_t begin = 0;
    uint32_t end = 0;
    uint32_t sequence = 0;
    int tile_index = 0;
};

struct FrameStream {
    uint16_t frame_number = 0;
    bool header_slot = false;          // byte 0 came from a first-of-frame slot
    std::vector<uint8_t> data;
    std::vector<uint8_t> erased;       // 1 for bytes of lost slots or failing parity
    std::vector<uint8_t> lost;         // 1 for bytes of lost slots only
    std::vector<FrameSlot> slots;
};

struct PassRef {
    uint32_t offset = 0;
    uint32_t length = 0;
    bool erased = false;               // touches a lost slot or the cut end of the frame
};

struct BlockRecord {
    bool present = false;              // its packet was accepted
    bool included = false;
    int zero_planes = 0;
    std::vector<PassRef> passes;
};

struct TileRecord {
    bool reached = false;
    bool header_error = false;
    int last_nsop = -1;
    std::array<BlockRecord, kBlocksPerTile> blocks;
    std::array<uint32_t, kResolutions> packet_end{};
};

struct FrameParse {
    MainHeader header = MainHeader::kLost;
    Grid grid;
    std::vector<TileRecord> tiles;
    bool complete = false;             // the parser reached EOC after the last tile
    uint64_t resyncs = 0;
    uint64_t header_errors = 0;
    uint64_t parity_words = 0;         // ring words with a parity error that the parser read
    std::string note;
};

// Parses one frame. grid holds the last valid grid on entry and is updated
// by a valid main header. profile_only false relaxes the main header check.
FrameParse parse_frame(const FrameStream& frame, Grid* grid, bool profile_only);

// Tier-1 and the inverse wavelet of one tile from its records.
void decode_tile(const FrameStream& frame, const Grid& grid, const TileRecord& record,
                 TileResult* tile, DecoderCounters* counters);

}  // namespace j2k
