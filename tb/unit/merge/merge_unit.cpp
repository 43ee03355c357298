#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vpath_merge.h"
#include "verilated.h"

namespace {

constexpr uint64_t kMicrosecond = 150;          // mem_clk cycles
constexpr uint64_t kTickCycles = 1500;          // 10 us
constexpr uint32_t kSlotWords = 384;
constexpr uint32_t kPayloadWords = 362;
constexpr uint64_t kPadWord = 0x804020100ULL;   // four zero bytes with odd parity
constexpr int kLossWait = 210;                  // us, loss timer upper bound

enum Kind { DATA = 0, LOST = 1, FRAME_END = 2, STREAM_END = 3 };

bool serial_less(uint32_t a, uint32_t b) { return a != b && static_cast<int32_t>(a - b) < 0; }

// DATAGRAMS
struct Datagram {
  uint8_t stream = 1;
  uint32_t sequence = 0;
  uint16_t frame = 0;
  bool first = false, last = false, eofm = false;
  uint8_t tile = 0;
  uint32_t offset = 0;
  uint16_t marker = 0xFFFF;
  uint16_t length = 1448;

  uint8_t payload(uint32_t index) const {
    uint64_t x = (uint64_t(stream) << 40) ^ (uint64_t(sequence) << 8) ^ index * 0x9E3779B97F4A7C15ULL;
    x ^= x >> 29;
    x *= 0xBF58476D1CE4E5B9ULL;
    x ^= x >> 32;
    return static_cast<uint8_t>(x);
  }
};

uint64_t lane(uint8_t byte) {
  unsigned parity = (__builtin_popcount(byte) % 2 == 0) ? 1 : 0;
  return uint64_t(parity) << 8 | byte;
}

uint64_t pack(const uint8_t* bytes, int count) {
  uint64_t word = 0;
  for (int i = 0; i < 4; i++) word |= (i < count ? lane(bytes[i]) : 0x100) << (9 * (3 - i));
  return word;
}

std::vector<uint64_t> fifo_words(const Datagram& d) {
  uint8_t header[24] = {0x4A, 0x32, 1, 0};
  header[3] = (d.first ? 1 : 0) | (d.last ? 2 : 0) | (d.eofm ? 4 : 0);
  for (int i = 0; i < 4; i++) header[4 + i] = static_cast<uint8_t>(d.sequence >> (24 - 8 * i));
  header[8] = d.stream;
  header[9] = d.tile;
  header[10] = static_cast<uint8_t>(d.frame >> 8);
  header[11] = static_cast<uint8_t>(d.frame);
  for (int i = 0; i < 4; i++) header[12 + i] = static_cast<uint8_t>(d.offset >> (24 - 8 * i));
  header[16] = static_cast<uint8_t>(d.marker >> 8);
  header[17] = static_cast<uint8_t>(d.marker);
  uint16_t length = d.eofm ? 0 : d.length;
  header[18] = static_cast<uint8_t>(length >> 8);
  header[19] = static_cast<uint8_t>(length);
  std::vector<uint64_t> words;
  for (int w = 0; w < 6; w++) words.push_back(pack(header + 4 * w, 4));
  for (uint32_t i = 0; i < length; i += 4) {
    uint8_t bytes[4];
    int count = static_cast<int>(std::min<uint32_t>(4, length - i));
    for (int k = 0; k < count; k++) bytes[k] = d.payload(i + k);
    words.push_back(pack(bytes, count));
  }
  return words;
}

std::vector<uint64_t> ring_image(const Datagram& d) {
  std::vector<uint64_t> all = fifo_words(d);
  std::vector<uint64_t> words(all.begin() + 6, all.end());
  words.resize(kPayloadWords, kPadWord);
  return words;
}

// BENCH
struct Token {
  int kind;
  uint32_t sequence;
  uint32_t slot;
  uint32_t length;
  bool first, last;
  uint32_t frame, tile, offset, marker;
  uint64_t cycle;
};

struct Bench {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vpath_merge> top;
  std::mt19937_64 random;
  std::string name;
  uint64_t cycle = 0;
  bool in_reset = false;
  std::vector<std::string> errors;

  // Stimulus
  std::multimap<uint64_t, std::pair<int, Datagram>> arrivals;
  std::deque<uint64_t> fifo[2];
  // The receive FIFO gives one commit pulse per datagram before its words
  // can be read. Arrivals are taken two cycles early, so that the words
  // still appear in their arrival cycle.
  std::deque<std::pair<uint64_t, Datagram>> to_commit[2];
  std::deque<std::pair<uint64_t, std::vector<uint64_t>>> landing[2];
  std::deque<std::pair<uint64_t, Datagram>> committed;   // commit cycle and datagram, both ports
  std::map<std::pair<int, uint32_t>, Datagram> sent;     // data datagrams committed, by stream and sequence
  bool port_in_reset[2] = {false, false};
  bool ack_seen[2] = {false, false};
  uint64_t reset_low_cycles[2] = {0, 0};

  // Memory port
  int ready_percent = 80;
  bool mem_ready = true;
  std::deque<uint64_t> responses;
  uint64_t last_due = 0;
  std::map<uint32_t, std::vector<uint64_t>> ring;          // slot words as written
  std::map<uint32_t, uint32_t> slot_writes;                // words written since the slot's last token
  std::map<std::pair<int, uint32_t>, int> bursts;          // (stream, sequence) -> ring write bursts

  // Tokens and releases
  int token_ready_percent = 90;
  std::vector<Token> tokens;
  bool token_held = false;
  Token held{};
  struct Use {
    uint32_t sequence;
    uint64_t done;
    bool end;
    bool data;
  };
  std::deque<Use> in_use;
  uint64_t hold_until = 0;
  int hold_random = 400;
  bool released_valid = false;
  uint32_t released = 0;
  uint64_t release_pulses = 0;
  uint64_t end_release_cycle = 0;
  std::map<std::pair<int, uint32_t>, uint64_t> write_cycle;   // first ring write of (stream, sequence)

  // Checker state
  bool expect_valid = false;
  uint32_t expect_next = 0;
  bool frame_known = false;
  uint16_t frame_ended = 0;
  bool want_frame_end = false;
  uint16_t want_frame = 0;
  int current_stream = -1;
  std::map<int, uint32_t> stream_delta;                      // ring less transport sequence, learned from tokens
  struct Write {
    int stream;
    uint32_t sequence, slot, released;
    bool released_valid;
    uint64_t cycle;
  };
  std::vector<Write> unplaced;                               // ring writes of a stream whose delta is not known yet
  uint64_t previous_token_cycle = 0;
  std::set<std::pair<int, uint32_t>> delivered, lost;
  std::map<std::pair<int, uint32_t>, uint64_t> first_commit;
  std::map<uint16_t, std::set<uint32_t>> end_ticks;   // commit ticks of last datagrams and EOFMs, by frame
  std::vector<std::pair<uint64_t, std::pair<uint16_t, uint32_t>>> frame_times;   // cycle, frame and tick
  int stream_ends = 0, frame_ends = 0;

  explicit Bench(const std::string& case_name, uint64_t seed) : random(seed), name(case_name) {
    context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    top = std::make_unique<Vpath_merge>(context.get());
    top->clk = 0;
    top->rst_n = 1;
    top->eval();
    mem_reset(8);
  }

  void error(const std::string& text) {
    if (errors.size() < 20) errors.push_back("cycle " + std::to_string(cycle) + ": " + text);
  }

