from collections import deque
from dataclasses import dataclass, field

SLICES = 8
WORD_BYTES = 32
MIN_WORDS = 2
MAX_WORDS = 8
BUFFER_WORDS = 256
HEADER_QUEUE_DEPTH = 64
BALANCE_MAX = 32767
QUANTUM_MIN = 352
REQUEST_MAX = 65535
GRANT_BYTES_MASK = 0x7FFF

ID_VALUE = 0x564F5101

ADDR_ID = 0x000
ADDR_PARAMS = 0x004
ADDR_STATUS = 0x008
ADDR_LAPSE_PRESCALE = 0x010
ADDR_LAPSE_LIMIT = 0x014
ADDR_QUANTUM = 0x018
ADDR_DEPTH_LIMIT = 0x01C
ADDR_DEST_ENABLE = 0x020
ADDR_LATENCY_MAX = 0x030
ADDR_COUNTERS = 0x100

COUNTERS = ("RX_CELLS", "TX_CELLS", "TRIMS", "DROP_FRAMING",
            "DROP_ROUTE", "DROP_LIMIT", "DROP_HEADER", "GRANT_SAT")

OKAY = 0
ERROR = 1


def cell_bytes(length, empty):
    return WORD_BYTES * length - empty


def voq_of_tag(tag, voqs=256):
    destination = (tag >> 8) & 0x1F
    if voqs == 256:
        return (destination << 3) | (tag & 0x7)
    return (destination << 2) | (tag & 0x3)


def destination_of_tag(tag):
    return (tag >> 8) & 0x1F


