#include <verilated.h>
#include "Vidwt53.h"
#include "codec/dwt.h"

#include <cmath>
#include <cstdint>
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

namespace {

// REFERENCE TRANSFORM
// Periodic symmetric extension of index i into [0, n).
int reflect(int i, int n) {
    const int period = 2 * (n - 1);
    i %= period;
    if (i < 0) i += period;
    return i < n ? i : period - i;
}

int floor_div(int64_t value, int divisor) {
    int64_t q = value / divisor;
    if ((value % divisor != 0) && ((value < 0) != (divisor < 0))) --q;
    return static_cast<int>(q);
}

// 1D_SR on an interleaved sequence of even length n starting at index 0.
void synthesis_1d(std::vector<int>& y) {
    const int n = static_cast<int>(y.size());
    std::vector<int> x(y);
    auto yy = [&](int i) { return y[reflect(i, n)]; };
    for (int k = 0; 2 * k < n; ++k)
        x[2 * k] = yy(2 * k) - floor_div(int64_t(yy(2 * k - 1)) + yy(2 * k + 1) + 2, 4);
    auto xe = [&](int i) { return x[reflect(i, n)]; };
    for (int k = 0; 2 * k + 1 < n; ++k)
        x[2 * k + 1] = yy(2 * k + 1) + floor_div(int64_t(xe(2 * k)) + xe(2 * k + 2), 2);
    y = x;
}

// 1D_SD, the forward step, used only to make scene-like coefficients.
void analysis_1d(std::vector<int>& x) {
    const int n = static_cast<int>(x.size());
    std::vector<int> y(x);
    auto xx = [&](int i) { return x[reflect(i, n)]; };
    for (int k = 0; 2 * k + 1 < n; ++k)
        y[2 * k + 1] = xx(2 * k + 1) - floor_div(int64_t(xx(2 * k)) + xx(2 * k + 2), 2);
    auto yo = [&](int i) { return y[reflect(i, n)]; };
    for (int k = 0; 2 * k < n; ++k)
        y[2 * k] = xx(2 * k) + floor_div(int64_t(yo(2 * k - 1)) + yo(2 * k + 1) + 2, 4);
    x = y;
}

constexpr int kTile = 256;

// Coefficients of one tile by subband, as the tile buffer holds them.
struct Bands {
    // band[level 1..3][0 HL, 1 LH, 2 HH], ll = 3LL
    std::vector<int> band[4][3];
    std::vector<int> ll;
};

int band_size(int level) { return kTile >> level; }

std::vector<int> synthesize(const Bands& b) {
    std::vector<int> ll = b.ll;
    for (int level = 3; level >= 1; --level) {
        const int m = band_size(level);
        const int n = 2 * m;
        std::vector<int> a(n * n);
        for (int i = 0; i < m; ++i)
            for (int j = 0; j < m; ++j) {
                a[(2 * i) * n + 2 * j]         = ll[i * m + j];
                a[(2 * i) * n + 2 * j + 1]     = b.band[level][0][i * m + j];
                a[(2 * i + 1) * n + 2 * j]     = b.band[level][1][i * m + j];
                a[(2 * i + 1) * n + 2 * j + 1] = b.band[level][2][i * m + j];
            }
        std::vector<int> line(n);
        for (int r = 0; r < n; ++r) {
            for (int c = 0; c < n; ++c) line[c] = a[r * n + c];
            synthesis_1d(line);
            for (int c = 0; c < n; ++c) a[r * n + c] = line[c];
        }
        for (int c = 0; c < n; ++c) {
            for (int r = 0; r < n; ++r) line[r] = a[r * n + c];
            synthesis_1d(line);
            for (int r = 0; r < n; ++r) a[r * n + c] = line[r];
        }
        ll = a;
    }
    return ll;
}

Bands analyze(const std::vector<int>& image) {
    Bands b;
    std::vector<int> ll = image;
    for (int level = 1; level <= 3; ++level) {
        const int n = kTile >> (level - 1);
        const int m = n / 2;
        std::vector<int> line(n);
        for (int c = 0; c < n; ++c) {
            for (int r = 0; r < n; ++r) line[r] = ll[r * n + c];
            analysis_1d(line);
            for (int r = 0; r < n; ++r) ll[r * n + c] = line[r];
        }
        for (int r = 0; r < n; ++r) {
            for (int c = 0; c < n; ++c) line[c] = ll[r * n + c];
            analysis_1d(line);
            for (int c = 0; c < n; ++c) ll[r * n + c] = line[c];
        }
        for (int k = 0; k < 3; ++k) b.band[level][k].assign(m * m, 0);
        std::vector<int> next(m * m);
        for (int i = 0; i < m; ++i)
            for (int j = 0; j < m; ++j) {
                next[i * m + j]                = ll[(2 * i) * n + 2 * j];
                b.band[level][0][i * m + j]    = ll[(2 * i) * n + 2 * j + 1];
                b.band[level][1][i * m + j]    = ll[(2 * i + 1) * n + 2 * j];
                b.band[level][2][i * m + j]    = ll[(2 * i + 1) * n + 2 * j + 1];
            }
        ll = next;
    }
    b.ll = ll;
    return b;
}

// TILE BUFFER LAYOUT
uint32_t band_offset(int level, int kind) {
    static const uint32_t offsets[4][3] = {
        {0, 0, 0}, {0x0000, 0x2000, 0x4000}, {0x6000, 0x6800, 0x7000}, {0x7800, 0x7A00, 0x7C00}};
    return offsets[level][kind];
}

// Code-block of a coefficient, codestream order.
int block_of(int level, int kind, int row, int col) {
    if (level == 3) return 1 + kind;
    if (level == 2) return 4 + kind;
    return 7 + kind * 4 + (row / 64) * 2 + col / 64;
}

uint32_t to_sign_magnitude(int v) {
    const uint32_t mag = static_cast<uint32_t>(v < 0 ? -v : v) & 0x1FFFF;
    return (v < 0 ? 0x20000u : 0u) | mag;
}

void store_band(std::vector<uint64_t>& sram, uint32_t base, const std::vector<int>& band, int m) {
    for (int r = 0; r < m; ++r)
        for (int w = 0; w < m / 2; ++w) {
            const uint64_t even = to_sign_magnitude(band[r * m + 2 * w]);
            const uint64_t odd  = to_sign_magnitude(band[r * m + 2 * w + 1]);
            sram[base + r * (m / 2) + w] = (even << 18) | odd;
        }
}

// A lost code-block reads as zero.
Bands apply_lost(const Bands& in, uint32_t lost) {
    Bands b = in;
    if (lost & 1) std::fill(b.ll.begin(), b.ll.end(), 0);
    for (int level = 1; level <= 3; ++level) {
        const int m = band_size(level);
        for (int k = 0; k < 3; ++k)
            for (int r = 0; r < m; ++r)
                for (int c = 0; c < m; ++c)
                    if (lost & (1u << block_of(level, k, r, c))) b.band[level][k][r * m + c] = 0;
    }
    return b;
}

// STIMULUS
std::mt19937_64 rng(12345);

int uniform(int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(rng); }

Bands random_bands(int magnitude_bits_ll, int magnitude_bits_high) {
    Bands b;
    auto fill = [&](std::vector<int>& v, int m, int bits) {
        v.resize(m * m);
        const int lim = (1 << bits) - 1;
        for (auto& x : v) x = uniform(-lim, lim);
    };
    fill(b.ll, 32, magnitude_bits_ll);
    for (int level = 1; level <= 3; ++level)
        for (int k = 0; k < 3; ++k)
            fill(b.band[level][k], band_size(level), k == 2 ? magnitude_bits_high : magnitude_bits_high - 1);
    return b;
}

std::vector<int> scene_tile(int kind) {
    std::vector<int> img(kTile * kTile);
    const double cx = uniform(0, 255), cy = uniform(0, 255);
    for (int y = 0; y < kTile; ++y)
        for (int x = 0; x < kTile; ++x) {
            double v = 1800 + 900 * std::sin(x * 0.02 + kind) * std::cos(y * 0.015);
            const double d = std::hypot(x - cx, y - cy);
            if (d < 60) v += 700;                          // bone-like disc with a hard edge
            if (std::abs(x - y / 2 - 40) < 2) v -= 1200;   // wire
            v += std::normal_distribution<double>(0, std::sqrt(std::max(v, 1.0)) * 0.6)(rng);
            if (kind == 2 && x > 180) v = 40;              // collimated flat area
            int p = static_cast<int>(v);
            img[y * kTile + x] = std::min(4095, std::max(0, p)) - 2048;
        }
    return img;
}

// BENCH
struct Job {
    int buffer, frame, tile, tw, th;
    uint32_t lost;
    bool discard;
    int fb;
    std::vector<int> expected;   // 256 x 256 pixels after offset and clip
};

struct Bench {
    Vidwt53* top;
    uint64_t cycle = 0;
    std::vector<uint64_t> sram_a;
    std::vector<int64_t> sram_b;         // -1 never written
    std::vector<int> write_count;
    std::deque<std::pair<uint64_t, uint64_t>> a_pending;  // due cycle, data
    std::deque<uint64_t> b_pending;
    int a_ready_pct = 100, b_ready_pct = 100, latency_max = 4;
    int failures = 0;

