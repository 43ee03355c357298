#pragma once

#include <cstdio>

namespace codec_test {

struct Tally {
    long passed = 0;
    long failed = 0;

    void check(bool ok, const char* what) {
        if (ok) {
            passed++;
        } else {
            failed++;
            if (failed <= 20) std::printf("FAIL %s\n", what);
        }
    }

    int finish() const {
        std::printf("%ld passed, %ld failed\n", passed, failed);
        return failed == 0 && passed > 0 ? 0 : 1;
    }
};

}  // namespace codec_test
