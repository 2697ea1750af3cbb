# ============================================================================
# vws_model.py : reference model of the hand-off outcome
# ============================================================================

import dataclasses
import re

GRANULE_BITS     = 5
RUN_ENTRIES      = 8
BIN_REGIONS      = 16
STORE_SLOTS      = 512
INFLIGHT_ENTRIES = 64
DEFAULT_BINS     = 6
CLOSE_IDLE       = 32

# IDENT version byte of each release
RELEASES = {"1.0": 0x01, "1.1": 0x02}
RELEASE  = "1.1"

OPCODE_READ  = 0x01
OPCODE_WRITE = 0x02
OPCODE_FLUSH = 0x03

RESULT_DONE             = 0x00
RESULT_UNKNOWN_OPCODE   = 0x01
RESULT_UNKNOWN_REGISTER = 0x02
RESULT_READ_ONLY        = 0x03

# Error status bits
ERROR_STORE_UNCORRECTABLE  = 1 << 0
ERROR_RUNBUF_UNCORRECTABLE = 1 << 1
ERROR_FIFO_UNCORRECTABLE   = 1 << 2
ERROR_MALFORMED            = 1 << 3
ERROR_WATERMARK_BACKWARDS  = 1 << 4
ERROR_STRAY_COMPLETION     = 1 << 5
ERROR_FIFO_CORRECTED       = 1 << 6
ERROR_STICKY_TO_RESET      = ERROR_FIFO_UNCORRECTABLE | ERROR_FIFO_CORRECTED

FULL_MASK = (1 << 64) - 1
DATA_MASK = (1 << 32) - 1

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Register:
    index:   int
    name:    str
    access:  str
    width:   int
    version: int


REGISTERS = [
    Register(0x00, "IDENT",                  "RO",   32, 0x01),
    Register(0x01, "DRAIN_RUNS",             "RW",   5,  0x01),
    Register(0x02, "DRAIN_AGE",              "RW",   16, 0x01),
    Register(0x03, "STORE_LIMIT",            "RW",   10, 0x01),
    Register(0x04, "ERROR_STATUS",           "RW1C", 7,  0x01),
    Register(0x05, "ERROR_INJECT",           "RW",   4,  0x01),
    Register(0x06, "CORRECTED_COUNT",        "RO",   16, 0x01),
    Register(0x07, "UNCORRECTABLE_COUNT",    "RO",   16, 0x01),
    Register(0x08, "MALFORMED_COUNT",        "RO",   16, 0x01),
    Register(0x09, "STRAY_COMPLETION_COUNT", "RO",   16, 0x01),
    Register(0x0A, "VICTIM_COUNT",           "RO",   32, 0x01),
    Register(0x0B, "EXTENT_COUNT",           "RO",   32, 0x01),
    Register(0x0C, "STORE_OCCUPANCY",        "RO",   10, 0x01),
    Register(0x0D, "INFLIGHT_OCCUPANCY",     "RO",   7,  0x01),
    Register(0x0E, "WATERMARK_LOW",          "RO",   32, 0x01),
    Register(0x0F, "WATERMARK_HIGH",         "RO",   32, 0x01),
    Register(0x10, "EXTENT_BOUNDARY",        "RW",   3,  0x02),
]

REGISTER_BY_NAME = {register.name: register for register in REGISTERS}


def registers_of(release):
    """Registers that a release decodes, by index."""
    version = RELEASES[release]
    return {register.index: register for register in REGISTERS if register.version <= version}


# Registers whose value follows the drain, sampled once every eligible
# generation has been seen handed off
DRAIN_REGISTERS = {0x04, 0x06, 0x07, 0x0B, 0x0C}


class CaseError(Exception):
    def __init__(self, line, message):
        super().__init__(f"line {line}: {message}")
        self.line    = line
        self.message = message


# ----------------------------------------------------------------------------
# Case records
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Record:
    kind: str
    args: list
    line: int


def parse_number(text, line):
    try:
        return int(text, 0)
    except ValueError:
        raise CaseError(line, f"not a number: {text}") from None


def parse_register(text, line):
    if text.upper() in REGISTER_BY_NAME:
        return REGISTER_BY_NAME[text.upper()].index
    return parse_number(text, line)


BEAT_RECORDS = {"victim", "malformed", "beat", "read", "write", "flush", "config"}

