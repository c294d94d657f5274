"""Transaction-level reference model of the pag block.

The model follows plane-pages, configuration packets and unit completions as
whole transactions. It decides, for each input packet, whether it is stored and
sent to its channel or dropped with a status report, and it produces the status
words and the per-channel plane-page lists that the testbench expects. Timing is
not modelled: the caller applies lookups and commits in the order the scenario
guarantees.
"""

MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1

# Status codes
UNIT_COMPLETE = 1
CRC_ERROR = 2
FORMAT_ERROR = 3
ORDER_ERROR = 4
DIE_ERROR = 5
CONFIG_APPLIED = 6
CONFIG_BUSY = 7
CONFIG_REFUSED = 8

HOST = 0
READBACK = 1
SEQUENCER = 2

KIND_SECTOR = 1
KIND_CONFIG = 2

BEATS_PER_SECTOR = 256


# CRC-32/MPEG-2, most significant bit first

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
            crc &= MASK32
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc_update(crc, value, width):
    """Feed a value of width bits (a multiple of 8), most significant byte first."""
    for shift in range(width - 8, -1, -8):
        byte = (value >> shift) & 0xFF
        crc = ((crc << 8) & MASK32) ^ CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def crc_bytes(data):
    crc = MASK32
    for byte in data:
        crc = ((crc << 8) & MASK32) ^ CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


assert crc_bytes(b"123456789") == 0x0376E6E7


# Data formula, recomputed by the testbench

def fmix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x85EBCA6B) & MASK32
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & MASK32
    x ^= x >> 16
    return x


VARIANT_NORMAL = 0
VARIANT_INVERT = 1


def data_beat(tag, sector, beat, variant):
    """128-bit data word `beat` (0 to 255) of sector position `sector`."""
    if variant == VARIANT_INVERT:
        a = fmix32(tag ^ 0x5A5A5A5A)
        pattern = (a << 96) | ((a ^ MASK32) << 64) | (a << 32) | (a ^ MASK32)
        return pattern if beat % 2 == 0 else pattern ^ MASK128
    word = 0
    for k in range(4):
        index = (sector * BEATS_PER_SECTOR + beat) * 4 + k
        seed = (tag * 0x9E3779B1 + index * 0x7FEB352D + 0x165667B1) & MASK32
        word = (word << 32) | fmix32(seed)
    return word


# Headers

def sector_header(die, plane, page, mode, wl, tag, sector=0):
    return ((KIND_SECTOR << 124) | ((tag & MASK32) << 64) | ((wl & 0xFFFF) << 32)
            | ((sector & 3) << 9) | ((mode & 1) << 8) | ((page & 3) << 6)
            | ((plane & 3) << 4) | (die & 0xF))


def config_header(die_map, page_kb, planes):
    return (KIND_CONFIG << 124) | ((die_map & 0xFFFF) << 16) | ((page_kb & 0xFF) << 8) | (planes & 7)


def decode_header(header):
    return {
        "kind": (header >> 124) & 0xF,
        "tag": (header >> 64) & MASK32,
        "wl": (header >> 32) & 0xFFFF,
        "sector": (header >> 9) & 3,
        "mode": (header >> 8) & 1,
        "page": (header >> 6) & 3,
        "plane": (header >> 4) & 3,
        "die": header & 0xF,
    }


def status_word(code, stream=0, die=0, plane=0, page=0, mode=0, sector=0, wl=0, low=0):
    return ((code & 0xF) << 60 | (stream & 1) << 59 | (die & 0xF) << 55 | (plane & 3) << 53
            | (page & 3) << 51 | (mode & 1) << 50 | (sector & 3) << 48 | (wl & 0xFFFF) << 32
            | (low & MASK32))


def sector_crc(header, tag, sector, variant):
    crc = crc_update(MASK32, header, 128)
    for beat in range(BEATS_PER_SECTOR):
        crc = crc_update(crc, data_beat(tag, sector, beat, variant), 128)
    return crc


def page_crc(tag, sectors, variant):
    crc = MASK32
    for sector in range(sectors):
        for beat in range(BEATS_PER_SECTOR):
            crc = crc_update(crc, data_beat(tag, sector, beat, variant), 128)
    return crc


class Entry:
    def __init__(self, wl, mode, owner, planes, sectors, units, descriptor):
        self.wl = wl
        self.mode = mode
        self.owner = owner
        self.planes = planes
        self.sectors = sectors
        self.units = units
        self.next = 0
        self.descriptor = descriptor

    def is_open(self):
        return self.next < self.units


