#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "Vt1_decoder.h"
#include "Vt1_decoder___024root.h"
#include "verilated.h"

namespace {

struct Case {
    int id = 0;
    int band = 0;
    int size = 64;
    int mb = 12;
    int zero = 0;
    std::vector<uint32_t> lengths;
    std::vector<int> erased;
    std::vector<uint8_t> bytes;
    std::vector<uint32_t> parity;
    std::vector<int> status;
    int kept = 0;
    int rolled_back = 0;
    uint64_t cycles = 0;
    std::vector<int32_t> coefficients;
};

bool expect(std::istream& in, const char* word) {
    std::string w;
    return static_cast<bool>(in >> w) && w == word;
}

bool read_case(std::istream& in, Case* c) {
    std::string w;
    if (!(in >> w)) return false;
    if (w != "case") throw std::runtime_error("expected case, got " + w);
    size_t passes = 0;
    bool ok = static_cast<bool>(in >> c->id) && expect(in, "block") &&
              static_cast<bool>(in >> c->band >> c->size >> c->mb >> c->zero >> passes);
    ok = ok && expect(in, "lengths");
    c->lengths.resize(passes);
    for (auto& l : c->lengths) ok = ok && static_cast<bool>(in >> l);
    ok = ok && expect(in, "erased");
    c->erased.resize(passes);
    for (auto& e : c->erased) ok = ok && static_cast<bool>(in >> e);
    size_t count = 0;
    ok = ok && expect(in, "bytes") && static_cast<bool>(in >> count);
    c->bytes.clear();
    while (ok && c->bytes.size() < count) {
        std::string hex;
        ok = static_cast<bool>(in >> hex) && hex.size() % 2 == 0;
        for (size_t i = 0; ok && i < hex.size(); i += 2)
            c->bytes.push_back(static_cast<uint8_t>(std::stoul(hex.substr(i, 2), nullptr, 16)));
    }
    ok = ok && c->bytes.size() == count && expect(in, "parity") && static_cast<bool>(in >> count);
    c->parity.resize(count);
    for (auto& p : c->parity) ok = ok && static_cast<bool>(in >> p);
    ok = ok && expect(in, "status");
    c->status.resize(passes);
    for (auto& s : c->status) ok = ok && static_cast<bool>(in >> s);
    ok = ok && expect(in, "result") && static_cast<bool>(in >> c->kept >> c->rolled_back >> c->cycles);
    ok = ok && expect(in, "coefficients");
    c->coefficients.resize(static_cast<size_t>(c->size) * c->size);
    for (auto& v : c->coefficients) ok = ok && static_cast<bool>(in >> v);
    ok = ok && expect(in, "end");
    if (!ok) throw std::runtime_error("malformed case after id " + std::to_string(c->id));
    return true;
}

// SRAM MODELS
struct Memory {
    std::vector<uint64_t> words;
    std::deque<std::pair<uint64_t, uint64_t>> responses;   // due cycle, data
    int latency = 12;
    explicit Memory(size_t size) : words(size, 0) {}
};

uint64_t lane_word(const uint8_t* b, const bool* bad) {
    uint64_t w = 0;
    for (int i = 0; i < 4; i++) {
        int lane = 3 - i;
        uint32_t v = b[i];
        uint32_t parity = 1;
        for (int k = 0; k < 8; k++) parity ^= (v >> k) & 1;
        if (bad[i]) parity ^= 1;
        w |= static_cast<uint64_t>(v | (parity << 8)) << (9 * lane);
    }
    return w;
}

constexpr int kLoopState = 6;   // S_LOOP in t1_decoder
constexpr int kPassParity = 6;  // pass status of a ring parity error in the vector file

uint64_t coefficient_field(int32_t v) {
    uint32_t m = static_cast<uint32_t>(v < 0 ? -v : v);
    return (v < 0 ? (1u << 17) : 0u) | (m & 0x1FFFF);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string path;
    int latency = 12;
    int stall_percent = 0;
    int limit = 1 << 30;
    bool show_cycles = false;
    bool check_cycles = false;
    int reset_every = 0;
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        if (a == "--latency" && i + 1 < argc) latency = std::atoi(argv[++i]);
        else if (a == "--stall" && i + 1 < argc) stall_percent = std::atoi(argv[++i]);
        else if (a == "--limit" && i + 1 < argc) limit = std::atoi(argv[++i]);
        else if (a == "--cycles") show_cycles = true;
        else if (a == "--check-cycles") check_cycles = true;
        else if (a == "--reset-every" && i + 1 < argc) reset_every = std::atoi(argv[++i]);
        else if (a[0] != '+') path = a;
    }
    std::ifstream in(path);
    if (path.empty() || !in) {
        std::fprintf(stderr, "t1_bench: cannot read vector file '%s'\n", path.c_str());
        return 2;
    }

