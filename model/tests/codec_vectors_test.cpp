#include <cstdio>
#include <fstream>
#include <string>

#include "codec/vectors.h"
#include "codec_check.h"

using namespace j2k;

int main(int argc, char** argv) {
    codec_test::Tally tally;
    std::string dir = argc > 1 ? argv[1] : "build/model";
    std::string path = dir + "/codec_vectors_test.txt";
    std::string cmd = dir + "/codec_t1_vectors --out " + path + " --count 300 --seed 5";
    tally.check(std::system(cmd.c_str()) == 0, "vector tool runs");

    // Read back and decode every case again
    std::vector<T1Case> cases;
    std::string error;
    bool read = read_cases(path, &cases, &error);
    if (!read) std::printf("%s\n", error.c_str());
    tally.check(read && cases.size() == 300, "vector file parses");
    long same = 0, statuses[7] = {0, 0, 0, 0, 0, 0, 0};
    for (const T1Case& c : cases) {
        BlockResult r;
        t1_decode(c.job(), &r);
        bool ok = r.coefficients == c.coefficients && r.pass_status == c.status &&
                  r.passes_kept == c.kept && r.rolled_back == c.rolled_back && r.cycles == c.cycles;
        same += ok;
        for (uint8_t s : c.status) statuses[s]++;
    }
    std::printf("%zu cases read back, %ld reproduce; pass status counts 0:%ld 1:%ld 2:%ld 3:%ld 4:%ld "
                "5:%ld 6:%ld\n",
                cases.size(), same, statuses[0], statuses[1], statuses[2], statuses[3], statuses[4],
                statuses[5], statuses[6]);
    tally.check(same == static_cast<long>(cases.size()), "cases reproduce");
    for (int s = 0; s < 7; s++) tally.check(statuses[s] > 0, "every pass status occurs");

    // Cycle model pinned to a decoder measurement: case 0 of the clean set
    // took 21,683 cycles in t1_decoder with a 12-cycle write response
    // (t1_unit of commit d5779f0, --latency 12 --min-latency 12), and the
    // model counts it without the wait for the last answer.
    std::string pin = dir + "/codec_vectors_pin.txt";
    std::string pin_cmd = dir + "/codec_t1_vectors --out " + pin + " --count 1 --seed 1 --clean > /dev/null";
    std::vector<T1Case> pinned;
    bool pin_ok = std::system(pin_cmd.c_str()) == 0 && read_cases(pin, &pinned, &error) &&
                  pinned.size() == 1;
    std::printf("pinned case: %llu cycles, 21,671 expected\n",
                pin_ok ? static_cast<unsigned long long>(pinned[0].cycles) : 0ull);
    tally.check(pin_ok && pinned[0].cycles == 21671, "cycle model matches the decoder measurement");

    // A damaged file must be refused
    std::string bad = dir + "/codec_vectors_bad.txt";
    {
        std::ifstream in(path);
        std::ofstream out(bad);
        std::string line;
        int n = 0;
        while (std::getline(in, line)) {
            if (++n == 5) line = "zz" + line;
            out << line << "\n";
        }
    }
    std::vector<T1Case> none;
    tally.check(!read_cases(bad, &none, &error), "damaged vector file refused");
    return tally.finish();
}
