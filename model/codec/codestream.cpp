#include "codec/codestream.h"

#include <algorithm>
#include <stdexcept>

#include "codec/dwt.h"
#include "codec/t1.h"
#include "codec/t2.h"

namespace j2k {

namespace {

void put16(std::vector<uint8_t>& out, uint32_t v) {
    out.push_back(static_cast<uint8_t>(v >> 8));
    out.push_back(static_cast<uint8_t>(v));
}

void put32(std::vector<uint8_t>& out, uint32_t v) {
    put16(out, v >> 16);
    put16(out, v & 0xFFFF);
}

std::vector<BandHeaders> resolution_bands(int resolution, const Grid& grid) {
    std::vector<BandHeaders> bands;
    if (resolution == 0) {
        BandHeaders b;
        b.mb = grid.mb[0];
        b.blocks.resize(1);
        bands.push_back(b);
        return bands;
    }
    int side = resolution == 3 ? 2 : 1;
    for (Band band : {Band::HL, Band::LH, Band::HH}) {
        BandHeaders b;
        b.blocks_wide = b.blocks_high = side;
        b.mb = grid.mb[static_cast<int>(band)];
        b.blocks.resize(side * side);
        bands.push_back(b);
    }
    return bands;
}

}  // namespace

// MAIN HEADER
std::vector<uint8_t> profile_main_header(int width, int height) {
    std::vector<uint8_t> h;
    put16(h, 0xFF4F);

    // SIZ
    put16(h, 0xFF51);
    put16(h, 41);
    put16(h, 0);
    put32(h, width);
    put32(h, height);
    put32(h, 0);
    put32(h, 0);
    put32(h, kTileSize);
    put32(h, kTileSize);
    put32(h, 0);
    put32(h, 0);
    put16(h, 1);
    h.push_back(11);   // unsigned, 12 bits
    h.push_back(1);
    h.push_back(1);

    // COD
    put16(h, 0xFF52);
    put16(h, 12);
    h.push_back(0x06);  // SOP and EPH
    h.push_back(0);     // LRCP
    put16(h, 1);
    h.push_back(0);
    h.push_back(kLevels);
    h.push_back(4);
    h.push_back(4);
    h.push_back(0x35);  // BYPASS, TERMALL, ERTERM, SEGSYM
    h.push_back(1);     // 5/3 reversible

    // QCD
    put16(h, 0xFF5C);
    put16(h, 13);
    h.push_back(2 << 5);   // two guard bits
    h.push_back(12 << 3);
    for (int level = 0; level < kLevels; level++)
        for (int gain : {1, 1, 2}) h.push_back(static_cast<uint8_t>((12 + gain) << 3));
    return h;
}

// ENCODER
std::vector<uint8_t> encode_frame(const Image& image, const Profile& profile,
                                  uint16_t frame_number, EncodeStats* stats) {
    (void)frame_number;
    (void)profile;
    if (image.width <= 0 || image.height <= 0 || image.width % kTileSize ||
        image.height % kTileSize || image.width > 1536 || image.height > 1536 ||
        image.pixels.size() != static_cast<size_t>(image.width) * image.height)
        throw std::invalid_argument("image size is not whole 256x256 tiles up to 1536x1536");

    std::vector<uint8_t> out = profile_main_header(image.width, image.height);
    EncodeStats local;
    Grid grid;
    const int tiles_wide = image.width / kTileSize;
    const int tiles = tiles_wide * (image.height / kTileSize);
    std::vector<int32_t> tile(kTileSize * kTileSize);
    std::vector<int32_t> block;
    for (int t = 0; t < tiles; t++) {
        int tx = (t % tiles_wide) * kTileSize, ty = (t / tiles_wide) * kTileSize;
        for (int y = 0; y < kTileSize; y++)
            for (int x = 0; x < kTileSize; x++)
                tile[y * kTileSize + x] =
                    static_cast<int32_t>(image.pixels[(ty + y) * image.width + tx + x] & 0xFFF) - 2048;
        dwt53_forward(tile.data(), kTileSize, kTileSize, kLevels);

        std::array<EncodedBlock, kBlocksPerTile> coded;
        const auto& places = tile_blocks();
        for (int b = 0; b < kBlocksPerTile; b++) {
            const BlockPlace& p = places[b];
            int mb = grid.mb[static_cast<int>(p.band)];
            if (!t1_encode(&tile[p.y0 * kTileSize + p.x0], p.width, p.height, kTileSize, p.band, mb,
                           &coded[b]))
                throw std::overflow_error("coefficient needs more bit-planes than the profile has in tile " +
                                          std::to_string(t));
            local.code_blocks++;
            local.passes += coded[b].passes;
        }

        // tile-part
        std::vector<uint8_t> part;
        for (int r = 0; r < kResolutions; r++) {
            put16(part, 0xFF91);
            put16(part, 4);
            put16(part, r);
            std::vector<BandHeaders> bands = resolution_bands(r, grid);
            int b = resolution_first_block(r);
            for (BandHeaders& band : bands)
                for (BlockHeader& h : band.blocks) {
                    const EncodedBlock& e = coded[b++];
                    h.included = e.passes > 0;
                    h.zero_planes = h.included ? e.zero_planes : band.mb;
                    h.passes = e.passes;
                    h.lengths = e.pass_lengths;
                }
            write_packet_header(&part, bands);
            put16(part, 0xFF92);
            for (int k = resolution_first_block(r); k < b; k++)
                part.insert(part.end(), coded[k].bytes.begin(), coded[k].bytes.end());
        }
        put16(out, 0xFF90);
        put16(out, 10);
        put16(out, t);
        put32(out, static_cast<uint32_t>(part.size() + 14));
        out.push_back(0);
        out.push_back(1);
        put16(out, 0xFF93);
        out.insert(out.end(), part.begin(), part.end());
    }
    put16(out, 0xFFD9);
    local.bytes = out.size();
    if (stats) *stats = local;
    return out;
}

namespace {

// RING WORDS WITH A PARITY ERROR
// A word is its slot's four bytes from a multiple of four, fewer at the slot's
// end. Lost slots were never read, so only bytes erased by parity count.
std::vector<std::pair<uint32_t, uint32_t>> parity_words(const FrameStream& frame) {
    std::vector<std::pair<uint32_t, uint32_t>> words;
    size_t slot = 0;
    for (size_t i = 0; i < frame.erased.size(); i++) {
        if (!frame.erased[i] || frame.lost[i]) continue;
        while (slot < frame.slots.size() && frame.slots[slot].end <= i) slot++;
        if (slot == frame.slots.size()) break;
        const FrameSlot& s = frame.slots[slot];
        const uint32_t start = s.begin + ((static_cast<uint32_t>(i) - s.begin) & ~3u);
        if (words.empty() || words.back().first != start) words.push_back({start, std::min(start + 4, s.end)});
    }
    return words;
}

// FRAME PARSER

enum class Outcome { kOk, kBad, kErased, kEnd };

class Parser {
public:
    Parser(const FrameStream& frame, Grid* grid, bool profile_only)
        : f_(frame), grid_(grid), profile_only_(profile_only) {
        size_t n = f_.data.size();
        erased_before_.assign(n + 1, 0);
        for (size_t i = 0; i < n; i++) erased_before_[i + 1] = erased_before_[i] + (f_.erased[i] ? 1 : 0);
        taken_.assign(n, 0);
    }

