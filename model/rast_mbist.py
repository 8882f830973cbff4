#!/usr/bin/env python3
# =============================================================================
# rast_mbist.py    Reference model of the memory test
# =============================================================================

import argparse

WORDS = 512
SRAMS = 10
EDGE_SRAMS = (0, 1)
EDGE_WIDTH = 64
CELL_WIDTH = 32

ENABLED_CYCLES = 10242
OPERATIONS = 10240
TEST_CYCLES = 10250
CLEAR_CYCLES = 512
FAIL_LATENCY = 8

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_FAIL_SHIFT = 2

# March C-: order, then (operation, value) pairs
ASCENDING = 0
DESCENDING = 1
ELEMENTS = (
    (ASCENDING, (("w", 0),)),
    (ASCENDING, (("r", 0), ("w", 1))),
    (ASCENDING, (("r", 1), ("w", 0))),
    (DESCENDING, (("r", 0), ("w", 1))),
    (DESCENDING, (("r", 1), ("w", 0))),
    (ASCENDING, (("r", 0),)),
)
BACKGROUNDS = (0, 1)


def width_of(sram):
    return EDGE_WIDTH if sram in EDGE_SRAMS else CELL_WIDTH


def pattern(value, background, width):
    """Word written for value under a background: bit i is value XOR (i odd)."""
    word = 0
    for index in range(width):
        word |= (value ^ (background & index & 1)) << index
    return word


def operations():
    """Every operation of a test in issue order."""
    for background in BACKGROUNDS:
        for element, (order, steps) in enumerate(ELEMENTS):
            addresses = range(WORDS) if order == ASCENDING else range(WORDS - 1, -1, -1)
            for address in addresses:
                for operation, value in steps:
                    yield background, element, address, operation, value


# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
# A fault sits on one bit of one word and acts only while BIST_EN is high.
# Read-path faults act on reads through port A, write-path faults on writes
# through port A of the single-port macro or port B of the two-port macro.
# Transition and coupling faults start from the value that the first write
# (write path) or the first read (read path) of the test gives their word.

NONE = 0
STUCK_0 = 1
STUCK_1 = 2
NO_RISE = 3
NO_FALL = 4
DECODER = 5
COUPLE_FORCE_0 = 6
COUPLE_FORCE_1 = 7
COUPLE_INVERT = 8

KIND_NAMES = {
    NONE: "none",
    STUCK_0: "stuck-at-0",
    STUCK_1: "stuck-at-1",
    NO_RISE: "transition, cannot rise",
    NO_FALL: "transition, cannot fall",
    DECODER: "address decoder",
    COUPLE_FORCE_0: "coupling, forces 0",
    COUPLE_FORCE_1: "coupling, forces 1",
    COUPLE_INVERT: "coupling, inverts",
}

READ_PATH = 0
WRITE_PATH = 1


class Fault:
    def __init__(self, kind, path=READ_PATH, address=0, bit=0, alias=0, rising=1):
        self.kind = kind
        self.path = path
        self.address = address
        self.bit = bit
        self.alias = alias
        self.rising = rising

    def word(self):
        """Descriptor word of tests/cases/mbist.tests.hex."""
        return (self.kind
                | self.path << 4
                | self.rising << 5
                | self.bit << 6
                | self.address << 12
                | self.alias << 21)

    def describe(self):
        if self.kind == NONE:
            return "none"
        path = "write path" if self.path == WRITE_PATH else "read path"
        if self.kind == DECODER:
            return f"{KIND_NAMES[self.kind]}, {path}, address {self.alias} on word {self.address}"
        if self.kind >= COUPLE_FORCE_0:
            edge = "rising" if self.rising else "falling"
            return (f"{KIND_NAMES[self.kind]}, {path}, word {self.address}, "
                    f"bit {self.bit + 1} by a {edge} bit {self.bit}")
        text = f"{KIND_NAMES[self.kind]}, {path}, word {self.address} bit {self.bit}"
        return text

    def check(self, width):
        if not 0 <= self.kind <= COUPLE_INVERT:
            raise ValueError(f"fault kind {self.kind}")
        if not (0 <= self.address < WORDS and 0 <= self.alias < WORDS):
            raise ValueError("fault address out of range")
        if self.kind == DECODER and self.alias == self.address:
            raise ValueError("decoder fault needs two addresses")
        top = width - 2 if self.kind >= COUPLE_FORCE_0 else width - 1
        if not 0 <= self.bit <= top:
            raise ValueError(f"fault bit {self.bit} out of range for width {width}")


def triggered(rising, old, new):
    return (not old and new) if rising else (old and not new)


