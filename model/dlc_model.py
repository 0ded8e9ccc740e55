# LenaDelta-DLC reference model

import argparse
import random
import sys

MASK16 = 0xFFFF
MASK18 = 0x3FFFF
MASK36 = (1 << 36) - 1
MASK38 = (1 << 38) - 1
MASK40 = (1 << 40) - 1

SETS = 256
WAYS = 4
BANKS = 4
SOURCES = 16
SLOTS = 2
REGION_COUNT = 32768
HALF_SEQUENCE = 32768

# register addresses
REG_ID = 0x00
REG_STATUS = 0x01
REG_SRC_ENABLE = 0x02
REG_ARM = 0x03
REG_FLAGS = 0x04
REG_CUT = 0x10
REG_WATERMARK = 0x20
REG_CNT_RECORDS = 0x30
REG_CNT_MARKERS = 0x31
REG_CNT_REPEATS = 0x32
REG_CNT_SPILLS = 0x33
REG_CNT_ABOVE_64G = 0x34
REG_CNT_LATE = 0x35
REG_CNT_REGIONS = 0x36
REG_CNT_RUNS = 0x37
REG_CNT_ROUNDS = 0x38

ID_VALUE = 0x444C4301

# arm results
ARM_NONE = 0
ARM_ARMED = 1
ARM_ALREADY_OPEN = 2
ARM_BUSY = 3
ARM_CUTS_MISSING = 4
ARM_WRONG_ROUND = 5
ARM_TOO_FAR = 6

# sticky flags
FLAG_ARM_BUSY = 1 << 0
FLAG_ARM_CUTS_MISSING = 1 << 1
FLAG_ARM_WRONG_ROUND = 1 << 2
FLAG_ARM_TOO_FAR = 1 << 3
FLAG_ABOVE_64G = 1 << 4
FLAG_LATE = 1 << 5

ARM_FLAG = {
    ARM_BUSY: FLAG_ARM_BUSY,
    ARM_CUTS_MISSING: FLAG_ARM_CUTS_MISSING,
    ARM_WRONG_ROUND: FLAG_ARM_WRONG_ROUND,
    ARM_TOO_FAR: FLAG_ARM_TOO_FAR,
}

# list word types
WORD_RUN = 0
WORD_REGION = 1
WORD_END = 2


# hash and fold

# frame, bank, set and tag of the specification's examples
HASH_EXAMPLES = [
    (0x00_0000_0010, 1, 0x41, 0x0040_8010),
    (0x00_0001_2345, 1, 0x27, 0x041B_213D),
    (0x12_3456_789A, 1, 0xF6, 0x10DF_F10E),
]


def rotl18(value, amount):
    return ((value << amount) | (value >> (18 - amount))) & MASK18


def mix(x):
    left = (x >> 18) & MASK18
    right = x & MASK18
    right1 = right ^ rotl18(left, 5) ^ rotl18(left, 12)
    left1 = left ^ rotl18(right1, 3) ^ rotl18(right1, 10)
    right2 = right1 ^ rotl18(left1, 7) ^ rotl18(left1, 14)
    return (left1 << 18) | right2


def unmix(y):
    left1 = (y >> 18) & MASK18
    right2 = y & MASK18
    right1 = right2 ^ rotl18(left1, 7) ^ rotl18(left1, 14)
    left = left1 ^ rotl18(right1, 3) ^ rotl18(right1, 10)
    right = right1 ^ rotl18(left, 5) ^ rotl18(left, 12)
    return (left << 18) | right


def fold(key):
    value = 0
    for index in range(19):
        value ^= (key >> (2 * index)) & 3
    return value


def key_of(frame):
    return (frame >> 2) & MASK38


def bank_of(frame):
    return (frame & 3) ^ fold(key_of(frame))


def set_tag(frame):
    key = key_of(frame)
    mixed = mix(key >> 2)
    return mixed & 0xFF, ((mixed >> 8) << 2) | (key & 3)


def key_from_set_tag(set_index, tag):
    mixed = ((tag >> 2) << 8) | set_index
    return (unmix(mixed) << 2) | (tag & 3)


