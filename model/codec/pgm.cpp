#include "codec/pgm.h"

#include <cctype>
#include <fstream>
#include <iterator>
#include <vector>

namespace j2k {

namespace {

bool next_number(const std::vector<uint8_t>& d, size_t* at, int* value) {
    while (*at < d.size()) {
        if (d[*at] == '#') {
            while (*at < d.size() && d[*at] != '\n') (*at)++;
        } else if (std::isspace(d[*at])) {
            (*at)++;
        } else {
            break;
        }
    }
    if (*at >= d.size() || !std::isdigit(d[*at])) return false;
    long v = 0;
    while (*at < d.size() && std::isdigit(d[*at]) && v < 100000) v = v * 10 + (d[(*at)++] - '0');
    *value = static_cast<int>(v);
    return true;
}

}  // namespace

bool read_pgm(const std::string& path, Image* image, int* maxval, std::string* error) {
    std::ifstream in(path, std::ios::binary);
    if (!in) {
        *error = "cannot open " + path;
        return false;
    }
    std::vector<uint8_t> d((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
    size_t at = 2;
    int w, h, m;
    if (d.size() < 2 || d[0] != 'P' || d[1] != '5' || !next_number(d, &at, &w) ||
        !next_number(d, &at, &h) || !next_number(d, &at, &m) || m <= 0 || m > 65535) {
        *error = path + " is not a binary PGM";
        return false;
    }
    at++;
    int bytes = m > 255 ? 2 : 1;
    if (d.size() < at + static_cast<size_t>(w) * h * bytes) {
        *error = path + " is truncated";
        return false;
    }
    image->width = w;
    image->height = h;
    image->pixels.resize(static_cast<size_t>(w) * h);
    for (size_t i = 0; i < image->pixels.size(); i++)
        image->pixels[i] = bytes == 2 ? static_cast<uint16_t>((d[at + 2 * i] << 8) | d[at + 2 * i + 1])
                                      : d[at + i];
    *maxval = m;
    return true;
}

bool write_pgm(const std::string& path, const Image& image, int maxval) {
    std::ofstream out(path, std::ios::binary);
    if (!out) return false;
    out << "P5\n" << image.width << " " << image.height << "\n" << maxval << "\n";
    std::vector<uint8_t> d;
    d.reserve(image.pixels.size() * 2);
    for (uint16_t v : image.pixels) {
        d.push_back(static_cast<uint8_t>(v >> 8));
        d.push_back(static_cast<uint8_t>(v));
    }
    out.write(reinterpret_cast<const char*>(d.data()), static_cast<std::streamsize>(d.size()));
    return static_cast<bool>(out);
}

}  // namespace j2k
