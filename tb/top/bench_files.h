#pragma once

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

namespace bench {

using Time = uint64_t;  // picoseconds
constexpr Time kNever = UINT64_MAX;
constexpr Time kNs = 1000;

// TRACE FILES
enum EventKind : uint8_t {
  kFrame = 0,
  kLinkDown = 1,
  kLinkUp = 2,
  kClockStop = 3,
  kClockStart = 4,
  kSoftReset = 5,
  kRingFlip = 6,
  kDecoderHold = 7,
};

struct TraceEvent {
  uint8_t kind = 0;
  uint8_t domain = 0;
  uint16_t flags = 0;
  Time time = 0;  // ps
  std::vector<uint8_t> bytes;
};

struct Trace {
  uint32_t link = 0;
  Time end = 0;  // ps
  std::vector<TraceEvent> events;
};

inline uint64_t little_endian(const uint8_t* p, int bytes) {
  uint64_t value = 0;
  for (int i = bytes - 1; i >= 0; i--) value = value << 8 | p[i];
  return value;
}

inline std::vector<uint8_t> read_whole(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw std::runtime_error("cannot open " + path);
  return std::vector<uint8_t>((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
}

inline Trace read_trace(const std::string& path, uint32_t expected_link) {
  std::vector<uint8_t> data = read_whole(path);
  if (data.size() < 32 || std::string(data.begin(), data.begin() + 8) != "J2KTRACE")
    throw std::runtime_error(path + ": not a trace file");
  if (little_endian(&data[8], 4) != 1) throw std::runtime_error(path + ": trace version is not 1");
  Trace trace;
  trace.link = static_cast<uint32_t>(little_endian(&data[12], 4));
  if (trace.link != expected_link) throw std::runtime_error(path + ": wrong link number");
  uint64_t count = little_endian(&data[16], 8);
  trace.end = little_endian(&data[24], 8) * kNs;
  size_t at = 32;
  for (uint64_t i = 0; i < count; i++) {
    if (at + 16 > data.size()) throw std::runtime_error(path + ": truncated event header");
    TraceEvent event;
    event.kind = data[at];
    event.domain = data[at + 1];
    event.flags = static_cast<uint16_t>(little_endian(&data[at + 2], 2));
    uint64_t length = little_endian(&data[at + 4], 4);
    event.time = little_endian(&data[at + 8], 8) * kNs;
    at += 16;
    if (at + length > data.size()) throw std::runtime_error(path + ": truncated event bytes");
    event.bytes.assign(data.begin() + at, data.begin() + at + length);
    at += length;
    if (event.kind > kDecoderHold) throw std::runtime_error(path + ": unknown event kind");
    trace.events.push_back(std::move(event));
  }
  if (at != data.size()) throw std::runtime_error(path + ": bytes after the last event");
  return trace;
}

// EXPECTED VIDEO
struct ExpectedFrame {
  uint16_t number = 0;
  int width = 0;
  int height = 0;
  uint16_t flags = 0;  // bit 0 lost-datagram words exact, bit 1 cut by a reset
  uint32_t latency = 0;
  uint32_t tolerance = 0;
  std::vector<uint16_t> pixels;
  std::vector<uint16_t> trailer;
  std::vector<uint16_t> mask;
  bool cut() const { return flags & 2; }
};

inline std::vector<ExpectedFrame> read_expected_video(const std::string& path) {
  std::vector<uint8_t> data = read_whole(path);
  if (data.size() < 16 || std::string(data.begin(), data.begin() + 8) != "J2KVIDEO")
    throw std::runtime_error(path + ": not an expected video file");
  if (little_endian(&data[8], 4) != 1) throw std::runtime_error(path + ": video version is not 1");
  uint32_t count = static_cast<uint32_t>(little_endian(&data[12], 4));
  std::vector<ExpectedFrame> frames;
  size_t at = 16;
  auto words = [&](std::vector<uint16_t>& out, size_t n) {
    if (at + 2 * n > data.size()) throw std::runtime_error(path + ": truncated frame");
    out.resize(n);
    for (size_t i = 0; i < n; i++) out[i] = static_cast<uint16_t>(little_endian(&data[at + 2 * i], 2));
    at += 2 * n;
  };
  for (uint32_t f = 0; f < count; f++) {
    if (at + 16 > data.size()) throw std::runtime_error(path + ": truncated frame header");
    ExpectedFrame frame;
    frame.number = static_cast<uint16_t>(little_endian(&data[at], 2));
    frame.width = static_cast<int>(little_endian(&data[at + 2], 2));
    frame.height = static_cast<int>(little_endian(&data[at + 4], 2));
    frame.flags = static_cast<uint16_t>(little_endian(&data[at + 6], 2));
    frame.latency = static_cast<uint32_t>(little_endian(&data[at + 8], 4));
    frame.tolerance = static_cast<uint32_t>(little_endian(&data[at + 12], 4));
    at += 16;
    words(frame.pixels, static_cast<size_t>(frame.width) * frame.height);
    words(frame.trailer, frame.width);
    words(frame.mask, frame.width);
    frames.push_back(std::move(frame));
  }
  if (at != data.size()) throw std::runtime_error(path + ": bytes after the last frame");
  return frames;
}

// EXPECTED COUNTERS
struct CounterRule {
  unsigned address = 0;
  std::string name;
  std::string mode;  // exact, minimum, sum, near
  uint32_t value = 0;
  unsigned other = 0;      // sum
  uint32_t tolerance = 0;  // near
};

inline std::vector<CounterRule> read_expected_counters(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot open " + path);
  std::vector<CounterRule> rules;
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    number++;
    if (line.empty()) continue;
    std::istringstream words(line);
    std::string address;
    CounterRule rule;
    bool ok = static_cast<bool>(words >> address >> rule.name >> rule.mode);
    if (ok) rule.address = static_cast<unsigned>(std::stoul(address, nullptr, 0));
    if (ok && rule.mode == "exact") ok = static_cast<bool>(words >> rule.value);
    else if (ok && rule.mode == "minimum") ok = static_cast<bool>(words >> rule.value);
    else if (ok && rule.mode == "sum") {
      std::string other;
      ok = static_cast<bool>(words >> other >> rule.value);
      if (ok) rule.other = static_cast<unsigned>(std::stoul(other, nullptr, 0));
    } else if (ok && rule.mode == "near") ok = static_cast<bool>(words >> rule.value >> rule.tolerance);
    else ok = false;
    std::string rest;
    if (!ok || (words >> rest))
      throw std::runtime_error(path + ":" + std::to_string(number) + ": cannot parse '" + line + "'");
    rules.push_back(rule);
  }
  return rules;
}

// Checks register values read at the end of a scenario against the rules.
// Values carry bit 31 STALE as read from the bus.
inline std::vector<std::string> check_counters(const std::vector<CounterRule>& rules,
                                               const std::map<unsigned, uint32_t>& values) {
  std::vector<std::string> errors;
  auto get = [&](unsigned address, uint32_t* value) {
    auto it = values.find(address);
    if (it == values.end()) {
      errors.push_back("register " + std::to_string(address) + " was not read");
      return false;
    }
    if (it->second >> 31) {
      char text[96];
      snprintf(text, sizeof text, "register 0x%02X reads STALE (0x%08X)", address, it->second);
      errors.push_back(text);
      return false;
    }
    *value = it->second & 0x7FFFFFFF;
    return true;
  };
  for (const CounterRule& rule : rules) {
    uint32_t value = 0, other = 0;
    if (!get(rule.address, &value)) continue;
    bool good = true;
    std::string want;
    if (rule.mode == "exact") {
      good = value == rule.value;
      want = "exactly " + std::to_string(rule.value);
    } else if (rule.mode == "minimum") {
      good = value >= rule.value;
      want = "at least " + std::to_string(rule.value);
    } else if (rule.mode == "sum") {
      if (!get(rule.other, &other)) continue;
      good = static_cast<uint64_t>(value) + other == rule.value;
      char text[64];
      snprintf(text, sizeof text, "a sum of %u with 0x%02X (%u)", rule.value, rule.other, other);
      want = text;
    } else {
      int64_t difference = static_cast<int64_t>(value) - rule.value;
      good = difference <= static_cast<int64_t>(rule.tolerance) &&
             -difference <= static_cast<int64_t>(rule.tolerance);
      want = std::to_string(rule.value) + " within " + std::to_string(rule.tolerance);
    }
    if (!good) {
      char text[160];
      snprintf(text, sizeof text, "counter 0x%02X %s is %u, expected %s", rule.address,
               rule.name.c_str(), value, want.c_str());
      errors.push_back(text);
    }
  }
  return errors;
}

// SCENARIO NOTE
struct ScenarioNote {
  std::string name;
  int width = 0;
  int height = 0;
  int frames_sent = 0;
  bool by_number = false;
  int decoders = 16;  // DECODER_COUNT of the bench build
  Time end = 0;
};

inline ScenarioNote read_scenario_note(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot open " + path);
  ScenarioNote note;
  std::string line;
  bool have_size = false, have_match = false, have_end = false;
  while (std::getline(in, line)) {
    std::istringstream words(line);
    std::string key;
    words >> key;
    if (key == "name") words >> note.name;
    else if (key == "size") {
      char x = 0;
      have_size = static_cast<bool>(words >> note.width >> x >> note.height) && x == 'x';
    } else if (key == "frames_sent") words >> note.frames_sent;
    else if (key == "decoders" && !(words >> note.decoders)) throw std::runtime_error(path + ": bad decoders line");
    else if (key == "match") {
      std::string mode;
      words >> mode;
      if (mode != "exact" && mode != "by_number") throw std::runtime_error(path + ": unknown match " + mode);
      note.by_number = mode == "by_number";
      have_match = true;
    } else if (key == "end_ns") {
      uint64_t ns = 0;
      have_end = static_cast<bool>(words >> ns);
      note.end = ns * kNs;
    }
  }
  if (note.name.empty() || !have_size || !have_match || !have_end)
    throw std::runtime_error(path + ": name, size, match or end_ns missing");
  return note;
}

// CRC-32 of the link (IEEE 802.3, reflected)
inline uint32_t crc32_update(uint32_t crc, uint8_t byte) {
  crc ^= byte;
  for (int k = 0; k < 8; k++) crc = crc & 1 ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  return crc;
}

inline uint32_t trailer_crc(const uint16_t* words, int count) {
  uint32_t crc = 0xFFFFFFFFu;
  for (int i = 0; i < count; i++) {
    crc = crc32_update(crc, static_cast<uint8_t>(words[i] >> 8));
    crc = crc32_update(crc, static_cast<uint8_t>(words[i]));
  }
  return ~crc;
}

}  // namespace bench
