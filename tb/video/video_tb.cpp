#include <verilated.h>
#include "Vvideo_pair.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

std::mt19937_64 rng(2024);
int uniform(int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(rng); }

// Time units are ps, or thirds of a ps in the limit run, where 150 MHz must be exact.
uint64_t kMemPs = 6667;               // 150 MHz
uint64_t kPixPs = 12800;              // 78.125 MHz
uint64_t kUnitsPerNs = 1000;
int kTickCycles = 100;                // mem cycles per time tick, time runs about 15 times fast
int kHtotal = 600;
constexpr int kVblank = 23;
constexpr int kLimit = 4500;

int pattern(int frame, int x, int y) { return (frame * 97 + x * 7 + y * 13 + ((x * y) >> 3)) & 0xFFF; }

uint32_t crc_words(const std::vector<int>& words, int count) {
    uint32_t crc = 0xFFFFFFFFu;
    for (int i = 0; i < count; ++i) {
        const uint8_t bytes[2] = {uint8_t(words[i] >> 8), uint8_t(words[i] & 0xFF)};
        for (uint8_t byte : bytes) {
            crc ^= byte;
            for (int k = 0; k < 8; ++k) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
        }
    }
    return ~crc;
}

struct Tile {
    int index;
    bool damaged;
    int rolled_back, lost;
    bool last;
    bool closed;
};

struct FramePlan {
    int number;
    int wide, high;
    uint64_t ready_cycle;       // tiles available from this mem cycle
    int stamp_offset;           // ticks added to the stamp (negative ages it)
    bool report = true;         // false: no frame time is sent, the unit times it at completion
    int tile_delay;             // mem cycles per tile write
    int deliver;                // tiles delivered, fewer than wide*high cuts the frame
    uint64_t written_at = 0;    // mem cycle of the last tile_written, when set
    std::vector<Tile> tiles;
    // Filled in as the bench runs
    uint32_t stamp = 0;
    bool stamped = false;
    std::set<int> written;
};

struct Shown {
    int frame;
    int latency;
    bool degraded;
    int damaged_tiles;
    uint64_t mem_cycle;
    uint64_t line0_time;
};

struct Bench {
    Vvideo_pair* t;
    uint64_t now_ps = 0, next_mem = 0, next_pix = kPixPs / 3;
    uint64_t mem_cycle = 0, pix_cycle = 0;
    int failures = 0;

    // SRAM B model, port 0
    std::map<uint32_t, uint64_t> sram;
    std::deque<std::pair<uint64_t, uint64_t>> responses;
    uint64_t last_due = 0;

    // Tile source
    std::vector<FramePlan> plans;
    size_t plan = 0, tile = 0;
    enum { WAIT, REQUEST, WRITING } stub = WAIT;
    uint64_t stub_until = 0;
    uint64_t fields_from = 0;  // first cycle the current tile's fields were driven
    uint32_t lost_datagrams = 0;

    // Resets
    uint64_t pix_reset_at = UINT64_MAX, pix_reset_len = 0;
    uint64_t mem_reset_at = UINT64_MAX, mem_reset_len = 0;
    bool mem_reset_seen = false;
    uint64_t pix_reset_cycle_end = 0;

    // Raster monitor
    int last_hsync = 0;
    int64_t hsync_rise = -1;
    int line_de = 0, line_vsync = 0;
    bool line_has_de = false;
    std::vector<int> line_words;
    std::vector<std::vector<int>> frame_lines;
    int blank_lines = 1000;
    int blank_index = 0;
    uint32_t line0_tick = 0;
    uint64_t line0_time = 0;
    uint64_t last_hsync_rise = 0;   // pix cycle
    std::vector<Shown> shown;
    int last_shown = -1;
    int skipped_expected_count = 0;
    std::set<int> reported_skips;
    std::map<int, int> mem_events, pix_events;
    std::set<int> reset_affected;  // frames a reset may drop without a skip report
    bool ignore_next_frame = false;

