#!/usr/bin/env python3
"""Pass an equivalence report only when it holds a full proof."""
import argparse
import json
import sys


def count(value):
    return value if isinstance(value, int) and not isinstance(value, bool) else 0


def section(report, key):
    value = report.get(key)
    return value if isinstance(value, dict) else {}


def judge(report, status=None):
    """Return (passed, lines) for a parsed report and the tool's exit status."""
    if not isinstance(report, dict):
        return False, ["fail, the report is not a JSON object"]
    problems, lines = [], []

    # Verdict
    verdict = report.get("verdict")
    exit_code = report.get("exit_code")
    if status is not None and status != 0:
        problems.append(f"the tool exited with status {status}")
    if verdict is None or "exit_code" not in report:
        problems.append("the report holds no verdict or exit code")
    elif verdict != "EQUIVALENT" or exit_code != 0 or isinstance(exit_code, bool):
        problems.append(f"verdict {verdict} (exit {exit_code})")

    # Reasons, time-out and the points that the tool named
    if report.get("why"):
        lines.append(f"why: {report['why']}")
    for reason in report.get("reasons") or []:
        if isinstance(reason, dict):
            objects = ", ".join(str(name) for name in reason.get("objects") or [])
            lines.append(f"reason: {reason.get('code')}: {reason.get('detail')}" + (f" ({objects})" if objects else ""))
        else:
            lines.append(f"reason: {reason}")
    if report.get("budget"):
        lines.append(f"time-out: the {report['budget']} budget ran out")
    hints = report.get("hints")
    if isinstance(hints, str) and "not decided" in hints:
        lines.append(f"undecided: {hints.split('With them:', 1)[-1].strip()}")

    comparison = section(report, "comparison")
    differences = comparison.get("differences") if isinstance(comparison.get("differences"), list) else []
    for difference in differences:
        lines.append(f"different: {describe(difference)}")
    different = max(count(comparison.get("differences_found")), len(differences))
    if comparison.get("differences_truncated"):
        lines.append("different: the report lists only the first differences")
    if different:
        problems.append(f"differences: {different}")

    open_points = 0
    for design in report.get("designs") or []:
        points = section(design, "compare_points") if isinstance(design, dict) else {}
        role = design.get("role", "design") if isinstance(design, dict) else "design"
        for key in ("open", "agreed_open", "broken", "one_sided", "cell_mismatch"):
            if count(points.get(key)):
                lines.append(f"unproven: {points[key]} compare points of the {role} are {key.replace('_', ' ')}")
                open_points += points[key]
        for key, value in section(points, "skipped").items():
            if count(value):
                lines.append(f"unproven: {value} compare points of the {role} were skipped ({key.replace('_', ' ')})")
                open_points += value
    if open_points:
        problems.append(f"{open_points} compare points open or skipped")

    # The diagnosis pairs registers by name alone and is not a proof either way
    diagnosis = section(report, "diagnosis")
    named = diagnosis.get("failing") if isinstance(diagnosis.get("failing"), list) else []
    checked = "checked" if diagnosis.get("checked") else "unchecked"
    for point in named:
        if isinstance(point, dict):
            lines.append(f"undecided: {point.get('candidate') or point.get('golden')} "
                         f"(differs with registers paired by name, {checked})")
    if count(diagnosis.get("failing_found")) > len(named):
        lines.append(f"undecided: {diagnosis['failing_found'] - len(named)} more points "
                     f"that differ with registers paired by name ({checked})")

    # Counts and summary
    counted = section(report, "counted")
    outputs = count(counted.get("outputs_compared"))
    pins = count(counted.get("box_pins_compared"))
    compared = count(comparison.get("compare_points_compared"))
    comparable = count(comparison.get("compare_points_comparable"))
    if not problems and (outputs + pins == 0 or compared == 0 or compared != comparable):
        problems.append(f"{compared} of {comparable} compare points compared, "
                        f"{outputs} outputs and {pins} macro pins counted")

    passed = not problems
    total = outputs + pins
    proven = total if passed else 0
    undecided = total - proven - min(different, total)
    wall = section(report, "resources").get("wall_s")
    time = f"{wall:.1f} s" if isinstance(wall, (int, float)) and not isinstance(wall, bool) else "time unknown"
    if passed and report.get("claim"):
        lines.append(f"proves: {report['claim']}")
    else:
        lines += [f"assumes: {assumption}" for assumption in report.get("assumes") or []]
    lines += [f"fails: {problem}" for problem in problems]
    lines.append(f"{'pass' if passed else 'fail'}, {verdict} (exit {exit_code}): "
                 f"{proven} of {total} outputs and macro pins proven ({outputs} outputs, {pins} macro pins), "
                 f"{undecided} undecided, {different} different, "
                 f"{compared} of {comparable} compare points compared, {time}")
    return passed, lines


def describe(difference):
    if not isinstance(difference, dict):
        return str(difference)
    name = difference.get("candidate") or difference.get("golden")
    text = str(name)
    if difference.get("golden") not in (None, name):
        text += f" (golden {difference['golden']})"
    if "frames" in difference:
        text += f" in frame {difference['frames']}"
    if difference.get("witness"):
        text += ", with a trace in the report" if difference.get("witness_complete") else ", with a partial trace in the report"
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--status", type=int, help="the exit status of the tool")
    args = parser.parse_args(argv)
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"equivalence: fail, cannot read {args.report}: {error}")
        return 1
    passed, lines = judge(report, args.status)
    for line in lines:
        print(f"equivalence: {line}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
