#include "scene.h"

#include <algorithm>
#include <cctype>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>

namespace scene {

namespace {

constexpr double pi = 3.14159265358979323846;

// RANDOM NUMBERS
// xoshiro256** seeded through splitmix64
class Random {
public:
    explicit Random(uint64_t seed) {
        for (auto& word : state_) {
            seed += 0x9E3779B97F4A7C15ull;
            uint64_t z = seed;
            z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
            z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
            word = z ^ (z >> 31);
        }
    }

    uint64_t next() {
        const uint64_t result = rotate(state_[1] * 5, 7) * 9;
        const uint64_t t = state_[1] << 17;
        state_[2] ^= state_[0];
        state_[3] ^= state_[1];
        state_[1] ^= state_[2];
        state_[0] ^= state_[3];
        state_[2] ^= t;
        state_[3] = rotate(state_[3], 45);
        return result;
    }

    double uniform() { return static_cast<double>(next() >> 11) * 0x1.0p-53; }
    double uniform(double low, double high) { return low + (high - low) * uniform(); }

    double gauss() {
        if (has_spare_) {
            has_spare_ = false;
            return spare_;
        }
        double u1 = uniform();
        while (u1 <= 0.0) u1 = uniform();
        const double u2 = uniform();
        const double radius = std::sqrt(-2.0 * std::log(u1));
        spare_ = radius * std::sin(2.0 * pi * u2);
        has_spare_ = true;
        return radius * std::cos(2.0 * pi * u2);
    }

private:
    static uint64_t rotate(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }
    uint64_t state_[4];
    double spare_ = 0.0;
    bool has_spare_ = false;
};

double clamp01(double x) { return x < 0.0 ? 0.0 : (x > 1.0 ? 1.0 : x); }

// Coverage of a one-pixel antialiased edge at signed distance d (pixels)
double cover(double d) { return clamp01(d + 0.5); }

// EXPOSURE SETTINGS
struct Exposure {
    double full_scale;    // DN of the open field at its centre
    double dark;          // DN with no x-rays
    double quantum_gain;  // DN per detected quantum, sets the Poisson-like noise
    double read_noise;    // DN rms, electronics only
    bool collimated;
};

Exposure exposure_for(Kind kind) {
    switch (kind) {
    case Kind::collimated: return {3400.0, 64.0, 0.12, 0.45, true};
    case Kind::noisy: return {3400.0, 64.0, 1.35, 2.0, false};
    case Kind::nominal: break;
    }
    return {3400.0, 64.0, 0.12, 0.6, false};
}

// ANATOMY
struct Blob {
    double u, v, radius_u, radius_v, amplitude;
};

struct Wave {
    double ku, kv, phase, amplitude;
};

struct Curve {
    double start_u, start_v, end_u, end_v;
    double bend1, freq1, phase1, bend2, freq2, phase2;

