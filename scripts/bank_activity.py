#!/usr/bin/env python3
import argparse
import re
import sys

TARGETS = 4
ENGINES = 8

# core-domain reset registers clocked straight from clk_core, with their widths in the RTL
PORT = [("req_valid", 1), ("cmd_ready", 1)]
QUEUE = [("write_ptr", 12), ("read_ptr", 12), ("count", 4), ("head_valid", 1)]
TARGET = [("credit", 4), ("ev_dispatch", 1)]
READ = [("index_wr_ptr", 5), ("index_rd_ptr", 5), ("idx_valid", 1), ("space", 9), ("space_ge16", 1),
        ("reserve", 5), ("pop_q", 1), ("read_ptr", 9), ("issued", 1), ("skid_count", 2), ("skid_wr", 3),
        ("skid_rd", 3)]
ARB_SLICES = [("credit[{t}]", 4), ("credit_ge1[{t}]", 1), ("credit_ge2[{t}]", 1), ("mask[{t}]", 8),
              ("full_wait[{t}]", 1)]
ARB = [("pull_credit", 5), ("pull_ge1", 1), ("pull_ge2", 1), ("at_or_above", 8), ("grant_valid", 2),
       ("grant_engine", 6), ("grant", 8)]
PULL_SLICES = [("free[{t}]", 10), ("free_ge16[{t}]", 1), ("free_ge32[{t}]", 1), ("seen_rd_ptr[{t}]", 10),
               ("g_room[{t}].released", 1), ("pbuf_wr_en[{t}]", 1), ("written[{t}]", 10),
               ("pbuf_wr_done[{high}:{low}]", 10)]
PULL = [("list_wr_ptr", 5), ("list_rd_ptr", 5), ("pending", 1), ("pending_target", 2), ("pending_words", 5),
        ("skid_count", 2), ("skid_wr", 1), ("skid_rd", 1), ("pull_req_valid", 8), ("ev_pull_req", 1),
        ("out_wr_ptr", 4), ("out_rd_ptr", 4), ("word_num", 4), ("pull_data_ready", 8), ("accept_q", 1),
        ("accept_target", 2), ("accept_engine", 3), ("ev_pull_word", 1)]
PUSH = [("current[0]", 4), ("current[1]", 4), ("remaining[0]", 4), ("remaining[1]", 4), ("pointer", 2),
        ("busy", 2), ("stalled", 2), ("push_valid", 2), ("ev_push_word", 2), ("ev_push_err", 2)]


# bank gates of the low-power copy and the registers that each one clocks
BANK_GATE = re.compile(r"(_bank|^u_pull\.g_bus\[\d+\]\.u_bus_gate)$")
BANKS = [
    ("g_target[{t}].u_queue.u_write_ptr_bank", ["g_target[{t}].u_queue.write_ptr"]),
    ("g_target[{t}].u_queue.u_read_ptr_bank", ["g_target[{t}].u_queue.read_ptr"]),
    ("g_target[{t}].u_tgt.u_read.u_index_wr_bank", ["g_target[{t}].u_tgt.u_read.index_wr_ptr"]),
    ("g_target[{t}].u_tgt.u_read.u_index_rd_bank", ["g_target[{t}].u_tgt.u_read.index_rd_ptr"]),
    ("g_target[{t}].u_tgt.u_read.u_space_bank", ["g_target[{t}].u_tgt.u_read.space"]),
    ("g_target[{t}].u_tgt.u_read.u_read_ptr_bank", ["g_target[{t}].u_tgt.u_read.read_ptr"]),
    ("g_target[{t}].u_tgt.u_read.u_skid_wr_bank", ["g_target[{t}].u_tgt.u_read.skid_wr"]),
    ("g_target[{t}].u_tgt.u_read.u_skid_rd_bank", ["g_target[{t}].u_tgt.u_read.skid_rd"]),
    ("u_arb.u_pull_credit_bank", ["u_arb.pull_credit", "u_arb.pull_ge1", "u_arb.pull_ge2"]),
    ("u_arb.g_mask[{t}].u_mask_bank", ["u_arb.mask[{t}]"]),
    ("u_pull.u_list_ptr_bank", ["u_pull.list_wr_ptr", "u_pull.list_rd_ptr"]),
    ("u_pull.g_room[{t}].u_room_bank", ["u_pull.free[{t}]", "u_pull.free_ge16[{t}]", "u_pull.free_ge32[{t}]"]),
    ("u_pull.g_room[{t}].u_seen_bank", ["u_pull.seen_rd_ptr[{t}]"]),
    ("u_pull.u_skid_ptr_bank", ["u_pull.skid_count", "u_pull.skid_wr", "u_pull.skid_rd", "u_pull.pull_req_valid"]),
    ("u_pull.u_out_ptr_bank", ["u_pull.out_wr_ptr", "u_pull.out_rd_ptr", "u_pull.word_num", "u_pull.accept_target",
                               "u_pull.accept_engine"]),
    ("u_pull.g_bus[{t}].u_written_bank", ["u_pull.pbuf_wr_en[{t}]", "u_pull.written[{t}]",
                                          "u_pull.pbuf_wr_done[{high}:{low}]"]),
    ("u_pull.g_bus[{t}].u_bus_gate", ["u_pull.pbuf_wr_addr[{t}]", "u_pull.pbuf_wr_data[{t}]"]),
]
# per-target pull bus copies of the low-power copy, flops without reset
BUS_COPIES = [("u_pull.pbuf_wr_addr[{t}]", 9), ("u_pull.pbuf_wr_data[{t}]", 32)]


