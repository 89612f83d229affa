#!/usr/bin/env python3
import argparse
import os
import shutil
import struct
import subprocess
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOOL = os.path.join(ROOT, "tools", "uwb_receive.py")
NAME = "receive.capture"


def fail(reasons):
    text = "; ".join(reasons[:4])
    if len(reasons) > 4:
        text += f"; and {len(reasons) - 4} more"
    print(f"FAIL {NAME}: {text}")
    sys.exit(1)


def read_accepted(path):
    ports = None
    frames = []
    captures = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "ports" and len(fields) == 3:
                ports = (int(fields[1]), int(fields[2]))
            elif fields and fields[0] == "frame" and len(fields) == 7:
                frames.append((int(fields[1]), int(fields[2]), int(fields[3]), fields[4], fields[5],
                               bytes.fromhex(fields[6])))
            elif fields and fields[0] == "capture" and len(fields) == 7:
                captures.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5]),
                                 bytes.fromhex(fields[6])))
            else:
                fail([f"{path} line {number} not understood"])
    if ports is None:
        fail([f"{path} has no ports line"])
    return ports, frames, captures


def pcap_records(content):
    if content[:4] != b"\x4d\x3c\xb2\xa1":
        fail(["the testbench pcap is not a little-endian nanosecond pcap"])
    records = []
    position = 24
    while position + 16 <= len(content):
        size = struct.unpack_from("<I", content, position + 8)[0]
        records.append(content[position:position + 16 + size])
        position += 16 + size
    return content[:24], records


def udp_of(record):
    frame = record[16:]
    if len(frame) < 62 or frame[12:14] != b"\x08\x00" or frame[23] != 17:
        return None, None
    return struct.unpack_from(">H", frame, 36)[0], frame[42:]


# planted faults in a copy of the pcap: a dropped first part, or one capture sample byte flipped under a good FCS
def plant(source, target, kind, ports):
    with open(source, "rb") as handle:
        header, records = pcap_records(handle.read())
    for k, record in enumerate(records):
        port, data = udp_of(record)
        if kind == "drop" and port == ports[0] and data[9] == 2 and data[8] == 0:
            print(f"planted: record {k + 1}, the first part of sequence {struct.unpack_from('>H', data, 2)[0]}, dropped")
            del records[k]
            break
        if kind == "flip" and port == ports[1]:
            frame = bytearray(record[16:])
            # capture datagrams keep the 16-byte header of version 1
            frame[42 + 16 + 100] ^= 0x01
            frame[-4:] = struct.pack("<I", zlib.crc32(bytes(frame[:-4])))
            records[k] = record[:16] + bytes(frame)
            print(f"planted: record {k + 1}, capture sample byte 100 flipped and the FCS made good")
            break
    else:
        fail([f"no record to plant a {kind} fault in"])
    with open(target, "wb") as handle:
        handle.write(header + b"".join(records))


def main():
    parser = argparse.ArgumentParser(description="Run the host receiver tool on the pcap of a top-level scenario and "
                                                 "compare its output with the frames and captures the link checker accepted.")
    parser.add_argument("scenario", help="the scenario's output folder, with link.pcap and accepted.txt")
    parser.add_argument("work", help="folder for this check")
    parser.add_argument("--plant", choices=("drop", "flip"))
    args = parser.parse_args()

    pcap = os.path.join(args.scenario, "link.pcap")
    accepted = os.path.join(args.scenario, "accepted.txt")
    for path in (pcap, accepted, TOOL):
        if not os.path.isfile(path):
            fail([f"{path} missing"])
    ports, frames, captures = read_accepted(accepted)
    if not frames or not captures:
        fail([f"{accepted} holds {len(frames)} frames and {len(captures)} captures, so there is nothing to compare"])

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    if args.plant:
        planted = os.path.join(args.work, "planted.pcap")
        plant(pcap, planted, args.plant, ports)
        pcap = planted
    output = os.path.join(args.work, "out")
    run = subprocess.run([sys.executable, TOOL, "--pcap", pcap, "--payload-port", str(ports[0]),
                          "--capture-port", str(ports[1]), "--output", output], capture_output=True, text=True)
    with open(os.path.join(args.work, "tool.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    print(run.stdout, end="")
    problems = []
    if run.returncode != 0:
        first = (run.stderr.strip() or next((l for l in run.stdout.splitlines() if l.startswith("fault:")), "")).splitlines()
        problems.append(f"tool exit status {run.returncode}: {first[0] if first else 'no message'}")
        if run.returncode not in (0, 3):
            fail(problems)

    # frames in order, with sequence, status, parts, finger fields and bytes
    with open(os.path.join(output, "frames.txt")) as handle:
        received = [line.split() for line in handle]
    received = [(int(f[0]), int(f[1]), int(f[2]), f[3], f[4], bytes.fromhex(f[5])) for f in received]
    if len(received) != len(frames):
        problems.append(f"frames: {len(received)} from the tool, {len(frames)} accepted by the link checker")
    for k, (tool_frame, link_frame) in enumerate(zip(received, frames)):
        if tool_frame != link_frame:
            problems.append(f"frame {k}: tool has sequence {tool_frame[0]}, fingers {tool_frame[3]} {tool_frame[4]} "
                            f"with {len(tool_frame[5])} bytes, the link checker sequence {link_frame[0]}, fingers "
                            f"{link_frame[3]} {link_frame[4]} with {len(link_frame[5])} bytes")
            break

    # captures with their header fields and every sample byte
    with open(os.path.join(output, "captures.txt")) as handle:
        listed = [line.split() for line in handle]
    if len(listed) != len(captures):
        problems.append(f"captures: {len(listed)} from the tool, {len(captures)} accepted by the link checker")
    for (name, number, source, post, recorded), capture in zip(listed, captures):
        with open(os.path.join(output, name), "rb") as handle:
            samples = handle.read()
        if (int(number), int(source), int(post), int(recorded)) != capture[:4] or capture[4] != 360:
            problems.append(f"capture {number}: header fields differ from the link checker's {capture[:5]}")
        elif samples != capture[5]:
            first = next(k for k in range(min(len(samples), len(capture[5]))) if samples[k] != capture[5][k])
            problems.append(f"capture {number}: sample bytes differ from the link checker's from byte {first}")

    if problems:
        fail(problems)
    two_part = sum(1 for frame in frames if frame[2] == 2)
    print(f"PASS {NAME}: {len(frames)} frames ({two_part} in two parts) and {len(captures)} captures as the link "
          f"checker accepted them")


if __name__ == "__main__":
    main()
