# ============================================================================
# make_mutants.py: mutated RTL copies from a list of exact edits
# ============================================================================

# Usage: make_mutants.py MUTANT_FILE BUILD_DIR
#
# Writes BUILD_DIR/NAME/ with the design.json files for every mutant and its
# differs.json, and prints one line per mutant: its name and its change. Exit
# code 2 means an edit did not apply exactly once, or a file is missing.

import json
import os
import sys
import tomllib

PROJECT_ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


def cannot_run(message):
    print(f"cannot run: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) != 3:
        cannot_run("usage: make_mutants.py MUTANT_FILE BUILD_DIR")
    mutant_file, build = sys.argv[1:]

    try:
        with open(mutant_file, "rb") as stream:
            mutants = tomllib.load(stream)["mutant"]
        with open(os.path.join(PROJECT_ROOT, "design.json")) as stream:
            files = json.load(stream)["files"]
    except (OSError, ValueError, KeyError) as error:
        cannot_run(f"{error}")

    names = set()
    for mutant in mutants:
        for key in ("name", "change", "file", "find", "replace"):
            if not isinstance(mutant.get(key), str) or not mutant[key]:
                cannot_run(f"{mutant_file}: a mutant has no {key}")
        name = mutant["name"]
        if name in names or not name.replace("_", "").isalnum():
            cannot_run(f"{mutant_file}: mutant name '{name}' is repeated or not a plain identifier")
        names.add(name)
        if mutant["file"] not in files:
            cannot_run(f"{name}: {mutant['file']} is not a design.json file")

        # Copy and edit
        for path in files:
            source = os.path.join(PROJECT_ROOT, path)
            target = os.path.join(build, name, path)
            try:
                with open(source) as stream:
                    text = stream.read()
            except OSError as error:
                cannot_run(f"{error}")
            if path == mutant["file"]:
                found = text.count(mutant["find"])
                if found != 1:
                    cannot_run(f"{name}: the edit matches {found} times in {path}, not once")
                text = text.replace(mutant["find"], mutant["replace"])
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target, "w") as stream:
                stream.write(text)

        # Registers that may differ, for the miter
        differs = mutant.get("differs", [])
        for entry in differs:
            if not isinstance(entry.get("register"), str) or not isinstance(entry.get("while"), (dict, list)):
                cannot_run(f"{name}: every differs entry needs a register and a while table")
        with open(os.path.join(build, name, "differs.json"), "w") as stream:
            json.dump(differs, stream, indent=1)

        print(f"{name} {mutant['change']}")


if __name__ == "__main__":
    main()
