#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP\w*|TAPCELL\w*)_ASAP7_75t_[A-Z]+$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "assign", "supply0", "supply1",
                "parameter", "localparam", "defparam"}
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\"[^\"]*\"|\S")


class NetlistError(Exception):
    pass


def tokenize(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r"//.*", "", line)
        if line.lstrip().startswith("`"):
            continue
        tokens += [(token, number) for token in TOKEN.findall(line)]
    return tokens


def skip_statement(tokens, index, path):
    while index < len(tokens) and tokens[index][0] != ";":
        index += 1
    if index == len(tokens):
        raise NetlistError(f"{path}: statement without ';' at the end of the file")
    return index + 1


def read_netlist(path, modules):
    tokens = tokenize(path)
    module = None
    index = 0
    while index < len(tokens):
        token, line = tokens[index]
        if token == "module":
            module = tokens[index + 1][0].lstrip("\\")
            if module in modules:
                raise NetlistError(f"{path}:{line}: module {module} is defined twice")
            modules[module] = Counter()
            index = skip_statement(tokens, index, path)
        elif token == "endmodule":
            module = None
            index += 1
        elif module is None:
            raise NetlistError(f"{path}:{line}: '{token}' outside a module")
        elif token in DECLARATIONS:
            index = skip_statement(tokens, index, path)
        elif (index + 2 < len(tokens) and IDENTIFIER.match(token) and IDENTIFIER.match(tokens[index + 1][0])
              and tokens[index + 2][0] == "("):
            modules[module][token.lstrip("\\")] += 1
            index = skip_statement(tokens, index, path)
        else:
            raise NetlistError(f"{path}:{line}: cannot parse the statement at '{token}'")
    if module is not None:
        raise NetlistError(f"{path}: module {module} has no endmodule")


def flavour(cell, macros):
    if PHYSICAL.match(cell) or any(fnmatch.fnmatch(cell, pattern) for pattern in macros):
        return None
    match = CELL.search(cell)
    if match and match.group(1) in FLAVOURS:
        return FLAVOURS[match.group(1)]
    raise NetlistError(f"cell type {cell} is neither an ASAP7 cell, a macro nor a module read here")


def own_cells(name, modules, macros):
    counts = Counter()
    for cell, number in modules[name].items():
        kind = None if cell in modules else flavour(cell, macros)
        if kind:
            counts[kind] += number
    return counts


def all_cells(name, modules, macros):
    counts = own_cells(name, modules, macros)
    for cell, number in modules[name].items():
        if cell in modules:
            for kind, cells in all_cells(cell, modules, macros).items():
                counts[kind] += cells * number
    return counts


def share(counts):
    total = sum(counts.values())
    return total, (100.0 * counts["SLVT"] / total if total else 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=32.0)
    parser.add_argument("--macro", action="append", default=["fakeram*", "fakeregfile*"])
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlists:
            read_netlist(path, modules)

        own = {name: own_cells(name, modules, arguments.macro) for name in modules}
        instances = Counter()
        for name in modules:
            for cell, number in modules[name].items():
                if cell in modules:
                    instances[cell] += number
        roots = [name for name in modules if name not in instances]
        design = Counter()
        for root in roots:
            instances[root] = 1
            design += all_cells(root, modules, arguments.macro)
    except (NetlistError, OSError) as error:
        print(f"SLVT FAIL: {error}")
        return 1

    print(f"{'level':<16}{'instances':>10}{'cells':>10}{'SLVT':>9}{'LVT':>9}{'RVT':>9}{'SLVT %':>9}")
    for name in modules:
        total, percent = share(own[name])
        counts = own[name]
        print(f"{name:<16}{instances[name]:>10}{total:>10}{counts['SLVT']:>9}{counts['LVT']:>9}{counts['RVT']:>9}"
              f"{percent:>9.1f}")
    total, percent = share(design)
    print(f"{'design':<16}{'':>10}{total:>10}{design['SLVT']:>9}{design['LVT']:>9}{design['RVT']:>9}{percent:>9.1f}")

    if total == 0:
        print("SLVT FAIL: the netlists hold no standard cell")
        return 1
    verdict = "PASS" if percent <= arguments.limit else "FAIL"
    print(f"SLVT {verdict}: {percent:.1f}% of {total} cells in {' '.join(roots)} (limit {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
