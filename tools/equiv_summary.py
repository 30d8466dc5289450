#!/usr/bin/env python3
"""Compare points that eqcheck proved, and those it did not, from its report.json."""

import argparse
import json
import sys

SKIPPED_KINDS = ["unconnected", "no_driver", "multi_driver", "combinational_loop", "opaque_internal"]


class Unreadable(Exception):
    pass


def point_count(count):
    return f"{count} compare point" + ("" if count == 1 else "s")


def value(data, path, kind):
    node = data
    for key in path.split("."):
        if not isinstance(node, dict) or key not in node:
            raise Unreadable(f"no {path}")
        node = node[key]
    if (kind is int and isinstance(node, bool)) or not isinstance(node, kind):
        raise Unreadable(f"{path} is not a {kind.__name__}")
    return node


def golden_points(report):
    designs = value(report, "designs", list)
    golden = [design for design in designs if isinstance(design, dict) and design.get("role") == "golden"]
    if len(golden) != 1:
        raise Unreadable(f"{len(golden)} golden designs")
    return value(golden[0], "compare_points", dict)


def summarize(report, status):
    verdict = value(report, "verdict", str)
    exit_code = value(report, "exit_code", int)
    why = value(report, "why", str)
    golden = golden_points(report)
    total = value(golden, "collected", int)
    outputs = value(golden, "top_outputs", int)
    register_inputs = value(golden, "sequential_inputs", int)
    other = value(golden, "other", int)
    macro_pins = value(report, "counted.box_pins_compared", int)
    compared = value(report, "comparison.compare_points_compared", int)
    found = value(report, "comparison.differences_found", int)
    differences = value(report, "comparison.differences", list)
    if status is not None and status != exit_code:
        raise Unreadable(f"the checker exited {status} and its report says {exit_code}")
    if outputs + register_inputs + other != total:
        raise Unreadable(f"{outputs} + {register_inputs} + {other} compare points do not add up to {total}")
    if found < len(differences):
        raise Unreadable(f"{len(differences)} differences listed of {found} found")

    # points that the checker names
    unproved = []
    for difference in differences:
        name = value(difference, "golden", str)
        frames = difference.get("frames")
        unproved.append((name, "not equivalent" + (f", differs in frame {frames}" if frames is not None else "")))
    if found > len(differences):
        unproved.append((f"{found - len(differences)} more", "not equivalent, not listed in the report"))

    # points that it counts but does not name
    counted = [(value(golden, key, int), text) for key, text in
               [("open", "left open"), ("agreed_open", "left open on both sides"), ("broken", "broken"),
                ("one_sided", "in the RTL only")]]
    counted += [(value(golden, f"skipped.{kind}", int), "skipped, " + kind.replace("_", " "))
                for kind in SKIPPED_KINDS]
    for count, text in counted:
        if count:
            unproved.append((point_count(count), text))
    counted_total = sum(count for count, _ in counted)

    # Only a verdict of equivalence with exit 0 proves the points that were compared. Any other
    # verdict stops the search, so the points it did not refute stay undecided.
    passed = verdict == "EQUIVALENT" and exit_code == 0
    proved = min(compared, total - found - counted_total) if passed else 0
    undecided = total - proved - found - counted_total
    if proved < 0 or undecided < 0:
        raise Unreadable(f"counts do not add up: {compared} compared, {found} refuted and {counted_total} "
                         f"counted as open of {total}")
    if undecided:
        reason = f"undecided, {verdict} (exit {exit_code})" + (f": {why}" if why else "")
        unproved.append((point_count(undecided), reason))
    return {"verdict": verdict, "exit_code": exit_code, "why": why, "total": total, "outputs": outputs,
            "register_inputs": register_inputs, "other": other, "macro_pins": macro_pins, "proved": proved,
            "unproved": unproved}


def text_of(summary):
    lines = [f"verdict: {summary['verdict']} (exit {summary['exit_code']})",
             f"compare points proved equivalent: {summary['proved']}",
             f"compare points not proved: {summary['total'] - summary['proved']}",
             f"compare points in total: {summary['total']} ({summary['outputs']} outputs, "
             f"{summary['register_inputs']} register inputs, {summary['other']} others, "
             f"of which {summary['macro_pins']} macro pins)"]
    lines += [f"not proved: {name}: {reason}" for name, reason in summary["unproved"]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--status", type=int, help="exit status of the run, which must match the report")
    parser.add_argument("--out", help="file for the summary, which is printed as well")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        summary = summarize(report, args.status)
    except OSError as error:
        text = f"FAIL cannot read {args.report}: {error.strerror}\n"
    except json.JSONDecodeError as error:
        text = f"FAIL {args.report} is not a whole report: {error.msg} (line {error.lineno})\n"
    except Unreadable as error:
        text = f"FAIL {args.report} cannot be read as a report of the checker: {error}\n"
    else:
        text = text_of(summary)
        if summary["proved"] != summary["total"]:
            text += f"FAIL {summary['total'] - summary['proved']} of {summary['total']} compare points not proved\n"
        elif summary["total"] == 0 or summary["verdict"] != "EQUIVALENT" or summary["exit_code"] != 0:
            text += f"FAIL {summary['verdict']} (exit {summary['exit_code']}) with no compare point: {summary['why']}\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if "\nFAIL " in "\n" + text else 0)


if __name__ == "__main__":
    main()
