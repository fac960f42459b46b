"""A level's plan in the B-stepping tree: the A-stepping's plan, with the ECO's settings added."""

import os
import pathlib
import shutil
import sys

import plan


def main():
    level, base = sys.argv[1], pathlib.Path(sys.argv[2])
    shutil.copytree(base / level / "plan", plan.plan_dir(level), dirs_exist_ok=True)
    eco = plan.settings(level).get("eco")
    if not eco:
        sys.exit(f"flow/{level}.toml has no [eco] section")
    with open(plan.plan_dir(level) / "settings.tcl", "a") as settings:
        for key, value in eco.items():
            settings.write(f"set eco_{key} {plan.tcl_value(value)}\n")
    print(f"{level}: plan copied from {base / level}, eco settings {', '.join(eco)}")


if __name__ == "__main__":
    if "BUILD_ROOT" not in os.environ:
        sys.exit("BUILD_ROOT names the B-stepping's tree")
    main()
