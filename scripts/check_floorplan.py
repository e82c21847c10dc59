#!/usr/bin/env python3
import argparse
import importlib.util
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from routed_layout import parse_clock_report

REPO = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
PARTITION_TOP_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UTILIZATION_TOLERANCE = 0.06           # placed against planned, absolute
CLOCK_PIN_TOLERANCE = 1.0              # um
SLVT_LIMIT = 0.28
STAGES = {"gp": "3_3_place_gp.odb", "place": "3_place.odb", "grt": "5_1_grt.odb", "final": "6_final.odb"}
ROUTED = ("grt", "final")
INSERTION_LIMIT = 200.0                # ps at SS, partition clock pin to sinks

DUMP_TCL = r"""
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set P $::env(CHECK_PLATFORM)
read_lef $P/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $P/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(CHECK_ODB)
# The flow adds buffers after the grid and connects their supplies only at
# the end, by the rules that the grid script stored.
global_connect
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CHECK_JSON) w]
puts $out "\{"

set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "\"die\": \[[expr {[$die xMin]/$micron}], [expr {[$die yMin]/$micron}], [expr {[$die xMax]/$micron}], [expr {[$die yMax]/$micron}]\],"
puts $out "\"core\": \[[expr {[$core xMin]/$micron}], [expr {[$core yMin]/$micron}], [expr {[$core xMax]/$micron}], [expr {[$core yMax]/$micron}]\],"

# INSTANCES
set macros {}
set cells {}
set cell_area 0.0
set fill_area 0.0
set cell_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set geometry "[expr {[$box xMin]/$micron}], [expr {[$box yMin]/$micron}], [expr {[$box xMax]/$micron}], [expr {[$box yMax]/$micron}]"
  if {![$inst isPlaced]} { incr unplaced }
  if {[$master isBlock]} {
    set supplies {}
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        set net [$term getNet]
        lappend supplies "[json_string [[$term getMTerm] getName]]: [json_string [expr {$net eq {NULL} ? {} : [$net getName]}]]"
      }
    }
    lappend macros "\{\"name\": [json_string [$inst getName]], \"master\": [json_string [$master getName]], \"orient\": [json_string [$inst getOrient]], \"status\": [json_string [$inst getPlacementStatus]], \"box\": \[$geometry\], \"supplies\": \{[join $supplies {, }]\}\}"
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  }
  incr cell_count
  set physical [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]}]
  set open_supply 0
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} { set open_supply 1 }
  }
  lappend cells "\[[json_string [$master getName]], $geometry, $physical, $open_supply\]"
}
puts $out "\"macros\": \[[join $macros ",\n"]\],"
puts $out "\"cells\": \[[join $cells ",\n"]\],"
puts $out "\"cell_area\": $cell_area,"
puts $out "\"fill_area\": $fill_area,"
puts $out "\"unplaced\": $unplaced,"
set legal [expr {![catch {check_placement -verbose} message]}]
puts $out "\"legal\": $legal, \"legal_message\": [json_string [expr {$legal ? {} : $message}]],"

# ROWS
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows "\[[expr {[$box xMin]/$micron}], [expr {[$box yMin]/$micron}], [expr {[$box xMax]/$micron}], [expr {[$box yMax]/$micron}]\]"
}
puts $out "\"rows\": \[[join $rows ", "]\],"

# PORTS
set ports {}
foreach term [$block getBTerms] {
  set shapes {}
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      lappend shapes "\[[json_string [[$shape getTechLayer] getName]], [expr {[$shape xMin]/$micron}], [expr {[$shape yMin]/$micron}], [expr {[$shape xMax]/$micron}], [expr {[$shape yMax]/$micron}]\]"
    }
  }
  lappend ports "[json_string [$term getName]]: \{\"type\": [json_string [$term getSigType]], \"shapes\": \[[join $shapes ", "]\]\}"
}
puts $out "\"ports\": \{[join $ports ",\n"]\},"

# SUPPLY WIRING
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} { lappend supply_layers [json_string [[$shape getTechLayer] getName]] }
    }
  }
}
puts $out "\"supply_layers\": \[[join [lsort -unique $supply_layers] ", "]\],"

# SCAN CHAINS
# Forward from each net through buffers to scan inputs and ports.
proc scan_sinks {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach term [$current getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} { lappend found "port:[$term getName]" }
    }
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found "flop:[$inst getName]"
      } elseif {[regexp {^(BUFx|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

set chains {}
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set members {}
  set end ""
  set problem ""
  set sinks [scan_sinks [$port getNet]]
  while {1} {
    if {[llength $sinks] != 1} {
      set problem "[llength $sinks] scan sinks after [expr {[llength $members] ? [lindex $members end] : {the input}}]"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match port:* $sink]} {
      set end [string range $sink 5 end]
      break
    }
    set name [string range $sink 5 end]
    if {$name in $members} {
      set problem "loop at $name"
      break
    }
    lappend members $name
    set sinks [scan_sinks [[[$block findInst $name] findITerm QN] getNet]]
  }
  lappend chains "\{\"input\": [json_string [$port getName]], \"output\": [json_string $end], \"problem\": [json_string $problem], \"length\": [llength $members], \"last\": [json_string [lindex $members end]]\}"
  incr index
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {![string match ICG* [$master getName]]} {
    lappend plain_flops [json_string [$inst getName]]
  }
}
puts $out "\"chains\": \[[join $chains ", "]\],"
puts $out "\"scan_flops\": $scan_flops,"
puts $out "\"plain_flops\": \[[join [lrange $plain_flops 0 19] ", "]\]"
puts $out "\}"
close $out
"""

