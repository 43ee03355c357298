#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vreceiver_top.h"
#include "Vreceiver_top___024root.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "bench_files.h"
#include "bench_link.h"
#include "bench_profile.h"
#include "bench_sram.h"
#include "bench_video.h"

using namespace bench;

// The synthesized netlist keeps the hierarchical instance names as escaped
// identifiers, which Verilator spells with __02e for the dot.
#ifdef BENCH_GATE
#define PLL_FIELD(pll, field) receiver_top__DOT__u_clock_reset__02e##pll##__DOT__##field
#else
#define PLL_FIELD(pll, field) receiver_top__DOT__u_clock_reset__DOT__##pll##__DOT__##field
#endif
#define DECODER_FIELD(d, field) receiver_top__DOT__g_decoder__BRA__##d##__KET____DOT__g_built__DOT__u_decoder__DOT__##field

namespace {

constexpr Time kRefHalf = 20000;        // 25 MHz
constexpr Time kResetAssert = 100000;
constexpr Time kResetRelease = 2000000;
constexpr Time kLockTime = 1000000;
constexpr Time kTraceStart = 150000000;  // trace time 0, after the ports' 100 us of steady clock
constexpr Time kSpiHalf = 50000;         // 10 MHz
constexpr Time kBoardResetLength = 2000000;
constexpr Time kMemHalfPeriod = 3400;
constexpr unsigned kStatusRegister = 0x03;
constexpr unsigned kSoftResetRegister = 0x02;
#ifndef BENCH_DECODERS
#define BENCH_DECODERS 16
#endif
#if BENCH_DECODERS != 16 && BENCH_DECODERS != 4
#error "the harness binds the decoder nets of 4 or 16 decoders only"
#endif
constexpr int kDecoders = BENCH_DECODERS;  // DECODER_COUNT of the build
constexpr unsigned kBridgeOrder = 32;     // requests in flight through each SRAM A bridge (SRAM_A_ORDER)
constexpr uint64_t kFrameBudget = 40000000;  // 80% of 16 decoders x 93.75 MHz x 33.3 ms

struct Options {
  std::string folder;
  std::string name;
  uint64_t seed = 1;
  double ppm_a = 100.0;
  double ppm_b = -100.0;
  Time jitter = 30;
  Time board = 4600;
  double drain_ms = 50.0;
  double timeout_s = 1800.0;
  double board_reset_ms = -1.0;  // trace time of a board reset in mid-traffic
  bool progress = false;
  bool profile = false;
  std::string coverage;
  double merge_profile_ms = 0.0;  // interval of the merge profile lines, none when zero
};

// Harness-driven outputs of one EHXPLLL.
struct PllDriver {
  CData* clocks = nullptr;
  CData* locked = nullptr;
  double half[4] = {};
  Time start[4] = {};
  uint64_t edge[4] = {};
  Time next[4] = {};
  bool enabled[4] = {};

  void setup(CData* clocks_var, CData* locked_var, uint32_t multiplier, uint32_t input_div,
             const VlUnpacked<IData, 4>& div, const VlUnpacked<IData, 4>& phase, CData enable) {
    clocks = clocks_var;
    locked = locked_var;
    double vco = 2.0 * kRefHalf * input_div / multiplier;
    for (int i = 0; i < 4; i++) {
      enabled[i] = enable >> i & 1;
      half[i] = vco * div[i] / 2.0;
      int steps = static_cast<int>(phase[i]);
      start[i] = kLockTime + static_cast<Time>(std::llround(std::max(steps, 0) * vco / 8.0));
      next[i] = enabled[i] ? start[i] : kNever;
    }
    *clocks = 0;
    *locked = 0;
  }

  Time earliest() const {
    Time t = std::min(std::min(next[0], next[1]), std::min(next[2], next[3]));
    return *locked ? t : std::min(t, kLockTime);
  }

  void fire(Time now) {
    if (now >= kLockTime) *locked = 1;
    for (int i = 0; i < 4; i++) {
      if (next[i] > now) continue;
      *clocks = static_cast<CData>(*clocks ^ (1u << i));
      edge[i]++;
      next[i] = start[i] + static_cast<Time>(std::llround(edge[i] * half[i]));
    }
  }
};

struct FrameCycles {
  uint64_t jobs = 0;
  uint64_t blocks = 0;
  uint64_t cycles = 0;
  uint64_t first_job = 0;  // dec_clk edge numbers
  uint64_t last_done = 0;
};

struct TileEntry {
  bool closed = false;
  unsigned frame = 0;
  uint64_t first_job = 0;
  FrameCycles pending;  // blocks done before the tile closed
};

class Bench {
 public:
  Bench(const Options& options, VerilatedContext* context)
      : options_(options), context_(context), top_(new Vreceiver_top(context)) {
    note_ = read_scenario_note(options.folder + "/scenario.txt");
    name_ = options.name.empty() ? note_.name : options.name;
    expected_ = read_expected_video(options.folder + "/expected.video");
    counters_ = read_expected_counters(options.folder + "/expected.counters");
    Trace a = read_trace(options.folder + "/link_a.trace", 0);
    Trace b = read_trace(options.folder + "/link_b.trace", 1);
    control_ = read_trace(options.folder + "/control.trace", 2);
    end_ = kTraceStart + std::max({a.end, b.end, control_.end, note_.end});
    link_a_.reset(new LinkDriver(a, kTraceStart, options.ppm_a, options.jitter, options.seed * 3 + 1));
    link_b_.reset(new LinkDriver(b, kTraceStart, options.ppm_b, options.jitter, options.seed * 3 + 2));
    SramTiming timing;
    timing.board = options.board;
    sram_a_.reset(new SramModel("SRAM A", 19, options.seed * 5 + 1, timing));
    sram_b_.reset(new SramModel("SRAM B", 21, options.seed * 5 + 2, timing));
    capture_.reset(new VideoCapture(note_.width, note_.height, RasterTiming()));
    if (options.board_reset_ms >= 0) {
      board_reset_ = kTraceStart + static_cast<Time>(options.board_reset_ms * 1e9);
      counters_.clear();
    }
    checker_.reset(new VideoChecker(expected_, note_.by_number || board_reset_ != kNever, board_reset_ != kNever));
    spi_.reset(new SpiMaster(kSpiHalf));
    dr12_ = name_.rfind("dr12_", 0) == 0;
    if (note_.decoders != kDecoders)
      throw std::runtime_error("the scenario needs a bench of " + std::to_string(note_.decoders) +
                               " decoders, this one has " + std::to_string(kDecoders));
    for (const Trace* trace : {&a, &b}) note_last_datagrams(*trace);
#ifndef BENCH_GATE
    connect_decoder_nets();
#endif
  }

  ~Bench() { top_->final(); }