def quanta_needed(excess, quantum):
    if excess >= quantum:
        return 0
    return -((excess - quantum) // quantum)


def saturate_balance(value):
    return min(value, BALANCE_MAX)


@dataclass
class Cell:
    words: list
    empty: int
    tag: int
    sequence: int = 0

    @property
    def length(self):
        return len(self.words)

    @property
    def size(self):
        return cell_bytes(self.length, self.empty)


@dataclass
class Word:
    data: int
    sop: bool = False
    eop: bool = False
    empty: int = 0
    tag: int = 0


@dataclass
class Config:
    lapse_prescale: int = 0x00FE
    lapse_limit: int = 8
    quantum: int = 352
    depth_limit: int = 8192
    dest_enable: int = 0xFFFFFFFF

    def write(self, address, value):
        if address == ADDR_LAPSE_PRESCALE:
            self.lapse_prescale = value & 0xFFFF
        elif address == ADDR_LAPSE_LIMIT:
            self.lapse_limit = value & 0x7F
        elif address == ADDR_QUANTUM:
            self.quantum = max(value & 0x3FFF, QUANTUM_MIN)
        elif address == ADDR_DEPTH_LIMIT:
            self.depth_limit = value & 0x3FFF
        elif address == ADDR_DEST_ENABLE:
            self.dest_enable = value & 0xFFFFFFFF

    def read(self, address):
        return {
            ADDR_LAPSE_PRESCALE: self.lapse_prescale,
            ADDR_LAPSE_LIMIT: self.lapse_limit,
            ADDR_QUANTUM: self.quantum,
            ADDR_DEPTH_LIMIT: self.depth_limit,
            ADDR_DEST_ENABLE: self.dest_enable,
        }[address]

    @property
    def lapse_ticks(self):
        return max(self.lapse_limit, 1)

    @property
    def tick_period(self):
        return self.lapse_prescale + 2


@dataclass
class Voq:
    balance: int = 0
    depth: int = 0
    excess: int = 0
    held: int = 0
    head_ticks: int = 0
    cells: deque = field(default_factory=deque)

    @property
    def empty(self):
        return not self.cells

    def lapsed(self, config):
        return bool(self.cells) and self.head_ticks >= config.lapse_ticks

    def eligible(self, config):
        return bool(self.cells) and (self.balance > 0 or self.lapsed(config))


@dataclass
class Departure:
    kind: str
    voq: int
    cell: Cell


class Slice:
    def __init__(self, index=0, voqs=256, config=None):
        self.index = index
        self.voqs = voqs
        self.config = config if config is not None else Config()
        self.core_reset()

    # resets

    def core_reset(self):
        self.voq = [Voq() for _ in range(self.voqs)]
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.header_queue = deque()
        self.link_credit = 0
        self.stored_words = 0
        self.open_cell = None
        self.open_dropped = False
        self.stray_run = False
        self.select_pointer = 0
        self.request_pointer = 0
        self.hold_voq = None
        self.hold_words = 0
        self.hold_ahead = 0
        self.departures = []
        self.latency = 0

    def fab_reset(self):
        for voq in self.voq:
            voq.held = 0
            voq.excess = voq.balance - voq.depth
            if voq.cells:
                self._request(voq)

    # port cells

    def room(self):
        return self.stored_words < BUFFER_WORDS

    def receive(self, word):
        if not self.room():
            raise RuntimeError("word offered while the buffer is full")

        if self.open_cell is None and not self.open_dropped and not word.sop:
            if not self.stray_run:
                self.counters["DROP_FRAMING"] += 1
                self.stray_run = True
            return "framing"
        self.stray_run = False

        # words after a malformed one belong to the dropped cell up to its eop
        outcome = None
        if word.sop:
            if self.open_cell is not None:
                outcome = self._drop_open()
            self.open_dropped = False
            self.open_cell = Cell(words=[], empty=0, tag=word.tag)
        elif self.open_dropped:
            self.open_dropped = not word.eop
            return None

        cell = self.open_cell
        cell.words.append(word.data)
        self.stored_words += 1

        malformed = (
            (word.sop and word.eop)
            or (word.empty != 0 and not word.eop)
            or len(cell.words) > MAX_WORDS
        )
        if malformed:
            self.open_dropped = not word.eop
            return self._drop_open()

        if word.eop:
            cell.empty = word.empty
            self.open_cell = None
            return self._classify(cell)
        return outcome

    def _drop_open(self):
        self.stored_words -= len(self.open_cell.words)
        self.open_cell = None
        self.counters["DROP_FRAMING"] += 1
        return "framing"

    def _classify(self, cell):
        self.stored_words -= cell.length
        if not (self.config.dest_enable >> destination_of_tag(cell.tag)) & 1:
            self.counters["DROP_ROUTE"] += 1
            return "route"
        return self.accept(cell)

    def accept(self, cell):
        number = voq_of_tag(cell.tag, self.voqs)
        voq = self.voq[number]
        if voq.depth + cell.size > self.config.depth_limit:
            self.counters["DROP_LIMIT"] += 1
            return "limit"

        self.stored_words += cell.length
        if not voq.cells:
            voq.head_ticks = 0
        voq.cells.append(cell)
        voq.depth += cell.size
        voq.excess -= cell.size
        self._request(voq)
        self.counters["RX_CELLS"] += 1
        return "accepted"

    # credit requests

    def _request(self, voq):
        quanta = quanta_needed(voq.excess, self.config.quantum)
        voq.excess += quanta * self.config.quantum
        voq.held += quanta

    def take_request(self):
        largest = REQUEST_MAX // self.config.quantum
        for step in range(self.voqs):
            number = (self.request_pointer + step) % self.voqs
            voq = self.voq[number]
            if voq.held:
                quanta = min(voq.held, largest)
                voq.held -= quanta
                self.request_pointer = (number + 1) % self.voqs
                return number, quanta * self.config.quantum
        return None

    # grants

    def grant(self, number, size):
        if number >= self.voqs or size == 0:
            return
        voq = self.voq[number]
        total = voq.balance + size
        if total > BALANCE_MAX:
            self.counters["GRANT_SAT"] += 1
        voq.balance = saturate_balance(total)

    # link and lapse

    def link_credit_pulse(self, count=1):
        self.link_credit += count

    def lapse_tick(self):
        for voq in self.voq:
            if voq.cells:
                voq.head_ticks += 1

    # selection

    def eligible(self):
        return [n for n, voq in enumerate(self.voq) if voq.eligible(self.config)]

    def select(self):
        for step in range(self.voqs):
            number = (self.select_pointer + step) % self.voqs
            if self.voq[number].eligible(self.config):
                self.select_pointer = (number + 1) % self.voqs
                return number, self.decide(number)
        return None

    def decide(self, number):
        voq = self.voq[number]
        if not voq.cells:
            return "release"
        cell = voq.cells[0]

        # a VOQ released with a cell and a positive balance holds the link credit of its head cell, and others
        # spend only the credit beyond it
        holder = self.hold_voq == number
        reserve = self.hold_words if self.hold_voq is not None and not holder else 0

        if voq.balance > 0:
            # a cell never overtakes a queued header, which drains ahead of every selection; the held VOQ waits
            # only for the headers queued before it was released
            clear = self.hold_ahead == 0 if holder else not self.header_queue
            if not clear or self.link_credit < cell.length + reserve:
                if self.hold_voq is None:
                    self.hold_voq = number
                    self.hold_words = cell.length
                    self.hold_ahead = len(self.header_queue)
                return "release"
            if holder:
                self.hold_voq = None
            self.link_credit -= cell.length
            voq.balance -= cell.size
            self._leave(voq)
            self.counters["TX_CELLS"] += 1
            self.departures.append(Departure("send", number, cell))
            return "send"

        if voq.lapsed(self.config):
            voq.excess += cell.size
            self._leave(voq)
            self.counters["TRIMS"] += 1
            if not self.header_queue and self.link_credit >= 1 + reserve:
                self.link_credit -= 1
                self.departures.append(Departure("trim", number, cell))
            elif len(self.header_queue) < HEADER_QUEUE_DEPTH:
                self.header_queue.append((number, cell))
            else:
                self.counters["DROP_HEADER"] += 1
            return "trim"

        return "release"

    def _leave(self, voq):
        cell = voq.cells.popleft()
        voq.depth -= cell.size
        voq.head_ticks = 0
        self.stored_words -= cell.length

    def send_header(self):
        reserve = self.hold_words if self.hold_voq is not None and self.hold_ahead == 0 else 0
        if self.header_queue and self.link_credit >= 1 + reserve:
            number, cell = self.header_queue.popleft()
            self.link_credit -= 1
            if self.hold_ahead:
                self.hold_ahead -= 1
            self.departures.append(Departure("trim", number, cell))
            return True
        return False

    def drain(self, ticks_per_round=1, rounds=10000):
        for _ in range(rounds):
            if not any(voq.cells for voq in self.voq) and not self.header_queue:
                return
            while self.send_header():
                pass
            if self.select() is None:
                for _ in range(ticks_per_round):
                    self.lapse_tick()
        raise RuntimeError("slice did not drain")

    # link words

    @staticmethod
    def link_words(departure):
        cell = departure.cell
        if departure.kind == "trim":
            return [Word(cell.words[0], True, True, 0, cell.tag)]
        words = []
        for position, data in enumerate(cell.words):
            last = position == cell.length - 1
            words.append(Word(data, position == 0, last,
                              cell.empty if last else 0, cell.tag))
        return words


class Top:
    def __init__(self, voqs=256):
        self.voqs = voqs
        self.config = Config()
        self.slices = [Slice(s, voqs, self.config) for s in range(SLICES)]
        self.latency_max = [0] * SLICES
        self.core_in_reset = False
        self.fab_in_reset = False
        self.ready = True

    def core_reset(self):
        self.config.__init__()
        for one in self.slices:
            one.core_reset()
        self.latency_max = [0] * SLICES

    def fab_reset(self):
        for one in self.slices:
            one.fab_reset()

    # grants and requests

    @staticmethod
    def grant_word(slice_number, voq, size):
        return (slice_number << 29) | (voq << 21) | (size & GRANT_BYTES_MASK)

    def grant(self, data):
        slice_number = (data >> 29) & 0x7
        voq = (data >> 21) & 0xFF
        self.slices[slice_number].grant(voq, data & GRANT_BYTES_MASK)

    @staticmethod
    def request_word(slice_number, voq, size):
        return (slice_number << 29) | (voq << 21) | (size & 0xFFFF)

    @staticmethod
    def split_request(data):
        return (data >> 29) & 0x7, (data >> 21) & 0xFF, data & 0xFFFF

    def take_request(self, start=0):
        for step in range(SLICES):
            slice_number = (start + step) % SLICES
            taken = self.slices[slice_number].take_request()
            if taken is not None:
                return self.request_word(slice_number, *taken)
        return None

    # register access

    def record_latency(self, slice_number, cycles):
        self.latency_max[slice_number] = max(self.latency_max[slice_number], cycles)

    def ahb_read(self, address, size=2):
        if self.fab_in_reset:
            return None
        if self._refused(address, size):
            return ERROR, 0
        return OKAY, self._read(address)

    def ahb_write(self, address, value, size=2):
        if self.fab_in_reset:
            return None
        if self._refused(address, size):
            return ERROR
        if address in (ADDR_LAPSE_PRESCALE, ADDR_LAPSE_LIMIT, ADDR_QUANTUM,
                       ADDR_DEPTH_LIMIT, ADDR_DEST_ENABLE):
            self.config.write(address, value)
        elif address == ADDR_LATENCY_MAX:
            self.latency_max = [0] * SLICES
        return OKAY

    def _refused(self, address, size):
        return (size != 2 or address & 3 or self.core_in_reset or not self.ready
                or not self.mapped(address))

    @staticmethod
    def mapped(address):
        return (address in (ADDR_ID, ADDR_PARAMS, ADDR_STATUS, ADDR_LAPSE_PRESCALE,
                            ADDR_LAPSE_LIMIT, ADDR_QUANTUM, ADDR_DEPTH_LIMIT,
                            ADDR_DEST_ENABLE, ADDR_LATENCY_MAX)
                or ADDR_COUNTERS <= address < ADDR_COUNTERS + 0x20 * SLICES)

    def _read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_PARAMS:
            return (SLICES << 16) | self.voqs
        if address == ADDR_STATUS:
            return int(self.ready)
        if address == ADDR_LATENCY_MAX:
            value = 0
            for slice_number, cycles in enumerate(self.latency_max):
                value |= (cycles & 0xF) << (4 * slice_number)
            return value
        if address >= ADDR_COUNTERS:
            offset = address - ADDR_COUNTERS
            one = self.slices[offset // 0x20]
            return one.counters[COUNTERS[(offset % 0x20) // 4]] & 0xFFFFFFFF
        return self.config.read(address)
