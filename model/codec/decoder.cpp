#include <algorithm>
#include <deque>
#include <stdexcept>

#include "codec/codestream.h"
#include "j2k_codec.h"

namespace j2k {

// STREAM DECODER
struct StreamDecoder::State {
    Grid grid;
    bool open = false;
    FrameStream frame;
    bool any_closed = false;
    uint16_t last_closed = 0;
    std::deque<TileResult> ready;
    DecoderCounters counters;

    static constexpr uint32_t kLostSlotBytes = 1448;
    static constexpr size_t kFrameLimit = 16u << 20;   // model guard only

    // Serial arithmetic on 16 bits against the open or last closed frame
    int compare(uint16_t frame_number) const {
        if (open) return static_cast<int16_t>(frame_number - frame.frame_number);
        if (!any_closed) return 1;
        return static_cast<int16_t>(frame_number - last_closed);
    }

    void start(uint16_t frame_number) {
        frame = FrameStream{};
        frame.frame_number = frame_number;
        open = true;
    }

    void close() {
        if (!open) return;
        FrameParse parse = parse_frame(frame, &grid, true);
        counters.resyncs += parse.resyncs;
        counters.header_errors += parse.header_errors;
        counters.parity_words += parse.parity_words;
        for (int t = 0; t < parse.grid.tiles(); t++) {
            TileResult tile;
            tile.frame_number = frame.frame_number;
            tile.tile_index = t;
            tile.tiles_wide = parse.grid.tiles_wide;
            tile.tiles_high = parse.grid.tiles_high;
            decode_tile(frame, parse.grid, parse.tiles[t], &tile, &counters);
            tile.last_of_frame = t == parse.grid.tiles() - 1;
            tile.closed_by_loss = tile.last_of_frame && !parse.tiles[t].reached;
            ready.push_back(std::move(tile));
        }
        open = false;
        any_closed = true;
        last_closed = frame.frame_number;
        frame = FrameStream{};
    }

    void append(const std::vector<uint8_t>* bytes, const std::vector<uint8_t>* erased,
                size_t count, const Slot& slot) {
        uint32_t begin = static_cast<uint32_t>(frame.data.size());
        if (begin + count > kFrameLimit) return;
        for (size_t i = 0; i < count; i++) {
            frame.data.push_back(bytes ? (*bytes)[i] : 0);
            bool parity = erased && i < erased->size() && (*erased)[i];
            frame.erased.push_back(!bytes || parity ? 1 : 0);
            frame.lost.push_back(bytes ? 0 : 1);
        }
        frame.slots.push_back({begin, static_cast<uint32_t>(frame.data.size()), slot.sequence,
                               bytes ? slot.tile_index : -1});
    }
};

StreamDecoder::StreamDecoder(const Profile& profile) : state_(new State) {
    state_->grid.tiles_wide = profile.width / 256;
    state_->grid.tiles_high = profile.height / 256;
}

StreamDecoder::~StreamDecoder() { delete state_; }

void StreamDecoder::push(const Slot& slot) {
    State& s = *state_;
    if (slot.stream_end) {
        s.close();
        s.any_closed = false;
        return;
    }
    if (slot.frame_end) {
        int order = s.compare(slot.frame_number);
        if (s.open && order == 0) {
            s.close();
        } else if (order > 0) {
            s.close();
            s.start(slot.frame_number);
            s.close();
        }
        return;
    }
    if (slot.lost) {
        // A lost slot continues the open frame as erased bytes.
        if (s.open) s.append(nullptr, nullptr, State::kLostSlotBytes, slot);
        return;
    }
    int order = s.compare(slot.frame_number);
    bool same = s.open && order == 0;
    if (order < 0 || (!s.open && order == 0 && !slot.first_of_frame)) return;
    if (!same || slot.first_of_frame) {
        s.close();
        s.start(slot.frame_number);
        s.frame.header_slot = slot.first_of_frame;
    }
    s.append(&slot.bytes, &slot.erased, slot.bytes.size(), slot);
}

void StreamDecoder::flush() { state_->close(); }

bool StreamDecoder::pop(TileResult& tile) {
    if (state_->ready.empty()) return false;
    tile = std::move(state_->ready.front());
    state_->ready.pop_front();
    return true;
}

const DecoderCounters& StreamDecoder::counters() const { return state_->counters; }

// DIRECT DECODE
bool decode_codestream(const std::vector<uint8_t>& codestream, bool profile_only, Image* image,
                       DecodeReport* report) {
    DecodeReport local;
    FrameStream frame;
    frame.header_slot = true;
    frame.data = codestream;
    frame.erased.assign(codestream.size(), 0);
    frame.lost.assign(codestream.size(), 0);
    frame.slots.push_back({0, static_cast<uint32_t>(codestream.size()), 0, 0});
    Grid grid;
    grid.tiles_wide = grid.tiles_high = 0;
    FrameParse parse = parse_frame(frame, &grid, profile_only);
    local.counters.resyncs = parse.resyncs;
    local.counters.header_errors = parse.header_errors;
    if (parse.header != MainHeader::kValid) {
        local.error = parse.header == MainHeader::kMismatch ? "main header outside the profile"
                                                            : "main header unreadable";
        if (report) *report = local;
        return false;
    }
    image->width = parse.grid.tiles_wide * 256;
    image->height = parse.grid.tiles_high * 256;
    image->pixels.assign(static_cast<size_t>(image->width) * image->height, 0);
    for (int t = 0; t < parse.grid.tiles(); t++) {
        TileResult tile;
        decode_tile(frame, parse.grid, parse.tiles[t], &tile, &local.counters);
        local.tiles++;
        if (tile.damaged) local.damaged_tiles++;
        for (uint32_t c : tile.block_cycles) local.max_block_cycles = std::max(local.max_block_cycles, c);
        local.max_tile_cycles = std::max(local.max_tile_cycles, tile.t1_cycles);
        int tx = (t % parse.grid.tiles_wide) * 256, ty = (t / parse.grid.tiles_wide) * 256;
        for (int y = 0; y < 256; y++)
            for (int x = 0; x < 256; x++)
                image->pixels[static_cast<size_t>(ty + y) * image->width + tx + x] =
                    tile.pixels[y * 256 + x];
    }
    if (report) *report = local;
    return true;
}

}  // namespace j2k
