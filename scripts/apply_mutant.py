#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

RESERVED = "original"
ID_PATTERN = re.compile(r"^[A-Za-z][A-Za-z0-9_-]*$")
SURVIVOR_MARK = "survives: "
RESULTS = ("pass", "fail", "assertion", "none")


class MutantError(Exception):
    pass


def unescape(text):
    out = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            following = text[index + 1]
            if following not in "nt\\":
                raise MutantError(f"unknown escape \\{following}")
            out.append({"n": "\n", "t": "\t", "\\": "\\"}[following])
            index += 2
            continue
        out.append(char)
        index += 1
    return "".join(out)


def read_list(path):
    mutants = []
    seen = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path}:{number}"
        if len(fields) not in (5, 6):
            raise MutantError(f"{where}: {len(fields)} tab-separated fields, expected 5 or 6")
        name, file_name, text, replacement, description = fields[:5]
        if not ID_PATTERN.match(name) or name == RESERVED:
            raise MutantError(f"{where}: bad id '{name}'")
        if name in seen:
            raise MutantError(f"{where}: id {name} is given twice")
        seen.add(name)
        if "/" in file_name or not file_name.endswith(".sv"):
            raise MutantError(f"{where}: '{file_name}' is not a file name under rtl/")
        if not description.strip():
            raise MutantError(f"{where}: no description")
        reason = None
        if len(fields) == 6:
            if not fields[5].startswith(SURVIVOR_MARK) or not fields[5][len(SURVIVOR_MARK):].strip():
                raise MutantError(f"{where}: sixth field must be '{SURVIVOR_MARK}<reason>'")
            reason = fields[5][len(SURVIVOR_MARK):].strip()
        try:
            text = unescape(text)
            replacement = unescape(replacement)
        except MutantError as error:
            raise MutantError(f"{where}: {error}") from None
        if not text or text == replacement:
            raise MutantError(f"{where}: the replacement changes nothing")
        mutants.append({"id": name, "file": file_name, "text": text, "replacement": replacement,
                        "description": description.strip(), "reason": reason})
    if not mutants:
        raise MutantError(f"{path}: no mutants")
    return mutants


def mutate(source_text, mutant):
    count = source_text.count(mutant["text"])
    if count != 1:
        raise MutantError(f"{mutant['id']}: text found {count} times in {mutant['file']}, expected once")
    return source_text.replace(mutant["text"], mutant["replacement"])


def find(mutants, name):
    for mutant in mutants:
        if mutant["id"] == name:
            return mutant
    raise MutantError(f"no mutant {name}")


def apply(mutant, source, output):
    source = Path(source)
    output = Path(output)
    target = source / mutant["file"]
    if not target.is_file():
        raise MutantError(f"{mutant['id']}: {target} is missing")
    mutated = mutate(target.read_text(), mutant)
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output)
    (output / mutant["file"]).write_text(mutated)


def check(mutants, source):
    for mutant in mutants:
        target = Path(source) / mutant["file"]
        if not target.is_file():
            raise MutantError(f"{mutant['id']}: {target} is missing")
        mutate(target.read_text(), mutant)


# a result file holds one line per test: its name, pass, fail, assertion (failed by the
# design's own assertions alone) or none (no verdict), and the failing runs of all runs
def read_results(path, tests):
    results = {}
    if not path.is_file():
        return results
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[1] not in RESULTS or fields[0] not in tests:
            results["?"] = ("none", line)
            continue
        results[fields[0]] = (fields[1], fields[2])
    return results


def summary(mutants, folder, tests):
    folder = Path(folder)
    problems = []
    lines = []

    original = read_results(folder / RESERVED / "results.txt", tests)
    if any(original.get(test, ("none",))[0] != "pass" for test in tests) or "?" in original:
        problems.append("the original copy does not pass every test")
    lines.append((RESERVED, "passes" if not problems else "FAILS",
                  ", ".join(f"{test} {original.get(test, ('none', '-'))[0]}" for test in tests), ""))

    counts = {"caught": 0, "assertion only": 0, "argued": 0, "survived": 0, "no verdict": 0}
    for mutant in mutants:
        results = read_results(folder / mutant["id"] / "results.txt", tests)
        verdicts = [results.get(test, ("none", "-"))[0] for test in tests]
        if "?" in results or "none" in verdicts:
            verdict = "no verdict"
            problems.append(f"{mutant['id']} has no verdict")
        elif "fail" in verdicts:
            verdict = "caught"
        elif "assertion" in verdicts:
            verdict = "assertion only"
        elif mutant["reason"]:
            verdict = "argued"
        else:
            verdict = "survived"
            problems.append(f"{mutant['id']} survives and is not marked")
        counts[verdict] += 1
        labels = {"fail": "", "assertion": "assertion ", "none": "no verdict "}
        catchers = [f"{test} {labels[results[test][0]]}{results[test][1]}" for test in tests
                    if test in results and results[test][0] in labels]
        lines.append((mutant["id"], verdict, ", ".join(catchers) or "-", mutant["description"]))

    width = max(len(line[0]) for line in lines)
    for name, verdict, detail, description in lines:
        print(f"{name:<{width}}  {verdict:<14}  {detail:<44}  {description}")
    print(f"mutants: {len(mutants)}, " + ", ".join(f"{key} {value}" for key, value in counts.items()))
    for problem in problems:
        print(f"mutants: {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="mutants of the patched rtl")
    commands = parser.add_subparsers(dest="command", required=True)
    ids = commands.add_parser("ids", help="list the ids")
    ids.add_argument("list")
    checking = commands.add_parser("check", help="every mutant applies exactly once")
    checking.add_argument("list")
    checking.add_argument("--source", required=True)
    applying = commands.add_parser("apply", help="write a mutated copy of the rtl")
    applying.add_argument("list")
    applying.add_argument("id")
    applying.add_argument("--source", required=True)
    applying.add_argument("--output", required=True)
    summing = commands.add_parser("summary", help="table of verdicts")
    summing.add_argument("list")
    summing.add_argument("--results", required=True)
    summing.add_argument("--tests", required=True, nargs="+")
    args = parser.parse_args()

    try:
        mutants = read_list(args.list)
        if args.command == "ids":
            for mutant in mutants:
                print(mutant["id"])
        elif args.command == "check":
            check(mutants, args.source)
            print(f"mutants: {len(mutants)} apply once each")
        elif args.command == "apply":
            apply(find(mutants, args.id), args.source, args.output)
        elif args.command == "summary":
            if not summary(mutants, args.results, args.tests):
                print("mutants: FAIL")
                return 1
            print("mutants: PASS")
    except MutantError as error:
        print(f"apply_mutant: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
