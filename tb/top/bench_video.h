#pragma once

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "bench_files.h"

namespace bench {

struct CapturedFrame {
  std::vector<std::vector<uint16_t>> lines;
  Time start = 0;
  bool cut = false;  // ended by a pix_clk reset or a mem_clk reset before its trailer
};

struct RasterTiming {
  int htotal = 1600;
  int hsync_start = 1552;
  int hsync_width = 32;
  int vsync_lines = 4;
  int vblank_lines = 23;
};

// Splits the sampled video pins into lines and frames and checks the raster.
class VideoCapture {
 public:
  VideoCapture(int width, int height, RasterTiming timing) : width_(width), height_(height), timing_(timing) {}

  // One call per rising edge of vid_clk.
  void sample(Time now, bool de, bool hsync, bool vsync, uint16_t data) {
    clock_++;

    // HSYNC
    if (hsync && !hsync_) {
      if (hsync_rise_ && clock_ - hsync_rise_ != static_cast<uint64_t>(timing_.htotal))
        error(now, "line of " + std::to_string(clock_ - hsync_rise_) + " clocks, expected " +
                       std::to_string(timing_.htotal));
      hsync_rise_ = clock_;
      lines_seen_++;
    }
    if (!hsync && hsync_ && hsync_rise_ && clock_ - hsync_rise_ != static_cast<uint64_t>(timing_.hsync_width))
      error(now, "HSYNC high for " + std::to_string(clock_ - hsync_rise_) + " clocks");
    hsync_ = hsync;

    // VSYNC
    if (vsync && !vsync_) {
      vsync_rise_ = clock_;
      close_frame(now, false);
      if (hsync_rise_ && clock_ - hsync_rise_ != static_cast<uint64_t>(timing_.htotal - timing_.hsync_start))
        error(now, "VSYNC does not rise at a line start");
    }
    if (!vsync && vsync_ && vsync_rise_ &&
        clock_ - vsync_rise_ != static_cast<uint64_t>(timing_.vsync_lines) * timing_.htotal)
      error(now, "VSYNC high for " + std::to_string(clock_ - vsync_rise_) + " clocks");
    vsync_ = vsync;

    // DATA ENABLE
    if (de && !de_) {
      if (vsync) error(now, "DE during VSYNC");
      if (hsync_rise_ && clock_ - hsync_rise_ != static_cast<uint64_t>(timing_.htotal - timing_.hsync_start))
        error(now, "DE rises " + std::to_string(clock_ - hsync_rise_) + " clocks after HSYNC");
      if (!open_) {
        open_ = true;
        current_ = CapturedFrame();
        current_.start = now;
        if (last_trailer_clock_ &&
            clock_ - last_trailer_clock_ < static_cast<uint64_t>(timing_.vblank_lines + 1) * timing_.htotal)
          error(now, "fewer than VID_VBLANK blanking lines before line 0");
      }
      current_.lines.emplace_back();
      line_start_clock_ = clock_;
    }
    if (de) {
      current_.lines.back().push_back(data);
      if (current_.lines.back().size() == static_cast<size_t>(width_) + 1) error(now, "line longer than W");
    }
    if (!de && de_) {
      if (current_.lines.back().size() != static_cast<size_t>(width_))
        error(now, "line of " + std::to_string(current_.lines.back().size()) + " pixels");
      if (current_.lines.size() == static_cast<size_t>(height_) + 1) {
        last_trailer_clock_ = line_start_clock_;
        close_frame(now, false);
      } else if (current_.lines.size() > static_cast<size_t>(height_) + 1) {
        error(now, "more than H + 1 lines in a frame");
      }
    }
    de_ = de;
  }

  // A reset of the raster's domain ends the frame on screen.
  void restart(Time now) {
    close_frame(now, true);
    hsync_rise_ = vsync_rise_ = last_trailer_clock_ = 0;
    hsync_ = vsync_ = de_ = false;
  }

  void finish(Time now) { close_frame(now, true); }

  std::vector<CapturedFrame> take_frames() {
    std::vector<CapturedFrame> out;
    out.swap(frames_);
    return out;
  }

