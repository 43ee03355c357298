#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <vector>

#include "../j2k_codec.h"
#include "channel.h"

namespace receiver {

struct Stall {
    int64_t start_ns = 0;
    int64_t end_ns = 0;
};

struct Config {
    // MERGE
    int ring_slots = 1024;
    int64_t loss_timeout_ns = 200000;
    int64_t restart_timeout_ns = 1000000;
    int64_t absent_timeout_ns = 10000000;  // an older stream is taken up after this long without the current one
    int fifo_words = 1024;    // receive FIFO of two DP16KD
    int64_t write_ns = 2500;  // 368 words at 150 MHz plus SRAM waits
    int64_t drop_ns = 100;    // header read of a copy that is dropped
    uint32_t parser_lookahead = 18;  // slots the token FIFO and the parser hold behind a stopped parser
    size_t boundary_depth = 4;       // stream boundaries the reader has not reached yet
    std::vector<std::pair<uint32_t, int>> parity_errors;  // sequence and payload byte read as erased

    // TIER-1 AND WAVELET
    int decoders = 16;
    double decoder_hz = 93.75e6;
    int tile_buffers = 8;
    double memory_hz = 150e6;
    int64_t wavelet_cycles = 72270;  // per tile, the most the wavelet bench gives with stalled memories
    std::vector<Stall> decoder_stalls;

    // VIDEO
    int line_clocks = 1600;
    double pixel_hz = 78.125e6;
    int blank_lines = 23;
    std::vector<int64_t> raster_resets;  // pix_clk soft resets, in time order
    int64_t mem_reset_ns = -1;           // mem_clk soft reset, none when negative
    int64_t limit_ns = 44940000;  // 4,494 ticks of 10 us, the sequencer's limit less its guard
};

// What the head sent, which the timing model needs to place packet ends and
// tile boundaries in sequence numbers
struct FrameLayout {
    uint8_t stream = 0;
    uint16_t frame = 0;
    uint32_t first_sequence = 0;
    uint32_t datagrams = 0;
    uint32_t bytes = 0;
    std::vector<uint32_t> tile_start;  // SOT offset of each tile
    std::vector<uint32_t> packet_end;  // end offset of each packet body, tile * 4 + packet
};

struct MergeCounters {
    uint64_t accepted = 0;
    uint64_t duplicates = 0;
    uint64_t late = 0;
    uint64_t lost = 0;
    uint64_t restarts = 0;
    uint64_t parity = 0;
    std::array<uint64_t, 2> overflow{};
};

struct Token {
    int64_t time_ns = 0;
    j2k::Slot slot;
};

struct FrameOut {
    uint16_t frame = 0;
    int width = 0;
    int height = 0;
    std::vector<uint16_t> pixels;
    std::vector<uint16_t> trailer;  // W words of the trailer line
    uint64_t damage = 0;
    bool closed_by_loss = false;
    bool cut = false;               // cut short by a reset, no trailer line
    bool uncounted = false;         // cut by a mem_clk reset, so not counted as sent
    uint32_t lost_datagrams = 0;
    bool lost_datagrams_exact = true;
    uint32_t rolled_back = 0;
    uint32_t lost_blocks = 0;
    std::vector<uint16_t> skipped;  // skipped since the previous trailer
    int64_t frame_time_ns = 0;      // last datagram or first end-of-frame message
    int64_t complete_ns = 0;
    int64_t line0_ns = 0;
    int64_t latency_ns = 0;
    uint64_t t1_cycles = 0;
    uint64_t bytes = 0;
};

struct BlockTiming {
    uint16_t frame = 0;
    int tile = 0;
    int block = 0;
    uint64_t cycles = 0;
    int64_t publish_ns = 0;
    int64_t start_ns = 0;
    int64_t end_ns = 0;
};

struct RingRelease {
    int64_t time_ns = 0;
    int epoch = 0;
    uint32_t below = 0;  // every held slot of the epoch below this sequence is freed
};

struct Result {
    std::vector<FrameOut> frames;
    std::vector<uint16_t> skipped;
    std::vector<FrameOut> skipped_content;  // decoded content of each skipped frame, trailer without skip fields
    std::vector<Token> tokens;
    std::vector<BlockTiming> blocks;
    std::vector<RingRelease> ring_releases;
    MergeCounters merge;
    std::array<std::vector<std::pair<int64_t, int>>, 2> fifo_depth;  // time and datagrams held, at every change
    j2k::DecoderCounters decoder;
    uint64_t frames_degraded = 0;
    uint64_t tiles_damaged = 0;
    int64_t latency_max_ns = 0;
    bool area_split_cycles = false;  // cycles per block estimated from the tile total
    int64_t counted_from_ns = 0;     // mem_clk counters start here
    int passes = 0;
    bool converged = false;          // the last two passes decoded the same content
    uint64_t unsequenced = 0;        // decoded frames the sequencer never placed
    uint64_t parser_waits = 0;       // times the reader waited for a parser without a tile buffer
};

// Runs the merge, the stream decoder, the decoder array, the wavelet and the
// frame sequencer over the datagrams committed by both ports.
Result run(const Config& config, const std::array<transport::PortResult, 2>& ports,
           const std::vector<FrameLayout>& layouts, const j2k::Profile& profile, bool flush_at_end);

// Trailer line words, CRC included
std::vector<uint16_t> trailer_words(const FrameOut& frame, bool degraded, bool skipped_since, uint32_t skip_count,
                                    int width);

}  // namespace receiver
