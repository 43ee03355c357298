#include <cstdio>
#include <cstdlib>
#include <vector>

#include "codec/dwt.h"

using namespace j2k;

// For one coefficient per subband, drive a 64x64 window of pixels with the
// sign pattern of that coefficient's analysis response (full scale, DC
// offset removed) and print the magnitude it reaches against 2^Mb - 1 with
// one guard bit. Each figure is reached by a real 12-bit image, so it is a
// lower bound on the worst case.
int main() {
    const int n = 64;
    struct Probe {
        const char* name;
        int x, y, gain;
    };
    const Probe probes[] = {{"LL3", 4, 4, 0},   {"HL3", 12, 4, 1},  {"LH3", 4, 12, 1},
                            {"HH3", 12, 12, 2}, {"HL2", 24, 8, 1},  {"LH2", 8, 24, 1},
                            {"HH2", 24, 24, 2}, {"HL1", 48, 16, 1}, {"LH1", 16, 48, 1},
                            {"HH1", 48, 48, 2}};
    std::vector<int32_t> work(n * n), image(n * n);
    int over = 0;
    std::printf("band  magnitude  limit  margin\n");
    for (const Probe& p : probes) {
        std::vector<int> sign(n * n);
        for (int i = 0; i < n * n; i++) {
            std::fill(work.begin(), work.end(), 0);
            work[i] = 1 << 16;
            dwt53_forward(work.data(), n, n, 3);
            int32_t v = work[p.y * n + p.x];
            sign[i] = v > 0 ? 1 : v < 0 ? -1 : 0;
        }
        int32_t best = 0;
        for (int polarity = -1; polarity <= 1; polarity += 2) {
            for (int i = 0; i < n * n; i++)
                image[i] = sign[i] * polarity > 0 ? 2047 : sign[i] * polarity < 0 ? -2048 : 0;
            dwt53_forward(image.data(), n, n, 3);
            best = std::max(best, std::abs(image[p.y * n + p.x]));
        }
        int limit = (1 << (12 + p.gain)) - 1;
        over += best > limit;
        std::printf("%-4s  %9d  %5d  %6d\n", p.name, best, limit, limit - best);
    }
    std::printf("%d of 10 bands can exceed Mb with one guard bit\n", over);
    return 0;
}
