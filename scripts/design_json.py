#!/usr/bin/env python3
"""Writes design.json and designs/NAME.json, the source lists that sign-off reads."""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

PACKAGES = ["rtl/placer_dhr_pkg.sv", "rtl/placer_dhr_twiddle_pkg.sv"]

COMMON = ["clock_gate", "complex_multiplier", "sram_256x128"]

ENGINE = ["plane_engine", "engine_phasor", "inverse_fft", "inverse_fft_stage",
          "engine_corner_turn", "intensity_accumulator", "sram_256x32"]

FORWARD = ["forward_unit", "forward_fft", "forward_fft_stage", "carrier_mixer",
           "forward_corner_turn"]

TOP = ["placer_dhr", "rx_phy", "clock_mux", "synchronizer", "reset_synchronizer",
       "receive_fifo", "receive_slice", "link_parser", "pixel_unpacker", "register_file", "frame_tracker",
       "link_counters", "result_link", "focus_controller", "spectrum_buffer",
       "wavenumber_table", "broadcast_sequencer", "broadcast_station", "plane_variance",
       "restoring_divider", "golden_section", "plane_ranking", "sram_256x64"]

BENCH_FILES = ["tb/phy_feed_pkg.sv", "tb/placer_dhr_tb.sv"]

RUNS = [
    "+case=workload +pace=period",
    "+case=fast +pace=fast",
    "+case=back_to_back +pace=none",
    "+case=config +pace=period",
    "+case=core_reset +pace=period",
    "+case=link_reset +pace=period",
    "+case=resets +sweep=1",
    "+case=malformed +seed=2",
    "+case=backpressure +pace=period",
    "+case=overflow +word_ns=4",
    "+case=search +pace=period",
    "+case=dark +pace=period",
]

CLOCK = {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}

# ECO pixel_ready: the frozen RTL with its patch applied, in the copy that make
# writes (make eco-rtl)
ECO_RTL = "build/eco/pixel_ready/rtl/"


def sources(modules):
    return ["rtl/%s.sv" % name for name in modules]


def design(top, files, reset, bench, macros, more_resets=None):
    entry = {
        "top": top,
        "files": PACKAGES + files,
        "inc": [],
        "clocks": [CLOCK],
        "reset": reset,
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/placer_dhr_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "flow/%s/config.mk" % top,
                 "sdc": ["constraints/%s_func.sdc" % top, "constraints/%s_shift.sdc" % top]},
        "goal": {"figure": "bench_frame_cycles", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if more_resets:
        entry["more_resets"] = more_resets
    return entry


def bench(files, instance=None):
    entry = {"top": "placer_dhr_tb", "files": files + BENCH_FILES, "inc": [],
             "data": ["tests/cases"], "seconds": 40, "timescale": "1ns/1ps", "plusargs": RUNS}
    if instance:
        entry["instance"] = instance
    return entry


def partition(top, own, macros, instance):
    own_files = sources(own + COMMON)
    rest = [path for path in sources(TOP + FORWARD + ENGINE + COMMON) if path not in own_files]
    reset = {"port": "core_rst_n", "active": "low", "sync": True}
    return design(top, own_files, reset, bench(PACKAGES + rest, instance), macros)


def eco(entry):
    copy = json.loads(json.dumps(entry))
    copy["files"] = [path.replace("rtl/", ECO_RTL, 1) for path in copy["files"]]
    copy["bench"]["files"] = [path.replace("rtl/", ECO_RTL, 1) for path in copy["bench"]["files"]]
    return copy


def main():
    everything = sources(TOP + FORWARD + ENGINE + COMMON)
    top_reset = {"port": "core_rst_n", "active": "low", "sync": False}
    link_reset = [{"port": "link_rst_n", "active": "low", "sync": False}]
    outputs = {
        "design.json": design("placer_dhr", everything, top_reset, bench([]),
                              ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "rx_phy",
                               "plane_engine", "forward_unit"], link_reset),
        "designs/plane_engine.json": partition("plane_engine", ENGINE,
                                               ["fakeram_256x128", "fakeram7_256x32"],
                                               "dut.u_plane0"),
        "designs/forward_unit.json": partition("forward_unit", FORWARD, ["fakeram_256x128"],
                                               "dut.u_forward"),
    }
    outputs["designs/forward_unit_pixel_ready.json"] = eco(outputs["designs/forward_unit.json"])
    outputs["designs/placer_dhr_pixel_ready.json"] = eco(outputs["design.json"])
    check = "--check" in sys.argv
    stale = []
    for name, content in outputs.items():
        text = json.dumps(content, indent=1) + "\n"
        path = ROOT / name
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
            continue
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    if stale:
        print("out of date: " + ", ".join(stale))
        sys.exit(1)


if __name__ == "__main__":
    main()
