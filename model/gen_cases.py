#!/usr/bin/env python3

import argparse
import random
import sys
from collections import OrderedDict
from dataclasses import dataclass
from pathlib import Path

import gyrolite_model as gm
from gyrolite_model import Descriptor, GyroliteModel

CASE_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"

# LINE OPCODES
OP_HEADER = 1
OP_SEGMENT = 2
OP_CONFIG = 3
OP_START = 4
OP_TABLE = 5
OP_CYCLE = 6
OP_RECORD = 7
OP_MARK = 8
OP_END = 9

MAGIC = 0x4759524F
TABLE_SIZE = 255
MAX_LINES = 65536
MAX_IDLE = 0xFFF
FLAG_DELAY = 12
ISOLATION_MARGIN = 16

# MARKS
MARK_STEADY_START = 10
MARK_STEADY_END = 11
MARK_READY_LOW = 20
MARK_READY_RANDOM = 21
MARK_READY_HIGH = 22
MARK_READY_TOGGLE = 23
MARK_FAIR_START = 30
MARK_FAIR_END = 31
MARK_REPLY_FIRST = 32
MARK_STALL_START = 33
MARK_STALL_READ = 34
MARK_STALL_END = 35
MARK_STALL_CHECK = 36
MARK_RESET_CORE = 40
MARK_AFTER_RESET = 41
MARK_RESET_TAP = 42
MARK_RESET_CAPTURE = 43
MARK_BIST_ENABLED = 50
MARK_BIST_DISABLED = 51
MARK_OVERRUN = 60


@dataclass(frozen=True)
class Packet:
    kind: int
    queue: int
    flow: int
    length: int = 1
    depth: int = 0
    delay: int = 0
    isolate: int = -1          # row that must hold the estimate alone

    def template(self):
        return Descriptor(self.kind, self.queue, self.flow, self.length, self.depth, self.delay).pack()


def enq(queue, flow, length=1):
    # depth and timestamp are not used by an enqueue, so they carry a pattern from the flow
    junk = (flow * 0x9E3779B1) & 0xFFFFFFFF
    return Packet(gm.ENQUEUE, queue, flow, length, junk & 0xFFFFF, junk)


def deq(queue, flow, depth, delay, isolate=-1):
    return Packet(gm.DEQUEUE, queue, flow, 0, depth, delay & 0xFFFFFFFF, isolate)


def with_buckets(buckets, row, bucket):
    changed = list(buckets)
    changed[row] = bucket
    return changed


# FLOWS BY BUCKET
def flow_for_buckets(buckets, variant=0):
    """A flow hash with bucket buckets[r] in row r, found by elimination over GF(2)."""
    equations = [[gm.HASH_MASKS[row][bit], (buckets[row] >> bit) & 1]
                 for row in range(gm.ROWS) for bit in range(4)]
    pivots = []
    for column in range(32):
        pick = next((e for e in equations if (e[0] >> column) & 1), None)
        if pick is None:
            continue
        equations.remove(pick)
        for other in equations + [p for _, p in pivots]:
            if (other[0] >> column) & 1:
                other[0] ^= pick[0]
                other[1] ^= pick[1]
        pivots.append((column, pick))

    # free bits come from the variant, then each pivot bit settles its own equation
    rng = random.Random(variant)
    pivot_columns = {column for column, _ in pivots}
    flow = 0
    for column in range(32):
        if column not in pivot_columns and variant and rng.random() < 0.5:
            flow |= 1 << column
    for column, (mask, value) in pivots:
        rest = (mask & ~(1 << column)) & flow
        flow |= (value ^ (rest.bit_count() & 1)) << column
    assert [gm.bucket(row, flow) for row in range(gm.ROWS)] == list(buckets)
    return flow