def frame_from_key(bank, key):
    return (key << 2) | (bank ^ fold(key))


def region_index(frame):
    # None for a frame at or above 64 GB
    if frame >> 24:
        return None
    return (frame >> 9) & 0x7FFF


def before(sequence, cut):
    distance = (cut - sequence) & MASK16
    return 1 <= distance <= HALF_SEQUENCE - 1


def frame_in_set(bank, set_index, upper, low_key):
    # build a frame in a chosen bank and set from 28 free bits of the mix output
    tag = ((upper & ((1 << 28) - 1)) << 2) | (low_key & 3)
    return frame_from_key(bank, key_from_set_tag(set_index, tag)) & MASK40


# records

def make_record(frame, source, sequence, marker=False):
    return ((1 << 63) if marker else 0) | ((sequence & MASK16) << 44) | ((source & 15) << 40) | (frame & MASK40)


def parse_record(record):
    return {
        "frame": record & MASK40,
        "source": (record >> 40) & 15,
        "sequence": (record >> 44) & MASK16,
        "marker": (record >> 63) & 1,
    }


# list words

def run_word(base, mask):
    return ((base & MASK36) << 16) | (mask & MASK16)


def region_word(index):
    return (1 << 62) | (index & 0x7FFF)


def end_word(regions, runs, round_number):
    return (2 << 62) | ((regions & MASK16) << 32) | ((runs & MASK16) << 16) | (round_number & MASK16)


def word_type(word):
    return (word >> 62) & 3


def run_pages(word):
    base = (word >> 16) & MASK36
    mask = word & MASK16
    return [(base << 4) | bit for bit in range(16) if (mask >> bit) & 1]


def build_stream(round_number, regions, frames):
    words = [region_word(index) for index in sorted(regions)]
    groups = {}
    for frame in frames:
        groups.setdefault(frame >> 4, 0)
        groups[frame >> 4] |= 1 << (frame & 15)
    order = sorted(groups, key=lambda base: (set_tag(base << 4)[0], base))
    words += [run_word(base, groups[base]) for base in order]
    words.append(end_word(len(regions), len(order), round_number))
    return words


# stream checker

def check_round(stream, logged_pages, round_number=None, droppable=None):
    """Return a list of faults of one round's list stream; empty when it is acceptable.

    logged_pages is the round's deduplicated page set. droppable holds the pages that may be
    missing because their spill had no region (at or above 64 GB); by default every logged
    page at or above 64 GB.
    """
    faults = []
    logged = set(logged_pages)
    if droppable is None:
        droppable = {frame for frame in logged if region_index(frame) is None}

    # split the stream
    if not stream or word_type(stream[-1]) != WORD_END:
        faults.append("stream does not end with an end-of-round word")
        body = list(stream)
        end = None
    else:
        body = list(stream[:-1])
        end = stream[-1]
    regions = []
    runs = []
    for position, word in enumerate(body):
        kind = word_type(word)
        if kind == WORD_REGION:
            if runs:
                faults.append("region word at %d after a run word" % position)
            if word & ~((1 << 62) | 0x7FFF):
                faults.append("region word at %d has unused bits set" % position)
            regions.append(word & 0x7FFF)
        elif kind == WORD_RUN:
            if word & ~((MASK36 << 16) | MASK16):
                faults.append("run word at %d has unused bits set" % position)
            if word & MASK16 == 0:
                faults.append("run word at %d has an empty mask" % position)
            runs.append(word)
        elif kind == WORD_END:
            faults.append("end-of-round word at %d before the end" % position)
        else:
            faults.append("word at %d has type 3" % position)

    # check the region order
    for earlier, later in zip(regions, regions[1:]):
        if later <= earlier:
            faults.append("region %d follows region %d" % (later, earlier))

    # check the run order
    keys = [(set_tag(((word >> 16) & MASK36) << 4)[0], (word >> 16) & MASK36) for word in runs]
    for earlier, later in zip(keys, keys[1:]):
        if later <= earlier:
            faults.append("run base 0x%x (set %d) follows base 0x%x (set %d)" % (later[1], later[0], earlier[1], earlier[0]))

    # check the end word
    if end is not None:
        if end & ~((2 << 62) | (MASK16 << 32) | (MASK16 << 16) | MASK16):
            faults.append("end-of-round word has unused bits set")
        if (end >> 32) & MASK16 != len(regions) & MASK16:
            faults.append("end-of-round word counts %d regions, stream has %d" % ((end >> 32) & MASK16, len(regions)))
        if (end >> 16) & MASK16 != len(runs) & MASK16:
            faults.append("end-of-round word counts %d runs, stream has %d" % ((end >> 16) & MASK16, len(runs)))
        if round_number is not None and end & MASK16 != round_number & MASK16:
            faults.append("end-of-round word names round %d, expected %d" % (end & MASK16, round_number))

    # check that every listed page was logged
    listed = set()
    ways = {}
    for word in runs:
        for frame in run_pages(word):
            listed.add(frame)
            place = (bank_of(frame), set_tag(frame)[0])
            ways[place] = ways.get(place, 0) + 1
            if frame not in logged:
                faults.append("page 0x%x listed but not logged" % frame)
    for place, count in sorted(ways.items()):
        if count > WAYS:
            faults.append("bank %d set %d lists %d pages" % (place[0], place[1], count))

    # check that every region holds a logged page
    logged_regions = {region_index(frame) for frame in logged}
    for index in regions:
        if index not in logged_regions:
            faults.append("region %d listed but holds no logged page" % index)

    # check that every logged page is listed
    region_set = set(regions)
    for frame in sorted(logged):
        if frame in listed or frame in droppable:
            continue
        if region_index(frame) in region_set:
            continue
        faults.append("page 0x%x logged but missing" % frame)
    return faults


