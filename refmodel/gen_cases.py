#!/usr/bin/env python3
"""Write the testbench's stimulus and expectation files to tests/cases/."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_writer import (Case, ERR_DATA_BIT, ERR_EARLY_LAST, ERR_HEADER_BIT,  # noqa: E402
                         ERR_HEADER_LAST, ERR_SECTOR_NUMBER, ERR_TRAILER_CRC,
                         ERR_TRAILER_NO_LAST, READY_HIGH, READY_LOW, READY_RANDOM)
from pag_model import (HOST, READBACK, CONFIG_APPLIED, CONFIG_BUSY, CONFIG_REFUSED,  # noqa: E402
                       CRC_ERROR, FORMAT_ERROR, VARIANT_INVERT, config_header, sector_header)

H, R = HOST, READBACK


def expect(code, wanted):
    if code != wanted:
        raise AssertionError("model answered %d, scenario expects %d" % (code, wanted))


def workload():
    """SLC 4-plane units on the host stream to channels 1 to 3 while the
    read-back stream folds a 12-plane-page TLC unit onto channel 0."""
    case = Case("workload", 1, gap=3)
    case.delay(R, 150)
    for page in range(3):
        for plane in range(4):
            case.page(R, 0, plane, page, mode=1, wl=0x0100)
    for unit in range(3):
        for plane in range(4):
            for channel in (1, 2, 3):
                die = 4 * channel + (unit % 2)
                case.page(H, die, plane, wl=0x0200 + 16 * unit + channel)
    case.wait_idle()
    return case


def virus():
    """Both streams saturated, every data beat the complement of the one
    before, every port ready."""
    case = Case("virus", 2, gap=0)
    inv = VARIANT_INVERT
    for plane in range(4):
        case.page(H, 0, plane, wl=0x0A00, variant=inv)
        case.page(H, 4, plane, wl=0x0A04, variant=inv)
        case.page(R, 8, plane, 0, mode=1, wl=0x0B08, variant=inv)
        case.page(R, 12, plane, 0, mode=1, wl=0x0B0C, variant=inv)
    # Two more per channel keep both streams offering past the window
    for plane in range(2):
        case.page(H, 1, plane, wl=0x0A01, variant=inv)
        case.page(H, 5, plane, wl=0x0A05, variant=inv)
        case.page(R, 8, plane, 1, mode=1, wl=0x0B08, variant=inv)
        case.page(R, 12, plane, 1, mode=1, wl=0x0B0C, variant=inv)
    case.wait_idle()
    return case


def errors():
    """CRC, framing, order, ownership, die map and full-tracker cases."""
    case = Case("errors", 3, gap=2)

    # 16 KB plane-pages: CRC errors in the header and the data of the first,
    # middle and last sector, each followed by the resend
    bad = case.page(H, 0, 0, wl=0x10, error=ERR_EARLY_LAST, error_sector=1, error_beat=99)
    case.page(H, 0, 0, wl=0x10, resend=bad, error=ERR_HEADER_BIT, error_sector=0, error_beat=2)
    case.page(H, 0, 0, wl=0x10, resend=bad)
    bad = case.page(H, 0, 1, wl=0x10, error=ERR_DATA_BIT, error_sector=0, error_beat=17,
                    sector_value=64)
    case.page(H, 0, 1, wl=0x10, resend=bad)
    bad = case.page(H, 0, 2, wl=0x10, error=ERR_HEADER_BIT, error_sector=2, error_beat=70)
    case.page(H, 0, 2, wl=0x10, resend=bad)
    bad = case.page(H, 0, 3, wl=0x10, error=ERR_DATA_BIT, error_sector=3, error_beat=255,
                    sector_value=0)
    case.page(H, 0, 3, wl=0x10, resend=bad)

    bad = case.page(R, 5, 0, wl=0x20, error=ERR_DATA_BIT, error_sector=1, error_beat=128,
                    sector_value=127)
    case.page(R, 5, 0, wl=0x20, resend=bad)
    bad = case.page(R, 5, 1, wl=0x20, error=ERR_HEADER_BIT, error_sector=3, error_beat=40)
    case.page(R, 5, 1, wl=0x20, resend=bad)
    bad = case.page(R, 5, 2, wl=0x20, error=ERR_TRAILER_CRC, error_sector=0)
    case.page(R, 5, 2, wl=0x20, resend=bad)
    bad = case.page(R, 5, 3, wl=0x20, error=ERR_SECTOR_NUMBER, error_sector=2, sector_value=3)
    case.page(R, 5, 3, wl=0x20, resend=bad)

    # A last on a later sector's header, and a trailer without last, which
    # still ends its sector at the 258th beat; in the last sector and in an
    # earlier one
    bad = case.page(H, 4, 0, wl=0x30, error=ERR_HEADER_LAST, error_sector=3)
    case.page(H, 4, 0, wl=0x30, resend=bad)
    bad = case.page(H, 4, 1, wl=0x30, error=ERR_TRAILER_NO_LAST, error_sector=3)
    case.page(H, 4, 1, wl=0x30, resend=bad)
    bad = case.page(H, 4, 2, wl=0x30, error=ERR_TRAILER_NO_LAST, error_sector=1)
    case.page(H, 4, 2, wl=0x30, resend=bad)
    bad = case.page(H, 4, 3, wl=0x30, error=ERR_HEADER_LAST, error_sector=1)
    case.page(H, 4, 3, wl=0x30, resend=bad)

    # One tag from both streams 300 cycles apart: the read-back lookup waits
    # on the host's hold and then finds the host's entry, an order error.
    # Channel 0 must be idle, or the host may wait for a slot and lose.
    case.wait_idle()
    first = case.page(H, 2, 0, wl=0x40, atomic=False)
    case.wait_start(R, first["record"], 300)
    second = case.page(R, 2, 0, wl=0x40, atomic=False)
    case.end(first)
    case.end(second)

    # Unit on die 2 still open, so the configuration is busy
    case.wait_idle()
    expect(case.config(0xFFFF, 4, 2), CONFIG_BUSY)
    for plane in (1, 2, 3):
        case.page(H, 2, plane, wl=0x40)
    case.wait_idle()
    expect(case.config(0xFFFF, 4, 2), CONFIG_APPLIED)

    # 4 KB, two planes: order rules
    case.page(H, 3, 1, wl=0x50)
    case.page(H, 3, 0, wl=0x50)
    case.page(H, 3, 0, wl=0x50)
    case.page(H, 3, 0, wl=0x51)
    case.page(H, 3, 1, wl=0x50)
    for page, plane in ((0, 0), (0, 1), (2, 0), (1, 0), (1, 1), (2, 0), (2, 1)):
        case.page(H, 6, plane, page, mode=1, wl=0x60)
    case.page(H, 6, 2, 0, mode=0, wl=0x61)
    case.page(H, 6, 0, 3, mode=1, wl=0x61)
    case.page(H, 6, 0, 1, mode=0, wl=0x61)

    # Ownership: the read-back stream sends the next plane-page of a host unit
    case.page(H, 7, 0, wl=0x70)
    case.sync(10)
    case.page(R, 7, 1, wl=0x70)
    case.page(H, 7, 1, wl=0x70)

    # One tag from both streams, last beats in one cycle: the host wins
    case.wait_idle()
    first = case.page(H, 9, 0, wl=0x90, sync_last=True, atomic=False)
    second = case.page(R, 9, 0, wl=0x90, sync_last=True, atomic=False)
    case.end(first)
    case.end(second)
    case.page(H, 9, 1, wl=0x90)

    # Two dies of one channel, last beats in one cycle: both commits join
    # the channel's queue
    case.wait_idle()
    case.page(H, 8, 0, wl=0x98, sync_last=True)
    case.page(R, 10, 0, wl=0x9A, sync_last=True)
    case.page(H, 8, 1, wl=0x98)
    case.page(R, 10, 1, wl=0x9A)

    # One tag 100 cycles apart (the second lookup waits on the hold) and 300
    # apart (it already sees the host's entry)
    case.wait_idle()
    first = case.page(H, 10, 0, wl=0xA0, atomic=False)
    case.wait_start(R, first["record"], 100)
    second = case.page(R, 10, 0, wl=0xA0, atomic=False)
    case.end(first)
    case.end(second)
    case.page(H, 10, 1, wl=0xA0)
    case.wait_idle()
    first = case.page(H, 11, 0, wl=0xB0)
    case.wait_start(R, first["record"], 300)
    case.page(R, 11, 0, wl=0xB0)
    case.page(H, 11, 1, wl=0xB0)

    # Die map
    case.wait_idle()
    expect(case.config(0x7FFF, 4, 2), CONFIG_APPLIED)
    case.page(H, 15, 0, wl=0xF0)
    case.page(H, 14, 0, wl=0xE0)
    case.page(H, 14, 1, wl=0xE0)
    case.wait_idle()
    expect(case.config(0xFFFF, 4, 2), CONFIG_APPLIED)

    # Sector number and last out of place
    bad = case.page(H, 12, 0, wl=0xC0, error=ERR_SECTOR_NUMBER, error_sector=0, sector_value=1)
    case.page(H, 12, 0, wl=0xC0, resend=bad)
    case.page(H, 12, 1, wl=0xC0)
    bad = case.page(R, 13, 0, wl=0xD0, error=ERR_EARLY_LAST, error_sector=0, error_beat=100)
    case.page(R, 13, 0, wl=0xD0, resend=bad)
    case.page(R, 13, 1, wl=0xD0)

    # After a bad CRC on plane 1 of unit A, unit B on the same die is refused
    # until plane 1 of A is resent and committed
    case.wait_idle()
    case.page(H, 1, 0, wl=0x1A)
    bad = case.page(H, 1, 1, wl=0x1A, error=ERR_DATA_BIT, error_sector=0, error_beat=3,
                    sector_value=9)
    case.page(H, 1, 0, wl=0x1B)
    case.page(H, 1, 1, wl=0x1A, resend=bad)
    case.page(H, 1, 0, wl=0x1B)
    case.page(H, 1, 1, wl=0x1B)

    # Unknown kind, a configuration packet whose trailer lacks last, and a
    # configuration packet on the read-back stream. The packet without last
    # is not applied, so two-plane 4 KB units still go through after it.
    case.raw(H, (0x3 << 124) | (0x77 << 64), 258, FORMAT_ERROR)
    case.raw(H, config_header(0xFFFF, 16, 1), 2, FORMAT_ERROR, last=False)
    case.page(H, 3, 0, wl=0x58, gap=0)
    case.page(H, 3, 1, wl=0x58)
    expect(case.config(0xFFFF, 4, 2, stream=R), FORMAT_ERROR)

    # Trailer without last at 4 and 8 KB. The plane-page is a format error
    # for that trailer's sector, and the plane-page sent straight after it,
    # on another die or the resend, is staged.
    case.wait_idle()
    for stream, die, other in ((H, 5, 6), (R, 9, 14)):
        bad = case.page(stream, die, 0, wl=0x1C0, error=ERR_TRAILER_NO_LAST, gap=0)
        case.page(stream, other, 0, wl=0x1C1, gap=0)
        case.page(stream, die, 0, wl=0x1C0, resend=bad, gap=0)
        case.page(stream, other, 1, wl=0x1C1)
        case.page(stream, die, 1, wl=0x1C0)
    case.wait_idle()
    expect(case.config(0xFFFF, 8, 2), CONFIG_APPLIED)
    for stream, die, sector in ((H, 7, 1), (R, 11, 0)):
        bad = case.page(stream, die, 0, wl=0x1D0, error=ERR_TRAILER_NO_LAST, error_sector=sector,
                        gap=0)
        case.page(stream, die, 0, wl=0x1D0, resend=bad, gap=0)
        case.page(stream, die, 1, wl=0x1D0)
    case.wait_idle()
    expect(case.config(0xFFFF, 4, 2), CONFIG_APPLIED)

    # Full die: the status queue is filled so that completions are held,
    # four one-plane units occupy four entries of the die and the fifth waits
    # until the first one frees
    case.wait_idle()
    case.status_ready(H, False)
    for _ in range(8):
        expect(case.config(0xFFFF, 4, 1, barrier=False), CONFIG_APPLIED)
    case.sync(20)
    # The eighth answer fits the queue, so the first unit leaves before
    # status ready returns
    # Entries are freed only when the completion is queued, so the four
    # units take entries 0 to 3 and the fifth takes entry 0 once freed
    case.page(H, 0, 0, wl=0x300, before_mark=2, unit=0)
    case.page(H, 0, 0, wl=0x301, unit=1)
    case.page(H, 0, 0, wl=0x302, unit=2)
    case.page(H, 0, 0, wl=0x303)
    case.page(H, 0, 0, wl=0x304, after_mark=2)
    case.delay(R, 3000)
    case.mark(R, 2)
    case.status_ready(R, True)
    case.wait_idle()
    return case


def config():
    """Refused settings, packet errors, every page size and plane count with
    traffic, and a busy answer."""
    case = Case("config", 4, gap=4)
    expect(case.config(0xFFFF, 16, 3), CONFIG_REFUSED)
    expect(case.config(0xFFFF, 12, 4), CONFIG_REFUSED)
    expect(case.config(0xFFFF, 32, 2), CONFIG_REFUSED)
    expect(case.config(0xFFFF, 8, 0), CONFIG_REFUSED)
    expect(case.config(0xFFFF, 4, 1, bad_crc=True), CRC_ERROR)
    expect(case.config(0xFFFF, 4, 1, stream=R), FORMAT_ERROR)
    wl = 0x400
    for page_kb, planes in ((4, 1), (4, 2), (4, 4), (8, 1), (8, 2), (16, 1)):
        case.wait_idle()
        expect(case.config(0xFFFF, page_kb, planes), CONFIG_APPLIED)
        wl += 1
        for plane in range(planes):
            case.page(H, 1, plane, wl=wl)
        if planes * page_kb <= 8:
            for page in range(3):
                for plane in range(planes):
                    case.page(R, 6, plane, page, mode=1, wl=wl)
        else:
            for plane in range(planes):
                case.page(R, 10, plane, wl=wl)
    case.wait_idle()
    expect(case.config(0x0FFF, 4, 2), CONFIG_APPLIED)
    case.page(H, 3, 0, wl=0x480)
    case.wait_idle()
    expect(case.config(0xFFFF, 8, 4), CONFIG_BUSY)
    case.page(H, 3, 1, wl=0x480)
    case.wait_idle()
    expect(case.config(0xFFFF, 16, 4), CONFIG_APPLIED)
    case.wait_idle()
    return case


def backpressure():
    """Long status back-pressure, then random and long-held channel ready."""
    case = Case("backpressure", 5, gap=6)
    expect(case.config(0xFFFF, 4, 2), CONFIG_APPLIED)
    case.wait_idle()

    # Status ready low for 5,000 cycles while more than eight reports arise
    case.status_ready(H, False)
    case.sync(1)
    case.status_ready(H, True, after=5000)
    for unit in range(3):
        for plane in range(2):
            case.page(H, 0, 0, wl=0x500 + unit, error=ERR_TRAILER_CRC, error_sector=0)
            case.page(H, 1, plane, wl=0x510 + unit)
    for unit in range(4):
        case.page(R, 4 + unit % 2, 0, wl=0x520 + unit)
        case.page(R, 4 + unit % 2, 1, wl=0x520 + unit)
    case.page(R, 6, 1, wl=0x530)
    case.page(R, 6, 1, wl=0x531)
    case.wait_idle()

    # Channel 2 held low while channel 3 must go on. Channel 2 holds two
    # slots, so its third plane-page is not taken until ready returns.
    case.channel_ready(H, 0, READY_RANDOM, 50)
    case.channel_ready(H, 1, READY_RANDOM, 80)
    case.channel_ready(H, 2, READY_LOW)
    case.sync(2)
    case.page(H, 8, 0, wl=0x540)
    case.page(H, 8, 1, wl=0x540)
    case.page(H, 9, 0, wl=0x542, taken_after_mark=4)
    case.page(H, 9, 1, wl=0x542)
    case.page(H, 0, 0, wl=0x541)
    case.page(H, 0, 1, wl=0x541)
    for unit in range(2):
        for plane in range(2):
            case.page(R, 12, plane, wl=0x550 + unit, before_mark=4)
    case.delay(R, 5000)
    case.mark(R, 4)
    case.channel_ready(R, 2, READY_HIGH)
    case.wait_idle()

    # Random ready everywhere, with a long low on channel 1
    case.channel_ready(H, 2, READY_RANDOM, 30)
    case.channel_ready(H, 3, READY_RANDOM, 60)
    case.sync(3)
    for unit in range(2):
        for plane in range(2):
            case.page(H, 0, plane, wl=0x560 + unit)
            case.page(H, 9, plane, wl=0x560 + unit)
    for unit in range(2):
        for plane in range(2):
            case.page(R, 5, plane, wl=0x570 + unit)
            case.page(R, 14, plane, wl=0x570 + unit)
    case.delay(R, 700)
    case.channel_ready(R, 1, READY_LOW)
    case.delay(R, 3000)
    case.channel_ready(R, 1, READY_RANDOM, 80)
    case.wait_idle()
    for channel in range(4):
        case.channel_ready(H, channel, READY_HIGH)
    case.wait_idle()

    # Four entries of every die, the most that one die can hold. With the
    # status queue full of answers the sequencer holds its first unit
    # completion, so a channel keeps two drained one-plane units waiting for
    # their completions and two staged in its slots. The six slots allow
    # three channels a round.
    order = [4 * (n % 4) + n // 4 for n in range(16)]
    for rnd in range(6):
        dies = order[3 * rnd:3 * rnd + 3]
        case.wait_idle()
        case.status_ready(H, False)
        for _ in range(8):
            expect(case.config(0xFFFF, 4, 1, barrier=False), CONFIG_APPLIED)
        case.sync(10 + rnd)
        for unit in range(4):
            for n, die in enumerate(dies):
                case.page(H if n != 1 else R, die, 0, wl=0x600 + 16 * die + unit, unit=unit)
        case.sync(20 + rnd)
        case.status_ready(H, True)
    case.wait_idle()
    expect(case.config(0xFFFF, 16, 4), CONFIG_APPLIED)
    case.wait_idle()
    return case


def sweep():
    """Every die from both streams: all plane-page indices, order violations
    and overlapping units."""
    case = Case("sweep", 6, gap=2)

    # 4 KB, four planes: one TLC unit and three SLC units per channel. After
    # a unit's first plane-page each die sees a new word line while the unit
    # is open and a skipped index, both order errors.
    expect(case.config(0xFFFF, 4, 4), CONFIG_APPLIED)
    for stream, dies in ((H, range(0, 8)), (R, range(8, 16))):
        programs = []
        for die in dies:
            tlc = die % 4 == (die // 4) % 4
            pages = [(page, plane) for page in range(3 if tlc else 1) for plane in range(4)]
            programs.append((die, tlc, pages))
        step = 0
        while any(step < len(p[2]) for p in programs):
            for die, tlc, pages in programs:
                if step >= len(pages):
                    continue
                wl = 0xA5A5 ^ (0x1111 * (die % 4)) ^ (die << 8)
                page, plane = pages[step]
                case.page(stream, die, plane, page, mode=1 if tlc else 0, wl=wl)
                if step == 0:
                    case.page(stream, die, 0, 0, mode=0, wl=wl ^ 0x8000)
                    case.page(stream, die, 2, 0, mode=1 if tlc else 0, wl=wl)
            step += 1
    case.wait_idle()

    # 4 KB, one plane, streams swapped: consecutive units of a die overlap, so
    # entries 0 and 1 take turns. Each word line is one bit from the die's
    # previous one, and the last unit is TLC on the same word line. That unit
    # also sees a new word line while open and a skipped page type.
    expect(case.config(0xFFFF, 4, 1), CONFIG_APPLIED)
    wl = {die: (0x3C3C ^ (die * 0x0101)) & 0xFFFF for die in range(16)}
    for stream, dies in ((H, range(8, 16)), (R, range(0, 8))):
        order = [d for pair in zip(dies[:4], dies[4:]) for d in pair]
        for first in range(0, 8, 2):
            pair = order[first:first + 2]
            for step in range(4):
                for die in pair:
                    wl[die] ^= 1 << ((die + 5 * step) % 16)
                    case.page(stream, die, 0, wl=wl[die])
            for die in pair:
                case.page(stream, die, 0, 0, mode=1, wl=wl[die])
                case.page(stream, die, 0, 0, mode=0, wl=wl[die] ^ 0x0100)
                case.page(stream, die, 0, 2, mode=1, wl=wl[die])
            for page in (1, 2):
                for die in pair:
                    case.page(stream, die, 0, page, mode=1, wl=wl[die])
    case.wait_idle()
    return case


CASES = {"workload": workload, "sweep": sweep, "virus": virus, "errors": errors, "config": config,
         "backpressure": backpressure}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        case = CASES[name]()
        path, records = case.write(args.out, "refmodel/gen_cases.py")
        print("%s: %d records" % (os.path.relpath(path, root), records))


if __name__ == "__main__":
    main()
