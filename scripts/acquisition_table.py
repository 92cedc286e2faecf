import re
import statistics
import sys
from pathlib import Path

RESULT = re.compile(r"^ACQUISITION offset (-?[\d.]+) kHz, noise ([\d.]+) LSB, seed (\d+), CARRIER (\d+), (\d+): (.+)$")
FIRST_LOCK = re.compile(r"^lock after ([\d.]+) us$")
NO_LOCK = re.compile(r"^no lock within ([\d.]+) us \(([^)]*)\)(.*)$")
SECOND_LOCK = re.compile(r"^, lock ([\d.]+) us after a clear and a new start$")
SECOND_NONE = re.compile(r"^, none in ([\d.]+) us after a clear and a new start \(([^)]*)\)$")
EVM = re.compile(r"^ACQUISITION EVM ([\d.]+)% over (\d+) symbols after lock, CARRIER (\d+), (\d+)$")


def spread(values, unit, digits=0):
    if not values:
        return "none"
    low, high, middle = min(values), max(values), statistics.median(values)
    return f"{low:.{digits}f} to {high:.{digits}f}{unit} (median {middle:.{digits}f}{unit})"


limit_us = float(sys.argv[1])
rows = []
problems = []
for log in sys.argv[2:]:
    path = Path(log)
    if not path.is_file():
        problems.append(f"{log}: no log")
        continue
    result = None
    evm = None
    tracking = "-"
    ended = None
    failures = []
    for line in path.read_text(errors="replace").splitlines():
        match = RESULT.match(line)
        if match:
            result = match
        match = EVM.match(line)
        if match:
            evm = float(match.group(1))
            tracking = f"{match.group(3)}, {match.group(4)}"
        if line.startswith("BENCH FAIL: ") and " checks failed in test " not in line:
            failures.append(line[len("BENCH FAIL: "):])
        if line == "BENCH PASS" or line.startswith("BENCH FAIL: ") and " checks failed in test " in line:
            ended = line
    if result is None:
        problems.append(f"{log}: no acquisition result" + (f", first failure: {failures[0]}" if failures else ""))
        continue
    if ended is None:
        problems.append(f"{log}: the run did not finish")
    offset, noise, seed, kp, ki, outcome = result.groups()
    first = second = None
    note = ""
    match = FIRST_LOCK.match(outcome)
    if match:
        first = float(match.group(1))
    else:
        match = NO_LOCK.match(outcome)
        if not match:
            problems.append(f"{log}: outcome not understood: {outcome}")
            continue
        note = match.group(2)
        rest = match.group(3)
        again = SECOND_LOCK.match(rest)
        if again:
            second = float(again.group(1))
        elif SECOND_NONE.match(rest):
            note += "; after a clear: " + SECOND_NONE.match(rest).group(2)
        else:
            problems.append(f"{log}: outcome not understood: {outcome}")
            continue
    if failures:
        problems.append(f"{log}: {len(failures)} checks failed, the first: {failures[0]}")
    rows.append((float(offset), float(noise), int(seed), f"{kp}, {ki}", first, second, tracking, evm, note,
                 len(failures)))

# CASES
print(f"{'offset':>8}  {'noise':>5}  {'seed':>4}  {'acquire':>7}  {'first try':<24}  {'after a clear':<24}  "
      f"{'track':>6}  {'EVM':>6}  failed  note")
for offset, noise, seed, gains, first, second, tracking, evm, note, failed in rows:
    first_text = f"lock {first:.1f} us" if first is not None else f"no lock within {limit_us:.0f} us"
    if first is not None:
        second_text = "-"
    elif second is not None:
        second_text = f"lock {second:.1f} us"
    else:
        second_text = f"no lock within {limit_us:.0f} us"
    evm_text = f"{evm:.2f}%" if evm is not None else "-"
    print(f"{offset:>+4.0f} kHz  {noise:>5.0f}  {seed:>4}  {gains:>7}  {first_text:<24}  {second_text:<24}  "
          f"{tracking:>6}  {evm_text:>6}  {failed:>6}  {note}".rstrip())

# SUMMARY
firsts = [row[4] for row in rows if row[4] is not None]
retried = [row for row in rows if row[4] is None]
seconds = [row[5] for row in retried if row[5] is not None]
print(f"carrier acquisition: {len(firsts)} of {len(rows)} cases locked within {limit_us:.0f} us, "
      f"in {spread(firsts, ' us')}")
if retried:
    print(f"carrier acquisition: {len(seconds)} of {len(retried)} others locked after a clear and a new start, "
          f"in {spread(seconds, ' us')}")
for level in sorted({row[1] for row in rows}):
    values = [row[7] for row in rows if row[1] == level and row[7] is not None]
    print(f"carrier acquisition: noise {level:.0f} LSB, EVM after lock {spread(values, '%', 2)}")
for problem in problems:
    print(f"FAIL carrier acquisition: {problem}")
if problems:
    sys.exit(1)
print(f"carrier acquisition: {len(rows)} cases run")
