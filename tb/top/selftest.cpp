#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "bench_files.h"
#include "bench_link.h"
#include "bench_sram.h"
#include "bench_video.h"

using namespace bench;

namespace {

int failures = 0;

void expect(bool good, const std::string& what) {
  printf("%s %s\n", good ? "ok  " : "FAIL", what.c_str());
  if (!good) failures++;
}

// VIDEO
// Plays frames into the capture as the video port would send them.
struct Raster {
  RasterTiming timing;
  std::function<void(uint16_t&, bool&, bool&)> spoil;  // optional change of one clock

  void line(VideoCapture& capture, Time& now, const uint16_t* data, int width, bool vsync) {
    for (int clock = 0; clock < timing.htotal; clock++) {
      bool de = data && clock < width;
      bool hsync = clock >= timing.hsync_start && clock < timing.hsync_start + timing.hsync_width;
      uint16_t value = de ? data[clock] : 0;
      if (spoil) spoil(value, de, hsync);
      capture.sample(now, de, hsync, vsync, value);
      now += 12800;
    }
  }

  void blanking(VideoCapture& capture, Time& now, int width) {
    for (int line_number = 0; line_number < timing.vblank_lines; line_number++)
      line(capture, now, nullptr, width, line_number >= 4 && line_number < 8);
  }

