# Ushuaia-L1D reference model

import random
from collections import deque
from dataclasses import dataclass, field

# Organization
NUM_LANES = 16
NUM_PAIRS = 4
NUM_BANKS = 8
NUM_WAYS = 4
NUM_SECTORS = 4
NUM_SETS = 32
NUM_ENTRIES = 4
NUM_RECORDS = 8
SECTOR_WORDS = 8
SECTOR_BYTES = 32
ADDRESS_LIMIT = (1 << 44) - 1
TAG_LIMIT = (1 << 29) - 1
WORD_LIMIT = 0xFFFFFFFF
FULL_MASK = 0xFFFF

# L2 link
L2_REQ_CREDITS = 16
REQUEST_QUEUE_DEPTH = 28
STORE_DATA_SLOTS = 4
FILL_SLOTS = 19
L2_FILL_CREDITS = 19
HOLD_SLOTS = 9

# Edges after the SEL edge that issued an operation
# PT takes edge 1 and TG edge 2. The credits leave TC and count in the next SEL decision.
TC_EDGE = 3
CAPTURE_EDGE = 4
DA_EDGE = 4
WRITE_EDGE = 5
ROOM_EDGE = 6
QUEUE_EDGE = 6
MERGE_EDGE = 7
SAMPLE_EDGE = 8

# Bank operation codes
OP_LOAD = 0
OP_STORE = 1
OP_FILL = 2
OP_INVALIDATE = 3
OP_NAMES = {OP_LOAD: "load", OP_STORE: "store", OP_FILL: "fill", OP_INVALIDATE: "invalidate"}

# Ring registers
REG_ID = 0x00
REG_CTRL = 0x01
REG_CMD = 0x02
REG_STATUS = 0x03
ID_VALUE = 0x4C31
CTRL_DEFAULT = 0x0001
RING_RATIO = 5


class HazardError(Exception):
    pass


class LaneAddress:
    __slots__ = ("address", "word", "sector", "pair", "column", "bank", "set", "tag", "line")

    def __init__(self, address):
        self.address = address
        self.word = (address >> 2) & 7
        self.sector = (address >> 5) & 3
        self.pair = (address >> 7) & 3
        self.column = (address >> 9) & 1
        self.bank = self.pair * 2 + self.column
        self.set = (address >> 10) & 31
        self.tag = address >> 15
        self.line = address >> 7


def sector_address(bank, set_index, tag, sector):
    return (tag << 15) | (set_index << 10) | ((bank & 1) << 9) | ((bank >> 1) << 7) | (sector << 5)


def sector_mask(sectors):
    mask = 0
    for sector in sectors:
        mask |= 1 << sector
    return mask


def initial_word(address):
    return ((address >> 2) * 0x9E3779B1 + 0x6A09E667) & WORD_LIMIT


def tag_word(tag):
    parity = bin(tag).count("1") & 1
    return (parity << 29) | tag


def parity_good(word):
    return bin(word).count("1") % 2 == 0


@dataclass(eq=False)
class Instruction:
    in_id: int
    base: int
    offsets: tuple
    mask: int = FULL_MASK
    store: bool = False
    data: tuple = (0,) * NUM_LANES
    offer_edge: int = 0
    accept_edge: int = None
    first_sel_edge: int = None
    last_sel_edge: int = None
    remaining: int = 0
    lanes: list = None

    def address(self, lane):
        return (self.base + (self.offsets[lane] & WORD_LIMIT)) & ADDRESS_LIMIT & ~3

    @property
    def sel_cycles(self):
        if self.first_sel_edge is None or self.last_sel_edge is None:
            return None
        return self.last_sel_edge - self.first_sel_edge + 1


def load(in_id, base, offsets=None, mask=FULL_MASK, offer_edge=0):
    if offsets is None:
        offsets = [4 * lane for lane in range(NUM_LANES)]
    return Instruction(in_id, base, tuple(offsets), mask, False, (0,) * NUM_LANES, offer_edge)


def store(in_id, base, data, offsets=None, mask=FULL_MASK, offer_edge=0):
    if offsets is None:
        offsets = [4 * lane for lane in range(NUM_LANES)]
    return Instruction(in_id, base, tuple(offsets), mask, True, tuple(data), offer_edge)


@dataclass(eq=False)
class BankOperation:
    op: int
    bank: int
    issue_edge: int
    in_id: int = 0
    instruction: Instruction = None
    set: int = 0
    tag: int = 0
    sectors: int = 0
    lanes: dict = field(default_factory=dict)
    entry: int = 0
    sector: int = 0
    wdata: tuple = ()
    wmask: int = 0
    slot: int = None


@dataclass(eq=False)
class Acknowledge:
    entry_credit: bool = False
    record_credit: bool = False
    fill_more: bool = False
    miss_entry: int = None
    miss_sectors: int = 0
    parity_error: bool = False
    lanes: dict = field(default_factory=dict)


@dataclass(eq=False)
class Beat:
    edge: int
    in_id: int
    mask: int
    words: list
    kind: str
    instruction: Instruction = None


@dataclass(eq=False)
class Request:
    edge: int
    write: bool
    address: int
    source: int
    data: tuple
    mask: int


@dataclass(eq=False)
class Fill:
    edge: int
    source: int
    sector: int
    data: tuple


@dataclass(eq=False)
class Descriptor:
    write: bool
    bank: int
    set: int
    tag: int
    sectors: list
    entry: int = 0
    data: tuple = ()
    mask: int = 0


@dataclass(eq=False)
class FillSlot:
    source: int
    sector: int
    data: tuple
    arrival_edge: int
    in_flight: bool = False
    waiting_from: int = 0

    @property
    def bank(self):
        return self.source >> 2

    @property
    def entry(self):
        return self.source & 3


