#!/usr/bin/env python3
"""Refill rate of one frame's stream during a pixel line, cycle by cycle.

Usage: refill_rate.py [OFFSET ...]

Follows the port buffer, the write-buffer entries and the bank reads of
hr_refill, hr_linebuf and hr_fetch for a static scene with eight candidates,
in which every slot of a block reads the same four words. The refill line
opens two cycles after block 0's first read, with its word 0 at the head and
word 1 in the skid register. For each horizontal offset (pixels, default -32
to 32) it prints the lowest rate over the five bank alignments of the refill
line against the fetched line, as 253 words (2 to 255) over the cycles from
the port taking word 2 to the port taking word 255.
"""

import sys

BANKS = 10
LANES = 4
LAST_FIRST_WORD = 252
OPEN_CYCLE = 2


def first_word(block, offset):
    step = (offset - 2) >> 2
    return min(max(2 * block + step, 0), LAST_FIRST_WORD)


def read_banks(cycle, offset, alignment):
    # cycle -1 is block 127 of the line before, one line slot lower
    if cycle < 0:
        block, base = 127, (alignment - 6) % BANKS
    else:
        block, base = cycle // 8, alignment
    if block > 127:
        return set()
    word = first_word(block, offset)
    return {(base + word + lane) % BANKS for lane in range(LANES)}


def port_cycles(offset, alignment):
    request = [False] * BANKS
    head, skid, ready = 0, 1, False
    offered = 2
    taken = {}
    stored = set()
    cycle = -1
    while 255 not in stored:
        if cycle > 5000:
            sys.exit(f"refill rate: offset {offset} alignment {alignment} did not finish")
        reads = read_banks(cycle, offset, alignment)
        store = head is not None and cycle >= OPEN_CYCLE and not request[head % BANKS]
        accept = ready and offered < 256
        accepted = offered if accept else None
        if accept:
            taken[offered] = cycle
            offered += 1

        # a read wins, a write waits in its entry
        next_request = [request[bank] and bank in reads for bank in range(BANKS)]
        if store:
            next_request[head % BANKS] = True
            stored.add(head)

        head_load = head is None or store
        skid_next = (skid is not None or accept) and not head_load
        if head_load:
            head = skid if skid is not None else accepted
        skid = (skid if skid is not None else accepted) if skid_next else None
        ready = not skid_next
        request = next_request
        cycle += 1
    return taken[255] - taken[2]


def main():
    offsets = [int(value) for value in sys.argv[1:]] or range(-32, 33)
    print("offset  cycles  words/cycle  alignment")
    for offset in offsets:
        cycles, alignment = max((port_cycles(offset, a), a) for a in range(0, BANKS, 2))
        print(f"{offset:6d}  {cycles:6d}  {253 / cycles:11.3f}  {alignment:9d}")


if __name__ == "__main__":
    main()