  int run() {
    auto wall_start = std::chrono::steady_clock::now();
    auto root = top_->rootp;

    // PINS AT TIME ZERO
    top_->ref_clk = 0;
    top_->reset_n = 1;
    top_->spi_cs_n = 1;
    top_->spi_sck = 0;
    top_->spi_mosi = 0;
    top_->flash_miso = 1;
    top_->phy_a_int_n = 1;
    top_->phy_b_int_n = 1;
    top_->phy_a_mdio = 1;
    top_->phy_b_mdio = 1;
    apply_links();
    top_->eval();

    pll0_.setup(&root->PLL_FIELD(u_pll0, bench_clocks),
                &root->PLL_FIELD(u_pll0, bench_locked),
                root->PLL_FIELD(u_pll0, bench_multiplier),
                root->PLL_FIELD(u_pll0, bench_input_div),
                root->PLL_FIELD(u_pll0, bench_div),
                root->PLL_FIELD(u_pll0, bench_phase),
                root->PLL_FIELD(u_pll0, bench_enable));
    pll1_.setup(&root->PLL_FIELD(u_pll1, bench_clocks),
                &root->PLL_FIELD(u_pll1, bench_locked),
                root->PLL_FIELD(u_pll1, bench_multiplier),
                root->PLL_FIELD(u_pll1, bench_input_div),
                root->PLL_FIELD(u_pll1, bench_div),
                root->PLL_FIELD(u_pll1, bench_phase),
                root->PLL_FIELD(u_pll1, bench_enable));
    top_->eval();
    remember_resets();
    bind_decoder_forces();

    Time ref_next = kRefHalf;
    size_t next_control = 0;
    Time next_poll = kTraceStart;
    bool counters_queued = false, started = false;
    Time drain_until = end_ + static_cast<Time>(options_.drain_ms * 1e9);
    Time all_out_at = kNever;
    uint64_t steps = 0;

    while (true) {
      // NEXT TIME SLOT
      Time t = std::min({ref_next, pll0_.earliest(), pll1_.earliest(), link_a_->next(), link_b_->next(),
                         spi_->next(), sram_a_->next_drive(), sram_b_->next_drive()});
      if (next_control < control_.events.size()) t = std::min(t, control_.events[next_control].time + kTraceStart);
      if (!started) t = std::min(t, now_ < kResetAssert ? kResetAssert : now_ < kResetRelease ? kResetRelease : kTraceStart);
      if (dr12_ && next_poll < end_) t = std::min(t, next_poll);
      if (board_reset_ != kNever && now_ < board_reset_ + kBoardResetLength)
        t = std::min(t, now_ < board_reset_ ? board_reset_ : board_reset_ + kBoardResetLength);
      t = std::max(t, now_);
      now_ = t;
      context_->time(now_);

      // INPUTS DUE NOW
      // The board reset falls after time zero, because Verilator sees no
      // edge on a signal that starts low and the asynchronous resets need one.
      top_->reset_n = (now_ < kResetAssert || now_ >= kResetRelease) &&
                      !(now_ >= board_reset_ && now_ < board_reset_ + kBoardResetLength);
      if (ref_next <= now_) {
        top_->ref_clk = !top_->ref_clk;
        ref_next += kRefHalf;
      }
      pll0_.fire(now_);
      pll1_.fire(now_);
      link_a_->fire(now_);
      link_b_->fire(now_);
      apply_links();
      while (sram_a_->next_drive() <= now_) top_->sram_a_dq = sram_a_->take_drive();
      while (sram_b_->next_drive() <= now_) top_->sram_b_dq = sram_b_->take_drive();
      while (next_control < control_.events.size() && control_.events[next_control].time + kTraceStart <= now_)
        apply_control(control_.events[next_control++]);
      if (dr12_ && next_poll <= now_ && next_poll < end_) {
        spi_->read(0x10, kPollA);
        spi_->read(0x20, kPollB);
        next_poll += 20000000;
      }
      if (spi_->fire(now_, top_->spi_miso, miso_enable())) handle_transfers();
      top_->spi_cs_n = spi_->cs_n;
      top_->spi_sck = spi_->sck;
      top_->spi_mosi = spi_->mosi;

      top_->eval();
      observe();
      if (hold_request_ >= 0 && !dec_clock()) {
        hold_decoders(hold_request_ != 0);
        hold_request_ = -1;
      }
      steps++;

      // SCENARIO PHASES
      if (!started && now_ >= kTraceStart) {
        started = true;
        if (!root->receiver_top__DOT__rx_a_rst_n || !root->receiver_top__DOT__rx_b_rst_n ||
            !root->receiver_top__DOT__mem_rst_n)
          fail("a receive port or the mem_clk domain is still in reset at the first datagram (150 us)");
      }
      if ((steps & 0xFFFF) == 0) {
        collect_frames();
        if (checker_->frames_out() >= expected_.size() && all_out_at == kNever) all_out_at = now_;
        double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
        if (options_.progress && (steps & 0xFFFFFF) == 0)
          fprintf(stderr, "%s: %.3f ms of %.3f ms in %.0f s, frames out %llu, lines %llu\n", name_.c_str(),
                  now_ / 1e9, end_ / 1e9, wall, static_cast<unsigned long long>(checker_->frames_out()),
                  static_cast<unsigned long long>(capture_->lines_seen()));
        if (wall > options_.timeout_s) {
          fail("time-out after " + std::to_string(static_cast<int>(wall)) + " s at " + format_time(now_));
          break;
        }
      }
      // A raster that never ran cannot bring frames in the drain.
      bool drained = now_ >= end_ && (now_ >= drain_until || capture_->lines_seen() == 0 ||
                                      (all_out_at != kNever && now_ >= all_out_at + 2000000000));
      if (drained && !counters_queued) {
        counters_queued = true;
        queue_counter_reads();
      }
      if (counters_queued && !spi_->busy()) break;
      if (now_ > drain_until + 10000000000ull) {
        fail("register reads at the end did not finish");
        break;
      }
    }

    // RESULTS
    capture_->finish(now_);
    collect_frames();
    checker_->finish();
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    for (const std::string& error : capture_->errors()) fail(error);
    for (const std::string& error : checker_->errors()) fail(error);
    for (const std::string& error : sram_a_->errors()) fail(error);
    for (const std::string& error : sram_b_->errors()) fail(error);
    if (spi_->idle_drive_errors()) fail("MISO driven while SPI_CS_N high");
    if (undriven_reads_) fail(std::to_string(undriven_reads_) + " register reads at the end with MISO not driven");
    if (capture_->lines_seen() == 0) fail("no HSYNC seen on the video port");
    if (dr12_ && polls_judged_ == 0) fail("no DR-12 read could be judged");
    if (holding_) fail("the decoders were still held at the end");
    if (hold_request_ >= 0) fail("a decoder hold event was never applied");
    if (board_reset_ != kNever && now_ > board_reset_ && id_checks_ == 0)
      fail("no ID read after the board reset finished");
    check_end_counters();
    check_decoder_cycles();

#if VM_COVERAGE
    if (!options_.coverage.empty()) context_->coveragep()->write(options_.coverage.c_str());
#endif
    bool pass = failures_.empty();
    if (pass) printf("PASS %s\n", name_.c_str());
    else printf("FAIL %s: %s\n", name_.c_str(), failures_.front().c_str());
    for (size_t i = 1; i < failures_.size() && i < 25; i++) printf("  %s\n", failures_[i].c_str());
    if (failure_count_ > failures_.size()) printf("  (%zu more)\n", failure_count_ - failures_.size());
    printf("  simulated %.3f ms in %.1f s, %llu time slots, frames out %llu of %zu expected, pixel mismatches %llu\n",
           now_ / 1e9, wall, static_cast<unsigned long long>(steps),
           static_cast<unsigned long long>(checker_->frames_out()), expected_.size(),
           static_cast<unsigned long long>(checker_->pixel_mismatches()));
    printf("  SRAM A %llu reads %llu writes, SRAM B %llu reads %llu writes, link A %llu frames (%llu dropped), "
           "link B %llu frames (%llu dropped), seed %llu\n",
           static_cast<unsigned long long>(sram_a_->reads()), static_cast<unsigned long long>(sram_a_->writes()),
           static_cast<unsigned long long>(sram_b_->reads()), static_cast<unsigned long long>(sram_b_->writes()),
           static_cast<unsigned long long>(link_a_->frames_sent()),
           static_cast<unsigned long long>(link_a_->frames_dropped()),
           static_cast<unsigned long long>(link_b_->frames_sent()),
           static_cast<unsigned long long>(link_b_->frames_dropped()),
           static_cast<unsigned long long>(options_.seed));
    printf("  SOFT_RESET writes %llu, reset ends with an access %llu, DR-12 reads judged %llu, ring flips %llu, "
           "decoder hold changes %llu\n",
           static_cast<unsigned long long>(soft_resets_), static_cast<unsigned long long>(reset_ends_),
           static_cast<unsigned long long>(polls_judged_), static_cast<unsigned long long>(ring_flips_),
           static_cast<unsigned long long>(hold_changes_));
    print_decoder_cycles();
    print_frames_shown();
    if (options_.merge_profile_ms > 0.0) {
      print_merge_window(merge_window_, merge_window_start_);
      MergeWindow total = merge_total_;
      total.add(merge_window_);
      printf("  merge profile over the whole run:\n");
      print_merge_window(total, kTraceStart);
    }
    if (!register_values_.empty()) {
      printf("  registers at the end:");
      for (const auto& [address, value] : register_values_) printf(" 0x%02X=%u", address, value);
      printf("\n");
    }
    return pass ? 0 : 1;
  }

