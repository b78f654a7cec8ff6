"""Partition port budgets beside the flat slack at the partition pins, as a reStructuredText fragment, from the sessions
of scripts/flat_timing.sh."""

import argparse
import csv
import pathlib
import re
import sys

INSTANCES = [f"u_finder{index}" for index in range(4)]
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
MODES = ["func", "mbist", "shift"]

# Input or output delay (minimum, maximum) in ns from the specification's partition port budgets, by mode. The
# partition has no MBIST mode of its own and runs its functional constraints there.
DATA_BUDGET = {"func": (0.0, 8.0), "mbist": (0.0, 8.0), "shift": (0.0, 8.0)}
SCAN_BUDGET = {"func": (0.0, 8.0), "mbist": (0.0, 8.0), "shift": (0.0, 20.0)}
GROUPS = {
    "grid": ("``grid_tower``, ``grid_valid``, ``rst_n``", "input", DATA_BUDGET),
    "configuration": ("``seed_threshold``, ``partition_index``", "input", DATA_BUDGET),
    "candidates": ("``cand_sum``, ``cand_position``, ``cand_valid``", "output", DATA_BUDGET),
    "scan_in": ("``scan_in``", "input", SCAN_BUDGET),
    "scan_out": ("``scan_out``", "output", SCAN_BUDGET),
    "clk": ("``clk``", "clock", {mode: None for mode in MODES}),
}


def fail(message):
    sys.exit(f"partition_budget_table: {message}")


def listed(modes):
    names = [mode for mode in MODES if mode in modes]
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def read_session(flat, mode, corner):
    folder = flat / mode / corner
    log = folder / "sta.log"
    table = folder / "partition_pins.txt"
    if not log.is_file() or not table.is_file():
        fail(f"the {mode} session at {corner} left no {log.name} or {table.name} in {folder}")
    if not re.search(rf"^flat timing session {mode} {corner} complete with \d+ failures$", log.read_text(), re.M):
        fail(f"the {mode} session at {corner} did not run to its end ({log})")
    with table.open() as rows:
        return list(csv.DictReader(rows, delimiter="\t"))


def worst(rows, check, group, mode, corner):
    chosen = [row for row in rows if row["group"] == group and row["check"] == check]
    instances = sorted(row["instance"] for row in chosen)
    if instances != INSTANCES:
        fail(f"{group} {check} in the {mode} session at {corner} has rows for {instances}, not {INSTANCES}")
    for row in chosen:
        if int(row["pins"]) == 0:
            fail(f"no pins of {group} found on {row['instance']} in the {mode} session at {corner}")
        if row["slack"] == "":
            fail(f"no {check} path through {row['instance']} {group} in the {mode} session at {corner}"
                 f" ({row['tied']} of {row['pins']} pins tied)")
        if int(row["untimed"]):
            fail(f"{row['untimed']} pins of {row['instance']} {group} carry no {check} path in the {mode} session at"
                 f" {corner} ({row['untimed_ports']})")
    return min(chosen, key=lambda row: float(row["slack"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default="build/flat", help="output folder of scripts/flat_timing.sh")
    parser.add_argument("--run", required=True, help="the run whose sign-off outputs were timed")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    flat = pathlib.Path(arguments.flat)

    sessions = {(mode, corner): read_session(flat, mode, corner) for mode in MODES for corner in (SLOW, FAST)}

    for (mode, corner), rows in sessions.items():
        unknown = {row["group"] for row in rows} - set(GROUPS)
        if unknown:
            fail(f"unknown port groups {sorted(unknown)} in the {mode} session at {corner}")

    header = ["Port group", "Mode", "Budget (ns)", "Setup slack, ss (ns)", "Hold slack, ff (ns)", "Holds"]
    rows = []
    tied = {}
    paths = []
    misses = 0
    for group, (label, direction, budgets) in GROUPS.items():
        for mode, budget in budgets.items():
            setup = worst(sessions[(mode, SLOW)], "setup", group, mode, SLOW)
            hold = worst(sessions[(mode, FAST)], "hold", group, mode, FAST)
            if budget is None:
                shown = "clock"
            else:
                shown = f"{direction} {budget[0]:.1f} to {budget[1]:.1f}"
            met = float(setup["slack"]) >= 0.0 and float(hold["slack"]) >= 0.0
            misses += not met
            rows.append([label, mode, shown, f"{float(setup['slack']):.3f} (``{setup['instance']}``)",
                         f"{float(hold['slack']):.3f} (``{hold['instance']}``)", "yes" if met else "no"])
            for check, row in (("setup", setup), ("hold", hold)):
                if float(row["slack"]) < 0.0:
                    paths.append(f"{label} in {mode}, {check} {float(row['slack']):.3f} ns from ``{row['startpoint']}``"
                                 f" to ``{row['endpoint']}``")

            # tied pins
            for corner in (SLOW, FAST):
                for row in sessions[(mode, corner)]:
                    if row["group"] != group:
                        continue
                    for port in filter(None, row["tied_ports"].split(",")):
                        tied.setdefault(port, set()).add(mode)

    widths = [max(len(line[index]) for line in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        f".. Generated by scripts/partition_budget_table.py from the flat timing of run {arguments.run}. Do not edit.",
        "",
        rule,
        "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    lines.append(f"The budget holds in {len(rows) - misses} of {len(rows)} rows.")
    lines.append("")
    if paths:
        lines += ["Worst paths of the rows where it does not hold:", ""]
        lines += [f"* {path}" for path in paths] + [""]
    if tied:
        lines += ["Pins tied to a constant at the top carry no path:", ""]
        lines += [f"* ``{port}`` in {listed(modes)}" for port, modes in sorted(tied.items())] + [""]
    pathlib.Path(arguments.output).write_text("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