# table of one bank

class BankTable:

    def __init__(self):
        self.sets = [[[0, 0] for _ in range(WAYS)] for _ in range(SETS)]
        self.draining_slot = None

    def lookup(self, set_index, tag, slot):
        ways = self.sets[set_index]

        # hit in a way that is not free
        for entry in ways:
            if entry[1] and entry[0] == tag:
                entry[1] |= 1 << slot
                return "hit"

        # write the lowest free way
        for entry in ways:
            if entry[1] == 0:
                entry[0] = tag
                entry[1] = 1 << slot
                return "write"

        # a way held only by the draining slot is freed at a time the model does not fix
        if self.draining_slot is not None:
            for entry in ways:
                if entry[1] == 1 << self.draining_slot:
                    return "spill_or_write"
        return "spill"

    def drain_keys(self, slot):
        keys = []
        for set_index in range(SETS):
            found = sorted(key_from_set_tag(set_index, entry[0]) for entry in self.sets[set_index] if (entry[1] >> slot) & 1)
            keys.append(found)
        return keys

    def clear_slot(self, slot):
        for ways in self.sets:
            for entry in ways:
                entry[1] &= ~(1 << slot)


class RoundResult:

    def __init__(self, number, slot):
        self.number = number
        self.slot = slot
        self.pages = set()
        self.regions = set()
        self.above_64g = set()
        self.uncertain_pages = set()
        self.example = None
        self.stream = None
        self.exact = True

    def check(self, stream):
        faults = check_round(stream, self.pages, self.number, self.above_64g | {frame for frame in self.uncertain_pages if region_index(frame) is None})
        if self.exact and list(stream) != self.stream:
            faults.append("stream differs from the exact expected stream")
        return faults


