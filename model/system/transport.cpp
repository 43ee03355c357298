#include "transport.h"

#include <algorithm>
#include <array>

namespace transport {

namespace {

const std::array<uint32_t, 256>& crc_table() {
    static const std::array<uint32_t, 256> table = [] {
        std::array<uint32_t, 256> entries{};
        for (uint32_t i = 0; i < 256; ++i) {
            uint32_t value = i;
            for (int bit = 0; bit < 8; ++bit) value = (value >> 1) ^ (value & 1 ? 0xEDB88320u : 0u);
            entries[i] = value;
        }
        return entries;
    }();
    return table;
}

void put16(uint8_t* out, uint32_t value) {
    out[0] = uint8_t(value >> 8);
    out[1] = uint8_t(value);
}

void put32(uint8_t* out, uint32_t value) {
    put16(out, value >> 16);
    put16(out + 2, value);
}

uint32_t get16(const uint8_t* in) { return (uint32_t(in[0]) << 8) | in[1]; }
uint32_t get32(const uint8_t* in) { return (get16(in) << 16) | get16(in + 2); }

constexpr int preamble_bytes = 8;
constexpr int mac_header_bytes = 14;
constexpr int ip_header_bytes = 20;
constexpr int udp_header_bytes = 8;

}  // namespace

uint32_t crc32(const uint8_t* data, size_t size) {
    const auto& table = crc_table();
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < size; ++i) crc = (crc >> 8) ^ table[(crc ^ data[i]) & 0xFF];
    return crc ^ 0xFFFFFFFFu;
}

void write_header(const Header& header, uint8_t* out) {
    put16(out, header.magic);
    out[2] = header.version;
    out[3] = header.flags;
    put32(out + 4, header.sequence);
    out[8] = header.stream;
    out[9] = header.tile;
    put16(out + 10, header.frame);
    put32(out + 12, header.offset);
    put16(out + 16, header.marker);
    put16(out + 18, header.length);
    put32(out + 20, header.crc);
}

Header read_header(const uint8_t* in) {
    Header header;
    header.magic = uint16_t(get16(in));
    header.version = in[2];
    header.flags = in[3];
    header.sequence = get32(in + 4);
    header.stream = in[8];
    header.tile = in[9];
    header.frame = uint16_t(get16(in + 10));
    header.offset = get32(in + 12);
    header.marker = uint16_t(get16(in + 16));
    header.length = uint16_t(get16(in + 18));
    header.crc = get32(in + 20);
    return header;
}

LinkAddresses link_addresses(int link) {
    const uint8_t side = link == 0 ? 0x0A : 0x0B;
    LinkAddresses addresses{};
    const uint8_t head_mac[6] = {0x02, 0x4A, 0x32, 0x00, 0x00, uint8_t(link == 0 ? 0x01 : 0x02)};
    const uint8_t receiver_mac[6] = {0x02, 0x4A, 0x32, 0x00, 0x00, side};
    std::copy(head_mac, head_mac + 6, addresses.head.mac);
    std::copy(receiver_mac, receiver_mac + 6, addresses.receiver.mac);
    const uint32_t subnet = (169u << 24) | (254u << 16) | (uint32_t(link == 0 ? 74 : 75) << 8);
    addresses.head.ip = subnet | 1;
    addresses.receiver.ip = subnet | 10;
    addresses.head.port = head_udp_port;
    addresses.receiver.port = udp_port;
    return addresses;
}

std::vector<uint8_t> ethernet_frame(const Datagram& datagram, const LinkAddresses& addresses,
                                    uint16_t ip_identification) {
    const size_t udp_length = udp_header_bytes + header_bytes + datagram.payload.size();
    const size_t ip_length = ip_header_bytes + udp_length;
    std::vector<uint8_t> frame(preamble_bytes + mac_header_bytes + ip_length + 4);
    uint8_t* out = frame.data();

    // Preamble and SFD
    std::fill(out, out + 7, 0x55);
    out[7] = 0xD5;
    out += preamble_bytes;

    // MAC header
    std::copy(addresses.receiver.mac, addresses.receiver.mac + 6, out);
    std::copy(addresses.head.mac, addresses.head.mac + 6, out + 6);
    put16(out + 12, 0x0800);
    out += mac_header_bytes;

    // IPv4 header, DF set, checksum over the header
    out[0] = 0x45;
    out[1] = 0;
    put16(out + 2, uint32_t(ip_length));
    put16(out + 4, ip_identification);
    put16(out + 6, 0x4000);
    out[8] = 64;
    out[9] = 17;
    put16(out + 10, 0);
    put32(out + 12, addresses.head.ip);
    put32(out + 16, addresses.receiver.ip);
    uint32_t sum = 0;
    for (int i = 0; i < ip_header_bytes; i += 2) sum += get16(out + i);
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    put16(out + 10, ~sum & 0xFFFF);
    out += ip_header_bytes;

    // UDP header, checksum sent as zero
    put16(out, addresses.head.port);
    put16(out + 2, addresses.receiver.port);
    put16(out + 4, uint32_t(udp_length));
    put16(out + 6, 0);
    out += udp_header_bytes;

    write_header(datagram.header, out);
    std::copy(datagram.payload.begin(), datagram.payload.end(), out + header_bytes);
    refresh_fcs(frame);
    return frame;
}

void refresh_fcs(std::vector<uint8_t>& frame) {
    const size_t covered = frame.size() - preamble_bytes - 4;
    const uint32_t fcs = crc32(frame.data() + preamble_bytes, covered);
    uint8_t* out = frame.data() + frame.size() - 4;
    for (int i = 0; i < 4; ++i) out[i] = uint8_t(fcs >> (8 * i));
}

Markers find_markers(const std::vector<uint8_t>& codestream) {
    Markers markers;
    for (size_t i = 0; i + 3 < codestream.size(); ++i) {
        if (codestream[i] != 0xFF) continue;
        const uint8_t code = codestream[i + 1];
        const uint32_t length = get16(&codestream[i + 2]);
        if (code == 0x90 && length == 10 && i + 5 < codestream.size()) {
            markers.sot.push_back(uint32_t(i));
            markers.sot_tile.push_back(uint8_t(get16(&codestream[i + 4])));
            markers.all.push_back(uint32_t(i));
        } else if (code == 0x91 && length == 4) {
            markers.sop.push_back(uint32_t(i));
            markers.all.push_back(uint32_t(i));
        }
    }
    return markers;
}

std::vector<Datagram> Head::packetize(const std::vector<uint8_t>& clean, const std::vector<uint8_t>& sent,
                                      uint16_t frame) {
    const Markers markers = find_markers(clean);
    std::vector<Datagram> datagrams;
    for (size_t offset = 0; offset < sent.size(); offset += payload_bytes) {
        const size_t length = std::min<size_t>(payload_bytes, sent.size() - offset);
        Datagram datagram;
        Header& header = datagram.header;
        header.sequence = sequence_++;
        header.stream = stream_;
        header.frame = frame;
        header.offset = uint32_t(offset);
        header.length = uint16_t(length);
        if (offset == 0) header.flags |= flag_first;
        if (offset + length == sent.size()) header.flags |= flag_last;

        // Tile of byte 0 and first marker in the payload
        const auto sot = std::upper_bound(markers.sot.begin(), markers.sot.end(), uint32_t(offset));
        header.tile = sot == markers.sot.begin() ? 0 : markers.sot_tile[size_t(sot - markers.sot.begin()) - 1];
        const auto marker = std::lower_bound(markers.all.begin(), markers.all.end(), uint32_t(offset));
        if (marker != markers.all.end() && *marker < offset + length) header.marker = uint16_t(*marker - offset);

        datagram.payload.assign(sent.begin() + long(offset), sent.begin() + long(offset + length));
        header.crc = crc32(datagram.payload.data(), datagram.payload.size());
        datagrams.push_back(std::move(datagram));
    }
    return datagrams;
}

Datagram Head::end_of_frame(uint16_t frame) const {
    Datagram message;
    message.header.flags = flag_end_of_frame;
    message.header.sequence = sequence_;
    message.header.stream = stream_;
    message.header.frame = frame;
    return message;
}

}  // namespace transport