 private:
  static constexpr uint64_t kPollA = 1, kPollB = 2, kCounter = 3, kResetAccess = 4, kOther = 5, kBoardAccess = 6,
                            kIdCheck = 7;

  static std::string format_time(Time t) {
    char text[32];
    snprintf(text, sizeof text, "%.3f us", t / 1e6);
    return text;
  }

  void fail(const std::string& what) {
    failure_count_++;
    if (failures_.size() < 40) failures_.push_back(what);
  }

  bool miso_enable() const { return top_->rootp->receiver_top__DOT__spi_miso_enable; }

  void apply_links() {
    top_->rgmii_a_rxc = link_a_->pins.rxc;
    top_->rgmii_a_rx_ctl = link_a_->pins.rx_ctl;
    top_->rgmii_a_rxd = link_a_->pins.rxd;
    top_->phy_a_int_n = link_a_->pins.int_n;
    top_->rgmii_b_rxc = link_b_->pins.rxc;
    top_->rgmii_b_rx_ctl = link_b_->pins.rx_ctl;
    top_->rgmii_b_rxd = link_b_->pins.rxd;
    top_->phy_b_int_n = link_b_->pins.int_n;
  }

  void apply_control(const TraceEvent& event) {
    if (event.kind == kSoftReset) {
      spi_->write(kSoftResetRegister, 1u << event.domain, kOther);
      soft_resets_++;
    } else if (event.kind == kRingFlip) {
      if (event.bytes.size() != 5) {
        fail("ring flip event with " + std::to_string(event.bytes.size()) + " bytes");
        return;
      }
      uint32_t slot = static_cast<uint32_t>(little_endian(&event.bytes[0], 2));
      uint32_t word = static_cast<uint32_t>(little_endian(&event.bytes[2], 2));
      int lane = event.bytes[4];
      sram_b_->flip_bit(slot * 384 + word, lane * 9);
      ring_flips_++;
    } else if (event.kind == kDecoderHold) {
      hold_request_ = event.domain != 0;
    } else {
      fail("control event of kind " + std::to_string(event.kind) + " is not a control event");
    }
  }

  // DECODER HOLD
  // The hold makes every decoder look busy. The dispatcher sees job_ready and
  // done_valid low, and each decoder sees its own job_valid input low, so no
  // job is taken and no new done is offered. The dispatcher's job_valid net
  // is never forced, because Verilator lets a force on that net reach the
  // register behind it, which then drops a standing offer. A done already
  // offered when the hold starts is left to finish, since a decoder never
  // withdraws one. The hold changes only while dec_clk is low, so both sides
  // of each hand-off see it at the same edge.
  bool dec_clock() const {
#ifdef BENCH_GATE
    return false;
#else
    return top_->rootp->receiver_top__DOT__dec_clk;
#endif
  }

  void bind_decoder_forces() {
#ifndef BENCH_GATE
    auto root = top_->rootp;
#define BIND_DECODER(d)                                                  \
  valid_force_[d] = &root->DECODER_FIELD(d, job_valid__VforceEn);        \
  valid_value_[d] = &root->DECODER_FIELD(d, job_valid__VforceVal);       \
  valid_seen_[d] = &root->DECODER_FIELD(d, job_valid__VforceRd);
    BIND_DECODER(0) BIND_DECODER(1) BIND_DECODER(2) BIND_DECODER(3)
#if BENCH_DECODERS > 4
    BIND_DECODER(4) BIND_DECODER(5) BIND_DECODER(6) BIND_DECODER(7)
    BIND_DECODER(8) BIND_DECODER(9) BIND_DECODER(10) BIND_DECODER(11)
    BIND_DECODER(12) BIND_DECODER(13) BIND_DECODER(14) BIND_DECODER(15)
#endif
#undef BIND_DECODER
#endif
  }

  void hold_decoders(bool hold) {
#ifdef BENCH_GATE
    if (hold) fail("decoder hold event: the netlist has no forceable handshake nets");
#else
    auto root = top_->rootp;
    const SData done_force = hold ? static_cast<SData>(~root->receiver_top__DOT__done_valid) : 0;
    root->receiver_top__DOT__job_ready__VforceEn = hold ? 0xFFFF : 0;
    root->receiver_top__DOT__job_ready__VforceVal = 0;
    root->receiver_top__DOT__done_valid__VforceEn = done_force;
    root->receiver_top__DOT__done_valid__VforceVal = 0;
    for (int d = 0; d < kDecoders; d++) {
      *valid_force_[d] = hold;
      *valid_value_[d] = 0;
    }
    top_->eval();
    bool reached = !root->receiver_top__DOT__job_ready__VforceRd &&
                   !(root->receiver_top__DOT__done_valid__VforceRd & done_force);
    for (int d = 0; d < kDecoders; d++) reached = reached && !*valid_seen_[d];
    if (hold && !reached) fail("decoder hold at " + format_time(now_) + " did not reach the handshake nets");
    holding_ = hold;
    hold_changes_++;
    observe_decoders();
#endif
  }

