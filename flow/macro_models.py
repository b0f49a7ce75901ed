#!/usr/bin/env python3
# Macro models named by a sign-off configuration and its includes
import sys
import tomllib


def models(path, seen):
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = []
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        found += models(include, seen)
    for macro in config.get("macro", []):
        found += macro.get("model", [])
    return found


print(" ".join(models(sys.argv[1], set())))
