#!/usr/bin/env python3
"""Transaction-level reference model of the cbus fabric."""

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

ENGINES = 8
TARGETS = 4
TARGET_NAMES = ("qdr0", "qdr1", "dram", "hash")
XFER_REGS = 128
OVERTAKE_LIMIT = 14
MASK32 = 0xFFFFFFFF

# vector file line kinds
KIND_COMMAND = 1
KIND_WRITE_WORD = 2
KIND_EXPECT_WORD = 3
KIND_FREE_WORD = 4
KIND_BARRIER = 5


class RuleError(Exception):
    pass


@dataclass
class Command:
    engine: int
    target: int
    op: int
    length: int
    addr: int
    xfer: int = 0
    ctx: int = 0
    arg: int = 0
    delay: int = 0
    data: list = field(default_factory=list)
    expected: list = field(default_factory=list)

    @property
    def write(self):
        return self.op & 1 == 1

    def word(self):
        return (
            (self.target & 3) << 62
            | (self.op & 0xF) << 58
            | ((self.length - 1) & 0xF) << 54
            | (self.addr & MASK32) << 22
            | (self.xfer & 0x7F) << 15
            | (self.ctx & 7) << 12
            | (self.arg & 0xFFF)
        )

    @staticmethod
    def decode(engine, word):
        return Command(
            engine=engine,
            target=(word >> 62) & 3,
            op=(word >> 58) & 0xF,
            length=((word >> 54) & 0xF) + 1,
            addr=(word >> 22) & MASK32,
            xfer=(word >> 15) & 0x7F,
            ctx=(word >> 12) & 7,
            arg=word & 0xFFF,
        )


def fresh_word(target, addr):
    """Coprocessor memory before any write, as the testbench's coprocessor model has it."""
    return ((addr * 0x9E3779B1) & MASK32) ^ ((target << 24) | 0x5AC3E1)


class Coprocessor:
    """Executes commands strictly in order; a write completes when its last word arrives."""

    def __init__(self, target):
        self.target = target
        self.memory = {}

    def read(self, addr):
        return self.memory.get(addr & MASK32, fresh_word(self.target, addr & MASK32))

    def execute(self, command):
        if command.write:
            for i, word in enumerate(command.data):
                self.memory[(command.addr + i) & MASK32] = word
            return []
        return [self.read(command.addr + i) for i in range(command.length)]


class Fabric:
    """Port-level rules: what may be seen at the coprocessor and engine ports, given what was posted."""

    def __init__(self):
        self.posted = [[deque() for _ in range(TARGETS)] for _ in range(ENGINES)]
        self.pulls = [deque() for _ in range(ENGINES)]
        self.writes = [deque() for _ in range(TARGETS)]
        self.write_word_index = [0] * TARGETS
        self.reads = [[] for _ in range(TARGETS)]
        self.on_bus = [None, None]
        self.waiting_since = {}
        self.overtaken = {}

    # an engine port takes a command; arg carries the engine and a sequence number
    def post(self, command, cycle=0):
        self.posted[command.engine][command.target].append(command)
        self.overtaken[id(command)] = 0
        self.waiting_since[id(command)] = cycle
        if command.write:
            self.pulls[command.engine].append(command)

    # a command is presented on T_cmd; it must be the oldest of its engine for that target
    def present(self, target, op, length, addr, arg):
        engine = arg >> 9
        queue = self.posted[engine][target]
        if not queue:
            raise RuleError(f"{TARGET_NAMES[target]}: command arg {arg:03x} was never posted")
        command = queue.popleft()
        if (command.op, command.length, command.addr, command.arg) != (op, length, addr, arg):
            raise RuleError(f"{TARGET_NAMES[target]}: command out of order for engine {engine}")
        for other in range(ENGINES):
            waiting = self.posted[other][target]
            if other == engine or not waiting:
                continue
            head = waiting[0]
            if self.waiting_since[id(head)] <= self.waiting_since[id(command)]:
                self.overtaken[id(head)] += 1
                if self.overtaken[id(head)] > OVERTAKE_LIMIT:
                    raise RuleError(f"engine {other} passed over more than {OVERTAKE_LIMIT} times")
        if command.write:
            self.writes[target].append(command)
        else:
            self.reads[target].append({"command": command, "data": [], "err": False,
                                       "started": False, "last_shown": False, "sent": 0})
        return command

    def write_word(self, target, data, last):
        if not self.writes[target]:
            raise RuleError(f"{TARGET_NAMES[target]}: write data with no write presented")
        command = self.writes[target][0]
        index = self.write_word_index[target]
        if data != command.data[index] or last != (index == command.length - 1):
            raise RuleError(f"{TARGET_NAMES[target]}: write word {index} wrong")
        if last:
            self.writes[target].popleft()
            self.write_word_index[target] = 0
        else:
            self.write_word_index[target] = index + 1

    def pull_request(self, engine, xfer, length, ctx):
        if not self.pulls[engine]:
            raise RuleError(f"engine {engine}: pull request with no write posted")
        command = self.pulls[engine].popleft()
        if (command.xfer, command.length, command.ctx) != (xfer, length, ctx):
            raise RuleError(f"engine {engine}: pull request out of order")
        return command

    def coprocessor_push(self, target, data, err):
        for burst in self.reads[target]:
            if len(burst["data"]) < burst["command"].length:
                burst["data"].append(data)
                burst["err"] = burst["err"] or err
                return
        raise RuleError(f"{TARGET_NAMES[target]}: push with no read outstanding")

    def eligible(self, target):
        for burst in self.reads[target]:
            if not burst["started"]:
                return burst
            if not burst["last_shown"]:
                return None
        return None

    def push_shown(self, bus, engine, xfer):
        burst = self.on_bus[bus]
        if burst is None:
            for target in range(TARGETS):
                candidate = self.eligible(target)
                if candidate and candidate["command"].engine == engine and candidate["command"].xfer == xfer:
                    burst = candidate
            if burst is None:
                raise RuleError(f"bus {bus}: word for engine {engine} xfer {xfer} matches no burst that may start")
            burst["started"] = True
            self.on_bus[bus] = burst
        if burst["sent"] == burst["command"].length - 1:
            burst["last_shown"] = True

    def push_word(self, bus, engine, xfer, ctx, last, err, data):
        burst = self.on_bus[bus]
        command = burst["command"]
        index = burst["sent"]
        if (engine, xfer, ctx) != (command.engine, (command.xfer + index) % XFER_REGS, command.ctx):
            raise RuleError(f"bus {bus}: word {index} has the wrong engine, xfer or ctx")
        if index >= len(burst["data"]) or data != burst["data"][index]:
            raise RuleError(f"bus {bus}: word {index} has the wrong data")
        if index < len(command.expected) and command.expected[index] is not None \
                and data != command.expected[index]:
            raise RuleError(f"bus {bus}: word {index} differs from the reference result")
        if last != (index == command.length - 1) or err != (last and burst["err"]):
            raise RuleError(f"bus {bus}: word {index} has the wrong last or err")
        burst["sent"] += 1
        if last:
            self.on_bus[bus] = None
            self.reads[command.target].remove(burst)


