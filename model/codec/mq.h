#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace j2k {

// CONTEXTS
enum Context : int {
    kCtxZeroFirst = 0,      // 0..8 significance
    kCtxSignFirst = 9,      // 9..13 sign
    kCtxRefineFirst = 14,   // 14..16 refinement
    kCtxRun = 17,
    kCtxUniform = 18,
    kContextCount = 19
};

struct ContextState {
    uint8_t index = 0;
    uint8_t mps = 0;
};

struct QeEntry {
    uint16_t qe;
    uint8_t next_mps;
    uint8_t next_lps;
    uint8_t swap;
};

extern const QeEntry kQeTable[47];

void reset_contexts(ContextState* contexts);

// ENCODER
class MqEncoder {
public:
    void start(std::vector<uint8_t>* out, ContextState* contexts);
    void encode(int context, int bit);
    void finish_predictable();   // ERTERM flush, appends the segment to out

private:
    void byte_out();
    uint8_t& current();

    std::vector<uint8_t>* out_ = nullptr;
    ContextState* contexts_ = nullptr;
    size_t first_ = 0;           // index of this segment's first byte in out
    uint8_t before_first_ = 0;   // stands in for the byte ahead of the segment
    uint32_t a_ = 0;
    uint32_t c_ = 0;
    int ct_ = 0;
};

class RawEncoder {
public:
    void start(std::vector<uint8_t>* out);
    void put(int bit);
    void finish();               // pad with 0101... and close the segment

private:
    std::vector<uint8_t>* out_ = nullptr;
    uint8_t byte_ = 0;
    int free_ = 8;               // bit slots left in the byte being built
};

// DECODER
// Bytes at or past the segment length read as 0xFF. fills counts the byte
// loads that brought in 0xFF00 without a real segment byte.
class MqDecoder {
public:
    void start(const uint8_t* data, size_t length, ContextState* contexts);
    int decode(int context);
    bool termination_ok() const;

    // State after the last symbol, for test vectors and the pass check
    uint32_t c() const { return c_; }
    uint32_t a() const { return a_; }
    int ct() const { return ct_; }
    size_t position() const { return bp_; }
    int fills() const { return fills_; }

private:
    uint8_t at(size_t i) const { return i < length_ ? data_[i] : 0xFF; }
    void byte_in();

    const uint8_t* data_ = nullptr;
    size_t length_ = 0;
    ContextState* contexts_ = nullptr;
    size_t bp_ = 0;
    uint32_t a_ = 0;
    uint32_t c_ = 0;
    int ct_ = 0;
    int fills_ = 0;
};

class RawDecoder {
public:
    void start(const uint8_t* data, size_t length);
    int get();
    bool termination_ok() const;
    uint64_t bits() const { return bits_; }

private:
    const uint8_t* data_ = nullptr;
    size_t length_ = 0;
    size_t loaded_ = 0;          // bytes loaded so far
    uint8_t byte_ = 0;
    int left_ = 0;               // unread bits of byte_
    bool after_ff_ = false;      // byte_ follows an 0xFF byte
    bool stuff_error_ = false;
    uint64_t bits_ = 0;
};

}  // namespace j2k
