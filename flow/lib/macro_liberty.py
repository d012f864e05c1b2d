#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def strip_groups(text, name):
    out = []
    position = 0
    pattern = re.compile(r"^[ \t]*" + name + r"\s*\([^)]*\)\s*\{", re.M)
    while match := pattern.search(text, position):
        out.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        position = index + 1
        if position < len(text) and text[position] == "\n":
            position += 1
    out.append(text[position:])
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("libs", nargs="+", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    for source in args.libs:
        text = source.read_text()
        text = strip_groups(text, "internal_power")
        text = re.sub(r"^[ \t]*cell_leakage_power\s*:[^;]*;\n", "", text, flags=re.M)
        text = strip_groups(text, "leakage_power")

        # the tables must come through unchanged
        timing_before = len(re.findall(r"\btiming\s*\(", source.read_text()))
        timing_after = len(re.findall(r"\btiming\s*\(", text))
        leftover = re.search(r"^\s*(internal_power|leakage_power|cell_leakage_power)\b", text, re.M)
        if timing_before != timing_after or leftover:
            raise SystemExit(f"{source}: power groups were not removed cleanly")

        (args.out / source.name).write_text(text)
        print(f"{source.name}: {timing_after} timing groups kept")


if __name__ == "__main__":
    main()