# CASE WRITER
class Case:
    def __init__(self, name, purpose):
        self.name = name
        self.purpose = purpose
        self.model = GyroliteModel()
        self.lines = []
        self.tables = [OrderedDict() for _ in range(gm.PORTS)]
        self.tag = 0
        self.culprits = 0
        self.dequeues = 0
        self.cycles = 0
        self.record_gaps = None
        self.last_record = [-(1 << 20)] * gm.PORTS
        self.last_any_record = -(1 << 20)
        self.no_drop_ports = 0
        self.record_cycles = 3
        self.record_times = []

    def _next_tag(self):
        self.tag = (self.tag + 37) & 0xFF
        return self.tag

    def config(self, opcode, address, data=0):
        request = (opcode << 56) | (self._next_tag() << 48) | (address << 32) | (data & 0xFFFFFFFF)
        reply = self.model.request(request)
        self.lines.append(OP_CONFIG | request << 8 | reply << 72)
        return reply

    def segment(self, shift, start, thresholds=None, no_drop_ports=0, marks=(), record_cycles=3):
        self._check_stream()
        self.no_drop_ports = no_drop_ports
        self.record_cycles = record_cycles
        self.lines.append(OP_SEGMENT)
        self.model.write(gm.CONTROL, 0)
        for mark in marks:
            self.mark(mark, wait=True)
        for (port, queue), value in sorted((thresholds or {}).items()):
            self.config(gm.OP_WRITE, gm.THRESHOLD + 8 * port + queue, value)
        self.lines.append(OP_START | shift << 4 | start << 8 | no_drop_ports << 40)
        assert self.model.write(gm.PERIOD_SHIFT, shift) >> 56 == gm.REPLY_WRITE
        assert self.model.write(gm.TIME, start) >> 56 == gm.REPLY_WRITE
        assert self.model.write(gm.CONTROL, 1) >> 56 == gm.REPLY_WRITE

    def mark(self, ident, wait=False):
        self.lines.append(OP_MARK | int(wait) << 4 | ident << 8)

    def reset(self):
        self.model.reset()

    def _index(self, port, packet):
        """Table index of a descriptor. A full table gives up its least recently used entry."""
        table = self.tables[port]
        template = packet.template()
        if template in table:
            table.move_to_end(template)
            return table[template]
        if len(table) >= TABLE_SIZE:
            _, index = table.popitem(last=False)
        else:
            index = len(table) + 1
        table[template] = index
        self.lines.append(OP_TABLE | port << 4 | index << 8 | template << 16)
        return index

    def cycle(self, packets, idle=0):
        """Drive one cycle: packets maps port to Packet."""
        slots = 0
        records = []
        indices = {}
        for port in range(gm.PORTS):
            if port not in packets:
                continue
            packet = self._spaced(port, packets[port])
            indices[port] = self._index(port, packet)
            timestamp = (self.model.now - packet.delay) & 0xFFFFFFFF
            descriptor = Descriptor(packet.kind, packet.queue, packet.flow, packet.length,
                                    packet.depth, timestamp)
            if packet.isolate >= 0 and self.model.enabled:
                self._check_isolated(port, descriptor, packet.isolate)
            flag = self.model.descriptor(port, descriptor)
            slot = indices[port]
            if flag is not None:
                self.dequeues += 1
                slot |= int(flag.culprit) << 15 | flag.share << 8
                if flag.culprit:
                    self.culprits += 1
                    self.last_record[port] = self.cycles
                    self.last_any_record = self.cycles
                    self.record_times.append((self.cycles, port))
                    record = flag.record
                    records.append(OP_RECORD | port << 4 | record.estimate << 8 | record.delay << 24)
            slots |= slot << (16 + 16 * port)
        self.lines.append(OP_CYCLE | idle << 4 | slots)
        self.lines.extend(records)
        self.model.tick(1 + idle)
        self.cycles += 1 + idle

    def _check_isolated(self, port, descriptor, row):
        """A probe dequeue sees a fault of one row only when that row alone holds the minimum."""
        sums = self.model.row_sums(port, descriptor)
        others = min(total for index, total in enumerate(sums) if index != row)
        if sums[row] + ISOLATION_MARGIN > others or sums[row] >= 127:
            raise ValueError(f"{self.name}: port {port} probe of row {row} at cycle {self.cycles} "
                             f"has row sums {sums}")

    def _spaced(self, port, packet):
        """With record gaps set, a dequeue that would crowd the report stream gets a deep queue."""
        if self.record_gaps is None or packet.kind != gm.DEQUEUE:
            return packet
        port_gap, stream_gap = self.record_gaps
        timestamp = (self.model.now - packet.delay) & 0xFFFFFFFF
        flag = self.model.score(port, Descriptor(packet.kind, packet.queue, packet.flow, 0, packet.depth,
                                                  timestamp))
        crowded = (self.cycles - self.last_record[port] < port_gap
                   or self.cycles - self.last_any_record < stream_gap)
        if self.model.enabled and flag.culprit and crowded:
            return Packet(packet.kind, packet.queue, packet.flow, packet.length, 0xFFFFF, packet.delay)
        return packet

    def idle(self, cycles):
        while cycles > 0:
            step = min(cycles, MAX_IDLE + 1)
            self.lines.append(OP_CYCLE | (step - 1) << 4)
            self.model.tick(step)
            self.cycles += step
            cycles -= step

    def play(self, traffic, length, marks=None, configs=None):
        """Play per-port schedules (offset to Packet) for `length` cycles from now."""
        marks = marks or {}
        configs = configs or {}
        for port, schedule in enumerate(traffic):
            check_legal(self.name, port, schedule)
            self._check_rate(port, schedule)
        offset = 0
        while offset < length:
            for ident in marks.get(offset, ()):
                self.mark(ident)
            for opcode, address, data in configs.get(offset, ()):
                self.config(opcode, address, data)
            packets = {p: s[offset] for p, s in enumerate(traffic) if offset in s}
            following = offset + 1
            while (following < length and following not in marks and following not in configs
                   and not any(following in s for s in traffic)):
                following += 1
            idle = following - offset - 1
            if packets:
                step = min(idle, MAX_IDLE)
                self.cycle(packets, step)
                offset += 1 + step
            else:
                self.idle(following - offset)
                offset = following

    def _check_rate(self, port, schedule):
        """At most one enqueue every two cycles over each period, so the sweep always finishes."""
        shift = self.model.shift
        tally = {}
        for offset, packet in schedule.items():
            if packet.kind == gm.ENQUEUE:
                period = (self.model.absolute_time + offset) >> shift
                tally[period] = tally.get(period, 0) + 1
        for period, count in tally.items():
            if count > (1 << shift) // 2:
                raise ValueError(f"{self.name}: port {port} has {count} enqueues in period {period}")

    def _check_stream(self):
        """Where no record may be dropped, a slower stream than the specified one must keep up."""
        fifo_depth = 3
        cycles_per_record = self.record_cycles
        arrivals = sorted((cycle + FLAG_DELAY + 2, port) for cycle, port in self.record_times)
        self.record_times = []
        if not self.no_drop_ports or not arrivals:
            return
        fifos = [0] * gm.PORTS
        busy_until = 0
        turn = 0
        index = 0
        time = arrivals[0][0]
        while index < len(arrivals) or any(fifos):
            while index < len(arrivals) and arrivals[index][0] == time:
                port = arrivals[index][1]
                fifos[port] += 1
                if fifos[port] > fifo_depth and (self.no_drop_ports >> port) & 1:
                    raise ValueError(f"{self.name}: port {port} records may be dropped at cycle {time}")
                index += 1
            if time >= busy_until and any(fifos):
                while not fifos[turn]:
                    turn = (turn + 1) % gm.PORTS
                fifos[turn] -= 1
                turn = (turn + 1) % gm.PORTS
                busy_until = time + cycles_per_record
            time += 1

    def finish(self):
        self._check_stream()
        self.lines.append(OP_END)
        header = OP_HEADER | MAGIC << 8 | (len(self.lines) + 1) << 40
        words = [header] + self.lines
        if len(words) > MAX_LINES:
            raise ValueError(f"{self.name}: {len(words)} lines, the testbench holds {MAX_LINES}")
        text = [f"// Generated by {COMMAND} from the reference model. Do not edit.",
                f"// {self.name}: {self.purpose}"]
        text += [format(word, "x") for word in words]
        return "\n".join(text) + "\n"


def check_legal(name, port, schedule):
    """Enqueues may come back to back, dequeues at most one every two cycles."""
    last = None
    for offset in sorted(schedule):
        if schedule[offset].kind != gm.DEQUEUE:
            continue
        if last is not None and offset - last < 2:
            raise ValueError(f"{name}: port {port} has two dequeues at {offset}")
        last = offset


# SCHEDULE HELPERS
def full_rate(schedule, first, last, enqueue_of, dequeue_of):
    """Enqueue on even offsets and dequeue on odd ones from `first` up to `last`."""
    for offset in range(first, last):
        phase = (offset - first) & 1
        packet = enqueue_of(offset) if phase == 0 else dequeue_of(offset)
        if packet is not None:
            schedule[offset] = packet


def random_legal(rng, schedule, first, last, make, enqueue_rate, dequeue_rate):
    """Random traffic at up to one enqueue and one dequeue every two cycles."""
    last_kind = {gm.ENQUEUE: -10, gm.DEQUEUE: -10}
    for offset in range(first, last):
        if offset in schedule:
            last_kind[schedule[offset].kind] = offset
            continue
        choices = []
        if offset - last_kind[gm.ENQUEUE] >= 2 and rng.random() < enqueue_rate:
            choices.append(gm.ENQUEUE)
        if offset - last_kind[gm.DEQUEUE] >= 2 and rng.random() < dequeue_rate:
            choices.append(gm.DEQUEUE)
        if not choices:
            continue
        kind = rng.choice(choices)
        if offset + 1 in schedule and schedule[offset + 1].kind == kind:
            continue
        packet = make(kind, offset)
        if packet is not None:
            schedule[offset] = packet
            last_kind[kind] = offset


# reads issued under traffic, whose replies must not split records
READS = [(gm.OP_READ, gm.PERIOD_SHIFT, 0), (gm.OP_READ, gm.THRESHOLD + 8 * 3, 0),
         (gm.OP_READ, gm.CONTROL, 0), (gm.OP_READ, gm.ID, 0), (gm.OP_READ, gm.THRESHOLD + 63, 0)]


def all_thresholds(value):
    return {(p, q): value for p in range(gm.PORTS) for q in range(gm.QUEUES)}