  const std::vector<std::string>& errors() const { return errors_; }
  uint64_t error_count() const { return error_count_; }
  uint64_t lines_seen() const { return lines_seen_; }

 private:
  void close_frame(Time, bool cut) {
    if (!open_) return;
    open_ = false;
    current_.cut = cut || current_.lines.size() != static_cast<size_t>(height_) + 1;
    frames_.push_back(std::move(current_));
    current_ = CapturedFrame();
  }

  void error(Time now, const std::string& what) {
    error_count_++;
    if (errors_.size() < 10) {
      char when[48];
      snprintf(when, sizeof when, "raster at %.3f us: ", now / 1e6);
      errors_.push_back(when + what);
    }
  }

  int width_, height_;
  RasterTiming timing_;
  uint64_t clock_ = 0;
  uint64_t hsync_rise_ = 0, vsync_rise_ = 0, last_trailer_clock_ = 0, line_start_clock_ = 0;
  uint64_t lines_seen_ = 0;
  bool hsync_ = false, vsync_ = false, de_ = false;
  bool open_ = false;
  CapturedFrame current_;
  std::vector<CapturedFrame> frames_;
  std::vector<std::string> errors_;
  uint64_t error_count_ = 0;
};

// Compares captured frames with the model's expected frames.
class VideoChecker {
 public:
  // After a board reset the model has no exact output: frames may be missing,
  // and a frame flagged degraded is checked only for its number and CRC, but
  // at least one frame must come out whole and exact.
  VideoChecker(const std::vector<ExpectedFrame>& expected, bool by_number, bool after_reset = false)
      : expected_(expected), by_number_(by_number), after_reset_(after_reset), matched_(expected.size(), false) {}

  void check(const CapturedFrame& got) {
    frames_out_++;
    if (after_reset_ && got.cut) {
      if (++cut_after_reset_ > 1) add("more than one cut frame in a run with one board reset");
      return;
    }
    int index = -1;
    bool has_trailer = !got.cut;
    if (!by_number_) {
      if (next_ < expected_.size()) index = static_cast<int>(next_++);
    } else if (has_trailer && got.lines.back().size() >= 4) {
      uint16_t number = static_cast<uint16_t>((got.lines.back()[2] & 0xFFF) | (got.lines.back()[3] & 0xF) << 12);
      for (size_t i = 0; i < expected_.size(); i++)
        if (!matched_[i] && !expected_[i].cut() && expected_[i].number == number) {
          index = static_cast<int>(i);
          break;
        }
    } else {
      for (size_t i = 0; i < expected_.size(); i++)
        if (!matched_[i] && expected_[i].cut()) {
          index = static_cast<int>(i);
          break;
        }
    }
    if (index < 0) {
      add("frame out " + std::to_string(frames_out_ - 1) + (got.cut ? " (cut)" : "") +
          " has no expected frame");
      return;
    }
    matched_[index] = true;
    if (after_reset_ && has_trailer && got.lines.size() == static_cast<size_t>(expected_[index].height) + 1 &&
        got.lines.back().size() >= 32 && (got.lines.back()[8] & 1)) {
      const std::vector<uint16_t>& trailer = got.lines.back();
      uint32_t sent = (trailer[28] & 0xFFF) | (trailer[29] & 0xFFF) << 12 | static_cast<uint32_t>(trailer[30] & 0xFF) << 24;
      if (sent != trailer_crc(trailer.data(), 28)) add("degraded frame after the reset with a bad trailer CRC");
      return;
    }
    uint64_t before = error_count_;
    compare(got, expected_[index], index);
    if (error_count_ == before && !got.cut) exact_frames_++;
    if (has_trailer) note_skipped(got.lines.back());
  }

  // Frames that never came out. In by_number mode a frame that a trailer
  // reports as skipped may be missing.
  void finish() {
    if (after_reset_) {
      if (exact_frames_ == 0) add("no frame came out whole and exact after the board reset");
      return;
    }
    for (size_t i = 0; i < expected_.size(); i++) {
      if (matched_[i]) continue;
      if (by_number_ && std::find(skipped_.begin(), skipped_.end(), expected_[i].number) != skipped_.end())
        continue;
      add("expected frame " + std::to_string(i) + " (number " + std::to_string(expected_[i].number) +
          ") never came out");
    }
  }

