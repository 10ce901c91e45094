#!/usr/bin/env python3
# Lane power counted by the top
import argparse
import json
import sys
import tomllib

NAME = "lane_power"

# The top counts a lane at its figure rounded up to the next half mW
STALE_MW = 0.5


def fail(reason):
    print(f"CHECK {NAME} FAIL: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-report", default="build/signoff/rdo_lane/report.json")
    parser.add_argument("--top-config", default="signoff/cuero_rdo.toml")
    args = parser.parse_args()

    # Read the lane's sign-off figure
    try:
        with open(args.lane_report) as stream:
            figures = json.load(stream).get("figures", {})
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {args.lane_report}: {error}")
    if not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"{args.lane_report} gives no power_mw")
    lane = float(figures["power_mw"])

    # Read the figure that the top's sign-off counts for each lane
    try:
        with open(args.top_config, "rb") as stream:
            power = tomllib.load(stream).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.top_config}: {error}")
    counted = power.get("macro_mw", {}).get("rdo_lane")
    if not isinstance(counted, (int, float)):
        fail(f"{args.top_config} sets no power.macro_mw.rdo_lane")

    # Compare them
    print(f"{NAME}: the lane's sign-off gives {lane:.2f} mW, the top counts {counted:.2f} mW a lane")
    if counted < lane:
        fail(f"the top counts {counted} mW a lane, under the lane's {lane:.2f} mW")
    if counted > lane + STALE_MW:
        fail(f"the top counts {counted} mW a lane, over {STALE_MW} mW above the lane's {lane:.2f} mW")
    print(f"CHECK {NAME} PASS")


if __name__ == "__main__":
    main()
