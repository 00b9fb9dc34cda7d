#!/usr/bin/env python3
"""Replay a testbench trace through the reference model and compare egress order."""

import argparse
import sys

from hoopoe_model import HASH_START, Engine, fold32, lane_word


def bus_word(serial, sof, group, salt):
    lanes = [lane_word(serial, lane, salt) for lane in range(8)]
    if sof:
        lanes[0] = (lanes[0] & ~0xFF) | group
    return lanes


def replay(lines):
    """Feed the trace to the model; return (complaints, observed copies, engine, counts)."""
    engine = Engine()
    observed = {}
    complaints = []
    salt = None
    counts = {"items": 0, "words": 0, "registers": 0, "copies": 0}
    ended = False

    for number, line in enumerate(lines, 1):
        if not line.startswith("TRACE "):
            continue
        fields = line.split()
        kind = fields[1]
        try:
            if kind == "SALT":
                salt = int(fields[2], 16)
            elif kind == "REG":
                counts["registers"] += 1
                addr = int(fields[3], 16)
                value = int(fields[4], 16)
                result = int(fields[5], 16)
                if fields[2] == "W":
                    complaint = engine.reg_write(addr, value, result)
                else:
                    complaint = engine.reg_read(addr, result)
                if complaint:
                    complaints.append(f"line {number}: {complaint}")
            elif kind == "IN":
                if salt is None:
                    raise ValueError("TRACE SALT missing before the first ingress item")
                serial, words, port, group, last, sof, eof = (int(text) for text in fields[2:9])
                hashed = HASH_START
                for index in range(words):
                    first = index == 0
                    data = bus_word(serial + index, first and sof, group, salt)
                    for lane in data:
                        hashed = fold32(hashed, lane)
                    engine.word(serial + index, first and bool(sof), index == words - 1 and bool(eof),
                                last if index == words - 1 else 0, port, data)
                counts["items"] += 1
                counts["words"] += words
                if hashed != int(fields[9], 16):
                    complaints.append(f"line {number}: ingress item {serial} does not match its data")
            elif kind == "EG":
                port, serial, words, half, error = (int(text) for text in fields[2:7])
                observed.setdefault(port, []).append((serial, words, half, error, int(fields[7], 16)))
                counts["copies"] += 1
            elif kind == "END":
                ended = True
        except (IndexError, ValueError) as problem:
            complaints.append(f"line {number}: {problem}")
    if not ended:
        complaints.append("trace has no TRACE END line")
    return complaints, observed, engine, counts


def compare(engine, observed):
    complaints = []
    expected = engine.expected()
    for port in range(64):
        want = expected[port]
        got = observed.get(port, [])
        for index, (wanted, seen) in enumerate(zip(want, got)):
            if wanted != seen:
                complaints.append(f"port {port} copy {index}: sent {seen}, model expects {wanted}")
                break
        else:
            if len(want) != len(got):
                complaints.append(f"port {port}: sent {len(got)} frames, model expects {len(want)}")
    return complaints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulation log with TRACE lines")
    arguments = parser.parse_args()

    print(f"check_trace: reading {arguments.log}")
    with open(arguments.log, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()
    complaints, observed, engine, counts = replay(lines)
    print(f"check_trace: replayed {counts['items']} ingress items ({counts['words']} bus words), "
          f"{counts['registers']} register accesses")
    if counts["items"] == 0 or counts["copies"] == 0:
        complaints.append("trace holds no ingress items or no egress copies")
    complaints += compare(engine, observed)
    print(f"check_trace: model holds {len(engine.frames)} frames, {engine.drop_count} dropped, "
          f"{engine.error_count} framing errors; {counts['copies']} egress copies compared")
    for complaint in complaints[:20]:
        print(f"check_trace: MISMATCH {complaint}")
    if complaints:
        print(f"check_trace: FAIL ({len(complaints)} mismatches)")
        return 1
    print("check_trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