    explicit Bench(Vvideo_pair* top) : t(top) {}

    void mark_reset_affected() {
        for (const auto& q : plans)
            if (q.stamped && q.number > last_shown) reset_affected.insert(q.number);
    }

    uint64_t tick_shift = 0;  // moves the tick edges against the raster, only between frames
    uint32_t tick() const { return uint32_t((mem_cycle + tick_shift) / kTickCycles) & 0xFFFFFF; }

    void fail(const std::string& what) {
        if (failures < 30) std::printf("FAIL mem %llu pix %llu: %s\n", (unsigned long long)mem_cycle,
                                       (unsigned long long)pix_cycle, what.c_str());
        ++failures;
    }

    // MEM DOMAIN
    void mem_inputs() {
        t->time_now = tick();
        t->lost_datagrams = lost_datagrams;
        t->time_valid = 0;
        t->r_req_ready = uniform(0, 99) < 75;
        t->r_rsp_valid = 0;
        if (!responses.empty() && responses.front().first <= mem_cycle) {
            t->r_rsp_valid = 1;
            t->r_rsp_rdata = responses.front().second;
            responses.pop_front();
        }
        t->tile_written = 0;
        t->tile_req_valid = 0;

        // Both domains start in reset for their first eight cycles.
        const bool in_reset = mem_cycle < 8 || (mem_cycle >= mem_reset_at && mem_cycle < mem_reset_at + mem_reset_len);
        t->mem_rst_n = !in_reset;
        if (in_reset) {
            responses.clear();
            if (mem_cycle < 8) return;
            if (!mem_reset_seen) {
                mem_reset_seen = true;
                mark_reset_affected();
                if (!frame_lines.empty()) ignore_next_frame = true;
                // The unit in front drops its tile, and the merge counters restart.
                lost_datagrams = 0;
                if (plan < plans.size()) {
                    plans[plan].deliver = 0;
                    ++plan;
                    tile = 0;
                }
                stub = WAIT;
                fields_from = 0;
            }
            return;
        }

        // Frame times go out when a frame's data is complete, ahead of its tiles.
        for (auto& q : plans)
            if (!q.stamped && mem_cycle >= q.ready_cycle) {
                q.stamp = (tick() + q.stamp_offset) & 0xFFFFFF;
                q.stamped = true;
                lost_datagrams += q.number % 3;
                if (!q.report) continue;
                t->time_valid = 1;
                t->time_frame = q.number;
                t->time_stamp = q.stamp;
                break;
            }

        if (plan >= plans.size()) return;
        FramePlan& f = plans[plan];
        // Like idwt53, the stub sets the tile fields at least two cycles
        // before it asks, and the sequencer relies on that.
        if (stub == WAIT || stub == REQUEST) {
            const Tile& tl = f.tiles[tile];
            if (fields_from == 0) fields_from = mem_cycle;
            t->tile_req_frame = f.number;
            t->tile_req_tile = tl.index;
            t->tile_req_tiles_wide = f.wide;
            t->tile_req_tiles_high = f.high;
            t->tile_req_damaged = tl.damaged;
            t->tile_req_rolled_back = tl.rolled_back;
            t->tile_req_lost = tl.lost;
            t->tile_req_last = tl.last;
            t->tile_req_closed_by_loss = tl.closed;
        }
        if (stub == WAIT && mem_cycle >= f.ready_cycle && mem_cycle >= stub_until && mem_cycle >= fields_from + 2)
            stub = REQUEST;
        if (stub == WRITING && mem_cycle >= stub_until) {
            t->tile_written = 1;
            if (!f.report && f.tiles[tile].last) f.stamp = tick();
            f.written.insert(f.tiles[tile].index);
            next_tile();
        }
        if (stub == REQUEST) t->tile_req_valid = 1;
    }

    void next_tile() {
        FramePlan& f = plans[plan];
        ++tile;
        stub = WAIT;
        fields_from = 0;
        stub_until = mem_cycle + 4;
        if (int(tile) >= f.deliver) {
            ++plan;
            tile = 0;
        }
    }

