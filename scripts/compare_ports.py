#!/usr/bin/env python3
import argparse
import os
import sys

GROUPS = {
    "east": ["out_valid", "out_record"],
    "north": ["ahb_hreadyout", "ahb_hresp", "irq", "ahb_hrdata"],
}
CLOCKS = {"east": "clk_core", "north": "hclk"}


class LogError(Exception):
    pass


def read_log(path, group):
    """Return the rows of one port log, each a dict of port values."""
    if not os.path.isfile(path):
        raise LogError(f"no file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise LogError(f"{path}: empty")

    # HEADER
    header = lines[0].split()
    if header[:2] != ["#", CLOCKS[group]] or sorted(header[2:]) != sorted(GROUPS[group]):
        raise LogError(f"{path}:1: unexpected header {lines[0]!r}")
    columns = header[2:]

    # EDGES
    rows = []
    end = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if fields[:2] == ["#", "end"] and len(fields) == 3 and fields[2].isdigit():
            if end is not None:
                raise LogError(f"{path}:{number}: second end line")
            end = int(fields[2])
            continue
        if end is not None:
            raise LogError(f"{path}:{number}: line after the end line")
        if len(fields) != len(columns) + 1 or not fields[0].isdigit():
            raise LogError(f"{path}:{number}: unread line {line!r}")
        if int(fields[0]) != len(rows):
            raise LogError(f"{path}:{number}: edge {fields[0]} where {len(rows)} was due")
        rows.append(dict(zip(columns, fields[1:])))

    # The end line is written when the run finishes, so a crash or a time-out
    # leaves a log without it.
    if end is None:
        raise LogError(f"{path}: no end line, the run did not finish")
    if end != len(rows):
        raise LogError(f"{path}: end line counts {end} edges, the log holds {len(rows)}")
    return rows


def bench_verdict(prefix):
    """Return None when the run passed, else the reason."""
    status_path = prefix + ".status"
    log_path = prefix + ".log"
    if not os.path.isfile(status_path) or not os.path.isfile(log_path):
        return f"no {status_path} or {log_path}"
    with open(status_path) as handle:
        status = handle.read().strip()
    with open(log_path, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if status != "0":
        return f"simulator exit {status}"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "BENCH FAIL in the log"
    if not lines or lines[-1] != "BENCH PASS":
        return "the log does not end with BENCH PASS"
    return None


def activity(rows, group):
    """Records on the east side, wait states on the north side."""
    if group == "east":
        return sum(1 for row in rows if row["out_valid"] == "1"), "records"
    return sum(1 for row in rows if row["ahb_hreadyout"] == "0"), "wait states"


def compare_group(run, group, reference, candidate, shift, first):
    """Print the first differences of one port group and return its summary row."""
    start = max(0, -shift)
    stop = min(len(reference), len(candidate) - shift)
    differing = 0
    first_edge = None
    by_port = {port: 0 for port in GROUPS[group]}

    # Neighbouring edges with the same difference are shown as one span.
    spans = []
    for edge in range(start, stop):
        expected = reference[edge]
        seen = candidate[edge + shift]
        ports = [port for port in GROUPS[group] if expected[port] != seen[port]]
        if not ports:
            continue
        differing += 1
        for port in ports:
            by_port[port] += 1
        if first_edge is None:
            first_edge = edge
        values = "  ".join(f"{port} {expected[port]}/{seen[port]}" for port in ports)
        if spans and spans[-1][1] == edge - 1 and spans[-1][2] == values:
            spans[-1][1] = edge
        elif len(spans) <= first:
            spans.append([edge, edge, values])
    shown = []
    for begin, end, values in spans[:first]:
        edges = f"edge {begin}" if begin == end else f"edges {begin} to {end}"
        shown.append(f"    {CLOCKS[group]} {edges}: {values}")

    # Without a shift both runs must end on the same edge. With one, the
    # testbench may end its run up to that many edges later or earlier, and
    # the edges outside the common span are not compared.
    length_note = None
    if abs(len(candidate) - len(reference)) > abs(shift) or (not shift and len(candidate) != len(reference)):
        length_note = f"the candidate has {len(candidate)} edges, the reference {len(reference)}"
        if shift:
            length_note += f", more apart than the shift of {shift}"

    unknown = sum(1 for row in reference if any("x" in value or "z" in value for value in row.values()))
    reference_count, unit = activity(reference, group)
    candidate_count, _ = activity(candidate, group)
    if shown or length_note:
        print(f"{run} {group}: first differences (reference/candidate)")
        for line in shown:
            print(line)
        if length_note:
            print(f"    {length_note}")
    return {
        "run": run,
        "group": group,
        "compared": max(0, stop - start),
        "differing": differing,
        "first": "-" if first_edge is None else str(first_edge),
        "ports": ", ".join(f"{port} {count}" for port, count in by_port.items() if count) or "-",
        "activity": f"{reference_count}/{candidate_count} {unit}",
        "unknown": unknown,
        "length": length_note,
        "idle": reference_count == 0,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="folder of the reference logs")
    parser.add_argument("--candidate", required=True, help="folder of the candidate logs")
    parser.add_argument("--runs", nargs="+", required=True, help="run names, each with .east, .north, .log and .status")
    parser.add_argument("--east-shift", type=int, default=0,
                        help="allowed latency change in clk_core cycles: candidate east edge = reference edge + N")
    parser.add_argument("--first", type=int, default=5, help="differences shown per run and port group")
    args = parser.parse_args()

    failures = []
    rows = []
    for run in args.runs:
        reference_prefix = os.path.join(args.reference, run)
        candidate_prefix = os.path.join(args.candidate, run)

        # BENCH VERDICTS
        for side, prefix in (("reference", reference_prefix), ("candidate", candidate_prefix)):
            reason = bench_verdict(prefix)
            if reason:
                print(f"{run}: {side} run failed: {reason}")
                failures.append(f"{run} {side} run failed")

        # PORT LOGS
        for group in GROUPS:
            shift = args.east_shift if group == "east" else 0
            try:
                reference = read_log(f"{reference_prefix}.{group}", group)
                candidate = read_log(f"{candidate_prefix}.{group}", group)
            except LogError as error:
                print(f"{run} {group}: {error}")
                failures.append(f"{run} {group} log unreadable")
                continue
            row = compare_group(run, group, reference, candidate, shift, args.first)
            rows.append(row)
            if row["idle"]:
                failures.append(f"{run} {group} has no {row['activity'].split(' ', 1)[1]} in the reference")
            if row["differing"]:
                failures.append(f"{run} {group} differs at {row['differing']} edges")
            if row["length"]:
                failures.append(f"{run} {group} ends on another edge")

    # SUMMARY
    print()
    print(f"east shift: {args.east_shift} clk_core cycles")
    # An x or z compares equal to the same letter, so edges where the
    # reference has one are counted: the comparison sees less there.
    header = ["run", "group", "edges", "with x", "differing", "first", "activity (reference/candidate)",
              "ports differing"]
    table = [header] + [[row["run"], row["group"], str(row["compared"]), str(row["unknown"]), str(row["differing"]),
                         row["first"], row["activity"], row["ports"]] for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())

    if failures:
        reason = failures[0] if len(failures) == 1 else f"{failures[0]}, and {len(failures) - 1} more"
        print(f"CHECK COMPARE_PORTS: FAIL ({reason})")
        return 1
    print(f"{len(rows)} port logs of {len(args.runs)} runs are equal")
    print("CHECK COMPARE_PORTS: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
