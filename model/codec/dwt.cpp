#include "codec/dwt.h"

#include <vector>

namespace j2k {

namespace {

// Lifting on an even-length signal starting at an even index. The mirror
// at both ends makes x[-1] = x[1] and x[n] = x[n-2].
void lift_forward(int32_t* x, int n) {
    for (int i = 1; i < n; i += 2) {
        int32_t right = i + 1 < n ? x[i + 1] : x[i - 1];
        x[i] -= (x[i - 1] + right) >> 1;
    }
    for (int i = 0; i < n; i += 2) {
        int32_t left = i > 0 ? x[i - 1] : x[i + 1];
        int32_t right = i + 1 < n ? x[i + 1] : x[i - 1];
        x[i] += (left + right + 2) >> 2;
    }
}

void lift_inverse(int32_t* x, int n) {
    for (int i = 0; i < n; i += 2) {
        int32_t left = i > 0 ? x[i - 1] : x[i + 1];
        int32_t right = i + 1 < n ? x[i + 1] : x[i - 1];
        x[i] -= (left + right + 2) >> 2;
    }
    for (int i = 1; i < n; i += 2) {
        int32_t right = i + 1 < n ? x[i + 1] : x[i - 1];
        x[i] += (x[i - 1] + right) >> 1;
    }
}

// Between interleaved and split order: evens first, then odds.
void split(int32_t* x, int n, int step, std::vector<int32_t>& line) {
    line.resize(n);
    for (int i = 0; i < n; i++) line[i] = x[i * step];
    for (int i = 0; i < n / 2; i++) {
        x[i * step] = line[2 * i];
        x[(n / 2 + i) * step] = line[2 * i + 1];
    }
}

void merge(int32_t* x, int n, int step, std::vector<int32_t>& line) {
    line.resize(n);
    for (int i = 0; i < n / 2; i++) {
        line[2 * i] = x[i * step];
        line[2 * i + 1] = x[(n / 2 + i) * step];
    }
    for (int i = 0; i < n; i++) x[i * step] = line[i];
}

void lift_strided(int32_t* x, int n, int step, bool forward, std::vector<int32_t>& line) {
    line.resize(n);
    for (int i = 0; i < n; i++) line[i] = x[i * step];
    if (forward)
        lift_forward(line.data(), n);
    else
        lift_inverse(line.data(), n);
    for (int i = 0; i < n; i++) x[i * step] = line[i];
}

}  // namespace

// Forward runs columns then rows at each level; the inverse runs rows then
// columns, as the standard orders them.
void dwt53_forward(int32_t* data, int size, int stride, int levels) {
    std::vector<int32_t> line;
    for (int level = 0, n = size; level < levels; level++, n /= 2) {
        for (int x = 0; x < n; x++) {
            lift_strided(data + x, n, stride, true, line);
            split(data + x, n, stride, line);
        }
        for (int y = 0; y < n; y++) {
            lift_strided(data + y * stride, n, 1, true, line);
            split(data + y * stride, n, 1, line);
        }
    }
}

void dwt53_inverse(int32_t* data, int size, int stride, int levels) {
    std::vector<int32_t> line;
    for (int level = levels - 1; level >= 0; level--) {
        int n = size >> level;
        for (int y = 0; y < n; y++) {
            merge(data + y * stride, n, 1, line);
            lift_strided(data + y * stride, n, 1, false, line);
        }
        for (int x = 0; x < n; x++) {
            merge(data + x, n, stride, line);
            lift_strided(data + x, n, stride, false, line);
        }
    }
}

}  // namespace j2k