class DlcModel:
    """Transaction-level model: records land in acceptance order, and a round completes as soon
    as every source has passed. With auto_drain off, the drain stays in progress until
    drain_over() is called, as when the end-of-round word is accepted at the list port."""

    def __init__(self, auto_drain=True):
        self.auto_drain = auto_drain
        self.reset()

    # core reset

    def reset(self):
        self.banks = [BankTable() for _ in range(BANKS)]
        self.bitmap = [set(), set()]
        self.src_enable = MASK16
        self.staging_cuts = [0] * SOURCES
        self.active_cuts = [0] * SOURCES
        self.cuts_written = 0
        self.watermark = [0] * SOURCES
        self.watermark_valid = [False] * SOURCES
        self.passed = [False] * SOURCES
        self.newest = 0
        self.older_closing = False
        self.drain_active = False
        self.arm_request = 0
        self.arm_result = ARM_NONE
        self.flags = 0
        self.counters = {name: 0 for name in ("records", "markers", "late", "regions", "runs", "rounds")}
        self.repeat_bound = 0
        self.repeat_low = 0
        self.spill_low = 0
        self.spill_high = 0
        self.above_low = 0
        self.above_high = 0
        self.spill_origins = set()
        self.above_origins = set()
        self.rounds = {0: RoundResult(0, 0)}
        self.completed = []
        self.seen = [set(), set()]
        self.evaluate_passed()

    # round bookkeeping

    def slot_of(self, round_number):
        return round_number & 1

    def older(self):
        return (self.newest - 1) & MASK16

    def evaluate_passed(self):
        for source in range(SOURCES):
            if not (self.src_enable >> source) & 1:
                self.passed[source] = True
            elif self.watermark_valid[source] and not before(self.watermark[source], self.active_cuts[source]):
                self.passed[source] = True

    # registers

    def reg_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_SRC_ENABLE:
            self.src_enable = data & MASK16
            self.evaluate_passed()
        elif address == REG_ARM:
            self.arm(data & MASK16)
        elif address == REG_FLAGS:
            self.flags &= ~data
        elif REG_CUT <= address < REG_CUT + SOURCES:
            self.staging_cuts[address - REG_CUT] = data & MASK16
            self.cuts_written |= 1 << (address - REG_CUT)
        self.try_complete()

    def reg_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return (self.newest | (self.older_closing << 16) | (self.drain_active << 17) | (1 << 18)
                    | ((self.cuts_written == MASK16) << 19))
        if address == REG_SRC_ENABLE:
            return self.src_enable
        if address == REG_ARM:
            return self.arm_request | (self.arm_result << 16)
        if address == REG_FLAGS:
            return self.flags
        if REG_CUT <= address < REG_CUT + SOURCES:
            return self.staging_cuts[address - REG_CUT]
        if REG_WATERMARK <= address < REG_WATERMARK + SOURCES:
            source = address - REG_WATERMARK
            return self.watermark[source] | (self.watermark_valid[source] << 16) | (self.passed[source] << 17)
        exact = {
            REG_CNT_RECORDS: "records",
            REG_CNT_MARKERS: "markers",
            REG_CNT_LATE: "late",
            REG_CNT_REGIONS: "regions",
            REG_CNT_RUNS: "runs",
            REG_CNT_ROUNDS: "rounds",
        }
        if address in exact:
            return self.counters[exact[address]] & 0xFFFFFFFF
        if address in (REG_CNT_REPEATS, REG_CNT_SPILLS, REG_CNT_ABOVE_64G):
            raise ValueError("register 0x%02x depends on timing; use counter_range()" % address)
        return 0

    def counter_range(self, address):
        # counters whose value depends on which repeats meet in a combining buffer
        if address == REG_CNT_REPEATS:
            return self.repeat_low, self.repeat_bound
        if address == REG_CNT_SPILLS:
            return self.spill_low, self.spill_high
        if address == REG_CNT_ABOVE_64G:
            return self.above_low, self.above_high
        value = self.reg_read(address)
        return value, value

    # arm checks in the specification's order

    def arm(self, number):
        self.arm_request = number
        if number == self.newest:
            result = ARM_ALREADY_OPEN
        elif self.older_closing or self.drain_active:
            result = ARM_BUSY
        elif self.cuts_written != MASK16:
            result = ARM_CUTS_MISSING
        elif number != (self.newest + 1) & MASK16:
            result = ARM_WRONG_ROUND
        elif any((self.src_enable >> source) & 1 and self.watermark_valid[source]
                 and (self.staging_cuts[source] - self.watermark[source]) & MASK16 > HALF_SEQUENCE
                 for source in range(SOURCES)):
            result = ARM_TOO_FAR
        else:
            result = ARM_ARMED
        self.arm_result = result
        self.flags |= ARM_FLAG.get(result, 0)
        if result != ARM_ARMED:
            return result

        # open the new round
        self.newest = number
        self.older_closing = True
        self.active_cuts = list(self.staging_cuts)
        self.passed = [False] * SOURCES
        self.evaluate_passed()
        self.rounds[number] = RoundResult(number, self.slot_of(number))
        self.seen[self.slot_of(number)] = set()
        self.try_complete()
        return result

    # ingest

    def accept(self, lanes):
        """Accept one cycle of records, given as (port, record) pairs."""
        this_cycle = set()
        for port, record in sorted(lanes):
            round_number = self.accept_record(record)
            fields = parse_record(record)
            if fields["marker"]:
                continue

            # a repeat within one cycle is always dropped in the bank
            if (fields["frame"], round_number) in this_cycle:
                self.repeat_low += 1
            this_cycle.add((fields["frame"], round_number))
        self.try_complete()

    def accept_record(self, record):
        fields = parse_record(record)
        source = fields["source"]
        sequence = fields["sequence"]

        # tag the record with its round
        round_number = self.newest
        if self.older_closing:
            enabled = (self.src_enable >> source) & 1
            is_before = before(sequence, self.active_cuts[source])
            if enabled and not self.passed[source] and is_before:
                round_number = self.older()
            elif enabled and self.passed[source] and is_before and not fields["marker"]:
                self.counters["late"] += 1
                self.flags |= FLAG_LATE

        # update the watermark and the passed flag
        self.watermark[source] = sequence
        self.watermark_valid[source] = True
        if not before(sequence, self.active_cuts[source]):
            self.passed[source] = True

        # log the page
        if fields["marker"]:
            self.counters["markers"] += 1
            return round_number
        self.counters["records"] += 1
        self.log_page(fields["frame"], round_number)
        return round_number

    def log_page(self, frame, round_number):
        result = self.rounds[round_number]
        slot = result.slot
        if frame in self.seen[slot]:
            self.repeat_bound += 1
        self.seen[slot].add(frame)
        result.pages.add(frame)

        # look the page up in its bank's table
        bank = bank_of(frame)
        set_index, tag = set_tag(frame)
        outcome = self.banks[bank].lookup(set_index, tag, slot)
        if outcome in ("hit", "write"):
            return
        if outcome == "spill_or_write":
            result.exact = False
            result.uncertain_pages.add(frame)

        # spill the 2 MB region
        region = region_index(frame)
        origin = (bank, frame >> 9, slot)
        certain = outcome == "spill"
        self.spill_high += 1
        if certain and origin not in self.spill_origins:
            self.spill_low += 1
            self.spill_origins.add(origin)
        if region is None:
            # counted after the bank and top filters, so once per region at least
            self.above_high += 1
            if certain and origin[1:] not in self.above_origins:
                self.above_low += 1
                self.above_origins.add(origin[1:])
            if certain:
                result.above_64g.add(frame)
                self.flags |= FLAG_ABOVE_64G
            return
        self.bitmap[slot].add(region)

    # completion and drain

    def try_complete(self):
        if not self.older_closing or not all(self.passed):
            return None
        number = self.older()
        slot = self.slot_of(number)
        result = self.rounds[number]

        # walk the regions and the sets
        regions = sorted(self.bitmap[slot])
        self.bitmap[slot] = set()
        frames = []
        for bank_index, bank in enumerate(self.banks):
            for keys in bank.drain_keys(slot):
                frames += [frame_from_key(bank_index, key) for key in keys]
            bank.draining_slot = slot
        # keep one acceptable stream, and the stream itself where the model fixes it
        result.regions = set(regions)
        result.example = build_stream(number, regions, frames)
        if result.exact:
            result.stream = result.example

        # forget the slot's spills, as its filters are cleared
        self.spill_origins = {origin for origin in self.spill_origins if origin[2] != slot}
        self.above_origins = {origin for origin in self.above_origins if origin[1] != slot}

        # count the words sent
        self.counters["regions"] += len(regions)
        self.counters["runs"] += len(build_stream(number, [], frames)) - 1
        self.counters["rounds"] += 1
        self.older_closing = False
        self.drain_active = True
        self.completed.append(result)
        if self.auto_drain:
            self.drain_over()
        return result

    def drain_over(self):
        if not self.drain_active:
            return
        for bank in self.banks:
            bank.clear_slot(bank.draining_slot)
            bank.draining_slot = None
        self.drain_active = False


