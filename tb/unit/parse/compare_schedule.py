#!/usr/bin/env python3
"""Replays the bench's envelope frames through model/schedule.py and compares step issues."""
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import schedule  # noqa: E402

# the bench's leaf after UDP is a payload state of no length
schedule.HEADER_BYTES = dict(schedule.HEADER_BYTES, payload=0)
STATE_NAMES = {0: "eth", 1: "vlan", 2: "ipv4", 3: "ipv6", 4: "mpls", 5: "udp", 6: "tcp", 7: "vxlan",
               63: "payload"}
SETS = ("64-byte line rate", "69-byte line rate", "periodic eight headers", "periodic five headers")


def read_log(path):
    frames = []
    issues = []
    with open(path) as log:
        for line in log:
            words = line.split()
            if not words:
                continue
            if words[0] == "FRAME":
                frames.append({"sop": int(words[1]), "length": int(words[2]), "tag": int(words[3]),
                               "states": [] if words[4] == "-" else [int(state) for state in words[4].split(",")],
                               "set": " ".join(words[5:]),
                               "issues": [], "unit": None})
            elif words[0] == "ISSUE":
                issues.append((int(words[1]), int(words[2]), int(words[3])))
    if not frames or not issues:
        sys.exit("no FRAME or ISSUE lines in %s" % path)
    for unit, tag, edge in issues:
        owners = [frame for frame in frames if frame["tag"] == tag and frame["sop"] < edge]
        if not owners:
            sys.exit("issue at edge %d with tag %d has no frame" % (edge, tag))
        owner = max(owners, key=lambda frame: frame["sop"])
        owner["issues"].append(edge - owner["sop"])
        owner["unit"] = unit
    return frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    arguments = parser.parse_args()
    frames = [frame for frame in read_log(arguments.log) if frame["set"] in SETS]
    if not frames:
        sys.exit("no envelope frames in the log")

    # runs of frames less than 40 cycles apart are one traffic set for the model
    groups = [[frames[0]]]
    for frame in frames[1:]:
        if frame["sop"] - groups[-1][-1]["sop"] > 40:
            groups.append([])
        groups[-1].append(frame)

    mismatches = 0
    compared = 0
    for group in groups:
        packets = []
        for number, frame in enumerate(group):
            packet = schedule.Packet(number, frame["length"], tuple(STATE_NAMES[s] for s in frame["states"]))
            packet.sop = frame["sop"]
            packets.append(packet)
        schedule.simulate(packets, 4)
        for frame, packet in zip(group, packets):
            model = [edge - packet.sop for edge, _ in packet.issues]
            compared += 1
            if model != frame["issues"] or (model and packet.unit != frame["unit"]):
                mismatches += 1
                print("%s at %d: unit %s issues %s, model unit %s issues %s" % (
                    frame["set"], frame["sop"], frame["unit"], frame["issues"], packet.unit, model))
    print("%d frames compared, %d differ from the model" % (compared, mismatches))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
