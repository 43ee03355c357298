// Codec core of the bit-exact model: profile encoder and the receiver's stream decoder.
#pragma once

#include <array>
#include <cstdint>
#include <string>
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
    int guard_bits = 2;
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
// Throws std::invalid_argument for a size outside the profile and
// std::overflow_error when a coefficient needs more bit-planes than Mb or
// than the 14 a code-block can hold.
std::vector<uint8_t> encode_frame(const Image& image, const Profile& profile,
                                  uint16_t frame_number, EncodeStats* stats = nullptr);

// RING SLOTS
// A slot as the merge hands it to the parser, in sequence order. A lost slot
// has no bytes and stands for 1,448 erased bytes of the open frame. A ring
// word with a parity error erases its four bytes, which keep the values read.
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
    std::array<uint32_t, 19> block_cycles{};  // per code-block, 0 when lost
    std::array<uint32_t, 4> packet_end{};     // frame byte offset after each packet body, 0 if skipped
    bool header_error = false;
    bool last_of_frame = false;
    bool closed_by_loss = false;   // last tile only: it was never opened
};

struct DecoderCounters {
    uint64_t code_blocks = 0;
    uint64_t rolled_back = 0;
    uint64_t lost_blocks = 0;
    uint64_t resyncs = 0;
    uint64_t header_errors = 0;
    uint64_t parity_words = 0;   // ring word reads with a parity error, parser and decoders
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

// TIER-1 CYCLE MODEL
// Cost of one code-block in decoder cycles. In an MQ pass a stripe column
// with no sample in the pass costs empty_column, any other column its MQ
// symbols. In a raw pass every column costs raw_column plus its raw bits, and
// at least empty_column.
struct CycleModel {
    uint32_t setup = 40;
    uint32_t per_pass = 6;
    uint32_t per_pass_per_stripe = 0;
    uint32_t empty_column = 1;
    uint32_t mq_symbol = 1;
    uint32_t raw_column = 0;
    uint32_t raw_bit = 1;
    uint32_t segmentation = 4;
    uint32_t end_cycle = 0;          // block ends on its pass count or an erased pass
    uint32_t readout_per_pair = 1;   // per two samples of the block
    uint32_t readout_extra = 0;      // the last write's response latency comes on top
};

CycleModel baseline_cycle_model();   // the planning rule
CycleModel rtl_cycle_model();        // t1_decoder as built, the default
CycleModel two_cycle_symbol_model(); // same as rtl_cycle_model(), kept for existing callers
void set_cycle_model(const CycleModel& model);
const CycleModel& cycle_model();

// DIRECT DECODE
// A whole codestream through the same parser and tier-1 decoder, as one
// frame. With profile_only false the main header may also carry other
// markers and guard bits, as other encoders write them.
struct DecodeReport {
    int tiles = 0;
    int damaged_tiles = 0;
    uint32_t max_block_cycles = 0;
    uint64_t max_tile_cycles = 0;
    DecoderCounters counters;
    std::string error;             // main header problem, empty when decodable
};

bool decode_codestream(const std::vector<uint8_t>& codestream, bool profile_only, Image* image,
                       DecodeReport* report);

}  // namespace j2k
