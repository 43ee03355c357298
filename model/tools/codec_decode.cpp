#include <cstdio>
#include <cstring>
#include <fstream>
#include <iterator>

#include "codec/pgm.h"
#include "j2k_codec.h"

int main(int argc, char** argv) {
    bool any = false;
    int arg = 1;
    for (; arg < argc && argv[arg][0] == '-'; arg++) {
        if (std::strcmp(argv[arg], "--any-encoder") == 0)
            any = true;
        else if (std::strcmp(argv[arg], "--baseline-cycles") == 0)
            j2k::set_cycle_model(j2k::baseline_cycle_model());
        else
            break;
    }
    if (argc - arg != 2) {
        std::fprintf(stderr, "usage: codec_decode [--any-encoder] [--baseline-cycles] input.j2k output.pgm\n");
        return 2;
    }
    std::ifstream in(argv[arg], std::ios::binary);
    if (!in) {
        std::fprintf(stderr, "codec_decode: cannot open %s\n", argv[arg]);
        return 1;
    }
    std::vector<uint8_t> codestream((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
    j2k::Image image;
    j2k::DecodeReport report;
    if (!j2k::decode_codestream(codestream, !any, &image, &report)) {
        std::fprintf(stderr, "codec_decode: %s: %s\n", argv[arg], report.error.c_str());
        return 1;
    }
    if (!j2k::write_pgm(argv[arg + 1], image, 4095)) {
        std::fprintf(stderr, "codec_decode: cannot write %s\n", argv[arg + 1]);
        return 1;
    }
    const j2k::DecoderCounters& c = report.counters;
    std::printf("%s: %dx%d, %d tiles, %d damaged, %llu code-blocks, %llu rolled back, %llu lost, "
                "%llu resyncs, %llu header errors, %llu tier-1 cycles (block mean %.0f, max %u; tile max %llu)\n",
                argv[arg], image.width, image.height, report.tiles, report.damaged_tiles,
                static_cast<unsigned long long>(c.code_blocks),
                static_cast<unsigned long long>(c.rolled_back),
                static_cast<unsigned long long>(c.lost_blocks),
                static_cast<unsigned long long>(c.resyncs),
                static_cast<unsigned long long>(c.header_errors),
                static_cast<unsigned long long>(c.t1_cycles),
                c.code_blocks ? static_cast<double>(c.t1_cycles) / c.code_blocks : 0.0,
                report.max_block_cycles, static_cast<unsigned long long>(report.max_tile_cycles));
    bool clean = report.damaged_tiles == 0 && c.header_errors == 0 && c.resyncs == 0;
    return clean ? 0 : 3;
}
