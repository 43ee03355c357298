#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "../scenes/scene.h"

namespace {

int usage() {
    std::fprintf(stderr,
                 "usage: make_scene --kind nominal|collimated|noisy --size WxH [--seed N]\n"
                 "                  [--first N] [--frames N] [--entropy] --out PREFIX\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv) {
    scene::Settings settings;
    std::string prefix;
    int first = 0, frames = 1;
    bool entropy = false;

    for (int i = 1; i < argc; ++i) {
        const std::string option = argv[i];
        const bool has_value = i + 1 < argc;
        if (option == "--kind" && has_value) {
            if (!scene::parse_kind(argv[++i], settings.kind)) return usage();
        } else if (option == "--size" && has_value) {
            if (std::sscanf(argv[++i], "%dx%d", &settings.width, &settings.height) != 2) return usage();
        } else if (option == "--seed" && has_value) {
            settings.seed = std::strtoull(argv[++i], nullptr, 0);
        } else if (option == "--first" && has_value) {
            first = std::atoi(argv[++i]);
        } else if (option == "--frames" && has_value) {
            frames = std::atoi(argv[++i]);
        } else if (option == "--out" && has_value) {
            prefix = argv[++i];
        } else if (option == "--entropy") {
            entropy = true;
        } else {
            return usage();
        }
    }
    if (prefix.empty() || frames < 1 || first < 0) return usage();
    if (settings.width <= 0 || settings.height <= 0 || settings.width % 256 || settings.height % 256 ||
        settings.width > 1536 || settings.height > 1536) {
        std::fprintf(stderr, "make_scene: size must be whole 256 x 256 tiles, at most 1536 x 1536\n");
        return 2;
    }

    for (int frame = first; frame < first + frames; ++frame) {
        const j2k::Image image = scene::render(settings, frame);
        char name[64];
        std::snprintf(name, sizeof name, "_%04d.pgm", frame);
        const std::string path = prefix + name;
        char command[200];
        std::snprintf(command, sizeof command,
                      "make_scene --kind %s --size %dx%d --seed %llu --first %d --frames 1",
                      scene::kind_name(settings.kind), settings.width, settings.height,
                      static_cast<unsigned long long>(settings.seed), frame);
        if (!scene::write_pgm(path, image, {"generated file, do not edit", std::string("made by ") + command})) {
            std::fprintf(stderr, "make_scene: cannot write %s\n", path.c_str());
            return 1;
        }
        if (entropy) {
            const double bits = scene::subband_entropy(image);
            std::printf("%s frame %d: %.3f bits/sample, estimated ratio %.2f:1\n", path.c_str(), frame,
                        bits, 12.0 / bits);
        } else {
            std::printf("%s\n", path.c_str());
        }
    }
    return 0;
}
