"""Stimulus and expectation records for the testbench, written as $readmemh files.

Every record is two 128-bit words. Stream records tell a stream driver what to
send; expectation records list the plane-pages each channel must send and the
status words each source must report. Field positions are mirrored in the
testbench package pag_tb_pkg.
"""

import os

from pag_model import (MASK32, HOST, READBACK, SEQUENCER, KIND_SECTOR, ORDER_ERROR,
                       CRC_ERROR, FORMAT_ERROR, PagModel, VARIANT_NORMAL, config_header,
                       decode_header, sector_header)

# Stream record operations
OP_PAGE = 1
OP_CONFIG = 2
OP_RAW = 3
OP_DELAY = 4
OP_SYNC = 5
OP_WAIT_IDLE = 6
OP_STATUS_READY = 7
OP_CHANNEL_READY = 8
OP_WAIT_START = 9
OP_MARK = 10
OP_END = 15

# Error injection on a plane-page
ERR_NONE = 0
ERR_DATA_BIT = 1
ERR_HEADER_BIT = 2
ERR_TRAILER_CRC = 3
ERR_EARLY_LAST = 4
ERR_SECTOR_NUMBER = 5
ERR_HEADER_LAST = 6
ERR_TRAILER_NO_LAST = 7

# Channel ready modes
READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2

# Expectation kinds
EXP_PAGE = 1
EXP_STATUS = 2

FLAG_SYNC_LAST = 1
FLAG_TAKEN_AFTER_MARK = 2
FLAG_NO_LAST = 8

MAGIC = 0x50414731


def control_word(op, sectors=0, error=ERR_NONE, error_sector=0, error_beat=0, sector_value=0,
                 variant=VARIANT_NORMAL, gap=0, record=0, flags=0, argument=0):
    return ((op & 0xFF) << 120 | (sectors & 0xFF) << 112 | (error & 0xFF) << 104
            | (error_sector & 0xFF) << 96 | (error_beat & 0xFFFF) << 80
            | (sector_value & 0xFF) << 72 | (variant & 0xFF) << 64 | (gap & 0xFF) << 56
            | (record & 0xFFFF) << 40 | (flags & 0xFF) << 32 | (argument & MASK32))