class Entry:
    def __init__(self, number):
        self.number = number
        self.busy = False

    def allocate(self, set_index, tag, way):
        self.busy = True
        self.set = set_index
        self.tag = tag
        self.way = way
        self.pending = [False] * NUM_SECTORS
        self.stale = [False] * NUM_SECTORS
        self.passed = [False] * NUM_SECTORS
        self.tag_written = False
        self.superseded = False


class Record:
    def __init__(self, number):
        self.number = number
        self.busy = False

    def allocate(self, in_id, instruction, entry, lanes, sectors):
        self.busy = True
        self.in_id = in_id
        self.instruction = instruction
        self.entry = entry
        self.lanes = lanes
        self.sectors = set(sectors)


class Bank:
    def __init__(self, number):
        self.number = number
        self.tags = [[0] * NUM_WAYS for _ in range(NUM_SETS)]
        self.data = [[[[0] * SECTOR_WORDS for _ in range(NUM_SECTORS)] for _ in range(NUM_WAYS)]
                     for _ in range(NUM_SETS)]
        self.reset()

    # Clear state, keep macro contents
    def reset(self):
        self.valid = [[[False] * NUM_SECTORS for _ in range(NUM_WAYS)] for _ in range(NUM_SETS)]
        self.entries = [Entry(number) for number in range(NUM_ENTRIES)]
        self.records = [Record(number) for number in range(NUM_RECORDS)]
        self.victim_pointer = 0
        self.macro_use = {}

    def free_entries(self):
        return sum(not entry.busy for entry in self.entries)

    def free_records(self):
        return sum(not record.busy for record in self.records)

    def corrupt_tag(self, set_index, way):
        self.tags[set_index][way] ^= 1

    def resident(self, address):
        lane = LaneAddress(address)
        for way in range(NUM_WAYS):
            word = self.tags[lane.set][way]
            if word & TAG_LIMIT == lane.tag and self.valid[lane.set][way][lane.sector]:
                return True
        return False

    def operate(self, operation, edge):
        if operation.op == OP_LOAD:
            return self._load(operation, edge)
        if operation.op == OP_STORE:
            return self._store(operation, edge)
        if operation.op == OP_FILL:
            return self._fill(operation, edge)
        return self._invalidate()

    # Refuse a second macro access
    def _use_macro(self, edge, group, sector, kind):
        used = self.macro_use.setdefault(edge, {})
        key = (group, sector)
        if key in used:
            raise HazardError(f"bank {self.number} macro {key} {used[key]} and {kind} at edge {edge}")
        used[key] = kind
        for old in [old for old in self.macro_use if old < edge - 4]:
            del self.macro_use[old]

    def _line_entries(self, set_index, tag):
        return [entry for entry in self.entries if entry.busy and entry.set == set_index and entry.tag == tag]

    def _held_for_other_line(self, set_index, way, tag):
        return any(entry.busy and entry.set == set_index and entry.way == way and entry.tag != tag
                   for entry in self.entries)

    # Check parity, find hit way
    # The victim is chosen from the valid bits as read, before a way with an error is cleared. An entry that has
    # written its tag into that way writes it again on its next fill.
    def _tag_check(self, set_index, tag):
        parity_error = False
        self.valid_read = [list(sectors) for sectors in self.valid[set_index]]
        for way in range(NUM_WAYS):
            if any(self.valid_read[way]) and not parity_good(self.tags[set_index][way]):
                self.valid[set_index][way] = [False] * NUM_SECTORS
                parity_error = True
                for entry in self.entries:
                    if entry.busy and entry.set == set_index and entry.way == way:
                        entry.tag_written = False
        hit_way = None
        for way in range(NUM_WAYS):
            if not any(self.valid_read[way]) or not parity_good(self.tags[set_index][way]):
                continue
            if self.tags[set_index][way] & TAG_LIMIT != tag:
                continue
            if self._held_for_other_line(set_index, way, tag):
                continue
            if hit_way is not None:
                raise HazardError(f"bank {self.number} set {set_index} holds tag {tag:#x} in two ways")
            hit_way = way
        return hit_way, parity_error

    def _victim(self, set_index):
        held = {entry.way for entry in self.entries if entry.busy and entry.set == set_index}
        for way in range(NUM_WAYS):
            if way not in held and not any(self.valid_read[way]):
                return way
        way = self.victim_pointer
        while way in held:
            way = (way + 1) % NUM_WAYS
        self.victim_pointer = (way + 1) % NUM_WAYS
        return way

    def _new_entry(self, set_index, tag, way):
        for entry in self.entries:
            if not entry.busy:
                entry.allocate(set_index, tag, way)
                return entry
        raise HazardError(f"bank {self.number} lookup without a free entry")

    # Choose the record's entry
    def _choose_entry(self, set_index, tag, hit_way, missing):
        line_entries = self._line_entries(set_index, tag)
        if len({entry.way for entry in line_entries}) > 1:
            raise HazardError(f"bank {self.number} set {set_index} has entries of tag {tag:#x} on two ways")
        current = next((entry for entry in line_entries if not entry.superseded), None)
        stale_hit = any(entry.pending[k] and entry.stale[k] for entry in line_entries for k in missing)
        if stale_hit:
            way = line_entries[0].way
            for older in line_entries:
                for k in missing:
                    if older.pending[k]:
                        older.stale[k] = True
                older.superseded = True
            entry = self._new_entry(set_index, tag, way)
            reads = sorted(missing)
            allocated = True
        elif current is not None:
            entry = current
            reads = sorted(k for k in missing if not current.pending[k])
            allocated = False

        # A line whose entries are all superseded keeps their way, so that it never lands in two ways.
        elif line_entries:
            entry = self._new_entry(set_index, tag, line_entries[0].way)
            reads = sorted(missing)
            allocated = True
        elif hit_way is not None:
            entry = self._new_entry(set_index, tag, hit_way)
            reads = sorted(missing)
            allocated = True
        else:
            way = self._victim(set_index)
            self.valid[set_index][way] = [False] * NUM_SECTORS
            entry = self._new_entry(set_index, tag, way)
            reads = sorted(missing)
            allocated = True

        # Mark new reads pending
        for k in reads:
            entry.pending[k] = True
            entry.stale[k] = False
            entry.passed[k] = False
        return entry, reads, allocated

    def _load(self, operation, edge):
        ack = Acknowledge()
        set_index = operation.set
        hit_way, ack.parity_error = self._tag_check(set_index, operation.tag)

        # Return lanes in valid sectors
        needed = {k for k in range(NUM_SECTORS) if operation.sectors >> k & 1}
        valid = set()
        if hit_way is not None:
            valid = {k for k in needed if self.valid[set_index][hit_way][k]}
        for lane, (sector, word) in operation.lanes.items():
            if sector in valid:
                ack.lanes[lane] = self.data[set_index][hit_way][sector][word]
        if valid:
            for k in range(NUM_SECTORS):
                self._use_macro(edge + DA_EDGE - TC_EDGE, hit_way >> 1, k, "lookup read")

        # Return credits on a hit
        missing = needed - valid
        if not missing:
            ack.entry_credit = True
            ack.record_credit = True
            return ack

        # Record the waiting lanes
        entry, reads, allocated = self._choose_entry(set_index, operation.tag, hit_way, missing)
        record = next((record for record in self.records if not record.busy), None)
        if record is None:
            raise HazardError(f"bank {self.number} lookup without a free record")
        waiting = {lane: place for lane, place in operation.lanes.items() if place[0] in missing}
        record.allocate(operation.in_id, operation.instruction, entry.number, waiting, missing)
        ack.entry_credit = not allocated
        if reads:
            ack.miss_entry = entry.number
            ack.miss_sectors = sector_mask(reads)
        return ack

    def _store(self, operation, edge):
        ack = Acknowledge()
        set_index = operation.set
        sector = operation.sector
        hit_way, ack.parity_error = self._tag_check(set_index, operation.tag)

        # Write a valid sector
        if hit_way is not None and self.valid[set_index][hit_way][sector]:
            words = self.data[set_index][hit_way][sector]
            for word in range(SECTOR_WORDS):
                if operation.wmask >> word & 1:
                    words[word] = operation.wdata[word]
            if operation.wmask == 0xFF:
                self._use_macro(edge + DA_EDGE - TC_EDGE, hit_way >> 1, sector, "store write")
            else:
                self._use_macro(edge + DA_EDGE - TC_EDGE, hit_way >> 1, sector, "store read")
                self._use_macro(edge + WRITE_EDGE - TC_EDGE, hit_way >> 1, sector, "store write")

        # Mark pending copies stale
        for entry in self._line_entries(set_index, operation.tag):
            if entry.pending[sector]:
                entry.stale[sector] = True
        return ack

    def _fill(self, operation, edge):
        ack = Acknowledge()
        entry = self.entries[operation.entry]
        sector = operation.sector
        if not entry.busy or not entry.pending[sector]:
            raise HazardError(f"bank {self.number} fill for entry {operation.entry} sector {sector} not pending")

        # Return the lowest record's lanes
        waiting = [record for record in self.records
                   if record.busy and record.entry == entry.number and sector in record.sectors]
        if not waiting:
            raise HazardError(f"bank {self.number} fill for entry {entry.number} sector {sector} with no record")
        record = waiting[0]
        operation.in_id = record.in_id
        operation.instruction = record.instruction
        for lane, (lane_sector, word) in record.lanes.items():
            if lane_sector == sector:
                ack.lanes[lane] = operation.wdata[word]
        record.sectors.discard(sector)
        if not record.sectors:
            record.busy = False
            ack.record_credit = True

        # Install and write the tag
        if not entry.passed[sector]:
            entry.passed[sector] = True
            if not entry.stale[sector]:
                self.data[entry.set][entry.way][sector] = list(operation.wdata)
                self.valid[entry.set][entry.way][sector] = True
                self._use_macro(edge + DA_EDGE - TC_EDGE, entry.way >> 1, sector, "fill write")
        if not entry.tag_written:
            self.tags[entry.set][entry.way] = tag_word(entry.tag)
            entry.tag_written = True

        # Ask for more or retire
        if len(waiting) > 1:
            ack.fill_more = True
        else:
            entry.pending[sector] = False
            entry.stale[sector] = False
            entry.passed[sector] = False
            if not any(entry.pending):
                entry.busy = False
                ack.entry_credit = True
        return ack

    def _invalidate(self):
        for set_index in range(NUM_SETS):
            for way in range(NUM_WAYS):
                self.valid[set_index][way] = [False] * NUM_SECTORS
        for entry in self.entries:
            if entry.busy:
                for k in range(NUM_SECTORS):
                    if entry.pending[k]:
                        entry.stale[k] = True
        return Acknowledge()


