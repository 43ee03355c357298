#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace j2k {

enum class HeaderError { kNone, kBadValue, kErased, kEnd };

class HeaderWriter {
public:
    explicit HeaderWriter(std::vector<uint8_t>* out) : out_(out) {}
    void put(int bit);
    void put_bits(uint32_t value, int count);
    void finish();

private:
    std::vector<uint8_t>* out_;
    uint8_t byte_ = 0;
    int free_ = 8;
};

// Reads header bits from a window of the stream. Any byte outside the
// window, erased, or a stuffing bit of 1 sets failed().
class HeaderReader {
public:
    HeaderReader(const uint8_t* data, const uint8_t* erased, size_t length, size_t position)
        : data_(data), erased_(erased), length_(length), position_(position) {}
    int get();
    uint32_t get_bits(int count);
    void finish();                 // skip to the byte boundary, and past a stuffed byte
    size_t position() const { return position_; }
    bool failed() const { return failed_; }
    HeaderError why() const { return why_; }

private:
    const uint8_t* data_;
    const uint8_t* erased_;
    size_t length_;
    size_t position_;
    uint8_t byte_ = 0;
    int left_ = 0;
    bool any_ = false;
    bool failed_ = false;
    HeaderError why_ = HeaderError::kNone;
    void set(HeaderError why) {
        if (!failed_) why_ = why;
        failed_ = true;
    }
};

class TagTree {
public:
    TagTree(int width, int height);
    void set_leaf(int leaf, int value);     // encoder, before the first encode
    void encode(HeaderWriter& out, int leaf, int threshold);
    // Decodes up to the threshold, returns true when the leaf is known to be
    // below it.
    bool decode(HeaderReader& in, int leaf, int threshold);
    int value(int leaf) const { return nodes_[leaf].value; }

private:
    struct Node {
        int value = 0;
        int low = 0;
        bool known = false;
    };
    void path(int leaf, int* nodes, int* count) const;
    void update();
    std::vector<Node> nodes_;
    size_t leaves_ = 0;
    bool dirty_ = false;
    std::vector<int> parent_;
};

// One code-block in a packet header. Lengths are per pass (every pass ends
// its own segment).
struct BlockHeader {
    bool included = false;
    int zero_planes = 0;
    int passes = 0;
    std::vector<uint32_t> lengths;
};

// A subband's code-blocks in raster order, width x height blocks.
struct BandHeaders {
    int blocks_wide = 1;
    int blocks_high = 1;
    int mb = 12;
    std::vector<BlockHeader> blocks;
};

void write_packet_header(std::vector<uint8_t>* out, const std::vector<BandHeaders>& bands);


// Reads the header bits starting at position; on success position is the
// first byte after the header (where EPH must start). reached, if given, is
// the byte the reader stopped at, success or not.
HeaderError read_packet_header(const uint8_t* data, const uint8_t* erased, size_t length,
                               size_t* position, std::vector<BandHeaders>* bands, size_t* reached = nullptr);

}  // namespace j2k