    void mem_handshakes() {
        if (!t->mem_rst_n) return;
        if (t->r_req_valid && t->r_req_ready) {
            if (t->r_req_write) fail("write on the video read port");
            const uint64_t due = std::max(last_due + 1, mem_cycle + 3 + uniform(0, 6));
            last_due = due;
            auto it = sram.find(t->r_req_addr);
            responses.push_back({due, it == sram.end() ? 0xDEADBEEFull : it->second});
            if (responses.size() > 16) fail("more than 16 reads outstanding");
        }
        if (t->tile_req_valid && t->tile_grant && stub == REQUEST) {
            FramePlan& f = plans[plan];
            const Tile& tl = f.tiles[tile];
            if (getenv("VIDEO_TB_VERBOSE"))
                std::printf("  grant frame %d tile %d discard %d buffer %d at mem %llu\n", f.number, tl.index,
                            t->tile_grant_discard, t->tile_grant_buffer, (unsigned long long)mem_cycle);
            if (t->tile_grant_discard) {
                next_tile();
            } else {
                const uint32_t base = t->tile_grant_buffer ? 0x121800 : 0x060000;
                const int tx = tl.index % f.wide, ty = tl.index / f.wide;
                for (int y = 0; y < 256; ++y)
                    for (int w = 0; w < 86; ++w) {
                        uint64_t word = 0;
                        for (int s = 0; s < 3; ++s) {
                            const int x = w * 3 + s;
                            if (x < 256)
                                word |= uint64_t(pattern(f.number, tx * 256 + x, ty * 256 + y)) << (24 - 12 * s);
                        }
                        sram[base + (ty * 256 + y) * 516 + tx * 86 + w] = word;
                    }
                stub = WRITING;
                stub_until = std::max(mem_cycle + f.tile_delay, f.written_at);
            }
        }
        if (t->sent_valid && getenv("VIDEO_TB_VERBOSE"))
            std::printf("  sent frame %d at mem %llu\n", t->sent_frame, (unsigned long long)mem_cycle);
        if (t->mem_event_valid) ++mem_events[t->mem_event_code];
        if (t->mem_event_valid)
            std::printf("  mem event 0x%02x at mem %llu\n", t->mem_event_code, (unsigned long long)mem_cycle);
    }

    // PIX DOMAIN
    const FramePlan* find_plan(int number) const {
        for (const auto& p : plans)
            if (p.number == number) return &p;
        return nullptr;
    }

    void end_line() {
        if (line_has_de) {
            if (frame_lines.empty() && getenv("VIDEO_TB_VERBOSE"))
                std::printf("  frame start at pix %llu mem %llu after %d blank lines\n", (unsigned long long)pix_cycle,
                            (unsigned long long)mem_cycle, blank_lines);
            if (blank_lines < 1000 && frame_lines.empty() && blank_lines < kVblank)
                fail("only " + std::to_string(blank_lines) + " blanking lines");
            frame_lines.push_back(line_words);
            blank_lines = 0;
        } else {
            if (!frame_lines.empty()) {
            if (ignore_next_frame) ignore_next_frame = false;
            else finish_frame();
        }
            frame_lines.clear();
            if (blank_lines < 1000) {
                const bool want = blank_lines >= 4 && blank_lines <= 7;
                if ((line_vsync != 0) != want)
                    fail("VSYNC wrong on blanking line " + std::to_string(blank_lines));
                ++blank_lines;
            }
        }
        line_words.clear();
        line_has_de = false;
        line_vsync = 0;
    }

