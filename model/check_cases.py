#!/usr/bin/env python3
"""Round trip of the written test cases"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import idwt_model as model  # noqa: E402


def read_hex(path, end):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line == end:
                return lines
            lines.append(line)
    raise ValueError("%s has no end line" % path)


def parse_ports(directory):
    """Packets of every port: list of (port, kind, header, data beats)."""
    packets = []
    for port in range(gen_cases.PORTS):
        beats = read_hex(os.path.join(directory, "port%d.hex" % port), gen_cases.PORT_END)
        index = 0
        while index < len(beats):
            flags = int(beats[index][0], 16)
            header = int(beats[index][1:], 16)
            if flags & 1:
                raise ValueError("port %d: TLAST on a header beat" % port)
            data = []
            for offset in range(1, 33):
                flags_data = int(beats[index + offset][0], 16)
                if (flags_data & 1) != (1 if offset == 32 else 0):
                    raise ValueError("port %d: TLAST misplaced" % port)
                data.append(int(beats[index + offset][1:], 16))
            packets.append((port, "config" if flags & 2 else "stripe", header, data))
            index += 33
    return packets


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def rebuild(name, directory):
    """Run the engines on the words that the ports' stripes give; returns expected lines."""
    packets = parse_ports(directory)
    configs = {}
    stripes = {}
    for port, kind, header, data in packets:
        frame = header & 0xF
        if kind == "config":
            steps = []
            for word in data:
                steps.append(word & 0xFFFFFFF)
                steps.append((word >> 32) & 0xFFFFFFF)
            configs[frame] = dict(levels=(header >> 4) & 7, discard=(header >> 7) & 3, width=((header >> 9) & 31) * 256,
                                  height=(header >> 14) & 0xFFF, first_window=(header >> 26) & 0xF, steps=steps)
            continue
        key = (frame, (header >> 28) & 0xF, (header >> 4) & 3, (header >> 6) & 7, (header >> 9) & 3,
               (header >> 11) & 0x7F, (header >> 25) & 7, (header >> 18) & 0x7F)
        if key in stripes:
            raise ValueError("stripe %s sent twice" % (key,))
        block = np.array([[signed16(word >> (16 * row)) for word in data] for row in range(4)], dtype=np.int64)
        stripes[key] = block

    lines = []
    for case_frame in gen_cases.CASES[name]:
        frame_number = case_frame.number
        config = configs[frame_number]
        geometry = model.Geometry(config["levels"], config["discard"], config["width"], config["height"], config["first_window"])
        jobs = gen_cases.frame_jobs(case_frame)
        used = set()
        for window in case_frame.windows:
            for engine in range(4):
                words = []
                for job in jobs:
                    j, q = job
                    k = j + geometry.discard
                    for _, component, band, x in model.job_quads(geometry, window, engine, job):
                        key = (frame_number, window, component, k, band, q // 8, q % 8, x // 8)
                        used.add(key)
                        data = stripes[key][:, 4 * (x % 8): 4 * (x % 8) + 4]
                        step = config["steps"][model.step_entry(component, k, band)]
                        words.append(model.Word(False, step, data))
                pairs = model.run_engine(geometry, window, engine, words, jobs)
                lines.extend(gen_cases.expect_line(pair) for pair in pairs)
        unused = [key for key in stripes if key[0] == frame_number and key not in used]
        if unused:
            raise ValueError("%d stripes of frame %d never used" % (len(unused), frame_number))
    return lines


def main():
    parser = argparse.ArgumentParser(description="rebuild each case's expected beats from its port files")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()
    failures = 0
    for name in gen_cases.CASES:
        directory = os.path.join(args.cases, name)
        expected = read_hex(os.path.join(directory, "expect.hex"), gen_cases.EXPECT_END)
        rebuilt = rebuild(name, directory)
        status = "pass" if rebuilt == expected else "FAIL"
        if rebuilt != expected:
            failures += 1
        print("%-14s %6d beats  %s" % (name, len(expected), status), flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