def collide_case(seed):
    """Phases of commands from every engine on one queue and a few shared addresses.

    A read word is predicted when no other engine writes its address in the same
    phase, since only one engine's order is then involved. Other words are free.
    """
    rng = random.Random(seed)
    target = 1
    shared = 0x0000_4000
    phases = []

    def own_block(engine):
        return 0x0000_8000 + 0x40 * engine

    # each engine on its own block, everyone reading the shared words
    phase = []
    for engine in range(ENGINES):
        sequence = []
        for step in range(4):
            length = rng.choice((1, 2, 4, 16))
            sequence.append(Command(engine, target, 0x1 | rng.randrange(8) << 1, length, own_block(engine) + 4 * step))
            sequence.append(Command(engine, target, rng.randrange(8) << 1, length, own_block(engine) + 4 * step))
        sequence.append(Command(engine, target, rng.randrange(8) << 1, 4, shared))
        phase.append(sequence)
    phases.append(phase)

    # every engine writes and reads the shared words
    phase = []
    for engine in range(ENGINES):
        sequence = []
        for _ in range(3):
            length = rng.choice((1, 3))
            sequence.append(Command(engine, target, 0x1, length, shared + rng.randrange(2)))
            sequence.append(Command(engine, target, 0x0, 2, shared))
        phase.append(sequence)
    phases.append(phase)

    # engine 3 alone writes the shared words, the others only read
    phase = []
    for engine in range(ENGINES):
        if engine == 3:
            phase.append([Command(3, target, 0x1, 4, shared), Command(3, target, 0x0, 4, shared)])
        else:
            phase.append([Command(engine, target, 0x0, 1, own_block(engine)) for _ in range(2)])
    phases.append(phase)

    # everyone reads what engine 3 left
    phases.append([[Command(e, target, 0x0, 4, shared, delay=e % 3)] for e in range(ENGINES)])

    for phase in phases:
        for sequence in phase:
            for command in sequence:
                command.ctx = rng.randrange(8)
                if command.write:
                    command.data = [rng.getrandbits(32) for _ in range(command.length)]
    return phases


