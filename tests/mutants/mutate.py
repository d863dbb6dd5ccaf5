#!/usr/bin/env python3
"""Scratch copy of a module with one listed mutant applied, and its sources: mutate.py LIST NAME FOLDER"""
import json
import os
import sys


def main():
    listing, name, folder = sys.argv[1:4]
    mutant = json.load(open(listing))[name]
    lines = open(mutant["file"]).read().split("\n")

    # Each edit must match exactly once on its line, so a moved or changed line stops the run
    for edit in mutant["edits"]:
        text = lines[edit["line"] - 1]
        if text.count(edit["from"]) != 1:
            sys.exit(f"{mutant['file']}:{edit['line']}: '{edit['from']}' not found once in: {text.strip()}")
        lines[edit["line"] - 1] = text.replace(edit["from"], edit["to"])

    os.makedirs(folder, exist_ok=True)
    mutated = os.path.join(os.path.abspath(folder), os.path.basename(mutant["file"]))
    open(mutated, "w").write("\n".join(lines))

    # Source lists of the original and the mutated module, the top and the registers left unpaired
    sources = mutant.get("sources", []) + [mutant["file"]]
    with open(os.path.join(folder, "reference.f"), "w") as out:
        out.write("".join(os.path.abspath(source) + "\n" for source in sources))
    with open(os.path.join(folder, "mutated.f"), "w") as out:
        out.write("".join(os.path.abspath(source) + "\n" for source in sources[:-1]) + mutated + "\n")
    with open(os.path.join(folder, "top"), "w") as out:
        out.write(mutant["module"] + "\n")
    with open(os.path.join(folder, "clock"), "w") as out:
        out.write(mutant.get("clock", "clk") + "\n")
    with open(os.path.join(folder, "reset"), "w") as out:
        out.write(mutant.get("reset", "rst_n") + "\n")
    with open(os.path.join(folder, "unpaired"), "w") as out:
        out.write("".join(register + "\n" for register in mutant.get("unpaired", [])))
    print(f"mutant {name} of {mutant['module']}: {mutant['change']}")


if __name__ == "__main__":
    main()
