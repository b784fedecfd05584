#!/usr/bin/env python3
"""Count the standard cells of a structural netlist by module and threshold voltage."""
import argparse
import collections
import re
import sys

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam"}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>[()\[\]{}.,;:#=+\-~&|^!?])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            yield value[1:] if kind == "escaped" else value, line
        line += value.count("\n")
        position = match.end()


def read_modules(text):
    """{module: [(cell type, instance name, line)]}"""
    modules = {}
    stream = list(tokens(text))
    index = 0
    current = None
    while index < len(stream):
        word, line = stream[index]
        if current is None:
            if word != "module":
                raise NetlistError(f"line {line}: '{word}' outside a module")
            current = stream[index + 1][0]
            modules[current] = []
            index = skip_statement(stream, index)
        elif word == "endmodule":
            current = None
            index += 1
        elif word in DECLARATIONS:
            index = skip_statement(stream, index)
        else:
            index = read_instance(stream, index, modules[current])
    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    return modules


def skip_statement(stream, index):
    while index < len(stream) and stream[index][0] != ";":
        if stream[index][0] == "endmodule":
            raise NetlistError(f"line {stream[index][1]}: statement without ';'")
        index += 1
    if index == len(stream):
        raise NetlistError("the netlist ends inside a statement")
    return index + 1


def read_instance(stream, index, instances):
    cell, line = stream[index]
    index += 1
    if stream[index][0] == "#":
        index = skip_parentheses(stream, index + 1)
    name = stream[index][0]
    if not re.match(r"^[^()\[\]{};,.]", name) or stream[index + 1][0] != "(":
        raise NetlistError(f"line {line}: not an instance: {cell} {name}")
    index = skip_parentheses(stream, index + 1)
    if stream[index][0] != ";":
        raise NetlistError(f"line {line}: instance {name} does not end with ';'")
    instances.append((cell, name, line))
    return index + 1


def skip_parentheses(stream, index):
    if stream[index][0] != "(":
        raise NetlistError(f"line {stream[index][1]}: '(' expected")
    depth = 0
    while index < len(stream):
        if stream[index][0] == "(":
            depth += 1
        elif stream[index][0] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NetlistError("unbalanced parentheses")


def leaf_kind(cell):
    """('cell', vt, is_register, is_clock_gate), ('physical', ..) or ('macro', ..)"""
    match = KIT_CELL.match(cell)
    if not match:
        return ("macro", None, False, False)
    base, suffix = match.groups()
    if base.startswith(PHYSICAL_ONLY):
        return ("physical", None, False, False)
    register = base.startswith(("DFF", "SDF", "DHL", "DLL"))
    return ("cell", VT_SUFFIX[suffix], register, base.startswith("ICG"))


def count(module, modules, memo):
    if module in memo:
        return memo[module]
    total = collections.Counter()
    for cell, _, _ in modules[module]:
        total += count(cell, modules, memo) if cell in modules else leaf_counter(cell)
    memo[module] = total
    return total


def leaf_counter(cell):
    kind, vt, register, clock_gate = leaf_kind(cell)
    counter = collections.Counter({kind: 1})
    if kind == "cell":
        counter[vt] += 1
        counter["registers"] += register
        counter["clock gates"] += clock_gate
    elif kind == "macro":
        counter["macro " + cell] += 1
    return counter


def walk(module, modules, instances):
    instances[module] += 1
    for cell, _, _ in modules[module]:
        if cell in modules:
            walk(cell, modules, instances)


def group_of(name):
    """first level of a flattened name (u_queue0/_12_ or u_queue0.u_payload1.u_macro)"""
    parts = re.split(r"[/.]", name, maxsplit=1)
    return parts[0] if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-slvt-percent", type=float)
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        modules = read_modules(open(args.netlist).read())
    except (OSError, NetlistError) as error:
        sys.exit(f"cell_count.py: {args.netlist}: {error}")
    if args.top not in modules:
        sys.exit(f"cell_count.py: {args.netlist}: no module {args.top}")

    # first-level instances of the top; loose cells of a flat netlist go by the start of their names
    memo = {}
    groups = collections.OrderedDict()
    for cell, name, _ in modules[args.top]:
        if cell in modules:
            key = (name, cell)
            counter = count(cell, modules, memo)
        else:
            key = (group_of(name), "-")
            counter = leaf_counter(cell)
        groups.setdefault(key, collections.Counter())
        groups[key] += counter

    columns = ["cell", "registers", "clock gates", "LVT", "RVT", "SLVT"]
    headings = ["cells", "registers", "clock gates", "LVT", "RVT", "SLVT", "macros"]
    print(f"{'instance':<24} {'module':<22} " + " ".join(f"{heading:>11}" for heading in headings))
    total = collections.Counter()
    for (name, module), counter in sorted(groups.items()):
        macros = sum(value for key, value in counter.items() if key.startswith("macro "))
        print(f"{name:<24} {module:<22} " + " ".join(f"{counter[column]:>11}" for column in columns) + f" {macros:>11}")
        total += counter

    # every module of the hierarchy, with its own cells and with those of its submodules
    instances = collections.Counter()
    walk(args.top, modules, instances)
    print()
    # variants that synthesis made of one module (isq_clock_gate$3) are added to it
    summary = collections.OrderedDict()
    for module, number in instances.items():
        own = collections.Counter()
        for cell, _, _ in modules[module]:
            if cell not in modules:
                own += leaf_counter(cell)
        inclusive = count(module, modules, memo)
        row = summary.setdefault(re.sub(r"(\$\d+|__[0-9a-f]+)$", "", module), collections.Counter())
        row["instances"] += number
        row["own"] += number * own["cell"]
        row["inclusive"] += number * inclusive["cell"]
        row["registers"] += number * own["registers"]
        row["clock gates"] += number * own["clock gates"]
    print(f"{'module':<24} {'instances':>9} {'own cells':>11} {'with submodules':>15} {'registers':>11} {'clock gates':>11}")
    widths = {"instances": 9, "own": 11, "inclusive": 15, "registers": 11, "clock gates": 11}
    for module, row in summary.items():
        print(f"{module:<24} " + " ".join(f"{row[key]:>{width}}" for key, width in widths.items()))

    cells = total["cell"]
    print()
    print(f"standard cells {cells}, of which registers {total['registers']}, clock gates {total['clock gates']}")
    for vt in ("LVT", "RVT", "SLVT", "SRAM"):
        share = 100.0 * total[vt] / cells if cells else 0.0
        print(f"{vt} {total[vt]} ({share:.1f}%)")
    for key in sorted(key for key in total if key.startswith("macro ")):
        print(f"{key} {total[key]}")
    print(f"physical-only cells (taps, fill, decap) {total['physical']}, not counted above")

    if cells == 0:
        sys.exit("cell_count.py: no standard cell found")
    slvt_percent = 100.0 * total["SLVT"] / cells
    if args.max_slvt_percent is not None and slvt_percent > args.max_slvt_percent:
        sys.exit(f"cell_count.py: SLVT is {slvt_percent:.1f}% of the standard cells, over {args.max_slvt_percent:g}%")


if __name__ == "__main__":
    main()