    void finish_frame() {
        if (getenv("VIDEO_TB_VERBOSE"))
            std::printf("  frame end at pix %llu with %zu lines\n", (unsigned long long)pix_cycle, frame_lines.size());
        const std::vector<int>& tr = frame_lines.back();
        const int width = int(tr.size());
        const int height = int(frame_lines.size()) - 1;
        auto field = [&](int i) { return tr[2 * i] | (tr[2 * i + 1] << 12); };
        if (field(0) != 0xA5F00F) { fail("trailer marker"); return; }
        const int number = field(1);
        const FramePlan* p = find_plan(number);
        if (!p) { fail("unknown frame " + std::to_string(number)); return; }
        if (width != p->wide * 256 || height != p->high * 256) fail("frame size");
        int bad = 0;
        for (int y = 0; y < height && y < p->high * 256; ++y)
            for (int x = 0; x < width; ++x) {
                const int tile_index = (y / 256) * p->wide + x / 256;
                if (!p->written.count(tile_index)) continue;   // stale contents, flagged damaged
                if (frame_lines[y][x] != pattern(number, x, y) && bad++ < 3)
                    std::printf("  frame %d x %d y %d got %03x want %03x\n", number, x, y, frame_lines[y][x],
                                pattern(number, x, y));
            }
        if (bad) fail("pixels of frame " + std::to_string(number));

        // Expected fields
        uint64_t damage = 0;
        int rolled = 0, lost = 0;
        bool closed = false;
        for (int t = 0; t < p->wide * p->high; ++t) {
            bool d = !p->written.count(t);
            for (const Tile& tl : p->tiles)
                if (tl.index == t && p->written.count(t)) {
                    d = d || tl.damaged;
                    rolled += tl.rolled_back;
                    lost += tl.lost;
                    closed = closed || tl.closed;
                }
            if (d) damage |= 1ull << t;
        }
        if (p->deliver < p->wide * p->high) closed = true;
        const uint64_t got_damage = uint64_t(field(2)) | (uint64_t(field(3)) << 24);
        if (got_damage != damage) {
            char maps[64];
            std::snprintf(maps, sizeof maps, " %09llx, expected %09llx", (unsigned long long)got_damage,
                          (unsigned long long)damage);
            fail("damage map of frame " + std::to_string(number) + maps);
        }
        const int skipped = field(8);
        const int flags = field(4);
        const int want_flags = (damage ? 1 : 0) | (closed ? 2 : 0) | (skipped ? 4 : 0);
        if (flags != want_flags) fail("flags of frame " + std::to_string(number));
        if (field(6) != rolled || field(7) != lost) fail("block counts of frame " + std::to_string(number));

        // Skips are reported in the first trailer built after them.
        const int listed = std::min(skipped, 4);
        for (int i = 0; i < 4; ++i) {
            const int entry = field(9 + i);
            if (i < listed) reported_skips.insert(entry);
            else if (entry != 0xFFFFFF) fail("skipped list entry " + std::to_string(i) + " not empty");
        }
        if (getenv("VIDEO_TB_VERBOSE"))
            std::printf("  trailer frame %d flags %d skipped %d list %06x %06x %06x %06x latency %d lost %d\n", number,
                        flags, skipped, field(9), field(10), field(11), field(12), field(13), field(5));
        const int latency = field(13);
        const int measured = int((line0_tick - p->stamp) & 0xFFFFFF);
        if (std::abs(latency - measured) > 2)
            fail("latency " + std::to_string(latency) + " measured " + std::to_string(measured));
        if (latency >= kLimit) fail("frame shown past the limit");
        const uint32_t crc = crc_words(tr, 28);
        if (field(14) != int(crc & 0xFFFFFF) || field(15) != int(crc >> 24)) fail("trailer CRC");
        for (int i = 32; i < width; ++i)
            if (tr[i]) { fail("trailer word past the CRC"); break; }
        shown.push_back({number, latency, damage != 0, __builtin_popcountll(damage), mem_cycle, line0_time});
        last_shown = number;
    }