  void send(int port, uint64_t at, const Datagram& d) { arrivals.insert({at, {port, d}}); }

  // Inputs settle with the clock low, outputs are sampled, then the edge.
  void step() {
    // ARRIVALS
    while (!arrivals.empty() && arrivals.begin()->first <= cycle + 2) {
      uint64_t at = arrivals.begin()->first;
      auto [port, d] = arrivals.begin()->second;
      arrivals.erase(arrivals.begin());
      if (port_in_reset[port]) continue;
      to_commit[port].push_back({at, d});
      committed.push_back({at, d});
      auto key = std::make_pair(static_cast<int>(d.stream), d.sequence);
      if (!first_commit.count(key)) first_commit[key] = at;
      if (!d.eofm) sent[key] = d;
    }

    top->fifo_commit = 0;
    for (int p = 0; p < 2; p++) {
      while (!landing[p].empty() && landing[p].front().first <= cycle) {
        for (uint64_t word : landing[p].front().second) fifo[p].push_back(word);
        landing[p].pop_front();
      }
      if (!in_reset && !to_commit[p].empty()) {
        auto& [at, d] = to_commit[p].front();
        landing[p].push_back({std::max(at, cycle + 1), fifo_words(d)});
        if (d.last || d.eofm) end_ticks[d.frame].insert(static_cast<uint32_t>(cycle / kTickCycles) & 0xFFFFFF);
        to_commit[p].pop_front();
        top->fifo_commit |= 1u << p;
      }
    }

    for (int p = 0; p < 2; p++) {
      top->fifo_valid = (top->fifo_valid & ~(1u << p)) | (fifo[p].empty() ? 0u : 1u << p);
      top->fifo_data[p] = fifo[p].empty() ? 0 : fifo[p].front();
    }
    top->port_reset = (port_in_reset[0] ? 1 : 0) | (port_in_reset[1] ? 2 : 0);
    top->tick = cycle % kTickCycles == kTickCycles - 1;
    top->tick_count = static_cast<uint32_t>(cycle / kTickCycles) & 0xFFFFFF;
    top->req_ready = mem_ready;
    bool respond = !responses.empty() && responses.front() <= cycle;
    top->rsp_valid = respond;
    top->rsp_rdata = 0;
    if (respond) responses.pop_front();
    bool token_ready = static_cast<int>(random() % 100) < token_ready_percent;
    top->token_ready = token_ready;
    release_step();

    top->clk = 0;
    top->eval();
    if (in_reset) {
      if (top->fifo_ready || top->token_valid || top->req_valid) error("handshake output high in reset");
      top->clk = 1;
      top->eval();
      cycle++;
      return;
    }

    // FRAME TIMES
    // A frame is timed from the commit of one of its last datagrams or
    // EOFMs. A frame cut by a restart has neither and is not checked here.
    if (top->frame_time_valid) {
      uint16_t frame = top->frame_time_frame;
      uint32_t tick = top->frame_time_tick;
      frame_times.push_back({cycle, {frame, tick}});
      auto ticks = end_ticks.find(frame);
      if (ticks != end_ticks.end() && !ticks->second.count(tick))
        error("frame " + std::to_string(frame) + " timed at tick " + std::to_string(tick) +
              ", which is no commit of its last datagram or EOFM");
    }

    // FIFO READS
    for (int p = 0; p < 2; p++)
      if ((top->fifo_valid >> p & 1) && (top->fifo_ready >> p & 1)) fifo[p].pop_front();

    // PORT RESET ACKNOWLEDGE
    for (int p = 0; p < 2; p++) {
      // The acknowledge may trail the fall of port_reset by its register.
      bool ack = top->port_reset_ack >> p & 1;
      reset_low_cycles[p] = port_in_reset[p] ? 0 : reset_low_cycles[p] + 1;
      if (ack && reset_low_cycles[p] > 2)
        error("port_reset_ack without port_reset on port " + std::to_string(p));
      if (ack && !fifo[p].empty()) error("port_reset_ack with datagrams left in FIFO " + std::to_string(p));
      if (ack) ack_seen[p] = true;
    }

    // RING WRITES
    if (top->req_valid && mem_ready) {
      if (!top->req_write) error("read request from the merge");
      if (top->req_byte_en != 0xF) error("ring write without every byte lane");
      if (responses.size() >= 16) error("more than 16 ring writes outstanding");
      ring_write(top->req_addr, top->req_wdata);
      uint64_t due = cycle + 2 + random() % 12;
      if (due <= last_due) due = last_due + 1;
      last_due = due;
      responses.push_back(due);
    }
    mem_ready = static_cast<int>(random() % 100) < ready_percent;

    // TOKENS
    if (top->token_valid) {
      Token t{top->token_kind, top->token_sequence, top->token_slot, top->token_length, top->token_first != 0,
              top->token_last != 0, top->token_frame, top->token_tile, top->token_offset, top->token_marker, cycle};
      if (token_held && (t.kind != held.kind || t.sequence != held.sequence || t.frame != held.frame))
        error("token changed while token_valid was held");
      token_held = !token_ready;
      held = t;
      if (token_ready) take(t);
    } else if (token_held) {
      error("token_valid fell before token_ready");
      token_held = false;
    }

    top->clk = 1;
    top->eval();
    cycle++;
  }

  void ring_write(uint32_t address, uint64_t data) {
    uint32_t slot = address / kSlotWords, word = address % kSlotWords;
    if (slot >= 1024 || word >= kPayloadWords) {
      error("ring write outside the payload words at " + std::to_string(address));
      return;
    }
    auto& image = ring[slot];
    image.resize(kPayloadWords, 0);
    image[word] = data;
    if (word == 0) {
      // The payload's first bytes identify the datagram among those
      // committed. Its ring sequence is known once a token of its stream has
      // given the stream's delta, so the slot and release tests wait for it.
      // Four payload bytes can repeat among many datagrams, so a datagram
      // whose slot fits its stream's known delta and that was not written
      // yet is preferred.
      const Datagram* found = nullptr;
      int rank = 0;
      for (const auto& [key_sent, d] : sent) {
        if (ring_image(d)[0] != data) continue;
        auto delta = stream_delta.find(static_cast<int>(d.stream));
        bool fits = delta == stream_delta.end() || (d.sequence + delta->second) % 1024 == slot;
        bool fresh = !bursts.count(key_sent);
        int score = 1 + (fits ? 2 : 0) + (fresh ? 1 : 0) + (delta != stream_delta.end() && fits ? 1 : 0);
        if (score > rank) {
          rank = score;
          found = &d;
        }
      }
      if (found) {
        const Datagram& d = *found;
        auto key = std::make_pair(static_cast<int>(d.stream), d.sequence);
        if (++bursts[key] > 1) error("second ring write of sequence " + std::to_string(d.sequence));
        if (!write_cycle.count(key)) write_cycle[key] = cycle;
        if (delivered.count(key) || lost.count(key))
          error("ring write of sequence " + std::to_string(d.sequence) + " after its token");
        for (const Use& use : in_use)
          if (use.data && !use.end && use.sequence % 1024 == slot)
            error("ring write of sequence " + std::to_string(d.sequence) + " into slot " + std::to_string(slot) +
                  " while sequence " + std::to_string(use.sequence) + " still holds it");
        Write w{key.first, d.sequence, slot, released, released_valid, cycle};
        if (stream_delta.count(w.stream))
          place(w);
        else
          unplaced.push_back(w);
      }
    }
  }