RECORD_ARGUMENTS = {
    "victim":      (3, 3),
    "malformed":   (4, 4),
    "beat":        (2, 2),
    "read":        (1, 1),
    "write":       (2, 2),
    "flush":       (0, 0),
    "config":      (3, 3),
    "watermark":   (1, 2),
    "wait":        (0, 0),
    "reuse":       (1, 1),
    "completions": (1, 1),
    "stray":       (1, 1),
    "idle":        (1, 1),
    "sequence":    (5, 5),
    "random":      (6, 6),
}


def parse_case(text):
    records = []
    for number, raw in enumerate(text.splitlines(), start=1):
        body = raw.split("#", 1)[0].split()
        if not body:
            continue
        kind = body[0].lower()
        words = body[1:]
        if kind not in RECORD_ARGUMENTS:
            raise CaseError(number, f"unknown record {kind}")
        low, high = RECORD_ARGUMENTS[kind]
        if not low <= len(words) <= high:
            raise CaseError(number, f"{kind} takes {low} to {high} fields, found {len(words)}")
        if kind in ("read", "write"):
            args = [parse_register(words[0], number)] + [parse_number(word, number) for word in words[1:]]
        elif kind == "completions":
            if words[0] not in ("hold", "release"):
                raise CaseError(number, "completions takes hold or release")
            args = [words[0]]
        else:
            args = [parse_number(word, number) for word in words]
        records.append(Record(kind, args, number))
    return records


def splitmix64(state):
    state = (state + 0x9E3779B97F4A7C15) & ((1 << 64) - 1)
    value = state
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & ((1 << 64) - 1)
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & ((1 << 64) - 1)
    return state, value ^ (value >> 31)


def expand(records):
    """Replace the generator records by the victims and watermarks they stand for."""
    expanded = []
    for record in records:
        if record.kind == "sequence":
            address, count, step, frame, lsn = record.args
            for index in range(count):
                expanded.append(Record("victim", [address + index * step, (frame + index) & 0xFFFF, lsn + index],
                                       record.line))
        elif record.kind == "random":
            seed, count, span, frame, lsn, trail = record.args
            state = seed
            for index in range(count):
                state, value = splitmix64(state)
                expanded.append(Record("victim", [value % span, (frame + index) & 0xFFFF, lsn + index], record.line))
                # The log writer trails the arrivals by TRAIL victims, in steps of 16
                if trail and index % 16 == 15 and index >= trail:
                    expanded.append(Record("watermark", [lsn + index - trail], record.line))
        else:
            expanded.append(record)
    return expanded


# ----------------------------------------------------------------------------
# Outcome
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Victim:
    address:  int
    frame:    int
    lsn:      int
    order:    int
    errors:   set = dataclasses.field(default_factory=set)
    boundary: int = GRANULE_BITS


@dataclasses.dataclass
class Generation:
    bin:      int
    number:   int
    entries:  list
    highest:  int
    extents:  list = dataclasses.field(default_factory=list)
    boundary: int = GRANULE_BITS


@dataclasses.dataclass
class Step:
    kind:   str
    line:   int
    fields: dict


@dataclasses.dataclass
class Status:
    opcode:   int
    register: int
    result:   int
    data:     int
    mask:     int
    line:     int

    @property
    def word(self):
        return (self.opcode << 56) | (self.result << 48) | (self.register << 40) | (self.data & DATA_MASK)


@dataclasses.dataclass
class Outcome:
    release:     str
    bins:        int
    steps:       list
    statuses:    list
    generations: list

    def pages(self, bin_index):
        pages = []
        for generation in self.generations[bin_index]:
            for extent in generation.extents:
                for position, victim in enumerate(extent):
                    pages.append((victim, position == len(extent) - 1, generation.highest))
        return pages

    def reuse_answers(self):
        return [(step.fields["frame"], step.fields["hold"]) for step in self.steps if step.kind == "reuse"]


