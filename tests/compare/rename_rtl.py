#!/usr/bin/env python3
"""Copy of an RTL tree with a prefix on every module and package name, and with its conditional directives
resolved by the design's defines, for side-by-side simulation."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

KEYWORDS = set("""
    always always_comb always_ff always_latch and assert assign assume automatic begin bind break case casex casez
    cover default defparam disable do else end endcase endfunction endgenerate endmodule endpackage endtask
    final for force foreach forever fork function generate genvar if iff import initial inout input int integer
    join join_any join_none localparam logic module negedge not or output package parameter posedge priority
    property release repeat return signed static struct task typedef union unique unique0 unsigned void wait while
    wire xor
""".split())

DECLARATION = re.compile(r"\b(module|macromodule|package|interface|program)\s+(?:(?:automatic|static)\s+)?([A-Za-z_]\w*)")
INSTANCE = re.compile(r"(?:^|[;\n])[ \t]*([A-Za-z_]\w*)\b\s*(?:#\s*\(|([A-Za-z_]\w*)\b\s*(?:\[[^\]]*\]\s*)*\()")
SCOPE = re.compile(r"(?<![\w$])([A-Za-z_]\w*)\s*::")
LEXEME = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"', re.S)
CONDITIONAL = re.compile(r"`(ifdef|ifndef|elsif|else|endif)\b")
CONDITIONAL_LINE = re.compile(r"\s*`(?:(ifdef|ifndef|elsif)\s+([A-Za-z_]\w*)|(else|endif))\s*$")


class RenameError(Exception):
    pass


def split_code(text):
    """Pieces of the text, each marked as code or as a comment or string literal."""
    pieces = []
    position = 0
    for match in LEXEME.finditer(text):
        pieces.append((True, text[position:match.start()]))
        pieces.append((False, match.group(0)))
        position = match.end()
    pieces.append((True, text[position:]))
    return pieces


def code_only(text):
    return "".join(piece if is_code else re.sub(r"[^\n]", " ", piece) for is_code, piece in split_code(text))


def declared_modules(path):
    if not path.is_file():
        raise RenameError(f"model file {path} not found")
    code = code_only(path.read_text(errors="replace"))
    names = {name for kind, name in DECLARATION.findall(code) if kind != "package"}
    names |= set(re.findall(r"\bprimitive\s+([A-Za-z_]\w*)", code))
    return names


def read_tree(source, description):
    if not description.is_file():
        raise RenameError(f"{description} not found")
    try:
        design = json.loads(description.read_text())
    except json.JSONDecodeError as error:
        raise RenameError(f"{description} is not valid JSON: {error}")
    files = design.get("files")
    if not files:
        raise RenameError(f"{description} lists no files")
    if design.get("inc"):
        raise RenameError(f"{description} names include folders, which this script does not rename")
    for name in design.get("defines", []):
        if not isinstance(name, str) or not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise RenameError(f"{description} defines {name!r}, where only bare macro names are taken")
    texts = {}
    for name in files:
        path = source / name
        if not path.is_file():
            raise RenameError(f"{path}, listed in {description}, not found")
        texts[name] = path.read_text()
    return design, texts


def resolve_conditionals(name, text, code, defines):
    """The text as the design's defines select it. The directives and the branches left out become empty
    lines, so that the simulators' line numbers still point into the source file."""
    kept_lines = []
    branches = []
    active = True
    for number, (line, code_line) in enumerate(zip(text.split("\n"), code.split("\n")), 1):
        if not CONDITIONAL.search(code_line):
            kept_lines.append(line if active else "")
            continue
        directive = CONDITIONAL_LINE.fullmatch(code_line)
        if not directive:
            raise RenameError(f"{name}:{number}: a conditional directive must stand on a line of its own")
        kind = directive.group(1) or directive.group(3)
        if kind in ("ifdef", "ifndef"):
            taken = (directive.group(2) in defines) == (kind == "ifdef")
            branches.append([active, taken])
            active = active and taken
        elif not branches:
            raise RenameError(f"{name}:{number}: `{kind} without `ifdef")
        elif kind == "elsif":
            enclosing, done = branches[-1]
            taken = not done and directive.group(2) in defines
            branches[-1][1] = done or taken
            active = enclosing and taken
        elif kind == "else":
            enclosing, done = branches[-1]
            branches[-1][1] = True
            active = enclosing and not done
        else:
            active = branches.pop()[0]
        kept_lines.append("")
    if branches:
        raise RenameError(f"{name}: `ifdef without `endif")
    return "\n".join(kept_lines)


