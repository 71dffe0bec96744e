#!/usr/bin/env python3
import re
import sys
import tomllib
from pathlib import Path

SUFFIX = "_mutant"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutate.py MUTANT.toml OUTPUT_DIR")
    mutant = tomllib.loads(Path(sys.argv[1]).read_text())
    output = Path(sys.argv[2])

    # COPY
    sources = sorted(Path("rtl").glob("*.sv")) + [Path(mutant["scope"])]
    texts = {str(path): path.read_text() for path in sources}

    # MUTATION
    # Each edit must match its file exactly once, so that a change of the RTL stops the proof
    # instead of mutating something else.
    for edit in mutant["edit"]:
        text = texts.get(edit["file"])
        if text is None:
            sys.exit(f"mutate.py: {edit['file']} is not among the copied sources")
        count = text.count(edit["old"])
        if count != 1:
            sys.exit(f"mutate.py: the edit of {edit['file']} matches {count} times, not once")
        texts[edit["file"]] = text.replace(edit["old"], edit["new"])

    # RENAMING
    # The original and the copy are elaborated together, so every module and package of the
    # copy gets the suffix. Kit cells and macros are not declared here and stay shared.
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.MULTILINE))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    output.mkdir(parents=True, exist_ok=True)
    for old in output.glob("*.sv"):
        old.unlink()
    for name, text in texts.items():
        renamed = pattern.sub(lambda match: match.group(1) + SUFFIX, text)
        (output / Path(name).name).write_text(renamed)
    print(f"mutate.py: {mutant['change']}")
    print(f"mutate.py: {len(mutant['edit'])} edit(s) applied, {len(names)} names renamed in {output}")


if __name__ == "__main__":
    main()
