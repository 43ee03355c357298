#include <cstdio>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "j2k_codec.h"

int main(int argc, char** argv) {
    if (argc != 2) {
        std::fprintf(stderr, "usage: model_tiles PREFIX\n");
        return 2;
    }
    std::string prefix = argv[1];
    std::ifstream payload_file(prefix + ".payload");
    std::ifstream token_file(prefix + ".tokens");
    std::ifstream offset_file(prefix + ".offsets");
    if (!payload_file || !token_file || !offset_file) {
        std::fprintf(stderr, "model_tiles: cannot open %s files\n", prefix.c_str());
        return 2;
    }
    std::vector<uint8_t> payload;
    std::string line;
    while (std::getline(payload_file, line))
        if (!line.empty())
            payload.push_back(static_cast<uint8_t>(std::stoul(line, nullptr, 16)));

    j2k::Profile profile;
    j2k::StreamDecoder decoder(profile);
    j2k::TileResult tile;
    auto drain = [&]() {
        while (decoder.pop(tile))
            std::printf("tile %u %d %d %d %u %d %d %d\n", tile.frame_number, tile.tile_index,
                        tile.tiles_wide, tile.tiles_high, tile.lost_blocks, int(tile.header_error),
                        int(tile.last_of_frame), int(tile.closed_by_loss));
    };

    while (std::getline(token_file, line)) {
        std::istringstream in(line);
        long kind, seq, slot, length, first, last, frame, tile_index, index, nbad;
        long bad[4];
        in >> kind >> seq >> slot >> length >> first >> last >> frame >> tile_index >> index >> nbad
           >> bad[0] >> bad[1] >> bad[2] >> bad[3];
        if (!in) {
            std::fprintf(stderr, "model_tiles: unparsed token line '%s'\n", line.c_str());
            return 2;
        }
        long offset = 0;
        if (!(offset_file >> offset)) {
            std::fprintf(stderr, "model_tiles: offsets file too short\n");
            return 2;
        }
        if (kind == 9)
            break;
        j2k::Slot s;
        s.sequence = static_cast<uint32_t>(seq);
        s.frame_number = static_cast<uint16_t>(frame);
        if (kind == 0) {
            s.first_of_frame = first != 0;
            s.last_of_frame = last != 0;
            s.tile_index = static_cast<uint8_t>(tile_index);
            s.byte_offset = static_cast<uint32_t>(offset);
            s.bytes.assign(payload.begin() + index, payload.begin() + index + length);
            s.erased.assign(length, 0);
            for (long k = 0; k < nbad && k < 4; k++)
                if (bad[k] < length)
                    s.erased[bad[k]] = 1;
        } else if (kind == 1) {
            s.lost = true;
        } else if (kind == 2) {
            s.frame_end = true;
        } else {
            s.stream_end = true;
        }
        decoder.push(s);
        drain();
    }
    decoder.flush();
    drain();
    const j2k::DecoderCounters& c = decoder.counters();
    std::printf("counters %llu %llu\n", static_cast<unsigned long long>(c.resyncs),
                static_cast<unsigned long long>(c.header_errors));
    return 0;
}
