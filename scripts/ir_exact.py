#!/usr/bin/env python3
import argparse
import glob
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def slow_libs(platform):
    """Slow-corner cells of the three threshold flavours, then the SRAM and
    PHY views, which only seed switching activity."""
    libs = []
    for flavour in ("RVT", "LVT", "SLVT"):
        cells = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*")))
        if not cells:
            raise SystemExit(f"no slow-corner {flavour} cells under {platform}")
        libs += cells
    for sram in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"):
        libs.append(os.path.join(platform, "lib", "NLDM", f"{sram}.lib"))
    libs.append(os.path.join(HERE, "..", "views", "rx_phy_ss.lib"))
    return libs


def pairs(values, what):
    result = []
    for value in values:
        if "=" not in value:
            raise SystemExit(f"{what} takes MASTER=VALUE, got {value}")
        result += value.split("=", 1)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", help="defaults to the database's name with .sdc")
    parser.add_argument("--spef", default="", help="parasitics; placement estimates when absent")
    parser.add_argument("--plan-dir", default="", help="floorplan folder with vdd.vsrc, vss.vsrc and vdda.vsrc (top only)")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=FOLDER",
                        help="a partition's own run, for its power and drop")
    parser.add_argument("--estimate", action="append", default=[], metavar="MASTER=WATTS",
                        help="estimated workload power of a partition without a run")
    parser.add_argument("--liberty", action="append", default=[], help="further macro views, such as the partitions'")
    parser.add_argument("--instance-power", default="",
                        help="per-instance power (TSV with instance and total_w), such as sign-off's power/instances.tsv")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sdc = args.sdc or os.path.splitext(args.odb)[0] + ".sdc"
    libs = slow_libs(args.platform) + [os.path.abspath(path) for path in args.liberty]
    for path in [args.odb, sdc] + libs + ([args.spef] if args.spef else []) + ([args.instance_power] if args.instance_power else []):
        if not os.path.exists(path):
            raise SystemExit(f"missing {path}")

    os.makedirs(args.out, exist_ok=True)
    env = dict(os.environ)
    env.update({
        "IR_ODB": os.path.abspath(args.odb),
        "IR_SDC": os.path.abspath(sdc),
        "IR_SPEF": os.path.abspath(args.spef) if args.spef else "",
        "IR_PLAN_DIR": os.path.abspath(args.plan_dir) if args.plan_dir else "",
        "IR_LIBERTY": " ".join(libs),
        "IR_RC_TCL": os.path.join(args.platform, "setRC.tcl"),
        "IR_SUPPLY": str(args.supply),
        "IR_OUT": os.path.abspath(args.out),
        "IR_PARTITIONS": " ".join(pairs(args.partition, "--partition")),
        "IR_ESTIMATES": " ".join(pairs(args.estimate, "--estimate")),
        "IR_INSTANCE_POWER": os.path.abspath(args.instance_power) if args.instance_power else "",
    })
    # Results of an earlier run must not stand in for this one's.
    report = os.path.join(args.out, "ir_exact.rpt")
    for name in ("ir_exact.rpt", "ir_exact.csv"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(HERE, "ir_exact.tcl")]
    with open(os.path.join(args.out, "ir_exact.log"), "w") as log:
        status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT).returncode

    # A run that stopped before its report is a failure whatever its status.
    if not os.path.exists(report):
        print(f"no report; see {os.path.join(args.out, 'ir_exact.log')}")
        return 1
    print(open(report).read(), end="")
    return 1 if status else 0


if __name__ == "__main__":
    sys.exit(main())
