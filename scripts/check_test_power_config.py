#!/usr/bin/env python3
# =============================================================================
# check_test_power_config.py    Test power configuration against the limits
# =============================================================================

# The memory test's power configuration cannot include the locked limits,
# whose [power] names the peak workload, so it repeats every other value.
# Each repeated value must equal the limits file's, and its macros the main
# configuration's. --self-test shows the check failing on a changed copy.

import argparse
import copy
import sys
import tomllib

LIMITS = "signoff/monoceros_rast.limits.toml"
MAIN = "signoff/monoceros_rast.toml"
TEST_POWER = "signoff/monoceros_rast_test_power.toml"

# Keys that the test power configuration sets for itself
OWN_KEYS = {"power", "include", "design"}


def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def differences(limits, main, test_power):
    found = []
    for key, value in limits.items():
        if key in OWN_KEYS:
            continue
        if key not in test_power:
            found.append(f"{key}: missing")
        elif test_power[key] != value:
            found.append(f"{key}: differs from the limits file")
    if "power" not in test_power:
        found.append("power: missing")
    elif set(test_power["power"]) != set(limits.get("power", {})):
        found.append("power: keys differ from the limits file's")
    elif test_power["power"].get("corner") != limits["power"].get("corner"):
        found.append("power.corner: differs from the limits file")
    if test_power.get("macro") != main.get("macro"):
        found.append("macro: differs from the main configuration")
    extra = set(test_power) - set(limits) - OWN_KEYS - {"macro"}
    for key in sorted(extra):
        found.append(f"{key}: not in the limits file")
    return found


def self_test(limits, main, test_power):
    changed = copy.deepcopy(test_power)
    changed["limits"]["ir_drop_pct"] = 2.0
    changed["timing"]["clock"][0]["period_ns"] = 9.0
    changed["macro"][0]["model"] = ["tb/other.sv"]
    found = differences(limits, main, changed)
    if len(found) < 3:
        print("self-test FAILED: a changed copy passed")
        for line in found:
            print(f"  {line}")
        return 1
    print(f"self-test passed: the changed copy fails with {len(found)} differences")
    for line in found:
        print(f"  {line}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true",
                        help="check that a changed copy fails")
    args = parser.parse_args()
    try:
        limits = load(LIMITS)
        main_config = load(MAIN)
        test_power = load(TEST_POWER)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1
    if args.self_test:
        return self_test(limits, main_config, test_power)
    found = differences(limits, main_config, test_power)
    if found:
        print(f"FAIL: {len(found)} differences")
        for line in found:
            print(f"  {line}")
        return 1
    print(f"pass: {TEST_POWER} repeats {len(limits) - 1} entries of the limits "
          f"and {len(main_config.get('macro', []))} macros unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