    Vt1_decoder dut;
    Memory sram_a(1 << 19);
    Memory sram_b(1 << 21);
    sram_a.latency = latency;
    sram_b.latency = latency;
    uint64_t now = 0;
    long state_cycles[16] = {0};
    long loop_stalls = 0, loop_scan = 0, loop_p = 0, loop_d = 0, loop_raw = 0;
    int parity_reports = 0;
    uint32_t lfsr = 1;
    auto rnd = [&]() {
        lfsr ^= lfsr << 13;
        lfsr ^= lfsr >> 17;
        lfsr ^= lfsr << 5;
        return lfsr;
    };

    auto tick = [&]() {
        // Inputs for this cycle
        dut.a_req_ready = stall_percent == 0 || static_cast<int>(rnd() % 100) >= stall_percent;
        dut.b_req_ready = stall_percent == 0 || static_cast<int>(rnd() % 100) >= stall_percent;
        dut.a_rsp_valid = 0;
        dut.b_rsp_valid = 0;
        if (!sram_a.responses.empty() && sram_a.responses.front().first <= now) {
            dut.a_rsp_valid = 1;
            dut.a_rsp_rdata = sram_a.responses.front().second;
            sram_a.responses.pop_front();
        }
        if (!sram_b.responses.empty() && sram_b.responses.front().first <= now) {
            dut.b_rsp_valid = 1;
            dut.b_rsp_rdata = sram_b.responses.front().second;
            sram_b.responses.pop_front();
        }
        dut.clk = 0;
        dut.eval();

        // Requests seen at the edge
        if (dut.a_req_valid && dut.a_req_ready) {
            uint32_t addr = dut.a_req_addr;
            if (dut.a_req_write) sram_a.words[addr] = dut.a_req_wdata;
            sram_a.responses.push_back({now + sram_a.latency, sram_a.words[addr]});
        }
        if (dut.b_req_valid && dut.b_req_ready) {
            uint32_t addr = dut.b_req_addr;
            sram_b.responses.push_back({now + sram_b.latency, sram_b.words[addr]});
        }
        dut.clk = 1;
        dut.eval();
        now++;
        parity_reports += dut.parity_error;
        // Loop cycles by kind, from the decoder's own decode of its state
        auto* r = dut.rootp;
        int state = r->t1_decoder__DOT__state_q;
        state_cycles[state & 15]++;
        if (state == kLoopState) {
            if (r->t1_decoder__DOT__stall) loop_stalls++;
            else if (r->t1_decoder__DOT__cycle_scan) loop_scan++;
            else if (r->t1_decoder__DOT__cycle_p) loop_p++;
            else if (r->t1_decoder__DOT__cycle_d) loop_d++;
            else if (r->t1_decoder__DOT__cycle_raw) loop_raw++;
        }
    };

    dut.rst_n = 0;
    dut.job_valid = 0;
    dut.done_ready = 1;
    tick();
    dut.rst_n = 1;
    for (int i = 0; i < 1100; i++) tick();

