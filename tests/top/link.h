#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

namespace tb {

struct EthernetSettings {
    uint8_t source_mac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01};
    uint8_t destination_mac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02};
    uint32_t source_ip = 0xC0A80A01;
    uint32_t destination_ip = 0xC0A80A02;
    uint16_t source_port = 5000;
    uint16_t payload_port = 5001;
    uint16_t capture_port = 5002;
};

constexpr int FINGERS = 8;

// per-finger energy and signed tap offset of the application header, finger 0 first
struct FingerFields {
    std::array<int, FINGERS> energy{};
    std::array<int, FINGERS> offset{};
    bool operator==(const FingerFields &other) const { return energy == other.energy && offset == other.offset; }
    bool operator!=(const FingerFields &other) const { return !(*this == other); }
    std::string text() const;
};

// application header, as laid out in the UDP payload datagram format
struct AppHeader {
    int version = 0;
    int type = 0;
    int sequence = 0;
    int radio_length = 0;
    int part_index = 0;
    int part_count = 0;
    int status = 0;
    int part_offset = 0;
    FingerFields fingers;
};

constexpr int APP_VERSION = 2;
constexpr int APP_HEADER_BYTES = 40;
constexpr int CAPTURE_HEADER_BYTES = 16;
constexpr int CAPTURE_SYMBOLS = 9216;
constexpr int CAPTURE_PACKETS = 360;
constexpr int CAPTURE_PACKET_BYTES = 512;
constexpr int SYMBOL_SAMPLES = 20;

struct Datagram {
    double start_ps = 0;
    AppHeader header;
    std::vector<uint8_t> data;
};

// one capture readout, packets in index order
struct ReceivedCapture {
    int number = 0;
    int post = 0;
    int recorded = 0;
    int source = 0;
    int packets = 0;
    double start_ps = 0;
    double end_ps = 0;
    std::vector<uint8_t> samples;
    bool complete() const { return packets == CAPTURE_PACKETS; }
};

struct ReceivedFrame {
    double start_ps = 0;
    int sequence = 0;
    int status = 0;
    int parts = 0;
    FingerFields fingers;
    std::vector<uint8_t> payload;
};

// rgmii receive, ethernet, ipv4, udp and application header checks
class LinkReceiver {
public:
    explicit LinkReceiver(const EthernetSettings &settings) : settings_(settings) {}

    // new addresses apply from the next datagram; frames already received are kept
    void configure(const EthernetSettings &settings) { settings_ = settings; }

    void edge(bool rising, int ctl, int data, double time_ps);
    void reset_reassembly() { partial_.clear(); }

    // pcap of every frame at the pins from the destination MAC on, FCS kept
    bool record(const std::string &path);
    // frames and captures as this receiver accepted them, as text
    bool write_accepted(const std::string &path) const;

    std::vector<ReceivedFrame> frames;
    std::vector<ReceivedCapture> captures;
    std::vector<std::string> errors;
    long ethernet_frames = 0;
    long datagrams = 0;
    long capture_datagrams = 0;

private:
    void end_of_frame(double time_ps);
    void parse(const std::vector<uint8_t> &bytes, double start_ps);
    void parse_capture(const uint8_t *ip, const uint8_t *app, size_t data_bytes, double start_ps);
    void error(double time_ps, const std::string &text);

    EthernetSettings settings_;
    bool active_ = false;
    bool low_valid_ = false;
    int low_nibble_ = 0;
    int tx_en_ = 0;
    bool tx_er_ = false;
    double frame_start_ps_ = 0;
    double last_end_ps_ = -1e18;
    long rising_edges_ = 0;
    long last_end_edge_ = -1000;
    std::vector<uint8_t> bytes_;
    AppHeader last_header_;
    bool last_valid_ = false;
    int next_capture_id_ = 0;

    struct Partial {
        double start_ps = 0;
        AppHeader first;
        std::vector<bool> seen;
        std::vector<uint8_t> payload;
        std::vector<bool> filled;
    };
    std::map<int, Partial> partial_;
    FILE *pcap_ = nullptr;
};

struct ExpectedFrame {
    int index = 0;
    bool good = true;
    bool required = true;
    double end_ps = 0;
    std::vector<uint8_t> payload;
};

// a stretch of time in which good frames may be lost without a failure
struct ExcusedWindow {
    double from_ps;
    double to_ps;
    std::string reason;
};

struct ScoreResult {
    int delivered = 0;
    int matched = 0;
    int repeated = 0;
    int corrupted = 0;
    int bad_delivered = 0;
    int out_of_order = 0;
    int lost = 0;
    int excused = 0;
    int late = 0;
    double worst_latency_ps = 0;
    std::vector<std::string> messages;
    bool pass() const
    {
        return repeated == 0 && corrupted == 0 && bad_delivered == 0 && out_of_order == 0 && lost == 0 &&
               late == 0;
    }
};

ScoreResult score_frames(const std::vector<ExpectedFrame> &expected, const std::vector<ReceivedFrame> &received,
                         const std::vector<ExcusedWindow> &excused, double end_ps, double latency_limit_ps);

std::string hex_bytes(const std::vector<uint8_t> &bytes, size_t limit = 16);

} // namespace tb
