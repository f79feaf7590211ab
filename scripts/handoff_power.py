# Power and IR drop report of a hand-off

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the sign-off run
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_power: cannot read {args.report}: {error}")
    checks = report.get("checks", {})
    lines = [f"power and static IR drop of {report.get('name')}, from the sign-off run in "
             f"{args.report} (verdict {report.get('verdict')})", ""]

    # Take each check's figures and items, and fail where one did not run
    for name in ("power", "ir"):
        check = checks.get(name)
        if check is None:
            sys.exit(f"handoff_power: the sign-off run has no {name} check")
        if check.get("status") != "pass":
            sys.exit(f"handoff_power: the {name} check did not pass ({check.get('status')})")
        figures = check.get("figures", {})
        if not figures:
            sys.exit(f"handoff_power: the {name} check gave no figures")
        lines.append(f"{name} check")
        for key in sorted(figures):
            figure = figures[key]
            value = figure.get("value") if isinstance(figure, dict) else figure
            lines.append(f"  {key:32s} {value}")
        for item in check.get("items", []):
            lines.append(f"  {item.get('status', '?'):5s} {item.get('name')}: {item.get('text')}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note}")
        lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"handoff_power: {args.out} written")


if __name__ == "__main__":
    main()