  void place(const Write& w) {
    uint32_t ring_sequence = w.sequence + stream_delta[w.stream];
    if (ring_sequence % 1024 != w.slot)
      error("ring write of stream " + std::to_string(w.stream) + " sequence " + std::to_string(w.sequence) +
            " into slot " + std::to_string(w.slot) + ", ring sequence " + std::to_string(ring_sequence));
    if (w.released_valid && ring_sequence - w.released >= 1024 && !serial_less(ring_sequence, w.released))
      error("ring write of ring sequence " + std::to_string(ring_sequence) + " before release of its slot (F " +
            std::to_string(w.released) + ")");
  }

  void learn(int stream, uint32_t delta) {
    stream_delta[stream] = delta;
    std::vector<Write> rest;
    for (const Write& w : unplaced) {
      if (w.stream == stream)
        place(w);
      else
        rest.push_back(w);
    }
    unplaced = rest;
  }

  const Datagram* find(int stream, uint32_t sequence) const {
    auto it = sent.find({stream, sequence});
    return it == sent.end() ? nullptr : &it->second;
  }

  // Loss needs a later sequence known sent, a data token the committed
  // datagram and the ring image, and frames end in order.
  void take(const Token& t) {
    tokens.push_back(t);
    if (want_frame_end && (t.kind != FRAME_END || t.frame != want_frame))
      error("token after a last datagram is not frame_end(" + std::to_string(want_frame) + ")");
    want_frame_end = false;

    if (t.kind == DATA || t.kind == LOST) {
      if (expect_valid && t.sequence != expect_next)
        error("token sequence " + std::to_string(t.sequence) + ", expected " + std::to_string(expect_next));
      expect_valid = true;
      expect_next = t.sequence + 1;
      if (!released_valid && in_use.empty()) {
        released = t.sequence;
        released_valid = true;
      }
      if (t.slot != t.sequence % 1024) error("token slot is not sequence mod 1,024");
      in_use.push_back({t.sequence, t.kind == DATA ? cycle + random() % (hold_random + 1) : cycle, false,
                        t.kind == DATA});
    }

    if (t.kind == DATA) {
      // The first data token of a stream is found by its ring image and
      // fields, and gives the stream's delta.
      const Datagram* d = nullptr;
      int stream = current_stream;
      if (stream >= 0) {
        d = find(stream, t.sequence - stream_delta[stream]);
      } else {
        for (const auto& [key_sent, candidate] : sent)
          if (ring[t.slot] == ring_image(candidate) && t.length == candidate.length && t.frame == candidate.frame &&
              t.offset == candidate.offset) {
            d = &candidate;
            stream = key_sent.first;
          }
      }
      if (!d) {
        error("data token for sequence " + std::to_string(t.sequence) + " that no port delivered");
        return;
      }
      if (current_stream < 0) {
        current_stream = stream;
        if (stream_delta.count(stream) && stream_delta[stream] != t.sequence - d->sequence)
          error("stream " + std::to_string(stream) + " handed with two deltas");
        learn(stream, t.sequence - d->sequence);
      }
      auto key = std::make_pair(stream, d->sequence);
      if (delivered.count(key)) error("sequence " + std::to_string(d->sequence) + " handed twice");
      delivered.insert(key);
      if (t.length != d->length || t.first != d->first || t.last != d->last || t.frame != d->frame ||
          t.tile != d->tile || t.offset != d->offset || t.marker != d->marker)
        error("data token fields of sequence " + std::to_string(t.sequence) + " differ from its header");
      if (ring[t.slot] != ring_image(*d))
        error("ring slot " + std::to_string(t.slot) + " does not hold sequence " + std::to_string(t.sequence));
      if (frame_known && static_cast<uint16_t>(frame_ended + 1) != d->frame)
        error("data of frame " + std::to_string(d->frame) + " after frame_end(" + std::to_string(frame_ended) + ")");
      frame_known = true;
      frame_ended = static_cast<uint16_t>(d->frame - 1);
      if (d->last) {
        want_frame_end = true;
        want_frame = d->frame;
      }
    } else if (t.kind == LOST) {
      uint32_t sequence = t.sequence - (current_stream >= 0 ? stream_delta[current_stream] : 0);
      auto key = std::make_pair(current_stream, sequence);
      lost.insert(key);
      bool later_sent = false;
      for (const auto& [at, d] : committed)
        if (d.stream == current_stream && serial_less(sequence, d.sequence)) later_sent = true;
      if (!later_sent) error("sequence " + std::to_string(t.sequence) + " lost before a later one was sent");
      auto commit = first_commit.find(key);
      if (commit != first_commit.end() && commit->second < cycle &&
          cycle - std::max(commit->second, previous_token_cycle) < kLossWait * kMicrosecond)
        error("sequence " + std::to_string(t.sequence) + " declared lost although a port delivered it");
    } else if (t.kind == FRAME_END) {
      frame_ends++;
      if (frame_known && static_cast<uint16_t>(t.frame - frame_ended) >= 0x8000)
        error("frame_end(" + std::to_string(t.frame) + ") not after frame " + std::to_string(frame_ended));
      frame_known = true;
      frame_ended = static_cast<uint16_t>(t.frame);
    } else {
      // One ring numbering runs on across the stream end
      stream_ends++;
      if (expect_valid && t.sequence != expect_next)
        error("stream_end at " + std::to_string(t.sequence) + ", expected " + std::to_string(expect_next));
      expect_valid = true;
      expect_next = t.sequence;
      in_use.push_back({t.sequence, cycle, true, false});
      frame_known = false;
      current_stream = -1;
    }
    if (t.kind != FRAME_END) previous_token_cycle = cycle;
  }

  // The decoder side frees slots in order after a random hold, and returns
  // a stream_end sequence once everything before it is done.
  void release_step() {
    top->release_valid = 0;
    if (cycle < hold_until || in_use.empty()) return;
    const Use& front = in_use.front();
    if (front.done > cycle) return;
    uint32_t value = front.end ? front.sequence : front.sequence + 1;
    bool end = front.end;
    in_use.pop_front();
    top->release_valid = 1;
    top->release_sequence = value;
    released = value;
    released_valid = true;
    if (end) end_release_cycle = cycle;
    release_pulses++;
  }

  void run_for(uint64_t cycles) {
    for (uint64_t end = cycle + cycles; cycle < end;) step();
  }

  // Runs until every arrival is in and the merge and the release are quiet.
  void settle(uint64_t limit) {
    uint64_t end = cycle + limit;
    uint64_t quiet = 0;
    while (cycle < end && quiet < 60 * kMicrosecond) {
      size_t before = tokens.size();
      step();
      bool busy = !arrivals.empty() || !fifo[0].empty() || !fifo[1].empty() || !to_commit[0].empty() ||
                  !to_commit[1].empty() || !landing[0].empty() || !landing[1].empty() || !in_use.empty() ||
                  tokens.size() != before || top->req_valid;
      quiet = busy ? 0 : quiet + 1;
    }
  }

  void mem_reset(uint64_t length) {
    top->clk = 0;
    top->rst_n = 0;
    top->eval();
    in_reset = true;
    for (uint64_t i = 0; i < length; i++) step();
    in_reset = false;
    top->clk = 0;
    top->rst_n = 1;
    top->eval();
    responses.clear();
    in_use.clear();
    token_held = false;
    expect_valid = false;
    frame_known = false;
    want_frame_end = false;
    current_stream = -1;
    released_valid = false;
  }

