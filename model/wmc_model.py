# ==============================================================
# wmc_model.py  Reference model of the warp memory coalescer
# ==============================================================

from dataclasses import dataclass, field

# --------------------------------------------------------------
# Sizes
# --------------------------------------------------------------

THREADS = 8
BEATS = 4
GROUPS = BEATS
MERGE_LINES = 16
SECTORS = 4
WORDS = 8
PASSES = 2


# --------------------------------------------------------------
# Address fields
# --------------------------------------------------------------

def line_of(address):
    return (address >> 7) & ((1 << 33) - 1)


def offset_of(address):
    return address & 0x7F


def sector_of(offset):
    return (offset >> 5) & 0x3


def word_of(offset):
    return (offset >> 2) & 0x7


def cache_port(line):
    return line & 1


def request_tag(pass_number, index):
    return (pass_number << 4) | index


def cache_tag(tile, slot, pass_number, index):
    return (tile << 8) | (slot << 5) | request_tag(pass_number, index)


def split_cache_tag(tag):
    return (tag >> 8) & 0x7, (tag >> 5) & 0x7, (tag >> 4) & 0x1, tag & 0xF


# --------------------------------------------------------------
# Records
# --------------------------------------------------------------

@dataclass
class Beat:
    addresses: list
    mask: int


@dataclass
class Warp:
    beats: list
    write: bool = False
    sm_tag: int = 0


@dataclass
class LineRequest:
    pass_number: int
    index: int
    line: int
    sectors: int
    write: bool

    @property
    def tag(self):
        return request_tag(self.pass_number, self.index)

    @property
    def port(self):
        return cache_port(self.line)


@dataclass
class ThreadRecord:
    active: bool = False
    tag: int = 0
    offset: int = 0


@dataclass
class ReturnCycle:
    group: int
    mask: int
    words: list
    sm_tag: int


@dataclass
class Coalesced:
    requests: list
    records: list
    write: bool
    sm_tag: int
    overflow_beat: int = None

    @property
    def passes(self):
        return 1 + (self.overflow_beat is not None)


# --------------------------------------------------------------
# Beat merge
# --------------------------------------------------------------

def merge_beat(beat, lanes=range(THREADS)):
    """Distinct lines of one step in ascending order, with their sector masks."""
    sectors = {}
    for thread in lanes:
        if not (beat.mask >> thread) & 1:
            continue
        address = beat.addresses[thread]
        line = line_of(address)
        sectors[line] = sectors.get(line, 0) | (1 << sector_of(offset_of(address)))
    return [(line, sectors[line]) for line in sorted(sectors)]


# --------------------------------------------------------------
# Merge table and passes
# --------------------------------------------------------------

def coalesce(warp, sort_width=8):
    """Line requests of one warp in allocation order, and its thread records."""
    assert len(warp.beats) == BEATS
    requests = []
    table = {}
    pass_number = 0
    overflow_beat = None
    records = [[ThreadRecord() for _ in range(THREADS)] for _ in range(BEATS)]

    for beat_number, beat in enumerate(warp.beats):
        for first_lane in range(0, THREADS, sort_width):
            lanes = range(first_lane, first_lane + sort_width)
            distinct = merge_beat(beat, lanes)
            misses = [line for line, _ in distinct if line not in table]

            # A 17th line closes pass 0, and the whole step goes again into an empty table
            if len(table) + len(misses) > MERGE_LINES:
                assert pass_number == 0, "a warp never needs a third pass"
                pass_number = 1
                overflow_beat = beat_number
                table = {}

            for line, sectors in distinct:
                if line in table:
                    requests[table[line]].sectors |= sectors
                else:
                    index = len(table)
                    table[line] = len(requests)
                    requests.append(LineRequest(pass_number, index, line, sectors, warp.write))

            for lane in lanes:
                if not (beat.mask >> lane) & 1:
                    continue
                address = beat.addresses[lane]
                request = requests[table[line_of(address)]]
                records[beat_number][lane] = ThreadRecord(active=not warp.write, tag=request.tag,
                                                          offset=offset_of(address))

    return Coalesced(requests, records, warp.write, warp.sm_tag, overflow_beat)


# --------------------------------------------------------------
# Warp slot and scatter
# --------------------------------------------------------------

@dataclass
class WarpSlot:
    sm_tag: int
    records: list = field(default_factory=list)

    @classmethod
    def from_coalesced(cls, coalesced):
        records = [[ThreadRecord(r.active, r.tag, r.offset) for r in entry]
                   for entry in coalesced.records]
        return cls(coalesced.sm_tag, records)

    @property
    def waiting(self):
        return sum(r.active for entry in self.records for r in entry)

    def scatter(self, tag, sector, data):
        """Return-port cycles for one sector; an empty list means it was unmatched."""
        cycles = []
        for group in range(GROUPS):
            mask = 0
            words = [None] * THREADS
            for lane, record in enumerate(self.records[group]):
                if record.active and record.tag == tag and sector_of(record.offset) == sector:
                    mask |= 1 << lane
                    words[lane] = data[word_of(record.offset)]
                    record.active = False
            if mask:
                cycles.append(ReturnCycle(group, mask, words, self.sm_tag))
        return cycles


def sector_data(memory, line, sector):
    base = (line << 7) | (sector << 5)
    return [memory(base + 4 * word) for word in range(WORDS)]


def return_cycles(warp, memory=lambda address: address, sort_width=8):
    """Every return-port cycle of a load warp, its sectors taken in request order."""
    coalesced = coalesce(warp, sort_width)
    slot = WarpSlot.from_coalesced(coalesced)
    cycles = []
    for request in coalesced.requests:
        for sector in range(SECTORS):
            if (request.sectors >> sector) & 1:
                data = sector_data(memory, request.line, sector)
                cycles.extend(slot.scatter(request.tag, sector, data))
    return cycles


# --------------------------------------------------------------
# Latency and rates
# --------------------------------------------------------------

def first_line_latency(sort_width=8, sort_stages=None, added_stages=0):
    """Edges from beat 0's transfer to the edge that loads the cache port register."""
    steps = THREADS * BEATS // sort_width
    if sort_stages is None:
        sort_stages = 3
    merge_and_compare = 2
    loop = 1
    writes_issue_spine = 4
    return sort_stages + merge_and_compare + loop + (steps - 1) + writes_issue_spine + added_stages


def warp_interval(sort_width=8):
    return THREADS * BEATS // sort_width


def reply_entry_hold(cache_latency, scatter_cycles=1):
    """Cycles a reply-buffer entry is reserved, from selection to its late release."""
    return 2 + cache_latency + 2 + scatter_cycles + 1


def lone_tile_interval(cache_latency, sectors_per_warp=4, entries=8):
    return sectors_per_warp * reply_entry_hold(cache_latency) / entries


def allowed_cache_latency(warp_slots=8, interval=4):
    round_trip = warp_slots * interval
    slot_to_cache = 7
    reply_to_free = 2 + 1 + GROUPS + 2
    return round_trip - slot_to_cache - reply_to_free
