// Codec core of the bit-exact model: profile encoder and the receiver's stream decoder.
#pragma once

#include <cstdint>
#include <vector>

namespace j2k {

// DETECTOR PROFILE
struct Profile {
    int width = 1536;           // whole tiles, at most 1536
    int height = 1536;
    int tile_size = 256;
    int levels = 3;
    int block_size = 64;        // nominal code-block size
    int bit_depth = 12;
    int guard_bits = 1;
    int bypass_start_plane = 5; // first raw-coded significant bit-plane
};

struct Image {
    int width = 0;
    int height = 0;
    std::vector<uint16_t> pixels;  // row-major, 12-bit unsigned
};

// ENCODER
struct EncodeStats {
    uint64_t bytes = 0;
    uint64_t code_blocks = 0;
    uint64_t passes = 0;
};

// One frame as a Part 1 codestream in the detector profile, SOC to EOC.
std::vector<uint8_t> encode_frame(const Image& image, const Profile& profile,
                                  uint16_t frame_number, EncodeStats* stats = nullptr);

// RING SLOTS
// A slot as the merge hands it to the parser, in sequence order. A lost slot
// has no bytes. A ring word with a parity error erases its four bytes.
struct Slot {
    uint32_t sequence = 0;
    bool lost = false;
    bool first_of_frame = false;
    bool last_of_frame = false;
    uint16_t frame_number = 0;
    uint8_t tile_index = 0;
    uint32_t byte_offset = 0;       // offset of payload byte 0 in the frame codestream
    uint16_t marker_offset = 0xFFFF; // first SOT or SOP in the payload, 0xFFFF for none
    std::vector<uint8_t> bytes;
    std::vector<uint8_t> erased;    // per byte, nonzero where the ring word failed parity
    // Tokens without payload, in sequence order between slots
    bool frame_end = false;         // frame frame_number has ended (end-of-frame message)
    bool stream_end = false;        // head restart or receiver flush: close every open frame
};

// DECODED TILES
struct TileResult {
    uint16_t frame_number = 0;
    int tile_index = 0;            // raster order in the frame's tile grid
    int tiles_wide = 0;
    int tiles_high = 0;
    bool damaged = false;
    uint32_t lost_blocks = 0;      // mask over the 19 code-blocks, codestream order
    uint32_t rolled_back_blocks = 0;
    std::vector<uint16_t> pixels;  // 256 x 256, 12-bit
    uint64_t t1_cycles = 0;        // cycle model, summed over the tile's code-blocks
};

struct DecoderCounters {
    uint64_t code_blocks = 0;
    uint64_t rolled_back = 0;
    uint64_t lost_blocks = 0;
    uint64_t resyncs = 0;
    uint64_t header_errors = 0;
    uint64_t t1_cycles = 0;
};

// Streaming decoder with every recovery rule of the receiver. Tiles come out
// in frame and tile order, lost tiles included (zero-filled, damaged).
class StreamDecoder {
public:
    explicit StreamDecoder(const Profile& profile);
    ~StreamDecoder();
    void push(const Slot& slot);
    void flush();                  // end of stream, declare the rest lost
    bool pop(TileResult& tile);
    const DecoderCounters& counters() const;

private:
    struct State;
    State* state_;
};

}  // namespace j2k
