"""Worst setup and hold path of each mode and corner from a sign-off run's timing reports."""

import pathlib
import sys


def worst_path(report):
    paths = []
    lines = []
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            lines = [line]
        elif lines:
            lines.append(line)
            if line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
                paths.append((float(line.split()[0]), lines))
                lines = []
    if not paths:
        raise SystemExit(f"path_excerpts: no complete path in {report}")
    return min(paths, key=lambda path: path[0])[1]


def main():
    timing, output, title = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
    sections = [f"Worst paths, {title}", f"Written by scripts/path_excerpts.py from {timing.name}/MODE/CORNER/*.rpt", ""]
    found = 0
    for mode in sorted(path for path in timing.iterdir() if path.is_dir()):
        for corner in sorted(path for path in mode.iterdir() if path.is_dir()):
            for check in ("setup", "hold"):
                report = corner / f"{check}.rpt"
                if not report.exists():
                    raise SystemExit(f"path_excerpts: {report} is missing")
                sections += [f"== {check}, {mode.name}, {corner.name}", *worst_path(report), ""]
                found += 1
    if found == 0:
        raise SystemExit(f"path_excerpts: no mode or corner under {timing}")
    output.write_text("\n".join(sections) + "\n")
    print(f"path_excerpts: {found} paths written to {output}")


main()
