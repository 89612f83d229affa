#!/usr/bin/env python3
import argparse
import os
import selectors
import socket
import struct
import sys
import time
import zlib

PAYLOAD_TYPE = 1
CAPTURE_TYPE = 2
CAPTURE_VERSION = 1
CAPTURE_HEADER_BYTES = 16
FINGERS = 8
# payload header bytes and largest part of each version; version 1 has no finger fields
PAYLOAD_VERSIONS = {1: (16, 1456), 2: (40, 1432)}
MAX_LENGTH = 1500
CAPTURE_PACKETS = 360
PACKET_BYTES = 512
CAPTURE_SYMBOLS = 9216

MALFORMED = 1
FAULTS = 3


class Malformed(Exception):
    pass


def ranges(numbers):
    numbers = sorted(numbers)
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else f"{a} to {b}" for a, b in spans)


class Capture:
    def __init__(self, number, post, recorded, source):
        self.number = number
        self.post = post
        self.recorded = recorded
        self.source = source
        self.packets = {}

    def complete(self):
        return len(self.packets) == CAPTURE_PACKETS

    def samples(self):
        return b"".join(self.packets[index] for index in range(CAPTURE_PACKETS))


class Receiver:
    def __init__(self, directory):
        self.directory = directory
        os.makedirs(directory, exist_ok=True)
        self.frames_file = open(os.path.join(directory, "frames.txt"), "w")
        self.captures_file = open(os.path.join(directory, "captures.txt"), "w")
        self.faults = []
        self.notes = []
        self.frames = 0
        self.two_part_frames = 0
        self.captures = []
        self.captures_written = 0
        self.datagrams = 0
        self.versions = set()
        self.capture_datagrams = 0
        self.other_frames = 0
        self.bad_fcs = 0

        # payload sequence, unwrapped, with a new block of 65,536 after every restart
        self.last = None
        self.highest = -1
        self.pending = None
        self.delivered = set()
        self.missing = set()
        self.lone_parts = 0
        self.repeats = 0
        self.out_of_order = 0

        self.open_captures = {}
        self.duplicate_packets = 0
        self.last_capture_index = None

    def fault(self, where, text):
        self.faults.append(f"{where}: {text}")

    # payload datagrams
    def payload(self, data, where):
        if len(data) < 2:
            raise Malformed(f"{where}: payload datagram of {len(data)} bytes, shorter than the application header")
        version = data[0]
        if version not in PAYLOAD_VERSIONS:
            raise Malformed(f"{where}: application header version {version}, this tool reads versions 1 and 2")
        header_bytes, part_bytes = PAYLOAD_VERSIONS[version]
        if len(data) < header_bytes:
            raise Malformed(f"{where}: payload datagram of {len(data)} bytes, shorter than the application header")
        _, kind, sequence, length, offset, index, count, status = struct.unpack_from(">BBHHHBBB", data)
        if kind != PAYLOAD_TYPE:
            raise Malformed(f"{where}: type {kind} on the payload port, expected {PAYLOAD_TYPE}")
        body = data[header_bytes:]
        expected_count = 2 if length > part_bytes else 1
        expected_size = min(length, part_bytes) if index == 0 else length - part_bytes
        if not 1 <= length <= MAX_LENGTH:
            raise Malformed(f"{where}: radio length {length} outside 1 to {MAX_LENGTH}")
        if count != expected_count or index >= count or offset != index * part_bytes or len(body) != expected_size:
            raise Malformed(f"{where}: sequence {sequence} part {index} of {count} at offset {offset} with "
                            f"{len(body)} bytes breaks the split rule for a {length}-byte frame")
        if status & 0xFC or any(data[11:16]):
            raise Malformed(f"{where}: reserved status or header bits set: {data[:header_bytes].hex()}")
        fingers = None
        if version >= 2:
            fields = struct.unpack_from(">" + "Hb" * FINGERS, data, 16)
            fingers = (fields[0::2], fields[1::2])
        self.datagrams += 1
        self.versions.add(version)

        header = (length, count, status, fingers)
        pending = self.pending
        if pending and not (pending[0] == sequence and index == 1):
            self.lone_parts += 1
            self.fault(pending[3], f"first part of sequence {pending[0]} without its second part")
            self.pending = pending = None

        # second part right after its first
        if pending:
            self.pending = None
            if pending[1] != header:
                self.fault(where, f"parts of sequence {sequence} disagree on length, count, status or finger fields")
                return
            self.deliver(pending[4], sequence, status, fingers, 2, pending[2] + body)
            return

        # the receiver never repeats a datagram, so a return to 0 is a core reset
        if self.last is None:
            number = sequence
        elif sequence == 0 and self.last & 0xFFFF not in (0, 0xFFFF) and self.nearest(sequence) not in self.missing:
            self.notes.append(f"{where}: sequence restarts at 0 after {self.last & 0xFFFF}, a core reset")
            number = (self.highest // 0x10000 + 1) * 0x10000
            self.last = number - 1
        else:
            number = self.nearest(sequence)
        if number in self.delivered:
            self.repeats += 1
            self.fault(where, f"sequence {sequence} part {index} repeated")
            return
        if number in self.missing:
            self.missing.discard(number)
            self.out_of_order += 1
            self.fault(where, f"sequence {sequence} out of order, after {self.last & 0xFFFF}")
        elif self.last is not None and number <= self.last:
            self.out_of_order += 1
            self.fault(where, f"sequence {sequence} out of order, after {self.last & 0xFFFF}")
        elif self.last is not None and number > self.last + 1:
            lost = range(self.last + 1, number)
            self.missing.update(lost)
            span = f"{lost[0] & 0xFFFF}" if len(lost) == 1 else f"{lost[0] & 0xFFFF} to {lost[-1] & 0xFFFF}"
            self.fault(where, f"sequence {sequence} follows {self.last & 0xFFFF}, so {span} missing")
        if self.last is None or number > self.last:
            self.last = number
            self.highest = max(self.highest, number)

        if index == 1:
            self.lone_parts += 1
            self.fault(where, f"second part of sequence {sequence} without its first part")
        elif count == 2:
            self.pending = (sequence, header, body, where, number)
        else:
            self.deliver(number, sequence, status, fingers, 1, body)

    def nearest(self, sequence):
        return self.last + ((sequence - self.last + 0x8000) & 0xFFFF) - 0x8000

    def deliver(self, number, sequence, status, fingers, parts, payload):
        self.delivered.add(number)
        if len(self.delivered) > 0x20000:
            self.delivered = {n for n in self.delivered if n > self.highest - 0x10000}
        self.frames += 1
        self.two_part_frames += parts == 2
        if fingers is None:
            energies = offsets = "-"
        else:
            energies = ",".join(str(value) for value in fingers[0])
            offsets = ",".join(str(value) for value in fingers[1])
        self.frames_file.write(f"{sequence} {status} {parts} {energies} {offsets} {payload.hex()}\n")

    # capture datagrams
    def capture(self, data, where):
        if len(data) != CAPTURE_HEADER_BYTES + PACKET_BYTES:
            raise Malformed(f"{where}: capture datagram of {len(data)} bytes, expected "
                            f"{CAPTURE_HEADER_BYTES + PACKET_BYTES}")
        version, kind, number, index, count, post, recorded, source = struct.unpack_from(">BBHHHHHB", data)
        if version != CAPTURE_VERSION:
            raise Malformed(f"{where}: capture header version {version}, this tool reads version {CAPTURE_VERSION}")
        if kind != CAPTURE_TYPE:
            raise Malformed(f"{where}: type {kind} on the capture port, expected {CAPTURE_TYPE}")
        if count != CAPTURE_PACKETS or index >= CAPTURE_PACKETS or recorded > CAPTURE_SYMBOLS or source not in (1, 2) \
                or any(data[13:CAPTURE_HEADER_BYTES]):
            raise Malformed(f"{where}: capture header fields out of range: {data[:CAPTURE_HEADER_BYTES].hex()}")
        self.capture_datagrams += 1
        samples = data[CAPTURE_HEADER_BYTES:]

        capture = self.open_captures.get(number)
        if capture and index in capture.packets:
            if capture.packets[index] == samples and (capture.post, capture.recorded, capture.source) == (post, recorded, source):
                self.duplicate_packets += 1
                self.fault(where, f"capture {number} packet {index} repeated")
                return
            if index != 0:
                self.duplicate_packets += 1
                self.fault(where, f"capture {number} packet {index} repeated with other contents, the first kept")
                return
            self.close(capture)
            capture = None
        if capture is None:
            capture = Capture(number, post, recorded, source)
            self.open_captures[number] = capture
        elif (capture.post, capture.recorded, capture.source) != (post, recorded, source):
            self.fault(where, f"capture {number} packet {index} header differs from the packets before it")
        expected = 0 if self.last_capture_index is None else self.last_capture_index + 1
        if index != expected and index != 0:
            self.fault(where, f"capture {number} packet {index} follows packet {self.last_capture_index}")
        self.last_capture_index = index
        capture.packets[index] = samples
        if capture.complete():
            self.close(capture)

    def close(self, capture):
        del self.open_captures[capture.number]
        self.captures.append((capture.number, capture.source, capture.post, capture.recorded, capture.complete()))
        if capture.complete():
            name = f"capture_{self.captures_written:03d}.bin"
            with open(os.path.join(self.directory, name), "wb") as samples:
                samples.write(capture.samples())
            self.captures_file.write(f"{name} {capture.number} {capture.source} {capture.post} {capture.recorded}\n")
            self.captures_written += 1
        else:
            lost = sorted(set(range(CAPTURE_PACKETS)) - set(capture.packets))
            self.fault(f"capture {capture.number}", f"{len(lost)} packets missing ({ranges(lost)}), not written")

    def finish(self):
        if self.pending:
            self.lone_parts += 1
            self.fault(self.pending[3], f"first part of sequence {self.pending[0]} without its second part")
            self.pending = None
        for capture in list(self.open_captures.values()):
            self.close(capture)
        self.frames_file.close()
        self.captures_file.close()


# ethernet, ipv4 and udp of one frame from a pcap
def udp_from_frame(frame, fcs_bytes, ports, receiver, where):
    if fcs_bytes:
        if len(frame) < 14 + fcs_bytes:
            raise Malformed(f"{where}: frame of {len(frame)} bytes")
        sent = int.from_bytes(frame[-4:], "little")
        frame = frame[:-fcs_bytes]
        if zlib.crc32(frame) != sent:
            receiver.bad_fcs += 1
            receiver.fault(where, "Ethernet FCS wrong, frame skipped")
            return None
    if len(frame) < 42 or frame[12:14] != b"\x08\x00" or frame[14] >> 4 != 4 or frame[23] != 17:
        receiver.other_frames += 1
        return None
    header_bytes = (frame[14] & 15) * 4
    udp = 14 + header_bytes
    if header_bytes < 20 or len(frame) < udp + 8:
        raise Malformed(f"{where}: IPv4 header length {header_bytes}")
    port = struct.unpack_from(">H", frame, udp + 2)[0]
    if port not in ports:
        receiver.other_frames += 1
        return None

    ip = frame[14:udp]
    total, flags = struct.unpack_from(">H2xH", ip, 2)
    if header_bytes != 20:
        raise Malformed(f"{where}: IPv4 options present, the receiver sends none")
    if total < 28 or 14 + total > len(frame) or (len(frame) > 60 and 14 + total != len(frame)):
        raise Malformed(f"{where}: IPv4 total length {total} does not fit a {len(frame)}-byte frame")
    if sum(struct.unpack(">10H", ip)) % 0xFFFF != 0:
        raise Malformed(f"{where}: IPv4 header checksum wrong")
    if flags != 0x4000:
        raise Malformed(f"{where}: IPv4 flags and fragment offset {flags:04x}, the receiver never fragments")
    length = struct.unpack_from(">H", frame, udp + 4)[0]
    if length != total - 20:
        raise Malformed(f"{where}: UDP length {length} with IPv4 total length {total}")
    return port, frame[udp + 8:udp + length]


def read_pcap(path, ports, receiver):
    with open(path, "rb") as handle:
        content = handle.read()
    if len(content) < 24:
        raise Malformed(f"{path}: {len(content)} bytes, shorter than a pcap file header")
    magic = content[:4]
    if magic == b"\x0a\x0d\x0d\x0a":
        raise Malformed(f"{path}: pcapng file; save it as pcap (for example editcap -F pcap)")
    # microsecond and nanosecond time stamps, either byte order
    orders = {b"\xd4\xc3\xb2\xa1": "<", b"\xa1\xb2\xc3\xd4": ">", b"\x4d\x3c\xb2\xa1": "<", b"\xa1\xb2\x3c\x4d": ">"}
    if magic not in orders:
        raise Malformed(f"{path}: not a pcap file (magic {magic.hex()})")
    order = orders[magic]
    major, _, _, _, _, link = struct.unpack_from(order + "HHiIII", content, 4)
    if major != 2:
        raise Malformed(f"{path}: pcap version {major}, expected 2")
    if link & 0xFFFF != 1:
        raise Malformed(f"{path}: link type {link & 0xFFFF}, only Ethernet (1) is read")
    # the upper bits can state an FCS length in 16-bit units
    fcs_bytes = 2 * (link >> 28) if link & 0x04000000 else 0
    if fcs_bytes not in (0, 4):
        raise Malformed(f"{path}: FCS of {fcs_bytes} bytes")

    position = 24
    record = 0
    while position < len(content):
        record += 1
        where = f"record {record}"
        if position + 16 > len(content):
            raise Malformed(f"{path}: {where}: file ends inside a record header")
        _, _, captured, original = struct.unpack_from(order + "IIII", content, position)
        position += 16
        if position + captured > len(content):
            raise Malformed(f"{path}: {where}: file ends inside a frame of {captured} bytes")
        if captured != original:
            raise Malformed(f"{path}: {where}: frame cut from {original} to {captured} bytes by the capture length")
        frame = content[position:position + captured]
        position += captured
        try:
            found = udp_from_frame(frame, fcs_bytes, ports, receiver, where)
            if found:
                dispatch(receiver, ports, found[0], found[1], where)
        except Malformed as error:
            raise Malformed(f"{path}: {error}")
    return record


def dispatch(receiver, ports, port, data, where):
    if port == ports[0]:
        receiver.payload(data, where)
    else:
        receiver.capture(data, where)


def listen(address, ports, receiver, seconds, idle, limit):
    selector = selectors.DefaultSelector()
    granted = []
    for port in ports:
        sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        # a capture readout arrives at line rate, so a small socket buffer drops packets
        sock.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, 8 << 20)
        granted.append(sock.getsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF))
        try:
            sock.bind((address, port))
        except OSError as error:
            raise OSError(f"cannot bind {address}:{port}: {error.strerror}")
        selector.register(sock, selectors.EVENT_READ, port)
    receiver.notes.append(f"socket receive buffers {granted[0]} and {granted[1]} bytes")

    start = last = time.monotonic()
    count = 0
    try:
        while limit is None or count < limit:
            now = time.monotonic()
            waits = [1.0]
            if seconds is not None:
                waits.append(start + seconds - now)
            if idle is not None:
                waits.append(last + idle - now)
            wait = min(waits)
            if wait <= 0:
                break
            for key, _ in selector.select(wait):
                data, sender = key.fileobj.recvfrom(65536)
                count += 1
                last = time.monotonic()
                dispatch(receiver, ports, key.data, data, f"datagram {count} from {sender[0]}:{sender[1]}")
    except KeyboardInterrupt:
        receiver.notes.append("stopped by interrupt")
    finally:
        for key in list(selector.get_map().values()):
            key.fileobj.close()
    return count


