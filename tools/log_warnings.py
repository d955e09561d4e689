#!/usr/bin/env python3
# Warnings of the synthesis and layout logs

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Message forms of the tools
# laypnr prints "[WARNING GRT-0001] text", gatesyn "Warning: [SV-265] text"
# and KLayout "Warning: text" with no ID. Their informational lines are
# passed by.
TAGGED = re.compile(r"^\s*\[(WARNING|ERROR|CRITICAL) ([A-Z0-9]+-\d+)\]\s*(.*)$")
PREFIXED = re.compile(r"^\s*(Warning|Error|WARNING|ERROR): \[([A-Z0-9]+-\d+)\]\s*(.*)$")
PLAIN = re.compile(r"^\s*(Warning|Error|WARNING|ERROR):\s+(.*)$")
INFORMATION = re.compile(r"^\s*(\[INFO [A-Z0-9]+-\d+\]|Note: \[[A-Z0-9]+-\d+\])")
WARNING_WORD = re.compile(r"\bwarn(ing|ings|s)?\b", re.IGNORECASE)
MESSAGE_ID = re.compile(r"^[A-Z0-9]+-\d+$")
TABLE_HEADER = "Message"

parser = argparse.ArgumentParser(description="Hold the warnings of the flow's logs to the list of the document")
parser.add_argument("--document", required=True, help="document whose table lists every accepted warning by log")
parser.add_argument("logs", nargs="*", metavar="[NAME=]LOG", help="log to read, judged as NAME where given")
args = parser.parse_args()

findings = []


def fail(text):
    print(f"  FAIL {text}")
    findings.append(text)


def verdict(text):
    if findings:
        print(f"FAIL  log warnings: {len(findings)} finding{'' if len(findings) == 1 else 's'}, first: {findings[0]}")
        sys.exit(1)
    print(f"PASS  log warnings: {text}")
    sys.exit(0)


# Read the list-tables of the document
def list_tables(lines):
    tables = []
    index = 0
    while index < len(lines):
        directive = re.match(r"^(\s*)\.\. list-table::", lines[index])
        index += 1
        if not directive:
            continue
        indent = len(directive.group(1))
        rows = []
        cell = None
        while index < len(lines):
            line = lines[index]
            if line.strip() and len(line) - len(line.lstrip()) <= indent:
                break
            row_start = re.match(r"^\s*\* - ?(.*)$", line)
            cell_start = re.match(r"^\s*- ?(.*)$", line)
            if row_start:
                rows.append([row_start.group(1).strip()])
                cell = rows[-1]
            elif cell_start and cell is not None:
                cell.append(cell_start.group(1).strip())
            elif line.strip() and cell is not None and not line.strip().startswith(":"):
                cell[-1] = f"{cell[-1]} {line.strip()}".strip()
            index += 1
        tables.append(rows)
    return tables


document = Path(args.document)
if not document.is_file():
    fail(f"missing document {document}")
    verdict("")
print(f"log warnings: reading the list in {document}")
tables = [rows for rows in list_tables(document.read_text().splitlines()) if rows and rows[0][0] == TABLE_HEADER]
if len(tables) != 1:
    fail(f"{document} holds {len(tables)} tables headed {TABLE_HEADER}, and exactly one is read")
    verdict("")

# Take each row's message and its count by log
listed = {}
for row in tables[0][1:]:
    if len(row) < 2:
        fail(f"{document}: row {row} has no count by log")
        continue
    literal = re.fullmatch(r"``(.+)``", row[0])
    if not literal:
        fail(f"{document}: the message {row[0]} is not a literal")
        continue
    key = literal.group(1)
    counts = dict((name, int(count)) for name, count in re.findall(r"``([\w.-]+\.log)``\s+(\d+)", row[1]))
    rest = re.sub(r"``[\w.-]+\.log``\s+\d+", "", row[1]).replace(",", "").strip()
    if not counts or rest:
        fail(f"{document}: cannot read the count by log of {key}: {row[1]}")
        continue
    listed[key] = counts
print(f"log warnings: {len(listed)} kinds of warning listed")
if not listed:
    fail(f"{document} lists no warnings")
    verdict("")


# Return the listed key of a warning, or None
def listed_key(message_id, text):
    if message_id:
        return message_id if message_id in listed else None
    for key in listed:
        if not MESSAGE_ID.match(key) and text.startswith(key):
            return key
    return None


# Read each log
if not args.logs:
    fail("no logs given")
total = 0
logs_read = 0
seen_by_log = {}
for argument in args.logs:
    name, path = argument.split("=", 1) if "=" in argument else (Path(argument).name, argument)
    path = Path(path)
    if not path.is_file():
        fail(f"missing log {path}")
        continue
    counts = Counter()
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        place = f"{path}:{number}"
        match = TAGGED.match(line) or PREFIXED.match(line)
        if match:
            severity, message_id, text = match.groups()
        elif INFORMATION.match(line):
            continue
        else:
            plain = PLAIN.match(line)
            if plain:
                severity, message_id, text = plain.group(1), None, plain.group(2)
            elif WARNING_WORD.search(line):
                fail(f"{place}: a warning of no known form: {line.strip()}")
                continue
            else:
                continue
        if severity.upper() != "WARNING":
            fail(f"{place}: {severity.upper()} line in {name}: {line.strip()}")
            continue
        key = listed_key(message_id, text)
        if key is None or name not in listed[key]:
            label = message_id or text
            fail(f"{place}: {label} is not listed for {name}: {line.strip()}")
            continue
        counts[key] += 1
    logs_read += 1
    seen_by_log[name] = counts
    total += sum(counts.values())

    # Report the counts beside the documented ones
    parts = []
    for key, count in sorted(counts.items()):
        documented = listed[key][name]
        parts.append(f"{key} {count}" if count == documented else f"{key} {count} (listed {documented})")
    count = sum(counts.values())
    print(f"log warnings: {name}: {count} warning{'' if count == 1 else 's'}{': ' if parts else ''}{', '.join(parts)}")
    for key, documented_counts in sorted(listed.items()):
        if name in documented_counts and key not in counts:
            print(f"log warnings: {name}: {key} is listed ({documented_counts[name]}) and was not seen")

verdict(f"{total} warnings in {logs_read} logs, each listed for its log in {document}")