    void pix_monitor() {
        const bool in_reset = pix_cycle < 8 || (pix_cycle >= pix_reset_at && pix_cycle < pix_reset_at + pix_reset_len);
        t->pix_rst_n = !in_reset;
        if (in_reset) {
            if (pix_cycle == pix_reset_at) mark_reset_affected();
            if (pix_cycle < 8) return;
            frame_lines.clear();
            line_words.clear();
            line_has_de = false;
            hsync_rise = -1;
            blank_lines = 1000;
            last_hsync = 0;
            return;
        }
        const int hs = t->vid_hsync;
        if (hs && !last_hsync) {
            if (hsync_rise >= 0) {
                if (int64_t(pix_cycle) - hsync_rise != kHtotal) fail("HSYNC period");
                end_line();
            }
            hsync_rise = int64_t(pix_cycle);
            last_hsync_rise = pix_cycle;
        }
        if (!hs && last_hsync && hsync_rise >= 0 && int64_t(pix_cycle) - hsync_rise != 32)
            fail("HSYNC width");
        last_hsync = hs;
        if (hsync_rise >= 0) {
            const int64_t offset = int64_t(pix_cycle) - hsync_rise;   // 48 is clock 0 of the next line
            if (t->vid_de) {
                if (frame_lines.empty() && !line_has_de) {
                    line0_tick = tick();
                    line0_time = now_ps - kPixPs;   // DE is a register, set at the previous edge
                }
                if (offset < 48) fail("DE before line start");
                line_has_de = true;
                line_words.push_back(t->vid_data);
            }
            if (offset == 48 + 10 && t->vid_vsync) line_vsync = 1;
        }
        if (t->pix_event_valid) ++pix_events[t->pix_event_code];
        if (t->pix_event_valid)
            std::printf("  pix event 0x%02x at pix %llu\n", t->pix_event_code, (unsigned long long)pix_cycle);
    }

    void run(uint64_t until_mem_cycle) {
        while (mem_cycle < until_mem_cycle) {
            if (next_mem <= next_pix) {
                now_ps = next_mem;
                mem_inputs();
                t->mem_clk = 0;
                t->eval();
                mem_handshakes();
                t->mem_clk = 1;
                t->eval();
                t->mem_clk = 0;
                ++mem_cycle;
                next_mem += kMemPs;
            } else {
                now_ps = next_pix;
                pix_monitor();
                t->pix_clk = 0;
                t->eval();
                t->pix_clk = 1;
                t->eval();
                t->pix_clk = 0;
                ++pix_cycle;
                next_pix += kPixPs;
            }
        }
    }
};

FramePlan make_plan(int number, int wide, int high, uint64_t ready) {
    FramePlan f;
    f.number = number;
    f.wide = wide;
    f.high = high;
    f.ready_cycle = ready;
    f.stamp_offset = 0;
    f.tile_delay = 2000;
    f.deliver = wide * high;
    for (int i = 0; i < wide * high; ++i) f.tiles.push_back({i, false, 0, 0, i == wide * high - 1, false});
    return f;
}

// LATENCY LIMIT AT VID_HTOTAL 1,953
// Ticks and clocks run at their real rates here. Each frame is one tile, and
// its last tile_written is placed at a chosen mem cycle against the next line
// end of the idle raster. The tick edges are moved between frames so that one
// falls a chosen number of cycles before that write.
struct LimitTrial {
    int phase;          // mem cycles from the write to the target line end, negative after it
    int after_edge;     // mem cycles from the tick edge to the write
    int age;            // ticks from the datagram to that edge, 0 for a young frame
    bool shown = false;
    bool skipped = false;
    bool long_start = false;   // line 0 two line ends after the target, not one
    double latency_ns = 0;     // arrival to line 0
    int trailer_latency = 0;
};

