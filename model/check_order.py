#!/usr/bin/env python3
"""Job order sweep"""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import idwt_model as model  # noqa: E402


def ceil_div(a, b):
    return -(-a // b)


def check(geometry):
    """Replay the job order with the LL row memory; returns a list of faults."""
    top = geometry.synth_levels
    jobs = model.job_sequence(geometry)
    count = {j: geometry.jobs(j) for j in range(1, top + 1)}
    done = {j: 0 for j in range(0, top + 2)}
    # slot contents of the LL row memory of each level below the top: quad row held, or None
    slots = {j: [None, None] for j in range(1, top)}
    consumed = {j: set() for j in range(1, top)}
    faults = []

    for index, (j, q) in enumerate(jobs):
        # the job is the next one of its level
        if q != done[j]:
            faults.append("step %d: job %d of level %d out of turn" % (index, q, j))

        # the three conditions
        if not q < count[j]:
            faults.append("step %d: level %d past its last job" % (index, j))
        if j < top and not (done[j + 1] == count[j + 1] or done[j + 1] > ceil_div(q, 2)):
            faults.append("step %d: level %d job %d before its LL input" % (index, j, q))
        if j > 1 and not done[j - 1] >= 2 * q - 1:
            faults.append("step %d: level %d job %d without LL output room" % (index, j, q))

        # no coarser level was ready
        for coarser in range(j + 1, top + 1):
            if model.level_ready(geometry, [done.get(level, 0) for level in range(top + 2)], coarser):
                faults.append("step %d: level %d chosen while level %d was ready" % (index, j, coarser))

        # read LL(j) quad row q from its slot
        if j < top and 4 * q < geometry.h(j):
            if slots[j][q % 2] != q:
                faults.append("step %d: level %d job %d reads slot holding %s" % (index, j, q, slots[j][q % 2]))
            consumed[j].add(q)

        # write LL(j-1) quad rows 2q-1 and 2q
        if j > 1:
            for row in (2 * q - 1, 2 * q):
                if row < 0 or 4 * row >= geometry.h(j - 1):
                    continue
                held = slots[j - 1][row % 2]
                if held is not None and held not in consumed[j - 1]:
                    faults.append("step %d: level %d overwrites unread LL(%d) quad row %d" % (index, j, j - 1, held))
                slots[j - 1][row % 2] = row
        done[j] += 1

    for j in range(1, top + 1):
        if done[j] != count[j]:
            faults.append("level %d ran %d of %d jobs" % (j, done[j], count[j]))
    for j in range(1, top):
        needed = set(q for q in range(count[j]) if 4 * q < geometry.h(j))
        if consumed[j] != needed:
            faults.append("level %d did not read every LL quad row" % j)
    return faults, len(jobs)


def main():
    parser = argparse.ArgumentParser(description="check the job order over a grid of legal configurations")
    parser.add_argument("--height-step", type=int, default=1)
    args = parser.parse_args()
    started = time.time()
    total = 0
    failures = 0
    longest = 0
    for levels in range(1, 7):
        for discard in range(0, min(2, levels - 1) + 1):
            # the order depends on the heights only, so each legal width shares it
            widths = [w for w in range(256, 4097, 256) if (w >> discard) % 256 == 0]
            checked = 0
            for height in range(1, 2161, args.height_step):
                geometry = model.Geometry(levels, discard, widths[-1], height, 0)
                try:
                    faults, length = check(geometry)
                except RuntimeError as error:
                    faults, length = [str(error)], 0
                longest = max(longest, length)
                checked += 1
                if faults:
                    failures += 1
                    if failures <= 10:
                        print("FAIL NL=%d D=%d H=%d: %s" % (levels, discard, height, faults[0]))
            total += checked
            print("NL=%d D=%d: %d heights, widths %d..%d legal, %.0f s"
                  % (levels, discard, checked, widths[0], widths[-1], time.time() - started), flush=True)
    print("%d configurations, %d failing, longest window %d jobs" % (total, failures, longest))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
