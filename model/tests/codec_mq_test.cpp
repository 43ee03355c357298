#include <cstdint>
#include <cstdio>
#include <cstring>
#include <map>
#include <random>
#include <vector>

#include "codec/mq.h"
#include "codec_check.h"

using namespace j2k;

namespace {

struct Segment {
    std::vector<int> contexts;
    std::vector<int> bits;
    std::vector<uint8_t> bytes;
};

Segment make_segment(std::mt19937& rng, ContextState* encoder_contexts) {
    Segment s;
    int count = std::uniform_int_distribution<int>(0, 600)(rng);
    if (rng() % 8 == 0) count = rng() % 4;
    double skew = std::uniform_real_distribution<double>(0.5, 0.999)(rng);
    std::bernoulli_distribution coin(skew);
    for (int i = 0; i < count; i++) {
        int cx = rng() % kContextCount;
        int bit = coin(rng) ? (cx & 1) : !(cx & 1);
        s.contexts.push_back(cx);
        s.bits.push_back(bit);
    }
    MqEncoder encoder;
    encoder.start(&s.bytes, encoder_contexts);
    for (size_t i = 0; i < s.bits.size(); i++) encoder.encode(s.contexts[i], s.bits[i]);
    encoder.finish_predictable();
    return s;
}

bool decode_segment(const Segment& s, const std::vector<uint8_t>& bytes, ContextState* contexts,
                    std::vector<int>* out) {
    MqDecoder decoder;
    decoder.start(bytes.data(), bytes.size(), contexts);
    out->clear();
    for (int cx : s.contexts) out->push_back(decoder.decode(cx));
    return decoder.termination_ok();
}

}  // namespace

int main(int argc, char** argv) {
    long segments = argc > 1 ? std::atol(argv[1]) : 200000;
    codec_test::Tally tally;
    std::mt19937 rng(12345);

    // VALID SEGMENTS
    // Contexts persist across segments, as they do across passes.
    ContextState enc_ctx[kContextCount], dec_ctx[kContextCount];
    long valid_fail = 0, mismatch = 0;
    std::map<std::pair<int, int>, long> end_states;
    for (long n = 0; n < segments; n++) {
        if (n % 40 == 0) {
            reset_contexts(enc_ctx);
            reset_contexts(dec_ctx);
        }
        Segment s = make_segment(rng, enc_ctx);
        MqDecoder decoder;
        decoder.start(s.bytes.data(), s.bytes.size(), dec_ctx);
        bool same = true;
        for (size_t i = 0; i < s.bits.size(); i++)
            if (decoder.decode(s.contexts[i]) != s.bits[i]) same = false;
        if (!same) mismatch++;
        if (!decoder.termination_ok()) valid_fail++;
        end_states[{decoder.ct(), decoder.fills()}]++;
    }
    std::printf("valid segments %ld: decode mismatches %ld, check failures %ld\n", segments,
                mismatch, valid_fail);
    for (auto& e : end_states)
        std::printf("  ct %d fills %d: %ld\n", e.first.first, e.first.second, e.second);
    tally.check(mismatch == 0, "MQ round trip");
    tally.check(valid_fail == 0, "termination check on valid segments");

    // CORRUPTED SEGMENTS
    // One byte replaced, or the length changed by one; symbol count as encoded.
    long corrupt = 0, escaped = 0;
    for (long n = 0; n < segments / 4; n++) {
        ContextState e[kContextCount], d[kContextCount];
        reset_contexts(e);
        reset_contexts(d);
        Segment s = make_segment(rng, e);
        if (s.bytes.empty()) continue;
        std::vector<uint8_t> bad = s.bytes;
        int kind = rng() % 3;
        if (kind == 0) {
            size_t i = rng() % bad.size();
            uint8_t v;
            do v = static_cast<uint8_t>(rng()); while (v == bad[i]);
            bad[i] = v;
        } else if (kind == 1) {
            bad.pop_back();
        } else {
            bad.push_back(static_cast<uint8_t>(rng()));
        }
        std::vector<int> out;
        bool ok = decode_segment(s, bad, d, &out);
        corrupt++;
        if (ok) escaped++;
    }
    std::printf("corrupted segments %ld: passed the check %ld (%.2f%%)\n", corrupt, escaped,
                100.0 * escaped / corrupt);
    tally.check(escaped < corrupt / 10, "termination check catches most corruption");

    // RAW SEGMENTS
    long raw_fail = 0, raw_mismatch = 0, raw_corrupt = 0, raw_escaped = 0;
    long pad_corrupt = 0, pad_escaped = 0;
    for (long n = 0; n < segments; n++) {
        int count = rng() % 400;
        std::vector<int> bits;
        bool ones = rng() % 4 == 0;
        for (int i = 0; i < count; i++) bits.push_back(ones ? (rng() % 16 != 0) : (rng() & 1));
        std::vector<uint8_t> bytes;
        RawEncoder encoder;
        encoder.start(&bytes);
        for (int b : bits) encoder.put(b);
        encoder.finish();
        RawDecoder decoder;
        decoder.start(bytes.data(), bytes.size());
        bool same = true;
        for (int b : bits) same &= decoder.get() == b;
        if (!same) raw_mismatch++;
        if (!decoder.termination_ok()) raw_fail++;
        if (bytes.empty()) continue;

        // one padding bit flipped
        int pad_bits = static_cast<int>(bytes.size() * 8) - count;
        for (size_t k = 0; k + 1 < bytes.size(); k++)
            if (bytes[k] == 0xFF) pad_bits--;
        if (pad_bits > 0 && pad_bits < 8) {
            std::vector<uint8_t> bad = bytes;
            bad.back() ^= static_cast<uint8_t>(1u << (rng() % pad_bits));
            decoder.start(bad.data(), bad.size());
            for (int i = 0; i < count; i++) decoder.get();
            pad_corrupt++;
            if (decoder.termination_ok()) pad_escaped++;
        }
        std::vector<uint8_t> bad = bytes;
        int kind = rng() % 2;
        if (kind == 0)
            bad.pop_back();
        else
            bad.push_back(static_cast<uint8_t>(rng()));
        decoder.start(bad.data(), bad.size());
        for (size_t i = 0; i < bits.size(); i++) decoder.get();
        raw_corrupt++;
        if (decoder.termination_ok()) raw_escaped++;
    }
    std::printf("raw segments %ld: mismatches %ld, check failures %ld; length errors %ld, passed "
                "the check %ld\n",
                segments, raw_mismatch, raw_fail, raw_corrupt, raw_escaped);
    tally.check(raw_mismatch == 0, "raw round trip");
    tally.check(raw_fail == 0, "raw check on valid segments");
    tally.check(raw_escaped == 0, "raw check catches length errors");
    std::printf("raw padding bits flipped %ld, passed the check %ld\n", pad_corrupt, pad_escaped);
    tally.check(pad_corrupt > 0 && pad_escaped == 0, "raw check catches padding errors");
    return tally.finish();
}
