#!/usr/bin/env python3
import os
import socket
import struct
import subprocess
import sys
import tempfile
import time
import unittest
import zlib

TOOL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "uwb_receive.py")
PAYLOAD_PORT = 5001
CAPTURE_PORT = 5002


def checksum(header):
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet(udp_payload, port, identification=0, flags=0x4000):
    udp = struct.pack(">HHHH", 5000, port, 8 + len(udp_payload), 0) + udp_payload
    ip = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), identification, flags, 64, 17, 0,
                               bytes([192, 168, 10, 1]), bytes([192, 168, 10, 2])))
    ip[10:12] = struct.pack(">H", checksum(bytes(ip)))
    frame = bytes.fromhex("020000000002" "020000000001" "0800") + bytes(ip) + udp
    frame += bytes(max(0, 60 - len(frame)))
    return frame + struct.pack("<I", zlib.crc32(frame))


def payload_datagram(sequence, data, length=None, index=0, count=1, status=0):
    length = len(data) if length is None else length
    return struct.pack(">BBHHHBBB5x", 1, 1, sequence, length, index * 1456, index, count, status) + data


def frame_datagrams(sequence, data, status=0):
    if len(data) <= 1456:
        return [payload_datagram(sequence, data, status=status)]
    return [payload_datagram(sequence, data[:1456], len(data), 0, 2, status),
            payload_datagram(sequence, data[1456:], len(data), 1, 2, status)]


def capture_datagram(number, index, samples, post=100, recorded=9216, source=1):
    return struct.pack(">BBHHHHHB3x", 1, 2, number, index, 360, post, recorded, source) + samples


def capture_samples(number):
    return bytes((number * 7 + k * 13) & 0xFF for k in range(360 * 512))


def pcap(frames, link=0x24000001, order="<", magic=0xA1B23C4D):
    content = struct.pack(order + "IHHiIII", magic, 2, 4, 0, 0, 65535, link)
    for k, frame in enumerate(frames):
        content += struct.pack(order + "IIII", 0, 1000 * k, len(frame), len(frame)) + frame
    return content


class ReceiveTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.output = os.path.join(self.folder.name, "out")

    def run_tool(self, content, extra=()):
        path = os.path.join(self.folder.name, "input.pcap")
        with open(path, "wb") as handle:
            handle.write(content)
        result = subprocess.run([sys.executable, TOOL, "--pcap", path, "--payload-port", str(PAYLOAD_PORT),
                                 "--capture-port", str(CAPTURE_PORT), "--output", self.output, *extra],
                                capture_output=True, text=True, timeout=60)
        return result

    def frames(self):
        with open(os.path.join(self.output, "frames.txt")) as handle:
            return [line.split() for line in handle]

    def payload_pcap(self, datagrams):
        return pcap([ethernet(d, PAYLOAD_PORT, k) for k, d in enumerate(datagrams)])

    def test_frames_and_capture(self):
        long_frame = bytes(range(256)) * 5 + bytes(220)
        datagrams = frame_datagrams(0, b"\x11") + frame_datagrams(1, long_frame, 1) + frame_datagrams(2, bytes(1456))
        frames = [ethernet(d, PAYLOAD_PORT, k) for k, d in enumerate(datagrams)]
        samples = capture_samples(3)
        frames[2:2] = [ethernet(capture_datagram(0, k, samples[512 * k:512 * k + 512]), CAPTURE_PORT, k)
                       for k in range(360)]
        arp = bytes.fromhex("ffffffffffff020000000001" "0806") + bytes(46)
        frames.insert(1, arp + struct.pack("<I", zlib.crc32(arp)))
        result = self.run_tool(pcap(frames))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.frames(), [["0", "0", "1", "11"], ["1", "1", "2", long_frame.hex()],
                                         ["2", "0", "1", bytes(1456).hex()]])
        with open(os.path.join(self.output, "capture_000.bin"), "rb") as handle:
            self.assertEqual(handle.read(), samples)
        with open(os.path.join(self.output, "captures.txt")) as handle:
            self.assertEqual(handle.read().split(), ["capture_000.bin", "0", "1", "100", "9216"])
        self.assertIn("other frames skipped: 1", result.stdout)

    def test_lone_parts(self):
        first, second = frame_datagrams(4, bytes(1500))
        result = self.run_tool(self.payload_pcap([first, payload_datagram(5, b"ab"), second]))
        self.assertEqual(result.returncode, 3)
        self.assertIn("first part of sequence 4 without its second part", result.stdout)
        self.assertIn("second part of sequence 4 without its first part", result.stdout)
        self.assertEqual(self.frames(), [["5", "0", "1", "6162"]])

    def test_repeat_gap_and_order(self):
        datagrams = [payload_datagram(s, bytes([s])) for s in (7, 8, 8, 11, 10, 12)]
        result = self.run_tool(self.payload_pcap(datagrams))
        self.assertEqual(result.returncode, 3)
        self.assertIn("sequence 8 part 0 repeated", result.stdout)
        self.assertIn("so 9 to 10 missing", result.stdout)
        self.assertIn("sequence 10 out of order", result.stdout)
        self.assertIn("1 sequence numbers missing, 1 repeated, 1 out of order", result.stdout)
        self.assertEqual([f[0] for f in self.frames()], ["7", "8", "11", "10", "12"])

    def test_wrap_and_restart(self):
        datagrams = [payload_datagram(s, b"x") for s in (65534, 65535, 0, 1, 0, 1)]
        result = self.run_tool(self.payload_pcap(datagrams))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("sequence restarts at 0 after 1", result.stdout)
        self.assertEqual(len(self.frames()), 6)

    def test_late_across_wrap(self):
        datagrams = [payload_datagram(s, b"x") for s in (65534, 1, 0, 2, 65535)]
        result = self.run_tool(self.payload_pcap(datagrams))
        self.assertEqual(result.returncode, 3)
        self.assertIn("sequence 1 follows 65534, so 65535 to 0 missing", result.stdout)
        self.assertIn("0 sequence numbers missing, 0 repeated, 2 out of order", result.stdout)
        self.assertNotIn("restarts", result.stdout)

    def test_capture_missing_and_duplicate(self):
        samples = capture_samples(1)
        indices = [k for k in range(360) if k != 17] + [200]
        frames = [ethernet(capture_datagram(5, k, samples[512 * k:512 * k + 512]), CAPTURE_PORT) for k in indices]
        result = self.run_tool(pcap(frames))
        self.assertEqual(result.returncode, 3)
        self.assertIn("capture 5 packet 200 repeated", result.stdout)
        self.assertIn("capture 5 packet 18 follows packet 16", result.stdout)
        self.assertIn("1 packets missing (17), not written", result.stdout)
        self.assertFalse(os.path.exists(os.path.join(self.output, "capture_000.bin")))

    def test_bad_fcs_skipped(self):
        frame = bytearray(ethernet(payload_datagram(0, b"abc"), PAYLOAD_PORT))
        frame[50] ^= 1
        result = self.run_tool(pcap([bytes(frame)]))
        self.assertEqual(result.returncode, 3)
        self.assertIn("Ethernet FCS wrong", result.stdout)

    def test_without_fcs(self):
        frame = ethernet(payload_datagram(0, b"abc"), PAYLOAD_PORT)[:-4]
        result = self.run_tool(pcap([frame], link=1, order=">", magic=0xA1B2C3D4))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.frames(), [["0", "0", "1", "616263"]])

    def assert_malformed(self, content, text):
        result = self.run_tool(content)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("malformed input", result.stderr)
        self.assertIn(text, result.stderr)

    def test_malformed_files(self):
        good = self.payload_pcap([payload_datagram(0, b"abc")])
        self.assert_malformed(good[:-3], "file ends inside a frame")
        self.assert_malformed(good[:30], "file ends inside a record header")
        self.assert_malformed(b"\x00" * 40, "not a pcap file")
        self.assert_malformed(b"\x0a\x0d\x0d\x0a" + bytes(40), "pcapng")
        self.assert_malformed(good[:20] + struct.pack("<I", 101) + good[24:], "link type 101")
        self.assert_malformed(b"\xd4\xc3\xb2\xa1", "shorter than a pcap file header")

    def test_malformed_datagrams(self):
        self.assert_malformed(self.payload_pcap([b"\x01\x01\x00"]), "shorter than the application header")
        bad_version = bytearray(payload_datagram(0, b"abc"))
        bad_version[0] = 2
        self.assert_malformed(self.payload_pcap([bytes(bad_version)]), "version 2")
        self.assert_malformed(self.payload_pcap([capture_datagram(0, 0, bytes(512))]), "type 2 on the payload port")
        self.assert_malformed(self.payload_pcap([payload_datagram(0, bytes(1457))]), "breaks the split rule")
        self.assert_malformed(self.payload_pcap([payload_datagram(0, b"")]), "radio length 0")
        self.assert_malformed(pcap([ethernet(capture_datagram(0, 360, bytes(512)), CAPTURE_PORT)]),
                              "capture header fields out of range")
        self.assert_malformed(pcap([ethernet(capture_datagram(0, 0, bytes(100)), CAPTURE_PORT)]), "expected 528")
        self.assert_malformed(pcap([ethernet(payload_datagram(0, b"a"), PAYLOAD_PORT, flags=0x2000)]),
                              "never fragments")
        frame = bytearray(ethernet(payload_datagram(0, b"a"), PAYLOAD_PORT))
        frame[24] ^= 0xFF
        frame[-4:] = struct.pack("<I", zlib.crc32(bytes(frame[:-4])))
        self.assert_malformed(pcap([bytes(frame)]), "checksum wrong")

    def test_missing_file_and_bad_address(self):
        result = subprocess.run([sys.executable, TOOL, "--pcap", os.path.join(self.folder.name, "none.pcap"),
                                 "--payload-port", "1", "--capture-port", "2", "--output", self.output],
                                capture_output=True, text=True, timeout=60)
        self.assertEqual(result.returncode, 1)
        self.assertIn("No such file", result.stderr)
        result = subprocess.run([sys.executable, TOOL, "--listen", "192.0.2.1", "--payload-port", "5001",
                                 "--capture-port", "5002", "--output", self.output, "--seconds", "1"],
                                capture_output=True, text=True, timeout=60)
        self.assertEqual(result.returncode, 1)
        self.assertIn("cannot bind 192.0.2.1:5001", result.stderr)
        result = subprocess.run([sys.executable, TOOL, "--pcap", "x", "--payload-port", "5001", "--capture-port", "5001",
                                 "--output", self.output], capture_output=True, text=True, timeout=60)
        self.assertEqual(result.returncode, 2)

    def test_socket(self):
        ports = []
        for _ in range(2):
            probe = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            probe.bind(("127.0.0.1", 0))
            ports.append(probe.getsockname()[1])
            probe.close()
        tool = subprocess.Popen([sys.executable, TOOL, "--listen", "127.0.0.1", "--payload-port", str(ports[0]),
                                 "--capture-port", str(ports[1]), "--output", self.output, "--datagrams", "363",
                                 "--seconds", "30"], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
        time.sleep(1.0)
        sender = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        samples = capture_samples(2)
        for datagram in frame_datagrams(0, bytes(range(250)) * 6):
            sender.sendto(datagram, ("127.0.0.1", ports[0]))
        for k in range(360):
            sender.sendto(capture_datagram(9, k, samples[512 * k:512 * k + 512], source=2), ("127.0.0.1", ports[1]))
            if k % 32 == 31:
                time.sleep(0.01)
        sender.sendto(payload_datagram(1, b"end"), ("127.0.0.1", ports[0]))
        sender.close()
        stdout, stderr = tool.communicate(timeout=60)
        self.assertEqual(tool.returncode, 0, stdout + stderr)
        self.assertEqual([f[0] for f in self.frames()], ["0", "1"])
        with open(os.path.join(self.output, "capture_000.bin"), "rb") as handle:
            self.assertEqual(handle.read(), samples)


if __name__ == "__main__":
    unittest.main()
