#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "codec/dwt.h"
#include "codec_scene.h"

using namespace j2k;

// For one coefficient per subband, drive a 64x64 window of pixels with the
// sign pattern of that coefficient's analysis response (full scale, DC
// offset removed) and print the magnitude it reaches against 2^Mb - 1 with
// one and with two guard bits. Each figure is reached by a real 12-bit image,
// so it is a lower bound on the worst case. The bound column is 2048 times the
// L1 norm of the response, the upper bound of the transform without its
// rounding, which moves a coefficient by a few units at most.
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
    int over_one = 0, over_two = 0, over_store = 0;
    std::printf("band  magnitude  bound  limit G=1  limit G=2  margin G=2\n");
    for (const Probe& p : probes) {
        std::vector<int> sign(n * n);
        double norm = 0.0;
        for (int i = 0; i < n * n; i++) {
            std::fill(work.begin(), work.end(), 0);
            work[i] = 1 << 20;
            dwt53_forward(work.data(), n, n, 3);
            int32_t v = work[p.y * n + p.x];
            sign[i] = v > 0 ? 1 : v < 0 ? -1 : 0;
            norm += std::fabs(v / static_cast<double>(1 << 20));
        }
        int bound = static_cast<int>(std::ceil(norm * 2048.0));
        int32_t best = 0;
        for (int polarity = -1; polarity <= 1; polarity += 2) {
            for (int i = 0; i < n * n; i++)
                image[i] = sign[i] * polarity > 0 ? 2047 : sign[i] * polarity < 0 ? -2048 : 0;
            dwt53_forward(image.data(), n, n, 3);
            best = std::max(best, std::abs(image[p.y * n + p.x]));
        }
        int limit_one = (1 << (12 + p.gain)) - 1;
        int limit_two = (1 << (13 + p.gain)) - 1;
        over_one += best > limit_one;
        over_two += best > limit_two;
        over_store += bound >= 1 << 14;
        std::printf("%-4s  %9d  %5d  %9d  %9d  %10d\n", p.name, best, bound, limit_one, limit_two,
                    limit_two - bound);
    }
    std::printf("%d of 10 bands can exceed Mb with one guard bit, %d with two\n", over_one, over_two);
    std::printf("%d of 10 bands can need a 15th bit-plane\n", over_store);

    // Marker bead on a black tile, at each of its eight diagonal shifts
    int shifts_over_one = 0, shifts_over_two = 0;
    std::printf("\nbead shift  LL3 peak  HL3/LH3 peak  HH3 peak\n");
    for (int shift = 0; shift < 8; shift++) {
        std::vector<uint16_t> pixels = codec_test::bead_tile(shift);
        std::vector<int32_t> tile(256 * 256);
        for (int i = 0; i < 256 * 256; i++) tile[i] = pixels[i] - 2048;
        dwt53_forward(tile.data(), 256, 256, 3);
        int32_t peak[3] = {0, 0, 0};
        for (int y = 0; y < 64; y++)
            for (int x = 0; x < 64; x++) {
                int band = (x >= 32) + (y >= 32);
                peak[band] = std::max(peak[band], std::abs(tile[y * 256 + x]));
            }
        bool over = peak[0] > 4095 || peak[1] > 8191 || peak[2] > 16383;
        shifts_over_one += over;
        shifts_over_two += peak[0] > 8191 || peak[1] > 16383 || peak[2] > 32767;
        std::printf("%10d  %8d  %12d  %8d%s\n", shift, peak[0], peak[1], peak[2],
                    over ? "  past Mb with one guard bit" : "");
    }
    std::printf("bead tile past Mb at %d of 8 shifts with one guard bit, %d with two\n",
                shifts_over_one, shifts_over_two);
    return over_two == 0 && over_store == 0 && shifts_over_two == 0 ? 0 : 1;
}
