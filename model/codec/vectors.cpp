#include "codec/vectors.h"

#include <fstream>
#include <sstream>

namespace j2k {

BlockJob T1Case::job() const {
    BlockJob j;
    j.band = band;
    j.width = j.height = size;
    j.mb = mb;
    j.zero_planes = zero_planes;
    parity_flags.assign(bytes.size(), 0);
    for (uint32_t i : parity)
        if (i < parity_flags.size()) parity_flags[i] = 1;
    size_t offset = 0;
    for (size_t p = 0; p < lengths.size(); p++) {
        PassSegment segment;
        segment.data = bytes.data() + offset;
        if (!parity.empty()) segment.parity = parity_flags.data() + offset;
        segment.length = lengths[p];
        segment.erased = erased[p] != 0;
        j.passes.push_back(segment);
        offset += lengths[p];
    }
    return j;
}

T1Case make_case(int id, const BlockJob& job) {
    T1Case c;
    c.id = id;
    c.band = job.band;
    c.size = job.width;
    c.mb = job.mb;
    c.zero_planes = job.zero_planes;
    for (const PassSegment& segment : job.passes) {
        c.lengths.push_back(segment.length);
        c.erased.push_back(segment.erased ? 1 : 0);
        for (uint32_t i = 0; segment.parity && i < segment.length; i++)
            if (segment.parity[i]) c.parity.push_back(static_cast<uint32_t>(c.bytes.size() + i));
        c.bytes.insert(c.bytes.end(), segment.data, segment.data + segment.length);
    }
    BlockResult r;
    t1_decode(c.job(), &r);
    c.status = r.pass_status;
    c.kept = r.passes_kept;
    c.rolled_back = r.rolled_back;
    c.cycles = r.cycles;
    c.coefficients = r.coefficients;
    return c;
}

void write_case(std::FILE* out, const T1Case& c) {
    std::fprintf(out, "case %d\n", c.id);
    std::fprintf(out, "block %d %d %d %d %zu\n", static_cast<int>(c.band), c.size, c.mb,
                 c.zero_planes, c.lengths.size());
    std::fprintf(out, "lengths");
    for (uint32_t l : c.lengths) std::fprintf(out, " %u", l);
    std::fprintf(out, "\nerased");
    for (uint8_t e : c.erased) std::fprintf(out, " %u", e);
    std::fprintf(out, "\nbytes %zu\n", c.bytes.size());
    for (size_t i = 0; i < c.bytes.size(); i++)
        std::fprintf(out, "%02x%s", c.bytes[i], (i % 32 == 31 || i + 1 == c.bytes.size()) ? "\n" : "");
    std::fprintf(out, "parity %zu", c.parity.size());
    for (uint32_t i : c.parity) std::fprintf(out, " %u", i);
    std::fprintf(out, "\nstatus");
    for (uint8_t s : c.status) std::fprintf(out, " %u", s);
    std::fprintf(out, "\nresult %d %d %llu\n", c.kept, c.rolled_back ? 1 : 0,
                 static_cast<unsigned long long>(c.cycles));
    std::fprintf(out, "coefficients\n");
    for (size_t i = 0; i < c.coefficients.size(); i++)
        std::fprintf(out, "%d%s", c.coefficients[i], (i % c.size == static_cast<size_t>(c.size) - 1) ? "\n" : " ");
    std::fprintf(out, "end\n");
}

namespace {

bool expect_word(std::istream& in, const char* word) {
    std::string w;
    return static_cast<bool>(in >> w) && w == word;
}

}  // namespace

bool read_cases(const std::string& path, std::vector<T1Case>* cases, std::string* error) {
    std::ifstream in(path);
    if (!in) {
        *error = "cannot open " + path;
        return false;
    }
    std::string word;
    while (in >> word) {
        if (word != "case") {
            *error = "expected 'case', found '" + word + "'";
            return false;
        }
        T1Case c;
        int band;
        size_t passes, count;
        bool ok = static_cast<bool>(in >> c.id) && expect_word(in, "block") &&
                  static_cast<bool>(in >> band >> c.size >> c.mb >> c.zero_planes >> passes) &&
                  band >= 0 && band < 4 && (c.size == 32 || c.size == 64) && passes <= 64;
        c.band = static_cast<Band>(band);
        ok = ok && expect_word(in, "lengths");
        uint64_t total = 0;
        for (size_t p = 0; ok && p < passes; p++) {
            uint32_t l;
            ok = static_cast<bool>(in >> l);
            c.lengths.push_back(l);
            total += l;
        }
        ok = ok && expect_word(in, "erased");
        for (size_t p = 0; ok && p < passes; p++) {
            unsigned e;
            ok = static_cast<bool>(in >> e) && e <= 1;
            c.erased.push_back(static_cast<uint8_t>(e));
        }
        ok = ok && expect_word(in, "bytes") && static_cast<bool>(in >> count) && count == total;
        std::string hex;
        while (ok && hex.size() < 2 * count) {
            std::string part;
            ok = static_cast<bool>(in >> part);
            hex += part;
        }
        ok = ok && hex.size() == 2 * count;
        for (size_t i = 0; ok && i < count; i++) {
            unsigned v;
            ok = std::sscanf(hex.c_str() + 2 * i, "%2x", &v) == 1;
            c.bytes.push_back(static_cast<uint8_t>(v));
        }
        size_t parity_count = 0;
        ok = ok && expect_word(in, "parity") && static_cast<bool>(in >> parity_count) &&
             parity_count <= count;
        for (size_t k = 0; ok && k < parity_count; k++) {
            uint32_t i;
            ok = static_cast<bool>(in >> i) && i < count;
            c.parity.push_back(i);
        }
        ok = ok && expect_word(in, "status");
        for (size_t p = 0; ok && p < passes; p++) {
            unsigned s;
            ok = static_cast<bool>(in >> s) && s <= 6;
            c.status.push_back(static_cast<uint8_t>(s));
        }
        int rolled = 0;
        unsigned long long cycles = 0;
        ok = ok && expect_word(in, "result") && static_cast<bool>(in >> c.kept >> rolled >> cycles);
        c.rolled_back = rolled != 0;
        c.cycles = cycles;
        ok = ok && expect_word(in, "coefficients");
        for (int i = 0; ok && i < c.size * c.size; i++) {
            int32_t v;
            ok = static_cast<bool>(in >> v);
            c.coefficients.push_back(v);
        }
        ok = ok && expect_word(in, "end");
        if (!ok) {
            *error = "malformed case after id " + std::to_string(c.id);
            return false;
        }
        cases->push_back(std::move(c));
    }
    if (cases->empty()) {
        *error = path + " holds no case";
        return false;
    }
    return true;
}

}  // namespace j2k
