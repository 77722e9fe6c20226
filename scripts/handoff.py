#!/usr/bin/env python3
# =============================================================================
# handoff.py : hand-off read-back, manifest and table comparison
# =============================================================================

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
          "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# Corner: kit Liberty names of cells, pads and SRAMs
CORNERS = {
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C":   ("typ_1p20V_25C",   "typ_1p2V_3p3V_25C",    "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}
MODES = ["func", "shift", "mbist"]
# Signal routing, ports included, ends on Metal5 (specification)
SIGNAL_TOP_LAYER = "Metal5"
SESSION_SECONDS = 1800


def view_files():
    files = ["aytos.gds", "aytos.lef", "aytos.v", "aytos_pg.v"]
    files += [f"aytos_{corner}.lib" for corner in CORNERS]
    files += [f"aytos_{corner}.spef" for corner in CORNERS]
    files += [f"aytos_{mode}.sdc" for mode in MODES]
    files += ["aytos_scan_chains.txt", "aytos_scan_vectors.txt"]
    return files


def kit_libraries(corner):
    cells, pads, srams = CORNERS[corner]
    return ([f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib", f"{KIT}/sg13g2_io/lib/sg13g2_io_{pads}.lib"] +
            [f"{KIT}/sg13g2_sram/lib/{macro}_{srams}.lib" for macro in MACROS])


def kit_lefs():
    return ([f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
             f"{KIT}/sg13g2_io/lef/sg13g2_io.lef"] + [f"{KIT}/sg13g2_sram/lef/{macro}.lef" for macro in MACROS])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# Netlist ports
# -----------------------------------------------------------------------------
def netlist_ports(path):
    with open(path) as netlist:
        text = netlist.read(2_000_000)
    body = re.search(r"^module aytos\b.*?\);(.*?)^\s*(?:wire|sg13g2_|RM_)", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no module aytos header")
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              body.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


# -----------------------------------------------------------------------------
# Cell stubs from the kit's LEF, for the Yosys reads
# -----------------------------------------------------------------------------
def lef_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            pins = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins.append((pin, direction.group(1).upper() if direction else "INOUT",
                             use.group(1).upper() if use else "SIGNAL"))
            macros[name] = pins
    return macros


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def stub_text(macros, with_supplies):
    modules = []
    for name, pins in sorted(macros.items()):
        buses = {}
        for pin, direction, use in pins:
            if use in ("POWER", "GROUND") and not with_supplies:
                continue
            keyword = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            entry = buses.setdefault(base, [keyword, []])
            if bit is not None:
                entry[1].append(bit)
        ports = []
        declarations = []
        for base, (keyword, bits) in buses.items():
            ports.append(verilog_name(base))
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            declarations.append(f"    {keyword} {width}{verilog_name(base)};")
        modules.append(f"(* blackbox *)\nmodule {name} ({', '.join(ports)});\n" + "\n".join(declarations) +
                       "\nendmodule\n")
    return "\n".join(modules)


def liberty_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as liberty:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", liberty.read(), re.M))
    return cells


# -----------------------------------------------------------------------------
# Liberty delay level, to see the corners in order
# -----------------------------------------------------------------------------
def mean_delay(path):
    with open(path) as liberty:
        text = liberty.read()
    values = []
    for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
        for row in re.findall(r"values\s*\((.*?)\)\s*;", table, re.S):
            values += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", row)]
    if not values:
        raise ValueError(f"{path}: no cell_rise or cell_fall tables")
    return sum(values) / len(values), len(values)


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
ERROR = re.compile(r"^\s*(\[ERROR|ERROR|Error)\b")
WARNING = re.compile(r"^\s*(\[WARNING|WARNING|Warning)\b")


def message_key(line):
    line = line.strip()
    match = re.match(r"(\[(?:WARNING|ERROR) [A-Z]+-\d+\]|Warning \d+:|Error \d+:)", line)
    if match:
        return match.group(1)
    return re.sub(r"\d+", "N", line)[:80]


def run_session(name, command, work, timeout=SESSION_SECONDS):
    log_path = os.path.join(work, f"{name}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=os.getcwd())
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as problem:
        with open(log_path, "a") as log:
            log.write(f"Error: {problem}\n")
        status = "not started"
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    errors = [line for line in lines if ERROR.match(line)]
    warnings = {}
    for line in lines:
        if WARNING.match(line):
            key = message_key(line)
            entry = warnings.setdefault(key, [0, line.strip()])
            entry[0] += 1
    facts = [line[len("READ "):] for line in lines if line.startswith("READ ")]
    finished = f"READBACK {name} done" in lines
    return {"name": name, "status": status, "errors": errors, "warnings": warnings, "facts": facts,
            "finished": finished, "log": log_path}


def openroad_lef_script(directory):
    lines = [f"read_lef {KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef",
             f"read_lef {directory}/aytos.lef",
             "set master [[ord::get_db] findMaster aytos]",
             "if {$master eq \"NULL\"} { puts \"Error: no macro aytos in the LEF\"; exit 1 }",
             "set signal {}",
             "set supply {}",
             "set signal_layers {}",
             f"set top_name {SIGNAL_TOP_LAYER}",
             "set top_level [[[ord::get_db_tech] findLayer $top_name] getRoutingLevel]",
             "foreach mterm [$master getMTerms] {",
             "    set shapes 0",
             "    foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }",
             "    if {[$mterm getSigType] in {POWER GROUND}} {",
             "        lappend supply \"[$mterm getName]:$shapes\"",
             "    } else {",
             "        if {$shapes == 0} { puts \"Error: signal pin [$mterm getName] has no shape\" }",
             "        lappend signal [$mterm getName]",
             "        foreach mpin [$mterm getMPins] {",
             "            foreach shape [$mpin getGeometry] {",
             "                set layer [[$shape getTechLayer] getName]",
             "                dict incr signal_layers $layer",
             "                if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {",
             "                    puts \"Error: signal pin [$mterm getName] on $layer, above the signal routing's $top_name\"",
             "                }",
             "            }",
             "        }",
             "    }",
             "}",
             "puts \"READ signal pin shapes by layer: $signal_layers\"",
             "puts \"READ macro aytos [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um\"",
             "puts \"READ signal pins [llength $signal]: [lsort $signal]\"",
             "puts \"READ supply pins and shapes: $supply\"",
             "puts \"READBACK lef done\""]
    return "\n".join(lines) + "\n"


def openroad_lib_script(directory, corner):
    return "\n".join([
        f"read_liberty {directory}/aytos_{corner}.lib",
        f"set cell [get_lib_cells aytos_{corner.split('_')[0]}/aytos]",
        "if {$cell eq \"\"} { puts \"Error: no cell aytos\"; exit 1 }",
        "set pins [lmap pin [get_lib_pins -of_objects $cell] {get_full_name $pin}]",
        "puts \"READ pins [llength $pins]: [lsort [lmap pin $pins {lindex [split $pin /] end}]]\"",
        f"puts \"READBACK lib_{corner} done\""]) + "\n"


def sta_script(directory, mode, corner):
    lines = [f"read_liberty {library}" for library in kit_libraries(corner)]
    lines += [f"read_verilog {directory}/aytos.v", "link_design aytos",
              f"read_spef {directory}/aytos_{corner}.spef",
              f"read_sdc {directory}/aytos_{mode}.sdc",
              "puts \"READ clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]\"",
              "report_parasitic_annotation -report_unannotated",
              "puts \"READ slack setup [sta::format_time [sta::worst_slack_cmd max] 3] "
              "hold [sta::format_time [sta::worst_slack_cmd min] 3] ns\"",
              f"puts \"READBACK sdc_{mode}_{corner} done\""]
    return "\n".join(lines) + "\n"


# Bond-pad openings (dfpad, 41/0) in the merged GDS, against the pad list
GDS_SCRIPT = """\
import sys
import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
print(f"READ top cells {tops}")
if tops != ["aytos"]:
    print("Error: the GDS must have the one top cell aytos")
    sys.exit(1)
top = layout.top_cells()[0]
box = top.bbox().to_dtype(layout.dbu)
print(f"READ box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
openings = kdb.Region(top.begin_shapes_rec(layout.layer(41, 0)))
openings.merge()
centres = sorted((round(poly.bbox().center().x * layout.dbu, 3), round(poly.bbox().center().y * layout.dbu, 3))
                 for poly in openings.each())
print(f"READ bond pad openings {len(centres)}")
for x, y in centres:
    print(f"OPENING {x:.3f} {y:.3f}")
print("READBACK gds done")
"""


def pad_list_centres(path):
    centres = []
    with open(path) as table:
        for line in table:
            match = re.match(r"^(west|east|north|south)\s+\d+\s+(-?[\d.]+)\s+(-?[\d.]+)\s", line)
            if match:
                centres.append((float(match.group(2)), float(match.group(3))))
    return sorted(centres)


def yosys_script(directory, work, power):
    macros = lef_macros(kit_lefs()[1:])
    if power:
        stubs = stub_text(macros, True)
        reads = []
    else:
        libraries = kit_libraries("typ_1p20V_25C")
        known = liberty_cells(libraries)
        stubs = stub_text({name: pins for name, pins in macros.items() if name not in known}, False)
        reads = [f"read_liberty -lib {library}" for library in libraries]
    stub_path = os.path.join(work, "stubs_pg.v" if power else "stubs.v")
    with open(stub_path, "w") as stub_file:
        stub_file.write(stubs)
    netlist = "aytos_pg.v" if power else "aytos.v"
    return "\n".join(reads + [f"read_verilog -sv {stub_path}", f"read_verilog {directory}/{netlist}",
                              "hierarchy -check -top aytos", "stat"]) + "\n"


def readback(arguments):
    directory = arguments.dir
    work = os.path.join(directory, "readback")
    os.makedirs(work, exist_ok=True)
    only = set(arguments.only.split(",")) if arguments.only else None
    sessions = []

    def wanted(group):
        return only is None or group in only

    def script(name, text):
        path = os.path.join(work, name)
        with open(path, "w") as script_file:
            script_file.write(text)
        return path

    missing = [name for name in view_files() if not os.path.isfile(os.path.join(directory, name))]
    ports = netlist_ports(os.path.join(directory, "aytos.v")) if "aytos.v" not in missing else set()

    if wanted("gds"):
        sessions.append(run_session("gds", [sys.executable, script("gds.py", GDS_SCRIPT),
                                            os.path.join(directory, "aytos.gds")], work))
    if wanted("lef"):
        sessions.append(run_session("lef", ["openroad", "-no_init", "-exit",
                                            script("lef.tcl", openroad_lef_script(directory))], work))
    if wanted("lib"):
        for corner in CORNERS:
            sessions.append(run_session(f"lib_{corner}", ["openroad", "-no_init", "-exit",
                                        script(f"lib_{corner}.tcl", openroad_lib_script(directory, corner))], work))
    if wanted("netlist"):
        for power in (False, True):
            name = "netlist_pg" if power else "netlist"
            sessions.append(run_session(name, ["yosys", "-q", "-l", os.path.join(work, f"{name}.yosys.log"), "-s",
                                               script(f"{name}.ys", yosys_script(directory, work, power))], work))
    # One corner a session: with several, the forwarded tx_clk takes the
    # latency of one corner into another
    if wanted("sdc"):
        for mode in MODES:
            for corner in CORNERS:
                name = f"sdc_{mode}_{corner}"
                sessions.append(run_session(name, ["sta", "-no_init", "-no_splash", "-exit",
                                                   script(f"{name}.tcl", sta_script(directory, mode, corner))], work))

    problems = [f"missing view {name}" for name in missing]
    report = []

    # Yosys writes its own log; the errors there count too
    for power in (False, True):
        name = "netlist_pg" if power else "netlist"
        yosys_log = os.path.join(work, f"{name}.yosys.log")
        if wanted("netlist") and os.path.isfile(yosys_log):
            with open(yosys_log) as log:
                text = log.read()
            session = next(entry for entry in sessions if entry["name"] == name)
            top = re.search(r"=== aytos ===.*?Number of cells:\s+(\d+)", text, re.S) or \
                re.search(r"=== aytos ===.*?(\d+)\s+cells", text, re.S)
            if top:
                session["facts"].append(f"top aytos, {top.group(1)} cells")
                session["finished"] = True
            else:
                problems.append(f"{name}: no statistics of module aytos")
            for line in text.splitlines():
                if WARNING.match(line):
                    entry = session["warnings"].setdefault(message_key(line), [0, line.strip()])
                    entry[0] += 1

    for session in sessions:
        if session["status"] != 0:
            problems.append(f"{session['name']}: exit status {session['status']}")
        if not session["finished"]:
            problems.append(f"{session['name']}: did not reach its end")
        problems += [f"{session['name']}: {line.strip()}" for line in session["errors"]]
        if session["name"].startswith("sdc_"):
            with open(session["log"]) as log:
                text = log.read()
            annotation = re.search(r"Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially", text, re.S)
            if annotation:
                kinds = {}
                for pin in annotation.group(2).split():
                    kind = re.sub(r"\d+", "N", pin)
                    kinds[kind] = kinds.get(kind, 0) + 1
                common = ", ".join(f"{kind} x{count}" for kind, count in
                                   sorted(kinds.items(), key=lambda item: -item[1])[:6])
                session["facts"].append(f"unannotated drivers {annotation.group(1)} ({common}, ...), "
                                        f"partially annotated {annotation.group(3)}")
            else:
                problems.append(f"{session['name']}: no parasitic annotation report")

    # Content: pins against the netlist's ports, corners in order
    for session in sessions:
        for fact in session["facts"]:
            match = re.match(r"(?:signal pins|pins) (\d+): (.*)$", fact)
            if match and ports:
                names = set(match.group(2).replace("{", "").replace("}", "").split())
                buses = {name for name in names if any(port.startswith(name + "[") for port in ports)}
                names -= buses | {"VDD", "VSS"}
                if names != ports:
                    problems.append(f"{session['name']}: pins differ from the netlist's ports: "
                                    f"{sorted(names ^ ports)[:8]}")
    if wanted("gds"):
        session = next(entry for entry in sessions if entry["name"] == "gds")
        with open(session["log"]) as log:
            openings = sorted((float(x), float(y)) for x, y in re.findall(r"^OPENING (\S+) (\S+)$", log.read(), re.M))
        pad_list = os.path.join(directory, "doc", "pads.rst")
        listed = pad_list_centres(pad_list) if os.path.isfile(pad_list) else []
        if not listed:
            problems.append(f"gds: no pad list {pad_list} to compare the bond pads with")
        elif len(openings) != len(listed) or any(abs(a[0] - b[0]) > 0.05 or abs(a[1] - b[1]) > 0.05
                                                  for a, b in zip(openings, listed)):
            problems.append(f"gds: {len(openings)} bond-pad openings do not lie at the {len(listed)} centres "
                            f"of the pad list")
        else:
            report.append(f"bond-pad openings in the GDS: {len(openings)}, each at its centre in the pad list")

    if wanted("lib"):
        levels = {}
        for corner in CORNERS:
            path = os.path.join(directory, f"aytos_{corner}.lib")
            try:
                levels[corner] = mean_delay(path)
            except (OSError, ValueError) as problem:
                problems.append(f"lib_{corner}: {problem}")
        if len(levels) == len(CORNERS):
            slow, typ, fast = (levels[corner][0] for corner in CORNERS)
            report.append(f"mean cell delay of the timing arcs: slow {slow:.4f}, typical {typ:.4f}, fast {fast:.4f} ns")
            if not slow > typ > fast:
                problems.append("Liberty corners out of order: the mean cell delay must fall from slow to typical "
                                "to fast")

    with open(arguments.log, "w") as log:
        log.write(f"Hand-off read-back of {directory}, {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC\n\n")
        for session in sessions:
            count = sum(entry[0] for entry in session["warnings"].values())
            log.write(f"{session['name']}: status {session['status']}, {len(session['errors'])} errors, "
                      f"{count} warnings ({session['log']})\n")
            for fact in session["facts"]:
                log.write(f"    read {fact[:300]}\n")
            for key, (number, example) in sorted(session["warnings"].items(), key=lambda item: -item[1][0]):
                log.write(f"    warning x{number}: {example[:200]}\n")
        if wanted("sdc"):
            log.write("\nSlack above is as OpenSTA reads the hand-off views with its defaults, one corner a "
                      "session; sign-off's own run judges timing.\n")
        for line in report:
            log.write(f"\n{line}\n")
        log.write("\n")
        for problem in problems:
            log.write(f"MISS {problem}\n")
        log.write("READBACK " + ("FAIL" if problems else "PASS") + "\n")
    with open(arguments.log) as log:
        print(log.read(), end="")
    if problems:
        os.replace(arguments.log, arguments.log + ".failed")
    return 1 if problems else 0


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def manifest(arguments):
    directory = arguments.dir
    problems = []
    if not os.path.isfile(arguments.db):
        problems.append(f"no final database {arguments.db}")
        database_time = None
        database_sha = ""
    else:
        database_time = os.path.getmtime(arguments.db)
        database_sha = sha256(arguments.db)

    # Sign-off's run must have extracted this very database
    report_path = os.path.join(arguments.signoff, "report.json")
    inputs = {}
    verdict = "unknown"
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
        inputs = report.get("inputs", {})
        verdict = report.get("verdict", "unknown")
    except (OSError, ValueError) as problem:
        problems.append(f"sign-off report {report_path}: {problem}")
    judged = [(path, digest) for path, digest in inputs.items() if path.endswith("/aytos.odb")]
    if not judged:
        problems.append(f"{report_path} names no database")
    elif database_sha and all(digest != database_sha for _, digest in judged):
        problems.append(f"sign-off's parasitics in {arguments.signoff} are of {judged[0][0]}, "
                        f"not of {arguments.db} as it is now")
    gds_digests = [digest for path, digest in inputs.items() if path.endswith(".gds")]

    commit = git("rev-parse", "--short=12", "HEAD") or "unknown"
    if git("status", "--porcelain", "--untracked-files=no"):
        commit += " with uncommitted changes"

    rows = []
    for name in view_files() + ["readback.log"]:
        path = os.path.join(directory, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"missing or empty view {name}")
            continue
        source = {"aytos_scan_chains.txt": "aytos.v", "aytos_scan_vectors.txt": "aytos_scan_chains.txt",
                  "readback.log": "the files above"}.get(name, arguments.db)
        if name.endswith(".spef"):
            source = os.path.join(arguments.signoff, "parasitics", name[len("aytos_"):])
        elif name == "aytos.gds":
            source = arguments.gds
        if database_time is not None and os.path.getmtime(path) < database_time:
            problems.append(f"{name} is older than {arguments.db}")
        digest = sha256(path)
        if name.endswith(".spef") or name == "aytos.gds":
            if not os.path.isfile(source):
                problems.append(f"{name}: no source {source}")
            else:
                if database_time is not None and os.path.getmtime(source) < database_time:
                    problems.append(f"{source} is older than {arguments.db}")
                if sha256(source) != digest:
                    problems.append(f"{name} differs from its source {source}")
        if name == "aytos.gds" and gds_digests and digest not in gds_digests:
            problems.append(f"aytos.gds is not the GDS that {report_path} judged")
        rows.append((name, os.path.getsize(path), digest, source))

    # Every stage's database, so that a later build or change can be compared
    stage_rows = []
    for path in arguments.stage_db or []:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"missing or empty stage database {path}")
            continue
        stage_rows.append((path, os.path.getsize(path), sha256(path)))

    if problems:
        for problem in problems:
            print(f"MISS {problem}")
        print("HANDOFF FAIL")
        return 1

    width = max(len(row[0]) for row in rows)
    with open(arguments.out, "w") as out_file:
        out_file.write("Aytos-CSE hand-off\n")
        out_file.write("Generated by scripts/handoff.py (make handoff) from the build; do not edit.\n")
        out_file.write(f"stage     {arguments.stage}\n")
        out_file.write(f"commit    {commit}\n")
        out_file.write(f"database  {arguments.db} sha256 {database_sha}\n")
        out_file.write(f"sign-off  {arguments.signoff} (verdict {verdict}), parasitics of that database\n")
        out_file.write(f"gds       {'judged by that run' if gds_digests else 'not listed by that run'}\n\n")
        out_file.write(f"{'file':{width}s}  {'bytes':>11s}  sha256{' ' * 58}  from\n")
        for name, size, digest, source in rows:
            out_file.write(f"{name:{width}s}  {size:11d}  {digest}  {source}\n")
        if stage_rows:
            stage_width = max(len(row[0]) for row in stage_rows)
            out_file.write(f"\n{'stage database':{stage_width}s}  {'bytes':>11s}  sha256\n")
            for path, size, digest in stage_rows:
                out_file.write(f"{path:{stage_width}s}  {size:11d}  {digest}\n")
    print(f"wrote {arguments.out}: {len(rows)} files, stage {arguments.stage}, commit {commit}")
    print("HANDOFF PASS")
    return 0


# -----------------------------------------------------------------------------
# Committed tables against the final layout's
# -----------------------------------------------------------------------------
def table_rows(path):
    with open(path) as table:
        return [line.rstrip() for line in table if not line.startswith("..")]


def tables(arguments):
    stale = []
    for name in arguments.names:
        built = os.path.join(arguments.built, name)
        committed = os.path.join(arguments.committed, name)
        if not os.path.isfile(built):
            stale.append(f"{name}: not built")
        elif not os.path.isfile(committed):
            stale.append(f"{committed}: not committed")
        elif table_rows(built) != table_rows(committed):
            changed = sum(1 for old, new in zip(table_rows(committed), table_rows(built)) if old != new)
            stale.append(f"{committed}: {changed} lines differ from the final layout's")
    for line in stale:
        print(f"MISS {line}")
    if stale:
        print("TABLES FAIL: run make doc-tables and commit doc/generated")
        return 1
    with open(arguments.out, "w") as out_file:
        out_file.write("".join(f"{name} matches\n" for name in arguments.names))
    print(f"TABLES PASS: {len(arguments.names)} tables match the final layout")
    return 0


# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
def fault_copy(directory, work):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for name in view_files() + ["readback.log"]:
        source = os.path.abspath(os.path.join(directory, name))
        if name.endswith((".gds", ".spef")):
            os.symlink(source, os.path.join(work, name))
        else:
            shutil.copy2(source, os.path.join(work, name))


def fault(arguments):
    caught = 0
    cases = []

    # Liberty cut in the middle of a group
    work = os.path.join(arguments.work, "cut_liberty")
    fault_copy(arguments.dir, work)
    path = os.path.join(work, "aytos_typ_1p20V_25C.lib")
    with open(path) as liberty:
        text = liberty.read()
    with open(path, "w") as liberty:
        liberty.write(text[:len(text) // 2])
    cases.append(("cut typical Liberty", ["readback", "--dir", work, "--log", os.path.join(work, "readback.log"),
                                          "--only", "lib"], r"MISS lib_typ_1p20V_25C"))

    # Fast view written with the slow delays
    work = os.path.join(arguments.work, "slow_as_fast")
    fault_copy(arguments.dir, work)
    with open(os.path.join(work, "aytos_slow_1p08V_125C.lib")) as liberty:
        text = liberty.read().replace("aytos_slow", "aytos_fast")
    with open(os.path.join(work, "aytos_fast_1p32V_m40C.lib"), "w") as liberty:
        liberty.write(text)
    cases.append(("slow delays in the fast view", ["readback", "--dir", work, "--log",
                                                   os.path.join(work, "readback.log"), "--only", "lib"],
                  r"MISS Liberty corners out of order"))

    # Netlist older than the database
    work = os.path.join(arguments.work, "old_netlist")
    fault_copy(arguments.dir, work)
    old = os.path.getmtime(arguments.db) - 3600
    os.utime(os.path.join(work, "aytos.v"), (old, old))
    cases.append(("netlist older than the database", ["manifest", "--dir", work, "--db", arguments.db, "--gds",
                                                      arguments.gds, "--signoff", arguments.signoff, "--stage",
                                                      arguments.stage, "--out", os.path.join(work, "manifest.txt")],
                  r"MISS aytos.v is older than"))

    # A stage database that was never built
    work = os.path.join(arguments.work, "missing_stage")
    fault_copy(arguments.dir, work)
    missing = os.path.join(work, "no_stage", "aytos.odb")
    cases.append(("stage database missing", ["manifest", "--dir", work, "--db", arguments.db, "--gds",
                                             arguments.gds, "--signoff", arguments.signoff, "--stage",
                                             arguments.stage, "--stage-db", arguments.db, missing,
                                             "--out", os.path.join(work, "manifest.txt")],
                  r"MISS missing or empty stage database"))

    # A signal pin of the abstract above the signal routing's top layer
    work = os.path.join(arguments.work, "pin_above_top")
    fault_copy(arguments.dir, work)
    path = os.path.join(work, "aytos.lef")
    with open(path) as lef:
        text = lef.read()
    raised, count = re.subn(r"(PIN core_clk\n(?:(?!END core_clk).*\n)*?\s*LAYER )Metal5( ;)", r"\1TopMetal2\2", text,
                            count=1)
    if count != 1:
        print("pin above the top layer: core_clk has no Metal5 shape in the abstract to raise")
        return 1
    with open(path, "w") as lef:
        lef.write(raised)
    cases.append(("signal pin above Metal5", ["readback", "--dir", work, "--log", os.path.join(work, "readback.log"),
                                              "--only", "lef"], r"MISS lef: Error: signal pin core_clk on TopMetal2"))

    for title, command, expected in cases:
        result = subprocess.run([sys.executable, os.path.abspath(__file__)] + command, capture_output=True, text=True)
        found = re.search(expected, result.stdout)
        good = result.returncode != 0 and found
        caught += bool(good)
        print(f"{title}: exit {result.returncode}, {'caught' if good else 'NOT CAUGHT'}")
        if not good:
            print(result.stdout[-2000:])
    print(f"HANDOFF FAULTS {'PASS' if caught == len(cases) else 'FAIL'}: {caught} of {len(cases)} caught")
    return 0 if caught == len(cases) else 1


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hand-off read-back and manifest")
    commands = parser.add_subparsers(dest="command", required=True)

    readback_parser = commands.add_parser("readback", help="read every view with the tool that uses it")
    readback_parser.add_argument("--dir", required=True)
    readback_parser.add_argument("--log", required=True)
    readback_parser.add_argument("--only", help="gds, lef, lib, netlist, sdc, comma separated")

    for name in ("manifest", "fault"):
        sub = commands.add_parser(name)
        sub.add_argument("--dir", required=True)
        sub.add_argument("--db", required=True)
        sub.add_argument("--gds", required=True)
        sub.add_argument("--signoff", required=True)
        sub.add_argument("--stage", required=True)
        sub.add_argument("--stage-db", nargs="*", help="stage databases listed with their checksums")
        if name == "manifest":
            sub.add_argument("--out", required=True)
        else:
            sub.add_argument("--work", required=True)

    tables_parser = commands.add_parser("tables", help="committed tables against the built ones")
    tables_parser.add_argument("--built", required=True)
    tables_parser.add_argument("--committed", required=True)
    tables_parser.add_argument("--out", required=True)
    tables_parser.add_argument("names", nargs="+")

    arguments = parser.parse_args()
    handlers = {"readback": readback, "manifest": manifest, "tables": tables, "fault": fault}
    try:
        return handlers[arguments.command](arguments)
    except (OSError, ValueError) as problem:
        print(f"handoff: {problem}")
        print("HANDOFF FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