  void expect(bool condition, const std::string& text) {
    if (!condition) error(text);
  }

  int count(int kind) const {
    int n = 0;
    for (const Token& t : tokens) n += t.kind == kind;
    return n;
  }
};

// HEAD
// Frames of a few datagrams each, the last one short, with an EOFM after
// every frame.
struct Head {
  uint8_t stream = 1;
  uint32_t sequence = 0;
  uint16_t frame = 0;
  int per_frame = 4;

  std::vector<Datagram> frame_datagrams() {
    std::vector<Datagram> list;
    for (int i = 0; i < per_frame; i++) {
      Datagram d;
      d.stream = stream;
      d.sequence = sequence++;
      d.frame = frame;
      d.first = i == 0;
      d.last = i == per_frame - 1;
      d.tile = static_cast<uint8_t>(i % 36);
      d.offset = static_cast<uint32_t>(i) * 1448;
      d.marker = i == 0 ? 0 : 0xFFFF;
      d.length = d.last ? static_cast<uint16_t>(1 + (sequence * 37) % 1448) : 1448;
      list.push_back(d);
    }
    return list;
  }

  Datagram eofm() {
    Datagram d;
    d.stream = stream;
    d.sequence = sequence;
    d.frame = frame++;
    d.eofm = true;
    d.length = 0;
    return d;
  }
};

constexpr uint64_t kSpacing = 1845;   // line-rate datagram spacing, 12.3 us

// Sends frames on both ports, with per-port delay and a drop filter.
uint64_t send_frames(Bench& b, Head& head, int frames, uint64_t start, uint64_t delay_a, uint64_t delay_b,
                     const std::function<bool(int, const Datagram&)>& drop = nullptr) {
  uint64_t at = start;
  for (int f = 0; f < frames; f++) {
    for (const Datagram& d : head.frame_datagrams()) {
      if (!drop || !drop(0, d)) b.send(0, at + delay_a, d);
      if (!drop || !drop(1, d)) b.send(1, at + delay_b, d);
      at += kSpacing;
    }
    Datagram e = head.eofm();
    if (!drop || !drop(0, e)) b.send(0, at + delay_a, e);
    if (!drop || !drop(1, e)) b.send(1, at + delay_b, e);
    at += kSpacing;
  }
  return at;
}

bool all_data(const Bench& b, int stream, uint32_t from, uint32_t count) {
  for (uint32_t i = 0; i < count; i++)
    if (!b.delivered.count({stream, from + i})) return false;
  return true;
}

// CASES
using Case = std::function<void(Bench&)>;

void clean_skew(Bench& b) {
  Head head;
  head.sequence = 100;
  uint64_t end = send_frames(b, head, 4, 100, 0, 12 * kMicrosecond);
  b.run_for(end);
  b.settle(4000 * kMicrosecond);
  b.expect(all_data(b, 1, 100, 16), "clean stream not handed whole");
  b.expect(b.count(LOST) == 0, "loss in a clean stream");
  b.expect(b.count(FRAME_END) == 4, "expected 4 frame_end tokens");
}

void duplicates(Bench& b) {
  // Copies 0 to 3 cycles apart in both orders, as in case C5. The token
  // side is mostly stalled, so R stays on a slot after its write and the
  // second copy meets the duplicate test and not the late one.
  Head head;
  head.per_frame = 8;
  b.token_ready_percent = 2;
  uint64_t at = 100;
  for (const Datagram& d : head.frame_datagrams()) {
    uint64_t gap = d.sequence % 4;
    bool b_first = d.sequence % 8 < 4;
    b.send(b_first ? 1 : 0, at, d);
    b.send(b_first ? 0 : 1, at + gap, d);
    at += kSpacing;
  }
  Datagram e = head.eofm();
  b.send(0, at, e);
  b.send(1, at, e);
  b.run_for(at);
  b.settle(2000 * kMicrosecond);
  b.expect(all_data(b, 1, 0, 8), "duplicates: not every datagram handed");
  for (uint32_t q = 0; q < 8; q++)
    b.expect(b.bursts[{1, q}] == 1, "duplicates: sequence " + std::to_string(q) + " written " +
                                        std::to_string(b.bursts[{1, q}]) + " times");
  b.expect(b.top->merge_duplicates + b.top->merge_late >= 8,
           "duplicates: MERGE_DUPLICATES " + std::to_string(b.top->merge_duplicates) + " and MERGE_LATE " +
               std::to_string(b.top->merge_late) + ", expected 8 together");
}

void duplicates_held(Bench& b) {
  // The token side takes nothing, so R stays low. A delivers eight
  // datagrams, and B's copies come after every ring write has finished, so
  // each meets an idle writer and must be dropped by the tag alone.
  Head head;
  head.per_frame = 8;
  b.token_ready_percent = 0;
  uint64_t at = 100;
  auto frame = head.frame_datagrams();
  for (const Datagram& d : frame) {
    b.send(0, at, d);
    at += kSpacing;
  }
  at += 20 * kMicrosecond;
  for (const Datagram& d : frame) {
    b.send(1, at, d);
    at += 600;
  }
  b.run_for(at + 20 * kMicrosecond);
  b.token_ready_percent = 100;
  Datagram e = head.eofm();
  b.send(0, b.cycle + 100, e);
  b.send(1, b.cycle + 100, e);
  uint64_t end = send_frames(b, head, 1, b.cycle + 2000, 0, 25);
  b.run_for(end - b.cycle);
  b.settle(2000 * kMicrosecond);
  b.expect(all_data(b, 1, 0, 16), "held duplicates: not every datagram handed");
  for (uint32_t q = 0; q < 8; q++)
    b.expect(b.bursts[{1, q}] == 1, "held duplicates: sequence " + std::to_string(q) + " written " +
                                        std::to_string(b.bursts[{1, q}]) + " times");
}

void late_copies(Bench& b) {
  // Link B runs 300 us behind, past the 200 us loss wait, so its copies are late.
  Head head;
  uint64_t end = send_frames(b, head, 3, 100, 0, 300 * kMicrosecond);
  b.run_for(end);
  b.settle(4000 * kMicrosecond);
  b.expect(all_data(b, 1, 0, 12), "late copies: not every datagram handed");
  for (uint32_t q = 0; q < 12; q++) b.expect(b.bursts[{1, q}] == 1, "late copies: a sequence written twice");
  b.expect(b.top->merge_late >= 10, "late copies: MERGE_LATE " + std::to_string(b.top->merge_late));
}

void stall_unreleased(Bench& b) {
  // 1,100 datagrams while the decoders hold every slot. Sequences from
  // 1,024 on must wait for the release, then arrive whole.
  Head head;
  head.per_frame = 110;
  b.hold_until = 600000;
  b.ready_percent = 100;
  uint64_t at = 100;
  for (int f = 0; f < 10; f++) {
    for (const Datagram& d : head.frame_datagrams()) {
      b.send(0, at, d);
      b.send(1, at + 50, d);
      at += 420;
    }
    Datagram e = head.eofm();
    b.send(0, at, e);
    b.send(1, at, e);
    at += 420;
  }
  b.run_for(590000);
  b.expect(b.tokens.size() > 0, "stall: no tokens");
  b.expect(b.bursts.count({1, 1024}) == 0, "stall: sequence 1,024 written before its slot was released");
  b.settle(2000000);
  b.expect(all_data(b, 1, 0, 1100), "stall: not every datagram handed after the release");
  b.expect(b.count(LOST) == 0, "stall: loss while slots were held");
}

void loss_after_later(Bench& b) {
  // Sequence 5 is lost on both links and the stream then pauses 1 ms with
  // no EOFM. No loss may be declared before sequence 6 arrives.
  Head head;
  head.per_frame = 6;
  uint64_t at = 100;
  auto first = head.frame_datagrams();
  for (const Datagram& d : first) {
    if (d.sequence != 5) {
      b.send(0, at, d);
      b.send(1, at + 30, d);
    }
    at += kSpacing;
  }
  uint64_t pause_end = at + 1000 * kMicrosecond;
  b.run_for(pause_end - 10);
  b.expect(b.count(LOST) == 0, "loss declared before a later sequence was sent");
  Datagram e = head.eofm();
  b.send(0, pause_end, e);
  b.send(1, pause_end, e);
  send_frames(b, head, 1, pause_end + kSpacing, 0, 30);
  b.settle(4000 * kMicrosecond);
  b.expect(b.lost.count({1, 5}) == 1, "sequence 5 not declared lost");
  b.expect(all_data(b, 1, 0, 5) && all_data(b, 1, 6, 4), "loss: other datagrams not handed");
}

void frame_end_from_eofm(Bench& b) {
  // The last datagram of frame 0 is lost on both links, so its EOFM ends the frame.
  Head head;
  uint64_t end = send_frames(b, head, 3, 100, 0, 20 * kMicrosecond,
                             [](int, const Datagram& d) { return !d.eofm && d.sequence == 3; });
  b.run_for(end);
  b.settle(4000 * kMicrosecond);
  b.expect(b.lost.count({1, 3}) == 1, "eofm: sequence 3 not lost");
  bool found = false;
  for (size_t i = 0; i + 1 < b.tokens.size(); i++)
    if (b.tokens[i].kind == LOST && b.tokens[i].sequence == 3)
      found = b.tokens[i + 1].kind == FRAME_END && b.tokens[i + 1].frame == 0;
  b.expect(found, "eofm: frame_end(0) does not follow the lost last datagram");
}

void stream_switch(Bench& b) {
  // Head restart from stream 1 to stream 2, sequence 40,000 down to 7.
  Head head;
  head.sequence = 40000;
  uint64_t at = send_frames(b, head, 2, 100, 0, 15 * kMicrosecond);
  Head next;
  next.stream = 2;
  next.sequence = 7;
  next.frame = 500;
  uint64_t end = send_frames(b, next, 2, at + 3000 * kMicrosecond, 0, 15 * kMicrosecond);
  b.run_for(end);
  b.settle(6000 * kMicrosecond);
  b.expect(all_data(b, 1, 40000, 8), "switch: old stream not handed whole");
  b.expect(all_data(b, 2, 7, 8), "switch: new stream not handed whole");
  b.expect(b.stream_ends == 1, "switch: expected one stream_end, got " + std::to_string(b.stream_ends));
}

void switch_before_frame(Bench& b) {
  // The merge syncs on an idle head's EOFMs, and the head restarts before
  // it sends any frame. stream_end must carry the synced N, and the new
  // stream is released only once that value comes back.
  Head idle;
  idle.sequence = 5000;
  uint64_t at = 100;
  for (int i = 0; i < 3; i++) {
    idle.frame = 9;
    Datagram e = idle.eofm();
    b.send(0, at, e);
    b.send(1, at + 10 * kMicrosecond, e);
    at += 1000 * kMicrosecond;
  }
  Head next;
  next.stream = 2;
  next.sequence = 0;
  next.frame = 0;
  uint64_t end = send_frames(b, next, 2, at, 0, 15 * kMicrosecond);
  b.run_for(end);
  b.settle(6000 * kMicrosecond);
  b.expect(all_data(b, 2, 0, 8), "switch before frame: new stream not handed whole");
  b.expect(b.stream_ends == 1, "switch before frame: expected one stream_end, got " + std::to_string(b.stream_ends));
  for (const Token& t : b.tokens)
    if (t.kind == STREAM_END)
      b.expect(t.sequence == 5000, "switch before frame: stream_end carries " + std::to_string(t.sequence) +
                                       ", expected 5000");
}

void restart_backlog(Bench& b) {
  // The decoders still hold every slot of the old stream when the head
  // restarts onto those slots. Each new datagram must wait for its own
  // slot only, so the first is written before the stream end comes back.
  Head head;
  head.sequence = 40000;
  head.per_frame = 100;
  uint64_t at = send_frames(b, head, 2, 100, 0, 15 * kMicrosecond);
  Head next;
  next.stream = 2;
  next.sequence = 2148;
  next.frame = 30;
  uint64_t start = at + 100 * kMicrosecond;
  b.hold_until = start + 300 * kMicrosecond;
  uint64_t end = send_frames(b, next, 2, start, 0, 15 * kMicrosecond);
  b.run_for(end);
  b.settle(6000 * kMicrosecond);
  b.expect(all_data(b, 1, 40000, 200), "restart backlog: old stream not handed whole");
  b.expect(all_data(b, 2, 2148, 8), "restart backlog: new stream not handed whole");
  b.expect(b.stream_ends == 1, "restart backlog: expected one stream_end, got " + std::to_string(b.stream_ends));
  auto first = b.write_cycle.find({2, 2148});
  b.expect(first != b.write_cycle.end() && b.end_release_cycle != 0 && first->second < b.end_release_cycle,
           "restart backlog: the first new datagram waited for the stream end release");
}

void switch_timer(Bench& b) {
  // After a restart only A carries the new stream. B stays live with an
  // empty FIFO, so the switch waits for the 1 ms timer.
  Head head;
  head.sequence = 300;
  uint64_t at = send_frames(b, head, 2, 100, 0, 15 * kMicrosecond);
  Head next;
  next.stream = 2;
  next.sequence = 50;
  next.frame = 7;
  uint64_t start = at + 500 * kMicrosecond;
  uint64_t end = send_frames(b, next, 2, start, 0, 0, [](int port, const Datagram&) { return port == 1; });
  b.run_for(end - b.cycle);
  b.settle(6000 * kMicrosecond);
  b.expect(all_data(b, 1, 300, 8) && all_data(b, 2, 50, 8), "switch timer: a stream not handed whole");
  uint64_t switched = 0;
  for (const Token& t : b.tokens)
    if (t.kind == STREAM_END) switched = t.cycle;
  b.expect(switched >= start + 1000 * kMicrosecond && switched <= start + 1100 * kMicrosecond,
           "switch timer: stream_end " + std::to_string((switched - start) / kMicrosecond) +
               " us after the first new datagram, expected 1,000 to 1,100 us");
}

void restart_lower_copy(Bench& b) {
  // The parser takes nothing, so the reader stays at the old stream's
  // first datagram. Both links lose sequence 303. After a restart B is
  // silent and the switch commits on the 1 ms timer with b = 304. B then
  // delivers new-stream sequence 49, below the 50 that A showed, whose ring
  // sequence is 303. It must be dropped as late, and 303 declared lost.
  b.token_ready_percent = 0;
  Head head;
  head.sequence = 300;
  uint64_t at = send_frames(b, head, 1, 100, 0, 15 * kMicrosecond,
                            [](int, const Datagram& d) { return !d.eofm && d.sequence == 303; });
  b.run_for(at + 200 * kMicrosecond);
  Head next;
  next.stream = 2;
  next.sequence = 50;
  next.frame = 7;
  uint64_t start = b.cycle + 100 * kMicrosecond;
  send_frames(b, next, 1, start, 0, 0, [](int port, const Datagram&) { return port == 1; });
  Datagram below;
  below.stream = 2;
  below.sequence = 49;
  below.frame = 6;
  below.last = true;
  below.length = 100;
  b.send(1, start + 1300 * kMicrosecond, below);
  b.run_for(start + 1200 * kMicrosecond - b.cycle);
  uint32_t late = b.top->merge_late;
  b.expect(b.count(STREAM_END) == 0, "lower copy: the reader left the old stream while the parser was held");
  b.run_for(300 * kMicrosecond);
  b.token_ready_percent = 90;
  b.settle(6000 * kMicrosecond);
  b.expect(all_data(b, 1, 300, 3) && all_data(b, 2, 50, 4), "lower copy: a stream not handed whole");
  b.expect(!b.delivered.count({2, 49}), "lower copy: sequence 49 handed");
  b.expect(b.count(LOST) == 1, "lower copy: " + std::to_string(b.count(LOST)) + " lost tokens, expected 1");
  b.expect(b.top->merge_late == late + 1, "lower copy: MERGE_LATE grew by " +
                                              std::to_string(b.top->merge_late - late) + ", expected 1");
}

void frame_time_after_switch(Bench& b) {
  // After a restart the new stream's one-datagram frame and its EOFM come
  // on A only, and B stays live and silent, so the datagram waits at its
  // FIFO head for the 1 ms switch timer. Its frame is timed from its commit.
  Head head;
  head.sequence = 300;
  uint64_t at = send_frames(b, head, 1, 100, 0, 0);
  Head next;
  next.stream = 2;
  next.sequence = 60;
  next.frame = 9;
  next.per_frame = 1;
  uint64_t start = at + 300 * kMicrosecond;
  for (const Datagram& d : next.frame_datagrams()) b.send(0, start, d);
  Datagram e = next.eofm();
  b.send(0, start + 300 * kMicrosecond, e);
  b.send(1, start + 1300 * kMicrosecond, e);
  b.run_for(start + 1500 * kMicrosecond - b.cycle);
  b.settle(4000 * kMicrosecond);
  b.expect(all_data(b, 2, 60, 1), "frame time after switch: new datagram not handed");
  uint64_t reported = 0;
  uint32_t tick = 0;
  for (const auto& [cycle, time] : b.frame_times)
    if (time.first == 9 && reported == 0) {
      reported = cycle;
      tick = time.second;
    }
  uint32_t arrival = static_cast<uint32_t>((start + 1) / kTickCycles);
  b.expect(reported != 0, "frame time after switch: frame 9 not timed");
  b.expect(reported >= start + 900 * kMicrosecond, "frame time after switch: the datagram did not wait");
  b.expect(tick >= arrival && tick <= arrival + 1, "frame time after switch: frame 9 timed at tick " +
                                                       std::to_string(tick) + ", its datagram arrived at tick " +
                                                       std::to_string(arrival));
}

void frame_time_earlier_copy(Bench& b) {
  // The ring writer is held while A and then B receive one frame, so both
  // FIFO heads wait on it. Once it runs, the ports take turns, and B's copy
  // of the last datagram, which arrived 40 us after A's, is taken first. The
  // frame is timed again from A's copy.
  Head head;
  head.sequence = 500;
  head.frame = 3;
  head.per_frame = 5;
  auto frame = head.frame_datagrams();
  b.ready_percent = 0;
  uint64_t at = b.cycle + 100;
  for (size_t i = 0; i < frame.size(); i++) b.send(0, at + i * 400, frame[i]);
  uint64_t later = at + 40 * kMicrosecond;
  for (size_t i = 0; i < frame.size(); i++) b.send(1, later + i * 400, frame[i]);
  b.run_for(later + 30 * kMicrosecond - b.cycle);
  b.ready_percent = 80;
  Datagram e = head.eofm();
  b.send(0, b.cycle + 100, e);
  b.send(1, b.cycle + 100, e);
  b.settle(2000 * kMicrosecond);
  b.expect(all_data(b, 1, 500, 5), "earlier copy: frame not handed whole");
  std::vector<uint32_t> ticks;
  for (const auto& [cycle, time] : b.frame_times)
    if (time.first == 3) ticks.push_back(time.second);
  uint32_t arrival_a = static_cast<uint32_t>((at + 4 * 400) / kTickCycles);
  b.expect(ticks.size() >= 2, "earlier copy: frame 3 reported " + std::to_string(ticks.size()) +
                                  " times, so B's copy was not taken first");
  b.expect(!ticks.empty() && ticks.back() >= arrival_a && ticks.back() <= arrival_a + 1,
           "earlier copy: frame 3 last timed at tick " + std::to_string(ticks.empty() ? 0 : ticks.back()) +
               ", A's copy arrived at tick " + std::to_string(arrival_a));
}

void two_newer_streams(Bench& b) {
  // The head restarts twice in quick succession. A carries stream 2 and
  // then stream 3, B misses stream 2 and shows stream 3 while the switch to
  // stream 2 is pending. The switch to 2 must complete, and stream 3 must
  // then follow as a newer stream.
  Head head;
  head.sequence = 40000;
  uint64_t at = send_frames(b, head, 2, 100, 0, 15 * kMicrosecond);
  Head second;
  second.stream = 2;
  second.sequence = 5000;
  second.frame = 200;
  uint64_t start = at + 300 * kMicrosecond;
  uint64_t third_start = send_frames(b, second, 2, start, 0, 0, [](int port, const Datagram&) { return port == 1; });
  Head third;
  third.stream = 3;
  third.sequence = 9000;
  third.frame = 400;
  for (int f = 0; f < 2; f++) {
    for (const Datagram& d : third.frame_datagrams()) {
      b.send(0, third_start, d);
      b.send(1, start + 100 * kMicrosecond, d);
      third_start += kSpacing;
      start += kSpacing;
    }
    Datagram e = third.eofm();
    b.send(0, third_start, e);
    b.send(1, start + 100 * kMicrosecond, e);
    third_start += kSpacing;
    start += kSpacing;
  }
  b.run_for(third_start - b.cycle);
  b.settle(8000 * kMicrosecond);
  b.expect(all_data(b, 1, 40000, 8), "two newer streams: old stream not handed whole");
  b.expect(all_data(b, 2, 5000, 8), "two newer streams: stream 2 not handed whole");
  b.expect(all_data(b, 3, 9000, 8), "two newer streams: stream 3 not handed whole");
  b.expect(b.stream_ends == 2, "two newer streams: expected two stream_end tokens, got " + std::to_string(b.stream_ends));
  b.expect(b.top->merge_restarts == 2 && b.top->stream == 3,
           "two newer streams: MERGE_RESTARTS " + std::to_string(b.top->merge_restarts) + " and stream " +
               std::to_string(b.top->stream) + ", expected 2 and 3");
}

void lower_stream(Bench& b) {
  // Stream 100 goes silent and a spare head starts on stream 60, which is
  // older in serial arithmetic, one frame a millisecond on both links. Its
  // headers are dropped as late until stream 100 has been absent for 10 ms,
  // then the merge switches once and every later frame is handed whole.
  Head head;
  head.stream = 100;
  head.sequence = 40000;
  uint64_t at = send_frames(b, head, 2, 100, 0, 15 * kMicrosecond);
  uint64_t silent = at - kSpacing + 15 * kMicrosecond;
  Head spare;
  spare.stream = 60;
  spare.sequence = 200;
  spare.frame = 0;
  uint64_t start = silent + 2000 * kMicrosecond;
  for (int f = 0; f < 16; f++) send_frames(b, spare, 1, start + f * 1000 * kMicrosecond, 0, 10 * kMicrosecond);
  b.run_for(start + 16000 * kMicrosecond - b.cycle);
  b.settle(6000 * kMicrosecond);
  b.expect(all_data(b, 100, 40000, 8), "lower stream: stream 100 not handed whole");
  b.expect(b.stream_ends == 1, "lower stream: expected one stream_end, got " + std::to_string(b.stream_ends));
  uint64_t switched = 0;
  for (const Token& t : b.tokens)
    if (t.kind == STREAM_END) switched = t.cycle;
  b.expect(switched >= silent + 10000 * kMicrosecond && switched <= silent + 11500 * kMicrosecond,
           "lower stream: stream_end " + std::to_string((switched - silent) / kMicrosecond) +
               " us after stream 100 fell silent, expected 10,000 to 11,500 us");
  for (uint32_t q = 200; q < 200 + 4 * 8; q++)
    b.expect(!b.delivered.count({60, q}), "lower stream: sequence " + std::to_string(q) + " handed from within the 10 ms");
  b.expect(all_data(b, 60, 200 + 4 * 9, 4 * 7), "lower stream: frames 9 to 15 of stream 60 not handed whole");
  b.expect(b.count(LOST) == 0, "lower stream: loss declared");
  b.expect(b.top->merge_restarts == 1 && b.top->stream == 60 && b.top->stream_locked,
           "lower stream: MERGE_RESTARTS " + std::to_string(b.top->merge_restarts) + " and stream " +
               std::to_string(b.top->stream) + ", expected 1 and 60, locked");
  b.expect(b.top->merge_late >= 2 * 4 * 8, "lower stream: MERGE_LATE " + std::to_string(b.top->merge_late) +
                                               ", expected the stream 60 copies of the first 10 ms");
}

void sequence_wrap(Bench& b) {
  Head head;
  head.sequence = 0xFFFFFFFAu;
  uint64_t end = send_frames(b, head, 4, 100, 0, 40 * kMicrosecond,
                             [](int port, const Datagram& d) { return port == 1 && d.sequence == 0xFFFFFFFFu; });
  b.run_for(end);
  b.settle(4000 * kMicrosecond);
  b.expect(all_data(b, 1, 0xFFFFFFFAu, 16), "wrap: not every datagram across 2^32 handed");
  b.expect(b.count(LOST) == 0, "wrap: loss in a clean stream");
}

void c1_old_stream_after_sync(Bench& b) {
  // mem_clk reset while the head restarts. A carries stream 6 from 0, B
  // first the last three stream-5 datagrams, 100 us late.
  Head old_head;
  old_head.stream = 5;
  old_head.sequence = 997;
  old_head.frame = 90;
  auto old_frame = old_head.frame_datagrams();
  b.mem_reset(20);
  Head head;
  head.stream = 6;
  uint64_t at = b.cycle + 2000;
  for (int i = 1; i < 4; i++) b.send(1, at + 100 * kMicrosecond + static_cast<uint64_t>(i) * 300, old_frame[i]);
  uint64_t end = send_frames(b, head, 3, at, 0, 100 * kMicrosecond + 1500);
  b.run_for(end - b.cycle);
  b.settle(4000 * kMicrosecond);
  b.expect(all_data(b, 6, 0, 12), "C1: new stream not handed whole");
  for (const auto& key : b.delivered) b.expect(key.first == 6, "C1: old-stream data handed");
  b.expect(b.stream_ends == 0, "C1: stream_end sent");
}

void c2_stalled_head(Bench& b) {
  // Slot 0 is held by the old stream's sequence 0 for 1 ms across a restart.
  // A is in reset, B is clean, and new sequence 0 must arrive as data.
  Head old_head;
  old_head.stream = 3;
  uint64_t at = send_frames(b, old_head, 1, 100, 0, 0);
  b.run_for(at + 200);
  b.hold_until = b.cycle + 1000 * kMicrosecond;
  b.port_in_reset[0] = true;
  Head head;
  head.stream = 4;
  uint64_t end = send_frames(b, head, 2, b.cycle + 100, 0, 0);
  b.run_for(end - b.cycle);
  b.settle(6000 * kMicrosecond);
  b.expect(b.delivered.count({4, 0}) == 1, "C2: new-stream sequence 0 not handed as data");
  b.expect(all_data(b, 4, 0, 8), "C2: new stream not handed whole");
  b.expect(b.ack_seen[0], "C2: reset of port A never acknowledged");
}

void c3_second_link(Bench& b) {
  // A is 12 us behind B throughout, and B loses sequence 9 while the
  // decoders hold the slots, so A's copy must be handed.
  Head head;
  b.hold_random = 20000;
  uint64_t end = send_frames(b, head, 5, 100, 12 * kMicrosecond, 0,
                             [](int port, const Datagram& d) { return port == 1 && !d.eofm && d.sequence == 9; });
  b.run_for(end);
  b.settle(6000 * kMicrosecond);
  b.expect(b.delivered.count({1, 9}) == 1, "C3: A's copy of sequence 9 not handed");
  b.expect(all_data(b, 1, 0, 20), "C3: not every datagram handed");
}

void c4_both_ports_reset(Bench& b) {
  // One datagram per frame. B's head stalls at sequence 1,024 on held
  // slots, both ports then reset, and the decoders release. Every committed
  // datagram must be handed, then one frame_end closes the missing frames.
  Head head;
  head.per_frame = 1;
  b.hold_until = 1u << 30;
  b.ready_percent = 100;
  uint64_t at = 100;
  for (int f = 0; f < 1025; f++) {
    for (const Datagram& d : head.frame_datagrams()) {
      b.send(0, at, d);
      b.send(1, at + 20, d);
    }
    head.eofm();
    at += 420;
  }
  b.run_for(at + 2000);
  b.port_in_reset[0] = b.port_in_reset[1] = true;
  head.sequence += 20;
  head.frame = static_cast<uint16_t>(head.frame + 20);
  b.run_for(2000);
  b.hold_until = 0;
  b.run_for(600 * kMicrosecond);
  b.port_in_reset[0] = b.port_in_reset[1] = false;
  uint64_t end = send_frames(b, head, 2, b.cycle + 100, 0, 0);
  b.run_for(end - b.cycle);
  b.settle(8000 * kMicrosecond);
  b.expect(all_data(b, 1, 0, 1025), "C4: a committed datagram was not handed");
  b.expect(b.ack_seen[0] && b.ack_seen[1], "C4: port resets not acknowledged");
  int closing = 0;
  for (size_t i = 0; i < b.tokens.size(); i++)
    if (b.tokens[i].kind == FRAME_END && b.tokens[i].frame == 1044) closing++;
  b.expect(closing == 1, "C4: frames lost in the outage not closed by one frame_end(1044)");
}

void c4_draining_fifo(Bench& b) {
  // A's FIFO holds sequence 10 behind a late copy of 9 that drains at a
  // word a cycle, B has delivered 11, and both ports then reset. A still
  // holds data, so it must be waited for and 10 handed, not erased.
  Head head;
  head.per_frame = 12;
  auto frame = head.frame_datagrams();
  uint64_t at = 100;
  for (int i = 0; i < 10; i++) {
    b.send(0, at, frame[i]);
    b.send(1, at + 20, frame[i]);
    at += kSpacing;
  }
  b.send(1, at, frame[11]);
  at += 3000;
  b.send(0, at, frame[9]);
  b.send(0, at, frame[10]);
  b.run_for(at + 1 - b.cycle);
  b.port_in_reset[0] = b.port_in_reset[1] = true;
  b.run_for(400 * kMicrosecond);
  b.port_in_reset[0] = b.port_in_reset[1] = false;
  Datagram e = head.eofm();
  b.send(0, b.cycle + 100, e);
  b.send(1, b.cycle + 100, e);
  b.settle(4000 * kMicrosecond);
  b.expect(b.delivered.count({1, 10}) == 1, "C4: sequence 10 in a draining FIFO not handed");
  b.expect(b.count(LOST) == 0, "C4: loss declared");
}

void c5_tag_forwarding(Bench& b) {
  // The same datagram on both ports 1, 2 and 3 cycles apart with the ring
  // writer idle, B first. Each must be written exactly once.
  Head head;
  head.per_frame = 9;
  uint64_t at = 100;
  for (const Datagram& d : head.frame_datagrams()) {
    b.send(1, at, d);
    b.send(0, at + 1 + d.sequence % 3, d);
    at += 3000;
  }
  Datagram e = head.eofm();
  b.send(0, at, e);
  b.send(1, at, e);
  b.run_for(at);
  b.settle(2000 * kMicrosecond);
  for (uint32_t q = 0; q < 9; q++)
    b.expect(b.bursts[{1, q}] == 1, "C5: sequence " + std::to_string(q) + " written " +
                                        std::to_string(b.bursts[{1, q}]) + " times");
  b.expect(all_data(b, 1, 0, 9), "C5: not every datagram handed");
}

void port_reset_mid_stream(Bench& b) {
  // Port B resets in mid-stream while A runs on; nothing may be lost.
  Head head;
  uint64_t end = send_frames(b, head, 6, 100, 0, 10 * kMicrosecond);
  b.run_for(end / 3);
  b.port_in_reset[1] = true;
  b.run_for(300 * kMicrosecond);
  b.expect(b.ack_seen[1], "port reset: no acknowledge");
  b.port_in_reset[1] = false;
  b.run_for(end > b.cycle ? end - b.cycle : 0);
  b.settle(4000 * kMicrosecond);
  b.expect(all_data(b, 1, 0, 24), "port reset: datagrams lost");
  b.expect(b.count(LOST) == 0, "port reset: loss declared");
}

void random_links(Bench& b) {
  // 40 frames with random pacing, a fixed skew on B of up to 100 us, 5% of
  // copies dropped on each link and random decoder holds. Only the checks on
  // every token and write apply, and every datagram that reached a port must
  // be handed as data.
  Head head;
  head.sequence = static_cast<uint32_t>(b.random());
  head.frame = static_cast<uint16_t>(b.random());
  head.per_frame = 6;
  b.hold_random = 3000;
  uint64_t skew = b.random() % (100 * kMicrosecond);
  uint64_t at = 100;
  for (int f = 0; f < 40; f++) {
    for (const Datagram& d : head.frame_datagrams()) {
      if (b.random() % 100 >= 5) b.send(0, at, d);
      if (b.random() % 100 >= 5) b.send(1, at + skew, d);
      at += kSpacing / 2 + b.random() % (3 * kSpacing);
    }
    Datagram e = head.eofm();
    b.send(0, at, e);
    b.send(1, at + skew, e);
    at += kSpacing + b.random() % (200 * kMicrosecond);
  }
  b.run_for(at);
  b.settle(8000 * kMicrosecond);
  int missing = 0;
  for (const auto& [key, d] : b.sent)
    if (!b.delivered.count(key)) missing++;
  b.expect(missing == 0, "random: " + std::to_string(missing) + " delivered datagrams not handed as data");
  b.expect(b.delivered.size() + b.lost.size() == 240, "random: " + std::to_string(b.delivered.size()) + " data and " +
                                                          std::to_string(b.lost.size()) + " lost of 240 sequences");
}

void planted_fields(Bench& b) {
  // Check of the checker: a data token is compared with a header that
  // differs, which must be reported.
  Head head;
  uint64_t end = send_frames(b, head, 1, 100, 0, 0);
  b.run_for(end);
  b.settle(2000 * kMicrosecond);
  for (auto& [key, d] : b.sent) d.tile ^= 1;
  Token t = b.tokens.empty() ? Token{} : b.tokens.front();
  b.delivered.clear();
  b.expect_valid = false;
  b.frame_known = false;
  b.take(t);
}

}  // namespace

