#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = ("clk", "rp_clk")
CLOCK_RULE = "clock_tree_2s"


class InputError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read().splitlines()


def check_age(path, stamp):
    # An input older than the stamp was left by an earlier run, so its figures would be
    # printed under the wrong commit.
    if os.path.getmtime(path) < os.path.getmtime(stamp):
        raise InputError(f"{path} is older than {stamp}, so it is not from the run that the stamp names")


def tool_message(line):
    return re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", line) is not None


# commit stamp
def read_stamp(path):
    commit = None
    tree = None
    for number, line in enumerate(read_lines(path), 1):
        match = re.fullmatch(r"commit ([0-9a-f]{40})|tree (clean|modified)", line.strip())
        if not match:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        commit = match.group(1) or commit
        tree = match.group(2) or tree
    if commit is None or tree is None:
        raise InputError(f"{path} lacks its commit or tree line")
    return commit, tree


# sign-off report
def read_report(folder, stamp):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    check_age(path, stamp)
    with open(path, encoding="utf-8") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    if not isinstance(report, dict):
        raise InputError(f"{path} is not a report")
    for key, kind in (("verdict", str), ("figures", dict), ("checks", dict)):
        if not isinstance(report.get(key), kind):
            raise InputError(f"{path} has no '{key}'")
    return path, report


def check_named(report, path, name):
    check = report["checks"].get(name)
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise InputError(f"{path} has no check '{name}' with items, which the page needs")
    return check


def figure(report, path, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise InputError(f"{path} has no figure '{name}'")
    return value


def slack_items(report, path):
    items = {}
    for item in check_named(report, path, "slack")["items"]:
        name = item.get("name", "")
        text = item.get("text", "")
        match = re.fullmatch(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \(at least -?[\d.]+\), (\S+)(?: to (\S+))?", text)
        if not re.fullmatch(r"\w+/\w+/\w+", name) or not match:
            raise InputError(f"{path}: cannot read the slack item {name!r} ({text!r})")
        items[name] = {"status": item.get("status"), "slack_ps": float(match.group(1)) * 1000.0,
                       "start": match.group(2), "end": match.group(3) or ""}
    return items


# project's clock report, one log a corner
def read_clock_report(path, corner, stamp):
    lines = read_lines(path)
    check_age(path, stamp)
    header = None
    for number, line in enumerate(lines):
        if re.match(r"corner\s+mode\s+clock\s+sinks\s+insertion\s+skew\s+macro_off\s+port_off\s+max_slew\s+over$",
                    line):
            header = number
            break
    if header is None:
        raise InputError(f"{path} has no table of clock figures")
    notes = [line for line in lines[:header] if line.startswith("note: ")]
    rows = {}
    failures = []
    finished = False
    for number, line in enumerate(lines[header + 1:], header + 2):
        row = re.match(r"(SS|TT|FF)\s+(func|shift)\s+(\S+)\s+(\d+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-|-?\d+\.\d)"
                       r"\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(\d+)$", line)
        if row:
            if row.group(1) != corner:
                raise InputError(f"{path}:{number}: a row of corner {row.group(1)} in the log of {corner}")
            rows[(row.group(2), row.group(3))] = {
                "sinks": int(row.group(4)), "insertion": float(row.group(5)), "skew": float(row.group(6)),
                "slew": float(row.group(9)), "over": int(row.group(10))}
        elif re.match(r"\s+worst slew at \S+, port register farthest from the mean \S*$", line):
            continue
        elif line.startswith("FAIL "):
            failures.append(line[5:])
        elif re.fullmatch(rf"PASS clock_report\.\w+ at {corner}", line):
            continue
        elif line == f"clock report finished at {corner}":
            finished = True
        elif tool_message(line):
            continue
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    for mode in MODES:
        for clock in CLOCKS:
            if (mode, clock) not in rows:
                raise InputError(f"{path} has no row for {clock} in mode {mode}")
    if not finished:
        raise InputError(f"{path} does not say that the report finished")
    return rows, failures, notes


# project's clock layer check
def read_clock_layers(path, stamp):
    lines = read_lines(path)
    check_age(path, stamp)
    start = next((number for number, line in enumerate(lines) if line.startswith("clock layers: ")), None)
    if start is None:
        raise InputError(f"{path} has no 'clock layers:' line")
    summary = re.fullmatch(r"clock layers: (\d+) tree nets of (.+) checked in (\S+)", lines[start])
    if not summary:
        raise InputError(f"{path}:{start + 1}: cannot read '{lines[start]}'")
    result = {"nets": int(summary.group(1)), "ports": summary.group(2), "layout": summary.group(3),
              "layers": [], "spacing": None, "failures": [], "passed": False}
    for number, line in enumerate(lines[start + 1:], start + 2):
        layer = re.fullmatch(r"clock layers on (\w+): (\d+) nets, (\d+\.\d) um"
                             r"(?:, (\d+) nets and (\d+\.\d) um outside pin access)?", line)
        spacing = re.fullmatch(r"clock spacing: (\d+) tree shapes on (\S+) against (\d+) shapes of other nets, "
                               r"(\d+) closer than (\d+\.\d+) um on (\d+) nets", line)
        if layer:
            result["layers"].append({
                "layer": layer.group(1), "nets": int(layer.group(2)), "um": float(layer.group(3)),
                "outside_nets": None if layer.group(4) is None else int(layer.group(4)),
                "outside_um": None if layer.group(5) is None else float(layer.group(5))})
        elif spacing:
            result["spacing"] = {
                "shapes": int(spacing.group(1)), "layers": spacing.group(2), "others": int(spacing.group(3)),
                "close": int(spacing.group(4)), "rule_um": float(spacing.group(5)), "close_nets": int(spacing.group(6))}
        elif line.startswith("FAIL "):
            result["failures"].append(line[5:])
        elif line.startswith("PASS "):
            result["passed"] = True
        elif tool_message(line):
            continue
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    if not result["layers"]:
        raise InputError(f"{path} gives no line for each layer")
    if result["spacing"] is None:
        raise InputError(f"{path} has no 'clock spacing:' line")
    if result["passed"] == bool(result["failures"]):
        raise InputError(f"{path} ends with neither a pass nor a failure")
    return result


# open items
def read_pending(path):
    rows = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+)\s+(\S.*)", line)
        if not match:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        rows.append((match.group(1), match.group(2)))
    return rows


def first_clause(reason):
    # the reason up to its first colon or semicolon outside parentheses
    depth = 0
    for index, character in enumerate(reason):
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth == 0 and character in ":;":
            return reason[:index].rstrip()
    return reason


# results of the project's own checks in a whole run
def read_checks(path, stamp):
    lines = read_lines(path)
    check_age(path, stamp)
    results = []
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"(PASS|FAIL|OPEN) ([\w.]+)(?:: (.*))?", line)
        if not match:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        results.append((match.group(1), match.group(2), match.group(3) or ""))
    if not results:
        raise InputError(f"{path} is empty")
    return results


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def wrap(text):
    if text.startswith("* "):
        return textwrap.wrap(text, 100, subsequent_indent="  ", break_on_hyphens=False)
    return textwrap.wrap(text, 100, break_on_hyphens=False)


