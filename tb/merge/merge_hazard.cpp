// Directed headers for the stage 3 compares of K, two stage 4 updates on consecutive edges.
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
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

std::vector<uint64_t> datagram(uint32_t sequence, bool first, bool eofm, int length) {
  uint8_t header[24] = {0x4A, 0x32, 1, 0};
  header[3] = (first ? 1 : 0) | (eofm ? 4 : 0);
  for (int i = 0; i < 4; i++) header[4 + i] = static_cast<uint8_t>(sequence >> (24 - 8 * i));
  header[8] = 1;
  header[16] = 0xFF;
  header[17] = 0xFF;
  header[18] = static_cast<uint8_t>(length >> 8);
  header[19] = static_cast<uint8_t>(length);
  std::vector<uint64_t> words;
  for (int w = 0; w < 6; w++) words.push_back(pack(header + 4 * w));
  uint8_t payload[4] = {0x11, 0x22, 0x33, 0x44};
  for (int i = 0; i < length; i += 4) words.push_back(pack(payload));
  return words;
}

}  // namespace

// After a sync at 1000, each round offers an EOFM with N 50 above its base
// on one port and the datagram 20 above its base on the other, in the same
// cycle, with the ports swapped every round. Both are decided on
// consecutive edges, so stage 4 raises K to N on the edge where q + 1 is
// compared, and K must stay at N. The bound checker compares the stage 3
// result with the full compare.
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vpath_merge>(context.get());
  std::deque<uint64_t> fifo[2];
  std::deque<uint64_t> responses;

  top->rst_n = 0;
  for (int i = 0; i < 8; i++) {
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
  }
  top->rst_n = 1;

  for (int round = 0; round < 4; round++) {
    uint32_t base = 1000 + 4000 * round;
    for (uint64_t cycle = 0; cycle < 6000; cycle++) {
      // Each datagram's commit pulse comes a cycle before its words.
      top->fifo_commit = (cycle == 0 && round == 0 ? 1 : 0) | (cycle == 2999 ? 3 : 0);
      if (cycle == 1 && round == 0)
        for (uint64_t w : datagram(base, true, false, 64)) fifo[0].push_back(w);
      if (cycle == 3000) {
        int early = round % 2, late = 1 - round % 2;
        for (uint64_t w : datagram(base + 50, false, true, 0)) fifo[early].push_back(w);
        for (uint64_t w : datagram(base + 20, false, false, 64)) fifo[late].push_back(w);
      }
      top->fifo_valid = (fifo[0].empty() ? 0 : 1) | (fifo[1].empty() ? 0 : 2);
      top->fifo_data[0] = fifo[0].empty() ? 0 : fifo[0].front();
      top->fifo_data[1] = fifo[1].empty() ? 0 : fifo[1].front();
      top->port_reset = 0;
      top->tick = 0;
      top->req_ready = 1;
      top->rsp_valid = !responses.empty() && responses.front() <= cycle;
      if (top->rsp_valid) responses.pop_front();
      top->token_ready = 1;
      top->release_valid = 0;
      top->clk = 0;
      top->eval();
      for (int p = 0; p < 2; p++)
        if ((top->fifo_ready >> p & 1) && !fifo[p].empty()) fifo[p].pop_front();
      if (top->req_valid) responses.push_back(cycle + 4);
      top->clk = 1;
      top->eval();
    }
    printf("hazard: round %d, R %u\n", round, static_cast<unsigned>(top->read_sequence));
  }
  top->final();
  printf("PASS hazard: %llu lost\n", static_cast<unsigned long long>(top->merge_lost));
  return 0;
}