    int passed = 0, failed = 0, seen = 0, resets = 0;
    long long cycle_diff_sum = 0, cycle_model_sum = 0, cycle_rtl_sum = 0;
    Case c;
    while (seen < limit && read_case(in, &c)) {
        seen++;

        // Record and ring contents
        uint32_t slot = static_cast<uint32_t>(c.id * 37 % 1024);
        uint32_t offset = static_cast<uint32_t>(c.id * 101 % 1448);
        uint32_t record = 0x40000 + (c.id % 128) * 0x400 + (c.id % 19) * 32;
        uint64_t word0 = (1ull << 35) | (static_cast<uint64_t>(c.lengths.size()) << 28) |
                         (static_cast<uint64_t>(c.zero) << 23) | (slot << 11) | offset;
        sram_a.words[record] = word0;
        for (int i = 0; i < 20; i++) {
            uint64_t w = 0;
            for (int half = 0; half < 2; half++) {
                size_t p = static_cast<size_t>(2 * i + half);
                uint64_t field = 0;
                if (p < c.lengths.size()) field = (c.erased[p] ? (1u << 17) : 0u) | (c.lengths[p] & 0xFFFF);
                w |= field << (half ? 0 : 18);
            }
            sram_a.words[record + 1 + i] = w;
        }
        std::vector<uint8_t> ring_bytes(offset, 0x55);
        ring_bytes.insert(ring_bytes.end(), c.bytes.begin(), c.bytes.end());
        std::vector<bool> bad(ring_bytes.size() + 8, false);
        for (uint32_t p : c.parity) bad[offset + p] = true;
        while (ring_bytes.size() % 4) ring_bytes.push_back(0xA5);
        for (size_t i = 0; i < ring_bytes.size(); i += 4) {
            size_t byte_index = i;
            uint32_t s = (slot + static_cast<uint32_t>(byte_index / 1448)) % 1024;
            uint32_t word = static_cast<uint32_t>((byte_index % 1448) / 4);
            bool lane_bad[4] = {bad[i], bad[i + 1], bad[i + 2], bad[i + 3]};
            sram_b.words[s * 384 + word] = lane_word(&ring_bytes[i], lane_bad);
        }

        // Output area, filled with a marker to see missing writes
        uint32_t out_addr = (c.id % 8) * 0x8000 + 0x100;
        uint32_t stride = static_cast<uint32_t>(c.size) / 2 + 3;
        auto mark_output = [&]() {
            for (int y = 0; y < c.size; y++)
                for (int x = 0; x < c.size / 2; x++) sram_a.words[out_addr + y * stride + x] = 0xDEADBEEFull;
        };
        mark_output();

        int planes = c.mb;
        dut.job_valid = 1;
        dut.job_record = record;
        dut.job_band = static_cast<uint32_t>(c.band);
        dut.job_size_log2 = c.size == 32 ? 5 : 6;
        dut.job_planes = static_cast<uint32_t>(planes);
        dut.job_out_addr = out_addr;
        dut.job_out_stride = stride;
        auto issue = [&]() {
            parity_reports = 0;
            uint64_t start = now;
            while (!dut.job_ready && now - start < 5000) tick();
            tick();
            dut.job_valid = 0;
        };
        issue();

        // Reset in the middle of the block: the memories drop what they owe, and
        // the job waits with valid high, so it is taken in the first cycle it can be.
        if (reset_every > 0 && seen % reset_every == 0) {
            uint64_t run = 10 + rnd() % 30000;
            for (uint64_t k = 0; k < run && !dut.done_valid; k++) tick();
            dut.rst_n = 0;
            dut.eval();
            sram_a.responses.clear();
            sram_b.responses.clear();
            tick();
            tick();
            sram_a.responses.clear();
            sram_b.responses.clear();
            dut.rst_n = 1;
            mark_output();
            dut.job_valid = 1;
            issue();
            resets++;
        }
        uint64_t guard = 0;
        while (!dut.done_valid && guard++ < 3000000) tick();
        if (!dut.done_valid) {
            std::printf("case %d: no done\n", c.id);
            failed++;
            break;
        }
        // The one injected parity error fails its pass, and its word is the
        // only one popped with a failing lane.
        int parity_expected = 0;
        for (int s : c.status) parity_expected += s == kPassParity;
        int kept = dut.done_passes;
        int rolled = dut.done_rolled_back;
        uint64_t cycles = dut.done_cycles;
        tick();

        int bad_coefficients = 0;
        int first_bad = -1;
        for (int y = 0; y < c.size; y++)
            for (int x = 0; x < c.size; x += 2) {
                uint64_t w = sram_a.words[out_addr + y * stride + x / 2];
                uint64_t even = coefficient_field(c.coefficients[y * c.size + x]);
                uint64_t odd = coefficient_field(c.coefficients[y * c.size + x + 1]);
                if (w != ((even << 18) | odd)) {
                    if (first_bad < 0) first_bad = y * c.size + x;
                    bad_coefficients++;
                }
            }
        // The file's count leaves out the latency of the last write response.
        bool cycles_ok = !check_cycles || cycles == c.cycles + static_cast<uint64_t>(latency);
        bool ok = bad_coefficients == 0 && kept == c.kept && rolled == c.rolled_back && cycles_ok &&
                  parity_reports == parity_expected;
        cycle_diff_sum += static_cast<long long>(cycles) - static_cast<long long>(c.cycles);
        cycle_model_sum += static_cast<long long>(c.cycles);
        cycle_rtl_sum += static_cast<long long>(cycles);
        if (getenv("T1_COUNTS")) {
            std::printf("case %d states", c.id);
            for (int i = 2; i < 13; i++) std::printf(" %ld", state_cycles[i]);
            std::printf(" | scan %ld p %ld d %ld raw %ld stall %ld\n", loop_scan, loop_p, loop_d, loop_raw,
                        loop_stalls);
        }
        for (long& v : state_cycles) v = 0;
        loop_stalls = loop_scan = loop_p = loop_d = loop_raw = 0;
        if (show_cycles)
            std::printf("case %d: size %d passes %zu cycles rtl %llu model %llu\n", c.id, c.size,
                        c.lengths.size(), static_cast<unsigned long long>(cycles),
                        static_cast<unsigned long long>(c.cycles));
        if (ok) {
            passed++;
        } else {
            failed++;
            if (failed <= 10) {
                std::printf("case %d: band %d size %d passes %zu kept %d/%d rolled %d/%d, %d bad words, "
                            "cycles %llu/%llu, parity reports %d/%d",
                            c.id, c.band, c.size, c.lengths.size(), kept, c.kept, rolled, c.rolled_back,
                            bad_coefficients, static_cast<unsigned long long>(cycles),
                            static_cast<unsigned long long>(c.cycles + latency), parity_reports,
                            parity_expected);
                if (first_bad >= 0) {
                    int y = first_bad / c.size, x = first_bad % c.size;
                    uint64_t w = sram_a.words[out_addr + y * stride + x / 2];
                    std::printf(", first at (%d,%d) got %llx want %d %d", x, y,
                                static_cast<unsigned long long>(w), c.coefficients[first_bad],
                                c.coefficients[first_bad + 1]);
                }
                std::printf("\n");
            }
        }
    }
    std::printf("cycles: rtl %lld, model %lld, difference %lld\n", cycle_rtl_sum, cycle_model_sum,
                cycle_diff_sum);
    if (reset_every > 0) std::printf("%d resets in mid-block\n", resets);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