    void at(double s, double& u, double& v) const {
        const double du = end_u - start_u, dv = end_v - start_v;
        const double length = std::sqrt(du * du + dv * dv);
        const double nu = -dv / length, nv = du / length;
        const double offset = bend1 * std::sin(2.0 * pi * freq1 * s + phase1) +
                              bend2 * std::sin(2.0 * pi * freq2 * s + phase2);
        u = start_u + du * s + nu * offset;
        v = start_v + dv * s + nv * offset;
    }
};

struct Anatomy {
    double body_u, body_a, body_b;
    std::vector<Blob> organs;
    std::vector<Wave> texture;
    double spine_u, spine_tilt, vertebra_pitch, vertebra_phase;
    std::vector<double> rib_v;
    Curve wire;
    double catheter_lag;
    double field_u, field_v;
    double aperture_u, aperture_v, aperture_half_u, aperture_half_v;
};

Anatomy make_anatomy(uint64_t seed) {
    Random random(seed * 2 + 1);
    Anatomy anatomy;

    anatomy.body_u = random.uniform(-0.06, 0.06);
    anatomy.body_a = random.uniform(0.74, 0.84);
    anatomy.body_b = random.uniform(1.3, 1.5);

    // lungs, heart, then smaller organs
    anatomy.organs.push_back({-0.36 + random.uniform(-0.03, 0.03), -0.18, 0.21, 0.40, -0.42});
    anatomy.organs.push_back({0.34 + random.uniform(-0.03, 0.03), -0.16, 0.20, 0.38, -0.40});
    anatomy.organs.push_back({0.10 + random.uniform(-0.04, 0.04), 0.22, 0.24, 0.22, 0.30});
    for (int i = 0; i < 7; ++i) {
        anatomy.organs.push_back({random.uniform(-0.7, 0.7), random.uniform(-0.9, 0.9),
                                  random.uniform(0.05, 0.2), random.uniform(0.05, 0.2),
                                  random.uniform(-0.15, 0.15)});
    }

    for (int i = 0; i < 8; ++i) {
        const double angle = random.uniform(0.0, 2.0 * pi);
        const double magnitude = random.uniform(3.0, 14.0);
        anatomy.texture.push_back({magnitude * std::cos(angle), magnitude * std::sin(angle),
                                   random.uniform(0.0, 2.0 * pi), random.uniform(0.01, 0.03)});
    }

    anatomy.spine_u = random.uniform(-0.04, 0.06);
    anatomy.spine_tilt = random.uniform(-0.05, 0.05);
    anatomy.vertebra_pitch = random.uniform(0.15, 0.18);
    anatomy.vertebra_phase = random.uniform(0.0, 1.0);
    for (double v = -0.78; v < 0.55; v += random.uniform(0.15, 0.19)) anatomy.rib_v.push_back(v);

    anatomy.wire = {random.uniform(-0.95, -0.8), random.uniform(0.8, 0.95),
                    random.uniform(0.0, 0.2),     random.uniform(-0.4, -0.2),
                    random.uniform(0.05, 0.1),    random.uniform(0.8, 1.4),
                    random.uniform(0.0, 2.0 * pi), random.uniform(0.01, 0.03),
                    random.uniform(2.5, 4.0),     random.uniform(0.0, 2.0 * pi)};
    anatomy.catheter_lag = random.uniform(0.06, 0.1);

    anatomy.field_u = random.uniform(-0.02, 0.02);
    anatomy.field_v = random.uniform(-0.02, 0.02);
    anatomy.aperture_u = random.uniform(-0.2, -0.1);
    anatomy.aperture_v = random.uniform(0.05, 0.15);
    anatomy.aperture_half_u = random.uniform(0.49, 0.52);
    anatomy.aperture_half_v = random.uniform(0.49, 0.52);
    return anatomy;
}

// Distance in pixels from every pixel to a curve, stamped along the curve
void stamp_curve(const Curve& curve, double s_end, double reach, double pixels_per_unit,
                 double centre_x, double centre_y, int width, int height,
                 std::vector<float>& distance) {
    double u0, v0, u1, v1;
    curve.at(0.0, u0, v0);
    curve.at(1.0, u1, v1);
    const double span = std::hypot(u1 - u0, v1 - v0) * pixels_per_unit * 1.6;
    const int steps = std::max(16, static_cast<int>(span * s_end * 3.0));
    const int box = static_cast<int>(std::ceil(reach)) + 1;
    for (int i = 0; i <= steps; ++i) {
        double u, v;
        curve.at(s_end * i / steps, u, v);
        const double cx = centre_x + u * pixels_per_unit;
        const double cy = centre_y + v * pixels_per_unit;
        const int x0 = static_cast<int>(std::floor(cx)) - box;
        const int y0 = static_cast<int>(std::floor(cy)) - box;
        for (int y = std::max(0, y0); y <= std::min(height - 1, y0 + 2 * box + 1); ++y) {
            for (int x = std::max(0, x0); x <= std::min(width - 1, x0 + 2 * box + 1); ++x) {
                const float d = static_cast<float>(std::hypot(x + 0.5 - cx, y + 0.5 - cy));
                float& slot = distance[static_cast<size_t>(y) * width + x];
                if (d < slot) slot = d;
            }
        }
    }
}

double superellipse(double u, double v) { return std::pow(u * u * u * u + v * v * v * v, 0.25); }

}  // namespace

bool parse_kind(const std::string& name, Kind& kind) {
    if (name == "nominal") kind = Kind::nominal;
    else if (name == "collimated") kind = Kind::collimated;
    else if (name == "noisy") kind = Kind::noisy;
    else return false;
    return true;
}

const char* kind_name(Kind kind) {
    switch (kind) {
    case Kind::collimated: return "collimated";
    case Kind::noisy: return "noisy";
    case Kind::nominal: break;
    }
    return "nominal";
}

j2k::Image render(const Settings& settings, int frame) {
    const int width = settings.width, height = settings.height;
    const Anatomy anatomy = make_anatomy(settings.seed);
    Exposure exposure = exposure_for(settings.kind);
    exposure.quantum_gain *= settings.noise_scale;

    // Normalized coordinates run from -1 to 1 along the longer side
    const double pixels_per_unit = 0.5 * std::max(width, height);
    const double pixel = 1.0 / pixels_per_unit;
    const double centre_x = 0.5 * width, centre_y = 0.5 * height;

    // MOTION
    const double t = frame;
    const double breath = 0.012 * std::sin(2.0 * pi * t / 90.0);
    const double pan = 0.0008 * t;
    const double beat = 1.0 + 0.06 * std::sin(2.0 * pi * t / 25.0);
    const double tip = std::min(0.95, 0.55 + 0.003 * t);

    // DEVICES
    const double scale = std::max(width, height) / 1536.0;
    const double wire_radius = std::max(1.0, 1.6 * scale);
    const double catheter_outer = std::max(2.0, 4.5 * scale);
    const double catheter_inner = std::max(1.0, 2.8 * scale);
    Curve wire = anatomy.wire;
    wire.start_u += pan;
    wire.end_u += pan;
    Curve catheter = wire;
    catheter.bend2 *= 0.5;
    std::vector<float> wire_distance(static_cast<size_t>(width) * height, 1e9f);
    std::vector<float> catheter_distance(static_cast<size_t>(width) * height, 1e9f);
    stamp_curve(wire, tip, wire_radius + 1.0, pixels_per_unit, centre_x, centre_y, width,
                height, wire_distance);
    stamp_curve(catheter, tip - anatomy.catheter_lag, catheter_outer + 1.0, pixels_per_unit,
                centre_x, centre_y, width, height, catheter_distance);

    Random noise(settings.seed * 0x9E3779B97F4A7C15ull + static_cast<uint64_t>(frame) * 2 + 7);
    j2k::Image image;
    image.width = width;
    image.height = height;
    image.pixels.resize(static_cast<size_t>(width) * height);

    for (int y = 0; y < height; ++y) {
        for (int x = 0; x < width; ++x) {
            const size_t index = static_cast<size_t>(y) * width + x;
            const double u_screen = (x + 0.5 - centre_x) * pixel;
            const double v_screen = (y + 0.5 - centre_y) * pixel;
            const double u = u_screen - pan;
            const double v = v_screen;

            // Soft tissue
            const double bu = (u - anatomy.body_u) / anatomy.body_a;
            const double bv = v / anatomy.body_b;
            double tissue = std::sqrt(std::max(0.0, 1.0 - bu * bu - bv * bv));
            for (size_t i = 0; i < anatomy.organs.size(); ++i) {
                const Blob& blob = anatomy.organs[i];
                const double du = (u - blob.u) / blob.radius_u;
                const double dv = (v - blob.v - breath) / blob.radius_v;
                const double r2 = du * du + dv * dv;
                const double amplitude = blob.amplitude * (i == 2 ? beat : 1.0);
                tissue += amplitude * std::exp(-r2 * r2);
            }
            for (const Wave& wave : anatomy.texture) {
                tissue += wave.amplitude * std::cos(wave.ku * u + wave.kv * v + wave.phase);
            }
            tissue = std::max(0.0, tissue);

            // Spine
            double bone = 0.0;
            const double spine_centre = anatomy.spine_u + anatomy.spine_tilt * v;
            const double su = (u - spine_centre) / 0.105;
            if (std::fabs(su) < 1.3) {
                const double along = v / anatomy.vertebra_pitch + anatomy.vertebra_phase;
                const double cell = along - std::floor(along) - 0.5;
                const double sv = cell * anatomy.vertebra_pitch / 0.062;
                const double d = superellipse(su, sv);
                const double to_edge = (1.0 - d) * 0.062 * pixels_per_unit;
                const double body = cover(to_edge);
                const double core = cover(to_edge - 3.0 * scale);
                bone += 0.35 * body + 0.45 * (body - core);
                for (int side = -1; side <= 1; side += 2) {
                    const double pu = (su - 0.55 * side) / 0.22;
                    const double pv = sv / 0.45;
                    const double pr = std::sqrt(pu * pu + pv * pv);
                    const double ring = cover((1.0 - pr) * 0.02 * pixels_per_unit) -
                                        cover((0.6 - pr) * 0.02 * pixels_per_unit);
                    bone += 0.3 * ring;
                }
            }

            // Ribs
            const double lateral = std::fabs(u - anatomy.spine_u) - 0.12;
            if (lateral > 0.0 && lateral < 0.66) {
                const double taper = clamp01(lateral / 0.05) * clamp01((0.66 - lateral) / 0.08);
                for (double rib : anatomy.rib_v) {
                    const double centre = rib + breath - 0.35 * lateral + 0.75 * lateral * lateral;
                    const double d = std::fabs(v - centre);
                    const double half = 0.021;
                    const double body = cover((half - d) * pixels_per_unit);
                    const double marrow = cover((0.5 * half - d) * pixels_per_unit);
                    bone += taper * (0.18 * body + 0.3 * (body - marrow));
                }
            }

            // Guidewire and catheter
            const double wire_cover = cover(wire_radius - wire_distance[index]);
            const double catheter_d = catheter_distance[index];
            const double catheter_cover =
                cover(catheter_outer - catheter_d) * (0.35 + 0.65 * cover(catheter_d - catheter_inner));

            const double path = 1.35 * tissue + 1.5 * bone + 1.6 * wire_cover + 0.5 * catheter_cover;

            // Field, vignetting and collimator
            const double fu = u_screen - anatomy.field_u, fv = v_screen - anatomy.field_v;
            const double radius = std::sqrt(fu * fu + fv * fv);
            const double field_radius = 1.06;
            double open = cover((field_radius - radius) * pixels_per_unit * 0.5);
            const double vignette = 1.0 - 0.3 * (radius / field_radius) * (radius / field_radius);
            if (exposure.collimated) {
                const double extent_u = centre_x * pixel, extent_v = centre_y * pixel;
                const double au = (anatomy.aperture_half_u - std::fabs(u_screen / extent_u - anatomy.aperture_u)) * extent_u;
                const double av = (anatomy.aperture_half_v - std::fabs(v_screen / extent_v - anatomy.aperture_v)) * extent_v;
                const double inside = std::min(au, av);
                const double aperture = cover(inside * pixels_per_unit * 0.33);
                open *= aperture;
            }

            const double signal = exposure.full_scale * open * vignette * std::exp(-path);
            const double sigma = std::sqrt(exposure.quantum_gain * signal +
                                           exposure.read_noise * exposure.read_noise);
            const double value = exposure.dark + signal + sigma * noise.gauss();
            const long level = std::lround(value);
            image.pixels[index] = static_cast<uint16_t>(std::clamp(level, 0L, 4095L));
        }
    }
    return image;
}

bool write_pgm(const std::string& path, const j2k::Image& image,
               const std::vector<std::string>& comments) {
    std::ofstream out(path, std::ios::binary);
    if (!out) return false;
    out << "P5\n";
    for (const std::string& line : comments) out << "# " << line << "\n";
    out << image.width << " " << image.height << "\n4095\n";
    std::vector<uint8_t> bytes(image.pixels.size() * 2);
    for (size_t i = 0; i < image.pixels.size(); ++i) {
        bytes[2 * i] = static_cast<uint8_t>(image.pixels[i] >> 8);
        bytes[2 * i + 1] = static_cast<uint8_t>(image.pixels[i]);
    }
    out.write(reinterpret_cast<const char*>(bytes.data()), static_cast<std::streamsize>(bytes.size()));
    return static_cast<bool>(out);
}

bool read_pgm(const std::string& path, j2k::Image& image, std::string& error) {
    std::ifstream in(path, std::ios::binary);
    if (!in) {
        error = "cannot open " + path;
        return false;
    }

    // Header tokens, skipping comments
    auto token = [&in](std::string& word) {
        word.clear();
        int c = in.get();
        while (c != EOF) {
            if (c == '#') {
                while (c != EOF && c != '\n') c = in.get();
            } else if (std::isspace(c)) {
                if (!word.empty()) return true;
            } else {
                word.push_back(static_cast<char>(c));
            }
            c = in.get();
        }
        return !word.empty();
    };
    std::string magic, width, height, maxval;
    if (!token(magic) || magic != "P5" || !token(width) || !token(height) || !token(maxval)) {
        error = path + ": not a binary PGM";
        return false;
    }
    image.width = std::atoi(width.c_str());
    image.height = std::atoi(height.c_str());
    const int max_value = std::atoi(maxval.c_str());
    if (image.width <= 0 || image.height <= 0 || max_value < 256 || max_value > 65535) {
        error = path + ": needs a 16-bit PGM";
        return false;
    }

    std::vector<uint8_t> bytes(static_cast<size_t>(image.width) * image.height * 2);
    in.read(reinterpret_cast<char*>(bytes.data()), static_cast<std::streamsize>(bytes.size()));
    if (in.gcount() != static_cast<std::streamsize>(bytes.size())) {
        error = path + ": short pixel data";
        return false;
    }
    image.pixels.resize(bytes.size() / 2);
    for (size_t i = 0; i < image.pixels.size(); ++i) {
        image.pixels[i] = static_cast<uint16_t>((bytes[2 * i] << 8) | bytes[2 * i + 1]);
        if (image.pixels[i] > 4095) {
            error = path + ": sample above 4095";
            return false;
        }
    }
    return true;
}

// ENTROPY ESTIMATE
namespace {

void lift_forward(std::vector<int>& line, int n) {
    std::vector<int> low(n / 2), high(n / 2);
    auto x = [&](int i) { return line[i < n ? i : 2 * (n - 1) - i]; };
    for (int i = 0; i < n / 2; ++i) high[i] = x(2 * i + 1) - ((x(2 * i) + x(2 * i + 2)) >> 1);
    for (int i = 0; i < n / 2; ++i) {
        const int left = high[i > 0 ? i - 1 : 0];
        low[i] = x(2 * i) + ((left + high[i] + 2) >> 2);
    }
    for (int i = 0; i < n / 2; ++i) {
        line[i] = low[i];
        line[n / 2 + i] = high[i];
    }
}

}  // namespace

double subband_entropy(const j2k::Image& image) {
    const int tile = 256;
    std::map<int, std::map<int, uint64_t>> histograms;  // band id, value, count
    std::vector<int> block(tile * tile), line(tile);
    for (int ty = 0; ty + tile <= image.height; ty += tile) {
        for (int tx = 0; tx + tile <= image.width; tx += tile) {
            for (int y = 0; y < tile; ++y)
                for (int x = 0; x < tile; ++x)
                    block[y * tile + x] = image.pixels[static_cast<size_t>(ty + y) * image.width + tx + x] - 2048;

            int size = tile;
            for (int level = 1; level <= 3; ++level, size /= 2) {
                for (int y = 0; y < size; ++y) {
                    for (int x = 0; x < size; ++x) line[x] = block[y * tile + x];
                    lift_forward(line, size);
                    for (int x = 0; x < size; ++x) block[y * tile + x] = line[x];
                }
                for (int x = 0; x < size; ++x) {
                    for (int y = 0; y < size; ++y) line[y] = block[y * tile + x];
                    lift_forward(line, size);
                    for (int y = 0; y < size; ++y) block[y * tile + x] = line[y];
                }
                const int half = size / 2;
                for (int y = 0; y < size; ++y) {
                    for (int x = 0; x < size; ++x) {
                        if (x < half && y < half) continue;
                        const int band = level * 4 + (x >= half ? 1 : 0) + (y >= half ? 2 : 0);
                        ++histograms[band][block[y * tile + x]];
                    }
                }
            }
            for (int y = 0; y < size; ++y)
                for (int x = 0; x < size; ++x) ++histograms[0][block[y * tile + x]];
        }
    }

    double bits = 0.0;
    for (const auto& band : histograms) {
        uint64_t total = 0;
        for (const auto& entry : band.second) total += entry.second;
        for (const auto& entry : band.second) {
            const double p = static_cast<double>(entry.second) / total;
            bits -= entry.second * std::log2(p);
        }
    }
    return bits / (static_cast<double>(image.width) * image.height);
}

}  // namespace scene
