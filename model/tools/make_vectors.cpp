#include <sys/stat.h>

#include <cerrno>
#include <cstdio>
#include <cstdlib>
#include <string>

#include "../scenes/scene.h"
#include "../system/scenarios.h"
#include "../system/vectors.h"

namespace {

int usage() {
    std::fprintf(stderr,
                 "usage: make_vectors --list\n"
                 "       make_vectors --scenario NAME [--size WxH] [--pgm] --out DIR\n");
    return 2;
}

bool make_folder(const std::string& path) { return mkdir(path.c_str(), 0755) == 0 || errno == EEXIST; }

std::vector<transport::Event> without_soft_resets(const std::vector<transport::Event>& events) {
    std::vector<transport::Event> kept;
    for (const auto& event : events)
        if (event.kind != transport::EventKind::soft_reset) kept.push_back(event);
    return kept;
}

}  // namespace

int main(int argc, char** argv) {
    std::string name, folder;
    int width = 0, height = 0;
    bool pgm = false;
    for (int i = 1; i < argc; ++i) {
        const std::string option = argv[i];
        if (option == "--list") {
            for (const auto& scenario : scenarios::catalogue())
                std::printf("%-18s %dx%d%s  %s\n", scenario.name.c_str(), scenario.width, scenario.height,
                            scenario.pins.empty() ? "" : " (not all at the pins)", scenario.summary.c_str());
            return 0;
        } else if (option == "--scenario" && i + 1 < argc) {
            name = argv[++i];
        } else if (option == "--size" && i + 1 < argc) {
            if (std::sscanf(argv[++i], "%dx%d", &width, &height) != 2) return usage();
        } else if (option == "--out" && i + 1 < argc) {
            folder = argv[++i];
        } else if (option == "--pgm") {
            pgm = true;
        } else {
            return usage();
        }
    }
    const scenarios::Scenario* scenario = scenarios::find(name);
    if (!scenario || folder.empty()) {
        if (!name.empty() && !scenario) std::fprintf(stderr, "make_vectors: no scenario %s\n", name.c_str());
        return usage();
    }
    if ((width || height) && (width % 256 || height % 256 || width < 256 || height < 256 || width > 1536 || height > 1536)) {
        std::fprintf(stderr, "make_vectors: size must be whole 256 x 256 tiles, at most 1536 x 1536\n");
        return 2;
    }

    const auto outcome = scenarios::run(*scenario, width, height, false);
    const scenarios::Context& context = outcome->context;
    const receiver::Result& result = outcome->result;
    const std::string path = folder + "/" + scenario->name;
    if (!make_folder(folder) || !make_folder(path)) {
        std::fprintf(stderr, "make_vectors: cannot make %s\n", path.c_str());
        return 1;
    }

    // TRACES AND VIDEO
    bool written = vectors::write_trace(path + "/link_a.trace", 0, without_soft_resets(outcome->links.events[0]), context.end_ns);
    written = written && vectors::write_trace(path + "/link_b.trace", 1, without_soft_resets(outcome->links.events[1]), context.end_ns);
    written = written && vectors::write_trace(path + "/control.trace", 2, context.control, context.end_ns);
    // Where timing decides which frames are shown, the frames the model skipped
    // are written too, and each frame is judged only on what timing cannot change.
    const bool timed = scenario->by_number;
    written = written && vectors::write_video(path + "/expected.video", result.frames,
                                              timed ? result.skipped_content : std::vector<receiver::FrameOut>{}, timed);

    // COUNTERS
    // Timing decides which frames of a ring-full burst are skipped and which
    // datagrams still fit a FIFO, so those counts are given as sums that
    // timing cannot split, or are read without a bound.
    std::vector<vectors::Counter> counters;
    for (int p = 0; p < 2; ++p) {
        const auto& port = outcome->links.ports[size_t(p)];
        const uint32_t base = 0x10u + 0x10u * uint32_t(p);
        counters.push_back({base + 6, "RX_LINK_DROPS", vectors::Mode::exact, port.counters.link_drops});
        if (!port.counters_exact) continue;
        const uint64_t overflow = result.merge.overflow[size_t(p)];
        // A datagram that finds the FIFO full is counted as overflow, not as a frame
        if (timed) counters.push_back({base + 0, "RX_FRAMES", vectors::Mode::sum, port.counters.frames, base + 5});
        else if (overflow == 0) counters.push_back({base + 0, "RX_FRAMES", vectors::Mode::exact, port.counters.frames});
        else counters.push_back({base + 0, "RX_FRAMES", vectors::Mode::near, port.counters.frames - overflow,
                                 uint32_t(overflow / 4 + 4)});
        counters.push_back({base + 1, "RX_FCS_ERRORS", vectors::Mode::exact, port.counters.fcs_errors});
        counters.push_back({base + 2, "RX_FILTERED", vectors::Mode::exact, port.counters.filtered});
        counters.push_back({base + 3, "RX_CRC_ERRORS", vectors::Mode::exact, port.counters.crc_errors});
        counters.push_back({base + 4, "RX_TRUNCATED", vectors::Mode::exact, port.counters.truncated});
        if (timed) counters.push_back({base + 5, "RX_OVERFLOW", vectors::Mode::minimum, 0});
        else if (overflow == 0) counters.push_back({base + 5, "RX_OVERFLOW", vectors::Mode::exact, 0});
        else counters.push_back({base + 5, "RX_OVERFLOW", vectors::Mode::near, overflow, uint32_t(overflow / 4 + 4)});
    }
    const bool overflowed = result.merge.overflow[0] + result.merge.overflow[1] > 0;
    const uint64_t accepted = result.merge.accepted;
    const bool restarted = result.merge.restarts > 0;
    if (timed && overflowed && !restarted) {
        // Every sequence number in the run is either accepted or declared lost
        counters.push_back({0x30, "MERGE_ACCEPTED", vectors::Mode::sum, accepted + result.merge.lost, 0x33});
        counters.push_back({0x33, "MERGE_LOST", vectors::Mode::minimum, 0});
    } else if (timed && overflowed) {
        // A head restart declares lost whatever of its frame had not arrived, which depends on the drain
        counters.push_back({0x30, "MERGE_ACCEPTED", vectors::Mode::minimum, 0});
        counters.push_back({0x33, "MERGE_LOST", vectors::Mode::minimum, 0});
    } else {
        if (overflowed) counters.push_back({0x30, "MERGE_ACCEPTED", vectors::Mode::near, accepted, uint32_t(accepted / 20 + 4)});
        else counters.push_back({0x30, "MERGE_ACCEPTED", vectors::Mode::exact, accepted});
        counters.push_back({0x33, "MERGE_LOST", overflowed ? vectors::Mode::near : vectors::Mode::exact, result.merge.lost,
                            overflowed ? uint32_t(result.merge.lost / 4 + 4) : 0});
    }
    if (!overflowed)
        counters.push_back({0x31, "MERGE_DUPLICATES", vectors::Mode::sum, result.merge.duplicates + result.merge.late, 0x32});
    // Counted with the decoder counters, so only where timing does not decide what is decoded
    if (!timed) counters.push_back({0x34, "MERGE_PARITY", vectors::Mode::exact, result.decoder.parity_words});
    else if (!result.merge.parity) counters.push_back({0x34, "MERGE_PARITY", vectors::Mode::exact, 0});
    counters.push_back({0x35, "MERGE_RESTARTS", vectors::Mode::exact, result.merge.restarts});
    // Frame counters count from the mem_clk reset
    uint64_t frames_out = 0, degraded = 0, damaged = 0;
    for (const auto& frame : result.frames) {
        if (frame.uncounted || frame.line0_ns < result.counted_from_ns) continue;
        ++frames_out;
        degraded += frame.damage != 0;
        for (uint64_t map = frame.damage; map; map &= map - 1) ++damaged;
    }
    const bool reset = result.counted_from_ns > 0;
    if (timed && !overflowed && !reset) {
        // Every frame sent is either shown or skipped
        counters.push_back({0x40, "FRAMES_OUT", vectors::Mode::sum, frames_out + result.skipped.size(), 0x42});
        counters.push_back({0x42, "FRAMES_SKIPPED", vectors::Mode::minimum, 0});
    } else if (timed) {
        counters.push_back({0x40, "FRAMES_OUT", vectors::Mode::minimum, 1});
        if (!reset) counters.push_back({0x42, "FRAMES_SKIPPED", vectors::Mode::minimum, 0});
    } else {
        counters.push_back({0x40, "FRAMES_OUT", vectors::Mode::exact, frames_out});
        if (!reset) counters.push_back({0x42, "FRAMES_SKIPPED", vectors::Mode::exact, result.skipped.size()});
    }
    if (timed) {
        counters.push_back({0x41, "FRAMES_DEGRADED", vectors::Mode::minimum, 0});
        counters.push_back({0x43, "TILES_DAMAGED", vectors::Mode::minimum, 0});
    } else {
        counters.push_back({0x41, "FRAMES_DEGRADED", vectors::Mode::exact, degraded});
        counters.push_back({0x43, "TILES_DAMAGED", vectors::Mode::exact, damaged});
    }
    if (!timed) {
        counters.push_back({0x44, "BLOCKS_ROLLED_BACK", vectors::Mode::exact, result.decoder.rolled_back});
        counters.push_back({0x45, "BLOCKS_LOST", vectors::Mode::exact, result.decoder.lost_blocks});
        counters.push_back({0x46, "PARSER_RESYNCS", vectors::Mode::exact, result.decoder.resyncs});
        counters.push_back({0x47, "PARSER_HEADER_ERRORS", vectors::Mode::exact, result.decoder.header_errors});
    }
    if (!reset && timed)
        counters.push_back({0x49, "LATENCY_MAX", vectors::Mode::near, vectors::latency_half_limit,
                            vectors::latency_half_limit});
    else if (!reset)
        counters.push_back({0x49, "LATENCY_MAX", vectors::Mode::near, uint64_t(result.latency_max_ns / 10000),
                            vectors::latency_tolerance});
    written = written && vectors::write_counters(path + "/expected.counters", counters);

    // SCENARIO NOTE
    std::FILE* note = std::fopen((path + "/scenario.txt").c_str(), "w");
    if (note) {
        std::fprintf(note, "name %s\nsize %dx%d\nframes_sent %zu\nmatch %s\nend_ns %lld\n", scenario->name.c_str(),
                     context.profile.width, context.profile.height, context.builder->layouts().size(),
                     timed ? "by_number" : "exact", (long long)context.end_ns);
        if (context.config.decoders != 16) std::fprintf(note, "decoders %d\n", context.config.decoders);
        std::fprintf(note, "summary %s\n", scenario->summary.c_str());
        if (!scenario->pins.empty()) std::fprintf(note, "pins %s\n", scenario->pins.c_str());
        std::fprintf(note, "generated by make_vectors --scenario %s --size %dx%d\n", scenario->name.c_str(),
                     context.profile.width, context.profile.height);
        written = std::fclose(note) == 0 && written;
    } else {
        written = false;
    }

    if (pgm) {
        for (const auto& frame : result.frames) {
            j2k::Image image;
            image.width = frame.width;
            image.height = frame.height;
            image.pixels = frame.pixels;
            char file[64];
            std::snprintf(file, sizeof file, "/frame_%05u.pgm", frame.frame);
            written = written && scene::write_pgm(path + file, image, {"generated by make_vectors, expected output"});
        }
    }
    if (!written) {
        std::fprintf(stderr, "make_vectors: cannot write into %s\n", path.c_str());
        return 1;
    }

    std::printf("%s: %zu frames sent, %zu out, %llu degraded, %zu skipped, merge %llu accepted, %llu lost, %llu "
                "restarts, overflow %llu/%llu, latency max %.2f ms, %d timing passes\n",
                scenario->name.c_str(), context.builder->layouts().size(), result.frames.size(),
                (unsigned long long)result.frames_degraded, result.skipped.size(),
                (unsigned long long)result.merge.accepted, (unsigned long long)result.merge.lost,
                (unsigned long long)result.merge.restarts, (unsigned long long)result.merge.overflow[0],
                (unsigned long long)result.merge.overflow[1], result.latency_max_ns / 1e6, result.passes);
    if (!result.converged) {
        std::printf("%s: FAIL, timing passes did not converge in %d passes\n", scenario->name.c_str(), result.passes);
        return 1;
    }
    if (result.unsequenced) std::printf("%s: %llu decoded frames were never sequenced\n", scenario->name.c_str(),
                                        (unsigned long long)result.unsequenced);
    return 0;
}
