#!/usr/bin/env python3
import argparse
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
CORE_MARGIN = 1.08
SCAN_GROWTH = 0.3645 - 0.2916          # SDFHx1 over DFFHQNx1, um2 per flop
PLACEMENT_GROWTH = 1.05                # port buffers and repair at placement

MACRO_SIZES = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeram_256x64": (16.72, 42.0),
    "fakeram7_256x32": (8.36, 42.0),
}


@dataclass
class Column:
    master: str
    pattern: str
    index: int
    orientation: str
    gap_before: float


@dataclass
class Level:
    planned: tuple
    utilization: float
    rows: list
    row_gap: float
    pin_groups: list
    clock_edge: str
    clock_position: float
    pin_layers: dict = field(default_factory=lambda: {"right": "M4", "left": "M4", "top": "M5", "bottom": "M5"})


# Facing pairs: the MY bank's pins and the R0 bank's pins share the channel
# between them, and each pair's backs abut.
CHANNEL = 12.0

LEVELS = {
    "plane_engine": Level(
        planned=(115.0, 150.0),
        utilization=0.52,
        rows=[[
            Column("fakeram_256x128", r"u_corner_turn\..*g_bank\[(\d+)\]", 0, "MY", 0.0),
            Column("fakeram_256x128", r"u_corner_turn\..*g_bank\[(\d+)\]", 1, "R0", CHANNEL),
            Column("fakeram_256x128", r"u_corner_turn\..*g_bank\[(\d+)\]", 2, "MY", 0.0),
            Column("fakeram_256x128", r"u_corner_turn\..*g_bank\[(\d+)\]", 3, "R0", CHANNEL),
            Column("fakeram7_256x32", r"u_phasor\.", 0, "MY", 0.0),
        ]],
        row_gap=0.0,
        # Mirrored copies stand above and below the die's centre line, so the
        # broadcast pins take the south end of the strip-facing edge.
        pin_groups=[
            ("right", 0.02, 0.13, ["bcast_valid", "bcast_first", "bcast_sample[*]", "bcast_kz[*]"]),
            ("right", 0.16, 0.44, ["pass_start", "pass_depth[*]", "config_shift[*]",
                                   "table_write", "table_address[*]", "table_data[*]"]),
            ("right", 0.56, 0.78, ["sum_valid", "sum_intensity[*]", "sum_square[*]"]),
            ("right", 0.80, 0.96, ["core_rst_n", "test_mode", "scan_en", "scan_in[*]", "scan_out[*]"]),
        ],
        clock_edge="right",
        clock_position=0.5,
    ),
    "forward_unit": Level(
        # The height is held to the column above the PHY; the width follows
        # from the area.
        planned=(155.0, 265.0),
        utilization=0.50,
        rows=[
            [
                Column("fakeram_256x128", r"u_corner_turn\..*g_bank\[(\d+)\]", 0, "MY", 0.0),
                Column("fakeram_256x128", r"u_corner_turn\..*g_bank\[(\d+)\]", 1, "R0", CHANNEL),
                Column("fakeram_256x128", r"u_corner_turn\..*g_bank\[(\d+)\]", 2, "MY", 0.0),
                Column("fakeram_256x128", r"u_corner_turn\..*g_bank\[(\d+)\]", 3, "R0", CHANNEL),
            ],
            [
                Column("fakeram_256x128", r"u_corner_turn\..*g_bank\[(\d+)\]", 4, "MY", 0.0),
                Column("fakeram_256x128", r"u_corner_turn\..*g_bank\[(\d+)\]", 5, "R0", CHANNEL),
                Column("fakeram_256x128", r"u_corner_turn\..*g_bank\[(\d+)\]", 6, "MY", 0.0),
                Column("fakeram_256x128", r"u_corner_turn\..*g_bank\[(\d+)\]", 7, "R0", CHANNEL),
            ],
        ],
        row_gap=6.0,
        # The die's horizontal channel meets the unit's east edge 81 to 93 um
        # above its south edge, so the spectrum port and the clock sit there.
        # The pixel input sits just below them, towards the link logic in that
        # channel (on the south edge it was some 260 um away, R21).
        pin_groups=[
            ("right", 0.10, 0.20, ["core_rst_n", "test_mode", "scan_en", "scan_in[*]", "scan_out[*]"]),
            ("right", 0.21, 0.27, ["pixel_valid", "pixel_data[*]", "pixel_first", "pixel_ready",
                                   "frame_abort", "config_column_offset[*]", "config_row_offset[*]"]),
            ("right", 0.28, 0.37, ["spectrum_write", "spectrum_address[*]", "spectrum_data[*]",
                                   "spectrum_done"]),
        ],
        clock_edge="right",
        clock_position=87.0 / 268.92,
    ),
}


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def on_track(value, pitch, offset):
    return round((value - offset) / pitch) * pitch + offset