def same_layout(report, path, layout):
    # The clock checks read the layout themselves, so it must be the file that the sign-off run hashed.
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        raise InputError(f"{path} lists no input {layout}, which the clock layer check read")
    if not os.path.isfile(layout):
        raise InputError(f"{layout} is missing")
    digest = hashlib.sha256()
    with open(layout, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        raise InputError(f"{layout} is not the layout that {path} judged")


def signed(value):
    return f"{value:+.1f}"


def build_page(arguments):
    stamp = arguments.commit
    commit, tree = read_stamp(stamp)
    short = commit[:7]
    report_path, report = read_report(arguments.signoff, stamp)
    verdict = report["verdict"]
    ran = sorted(report["checks"])
    if verdict == "PARTIAL":
        run = f"the partial sign-off run on commit {short}"
        run_note = (f"The sign-off command ran only its checks {', '.join(ran)}, so its verdict is "
                    "SIGNOFF PARTIAL and this page signs nothing off.")
    elif verdict in ("PASS", "OPEN", "FAIL"):
        run = f"the whole sign-off run on commit {short}"
        bars = " with its release bars" if report.get("release") else ""
        run_note = f"The sign-off command's verdict{bars} was SIGNOFF {verdict}."
    else:
        raise InputError(f"{report_path}: unknown verdict '{verdict}'")
    tree_note = "clean" if tree == "clean" else "with local changes"
    same_run = bool(arguments.checks)

    lines = [f".. generated by scripts/handoff_report.py (make handoff) from {run}; do not edit", ""]
    lines += ["Riesa-DNI hand-off report", "=========================", ""]
    lines += [f"Every figure on this page comes from {run} (commit {commit}, tree {tree_note}). "
              f"{run_note}", ""]
    layers = read_clock_layers(os.path.join(arguments.clock_checks, "clock_layers.log"), stamp)
    same_layout(report, report_path, layers["layout"])
    if not same_run:
        lines[-2] += (" The clock report and the clock layer check were run apart from it, after its stamp, on "
                      f"the same layout ({layers['layout']}, as the sign-off command hashed it).")

    # aged slack
    items = slack_items(report, report_path)
    rows = []
    for side in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                # the figure covers paths to registers and to outputs
                names = [f"{side}/{mode}/{corner}", f"output_{side}/{mode}/{corner}"]
                for name in names:
                    if name not in items:
                        raise InputError(f"{report_path} has no slack item {name}")
                name = min(names, key=lambda key: items[key]["slack_ps"])
                item = items[name]
                value = figure(report, report_path, f"{side}_slack_{mode}_{corner}_ns") * 1000.0
                # the item's text holds five digits, the figure more
                if abs(item["slack_ps"] - value) > 0.05:
                    raise InputError(f"{report_path}: item {name} reads {item['slack_ps']:.2f} ps and its "
                                     f"figure {value:.2f} ps")
                rows.append([side.capitalize(), mode, corner, signed(value), item["start"], item["end"]])
    others = [(name, item) for name, item in items.items() if not re.match(r"(output_)?(setup|hold)/", name)]
    least_name, least = min(others, key=lambda pair: pair[1]["slack_ps"])
    failing = sorted(name for name, item in items.items() if item["status"] != "pass")
    lines += ["Aged slack", "----------", ""]
    lines += [f"Slack is the sign-off command's slack check in {run}, with the long-life derates and "
              "extracted parasitics. Each row gives the worst path of its mode and corner, to a register or to an "
              "output.", ""]
    lines += table(["Check", "Mode", "Corner", "Slack (ps)", "Start", "End"], rows)
    lines.append("")
    lines += [f"Of the check's other items (recovery, removal, pulse width, minimum period) the least slack is {signed(least['slack_ps'])} ps ({least_name}). "
              + (f"These items failed: {', '.join(failing)}." if failing else "No item failed.")]
    for note in report["checks"]["slack"].get("notes", []):
        lines[-1] += f" The command notes that {note}."
    lines.append("")

    # clock tree
    clock_rows = []
    clock_failures = []
    clock_notes = []
    for corner in CORNERS:
        log = os.path.join(arguments.clock_checks, f"clock_report_{corner}.log")
        figures, failures, notes = read_clock_report(log, corner, stamp)
        clock_failures += failures
        clock_notes += notes
        for clock in CLOCKS:
            worst = {key: max(figures[(mode, clock)][key] for mode in MODES) for key in ("insertion", "skew", "slew")}
            mean = figure(report, report_path, f"clock_arrival_{clock}_func_{corner}_ns") * 1000.0
            clock_rows.append([clock, corner, f"{worst['insertion']:.1f}", f"{worst['skew']:.1f}",
                               f"{worst['slew']:.1f}", f"{mean:.1f}"])
    source = "the same run" if same_run else f"a separate run on the layout of {run}"
    lines += ["Clock tree", "----------", ""]
    lines += [f"Insertion, skew and slew are measured by the project's clock report (make clock-report) in {source}, "
              "over every flip-flop and macro clock pin, and each is the worse of modes func and shift. The "
              "limits are 350 ps of insertion, 80 ps of skew and 50 ps of slew at SS. The mean arrival at the "
              f"flip-flops, from which the port budgets count, is the sign-off command's, in mode func.", ""]
    lines += table(["Clock", "Corner", "Insertion (ps)", "Skew (ps)", "Slew (ps)", "Mean arrival (ps)"],
                   clock_rows)
    lines.append("")
    if clock_failures:
        lines += ["The clock report failed on these lines:", ""]
        lines += [f"* {failure}" for failure in clock_failures]
        lines.append("")
    lines += clock_notes
    if clock_notes:
        lines.append("")

    # clock-trunk layers
    layer_rows = []
    for item in layers["layers"]:
        outside = "-" if item["outside_nets"] is None else f"{item['outside_nets']} ({item['outside_um']:.1f} um)"
        layer_rows.append([item["layer"], str(item["nets"]), f"{item['um']:.1f}", outside])
    spacing = layers["spacing"]
    below = sum(item["outside_nets"] or 0 for item in layers["layers"])
    lines += ["Clock-trunk layers", "------------------", ""]
    lines += [f"The project's clock layer check (make clock-layers, {source}) follows the {layers['nets']} tree "
              f"nets of {' and '.join(layers['ports'].split(', '))} from the ports to the inputs of the leaf drivers. Below M6 a tree net "
              "may only have pin access, a wire of at most 2 um beside a cell of its own net.", ""]
    lines += table(["Layer", "Tree nets", "Wire (um)", "Outside pin access (nets)"], layer_rows)
    lines.append("")
    below_text = "No tree net has" if below == 0 else f"{below} tree nets have"
    lines += [f"{below_text} wire below M6 outside pin access. The clock rule {CLOCK_RULE} asks for "
              f"{spacing['rule_um']:.3f} um of spacing on {spacing['layers']}, and {spacing['close']} of the "
              f"{spacing['shapes']} tree shapes there, on {spacing['close_nets']} nets, stand closer than that "
              "to a shape of another net. "
              + ("The check passed." if layers["passed"] else "The check failed."), ""]

    # static IR drop
    ir = check_named(report, report_path, "ir")
    rails = []
    for item in ir["items"]:
        name = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        text = re.fullmatch(r"(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (\S+) "
                            r"\((-?[\d.]+), (-?[\d.]+)\)", item.get("text", ""))
        if not name or not text:
            raise InputError(f"{report_path}: cannot read the ir item {item.get('name')!r} ({item.get('text')!r})")
        rails.append([name.group(1), f"{float(text.group(3)):.1f}", f"{float(text.group(1)):.2f}",
                      f"{float(text.group(2)):.1f}",
                      f"{text.group(4)} ({text.group(5)}, {text.group(6)})"])
    if not rails:
        raise InputError(f"{report_path}: the ir check has no item")
    lines += ["Static IR drop", "--------------", ""]
    lines += [f"The static drop is the sign-off command's ir check in {run}, at TT on the testbench's workload, "
              "with each rail fed from bumps 50 um apart on M9 with 16 um pads.", ""]
    lines += table(["Rail", "Drop (mV)", "Drop (%)", "Limit (%)", "Worst point (x, y in um)"], rails)
    lines.append("")

    # open items
    lines += ["Not signed off", "--------------", ""]
    open_items = [f"* ``{key}``: {first_clause(reason)}." for key, reason in read_pending(arguments.pending)]
    if not open_items:
        open_items.append("* The list of pending items is empty.")
    not_judged = []
    for name in sorted(report["checks"]):
        status = report["checks"][name].get("status")
        if status == "n/a":
            not_judged.append(name)
        elif status != "pass":
            open_items.append(f"* The sign-off check ``{name}`` did not pass in {run}.")
    if not_judged:
        open_items.append(f"* The sign-off checks {', '.join(not_judged)} had nothing to judge (N/A) in {run}.")
    if same_run:
        for status, name, _reason in read_checks(arguments.checks, stamp):
            if status == "FAIL":
                open_items.append(f"* The project's check ``{name}`` failed in {run}.")
    else:
        if clock_failures:
            open_items.append("* The clock report failed, as given above.")
        if layers["failures"]:
            open_items.append(f"* The clock layer check failed, with {spacing['close']} tree shapes closer than "
                              f"{spacing['rule_um']:.3f} um and {below} tree nets below M6 outside pin access.")
        open_items.append("* The project's other checks (equivalence, floorplan, SLVT share, four-state and "
                          "scan shift) were not part of this run.")
    if verdict == "PARTIAL":
        open_items.append(f"* The sign-off checks not run: {', '.join(report.get('not_run', []))}.")
    lines += ["These rows stand in the list of pending items, followed by what failed or was not run:", ""]
    lines += open_items
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--clock-checks", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--checks", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        lines = build_page(arguments)
    except InputError as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    text = []
    rules = 0
    for line in lines:
        if re.fullmatch(r"=+( +=+)+", line):
            rules = (rules + 1) % 3
            text.append(line)
        elif rules or line.startswith(".. "):
            text.append(line)
        else:
            text += wrap(line) or [""]
    lines = text
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    print(f"handoff: wrote {arguments.out} from {arguments.signoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