TIMING_TCL = r"""
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set P $::env(CHECK_PLATFORM)
read_lef $P/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $P/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(CHECK_ODB)
puts "CHECK-SDC-BEGIN $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "CHECK-SDC-END"
puts "CHECK-SETUP-BEGIN"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
puts "CHECK-SETUP-END"
"""

GRID_TCL = r"""
set P $::env(CHECK_PLATFORM)
read_lef $P/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $P/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(CHECK_ODB)
global_connect
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  puts "CHECK-GRID $net [expr {$failed ? {open} : {connected}}]"
}
"""


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if passed:
            self.passes += 1
        else:
            self.failures += 1

    def close(self):
        print(f"{self.passes} passed, {self.failures} failed")
        return 1 if self.failures else 0

    def missing(self, name, what):
        self.check(name, False, f"missing {what}")


def load_floorplan_plan():
    path = REPO / "flow" / "floorplan.py"
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_settings(config, settings=None):
    """Variables set in a level's config.mk and the files it includes, in order."""
    settings = {} if settings is None else settings
    for line in config.read_text().splitlines():
        include = re.match(r"^-?include\s+(.*)$", line)
        if include:
            name = include.group(1).strip().replace("$(dir $(lastword $(MAKEFILE_LIST)))", str(config.parent) + "/")
            if "$(" not in name and Path(name).exists():
                read_settings(Path(name), settings)
            continue
        match = re.match(r"^(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def run_openroad(script, environment, log):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        inherited = {key: value for key, value in os.environ.items() if key != "SCAN_ENABLE_FREE"}
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", path],
            env={**inherited, **environment}, capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(path)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    distances = {
        "left": x0 - die[0],
        "right": die[2] - x1,
        "bottom": y0 - die[1],
        "top": die[3] - y1,
    }
    return min(distances, key=distances.get), min(distances.values())


def distance(box, other):
    """Gap between two boxes as a rectangular keep-out sees it."""
    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
    return max(dx, dy)


def port_matches(name, patterns):
    plain = name.replace("\\", "")
    for pattern in patterns:
        expression = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
        if re.match(expression, plain):
            return True
    return False


def check_layout(report, data, plan, settings, stage, start=None):
    die, core = data["die"], data["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in data["macros"])
    if stage in ROUTED:
        # The start target holds for the floorplan's sizing; the routed figure
        # leaves out the fill and decap cells, which cover every free site.
        report.check("start utilization", start is not None and abs(start - plan.utilization) <= UTILIZATION_TOLERANCE,
                     f"{100 * start:.1f}% of the core as the floorplan sized it, target {100 * plan.utilization:.0f}%"
                     f" +/- {100 * UTILIZATION_TOLERANCE:.0f} points" if start is not None else "no floorplan figure")
        utilization = (data["cell_area"] - data["fill_area"] + macro_area) / core_area
        report.check(f"{stage} utilization", True,
                     f"{100 * utilization:.1f}% of the core without fill and decap cells (reported, no limit)")
    else:
        utilization = (data["cell_area"] + macro_area) / core_area
        report.check("utilization", abs(utilization - plan.utilization) <= UTILIZATION_TOLERANCE,
                     f"{100 * utilization:.1f}% of the core, planned {100 * plan.utilization:.0f}%"
                     f" +/- {100 * UTILIZATION_TOLERANCE:.0f} points")
    report.check("placement", data["unplaced"] == 0, f"{data['unplaced']} instances unplaced")
    if stage != "gp":
        report.check("legal placement", bool(data["legal"]),
                     "check_placement is clean" if data["legal"] else data["legal_message"])

    # Tap, endcap, fill and decap cells count on neither side of the share.
    logic = [cell for cell in data["cells"] if not cell[5]]
    slvt = sum(1 for cell in logic if cell[0].endswith("_ASAP7_75t_SL"))
    share = slvt / len(logic) if logic else 1.0
    report.check("SLVT share", share <= SLVT_LIMIT,
                 f"{slvt} of {len(logic)} cells ({100 * share:.1f}%), limit {100 * SLVT_LIMIT:.0f}%"
                 f", {len(data['cells']) - len(logic)} physical-only cells not counted")

    # MACROS
    planned = [column for row in plan.rows for column in row]
    report.check("macro count", len(data["macros"]) == len(planned),
                 f"{len(data['macros'])} placed, {len(planned)} planned")
    for column in planned:
        matches = []
        for macro in data["macros"]:
            plain = macro["name"].replace("\\", "")
            found = re.search(column.pattern, plain)
            if macro["master"] == column.master and found:
                number = int(found.group(1)) if found.groups() else 0
                if number == column.index:
                    matches.append(macro)
        label = f"{column.master} {column.index}"
        if len(matches) != 1:
            report.check(f"macro {label}", False, f"{len(matches)} instances match {column.pattern}")
            continue
        macro = matches[0]
        report.check(f"macro {label} orientation", macro["orient"] == column.orientation,
                     f"{macro['name']} is {macro['orient']}, planned {column.orientation}")
    for macro in data["macros"]:
        box = macro["box"]
        on_grid = all(abs(value * 1000 - round(value * 1000)) < 1e-6 for value in box)
        report.check(f"macro {macro['name']} legal",
                     on_grid and macro["orient"] in ("R0", "MY") and macro["status"] in ("FIRM", "LOCKED", "COVER")
                     and box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6
                     and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6,
                     f"{macro['orient']} {macro['status']} at {box[0]:.3f} {box[1]:.3f}")
    overlaps = [(a["name"], b["name"]) for i, a in enumerate(data["macros"]) for b in data["macros"][i + 1:]
                if a["box"][0] < b["box"][2] - 1e-6 and b["box"][0] < a["box"][2] - 1e-6
                and a["box"][1] < b["box"][3] - 1e-6 and b["box"][1] < a["box"][3] - 1e-6]
    report.check("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs")

    # KEEP-OUTS
    if stage == "gp":
        print("INFO macro keep-out: not judged before legalization")
    elif "MACRO_ROWS_HALO_X" not in settings or "MACRO_ROWS_HALO_Y" not in settings:
        report.missing("macro halo", "MACRO_ROWS_HALO_X/Y in the flow settings")
    else:
        halo = min(float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
        intruders = 0
        closest = None
        for cell in data["cells"]:
            box = cell[1:5]
            for macro in data["macros"]:
                gap = distance(box, macro["box"])
                closest = gap if closest is None else min(closest, gap)
                if gap < halo - 0.01:
                    intruders += 1
        report.check("macro keep-out", intruders == 0,
                     f"{intruders} cells closer than {halo} um to a macro, closest {closest:.2f} um")

    # PINS
    ports = data["ports"]
    for edge, start, end, patterns in plan.pin_groups:
        names = [name for name in ports if port_matches(name, patterns)]
        if not names:
            report.missing(f"pins {patterns[0]}", "ports of the group")
            continue
        length = (die[3] - die[1]) if edge in ("left", "right") else (die[2] - die[0])
        low, high = start * length, end * length
        wrong = []
        for name in names:
            shapes = ports[name]["shapes"]
            if not shapes:
                wrong.append(f"{name} unplaced")
                continue
            side, gap = edge_of(shapes[0], die)
            position = (shapes[0][2] + shapes[0][4]) / 2 if edge in ("left", "right") else (shapes[0][1] + shapes[0][3]) / 2
            if side != edge or gap > 0.01 or not low - 0.5 <= position <= high + 0.5:
                wrong.append(f"{name} on {side} at {position:.2f}")
        report.check(f"pins {' '.join(patterns)}", not wrong,
                     f"{len(names)} on the {edge} edge between {low:.1f} and {high:.1f} um"
                     + (f"; {', '.join(wrong[:4])}" if wrong else ""))
    clock = ports.get("core_clk")
    if not clock or not clock["shapes"]:
        report.missing("clock pin", "core_clk pin shape")
    else:
        shape = clock["shapes"][0]
        side, _ = edge_of(shape, die)
        if plan.clock_edge in ("left", "right"):
            position, planned_position = (shape[2] + shape[4]) / 2, plan.clock_position * (die[3] - die[1])
        else:
            position, planned_position = (shape[1] + shape[3]) / 2, plan.clock_position * (die[2] - die[0])
        report.check("clock pin", side == plan.clock_edge and abs(position - planned_position) <= CLOCK_PIN_TOLERANCE,
                     f"{side} edge at {position:.2f} um, planned {plan.clock_edge} at {planned_position:.2f}")

    # LAYERS
    maximum = settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", maximum == PARTITION_TOP_LAYER,
                 f"MAX_ROUTING_LAYER {maximum}, partitions route up to {PARTITION_TOP_LAYER}")
    top = LAYERS.index(PARTITION_TOP_LAYER)
    high_pins = [name for name, port in ports.items()
                 for shape in port["shapes"] if shape[0] in LAYERS and LAYERS.index(shape[0]) > top]
    report.check("pin layers", not high_pins, f"{len(high_pins)} pins above {PARTITION_TOP_LAYER}")
    supply_pins = {name: port for name, port in ports.items() if port["type"] in ("POWER", "GROUND")}
    supply_layers = {shape[0] for port in supply_pins.values() for shape in port["shapes"]}
    report.check("supply pins", len(supply_pins) == 2 and supply_layers == {PARTITION_TOP_LAYER},
                 f"{sorted(supply_pins)} on {sorted(supply_layers)}")
    high_supply = [layer for layer in data["supply_layers"] if layer in LAYERS and LAYERS.index(layer) > top]
    report.check("grid layers", bool(data["supply_layers"]) and not high_supply,
                 f"supply wiring on {', '.join(data['supply_layers']) or 'no layer'}")

    # SCAN
    chains = data["chains"]
    wanted = int(settings.get("SCAN_CHAINS", "0"))
    report.check("scan chain count", wanted > 0 and len(chains) == wanted,
                 f"{len(chains)} scan inputs traced, {wanted} planned")
    chained = 0
    for index, chain in enumerate(chains):
        good = not chain["problem"] and chain["output"] == f"scan_out[{index}]" and chain["length"] > 0
        chained += chain["length"]
        report.check(f"scan chain {index}", good and "stage_first" not in chain["last"],
                     f"{chain['input']} to {chain['output'] or 'nowhere'}, {chain['length']} flops"
                     + (f", {chain['problem']}" if chain["problem"] else "")
                     + (", ends on a synchronizer's first stage" if "stage_first" in chain["last"] else ""))
    report.check("scan coverage", chained == data["scan_flops"] and not data["plain_flops"] and chained > 0,
                 f"{chained} of {data['scan_flops']} scan flops on chains, {len(data['plain_flops'])} flops without scan")


def start_utilization(floorplan, level, stat_text, core):
    """The floorplan generator's figure, from the synthesized area and the core."""
    cell_area, flops = floorplan.standard_area(stat_text)
    placed = (cell_area + flops * floorplan.SCAN_GROWTH) * floorplan.PLACEMENT_GROWTH
    return (placed + floorplan.macro_area(level)) / ((core[2] - core[0]) * (core[3] - core[1]))


def layer_order(name):
    return LAYERS.index(name) if name in LAYERS else len(LAYERS)


def check_routing(report, summary, stage):
    allowed = LAYERS[:LAYERS.index(PARTITION_TOP_LAYER) + 1]
    routing = summary["routing"]
    if routing["wired"]:
        used, source = routing["layers"], (f"{routing['wired']} of {routing['nets']} signal nets wired,"
                                           f" {len(routing['open'])} with two or more pins unwired")
    elif stage == "grt":
        used, source = summary["guides"], "global-route guides, no detailed wire yet"
    else:
        report.check("signal wire layers", False, f"none of {routing['nets']} signal nets has a detailed wire")
        return
    if not used:
        report.check("signal wire layers", False, f"no signal routing in the database ({source})")
        return
    high = [layer for layer in used if layer not in allowed]
    counts = ", ".join(f"{layer} {used[layer]}" for layer in sorted(used, key=layer_order))
    # A net without its wire at the end could stand on any layer.
    unread = routing["open"] if stage == "final" else []
    report.check("signal wire layers", not high and not unread,
                 f"{source}; {'shapes' if routing['wired'] else 'guides'} by layer {counts}; allowed M1 to {PARTITION_TOP_LAYER}"
                 + "".join(f"; {layer} first on {routing['examples'].get(layer, 'a guide')}" for layer in high)
                 + (f"; unwired {', '.join(unread[:3])}" if unread else ""))


def check_clock(report, text, name):
    parsed = parse_clock_report(text)
    latency = parsed["latency"].get("core_clk", {}).get("rise-rise")
    if latency is None:
        report.missing("clock insertion", f"core_clk rise latency in {name}")
    else:
        low, high = latency[:2]
        report.check("clock insertion", high < INSERTION_LIMIT,
                     f"{low:.1f} to {high:.1f} ps from core_clk to the register clock pins at SS,"
                     f" limit {INSERTION_LIMIT:.0f} ps")
    skew = parsed["skew"].get("core_clk")
    if skew is None or latency is None:
        report.missing("clock skew", f"core_clk setup skew in {name}")
    else:
        spread = latency[2] if len(latency) > 2 else latency[1] - latency[0]
        report.check("clock skew", True,
                     f"{skew:.1f} ps setup skew with uncertainty, {spread:.1f} ps latency spread"
                     " (reported, no limit)")


def run_helper(arguments, log):
    helper = Path(__file__).resolve().parent / "routed_layout.py"
    result = subprocess.run(["openroad", "-python", "-exit", str(helper)] + arguments,
                            capture_output=True, text=True, timeout=3600)
    log.write_text(result.stdout + result.stderr)
    return result.returncode


def check_timing_setup(report, output, mode):
    """Constraint checks from an openroad session's log."""
    sdc = re.search(r"CHECK-SDC-BEGIN.*?\n(.*?)CHECK-SDC-END", output, re.DOTALL)
    setup = re.search(r"CHECK-SETUP-BEGIN\n(.*?)CHECK-SETUP-END", output, re.DOTALL)
    if not sdc or not setup:
        report.missing(f"{mode} session", "a section of the openroad log")
        return
    unmatched = [line for line in sdc.group(1).splitlines()
                 if re.search(r"(WARNING|ERROR) STA-\d+", line) and re.search(r"not found|matches nothing|no .* objects", line)]
    errors = [line for line in sdc.group(1).splitlines() if "ERROR" in line or line.startswith("Error")]
    report.check(f"{mode} constraints match", not unmatched and not errors,
                 f"{len(unmatched)} unmatched, {len(errors)} errors" + (f"; {(unmatched + errors)[0].strip()}" if unmatched or errors else ""))
    lines = [line for line in setup.group(1).splitlines() if line.strip()]
    report.check(f"{mode} constrained", not lines,
                 "check_setup is clean" if not lines else f"{len(lines)} lines, first: {lines[0].strip()}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed partition and its flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=["plane_engine", "forward_unit"])
    parser.add_argument("--build-root", type=Path, default=REPO / "build")
    parser.add_argument("--stage", choices=sorted(STAGES), default="place",
                        help="place: the placed database; gp: the database after global placement, "
                             "with the constraint and supply checks that CI makes; final: the finished "
                             "database with its wires and stage reports; grt: the same on global routing")
    parser.add_argument("--config", type=Path, help="level config (default flow/LEVEL/config.mk)")
    parser.add_argument("--odb", type=Path, help="database (default the ORFS result of the stage)")
    parser.add_argument("--constraints", type=Path, default=REPO / "constraints",
                        help="folder of the LEVEL_MODE.sdc files")
    parser.add_argument("--work", type=Path, help="folder for the check's own dumps and logs (default BUILD/LEVEL)")
    arguments = parser.parse_args()

    report = Report()
    floorplan = load_floorplan_plan()
    plan = floorplan.LEVELS[arguments.level]
    config = arguments.config or REPO / "flow" / arguments.level / "config.mk"
    build = arguments.build_root.resolve()
    orfs = build / "orfs"
    results = orfs / "results" / "asap7" / arguments.level / "base"
    logs = orfs / "logs" / "asap7" / arguments.level / "base"
    reports = orfs / "reports" / "asap7" / arguments.level / "base"
    odb = arguments.odb or results / STAGES[arguments.stage]
    stage_reports = build / arguments.level
    work = arguments.work.resolve() if arguments.work else stage_reports

    required = [config, odb, reports / "scan_chains.rpt"]
    required += [logs / name for name in ("2_1_floorplan.log", "2_4_floorplan_pdn.log", "3_3_place_gp.log")]
    if arguments.stage == "place":
        required += [logs / "3_5_place_dp.log", stage_reports / "place_timing.rpt"]
    if arguments.stage in ROUTED:
        required += [reports / "synth_stat.txt", stage_reports / f"{arguments.stage}_timing.rpt",
                     stage_reports / f"{arguments.stage}_clock.rpt"]
    missing = [path for path in required if not path.exists()]
    for path in missing:
        report.missing("input", str(path))
    if missing:
        return report.close()

    work.mkdir(parents=True, exist_ok=True)
    settings = read_settings(config)
    sections = {f"{arguments.stage}_timing.rpt": ["wns", "tns"]} if arguments.stage != "gp" else {}
    for name, words in sections.items():
        text = (stage_reports / name).read_text()
        for word in words:
            report.check(f"report {name} {word}", re.search(rf"(?mi)^{word}\b", text) is not None,
                         "section present" if re.search(rf"(?mi)^{word}\b", text) else "section missing")
    chains_report = (reports / "scan_chains.rpt").read_text()
    report.check("scan report", len(re.findall(r"(?m)^chain \d+ length \d+", chains_report)) == int(settings.get("SCAN_CHAINS", "0")),
                 f"{len(chains_report.splitlines())} chains in scan_chains.rpt")
    text = (logs / "2_1_floorplan.log").read_text()
    report.check("scan swap", "FLW-0903" in text,
                 "flop swap reported in the floorplan log" if "FLW-0903" in text else "no swap in the floorplan log")

    macro_lefs = " ".join(str(PLATFORM / "lef" / f"{name}.lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"))
    environment = {"CHECK_PLATFORM": str(PLATFORM), "CHECK_ODB": str(odb), "CHECK_MACRO_LEFS": macro_lefs}
    dump = work / f"check_{arguments.stage}.json"
    environment["CHECK_JSON"] = str(dump)
    code, output = run_openroad(DUMP_TCL, environment, work / f"check_{arguments.stage}_dump.log")
    if code != 0 or not dump.exists():
        report.check("database dump", False, f"openroad exited {code}; see {work / f'check_{arguments.stage}_dump.log'}")
        return report.close()
    data = json.loads(dump.read_text())
    start = None
    if arguments.stage in ROUTED:
        try:
            start = start_utilization(floorplan, plan, (reports / "synth_stat.txt").read_text(), data["core"])
        except ValueError as error:
            print(f"synth_stat.txt: {error}")
    check_layout(report, data, plan, settings, arguments.stage, start)

    if arguments.stage in ROUTED:
        summary = work / f"check_{arguments.stage}_routing.json"
        log = work / f"check_{arguments.stage}_routing.log"
        summary.unlink(missing_ok=True)
        code = run_helper(["summary", str(odb), str(summary)], log)
        if code != 0 or not summary.exists():
            report.check("signal wire layers", False, f"openroad exited {code}; see {log}")
        else:
            check_routing(report, json.loads(summary.read_text()), arguments.stage)
        name = f"{arguments.stage}_clock.rpt"
        check_clock(report, (stage_reports / name).read_text(), name)

    grid_odb = results / "2_floorplan.odb" if arguments.stage == "gp" else odb
    grid_environment = {**environment, "CHECK_ODB": str(grid_odb)}
    code, output = run_openroad(GRID_TCL, grid_environment, work / f"check_{arguments.stage}_grid.log")
    for net in ("VDD", "VSS"):
        found = re.search(rf"CHECK-GRID {net} (\w+)", output)
        report.check(f"grid {net}", code == 0 and found is not None and found.group(1) == "connected",
                     f"check_power_grid on {grid_odb.name}: {found.group(1) if found else 'no result'}")

    if arguments.stage == "gp":
        libraries = sorted(str(path) for path in (PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*")
                           if re.search(r"_(AO|INVBUF|OA|SIMPLE|SEQ)_(RVT|LVT|SLVT)_SS", path.name))
        libraries += [str(PLATFORM / "lib" / "NLDM" / f"{name}.lib") for name in ("fakeram_256x128", "fakeram7_256x32")]
        for mode in ("func", "shift"):
            sdc = arguments.constraints / f"{arguments.level}_{mode}.sdc"
            if not sdc.exists():
                report.missing(f"{mode} constraints", str(sdc))
                continue
            mode_environment = {**environment, "CHECK_LIBS": " ".join(libraries), "CHECK_SDC": str(sdc)}
            code, output = run_openroad(TIMING_TCL, mode_environment, work / f"check_{mode}.log")
            if code != 0:
                report.check(f"{mode} session", False, f"openroad exited {code}; see {work / f'check_{mode}.log'}")
                continue
            check_timing_setup(report, output, mode)
        open_supplies = sum(cell[-1] for cell in data["cells"])
        open_macro_supplies = [m["name"] for m in data["macros"] if not all(m["supplies"].values()) or not m["supplies"]]
        report.check("supplies connected", open_supplies == 0 and not open_macro_supplies,
                     f"{open_supplies} cells and {len(open_macro_supplies)} macros with an open supply pin")

    return report.close()


if __name__ == "__main__":
    sys.exit(main())