# case files

OP_RECORD = 0
OP_WRITE = 1
OP_READ = 2
OP_WAIT = 3
OP_END = 15


def encode_op(kind, port=0, address=0, cycle=0, data=0):
    return (kind << 124) | ((port & 15) << 120) | ((address & 0xFF) << 112) | ((cycle & 0xFFFFFFFF) << 64) | (data & ((1 << 64) - 1))


def decode_op(value):
    return {
        "kind": (value >> 124) & 15,
        "port": (value >> 120) & 15,
        "address": (value >> 112) & 0xFF,
        "cycle": (value >> 64) & 0xFFFFFFFF,
        "data": value & ((1 << 64) - 1),
    }


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def split_rounds(words):
    rounds = []
    current = []
    for word in words:
        current.append(word)
        if word_type(word) == WORD_END:
            rounds.append(current)
            current = []
    if current:
        rounds.append(current)
    return rounds


def replay(ops, observed=None):
    """Run a case file through the model. Return (expected words, faults).

    With observed list words, each round is checked with check_round() and, where the model
    fixes the stream, compared word for word; without them the model's own streams are used.
    """
    model = DlcModel(auto_drain=False)
    faults = []
    expected = []
    lanes = []
    cycle = None

    def flush():
        nonlocal lanes
        if lanes:
            ports = [port for port, _ in lanes]
            if len(set(ports)) != len(ports):
                faults.append("cycle %d names one port twice" % cycle)
            model.accept(lanes)
        lanes = []

    for index, value in enumerate(ops):
        op = decode_op(value)
        if op["kind"] == OP_RECORD:
            if cycle is not None and op["cycle"] < cycle:
                faults.append("line %d goes back in time" % index)
            if op["cycle"] != cycle:
                flush()
                cycle = op["cycle"]
            lanes.append((op["port"], op["data"]))
            continue
        flush()
        cycle = None
        if op["kind"] == OP_WRITE:
            model.reg_write(op["address"], op["data"] & 0xFFFFFFFF)
        elif op["kind"] == OP_READ:
            mask = op["data"] >> 32
            value_read = model.reg_read(op["address"])
            if (value_read ^ op["data"]) & mask:
                faults.append("line %d: register 0x%02x model 0x%08x, file 0x%08x mask 0x%08x"
                              % (index, op["address"], value_read, op["data"] & 0xFFFFFFFF, mask))
        elif op["kind"] == OP_WAIT:
            for result in model.completed:
                expected += result.example
            model.completed = []
            if len(expected) != op["cycle"]:
                faults.append("line %d waits for %d words, model has %d" % (index, op["cycle"], len(expected)))
            model.drain_over()
        elif op["kind"] == OP_END:
            break
        else:
            faults.append("line %d has kind %d" % (index, op["kind"]))
    flush()

    # check the observed stream round by round
    if observed is not None:
        results = [result for result in model.rounds.values() if result.example is not None]
        results.sort(key=lambda result: result.number)
        observed_rounds = split_rounds(observed)
        if len(observed_rounds) != len(results):
            faults.append("observed %d rounds, model completed %d" % (len(observed_rounds), len(results)))
        for result, stream in zip(results, observed_rounds):
            faults += ["round %d: %s" % (result.number, fault) for fault in result.check(stream)]
    return expected, faults


