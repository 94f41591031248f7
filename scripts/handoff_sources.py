#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class SourceError(Exception):
    pass


def load(path):
    with open(path, "rb") as stream:
        return tomllib.load(stream)


# [vars] of the configuration and of every file that it includes
def variables(config, seen=()):
    found = {}
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        if name in seen:
            raise SourceError(f"{name} includes itself")
        found.update(variables(load(ROOT / name), seen + (name,)))
    found.update(config.get("vars", {}))
    return found


def configuration(level):
    return load(ROOT / "signoff" / f"{level}.toml")


def resolve(text, variables):
    def value(match):
        name = match.group(1) or match.group(2)
        if name not in variables:
            raise SourceError(f"${name} is not in [vars]")
        return str(variables[name])
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, text)


# the odb and gds that a whole sign-off run of the level reads
def judged_files(level):
    config = configuration(level)
    names = variables(config)
    files = config.get("files", {})
    found = {}
    for key in ("odb", "gds"):
        if key not in files:
            raise SourceError(f"signoff/{level}.toml has no [files] {key}")
        found[key] = resolve(files[key], names)
    return found


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def manifest(arguments):
    rows = []
    problems = []
    for item in arguments.level:
        level, _, used = item.partition("=")
        configured = judged_files(level)
        used_files = dict(zip(("odb", "gds"), used.split(",")))
        report_path = Path(arguments.signoff) / level / "report.json"
        if not report_path.is_file():
            raise SourceError(f"no sign-off report {report_path}")
        report = json.loads(report_path.read_text())
        inputs = report.get("inputs", {})
        verdict = report.get("verdict", "none")
        for key in ("odb", "gds"):
            path = Path(used_files[key])
            if not path.is_file():
                raise SourceError(f"{level} {key} {path} does not exist")
            sha = digest(path)
            judged = inputs.get(configured[key])
            if judged is None:
                state = "not among the run's inputs"
            elif judged == sha:
                state = "judged"
            else:
                state = "changed since the run"
            if state != "judged":
                problems.append(f"{level} {key} {path}: {state} ({report_path}, configured {configured[key]})")
            rows.append((level, key, str(path), sha, state, verdict, str(report_path)))
    out = Path(arguments.manifest)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = ["level\tview source\tfile\tsha256\tagainst the sign-off run\tverdict\treport"]
    lines += ["\t".join(row) for row in rows]
    out.write_text("\n".join(lines) + "\n")
    for row in rows:
        print(f"{row[0]:12} {row[1]:4} {row[4]:28} {row[5]:8} {row[2]}")
    if problems:
        for problem in problems:
            print(f"{'warning' if arguments.allow_unjudged else 'error'}: {problem}")
        if not arguments.allow_unjudged:
            print("HANDOFF SOURCES FAIL: a view would come from a database that the last whole sign-off run did not judge")
            return 1
        print(f"HANDOFF SOURCES UNJUDGED: {len(problems)} files, marked in the manifest")
        return 0
    print(f"HANDOFF SOURCES PASS: every database is the one that its sign-off run judged")
    return 0


def main():
    parser = argparse.ArgumentParser(description="databases of the hand-off views and their sign-off runs")
    commands = parser.add_subparsers(dest="command", required=True)
    show = commands.add_parser("files", help="print the odb and gds that signoff/LEVEL.toml names")
    show.add_argument("level")
    check = commands.add_parser("manifest", help="hash the databases and compare them with the sign-off runs")
    check.add_argument("manifest", help="file to write")
    check.add_argument("level", nargs="+", metavar="LEVEL=ODB,GDS")
    check.add_argument("--signoff", default="build/signoff", help="folder of the whole sign-off runs")
    check.add_argument("--allow-unjudged", action="store_true",
                       help="write the views anyway and mark the databases that no run judged")
    arguments = parser.parse_args()
    if arguments.command == "files":
        found = judged_files(arguments.level)
        print(found["odb"], found["gds"])
        return 0
    return manifest(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SourceError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        print("HANDOFF SOURCES FAIL")
        sys.exit(1)