    FrameParse run();

private:
    size_t size() const { return f_.data.size(); }
    bool clean(size_t at, size_t count) const {
        return at + count <= size() && erased_before_[at + count] == erased_before_[at];
    }
    bool lost_in(size_t at, size_t count) const {
        if (at + count > size()) return true;
        for (size_t i = at; i < at + count; i++)
            if (f_.lost[i]) return true;
        return false;
    }
    // One byte of a header or marker, read in stream order
    Outcome byte(size_t at) const {
        if (at >= size()) return Outcome::kEnd;
        taken_[at] = 1;
        return f_.erased[at] ? Outcome::kErased : Outcome::kOk;
    }
    void take(size_t at, size_t count) const {
        for (size_t i = at; i < at + count && i < size(); i++) taken_[i] = 1;
    }
    uint32_t get16(size_t at) const { return (f_.data[at] << 8) | f_.data[at + 1]; }
    uint32_t get32(size_t at) const { return (get16(at) << 16) | get16(at + 2); }
    const FrameSlot* slot_at(size_t at) const;
    bool matches(size_t at, uint32_t pattern) const {
        return clean(at, 4) && get32(at) == pattern;
    }

    MainHeader main_header(size_t at, size_t* end);
    Outcome read_sot(size_t at, int* tile);
    Outcome read_packet(size_t at, int tile, int resolution, size_t* end);
    void fail(bool counted, size_t scan_from);
    void enter(int tile);

