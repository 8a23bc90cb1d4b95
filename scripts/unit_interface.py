#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

IDENTIFIER = r"[A-Za-z_][A-Za-z0-9_$]*"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def modules(files):
    found = {}
    for path in files:
        code = strip_comments(pathlib.Path(path).read_text())
        for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", code, flags=re.S):
            found[match.group(1)] = match.group(2)
    return found


def header(body):
    # the parameter list, if any, and the port list up to the first ");"
    match = re.match(r"\s*(#\s*\((?P<params>.*?)\))?\s*\((?P<ports>.*?)\)\s*;", body, flags=re.S)
    if not match:
        raise SystemExit("unit_interface: a module header that is not ANSI")
    return match.group("params") or "", match.group("ports"), body[match.end():]


def python_form(expression):
    expression = re.sub(r"\$clog2\s*\(", "clog2(", expression.strip())
    expression = re.sub(r"\d*'[sS]?[hH]([0-9a-fA-F_]+)", lambda match: str(int(match.group(1).replace("_", ""), 16)), expression)
    expression = re.sub(r"\d*'[sS]?[dD]([0-9_]+)", lambda match: match.group(1).replace("_", ""), expression)
    expression = expression.replace("/", "//").replace("&&", " and ").replace("||", " or ")
    ternary = re.fullmatch(r"(.+?)\?(.+):(.+)", expression)
    if ternary:
        expression = f"({ternary.group(2)}) if ({ternary.group(1)}) else ({ternary.group(3)})"
    return expression


def evaluate(expression, values):
    # Names are resolved on demand, so that only what an override needs is read.
    names = {}
    for name in set(re.findall(IDENTIFIER, expression)) - {"clog2"}:
        if name in values:
            value = values[name]
            names[name] = value if isinstance(value, int) else evaluate(value, values)
    try:
        return int(eval(python_form(expression),
                        {"__builtins__": {}, "clog2": lambda n: math.ceil(math.log2(n)) if n > 1 else 0}, names))
    except Exception as error:
        raise SystemExit(f"unit_interface: cannot evaluate {expression!r}: {error}")


def parameters(params_text, body, overrides):
    values = {}
    for match in re.finditer(rf"\bparameter\s+(?:int\s+|integer\s+)?({IDENTIFIER})\s*=\s*([^,;)]+)", params_text):
        values[match.group(1)] = overrides.get(match.group(1), match.group(2))
    for match in re.finditer(rf"\blocalparam\s+(?:int\s+|integer\s+|logic\s*(?:\[[^\]]*\])?\s*)?({IDENTIFIER})\s*=\s*([^;]+);", body):
        values.setdefault(match.group(1), match.group(2))
    return values


def instances(body, known):
    pattern = "|".join(map(re.escape, known))
    for match in re.finditer(rf"\b({pattern})\s*(#\s*\((?P<params>(?:[^()]|\([^()]*\))*)\))?\s*({IDENTIFIER})\s*\(", body):
        overrides = {}
        for item in re.finditer(rf"\.({IDENTIFIER})\s*\(((?:[^()]|\([^()]*\))*)\)", match.group("params") or ""):
            overrides[item.group(1)] = item.group(2)
        yield match.group(1), overrides


def walk(found, name, overrides, sets, top):
    params_text, _, body = header(found[name])
    values = parameters(params_text, body, overrides)
    if name != top:
        given = {key: evaluate(str(values[key]), values)
                 for key in re.findall(rf"\bparameter\s+(?:int\s+|integer\s+)?({IDENTIFIER})", params_text)}
        sets.setdefault(name, set()).add(tuple(sorted(given.items())))
    for child, child_overrides in instances(body, found):
        walk(found, child, {key: evaluate(text, values) for key, text in child_overrides.items()}, sets, top)


def ports(found, name):
    _, ports_text, _ = header(found[name])
    result = []
    for match in re.finditer(rf"\b(input|output|inout)\b[^,]*?({IDENTIFIER})\s*(?=,|$)", ports_text.strip() + "\n",
                             flags=re.M):
        width = re.search(r"\[([^\]:]+):([^\]]+)\]", match.group(0))
        result.append((match.group(1), match.group(2), width is None))
    return result


def main():
    parser = argparse.ArgumentParser(
        description="Parameters and port roles of one unit of a design, as the top instantiates it.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--unit", help="a module below the top; without it the units under the top are listed")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    found = modules(args.files)
    if args.top not in found:
        raise SystemExit(f"unit_interface: no module {args.top}")
    if not args.unit:
        _, _, body = header(found[args.top])
        print(" ".join(dict.fromkeys(name for name, _ in instances(body, found))))
        return

    sets = {}
    walk(found, args.top, {}, sets, args.top)
    if args.unit not in sets:
        raise SystemExit(f"unit_interface: {args.unit} is not instantiated under {args.top}")
    if len(sets[args.unit]) != 1:
        raise SystemExit(f"unit_interface: {args.unit} has {len(sets[args.unit])} sets of parameters under {args.top}")

    clocks, resets, held = [], [], []
    for direction, name, single in ports(found, args.unit):
        if direction != "input" or not single:
            continue
        if re.fullmatch(r"clk|clk_\w+|\w+_clk", name):
            clocks.append(name)
        elif re.fullmatch(r"\w*rst_n", name):
            resets.append(name)
        elif name in ("scan_en", "test_mode"):
            held.append(name)
    if not clocks:
        raise SystemExit(f"unit_interface: {args.unit} has no clock input")
    print("params:", " ".join(f"{key}={value}" for key, value in next(iter(sets[args.unit]))))
    print("clocks:", " ".join(clocks))
    print("resets:", " ".join(resets))
    print("held:", " ".join(held))


if __name__ == "__main__":
    sys.exit(main())
