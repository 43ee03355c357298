#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace transport {

constexpr int header_bytes = 24;
constexpr int payload_bytes = 1448;
constexpr uint16_t magic = 0x4A32;
constexpr uint16_t udp_port = 0x4A32;
constexpr uint16_t head_udp_port = 0x4A33;

enum Flags : uint8_t { flag_first = 1, flag_last = 2, flag_end_of_frame = 4 };

uint32_t crc32(const uint8_t* data, size_t size);

struct Header {
    uint16_t magic = transport::magic;
    uint8_t version = 1;
    uint8_t flags = 0;
    uint32_t sequence = 0;
    uint8_t stream = 0;
    uint8_t tile = 0;
    uint16_t frame = 0;
    uint32_t offset = 0;
    uint16_t marker = 0xFFFF;
    uint16_t length = 0;
    uint32_t crc = 0;
};

void write_header(const Header& header, uint8_t* out);
Header read_header(const uint8_t* in);

struct Datagram {
    Header header;
    std::vector<uint8_t> payload;
    bool end_of_frame() const { return header.flags & flag_end_of_frame; }
};

// ADDRESSES
struct Endpoint {
    uint8_t mac[6];
    uint32_t ip;
    uint16_t port;
};

struct LinkAddresses {
    Endpoint head;
    Endpoint receiver;
};

LinkAddresses link_addresses(int link);  // 0 for port A, 1 for port B

// Preamble, SFD, Ethernet, IPv4, UDP, transport header, payload and FCS
std::vector<uint8_t> ethernet_frame(const Datagram& datagram, const LinkAddresses& addresses,
                                    uint16_t ip_identification);
void refresh_fcs(std::vector<uint8_t>& frame);

// CODESTREAM MARKERS
// Offsets of every SOT and SOP marker of a clean codestream, with the Isot of
// each SOT. Entropy-coded data never holds FF90 or FF91, so a scan is exact.
struct Markers {
    std::vector<uint32_t> sot;
    std::vector<uint8_t> sot_tile;
    std::vector<uint32_t> sop;
    std::vector<uint32_t> all;  // SOT and SOP in offset order
};

Markers find_markers(const std::vector<uint8_t>& codestream);

// HEAD
// Cuts a frame into datagrams. Header fields come from the clean stream, and
// the payload and its CRC from the bytes as sent, which may be corrupted at
// the source.
class Head {
public:
    Head(uint8_t stream, uint32_t first_sequence) : stream_(stream), sequence_(first_sequence) {}

    std::vector<Datagram> packetize(const std::vector<uint8_t>& clean, const std::vector<uint8_t>& sent,
                                    uint16_t frame);
    Datagram end_of_frame(uint16_t frame) const;

    void restart(uint8_t stream, uint32_t first_sequence) {
        stream_ = stream;
        sequence_ = first_sequence;
    }
    uint32_t next_sequence() const { return sequence_; }
    uint8_t stream() const { return stream_; }

private:
    uint8_t stream_;
    uint32_t sequence_;
};

}  // namespace transport
