#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)", re.M)
VARIABLE = re.compile(r"\$(?:::)?env\((\w+)\)")


# a file stands for its content, and a Tcl file for the files that it sources too
def file_digest(path, settings, seen):
    digest = hashlib.md5()
    with open(path, "rb") as content:
        for block in iter(lambda: content.read(1 << 20), b""):
            digest.update(block)
    if path.endswith((".tcl", ".sdc")):
        text = open(path, errors="replace").read()
        for name in SOURCE.findall(text):
            name = VARIABLE.sub(lambda match: settings.get(match.group(1), os.environ.get(match.group(1), "")), name)
            if os.path.isfile(name) and name not in seen:
                seen.add(name)
                digest.update(file_digest(name, settings, seen).encode())
    return digest.hexdigest()


def value_digest(value, settings):
    words = []
    for word in value.split():
        if os.path.isfile(word):
            words.append("file " + file_digest(word, settings, {word}))
        else:
            words.append(word)
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("stages", nargs="+", help="STAGE=NAME,NAME")
    args = parser.parse_args()

    settings = {}
    for line in sys.stdin:
        match = re.fullmatch(r"(\w+): ?(.*)", line.rstrip("\n"))
        if match:
            settings[match.group(1)] = match.group(2).strip()

    os.makedirs(args.folder, exist_ok=True)
    for stage in args.stages:
        name, _, names = stage.partition("=")
        lines = []
        for setting in names.split(","):
            if setting not in settings:
                sys.exit(f"stage_stamp: no value for {setting} of stage {name}")
            lines.append(f"{setting}: {value_digest(settings[setting], settings)}\n")
        stamp = "".join(lines)
        path = os.path.join(args.folder, name + ".stamp")
        old = open(path).read() if os.path.isfile(path) else None
        if stamp != old:
            with open(path, "w") as out:
                out.write(stamp)
            print(f"stage {name} changed" if old is not None else f"stage {name} stamped")


if __name__ == "__main__":
    main()