# SUSTAINED
def build_sustained():
    case = Case("sustained", "all ports at full rate with minimum frames over five periods at K = 9")
    rng = random.Random(11)
    shift = 9
    period = 1 << shift
    start = 0x00A00000 - 64
    length = 4 * period

    hot = [flow_for_buckets([(p * 5 + r * 3) % 16 for r in range(4)], p + 1) for p in range(8)]
    pools = []
    for port in range(8):
        pool = []
        for index in range(16):
            queue = index % 8
            weight = 5 if index < 3 else 1
            pool.append((queue, rng.getrandbits(32), weight))
        pools.append(pool)

    thresholds = {}
    for port in range(8):
        for queue in range(8):
            thresholds[(port, queue)] = 40 + 4 * ((port + queue) % 8)

    traffic = [dict() for _ in range(8)]
    switch = 2 * period + 64
    for port in range(8):
        hot_queue = port % 8
        depths = [700, 1200, 2500, 5000]
        delays = [40, 150, 300, 520]

        def hot_dequeue(offset, port=port, hot_queue=hot_queue):
            depth = depths[(offset // 2 + port) % 4]
            if (offset // 2) % 61 == port:
                depth = 900
            return deq(hot_queue, hot[port], depth, delays[(offset // 6) % 4])

        full_rate(traffic[port], 0, switch,
                  lambda offset, port=port, hot_queue=hot_queue: enq(hot_queue, hot[port]),
                  hot_dequeue)

        pool = pools[port]
        weights = [w for _, _, w in pool]
        varied = [(60, 10), (150, 700), (700, 1400)]

        def varied_enqueue(offset, pool=pool, weights=weights):
            queue, flow, _ = rng.choices(pool, weights)[0]
            return enq(queue, flow)

        def varied_dequeue(offset, pool=pool, weights=weights):
            queue, flow, _ = rng.choices(pool, weights)[0]
            return deq(queue, flow, *rng.choice(varied))

        full_rate(traffic[port], switch, length, varied_enqueue, varied_dequeue)

    # records no closer than the report stream drains them, so none is dropped
    case.record_gaps = (24, 3)
    case.segment(shift, start, thresholds, no_drop_ports=0xFF)
    case.play(traffic, length + 1,
              marks={0: [MARK_STEADY_START], length: [MARK_STEADY_END]})
    return case


# COLLIDE
def build_collide():
    case = Case("collide", "enqueue, dequeue and clear on one sketch word, and the write window")
    rng = random.Random(22)
    shift = 9
    period = 1 << shift
    start = 0x00300000 - 40
    length = 5 * period

    # port 2 hammers word 0 in every row, the first word the sweep clears
    word_zero = flow_for_buckets([0, 0, 0, 0], 3)
    word_last = flow_for_buckets([15, 15, 15, 15], 4)
    word_middle = flow_for_buckets([0, 0, 0, 0], 5)
    near = [flow_for_buckets([3, 9, 1, 4], 6), flow_for_buckets([3, 9, 1, 5], 7)]
    early = [flow_for_buckets([b, (b + 1) % 16, (b + 2) % 16, b], 8 + b) for b in range(4)]
    hot = [flow_for_buckets([(7 * p + r) % 16 for r in range(4)], 20 + p) for p in range(8)]

    thresholds = all_thresholds(64)
    traffic = [dict() for _ in range(8)]

    def sparse_depth(offset, estimate_hint):
        return estimate_hint if (offset // 2) % 16 == 3 else 0xFFFFF

    # port 0: enqueue, idle, dequeue on one bucket, dense around each boundary
    pattern = [gm.ENQUEUE, None, gm.DEQUEUE, gm.ENQUEUE, gm.DEQUEUE, gm.ENQUEUE, None, gm.ENQUEUE,
               None, gm.DEQUEUE, None, None]
    for boundary in range(1, 5):
        base = boundary * period + 40 - 24
        for step in range(48):
            kind = pattern[step % len(pattern)]
            if kind == gm.ENQUEUE:
                traffic[0][base + step] = enq(1, hot[0], 1 + step % 5)
            elif kind == gm.DEQUEUE:
                traffic[0][base + step] = deq(1, hot[0], 40 + step, 3 + step * 7)
    thresholds[(0, 1)] = 20

    # port 1: enqueue and dequeue alternating on one bucket across each boundary and the sweep
    for boundary in range(1, 5):
        base = boundary * period + 40 - 30
        full_rate(traffic[1], base, base + 330, lambda offset: enq(2, hot[1], 2),
                  lambda offset: deq(2, hot[1], sparse_depth(offset, 900), 600))
    thresholds[(1, 2)] = 60

    # port 2: full rate on word 0 for five periods
    full_rate(traffic[2], 0, length, lambda offset: enq(0, word_zero, 1),
              lambda offset: deq(0, word_zero, sparse_depth(offset, 1200),
                                 [5, 300, 700, 3000][(offset // 2) % 4]))
    thresholds[(2, 0)] = 64

    # port 3: a quiet word, then one enqueue a period later, before and after the sweep
    for period_index in range(5):
        base = period_index * period + 40
        traffic[3][base + 5 + 60 * (period_index % 3)] = enq(5, word_middle, 3 + period_index)
        traffic[3][base + period - 30] = enq(5, word_middle, 1)
        traffic[3][base + period - 20] = deq(5, word_middle, 60, period)
        traffic[3][base + 2 + 60 * (period_index % 3)] = deq(5, word_middle, 90, 3 * period)
    traffic[3][length - 3] = enq(5, word_middle, 9)
    thresholds[(3, 5)] = 0

    # port 4: full rate on the last word
    full_rate(traffic[4], period - 100, 4 * period, lambda offset: enq(7, word_last, 1),
              lambda offset: deq(7, word_last, sparse_depth(offset, 800), 1000))
    thresholds[(4, 7)] = 64

    # port 5: enqueue, dequeue, enqueue straddling each boundary, with a flow sharing three rows
    for boundary in range(1, 5):
        base = boundary * period + 40
        for offset, kind in zip(range(base - 4, base + 5), [0, 1, 0, 1, 0, 1, 0, 1, 0]):
            flow = near[(offset + boundary) % 2]
            if kind == gm.ENQUEUE:
                traffic[5][offset] = enq(3, flow, 4)
            else:
                traffic[5][offset] = deq(3, flow, 50, 2 * period)
    thresholds[(5, 3)] = 0

    # port 6: early sweep words, random legal traffic in the first part of each period
    for period_index in range(5):
        base = period_index * period + 40

        def make(kind, offset):
            flow = early[rng.randrange(4)]
            if kind == gm.ENQUEUE:
                return enq(0, flow, rng.randrange(1, 4))
            return deq(0, flow, rng.choice([100, 1000, 0xFFFFF]), rng.choice([0, 60, 600]))

        random_legal(rng, traffic[6], base, base + 300, make, 0.7, 0.7)
    thresholds[(6, 0)] = 80

    # port 7: three flows of one queue at up to full rate
    flows7 = [hot[7], near[0], flow_for_buckets([(7 * 7 + r) % 16 for r in range(3)] + [2], 30)]

    def make7(kind, offset):
        flow = rng.choice(flows7)
        if kind == gm.ENQUEUE:
            return enq(4, flow, rng.randrange(1, 9))
        return deq(4, flow, rng.choice([200, 2000, 0xFFFFF]), rng.choice([1, 400, 1500]))

    random_legal(rng, traffic[7], 0, length, make7, 0.3, 0.15)
    thresholds[(7, 4)] = 90

    case.record_gaps = (12, 3)
    case.segment(shift, start, thresholds, no_drop_ports=0xFF)
    case.play(traffic, length)

    # disable and enable, then reuse the last word of each port in the same time slice
    second = [dict() for _ in range(8)]
    for port, queue, flow in [(0, 1, hot[0]), (1, 2, hot[1]), (2, 0, word_zero), (3, 5, word_middle),
                              (4, 7, word_last), (5, 3, near[0]), (6, 0, early[0]), (7, 4, hot[7])]:
        second[port][0] = enq(queue, flow, 2)
        second[port][2] = deq(queue, flow, 2, 5)
        second[port][3] = enq(queue, flow, 1)
        second[port][5] = deq(queue, flow, 3, 5)
    case.segment(shift, start + length - 3 + 16 * period, None, no_drop_ports=0xFF)
    case.play(second, 40)

    # enqueues of one bucket on odd edges, dequeues of another on even edges, three periods
    traffic = [dict() for _ in range(8)]
    length = 3 * period
    for port in range(8):
        row = port % 4
        home = [rng.randrange(16) for _ in range(4)]
        target = (home[row] + 1 + rng.randrange(15)) % 16
        heavy = flow_for_buckets(home, 400 + port)
        light = flow_for_buckets(with_buckets(home, row, target), 410 + port)
        queue = 7 - port % 3
        for offset in range(0, length, 2):
            # early in a period the heavy flow has not made the row stand out, so sum two slices
            position = (offset - 6) % period
            if offset < 60:
                packet = deq(queue, light, 128, 0)
            elif position < 60:
                packet = deq(queue, light, 128, position + 1 + rng.randrange(40), isolate=row)
            else:
                packet = deq(queue, light, 128, rng.randrange(0, 40), isolate=row)
            traffic[port][offset] = packet
            if (offset // 2) % 32 == 5:
                traffic[port][offset + 1] = enq(queue, light, 1)
            else:
                traffic[port][offset + 1] = enq(queue, heavy, 1)
    case.segment(shift, 0x00E00000 - 6, all_thresholds(127), no_drop_ports=0xFF)
    case.play(traffic, length + 1)
    return case


# EDGES
def build_edges():
    case = Case("edges", "saturation, span, timestamp, depth, threshold and K edge cases")
    rng = random.Random(33)

    # K = 10: saturation and the seven-slice sum
    shift = 10
    period = 1 << shift
    start = 0x00040000 - 16
    length = 8 * period
    thresholds = all_thresholds(64)
    traffic = [dict() for _ in range(8)]

    big = flow_for_buckets([6, 6, 6, 6], 40)
    for index in range(8):
        base = index * period + 16
        for step in range(262):
            traffic[0][base + 2 * step] = enq(1, big, 255)
        for step, (depth, back) in enumerate([(0xFFFFF, 6), (458745, 6), (458746, 6), (65535, 0),
                                              (65536, 0), (131070, 1), (917490, 6), (1, 9)]):
            traffic[0][base + 600 + 41 * step] = deq(1, big, depth, back * period + 7)
    thresholds[(0, 1)] = 0

    clamp = flow_for_buckets([9, 2, 14, 7], 41)
    for index in range(9):
        traffic[1][index * period + 100] = enq(6, clamp, index + 1)
    for step in range(12):
        traffic[1][8 * period + 100 + 16 * step] = deq(6, clamp, 100, step * period + 84)
        traffic[1][8 * period + 108 + 16 * step] = deq(6, clamp, 100, step * period + 93)
    thresholds[(1, 6)] = 0

    zero = flow_for_buckets([1, 1, 2, 3], 42)
    for index in range(6):
        traffic[2][index * period + 300] = enq(0, zero, 7)
        traffic[2][index * period + 302] = enq(1, zero, 7)
        traffic[2][index * period + 303] = deq(0, zero, 0, 3)
        traffic[2][index * period + 305] = deq(1, zero, 0, 3)
        traffic[2][index * period + 307] = deq(2, zero, 0, 3)
    thresholds[(2, 0)] = 0
    thresholds[(2, 1)] = 1

    full = flow_for_buckets([12, 3, 3, 12], 43)
    for index in range(4):
        base = index * period + 200
        for step in range(10):
            traffic[3][base + 2 * step] = enq(0, full, 20)
        for step, depth in enumerate([1, 199, 200, 201, 202, 400, 0, 257, 256, 255]):
            traffic[3][base + 21 + 8 * step] = deq(0, full, depth, 30)
    thresholds[(3, 0)] = 127

    ahead = flow_for_buckets([4, 4, 8, 8], 44)
    for index in range(8):
        traffic[4][index * period + 50] = enq(2, ahead, 10 + index)
    for step, delay in enumerate([1 << 31, (1 << 32) - 1, (1 << 31) + 5, (1 << 31) - 1,
                                  (1 << 32) - 600, 0, 1]):
        traffic[4][7 * period + 300 + 6 * step] = deq(2, ahead, 20, delay)
    thresholds[(4, 2)] = 0

    late = flow_for_buckets([10, 11, 12, 13], 45)
    traffic[5][6 * period + 10] = enq(4, late, 1)
    for step, delay in enumerate([32766, 32767, 32768, 100000, 0x7FFFFFFF, 2 * period + 3]):
        traffic[5][7 * period + 400 + 6 * step] = deq(4, late, 3, delay)
    thresholds[(5, 4)] = 0

    def make6(kind, offset):
        queue = rng.randrange(4)
        flow = [zero, full, ahead][rng.randrange(3)]
        if kind == gm.ENQUEUE:
            return enq(queue, flow, rng.choice([0, 1, 255]))
        return deq(queue, flow, rng.choice([0, 1, 255, 5000]), rng.choice([0, 2000, 5000]))

    random_legal(rng, traffic[6], 0, length, make6, 0.02, 0.01)
    thresholds[(6, 0)] = 0
    thresholds[(6, 1)] = 127
    thresholds[(6, 2)] = 1
    thresholds[(6, 3)] = 126

    for step in range(60):
        traffic[7][step * 130] = enq(7, big, 255 if step % 3 else 0)
        traffic[7][step * 130 + 1] = deq(7, big, 0xFFFFF, 5 * period)
    thresholds[(7, 7)] = 1

    case.segment(shift, start, thresholds, no_drop_ports=0xFF)
    case.play(traffic, length + 300)

    # K = 13 across one boundary, with spans of several periods
    case.segment(13, 0x00100000 - 300, None, no_drop_ports=0xFF)
    traffic = [dict() for _ in range(8)]
    for port in range(8):
        flow = flow_for_buckets([(port + r) % 16 for r in range(4)], 50 + port)
        for step in range(20):
            traffic[port][2 * step + port % 2] = enq(port, flow, 5)
        for step in range(20):
            traffic[port][400 + 2 * step] = enq(port, flow, 3)
        for step, delay in enumerate([0, 50, 299, 300, 301, 700, 8192, 8192 + 400, 5 * 8192, 9 * 8192,
                                      (1 << 31) + 7]):
            traffic[port][600 + 70 * port + 5 * step] = deq(port, flow, 100, delay)
    traffic[0][1180] = deq(0, flow_for_buckets([0, 1, 2, 3], 50), 5, 0)
    case.play(traffic, 1250, configs={1200: [(gm.OP_WRITE, gm.THRESHOLD, 0)]})
    traffic = [dict() for _ in range(8)]
    flow = flow_for_buckets([0, 1, 2, 3], 50)
    traffic[0][50] = enq(0, flow, 7)
    for step, delay in enumerate([0, 300, 512, 2048, 8192, 9000]):
        traffic[0][60 + 2 * step] = deq(0, flow, 40, delay)
    case.play(traffic, 100)

    # K = 9 across the wrap of the timebase
    case.segment(9, 0xFFFFFC00 - 200, {(p, 0): 0 for p in range(8)}, no_drop_ports=0xFF)
    traffic = [dict() for _ in range(8)]
    for port in range(8):
        flow = flow_for_buckets([(3 * port + r) % 16 for r in range(4)], 60 + port)
        for step in range(4):
            traffic[port][180 + 512 * step + 2 * port] = enq(0, flow, 10 + step)
            traffic[port][230 + 512 * step + 2 * port] = enq(0, flow, 1)
        for step, delay in enumerate([0, 30, 511, 512, 1024, 1500, 2100]):
            traffic[port][1500 + 60 * port + 7 * step] = deq(0, flow, 50, delay)
    case.play(traffic, 2000)

    # K = 11 and K = 12 across one boundary each
    for shift in (11, 12):
        boundary = 0x00777000 & ~((1 << shift) - 1)
        case.segment(shift, boundary - 100, {(p, 1): 0 for p in range(8)}, no_drop_ports=0xFF)
        traffic = [dict() for _ in range(8)]
        for port in range(8):
            flow = flow_for_buckets([(5 * port + r) % 16 for r in range(4)], 70 + port)
            traffic[port][20 + port] = enq(1, flow, 6)
            traffic[port][150 + port] = enq(1, flow, 2)
            traffic[port][300 + 30 * port] = deq(1, flow, 8, 0)
            traffic[port][308 + 30 * port] = deq(1, flow, 8, 250)
            traffic[port][316 + 30 * port] = deq(1, flow, 8, (1 << shift) - 1)
        case.play(traffic, 560)

    # K = 10, 11 and 12: seven periods of counts 1 to 64, then every span from 1 to the clamp
    for shift in (10, 11, 12):
        period = 1 << shift
        lead = 100
        case.segment(shift, (0x00900000 & ~(period - 1)) - lead, {(p, 2): 0 for p in range(8)},
                     no_drop_ports=0xFF)
        traffic = [dict() for _ in range(8)]
        for port in range(8):
            flow = flow_for_buckets([(3 * port + 5 * r + shift) % 16 for r in range(4)], 500 + port)
            for index in range(7):
                traffic[port][lead + index * period + 50 + 3 * port] = enq(2, flow, 1 << index)
            first = lead + 6 * period + 300 + 3 * port
            delays = [0, 200, period + 100, 2 * period + 100, 3 * period + 100, 4 * period + 100,
                      5 * period + 100, 6 * period + 100, 7 * period + 100, 8 * period + 100,
                      13 * period + 5, (1 << 31) - 1, (1 << 31) + 9]
            for step, delay in enumerate(delays):
                traffic[port][first + 24 * step] = deq(2, flow, 128, delay)
        case.play(traffic, lead + 6 * period + 700)
    return case


# CONFIG
def build_config():
    case = Case("config", "registers written and read under traffic")
    rng = random.Random(44)
    shift = 9
    period = 1 << shift
    start = 0x12345000 - 100
    length = 1400
    thresholds = {(p, q): rng.randrange(40, 128) for p in range(8) for q in range(8)}
    traffic = [dict() for _ in range(8)]
    queues = [0, 3, 6, 7]
    flows = [[flow_for_buckets([(p + 3 * k + r) % 16 for r in range(4)], 80 + 8 * p + k)
              for k in range(4)] for p in range(8)]

    # no dequeue of a queue whose threshold is written near it
    quiet = {(2, 3): (600, 760), (5, 6): (1000, 1160)}

    for port in range(8):
        def make(kind, offset, port=port):
            pick = rng.randrange(4)
            queue = queues[pick]
            flow = flows[port][pick]
            if kind == gm.ENQUEUE:
                return enq(queue, flow, rng.choice([1, 5, 19]))
            for (p, q), (low, high) in quiet.items():
                if p == port and q == queue and low <= offset < high:
                    return None
            return deq(queue, flow, *rng.choice([(160, 5), (800, 300), (4000, 900), (20000, 5)]))

        random_legal(rng, traffic[port], 0, length, make, 0.3, 0.2)

    configs = {
        100: [(gm.OP_WRITE, gm.TIME, 0x1000)],
        200: [(gm.OP_WRITE, gm.PERIOD_SHIFT, 12)],
        300: [(gm.OP_READ, gm.PERIOD_SHIFT, 0)],
        400: [(gm.OP_WRITE, gm.PERIOD_SHIFT, 9)],
        500: [(gm.OP_READ, gm.CONTROL, 0)],
        640: [(gm.OP_WRITE, gm.THRESHOLD + 8 * 2 + 3, 5)],
        700: [(gm.OP_READ, gm.THRESHOLD + 8 * 2 + 3, 0)],
        1040: [(gm.OP_WRITE, gm.THRESHOLD + 8 * 5 + 6, 0xFFFFFF90)],
        1100: [(gm.OP_READ, gm.THRESHOLD + 8 * 5 + 6, 0)],
        1200: [(gm.OP_WRITE, gm.ID, 1)],
        1300: [(gm.OP_READ, 0x0020, 0)],
    }
    case.segment(shift, start, thresholds)
    case.play(traffic, length, marks={800: [MARK_READY_LOW], 1000: [MARK_READY_HIGH]},
              configs=configs)
    case.mark(MARK_OVERRUN, wait=True)

    case.segment(shift, start + 16 * period, {(p, 0): 0 for p in range(8)}, no_drop_ports=0xFF)
    traffic = [dict() for _ in range(8)]
    for port in range(8):
        for step in range(30):
            traffic[port][16 * step + 2 * port] = enq(step % 8, flows[port][0], 3)
            traffic[port][16 * step + 2 * port + 1] = deq(step % 8, flows[port][0], 1000, 100)
    case.play(traffic, 500)
    return case


# BACKPRESSURE
def build_backpressure():
    case = Case("backpressure", "one heavy port against light ports, every port heavy, rpt_ready toggling, "
                                "and a long stall")
    rng = random.Random(55)
    shift = 9
    period = 1 << shift
    start = 0x00500000 - 20
    heavy = flow_for_buckets([2, 4, 6, 8], 90)
    light = flow_for_buckets([1, 3, 5, 7], 91)
    thresholds = all_thresholds(127)
    for port in range(8):
        thresholds[(port, 0)] = 0

    # the column partner of port 0 is port 1 or port 4, so both run light
    traffic = [dict() for _ in range(8)]
    length = 900
    full_rate(traffic[0], 0, length, lambda offset: enq(0, heavy, 2),
              lambda offset: deq(0, heavy, rng.choice([1, 50, 500]), rng.choice([0, 600])))
    for port in (1, 4):
        for step in range(length // 57):
            offset = 20 + 57 * step + port
            traffic[port][offset] = enq(0, light, 1)
            traffic[port][offset + 3] = deq(0, light, 40 + step, 20)
    for port in (2, 3, 5, 6, 7):
        def make(kind, offset):
            if kind == gm.ENQUEUE:
                return enq(1 + offset % 7, light, 3)
            return deq(1 + offset % 7, light, 0xFFFFF, 10)

        random_legal(rng, traffic[port], 0, length, make, 0.1, 0.1)
    marks = {0: [MARK_READY_RANDOM], 250: [MARK_READY_LOW], 400: [MARK_READY_RANDOM],
             600: [MARK_REPLY_FIRST], 850: [MARK_READY_HIGH]}
    case.segment(shift, start, thresholds, no_drop_ports=0x12)
    case.play(traffic, length, marks=marks)

    traffic = [dict() for _ in range(8)]
    length = 180
    for port in range(8):
        flow = flow_for_buckets([(port + 2 * r) % 16 for r in range(4)], 92 + port)
        full_rate(traffic[port], 0, length, lambda offset, flow=flow: enq(0, flow, 1),
                  lambda offset, flow=flow: deq(0, flow, rng.choice([1, 2, 3]), 7))
    marks = {0: [MARK_READY_RANDOM], 40: [MARK_FAIR_START], length - 1: [MARK_FAIR_END]}
    case.segment(shift, start + 4 * period, thresholds)
    case.play(traffic, length, marks=marks, configs={100: READS})

    # rpt_ready toggling every cycle halves the stream: ports 0 to 3 drop, 4 to 7 must not
    traffic = [dict() for _ in range(8)]
    length = 600
    for port in range(8):
        flow = flow_for_buckets([(port + 3 * r) % 16 for r in range(4)], 160 + port)
        gap = 8 if port < 4 else 50
        for step in range(4 + port, length - 40, gap):
            traffic[port][step] = enq(0, flow, 1)
            traffic[port][step + 2] = deq(0, flow, rng.choice([1, 30, 900]), rng.choice([0, 70]))
        for step in range(5 + port, length - 40, 22):
            near = [traffic[port].get(step + side) for side in (-1, 0, 1)]
            if not any(packet and packet.kind == gm.DEQUEUE for packet in near) and step not in traffic[port]:
                traffic[port][step] = deq(1, flow, 0xFFFFF, 10)
    case.segment(shift, start + 8 * period, thresholds, no_drop_ports=0xF0, record_cycles=4)
    case.play(traffic, length, marks={0: [MARK_READY_TOGGLE]}, configs={150: READS, 420: READS[:2]})

    # rpt_ready low for 290 cycles: culprits of every port in the first 130, a DROP_COUNT read
    # at 170, then only port 0 after the release
    traffic = [dict() for _ in range(8)]
    length = 420
    for port, count in enumerate([1, 3, 4, 5, 8, 12, 24, 40]):
        flow = flow_for_buckets([(5 * port + r) % 16 for r in range(4)], 170 + port)
        step = 120 // count
        for index in range(count):
            offset = 10 + port % 2 + step * index
            traffic[port][offset] = deq(0, flow, rng.choice([1, 64, 4000]), rng.choice([0, 90]))
            if step > 2:
                traffic[port][offset + 1] = enq(0, flow, 2)
    flow = flow_for_buckets([1, 1, 1, 1], 180)
    for offset in (300, 340, 380):
        traffic[0][offset] = deq(0, flow, 20, 5)
    marks = {0: [MARK_STALL_START], 170: [MARK_STALL_READ], 290: [MARK_STALL_END]}
    case.segment(shift, start + 12 * period, thresholds, no_drop_ports=0x01)
    case.play(traffic, length, marks=marks)
    case.mark(MARK_STALL_CHECK, wait=True)
    return case


# RESETS
def build_reset_core(name="reset_core", mark=MARK_RESET_CORE, seed=66, mode=""):
    case = Case(name, f"traffic cut by a core reset{mode}, then traffic after it")
    rng = random.Random(seed)
    shift = 9
    start = 0x00010000 - 50
    thresholds = {(3, 3): 0, (6, 6): 40}
    traffic = [dict() for _ in range(8)]
    flows = [flow_for_buckets([(port * 2 + r) % 16 for r in range(4)], 100 + port) for port in range(8)]
    # port 3 turns to its culprit queue shortly before the reset, to fill the report stream
    for port in (3, 4, 6):
        flow = flows[port]

        def heavy(offset, port=port, flow=flow):
            queue = port if port != 3 or offset >= 380 else 2
            return deq(queue, flow, rng.choice([500, 4000, 0xFFFFF]), 40)

        full_rate(traffic[port], 0, 700, lambda offset, port=port, flow=flow: enq(port, flow, 2),
                  heavy)
    for port in (0, 1, 2, 5, 7):
        def make(kind, offset, port=port):
            if kind == gm.ENQUEUE:
                return enq(port, flows[port], 2)
            return deq(port, flows[port], rng.choice([300, 3000]), 40)

        random_legal(rng, traffic[port], 0, 700, make, 0.05, 0.05)
    case.segment(shift, start, thresholds)
    case.play(traffic, 700, marks={0: [MARK_READY_HIGH], 500: [mark]})

    case.reset()
    traffic = [dict() for _ in range(8)]
    for port in range(8):
        flow = flows[port]
        full_rate(traffic[port], 0, 200, lambda offset, port=port, flow=flow: enq(port, flow, 1),
                  lambda offset, port=port, flow=flow: deq(port, flow, rng.choice([60, 300, 3000]), 9))
    case.record_gaps = (16, 3)
    case.segment(shift, 0x0BAD0000 - 20, {(p, p): 70 for p in range(8)}, no_drop_ports=0xFF,
                 marks=[MARK_AFTER_RESET])
    case.play(traffic, 200)
    return case


def build_reset_tap():
    case = Case("reset_tap", "traffic across a TAP reset")
    rng = random.Random(77)
    shift = 9
    start = 0x00020000 - 30
    thresholds = {(p, q): 8 + 6 * q for p in range(8) for q in range(8)}
    traffic = [dict() for _ in range(8)]
    length = 9000
    for port in range(8):
        flows = [flow_for_buckets([(port + 4 * k + r) % 16 for r in range(4)], 110 + 8 * port + k)
                 for k in range(3)]

        def make(kind, offset, flows=flows, port=port):
            pick = rng.randrange(3)
            queue = (port + 3 * pick) % 8
            flow = flows[pick]
            if kind == gm.ENQUEUE:
                return enq(queue, flow, rng.randrange(1, 6))
            return deq(queue, flow, *rng.choice([(20, 10), (200, 400), (2000, 1200)]))

        random_legal(rng, traffic[port], 0, length, make, 0.007, 0.006)
    case.segment(shift, start, thresholds, no_drop_ports=0xFF)
    case.play(traffic, length, marks={100: [MARK_RESET_TAP]})

    traffic = [dict() for _ in range(8)]
    for port in range(8):
        flow = flow_for_buckets([(port + r) % 16 for r in range(4)], 120 + port)
        full_rate(traffic[port], 0, 100, lambda offset, flow=flow: enq(1, flow, 1),
                  lambda offset, flow=flow: deq(1, flow, 40, 0))
    case.record_gaps = (16, 3)
    case.segment(shift, start + 100 * 512, {(p, 1): 100 for p in range(8)}, no_drop_ports=0xFF)
    case.play(traffic, 100)
    return case


# BIST
def build_bist():
    case = Case("bist", "traffic with a refused BIST select, then traffic after a BIST pass")
    rng = random.Random(88)
    shift = 9
    start = 0x00030000 - 30
    traffic = [dict() for _ in range(8)]
    length = 7000
    for port in range(8):
        flow = flow_for_buckets([(port + 5 + r) % 16 for r in range(4)], 130 + port)

        def make(kind, offset, flow=flow):
            if kind == gm.ENQUEUE:
                return enq(2, flow, 4)
            return deq(2, flow, *rng.choice([(30, 0), (300, 700), (3000, 0)]))

        random_legal(rng, traffic[port], 0, length, make, 0.008, 0.006)
    case.segment(shift, start, {(p, 2): 60 for p in range(8)}, no_drop_ports=0xFF)
    case.play(traffic, length, marks={50: [MARK_BIST_ENABLED]})

    # after the pass, the sketch holds March patterns until the enable clears it
    traffic = [dict() for _ in range(8)]
    for port in range(8):
        for queue in range(8):
            for step, bucket in enumerate((0, 7, 15)):
                flow = flow_for_buckets([bucket] * 4, 140 + port)
                offset = 64 * queue + 4 * step + (port % 2)
                traffic[port][offset] = deq(queue, flow, 1, 3000)
        flow = flow_for_buckets([(port + 1) % 16] * 4, 150 + port)
        traffic[port][600] = enq(3, flow, 1)
        traffic[port][602] = deq(3, flow, 1, 0)
    case.segment(shift, 0x7FFFFFF0, {(p, q): 1 for p in range(8) for q in range(8)},
                 no_drop_ports=0xFF, marks=[MARK_BIST_DISABLED])
    case.play(traffic, 620)
    return case


# ROWS
def hammer(rng, schedule, first, last, enqueue_of, dequeue_of, dense, period_of):
    """Short motifs of back-to-back and near descriptors on one flow, dense where asked."""
    motifs = ["EE", "ED", "DE", "E.D", "E..D", "EEE", "DED", "D.D", "DEE", "EDE", "D.E"]
    enqueues = {}
    offset = first
    while offset < last:
        motif = rng.choice(motifs)
        slots = [(offset + index, kind) for index, kind in enumerate(motif) if kind != "."]
        free = all(slot not in schedule and slot < last for slot, _ in slots)
        for slot, kind in slots:
            if kind == "D" and any(schedule.get(slot + step) and schedule[slot + step].kind == gm.DEQUEUE
                                   for step in (-1, 1)):
                free = False
        if free:
            for slot, kind in slots:
                if kind == "E":
                    period = period_of(slot)
                    if enqueues.get(period, 0) >= 40:
                        continue
                    enqueues[period] = enqueues.get(period, 0) + 1
                    schedule[slot] = enqueue_of(slot)
                else:
                    schedule[slot] = dequeue_of(slot)
        is_dense = any(low <= offset < high for low, high in dense)
        offset += len(motif) + (rng.randrange(0, 3) if is_dense else rng.randrange(12, 40))


def build_rows():
    case = Case("rows", "one row at a time holds the estimate, on every port: window, sweep and ring")
    rng = random.Random(99)

    # K = 9: window entries that live across a sweep, and one isolated flow hammered at a time
    shift = 9
    period = 1 << shift
    lead = 60
    instances = 32
    periods = 3 * (instances - 1) + 9
    traffic = [dict() for _ in range(8)]

    def base(index):
        return lead + index * period

    for port in range(8):
        schedule = traffic[port]

        # Entries A and B are written last, six periods after a first count, and read two
        # periods later with the port quiet between. The sweep of the period before the read
        # must clear the first count in the window entries as well as in the macros. Every
        # row meets every time slice in both entries.
        for instance in range(instances):
            first = 3 * instance
            row_a, row_b = (0, 1) if instance < 16 else (2, 3)
            queue = 4 + instance % 4
            while True:
                home_a = [rng.randrange(16) for _ in range(4)]
                home_b = [rng.randrange(16) for _ in range(4)]
                target_a = rng.randrange(16)
                target_b = rng.randrange(16)
                if home_b[row_a] != target_a and home_a[row_b] != target_b:
                    break
            variant = 1000 + 100 * port + 4 * instance
            entry_a = flow_for_buckets(with_buckets(home_a, row_a, target_a), variant)
            entry_b = flow_for_buckets(with_buckets(home_b, row_b, target_b), variant + 1)
            inflate_a = flow_for_buckets(with_buckets(home_a, row_a, (target_a + 1 + rng.randrange(15)) % 16),
                                         variant + 2)
            inflate_b = flow_for_buckets(with_buckets(home_b, row_b, (target_b + 1 + rng.randrange(15)) % 16),
                                         variant + 3)
            schedule[base(first) + 40] = enq(queue, entry_a, 5)
            schedule[base(first) + 42] = enq(queue, entry_b, 6)
            late = base(first + 6) + period - 100
            order = [entry_a, entry_b] if (instance + instance // 8) % 2 else [entry_b, entry_a]
            schedule[late] = enq(queue, inflate_a, 100)
            schedule[late + 2] = enq(queue, inflate_b, 100)
            schedule[late + 4] = enq(queue, order[0], 1)
            schedule[late + 6] = enq(queue, order[1], 1)
            read = base(first + 8)
            schedule[read + 4] = deq(queue, entry_a, 128, read + 4 - (late - 200), isolate=row_a)
            schedule[read + 6] = deq(queue, entry_b, 128, read + 6 - (late - 200), isolate=row_b)

        # between the entry checks, one flow per window holds its row alone and is hammered
        # across the sweep of its address and across a period boundary
        window = 0
        while window < 16:
            row = (window + port) % 4
            queue = window % 4
            home = [rng.randrange(16) for _ in range(4)]
            target = (home[row] + 1 + rng.randrange(15)) % 16
            variant = 5000 + 100 * port + 2 * window
            flow = flow_for_buckets(with_buckets(home, row, target), variant)
            inflate = flow_for_buckets(home, variant + 1)
            opening = base(3 * window + 2) + 14
            boundary = base(3 * window + 3)
            closing = boundary + period - 110
            schedule[opening] = enq(queue, inflate, 200)
            schedule[boundary] = enq(queue, inflate, 200)

            def dequeue_of(offset, flow=flow, queue=queue, row=row, boundary=boundary):
                position = (offset - lead) % period
                if offset < boundary or rng.random() < 0.5:
                    delay = rng.randrange(0, position + 1)
                else:
                    delay = position + 1 + rng.randrange(period)
                return deq(queue, flow, 128, delay, isolate=row)

            hammer(rng, schedule, opening + 2, closing,
                   lambda offset, flow=flow, queue=queue: enq(queue, flow, 1), dequeue_of,
                   [(opening, opening + 100), (boundary - 40, boundary + 110)],
                   lambda offset: (offset - lead) // period)
            window += 1

    # hammered flows of queues 0 to 3 also give records, paced so that none is dropped
    thresholds = all_thresholds(127)
    for port in range(8):
        for queue in range(4):
            thresholds[(port, queue)] = 30 + 8 * queue
    case.record_gaps = (24, 3)
    case.segment(shift, 0x00C00000 - lead, thresholds, no_drop_ports=0xFF)
    case.play(traffic, base(periods) - 200)
    case.record_gaps = None

    # K = 10: a count in every address of every row, a quiet ring pass, then every row of
    # every address that an isolating flow can reach, with one time slice summed
    shift = 10
    period = 1 << shift
    lead = 40
    traffic = [dict() for _ in range(8)]
    for port in range(8):
        schedule = traffic[port]
        fill = [flow_for_buckets([bucket] * 4, 6000 + 20 * port + bucket) for bucket in range(16)]
        for queue in range(8):
            for bucket in range(16):
                schedule[base(0) + 20 + 2 * (16 * queue + bucket)] = enq(queue, fill[bucket],
                                                                        1 + (queue + bucket + port) % 5)
        inflators = []
        probes = []
        for queue in range(8):
            home = [rng.randrange(16) for _ in range(4)]
            for row in range(4):
                spare = (home[row] + 1 + rng.randrange(15)) % 16
                inflators.append(enq(queue, flow_for_buckets(with_buckets(home, row, spare),
                                                             7000 + 100 * port + 4 * queue + row), 100))
                for bucket in range(16):
                    if bucket not in (home[row], spare):
                        probes.append((queue, row, with_buckets(home, row, bucket)))
        rng.shuffle(probes)
        for index, packet in enumerate(inflators):
            schedule[base(8) + 2 * index] = packet
        for index, (queue, row, buckets) in enumerate(probes):
            flow = flow_for_buckets(buckets, 8000 + port)
            schedule[base(8) + 2 * len(inflators) + 2 * index] = deq(queue, flow, 128, 0, isolate=row)
    case.segment(shift, 0x01400000 - lead, all_thresholds(127), no_drop_ports=0xFF)
    case.play(traffic, base(9) - 40)

    # K = 9: a lone probe reads its isolated word just as the sweep reaches that address. The
    # sweep clears address k about k cycles into a quiet period, and the probe's address steps
    # over eight offsets from that, so one of them meets the sweep on every port and row. A
    # read that meets a write returns an unknown word from one macro, so the probe counts in
    # each of the six slices before its own, and some of them lie in either macro.
    # Buckets 4 to 11 are kept for the probed rows, so the seven slices summed stay isolated.
    shift = 9
    period = 1 << shift
    lead = 60
    rounds = 8
    traffic = [dict() for _ in range(8)]
    outer = [0, 1, 2, 3, 12, 13, 14, 15]
    for port in range(8):
        late = {}
        for round_index in range(rounds):
            for row in range(4):
                index = 5 * round_index + row + 6
                address = 39 + (port + round_index) % 8 - 3
                home = [rng.choice(outer) for _ in range(4)]
                probe = flow_for_buckets(with_buckets(home, row, address - 32), 9500 + 100 * port + index)
                inflate = flow_for_buckets(with_buckets(home, row, rng.choice(outer)), 9550 + 100 * port + index)
                late.setdefault(index - 1, []).append(enq(2, inflate, 100))
                for back in range(1, 7):
                    late.setdefault(index - back, []).append(enq(2, probe, 1))
                traffic[port][base(index) + 40] = deq(2, probe, 128, 6 * period + 40, isolate=row)
        for index, packets in late.items():
            for step, packet in enumerate(packets):
                traffic[port][base(index) + 400 + 2 * step] = packet
    case.segment(shift, 0x01800000 - lead, all_thresholds(127), no_drop_ports=0xFF)
    case.play(traffic, base(5 * rounds + 6))

    # K = 9: the last words written before a disable must not come back from the window after
    # the enable, so each row in turn reads its word through an isolating flow
    shift = 9
    rounds = 4
    start = 0x02000000 + 8
    previous = [None] * 8
    for index in range(rounds + 1):
        traffic = [dict() for _ in range(8)]
        for port in range(8):
            if previous[port] is not None:
                target, inflate, row = previous[port]
                traffic[port][0] = enq(3, inflate, 50)
                traffic[port][2] = deq(3, target, 128, 0, isolate=row)
                traffic[port][4] = deq(3, target, 128, 0, isolate=row)
            if index < rounds:
                row = (index + port) % 4
                home = [rng.randrange(16) for _ in range(4)]
                target = (home[row] + 1 + rng.randrange(15)) % 16
                variant = 9000 + 10 * port + 2 * index
                previous[port] = (flow_for_buckets(with_buckets(home, row, target), variant),
                                  flow_for_buckets(home, variant + 1), row)
                traffic[port][10] = enq(3, previous[port][0], 20)
        case.segment(shift, start + 40 * index, all_thresholds(127), no_drop_ports=0xFF)
        case.play(traffic, 30)
    return case


# RANDOM
def build_random(seed):
    case = Case(f"random_{seed}", f"random legal traffic, K and thresholds from seed {seed}")
    rng = random.Random(1000 + seed)
    for segment in range(2):
        shift = rng.randrange(9, 14)
        period = 1 << shift
        boundary = rng.randrange(1 << 10, 1 << (32 - shift)) << shift
        start = (boundary - rng.randrange(50, 400)) & 0xFFFFFFFF
        thresholds = {(p, q): rng.choice([0, 30, 64, 100, 126, 127, rng.randrange(128)])
                      for p in range(8) for q in range(8)}
        length = rng.randrange(500, 650)
        traffic = [dict() for _ in range(8)]
        for port in range(8):
            base = [rng.randrange(16) for _ in range(4)]
            flows = []
            for k in range(6):
                buckets = list(base)
                for row in rng.sample(range(4), rng.randrange(0, 4)):
                    buckets[row] = rng.randrange(16)
                flows.append((rng.randrange(8), flow_for_buckets(buckets, 200 * seed + 10 * port + k)))
            depths = [0, 1, rng.randrange(2, 64), rng.randrange(64, 4096), 0xFFFFF]
            delays = [0, rng.randrange(1, period), rng.randrange(period, 8 * period),
                      (1 << 31) + rng.randrange(1 << 20), rng.randrange(1 << 16, 1 << 20)]
            pairs = [(rng.choice(depths), rng.choice(delays)) for _ in range(8)]
            lengths = [1, 2, rng.randrange(256)]
            enqueue_rate = rng.choice([0.2, 0.6, 1.0])
            dequeue_rate = rng.choice([0.05, 0.2, 0.5])

            def make(kind, offset, flows=flows, pairs=pairs, lengths=lengths):
                queue, flow = rng.choice(flows)
                if kind == gm.ENQUEUE:
                    return enq(queue, flow, rng.choice(lengths))
                return deq(queue, flow, *rng.choice(pairs))

            random_legal(rng, traffic[port], 0, length, make, enqueue_rate, dequeue_rate)
        case.segment(shift, start, thresholds)
        case.play(traffic, length, marks={0: [MARK_READY_RANDOM]}, configs={length // 2: READS})
    return case


CASES = {
    "sustained": build_sustained,
    "collide": build_collide,
    "edges": build_edges,
    "config": build_config,
    "backpressure": build_backpressure,
    "reset_core": build_reset_core,
    "reset_tap": build_reset_tap,
    "bist": build_bist,
    "rows": build_rows,
    "reset_capture": lambda: build_reset_core("reset_capture", MARK_RESET_CAPTURE, 67, " in capture mode"),
    "random_1": lambda: build_random(1),
    "random_2": lambda: build_random(2),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="compare with the files in place")
    parser.add_argument("--out", type=Path, default=CASE_DIR)
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()

    stale = []
    for name in args.names:
        case = CASES[name]()
        text = case.finish()
        path = args.out / f"{name}.hex"
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
            continue
        args.out.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"{path.name}: {len(case.lines) + 1} lines, {case.cycles} cycles, "
              f"{case.dequeues} dequeues, {case.culprits} culprits, {len(text) // 1024} KiB")
    if stale:
        print("out of date: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