  // MERGE PROFILE
  // Sampled like the decoder handshakes, in the last time slot before each
  // rising mem_clk edge. Overflow pulses are one receive clock long and are
  // taken on their rising edge in any time slot.
  struct MergeWindow {
    uint64_t cycles = 0;
    uint64_t words[2] = {}, taken[2] = {}, kept[2] = {}, head_wait[2] = {}, overflow[2] = {};
    uint64_t accepts = 0, writes = 0, write_waits = 0, writer_busy = 0, idle_with_head = 0;
    uint64_t stall_busy = 0, stall_idle = 0, duplicates = 0, late = 0;
    uint64_t grants[4] = {}, requests[4] = {};
    uint64_t tokens = 0;
    uint32_t reader = 0, released = 0;  // R and F at the end of the window

    void add(const MergeWindow& other) {
      cycles += other.cycles;
      for (int p = 0; p < 2; p++) {
        words[p] += other.words[p];
        taken[p] += other.taken[p];
        kept[p] += other.kept[p];
        head_wait[p] += other.head_wait[p];
        overflow[p] += other.overflow[p];
      }
      accepts += other.accepts;
      writes += other.writes;
      write_waits += other.write_waits;
      writer_busy += other.writer_busy;
      idle_with_head += other.idle_with_head;
      stall_busy += other.stall_busy;
      stall_idle += other.stall_idle;
      duplicates += other.duplicates;
      late += other.late;
      for (int port = 0; port < 4; port++) {
        grants[port] += other.grants[port];
        requests[port] += other.requests[port];
      }
      tokens += other.tokens;
      reader = other.reader;
      released = other.released;
    }
  };

  void observe_path() {
#ifndef BENCH_GATE
    if (!options_.profile) return;
    bool clock = top_->rootp->receiver_top__DOT__mem_clk;
    if (clock && !last_path_clk_ && now_ >= kTraceStart) path_profile_.mem_edge();
    last_path_clk_ = clock;
    if (!clock) path_profile_.sample_mem(path_nets_);
#endif
  }

  void observe_merge() {
#ifndef BENCH_GATE
    if (options_.merge_profile_ms <= 0.0) return;
    auto root = top_->rootp;
    for (int p = 0; p < 2; p++) {
      bool pulse = p ? root->receiver_top__DOT__g_rx__BRA__1__KET____DOT__u_port__DOT__transport__DOT__count_overflow
                     : root->receiver_top__DOT__g_rx__BRA__0__KET____DOT__u_port__DOT__transport__DOT__count_overflow;
      if (pulse && !last_overflow_[p]) merge_window_.overflow[p]++;
      last_overflow_[p] = pulse;
    }
    bool clock = root->receiver_top__DOT__mem_clk;
    if (clock && !last_mem_clk_ && now_ >= kTraceStart) take_merge_edge();
    last_mem_clk_ = clock;
    if (clock) return;
    merge_sample_.fifo_valid = root->receiver_top__DOT__merge_valid;
    merge_sample_.fifo_ready = root->receiver_top__DOT__merge_ready;
    merge_sample_.req_valid = root->receiver_top__DOT__b_req_valid;
    merge_sample_.req_ready = root->receiver_top__DOT__b_req_ready;
    merge_sample_.command = root->receiver_top__DOT__u_merge__DOT__command_valid;
    merge_sample_.keep = root->receiver_top__DOT__u_merge__DOT__command_keep;
    merge_sample_.head = root->receiver_top__DOT__u_merge__DOT__head_valid;
    merge_sample_.outcome = root->receiver_top__DOT__u_merge__DOT__outcome;
    merge_sample_.writer_busy = root->receiver_top__DOT__u_merge__DOT__writer_busy;
    merge_sample_.writer_idle = root->receiver_top__DOT__u_merge__DOT__writer_idle;
    merge_sample_.token = root->receiver_top__DOT__u_merge__DOT__token_valid &&
                          root->receiver_top__DOT__u_merge__DOT__token_ready;
    merge_sample_.reader = root->receiver_top__DOT__u_merge__DOT__reader;
    merge_sample_.released = root->receiver_top__DOT__u_merge__DOT__released;
#endif
  }

  void take_merge_edge() {
    // Values of outcome_t in path_merge
    static constexpr unsigned kStallSeen = 9, kDropDuplicate = 10, kAccept = 11, kDropLate = 7;
    MergeWindow& w = merge_window_;
    const auto& s = merge_sample_;
    w.cycles++;
    for (int p = 0; p < 2; p++) {
      if ((s.fifo_valid & s.fifo_ready) >> p & 1) w.words[p]++;
      if (s.command >> p & 1) {
        w.taken[p]++;
        if (s.keep) w.kept[p]++;
      }
      if ((s.head >> p & 1) && !(s.command >> p & 1)) w.head_wait[p]++;
    }
    for (int port = 0; port < 4; port++) {
      if (s.req_valid >> port & 1) w.requests[port]++;
      if ((s.req_valid & s.req_ready) >> port & 1) w.grants[port]++;
    }
    if (s.req_valid >> 1 & 1) {
      if (s.req_ready >> 1 & 1) w.writes++;
      else w.write_waits++;
    }
    if (s.writer_busy) w.writer_busy++;
    if (s.writer_idle && s.head) w.idle_with_head++;
    if (s.outcome == kAccept) w.accepts++;
    if (s.outcome == kDropDuplicate) w.duplicates++;
    if (s.outcome == kDropLate) w.late++;
    if (s.token) w.tokens++;
    w.reader = s.reader;
    w.released = s.released;
    if (s.outcome == kStallSeen) {
      if (s.writer_idle) w.stall_idle++;
      else w.stall_busy++;
    }
    const Time interval = static_cast<Time>(options_.merge_profile_ms * 1e9);
    if (merge_window_start_ == 0) merge_window_start_ = now_;
    if (now_ - merge_window_start_ >= interval) {
      print_merge_window(w, merge_window_start_);
      merge_total_.add(w);
      merge_window_ = MergeWindow();
      merge_window_start_ = now_;
    }
  }

  void print_merge_window(const MergeWindow& w, Time start) const {
    if (!w.cycles) return;
    printf("  merge %8.3f ms: taken A %llu (%llu kept) B %llu (%llu kept), words A %.3f B %.3f a cycle, "
           "head waits A %llu B %llu, accepts %llu, %.2f us a slot, ring writes %.3f a cycle with %llu waits, "
           "writer busy %.3f, idle with a head %llu, stalls busy %llu idle %llu, dup %llu late %llu, "
           "overflow A %llu B %llu, SRAM B grants %.3f %.3f %.3f %.3f requests %.3f %.3f %.3f %.3f, "
           "tokens %llu, R %u, F %u\n",
           (start - kTraceStart) / 1e9, static_cast<unsigned long long>(w.taken[0]),
           static_cast<unsigned long long>(w.kept[0]), static_cast<unsigned long long>(w.taken[1]),
           static_cast<unsigned long long>(w.kept[1]), w.words[0] / double(w.cycles), w.words[1] / double(w.cycles),
           static_cast<unsigned long long>(w.head_wait[0]), static_cast<unsigned long long>(w.head_wait[1]),
           static_cast<unsigned long long>(w.accepts), w.accepts ? w.writer_busy / 150.0 / w.accepts : 0.0,
           w.writes / double(w.cycles), static_cast<unsigned long long>(w.write_waits),
           w.writer_busy / double(w.cycles), static_cast<unsigned long long>(w.idle_with_head),
           static_cast<unsigned long long>(w.stall_busy), static_cast<unsigned long long>(w.stall_idle),
           static_cast<unsigned long long>(w.duplicates), static_cast<unsigned long long>(w.late),
           static_cast<unsigned long long>(w.overflow[0]), static_cast<unsigned long long>(w.overflow[1]),
           w.grants[0] / double(w.cycles), w.grants[1] / double(w.cycles), w.grants[2] / double(w.cycles),
           w.grants[3] / double(w.cycles), w.requests[0] / double(w.cycles), w.requests[1] / double(w.cycles),
           w.requests[2] / double(w.cycles), w.requests[3] / double(w.cycles),
           static_cast<unsigned long long>(w.tokens), w.reader, w.released);
  }

  // DECODER CYCLE COUNTS
  // The handshakes are sampled in the last time slot before each rising
  // dec_clk edge, when every dec_clk register is settled. A job belongs to
  // the tile entry of the last block event the dispatcher accepted, because
  // it accepts no event while a job is pending. Block events carry no frame,
  // so an entry learns its frame from its tile-close event.
  void observe_decoders() {
#ifndef BENCH_GATE
    auto root = top_->rootp;
    bool clock = root->receiver_top__DOT__dec_clk;
    if (clock && !last_dec_clk_) take_decoder_edge();
    last_dec_clk_ = clock;
    if (clock) return;
    if (options_.profile) {
      for (int d = 0; d < kDecoders; d++) profile_.sample(d, decoder_nets_[d]);
      path_profile_.sample_dec(path_nets_);
    }

    sample_.offer = root->receiver_top__DOT__job_valid;
    sample_.ready = root->receiver_top__DOT__job_ready;
    sample_.ready_seen = root->receiver_top__DOT__job_ready__VforceRd;
    sample_.offer_seen = 0;
    for (int d = 0; d < kDecoders; d++) sample_.offer_seen |= static_cast<uint32_t>(*valid_seen_[d] & 1) << d;
    sample_.done_offer = root->receiver_top__DOT__done_valid;
    sample_.done_seen = root->receiver_top__DOT__done_valid__VforceRd;
    sample_.done_ready = root->receiver_top__DOT__done_ready;
    sample_.job = sample_.offer & sample_.ready_seen;
    sample_.done = sample_.done_seen & sample_.done_ready;
    sample_.event = root->receiver_top__DOT__ev_valid && root->receiver_top__DOT__ev_ready;
    sample_.close = root->receiver_top__DOT__ev_tile_close;
    sample_.entry = root->receiver_top__DOT__ev_entry;
    sample_.frame = root->receiver_top__DOT__ev_frame;
    sample_.in_reset = !root->receiver_top__DOT__work_rst_n;
    if (sample_.done)
      for (int d = 0; d < kDecoders; d++)
        if (sample_.done >> d & 1) sample_.cycles[d] = done_cycles_of(d);
#endif
  }

#ifndef BENCH_GATE
  void connect_decoder_nets() {
    auto root = top_->rootp;
#define CONNECT(d)                                                                        \
  decoder_nets_[d] = {&root->DECODER_FIELD(d, state_q),       &root->DECODER_FIELD(d, ptype_q),      \
                      &root->DECODER_FIELD(d, raw_q),         &root->DECODER_FIELD(d, setup_count_q), \
                      &root->DECODER_FIELD(d, stall),         &root->DECODER_FIELD(d, cycle_scan),   \
                      &root->DECODER_FIELD(d, cycle_p),       &root->DECODER_FIELD(d, cycle_d),      \
                      &root->DECODER_FIELD(d, cycle_raw),     &root->DECODER_FIELD(d, a_issue),      \
                      &root->DECODER_FIELD(d, a_req_write),   &root->DECODER_FIELD(d, a_req_valid),  \
                      &root->DECODER_FIELD(d, a_rsp_valid),   &root->DECODER_FIELD(d, outstanding_a_q), \
                      &root->DECODER_FIELD(d, u_fetch__DOT__issue), &root->DECODER_FIELD(d, b_rsp_valid), \
                      &root->DECODER_FIELD(d, u_fetch__DOT__head_valid_q)};
    CONNECT(0) CONNECT(1) CONNECT(2) CONNECT(3)
#if BENCH_DECODERS > 4
    CONNECT(4) CONNECT(5) CONNECT(6) CONNECT(7)
    CONNECT(8) CONNECT(9) CONNECT(10) CONNECT(11) CONNECT(12) CONNECT(13) CONNECT(14) CONNECT(15)
#endif
#undef CONNECT
    path_nets_.port_valid = &root->receiver_top__DOT__a_req_valid;
    path_nets_.port_ready = &root->receiver_top__DOT__a_req_ready;
    path_nets_.issue_valid = &root->receiver_top__DOT__u_sram_a__DOT__u_core__DOT__issue_valid;
    path_nets_.issue_write = &root->receiver_top__DOT__u_sram_a__DOT__u_core__DOT__issue_write;
    path_nets_.issue_port = &root->receiver_top__DOT__u_sram_a__DOT__u_core__DOT__issue_port;
    path_nets_.parked = &root->receiver_top__DOT__u_sram_a__DOT__u_core__DOT__parked;
    path_nets_.in_flight[0] = &root->receiver_top__DOT__u_bridge_a0__DOT__in_flight;
    path_nets_.held[0] = &root->receiver_top__DOT__u_bridge_a0__DOT__held;
    path_nets_.granted[0] = &root->receiver_top__DOT__u_bridge_a0__DOT__granted;
    path_nets_.in_flight[1] = &root->receiver_top__DOT__u_bridge_a1__DOT__in_flight;
    path_nets_.held[1] = &root->receiver_top__DOT__u_bridge_a1__DOT__held;
    path_nets_.granted[1] = &root->receiver_top__DOT__u_bridge_a1__DOT__granted;
    path_nets_.wide[0] = sizeof(root->receiver_top__DOT__u_bridge_a0__DOT__held) > 1;
    path_nets_.wide[1] = sizeof(root->receiver_top__DOT__u_bridge_a1__DOT__held) > 1;
  }
#endif

  uint32_t done_cycles_of(int decoder) const {
    const auto& bus = top_->rootp->receiver_top__DOT__done_cycles;
    int bit = decoder * 20;
    uint64_t pair = bus[bit / 32];
    if (bit % 32 > 12) pair |= static_cast<uint64_t>(bus[bit / 32 + 1]) << 32;
    return static_cast<uint32_t>(pair >> (bit % 32) & 0xFFFFF);
  }

  void take_decoder_edge() {
    // The decoders start in random states, so nothing before the first board
    // reset ends is counted.
    if (now_ < kResetRelease) return;
    dec_edges_++;
    if (options_.profile && !sample_.in_reset) {
      for (int d = 0; d < kDecoders; d++) profile_.edge(d, dec_edges_);
      path_profile_.dec_edge(kBridgeOrder);
    }
    if (busy_mask_) array_busy_++;
    decoder_busy_ += __builtin_popcount(busy_mask_);
    if (sample_.in_reset) {
      busy_mask_ = 0;
      entries_.clear();
      previous_ = sample_;
      return;
    }
    check_handoffs();
    check_idle_slots();
    previous_ = sample_;

    // BLOCK AND TILE EVENTS
    if (sample_.event && sample_.close) {
      TileEntry& entry = entries_[sample_.entry];
      entry.closed = true;
      entry.frame = sample_.frame;
      FrameCycles& frame = frame_cycles_[entry.frame];
      if (entry.pending.jobs && (frame.jobs == 0 || entry.first_job < frame.first_job))
        frame.first_job = entry.first_job;
      frame.jobs += entry.pending.jobs;
      frame.blocks += entry.pending.blocks;
      frame.cycles += entry.pending.cycles;
      frame.last_done = std::max(frame.last_done, entry.pending.last_done);
      entry.pending = FrameCycles();
    } else if (sample_.event) {
      TileEntry& entry = entries_[sample_.entry];
      if (entry.closed) entry = TileEntry();
      event_entry_ = sample_.entry;
    }

    // DONE AND JOB HANDSHAKES
    for (int d = 0; d < kDecoders; d++) {
      if (sample_.done >> d & 1) {
        uint32_t cycles = sample_.cycles[d];
        done_handshakes_++;
        done_cycles_ += cycles;
        if (cycles == 0xFFFFF) saturated_++;
        if (!(busy_mask_ >> d & 1)) {
          unmatched_dones_++;
        } else {
          if (cycles > dec_edges_ - job_edge_[d])
            fail("decoder " + std::to_string(d) + " reported " + std::to_string(cycles) + " cycles for a job of " +
                 std::to_string(dec_edges_ - job_edge_[d]) + " dec_clk cycles");
          TileEntry& entry = entries_[job_entry_[d]];
          FrameCycles& frame = entry.closed ? frame_cycles_[entry.frame] : entry.pending;
          frame.blocks++;
          frame.cycles += cycles;
          frame.last_done = dec_edges_;
        }
        busy_mask_ &= ~(1u << d);
      }
      if (sample_.job >> d & 1) {
        job_handshakes_++;
        busy_mask_ |= 1u << d;
        job_edge_[d] = dec_edges_;
        job_entry_[d] = event_entry_;
        TileEntry& entry = entries_[event_entry_];
        if (entry.pending.jobs++ == 0) entry.first_job = dec_edges_;
      }
    }
  }

  // HAND-OFF CHECKS
  // Both sides must agree on every job hand-off, an offer stays up until it
  // is taken, and done_ready goes only to a decoder that offers a done.
  void check_handoffs() {
    if (previous_.in_reset) return;
    uint32_t one_sided = (sample_.offer & sample_.ready_seen) ^ (sample_.offer_seen & sample_.ready);
    uint32_t jobs_withdrawn = previous_.offer & ~previous_.ready_seen & ~sample_.offer;
    uint32_t dones_withdrawn = previous_.done_seen & ~previous_.done_ready & ~sample_.done_seen;
    uint32_t stray_acks = sample_.done_ready & ~sample_.done_offer;
    for (int d = 0; d < kDecoders; d++) {
      std::string where = " of decoder " + std::to_string(d) + " at " + format_time(now_);
      if (one_sided >> d & 1) fail("job hand-off" + where + " seen by one side only");
      if (jobs_withdrawn >> d & 1) fail("job offer" + where + " withdrawn before it was taken");
      if (dones_withdrawn >> d & 1) fail("done offer" + where + " withdrawn before done_ready");
      if (stray_acks >> d & 1) fail("done_ready" + where + " without a done offered");
    }
  }

  // A job offered to a slot without a decoder is never taken, and the
  // dispatcher then stops, so the first offer fails the run.
  void check_idle_slots() {
    uint32_t idle_offers = sample_.offer >> kDecoders;
    if (!idle_offers || idle_slot_offered_) return;
    idle_slot_offered_ = true;
    fail("job offered to slot " + std::to_string(kDecoders + __builtin_ctz(idle_offers)) + " at " +
         format_time(now_) + ", which has no decoder");
  }

  // A bench that read no handshake would print zero cycles as a result.
  void check_decoder_cycles() {
#ifndef BENCH_GATE
    if (expected_.empty()) return;
    if (dec_edges_ == 0) fail("decoder cycle count: dec_clk never rose");
    else if (job_handshakes_ == 0 || done_handshakes_ == 0)
      fail("decoder cycle count: " + std::to_string(job_handshakes_) + " job and " +
           std::to_string(done_handshakes_) + " done handshakes seen");
    else if (done_cycles_ == 0) fail("decoder cycle count: every done_cycles read was zero");
    if (unmatched_dones_) fail("decoder cycle count: " + std::to_string(unmatched_dones_) + " done without a job");
#endif
  }

  void print_decoder_cycles() {
#ifdef BENCH_GATE
    printf("  decoder cycles not read, the netlist keeps no handshake nets\n");
#else
    double mhz = now_ > 0 ? dec_edges_ * 1e6 / now_ : 0.0;
    printf("  decoder cycles %llu in %llu jobs (%llu done, %llu saturated), dec_clk %llu cycles at %.2f MHz, "
           "array busy %llu cycles, decoder busy %llu cycles\n",
           static_cast<unsigned long long>(done_cycles_), static_cast<unsigned long long>(job_handshakes_),
           static_cast<unsigned long long>(done_handshakes_), static_cast<unsigned long long>(saturated_),
           static_cast<unsigned long long>(dec_edges_), mhz, static_cast<unsigned long long>(array_busy_),
           static_cast<unsigned long long>(decoder_busy_));
    for (const auto& [number, frame] : frame_cycles_) {
      uint64_t span = frame.last_done > frame.first_job ? frame.last_done - frame.first_job : 0;
      printf("  decoder frame %u: %llu blocks, %llu cycles (%.1f%% of %llu), span %llu dec_clk cycles\n", number,
             static_cast<unsigned long long>(frame.blocks), static_cast<unsigned long long>(frame.cycles),
             100.0 * frame.cycles / kFrameBudget, static_cast<unsigned long long>(kFrameBudget),
             static_cast<unsigned long long>(span));
    }
    if (options_.profile) {
      profile_.print();
      path_profile_.print();
    }
#endif
  }

  void remember_resets() {
    auto root = top_->rootp;
    resets_[0] = root->receiver_top__DOT__rx_a_rst_n;
    resets_[1] = root->receiver_top__DOT__rx_b_rst_n;
    resets_[2] = root->receiver_top__DOT__mem_rst_n;
    resets_[3] = root->receiver_top__DOT__pix_rst_n;
    resets_[4] = root->receiver_top__DOT__tx_rst_n;
    resets_[5] = root->receiver_top__DOT__dec_rst_n;
  }

