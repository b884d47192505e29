"""Each check's time in sign-off runs, and the timing audits' times against their time-outs.

check_times.py NAME=FOLDER [NAME=FOLDER ...]

FOLDER is a sign-off output folder or a kept copy of one. The audit's time runs from the writing
of its command file to the last write of its log. The time-out is the sign-off's 60 minutes for a
tool run times the patience of the report's configuration (signoff/NAME.toml and its includes).
"""
import json
import os
import sys
import tomllib


def patience(report):
    """The patience of the report's configuration and of the files it includes, 1 if none sets it."""
    pending = [os.path.join("signoff", report["name"] + ".toml")]
    while pending:
        path = pending.pop()
        if not os.path.exists(path):
            sys.exit(f"check times: no configuration {path}")
        with open(path, "rb") as handle:
            configuration = tomllib.load(handle)
        if "patience" in configuration:
            return float(configuration["patience"])
        include = configuration.get("include", [])
        pending += [include] if isinstance(include, str) else include
    return 1.0


def main():
    runs = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not runs or any(len(run) != 2 for run in runs):
        sys.exit(__doc__)
    checks = []
    reports = {}
    for name, folder in runs:
        path = os.path.join(folder, "report.json")
        if not os.path.exists(path):
            sys.exit(f"check times: no report in {folder}")
        with open(path) as handle:
            reports[name] = json.load(handle)
        for check in reports[name]["checks"]:
            if check not in checks:
                checks.append(check)
    names = [name for name, _ in runs]
    print("check".ljust(12) + "".join(name.rjust(24) for name in names))
    for check in checks:
        cells = []
        for name in names:
            entry = reports[name]["checks"].get(check)
            if entry is None:
                cells.append("not run")
            elif entry.get("seconds") is None:
                sys.exit(f"check times: {name} gives no time for {check}")
            else:
                cells.append(f"{entry['status']} {entry['seconds'] / 60:.1f} min")
        print(check.ljust(12) + "".join(cell.rjust(24) for cell in cells))
    print("verdict".ljust(12) + "".join(reports[name]["verdict"].rjust(24) for name in names))
    for name, folder in runs:
        limit = 60 * patience(reports[name])
        for mode in sorted(os.listdir(os.path.join(folder, "timing"))) if os.path.isdir(os.path.join(folder, "timing")) else []:
            for corner in sorted(os.listdir(os.path.join(folder, "timing", mode))):
                log = os.path.join(folder, "timing", mode, corner, "audit.log")
                if not os.path.exists(log):
                    continue
                if not os.path.exists(log + ".cmd"):
                    sys.exit(f"check times: {log} has no command file")
                minutes = (os.path.getmtime(log) - os.path.getmtime(log + ".cmd")) / 60
                print(f"audit {name} {mode} {corner}: {minutes:.1f} min of {limit:.0f}")


if __name__ == "__main__":
    main()