  void frame(VideoCapture& capture, Time& now, const ExpectedFrame& frame, const std::vector<uint16_t>& trailer) {
    for (int y = 0; y < frame.height; y++) line(capture, now, &frame.pixels[y * frame.width], frame.width, false);
    line(capture, now, trailer.data(), frame.width, false);
    blanking(capture, now, frame.width);
  }
};

// Latency and CRC words as the receiver would send them.
std::vector<uint16_t> sent_trailer(const ExpectedFrame& frame, uint32_t latency) {
  std::vector<uint16_t> trailer = frame.trailer;
  trailer[26] = latency & 0xFFF;
  trailer[27] = latency >> 12 & 0xFFF;
  uint32_t crc = trailer_crc(trailer.data(), 28);
  trailer[28] = crc & 0xFFF;
  trailer[29] = crc >> 12 & 0xFFF;
  trailer[30] = crc >> 24 & 0xFF;
  return trailer;
}

struct VideoResult {
  uint64_t raster_errors = 0;
  uint64_t check_errors = 0;
  std::string first;
};

VideoResult run_video(const std::vector<ExpectedFrame>& expected, bool by_number,
                      std::function<void(std::vector<ExpectedFrame>&, std::vector<std::vector<uint16_t>>&)> change,
                      std::function<void(uint16_t&, bool&, bool&)> spoil = nullptr, bool drop_last = false) {
  std::vector<ExpectedFrame> sent = expected;
  std::vector<std::vector<uint16_t>> trailers;
  for (const ExpectedFrame& frame : sent) trailers.push_back(sent_trailer(frame, frame.latency));
  if (change) change(sent, trailers);
  VideoCapture capture(sent[0].width, sent[0].height, RasterTiming());
  VideoChecker checker(expected, by_number);
  Raster raster;
  Time now = 0;
  raster.blanking(capture, now, sent[0].width);
  raster.spoil = spoil;
  size_t count = drop_last ? sent.size() - 1 : sent.size();
  for (size_t i = 0; i < count; i++) {
    if (sent[i].cut()) continue;
    raster.frame(capture, now, sent[i], trailers[i]);
  }
  capture.finish(now);
  for (const CapturedFrame& frame : capture.take_frames()) checker.check(frame);
  checker.finish();
  VideoResult result;
  result.raster_errors = capture.error_count();
  result.check_errors = checker.error_count();
  if (!capture.errors().empty()) result.first = capture.errors().front();
  else if (!checker.errors().empty()) result.first = checker.errors().front();
  return result;
}

void video_tests(const std::string& folder) {
  std::vector<ExpectedFrame> expected = read_expected_video(folder + "/expected.video");
  for (const ExpectedFrame& frame : expected)
    if (frame.cut()) throw std::runtime_error("the video checks need a folder without cut frames");

  VideoResult clean = run_video(expected, false, nullptr);
  expect(clean.raster_errors == 0 && clean.check_errors == 0, "video: clean frames pass " + clean.first);

  VideoResult pixel = run_video(expected, false, [](auto& sent, auto&) { sent[0].pixels[1 * sent[0].width + 2] ^= 1; });
  expect(pixel.check_errors == 1 && pixel.first.find("line 1 pixel 2") != std::string::npos,
         "video: flipped pixel caught (" + pixel.first + ")");

  VideoResult crc = run_video(expected, false, [](auto&, auto& trailers) { trailers[0][28] ^= 0x010; });
  expect(crc.check_errors == 1 && crc.first.find("trailer CRC") != std::string::npos,
         "video: wrong trailer CRC caught (" + crc.first + ")");

  VideoResult field = run_video(expected, false, [](auto& sent, auto& trailers) {
    trailers[0][4] ^= 1;
    trailers[0] = sent_trailer(sent[0], sent[0].latency);
    trailers[0][4] ^= 1;
    uint32_t crc = trailer_crc(trailers[0].data(), 28);
    trailers[0][28] = crc & 0xFFF;
    trailers[0][29] = crc >> 12 & 0xFFF;
    trailers[0][30] = crc >> 24 & 0xFF;
  });
  expect(field.check_errors == 1 && field.first.find("trailer word 4") != std::string::npos,
         "video: damage map word with a good CRC caught (" + field.first + ")");

  VideoResult latency = run_video(expected, false, [](auto& sent, auto& trailers) {
    trailers[0] = sent_trailer(sent[0], sent[0].latency + sent[0].tolerance + 1);
  });
  expect(latency.check_errors == 1 && latency.first.find("latency") != std::string::npos,
         "video: latency outside the tolerance caught (" + latency.first + ")");

  VideoResult inside = run_video(expected, false, [](auto& sent, auto& trailers) {
    trailers[0] = sent_trailer(sent[0], sent[0].latency + sent[0].tolerance);
  });
  expect(inside.check_errors == 0, "video: latency at the tolerance passes");

  VideoResult missing = run_video(expected, false, nullptr, nullptr, true);
  expect(missing.check_errors == 1 && missing.first.find("never came out") != std::string::npos,
         "video: missing last frame caught (" + missing.first + ")");

  VideoResult order = run_video(expected, false, [](auto& sent, auto& trailers) {
    std::swap(sent[0], sent[1]);
    std::swap(trailers[0], trailers[1]);
  });
  expect(order.check_errors > 0, "video: swapped frames caught in exact mode (" + order.first + ")");
  VideoResult numbered = run_video(expected, true, [](auto& sent, auto& trailers) {
    std::swap(sent[0], sent[1]);
    std::swap(trailers[0], trailers[1]);
  });
  expect(numbered.check_errors == 0, "video: swapped frames pass when matched by number");

  int clock = 0;
  bool spoiled = false;
  VideoResult hsync = run_video(expected, false, nullptr, [&clock, &spoiled](uint16_t&, bool&, bool& hsync) {
    if (clock++ >= 100000 && hsync && !spoiled) {
      hsync = false;
      spoiled = true;
    }
  });
  expect(hsync.raster_errors > 0,
         "video: short HSYNC caught (" + hsync.first + ")");

  clock = 0;
  VideoResult de = run_video(expected, false, nullptr, [&clock](uint16_t&, bool& de, bool&) {
    if (clock++ == 200000 && de) de = false;
  });
  expect(de.raster_errors > 0, "video: DE gap in a line caught (" + de.first + ")");
}

// SRAM
struct SramRun {
  SramModel model{"SRAM T", 10, 7, SramTiming()};
  Time now = 0;
  uint64_t read_back = 0;
  bool read_seen = false;