  void observe() {
    auto root = top_->rootp;

    // SRAM CLOCKS AND PINS
    observe_sram(*sram_a_, top_->sram_a_clk, last_clock_a_, signature_a_, top_->sram_a_ce_n, top_->sram_a_we_n,
                 top_->sram_a_adv_ld, top_->sram_a_bw_n, top_->sram_a_addr, top_->sram_a_dq__out,
                 top_->sram_a_dq__en);
    observe_sram(*sram_b_, top_->sram_b_clk, last_clock_b_, signature_b_, top_->sram_b_ce_n, top_->sram_b_we_n,
                 top_->sram_b_adv_ld, top_->sram_b_bw_n, top_->sram_b_addr, top_->sram_b_dq__out,
                 top_->sram_b_dq__en);

    observe_decoders();
    observe_merge();
    observe_path();

    // VIDEO
    if (top_->vid_clk && !last_vid_clk_ && video_armed_)
      capture_->sample(now_, top_->vid_de, top_->vid_hsync, top_->vid_vsync, top_->vid_data);
    last_vid_clk_ = top_->vid_clk;

    // DOMAIN RESETS
    bool now_resets[6] = {static_cast<bool>(root->receiver_top__DOT__rx_a_rst_n),
                          static_cast<bool>(root->receiver_top__DOT__rx_b_rst_n),
                          static_cast<bool>(root->receiver_top__DOT__mem_rst_n),
                          static_cast<bool>(root->receiver_top__DOT__pix_rst_n),
                          static_cast<bool>(root->receiver_top__DOT__tx_rst_n),
                          static_cast<bool>(root->receiver_top__DOT__dec_rst_n)};
    for (int d = 0; d < 6; d++) {
      if (now_resets[d] == resets_[d]) continue;
      resets_[d] = now_resets[d];
      reset_change_[d] = now_;
      if (d == 3 && !now_resets[d] && now_ > kTraceStart) capture_->restart(now_);
      // Video pins are judged from the first end of the pix_clk reset, because
      // the I/O registers have no reset and start at random values.
      if (d == 3 && now_resets[d]) video_armed_ = true;
      if (now_resets[d] && now_ > kTraceStart && d == 5) {
        // The register bus itself: the first transfer may be ignored, because
        // CS_N was never high since the reset, and the next must be answered.
        spi_->read(0x00, kBoardAccess);
        spi_->start_now(now_);
        spi_->read(0x00, kIdCheck);
        reset_ends_++;
      } else if (now_resets[d] && now_ > kTraceStart) {
        // Access in the first cycle after the reset ends.
        spi_->read(kStatusRegister, kResetAccess);
        spi_->start_now(now_);
        reset_ends_++;
      }
    }
  }

  template <typename Word>
  void observe_sram(SramModel& sram, CData clock, bool& last_clock, uint64_t& signature, CData ce_n, CData we_n,
                    CData adv_ld, CData bw_n, Word addr, QData dq_out, QData dq_enable) {
    uint64_t now_signature = (static_cast<uint64_t>(addr) * 31 + ce_n * 7 + we_n * 3 + adv_ld) ^
                             (static_cast<uint64_t>(bw_n) << 40) ^ (dq_out & dq_enable) * 0x9E3779B97F4A7C15ull ^
                             dq_enable * 0xC2B2AE3D27D4EB4Full;
    if (now_signature != signature) {
      signature = now_signature;
      sram.pins_changed(now_);
    }
    if (clock && !last_clock) {
      SramPins pins;
      pins.ce_n = ce_n;
      pins.we_n = we_n;
      pins.adv_ld = adv_ld;
      pins.bw_n = bw_n;
      pins.addr = static_cast<uint32_t>(addr);
      pins.dq_out = dq_out;
      pins.dq_enable = dq_enable;
      // An access launched by the mem_clk edge that asserted the reset still
      // completes, so only one launched half a period or more into the reset counts.
      pins.in_reset = !top_->rootp->receiver_top__DOT__mem_rst_n && now_ > reset_change_[2] + kMemHalfPeriod;
      sram.edge(now_, pins);
    }
    last_clock = clock;
  }

  void collect_frames() {
    for (const CapturedFrame& frame : capture_->take_frames()) {
      checker_->check(frame);
      if (!frame.cut && frame.lines.back().size() >= 32) frames_shown_.push_back({frame.start, frame.lines.back()});
    }
  }

  // FRAMES SHOWN
  // The end of each frame's last datagram on the wire, first copy of either
  // link, gives the start of the latency that its trailer must report.
  void note_last_datagrams(const Trace& trace) {
    for (const TraceEvent& event : trace.events) {
      if (event.kind != 0 || event.bytes.size() < 74) continue;
      const uint8_t* header = event.bytes.data() + 50;
      if ((header[0] << 8 | header[1]) != 0x4A32 || (header[3] & 6) != 2) continue;
      uint32_t sequence = static_cast<uint32_t>(header[4]) << 24 | header[5] << 16 | header[6] << 8 | header[7];
      uint16_t number = static_cast<uint16_t>(header[10] << 8 | header[11]);
      Time end = kTraceStart + event.time + static_cast<Time>(event.bytes.size()) * 8 * kNs;
      auto found = last_datagram_ends_.find({number, sequence});
      if (found == last_datagram_ends_.end() || end < found->second) last_datagram_ends_[{number, sequence}] = end;
    }
  }

  void print_frames_shown() const {
    for (const auto& [line0, trailer] : frames_shown_) {
      auto field = [&](int f) { return (trailer[2 * f] & 0xFFFu) | (trailer[2 * f + 1] & 0xFFFu) << 12; };
      unsigned number = field(1) & 0xFFFF;
      int damaged = __builtin_popcount(field(2)) + __builtin_popcount(field(3) & 0xFFF);
      Time arrival = kNever;
      for (const auto& [key, end] : last_datagram_ends_)
        if (key.first == number && end < line0 && (arrival == kNever || end > arrival)) arrival = end;
      printf("  frame shown %u: line 0 at %.3f us, damaged tiles %d, lost datagrams %u, rolled back %u, "
             "lost blocks %u, latency %u", number, line0 / 1e6, damaged, field(5), field(6), field(7), field(13));
      if (arrival != kNever) printf(", last datagram to line 0 %llu", static_cast<unsigned long long>((line0 - arrival) / (10000 * kNs)));
      printf("\n");
    }
  }

  // DR-12: a port whose clock has stopped or whose domain is in reset reads
  // STALE with zero value bits. Reads close to a change are not judged.
  void judge_poll(const SpiMaster::Transfer& transfer, int port) {
    uint32_t value = read_value(transfer);
    const LinkDriver& link = port == 0 ? *link_a_ : *link_b_;
    Time margin = 20000000;
    bool reset_low = !resets_[port];
    Time reset_since = reset_change_[port];
    Time clock_since = link.last_clock_change();
    bool quiet = transfer.started > reset_since + margin && transfer.started > clock_since + margin;
    if (!quiet) return;
    bool stale_expected = reset_low || !link.running();
    bool stale = value >> 31;
    polls_judged_++;
    if (!transfer.driven) fail("DR-12 read of port " + std::string(port ? "B" : "A") + " with MISO not driven");
    if (stale != stale_expected) {
      char text[160];
      snprintf(text, sizeof text, "DR-12 read of RX_FRAMES port %c at %s: 0x%08X, STALE %s expected", port ? 'B' : 'A',
               format_time(transfer.started).c_str(), value, stale_expected ? "" : "not");
      fail(text);
    } else if (stale && (value & 0x7FFFFFFF)) {
      fail("DR-12 STALE read with value bits set: " + std::to_string(value & 0x7FFFFFFF));
    }
  }

