# =============================================================================
# settings.py
# Level settings and LEF sizes for the Python steps
# =============================================================================

import os
import re
import subprocess

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))


def split_tcl_list(text):
    """Split a Tcl list of words and braced groups (no escapes)."""
    words, depth, word, braced = [], 0, "", False
    for char in text:
        if char == "{" and (depth or not word):
            if depth:
                word += char
            else:
                braced = True
            depth += 1
        elif char == "}" and depth:
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and not depth:
            if word or braced:
                words.append(word)
            word, braced = "", False
        else:
            word += char
    if word or braced:
        words.append(word)
    return words


def read_settings(level, path=None):
    path = path or os.path.join(FLOW_DIR, f"{level}.tcl")
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "    if {$name in {env argv argv0 argc tcl_interactive tcl_version tcl_patchLevel"
        " tcl_library tcl_platform auto_path auto_index tcl_pkgPath}} continue\n"
        "    if {[array exists $name]} continue\n"
        "    puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def number(settings, name):
    return float(settings[name])


def lef_macros(paths):
    """SIZE and CLASS of every MACRO in the LEF files."""
    macros, name = {}, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": None}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\(")


def netlist_masters(path):
    """Instance count of each master in a flat structural netlist."""
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts
