#include "link.h"

#include "crc.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>

namespace tb {

std::string hex_bytes(const std::vector<uint8_t> &bytes, size_t limit)
{
    std::string text;
    char digits[4];
    for (size_t i = 0; i < bytes.size() && i < limit; i++) {
        snprintf(digits, sizeof digits, "%02x", bytes[i]);
        text += digits;
    }
    if (bytes.size() > limit)
        text += "..";
    return text;
}

std::string FingerFields::text() const
{
    std::string list;
    for (int i = 0; i < FINGERS; i++)
        list += (i ? "," : "") + std::to_string(energy[size_t(i)]);
    list += " ";
    for (int i = 0; i < FINGERS; i++)
        list += (i ? "," : "") + std::to_string(offset[size_t(i)]);
    return list;
}

static int be16(const uint8_t *p) { return p[0] << 8 | p[1]; }
static uint32_t be32(const uint8_t *p) { return uint32_t(p[0]) << 24 | p[1] << 16 | p[2] << 8 | p[3]; }

void LinkReceiver::error(double time_ps, const std::string &text)
{
    char stamp[48];
    snprintf(stamp, sizeof stamp, "%.3f us: ", time_ps * 1e-6);
    errors.push_back(stamp + text);
}

// TX_CTL carries TX_EN on the rising edge of TXC and TX_EN xor TX_ER on the falling edge
void LinkReceiver::edge(bool rising, int ctl, int data, double time_ps)
{
    if (rising) {
        rising_edges_++;
        tx_en_ = ctl;
        low_nibble_ = data & 15;
        low_valid_ = true;
        if (ctl && !active_) {
            active_ = true;
            frame_start_ps_ = time_ps;
            bytes_.clear();
            tx_er_ = false;
            // counted in TXC cycles, the transmitter's own bit times, so an oscillator within its
            // tolerance is not taken for a short gap
            if (rising_edges_ - last_end_edge_ < 12)
                error(time_ps, "interframe gap below 96 bit times");
        } else if (!ctl && active_) {
            active_ = false;
            last_end_edge_ = rising_edges_;
            end_of_frame(time_ps);
        }
        return;
    }
    if (!low_valid_)
        return;
    low_valid_ = false;
    if (!active_)
        return;
    if ((ctl ^ tx_en_) != 0)
        tx_er_ = true;
    bytes_.push_back(uint8_t((data & 15) << 4 | low_nibble_));
}

void LinkReceiver::end_of_frame(double time_ps)
{
    last_end_ps_ = time_ps;
    ethernet_frames++;
    if (pcap_) {
        static const uint8_t preamble[8] = {0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5};
        const size_t skip = bytes_.size() >= 8 && std::equal(preamble, preamble + 8, bytes_.begin()) ? 8 : 0;
        const long long ns = llround(frame_start_ps_ * 1e-3);
        const uint32_t size = uint32_t(bytes_.size() - skip);
        const uint32_t record[4] = {uint32_t(ns / 1000000000), uint32_t(ns % 1000000000), size, size};
        fwrite(record, sizeof record, 1, pcap_);
        fwrite(bytes_.data() + skip, 1, size, pcap_);
        fflush(pcap_);
    }
    if (tx_er_) {
        error(time_ps, "TX_ER asserted in frame");
        return;
    }

    size_t preamble = 0;
    while (preamble < bytes_.size() && bytes_[preamble] == 0x55)
        preamble++;
    if (preamble != 7 || preamble >= bytes_.size() || bytes_[preamble] != 0xD5) {
        error(time_ps, "preamble or SFD wrong: " + hex_bytes(bytes_, 10));
        return;
    }
    std::vector<uint8_t> frame(bytes_.begin() + 8, bytes_.end());
    if (frame.size() < 64) {
        error(time_ps, "frame shorter than 64 bytes: " + std::to_string(frame.size()));
        return;
    }
    uint32_t fcs = ethernet_fcs(frame.data(), frame.size() - 4);
    uint32_t sent = 0;
    for (int i = 0; i < 4; i++)
        sent |= uint32_t(frame[frame.size() - 4 + i]) << (8 * i);
    if (fcs != sent) {
        char text[64];
        snprintf(text, sizeof text, "FCS %08x, expected %08x", sent, fcs);
        error(time_ps, text);
        return;
    }
    frame.resize(frame.size() - 4);
    parse(frame, frame_start_ps_);
}

// nanosecond pcap in host byte order; the link type field says that every frame ends in a 4-byte FCS
bool LinkReceiver::record(const std::string &path)
{
    pcap_ = fopen(path.c_str(), "wb");
    if (!pcap_)
        return false;
    const uint32_t magic = 0xA1B23C4D;
    const uint16_t version[2] = {2, 4};
    const uint32_t rest[4] = {0, 0, 65535, 0x24000001};
    fwrite(&magic, sizeof magic, 1, pcap_);
    fwrite(version, sizeof version, 1, pcap_);
    fwrite(rest, sizeof rest, 1, pcap_);
    return fflush(pcap_) == 0;
}

bool LinkReceiver::write_accepted(const std::string &path) const
{
    FILE *file = fopen(path.c_str(), "w");
    if (!file)
        return false;
    fprintf(file, "ports %d %d\n", settings_.payload_port, settings_.capture_port);
    for (const ReceivedFrame &frame : frames)
        fprintf(file, "frame %d %d %d %s %s\n", frame.sequence, frame.status, frame.parts, frame.fingers.text().c_str(),
                hex_bytes(frame.payload, frame.payload.size()).c_str());
    for (const ReceivedCapture &capture : captures)
        fprintf(file, "capture %d %d %d %d %d %s\n", capture.number, capture.source, capture.post, capture.recorded,
                capture.packets, hex_bytes(capture.samples, capture.samples.size()).c_str());
    return fclose(file) == 0;
}

void LinkReceiver::parse(const std::vector<uint8_t> &frame, double start_ps)
{
    const uint8_t *p = frame.data();
    if (memcmp(p, settings_.destination_mac, 6) != 0 || memcmp(p + 6, settings_.source_mac, 6) != 0) {
        error(start_ps, "MAC address wrong: " + hex_bytes(frame, 12));
        return;
    }
    if (be16(p + 12) != 0x0800) {
        error(start_ps, "ethertype not IPv4");
        return;
    }

    const uint8_t *ip = p + 14;
    size_t ip_room = frame.size() - 14;
    int total = be16(ip + 2);
    if (ip[0] != 0x45 || total < 28 + CAPTURE_HEADER_BYTES || size_t(total) > ip_room || total > 1500) {
        error(start_ps, "IPv4 version, header length or total length wrong: " + hex_bytes(frame, 30));
        return;
    }
    if (ip_room > size_t(total) && frame.size() > 60) {
        error(start_ps, "padding on a frame above the minimum size");
        return;
    }
    if (ipv4_checksum(ip, 20) != 0) {
        error(start_ps, "IPv4 header checksum wrong");
        return;
    }
    // frames are split at the UDP level, so every datagram is whole: DF set, MF clear, offset 0
    if (be16(ip + 6) != 0x4000) {
        char text[64];
        snprintf(text, sizeof text, "IPv4 flags and fragment offset %04x, expected 4000", be16(ip + 6));
        error(start_ps, text);
        return;
    }
    if (ip[9] != 17 || ip[8] == 0) {
        error(start_ps, "IPv4 protocol or TTL wrong");
        return;
    }
    if (be32(ip + 12) != settings_.source_ip || be32(ip + 16) != settings_.destination_ip) {
        error(start_ps, "IP address wrong");
        return;
    }

    const uint8_t *udp = ip + 20;
    int udp_length = be16(udp + 4);
    if (udp_length != total - 20 || be16(udp + 6) != 0) {
        error(start_ps, "UDP length or checksum field wrong");
        return;
    }
    const bool to_capture = be16(udp + 2) == settings_.capture_port;
    if (be16(udp) != settings_.source_port || (be16(udp + 2) != settings_.payload_port && !to_capture)) {
        error(start_ps, "UDP port wrong: " + std::to_string(be16(udp)) + " to " + std::to_string(be16(udp + 2)));
        return;
    }

    const uint8_t *app = udp + 8;
    if (to_capture) {
        parse_capture(ip, app, size_t(udp_length - 8 - CAPTURE_HEADER_BYTES), start_ps);
        return;
    }
    if (udp_length < 8 + APP_HEADER_BYTES) {
        error(start_ps, "payload datagram shorter than the application header: " + hex_bytes(frame, 60));
        return;
    }
    Datagram datagram;
    datagram.start_ps = start_ps;
    datagram.header.version = app[0];
    datagram.header.type = app[1];
    datagram.header.sequence = be16(app + 2);
    datagram.header.radio_length = be16(app + 4);
    datagram.header.part_offset = be16(app + 6);
    datagram.header.part_index = app[8];
    datagram.header.part_count = app[9];
    datagram.header.status = app[10];
    for (int i = 0; i < FINGERS; i++) {
        datagram.header.fingers.energy[size_t(i)] = be16(app + 16 + 3 * i);
        datagram.header.fingers.offset[size_t(i)] = int8_t(app[18 + 3 * i]);
    }
    datagram.data.assign(app + APP_HEADER_BYTES, udp + udp_length);
    datagrams++;

    const AppHeader &h = datagram.header;
    if (h.version != APP_VERSION || h.type != 1) {
        error(start_ps, "application header version or type wrong: " + hex_bytes(frame, 60));
        return;
    }
    if (app[11] || app[12] || app[13] || app[14] || app[15]) {
        error(start_ps, "application header reserved bytes set: " +
                            hex_bytes(std::vector<uint8_t>(app, app + APP_HEADER_BYTES), APP_HEADER_BYTES));
        return;
    }
    if (h.radio_length < 1 || h.radio_length > 1500 || h.part_count < 1 || h.part_count > 2 ||
        h.part_index >= h.part_count || h.part_offset + int(datagram.data.size()) > h.radio_length) {
        error(start_ps, "application header fields inconsistent: " +
                            hex_bytes(std::vector<uint8_t>(app, app + APP_HEADER_BYTES), APP_HEADER_BYTES));
        return;
    }

    // split rule: parts of at most PART_MAX bytes at fixed offsets, the second right after the first
    const int part_max = 1500 - 20 - 8 - APP_HEADER_BYTES;
    const int count = h.radio_length > part_max ? 2 : 1;
    const int size = h.part_index == 0 ? std::min(h.radio_length, part_max) : h.radio_length - part_max;
    if (h.part_count != count || h.part_offset != h.part_index * part_max || int(datagram.data.size()) != size) {
        error(start_ps, "split rule broken: sequence " + std::to_string(h.sequence) + " length " +
                            std::to_string(h.radio_length) + " part " + std::to_string(h.part_index) + " of " +
                            std::to_string(h.part_count) + " at offset " + std::to_string(h.part_offset) + " with " +
                            std::to_string(datagram.data.size()) + " bytes");
    }
    if (h.part_index == 1 &&
        (!last_valid_ || last_header_.sequence != h.sequence || last_header_.part_index != 0))
        error(start_ps, "second part of sequence " + std::to_string(h.sequence) + " does not follow its first part");
    if (last_valid_ && last_header_.part_count == 2 && last_header_.part_index == 0 &&
        (h.sequence != last_header_.sequence || h.part_index != 1))
        error(start_ps, "first part of sequence " + std::to_string(last_header_.sequence) +
                            " is not followed by its second part");
    last_header_ = h;
    last_valid_ = true;

    // reassembly by sequence number
    auto found = partial_.find(h.sequence);
    if (found == partial_.end()) {
        Partial fresh;
        fresh.start_ps = start_ps;
        fresh.first = h;
        fresh.seen.assign(size_t(h.part_count), false);
        fresh.payload.assign(size_t(h.radio_length), 0);
        fresh.filled.assign(size_t(h.radio_length), false);
        found = partial_.emplace(h.sequence, fresh).first;
    }
    Partial &part = found->second;
    if (part.first.radio_length != h.radio_length || part.first.part_count != h.part_count ||
        part.first.status != h.status || part.first.fingers != h.fingers) {
        error(start_ps, "parts of sequence " + std::to_string(h.sequence) + " disagree");
        partial_.erase(found);
        return;
    }
    if (part.seen[size_t(h.part_index)]) {
        error(start_ps, "part sent twice for sequence " + std::to_string(h.sequence));
        return;
    }
    part.seen[size_t(h.part_index)] = true;
    for (size_t i = 0; i < datagram.data.size(); i++) {
        size_t at = size_t(h.part_offset) + i;
        if (part.filled[at])
            error(start_ps, "parts overlap for sequence " + std::to_string(h.sequence));
        part.filled[at] = true;
        part.payload[at] = datagram.data[i];
    }
    if (std::all_of(part.seen.begin(), part.seen.end(), [](bool b) { return b; })) {
        if (!std::all_of(part.filled.begin(), part.filled.end(), [](bool b) { return b; }))
            error(start_ps, "parts leave a hole for sequence " + std::to_string(h.sequence));
        ReceivedFrame done;
        done.start_ps = part.start_ps;
        done.sequence = h.sequence;
        done.status = h.status;
        done.parts = h.part_count;
        done.fingers = h.fingers;
        done.payload = part.payload;
        frames.push_back(done);
        partial_.erase(found);
    }
}

// capture datagrams
void LinkReceiver::parse_capture(const uint8_t *ip, const uint8_t *app, size_t data_bytes, double start_ps)
{
    capture_datagrams++;
    const int total = be16(ip + 2);
    const int identification = be16(ip + 4);
    if (total != 20 + 8 + CAPTURE_HEADER_BYTES + CAPTURE_PACKET_BYTES || data_bytes != size_t(CAPTURE_PACKET_BYTES)) {
        error(start_ps, "capture datagram IP total length " + std::to_string(total) + ", expected 556");
        return;
    }
    if (identification != next_capture_id_)
        error(start_ps, "capture datagram identification " + std::to_string(identification) + ", expected " +
                            std::to_string(next_capture_id_));
    next_capture_id_ = (identification + 1) & 0xFFFF;

    const int number = be16(app + 2);
    const int index = be16(app + 4);
    const int count = be16(app + 6);
    const int post = be16(app + 8);
    const int recorded = be16(app + 10);
    const int source = app[12];
    if (app[0] != 1 || app[1] != 2 || count != CAPTURE_PACKETS || index >= CAPTURE_PACKETS ||
        recorded > CAPTURE_SYMBOLS || (source != 1 && source != 2) || app[13] != 0 || app[14] != 0 || app[15] != 0) {
        error(start_ps, "capture header wrong: " +
                            hex_bytes(std::vector<uint8_t>(app, app + CAPTURE_HEADER_BYTES), CAPTURE_HEADER_BYTES));
        return;
    }

    ReceivedCapture *open = nullptr;
    if (!captures.empty() && !captures.back().complete())
        open = &captures.back();
    if (index == 0) {
        if (open)
            error(start_ps, "capture " + std::to_string(open->number) + " abandoned after " +
                                std::to_string(open->packets) + " packets");
        if (!captures.empty() && number != ((captures.back().number + 1) & 0xFFFF))
            error(start_ps, "capture number " + std::to_string(number) + " follows " +
                                std::to_string(captures.back().number));
        ReceivedCapture fresh;
        fresh.number = number;
        fresh.post = post;
        fresh.recorded = recorded;
        fresh.source = source;
        fresh.start_ps = start_ps;
        fresh.samples.reserve(size_t(CAPTURE_PACKETS * CAPTURE_PACKET_BYTES));
        captures.push_back(fresh);
        open = &captures.back();
    } else if (!open || open->number != number || open->packets != index) {
        error(start_ps, "capture " + std::to_string(number) + " packet " + std::to_string(index) +
                            " out of order, expected " +
                            (open ? std::to_string(open->packets) + " of capture " + std::to_string(open->number)
                                  : std::string("packet 0")));
        return;
    } else if (open->post != post || open->recorded != recorded || open->source != source) {
        error(start_ps, "capture " + std::to_string(number) + " packet " + std::to_string(index) +
                            " header differs from packet 0");
    }
    open->samples.insert(open->samples.end(), app + CAPTURE_HEADER_BYTES, app + CAPTURE_HEADER_BYTES + CAPTURE_PACKET_BYTES);
    open->packets++;
    open->end_ps = last_end_ps_;
}

static bool excused_at(const std::vector<ExcusedWindow> &windows, double time_ps)
{
    for (const ExcusedWindow &w : windows)
        if (time_ps >= w.from_ps && time_ps <= w.to_ps)
            return true;
    return false;
}

ScoreResult score_frames(const std::vector<ExpectedFrame> &expected, const std::vector<ReceivedFrame> &received,
                         const std::vector<ExcusedWindow> &excused, double end_ps, double latency_limit_ps)
{
    ScoreResult result;
    std::vector<int> deliveries(expected.size(), 0);
    int last = -1;
    char text[256];

    for (const ReceivedFrame &frame : received) {
        result.delivered++;
        int match = -1;
        for (size_t i = 0; i < expected.size(); i++)
            if (expected[i].payload == frame.payload) {
                match = int(i);
                if (deliveries[i] == 0)
                    break;
            }
        if (match < 0) {
            result.corrupted++;
            snprintf(text, sizeof text, "corrupted: sequence %d length %zu at %.3f us, payload %s", frame.sequence,
                     frame.payload.size(), frame.start_ps * 1e-6, hex_bytes(frame.payload).c_str());
            result.messages.push_back(text);
            continue;
        }
        const ExpectedFrame &want = expected[size_t(match)];
        if (!want.good) {
            result.bad_delivered++;
            snprintf(text, sizeof text, "bad frame %d delivered at %.3f us", want.index, frame.start_ps * 1e-6);
            result.messages.push_back(text);
        }
        if (deliveries[size_t(match)]++ > 0) {
            result.repeated++;
            snprintf(text, sizeof text, "repeated: frame %d again at %.3f us", want.index, frame.start_ps * 1e-6);
            result.messages.push_back(text);
            continue;
        }
        if (match < last) {
            result.out_of_order++;
            snprintf(text, sizeof text, "out of order: frame %d after frame %d", want.index, expected[last].index);
            result.messages.push_back(text);
        }
        last = std::max(last, match);
        result.matched++;
        double latency = frame.start_ps - want.end_ps;
        result.worst_latency_ps = std::max(result.worst_latency_ps, latency);
        if (latency > latency_limit_ps) {
            result.late++;
            snprintf(text, sizeof text, "late: frame %d started %.3f us after its last pulse", want.index,
                     latency * 1e-6);
            result.messages.push_back(text);
        }
    }

    for (size_t i = 0; i < expected.size(); i++) {
        const ExpectedFrame &want = expected[i];
        if (!want.good || !want.required || deliveries[i] > 0)
            continue;
        if (want.end_ps + latency_limit_ps > end_ps || excused_at(excused, want.end_ps)) {
            result.excused++;
            continue;
        }
        result.lost++;
        snprintf(text, sizeof text, "good and lost: frame %d ending at %.3f us", want.index, want.end_ps * 1e-6);
        result.messages.push_back(text);
    }
    return result;
}

} // namespace tb