class Bin:
    def __init__(self, index):
        self.index         = index
        self.open          = []
        self.closed        = None
        self.eligible      = False
        self.flush_pending = False
        self.generations   = []
        self.handed_off    = 0
        self.closes        = 0

    @property
    def draining(self):
        return self.closed is not None and self.eligible

    @property
    def pending(self):
        return self.closed is not None and not self.eligible

    def regions(self):
        closed_regions = 0
        if self.closed is not None:
            closed_regions = -(-len(self.closed.entries) // RUN_ENTRIES)
        return closed_regions + len(self.open) // RUN_ENTRIES

    def full(self):
        return len(self.open) % RUN_ENTRIES == 0 and self.regions() >= BIN_REGIONS


def form_extents(entries, boundary=GRANULE_BITS):
    """Sort one generation by address, equal addresses in arrival order, and cut it into extents."""
    ordered = sorted(entries, key=lambda victim: (victim.address, victim.order))
    for victim in ordered:
        victim.boundary = boundary
    survivors = [victim for victim in ordered if "store_double" not in victim.errors]
    return ordered, cut_extents(survivors)


def cut_extents(pages):
    """Cut pages in read order into extents, each page under the boundary that it was read with."""
    extents = []
    for page in pages:
        if extents:
            previous = extents[-1][-1]

            # The previous page's range ends here, or this page's range starts here
            edge = 1 << min(previous.boundary, page.boundary)
            if page.address == previous.address + 1 and page.address % edge:
                extents[-1].append(page)
                continue
        extents.append([page])
    return extents


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class Model:
    def __init__(self, bins=DEFAULT_BINS, close_idle=CLOSE_IDLE, release=RELEASE):
        if not 1 <= bins <= 16:
            raise ValueError("NUM_BINS must lie between 1 and 16")
        if release not in RELEASES:
            raise ValueError(f"release must be one of {', '.join(RELEASES)}")
        self.release = release
        self.registers = registers_of(release)
        self.bin_count = bins
        self.close_idle = close_idle
        self.bins = [Bin(index) for index in range(bins)]

        # Registers
        self.drain_runs      = 8
        self.drain_age       = 1024
        self.store_limit     = 448
        self.error_status    = 0
        self.error_inject    = 0
        self.extent_boundary = GRANULE_BITS

        # Counters
        self.corrected     = 0
        self.uncorrectable = 0
        self.malformed     = 0
        self.stray         = 0
        self.victims       = 0
        self.extents       = 0

        # Block state
        self.store              = 0
        self.watermark          = 0
        self.watermark_port     = None
        self.watermark_records  = 0
        self.hold_completions   = False
        self.outstanding        = []
        self.settled            = True
        self.recent_arrivals    = 0
        self.arrival_order      = 0
        self.injection          = None
        self.injection_lagging  = False
        self.stall              = None
        self.backlog            = []
        self.boundary_held      = set()

        self.steps    = []
        self.statuses = []

    # ------------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------------

    def bin_of(self, address):
        return (address >> 5) % self.bin_count

    def ident(self):
        return 0x56570000 | (self.bin_count << 8) | RELEASES[self.release]

    def boundary(self):
        return min(self.extent_boundary, GRANULE_BITS)

    def runs_rule(self, bin_state):
        return 1 <= self.drain_runs <= 16 and len(bin_state.open) // RUN_ENTRIES >= self.drain_runs

    def draining_bins(self):
        return [bin_state for bin_state in self.bins if bin_state.draining]

    def draining_pages(self):
        return sum(len(bin_state.closed.entries) for bin_state in self.draining_bins())

    def emit(self, kind, line, **fields):
        step = Step(kind, line, fields)
        self.steps.append(step)
        return step

    def beat_step(self, line, user, data):
        return self.emit("beat", line, user=user, data=data, stall=0, behind=0)

    def offer(self, user, data, line, process):
        """Process a beat, or queue it behind a victim that waits for room in its bin."""
        if not self.stall:
            process(None)
            return
        step = self.emit("beat", line, user=user, data=data, stall=0, behind=1)
        self.backlog.append((process, step, line))

    def saturate(self, value):
        return min(value, 0xFFFF)

    def close_count(self):
        return sum(bin_state.closes for bin_state in self.bins)

    def settle_close(self, closes_before, line):
        # Victims inserted in the close window join the closing generation,
        # so the stream rests until every close just decided has been taken.
        if self.close_idle and self.close_count() != closes_before:
            self.emit("idle", line, cycles=self.close_idle)

    # ------------------------------------------------------------------------
    # Generations
    # ------------------------------------------------------------------------

    def close(self, bin_state, line):
        if not bin_state.open:
            bin_state.flush_pending = False
            return
        if bin_state.closed is not None:
            raise CaseError(line, f"internal: bin {bin_state.index} closes over a closed generation")
        entries = bin_state.open
        if len(entries) % RUN_ENTRIES:
            self.run_written(entries[-1], line)
        bin_state.closes += 1
        bin_state.closed = Generation(bin_state.index, bin_state.closes, entries, max(victim.lsn for victim in entries))
        bin_state.open = []
        bin_state.flush_pending = False
        bin_state.eligible = bin_state.closed.highest <= self.watermark
        if bin_state.eligible:
            self.settled = False

    def run_written(self, victim, line):
        if self.injection and self.injection[0] == "runbuf":
            victim.errors.add("runbuf_single")
            self.injection = None
            self.error_inject &= ~0x8
            self.injection_lagging = True

    def store_rule_certain(self, line, occupancy_low, occupancy_high):
        if self.store_limit == 0:
            return False
        if occupancy_low >= self.store_limit:
            return True
        if occupancy_high < self.store_limit:
            return False
        raise CaseError(line, "STORE_LIMIT decides a close while drains are in progress, so the outcome depends on timing")

    def drain(self, bin_state, line, occupancy_low, occupancy_high):
        generation = bin_state.closed
        generation.boundary = self.boundary()
        ordered, extents = form_extents(generation.entries, generation.boundary)
        generation.entries = ordered
        generation.extents = extents
        bin_state.generations.append(generation)
        for victim in ordered:
            if "store_double" in victim.errors:
                self.uncorrectable = self.saturate(self.uncorrectable + 1)
                self.error_status |= ERROR_STORE_UNCORRECTABLE
                neighbours = [other for other in ordered
                              if other is not victim and abs(other.address - victim.address) <= 1]
                if neighbours:
                    raise CaseError(line, "a dropped page next to another page leaves the extent split open")
            if victim.errors & {"store_single", "runbuf_single"}:
                self.corrected = self.saturate(self.corrected + 1)
        pages = sum(len(extent) for extent in extents)
        if extents and self.injection and self.injection[0] == "fifo":
            self.error_status |= ERROR_FIFO_CORRECTED
            self.injection = None
            self.error_inject &= ~0x8
            self.injection_lagging = True
        bin_state.handed_off += pages
        self.extents = (self.extents + len(extents)) & 0xFFFFFFFF
        self.store -= len(ordered)
        if self.hold_completions:
            self.outstanding.extend(victim.frame for extent in extents for victim in extent)
        bin_state.closed = None
        bin_state.eligible = False

        # A close held back by the drained generation is taken now
        if self.close_held_back(bin_state, line, occupancy_low, occupancy_high):
            self.close(bin_state, line)

    def close_held_back(self, bin_state, line, occupancy_low, occupancy_high):
        if not bin_state.open:
            return False
        if bin_state.flush_pending or self.runs_rule(bin_state):
            return True
        return self.store_rule_certain(line, occupancy_low, occupancy_high)

    def drain_set(self, chosen, line):
        """Drain generations that may run concurrently in the block."""
        occupancy_low = self.store - self.draining_pages() - self.recent_arrivals
        occupancy_before = self.store
        for bin_state in chosen:
            self.drain(bin_state, line, occupancy_low, occupancy_before - len(bin_state.closed.entries))
        self.check_inflight(line)

    def check_inflight(self, line):
        if self.hold_completions and len(self.outstanding) + self.draining_pages() > INFLIGHT_ENTRIES:
            raise CaseError(line, "more pages in flight than the in-flight table holds while completions are withheld")

    def sync(self, chosen, line):
        chosen = [bin_state for bin_state in chosen if bin_state.draining]
        if not chosen:
            return
        if self.stall:
            raise CaseError(line, "a drain must be awaited behind a stalled victim")
        closes_before = self.close_count()
        self.drain_set(chosen, line)
        for bin_state in chosen:
            self.emit("sync", line, bin=bin_state.index, count=bin_state.handed_off)
        self.settle_close(closes_before, line)
        self.settled = False
        self.recent_arrivals = 0

    def sync_all(self, line):
        while self.draining_bins():
            self.sync(self.draining_bins(), line)

    # ------------------------------------------------------------------------
    # Victims
    # ------------------------------------------------------------------------

    def arrival_syncs(self, bin_state, line):
        """Bins whose drain must be seen before this arrival, so that its generation is fixed."""
        needed = set()
        if bin_state.draining:
            store_possible = self.store_limit and self.store + 1 >= self.store_limit
            if bin_state.open and (bin_state.flush_pending or self.runs_rule(bin_state) or store_possible):
                needed.add(bin_state.index)
            count = len(bin_state.open) + 1
            if (count % RUN_ENTRIES == 0 and 1 <= self.drain_runs <= 16
                    and count // RUN_ENTRIES >= self.drain_runs):
                needed.add(bin_state.index)
            if bin_state.full():
                needed.add(bin_state.index)
        if self.store_limit:
            high = self.store + 1
            low = high - self.draining_pages()
            if high >= self.store_limit:
                for other in self.draining_bins():
                    if other.open or other is bin_state or low < self.store_limit:
                        needed.add(other.index)
        if self.store + 1 > STORE_SLOTS:
            needed.update(other.index for other in self.draining_bins())
        return [self.bins[index] for index in sorted(needed)]

    def victim(self, address, frame, lsn, line, step=None):
        if self.drain_age != 0:
            raise CaseError(line, "DRAIN_AGE must be 0 before the first victim, or closing depends on timing")
        if not 0 <= address < (1 << 40) or not 0 <= frame < (1 << 16) or not 0 <= lsn < (1 << 64):
            raise CaseError(line, "victim field out of range")
        bin_state = self.bins[self.bin_of(address)]
        while True:
            needed = self.arrival_syncs(bin_state, line)
            if not needed:
                break
            self.sync(needed, line)
        if self.store + 1 >= STORE_SLOTS:
            raise CaseError(line, "the case fills the store, which closes every open generation at a time that the model does not follow")

        behind = step is not None
        if not behind:
            step = self.beat_step(line, 0, address | (frame << 40) | (lsn << 56))
        victim = Victim(address, frame, lsn, self.arrival_order)
        self.arrival_order += 1

        if bin_state.full():
            if bin_state.pending:
                if behind:
                    raise CaseError(line, "a victim behind a stalled victim finds its own bin full")
                self.stall = (victim, bin_state, step, line)
                return
            raise CaseError(line, f"internal: bin {bin_state.index} is full with an open generation that did not close")
        self.accept(victim, bin_state, line)

    def accept(self, victim, bin_state, line):
        if self.injection and self.injection[0] == "store":
            victim.errors.add("store_double" if self.injection[1] else "store_single")
            self.injection = None
            self.error_inject &= ~0x8
        bin_state.open.append(victim)
        self.store += 1
        self.victims = (self.victims + 1) & 0xFFFFFFFF
        self.recent_arrivals += 1
        if len(bin_state.open) % RUN_ENTRIES == 0:
            self.run_written(bin_state.open[0], line)

        closes_before = self.close_count()
        if (self.runs_rule(bin_state) or bin_state.full()) and bin_state.closed is None:
            self.close(bin_state, line)
        if self.store_limit and self.store >= self.store_limit:
            for other in self.bins:
                if other.open and other.closed is None:
                    self.close(other, line)
        self.settle_close(closes_before, line)

    def malformed_beat(self, data, line, step=None):
        if step is None:
            self.beat_step(line, 0, data)
        self.malformed = self.saturate(self.malformed + 1)
        self.error_status |= ERROR_MALFORMED

    # ------------------------------------------------------------------------
    # Configuration beats
    # ------------------------------------------------------------------------

    def configuration(self, opcode, register, value, data, line, step=None):
        known = register in self.registers

        # Settle what the answer or the new threshold depends on
        if opcode == OPCODE_READ and known:
            if register in DRAIN_REGISTERS or (register == 0x0D and self.hold_completions):
                self.sync_all(line)
        if opcode == OPCODE_WRITE and known and register in (0x01, 0x03, 0x10):
            self.sync_all(line)
        if opcode == OPCODE_WRITE and register == 0x05 and value & 0x8:
            self.sync_all(line)

        if step is None:
            self.beat_step(line, 1, data)

        if opcode == OPCODE_FLUSH:
            closes_before = self.close_count()
            for bin_state in self.bins:
                if not bin_state.open:
                    continue
                if bin_state.closed is None:
                    self.close(bin_state, line)
                else:
                    bin_state.flush_pending = True
            self.answer(opcode, 0, RESULT_DONE, 0, FULL_MASK, line)
            self.settle_close(closes_before, line)
            return
        if opcode not in (OPCODE_READ, OPCODE_WRITE):
            self.answer(opcode, register, RESULT_UNKNOWN_OPCODE, 0, FULL_MASK, line)
            return
        if not known:
            self.answer(opcode, register, RESULT_UNKNOWN_REGISTER, 0, FULL_MASK, line)
            return
        if opcode == OPCODE_WRITE:
            if self.registers[register].access == "RO":
                self.answer(opcode, register, RESULT_READ_ONLY, 0, FULL_MASK, line)
                return
            self.write(register, value, line)
        stored, mask = self.read(register)
        self.answer(opcode, register, RESULT_DONE, stored, mask, line)

    def write(self, register, value, line):
        width = self.registers[register].width
        value &= (1 << width) - 1
        if register == 0x01:
            self.drain_runs = value
            for bin_state in self.bins:
                if bin_state.closed is None and self.runs_rule(bin_state):
                    raise CaseError(line, f"DRAIN_RUNS closes bin {bin_state.index} at once, so the boundary depends on timing")
        elif register == 0x02:
            self.drain_age = value
        elif register == 0x03:
            self.store_limit = value
            if value and self.store >= value and any(bin_state.open for bin_state in self.bins):
                raise CaseError(line, "STORE_LIMIT closes generations at once, so the boundary depends on timing")
        elif register == 0x04:
            clear = value & ~ERROR_STICKY_TO_RESET
            self.error_status &= ~clear
            if self.watermark_port is not None and self.watermark_port < self.watermark:
                self.error_status |= ERROR_WATERMARK_BACKWARDS
        elif register == 0x05:
            self.error_inject = value
            self.injection = None
            self.injection_lagging = False
            if value & 0x8:
                target = value & 0x3
                double = bool(value & 0x4)
                if target == 3:
                    raise CaseError(line, "ERROR_INJECT target 3 is not defined")
                if double and target != 0:
                    raise CaseError(line, "the model covers double errors in the store only")
                if target == 1 and any(bin_state.closed is not None and bin_state.open for bin_state in self.bins):
                    raise CaseError(line, "arm the run buffer only while no close is held back")
                self.injection = (("store", "runbuf", "fifo")[target], double)
        elif register == 0x10:
            self.extent_boundary = value

            # Nothing drains here, but a held generation freed before the answer
            # is seen may have its pages read on either side of the write.
            self.boundary_held.update(bin_state.index for bin_state in self.bins if bin_state.closed is not None)

    def read(self, register):
        """Register value and the mask of its bits that are fixed when the READ is processed."""
        drain_quiet = not self.draining_bins()
        value_mask = DATA_MASK
        if register == 0x00:
            value = self.ident()
        elif register == 0x01:
            value = self.drain_runs
        elif register == 0x02:
            value = self.drain_age
        elif register == 0x03:
            value = self.store_limit
        elif register == 0x04:
            value = self.error_status
            if not self.settled:
                value_mask &= ~(ERROR_FIFO_UNCORRECTABLE | ERROR_WATERMARK_BACKWARDS
                                | ERROR_STRAY_COMPLETION | ERROR_FIFO_CORRECTED)
            if not drain_quiet:
                value_mask &= ~(ERROR_STORE_UNCORRECTABLE | ERROR_RUNBUF_UNCORRECTABLE)
        elif register == 0x05:
            value = self.error_inject
            if self.injection_lagging and not self.settled:
                value_mask &= ~0x8
        elif register == 0x06:
            value = self.corrected
        elif register == 0x07:
            value = self.uncorrectable
        elif register == 0x08:
            value = self.malformed
        elif register == 0x09:
            value = self.stray
            if not self.settled:
                value_mask = 0
        elif register == 0x0A:
            value = self.victims
        elif register == 0x0B:
            value = self.extents
        elif register == 0x0C:
            value = self.store
        elif register == 0x0D:
            value = len(self.outstanding) if self.hold_completions else 0
            if not self.settled and not self.hold_completions:
                value_mask = 0
        elif register == 0x0E:
            value = self.watermark & DATA_MASK
            if not self.settled:
                value_mask = 0
        elif register == 0x0F:
            value = self.watermark >> 32
            if not self.settled:
                value_mask = 0
        else:
            value = self.extent_boundary
        return value, (FULL_MASK & ~DATA_MASK) | value_mask

    def answer(self, opcode, register, result, data, mask, line):
        self.statuses.append(Status(opcode, register & 0xFF, result, data & DATA_MASK, mask, line))

    # ------------------------------------------------------------------------
    # Other records
    # ------------------------------------------------------------------------

    def set_watermark(self, lsn, delay, line):
        if not 0 <= lsn < (1 << 64):
            raise CaseError(line, "watermark out of range")
        self.watermark_records += 1
        self.emit("watermark", line, lsn=lsn, delay=delay)
        self.watermark_port = lsn
        self.settled = False
        if lsn < self.watermark:
            self.error_status |= ERROR_WATERMARK_BACKWARDS
            return
        self.watermark = lsn
        for bin_state in self.bins:
            if bin_state.pending and bin_state.closed.highest <= lsn:
                if bin_state.index in self.boundary_held:
                    raise CaseError(line, f"bin {bin_state.index} drains before the EXTENT_BOUNDARY write is seen at a wait, "
                                          "so its boundary depends on timing")
                bin_state.eligible = True

        # A victim held at a full bin enters when the drain frees its regions
        if self.stall:
            victim, bin_state, step, stall_line = self.stall
            if bin_state.pending:
                return
            pages = len(bin_state.closed.entries)
            if self.close_held_back(bin_state, stall_line, self.store - self.draining_pages(), self.store - pages):
                raise CaseError(stall_line, "a stalled victim meets a held-back close, so its generation depends on timing")
            self.stall = None
            backlog, self.backlog = self.backlog, []
            step.fields["stall"] = self.watermark_records
            for _, behind_step, _ in backlog:
                behind_step.fields["stall"] = self.watermark_records

            # The victim enters as soon as the drain frees a region, so the bin
            # keeps its draining generation and the occupancy lies between the bounds.
            high = self.store + 1
            low = high - self.draining_pages()
            if self.store_limit and low < self.store_limit <= high:
                raise CaseError(stall_line, "STORE_LIMIT decides a close while the stalled victim's drain is in progress")
            mark = len(self.steps)
            self.accept(victim, bin_state, stall_line)

            # Beats behind it are already at the port, so none may need a sync or a rest before it
            for process, behind_step, behind_line in backlog:
                if len(self.steps) != mark:
                    raise CaseError(behind_line, f"the stream must rest before this beat, but it waits behind the victim of line {stall_line}")
                process(behind_step)
                if any(later.kind != "idle" for later in self.steps[mark:]):
                    raise CaseError(behind_line, f"this beat needs a drain seen first, but it waits behind the victim of line {stall_line}")

    def wait(self, line):
        if self.stall:
            raise CaseError(line, "the case waits behind a victim that can never enter its bin")
        while self.draining_bins():
            self.drain_set(self.draining_bins(), line)
        self.check_inflight(line)
        if not self.hold_completions:
            self.outstanding = []
        self.emit("wait", line, count=sum(bin_state.handed_off for bin_state in self.bins))
        self.settled = True
        self.injection_lagging = False
        self.recent_arrivals = 0
        self.boundary_held = set()

    def reuse(self, frame, line):
        if not self.settled or self.stall:
            raise CaseError(line, "a reuse answer is fixed only right after a wait")
        self.emit("reuse", line, frame=frame & 0xFFFF, hold=int((frame & 0xFFFF) in self.outstanding))

    def completions(self, mode, line):
        if mode == "hold":
            if not self.settled:
                raise CaseError(line, "completions are withheld only right after a wait")
            self.hold_completions = True
            self.outstanding = []
        else:
            self.hold_completions = False
            if self.outstanding:
                self.settled = False
            self.outstanding = []
        self.emit("completions", line, hold=int(mode == "hold"))

    def stray_completion(self, tag, line):
        if not self.settled or self.outstanding or self.stall:
            raise CaseError(line, "a stray completion is fixed only right after a wait with nothing in flight")
        self.emit("stray", line, tag=tag & 0x7F)
        self.stray = self.saturate(self.stray + 1)
        self.error_status |= ERROR_STRAY_COMPLETION
        self.settled = False

    # ------------------------------------------------------------------------
    # Case
    # ------------------------------------------------------------------------

    def beat_record(self, kind, args, line):
        if kind == "victim":
            address, frame, lsn = args
            if not 0 <= address < (1 << 40) or not 0 <= frame < (1 << 16) or not 0 <= lsn < (1 << 64):
                raise CaseError(line, "victim field out of range")
            self.offer(0, address | (frame << 40) | (lsn << 56), line,
                       lambda step: self.victim(address, frame, lsn, line, step))
            return
        if kind == "malformed":
            address, frame, lsn, opcode = args
            if not 1 <= opcode <= 0xFF:
                raise CaseError(line, "a malformed victim needs an opcode of 1 to 255")
            user, data = 0, address | (frame << 40) | (lsn << 56) | (opcode << 120)
        elif kind == "beat":
            user, data = args
            if user not in (0, 1) or not 0 <= data < (1 << 128):
                raise CaseError(line, "beat takes a TUSER bit and 128 data bits")
        elif kind == "read":
            user, data = 1, (OPCODE_READ << 120) | ((args[0] & 0xFF) << 32)
        elif kind == "write":
            register, value = args
            user, data = 1, (OPCODE_WRITE << 120) | ((register & 0xFF) << 32) | (value & DATA_MASK)
        elif kind == "flush":
            user, data = 1, OPCODE_FLUSH << 120
        else:
            opcode, register, value = args
            user, data = 1, ((opcode & 0xFF) << 120) | ((register & 0xFF) << 32) | (value & DATA_MASK)

        opcode = data >> 120
        if user:
            process = lambda step: self.configuration(opcode, (data >> 32) & 0xFF, data & DATA_MASK, data, line, step)
        elif opcode:
            process = lambda step: self.malformed_beat(data, line, step)
        else:
            process = lambda step: self.victim(data & ((1 << 40) - 1), (data >> 40) & 0xFFFF,
                                               (data >> 56) & ((1 << 64) - 1), line, step)
        self.offer(user, data, line, process)

    def run(self, records):
        for record in expand(records):
            kind, args, line = record.kind, record.args, record.line
            if kind in BEAT_RECORDS:
                self.beat_record(kind, args, line)
            elif kind == "watermark":
                self.set_watermark(args[0], args[1] if len(args) > 1 else 0, line)
            elif kind == "wait":
                self.wait(line)
            elif kind == "reuse":
                self.reuse(args[0], line)
            elif kind == "completions":
                self.completions(args[0], line)
            elif kind == "stray":
                self.stray_completion(args[0], line)
            elif kind == "idle":
                if self.backlog:
                    raise CaseError(line, "an idle stream behind beats that wait at the port")
                self.emit("idle", line, cycles=args[0])

        # Every case ends with its completions returned and the block quiet
        last = records[-1].line if records else 0
        if self.hold_completions:
            self.completions("release", last)
        if not self.steps or self.steps[-1].kind != "wait" or not self.settled:
            self.wait(last)
        return Outcome(self.release, self.bin_count, self.steps, self.statuses,
                       [bin_state.generations for bin_state in self.bins])


def run_case(text, bins=DEFAULT_BINS, close_idle=CLOSE_IDLE, release=RELEASE):
    return Model(bins, close_idle, release).run(parse_case(text))


OPCODE_NAMES = {OPCODE_READ: "READ", OPCODE_WRITE: "WRITE", OPCODE_FLUSH: "FLUSH"}
RESULT_NAMES = {0: "done", 1: "unknown-opcode", 2: "unknown-register", 3: "read-only"}


def register_name(index, release=RELEASE):
    register = registers_of(release).get(index)
    return register.name if register else f"0x{index:02X}"


def describe_status(status, release=RELEASE):
    opcode = OPCODE_NAMES.get(status.opcode, f"0x{status.opcode:02X}")
    value_mask = status.mask & DATA_MASK
    if value_mask == DATA_MASK:
        data = f"0x{status.data:08X}"
    elif value_mask == 0:
        data = "any"
    else:
        data = f"0x{status.data & value_mask:08X}/0x{value_mask:08X}"
    register = "-" if status.opcode == OPCODE_FLUSH else register_name(status.register, release)
    return f"{opcode:<8} {register:<24} {RESULT_NAMES[status.result]:<17} {data}"


_NAME_PATTERN = re.compile(r"^[a-z][a-z0-9_]*$")


def valid_case_name(name):
    return bool(_NAME_PATTERN.match(name))
