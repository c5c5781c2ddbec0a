"""Zero-delay models of the kit cells in a netlist, traced at their pins only."""

import importlib.util
import os
import re

# The scan simulation's Liberty reader, loaded by path because it shares this module's name
scan_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan", "cell_models.py")
scan_spec = importlib.util.spec_from_file_location("scan_cell_models", scan_path)
scan_models = importlib.util.module_from_spec(scan_spec)
scan_spec.loader.exec_module(scan_models)

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", re.M)


def typical_libraries(flow_home):
    return scan_models.corner_libraries(flow_home, "TT")


def cells_in(netlists):
    cells = set()
    for path in netlists:
        with open(path) as handle:
            cells.update(INSTANCE.findall(handle.read()))
    return cells


def pins_only(module):
    """The module with tracing switched off after its port declarations."""
    lines = module.splitlines(keepends=True)
    ports = [index for index, line in enumerate(lines) if re.match(r"\s*(input|output)\b", line)]
    if not ports:
        return module
    last_port = ports[-1]
    lines.insert(last_port + 1, "  /* verilator tracing_off */\n")
    lines.insert(len(lines) - 1, "  /* verilator tracing_on */\n")
    return "".join(lines)


def write_models(netlists, flow_home, path):
    """Writes a model of every kit cell the netlists use and returns their names."""
    wanted = cells_in(netlists)
    if not wanted:
        raise RuntimeError("no kit cell in " + ", ".join(netlists))
    modules = {}
    for library in typical_libraries(flow_home):
        if not wanted - set(modules):
            break
        text = scan_models.read_text(library)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in modules:
                body = text[match.start():scan_models.group_end(text, match.start())]
                modules[name] = pins_only(scan_models.cell_module(name, body))
    missing = wanted - set(modules)
    if missing:
        raise RuntimeError("no Liberty view for " + ", ".join(sorted(missing)))
    with open(path, "w") as handle:
        handle.write("// Zero-delay cell models from the TT Liberty views, traced at their pins\n\n")
        for name in sorted(modules):
            handle.write(modules[name] + "\n")
    return sorted(modules)