class Select:
    def __init__(self, lanes):
        if not 8 <= lanes <= 16:
            raise ValueError("LANES must be 8 to 16")
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.input_stage = None
        self.address_stage = None
        self.buffer = []
        self.stall = False
        self.ready = False
        self.entry_credits = [NUM_ENTRIES] * NUM_BANKS
        self.record_credits = [NUM_RECORDS] * NUM_BANKS
        self.gap_bank = None
        self.shared_fills = deque()
        self.finished = False

    # SEL reads the buffer entry that the pointer names, here the first
    def held(self):
        return self.buffer[0] if self.buffer else None

    def empty(self):
        return self.input_stage is None and self.address_stage is None and not self.buffer

    # Count the room as MG registered it in the cycle before, with the fill at MG still reserved
    def hold_in_use(self, edge, merge):
        while self.shared_fills and self.shared_fills[0] + MERGE_EDGE + 1 < edge:
            self.shared_fills.popleft()
        return len(self.shared_fills) + merge.held_before

    # Decide one SEL cycle
    def decide(self, edge, link, merge, invalidate_waiting):
        held = self.held()
        gap_bank = self.gap_bank
        self.gap_bank = None
        started = held is not None and held.remaining != held.mask
        blocked = invalidate_waiting and not started
        if held is not None and held.first_sel_edge is None and not blocked:
            held.first_sel_edge = edge
        operations = []

        # Issue a waiting invalidate
        if blocked and gap_bank is None:
            if link.head is not None:
                link.decline(link.head, edge)
                link.head = None
            self.finished = False
            return [BankOperation(OP_INVALIDATE, bank, edge) for bank in range(NUM_BANKS)], True

        # Issue the fill in the link's head register, unless its bank is in a store gap
        fill = None
        slot_index = link.head
        link.head = None
        if slot_index is not None:
            slot = link.slots[slot_index]
            if slot.bank == gap_bank:
                link.decline(slot_index, edge)
            else:
                fill = BankOperation(OP_FILL, slot.bank, edge, entry=slot.entry, sector=slot.sector,
                                     wdata=slot.data, slot=slot_index)
                operations.append(fill)

        # Serve the held instruction
        if held is not None and not blocked:
            if held.store:
                if fill is None:
                    operations += self._issue_store(held, edge, link, gap_bank)
            else:
                lookups = self._issue_load(held, edge, link, merge, fill, gap_bank)
                if fill is not None and lookups:
                    self.shared_fills.append(edge)
                operations += lookups
        self.finished = held is not None and held.remaining == 0
        if self.finished:
            held.last_sel_edge = edge
        return operations, False

    def _issue_load(self, held, edge, link, merge, fill, gap_bank):
        if fill is not None and self.hold_in_use(edge, merge) >= HOLD_SLOTS:
            return []
        operations = []
        for pair in range(NUM_PAIRS):
            lanes = [lane for lane in range(NUM_LANES)
                     if held.remaining >> lane & 1 and held.lanes[lane].pair == pair]
            if not lanes:
                continue

            # Serve the picked lane's line
            picked = held.lanes[lanes[0]]
            group = lanes[0] // self.lanes
            served = [lane for lane in lanes
                      if held.lanes[lane].line == picked.line and lane // self.lanes == group]
            bank = picked.bank

            # Check gap and room, reserve the room, then check credits
            # A pair that its credits refuse has its room back for the next decision.
            if bank == gap_bank or (fill is not None and bank // 2 == fill.bank // 2):
                continue
            if link.room() == 0:
                continue
            link.reserved += 1
            if self.entry_credits[bank] == 0 or self.record_credits[bank] == 0:
                link.refused += 1
                continue
            self.entry_credits[bank] -= 1
            self.record_credits[bank] -= 1
            for lane in served:
                held.remaining &= ~(1 << lane)
            operations.append(BankOperation(
                OP_LOAD, bank, edge, in_id=held.in_id, instruction=held, set=picked.set, tag=picked.tag,
                sectors=sector_mask(held.lanes[lane].sector for lane in served),
                lanes={lane: (held.lanes[lane].sector, held.lanes[lane].word) for lane in served}))
        return operations

    def _issue_store(self, held, edge, link, gap_bank):
        lane = (held.remaining & -held.remaining).bit_length() - 1
        picked = held.lanes[lane]
        if picked.bank == gap_bank or link.room() == 0 or link.store_room() == 0:
            return []

        # Build sector data, higher lane winning
        served = [other for other in range(NUM_LANES)
                  if held.remaining >> other & 1 and held.lanes[other].line == picked.line
                  and held.lanes[other].sector == picked.sector]
        words = [0] * SECTOR_WORDS
        wmask = 0
        for other in served:
            words[held.lanes[other].word] = held.data[other] & WORD_LIMIT
            wmask |= 1 << held.lanes[other].word
            held.remaining &= ~(1 << other)
        link.reserved += 1
        link.store_reserved += 1
        self.gap_bank = picked.bank
        return [BankOperation(OP_STORE, picked.bank, edge, in_id=held.in_id, instruction=held,
                              set=picked.set, tag=picked.tag, sector=picked.sector,
                              wdata=tuple(words), wmask=wmask)]

    # Advance or hold the front stages, with LM writing into the two-entry instruction buffer
    def advance(self, offered):
        if self.finished:
            self.buffer.pop(0)
        accepted = None
        if not self.stall:
            if self.address_stage is not None:
                self.buffer.append(self.address_stage)
            self.address_stage = self.input_stage
            self.input_stage = offered
            accepted = offered
        self.stall = len(self.buffer) == 2
        self.ready = not self.stall
        return accepted


class Link:
    def __init__(self, fill_slots=FILL_SLOTS):
        self.fill_slot_count = fill_slots
        self.reset()

    def reset(self):
        self.queue = deque()
        self.reserved = 0
        self.store_slots = 0
        self.store_reserved = 0
        self.credits = L2_REQ_CREDITS
        self.output = None
        self.slots = [None] * self.fill_slot_count
        self.head = None
        self.landing = None
        self.next_head = None
        self.fill_credit = False
        self.freed = 0
        self.refused = 0

    def room(self):
        return REQUEST_QUEUE_DEPTH - len(self.queue) - self.reserved

    def store_room(self):
        return STORE_DATA_SLOTS - self.store_slots - self.store_reserved

    # Load the head and landing registers, and choose the oldest waiting fill for the next one
    # SEL issues from the landing register that was loaded at the edge before its own.
    def choose_head(self, edge):
        self.head = self.landing
        self.landing = self.next_head
        waiting = [(slot.arrival_edge, index) for index, slot in enumerate(self.slots)
                   if slot is not None and not slot.in_flight and slot.waiting_from <= edge]
        self.next_head = min(waiting)[1] if waiting else None
        if self.next_head is not None:
            self.slots[self.next_head].in_flight = True

    # Return a head that SEL did not issue, once its grant has crossed back
    def decline(self, index, edge):
        self.slots[index].in_flight = False
        self.slots[index].waiting_from = edge + 1

    def slots_used(self):
        return sum(slot is not None for slot in self.slots)

    # Send the queue head
    def send(self, edge):
        self.output = None
        if not self.queue or self.credits == 0:
            return
        descriptor = self.queue[0]
        sector = descriptor.sectors.pop(0)
        address = sector_address(descriptor.bank, descriptor.set, descriptor.tag, sector)
        if descriptor.write:
            self.output = Request(edge + 1, True, address, descriptor.bank << 2, descriptor.data, descriptor.mask)
        else:
            source = (descriptor.bank << 2) | descriptor.entry
            self.output = Request(edge + 1, False, address, source, (0,) * SECTOR_WORDS, 0)
        self.credits -= 1
        if not descriptor.sectors:
            self.queue.popleft()
            if descriptor.write:
                self.store_slots -= 1

    def receive_fill(self, fill):
        for index, slot in enumerate(self.slots):
            if slot is None:
                self.slots[index] = FillSlot(fill.source, fill.sector, fill.data, fill.edge, waiting_from=fill.edge)
                return
        raise HazardError(f"fill at edge {fill.edge} with the fill queue full")


class Merge:
    def __init__(self):
        self.reset()

    def reset(self):
        self.hold = deque()
        self.held_before = 0
        self.out = None

    # Merge lookup and fill beats
    def step(self, lookup_beat, fill_beat):
        self.held_before = len(self.hold)
        if lookup_beat is not None:
            self.out = lookup_beat
            if fill_beat is not None:
                self.hold.append(fill_beat)
        elif self.hold:
            self.out = self.hold.popleft()
            if fill_beat is not None:
                self.hold.append(fill_beat)
        else:
            self.out = fill_beat
        if len(self.hold) > HOLD_SLOTS:
            raise HazardError("hold buffer overflow")
        return self.out


class L2:
    def __init__(self, read_latency=8, turnaround=2, credit_delay=1, jitter=0, seed=0):
        self.read_latency = read_latency
        self.turnaround = turnaround
        self.credit_delay = credit_delay
        self.jitter = jitter
        self.random = random.Random(seed)
        self.memory = {}
        self.held_sectors = set()
        self.paused = False
        self.withhold_credits = False
        self.fill_credit_count = L2_FILL_CREDITS
        self.reset()

    # Drop link state, keep memory
    def reset(self):
        self.reads = []
        self.fill_credits = deque([0] * self.fill_credit_count)
        self.credit_returns = deque()

    def word(self, address):
        address &= ADDRESS_LIMIT & ~3
        return self.memory.get(address, initial_word(address))

    def write_word(self, address, value):
        self.memory[address & ADDRESS_LIMIT & ~3] = value & WORD_LIMIT

    def idle(self):
        return not self.reads

    def hold(self, address):
        self.held_sectors.add(address & ~31)

    def release(self, address):
        self.held_sectors.discard(address & ~31)

    def receive(self, request, edge):
        if request.write:
            for word in range(SECTOR_WORDS):
                if request.mask >> word & 1:
                    self.write_word(request.address + 4 * word, request.data[word])
        else:
            data = tuple(self.word(request.address + 4 * word) for word in range(SECTOR_WORDS))
            delay = self.read_latency + (self.random.randint(0, self.jitter) if self.jitter else 0)
            self.reads.append((edge + delay, request, data))
        self.credit_returns.append(edge + self.credit_delay)

    def request_credit(self, edge):
        if self.withhold_credits or not self.credit_returns or self.credit_returns[0] > edge:
            return False
        self.credit_returns.popleft()
        return True

    def sample_fill_credit(self, edge):
        self.fill_credits.append(edge + 1 + self.turnaround)

    # Send the oldest ready read
    def send_fill(self, edge):
        if self.paused or not self.fill_credits or self.fill_credits[0] > edge:
            return None
        blocked = set()
        for index, (ready, request, data) in enumerate(self.reads):
            sector = request.address
            if ready <= edge and sector not in blocked and sector not in self.held_sectors:
                del self.reads[index]
                self.fill_credits.popleft()
                return Fill(edge, request.source, (request.address >> 5) & 3, data)
            blocked.add(sector)
        return None


class Ring:
    def __init__(self):
        self.input = deque()
        self.output = []
        self.ring_edges = 0
        self.reset_ring()
        self.reset_main()

    def reset_ring(self):
        self.ctrl = CTRL_DEFAULT
        self.pending = False
        self.request = False
        self.acknowledge_sync = [False, False]
        self.count_request = False
        self.count_acknowledge_sync = [False, False]
        self.status_count = 0
        self.input.clear()

    def reset_main(self):
        self.request_sync = [False, False]
        self.invalidate_pending = False
        self.acknowledge = False
        self.count_request_sync = [False, False]
        self.count_acknowledge = False
        self.count_hold = 0
        self.parity_count = 0
        self.parity_enable_sync = [False, False]

    @property
    def busy(self):
        return self.request or self.acknowledge_sync[1]

    def send(self, word):
        self.input.append(word)

    # The command reaches SEL through one more register after the synchronizer
    def invalidate_waiting(self):
        return self.invalidate_pending

    def count_parity_errors(self, errors):
        if self.parity_enable_sync[1]:
            self.parity_count = min(255, self.parity_count + errors)

    def read_register(self, register):
        if register == REG_ID:
            return ID_VALUE
        if register == REG_CTRL:
            return self.ctrl
        if register == REG_STATUS:
            return int(self.busy) | int(self.pending) << 1 | self.status_count << 8
        return 0

    # Step the clk side
    def main_edge(self):
        self.invalidate_pending = self.request_sync[1] and not self.acknowledge
        self.request_sync = [self.request, self.request_sync[0]]
        self.parity_enable_sync = [bool(self.ctrl & 1), self.parity_enable_sync[0]]
        self.count_request_sync = [self.count_request, self.count_request_sync[0]]
        if self.acknowledge and not self.request_sync[1]:
            self.acknowledge = False
        if self.count_request_sync[1] and not self.count_acknowledge:
            self.count_hold = self.parity_count
            self.count_acknowledge = True
        elif not self.count_request_sync[1] and self.count_acknowledge:
            self.count_acknowledge = False

    # Step the ring node
    def ring_edge(self, taking_words):
        self.ring_edges += 1
        acknowledged = self.acknowledge_sync[1]
        counted = self.count_acknowledge_sync[1]
        self.acknowledge_sync = [self.acknowledge, self.acknowledge_sync[0]]
        self.count_acknowledge_sync = [self.count_acknowledge, self.count_acknowledge_sync[0]]

        # Step the invalidate handshake
        if self.request and acknowledged:
            self.request = False
        elif not self.request and not acknowledged and self.pending:
            self.request = True
            self.pending = False

        # Repeat the count handshake
        if self.count_request and counted:
            self.status_count = self.count_hold
            self.count_request = False
        elif not self.count_request and not counted:
            self.count_request = True

        if taking_words and self.input:
            self.output.append((self.ring_edges, self._serve(self.input.popleft())))

    def _serve(self, word):
        hop = word >> 26 & 0x3F
        write = word >> 25 & 1
        done = word >> 24 & 1
        register = word >> 16 & 0xFF
        data = word & 0xFFFF
        if done:
            return word
        if hop:
            return word - (1 << 26)
        if write:
            if register == REG_CTRL:
                self.ctrl = data & 1
            elif register == REG_CMD and data & 1:
                if self.busy:
                    self.pending = True
                else:
                    self.request = True
            value = data
        else:
            value = self.read_register(register)
        return write << 25 | 1 << 24 | register << 16 | value


def ring_word(register, write=False, data=0, hop=0):
    return (hop & 0x3F) << 26 | int(write) << 25 | (register & 0xFF) << 16 | (data & 0xFFFF)


class UshuaiaL1D:
    def __init__(self, lanes=16, l2=None, fill_slots=FILL_SLOTS, ring_ratio=RING_RATIO):
        self.lanes = lanes
        self.l2 = l2 if l2 is not None else L2()
        self.l2.fill_credit_count = fill_slots
        self.l2.reset()
        self.select = Select(lanes)
        self.banks = [Bank(number) for number in range(NUM_BANKS)]
        self.link = Link(fill_slots)
        self.merge = Merge()
        self.ring = Ring()
        self.ring_ratio = ring_ratio
        self.edge = 0
        self.program = deque()
        self.beats = []
        self.requests = []
        self.fills = []
        self.issues = []
        self.fill_credit_edges = []
        self.max_fill_slots = 0
        self.max_hold = 0
        self.main_reset_until = 0
        self.ring_reset_until = 0
        self.ring_taking_from = 0
        self._clear_pipeline()
        self.select.ready = True

    def _clear_pipeline(self):
        self.tc_due = {}
        self.capture_due = {}
        self.room_due = {}
        self.queue_due = {}
        self.merge_due = {}

    def submit(self, *instructions):
        for instruction in instructions:
            self.program.append(instruction)

    # Keep the logic in reset two edges past the release of rst_n, as the reset synchronizer does.
    def main_reset(self, edges=4):
        self.main_reset_until = self.edge + edges + 2
        self._clear_main()

    def ring_reset(self, ring_edges=2):
        self.ring_reset_until = self.ring.ring_edges + ring_edges
        self.ring_taking_from = self.ring_reset_until + 2
        self.ring.reset_ring()

    def _clear_main(self):
        self.select.reset()
        for bank in self.banks:
            bank.reset()
        self.link.reset()
        self.merge.reset()
        self.l2.reset()
        self.ring.reset_main()
        self._clear_pipeline()

    def idle(self):
        return (not self.program and self.select.empty() and not self.tc_due and not self.capture_due
                and not self.room_due and not self.queue_due and not self.merge_due and not self.link.queue and self.link.output is None
                and self.link.slots_used() == 0 and not self.merge.hold and self.l2.idle()
                and all(bank.free_entries() == NUM_ENTRIES for bank in self.banks)
                and not self.ring.busy and not self.ring.pending and not self.ring.input)

    @property
    def in_ready(self):
        return self.select.ready and self.edge >= self.main_reset_until

    # Step until idle or stuck
    def run(self, edges=None, patience=2000):
        if edges is not None:
            for _ in range(edges):
                self.step()
            return
        last = None
        quiet = 0
        while not self.idle():
            self.step()
            activity = (len(self.issues), len(self.requests), len(self.fills), len(self.beats))
            quiet = quiet + 1 if activity == last else 0
            last = activity
            if quiet > patience:
                raise HazardError(f"no progress for {patience} edges at edge {self.edge}")

    # Send and await one ring word
    def ring_request(self, word, limit=200):
        count = len(self.ring.output)
        self.ring.send(word)
        for _ in range(limit):
            self.step()
            if len(self.ring.output) > count:
                return self.ring.output[count][1]
        raise HazardError("ring word never left the node")

    def step(self):
        self.edge += 1
        edge = self.edge
        if edge <= self.main_reset_until:
            self._clear_main()
        else:
            self._main_edge(edge)
        if edge % self.ring_ratio == 2:
            self._ring_edge()

    def _ring_edge(self):
        if self.ring.ring_edges < self.ring_reset_until:
            self.ring.ring_edges += 1
            self.ring.reset_ring()
            return
        self.ring.ring_edge(self.ring.ring_edges >= self.ring_taking_from)

    def _main_edge(self, edge):
        # Select and front stages
        offered = None
        if self.select.ready and self.program and self.program[0].offer_edge <= edge:
            offered = self.program[0]
        operations, invalidate_issued = self.select.decide(edge, self.link, self.merge,
                                                           self.ring.invalidate_waiting())
        if invalidate_issued:
            self.ring.acknowledge = True
        accepted = self.select.advance(offered)
        if accepted is not None:
            self.program.popleft()
            accepted.accept_edge = edge
            accepted.remaining = accepted.mask
            accepted.lanes = [LaneAddress(accepted.address(lane)) for lane in range(NUM_LANES)]
        for operation in operations:
            self.tc_due.setdefault(edge + TC_EDGE, []).append(operation)
            self.issues.append((edge, OP_NAMES[operation.op], operation.bank, operation.in_id))

        # Bank TC, with the credits straight back to SEL
        for operation in sorted(self.tc_due.pop(edge, []), key=lambda operation: operation.bank):
            ack = self.banks[operation.bank].operate(operation, edge)
            self._return_credits(operation.bank, ack)
            self.capture_due.setdefault(edge + CAPTURE_EDGE - TC_EDGE, []).append((operation, ack))
            self.merge_due.setdefault(edge + MERGE_EDGE - TC_EDGE, []).append((operation, ack))

        # Sample L2 request and credit
        if self.link.output is not None:
            self.requests.append(self.link.output)
            self.l2.receive(self.link.output, edge)
        if self.link.fill_credit:
            self.l2.sample_fill_credit(edge)
            self.fill_credit_edges.append(edge)

        # Load request and credit registers
        self.link.send(edge)
        self.link.fill_credit = self.link.freed > 0
        if self.link.freed > 1:
            raise HazardError("two fill credits in one cycle")
        self.link.freed = 0

        # Take credits and fills
        if self.l2.request_credit(edge):
            self.link.credits += 1
            if self.link.credits > L2_REQ_CREDITS:
                raise HazardError("request credit overflow")
        fill = self.l2.send_fill(edge)
        if fill is not None:
            self.fills.append(fill)
            self.link.receive_fill(fill)
            self.max_fill_slots = max(self.max_fill_slots, self.link.slots_used())

        # Capture ack_* from the banks, queue descriptors and hand back unused room
        parity_errors = 0
        for operation, ack in self.capture_due.pop(edge, []):
            self._capture(operation, ack)
            parity_errors += ack.parity_error
        self.ring.count_parity_errors(parity_errors)
        for operation, ack in self.queue_due.pop(edge, []):
            self._enqueue(operation, ack)
        self.link.reserved -= self.room_due.pop(edge, 0) + self.link.refused
        self.link.refused = 0

        # Merge into out_* and load the fill head
        self._merge(edge)
        self.link.choose_head(edge)
        self.ring.main_edge()

    def _return_credits(self, bank, ack):
        self.select.entry_credits[bank] += ack.entry_credit
        self.select.record_credits[bank] += ack.record_credit
        if self.select.entry_credits[bank] > NUM_ENTRIES or self.select.record_credits[bank] > NUM_RECORDS:
            raise HazardError(f"bank {bank} credit overflow")

    # Room that a lookup does not use counts again in the SEL decision at ROOM_EDGE
    def _capture(self, operation, ack):
        issue = operation.issue_edge
        if operation.op == OP_LOAD and ack.miss_entry is None:
            self.room_due[issue + ROOM_EDGE - 1] = self.room_due.get(issue + ROOM_EDGE - 1, 0) + 1
        elif operation.op in (OP_LOAD, OP_STORE):
            self.queue_due.setdefault(issue + QUEUE_EDGE, []).append((operation, ack))
        elif operation.op == OP_FILL:
            slot = self.link.slots[operation.slot]
            slot.in_flight = False
            slot.waiting_from = self.edge + 1
            if not ack.fill_more:
                self.link.slots[operation.slot] = None
                self.link.freed += 1

    # Turn a reservation into a queued descriptor
    def _enqueue(self, operation, ack):
        bank = operation.bank
        self.link.reserved -= 1
        if operation.op == OP_LOAD:
            sectors = [k for k in range(NUM_SECTORS) if ack.miss_sectors >> k & 1]
            self.link.queue.append(Descriptor(False, bank, operation.set, operation.tag, sectors,
                                              entry=ack.miss_entry))
        else:
            self.link.store_reserved -= 1
            self.link.store_slots += 1
            self.link.queue.append(Descriptor(True, bank, operation.set, operation.tag, [operation.sector],
                                              data=operation.wdata, mask=operation.wmask))
        if len(self.link.queue) > REQUEST_QUEUE_DEPTH:
            raise HazardError("request queue overflow")

    def _merge(self, edge):
        lookup_beat = None
        fill_beat = None
        for operation, ack in self.merge_due.pop(edge, []):
            if not ack.lanes:
                continue
            if operation.op == OP_FILL:
                fill_beat = self._beat(edge, operation, ack.lanes, "fill")
            elif lookup_beat is None:
                lookup_beat = self._beat(edge, operation, ack.lanes, "lookup")
            else:
                if lookup_beat.instruction is not operation.instruction:
                    raise HazardError(f"two instructions' lookup beats at edge {edge}")
                for lane, word in ack.lanes.items():
                    lookup_beat.mask |= 1 << lane
                    lookup_beat.words[lane] = word
        out = self.merge.step(lookup_beat, fill_beat)
        self.max_hold = max(self.max_hold, len(self.merge.hold))
        if out is not None:
            out.edge = edge + SAMPLE_EDGE - MERGE_EDGE
            self.beats.append(out)

    def _beat(self, edge, operation, lanes, kind):
        words = [0] * NUM_LANES
        mask = 0
        for lane, word in lanes.items():
            words[lane] = word
            mask |= 1 << lane
        return Beat(edge + SAMPLE_EDGE - MERGE_EDGE, operation.in_id, mask, words, kind, operation.instruction)

    # Collect lanes, refusing duplicates
    def returned(self):
        lanes = {}
        for beat in self.beats:
            words = lanes.setdefault(beat.instruction, {})
            for lane in range(NUM_LANES):
                if beat.mask >> lane & 1:
                    if lane in words:
                        raise HazardError(f"in_id {beat.in_id} lane {lane} returned twice")
                    words[lane] = beat.words[lane]
        return lanes


# Figure workloads
def warm(model, lines, first_id=0):
    for index, line in enumerate(lines):
        model.submit(load((first_id + index) % 64, line * 128))
        model.submit(load((first_id + index + 1) % 64, line * 128 + 64))
    model.run()


# Count a lone coalesced half-warp hit to its first beat and to its last lane
def hit_beat_latencies(lanes=16):
    model = UshuaiaL1D(lanes)
    warm(model, [5])
    probe = load(9, 5 * 128)
    model.submit(probe)
    model.run()
    beats = [beat for beat in model.beats if beat.instruction is probe]
    return beats[0].edge - probe.accept_edge, beats[-1].edge - probe.accept_edge


def load_hit_latency(lanes=16):
    return hit_beat_latencies(lanes)[1]


def warp_load_cycles(lanes=16, warps=64, line_count=64):
    model = UshuaiaL1D(lanes)
    lines = list(range(line_count))
    warm(model, lines)
    first = len(model.beats)
    for warp in range(warps):
        line = lines[warp % len(lines)]
        model.submit(load(2 * warp % 64, line * 128), load((2 * warp + 1) % 64, line * 128 + 64))
    model.run()
    beats = model.beats[first:]
    return (beats[-1].edge - beats[0].edge + 1) / warps


def fill_bytes_per_cycle(turnaround=2, records_per_sector=1, fill_slots=FILL_SLOTS, lanes=16):
    model = UshuaiaL1D(lanes, L2(read_latency=4, turnaround=turnaround), fill_slots=fill_slots)
    model.l2.paused = True

    # Cover each line in one lookup, because a bank with four entries pending takes no lookup, not even a merge.
    lines_per_bank = 4 if records_per_sector == 1 else 3
    spread = [8 * lane for lane in range(NUM_LANES)]
    in_id = 0
    for line in range(NUM_BANKS * lines_per_bank):
        for _ in range(records_per_sector):
            model.submit(load(in_id % 64, 0x40000 + line * 128, spread))
            in_id += 1

    # Release the burst after all reads
    reads = NUM_BANKS * lines_per_bank * NUM_SECTORS
    while sum(not request.write for request in model.requests) < reads:
        model.step()
        if model.edge > 10000:
            raise HazardError("burst reads never reached the L2")
    model.run(20)
    model.l2.paused = False
    first = len(model.fills)
    model.run()
    fills = model.fills[first:]
    return SECTOR_BYTES * len(fills) / (fills[-1].edge - fills[0].edge + 1)


def miss_stream_bytes_per_cycle(read_latency=20, warps=256, lanes=16):
    model = UshuaiaL1D(lanes, L2(read_latency=read_latency))
    instructions = []
    for warp in range(warps):
        base = 0x100000 + warp * 128
        instructions += [load(2 * warp % 64, base), load((2 * warp + 1) % 64, base + 64)]
    model.submit(*instructions)
    model.run()
    beats = [beat for beat in model.beats if beat.instruction in set(instructions)]
    lanes_returned = sum(bin(beat.mask).count("1") for beat in beats)
    return 4 * lanes_returned / (beats[-1].edge - instructions[0].accept_edge)


def main():
    print("running the figure workloads")
    for lanes in (8, 16):
        first, last = hit_beat_latencies(lanes)
        print(f"FIGURE load_hit_latency {last} at LANES {lanes}, first beat after {first}")
    for lanes in (16, 8):
        print(f"FIGURE warp_load_cycles {warp_load_cycles(lanes):.2f} at LANES {lanes}")
    for records, label in ((1, "one record"), (2, "two records")):
        print(f"FIGURE fill_bytes_per_cycle {fill_bytes_per_cycle(records_per_sector=records):.2f}"
              f" with {label} per sector")
    for latency in (20, 100):
        print(f"FIGURE miss_stream_bytes_per_cycle {miss_stream_bytes_per_cycle(latency):.2f}"
              f" at L2 read latency {latency}")


if __name__ == "__main__":
    main()
