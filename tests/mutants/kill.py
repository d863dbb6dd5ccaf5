"""A listed mutant against its unit testbench: kill.py LIST NAME FOLDER

Copies the RTL, the testbenches, the tests and the model into FOLDER, applies the mutant's edits there as
mutate.py does, and runs the mutant's unit command ("unit" in the list) in the copy, with its build folder
inside FOLDER. The mutant is killed when the command fails and its output holds a line that the list's "killed_by" pattern
matches, the bench's own report of the difference. A command that passes on the mutant, one whose output has
no such line (a build that fails), or a mutant without both fields fails this script.
"""
import json
import os
import re
import shutil
import subprocess
import sys

COPIED = ("rtl", "tb", "tests", "model", "design.json")


def main():
    listing, name, folder = sys.argv[1:4]
    mutant = json.load(open(listing))[name]
    if "unit" not in mutant or "killed_by" not in mutant:
        sys.exit(f"mutant {name} names no unit command and no line that shows it killed")
    folder = os.path.abspath(folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for item in COPIED:
        if os.path.isdir(item):
            shutil.copytree(item, os.path.join(folder, item))
        else:
            shutil.copy(item, folder)
    path = os.path.join(folder, mutant["file"])
    lines = open(path).read().split("\n")
    for edit in mutant["edits"]:
        text = lines[edit["line"] - 1]
        if text.count(edit["from"]) != 1:
            sys.exit(f"{mutant['file']}:{edit['line']}: '{edit['from']}' not found once in: {text.strip()}")
        lines[edit["line"] - 1] = text.replace(edit["from"], edit["to"])
    open(path, "w").write("\n".join(lines))

    env = dict(os.environ, BUILD=os.path.join(folder, "build"))
    with open(os.path.join(folder, "unit.log"), "w") as log:
        result = subprocess.run(mutant["unit"], shell=True, cwd=folder, env=env, stdout=log, stderr=subprocess.STDOUT)
    text = open(os.path.join(folder, "unit.log")).read()
    if result.returncode == 0:
        sys.exit(f"MUTANT {name} LIVES: '{mutant['unit']}' passed on it ({folder}/unit.log)")
    if not re.search(mutant["killed_by"], text, re.M):
        sys.exit(f"MUTANT {name} NOT JUDGED: '{mutant['unit']}' printed no '{mutant['killed_by']}' "
                 f"({folder}/unit.log)")
    print(f"MUTANT {name} KILLED: '{mutant['unit']}' failed on it with exit {result.returncode}")


if __name__ == "__main__":
    main()
