#pragma once

#include <cstdio>
#include <cstring>
#include <string>

// With --plant every test feeds its checks a spoiled input, and each check
// must then fail. That is how a check is shown to be able to fail.
struct Checks {
    int passed = 0;
    int failed = 0;
    bool plant = false;

    Checks(int argc, char** argv) {
        for (int i = 1; i < argc; ++i)
            if (std::strcmp(argv[i], "--plant") == 0) plant = true;
    }

    void expect(bool condition, const std::string& name) {
        if (condition) {
            ++passed;
        } else {
            ++failed;
            std::printf("FAIL %s\n", name.c_str());
        }
    }

    int finish() const {
        std::printf("%d passed, %d failed\n", passed, failed);
        return failed == 0 && passed > 0 ? 0 : 1;
    }
};