int main(int argc, char** argv) {
  std::map<std::string, Case> cases = {
      {"clean_skew", clean_skew},
      {"duplicates", duplicates},
      {"duplicates_held", duplicates_held},
      {"late_copies", late_copies},
      {"stall_unreleased", stall_unreleased},
      {"loss_after_later", loss_after_later},
      {"frame_end_from_eofm", frame_end_from_eofm},
      {"stream_switch", stream_switch},
      {"switch_before_frame", switch_before_frame},
      {"restart_backlog", restart_backlog},
      {"sequence_wrap", sequence_wrap},
      {"switch_timer", switch_timer},
      {"frame_time_after_switch", frame_time_after_switch},
      {"frame_time_earlier_copy", frame_time_earlier_copy},
      {"two_newer_streams", two_newer_streams},
      {"lower_stream", lower_stream},
      {"c1_old_stream_after_sync", c1_old_stream_after_sync},
      {"c2_stalled_head", c2_stalled_head},
      {"c3_second_link", c3_second_link},
      {"c4_both_ports_reset", c4_both_ports_reset},
      {"c4_draining_fifo", c4_draining_fifo},
      {"c5_tag_forwarding", c5_tag_forwarding},
      {"restart_lower_copy", restart_lower_copy},
      {"port_reset_mid_stream", port_reset_mid_stream},
      {"random_links", random_links},
      {"planted_fields", planted_fields},
  };
  std::vector<std::string> names;
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--seed" && i + 1 < argc) seed = std::stoull(argv[++i]);
    else if (arg == "--list") {
      for (const auto& [name, _] : cases) printf("%s\n", name.c_str());
      return 0;
    } else if (arg.rfind("+", 0) == 0) continue;
    else names.push_back(arg);
  }
  if (names.empty()) {
    fprintf(stderr, "usage: merge_unit CASE... [--seed S] | --list\n");
    return 2;
  }

  int failed = 0;
  for (const std::string& name : names) {
    auto it = cases.find(name);
    if (it == cases.end()) {
      printf("FAIL %s: no such case\n", name.c_str());
      failed++;
      continue;
    }
    Bench bench(name, seed);
    it->second(bench);
    bench.top->final();
    if (bench.errors.empty()) {
      printf("PASS %s: %zu tokens (%d data, %d lost, %d frame_end, %d stream_end), %llu cycles\n", name.c_str(),
             bench.tokens.size(), bench.count(DATA), bench.count(LOST), bench.count(FRAME_END),
             bench.count(STREAM_END), static_cast<unsigned long long>(bench.cycle));
    } else {
      failed++;
      printf("FAIL %s: %zu errors, %zu tokens (%d data, %d lost)\n", name.c_str(), bench.errors.size(),
             bench.tokens.size(), bench.count(DATA), bench.count(LOST));
      for (const std::string& error : bench.errors) printf("    %s\n", error.c_str());
    }
  }
  return failed ? 1 : 0;
}
