#!/usr/bin/env python3
"""Compare the packets that runs of the testbench delivered, byte for byte.

Each run folder holds run.log, run.code and delivered.txt, one line per accepted beat: the kept
bytes in hex, first byte first, then tlast and tuser.
"""

import argparse
import re
import sys
from pathlib import Path

BEAT = re.compile(r"^((?:[0-9a-f]{2}){1,16}) ([01]) ([01])$")


def read_run(folder):
    problems = []
    code_file = folder / "run.code"
    log_file = folder / "run.log"
    dump_file = folder / "delivered.txt"

    if not code_file.is_file():
        problems.append(f"no exit code ({code_file} is missing, the build or the run did not finish)")
    elif code_file.read_text().strip() != "0":
        problems.append(f"the run exited with {code_file.read_text().strip()}")

    depth = None
    if not log_file.is_file():
        problems.append(f"{log_file} is missing")
    else:
        lines = [line for line in log_file.read_text(errors="replace").splitlines() if not line.startswith("- ")]
        for line in lines:
            if line.startswith("STAGE_DEPTH "):
                depth = line.split()[1]
                break
        last = lines[-1] if lines else ""
        if last != "BENCH PASS":
            problems.append(f"the bench did not end with BENCH PASS (last line: {last!r})")
        for line in lines:
            if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line:
                problems.append(f"the log reports: {line.strip()}")
                break

    if not dump_file.is_file():
        problems.append(f"{dump_file} is missing")
        return None, depth, problems
    data = dump_file.read_bytes()
    if not data:
        problems.append(f"{dump_file} is empty")
        return None, depth, problems

    beats = frames = errors = size = 0
    for number, line in enumerate(data.decode("ascii", errors="replace").splitlines(), 1):
        match = BEAT.match(line)
        if not match:
            problems.append(f"{dump_file}:{number}: unparsed line {line[:60]!r}")
            break
        beats += 1
        size += len(match.group(1)) // 2
        if match.group(2) == "1":
            frames += 1
            errors += match.group(3) == "1"
        elif len(match.group(1)) != 32 or match.group(3) == "1":
            problems.append(f"{dump_file}:{number}: a beat without tlast must carry 16 bytes and tuser 0")
            break
    summary = {"data": data, "beats": beats, "frames": frames, "errors": errors, "bytes": size}
    return summary, depth, problems


def first_difference(left, right):
    left_lines = left.splitlines()
    right_lines = right.splitlines()
    for number, (a, b) in enumerate(zip(left_lines, right_lines), 1):
        if a != b:
            return number, a.decode(errors="replace"), b.decode(errors="replace")
    number = min(len(left_lines), len(right_lines)) + 1
    a = left_lines[number - 1].decode(errors="replace") if number <= len(left_lines) else "(end of dump)"
    b = right_lines[number - 1].decode(errors="replace") if number <= len(right_lines) else "(end of dump)"
    return number, a, b


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder that holds one folder per run")
    parser.add_argument("runs", nargs="+", help="run folders, the first is the reference of the others")
    arguments = parser.parse_args()

    failed = False
    runs = {}
    depths = {}
    for name in arguments.runs:
        summary, depths[name], problems = read_run(Path(arguments.dir) / name)
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        if problems:
            failed = True
        if summary:
            runs[name] = summary
            print(f"{name:8s} {summary['beats']:7d} beats {summary['frames']:6d} packets "
                  f"{summary['errors']:4d} with tuser {summary['bytes']:9d} bytes")

    # runs at different depths can cut the packets of a group stop at different bytes
    if len(set(depths.values())) > 1:
        listed = ", ".join(f"{name} {depth}" for name, depth in depths.items())
        print(f"FAIL: the runs report different STAGE_DEPTH values ({listed})")
        failed = True

    if len(arguments.runs) < 2:
        print("FAIL: at least two runs are needed for a comparison")
        failed = True
    names = arguments.runs
    for index, left in enumerate(names):
        for right in names[index + 1:]:
            if left not in runs or right not in runs:
                print(f"FAIL {left} against {right}: not compared, a dump is missing or unusable")
                failed = True
                continue
            if runs[left]["data"] == runs[right]["data"]:
                print(f"same     {left} against {right}: {len(runs[left]['data'])} bytes of dump identical")
            else:
                number, a, b = first_difference(runs[left]["data"], runs[right]["data"])
                print(f"FAIL {left} against {right}: dumps differ first at beat {number}")
                print(f"  {left:8s} {a[:80]}")
                print(f"  {right:8s} {b[:80]}")
                failed = True

    print("SKY130 COMPARE FAIL" if failed else "SKY130 COMPARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