  void handle_transfers() {
    for (const SpiMaster::Transfer& transfer : spi_->take_finished()) {
      if (transfer.tag == kPollA) judge_poll(transfer, 0);
      else if (transfer.tag == kPollB) judge_poll(transfer, 1);
      else if (transfer.tag == kCounter) {
        unsigned address = transfer.out[1];
        register_values_[address] = read_value(transfer);
        if (!transfer.driven) undriven_reads_++;
      } else if (transfer.tag == kResetAccess) {
        uint32_t value = read_value(transfer);
        if (!transfer.driven) fail("STATUS read right after a reset end was not answered");
        else if (value & 0xFFFC0000u)
          fail("STATUS read right after a reset end has reserved bits set: " + std::to_string(value));
        else if (!(value >> 9 & 1)) fail("STATUS read right after a reset end shows PLL0 not locked");
      } else if (transfer.tag == kBoardAccess) {
        uint32_t value = read_value(transfer);
        if (transfer.driven && value != 0x4A320001u)
          fail("ID read in the first cycle after the board reset returned " + std::to_string(value));
      } else if (transfer.tag == kIdCheck) {
        uint32_t value = read_value(transfer);
        id_checks_++;
        if (!transfer.driven || value != 0x4A320001u)
          fail("ID read after the board reset returned " + std::to_string(value) +
               (transfer.driven ? "" : " with MISO not driven"));
      }
    }
  }

  void queue_counter_reads() {
    // The runner's own conditions read these whether the model gives a rule or not
    std::vector<unsigned> addresses = {0x15, 0x25, 0x33, 0x48};
    for (const CounterRule& rule : counters_) {
      addresses.push_back(rule.address);
      if (rule.mode == "sum") addresses.push_back(rule.other);
    }
    std::sort(addresses.begin(), addresses.end());
    addresses.erase(std::unique(addresses.begin(), addresses.end()), addresses.end());
    for (unsigned address : addresses) spi_->read(address, kCounter);
  }

  void check_end_counters() {
    if (counters_.empty()) return;
    for (const std::string& error : check_counters(counters_, register_values_)) fail(error);
  }

  Options options_;
  VerilatedContext* context_;
  std::unique_ptr<Vreceiver_top> top_;
  ScenarioNote note_;
  std::string name_;
  std::vector<ExpectedFrame> expected_;
  std::vector<CounterRule> counters_;
  Trace control_;
  Time end_ = 0;
  Time now_ = 0;
  std::unique_ptr<LinkDriver> link_a_, link_b_;
  std::unique_ptr<SramModel> sram_a_, sram_b_;
  std::unique_ptr<VideoCapture> capture_;
  std::unique_ptr<VideoChecker> checker_;
  std::unique_ptr<SpiMaster> spi_;
  PllDriver pll0_, pll1_;
  bool last_clock_a_ = false, last_clock_b_ = false, last_vid_clk_ = false;
  uint64_t signature_a_ = 0, signature_b_ = 0;
  bool resets_[6] = {};
  Time reset_change_[6] = {};
  bool dr12_ = false;
  Time board_reset_ = kNever;
  uint64_t id_checks_ = 0;
  uint64_t polls_judged_ = 0, soft_resets_ = 0, reset_ends_ = 0, undriven_reads_ = 0, ring_flips_ = 0;
  uint64_t hold_changes_ = 0;
  bool holding_ = false;
  bool idle_slot_offered_ = false;
  std::vector<std::pair<Time, std::vector<uint16_t>>> frames_shown_;  // line 0 time and trailer
  std::map<std::pair<uint16_t, uint32_t>, Time> last_datagram_ends_;   // frame number and sequence
  bool video_armed_ = false;

  struct DecoderSample {
    uint32_t job = 0, done = 0;
    uint32_t offer = 0, offer_seen = 0, ready = 0, ready_seen = 0;  // raw, and as the other side sees it
    uint32_t done_offer = 0, done_seen = 0, done_ready = 0;
    bool event = false, close = false, in_reset = false;
    unsigned entry = 0, frame = 0;
    uint32_t cycles[kDecoders] = {};
  } sample_, previous_;
  CData* valid_force_[kDecoders] = {};
  CData* valid_value_[kDecoders] = {};
  CData* valid_seen_[kDecoders] = {};
  int hold_request_ = -1;
  bool last_dec_clk_ = false;
  struct MergeSample {
    unsigned fifo_valid = 0, fifo_ready = 0, req_valid = 0, req_ready = 0, command = 0, head = 0, outcome = 0;
    bool keep = false, writer_busy = false, writer_idle = false, token = false;
    uint32_t reader = 0, released = 0;
  } merge_sample_;
  MergeWindow merge_window_, merge_total_;
  Time merge_window_start_ = 0;
  bool last_mem_clk_ = false, last_overflow_[2] = {};
  uint32_t busy_mask_ = 0;
  unsigned event_entry_ = 0;
  uint64_t job_edge_[kDecoders] = {};
  unsigned job_entry_[kDecoders] = {};
  std::map<unsigned, TileEntry> entries_;
  std::map<unsigned, FrameCycles> frame_cycles_;
  uint64_t dec_edges_ = 0, array_busy_ = 0, decoder_busy_ = 0;
  uint64_t job_handshakes_ = 0, done_handshakes_ = 0, done_cycles_ = 0, saturated_ = 0, unmatched_dones_ = 0;
  DecoderNets decoder_nets_[kDecoders];
  DecoderProfile profile_;
  PathNets path_nets_;
  PathProfile path_profile_;
  bool last_path_clk_ = false;
  std::map<unsigned, uint32_t> register_values_;
  std::vector<std::string> failures_;
  size_t failure_count_ = 0;
};

void usage() {
  fprintf(stderr,
          "usage: bench --scenario DIR [--name NAME] [--seed N] [--ppm-a PPM] [--ppm-b PPM] [--jitter PS]\n"
          "             [--board PS] [--drain-ms MS] [--timeout S] [--coverage FILE] [--merge-profile MS]\n"
          "             [--profile]\n");
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        usage();
        exit(2);
      }
      return argv[++i];
    };
    if (arg == "--scenario") options.folder = value();
    else if (arg == "--name") options.name = value();
    else if (arg == "--seed") options.seed = std::stoull(value());
    else if (arg == "--ppm-a") options.ppm_a = std::stod(value());
    else if (arg == "--ppm-b") options.ppm_b = std::stod(value());
    else if (arg == "--jitter") options.jitter = std::stoull(value());
    else if (arg == "--board") options.board = std::stoull(value());
    else if (arg == "--drain-ms") options.drain_ms = std::stod(value());
    else if (arg == "--timeout") options.timeout_s = std::stod(value());
    else if (arg == "--coverage") options.coverage = value();
    else if (arg == "--board-reset-ms") options.board_reset_ms = std::stod(value());
    else if (arg == "--progress") options.progress = true;
    else if (arg == "--merge-profile") options.merge_profile_ms = std::stod(value());
    else if (arg == "--profile") options.profile = true;
    else if (arg.rfind("+verilator", 0) == 0) continue;
    else {
      usage();
      return 2;
    }
  }
  if (options.folder.empty()) {
    usage();
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->randReset(2);
  context->randSeed(static_cast<int>(options.seed));

  try {
    Bench bench(options, context.get());
    return bench.run();
  } catch (const std::exception& error) {
    std::string shown = options.name;
    if (shown.empty()) {
      size_t slash = options.folder.find_last_of('/');
      shown = slash == std::string::npos ? options.folder : options.folder.substr(slash + 1);
    }
    printf("FAIL %s: %s\n", shown.c_str(), error.what());
    return 1;
  }
}