def main():
    parser = argparse.ArgumentParser(
        description="Receive the payload and capture datagrams of the UWB receiver, from a UDP socket or a pcap file, "
                    "check them and write the frames and captures to a folder.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--pcap", help="read a pcap file of Ethernet frames")
    source.add_argument("--listen", metavar="ADDRESS", help="bind UDP sockets to this local address")
    parser.add_argument("--payload-port", type=int, required=True, help="UDP port of payload datagrams (ETH_PORTS bits 31:16)")
    parser.add_argument("--capture-port", type=int, required=True, help="UDP port of capture datagrams (ETH_CAPTURE)")
    parser.add_argument("--output", required=True, help="folder for frames.txt, captures.txt and capture_NNN.bin")
    parser.add_argument("--seconds", type=float, help="socket: stop after this time")
    parser.add_argument("--idle", type=float, help="socket: stop after this long without a datagram")
    parser.add_argument("--datagrams", type=int, help="socket: stop after this many datagrams")
    args = parser.parse_args()

    ports = (args.payload_port, args.capture_port)
    if ports[0] == ports[1] or not all(0 <= port <= 0xFFFF for port in ports):
        parser.error("the payload and capture ports must be two different ports from 0 to 65535")
    if args.listen and 0 in ports:
        parser.error("a socket cannot listen on port 0")

    try:
        receiver = Receiver(args.output)
        if args.pcap:
            records = read_pcap(args.pcap, ports, receiver)
            source_text = f"{records} pcap records from {args.pcap}"
        else:
            count = listen(args.listen, ports, receiver, args.seconds, args.idle, args.datagrams)
            source_text = f"{count} datagrams on {args.listen} ports {ports[0]} and {ports[1]}"
        receiver.finish()
    except Malformed as error:
        print(f"uwb_receive: malformed input: {error}", file=sys.stderr)
        return MALFORMED
    except OSError as error:
        print(f"uwb_receive: {error}", file=sys.stderr)
        return MALFORMED

    print(f"read {source_text}")
    versions = " and ".join(str(version) for version in sorted(receiver.versions)) or "none"
    print(f"payload: {receiver.datagrams} datagrams of header version {versions}, {receiver.frames} frames "
          f"({receiver.two_part_frames} in two parts), {len(receiver.missing)} sequence numbers missing, "
          f"{receiver.repeats} repeated, {receiver.out_of_order} out of order, {receiver.lone_parts} lone parts")
    print(f"capture: {receiver.capture_datagrams} datagrams, {receiver.captures_written} complete captures written, "
          f"{len(receiver.captures) - receiver.captures_written} incomplete, {receiver.duplicate_packets} "
          f"repeated packets")
    print(f"other frames skipped: {receiver.other_frames}, frames with a wrong FCS: {receiver.bad_fcs}")
    for number, source, post, recorded, complete in receiver.captures:
        if complete:
            print(f"capture {number}: source {source}, post-trigger count {post}, {recorded} symbols recorded")
    for note in receiver.notes:
        print(f"note: {note}")
    for fault in receiver.faults:
        print(f"fault: {fault}")
    print(f"wrote {receiver.frames} frames and {receiver.captures_written} captures to {args.output}")
    return FAULTS if receiver.faults else 0


if __name__ == "__main__":
    sys.exit(main())