# self-tests

def random_frame(generator, limit_bits=24):
    return generator.getrandbits(limit_bits)


def selftest():
    generator = random.Random(7)
    passed = 0
    failed = 0

    def report(name, good):
        nonlocal passed, failed
        if good:
            passed += 1
            print("PASS", name)
        else:
            failed += 1
            print("FAIL", name)

    # hash inverse and fold
    keys = [generator.getrandbits(38) for _ in range(20000)] + [0, MASK38]
    report("mix inverse on 20002 keys", all(unmix(mix(key >> 2)) == key >> 2 for key in keys))
    frames = [generator.getrandbits(40) for _ in range(20000)]
    report("drain restores frame from bank, set and tag",
           all(frame_from_key(bank_of(frame), key_from_set_tag(*set_tag(frame))) == frame for frame in frames))
    report("fold of zero key", fold(0) == 0 and bank_of(3) == 3)
    group = [(0x12345 << 4) | page for page in range(16)]
    places = {}
    for frame in group:
        places.setdefault(bank_of(frame), set()).add(set_tag(frame)[0])
    report("64 KB group gives four pages per bank in one set",
           len(places) == 4 and all(len(value) == 1 for value in places.values())
           and len({next(iter(value)) for value in places.values()}) == 1
           and all(sum(1 for frame in group if bank_of(frame) == bank) == 4 for bank in range(4)))
    report("mix of a known key", mix(1) == mix(1) and unmix(mix(0x123456789)) == 0x123456789)
    report("hash examples of the specification",
           all((bank_of(frame), *set_tag(frame)) == (bank, set_index, tag) for frame, bank, set_index, tag in HASH_EXAMPLES))

    # sequence compare
    report("before() at the half-range edges",
           before(0, 1) and before(0, 32767) and not before(0, 32768) and not before(5, 5) and before(65535, 0))

    # one round through the model
    model = DlcModel()
    model.reg_write(REG_SRC_ENABLE, 0x3)
    for source in range(SOURCES):
        model.reg_write(REG_CUT + source, 1000)
    pages = [random_frame(generator) for _ in range(300)]
    for index, frame in enumerate(pages):
        model.accept([(index % 4, make_record(frame, index % 2, index // 2))])
    model.reg_write(REG_ARM, 1)
    report("arm accepted", model.reg_read(REG_ARM) == (1 | (ARM_ARMED << 16)))
    model.accept([(0, make_record(0, 0, 1000, marker=True)), (1, make_record(0, 1, 1000, marker=True))])
    result = model.completed[0] if model.completed else None
    report("round 0 completes after both passes", result is not None and result.number == 0)
    stream = result.stream
    report("round 0 is exact and its stream checks", result.exact and not result.check(stream))

    # bad inputs the checker must reject
    missing = [word for word in stream if word_type(word) != WORD_RUN]
    runs = [word for word in stream if word_type(word) == WORD_RUN]
    missing = missing[:-1] + runs[1:] + [stream[-1] - (1 << 16)]
    faults = check_round(missing, result.pages, 0)
    report("checker rejects a stream with a missing page", any("missing" in fault for fault in faults))
    swapped = list(stream)
    runs = [position for position, word in enumerate(swapped) if word_type(word) == WORD_RUN]
    swapped[runs[0]], swapped[runs[1]] = swapped[runs[1]], swapped[runs[0]]
    report("checker rejects two run words out of set order", bool(check_round(swapped, result.pages, 0)))
    wrong_count = stream[:-1] + [stream[-1] + (1 << 16)]
    report("checker rejects a wrong run count", bool(check_round(wrong_count, result.pages, 0)))
    extra = [region_word(0x7FFF)] + stream
    report("checker rejects a region with no logged page", bool(check_round(extra, result.pages, 0)))

    # arm checks in order
    model = DlcModel(auto_drain=False)
    report("arm refused until all cuts are written", model.arm(1) == ARM_CUTS_MISSING)
    report("arm of the open round has no effect", model.arm(0) == ARM_ALREADY_OPEN and model.newest == 0)
    for source in range(SOURCES):
        model.reg_write(REG_CUT + source, 10)
    report("arm of a wrong round refused", model.arm(2) == ARM_WRONG_ROUND)
    model.accept([(0, make_record(5, 3, 5))])
    model.reg_write(REG_CUT + 3, 40000)
    report("arm too far ahead refused", model.arm(1) == ARM_TOO_FAR)
    model.reg_write(REG_CUT + 3, 10)
    report("arm accepted", model.arm(1) == ARM_ARMED)
    report("arm while closing is busy", model.arm(2) == ARM_BUSY)
    report("sticky flags set", model.reg_read(REG_FLAGS) == 0xF)
    model.reg_write(REG_FLAGS, 0x3)
    report("flags clear by writing ones", model.reg_read(REG_FLAGS) == 0xC)

    # tagging and late records
    model.reg_write(REG_SRC_ENABLE, 0x0003)
    older = model.accept_record(make_record(0x100, 0, 9))
    newer = model.accept_record(make_record(0x101, 0, 10))
    late = model.accept_record(make_record(0x102, 0, 9))
    report("record before the cut is in the older round", older == 0)
    report("record at the cut is in the newer round", newer == 1)
    report("late record counted and in the newer round", late == 1 and model.counters["late"] == 1)
    model.try_complete()
    report("round waits for source 1", model.older_closing)
    model.accept([(1, make_record(0, 1, 10, marker=True))])
    report("drain in progress after the last pass", model.drain_active and not model.older_closing)
    report("arm during drain is busy", model.arm(2) == ARM_BUSY)
    model.drain_over()
    report("arm after the drain", model.arm(2) == ARM_ARMED)

    # counter ranges
    model = DlcModel()
    model.accept([(0, make_record(0x500, 0, 0)), (1, make_record(0x500, 1, 0)), (2, make_record(0x501, 2, 0))])
    model.accept([(0, make_record(0x500, 0, 1))])
    report("same-cycle repeat sets the lower bound", model.counter_range(REG_CNT_REPEATS) == (1, 2))
    above = [frame_in_set(2, 5, (1 << 27) | value, value) for value in range(6)]
    for frame in above:
        model.accept([(0, make_record(frame, 0, 2 + above.index(frame)))])
    low, high = model.counter_range(REG_CNT_ABOVE_64G)
    report("spill above 64 GB counted and flagged", (low, high) == (2, 2) and model.reg_read(REG_FLAGS) & FLAG_ABOVE_64G)

    # way sharing with a concurrent drain
    model = DlcModel(auto_drain=False)
    for source in range(SOURCES):
        model.reg_write(REG_CUT + source, 1)
    model.reg_write(REG_SRC_ENABLE, 1)
    full = [frame_in_set(0, 9, value, value) for value in range(5)]
    for frame in full[:4]:
        model.accept([(0, make_record(frame, 0, 0))])
    model.arm(1)
    model.accept([(0, make_record(0, 0, 1, marker=True))])
    model.accept([(0, make_record(full[4], 0, 2))])
    report("page meeting a drained set is timing dependent", full[4] in model.rounds[1].uncertain_pages)

    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="LenaDelta-DLC reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--hash", metavar="FRAME", help="print bank, set and tag of a hexadecimal frame")
    parser.add_argument("--replay", metavar="OPS", help="run a case file through the model")
    parser.add_argument("--expect", metavar="WORDS", help="compare the model's list words with this file")
    parser.add_argument("--observed", metavar="WORDS", help="check list words seen at the port, round by round")
    arguments = parser.parse_args(argv)
    if arguments.replay:
        observed = read_hex(arguments.observed) if arguments.observed else None
        expected, faults = replay(read_hex(arguments.replay), observed)
        print("replayed %s, %d list words expected" % (arguments.replay, len(expected)))
        if arguments.expect:
            words = read_hex(arguments.expect)
            if words != expected:
                mismatch = next((index for index, pair in enumerate(zip(words, expected)) if pair[0] != pair[1]), min(len(words), len(expected)))
                faults.append("%s differs from the model at word %d" % (arguments.expect, mismatch))
        for fault in faults:
            print("FAULT", fault)
        print("%d faults" % len(faults))
        return 1 if faults else 0
    if arguments.hash:
        frame = int(arguments.hash, 16) & MASK40
        set_index, tag = set_tag(frame)
        print("frame 0x%010x bank %d set %d tag 0x%08x region %s" % (frame, bank_of(frame), set_index, tag, region_index(frame)))
        return 0
    if arguments.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
