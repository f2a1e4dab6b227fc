#!/usr/bin/env python3
# ──────────────────────────────────────────────────────────────────────
#  layout_picture.py · PNG of a placed or routed srde layout
# ──────────────────────────────────────────────────────────────────────

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

# Supply straps cover the whole block from M5 up, so they are hidden to
# let the cells, memories and pins show.
SCRIPT = """
read_db {database}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible {names}
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set margin 3.0
set area [list \\
  [expr {{[$die xMin] / double($units) - $margin}}] [expr {{[$die yMin] / double($units) - $margin}}] \\
  [expr {{[$die xMax] / double($units) + $margin}}] [expr {{[$die yMax] / double($units) + $margin}}]]
{highlight}
gui::fit
save_image -width {width} -area $area {picture}
exit
"""


def main():
    parser = argparse.ArgumentParser(description="Draw a layout database into a PNG.")
    parser.add_argument("database", nargs="?", default="build/srde/stages/3_place.odb")
    parser.add_argument("picture", nargs="?", default="build/srde/reports/layout.png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--names", action="store_true", help="label the instances")
    parser.add_argument("--highlight", metavar="FILE",
                        help="lines 'inst NAME' or 'net NAME', drawn in highlight groups 0 and 1")
    parser.add_argument("--no-wires", action="store_true", help="hide the signal and clock wiring")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the window drawn, in um, in place of the die")
    args = parser.parse_args()

    database = Path(args.database).resolve()
    picture = Path(args.picture).resolve()
    if not database.is_file():
        print(f"layout_picture: {database} does not exist", file=sys.stderr)
        return 1
    picture.parent.mkdir(parents=True, exist_ok=True)
    picture.unlink(missing_ok=True)

    # Display controls only act in a GUI session, which Qt's offscreen
    # platform runs without a display.
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    highlight = []
    if args.no_wires:
        highlight.append('gui::set_display_controls "Nets/Signal" visible false')
        highlight.append('gui::set_display_controls "Nets/Clock" visible false')
    if args.area:
        highlight.append("set area {%s}" % " ".join(str(value) for value in args.area))
    if args.highlight:
        for line in Path(args.highlight).read_text().splitlines():
            kind, _, name = line.strip().partition(" ")
            if kind == "inst":
                highlight.append("gui::highlight_inst {%s} 0" % name)
            elif kind == "net":
                highlight.append("gui::highlight_net {%s} 1" % name)
            elif line.strip():
                print(f"layout_picture: unread line in {args.highlight}: {line}", file=sys.stderr)
                return 1
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SCRIPT.format(database=database, picture=picture, width=args.width,
                                   names="true" if args.names else "false", highlight="\n".join(highlight)))
    try:
        result = subprocess.run(["openroad", "-gui", "-no_init", "-threads", "4", script.name],
                                env=environment, capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not picture.is_file() or picture.stat().st_size == 0:
        print(result.stdout + result.stderr, file=sys.stderr)
        print(f"layout_picture: no picture written to {picture}", file=sys.stderr)
        return 1
    print(f"layout_picture: {picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
