#include "codec/t1.h"

#include <algorithm>
#include <cstdlib>

#include "codec/mq.h"
#include "j2k_codec.h"

namespace j2k {

// CYCLE MODELS
CycleModel baseline_cycle_model() { return CycleModel{}; }

CycleModel rtl_cycle_model() {
    CycleModel m;
    m.per_pass = 19;
    m.per_pass_per_stripe = 1;
    m.mq_symbol = 2;
    m.raw_column = 0;
    m.segmentation = 8;
    m.end_cycle = 1;
    m.readout_extra = 5;
    return m;
}

CycleModel two_cycle_symbol_model() { return rtl_cycle_model(); }

namespace {
CycleModel active_model = rtl_cycle_model();
}

void set_cycle_model(const CycleModel& model) { active_model = model; }
const CycleModel& cycle_model() { return active_model; }

namespace {

// SAMPLE FLAGS
constexpr uint8_t kSig = 1;
constexpr uint8_t kNeg = 2;
constexpr uint8_t kVisit = 4;      // coded in this plane's significance pass
constexpr uint8_t kRefined = 8;    // refined at least once
constexpr uint8_t kNewSig = 16;    // became significant in the current plane

struct BlockState {
    int width = 0;
    int height = 0;
    int stride = 0;
    std::vector<uint8_t> flags;     // padded by one sample on every side
    std::vector<uint32_t> magnitude;
    std::vector<int> lowest;        // lowest decoded plane, -1 for none