def banks():
    gates = {}
    for gate, names in BANKS:
        for t in range(TARGETS if "{t}" in gate else 1):
            gates[gate.format(t=t)] = [name.format(t=t, high=10 * t + 9, low=10 * t) for name in names]
    return gates


def registers():
    rows = []
    for t in range(TARGETS):
        rows += [(f"g_target[{t}].u_queue.{name}", bits) for name, bits in QUEUE]
        rows += [(f"g_target[{t}].u_tgt.{name}", bits) for name, bits in TARGET]
        rows += [(f"g_target[{t}].u_tgt.u_read.{name}", bits) for name, bits in READ]
    for e in range(ENGINES):
        rows += [(f"g_port[{e}].u_port.{name}", bits) for name, bits in PORT]
    for t in range(TARGETS):
        rows += [("u_arb." + name.format(t=t), bits) for name, bits in ARB_SLICES]
    rows += [(f"u_arb.{name}", bits) for name, bits in ARB]
    rows.append(("u_bus.bus_valid", 2))
    for t in range(TARGETS):
        rows += [("u_pull." + name.format(t=t, high=10 * t + 9, low=10 * t), bits) for name, bits in PULL_SLICES]
    rows += [(f"u_pull.{name}", bits) for name, bits in PULL]
    rows += [(f"u_push.{name}", bits) for name, bits in PUSH]
    return rows


REGISTER_LINE = re.compile(r"^ACTIVITY register (\S+) loads (\d+)$")
GATE_LINE = re.compile(r"^ACTIVITY gate cbus_tb\.dut\.(\S+)\.u_activity enabled (\d+)$")
GATES_LINE = re.compile(r"^ACTIVITY gates (\d+)$")
TIME_LINE = re.compile(r"^ACTIVITY time_ns (\d+\.\d+) release_ns (-?\d+\.\d+) cycles (\d+)$")
BENCH_LINES = (
    re.compile(r"^test \S+ seed \d+ core period [\d.]+ ns ring period [\d.]+ ns$"),
    re.compile(r"^reset release: "),
    re.compile(r"^workload window \d+ cycles: "),
    re.compile(r"^FIGURE \w+ [\d.]+$"),
    re.compile(r"^commands \d+, delivered "),
    re.compile(r"^BENCH PASS$"),
)
TIMED_OUT = 124
NUMBER = re.compile(r"^-?[\d.]*$")


class Failure(Exception):
    pass