int run_limit(Vvideo_pair* top) {
    kHtotal = 1953;
    kTickCycles = 1500;
    kMemPs = 20000;
    kPixPs = 38400;
    kUnitsPerNs = 3000;
    const uint64_t limit_units = 45000000ull * kUnitsPerNs;
    Bench b(top);
    top->cfg_htotal = kHtotal;
    top->cfg_vblank = kVblank;
    top->mem_rst_n = 0;
    top->pix_rst_n = 0;
    top->time_valid = 0;
    top->eval();
    b.mem_reset_at = 0;
    b.run(200000);

    int number = 300;
    auto attempt = [&](LimitTrial trial) {
        // Target line end, far enough ahead for the tile and for blanking
        const uint64_t ahead = (b.mem_cycle + 155000) * kMemPs;
        uint64_t end_cycle = b.last_hsync_rise;
        while (kPixPs / 3 + end_cycle * kPixPs < ahead) end_cycle += kHtotal;
        const uint64_t target = kPixPs / 3 + end_cycle * kPixPs;
        const uint64_t write = uint64_t(int64_t(target) - int64_t(trial.phase) * int64_t(kMemPs)) / kMemPs;

        FramePlan f = make_plan(number++, 1, 1, b.mem_cycle + 100);
        f.tile_delay = 100;
        f.written_at = write;
        int64_t arrival = 0;
        if (trial.age) {
            const uint64_t edge = write - uint64_t(trial.after_edge);
            b.tick_shift += (kTickCycles - (edge + b.tick_shift) % kTickCycles) % kTickCycles;
            const int64_t tick = int64_t((edge + b.tick_shift) / kTickCycles);
            const int64_t ready_tick = int64_t((f.ready_cycle + b.tick_shift) / kTickCycles);
            f.stamp_offset = int(tick - trial.age - ready_tick);
            // The datagram ends one unit after the edge of its tick
            arrival = ((tick - trial.age) * kTickCycles - int64_t(b.tick_shift)) * int64_t(kMemPs) + 1;
        }
        b.plans.push_back(f);

        const size_t shown_before = b.shown.size();
        const uint32_t skipped_before = top->frames_skipped;
        const uint64_t give_up = b.mem_cycle + 3000000;
        while (b.shown.size() == shown_before && top->frames_skipped == skipped_before && b.mem_cycle < give_up)
            b.run(b.mem_cycle + 500);
        if (b.shown.size() > shown_before) {
            const Shown& got = b.shown.back();
            trial.shown = true;
            trial.trailer_latency = got.latency;
            trial.long_start = got.line0_time > target + kHtotal * kPixPs * 3 / 2;
            trial.latency_ns = (double(got.line0_time) - double(arrival)) / double(kUnitsPerNs);
            if (trial.age && int64_t(got.line0_time) - arrival > int64_t(limit_units))
                b.fail("frame " + std::to_string(f.number) + " line 0 " + std::to_string(trial.latency_ns) +
                       " ns after its last datagram");
        } else if (top->frames_skipped != skipped_before) {
            trial.skipped = true;
            b.run(b.mem_cycle + 20000);
        } else {
            b.fail("frame " + std::to_string(f.number) + " neither shown nor skipped");
        }
        if (trial.age)
            std::printf("  frame %d: age %d ticks, write %d cycles before a line end, %d after a tick edge, %s",
                        f.number, trial.age, trial.phase, trial.after_edge, trial.shown ? "shown" : "skipped");
        else
            std::printf("  frame %d: write %d cycles before a line end, line 0 %s", f.number, trial.phase,
                        trial.long_start ? "two line ends later" : "at the next line end but one");
        if (trial.age && trial.shown)
            std::printf(", trailer latency %d, line 0 %.1f ns after the datagram", trial.trailer_latency,
                        trial.latency_ns);
        std::printf("\n");
        return trial;
    };

    // STARTING POINT OF LINE 0
    // Young frames find the latest write that still makes line 0 two line
    // ends away, where the wait from the swap to line 0 is longest.
    // The target is taken from HSYNC, so the line end of video_out lies a
    // fixed distance after it. The span tried is shorter than a line.
    int early = -1500, late = 1500;
    const bool early_long = attempt({early, 0, 0}).long_start;
    const bool late_long = attempt({late, 0, 0}).long_start;
    if (!early_long || late_long) {
        b.fail("line 0 does not move to the later line end between the writes tried");
    } else {
        while (late - early > 1) {
            const int middle = (early + late) / 2;
            if (attempt({middle, 0, 0}).long_start) early = middle;
            else late = middle;
        }
    }
    std::printf("latest write with the long start: %d cycles before the line end\n", early);

    // AGED FRAMES AT THE LIMIT
    // Frames that reach 4,495 ticks at the edge come right at the limit. A
    // few ticks younger they are shown under any guard of up to 9 ticks, so
    // the sweep always straddles the limit.
    int shown = 0, skipped = 0;
    double worst = 0;
    auto count = [&](const LimitTrial& trial) {
        shown += trial.shown;
        skipped += trial.skipped;
        if (trial.shown) worst = std::max(worst, trial.latency_ns);
    };
    for (int phase = early; phase >= early - 2; --phase) {
        count(attempt({phase, 0, 4491}));
        for (int after_edge = -2; after_edge <= 6; ++after_edge) count(attempt({phase, after_edge, 4495}));
    }
    std::printf("aged frames: %d shown, %d skipped, longest line 0 %.1f ns after the datagram\n", shown, skipped,
                worst);
    if (shown == 0 || skipped == 0) b.fail("the aged frames did not straddle the limit");

    const bool ok = b.failures == 0;
    std::printf("%d passed, %d failed\n", ok ? 1 : 0, ok ? 0 : 1);
    delete top;
    return ok ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc > 1 && std::string(argv[argc - 1]) == "limit") return run_limit(new Vvideo_pair);
    // Full-width lines: 1536 x 256 frames at 1,600 clocks per line.
    const bool wide = argc > 1 && std::string(argv[argc - 1]) == "wide";
    if (wide) {
        kHtotal = 1600;
        kTickCycles = 267;
    }
    auto* top = new Vvideo_pair;
    Bench b(top);
    top->cfg_htotal = kHtotal;
    top->cfg_vblank = kVblank;
    top->mem_rst_n = 0;
    top->pix_rst_n = 0;
    top->mem_clk = 0;
    top->pix_clk = 0;
    top->tile_req_valid = 0;
    top->tile_written = 0;
    top->time_valid = 0;
    top->r_req_ready = 0;
    top->r_rsp_valid = 0;
    top->eval();

    // One raster frame of 512 x 256 is 280 lines of 600 clocks, about 323,000 mem cycles.
    uint64_t period = 340000;
    uint64_t at = 2000;
    int n = 100;
    auto add = [&](FramePlan f) { b.plans.push_back(f); };
    if (wide) {
        period = 900000;
        for (int i = 0; i < 5; ++i) add(make_plan(n++, 6, 1, i == 0 ? at : at += period));
        b.mem_reset_at = 0;
        std::printf("scenario: 1536 x 256 frames, 1,600 clocks per line\n");
        b.run(at + 2 * period);
        std::printf("frames shown:");
        for (const auto& s : b.shown) std::printf(" %d(%d)", s.frame, s.latency);
        std::printf("\n");
        if (b.shown.size() != 5) b.fail("not every frame shown");
        if (!b.pix_events.empty() || !b.mem_events.empty()) b.fail("events");
        const bool ok = b.failures == 0;
        std::printf("%d passed, %d failed\n", ok ? 1 : 0, ok ? 0 : 1);
        delete top;
        return ok ? 0 : 1;
    }
    add(make_plan(n++, 2, 1, at));
    add(make_plan(n++, 2, 1, at += period));
    {
        FramePlan f = make_plan(n++, 2, 1, at += period);   // damaged tile and block counts
        f.tiles[1].damaged = true;
        f.tiles[1].rolled_back = 3;
        f.tiles[0].lost = 2;
        add(f);
    }
    {
        FramePlan f = make_plan(n++, 2, 1, at += period);   // slow frame
        f.tile_delay = 150000;
        add(f);
    }
    add(make_plan(n++, 2, 1, at += 60000));                 // fast frame right behind it
    {
        FramePlan f = make_plan(n++, 2, 1, at += period);   // reported 44.8 ms old, skipped
        f.stamp_offset = -4480;
        add(f);
    }
    {
        FramePlan f = make_plan(n++, 2, 1, at += period);   // cut after its first tile
        f.deliver = 1;
        f.tiles[0].last = false;
        add(f);
    }
    add(make_plan(n++, 1, 2, at += period));                // 256 x 512
    {
        FramePlan f = make_plan(n++, 2, 1, at += 2 * period);   // closed by a loss, no frame time sent
        f.tiles[1].closed = true;
        f.report = false;
        add(f);
    }
    add(make_plan(n++, 2, 1, at += period));
    const uint64_t resets_from = at + period;
    add(make_plan(n++, 2, 1, at += period));                // pix reset during this one
    add(make_plan(n++, 2, 1, at += period));
    add(make_plan(n++, 2, 1, at += period));                // mem reset around here
    add(make_plan(n++, 2, 1, at += period));
    add(make_plan(n++, 2, 1, at += period));
    add(make_plan(n++, 2, 1, at += period));

    const std::string mode = argc > 1 ? argv[argc - 1] : "";
    const bool resets = mode != "noreset" && mode != "wide";
    if (resets) {
        b.pix_reset_at = (resets_from + 200000) * kMemPs / kPixPs;
        b.pix_reset_len = 20;
        b.mem_reset_at = resets_from + 2 * period + 100000;
        b.mem_reset_len = 30;
    } else {
        b.mem_reset_at = 0;
    }
    std::printf("scenario: %s\n", resets ? "with a pix_clk and a mem_clk reset" : "without resets");

    b.run(at + 3 * period);

    std::printf("frames shown:");
    for (const auto& s : b.shown) std::printf(" %d(%d)", s.frame, s.latency);
    std::printf("\ncounters: out %u degraded %u skipped %u damaged tiles %u latency last %u max %u\n",
                top->frames_out, top->frames_degraded, top->frames_skipped, top->tiles_damaged,
                top->latency_last, top->latency_max);
    if (b.shown.size() < 10) b.fail("too few frames shown");
    for (const auto& p : b.plans) {
        bool was_shown = false;
        for (const auto& s : b.shown) was_shown = was_shown || s.frame == p.number;
        if (!p.stamped || p.deliver == 0) continue;
        const bool reported = b.reported_skips.count(p.number) != 0;
        if (was_shown && reported) b.fail("frame " + std::to_string(p.number) + " shown and reported skipped");
        if (!was_shown && !reported && !b.reset_affected.count(p.number) && p.number < b.shown.back().frame)
            b.fail("frame " + std::to_string(p.number) + " neither shown nor reported skipped");
    }
    // Counters restart with the mem_clk reset.
    uint32_t out = 0, degraded = 0, lat_max = 0, lat_last = 0, damaged = 0;
    for (const auto& s : b.shown)
        if (s.mem_cycle > b.mem_reset_at + b.mem_reset_len) {
            ++out;
            degraded += s.degraded;
            damaged += s.damaged_tiles;
            lat_max = std::max<uint32_t>(lat_max, s.latency);
            lat_last = s.latency;
        }
    if (top->frames_out != out || top->frames_degraded != degraded || top->latency_max != lat_max ||
        top->latency_last != lat_last || top->tiles_damaged != damaged)
        b.fail("counters after the mem_clk reset");
    if (!resets && top->frames_skipped != b.reported_skips.size()) b.fail("FRAMES_SKIPPED");
    // Without resets exactly one frame closes early (0x02) and one has no time (0x01).
    if (!resets) {
        const std::map<int, int> want = {{0x01, 1}, {0x02, 1}};
        if (b.mem_events != want) b.fail("frame_seq events");
        if (!b.pix_events.empty()) b.fail("video_out events");
    }
    std::printf("reported skips:");
    for (int f : b.reported_skips) std::printf(" %d", f);
    std::printf("\n");
    const bool ok = b.failures == 0;
    std::printf("%d passed, %d failed\n", ok ? 1 : 0, ok ? 0 : 1);
    delete top;
    return ok ? 0 : 1;
}
