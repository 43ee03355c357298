#include "codec/t2.h"

#include "codec/t1.h"

#include <algorithm>

namespace j2k {

// BIT WRITER
void HeaderWriter::put(int bit) {
    free_--;
    byte_ |= static_cast<uint8_t>((bit & 1) << free_);
    if (free_ == 0) {
        out_->push_back(byte_);
        free_ = byte_ == 0xFF ? 7 : 8;
        byte_ = 0;
    }
}

void HeaderWriter::put_bits(uint32_t value, int count) {
    for (int i = count - 1; i >= 0; i--) put((value >> i) & 1);
}

void HeaderWriter::finish() {
    // After 0xFF the stuffed byte is sent even when empty, so the header
    // never ends in 0xFF.
    if (free_ < 8) out_->push_back(byte_);
    byte_ = 0;
    free_ = 8;
}

// BIT READER
int HeaderReader::get() {
    if (left_ == 0) {
        bool stuffed = any_ && byte_ == 0xFF;
        if (position_ >= length_) {
            set(HeaderError::kEnd);
            return 0;
        }
        if (erased_ && erased_[position_]) {
            set(HeaderError::kErased);
            return 0;
        }
        byte_ = data_[position_++];
        any_ = true;
        left_ = stuffed ? 7 : 8;
        if (stuffed && (byte_ & 0x80)) set(HeaderError::kBadValue);
    }
    left_--;
    return (byte_ >> left_) & 1;
}

uint32_t HeaderReader::get_bits(int count) {
    uint32_t v = 0;
    for (int i = 0; i < count; i++) v = (v << 1) | static_cast<uint32_t>(get());
    return v;
}

void HeaderReader::finish() {
    left_ = 0;
    if (any_ && byte_ == 0xFF) {
        if (position_ >= length_)
            set(HeaderError::kEnd);
        else if (erased_ && erased_[position_])
            set(HeaderError::kErased);
        else if (data_[position_] & 0x80)
            set(HeaderError::kBadValue);
        else
            position_++;
    }
}

// TAG TREE
TagTree::TagTree(int width, int height) {
    std::vector<std::pair<int, int>> levels;
    int w = width, h = height;
    levels.push_back({w, h});
    while (w > 1 || h > 1) {
        w = (w + 1) / 2;
        h = (h + 1) / 2;
        levels.push_back({w, h});
    }
    int total = 0;
    std::vector<int> offset;
    for (auto& l : levels) {
        offset.push_back(total);
        total += l.first * l.second;
    }
    nodes_.assign(total, Node{});
    parent_.assign(total, -1);
    leaves_ = static_cast<size_t>(width) * height;
    for (size_t k = 0; k + 1 < levels.size(); k++)
        for (int y = 0; y < levels[k].second; y++)
            for (int x = 0; x < levels[k].first; x++)
                parent_[offset[k] + y * levels[k].first + x] =
                    offset[k + 1] + (y / 2) * levels[k + 1].first + x / 2;
}

void TagTree::set_leaf(int leaf, int value) {
    nodes_[leaf].value = value;
    dirty_ = true;
}

void TagTree::update() {
    // Parents always follow their children in the node order.
    for (size_t i = leaves_; i < nodes_.size(); i++) nodes_[i].value = 1 << 30;
    for (size_t i = 0; i < nodes_.size(); i++)
        if (parent_[i] >= 0)
            nodes_[parent_[i]].value = std::min(nodes_[parent_[i]].value, nodes_[i].value);
    dirty_ = false;
}

void TagTree::path(int leaf, int* nodes, int* count) const {
    int n = 0;
    for (int i = leaf; i >= 0; i = parent_[i]) nodes[n++] = i;
    std::reverse(nodes, nodes + n);
    *count = n;
}

void TagTree::encode(HeaderWriter& out, int leaf, int threshold) {
    if (dirty_) update();
    int nodes[32], count;
    path(leaf, nodes, &count);
    int low = 0;
    for (int k = 0; k < count; k++) {
        Node& node = nodes_[nodes[k]];
        node.low = std::max(node.low, low);
        while (node.low < threshold && !node.known) {
            if (node.low == node.value) {
                out.put(1);
                node.known = true;
            } else {
                out.put(0);
                node.low++;
            }
        }
        low = node.low;
    }
}

bool TagTree::decode(HeaderReader& in, int leaf, int threshold) {
    int nodes[32], count;
    path(leaf, nodes, &count);
    int low = 0;
    for (int k = 0; k < count; k++) {
        Node& node = nodes_[nodes[k]];
        node.low = std::max(node.low, low);
        while (node.low < threshold && !node.known) {
            if (in.failed()) return false;
            if (in.get()) {
                node.value = node.low;
                node.known = true;
            } else {
                node.low++;
            }
        }
        low = node.low;
    }
    const Node& l = nodes_[leaf];
    return l.known && l.value < threshold;
}

// PACKET HEADER
namespace {

int bits_for(uint32_t length) {
    int bits = 1;
    while ((length >> bits) != 0) bits++;
    return bits;
}

void put_pass_count(HeaderWriter& out, int passes) {
    if (passes == 1) {
        out.put(0);
    } else if (passes == 2) {
        out.put_bits(0x2, 2);
    } else if (passes <= 5) {
        out.put_bits(0x3, 2);
        out.put_bits(passes - 3, 2);
    } else if (passes <= 36) {
        out.put_bits(0xF, 4);
        out.put_bits(passes - 6, 5);
    } else {
        out.put_bits(0x1FF, 9);
        out.put_bits(passes - 37, 7);
    }
}

int get_pass_count(HeaderReader& in) {
    if (!in.get()) return 1;
    if (!in.get()) return 2;
    int v = static_cast<int>(in.get_bits(2));
    if (v != 3) return 3 + v;
    v = static_cast<int>(in.get_bits(5));
    if (v != 31) return 6 + v;
    return 37 + static_cast<int>(in.get_bits(7));
}

}  // namespace

void write_packet_header(std::vector<uint8_t>* out, const std::vector<BandHeaders>& bands) {
    HeaderWriter w(out);
    bool any = false;
    for (const BandHeaders& b : bands)
        for (const BlockHeader& h : b.blocks) any |= h.included;
    w.put(any ? 1 : 0);
    if (any) {
        for (const BandHeaders& b : bands) {
            TagTree inclusion(b.blocks_wide, b.blocks_high);
            TagTree zero(b.blocks_wide, b.blocks_high);
            for (size_t i = 0; i < b.blocks.size(); i++) {
                inclusion.set_leaf(static_cast<int>(i), b.blocks[i].included ? 0 : 1);
                zero.set_leaf(static_cast<int>(i), b.blocks[i].zero_planes);
            }
            for (size_t i = 0; i < b.blocks.size(); i++) {
                const BlockHeader& h = b.blocks[i];
                inclusion.encode(w, static_cast<int>(i), 1);
                if (!h.included) continue;
                zero.encode(w, static_cast<int>(i), h.zero_planes + 1);
                put_pass_count(w, h.passes);
                int lblock = 3;
                int need = lblock;
                for (uint32_t length : h.lengths) need = std::max(need, bits_for(length));
                for (int k = lblock; k < need; k++) w.put(1);
                w.put(0);
                for (uint32_t length : h.lengths) w.put_bits(length, need);
            }
        }
    }
    w.finish();
}

namespace {

// Every check fires at the bit that breaks it, so the first problem in
// stream order decides between a bad, an erased and a cut-off header.
HeaderError read_header_fields(HeaderReader& r, std::vector<BandHeaders>* bands) {
    bool any = r.get();
    if (r.failed()) return r.why();
    for (BandHeaders& b : *bands) {
        TagTree inclusion(b.blocks_wide, b.blocks_high);
        TagTree zero(b.blocks_wide, b.blocks_high);
        for (size_t i = 0; i < b.blocks.size(); i++) {
            BlockHeader& h = b.blocks[i];
            h = BlockHeader{};
            if (!any) continue;
            h.included = inclusion.decode(r, static_cast<int>(i), 1);
            if (r.failed()) return r.why();
            if (!h.included) continue;
            bool known = zero.decode(r, static_cast<int>(i), b.mb);
            if (r.failed()) return r.why();
            if (!known) return HeaderError::kBadValue;
            h.zero_planes = zero.value(static_cast<int>(i));
            if (b.mb - h.zero_planes > kMostPlanes) return HeaderError::kBadValue;
            h.passes = get_pass_count(r);
            if (r.failed()) return r.why();
            if (h.passes > 1 + 3 * (b.mb - 1 - h.zero_planes)) return HeaderError::kBadValue;
            int lblock = 3;
            while (r.get()) {
                if (r.failed()) return r.why();
                if (++lblock > 16) return HeaderError::kBadValue;
            }
            if (r.failed()) return r.why();
            for (int k = 0; k < h.passes; k++) h.lengths.push_back(r.get_bits(lblock));
            if (r.failed()) return r.why();
        }
    }
    r.finish();
    return r.failed() ? r.why() : HeaderError::kNone;
}

}  // namespace

HeaderError read_packet_header(const uint8_t* data, const uint8_t* erased, size_t length,
                               size_t* position, std::vector<BandHeaders>* bands, size_t* reached) {
    HeaderReader r(data, erased, length, *position);
    const HeaderError error = read_header_fields(r, bands);
    if (reached) *reached = r.position();
    if (error == HeaderError::kNone) *position = r.position();
    return error;
}

}  // namespace j2k
