#include <cstdio>
#include <cstdlib>

#include "codec/pgm.h"
#include "codec_scene.h"

int main(int argc, char** argv) {
    if (argc != 7) {
        std::fprintf(stderr, "usage: codec_scene_pgm width height seed noise flat output.pgm\n");
        return 2;
    }
    j2k::Image image;
    image.width = std::atoi(argv[1]);
    image.height = std::atoi(argv[2]);
    image.pixels = codec_test::make_scene(image.width, image.height,
                                          static_cast<uint32_t>(std::atoi(argv[3])),
                                          std::atof(argv[4]), std::atof(argv[5]));
    if (!j2k::write_pgm(argv[6], image, 4095)) {
        std::fprintf(stderr, "codec_scene_pgm: cannot write %s\n", argv[6]);
        return 1;
    }
    return 0;
}
