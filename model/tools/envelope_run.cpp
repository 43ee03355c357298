#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <string>

#include "../system/scenarios.h"

namespace {

using scenarios::Context;
constexpr int64_t period = transport::frame_period_ns;
constexpr int64_t datagram_wire_ns = 1538 * 8;

// 80% of 16 decoders at 93.75 MHz, per frame at 30 frame/s
constexpr double budget_per_full_frame = 0.8 * 16 * 93.75e6 / 30.0;

struct Row {
    double bytes = 0;
    double datagrams = 0;
    double passes = 0;
    double cycles = 0;
    double cycles_max = 0;
    double burst_ms = 0;
    double latency_max_ms = 0;
    size_t skipped = 0;
    uint64_t lost = 0;
    size_t degraded = 0;
    size_t out = 0;
    size_t sent = 0;
};

Row measure(const scenarios::Outcome& outcome, double burst_ms) {
    Row row;
    const auto& stats = outcome.context.builder->encode_stats();
    for (const auto& stat : stats) {
        row.bytes += double(stat.bytes);
        row.passes += double(stat.passes);
    }
    row.sent = stats.size();
    row.bytes /= double(row.sent);
    row.passes /= double(row.sent);
    row.datagrams = row.bytes / transport::payload_bytes;
    for (const auto& frame : outcome.result.frames) {
        row.cycles += double(frame.t1_cycles);
        row.cycles_max = std::max(row.cycles_max, double(frame.t1_cycles));
        row.degraded += frame.damage != 0;
    }
    row.out = outcome.result.frames.size();
    if (row.out) row.cycles /= double(row.out);
    row.burst_ms = burst_ms;
    row.latency_max_ms = double(outcome.result.latency_max_ns) / 1e6;
    row.skipped = outcome.result.skipped.size();
    row.lost = outcome.result.merge.lost;
    return row;
}

void print_row(const std::string& name, const Row& row, double budget) {
    const bool inside = row.skipped == 0 && row.lost == 0 && row.out == row.sent && row.latency_max_ms <= 45.0;
    std::printf("| %s | %.0f | %.0f | %.0f | %.2f | %.2f | %.2f | %.1f | %.2f | %zu | %llu | %s |\n", name.c_str(),
                row.bytes, row.datagrams, row.passes, row.cycles / 1e6, row.cycles_max / 1e6,
                row.cycles_max / budget, row.burst_ms, row.latency_max_ms, row.skipped,
                (unsigned long long)row.lost, inside ? "inside" : "outside");
}

// Decoder cycles of one catalogue scenario, built exactly as make_vectors
// builds its vectors, so the figures compare with the top-level bench.
int scenario_cycles(const std::string& name, int width, int height, const std::string& model, double budget) {
    const scenarios::Scenario* scenario = scenarios::find(name);
    if (!scenario) {
        std::fprintf(stderr, "envelope_run: no scenario %s\n", name.c_str());
        return 2;
    }
    const auto outcome = scenarios::run(*scenario, width, height, false);
    const receiver::Result& result = outcome->result;
    std::map<uint16_t, std::pair<size_t, double>> blocks;
    for (const auto& block : result.blocks) {
        blocks[block.frame].first++;
        blocks[block.frame].second += double(block.cycles);
    }

    std::printf("envelope_run --scenario %s --size %dx%d --cycle-model %s\n\n", name.c_str(), width, height,
                model.c_str());
    std::printf("| frame | code-blocks | block cycles, M | frame cycles, M | of budget | latency, ms |\n");
    std::printf("|---|---|---|---|---|---|\n");
    for (const auto& frame : result.frames) {
        const auto counted = blocks[frame.frame];
        std::printf("| %u | %zu | %.3f | %.3f | %.3f | %.2f |\n", frame.frame, counted.first, counted.second / 1e6,
                    double(frame.t1_cycles) / 1e6, double(frame.t1_cycles) / budget, double(frame.latency_ns) / 1e6);
    }
    std::printf("\nframes out %zu, skipped %zu, latency max %.2f ms, budget %.2f M cycles a frame%s%s\n",
                result.frames.size(), result.skipped.size(), double(result.latency_max_ns) / 1e6, budget / 1e6,
                result.area_split_cycles ? ", cycles per block split from tile totals" : "",
                result.converged ? "" : ", timing passes not converged");
    return result.converged ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
    int width = 512, height = 256, frames = 6;
    uint64_t seed = 1;
    std::string model = "rtl";
    std::string scenario_name;
    bool cycles_only = false;
    for (int i = 1; i < argc; ++i) {
        const std::string option = argv[i];
        if (option == "--cycle-model" && i + 1 < argc) {
            model = argv[++i];
        } else if (option == "--seed" && i + 1 < argc) {
            seed = std::strtoull(argv[++i], nullptr, 0);
        } else if (option == "--scenario" && i + 1 < argc) {
            scenario_name = argv[++i];
        } else if (option == "--cycles-only") {
            cycles_only = true;
        } else if (option == "--size" && i + 1 < argc) {
            if (std::sscanf(argv[++i], "%dx%d", &width, &height) != 2) return 2;
        } else if (option == "--frames" && i + 1 < argc) {
            frames = std::atoi(argv[++i]);
        } else {
            std::fprintf(stderr, "usage: envelope_run [--size WxH] [--frames N] [--seed S] "
                                 "[--cycle-model rtl|baseline] [--cycles-only] [--scenario NAME]\n");
            return 2;
        }
    }
    if (model == "baseline") j2k::set_cycle_model(j2k::baseline_cycle_model());
    else if (model == "rtl") j2k::set_cycle_model(j2k::rtl_cycle_model());
    else {
        std::fprintf(stderr, "envelope_run: no cycle model %s\n", model.c_str());
        return 2;
    }
    const double budget = budget_per_full_frame * double(width) * height / (1536.0 * 1536.0);
    if (!scenario_name.empty()) return scenario_cycles(scenario_name, width, height, model, budget);
    std::printf("envelope_run --size %dx%d --frames %d --seed %llu --cycle-model %s%s\n\n", width, height, frames,
                (unsigned long long)seed, model.c_str(), cycles_only ? " --cycles-only" : "");
    std::printf("Cycle budget per frame at 80%% of 16 decoders: %.2f M cycles\n\n", budget / 1e6);

    std::vector<std::string> notes;
    auto run = [&](const std::string& name, const std::function<void(Context&)>& build) {
        scenarios::Scenario scenario;
        scenario.name = name;
        scenario.width = width;
        scenario.height = height;
        scenario.build = [&build, seed](Context& c) {
            c.seed = seed;
            c.scene.seed = seed;
            build(c);
        };
        auto outcome = scenarios::run(scenario, width, height, true);
        if (!outcome->result.converged)
            notes.push_back("a row marked not converged still changed its decoded content after " +
                            std::to_string(outcome->result.passes) + " timing passes");
        return outcome;
    };
    auto print_notes = [&notes] {
        std::sort(notes.begin(), notes.end());
        notes.erase(std::unique(notes.begin(), notes.end()), notes.end());
        for (const std::string& note : notes) std::printf("\nNote: %s.\n", note.c_str());
        notes.clear();
    };

    // CYCLES PER CODE-BLOCK AND PER FRAME
    std::vector<receiver::FrameOut> nominal_frames;
    std::printf("| scene | bytes/frame | ratio | code-blocks | cycles/block mean | cycles/block max 64x64 | "
                "cycles/block max 32x32 | M cycles/tile max | M cycles/frame max | of budget |\n");
    std::printf("|---|---|---|---|---|---|---|---|---|---|\n");
    for (scene::Kind kind : {scene::Kind::nominal, scene::Kind::collimated, scene::Kind::noisy}) {
        const auto outcome = run(scene::kind_name(kind), [&](Context& c) {
            c.scene.kind = kind;
            c.frames = frames;
            c.begin();
            for (int f = 0; f < frames; ++f) c.paced(f, f * period);
            c.finish();
        });
        double total = 0, large = 0, small = 0, bytes = 0;
        size_t blocks = 0;
        std::map<std::pair<int, int>, double> tiles;
        for (const auto& block : outcome->result.blocks) {
            tiles[{block.frame, block.tile}] += double(block.cycles);
            total += double(block.cycles);
            ++blocks;
            (block.block < 4 ? small : large) = std::max(block.block < 4 ? small : large, double(block.cycles));
        }
        for (const auto& stat : outcome->context.builder->encode_stats()) bytes += double(stat.bytes);
        bytes /= double(frames);
        double frame_max = 0, tile_max = 0;
        for (const auto& frame : outcome->result.frames) frame_max = std::max(frame_max, double(frame.t1_cycles));
        for (const auto& tile : tiles) tile_max = std::max(tile_max, tile.second);
        std::printf("| %s | %.0f | %.2f | %zu | %.0f | %.0f | %.0f | %.2f | %.2f | %.2f |\n", scene::kind_name(kind),
                    bytes, double(width) * height * 1.5 / bytes, blocks, blocks ? total / double(blocks) : 0.0, large,
                    small, tile_max / 1e6, frame_max / 1e6, frame_max / budget);
        if (outcome->result.area_split_cycles) notes.push_back(std::string(scene::kind_name(kind)) + ": cycles per block split from tile totals");
        if (kind == scene::Kind::nominal) nominal_frames = outcome->result.frames;
    }

    print_notes();
    if (cycles_only) return 0;

    // LATENCY PER FRAME
    std::printf("\nNominal scene, paced:\n\n| frame | bytes | M cycles | last datagram to complete, ms | latency, ms |\n");
    std::printf("|---|---|---|---|---|\n");
    for (const auto& frame : nominal_frames)
        std::printf("| %u | %llu | %.2f | %.2f | %.2f |\n", frame.frame, (unsigned long long)frame.bytes,
                    double(frame.t1_cycles) / 1e6, double(frame.complete_ns - frame.frame_time_ns) / 1e6,
                    double(frame.latency_ns) / 1e6);

    // ENVELOPE
    std::printf("\n| stream | bytes/frame | datagrams/frame | passes/frame | M cycles/frame mean | M cycles/frame max | "
                "of budget | burst ms | latency max ms | skipped | lost datagrams | 45 ms envelope |\n");
    std::printf("|---|---|---|---|---|---|---|---|---|---|---|---|\n");
    for (double noise : {1.0, 4.0, 16.0, 64.0}) {
        const auto outcome = run("noise", [&](Context& c) {
            c.scene.noise_scale = noise;
            c.frames = frames;
            c.begin();
            for (int f = 0; f < frames; ++f) c.paced(f, f * period);
            c.finish();
        });
        print_row("paced, noise x" + std::to_string(int(noise)), measure(*outcome, 0.0), budget);
    }
    // Slower decoders stand for blocks that need more cycles than the scenes give
    for (double slow : {1.5, 2.0, 2.25, 2.5}) {
        // Twice the frames, so a backlog that grows by a few ms a frame shows
        const int count = 2 * frames;
        const auto outcome = run("slow", [&](Context& c) {
            c.frames = count;
            c.config.decoder_hz /= slow;
            c.begin();
            for (int f = 0; f < count; ++f) c.paced(f, f * period);
            c.finish();
        });
        Row row = measure(*outcome, 0.0);
        row.cycles *= slow;
        row.cycles_max *= slow;
        char name[64];
        std::snprintf(name, sizeof name, "paced, cycles x%.2f", slow);
        print_row(name + std::string(outcome->result.converged ? "" : " (not converged)"), row, budget);
    }
    for (int burst : {1, 2, 3, 4, 6}) {
        double burst_ms = 0;
        const auto outcome = run("burst", [&](Context& c) {
            c.frames = frames;
            c.begin();
            // Groups of frames back to back, each group starting on its own frame period
            for (int f = 0; f < frames; ++f) {
                const int group = f / burst;
                const int64_t start = f % burst == 0 ? 5000000 + group * burst * period : c.last_send_ns + 2 * datagram_wire_ns;
                c.burst(f, start);
                if (f % burst == burst - 1 || f == frames - 1)
                    burst_ms = std::max(burst_ms, double(c.last_send_ns - (5000000 + group * burst * period)) / 1e6);
            }
            c.finish(80000000);
        });
        print_row("bursts of " + std::to_string(burst) + " frames" +
                      std::string(outcome->result.converged ? "" : " (not converged)"),
                  measure(*outcome, burst_ms), budget);
    }
    print_notes();
    return 0;
}