def read_run(folder, run, names):
    log = f"{folder}/{run}.log"
    try:
        with open(f"{folder}/{run}.status") as status_file:
            status = status_file.read().strip()
        with open(log) as log_file:
            lines = [line.rstrip("\n") for line in log_file]
    except OSError as error:
        raise Failure(f"{error.filename}: {error.strerror}")
    if status == str(TIMED_OUT):
        raise Failure(f"{log}: the simulation timed out")
    if status != "0":
        raise Failure(f"{log}: the simulation ended with status {status or 'unknown'}")
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise Failure(f"{log}: the testbench did not pass")

    loads = {}
    enabled = {}
    gates = None
    cycles = None
    for number, line in enumerate(lines, 1):
        register = REGISTER_LINE.match(line)
        gate = GATE_LINE.match(line)
        count = GATES_LINE.match(line)
        time = TIME_LINE.match(line)
        if register:
            name = register.group(1)
            if name not in names or name in loads:
                raise Failure(f"{log}:{number}: register {name} is unknown or repeated")
            loads[name] = int(register.group(2))
        elif gate:
            if gate.group(1) in enabled:
                raise Failure(f"{log}:{number}: gate {gate.group(1)} is repeated")
            enabled[gate.group(1)] = int(gate.group(2))
        elif count and gates is None:
            gates = int(count.group(1))
        elif time and cycles is None:
            if float(time.group(2)) <= 0.0:
                raise Failure(f"{log}:{number}: the core reset was never released")
            cycles = int(time.group(3))
        elif not any(pattern.match(line) for pattern in BENCH_LINES):
            raise Failure(f"{log}:{number}: unparsed line: {line}")
    missing = [name for name in names if name not in loads]
    if missing:
        raise Failure(f"{log}: no line for {', '.join(missing)}")
    if not cycles:
        raise Failure(f"{log}: no core cycles counted")
    if gates is None or gates != len(enabled):
        raise Failure(f"{log}: {len(enabled)} gate lines for {gates} bank gates")
    for name, value in list(loads.items()) + list(enabled.items()):
        if value > cycles:
            raise Failure(f"{log}: {name} counts {value} in {cycles} cycles")
    return loads, enabled, cycles


def seconds(folder, run):
    try:
        with open(f"{folder}/{run}.seconds") as seconds_file:
            return float(seconds_file.read())
    except (OSError, ValueError):
        return None


# tables

def tests_of(runs):
    tests = {}
    for run in runs:
        tests.setdefault(run.rsplit("_", 1)[0], []).append(run)
    return tests


def fractions(results, runs, pick):
    """Per run and per test (runs of one test pooled), the share of core cycles of each name."""
    columns = {run: {name: value / results[run][2] for name, value in pick(results[run]).items()} for run in runs}
    for test, members in tests_of(runs).items():
        if len(members) > 1:
            cycles = sum(results[run][2] for run in members)
            names = pick(results[members[0]])
            columns[test] = {name: sum(pick(results[run])[name] for run in members) / cycles for name in names}
    return columns


def table(names, widths, columns):
    header = ["Register", "Bits"] + [f"{column} (%)" for column in columns]
    body = [[name, str(widths[name])] + [f"{values[name] * 100:.1f}" for values in columns.values()]
            for name in names]
    return header, body


