"""Reading of the layout settings files, which hold plain Tcl set commands."""

import re
import sys
from pathlib import Path


def value_of(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return text[1:-1].split()
    try:
        return float(text)
    except ValueError:
        return text


def read_settings(path):
    settings = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"settings: {error}")
    pending = ""
    for number, line in enumerate(lines, 1):
        line = re.sub(r";\s*#.*$", "", line).strip()
        if not pending and (not line or line.startswith("#")):
            continue
        pending = f"{pending} {line}".strip()
        if pending.count("{") > pending.count("}"):
            continue
        match = re.match(r"set\s+(\w+)\s+(.+)$", pending)
        if not match:
            sys.exit(f"settings: {path}:{number} is not a plain set command")
        settings[match.group(1)] = value_of(match.group(2))
        pending = ""
    if pending:
        sys.exit(f"settings: {path} ends inside braces")
    return settings


def needed(settings, name, path="settings"):
    if name not in settings:
        sys.exit(f"{path}: setting {name} is missing")
    return settings[name]