    explicit Bench(Vidwt53* t) : top(t), sram_a(1 << 19, 0), sram_b(1 << 21, -1), write_count(1 << 21, 0) {}

    bool chance(int pct) { return uniform(0, 99) < pct; }

    void step() {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        ++cycle;
    }
};

int check_fail(Bench& b, const char* what) {
    if (b.failures < 20) std::printf("FAIL cycle %llu: %s\n", (unsigned long long)b.cycle, what);
    ++b.failures;
    return 0;
}

// Runs a list of jobs through the unit. Returns the list of tile cycle counts.
std::vector<int> run_jobs(Bench& b, std::vector<Job>& jobs, const std::vector<Bands>& bands) {
    Vidwt53* t = b.top;
    std::vector<int> cycles;
    size_t next_job = 0, active = SIZE_MAX;
    int grant_wait = -1;
    bool returned = false;
    uint64_t last_a_due = 0, last_b_due = 0;
    uint64_t deadline = b.cycle + 200000ull * (jobs.size() + 1);

    auto load = [&](const Job& j, const Bands& bd) {
        const uint32_t base = j.buffer * 0x8000u;
        for (int level = 1; level <= 3; ++level)
            for (int k = 0; k < 3; ++k)
                store_band(b.sram_a, base + band_offset(level, k), bd.band[level][k], band_size(level));
        store_band(b.sram_a, base + 0x7E00, bd.ll, 32);
    };

    if (!jobs.empty()) load(jobs[0], bands[0]);

    while (b.cycle < deadline) {
        // Inputs for this cycle
        t->job_valid = next_job < jobs.size() && active == SIZE_MAX;
        if (t->job_valid) {
            const Job& j = jobs[next_job];
            t->job_buffer = j.buffer;
            t->job_frame = j.frame;
            t->job_tile = j.tile;
            t->job_tiles_wide = j.tw;
            t->job_tiles_high = j.th;
            t->job_lost_mask = j.lost;
            t->job_damaged = j.lost != 0;
            t->job_rolled_back = 0;
            t->job_lost = 0;
            t->job_last_of_frame = 0;
            t->job_closed_by_loss = 0;
        }
        t->ret_ready = b.chance(70);
        t->a_req_ready = b.chance(b.a_ready_pct);
        t->b_req_ready = b.chance(b.b_ready_pct);
        t->a_rsp_valid = 0;
        if (!b.a_pending.empty() && b.a_pending.front().first <= b.cycle) {
            t->a_rsp_valid = 1;
            t->a_rsp_rdata = b.a_pending.front().second;
            b.a_pending.pop_front();
        }
        t->b_rsp_valid = 0;
        if (!b.b_pending.empty() && b.b_pending.front() <= b.cycle) {
            t->b_rsp_valid = 1;
            b.b_pending.pop_front();
        }
        t->tile_grant = 0;
        t->tile_grant_buffer = 0;
        t->tile_grant_discard = 0;
        if (active != SIZE_MAX && grant_wait == 0) {
            t->tile_grant = 1;
            t->tile_grant_buffer = jobs[active].fb;
            t->tile_grant_discard = jobs[active].discard;
        }

        t->clk = 0;
        t->eval();

        // Handshakes seen at this edge
        if (t->job_valid && t->job_ready) {
            active = next_job++;
            grant_wait = -2;
            returned = false;
        }
        if (t->tile_req_valid && active != SIZE_MAX) {
            if (grant_wait == -2) grant_wait = uniform(0, 12);
            else if (grant_wait > 0) --grant_wait;
            else if (grant_wait == 0) grant_wait = -3;
            const Job& j = jobs[active];
            if (t->tile_req_frame != j.frame || t->tile_req_tile != j.tile)
                check_fail(b, "tile request fields");
        }
        if (t->a_req_valid && t->a_req_ready) {
            const uint64_t due = std::max(last_a_due + 1, b.cycle + 2 + uniform(0, b.latency_max));
            last_a_due = due;
            b.a_pending.push_back({due, b.sram_a[t->a_req_addr] });
            if (t->a_req_write) check_fail(b, "write on the coefficient port");
            if (active == SIZE_MAX || (t->a_req_addr >> 15) != uint32_t(jobs[active].buffer))
                check_fail(b, "read outside the tile buffer");
            if (b.a_pending.size() > 16) check_fail(b, "more than 16 reads outstanding");
        }
        if (t->b_req_valid && t->b_req_ready) {
            const uint64_t due = std::max(last_b_due + 1, b.cycle + 2 + uniform(0, b.latency_max));
            last_b_due = due;
            b.b_pending.push_back(due);
            const uint32_t addr = t->b_req_addr;
            b.sram_b[addr] = t->b_req_wdata;
            ++b.write_count[addr];
            if (!t->b_req_write || t->b_req_byte_en != 0xF) check_fail(b, "pixel write form");
            if (b.b_pending.size() > 16) check_fail(b, "more than 16 writes outstanding");
        }
        if (t->ret_valid && t->ret_ready) {
            if (active == SIZE_MAX || returned) check_fail(b, "unexpected buffer return");
            else if (t->ret_buffer != jobs[active].buffer) check_fail(b, "wrong buffer returned");
            returned = true;
        }
        const bool written = t->tile_written;

        t->clk = 1;
        t->eval();
        ++b.cycle;

        if (written) {
            if (active == SIZE_MAX) { check_fail(b, "tile_written while idle"); continue; }
            Job& j = jobs[active];
            if (!returned) check_fail(b, "tile written before its buffer was returned");
            const int tx = j.tile % j.tw, ty = j.tile / j.tw;
            const uint32_t base = j.fb ? 0x121800 : 0x060000;
            int bad = 0;
            for (int y = 0; y < kTile; ++y)
                for (int w = 0; w < 86; ++w) {
                    const uint32_t addr = base + (ty * 256 + y) * 516 + tx * 86 + w;
                    if (j.discard) {
                        if (b.write_count[addr] != 0) ++bad;
                        continue;
                    }
                    uint64_t expect = 0;
                    for (int s = 0; s < 3; ++s) {
                        const int x = w * 3 + s;
                        const uint64_t p = x < 256 ? uint64_t(j.expected[y * kTile + x]) : 0;
                        expect |= p << (24 - 12 * s);
                    }
                    if (b.write_count[addr] != 1 || uint64_t(b.sram_b[addr]) != expect) {
                        if (bad < 5)
                            std::printf("  tile %d y %d word %d: count %d got %09llx want %09llx\n", j.tile, y, w,
                                        b.write_count[addr], (unsigned long long)b.sram_b[addr],
                                        (unsigned long long)expect);
                        ++bad;
                    }
                    b.write_count[addr] = 0;
                    b.sram_b[addr] = -1;
                }
            if (bad) check_fail(b, "tile pixels differ");
            cycles.push_back(j.discard ? 0 : int(t->tile_cycles));
            active = SIZE_MAX;
            if (next_job < jobs.size()) load(jobs[next_job], bands[next_job]);
            if (next_job == jobs.size()) break;
        }
    }
    if (b.cycle >= deadline) check_fail(b, "time-out");
    for (size_t i = 0; i < b.write_count.size(); ++i)
        if (b.write_count[i]) { check_fail(b, "stray pixel write"); break; }
    return cycles;
}

// The model's inverse transform, Mallat layout, as a second reference.
std::vector<int> model_synthesize(const Bands& bd) {
    std::vector<int32_t> a(kTile * kTile, 0);
    for (int i = 0; i < 32; ++i)
        for (int j = 0; j < 32; ++j) a[i * kTile + j] = bd.ll[i * 32 + j];
    for (int level = 1; level <= 3; ++level) {
        const int m = band_size(level);
        for (int i = 0; i < m; ++i)
            for (int j = 0; j < m; ++j) {
                a[i * kTile + m + j]       = bd.band[level][0][i * m + j];
                a[(m + i) * kTile + j]     = bd.band[level][1][i * m + j];
                a[(m + i) * kTile + m + j] = bd.band[level][2][i * m + j];
            }
    }
    j2k::dwt53_inverse(a.data(), kTile, kTile, 3);
    return std::vector<int>(a.begin(), a.end());
}

int model_mismatches = 0;

std::vector<int> expected_pixels(const Bands& bd) {
    std::vector<int> x = synthesize(bd);
    if (model_synthesize(bd) != x) ++model_mismatches;
    for (auto& v : x) v = std::min(4095, std::max(0, v + 2048));
    return x;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string only = argc > 1 ? argv[1] : "";
    auto* top = new Vidwt53;
    Bench b(top);
    // Every input is defined before the reset ends.
    top->rst_n = 0;
    top->clk = 0;
    top->job_valid = 0;
    top->ret_ready = 0;
    top->a_req_ready = 0;
    top->a_rsp_valid = 0;
    top->b_req_ready = 0;
    top->b_rsp_valid = 0;
    top->tile_grant = 0;
    top->tile_grant_buffer = 0;
    top->tile_grant_discard = 0;
    top->eval();
    b.step();
    b.step();
    top->rst_n = 1;
    b.step();

    int passed = 0, failed = 0;
    auto report = [&](const char* name, int before, const std::vector<int>& cycles) {
        const bool ok = b.failures == before;
        std::printf("%-28s %s", name, ok ? "pass" : "FAIL");
        for (int c : cycles) std::printf(" %d", c);
        std::printf("\n");
        (ok ? passed : failed)++;
    };

    // Level 1 needs 66,050 beats per tile, and the whole unit 66,793 to 66,796
    // cycles with ready memories, so a slower tile there is a throughput fault.
    const int ideal_tile_cycles = 67000;
    auto bound = [&](const std::vector<int>& cycles) {
        for (int c : cycles)
            if (c > ideal_tile_cycles) check_fail(b, "tile slower than 67,000 cycles with ready memories");
        return cycles;
    };

    // Scene tiles, lossless round trip, ideal memories
    {
        int before = b.failures;
        std::vector<Job> jobs;
        std::vector<Bands> bands;
        for (int k = 0; k < 3; ++k) {
            std::vector<int> img = scene_tile(k);
            Bands bd = analyze(img);
            Job j{k, 7, k, 3, 2, 0, false, k & 1, {}};
            j.expected = expected_pixels(bd);
            for (int i = 0; i < kTile * kTile; ++i)
                if (j.expected[i] != img[i] + 2048) { check_fail(b, "reference is not lossless"); break; }
            jobs.push_back(j);
            bands.push_back(bd);
        }
        report("scene ideal", before, bound(run_jobs(b, jobs, bands)));
    }

    // Random coefficients within the profile's Mb, random stalls
    {
        int before = b.failures;
        b.a_ready_pct = 60;
        b.b_ready_pct = 50;
        b.latency_max = 12;
        std::vector<Job> jobs;
        std::vector<Bands> bands;
        for (int k = 0; k < 3; ++k) {
            Bands bd = random_bands(12, 14);
            Job j{uniform(0, 7), 9, 5 + k, 6, 6, 0, false, uniform(0, 1), {}};
            j.expected = expected_pixels(bd);
            jobs.push_back(j);
            bands.push_back(bd);
        }
        report("random Mb stalls", before, run_jobs(b, jobs, bands));
    }

    // Full 17-bit magnitudes, the widest values an 18-bit field can carry
    {
        int before = b.failures;
        b.a_ready_pct = 100;
        b.b_ready_pct = 100;
        b.latency_max = 4;
        std::vector<Job> jobs;
        std::vector<Bands> bands;
        for (int k = 0; k < 2; ++k) {
            Bands bd = random_bands(17, 17);
            if (k == 1) {
                // Alternating extremes drive the lifting sums to their largest magnitude.
                auto ext = [](std::vector<int>& v, int m, int sign) {
                    for (int i = 0; i < m * m; ++i) v[i] = ((i / m + i % m) & 1 ? 1 : -1) * sign * 131071;
                };
                ext(bd.ll, 32, 1);
                for (int level = 1; level <= 3; ++level)
                    for (int kk = 0; kk < 3; ++kk) ext(bd.band[level][kk], band_size(level), kk == 1 ? -1 : 1);
            }
            Job j{k, 10, 35, 6, 6, 0, false, 1, {}};
            j.expected = expected_pixels(bd);
            jobs.push_back(j);
            bands.push_back(bd);
        }
        report("full range", before, bound(run_jobs(b, jobs, bands)));
    }

    // Lost code-blocks, a tile never received and a discarded tile
    {
        int before = b.failures;
        b.a_ready_pct = 80;
        b.b_ready_pct = 80;
        std::vector<Job> jobs;
        std::vector<Bands> bands;
        const uint32_t masks[4] = {0x00001u, 0x7FFFFu, 0x2A5A6u, 0x40080u};
        for (int k = 0; k < 4; ++k) {
            Bands bd = analyze(scene_tile(k));
            Job j{k + 2, 11, k, 2, 2, masks[k], false, 0, {}};
            j.expected = expected_pixels(apply_lost(bd, masks[k]));
            if (masks[k] == 0x7FFFFu)
                for (int v : j.expected) if (v != 2048) { check_fail(b, "lost tile is not 2048"); break; }
            jobs.push_back(j);
            bands.push_back(bd);
        }
        Job d{1, 12, 0, 1, 1, 0, true, 0, {}};
        jobs.push_back(d);
        bands.push_back(random_bands(12, 14));
        report("lost blocks and discard", before, run_jobs(b, jobs, bands));
    }

    {
        const bool ok = model_mismatches == 0;
        std::printf("%-28s %s\n", "reference equals model", ok ? "pass" : "FAIL");
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    delete top;
    return failed ? 1 : 0;
}