    enum class State { kTilePart, kPacket, kScan, kDone };

    const FrameStream& f_;
    Grid* grid_;
    bool profile_only_;
    std::vector<uint32_t> erased_before_;
    mutable std::vector<uint8_t> taken_;   // bytes the parser took from the ring
    FrameParse out_;
    State state_ = State::kScan;
    size_t pos_ = 0;
    bool have_header_ = false;
    int tile_ = -1;               // open tile, -1 before the first
    int next_nsop_ = 0;
    const FrameSlot* sot_slot_ = nullptr;
    int sot_tile_ = -1;
};

const FrameSlot* Parser::slot_at(size_t at) const {
    auto it = std::upper_bound(f_.slots.begin(), f_.slots.end(), static_cast<uint32_t>(at),
                               [](uint32_t v, const FrameSlot& s) { return v < s.begin; });
    if (it == f_.slots.begin()) return nullptr;
    --it;
    return at < it->end ? &*it : nullptr;
}

MainHeader Parser::main_header(size_t at0, size_t* end) {
    if (!profile_only_) {
        // Marker by marker up to the first SOT
        if (!clean(at0, 4) || get16(at0) != 0xFF4F) return MainHeader::kLost;
        size_t at = at0 + 2;
        bool siz = false, cod = false, qcd = false;
        Grid g;
        while (clean(at, 4)) {
            uint32_t marker = get16(at), length = get16(at + 2);
            if (marker == 0xFF90) break;
            if (!clean(at + 2, length)) return MainHeader::kLost;
            const uint8_t* p = &f_.data[at + 4];
            if (marker == 0xFF51) {
                uint32_t w = get32(at + 6), h = get32(at + 10);
                bool ok = length == 41 && get32(at + 14) == 0 && get32(at + 18) == 0 &&
                          get32(at + 22) == kTileSize && get32(at + 26) == kTileSize &&
                          get32(at + 30) == 0 && get32(at + 34) == 0 && get16(at + 38) == 1 &&
                          f_.data[at + 40] == 11 && f_.data[at + 41] == 1 &&
                          f_.data[at + 42] == 1 && w % kTileSize == 0 && h % kTileSize == 0 &&
                          w > 0 && h > 0 && w <= 8192 && h <= 8192;
                if (!ok) return MainHeader::kMismatch;
                g.tiles_wide = static_cast<int>(w / kTileSize);
                g.tiles_high = static_cast<int>(h / kTileSize);
                siz = true;
            } else if (marker == 0xFF52) {
                bool ok = length == 12 && (p[0] & 0x06) == 0x06 && (p[0] & 1) == 0 && p[1] == 0 &&
                          get16(at + 6) == 1 && p[4] == 0 && p[5] == kLevels && p[6] == 4 &&
                          p[7] == 4 && p[8] == 0x35 && p[9] == 1;
                if (!ok) return MainHeader::kMismatch;
                cod = true;
            } else if (marker == 0xFF5C) {
                if (length != 13 || (p[0] & 0x1F) != 0) return MainHeader::kMismatch;
                int guard = p[0] >> 5;
                g.mb[0] = guard + (p[1] >> 3) - 1;
                for (int band = 1; band < 4; band++) g.mb[band] = guard + (p[1 + band] >> 3) - 1;
                // Every level must repeat the same exponents for this decoder.
                for (int k = 4; k < 10; k++)
                    if (p[1 + k] != p[1 + (k - 1) % 3 + 1]) return MainHeader::kMismatch;
                qcd = true;
            } else if (marker < 0xFF30 || marker == 0xFF53 || marker == 0xFF5D ||
                       marker == 0xFF5E || marker == 0xFF5F) {
                return MainHeader::kMismatch;   // component or precinct overrides
            }
            at += 2 + length;
        }
        if (!siz || !cod || !qcd) return MainHeader::kMismatch;
        *grid_ = g;
        *end = at;
        return MainHeader::kValid;
    }

    // Byte by byte, so the first wrong, erased or missing byte decides.
    static const std::vector<uint8_t> fixed = profile_main_header(kTileSize, kTileSize);
    uint32_t w = 0, h = 0;
    for (size_t i = 0; i < kMainHeaderBytes; i++) {
        if (byte(at0 + i) != Outcome::kOk) return MainHeader::kLost;
        uint8_t v = f_.data[at0 + i];
        if (i >= 8 && i < 12) {
            w = (w << 8) | v;
            if (i == 11 && (w == 0 || w > 1536 || w % kTileSize)) return MainHeader::kMismatch;
        } else if (i >= 12 && i < 16) {
            h = (h << 8) | v;
            if (i == 15 && (h == 0 || h > 1536 || h % kTileSize)) return MainHeader::kMismatch;
        } else if (v != fixed[i]) {
            return MainHeader::kMismatch;
        }
    }
    grid_->tiles_wide = static_cast<int>(w / kTileSize);
    grid_->tiles_high = static_cast<int>(h / kTileSize);
    grid_->mb = {13, 14, 14, 15};
    *end = at0 + kMainHeaderBytes;
    return MainHeader::kValid;
}

Outcome Parser::read_sot(size_t at, int* tile) {
    static const uint8_t fixed[14] = {0xFF, 0x90, 0x00, 0x0A, 0, 0, 0, 0, 0, 0, 0, 1, 0xFF, 0x93};
    int isot = 0;
    for (size_t i = 0; i < 14; i++) {
        Outcome b = byte(at + i);
        if (b != Outcome::kOk) return b;
        uint8_t v = f_.data[at + i];
        if (i == 4 || i == 5) {
            isot = (isot << 8) | v;
            if (i == 5 && (isot >= grid_->tiles() || isot <= tile_)) return Outcome::kBad;
        } else if (i >= 6 && i < 10) {
            continue;   // Psot
        } else if (i == 11) {
            if (v != 1 && !(v == 0 && !profile_only_)) return Outcome::kBad;
        } else if (v != fixed[i]) {
            return Outcome::kBad;
        }
    }
    *tile = isot;
    return Outcome::kOk;
}

Outcome Parser::read_packet(size_t at, int tile, int resolution, size_t* end) {
    std::vector<BandHeaders> bands = resolution_bands(resolution, *grid_);
    size_t p = at;
    size_t reached = at;
    const HeaderError header = read_packet_header(f_.data.data(), f_.erased.data(), size(), &p, &bands, &reached);
    take(at, reached - at + (header == HeaderError::kNone ? 0 : 1));
    switch (header) {
        case HeaderError::kNone:
            break;
        case HeaderError::kErased:
            return Outcome::kErased;
        case HeaderError::kEnd:
            return Outcome::kEnd;
        default:
            return Outcome::kBad;
    }
    for (uint8_t v : {0xFF, 0x92}) {
        Outcome b = byte(p);
        if (b != Outcome::kOk) return b;
        if (f_.data[p] != v) return Outcome::kBad;
        p++;
    }

    // body
    TileRecord& tile_record = out_.tiles[tile];
    int b = resolution_first_block(resolution);
    for (const BandHeaders& band : bands)
        for (const BlockHeader& h : band.blocks) {
            BlockRecord& r = tile_record.blocks[b++];
            r = BlockRecord{};
            r.present = true;
            r.included = h.included;
            r.zero_planes = h.zero_planes;
            for (uint32_t length : h.lengths) {
                PassRef ref;
                ref.offset = static_cast<uint32_t>(p);
                ref.length = length;
                ref.erased = length > 0 && lost_in(p, length);
                r.passes.push_back(ref);
                p += length;
            }
        }
    tile_record.packet_end[resolution] = static_cast<uint32_t>(p);
    *end = p;
    return Outcome::kOk;
}

// A failure on bytes that were present is a header error. Every failure
// flags the open tile and starts a scan.
void Parser::fail(bool counted, size_t scan_from) {
    if (counted) out_.header_errors++;
    if (tile_ >= 0) out_.tiles[tile_].header_error = true;
    pos_ = scan_from;
    state_ = State::kScan;
    out_.resyncs++;
}

void Parser::enter(int tile) {
    tile_ = tile;
    out_.tiles[tile].reached = true;
}

FrameParse Parser::run() {
    // main header
    out_.tiles.assign(grid_->tiles(), TileRecord{});
    size_t start = 0;
    if (f_.header_slot) {
        out_.header = main_header(0, &start);
    } else {
        out_.header = MainHeader::kLost;
    }
    if (out_.header == MainHeader::kValid) {
        have_header_ = true;
        out_.tiles.assign(grid_->tiles(), TileRecord{});
        state_ = State::kTilePart;
    } else if (out_.header == MainHeader::kMismatch) {
        out_.header_errors++;
        out_.grid = *grid_;
        return out_;
    } else {
        // The scan passes over this frame's own SOC, as for one found by a scan.
        out_.resyncs++;
        if (f_.header_slot) start = 1;
    }
    pos_ = start;

    while (state_ != State::kDone) {
        if (state_ == State::kTilePart) {
            // EOC or SOT, told apart by the second byte
            Outcome first = byte(pos_);
            Outcome second = first == Outcome::kOk && f_.data[pos_] == 0xFF ? byte(pos_ + 1) : first;
            if (first == Outcome::kEnd || second == Outcome::kEnd) break;
            if (first == Outcome::kOk && second == Outcome::kOk && get16(pos_) == 0xFFD9) {
                out_.complete = tile_ == grid_->tiles() - 1;
                break;
            }
            int tile = -1;
            Outcome sot = read_sot(pos_, &tile);
            if (sot == Outcome::kEnd) break;
            if (sot != Outcome::kOk) {
                bool marker = clean(pos_, 2) && get16(pos_) == 0xFF90;
                fail(sot == Outcome::kBad, marker ? pos_ + 1 : pos_);
                continue;
            }
            enter(tile);
            sot_slot_ = slot_at(pos_);
            sot_tile_ = tile;
            pos_ += 14;
            next_nsop_ = 0;
            state_ = State::kPacket;
        } else if (state_ == State::kPacket) {
            if (next_nsop_ > 3) {
                state_ = State::kTilePart;
                continue;
            }

            // SOP, byte by byte
            static const uint8_t sop[4] = {0xFF, 0x91, 0x00, 0x04};
            Outcome marker = Outcome::kOk;
            int nsop = 0;
            for (size_t i = 0; i < 6 && marker == Outcome::kOk; i++) {
                marker = byte(pos_ + i);
                if (marker != Outcome::kOk) break;
                uint8_t v = f_.data[pos_ + i];
                if (i < 4 && v != sop[i]) marker = Outcome::kBad;
                if (i >= 4) nsop = (nsop << 8) | v;
            }
            if (marker == Outcome::kEnd) break;
            if (marker == Outcome::kErased) {
                fail(false, pos_);
                continue;
            }
            if (marker == Outcome::kBad) {
                fail(true, pos_);
                continue;
            }
            if (nsop != next_nsop_) {
                fail(true, pos_ + 1);
                continue;
            }
            size_t end = 0;
            Outcome packet = read_packet(pos_ + 6, tile_, next_nsop_, &end);
            if (packet == Outcome::kEnd) break;
            if (packet != Outcome::kOk) {
                fail(packet == Outcome::kBad, pos_ + 1);
                continue;
            }
            out_.tiles[tile_].last_nsop = next_nsop_;
            next_nsop_++;
            pos_ = end;
        } else {
            // SCAN
            bool found = false;
            for (size_t at = pos_; at + 4 <= size() && !found; at++) {
                take(at, 1);
                if (f_.data[at] != 0xFF || f_.erased[at]) continue;
                take(at, 4);
                if (matches(at, 0xFF90000A)) {
                    pos_ = at;
                    state_ = State::kTilePart;
                    found = true;
                } else if (matches(at, 0xFF910004) && clean(at + 4, 2)) {
                    take(at + 4, 2);
                    int nsop = static_cast<int>(get16(at + 4));
                    const FrameSlot* slot = slot_at(at);
                    int tile = -1;
                    if (slot && slot == sot_slot_)
                        tile = sot_tile_;
                    else if (slot)
                        tile = slot->tile_index;
                    if (tile < 0 || tile >= grid_->tiles() || tile < tile_ || nsop > 3 ||
                        (tile == tile_ && nsop <= out_.tiles[tile].last_nsop)) {
                        out_.header_errors++;
                        continue;
                    }
                    if (tile != tile_) enter(tile);
                    pos_ = at;
                    next_nsop_ = nsop;
                    state_ = State::kPacket;
                    found = true;
                } else if (!have_header_ && tile_ < 0 && matches(at, 0xFF4FFF51)) {
                    // SOC ahead of any tile in a frame without a main header
                    size_t end = 0;
                    MainHeader h = main_header(at, &end);
                    if (h == MainHeader::kValid) {
                        have_header_ = true;
                        out_.header = h;
                        out_.tiles.assign(grid_->tiles(), TileRecord{});
                        pos_ = end;
                        state_ = State::kTilePart;
                        found = true;
                    } else if (h == MainHeader::kLost) {
                        out_.resyncs++;
                    } else {
                        out_.header = h;
                        out_.header_errors++;
                        out_.tiles.assign(grid_->tiles(), TileRecord{});
                        out_.grid = *grid_;
                        return out_;
                    }
                }
            }
            if (!found) state_ = State::kDone;
        }
    }
    out_.grid = *grid_;
    for (const auto& [start, end] : parity_words(f_))
        if (std::find(taken_.begin() + start, taken_.begin() + end, 1) != taken_.begin() + end) out_.parity_words++;
    return out_;
}

}  // namespace

FrameParse parse_frame(const FrameStream& frame, Grid* grid, bool profile_only) {
    Parser parser(frame, grid, profile_only);
    return parser.run();
}

// TILE DECODE
void decode_tile(const FrameStream& frame, const Grid& grid, const TileRecord& record,
                 TileResult* tile, DecoderCounters* counters) {
    std::vector<int32_t> coefficients(kTileSize * kTileSize, 0);
    const auto& places = tile_blocks();
    tile->lost_blocks = 0;
    tile->rolled_back_blocks = 0;
    tile->t1_cycles = 0;
    tile->block_cycles.fill(0);
    tile->packet_end = record.packet_end;
    tile->header_error = record.header_error;
    const std::vector<std::pair<uint32_t, uint32_t>> words = parity_words(frame);
    for (int b = 0; b < kBlocksPerTile; b++) {
        const BlockRecord& r = record.blocks[b];
        if (!r.present) {
            tile->lost_blocks |= 1u << b;
            counters->lost_blocks++;
            continue;
        }
        const BlockPlace& p = places[b];
        BlockJob job;
        job.band = p.band;
        job.width = p.width;
        job.height = p.height;
        job.mb = grid.mb[static_cast<int>(p.band)];
        job.zero_planes = r.zero_planes;
        for (const PassRef& ref : r.passes) {
            PassSegment segment;
            segment.data = frame.data.data() + std::min<size_t>(ref.offset, frame.data.size());
            segment.length = ref.length;
            segment.erased = ref.erased;
            if (!ref.erased && ref.length > 0) segment.parity = frame.erased.data() + ref.offset;
            job.passes.push_back(segment);
        }
        BlockResult result;
        t1_decode(job, &result);
        counters->code_blocks++;

        // The decoder reads the bytes of every pass it decodes, up to the one that failed
        uint32_t end = 0;
        for (size_t k = 0; k < r.passes.size() && k < result.pass_status.size(); k++)
            if (result.pass_status[k] != kPassErased && result.pass_status[k] != kPassNotDecoded)
                end = r.passes[k].offset + r.passes[k].length;
        if (!r.passes.empty() && end > r.passes[0].offset)
            for (const auto& [word_start, word_end] : words)
                if (word_start < end && word_end > r.passes[0].offset) counters->parity_words++;
        tile->block_cycles[b] = static_cast<uint32_t>(result.cycles);
        tile->t1_cycles += result.cycles;
        if (result.rolled_back) {
            tile->rolled_back_blocks |= 1u << b;
            counters->rolled_back++;
        }
        for (int y = 0; y < p.height; y++)
            for (int x = 0; x < p.width; x++)
                coefficients[(p.y0 + y) * kTileSize + p.x0 + x] = result.coefficients[y * p.width + x];
    }
    counters->t1_cycles += tile->t1_cycles;
    tile->damaged = tile->lost_blocks || tile->rolled_back_blocks || tile->header_error;

    dwt53_inverse(coefficients.data(), kTileSize, kTileSize, kLevels);
    tile->pixels.resize(kTileSize * kTileSize);
    for (size_t i = 0; i < coefficients.size(); i++)
        tile->pixels[i] = static_cast<uint16_t>(std::clamp(coefficients[i] + 2048, 0, 4095));
}

}  // namespace j2k