  void edge(const SramPins& pins, Time change_offset = 3333) {
    model.pins_changed(now + 6667 - change_offset);
    now += 6667;
    model.edge(now, pins);
  }
};

SramPins idle() { return SramPins(); }

SramPins write_op(uint32_t address) {
  SramPins pins;
  pins.ce_n = false;
  pins.we_n = false;
  pins.bw_n = 0;
  pins.addr = address;
  return pins;
}

SramPins read_op(uint32_t address) {
  SramPins pins;
  pins.ce_n = false;
  pins.addr = address;
  return pins;
}

SramPins with_data(SramPins pins, uint64_t value, uint64_t enable = SramModel::kWordMask) {
  pins.dq_out = value;
  pins.dq_enable = enable;
  return pins;
}

void settle(SramRun& run) {
  for (int i = 0; i < 6; i++) run.edge(idle());
}

void sram_tests() {
  {
    SramRun run;
    settle(run);
    run.edge(write_op(5));
    run.edge(idle());
    run.edge(with_data(idle(), 0x123456789));
    run.edge(read_op(5));
    Time read_edge = run.now;
    run.edge(idle());
    run.edge(idle());
    Time valid_from = 0, value_at = 0;
    uint64_t value = 0;
    while (run.model.next_drive() != kNever) {
      Time when = run.model.next_drive();
      uint64_t word = run.model.take_drive();
      if (word == 0x123456789) {
        valid_from = when;
        value = word;
      } else if (value && !value_at) {
        value_at = when;
      }
    }
    expect(run.model.violations() == 0 && value == 0x123456789 &&
               valid_from == read_edge + 6667 + 4600 + 400 + 3400 &&
               value_at == read_edge + 2 * 6667 + 4600 + 400 + 1300,
           "sram: write then read returns the word from tCO after the next edge until tDOH after the one after");
  }
  {
    SramRun run;
    settle(run);
    run.edge(write_op(9));
    run.edge(read_op(9));
    expect(run.model.violations() == 1, "sram: read of a word whose write is in flight caught" +
                                            (run.model.errors().empty() ? "" : " (" + run.model.errors()[0] + ")"));
  }
  {
    SramRun run;
    settle(run);
    run.edge(read_op(3));
    run.edge(write_op(3));
    expect(run.model.violations() == 1, "sram: write of a word whose read is in flight caught");
  }
  {
    SramRun run;
    settle(run);
    run.edge(write_op(4));
    run.edge(idle());
    run.edge(with_data(idle(), 0x1, SramModel::kWordMask & ~uint64_t(0x1FF << 9)));
    expect(run.model.violations() == 1 && run.model.errors()[0].find("lane 1") != std::string::npos,
           "sram: write lane not driven caught (" + (run.model.errors().empty() ? "" : run.model.errors()[0]) + ")");
  }
  {
    SramRun run;
    settle(run);
    run.edge(read_op(4));
    run.edge(idle());
    run.edge(with_data(idle(), 0x5));
    expect(run.model.violations() == 1 && run.model.errors()[0].find("read data slot") != std::string::npos,
           "sram: bus contention in a read slot caught");
  }
  {
    SramRun run;
    settle(run);
    SramPins pins = read_op(1);
    pins.in_reset = true;
    run.edge(pins);
    expect(run.model.violations() == 1, "sram: access during the mem_clk reset caught");
  }
  {
    SramRun run;
    settle(run);
    run.edge(read_op(2), 1000);
    expect(run.model.violations() == 1 && run.model.errors()[0].find("before") != std::string::npos,
           "sram: setup violation caught");
    SramRun late;
    settle(late);
    late.edge(idle());
    late.model.pins_changed(late.now + 200);
    expect(late.model.violations() == 1 && late.model.errors()[0].find("after") != std::string::npos,
           "sram: hold violation (address change right after the edge) caught");
  }
  {
    SramRun run;
    settle(run);
    SramPins pins = read_op(2);
    pins.adv_ld = true;
    run.edge(pins);
    expect(run.model.violations() == 1, "sram: burst (ADV/LD high) caught");
  }
}

// COUNTERS
void counter_tests() {
  std::vector<CounterRule> rules(4);
  rules[0] = {0x10, "RX_FRAMES", "exact", 686, 0, 0};
  rules[1] = {0x31, "MERGE_DUPLICATES", "sum", 681, 0x32, 0};
  rules[2] = {0x49, "LATENCY_MAX", "near", 123, 0, 50};
  rules[3] = {0x33, "MERGE_LOST", "minimum", 2, 0, 0};
  std::map<unsigned, uint32_t> values = {{0x10, 686}, {0x31, 600}, {0x32, 81}, {0x49, 170}, {0x33, 2}};
  expect(check_counters(rules, values).empty(), "counters: matching values pass");
  auto wrong = values;
  wrong[0x10] = 685;
  expect(check_counters(rules, wrong).size() == 1, "counters: exact value off by one caught");
  wrong = values;
  wrong[0x32] = 80;
  expect(check_counters(rules, wrong).size() == 1, "counters: wrong sum caught");
  wrong = values;
  wrong[0x49] = 174;
  expect(check_counters(rules, wrong).size() == 1, "counters: value outside the tolerance caught");
  wrong = values;
  wrong[0x33] = 1;
  expect(check_counters(rules, wrong).size() == 1, "counters: value below the minimum caught");
  wrong = values;
  wrong[0x10] = 0x80000000u | 686;
  expect(check_counters(rules, wrong).size() == 1, "counters: STALE read caught");
  wrong = values;
  wrong.erase(0x49);
  expect(check_counters(rules, wrong).size() == 1, "counters: register not read caught");
}

// LINK DRIVER
// Samples the pins as the input DDR cells do and rebuilds the frames.
std::vector<std::vector<uint8_t>> receive(LinkDriver& driver, Time until, int* bad_in_band) {
  std::vector<std::vector<uint8_t>> frames;
  std::vector<uint8_t> current;
  bool last_rxc = false, in_frame = false;
  uint8_t low = 0;
  bool dv = false;
  LinkDriver::Pins before = driver.pins;
  while (true) {
    Time t = driver.next();
    if (t > until) break;
    before = driver.pins;
    driver.fire(t);
    if (driver.pins.rxc != last_rxc) {
      // Values just before the edge are what the cells sample.
      if (driver.pins.rxc) {
        low = before.rxd;
        dv = before.rx_ctl;
      } else {
        uint8_t byte = static_cast<uint8_t>(low | before.rxd << 4);
        if (dv) {
          current.push_back(byte);
          in_frame = true;
        } else {
          if (in_frame) frames.push_back(current);
          current.clear();
          in_frame = false;
          if (driver.link_up() && byte != 0xDD) (*bad_in_band)++;
        }
      }
      last_rxc = driver.pins.rxc;
    }
  }
  if (in_frame) frames.push_back(current);
  return frames;
}

void link_tests(const std::string& folder) {
  Trace trace = read_trace(folder + "/link_a.trace", 0);
  size_t count = std::min<size_t>(trace.events.size(), 40);
  trace.events.resize(count);
  Time until = trace.events.back().time + 100000000;
  std::vector<std::vector<uint8_t>> sent;
  for (const TraceEvent& event : trace.events)
    if (event.kind == kFrame) sent.push_back(event.bytes);
  for (double ppm : {100.0, -100.0}) {
    LinkDriver driver(trace, 1000000, ppm, 50, 3);
    int bad_in_band = 0;
    std::vector<std::vector<uint8_t>> got = receive(driver, until + 1000000, &bad_in_band);
    expect(got == sent && bad_in_band == 0,
           "link: " + std::to_string(got.size()) + " frames at " + std::to_string(static_cast<int>(ppm)) +
               " ppm with 50 ps jitter decode to the trace bytes");
    std::vector<std::vector<uint8_t>> spoiled = sent;
    spoiled[3][100] ^= 0x10;
    expect(got != spoiled, "link: a changed trace byte is seen as a difference");
  }

  Trace stop = read_trace(folder + "/link_a.trace", 0);
  stop.events.resize(3);
  TraceEvent halt;
  halt.kind = kClockStop;
  halt.time = stop.events[1].time + 4000 * 1000;
  stop.events.insert(stop.events.begin() + 2, halt);
  TraceEvent resume = halt;
  resume.kind = kClockStart;
  resume.time = halt.time + 10000000;
  stop.events.insert(stop.events.begin() + 3, resume);
  LinkDriver driver(stop, 0, 0, 0, 3);
  int bad_in_band = 0;
  std::vector<std::vector<uint8_t>> got = receive(driver, stop.events.back().time + 100000000, &bad_in_band);
  expect(got.size() == 3 && got[0] == stop.events[0].bytes && got[1].size() < stop.events[1].bytes.size() &&
             got[2] == stop.events[4].bytes,
         "link: a clock stop in mid-frame cuts the frame (" + std::to_string(got.size()) + " frames)");
}

// SPI
struct SpiSlave {
  uint32_t value = 0;
  std::vector<uint8_t> received;
  uint8_t shift = 0;
  int bits = 0;
  bool miso = false;
  bool enable = false;
  int bit_index = 0;
  bool last_sck = false;

