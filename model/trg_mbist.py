"""Reference model of the memory test of the four record SRAMs, on arrays with injected faults."""

from dataclasses import dataclass

SRAMS = 4
WORDS = 256
BITS = 64
WORD_MASK = (1 << BITS) - 1

SOLID = 0
CHECKERBOARD = 1
EVEN_CHECKERBOARD = 0xAAAAAAAAAAAAAAAA
ODD_CHECKERBOARD = 0x5555555555555555

# Elements of March C-: order, then the operations at each address, where
# ("r", 0) reads "0" and ("w", 1) writes "1"
ELEMENTS = (
    ("up", (("w", 0),)),
    ("up", (("r", 0), ("w", 1))),
    ("up", (("r", 1), ("w", 0))),
    ("down", (("r", 0), ("w", 1))),
    ("down", (("r", 1), ("w", 0))),
    ("up", (("r", 0),)),
)

# Pipeline, in clk edges after the edge W of the start's handshake. The
# axi_clk edges fall on W+2n, so a register read returns what the core held
# at an even offset.
START_EDGE = 1
BUSY_EDGE = 2
DONE_EDGE = 5127


def wrapper_edge(k):
    """Operation k (0 to 5119) is in the registers that drive the wrappers."""
    return 3 + k


def sampled_edge(k):
    return 4 + k


def capture_edge(k):
    return 5 + k


def compare_edge(k):
    return 6 + k


def result_edge(k):
    return 7 + k


def busy_at(offset):
    """BUSY as a register read whose data is registered at W+offset returns it."""
    return BUSY_EDGE < offset <= DONE_EDGE


def done_at(offset):
    return offset > DONE_EDGE


def record_read_served(handshake):
    """A record read handshaken at W+handshake has its response registered two edges later."""
    return not busy_at(handshake + 2)


def start_taken(handshake):
    """A second start handshaken at W+handshake reaches the start register one edge later."""
    return not busy_at(handshake + START_EDGE)


def record_kept(pending):
    """A burst end that loads a record writer's pending register at W+pending.

    The writers drop it at every edge at which BUSY is 1. One that is taken
    at W+1 or W+2 is written before the test overwrites its slot.
    """
    return not busy_at(pending)


def background_word(background, address):
    """The word that stands for "0" at an address."""
    if background == SOLID:
        return 0
    return ODD_CHECKERBOARD if address & 1 else EVEN_CHECKERBOARD


@dataclass(frozen=True)
class Operation:
    index: int
    background: int
    element: int
    address: int
    write: bool
    one: bool

    @property
    def word(self):
        zero = background_word(self.background, self.address)
        return zero ^ WORD_MASK if self.one else zero


def operations():
    """Every operation of the test in order, numbered from 0."""
    sequence = []
    for background in (SOLID, CHECKERBOARD):
        for element, (order, steps) in enumerate(ELEMENTS):
            addresses = range(WORDS) if order == "up" else range(WORDS - 1, -1, -1)
            for address in addresses:
                for kind, value in steps:
                    sequence.append(Operation(len(sequence), background, element, address,
                                              kind == "w", value == 1))
    return sequence


OPERATIONS = operations()
LAST_RESULT_EDGE = result_edge(len(OPERATIONS) - 1)

FAULT_KINDS = ("sa0", "sa1", "tf_rise", "tf_fall", "adf", "cf", "cfw", "upset")
EDGES = ("rise", "fall")
EFFECTS = ("0", "1", "invert")


@dataclass(frozen=True)
class Fault:
    """One fault of one array, as the test-only SRAM model of the bench injects it.

    Every array holds 0 in every cell when the simulation starts. Cells are
    named (word, bit). A write first merges its data, then applies the fault,
    and a read returns the word as stored.

    sa0, sa1: cells (address, bit) to (address, bit + width - 1) hold 0 or 1.
    Every write leaves them so, and every read returns that value.
    tf_rise, tf_fall: cell (address, bit) cannot rise from 0 to 1, or cannot
    fall from 1 to 0. A write that would move it so leaves it as it was.
    adf: every read and write of address reaches word `word` instead. Two
    addresses are so decoded as one, and word `address` is reached by none.
    cf: a write that moves aggressor cell (address, bit) in direction `edge`
    sets victim (address + 1, bit) to 0 or 1, or inverts it (`effect`).
    cfw: as cf, with victim (address, bit + 1) in the aggressor's own word.
    The coupling acts after the word has been written, so it overrides the
    value that the same write gave the victim.
    upset: cell (address, bit) inverts once, just after the count-th write
    to its word since the simulation started.
    """
    kind: str
    address: int
    bit: int = 0
    width: int = 1
    word: int = 0
    edge: str = "rise"
    effect: str = "invert"
    count: int = 1

    def __post_init__(self):
        if self.kind not in FAULT_KINDS:
            raise ValueError(f"unknown fault kind {self.kind}")
        if not 0 <= self.address < WORDS or not 0 <= self.bit < BITS:
            raise ValueError(f"fault cell ({self.address}, {self.bit}) outside the array")
        if self.width < 1 or self.bit + self.width > BITS or self.width > 1 and self.kind not in ("sa0", "sa1"):
            raise ValueError("only a stuck-at fault spans several cells, and all in one word")
        if self.kind == "adf" and (self.word == self.address or not 0 <= self.word < WORDS):
            raise ValueError("an address fault needs another word in the array")
        if self.kind == "cf" and self.address == WORDS - 1:
            raise ValueError("the last word has no neighbour above it")
        if self.kind == "cfw" and self.bit == BITS - 1:
            raise ValueError("the last bit has no neighbour in its word")
        if self.edge not in EDGES or self.effect not in EFFECTS:
            raise ValueError(f"coupling needs an edge of {EDGES} and an effect of {EFFECTS}")
        if self.count < 1:
            raise ValueError("an upset follows a write, counted from 1")

    @property
    def cells(self):
        return ((1 << self.width) - 1) << self.bit


