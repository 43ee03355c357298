#include <cstdio>
#include <cstdlib>
#include <string>

#include "../system/scenarios.h"

namespace {

using scenarios::Context;
constexpr int64_t period = transport::frame_period_ns;

struct Tally {
    size_t frames_sent = 0;
    size_t frames_out = 0;
    size_t skipped = 0;
    size_t degraded = 0;
    size_t tiles = 0;
    size_t differ = 0;
    size_t flagged = 0;
    size_t escaped = 0;
    size_t false_flags = 0;
    uint64_t injected = 0;
};

// Every tile of every frame out against the clean source image
Tally score(const scenarios::Outcome& outcome, uint64_t injected) {
    Tally tally;
    tally.frames_sent = outcome.context.builder->layouts().size();
    tally.frames_out = outcome.result.frames.size();
    tally.skipped = outcome.result.skipped.size();
    tally.injected = injected;
    for (const auto& frame : outcome.result.frames) {
        tally.degraded += frame.damage != 0;
        const j2k::Image* source = outcome.context.builder->source(outcome.context.builder->layouts().front().stream,
                                                                   frame.frame);
        const int tiles_wide = frame.width / 256, tiles = tiles_wide * (frame.height / 256);
        for (int t = 0; t < tiles; ++t) {
            bool differs = !source;
            for (int y = 0; source && y < 256 && !differs; ++y) {
                const size_t row = size_t((t / tiles_wide) * 256 + y) * size_t(frame.width) + size_t(t % tiles_wide) * 256;
                for (int x = 0; x < 256 && !differs; ++x) differs = frame.pixels[row + size_t(x)] != source->pixels[row + size_t(x)];
            }
            const bool flagged = frame.damage >> t & 1;
            ++tally.tiles;
            tally.differ += differs;
            tally.flagged += flagged;
            tally.escaped += differs && !flagged;
            tally.false_flags += flagged && !differs;
        }
    }
    return tally;
}

uint64_t mix(uint64_t value) {
    value += 0x9E3779B97F4A7C15ull;
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

struct Case {
    std::string name;
    std::function<void(Context&)> build;
    bool source_errors = false;
    bool one_clean_link = false;  // link B untouched, so nothing may be degraded
};

}  // namespace

int main(int argc, char** argv) {
    int width = 512, height = 256, frames = 8;
    uint64_t seed = 1;
    bool plant = false;  // spoils link B in the one-link cases, so their check must fail
    for (int i = 1; i < argc; ++i) {
        const std::string option = argv[i];
        if (option == "--size" && i + 1 < argc) {
            if (std::sscanf(argv[++i], "%dx%d", &width, &height) != 2) return 2;
        } else if (option == "--frames" && i + 1 < argc) {
            frames = std::atoi(argv[++i]);
        } else if (option == "--seed" && i + 1 < argc) {
            seed = std::strtoull(argv[++i], nullptr, 0);
        } else if (option == "--plant") {
            plant = true;
        } else {
            std::fprintf(stderr, "usage: recovery_run [--size WxH] [--frames N] [--seed S] [--plant]\n");
            return 2;
        }
    }

    // Source errors flip one bit per tile, past the tile-part header, before the CRC is made
    uint64_t source_flips = 0;
    auto flip_per_tile = [&source_flips, seed](int frame) {
        return [&source_flips, seed, frame](std::vector<uint8_t>& codestream) {
            const transport::Markers markers = transport::find_markers(codestream);
            for (size_t t = 0; t < markers.sot.size(); ++t) {
                const uint32_t begin = markers.sot[t] + 14;
                const uint32_t end = t + 1 < markers.sot.size() ? markers.sot[t + 1] : uint32_t(codestream.size() - 2);
                if (end <= begin) continue;
                const uint64_t draw = mix(seed * 1000003 + uint64_t(frame) * 64 + t);
                codestream[begin + draw % (end - begin)] ^= uint8_t(1u << (draw >> 40) % 8);
                ++source_flips;
            }
        };
    };

    std::vector<Case> cases;
    for (double rate : {0.01, 0.05, 0.2}) {
        cases.push_back({"loss " + std::to_string(int(rate * 100)) + "% on link A only", [rate](Context& c) {
                             c.impairments[0].drop_rate = rate;
                             c.impairments[0].spare_messages = false;
                         }, false, true});
    }
    cases.push_back({"loss 20% and FCS errors 5% on A, payload errors 5% on B", [](Context& c) {
                         c.impairments[0].drop_rate = 0.2;
                         c.impairments[0].fcs_rate = 0.05;
                         c.impairments[1].payload_rate = 0.05;
                     }});
    for (double rate : {0.01, 0.05}) {
        cases.push_back({"loss " + std::to_string(int(rate * 100)) + "% on each link", [rate](Context& c) {
                             c.impairments[0].drop_rate = rate;
                             c.impairments[1].drop_rate = rate;
                         }});
    }
    cases.push_back({"loss 2% and payload errors 2% on each link", [](Context& c) {
                         c.impairments[0].drop_rate = 0.02;
                         c.impairments[1].drop_rate = 0.02;
                         c.impairments[0].payload_rate = 0.02;
                         c.impairments[1].payload_rate = 0.02;
                     }});
    cases.push_back({"source corruption, one bit per tile", {}, true});

    std::printf("recovery_run --size %dx%d --frames %d --seed %llu\n\n", width, height, frames,
                (unsigned long long)seed);
    std::printf("| case | frames sent | out | skipped | degraded | tiles | differ | flagged | escaped | "
                "flagged but exact | injected errors | escapes per error |\n");
    std::printf("|---|---|---|---|---|---|---|---|---|---|---|---|\n");
    int failures = 0;
    for (const Case& test : cases) {
        scenarios::Scenario scenario;
        scenario.name = test.name;
        scenario.width = width;
        scenario.height = height;
        source_flips = 0;
        scenario.build = [&](Context& c) {
            c.frames = frames;
            c.seed = seed;
            c.scene.seed = seed;
            c.begin();
            for (int f = 0; f < frames; ++f) {
                if (test.source_errors) c.add(c.image(f), f, f * period, period - 2 * 1538 * 8, flip_per_tile(f));
                else c.paced(f, f * period);
            }
            if (test.build) test.build(c);
            if (plant && test.one_clean_link) c.impairments[1].drop_rate = 0.05;
            c.finish();
        };
        const auto outcome = scenarios::run(scenario, width, height, true);
        const uint64_t injected = test.source_errors ? source_flips : outcome->result.merge.lost;
        const Tally tally = score(*outcome, injected);
        std::printf("| %s | %zu | %zu | %zu | %zu | %zu | %zu | %zu | %zu | %zu | %llu | %.4f |\n", test.name.c_str(),
                    tally.frames_sent, tally.frames_out, tally.skipped, tally.degraded, tally.tiles, tally.differ,
                    tally.flagged, tally.escaped, tally.false_flags, (unsigned long long)tally.injected,
                    tally.injected ? double(tally.escaped) / double(tally.injected) : 0.0);

        // One clean link must carry every frame through untouched
        if (test.one_clean_link && (tally.degraded || tally.differ || tally.frames_out != tally.frames_sent)) {
            std::printf("FAIL %s: a degraded or missing frame with one clean link\n", test.name.c_str());
            ++failures;
        }
        if (!outcome->result.converged) std::printf("note: %s did not converge in %d timing passes\n",
                                                    test.name.c_str(), outcome->result.passes);
    }
    return failures ? 1 : 0;
}