  void step(const SpiMaster& master) {
    if (master.cs_n) {
      enable = false;
      bits = 0;
      bit_index = 0;
      last_sck = false;
      return;
    }
    if (master.sck && !last_sck) {
      shift = static_cast<uint8_t>(shift << 1 | master.mosi);
      if (++bits == 8) {
        received.push_back(shift);
        bits = 0;
      }
    }
    if (!master.sck && last_sck) bit_index++;
    enable = bit_index >= 24;
    int data_bit = bit_index - 24;
    miso = data_bit >= 0 && data_bit < 32 ? (value >> (31 - data_bit)) & 1 : false;
    last_sck = master.sck;
  }
};

void spi_tests() {
  for (bool answer : {true, false}) {
    SpiMaster master(50000);
    SpiSlave slave;
    slave.value = 0x4A320001;
    master.read(0x00, 1);
    Time now = 0;
    slave.step(master);
    while (master.busy()) {
      now = std::max(now, master.next());
      master.fire(now, slave.miso, answer && slave.enable);
      slave.step(master);
    }
    std::vector<SpiMaster::Transfer> done = master.take_finished();
    bool good = done.size() == 1 && slave.received.size() == 7 && slave.received[0] == 0x03;
    if (answer)
      expect(good && read_value(done[0]) == 0x4A320001 && done[0].driven && done[0].finished - done[0].started == 5650000,
             "spi: read of ID at 10 MHz returns 0x4A320001 in 5.65 us");
    else expect(good && !done[0].driven, "spi: read with MISO not enabled is flagged");
  }
}

// FILES
void file_tests(const std::string& folder) {
  std::vector<uint8_t> data = read_whole(folder + "/link_a.trace");
  std::string path = "/tmp/bench_selftest_truncated.trace";
  {
    std::ofstream out(path, std::ios::binary);
    out.write(reinterpret_cast<const char*>(data.data()), static_cast<std::streamsize>(data.size() - 3));
  }
  bool thrown = false;
  try {
    read_trace(path, 0);
  } catch (const std::exception&) {
    thrown = true;
  }
  expect(thrown, "files: truncated trace rejected");
  thrown = false;
  try {
    read_trace(folder + "/link_a.trace", 1);
  } catch (const std::exception&) {
    thrown = true;
  }
  expect(thrown, "files: trace of the wrong link rejected");
  std::string counters = "/tmp/bench_selftest.counters";
  {
    std::ofstream out(counters);
    out << "0x10 RX_FRAMES exact 5\n0x11 RX_FCS_ERRORS roughly 3\n";
  }
  thrown = false;
  try {
    read_expected_counters(counters);
  } catch (const std::exception&) {
    thrown = true;
  }
  expect(thrown, "files: unknown counter mode rejected");
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 2) {
    fprintf(stderr, "usage: selftest VECTOR_FOLDER\n");
    return 2;
  }
  std::string vectors = argv[1];
  try {
    video_tests(vectors + "/dr02_loss_tile_edge");
    sram_tests();
    counter_tests();
    link_tests(vectors + "/clean_paced");
    spi_tests();
    file_tests(vectors + "/clean_paced");
  } catch (const std::exception& error) {
    printf("FAIL selftest: %s\n", error.what());
    return 1;
  }
  printf("selftest: %d failed\n", failures);
  return failures ? 1 : 0;
}