def standard_area(stat_text):
    """Standard-cell area and flop count from a Yosys stat report."""
    area = 0.0
    flops = 0
    # With wrapped operators the report lists every adder choice; only the
    # design hierarchy section counts the cells that are used.
    if "=== design hierarchy ===" in stat_text:
        stat_text = stat_text.split("=== design hierarchy ===", 1)[1]
    for line in stat_text.splitlines():
        match = re.match(r"^\s+(\d+)\s+(\S+)\s+(\S+)_ASAP7_75t_\w+\s*$", line)
        if not match:
            continue
        count, cell_area, name = match.groups()
        area += float(cell_area)
        if name.startswith("DFF"):
            flops += int(count)
    if area == 0.0:
        raise ValueError("no standard cells in the stat report")
    return area, flops


def macro_area(level):
    total = 0.0
    for row in level.rows:
        for column in row:
            width, height = MACRO_SIZES[column.master]
            total += width * height
    return total


def outline(level, cell_area):
    """Core width and height at the level's utilization and planned aspect."""
    core_area = (cell_area + macro_area(level)) / level.utilization
    aspect = level.planned[1] / level.planned[0]
    width = snap_up(math.sqrt(core_area / aspect), 10 * SITE_WIDTH)
    height = snap_up(core_area / width, 4 * ROW_HEIGHT)
    needed = max(sum(MACRO_SIZES[c.master][0] + c.gap_before for c in row) for row in level.rows)
    if width < needed + 10.0:
        width = snap_up(needed + 10.0, 10 * SITE_WIDTH)
    return width, height


def macro_placements(level, core):
    x0, y0, x1, y1 = core
    placements = []
    top = y1
    for row in level.rows:
        row_height = max(MACRO_SIZES[c.master][1] for c in row)
        y = snap_down(top - row_height, M4_PITCH)
        x = x0
        for column in row:
            width, height = MACRO_SIZES[column.master]
            x = snap_up(x + column.gap_before, SITE_WIDTH)
            placements.append((column, round(x, 3), round(y, 3)))
            x += width
        top = y - level.row_gap
    return placements


def edge_span(edge, start, end, die):
    width, height = die
    length = height if edge in ("left", "right") else width
    return round(start * length, 3), round(end * length, 3)


def write_macro_tcl(level, placements):
    lines = [
        "set block [ord::get_db_block]",
        "",
        "proc macro_named {block master pattern index} {",
        "  set found {}",
        "  foreach inst [$block getInsts] {",
        "    if {[[$inst getMaster] getName] ne $master} continue",
        "    set plain [string map {\\\\ {}} [$inst getName]]",
        "    if {![regexp -- $pattern $plain -> number]} continue",
        "    if {$number eq \"\"} { set number 0 }",
        "    if {$number == $index} { lappend found [$inst getName] }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    utl::error FLW 910 \"$master $pattern $index matches [llength $found] instances\"",
        "  }",
        "  return [lindex $found 0]",
        "}",
        "",
        "# SRAMS",
    ]
    for column, x, y in placements:
        lines.append(
            f"place_macro -macro_name [macro_named $block {column.master} {{{column.pattern}}} {column.index}]"
            f" -location {{{x} {y}}} -orientation {column.orientation}"
        )
    count = len(placements)
    lines += [
        "",
        "# Every macro of the level has a place above.",
        "set placed 0",
        "foreach inst [$block getInsts] {",
        "  if {[[$inst getMaster] isBlock]} {",
        "    if {![$inst isFixed]} { utl::error FLW 911 \"[$inst getName] has no place in the floorplan\" }",
        "    incr placed",
        "  }",
        "}",
        f"if {{$placed != {count}}} {{ utl::error FLW 912 \"$placed macros placed, {count} planned\" }}",
    ]
    return "\n".join(lines) + "\n"


