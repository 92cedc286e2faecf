#!/usr/bin/env python3
import pathlib
import re
import sys

CHECKS = (("setup", "ss_100C_1v60"), ("hold", "ff_n40C_1v95"))
STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
REPAIR = re.compile(r"^(load_slew|rebuffer|hold|split|wire|max_length|input|output)\d*")


def paths(report):
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise SystemExit(f"worst_paths: no path in {report}")
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            raise SystemExit(f"worst_paths: a path in {report} lacks its endpoint, group or slack")
        arrival, required = block.split("data arrival time", 1)
        stages = []
        for line in arrival.splitlines():
            found = STAGE.match(line)
            if found:
                stages.append((found.group(4), found.group(5), float(found.group(2)), float(found.group(3))))
        # An input's budget counts from its clock's arrival at a reference register.
        external = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+input external delay", arrival, re.M)
        if external:
            launch = float(external.group(2)) - float(external.group(1))
            head = arrival[:external.start()].count("\n")
            data = [(found.group(4), found.group(5), float(found.group(2)), float(found.group(3)))
                    for found in map(STAGE.match, arrival.splitlines()[head + 1:]) if found]
            data = [(pin, cell, delay, time - float(external.group(1))) for pin, cell, delay, time in data]
        else:
            launch = next((time for pin, cell, delay, time in stages if pin.endswith("/CLK")), 0.0)
            data = [stage for stage in stages if stage[3] > launch] if launch else stages
        capture = next((time for pin, cell, delay, time in (
            (found.group(4), found.group(5), float(found.group(2)), float(found.group(3)))
            for found in map(STAGE.match, required.splitlines()) if found) if pin.endswith("/CLK")), None)
        edge = re.search(r"^\s*([\d.]+)\s+[\d.]+\s+clock \S+ \((?:rise|fall) edge\)", required, re.M)
        repair = sum(1 for pin, *_ in data if REPAIR.match(pin.split("/")[0]))
        largest = max(data, key=lambda stage: stage[2]) if data else None
        yield {
            "slack": float(slack.group(1)),
            "group": group.group(1),
            "start": start,
            "end": end.group(1),
            "stages": len(data),
            "repair": repair,
            "launch": launch,
            "capture": None if capture is None or edge is None else capture - float(edge.group(1)),
            "largest": f"{largest[1].replace('sky130_fd_sc_hd__', '')} {largest[2]:.2f}" if largest else "",
            "arrival": data[-1][3] - launch if data else 0.0,
        }


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: worst_paths.py SIGNOFF_OUT [COUNT]")
    out = pathlib.Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 5
    timing = out / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        raise SystemExit(f"worst_paths: no timing folder in {out}")
    for mode in modes:
        for check, corner in CHECKS:
            report = out / "timing" / mode / corner / f"{check}.rpt"
            if not report.is_file():
                raise SystemExit(f"worst_paths: no {report}")
            found = sorted(paths(report), key=lambda path: path["slack"])[:count]
            print(f"\n{check} {mode} {corner}")
            print("slack ns | group | start | end | data stages (repair) | data delay ns | launch / capture clock ns | largest stage ns")
            for path in found:
                capture = "-" if path["capture"] is None else f"{path['capture']:.2f}"
                print(f"{path['slack']:+.3f} | {path['group']} | {path['start']} | {path['end']} | "
                      f"{path['stages']} ({path['repair']}) | {path['arrival']:.2f} | {path['launch']:.2f} / {capture} | {path['largest']}")


if __name__ == "__main__":
    main()
