#!/usr/bin/env python3
"""VCO range of every EHXPLLL in the sources, at the reference tolerance."""
import argparse
import ast
import pathlib
import re
import sys

VCO_MIN_MHZ = 400.0
VCO_MAX_MHZ = 800.0

# EHXPLLL parameter defaults, as in Lattice's library and sim/primitives
DEFAULTS = {"CLKI_DIV": 1, "CLKFB_DIV": 1, "CLKOP_DIV": 8, "CLKOS_DIV": 8, "CLKOS2_DIV": 8,
            "CLKOS3_DIV": 8, "FEEDBK_PATH": "CLKOP"}
FEEDBACK_DIVIDER = {"CLKOP": "CLKOP_DIV", "INT_OP": "CLKOP_DIV", "CLKOS": "CLKOS_DIV", "INT_OS": "CLKOS_DIV",
                    "CLKOS2": "CLKOS2_DIV", "INT_OS2": "CLKOS2_DIV", "CLKOS3": "CLKOS3_DIV",
                    "INT_OS3": "CLKOS3_DIV"}


class ParseError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ParseError("unbalanced parentheses")


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        depth += (char in "([{") - (char in ")]}")
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def line_of(text, index):
    return text.count("\n", 0, index) + 1


def sv_value(expression, names, where):
    """Integer or string value of a constant expression."""
    expression = expression.strip()
    if re.fullmatch(r'"[^"]*"', expression):
        return expression[1:-1]
    python = re.sub(r"(?<=\d)_(?=\d)", "", expression)
    python = re.sub(r"\b\d*'[sS]?[dD](\d+)", r"\1", python)
    try:
        tree = ast.parse(python.replace("/", "//"), mode="eval")
    except SyntaxError:
        raise ParseError(f"{where}: cannot read the expression '{expression}'")

    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, str)):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in names:
                raise ParseError(f"{where}: '{node.id}' is not a constant of the module")
            return names[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -value(node.operand)
        if isinstance(node, ast.BinOp) and type(node.op) in (ast.Add, ast.Sub, ast.Mult, ast.FloorDiv):
            left, right = value(node.left), value(node.right)
            return {ast.Add: left + right, ast.Sub: left - right, ast.Mult: left * right,
                    ast.FloorDiv: left // right if right else None}[type(node.op)]
        raise ParseError(f"{where}: cannot evaluate '{expression}'")

    return value(tree.body)


def module_constants(text, path):
    """Parameters (at their defaults) and localparams of each module, in order of declaration."""
    modules = []
    for match in re.finditer(r"\bmodule\s+(\w+)", text):
        end = text.find("endmodule", match.end())
        modules.append((match.group(1), match.start(), len(text) if end < 0 else end))
    found = []
    for name, start, end in modules:
        body = text[start:end]
        constants, overridable = {}, set()
        for declaration in re.finditer(r"\b(localparam|parameter)\b([^;)]*?)(?=;|\)\s*\(|\)\s*;)", body):
            kind = declaration.group(1)
            for item in split_top(declaration.group(2)):
                assignment = re.fullmatch(r"\s*(?:[\w:\[\]\s$-]*?\s)?(\w+)\s*=\s*(.+?)\s*", item, flags=re.S)
                if not assignment:
                    continue
                constant = assignment.group(1)
                where = f"{path}:{line_of(text, start + declaration.start())}"
                try:
                    constants[constant] = sv_value(assignment.group(2), constants, where)
                except ParseError:
                    continue
                if kind == "parameter":
                    overridable.add(constant)
        found.append((name, start, end, constants, overridable))
    return found


def attributes_before(text, index):
    start = text.rfind("(*", 0, index)
    match = re.fullmatch(r"\(\*(.*?)\*\)\s*", text[start:index], flags=re.S) if start >= 0 else None
    if not match:
        return {}
    attributes = {}
    for item in split_top(match.group(1)):
        if "=" in item:
            key, value = item.split("=", 1)
            attributes[key.strip()] = value.strip().strip('"')
    return attributes


def plls(path, text, overrides):
    for module, start, end, constants, overridable in module_constants(text, path):
        body_offset = start
        for match in re.finditer(r"\bEHXPLLL\b", text[start:end]):
            at = body_offset + match.start()
            where = f"{path}:{line_of(text, at)}"
            rest = text[at + len("EHXPLLL"):]
            hash_match = re.match(r"\s*#\s*\(", rest)
            if not hash_match:
                raise ParseError(f"{where}: EHXPLLL without a parameter list")
            open_at = at + len("EHXPLLL") + hash_match.end() - 1
            close_at = closing(text, open_at)
            instance = re.match(r"\s*(\w+)\s*\(", text[close_at + 1:])
            if not instance:
                raise ParseError(f"{where}: EHXPLLL instance name not found")
            name = f"{module}.{instance.group(1)}"
            parameters = dict(DEFAULTS)
            for item in split_top(text[open_at + 1:close_at]):
                connection = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", item, flags=re.S)
                if not connection:
                    raise ParseError(f"{where}: cannot read the parameter '{item.strip()}'")
                key, expression = connection.groups()
                if key not in DEFAULTS:
                    continue
                used = set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) & overridable
                clash = sorted(used & overrides.get(module, set()))
                if clash:
                    raise ParseError(f"{where}: {name} {key} uses {clash[0]}, which an instance of {module} sets")
                parameters[key] = sv_value(expression, constants, f"{where} {name} {key}")
            attributes = attributes_before(text, at)
            if "FREQUENCY_PIN_CLKI" not in attributes:
                raise ParseError(f"{where}: {name} has no FREQUENCY_PIN_CLKI attribute")
            try:
                reference = float(attributes["FREQUENCY_PIN_CLKI"])
            except ValueError:
                raise ParseError(f"{where}: {name} FREQUENCY_PIN_CLKI '{attributes['FREQUENCY_PIN_CLKI']}' is not a number")
            yield name, where, reference, parameters


def overridden_parameters(texts):
    """Per module, the parameters that some instance of it sets."""
    overrides = {}
    for text in texts:
        for match in re.finditer(r"\b(\w+)\s*#\s*\(", text):
            if match.group(1) == "EHXPLLL":
                continue
            try:
                block = text[match.end() - 1:closing(text, match.end() - 1)]
            except ParseError:
                continue
            overrides.setdefault(match.group(1), set()).update(re.findall(r"\.(\w+)\s*\(", block))
    return overrides


def sources(paths):
    files = []
    for path in paths:
        path = pathlib.Path(path)
        if path.is_dir():
            files += sorted(path.rglob("*.sv"))
        elif path.is_file():
            files.append(path)
        else:
            raise ParseError(f"{path}: no such file or folder")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="*", default=["rtl"], help="SystemVerilog files or folders (default rtl)")
    parser.add_argument("--ppm", type=float, default=200.0, help="reference frequency tolerance")
    args = parser.parse_args()

    failed = 0
    count = 0
    try:
        files = sources(args.paths)
        texts = {path: strip_comments(path.read_text()) for path in files}
        overrides = overridden_parameters(texts.values())
        found = [pll for path, text in texts.items() for pll in plls(path, text, overrides)]
    except ParseError as error:
        print(f"UNPARSED {error}")
        return 1
    for name, where, reference, parameters in found:
        path = parameters["FEEDBK_PATH"]
        if path not in FEEDBACK_DIVIDER:
            print(f"UNPARSED {where}: {name} feedback path {path} has no known divider")
            failed += 1
            continue
        multiply = parameters["CLKFB_DIV"] * parameters[FEEDBACK_DIVIDER[path]]
        if parameters["CLKI_DIV"] <= 0 or multiply <= 0:
            print(f"UNPARSED {where}: {name} has a divider below 1")
            failed += 1
            continue
        count += 1
        vco = reference / parameters["CLKI_DIV"] * multiply
        low = vco * (1 - args.ppm * 1e-6)
        high = vco * (1 + args.ppm * 1e-6)
        inside = VCO_MIN_MHZ <= low and high <= VCO_MAX_MHZ
        verdict = "ok" if inside else f"OUT OF RANGE {VCO_MIN_MHZ:.1f} to {VCO_MAX_MHZ:.1f} MHz"
        print(f"{name}: CLKI {reference:g} MHz / {parameters['CLKI_DIV']} x {parameters['CLKFB_DIV']} x "
              f"{parameters[FEEDBACK_DIVIDER[path]]} ({path}), VCO {vco:.3f} MHz, {low:.3f} to {high:.3f} MHz "
              f"at +-{args.ppm:g} ppm, {verdict}")
        failed += not inside
    if not found:
        print("UNPARSED no EHXPLLL found")
        return 1
    print(f"{count} PLLs read, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
