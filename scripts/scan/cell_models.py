"""Zero-delay Verilog models of kit cells, made from their Liberty views."""

import glob
import gzip
import os
import re

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_VTS = ("LVT", "RVT", "SLVT")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def slow_corner_libraries(flow_home):
    return corner_libraries(flow_home, "SS")


def corner_libraries(flow_home, corner):
    libraries = []
    for vt in LIBERTY_VTS:
        for group in LIBERTY_GROUPS:
            pattern = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM",
                                   f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*")
            matches = sorted(glob.glob(pattern))
            if not matches:
                raise RuntimeError(f"no Liberty file matches {pattern}")
            libraries.append(matches[0])
    return libraries


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty group parsing

BRACE = re.compile(r"[{}]")


def group_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise RuntimeError("unbalanced braces in Liberty text")


def subgroups(body, kind):
    """Direct subgroups of one kind, as (argument, body) pairs."""
    found = []
    position = body.index("{") + 1
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}")
    while True:
        match = pattern.search(body, position)
        if not match or match.group() == "}":
            return found
        end = group_end(body, match.start())
        if match.group(1) == kind:
            found.append((match.group(2).strip().strip('"'), body[match.start():end]))
        position = end


def attribute(body, name):
    """A simple attribute at the top of a group, outside its subgroups."""
    inner = body[body.index("{") + 1:]
    flat = []
    depth = 0
    for character in inner:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", "".join(flat))
    return match.group(1).strip() if match else None


# Boolean functions
# Liberty binds inversion first, then XOR, then AND, then OR, which is not
# the order of Verilog, so every operation comes out in parentheses.

def function_to_verilog(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            result = f"(~{operand()})"
        elif token == "(":
            result = or_terms()
            if take() != ")":
                raise RuntimeError(f"unbalanced function {function!r}")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise RuntimeError(f"unexpected {token!r} in function {function!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def xor_terms():
        result = operand()
        while peek() == "^":
            take()
            result = f"({result} ^ {operand()})"
        return result

    def and_terms():
        result = xor_terms()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {xor_terms()})"
        return result

    def or_terms():
        result = and_terms()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {and_terms()})"
        return result

    expression = or_terms()
    if position != len(tokens):
        raise RuntimeError(f"trailing tokens in function {function!r}")
    return expression


def edge_of(condition):
    """Edge and pin of a single-pin clear, preset or clock expression."""
    match = re.fullmatch(r"\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*", condition)
    if not match:
        raise RuntimeError(f"cannot model the condition {condition!r}")
    return ("negedge" if match.group(1) else "posedge"), match.group(2)


# Module text

def cell_module(name, body):
    pins = subgroups(body, "pin")
    inputs = [pin for pin, text in pins if attribute(text, "direction") == "input"]
    outputs = [(pin, text) for pin, text in pins if attribute(text, "direction") == "output"]
    ports = ", ".join(inputs + [pin for pin, _ in outputs])
    lines = [f"module {name} ({ports});"]
    for pin in inputs:
        lines.append(f"  input {pin};")
    for pin, _ in outputs:
        lines.append(f"  output {pin};")

    flops = subgroups(body, "ff")
    gating = attribute(body, "clock_gating_integrated_cell")
    if subgroups(body, "latch") or (subgroups(body, "statetable") and not gating):
        raise RuntimeError(f"cannot model the latch cell {name}")
    if len(flops) > 1:
        raise RuntimeError(f"cannot model the multi-bit cell {name}")

    if gating:
        if gating != "latch_posedge_precontrol":
            raise RuntimeError(f"cannot model the clock gate {name} ({gating})")
        lines += [
            "  reg enable_latched;",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK)",
            "      enable_latched = ENA | SE;",
            "  assign GCLK = CLK & enable_latched;",
        ]
    elif flops:
        variables, text = flops[0]
        state, state_inverse = [variable.strip() for variable in variables.split(",")]
        _, clock = edge_of(attribute(text, "clocked_on"))
        next_state = function_to_verilog(attribute(text, "next_state"))
        clear = attribute(text, "clear")
        preset = attribute(text, "preset")
        branches = []
        # Both asserted, the state follows clear_preset_var1
        if clear and preset:
            both = attribute(text, "clear_preset_var1")
            if both not in ("L", "H"):
                raise RuntimeError(f"cannot model {name}: clear_preset_var1 {both}")
            clear_expression = function_to_verilog(clear)
            preset_expression = function_to_verilog(preset)
            first = (clear_expression, "1'b0") if both == "L" else (preset_expression, "1'b1")
            second = (preset_expression, "1'b1") if both == "L" else (clear_expression, "1'b0")
            branches = [first, second]
        elif clear:
            branches = [(function_to_verilog(clear), "1'b0")]
        elif preset:
            branches = [(function_to_verilog(preset), "1'b1")]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_inverse} = ~{state};")
        if not branches:
            lines.append(f"  always @(posedge {clock})")
            lines.append(f"    {state} <= {next_state};")
        else:
            # Clear and preset act on their level, so that releasing one of
            # them while the other holds leaves the state to the one still
            # asserted.
            pins = []
            for condition in (clear, preset):
                if condition:
                    pins.append(edge_of(condition)[1])
            held = " | ".join(condition for condition, _ in branches)
            lines.append(f"  always @(posedge {clock})")
            lines.append(f"    if (!({held}))")
            lines.append(f"      {state} <= {next_state};")
            lines.append(f"  always @({' or '.join(pins)})")
            keyword = "if"
            for condition, value in branches:
                lines.append(f"    {keyword} ({condition})")
                lines.append(f"      {state} <= {value};")
                keyword = "else if"
        for pin, text in outputs:
            lines.append(f"  assign {pin} = {function_to_verilog(attribute(text, 'function'))};")
    else:
        for pin, text in outputs:
            function = attribute(text, "function")
            if function is None or attribute(text, "three_state"):
                raise RuntimeError(f"cannot model the output {name}/{pin}")
            lines.append(f"  assign {pin} = {function_to_verilog(function)};")

    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells, libraries, provided, path):
    """Writes a model for every cell in cells that provided does not cover."""
    wanted = set(cells) - set(provided)
    physical = {cell for cell in wanted if PHYSICAL_ONLY.match(cell)}
    wanted -= physical
    modules = {}
    for library in libraries:
        if not wanted - set(modules):
            break
        text = read_text(library)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in modules:
                modules[name] = cell_module(name, text[match.start():group_end(text, match.start())])
    missing = wanted - set(modules)
    if missing:
        raise RuntimeError("no Liberty view for " + ", ".join(sorted(missing)))
    with open(path, "w") as handle:
        handle.write("// Zero-delay cell models from the slow-corner Liberty views\n\n")
        for name in sorted(physical):
            handle.write(f"module {name} ();\nendmodule\n\n")
        for name in sorted(modules):
            handle.write(modules[name] + "\n")
    return sorted(modules) + sorted(physical)