def predict(phases):
    """Fills in each read's expected words, None where the order between engines decides."""
    known = {}
    target = 1
    for phase in phases:
        writers = {}
        for sequence in phase:
            for command in sequence:
                if command.write:
                    for i in range(command.length):
                        writers.setdefault(command.addr + i, set()).add(command.engine)
        own = [dict() for _ in range(ENGINES)]
        for sequence in phase:
            for command in sequence:
                engine = command.engine
                if command.write:
                    for i, word in enumerate(command.data):
                        own[engine][command.addr + i] = word
                    continue
                command.expected = []
                for i in range(command.length):
                    addr = command.addr + i
                    if writers.get(addr, {engine}) - {engine}:
                        command.expected.append(None)
                    elif addr in own[engine]:
                        command.expected.append(own[engine][addr])
                    elif addr in known:
                        command.expected.append(known[addr])
                    else:
                        command.expected.append(fresh_word(target, addr))
        for addr, engines in writers.items():
            if len(engines) == 1:
                (engine,) = engines
                known[addr] = own[engine][addr]
            else:
                known[addr] = None
        for addr in [a for a, v in known.items() if v is None]:
            del known[addr]


def vector_lines(phases):
    lines = []

    def line(kind, engine=0, delay=0, data=0, word=0):
        value = kind << 124 | engine << 120 | (delay & 0xFF) << 112 | (data & MASK32) << 64 | word
        lines.append(f"{value:032x}")

    for phase in phases:
        for sequence in phase:
            for command in sequence:
                line(KIND_COMMAND, command.engine, command.delay, 0, command.word())
                if command.write:
                    for word in command.data:
                        line(KIND_WRITE_WORD, command.engine, data=word)
                else:
                    for word in command.expected:
                        if word is None:
                            line(KIND_FREE_WORD, command.engine)
                        else:
                            line(KIND_EXPECT_WORD, command.engine, data=word)
        line(KIND_BARRIER)
    return lines


def self_check(seed):
    """Runs the collision case through the rules with many interleavings, then a broken one."""
    phases = collide_case(seed)
    predict(phases)
    for trial in range(20):
        copros = [Coprocessor(t) for t in range(TARGETS)]
        for phase in phases:
            run_phase(phase, trial, copros)
    broken = collide_case(seed)
    predict(broken)
    for sequence in broken[3]:
        for command in sequence:
            if command.expected:
                command.expected[0] ^= 1
    try:
        copros = [Coprocessor(t) for t in range(TARGETS)]
        for phase in broken:
            run_phase(phase, 0, copros)
    except RuleError:
        return True
    return False


def run_phase(phase, seed, copros):
    """Moves one phase through the rules with a random interleaving that keeps each engine's order."""
    rng = random.Random(seed)
    fabric = Fabric()
    for sequence in phase:
        for number, command in enumerate(sequence):
            command.arg = command.engine << 9 | number
            command.xfer = (16 * number) % XFER_REGS
    queues = [deque(sequence) for sequence in phase]
    order = [deque() for _ in range(TARGETS)]
    cycle = 0
    while any(queues):
        engine = rng.choice([e for e in range(ENGINES) if queues[e]])
        command = queues[engine].popleft()
        fabric.post(command, cycle)
        cycle += 1
        order[command.target].append(command)
    for target in range(TARGETS):
        for command in order[target]:
            fabric.present(target, command.op, command.length, command.addr, command.arg)
            if command.write:
                fabric.pull_request(command.engine, command.xfer, command.length, command.ctx)
                for i, word in enumerate(command.data):
                    fabric.write_word(target, word, i == command.length - 1)
            result = copros[target].execute(command)
            for word in result:
                fabric.coprocessor_push(target, word, False)
            for i, word in enumerate(result):
                xfer = (command.xfer + i) % XFER_REGS
                fabric.push_shown(0, command.engine, xfer)
                fabric.push_word(0, command.engine, xfer, command.ctx, i == command.length - 1, False, word)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write", metavar="DIR", help="write collide.hex and collide_bad.hex into DIR")
    parser.add_argument("--check", action="store_true", help="run the rules on legal and broken orders")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    if args.check:
        if not self_check(args.seed):
            print("reference model: a broken result was not caught")
            return 1
        print("reference model: rules hold on 20 interleavings and catch a broken result")

    if args.write:
        phases = collide_case(args.seed)
        predict(phases)
        lines = vector_lines(phases)
        header = "// generated by model/cbus_ref.py --write tests/cases, do not edit"
        with open(f"{args.write}/collide.hex", "w") as handle:
            handle.write(header + "\n" + "\n".join(lines) + "\n")

        # one predicted word flipped, so the testbench must report a mismatch
        bad = list(lines)
        for index, text in enumerate(bad):
            if int(text[0], 16) == KIND_EXPECT_WORD:
                value = int(text, 16) ^ (1 << 64)
                bad[index] = f"{value:032x}"
                break
        with open(f"{args.write}/collide_bad.hex", "w") as handle:
            handle.write(header + ", one expected word is wrong on purpose\n" + "\n".join(bad) + "\n")
        predicted = sum(1 for text in lines if int(text[0], 16) == KIND_EXPECT_WORD)
        free = sum(1 for text in lines if int(text[0], 16) == KIND_FREE_WORD)
        print(f"collide.hex: {len(lines)} lines, {predicted} read words predicted, {free} free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