class Memory:
    """Behavioural SRAM with one fault, as the bench models act during a test."""

    def __init__(self, width, fault):
        self.width = width
        self.mask = (1 << width) - 1
        self.fault = fault
        self.words = [None] * WORDS
        self.written = False
        self.read_once = False
        self.history = 0

    def _bit(self, word, index):
        return (word >> index) & 1

    def _set(self, word, index, value):
        return (word & ~(1 << index)) | (value << index)

    def _store(self, address, data):
        fault = self.fault
        old = self.words[address]
        new = data
        if fault.path == WRITE_PATH and address == fault.address:
            j = fault.bit
            if fault.kind == STUCK_0:
                new = self._set(new, j, 0)
            elif fault.kind == STUCK_1:
                new = self._set(new, j, 1)
            elif self.written and fault.kind == NO_RISE:
                if not self._bit(old, j) and self._bit(new, j):
                    new = self._set(new, j, 0)
            elif self.written and fault.kind == NO_FALL:
                if self._bit(old, j) and not self._bit(new, j):
                    new = self._set(new, j, 1)
            elif self.written and fault.kind >= COUPLE_FORCE_0:
                if triggered(fault.rising, self._bit(old, j), self._bit(new, j)):
                    new = self._set(new, j + 1, self._effect(self._bit(new, j + 1)))
            if fault.kind in (NO_RISE, NO_FALL, COUPLE_FORCE_0, COUPLE_FORCE_1, COUPLE_INVERT):
                self.written = True
        self.words[address] = new

    def _effect(self, value):
        if self.fault.kind == COUPLE_FORCE_0:
            return 0
        if self.fault.kind == COUPLE_FORCE_1:
            return 1
        return value ^ 1

    def write(self, address, data):
        fault = self.fault
        self._store(address, data)
        if fault.kind == DECODER and fault.path == WRITE_PATH and address == fault.alias:
            self._store(fault.address, data)

    def read(self, address):
        fault = self.fault
        source = address
        if fault.kind == DECODER and fault.path == READ_PATH and address == fault.alias:
            source = fault.address
        stored = self.words[source]
        if stored is None:
            raise RuntimeError(f"read of word {source} before any write")
        value = stored
        if fault.path == READ_PATH and source == fault.address and fault.kind != DECODER:
            j = fault.bit
            if fault.kind == STUCK_0:
                value = self._set(value, j, 0)
            elif fault.kind == STUCK_1:
                value = self._set(value, j, 1)
            elif fault.kind in (NO_RISE, NO_FALL):
                if self.read_once and fault.kind == NO_RISE and not self.history and self._bit(stored, j):
                    value = self._set(value, j, 0)
                if self.read_once and fault.kind == NO_FALL and self.history and not self._bit(stored, j):
                    value = self._set(value, j, 1)
                self.history = self._bit(value, j)
                self.read_once = True
            elif fault.kind >= COUPLE_FORCE_0:
                if self.read_once and triggered(fault.rising, self.history, self._bit(stored, j)):
                    value = self._set(value, j + 1, self._effect(self._bit(stored, j + 1)))
                self.history = self._bit(stored, j)
                self.read_once = True
        return value


class Failure:
    def __init__(self, background, element, address, operation):
        self.background = background
        self.element = element
        self.address = address
        self.operation = operation

    def record(self):
        """MBIST_FAILn value: FAILED, PORT (0, port A), BACKGROUND, ELEMENT, ADDRESS."""
        return 1 << 31 | 0 << 16 | self.background << 15 | self.element << 12 | self.address


def run_test(width, fault):
    """First failing read of a whole test, or None."""
    fault.check(width)
    memory = Memory(width, fault)
    for index, (background, element, address, operation, value) in enumerate(operations()):
        data = pattern(value, background, width)
        if operation == "w":
            memory.write(address, data)
        elif memory.read(address) != data:
            return Failure(background, element, address, index)
    return None


def expected_registers(faults):
    """MBIST_STATUS, MBIST_FAIL0 to 9 and first failing operations after a test."""
    status = STATUS_DONE
    records = []
    first = []
    for sram in range(SRAMS):
        failure = run_test(width_of(sram), faults[sram])
        if failure is None:
            records.append(0)
            first.append(0xFFFFFFFF)
        else:
            status |= 1 << (STATUS_FAIL_SHIFT + sram)
            records.append(failure.record())
            first.append(failure.operation)
    return status, records, first


def main():
    parser = argparse.ArgumentParser(description="Run one memory test on a faulty SRAM")
    parser.add_argument("--width", type=int, default=CELL_WIDTH)
    parser.add_argument("--kind", type=int, default=NONE)
    parser.add_argument("--path", type=int, default=READ_PATH)
    parser.add_argument("--address", type=int, default=0)
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--alias", type=int, default=1)
    parser.add_argument("--rising", type=int, default=1)
    arguments = parser.parse_args()
    fault = Fault(arguments.kind, arguments.path, arguments.address, arguments.bit,
                  arguments.alias, arguments.rising)
    failure = run_test(arguments.width, fault)
    if failure is None:
        print(f"{fault.describe()}: no read fails")
    else:
        print(f"{fault.describe()}: background {failure.background} element {failure.element} "
              f"address {failure.address} operation {failure.operation}, "
              f"MBIST_FAIL 0x{failure.record():08x}")


if __name__ == "__main__":
    main()