def _affect(value, bit, effect):
    if effect == "0":
        return value & ~(1 << bit)
    if effect == "1":
        return value | 1 << bit
    return value ^ 1 << bit


def _moved(old, new, bit, edge):
    before = old >> bit & 1
    after = new >> bit & 1
    return (before, after) == ((0, 1) if edge == "rise" else (1, 0))


class Array:
    """One 256 x 64 array with at most one fault, written and read through the functional port."""

    def __init__(self, fault=None, initial=None):
        self.fault = fault
        self.cells = list(initial) if initial is not None else [0] * WORDS
        if len(self.cells) != WORDS:
            raise ValueError("an array holds 256 words")
        self.writes = [0] * WORDS

    def word_of(self, address):
        fault = self.fault
        if fault and fault.kind == "adf" and address == fault.address:
            return fault.word
        return address

    def stuck(self, word, value):
        fault = self.fault
        if fault and word == fault.address:
            if fault.kind == "sa0":
                return value & ~fault.cells
            if fault.kind == "sa1":
                return value | fault.cells
        return value

    def read(self, address):
        word = self.word_of(address)
        return self.stuck(word, self.cells[word])

    def write(self, address, value, mask=WORD_MASK):
        word = self.word_of(address)
        old = self.cells[word]
        new = self.stuck(word, (old & ~mask | value & mask) & WORD_MASK)
        fault = self.fault
        self.writes[word] += 1
        if fault and word == fault.address:
            bit = fault.bit
            if fault.kind == "tf_rise" and _moved(old, new, bit, "rise"):
                new &= ~(1 << bit)
            elif fault.kind == "tf_fall" and _moved(old, new, bit, "fall"):
                new |= 1 << bit
            elif fault.kind == "cfw" and _moved(old, new, bit, fault.edge):
                new = _affect(new, bit + 1, fault.effect)
            elif fault.kind == "cf" and _moved(old, new, bit, fault.edge):
                victim = word + 1
                self.cells[victim] = _affect(self.cells[victim], bit, fault.effect)
            elif fault.kind == "upset" and self.writes[word] == fault.count:
                new ^= 1 << bit
        self.cells[word] = new

    def contents(self):
        """The words as the functional port reads them, address by address."""
        return [self.read(address) for address in range(WORDS)]


@dataclass
class Result:
    """One SRAM's result registers, and the operation whose compare loaded them."""
    fail: bool = False
    address: int = 0
    bits: int = 0
    element: int = 0
    background: int = 0
    operation: int = -1

    @property
    def edge(self):
        """The edge, after W, at which the result registers load; 0 without a failure."""
        return result_edge(self.operation) if self.fail else 0

    def register(self):
        """MBIST_RESULT[c] as it reads with DONE."""
        if not self.fail:
            return 0
        return (1 << 31 | self.background << 19 | self.element << 16
                | self.bits << 8 | self.address)


@dataclass
class Test:
    results: list
    operations: int
    done: bool
    in_flight: int = -1

    @property
    def cycles(self):
        """clk cycles from the start's handshake to DONE."""
        return DONE_EDGE if self.done else None

    def status(self):
        """MBIST_STATUS once the test has ended or a core reset has ended it."""
        fails = sum(1 << c for c, result in enumerate(self.results) if result.fail)
        return (int(self.done) << 1) | fails << 4 if self.done else 0

    def status_at(self, offset):
        """MBIST_STATUS as a read registered at W+offset (4 or later) returns it."""
        if done_at(offset):
            return self.status()
        return int(busy_at(offset))

    def result_at(self, sram, offset):
        return self.results[sram].register() if done_at(offset) and self.done else 0


def operations_done(reset_edge):
    """Operations done when the core is in reset from edge W+reset_edge.

    The SRAMs sampled operations up to the edge before; the one that they
    sample at the first edge in reset is in flight and its word not defined.
    """
    return max(0, min(len(OPERATIONS), reset_edge - sampled_edge(0)))


def run_test(arrays, reset_edge=None):
    """Runs the test on the arrays in place, to its end or until a core reset from W+reset_edge."""
    if len(arrays) != SRAMS:
        raise ValueError("the test runs on four arrays")
    if reset_edge is not None and not 0 <= reset_edge <= DONE_EDGE:
        raise ValueError(f"a core reset ends a test from W to W+{DONE_EDGE}")
    count = len(OPERATIONS) if reset_edge is None else operations_done(reset_edge)
    results = [Result() for _ in range(SRAMS)]
    for operation in OPERATIONS[:count]:
        expected = operation.word
        for array, result in zip(arrays, results):
            if operation.write:
                array.write(operation.address, expected)
                continue
            differ = array.read(operation.address) ^ expected
            if differ and not result.fail:
                result.fail = True
                result.address = operation.address
                result.bits = bin(differ).count("1")
                result.element = operation.element
                result.background = operation.background
                result.operation = operation.index
    if reset_edge is None:
        return Test(results, count, True)

    # The reset clears the results, and DONE stays 0
    in_flight = reset_edge - sampled_edge(0)
    if not 0 <= in_flight < len(OPERATIONS):
        in_flight = -1
    return Test([Result() for _ in range(SRAMS)], count, False, in_flight)
