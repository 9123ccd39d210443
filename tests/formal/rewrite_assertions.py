#!/usr/bin/env python3
"""Rewrite assertion forms that the formal front end cannot read"""

import re
import sys

# The design logic is copied unchanged, and only $onehot, $onehot0 and a |-> b
# with no delay are rewritten. Any other temporal operator stops the run, so
# that a proof never silently changes meaning.
UNSUPPORTED = ("|=>", "##", "s_eventually", "until", "throughout", "[*", "[->", "[=")


def matching_parenthesis(text, open_at):
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    sys.exit(f"rewrite: unbalanced parenthesis at offset {open_at}")


def rewrite_onehot(text):
    count = 0
    for name, relation in (("$onehot0", "<="), ("$onehot", "==")):
        while True:
            match = re.search(re.escape(name) + r"\s*\(", text)
            if not match:
                break
            close = matching_parenthesis(text, match.end() - 1)
            argument = text[match.end():close]
            text = text[:match.start()] + f"($countones({argument}) {relation} 1)" + text[close + 1:]
            count += 1
    return text, count


def split_implication(body):
    depth = 0
    for position in range(len(body) - 2):
        character = body[position]
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif depth == 0 and body.startswith("|->", position):
            return body[:position].strip(), body[position + 3:].strip()
    return None


def rewrite_properties(text):
    count = 0
    output = []
    position = 0
    for match in re.finditer(r"\b(assert|assume|cover)\s+property\s*\(", text):
        if match.start() < position:
            continue
        close = matching_parenthesis(text, match.end() - 1)
        inner = text[match.end():close]
        prefix = ""
        clock = re.match(r"\s*@\s*\(", inner)
        if clock:
            clock_close = matching_parenthesis(inner, clock.end() - 1)
            prefix = inner[:clock_close + 1]
            inner = inner[clock_close + 1:]
        disable = re.match(r"\s*disable\s+iff\s*\(", inner)
        if disable:
            disable_close = matching_parenthesis(inner, disable.end() - 1)
            prefix += inner[:disable_close + 1]
            inner = inner[disable_close + 1:]
        for operator in UNSUPPORTED:
            if operator in inner:
                sys.exit(f"rewrite: unsupported operator {operator} in property: {inner.strip()}")
        parts = split_implication(inner)
        if parts:
            inner = f" !({parts[0]}) || ({parts[1]})"
            count += 1
        output.append(text[position:match.end()] + prefix + inner)
        position = close
    output.append(text[position:])
    return "".join(output), count


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rewrite_assertions.py SOURCE TARGET")
    with open(sys.argv[1]) as source:
        text = source.read()
    text, onehot_count = rewrite_onehot(text)
    text, implication_count = rewrite_properties(text)
    with open(sys.argv[2], "w") as target:
        target.write(text)
    print(f"rewrite: {onehot_count} one-hot and {implication_count} implication forms in {sys.argv[1]}")


main()
