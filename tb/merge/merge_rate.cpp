// Back-to-back load on both receive FIFOs of path_merge, counting datagrams taken per cycle.
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vpath_merge.h"
#include "verilated.h"

namespace {

uint64_t lane(uint8_t byte) {
  unsigned parity = (__builtin_popcount(byte) % 2 == 0) ? 1 : 0;
  return uint64_t(parity) << 8 | byte;
}

uint64_t pack(const uint8_t* bytes) {
  uint64_t word = 0;
  for (int i = 0; i < 4; i++) word |= lane(bytes[i]) << (9 * (3 - i));
  return word;
}

// Header words as rx_port commits them, then the payload.
std::vector<uint64_t> datagram(uint32_t sequence, uint16_t frame, bool first, bool last, bool eofm, int length) {
  uint8_t header[24] = {0x4A, 0x32, 1, 0};
  header[3] = (first ? 1 : 0) | (last ? 2 : 0) | (eofm ? 4 : 0);
  for (int i = 0; i < 4; i++) header[4 + i] = static_cast<uint8_t>(sequence >> (24 - 8 * i));
  header[8] = 1;
  header[10] = static_cast<uint8_t>(frame >> 8);
  header[11] = static_cast<uint8_t>(frame);
  header[16] = 0xFF;
  header[17] = 0xFF;
  header[18] = static_cast<uint8_t>(length >> 8);
  header[19] = static_cast<uint8_t>(length);
  std::vector<uint64_t> words;
  for (int w = 0; w < 6; w++) words.push_back(pack(header + 4 * w));
  uint8_t payload[4] = {0x5A, 0xA5, 0x3C, 0xC3};
  for (int i = 0; i < length; i += 4) words.push_back(pack(payload));
  return words;
}

struct Result {
  uint64_t cycles, accepted, duplicates, late, popped;
};

// Both ports carry the same stream, each copy ready in its FIFO as soon as
// the one before is taken. Tokens are taken at once and released a fixed
// time later, and the SRAM port answers every write after four cycles.
Result run(int length, int frames_per_count, uint64_t measure) {
  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vpath_merge>(context.get());
  std::deque<std::pair<uint64_t, bool>> fifo[2];   // word, last word of its datagram
  uint32_t next_sequence[2] = {1000, 1000};
  uint16_t frame = 0;
  std::deque<uint64_t> responses;
  std::deque<std::pair<uint64_t, uint32_t>> releases;
  uint64_t cycle = 0;

  // Every datagram gives one commit pulse, one a cycle, well before the
  // reader reaches its words.
  int uncommitted[2] = {0, 0};
  auto refill = [&](int p) {
    while (fifo[p].size() < 2048) {
      uncommitted[p]++;
      uint32_t q = next_sequence[p]++;
      bool first = q % frames_per_count == 0;
      bool last = q % frames_per_count == static_cast<uint32_t>(frames_per_count - 1);
      // A negative length sends EOFMs only, each with the next N.
      bool eofm = length < 0;
      std::vector<uint64_t> words = datagram(q, static_cast<uint16_t>(frame + q / frames_per_count), first || eofm,
                                             last, eofm, eofm ? 0 : length);
      for (size_t i = 0; i < words.size(); i++) fifo[p].push_back({words[i], i + 1 == words.size()});
    }
  };

  top->rst_n = 0;
  for (int i = 0; i < 8; i++) {
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
  }
  top->rst_n = 1;

  uint64_t start_accepted = 0, start_duplicates = 0, start_late = 0, start_cycle = 0;
  uint64_t popped = 0;
  const uint64_t warmup = 20000;
  for (cycle = 0; cycle < warmup + measure; cycle++) {
    if (cycle == warmup) {
      start_accepted = top->merge_accepted;
      start_duplicates = top->merge_duplicates;
      start_late = top->merge_late;
      start_cycle = cycle;
    }
    for (int p = 0; p < 2; p++) refill(p);
    top->fifo_commit = 0;
    for (int p = 0; p < 2; p++)
      if (uncommitted[p] > 0) {
        uncommitted[p]--;
        top->fifo_commit |= 1u << p;
      }
    top->fifo_valid = 3;
    top->fifo_data[0] = fifo[0].front().first;
    top->fifo_data[1] = fifo[1].front().first;
    top->port_reset = 0;
    top->tick = cycle % 1500 == 1499;
    top->tick_count = static_cast<uint32_t>(cycle / 1500);
    top->req_ready = 1;
    top->rsp_valid = !responses.empty() && responses.front() <= cycle;
    if (top->rsp_valid) responses.pop_front();
    top->token_ready = 1;
    top->release_valid = !releases.empty() && releases.front().first <= cycle;
    if (top->release_valid) {
      top->release_sequence = releases.front().second;
      releases.pop_front();
    }
    top->clk = 0;
    top->eval();
    for (int p = 0; p < 2; p++) {
      if (!(top->fifo_ready >> p & 1)) continue;
      if (fifo[p].front().second && cycle >= warmup) popped++;
      fifo[p].pop_front();
    }
    if (top->req_valid) responses.push_back(cycle + 4);
    if (top->token_valid && (top->token_kind == 0 || top->token_kind == 1))
      releases.push_back({cycle + 200, top->token_sequence + 1});
    top->clk = 1;
    top->eval();
  }
  top->final();
  return {cycle - start_cycle, top->merge_accepted - start_accepted, top->merge_duplicates - start_duplicates,
          top->merge_late - start_late, popped};
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  struct Load {
    const char* name;
    int length;
  } loads[] = {{"full datagrams (1,448 bytes)", 1448}, {"short datagrams (4 bytes)", 4}, {"EOFMs only", -1}};
  for (const Load& load : loads) {
    Result r = run(load.length, 8, 400000);
    printf("rate: %s: %llu cycles, %llu accepted, %llu duplicates, %llu late, %llu popped, "
           "%.5f accepted and %.5f popped a cycle\n",
           load.name, static_cast<unsigned long long>(r.cycles), static_cast<unsigned long long>(r.accepted),
           static_cast<unsigned long long>(r.duplicates), static_cast<unsigned long long>(r.late),
           static_cast<unsigned long long>(r.popped), r.accepted / static_cast<double>(r.cycles),
           r.popped / static_cast<double>(r.cycles));
  }
  return 0;
}
