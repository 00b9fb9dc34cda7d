"""Shared parts of the own sign-off checks"""

import json
import os
import re
import sys
import traceback


class CannotRun(Exception):
    """An input is missing or can't be read, so the check fails without a figure."""


class Verdict:
    """Progress lines, misses and the final PASS or FAIL line of one check."""

    def __init__(self, name):
        self.name = name
        self.misses = []

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def miss(self, text):
        self.misses.append(text)
        self.say(f"MISS {text}")

    def check(self, ok, text):
        if ok:
            self.say(f"ok   {text}")
        else:
            self.miss(text)
        return ok


def run(name, body):
    """Run body(verdict), which returns the figure. Exit 0 on a pass, 1 on a miss, 2 when it could not run."""
    verdict = Verdict(name)
    try:
        figure = body(verdict)
    except CannotRun as error:
        print(f"{name}: FAIL, cannot run: {error}", flush=True)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print(f"{name}: FAIL, cannot run: the script stopped on an error", flush=True)
        sys.exit(2)
    if not figure:
        print(f"{name}: FAIL, cannot run: no figure was measured", flush=True)
        sys.exit(2)
    if verdict.misses:
        more = f" and {len(verdict.misses) - 1} more" if len(verdict.misses) > 1 else ""
        print(f"{name}: FAIL {figure}; {verdict.misses[0]}{more}", flush=True)
        sys.exit(1)
    print(f"{name}: PASS {figure}", flush=True)
    sys.exit(0)


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"{what}: there is no file {path}")
    if os.path.getsize(path) == 0:
        raise CannotRun(f"{what}: {path} is empty")
    with open(path, errors="replace") as stream:
        return stream.read()


def read_json(path, what):
    try:
        return json.loads(read_text(path, what))
    except json.JSONDecodeError as error:
        raise CannotRun(f"{what}: {path} is not JSON ({error})") from None


# Read LEF macros and sites

class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = ""
        self.pins = {}


def read_lefs(paths):
    """{name: Master} of the macros and sites in LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        properties = False
        for line in read_text(path, "LEF").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and master is None:
                master = masters.setdefault(words[1], Master(words[1]))
                if words[0] == "SITE":
                    master.kind = "SITE"
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and master.kind != "SITE":
                master.kind = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master.pins.setdefault(pin, "")
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    if not masters:
        raise CannotRun("the LEF files hold no macro")
    return masters


# Read structural Verilog

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared net, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        return [(name, None)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _constant(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    try:
        value = int(digits, base)
    except ValueError:
        return [("x", None)] * width
    return [(str((value >> shift) & 1), None) for shift in range(width - 1, -1, -1)]


def _expression(tokens, at, module):
    """Bits of a connection or assign operand starting at tokens[at], and the index after it."""
    token = tokens[at]
    if token == "{":
        bits, at = [], at + 1
        while tokens[at] != "}":
            part, at = _expression(tokens, at, module)
            bits += part
            if tokens[at] == ",":
                at += 1
        return bits, at + 1
    if "'" in token:
        return _constant(token), at + 1
    name = _name(token)
    at += 1
    if at < len(tokens) and tokens[at] == "[":
        high = int(tokens[at + 1])
        if tokens[at + 2] == ":":
            low = int(tokens[at + 3])
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)], at + 5
        return [(name, high)], at + 3
    return module.bits(name), at


def read_verilog(path):
    """{name: Module} of a structural netlist."""
    tokens = [token for token in TOKEN.findall(read_text(path, "netlist")) if not token.startswith(("//", "/*"))]
    modules = {}
    module = None
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "module":
            module = Module(_name(tokens[at + 1]))
            modules[module.name] = module
            at += 2
            if tokens[at] == "(":
                while tokens[at] != ")":
                    if tokens[at] not in ("(", ","):
                        module.ports.append(_name(tokens[at]))
                    at += 1
            while tokens[at] != ";":
                at += 1
            at += 1
        elif token == "endmodule":
            module = None
            at += 1
        elif module is None:
            at += 1
        elif token in DECLARATIONS:
            kind, at = token, at + 1
            span = None
            if tokens[at] == "[":
                span = (int(tokens[at + 1]), int(tokens[at + 3]))
                at += 5
            while tokens[at] != ";":
                if tokens[at] != ",":
                    name = _name(tokens[at])
                    if span:
                        module.ranges[name] = span
                    if kind in ("input", "output", "inout"):
                        module.directions[name] = kind
                at += 1
            at += 1
        elif token == "assign":
            left, at = _expression(tokens, at + 1, module)
            right, at = _expression(tokens, at + 1, module)
            module.assigns.append((left, right))
            at += 1
        else:
            instance = Instance(_name(token), None)
            at += 1
            if tokens[at] == "#":
                depth, at = 0, at + 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[at], 0)
                    at += 1
                    if depth == 0:
                        break
            instance.name = _name(tokens[at])
            at += 2
            while tokens[at] != ")":
                if tokens[at] == ".":
                    pin = _name(tokens[at + 1])
                    at += 3
                    bits = []
                    if tokens[at] != ")":
                        bits, at = _expression(tokens, at, module)
                    instance.pins[pin] = bits
                    at += 1
                elif tokens[at] == ",":
                    at += 1
                else:
                    raise CannotRun(f"{path}: instance {instance.name} connects pins by order, which is not read")
            at += 2
            module.instances.append(instance)
    if not modules:
        raise CannotRun(f"{path} holds no module")
    return modules


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# Read flat session results

class Session:
    def __init__(self, path, mode, corner):
        self.path = path
        self.mode = mode
        self.corner = corner
        self.rows = {}
        lines = read_text(path, f"flat session {mode} {corner}").splitlines()
        if not lines or lines[-1] != "end":
            raise CannotRun(f"{path} is cut off; run its session again")
        for line in lines[:-1]:
            fields = line.split("\t")
            self.rows.setdefault(fields[0], []).append(fields[1:])
        session = self.one("session")
        if session[:2] != [mode, corner]:
            raise CannotRun(f"{path} holds mode {session[0]} at {session[1]}, not {mode} at {corner}")

        # Refuse results whose inputs changed
        for name, size, mtime in self.rows.get("input", []):
            if not os.path.isfile(name):
                raise CannotRun(f"{path} was made from {name}, which is gone")
            stat = os.stat(name)
            if stat.st_size != int(size) or int(stat.st_mtime) != int(mtime):
                raise CannotRun(f"{name} changed after {path} was made; run its session again")

    def one(self, kind):
        rows = self.rows.get(kind, [])
        if len(rows) != 1:
            raise CannotRun(f"{self.path} has {len(rows)} '{kind}' lines, and one is expected")
        return rows[0]

    def all(self, kind):
        rows = self.rows.get(kind, [])
        if not rows:
            raise CannotRun(f"{self.path} has no '{kind}' line")
        return rows


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{what} is not a number: {text!r}") from None
    if value != value or value in (float("inf"), float("-inf")):
        raise CannotRun(f"{what} was not measured ({text})")
    return value


def sessions(folder, modes, corners):
    """Session results of each mode at each corner, as {(mode, corner): Session}."""
    return {(mode, corner): Session(os.path.join(folder, f"{mode}.{corner}.tsv"), mode, corner) for mode in modes for corner in corners}