class PagModel:
    """Block state at transaction level: configuration, tracker and outputs."""

    def __init__(self, tracker_entries=64):
        self.group = tracker_entries // 16
        self.reset()

    def reset(self):
        self.planes = 4
        self.page_kb = 16
        self.die_map = 0xFFFF
        self.entries = [[None] * self.group for _ in range(16)]
        self.channels = [[] for _ in range(4)]
        self.reports = {HOST: [], READBACK: [], SEQUENCER: []}

    # Configuration in force

    def sectors(self):
        return self.page_kb // 4

    # Header checks done at the first header of a plane-page

    def header_error(self, stream, fields):
        """Format or die error of a plane-page's first header, else None."""
        if fields["kind"] != KIND_SECTOR:
            return FORMAT_ERROR
        if fields["sector"] != 0:
            return FORMAT_ERROR
        if fields["plane"] >= self.planes or fields["page"] == 3:
            return FORMAT_ERROR
        if fields["mode"] == 0 and fields["page"] != 0:
            return FORMAT_ERROR
        if not (self.die_map >> fields["die"]) & 1:
            return DIE_ERROR
        return None

    def index_of(self, fields):
        return fields["page"] * self.planes + fields["plane"]

    def units_of(self, fields):
        return self.planes * (3 if fields["mode"] else 1)

    def find(self, fields):
        for slot, entry in enumerate(self.entries[fields["die"]]):
            if entry is not None and entry.wl == fields["wl"] and entry.mode == fields["mode"]:
                return slot
        return None

    def rules(self, stream, fields):
        """Tracker rules: 'pass', 'wait' or 'order'."""
        group = self.entries[fields["die"]]
        slot = self.find(fields)
        index = self.index_of(fields)
        if slot is not None:
            entry = group[slot]
            if entry.owner == stream and entry.next == index:
                return "pass"
            return "order"
        if index != 0 or any(e is not None and e.is_open() for e in group):
            return "order"
        if all(e is not None for e in group):
            return "wait"
        return "pass"

    def lookup(self, stream, header):
        fields = decode_header(header)
        code = self.header_error(stream, fields)
        if code is not None:
            return code
        outcome = self.rules(stream, fields)
        if outcome == "order":
            return ORDER_ERROR
        if outcome == "wait":
            raise ValueError("scenario reaches a full tracker in the model")
        return None

    def commit(self, stream, header, variant, record):
        """Apply a plane-page whose sectors all arrived with good CRC."""
        fields = decode_header(header)
        outcome = self.rules(stream, fields)
        if outcome != "pass":
            return ORDER_ERROR
        group = self.entries[fields["die"]]
        slot = self.find(fields)
        if slot is None:
            slot = group.index(None)
            group[slot] = Entry(fields["wl"], fields["mode"], stream, self.planes,
                                self.sectors(), self.units_of(fields), header)
        entry = group[slot]
        index = self.index_of(fields)
        entry.next += 1
        channel = fields["die"] // 4
        self.channels[channel].append({
            "channel": channel, "die": fields["die"], "plane": fields["plane"],
            "page": fields["page"], "mode": fields["mode"], "wl": fields["wl"],
            "tag": fields["tag"], "sectors": entry.sectors, "variant": variant,
            "crc": page_crc(fields["tag"], entry.sectors, variant),
            "index": index, "units": entry.units, "record": record,
        })
        if entry.next == entry.units:
            # Drains always finish in the model, so the entry frees here.
            desc = decode_header(entry.descriptor)
            self.reports[SEQUENCER].append({
                "word": status_word(UNIT_COMPLETE, entry.owner, desc["die"], desc["plane"],
                                    desc["page"], desc["mode"], 0, desc["wl"], desc["tag"]),
                "mask": (1 << 64) - 1, "record": record})
            group[slot] = None
        return None

    def report(self, stream, code, header=None, sector=0, low=0, mask=(1 << 64) - 1, record=0):
        if header is not None and decode_header(header)["kind"] == KIND_SECTOR:
            f = decode_header(header)
            word = status_word(code, stream, f["die"], f["plane"], f["page"], f["mode"],
                               sector, f["wl"], low)
        else:
            word = status_word(code, stream, sector=sector, low=low)
        self.reports[stream].append({"word": word, "mask": mask, "record": record})

    def config(self, stream, header, bad_crc=False, record=0):
        """Configuration packet; returns the status code sent."""
        low = header & MASK32
        if stream == READBACK:
            self.report(stream, FORMAT_ERROR, record=record)
            return FORMAT_ERROR
        if bad_crc:
            # Only code and stream are fixed for a configuration packet's CRC error.
            self.report(stream, CRC_ERROR, mask=0xF8 << 56, record=record)
            return CRC_ERROR
        die_map = (header >> 16) & 0xFFFF
        page_kb = (header >> 8) & 0xFF
        planes = header & 7
        if planes not in (1, 2, 4) or page_kb not in (4, 8, 16):
            self.report(stream, CONFIG_REFUSED, low=low, record=record)
            return CONFIG_REFUSED
        if any(e is not None for group in self.entries for e in group):
            self.report(stream, CONFIG_BUSY, low=low, record=record)
            return CONFIG_BUSY
        self.planes, self.page_kb, self.die_map = planes, page_kb, die_map
        self.report(stream, CONFIG_APPLIED, low=low, record=record)
        return CONFIG_APPLIED
