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


PART_BYTES = {1: 1456, 2: 1432}


def fingers_of(sequence):
    energies = [(sequence * 1009 + i * 8311) & 0xFFFF for i in range(8)]
    offsets = [(sequence * 5 - i * 37 + 128) % 256 - 128 for i in range(8)]
    return energies, offsets


def finger_text(sequence):
    energies, offsets = fingers_of(sequence)
    return [",".join(map(str, energies)), ",".join(map(str, offsets))]


def payload_datagram(sequence, data, length=None, index=0, count=1, status=0, version=2, fingers=None):
    length = len(data) if length is None else length
    header = struct.pack(">BBHHHBBB5x", version, 1, sequence, length, index * PART_BYTES[version], index, count, status)
    if version == 2:
        energies, offsets = fingers or fingers_of(sequence)
        header += b"".join(struct.pack(">Hb", energy, offset) for energy, offset in zip(energies, offsets))
    return header + data


def frame_datagrams(sequence, data, status=0, version=2):
    part = PART_BYTES[version]
    if len(data) <= part:
        return [payload_datagram(sequence, data, status=status, version=version)]
    return [payload_datagram(sequence, data[:part], len(data), 0, 2, status, version),
            payload_datagram(sequence, data[part:], len(data), 1, 2, status, version)]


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
        datagrams = frame_datagrams(0, b"\x11") + frame_datagrams(1, long_frame, 1) + frame_datagrams(2, bytes(1432))
        frames = [ethernet(d, PAYLOAD_PORT, k) for k, d in enumerate(datagrams)]
        samples = capture_samples(3)
        frames[2:2] = [ethernet(capture_datagram(0, k, samples[512 * k:512 * k + 512]), CAPTURE_PORT, k)
                       for k in range(360)]
        arp = bytes.fromhex("ffffffffffff020000000001" "0806") + bytes(46)
        frames.insert(1, arp + struct.pack("<I", zlib.crc32(arp)))
        result = self.run_tool(pcap(frames))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.frames(), [["0", "0", "1", *finger_text(0), "11"],
                                         ["1", "1", "2", *finger_text(1), long_frame.hex()],
                                         ["2", "0", "1", *finger_text(2), bytes(1432).hex()]])
        self.assertIn("datagrams of header version 2,", result.stdout)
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
        self.assertEqual(self.frames(), [["5", "0", "1", *finger_text(5), "6162"]])

    def test_finger_fields(self):
        energies = [0, 1, 255, 256, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF]
        offsets = [0, 1, -1, 127, -128, 54, -54, 2]
        datagram = payload_datagram(3, b"xyz", fingers=(energies, offsets))
        self.assertEqual(datagram[16:19], bytes([0x00, 0x00, 0x00]))
        self.assertEqual(datagram[37:40], bytes([0xFF, 0xFF, 0x02]))
        result = self.run_tool(self.payload_pcap([datagram]))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.frames(), [["3", "0", "1", ",".join(map(str, energies)), ",".join(map(str, offsets)),
                                          b"xyz".hex()]])

    def test_version_1(self):
        long_frame = bytes(range(250)) * 6
        datagrams = frame_datagrams(0, long_frame, version=1) + frame_datagrams(1, b"ab", version=1)
        result = self.run_tool(self.payload_pcap(datagrams))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.frames(), [["0", "0", "2", "-", "-", long_frame.hex()], ["1", "0", "1", "-", "-", "6162"]])
        self.assertIn("datagrams of header version 1,", result.stdout)

    def test_parts_disagree_on_fingers(self):
        first, second = frame_datagrams(4, bytes(1500))
        second = bytearray(second)
        second[18] ^= 1
        result = self.run_tool(self.payload_pcap([first, bytes(second)]))
        self.assertEqual(result.returncode, 3)
        self.assertIn("parts of sequence 4 disagree", result.stdout)
        self.assertEqual(self.frames(), [])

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
        self.assertEqual(self.frames(), [["0", "0", "1", *finger_text(0), "616263"]])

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
        bad_version[0] = 3
        self.assert_malformed(self.payload_pcap([bytes(bad_version)]), "version 3, this tool reads versions 1 and 2")
        self.assert_malformed(self.payload_pcap([payload_datagram(0, b"")[:30]]), "shorter than the application header")
        self.assert_malformed(self.payload_pcap([payload_datagram(0, bytes(1433))]), "breaks the split rule")
        bad_capture = bytearray(capture_datagram(0, 0, bytes(512)))
        bad_capture[0] = 2
        self.assert_malformed(pcap([ethernet(bytes(bad_capture), CAPTURE_PORT)]), "capture header version 2")
        self.assert_malformed(self.payload_pcap([capture_datagram(0, 0, bytes(512))]), "type 2 on the payload port")
        self.assert_malformed(self.payload_pcap([payload_datagram(0, bytes(1457), version=1)]), "breaks the split rule")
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