def write_io_tcl(level, die):
    width, height = die
    lines = ["# PIN SIDES"]
    for edge, start, end, patterns in level.pin_groups:
        low, high = edge_span(edge, start, end, die)
        names = " ".join(patterns)
        lines.append(
            f"set_io_pin_constraint -region {edge}:{low}-{high}"
            f" -pin_names [lmap port [get_ports {{{names}}}] {{get_full_name $port}}]"
        )
    if level.clock_edge in ("left", "right"):
        y = on_track(level.clock_position * height, M4_PITCH, M4_OFFSET)
        x = width if level.clock_edge == "right" else 0.0
        layer, size = level.pin_layers[level.clock_edge], "0.240 0.024"
    else:
        x = on_track(level.clock_position * width, M5_PITCH, M5_OFFSET)
        y = height if level.clock_edge == "top" else 0.0
        layer, size = level.pin_layers[level.clock_edge], "0.024 0.240"
    lines += [
        "",
        "# CLOCK PIN",
        f"place_pin -pin_name core_clk -layer {layer} -location {{{round(x, 3)} {round(y, 3)}}}"
        f" -pin_size {{{size}}} -force_to_die_boundary",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the floorplan files of a hardened partition for its ORFS run.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--synth-stat", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="fixed core size in um instead of the one derived from the area")
    arguments = parser.parse_args()
    level = LEVELS[arguments.level]

    try:
        cell_area, flops = standard_area(arguments.synth_stat.read_text())
    except (OSError, ValueError) as error:
        print(f"floorplan: {arguments.synth_stat}: {error}", file=sys.stderr)
        return 1
    placed_area = (cell_area + flops * SCAN_GROWTH) * PLACEMENT_GROWTH
    if arguments.size:
        core_width, core_height = arguments.size
    else:
        core_width, core_height = outline(level, placed_area)
    die = (round(core_width + 2 * CORE_MARGIN, 3), round(core_height + 2 * CORE_MARGIN, 3))
    core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 3), round(CORE_MARGIN + core_height, 3))
    utilization = (placed_area + macro_area(level)) / (core_width * core_height)

    arguments.output.mkdir(parents=True, exist_ok=True)
    make_text = (
        f"export DIE_AREA = 0 0 {die[0]} {die[1]}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n"
    )
    texts = {
        "floorplan.mk": make_text,
        "macro_placement.tcl": write_macro_tcl(level, macro_placements(level, core)),
        "io_constraints.tcl": write_io_tcl(level, die),
    }
    changed = any((arguments.output / name).read_text() != text
                  if (arguments.output / name).exists() else True
                  for name, text in texts.items())
    if changed:
        for name, text in texts.items():
            (arguments.output / name).write_text(text)

    planned_width, planned_height = level.planned
    print(f"{arguments.level}: standard cells {cell_area:.0f} um2, {flops} flops, "
          f"{placed_area:.0f} um2 expected after scan and placement")
    print(f"{arguments.level}: die {die[0]} x {die[1]} um (planned {planned_width} x {planned_height}), "
          f"expected utilization {100 * utilization:.1f}% (target {100 * level.utilization:.0f}%)"
          f"{'' if changed else ', unchanged'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
