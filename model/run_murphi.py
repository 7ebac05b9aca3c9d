#!/usr/bin/env python3
"""Build one setting of a Murphi model with rumur, run it and compare the verdict."""

import argparse
import pathlib
import re
import subprocess
import sys
import time


def set_constants(text, settings):
    for setting in settings:
        name, value = setting.split("=", 1)
        pattern = re.compile(r"^(\s+" + re.escape(name) + r":\s*)[^;]+;", re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + value + ";", text)
        if count != 1:
            sys.exit(f"{name}: found {count} declarations, expected exactly one")
    return text


def run(command, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        sys.exit(f"{command[0]} not found (rumur is the Debian package rumur)")
    log.write(result.stdout)
    if result.returncode != 0:
        sys.exit(f"{' '.join(command)} failed, see {log.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], required=True)
    parser.add_argument("--error", default="", help="text that the reported error must contain")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--time-limit", type=int, default=300)
    parser.add_argument("settings", nargs="*")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    model = build / f"{args.name}.m"
    verifier = build / args.name
    log_path = build / f"{args.name}.log"

    model.write_text(set_constants(pathlib.Path(args.source).read_text(), args.settings))

    with open(log_path, "w") as log:
        run(["rumur", "--threads", str(args.threads), "--output", f"{verifier}.c", str(model)], log)
        run(["gcc", "-O2", "-mcx16", "-o", str(verifier), f"{verifier}.c", "-lpthread"], log)
        start = time.monotonic()
        try:
            result = subprocess.run([str(verifier)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.time_limit)
            output = result.stdout
        except subprocess.TimeoutExpired as timeout:
            output = timeout.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            log.write(output)
            print(f"{args.name:36s} TIMEOUT after {args.time_limit} s")
            return 1
        seconds = time.monotonic() - start
        log.write(output)

    states = re.search(r"(\d+) states, (\d+) rules fired", output)
    states = states.group(1) if states else "?"
    if "No error found." in output:
        verdict = "pass"
        message = ""
    elif "error(s) found" in output:
        verdict = "fail"
        found = re.search(r"error trace for the error:\s*\n\s*(.+)", output)
        message = found.group(1).strip() if found else "no trace"
    else:
        print(f"{args.name:36s} no verdict, see {log_path}")
        return 1

    good = verdict == args.expect and args.error in message
    status = "ok" if good else "WRONG"
    print(f"{args.name:36s} expect {args.expect:4s} got {verdict:4s} {states:>9s} states "
          f"{seconds:6.1f} s  {status}  {message}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
