#include "codec/mq.h"

namespace j2k {

// QE TABLE
const QeEntry kQeTable[47] = {
    {0x5601, 1, 1, 1},   {0x3401, 2, 6, 0},   {0x1801, 3, 9, 0},   {0x0AC1, 4, 12, 0},
    {0x0521, 5, 29, 0},  {0x0221, 38, 33, 0}, {0x5601, 7, 6, 1},   {0x5401, 8, 14, 0},
    {0x4801, 9, 14, 0},  {0x3801, 10, 14, 0}, {0x3001, 11, 17, 0}, {0x2401, 12, 18, 0},
    {0x1C01, 13, 20, 0}, {0x1601, 29, 21, 0}, {0x5601, 15, 14, 1}, {0x5401, 16, 14, 0},
    {0x5101, 17, 15, 0}, {0x4801, 18, 16, 0}, {0x3801, 19, 17, 0}, {0x3401, 20, 18, 0},
    {0x3001, 21, 19, 0}, {0x2801, 22, 19, 0}, {0x2401, 23, 20, 0}, {0x2201, 24, 21, 0},
    {0x1C01, 25, 22, 0}, {0x1801, 26, 23, 0}, {0x1601, 27, 24, 0}, {0x1401, 28, 25, 0},
    {0x1201, 29, 26, 0}, {0x1101, 30, 27, 0}, {0x0AC1, 31, 28, 0}, {0x09C1, 32, 29, 0},
    {0x08A1, 33, 30, 0}, {0x0521, 34, 31, 0}, {0x0441, 35, 32, 0}, {0x02A1, 36, 33, 0},
    {0x0221, 37, 34, 0}, {0x0141, 38, 35, 0}, {0x0111, 39, 36, 0}, {0x0085, 40, 37, 0},
    {0x0049, 41, 38, 0}, {0x0025, 42, 39, 0}, {0x0015, 43, 40, 0}, {0x0009, 44, 41, 0},
    {0x0005, 45, 42, 0}, {0x0001, 45, 43, 0}, {0x5601, 46, 46, 0},
};

void reset_contexts(ContextState* contexts) {
    for (int i = 0; i < kContextCount; i++) contexts[i] = ContextState{};
    contexts[kCtxZeroFirst].index = 4;
    contexts[kCtxRun].index = 3;
    contexts[kCtxUniform].index = 46;
}

// MQ ENCODER
void MqEncoder::start(std::vector<uint8_t>* out, ContextState* contexts) {
    out_ = out;
    contexts_ = contexts;
    first_ = out->size();
    before_first_ = 0;
    a_ = 0x8000;
    c_ = 0;
    ct_ = 12;
}

uint8_t& MqEncoder::current() {
    return out_->size() > first_ ? out_->back() : before_first_;
}

void MqEncoder::byte_out() {
    uint8_t& b = current();
    if (b == 0xFF) {
        out_->push_back(static_cast<uint8_t>(c_ >> 20));
        c_ &= 0xFFFFF;
        ct_ = 7;
        return;
    }
    if (c_ < 0x8000000) {
        out_->push_back(static_cast<uint8_t>(c_ >> 19));
        c_ &= 0x7FFFF;
        ct_ = 8;
        return;
    }
    b++;
    if (b == 0xFF) {
        c_ &= 0x7FFFFFF;
        out_->push_back(static_cast<uint8_t>(c_ >> 20));
        c_ &= 0xFFFFF;
        ct_ = 7;
    } else {
        out_->push_back(static_cast<uint8_t>(c_ >> 19));
        c_ &= 0x7FFFF;
        ct_ = 8;
    }
}

void MqEncoder::encode(int context, int bit) {
    ContextState& cx = contexts_[context];
    const QeEntry& q = kQeTable[cx.index];
    a_ -= q.qe;
    if (bit == cx.mps) {
        if ((a_ & 0x8000) != 0) {
            c_ += q.qe;
            return;
        }
        if (a_ < q.qe)
            a_ = q.qe;
        else
            c_ += q.qe;
        cx.index = q.next_mps;
    } else {
        if (a_ < q.qe)
            c_ += q.qe;
        else
            a_ = q.qe;
        if (q.swap) cx.mps ^= 1;
        cx.index = q.next_lps;
    }

    // renormalize
    do {
        a_ <<= 1;
        c_ <<= 1;
        ct_--;
        if (ct_ == 0) byte_out();
    } while ((a_ & 0x8000) == 0);
}

void MqEncoder::finish_predictable() {
    int k = 12 - ct_;
    while (k > 0) {
        c_ <<= ct_;
        ct_ = 0;
        byte_out();
        k -= ct_;
    }

    // A final 0xFF is implied by the decoder fill, so it is never sent.
    if (out_->size() > first_ && out_->back() == 0xFF) out_->pop_back();
}

// RAW ENCODER
void RawEncoder::start(std::vector<uint8_t>* out) {
    out_ = out;
    byte_ = 0;
    free_ = 8;
}

void RawEncoder::put(int bit) {
    free_--;
    byte_ |= static_cast<uint8_t>((bit & 1) << free_);
    if (free_ == 0) {
        out_->push_back(byte_);
        free_ = byte_ == 0xFF ? 7 : 8;
        byte_ = 0;
    }
}

void RawEncoder::finish() {
    // A byte after 0xFF is sent even when empty, as 0x2A.
    if (free_ == 8) return;
    int bit = 0;
    while (free_ > 0) {
        free_--;
        byte_ |= static_cast<uint8_t>(bit << free_);
        bit ^= 1;
    }
    out_->push_back(byte_);
    free_ = 8;
}

// MQ DECODER
void MqDecoder::start(const uint8_t* data, size_t length, ContextState* contexts) {
    data_ = data;
    length_ = length;
    contexts_ = contexts;
    bp_ = 0;
    fills_ = length == 0 ? 1 : 0;
    c_ = static_cast<uint32_t>(at(0)) << 16;
    byte_in();
    c_ <<= 7;
    ct_ -= 7;
    a_ = 0x8000;
}

void MqDecoder::byte_in() {
    if (at(bp_) == 0xFF) {
        uint8_t next = at(bp_ + 1);
        if (next > 0x8F) {
            c_ += 0xFF00;
            ct_ = 8;
            fills_++;
        } else {
            bp_++;
            c_ += static_cast<uint32_t>(next) << 9;
            ct_ = 7;
        }
    } else {
        bp_++;
        c_ += static_cast<uint32_t>(at(bp_)) << 8;
        ct_ = 8;
        if (bp_ >= length_) fills_++;
    }
}

int MqDecoder::decode(int context) {
    ContextState& cx = contexts_[context];
    const QeEntry& q = kQeTable[cx.index];
    int bit;
    a_ -= q.qe;
    if ((c_ >> 16) < q.qe) {
        // lower subinterval
        if (a_ < q.qe) {
            bit = cx.mps;
            cx.index = q.next_mps;
        } else {
            bit = cx.mps ^ 1;
            if (q.swap) cx.mps ^= 1;
            cx.index = q.next_lps;
        }
        a_ = q.qe;
    } else {
        c_ -= static_cast<uint32_t>(q.qe) << 16;
        if ((a_ & 0x8000) != 0) return cx.mps;
        if (a_ < q.qe) {
            bit = cx.mps ^ 1;
            if (q.swap) cx.mps ^= 1;
            cx.index = q.next_lps;
        } else {
            bit = cx.mps;
            cx.index = q.next_mps;
        }
    }

    // renormalize
    do {
        if (ct_ == 0) byte_in();
        a_ <<= 1;
        c_ <<= 1;
        ct_--;
    } while ((a_ & 0x8000) == 0);
    return bit;
}

bool MqDecoder::termination_ok() const {
    if (bp_ != length_) return false;
    int known = ct_ == 0 ? 8 : ct_;
    int fills_low = ct_ == 0 ? 1 : 2;
    if (fills_ != fills_low && fills_ != fills_low + 1) return false;
    uint32_t high = (c_ >> 16) & 0xFFFF;
    return (high >> (16 - known)) == 0;
}

// RAW DECODER
void RawDecoder::start(const uint8_t* data, size_t length) {
    data_ = data;
    length_ = length;
    loaded_ = 0;
    byte_ = 0;
    left_ = 0;
    after_ff_ = false;
    stuff_error_ = false;
    bits_ = 0;
}

int RawDecoder::get() {
    if (left_ == 0) {
        bool stuffed = loaded_ > 0 && byte_ == 0xFF;
        byte_ = loaded_ < length_ ? data_[loaded_] : 0xFF;
        loaded_++;
        after_ff_ = stuffed;
        left_ = stuffed ? 7 : 8;
        if (stuffed && (byte_ & 0x80) != 0) stuff_error_ = true;
    }
    left_--;
    bits_++;
    return (byte_ >> left_) & 1;
}

bool RawDecoder::termination_ok() const {
    if (stuff_error_ || loaded_ > length_) return false;
    if (left_ > 0) {
        uint8_t rest = byte_ & ((1u << left_) - 1);
        return loaded_ == length_ && rest == (0x2A >> (7 - left_));
    }
    if (loaded_ > 0 && byte_ == 0xFF)
        return length_ == loaded_ + 1 && data_[loaded_] == 0x2A;
    return loaded_ == length_;
}

}  // namespace j2k