def text_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    out = ["  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip()]
    for row in body:
        out.append("  ".join(cell.rjust(width) if index and NUMBER.match(cell) else cell.ljust(width)
                             for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    return "\n".join(out)


def rst_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in body] + [rule])


def gate_table(names, behind, enables, loads, widths):
    header = ["Bank gate", "Flops", "Registers"] + [f"{test} enable (%)" for test in enables] \
        + [f"{test} load (%)" for test in loads]
    body = []
    for name in names:
        members = behind.get(name, [])
        unit = name.rsplit(".", 1)[0]
        while "." in unit and unit.rsplit(".", 1)[1].startswith("g_"):
            unit = unit.rsplit(".", 1)[0]
        known = [member for member in members if all(member in values for values in loads.values())]
        row = [name, str(sum(widths[member] for member in members)) if members else "",
               " ".join(member.removeprefix(unit + ".") for member in members)]
        row += [f"{enables[test][name] * 100:.1f}" for test in enables]
        row += [f"{max(loads[test][member] for member in known) * 100:.1f}" if known else "" for test in loads]
        body.append(row)
    return header, body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, metavar="FOLDER", help="runs of release 1.1")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--gates", metavar="FOLDER", help="the same runs of the low-power copy")
    parser.add_argument("--bank-gates", type=int, metavar="COUNT", help="bank gates expected in the low-power copy")
    parser.add_argument("--text", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()
    if args.gates and args.bank_gates is None:
        parser.error("--gates needs --bank-gates")

    rows = registers()
    names = [name for name, _ in rows]
    widths = dict(rows)
    for t in range(TARGETS):
        widths.update((name.format(t=t), bits) for name, bits in BUS_COPIES)
    tests = tests_of(args.runs)
    pooled = {test: test if len(members) > 1 else members[0] for test, members in tests.items()}
    behind = banks()
    notes = []
    try:
        results = {run: read_run(args.registers, run, names) for run in args.runs}
        columns = fractions(results, args.runs, lambda result: result[0])
        tables = [table(names, widths, columns)]
        for run in args.runs:
            time = seconds(args.registers, run)
            notes.append(f"{run}: {results[run][2]} core cycles after the reset release, "
                         + (f"simulated in {time:.1f} s" if time is not None else "simulation time not recorded"))

        gate_columns = {}
        if args.gates:
            gate_results = {run: read_run(args.gates, run, names) for run in args.runs}
            gate_names = sorted(name for name in gate_results[args.runs[0]][1] if BANK_GATE.search(name))
            if len(gate_names) != args.bank_gates:
                raise Failure(f"{args.gates}: {len(gate_names)} bank gates found, {args.bank_gates} expected")
            for run in args.runs:
                if sorted(name for name in gate_results[run][1] if BANK_GATE.search(name)) != gate_names:
                    raise Failure(f"{args.gates}/{run}.log: another set of bank gates")
            gate_columns = fractions(gate_results, args.runs,
                                     lambda result: {name: result[1][name] for name in gate_names})
            tables.append(gate_table(gate_names, behind, {test: gate_columns[key] for test, key in pooled.items()},
                                     {test: columns[key] for test, key in pooled.items()}, widths))
            unlisted = [name for name in gate_names if name not in behind]
            if unlisted:
                notes.append(f"bank gates with no register list: {', '.join(unlisted)}")
            flops = sum(widths[member] for name in gate_names for member in behind.get(name, []))
            notes.append(f"{len(gate_names)} bank gates with {flops} flops behind them; a gate's load is that of "
                         "its busiest register in release 1.1")
            for run in args.runs:
                time = seconds(args.gates, run)
                changed = [name for name in names if gate_results[run][0][name] != results[run][0][name]]
                notes.append(f"{run} of the low-power copy: {gate_results[run][2]} core cycles, "
                             + (f"simulated in {time:.1f} s, " if time is not None else "")
                             + (f"loads differ from release 1.1 in {', '.join(changed)}" if changed
                                else "register loads equal to release 1.1's"))
    except Failure as failure:
        print(f"bank_activity: {failure}", file=sys.stderr)
        return 1

    text = "\n\n".join(text_table(*part) for part in tables) + "\n\n" + "\n".join(notes) + "\n"
    with open(args.text, "w") as out:
        out.write(text)
    with open(args.rst, "w") as out:
        out.write("\n\n".join(rst_table(*part) for part in tables) + "\n")

    # shares of cycles for the power table, one column per test
    keys = list(pooled.values())
    with open(args.tsv, "w") as out:
        out.write("\t".join(["kind", "name", "bits"] + list(pooled)) + "\n")
        for name in names:
            out.write("\t".join(["register", name, str(widths[name])]
                                + [f"{columns[key][name]:.6f}" for key in keys]) + "\n")
        for name in sorted(gate_columns.get(keys[0], {})):
            flops = str(sum(widths[member] for member in behind[name])) if name in behind else ""
            out.write("\t".join(["gate", name, flops] + [f"{gate_columns[key][name]:.6f}" for key in keys]) + "\n")
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
