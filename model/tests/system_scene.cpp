#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>
#include <vector>

#include "../scenes/scene.h"
#include "system_check.h"

namespace {

// Mean absolute difference of 16 x 16 block means, so noise mostly cancels
double block_motion(const j2k::Image& a, const j2k::Image& b) {
    double total = 0.0;
    int blocks = 0;
    for (int by = 0; by + 16 <= a.height; by += 16) {
        for (int bx = 0; bx + 16 <= a.width; bx += 16) {
            double difference = 0.0;
            for (int y = by; y < by + 16; ++y)
                for (int x = bx; x < bx + 16; ++x)
                    difference += double(a.pixels[size_t(y) * a.width + x]) - double(b.pixels[size_t(y) * a.width + x]);
            total += std::fabs(difference / 256.0);
            ++blocks;
        }
    }
    return total / blocks;
}

double dark_fraction(const j2k::Image& image) {
    size_t dark = 0;
    for (uint16_t value : image.pixels) dark += value < 74;
    return double(dark) / image.pixels.size();
}

// Median absolute horizontal difference, binned by level. The median keeps
// edges of bone and wire out of the noise figure.
void noise_by_level(const j2k::Image& image, double& low, double& high) {
    std::vector<double> bins[2];
    for (int y = 0; y < image.height; ++y) {
        const uint16_t* row = &image.pixels[size_t(y) * image.width];
        for (int x = 0; x + 1 < image.width; x += 2) {
            const double level = 0.5 * (row[x] + row[x + 1]);
            const int bin = level > 1800 ? 1 : (level > 300 && level < 700 ? 0 : -1);
            if (bin >= 0) bins[bin].push_back(std::fabs(double(row[x]) - double(row[x + 1])));
        }
    }
    double* results[2] = {&low, &high};
    for (int bin = 0; bin < 2; ++bin) {
        std::vector<double>& values = bins[bin];
        *results[bin] = 0.0;
        if (values.size() < 100) continue;
        std::nth_element(values.begin(), values.begin() + values.size() / 2, values.end());
        *results[bin] = values[values.size() / 2];
    }
}

}  // namespace

int main(int argc, char** argv) {
    Checks checks(argc, argv);
    const bool plant = checks.plant;
    const std::string folder = argc > 1 && argv[argc - 1][0] != '-' ? argv[argc - 1] : "build/system";

    scene::Settings settings;
    settings.width = 512;
    settings.height = 256;
    settings.seed = 11;

    // DETERMINISM
    const j2k::Image first = scene::render(settings, 0);
    scene::Settings other = settings;
    other.seed = plant ? settings.seed + 1 : settings.seed;
    checks.expect(scene::render(other, 0).pixels == first.pixels, "same seed gives the same frame");
    other.seed = plant ? settings.seed : settings.seed + 1;
    checks.expect(scene::render(other, 0).pixels != first.pixels, "another seed gives another frame");

    // SIZE AND RANGE
    j2k::Image ranged = first;
    if (plant) ranged.pixels[100] = 4096;
    bool in_range = ranged.width == 512 && ranged.height == 256 && ranged.pixels.size() == 512u * 256u;
    for (uint16_t value : ranged.pixels) in_range = in_range && value <= 4095;
    checks.expect(in_range, "frame size and 12-bit range");

    // PGM ROUND TRIP
    const std::string path = folder + "/system_scene_roundtrip.pgm";
    checks.expect(scene::write_pgm(plant ? folder + "/missing/none.pgm" : path, first, {"test file"}),
                  "write pgm");
    if (plant) {
        scene::write_pgm(path, first, {"test file"});
        std::fstream file(path, std::ios::in | std::ios::out | std::ios::binary);
        file.seekp(-7, std::ios::end);
        file.put(char(0x7F));
    }
    j2k::Image back;
    std::string error;
    const bool read = scene::read_pgm(path, back, error);
    checks.expect(read && back.width == first.width && back.pixels == first.pixels, "pgm reads back equal");

    // Truncated file must be refused
    {
        std::ifstream in(path, std::ios::binary);
        std::vector<char> bytes((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
        std::ofstream out(path, std::ios::binary | std::ios::trunc);
        out.write(bytes.data(), std::streamsize(bytes.size() - (plant ? 0 : 10)));
    }
    j2k::Image truncated;
    checks.expect(!scene::read_pgm(path, truncated, error), "truncated pgm refused");

    // CASES DIFFER AS INTENDED
    scene::Settings collimated = settings, noisy = settings;
    collimated.kind = scene::Kind::collimated;
    noisy.kind = scene::Kind::noisy;
    const j2k::Image collimated_image = scene::render(collimated, 0);
    const j2k::Image noisy_image = scene::render(noisy, 0);
    const double h_nominal = scene::subband_entropy(first);
    const double h_collimated = scene::subband_entropy(plant ? noisy_image : collimated_image);
    const double h_noisy = scene::subband_entropy(plant ? collimated_image : noisy_image);
    std::printf("entropy 512x256 seed 11: nominal %.3f, collimated %.3f, noisy %.3f bits/sample\n",
                h_nominal, h_collimated, h_noisy);
    checks.expect(h_collimated < h_nominal - 1.5 && h_nominal < h_noisy - 0.5, "entropy order of the cases");
    checks.expect(dark_fraction(plant ? first : collimated_image) > 0.5, "collimator leaves most of the frame dark");

    // Vignetted round field leaves the corners dark
    scene::Settings square = settings;
    square.height = 512;
    j2k::Image field = scene::render(square, 0);
    if (plant) field.pixels[0] = 2000;
    const uint16_t corner = field.pixels[0];
    const uint16_t centre = field.pixels[256 * 512 + 256];
    checks.expect(corner < 80 && centre > 300, "round field with dark corners");

    // Noise grows with signal
    double low = 0.0, high = 0.0;
    j2k::Image flat_noise = first;
    if (plant) {
        for (size_t i = 0; i < flat_noise.pixels.size(); ++i)
            flat_noise.pixels[i] = uint16_t((i < flat_noise.pixels.size() / 2 ? 500 : 2500) + (i * 7919 % 13));
    }
    noise_by_level(flat_noise, low, high);
    std::printf("median neighbour difference: %.1f DN at 300 to 700 DN, %.1f DN above 1800 DN\n", low, high);
    checks.expect(low > 0.0 && high > 1.5 * low, "quantum noise scales with signal");

    // Slow motion between frames
    const j2k::Image next = scene::render(settings, 1);
    const j2k::Image later = scene::render(settings, 30);
    const double step = block_motion(first, plant ? first : next);
    const double drift = block_motion(first, later);
    std::printf("block-mean motion: %.2f DN after 1 frame, %.2f DN after 30 frames\n", step, drift);
    checks.expect(step > 0.2 && step < 8.0 && drift > 2.0 * step, "frames move slowly");

    return checks.finish();
}