    void init(int w, int h) {
        width = w;
        height = h;
        stride = w + 2;
        flags.assign(static_cast<size_t>(stride) * (h + 2), 0);
        magnitude.assign(flags.size(), 0);
        lowest.assign(flags.size(), -1);
    }
    int index(int x, int y) const { return (y + 1) * stride + x + 1; }
};

// CONTEXT FORMATION
int zero_context_lh(int h, int v, int d) {
    if (h == 2) return 8;
    if (h == 1) return v ? 7 : (d ? 6 : 5);
    if (v == 2) return 4;
    if (v == 1) return 3;
    return d >= 2 ? 2 : d;
}

int zero_context(Band band, const uint8_t* f, int stride) {
    int h = (f[-1] & kSig) + (f[1] & kSig);
    int v = (f[-stride] & kSig) + (f[stride] & kSig);
    int d = (f[-stride - 1] & kSig) + (f[-stride + 1] & kSig) + (f[stride - 1] & kSig) +
            (f[stride + 1] & kSig);
    switch (band) {
        case Band::HL:
            return zero_context_lh(v, h, d);
        case Band::HH: {
            int hv = h + v;
            if (d >= 3) return 8;
            if (d == 2) return hv ? 7 : 6;
            if (d == 1) return hv >= 2 ? 5 : (hv == 1 ? 4 : 3);
            return hv >= 2 ? 2 : hv;
        }
        default:
            return zero_context_lh(h, v, d);
    }
}

bool any_neighbour(const uint8_t* f, int stride) {
    return ((f[-1] | f[1] | f[-stride] | f[stride] | f[-stride - 1] | f[-stride + 1] |
             f[stride - 1] | f[stride + 1]) & kSig) != 0;
}

int contribution(uint8_t f) { return (f & kSig) ? ((f & kNeg) ? -1 : 1) : 0; }

// Returns the context and sets xor_bit.
int sign_context(const uint8_t* f, int stride, int* xor_bit) {
    int h = std::clamp(contribution(f[-1]) + contribution(f[1]), -1, 1);
    int v = std::clamp(contribution(f[-stride]) + contribution(f[stride]), -1, 1);
    if (h < 0 || (h == 0 && v < 0)) {
        h = -h;
        v = -v;
        *xor_bit = 1;
    } else {
        *xor_bit = 0;
    }
    if (h == 0) return kCtxSignFirst + (v == 0 ? 0 : 1);
    return kCtxSignFirst + 3 + v;
}

int refine_context(const uint8_t* f, int stride) {
    if (f[0] & kRefined) return kCtxRefineFirst + 2;
    return kCtxRefineFirst + (any_neighbour(f, stride) ? 1 : 0);
}

// PASS CODING
// One scan serves both directions. The coder returns the bit it coded or
// decoded; on encode the truth comes from the sample's magnitude.
struct EncodeCoder {
    MqEncoder mq;
    RawEncoder raw;
    const std::vector<uint32_t>* truth = nullptr;
    const std::vector<uint8_t>* negative = nullptr;
    uint64_t symbols = 0;
    uint64_t raw_bits = 0;
    static constexpr bool kDecode = false;
    int bit_of(int index, int plane) const { return ((*truth)[index] >> plane) & 1; }
    int sign_of(int index) const { return (*negative)[index]; }
    int coded(int context, int bit) {
        symbols++;
        mq.encode(context, bit);
        return bit;
    }
    int raw_bit(int bit) {
        symbols++;
        raw_bits++;
        raw.put(bit);
        return bit;
    }
};

struct DecodeCoder {
    MqDecoder mq;
    RawDecoder raw;
    uint64_t symbols = 0;
    uint64_t raw_bits = 0;
    static constexpr bool kDecode = true;
    int bit_of(int, int) const { return 0; }
    int sign_of(int) const { return 0; }
    int coded(int context, int) {
        symbols++;
        return mq.decode(context);
    }
    int raw_bit(int) {
        symbols++;
        raw_bits++;
        return raw.get();
    }
};

template <class Coder>
void become_significant(BlockState& s, int i, int plane, bool raw, Coder& coder) {
    uint8_t* f = &s.flags[i];
    int negative;
    if (raw) {
        negative = coder.raw_bit(coder.sign_of(i));
    } else {
        int xor_bit;
        int context = sign_context(f, s.stride, &xor_bit);
        negative = coder.coded(context, coder.sign_of(i) ^ xor_bit) ^ xor_bit;
    }
    *f |= kSig | kNewSig | (negative ? kNeg : 0);
    s.magnitude[i] |= 1u << plane;
    s.lowest[i] = plane;
}

template <class Coder>
uint64_t column_cost(const Coder& coder, bool raw_pass, uint64_t symbols_before,
                     uint64_t raw_before) {
    const CycleModel& m = cycle_model();
    uint64_t raw = coder.raw_bits - raw_before;
    uint64_t mq = coder.symbols - symbols_before - raw;
    if (raw_pass) return std::max<uint64_t>(m.empty_column, m.raw_column + raw * m.raw_bit);
    if (mq == 0) return m.empty_column;
    return mq * m.mq_symbol;
}

// First stripe of the run at the bottom of the block in which every sample is
// significant or was visited. A cleanup pass codes nothing there, and the
// decoder ends the pass at that stripe.
int cleanup_end_stripe(const BlockState& s) {
    int stripes = (s.height + 3) / 4;
    while (stripes > 0) {
        for (int y = (stripes - 1) * 4; y < std::min(s.height, stripes * 4); y++)
            for (int x = 0; x < s.width; x++)
                if (!(s.flags[s.index(x, y)] & (kSig | kVisit))) return stripes;
        stripes--;
    }
    return 0;
}

// Columns of the stripes from counted_stripes on code nothing and cost nothing.
template <class Coder>
uint64_t code_pass(BlockState& s, Band band, PassType type, int plane, bool raw, Coder& coder,
                   int counted_stripes = 1 << 20) {
    uint64_t cycles = 0;
    const int stride = s.stride;
    for (int y0 = 0; y0 < s.height; y0 += 4) {
        int rows = std::min(4, s.height - y0);
        bool counted = y0 / 4 < counted_stripes;
        for (int x = 0; x < s.width; x++) {
            uint64_t before = coder.symbols;
            uint64_t raw_before = coder.raw_bits;
            int first = s.index(x, y0);
            int start_row = 0;

            // run mode
            if (type == kCleanup && rows == 4) {
                bool run = true;
                for (int r = 0; r < 4 && run; r++) {
                    const uint8_t* f = &s.flags[first + r * stride];
                    if ((*f & (kSig | kVisit)) || any_neighbour(f, stride)) run = false;
                }
                if (run) {
                    int hit = -1;
                    if (!Coder::kDecode)
                        for (int r = 0; r < 4 && hit < 0; r++)
                            if (coder.bit_of(first + r * stride, plane)) hit = r;
                    if (!coder.coded(kCtxRun, hit >= 0)) {
                        if (counted) cycles += column_cost(coder, raw, before, raw_before);
                        continue;
                    }
                    int high = coder.coded(kCtxUniform, (hit >> 1) & 1);
                    int low = coder.coded(kCtxUniform, hit & 1);
                    hit = high * 2 + low;
                    become_significant(s, first + hit * stride, plane, false, coder);
                    start_row = hit + 1;
                }
            }

            for (int r = start_row; r < rows; r++) {
                int i = first + r * stride;
                uint8_t* f = &s.flags[i];
                if (type == kSignificance) {
                    if ((*f & kSig) || !any_neighbour(f, stride)) continue;
                    int bit = raw ? coder.raw_bit(coder.bit_of(i, plane))
                                  : coder.coded(zero_context(band, f, stride), coder.bit_of(i, plane));
                    *f |= kVisit;
                    if (Coder::kDecode) s.lowest[i] = plane;
                    if (bit) become_significant(s, i, plane, raw, coder);
                } else if (type == kRefinement) {
                    if (!(*f & kSig) || (*f & kNewSig)) continue;
                    int bit = raw ? coder.raw_bit(coder.bit_of(i, plane))
                                  : coder.coded(refine_context(f, stride), coder.bit_of(i, plane));
                    *f |= kRefined;
                    s.magnitude[i] |= static_cast<uint32_t>(bit) << plane;
                    s.lowest[i] = plane;
                } else {
                    if (*f & (kSig | kVisit)) continue;
                    int bit = coder.coded(zero_context(band, f, stride), coder.bit_of(i, plane));
                    if (Coder::kDecode) s.lowest[i] = plane;
                    if (bit) become_significant(s, i, plane, false, coder);
                }
            }
            if (counted) cycles += column_cost(coder, raw, before, raw_before);
        }
    }
    return cycles;
}

void start_plane(BlockState& s) {
    for (auto& f : s.flags) f &= static_cast<uint8_t>(~(kVisit | kNewSig));
}

}  // namespace

// ENCODER
bool t1_encode(const int32_t* coefficients, int width, int height, int stride, Band band, int mb,
               EncodedBlock* out) {
    BlockState s;
    s.init(width, height);
    std::vector<uint32_t> truth(s.flags.size(), 0);
    std::vector<uint8_t> negative(s.flags.size(), 0);
    uint32_t largest = 0;
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) {
            int32_t v = coefficients[y * stride + x];
            int i = s.index(x, y);
            truth[i] = static_cast<uint32_t>(std::abs(v));
            negative[i] = v < 0;
            largest = std::max(largest, truth[i]);
        }
    int planes = 0;
    while (planes < 32 && (largest >> planes) != 0) planes++;

