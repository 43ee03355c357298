#pragma once

#include <cstdio>
#include <string>
#include <vector>

#include "codec/t1.h"

namespace j2k {

struct T1Case {
    int id = 0;
    Band band = Band::LL;
    int size = 64;
    int mb = 12;
    int zero_planes = 0;
    std::vector<uint32_t> lengths;
    std::vector<uint8_t> erased;
    std::vector<uint8_t> bytes;
    std::vector<uint32_t> parity;      // indices into bytes of ring parity errors
    std::vector<uint8_t> status;
    int kept = 0;
    bool rolled_back = false;
    uint64_t cycles = 0;
    std::vector<int32_t> coefficients;

    BlockJob job() const;          // segments point into bytes and parity_flags
    mutable std::vector<uint8_t> parity_flags;
};

T1Case make_case(int id, const BlockJob& job);   // decodes the job for the expected fields
void write_case(std::FILE* out, const T1Case& c);
bool read_cases(const std::string& path, std::vector<T1Case>* cases, std::string* error);

}  // namespace j2k
