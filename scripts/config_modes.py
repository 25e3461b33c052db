#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# config_modes.py: modes and constraints files of a sign-off configuration
# ----------------------------------------------------------------------------
import os
import sys
import tomllib


# A configuration without modes of its own takes those of its includes.
def modes_of(path):
    with open(path, "rb") as channel:
        config = tomllib.load(channel)
    if "mode" in config:
        return config["mode"]
    for include in config.get("include", []):
        if os.path.exists(include):
            found = modes_of(include)
            if found:
                return found
    return []


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: config_modes.py CONFIG MODE|--pairs")
    path, wanted = sys.argv[1:]
    try:
        modes = modes_of(path)
    except (OSError, tomllib.TOMLDecodeError):
        return 0
    if wanted == "--pairs":
        # mode:file of each mode, nothing unless every mode names one file
        if all(len(mode.get("sdc", [])) == 1 for mode in modes):
            print(*(f"{mode['name']}:{mode['sdc'][0]}" for mode in modes))
    else:
        print(*[file for mode in modes if mode.get("name") == wanted for file in mode.get("sdc", [])])
    return 0


if __name__ == "__main__":
    sys.exit(main())
