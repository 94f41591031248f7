#!/usr/bin/env python3
"""Build and run the Murphi verifiers of the protocol models with rumur."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# model name, source, deadlock detection
MODELS = [
    ("messages", "model/murphi/messages.m", "stuck"),
    ("pipeline", "model/murphi/pipeline.m", "stuttering"),
]

THREADS = 2
TIME_LIMIT_S = 300
SUMMARY = re.compile(r"^\s*(\d+) states, (\d+) rules fired in (\d+)s\.\s*$", re.MULTILINE)


def check(name, source, deadlock, build):
    build.mkdir(parents=True, exist_ok=True)
    verifier_c = build / f"{name}.c"
    verifier = build / name
    log = build / f"{name}.log"

    generate = ["rumur", "--threads", str(THREADS), "--deadlock-detection", deadlock,
                "--output", str(verifier_c), str(source)]
    result = subprocess.run(generate, capture_output=True, text=True)
    if result.returncode != 0:
        return f"rumur failed: {result.stderr.strip()}"

    compile_command = ["cc", "-O2", "-mcx16", "-pthread", "-o", str(verifier), str(verifier_c)]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        return f"cc failed: {result.stderr.strip()[:2000]}"

    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run([str(verifier)], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            return f"no result within {TIME_LIMIT_S} s, see {log}"
    elapsed = time.monotonic() - start

    text = log.read_text()
    summary = SUMMARY.search(text)
    if summary is None:
        return f"no state count in {log}"
    states, rules, _ = summary.groups()
    figures = f"{int(states):,} states, {int(rules):,} rules fired, {elapsed:.0f} s"
    missed = re.findall(r'cover "([^"]+)" not hit', text)
    if missed:
        return f"{figures}; never reached: {', '.join(missed)}"
    if result.returncode != 0 or "No error found." not in text:
        found = re.search(r"error trace for the error:\s*\n\s*\n?\s*(.+)", text)
        reason = found.group(1).strip() if found else "verifier reported an error"
        return f"{figures}; {reason}; trace in {log}"
    print(f"{name}: pass, {figures}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "model",
                        help="folder for the generated verifiers and their logs")
    parser.add_argument("--model", action="append", default=[], metavar="NAME=FILE:DEADLOCK",
                        help="check this model instead of the project's two")
    arguments = parser.parse_args()

    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} is not installed (apt-get install rumur gcc)")
            return 1

    models = MODELS
    if arguments.model:
        models = []
        for item in arguments.model:
            name, rest = item.split("=", 1)
            source, deadlock = rest.rsplit(":", 1)
            models.append((name, source, deadlock))

    failures = 0
    for name, source, deadlock in models:
        path = Path(source) if Path(source).is_absolute() else ROOT / source
        if not path.is_file():
            print(f"{name}: FAIL, {path} does not exist")
            failures += 1
            continue
        problem = check(name, path, deadlock, arguments.build)
        if problem:
            print(f"{name}: FAIL, {problem}")
            failures += 1

    print(f"{len(models) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
