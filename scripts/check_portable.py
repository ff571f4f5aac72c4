#!/usr/bin/env python3
"""Fails where a tracked file outside tools/ names a tool or one of its own commands or options."""
import argparse
import os
import re
import subprocess
import sys

def read_names(path):
    tools = []
    words = []
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("#"):
                section = line
                continue
            if section == "# TOOLS":
                tools.append(line)
            else:
                words.append(line)
    if not tools or not words:
        raise ValueError("%s lists no tools or no commands" % path)
    return tools, words


def tracked_files(root):
    output = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True, check=True).stdout
    return [name for name in output.decode().split("\0") if name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--names", default="tools/own_names.txt")
    args = parser.parse_args()

    tools, words = read_names(os.path.join(args.root, args.names))
    tool_pattern = re.compile(r"\b(%s)\b" % "|".join(map(re.escape, tools)), re.I)
    word_pattern = re.compile(r"(?<![\w-])(%s)(?![\w-])" % "|".join(map(re.escape, words)))

    files = [name for name in tracked_files(args.root) if not name.startswith("tools/")]
    findings = []
    for name in files:
        path = os.path.join(args.root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        try:
            with open(path, encoding="utf-8") as handle:
                lines = handle.readlines()
        except UnicodeDecodeError:
            continue
        for number, line in enumerate(lines, 1):
            for match in tool_pattern.finditer(line):
                findings.append("%s:%d: %s" % (name, number, match.group(1)))
            for match in word_pattern.finditer(line):
                findings.append("%s:%d: %s" % (name, number, match.group(1)))

    for finding in findings:
        print("FAIL " + finding)
    print("%d files outside tools/ read, %d names of the tools or their own commands found" % (len(files), len(findings)))
    print("VERDICT " + ("FAIL" if findings else "PASS"))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