    *out = EncodedBlock{};
    if (planes > mb || planes > kMostPlanes) return false;
    out->zero_planes = mb - planes;
    out->passes = planes ? 3 * planes - 2 : 0;

    ContextState contexts[kContextCount];
    reset_contexts(contexts);
    EncodeCoder coder;
    coder.truth = &truth;
    coder.negative = &negative;
    int first_plane = planes - 1;
    for (int pass = 0; pass < out->passes; pass++) {
        PassType type = pass_type(pass);
        int plane = pass_plane(first_plane, pass);
        bool raw = pass_is_raw(pass);
        if (type == kSignificance) start_plane(s);
        size_t begin = out->bytes.size();
        if (raw) {
            coder.raw.start(&out->bytes);
            code_pass(s, band, type, plane, true, coder);
            coder.raw.finish();
        } else {
            coder.mq.start(&out->bytes, contexts);
            code_pass(s, band, type, plane, false, coder);
            if (type == kCleanup)
                for (int bit : {1, 0, 1, 0}) coder.coded(kCtxUniform, bit);
            coder.mq.finish_predictable();
        }
        out->pass_lengths.push_back(static_cast<uint32_t>(out->bytes.size() - begin));
    }
    return true;
}

// DECODER
void t1_decode(const BlockJob& job, BlockResult* result, int pass_limit,
               std::vector<int>* lowest_plane) {
    BlockState s;
    s.init(job.width, job.height);
    ContextState contexts[kContextCount];
    reset_contexts(contexts);
    DecodeCoder coder;

    const int first_plane = job.mb - 1 - job.zero_planes;
    // Passes beyond the last plane are ignored; the parser refuses such a header.
    const int passes = std::min(static_cast<int>(job.passes.size()),
                                first_plane >= 0 ? 1 + 3 * first_plane : 0);
    result->pass_status.assign(job.passes.size(), kPassNotDecoded);
    result->passes_kept = 0;
    result->rolled_back = false;
    const CycleModel& model = cycle_model();
    result->cycles = model.setup;

    int failed = -1;
    for (int pass = 0; pass < passes; pass++) {
        if (pass_limit >= 0 && pass >= pass_limit) break;
        PassType type = pass_type(pass);
        int plane = pass_plane(first_plane, pass);
        bool raw = pass_is_raw(pass);
        const PassSegment& segment = job.passes[pass];
        if (type == kSignificance) start_plane(s);
        if (segment.erased) {
            result->pass_status[pass] = kPassErased;
            failed = pass;
            break;
        }

        int stripes = (job.height + 3) / 4;
        if (type == kCleanup) stripes = cleanup_end_stripe(s);
        result->cycles += model.per_pass + model.per_pass_per_stripe * stripes;
        int status = kPassOk;
        if (raw) {
            coder.raw.start(segment.data, segment.length);
            result->cycles += code_pass(s, job.band, type, plane, true, coder);
            if (!coder.raw.termination_ok()) status = kPassRawPadding;
        } else {
            coder.mq.start(segment.data, segment.length, contexts);
            result->cycles += code_pass(s, job.band, type, plane, false, coder, stripes);
            if (type == kCleanup) {
                int symbol = 0;
                for (int k = 0; k < 4; k++) symbol = symbol * 2 + coder.coded(kCtxUniform, 0);
                result->cycles += model.segmentation;
                if (!coder.mq.termination_ok())
                    status = kPassMqTermination;
                else if (symbol != 0xA)
                    status = kPassSegmentationSymbol;
            } else if (!coder.mq.termination_ok()) {
                status = kPassMqTermination;
            }
        }
        if (segment.parity)
            for (uint32_t i = 0; i < segment.length; i++)
                if (segment.parity[i]) status = kPassParity;
        result->pass_status[pass] = static_cast<uint8_t>(status);
        if (pass_limit < 0 && status != kPassOk) {
            failed = pass;
            break;
        }
        result->passes_kept = pass + 1;
    }
    bool stopped_by_check = failed >= 0 && result->pass_status[failed] != kPassErased;
    if (!stopped_by_check) result->cycles += model.end_cycle;
    result->cycles += static_cast<uint64_t>(job.width) * job.height / 2 * model.readout_per_pair +
                      model.readout_extra;

    // ROLLBACK
    // Undo the failed pass with the plane flags, then find each sample's
    // lowest known plane from the last kept pass.
    int last = result->passes_kept - 1;
    if (failed >= 0) {
        result->rolled_back = true;
        PassType type = pass_type(failed);
        int plane = pass_plane(first_plane, failed);
        for (int y = 0; y < s.height; y++)
            for (int x = 0; x < s.width; x++) {
                int i = s.index(x, y);
                uint8_t& f = s.flags[i];
                bool undo_sig = false;
                if (type == kSignificance) undo_sig = (f & kNewSig) != 0;
                if (type == kCleanup) undo_sig = (f & kNewSig) && !(f & kVisit);
                if (undo_sig) {
                    f &= static_cast<uint8_t>(~(kSig | kNeg | kNewSig));
                    s.magnitude[i] = 0;
                }
                if (type == kRefinement && (f & kSig) && !(f & kNewSig))
                    s.magnitude[i] &= ~(1u << plane);
            }
    }

    result->coefficients.assign(static_cast<size_t>(job.width) * job.height, 0);
    if (lowest_plane) lowest_plane->assign(result->coefficients.size(), -1);
    for (int y = 0; y < s.height; y++)
        for (int x = 0; x < s.width; x++) {
            int i = s.index(x, y);
            int out = y * job.width + x;
            if (lowest_plane) (*lowest_plane)[out] = s.lowest[i];
            uint8_t f = s.flags[i];
            if (last < 0 || !(f & kSig)) continue;
            if (pass_limit >= 0) {
                int32_t m = static_cast<int32_t>(s.magnitude[i]);
                result->coefficients[out] = (f & kNeg) ? -m : m;
                continue;
            }
            int plane = pass_plane(first_plane, last);
            PassType type = pass_type(last);
            int known = plane;
            if (type == kSignificance && !(f & kNewSig)) known = plane + 1;
            uint32_t m = s.magnitude[i];
            if (known > 0) m += 1u << (known - 1);
            result->coefficients[out] = (f & kNeg) ? -static_cast<int32_t>(m) : static_cast<int32_t>(m);
        }
}

}  // namespace j2k
