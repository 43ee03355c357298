#pragma once

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <random>
#include <vector>

namespace codec_test {

// Smooth anatomy-like background, a few hard edges, a thin wire and noise
// that grows with the signal. flat_fraction > 0 blanks a collimated border.
inline std::vector<uint16_t> make_scene(int width, int height, uint32_t seed,
                                        double noise_scale = 1.0, double flat_fraction = 0.0) {
    std::mt19937 rng(seed);
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    std::normal_distribution<double> normal(0.0, 1.0);
    double cx = width * (0.4 + 0.2 * uniform(rng));
    double cy = height * (0.4 + 0.2 * uniform(rng));
    double radius = 0.55 * std::min(width, height);
    double bone_x = width * (0.3 + 0.4 * uniform(rng));
    double wire_slope = 0.3 + uniform(rng);
    double wire_offset = height * uniform(rng);
    std::vector<uint16_t> pixels(static_cast<size_t>(width) * height);
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) {
            double dx = (x - cx) / radius, dy = (y - cy) / radius;
            double r2 = dx * dx + dy * dy;
            double v = 2600.0 * std::exp(-0.8 * r2) + 300.0 * std::sin(x * 0.013 + y * 0.007);
            if (std::fabs(x - bone_x - 40.0 * std::sin(y * 0.01)) < 30.0) v -= 700.0;
            if (std::fabs(y - wire_slope * x - wire_offset) < 1.5) v -= 900.0;
            if (r2 > 1.0) v *= std::max(0.0, 1.0 - (r2 - 1.0) * 3.0);
            if (flat_fraction > 0.0) {
                double margin = flat_fraction * 0.5;
                if (x < width * margin || x > width * (1 - margin) || y < height * margin ||
                    y > height * (1 - margin))
                    v = 40.0;
            }
            v += noise_scale * std::sqrt(std::max(v, 1.0)) * 0.6 * normal(rng);
            pixels[static_cast<size_t>(y) * width + x] =
                static_cast<uint16_t>(std::clamp(v + 200.0, 0.0, 4095.0));
        }
    return pixels;
}

// Marker bead: an 11 x 11 square at full scale on a black 256 x 256 tile,
// moved diagonally by shift (0 to 7) from (120, 120).
inline std::vector<uint16_t> bead_tile(int shift) {
    std::vector<uint16_t> pixels(256 * 256, 0);
    for (int y = 120 + shift; y < 131 + shift; y++)
        for (int x = 120 + shift; x < 131 + shift; x++) pixels[y * 256 + x] = 4095;
    return pixels;
}

}  // namespace codec_test