  const std::vector<std::string>& errors() const { return errors_; }
  uint64_t error_count() const { return error_count_; }
  uint64_t pixel_mismatches() const { return pixel_mismatches_; }
  uint64_t frames_out() const { return frames_out_; }

 private:
  void compare(const CapturedFrame& got, const ExpectedFrame& want, int index) {
    char head_text[64];
    snprintf(head_text, sizeof head_text, "frame %d (number %u): ", index, want.number);
    const std::string head = head_text;
    size_t lines = got.lines.size();
    if (!want.cut() && lines != static_cast<size_t>(want.height) + 1)
      add(head + std::to_string(lines) + " lines, expected " + std::to_string(want.height + 1));
    if (want.cut() && lines > static_cast<size_t>(want.height))
      add(head + std::string("cut frame with ") + std::to_string(lines) + " lines");

    // PIXELS
    for (size_t y = 0; y < lines && y < static_cast<size_t>(want.height); y++) {
      const std::vector<uint16_t>& line = got.lines[y];
      for (size_t x = 0; x < line.size() && x < static_cast<size_t>(want.width); x++) {
        uint16_t expected = want.pixels[y * want.width + x];
        if (line[x] != expected) {
          pixel_mismatches_++;
          char text[128];
          snprintf(text, sizeof text, "line %zu pixel %zu is 0x%03X, expected 0x%03X", y, x, line[x], expected);
          add(head + text);
        }
      }
    }
    if (want.cut() || lines != static_cast<size_t>(want.height) + 1) return;

    // TRAILER
    const std::vector<uint16_t>& trailer = got.lines.back();
    if (trailer.size() < 32) {
      add(head + "trailer shorter than 32 words");
      return;
    }
    for (int i = 0; i < want.width && i < static_cast<int>(trailer.size()); i++) {
      if (i >= 26 && i <= 30) continue;
      if ((trailer[i] & want.mask[i]) != (want.trailer[i] & want.mask[i])) {
        char text[128];
        snprintf(text, sizeof text, "trailer word %d is 0x%03X, expected 0x%03X (mask 0x%03X)", i, trailer[i],
                 want.trailer[i], want.mask[i]);
        add(head + text);
      }
    }
    uint32_t latency = (trailer[26] & 0xFFF) | (trailer[27] & 0xFFF) << 12;
    int64_t difference = static_cast<int64_t>(latency) - want.latency;
    if (difference > static_cast<int64_t>(want.tolerance) || -difference > static_cast<int64_t>(want.tolerance)) {
      char text[128];
      snprintf(text, sizeof text, "trailer latency %u, model %u within %u (10 us units)", latency, want.latency,
               want.tolerance);
      add(head + text);
    }
    uint32_t crc = trailer_crc(trailer.data(), 28);
    uint32_t sent = (trailer[28] & 0xFFF) | (trailer[29] & 0xFFF) << 12 | static_cast<uint32_t>(trailer[30] & 0xFF) << 24;
    if (crc != sent || (trailer[30] & 0xF00)) {
      char text[128];
      snprintf(text, sizeof text, "trailer CRC 0x%08X, computed 0x%08X", sent, crc);
      add(head + text);
    }
  }

  void note_skipped(const std::vector<uint16_t>& trailer) {
    for (int field = 9; field <= 12; field++) {
      uint32_t number = (trailer[2 * field] & 0xFFF) | (trailer[2 * field + 1] & 0xFFF) << 12;
      if (number != 0xFFFFFF) skipped_.push_back(static_cast<uint16_t>(number));
    }
  }

  void add(const std::string& what) {
    error_count_++;
    if (errors_.size() < 12) errors_.push_back(what);
  }

  const std::vector<ExpectedFrame>& expected_;
  bool by_number_;
  bool after_reset_;
  uint64_t exact_frames_ = 0, cut_after_reset_ = 0;
  std::vector<bool> matched_;
  size_t next_ = 0;
  std::vector<uint16_t> skipped_;
  std::vector<std::string> errors_;
  uint64_t error_count_ = 0;
  uint64_t pixel_mismatches_ = 0;
  uint64_t frames_out_ = 0;
};

}  // namespace bench