def tested_macros(code):
    directives = (CONDITIONAL_LINE.fullmatch(line) for line in code.split("\n"))
    return {directive.group(2) for directive in directives if directive and directive.group(2)}


def check_tree(design, codes, kept):
    modules = {}
    packages = {}
    for name, code in codes.items():
        for directive in ("include", "define", "undef"):
            if re.search(rf"`{directive}\b", code):
                raise RenameError(f"{name} uses `{directive}, which both trees would share in one compilation")
        for kind, declared in DECLARATION.findall(code):
            owner = {**modules, **packages}
            if declared in owner:
                raise RenameError(f"{declared} is declared twice, in {owner[declared]} and in {name}")
            (packages if kind == "package" else modules)[declared] = name
    for declared in modules:
        if declared in kept:
            raise RenameError(f"module {declared} of the tree has the name of a kit model")
    if design.get("top") not in modules:
        raise RenameError(f"top module {design.get('top')} not found in the tree")
    for name, code in codes.items():
        for first, second in INSTANCE.findall(code):
            if first in KEYWORDS or second in KEYWORDS:
                continue
            if first not in modules and first not in kept:
                raise RenameError(f"{name} instantiates {first}, which neither the tree nor the kit models declare")
        for scope in SCOPE.findall(code):
            if scope not in packages and scope != "std":
                raise RenameError(f"{name} refers to package {scope}, which the tree does not declare")
    return set(modules) | set(packages)


def rename(text, names, prefix):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return "".join(pattern.sub(lambda match: prefix + match.group(1), piece) if is_code else piece
                   for is_code, piece in split_code(text))


def write_if_changed(path, text):
    """Leaves a file with the same content untouched, so that make rebuilds only after a change."""
    path.parent.mkdir(parents=True, exist_ok=True)
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, type=Path, help="folder that holds the RTL")
    parser.add_argument("--design", type=Path,
                        help="design description, with the RTL's files relative to --source (default: design.json "
                             "in --source)")
    parser.add_argument("--prefix", required=True, help="prefix of every module and package name")
    parser.add_argument("--out", required=True, type=Path,
                        help="folder for the renamed files, their list files.f and its digest tree.sha256")
    parser.add_argument("--keep", nargs="*", default=[], type=Path,
                        help="model files whose modules (the SRAM macro, the standard cells) keep their names")
    args = parser.parse_args()

    try:
        kept = set()
        for model in args.keep:
            kept |= declared_modules(model)
        design, texts = read_tree(args.source, args.design or args.source / "design.json")
        defines = set(design.get("defines", []))
        tested = set()
        for name, text in texts.items():
            code = code_only(text)
            tested |= tested_macros(code)
            texts[name] = resolve_conditionals(name, text, code, defines)
        untested = sorted(defines - tested)
        if untested:
            raise RenameError(f"the design defines {' '.join(untested)}, which no file of the tree tests")
        codes = {name: code_only(text) for name, text in texts.items()}
        names = check_tree(design, codes, kept)

        digest = hashlib.sha256()
        listed = []
        for name, text in texts.items():
            target = args.out / name
            renamed = rename(text, names, args.prefix)
            write_if_changed(target, renamed)
            listed.append(str(target))
            digest.update(f"{target}\n{renamed}".encode())
        write_if_changed(args.out / "files.f", "\n".join(listed) + "\n")
        write_if_changed(args.out / "tree.sha256", digest.hexdigest() + "\n")
    except RenameError as error:
        print(f"rename_rtl: {error}", file=sys.stderr)
        return 1

    print(f"rename_rtl: {len(texts)} files of {args.source} to {args.out}, {len(names)} names with prefix "
          f"{args.prefix}, top {args.prefix}{design['top']}"
          + (f", defines {' '.join(sorted(defines))}" if defines else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
