#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iterator>
#include <set>
#include <string>
#include <vector>

#include "codec/codestream.h"

using namespace j2k;

namespace {

constexpr size_t kPayload = 1448;

void usage() {
    std::fprintf(stderr,
                 "usage: codec_records in.j2k [--lose SLOT]... [--parity OFFSET]... "
                 "[--flip OFFSET]...\n");
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2) {
        usage();
        return 2;
    }
    std::ifstream in(argv[1], std::ios::binary);
    if (!in) {
        std::fprintf(stderr, "codec_records: cannot open %s\n", argv[1]);
        return 1;
    }
    std::vector<uint8_t> codestream((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
    std::set<size_t> lose;
    std::set<size_t> parity, flip;
    for (int i = 2; i < argc; i++) {
        if (i + 1 >= argc) {
            usage();
            return 2;
        }
        size_t v = std::strtoul(argv[i + 1], nullptr, 0);
        if (std::strcmp(argv[i], "--lose") == 0)
            lose.insert(v);
        else if (std::strcmp(argv[i], "--parity") == 0)
            parity.insert(v);
        else if (std::strcmp(argv[i], "--flip") == 0)
            flip.insert(v);
        else {
            usage();
            return 2;
        }
        i++;
    }

    // SLOTS
    // Payloads of 1,448 bytes; a slot's tile is the tile holding its byte 0.
    std::vector<size_t> sot;
    for (size_t i = 0; i + 4 <= codestream.size(); i++)
        if (codestream[i] == 0xFF && codestream[i + 1] == 0x90 && codestream[i + 2] == 0x00 && codestream[i + 3] == 0x0A) sot.push_back(i);
    FrameStream frame;
    for (size_t slot = 0, off = 0; off < codestream.size(); slot++, off += kPayload) {
        size_t end = std::min(codestream.size(), off + kPayload);
        int tile = 0;
        for (size_t t = 0; t < sot.size(); t++)
            if (sot[t] <= off) tile = static_cast<int>(t);
        bool lost = lose.count(slot) != 0;
        if (slot == 0) frame.header_slot = !lost;
        uint32_t begin = static_cast<uint32_t>(frame.data.size());
        size_t count = lost ? kPayload : end - off;
        for (size_t i = 0; i < count; i++) {
            size_t at = off + i;
            uint8_t byte = lost || at >= codestream.size() ? 0 : codestream[at];
            if (flip.count(at) || parity.count(at)) byte ^= 0x01;
            frame.data.push_back(byte);
            frame.erased.push_back(lost || parity.count(at) ? 1 : 0);
            frame.lost.push_back(lost ? 1 : 0);
        }
        frame.slots.push_back({begin, static_cast<uint32_t>(frame.data.size()),
                               static_cast<uint32_t>(slot), lost ? -1 : tile});
    }

    // RECORDS
    Grid grid;
    grid.tiles_wide = grid.tiles_high = 6;
    FrameParse parse = parse_frame(frame, &grid, true);
    DecoderCounters counters;
    counters.resyncs = parse.resyncs;
    counters.header_errors = parse.header_errors;
    std::printf("frame main_header %s tiles %dx%d complete %d\n",
                parse.header == MainHeader::kValid ? "valid"
                : parse.header == MainHeader::kMismatch ? "mismatch" : "lost",
                parse.grid.tiles_wide, parse.grid.tiles_high, parse.complete ? 1 : 0);
    for (int t = 0; t < parse.grid.tiles(); t++) {
        const TileRecord& tile_record = parse.tiles[t];
        TileResult tile;
        decode_tile(frame, parse.grid, tile_record, &tile, &counters);
        std::printf("tile %d opened %d header_error %d damaged %d lost_mask 0x%05x rolled_back_mask 0x%05x "
                    "cycles %llu\n",
                    t, tile_record.reached ? 1 : 0, tile_record.header_error ? 1 : 0, tile.damaged ? 1 : 0,
                    tile.lost_blocks, tile.rolled_back_blocks,
                    static_cast<unsigned long long>(tile.t1_cycles));
        for (int b = 0; b < kBlocksPerTile; b++) {
            const BlockRecord& r = tile_record.blocks[b];
            if (!r.present) {
                std::printf("  block %d lost\n", b);
                continue;
            }
            std::printf("  block %d passes %zu zero %d offset %u lengths", b, r.passes.size(),
                        r.zero_planes, r.passes.empty() ? 0u : r.passes[0].offset);
            for (const PassRef& p : r.passes) std::printf(" %u%s", p.length, p.erased ? "e" : "");
            std::printf(" cycles %u\n", tile.block_cycles[b]);
        }
    }
    std::printf("counters code_blocks %llu rolled_back %llu lost %llu resyncs %llu header_errors %llu "
                "cycles %llu\n",
                static_cast<unsigned long long>(counters.code_blocks),
                static_cast<unsigned long long>(counters.rolled_back),
                static_cast<unsigned long long>(counters.lost_blocks),
                static_cast<unsigned long long>(counters.resyncs),
                static_cast<unsigned long long>(counters.header_errors),
                static_cast<unsigned long long>(counters.t1_cycles));
    return 0;
}