class Case:
    """One test case: two stream programs and the expected outputs."""

    def __init__(self, name, number, gap=0):
        self.name = name
        self.number = number
        self.gap = gap
        self.model = PagModel()
        self.programs = {HOST: [], READBACK: []}
        self.records = 0
        self.barriers = 0
        self.page_marks = {}
        self.taken = {ch: 0 for ch in range(4)}
        self.report_taken = {src: 0 for src in (HOST, READBACK, SEQUENCER)}
        self.expectations = []

    # Records

    def new_record(self):
        self.records += 1
        return self.records

    def tag_of(self, record):
        return (self.number << 24) | (record << 4) | 0x5

    def emit(self, stream, first, control):
        self.programs[stream].append((first, control))

    # Plane-pages

    def page(self, stream, die, plane, page=0, mode=0, wl=0, error=ERR_NONE, error_sector=0,
             error_beat=0, sector_value=0, variant=VARIANT_NORMAL, gap=None, sync_last=False,
             resend=None, after_mark=0, before_mark=0, taken_after_mark=0, unit=None,
             atomic=True):
        record = self.new_record()
        tag = resend["tag"] if resend else self.tag_of(record)
        header = sector_header(die, plane, page, mode, wl, tag)
        handle = {"stream": stream, "header": header, "tag": tag, "record": record,
                  "error": error, "error_sector": error_sector, "error_beat": error_beat,
                  "variant": variant, "after_mark": after_mark, "before_mark": before_mark,
                  "unit": unit}
        sectors = self.model.sectors()
        flags = (FLAG_SYNC_LAST if sync_last else 0) | (FLAG_TAKEN_AFTER_MARK if taken_after_mark else 0)
        self.emit(stream, header, control_word(
            OP_PAGE, sectors, error, error_sector, error_beat, sector_value, variant,
            self.gap if gap is None else gap, record, flags, taken_after_mark))
        self.begin(handle)
        if atomic:
            self.end(handle)
        return handle

    def begin(self, handle):
        """Lookup at the first header."""
        header = handle["header"]
        if handle["error"] == ERR_HEADER_BIT and handle["error_sector"] == 0:
            # The intake decodes the corrupted header.
            header ^= 1 << handle["error_beat"]
        handle["seen"] = header
        if handle["error"] in (ERR_SECTOR_NUMBER, ERR_HEADER_LAST) and handle["error_sector"] == 0:
            handle["result"] = FORMAT_ERROR
            return
        handle["result"] = self.model.lookup(handle["stream"], header)

    def end(self, handle):
        """Sector checks and commit after the last sector."""
        stream, record = handle["stream"], handle["record"]
        if handle["result"] is not None:
            self.model.report(stream, handle["result"], handle["seen"], 0, record=record)
        elif handle["error"] in (ERR_DATA_BIT, ERR_HEADER_BIT, ERR_TRAILER_CRC):
            self.model.report(stream, CRC_ERROR, handle["seen"], handle["error_sector"],
                              record=record)
        elif handle["error"] in (ERR_EARLY_LAST, ERR_SECTOR_NUMBER, ERR_HEADER_LAST,
                                 ERR_TRAILER_NO_LAST):
            self.model.report(stream, FORMAT_ERROR, handle["seen"], handle["error_sector"],
                              record=record)
        elif self.model.commit(stream, handle["header"], handle["variant"], record) == ORDER_ERROR:
            self.model.report(stream, ORDER_ERROR, handle["header"], 0, record=record)
        else:
            self.page_marks[record] = (handle["after_mark"], handle["before_mark"], handle["unit"])
        self.collect()

    # Configuration and raw packets

    def config(self, die_map=0xFFFF, page_kb=16, planes=4, stream=HOST, bad_crc=False, gap=None,
               barrier=True):
        record = self.new_record()
        header = config_header(die_map, page_kb, planes)
        self.emit(stream, header, control_word(OP_CONFIG, error=1 if bad_crc else 0,
                                               gap=self.gap if gap is None else gap,
                                               record=record))
        code = self.model.config(stream, header, bad_crc, record)
        self.collect()
        if barrier:
            # The other stream must not race the packet unless a test wants that
            self.wait_idle()
        return code

    def raw(self, stream, first, beats, code, last=True):
        """A packet of `beats` beats that the intake must refuse with `code`; with last
        False its final beat goes without last."""
        record = self.new_record()
        self.emit(stream, first, control_word(OP_RAW, record=record, argument=beats,
                                              flags=0 if last else FLAG_NO_LAST))
        header = first if (first >> 124) == KIND_SECTOR else None
        self.model.report(stream, code, header, 0, record=record)
        self.collect()

    # Control

    def delay(self, stream, cycles):
        self.emit(stream, 0, control_word(OP_DELAY, argument=cycles))

    def sync(self, number):
        for stream in (HOST, READBACK):
            self.emit(stream, 0, control_word(OP_SYNC, argument=number))

    def wait_idle(self, cycles=8):
        """Both streams meet, then wait until every expected output so far is seen."""
        self.barriers += 1
        self.sync(0x10000 + self.barriers)
        for s in (HOST, READBACK):
            self.emit(s, 0, control_word(OP_WAIT_IDLE, argument=cycles))

    def status_ready(self, stream, high, after=0):
        """Set status ready, `after` cycles later without holding the stream."""
        self.emit(stream, 0, control_word(OP_STATUS_READY,
                                          argument=(after << 8) | (1 if high else 0)))

    def channel_ready(self, stream, channel, mode, percent=100):
        self.emit(stream, 0, control_word(
            OP_CHANNEL_READY, argument=(channel << 24) | (mode << 16) | (percent & 0xFFFF)))

    def wait_start(self, stream, record, cycles):
        self.emit(stream, 0, control_word(OP_WAIT_START, record=record, argument=cycles))

    def mark(self, stream, number):
        self.emit(stream, 0, control_word(OP_MARK, argument=number))

    # Expectations

    def collect(self):
        for ch in range(4):
            pages = self.model.channels[ch]
            while self.taken[ch] < len(pages):
                p = pages[self.taken[ch]]
                self.taken[ch] += 1
                after, before, unit = self.page_marks.get(p["record"], (0, 0, None))
                first = (EXP_PAGE << 120 | ch << 112 | p["die"] << 108 | p["plane"] << 106
                         | p["page"] << 104 | p["mode"] << 103 | p["sectors"] << 96
                         | p["wl"] << 80 | p["tag"] << 48 | p["crc"] << 16 | p["record"])
                second = (p["index"] | p["units"] << 8 | p["variant"] << 16 | after << 24
                          | before << 32 | (0 if unit is None else unit + 1) << 40)
                self.expectations.append((first, second))
        for src in (HOST, READBACK, SEQUENCER):
            reports = self.model.reports[src]
            while self.report_taken[src] < len(reports):
                r = reports[self.report_taken[src]]
                self.report_taken[src] += 1
                first = EXP_STATUS << 120 | src << 112 | r["word"]
                second = r["record"] << 64 | r["mask"]
                self.expectations.append((first, second))

    def write(self, folder, generator):
        for stream in (HOST, READBACK):
            self.emit(stream, 0, control_word(OP_END))
        host, readback = self.programs[HOST], self.programs[READBACK]
        lines = ["// Generated by %s; do not edit. Case %s." % (generator, self.name)]
        lines.append("%032x" % (MAGIC << 96 | len(host) << 64 | len(readback) << 32
                                | len(self.expectations)))
        lines.append("%032x" % 0)
        for first, second in host + readback + self.expectations:
            lines.append("%032x" % first)
            lines.append("%032x" % second)
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return path, (len(lines) - 3) // 2
