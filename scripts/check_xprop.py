#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="control outputs from an X start through both resets")
    parser.add_argument("--view", required=True, help="name of the design view in messages and figures")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="design sources")
    parser.add_argument("--file-list", help="more design sources, listed in a file")
    parser.add_argument("--simulator", required=True, help="simulator command line, without sources")
    parser.add_argument("--log", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    files = [args.testbench, *args.sources] + ([args.file_list] if args.file_list else [])
    for path in files:
        if not os.path.isfile(path):
            fail(f"{args.view}: missing input {path}")

    command = shlex.split(args.simulator) + ["--top", "xprop_tb", args.testbench, *args.sources]
    if args.file_list:
        command += ["-f", args.file_list]
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    start = time.time()
    try:
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{args.view}: simulation did not end in {args.timeout} s, see {args.log}")
    except OSError as error:
        fail(f"{args.view}: cannot start {command[0]}: {error}")
    seconds = time.time() - start
    with open(args.log) as log:
        lines = log.read().splitlines()

    findings = [line for line in lines if line.startswith("xprop_tb: ") and
                ("unknown " in line.split(",")[0] or "differs" in line or "did not start" in line)]
    summary = [re.match(r"xprop_tb: done, (\d+) checks, (\d+) unknown$", line) for line in lines]
    summary = [match for match in summary if match]
    if result.returncode != 0:
        print("\n".join(lines[-30:]))
        fail(f"{args.view}: simulation exit {result.returncode}, see {args.log}")
    if len(summary) != 1:
        print("\n".join(lines[-30:]))
        fail(f"{args.view}: the testbench did not finish, see {args.log}")
    checks, unknown = int(summary[0].group(1)), int(summary[0].group(2))
    if unknown != len(findings):
        fail(f"{args.view}: {unknown} failed checks counted, {len(findings)} reported in {args.log}")

    with open(args.figures, "w") as handle:
        handle.write(f"xprop_{args.view}_checks {checks}\n")
        handle.write(f"xprop_{args.view}_unknown {unknown}\n")
        handle.write(f"xprop_{args.view}_seconds {seconds:.1f}\n")
    for line in lines:
        if line.startswith("xprop_tb: scan_out"):
            print(line)
    if findings:
        # one line per signal, with the first edge and the count
        grouped = {}
        for line in findings:
            text = line[len("xprop_tb: "):]
            key = text.split(" after ")[0]
            grouped.setdefault(key, []).append(text)
        for key, texts in grouped.items():
            print(f"FAIL {args.view}: {texts[0]}, {len(texts)} times in all")
        fail(f"{args.view}: {unknown} of {checks} checks failed after reset")
    print(f"PASS {args.view}: {checks} checks, no control output unknown after reset ({seconds:.1f} s)")


if __name__ == "__main__":
    main()
