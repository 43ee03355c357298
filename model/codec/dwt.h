#pragma once

#include <cstdint>

namespace j2k {

// data holds size x size samples with the given stride; size is a multiple
// of 2^levels. After the forward transform each level's LL sits top left,
// with HL to its right, LH below and HH diagonal.
void dwt53_forward(int32_t* data, int size, int stride, int levels);
void dwt53_inverse(int32_t* data, int size, int stride, int levels);

}  // namespace j2k
