#!/usr/bin/env python3
"""Draw a placed or routed DEF of the block to a PNG with OpenROAD's viewer."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--no-power", action="store_true", help="leave the power grid out")
    args = parser.parse_args()

    if not args.def_file.is_file():
        sys.exit(f"layout_picture: missing {args.def_file}")
    masters = sorted(set(re.findall(r"\bRM_IHPSG13_\w+", args.def_file.read_text())))
    # the flow platform's views, as the layout scripts read them, and the PDK's where it has none
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    lefs = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"]
    for master in masters:
        view = platform / f"{master}.lef"
        lefs.append(view if view.is_file() else kit / f"sg13g2_sram/lef/{master}.lef")
    for path in lefs:
        if not path.is_file():
            sys.exit(f"layout_picture: missing {path}")

    options = []
    if args.no_power:
        options.append("-display_option {{Nets/Power} false}")
        options.append("-display_option {{Nets/Ground} false}")
    script = "\n".join(
        [f"read_lef {path}" for path in lefs]
        + [f"read_def {args.def_file}",
           f"save_image -width {args.width} {' '.join(options)} {args.png_file}"]) + "\n"

    args.png_file.parent.mkdir(parents=True, exist_ok=True)
    if args.png_file.exists():
        args.png_file.unlink()
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", handle.name], env=env,
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(handle.name)
    if result.returncode != 0 or not args.png_file.is_file():
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit(f"layout_picture: openroad drew no picture of {args.def_file}")
    print(f"layout_picture: {args.png_file}")


if __name__ == "__main__":
    main()
