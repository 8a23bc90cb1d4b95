#!/usr/bin/env python3
import argparse
import pathlib
import re

IDENTIFIER = r"[A-Za-z_][A-Za-z0-9_$]*"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)


def defined_modules(texts):
    names = []
    for text in texts:
        names += re.findall(rf"^\s*module\s+({IDENTIFIER})", strip_comments(text), flags=re.M)
    return names


def prefix(text, names, word):
    # Only declarations, end labels and instantiations are renamed. Strings
    # and comments that name a module keep the old name.
    pattern = "|".join(sorted(map(re.escape, names), key=len, reverse=True))
    code = strip_comments(text)
    places = []
    for match in re.finditer(rf"\b(module|endmodule\s*:)\s+({pattern})\b", code):
        places.append(match.start(2))
    for match in re.finditer(rf"(?<![\w$.`])({pattern})\s*(?=#\s*\(|{IDENTIFIER}\s*(\[[^\]]*\]\s*)*\()", code):
        if not re.search(r"\bmodule\s+$", code[:match.start(1)]):
            places.append(match.start(1))
    for start in sorted(set(places), reverse=True):
        text = text[:start] + word + text[start:]
    return text, len(set(places))


def main():
    parser = argparse.ArgumentParser(
        description="Copy RTL files with every module that they define renamed to PREFIX + name.")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    texts = {path: path.read_text() for path in args.files}
    names = defined_modules(texts.values())
    if len(names) != len(set(names)):
        raise SystemExit("prefix_modules: a module is defined twice")
    args.out.mkdir(parents=True, exist_ok=True)
    renamed = 0
    for path, text in texts.items():
        text, count = prefix(text, names, args.prefix)
        renamed += count
        (args.out / path.name).write_text(text)

    # Each module must be declared under the new name, and no instance may
    # still use an old one.
    result = strip_comments("\n".join((args.out / path.name).read_text() for path in args.files))
    for name in names:
        if not re.search(rf"^\s*module\s+{re.escape(args.prefix + name)}\b", result, flags=re.M):
            raise SystemExit(f"prefix_modules: {name} was not renamed")
        if re.search(rf"(?<![\w$.`]){re.escape(name)}\s+(#\s*\(|{IDENTIFIER}\s*\()", result):
            raise SystemExit(f"prefix_modules: an instance of {name} keeps its name")
    print(f"prefix_modules: {len(names)} modules, {renamed} names given the prefix {args.prefix}")


if __name__ == "__main__":
    main()
