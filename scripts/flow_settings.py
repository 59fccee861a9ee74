"""Reads the flow's settings files, which hold plain Tcl set commands."""

import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FLOW_FOLDER = {"qsf_slice": "slice", "qsf_top": "top"}


class Unreadable(Exception):
    pass


def split_words(text):
    """Split Tcl text into words; braces, brackets and quotes stay whole."""
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        opening = text[i]
        if opening == "\"":
            j = text.find("\"", i + 1)
            if j < 0:
                raise Unreadable(f"unbalanced quote in: {text.strip()[:60]}")
        elif opening in "{[":
            closing = "}" if opening == "{" else "]"
            depth = 0
            j = i
            while j < len(text):
                depth += (text[j] == opening) - (text[j] == closing)
                if depth == 0:
                    break
                j += 1
            if j >= len(text):
                raise Unreadable(f"unbalanced {opening} in: {text.strip()[:60]}")
        else:
            j = i
            while j + 1 < len(text) and not text[j + 1].isspace():
                j += 1
        words.append(text[i:j + 1])
        i = j + 1
    return words


def read_settings(path, values):
    """Read a settings file of plain set commands into values."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    statement = ""
    for number, line in enumerate(text.splitlines(), 1):
        if not statement and (not line.strip() or line.strip().startswith("#")):
            continue
        statement += line + "\n"
        if statement.count("{") > statement.count("}") or statement.count("[") > statement.count("]"):
            continue
        words = split_words(statement)
        statement = ""
        if len(words) != 3 or words[0] != "set" or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", words[1]):
            raise Unreadable(f"{path}:{number}: not a plain set command")
        values[words[1]] = words[2]
    if statement:
        raise Unreadable(f"{path}: file ends inside a command")


def evaluate(word, values):
    """Value of a settings word, with variables and [list] expanded."""
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1]
    if word.startswith("[list ") and word.endswith("]"):
        return " ".join(evaluate(item, values) for item in split_words(word[6:-1]))
    if word.startswith("["):
        raise Unreadable(f"setting {word[:40]} is a command that this check does not run")

    def substitute(match):
        name = match.group(1)
        if name.startswith("::env("):
            key = name[6:-1]
            if key == "PLATFORM_DIR" and key not in os.environ:
                return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
            if key not in os.environ:
                raise Unreadable(f"environment variable {key} is not set")
            return os.environ[key]
        if name not in values:
            raise Unreadable(f"setting {name} is not defined")
        return evaluate(values[name], values)

    return re.sub(r"\$(::env\([A-Z_]+\)|[A-Za-z_][A-Za-z0-9_]*)", substitute, word)


class Settings:
    def __init__(self, level):
        self.raw = {}
        read_settings(ROOT / "flow" / "common" / "settings.tcl", self.raw)
        read_settings(ROOT / "flow" / FLOW_FOLDER[level] / "settings.tcl", self.raw)

    def text(self, name):
        if name not in self.raw:
            raise Unreadable(f"setting {name} is missing")
        return evaluate(self.raw[name], self.raw)

    def words(self, name):
        return split_words(self.text(name))

    def number(self, name):
        try:
            return float(self.text(name))
        except ValueError:
            raise Unreadable(f"setting {name} is not a number: {self.text(name)}")

    def numbers(self, name):
        try:
            return [float(word) for word in self.words(name)]
        except ValueError:
            raise Unreadable(f"setting {name} is not a list of numbers: {self.text(name)}")
