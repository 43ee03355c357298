#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "../j2k_codec.h"

namespace scene {

enum class Kind { nominal, collimated, noisy };

struct Settings {
    Kind kind = Kind::nominal;
    int width = 1536;   // whole 256 x 256 tiles, at most 1536
    int height = 1536;
    uint64_t seed = 1;
    double noise_scale = 1.0;  // multiplies the quantum noise variance
};

bool parse_kind(const std::string& name, Kind& kind);
const char* kind_name(Kind kind);

// Frame number selects the motion phase and the noise draw, so any frame of
// a sequence can be made alone.
j2k::Image render(const Settings& settings, int frame);

// 16-bit binary PGM, maxval 4095, big-endian samples
bool write_pgm(const std::string& path, const j2k::Image& image,
               const std::vector<std::string>& comments);
bool read_pgm(const std::string& path, j2k::Image& image, std::string& error);

// Zeroth-order entropy of the three-level 5/3 subbands of every tile, in bits
// per sample. It stands in for the encoder when no codestream is at hand.
double subband_entropy(const j2k::Image& image);

}  // namespace scene
