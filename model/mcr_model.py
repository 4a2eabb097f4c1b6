import argparse
import json
import sys
from dataclasses import dataclass, field

LINKS = 8
PORTS = 8
SLOTS = 128
GROUPS = 1024
BEATS = 4

GROUP_TABLE_END = 0x2000
DROP_COUNT_BASE = 0x2200
PROTOCOL_ERRORS_BASE = 0x2240

# edges at the partition's pins, counted as the interface specification counts them
ENQUEUE_EDGES = 4
CLAIM_AGE = 64


class CheckError(Exception):
    pass


class MissingCell(CheckError):
    pass


class ExtraCell(CheckError):
    pass


class DuplicateCell(CheckError):
    pass


class OrderError(CheckError):
    pass


class BeatError(CheckError):
    pass


@dataclass(frozen=True)
class Cell:
    link: int
    sequence: int
    group: int
    payload: tuple = ()


@dataclass
class Outcome:
    cell: Cell
    bitmap: int
    dropped: bool
    reason: str = ""


class GroupTables:
    def __init__(self):
        self.words = [[0] * (GROUPS // 4) for _ in range(LINKS)]

    def bitmap(self, link, group):
        word = self.words[link][group // 4]
        return (word >> (8 * (group % 4))) & 0xFF

    def write_word(self, partition, word, value):
        self.words[partition][word] = value & 0xFFFFFFFF

    def clear(self):
        for partition in range(LINKS):
            self.words[partition] = [0] * (GROUPS // 4)

    # the macro has no write mask, so only whole words are taken
    def bus_write(self, address, value, size=2):
        if address >= GROUP_TABLE_END:
            return "OKAY"
        if size != 2 or address % 4:
            return "ERROR"
        self.write_word(address // 0x400, (address % 0x400) // 4, value)
        return "OKAY"

    def bus_read(self, address, size=2):
        if size != 2 or address % 4:
            return "ERROR", 0
        return "OKAY", self.words[address // 0x400][(address % 0x400) // 4]


@dataclass
class LinkParser:
    """Splits one link's beats into cells and counts protocol errors."""

    link: int
    beat: int = -1
    group: int = 0
    data: list = field(default_factory=list)
    broken: bool = False

    def feed(self, valid, first, data, slot_free=True):
        """Takes one edge; returns a list of ("cell", group, beats) and ("error", text) events."""
        events = []
        if self.beat >= 0 and not valid:
            events.append(("error", "valid low inside a cell"))
            self.beat = -1
            return events
        if not valid:
            return events
        if first:
            if self.beat >= 0:
                events.append(("error", "first inside a cell"))
            self.beat = 1
            self.group = data & 0x3FF
            self.data = [data]
            self.broken = not slot_free
            if self.broken:
                events.append(("error", "beat 0 without a credit"))
            return events
        if self.beat < 0:
            events.append(("error", "beat outside a cell"))
            return events
        self.data.append(data)
        self.beat += 1
        if self.beat == BEATS:
            self.beat = -1
            if not self.broken:
                events.append(("cell", self.group, tuple(self.data)))
        return events


class Model:
    def __init__(self):
        self.tables = GroupTables()
        self.drop_mode = False
        self.drop_count = [0] * LINKS
        self.protocol_errors = [0] * LINKS
        self.outcomes = []
        self.next_sequence = [0] * LINKS
        self.parsers = [LinkParser(link) for link in range(LINKS)]

    def reset(self):
        self.__init__()

    def accept(self, link, group, payload=()):
        cell = Cell(link, self.next_sequence[link], group, tuple(payload))
        self.next_sequence[link] += 1
        bitmap = self.tables.bitmap(link, group)
        if self.drop_mode:
            outcome = Outcome(cell, bitmap, True, "drop mode")
        elif bitmap == 0:
            outcome = Outcome(cell, 0, True, "zero bitmap")
        else:
            outcome = Outcome(cell, bitmap, False)
        if outcome.dropped:
            self.drop_count[link] += 1
        self.outcomes.append(outcome)
        return outcome

    def ingress_beat(self, link, valid, first, data, slot_free=True):
        # a protocol error that cuts a cell short drops it, so it is counted as a drop too
        for event in self.parsers[link].feed(valid, first, data, slot_free):
            if event[0] == "error":
                self.protocol_errors[link] += 1
                if event[1] != "beat outside a cell":
                    self.drop_count[link] += 1
            else:
                self.accept(link, event[1], event[2])

    def bist_run(self):
        self.tables.clear()

    def register(self, address):
        if DROP_COUNT_BASE <= address < DROP_COUNT_BASE + 4 * LINKS:
            return self.drop_count[(address - DROP_COUNT_BASE) // 4] & 0xFFFFFFFF
        if PROTOCOL_ERRORS_BASE <= address < PROTOCOL_ERRORS_BASE + 4 * LINKS:
            return self.protocol_errors[(address - PROTOCOL_ERRORS_BASE) // 4] & 0xFFFFFFFF
        return self.tables.bus_read(address)[1]

    def expected_streams(self):
        streams = {port: [] for port in range(PORTS)}
        for outcome in self.outcomes:
            if outcome.dropped:
                continue
            for port in range(PORTS):
                if outcome.bitmap >> port & 1:
                    streams[port].append(outcome.cell)
        return streams

    def check(self, observed):
        """observed maps a port to the (link, sequence) pairs it carried, in order."""
        known = {(o.cell.link, o.cell.sequence): o for o in self.outcomes}
        for port in range(PORTS):
            stream = observed.get(port, [])
            seen = set()
            last_in_class = {}
            for link, sequence in stream:
                key = (link, sequence)
                outcome = known.get(key)
                if outcome is None or outcome.dropped or not outcome.bitmap >> port & 1:
                    raise ExtraCell(f"port {port}: cell {key} is not for this port")
                if key in seen:
                    raise DuplicateCell(f"port {port}: cell {key} carried twice")
                seen.add(key)
                cell_class = (link, outcome.bitmap)
                if last_in_class.get(cell_class, -1) > sequence:
                    raise OrderError(f"port {port}: cell {key} after cell "
                                     f"{(link, last_in_class[cell_class])} of its class")
                last_in_class[cell_class] = sequence
            for cell in self.expected_streams()[port]:
                if (cell.link, cell.sequence) not in seen:
                    raise MissingCell(f"port {port}: cell {(cell.link, cell.sequence)} never left")


def enqueue_edge(beat0_edge):
    """The edge at which a cell joins its class list, from the edge that sampled its beat 0."""
    return beat0_edge + ENQUEUE_EDGES


def claim_edge(head_edge):
    """The first edge that samples claim_valid high for a head that became head at head_edge.

    The head's count reaches CLAIM_AGE at head_edge + CLAIM_AGE and the claim register is loaded at the next edge.
    This holds while no other claim stands and the cell is not waiting in the request register.
    """
    return head_edge + CLAIM_AGE + 2


def claims_at(edge, head_edge):
    """Whether a lone head that became head at head_edge has its claim sampled at edge."""
    return edge >= claim_edge(head_edge)


def check_egress_beats(beats):
    """beats is one port's transfers as (first, link, sequence, beat) tuples; returns whole cells."""
    cells = []
    current = None
    for first, link, sequence, beat in beats:
        if first:
            if current is not None:
                raise BeatError(f"cell {current} cut short after a new first beat")
            if beat != 0:
                raise BeatError(f"first beat of cell {(link, sequence)} is beat {beat}")
            current = (link, sequence)
            expected = 1
            continue
        if current is None or (link, sequence) != current or beat != expected:
            raise BeatError(f"beat {beat} of cell {(link, sequence)} out of place")
        expected += 1
        if expected == BEATS:
            cells.append(current)
            current = None
    if current is not None:
        raise BeatError(f"cell {current} incomplete")
    return cells


def run_case(case):
    model = Model()
    for entry in case.get("tables", []):
        model.tables.write_word(entry["partition"], entry["word"], int(str(entry["value"]), 0))
    for entry in case.get("cells", []):
        model.drop_mode = entry.get("drop_mode", False)
        model.accept(entry["link"], entry["group"])
    return model


def main(argv=None):
    parser = argparse.ArgumentParser(description="Riverton-MCR cell-level reference model")
    parser.add_argument("case", help="JSON case with tables, cells and optionally observed streams")
    arguments = parser.parse_args(argv)
    with open(arguments.case) as handle:
        case = json.load(handle)
    model = run_case(case)
    for port, stream in model.expected_streams().items():
        print(f"egress{port}: " + " ".join(f"{c.link}.{c.sequence}" for c in stream))
    print("drop count: " + " ".join(str(n) for n in model.drop_count))
    if "observed" in case:
        observed = {int(port): [tuple(pair) for pair in stream] for port, stream in case["observed"].items()}
        try:
            model.check(observed)
        except CheckError as error:
            print(f"FAIL {type(error).__name__}: {error}")
            return 1
        print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
