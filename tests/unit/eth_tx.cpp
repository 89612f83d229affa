#include "link.h"

#include <cstdio>

namespace {
tb::EthernetSettings settings;
tb::LinkReceiver *link = nullptr;
}

extern "C" void tb_eth_open(long long destination_mac, long long source_mac, int source_ip, int destination_ip,
                            int source_port, int destination_port)
{
    for (int i = 0; i < 6; i++) {
        settings.destination_mac[i] = uint8_t(destination_mac >> (40 - 8 * i));
        settings.source_mac[i] = uint8_t(source_mac >> (40 - 8 * i));
    }
    settings.source_ip = uint32_t(source_ip);
    settings.destination_ip = uint32_t(destination_ip);
    settings.source_port = uint16_t(source_port);
    settings.payload_port = uint16_t(destination_port);
    delete link;
    link = new tb::LinkReceiver(settings);
}

// one byte per 125 MHz cycle, split into the two nibbles of an rgmii cycle
extern "C" void tb_eth_byte(int enable, int data, double time_ps)
{
    link->edge(true, enable, data & 15, time_ps);
    link->edge(false, enable, (data >> 4) & 15, time_ps + 4000.0);
}

extern "C" int tb_eth_frames() { return int(link->frames.size()); }
extern "C" int tb_eth_datagrams() { return int(link->datagrams); }
extern "C" int tb_eth_frame_length(int i) { return int(link->frames[size_t(i)].payload.size()); }
extern "C" int tb_eth_frame_sequence(int i) { return link->frames[size_t(i)].sequence; }
extern "C" int tb_eth_frame_parts(int i) { return link->frames[size_t(i)].parts; }
extern "C" int tb_eth_frame_status(int i) { return link->frames[size_t(i)].status; }
extern "C" int tb_eth_frame_byte(int i, int k) { return link->frames[size_t(i)].payload[size_t(k)]; }
extern "C" int tb_eth_frame_energy(int i, int finger) { return link->frames[size_t(i)].fingers.energy[size_t(finger)]; }
extern "C" int tb_eth_frame_offset(int i, int finger) { return link->frames[size_t(i)].fingers.offset[size_t(finger)]; }
extern "C" int tb_eth_errors() { return int(link->errors.size()); }
extern "C" void tb_eth_print_errors()
{
    for (const std::string &e : link->errors)
        printf("error: %s\n", e.c_str());
}
