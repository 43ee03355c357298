#include <cstdio>
#include <exception>
#include <fstream>

#include "codec/pgm.h"
#include "j2k_codec.h"

int main(int argc, char** argv) {
    if (argc != 3) {
        std::fprintf(stderr, "usage: codec_encode input.pgm output.j2k\n");
        return 2;
    }
    j2k::Image image;
    int maxval;
    std::string error;
    if (!j2k::read_pgm(argv[1], &image, &maxval, &error)) {
        std::fprintf(stderr, "codec_encode: %s\n", error.c_str());
        return 1;
    }
    if (maxval > 4095) {
        std::fprintf(stderr, "codec_encode: maxval %d is above 12 bits\n", maxval);
        return 1;
    }
    try {
        j2k::EncodeStats stats;
        std::vector<uint8_t> codestream = j2k::encode_frame(image, j2k::Profile{}, 0, &stats);
        std::ofstream out(argv[2], std::ios::binary);
        out.write(reinterpret_cast<const char*>(codestream.data()), static_cast<std::streamsize>(codestream.size()));
        if (!out) {
            std::fprintf(stderr, "codec_encode: cannot write %s\n", argv[2]);
            return 1;
        }
        std::printf("%s: %dx%d, %llu bytes, ratio %.3f, %llu code-blocks, %llu passes\n", argv[2],
                    image.width, image.height, static_cast<unsigned long long>(stats.bytes),
                    image.pixels.size() * 1.5 / static_cast<double>(stats.bytes),
                    static_cast<unsigned long long>(stats.code_blocks),
                    static_cast<unsigned long long>(stats.passes));
    } catch (const std::exception& e) {
        std::fprintf(stderr, "codec_encode: %s\n", e.what());
        return 1;
    }
    return 0;
}
