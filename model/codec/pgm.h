#pragma once

#include <string>

#include "j2k_codec.h"

namespace j2k {

bool read_pgm(const std::string& path, Image* image, int* maxval, std::string* error);
bool write_pgm(const std::string& path, const Image& image, int maxval);

}  // namespace j2k
