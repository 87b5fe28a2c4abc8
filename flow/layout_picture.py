#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Cells, macros and clock cells of a placed database, one box a line.
BOXES_TCL = r"""
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match clkbuf* [$inst getName]] || [string match ICG* $name]} {
    set kind clock
  } elseif {[string match SDF* $name]} {
    set kind flop
  } else {
    set kind logic
  }
  puts "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
"""

COLOURS = {"logic": 0x6f8fbf, "flop": 0x3fae5a, "clock": 0xe0402a, "macro": 0x9a9a9a, "die": 0x303030}

# Macros, the M6 and M7 wiring and the clock trunk of a routed database. A
# clock net that reaches a register, clock gate or macro is a leaf and is left
# out.
READING_TCL = r"""
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {$type eq "CLOCK"} {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} { set leaf 1 }
    }
    if {$leaf} continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$type eq "CLOCK"} {
        puts "clock_trunk [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      } elseif {$layer in {M6 M7}} {
        puts "upper_wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
"""

READING_COLOURS = {"upper_wire": 0xa8c4e0, "macro": 0x8a8a8a, "clock_trunk": 0xd03020, "die": 0x303030}

# A close-up of one net in a window of a routed database: cells, the M5
# supply straps and the supply stacks from M5 to M8, the reserved-track
# obstructions on M6 and M7, other nets' wires on M2 to M7, and the net
# itself, below M6 and on M6 and M7.
CLOSEUP_TCL = r"""
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
lassign $::env(PICTURE_WINDOW) wx0 wy0 wx1 wy1
puts "die $wx0 $wy0 $wx1 $wy1"
proc inside {x0 y0 x1 y1} {
  upvar 1 wx0 wx0 wy0 wy0 wx1 wx1 wy1 wy1
  return [expr {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    puts "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {M6 M7} && [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    puts "reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [[$via getBottomLayer] getName] in {M5 M6 M7}} {
            puts "stack [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          }
        } elseif {[[$box getTechLayer] getName] eq "M5"} {
          puts "strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set own [expr {[$net getName] eq $::env(PICTURE_NET)}]
  if {$own} {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      puts "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
      if {[$shape isVia]} {
        if {$own} { puts "net_via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]" }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} continue
      set high [expr {$layer in {M6 M7} ? "high" : "low"}]
      puts "[expr {$own ? "net" : "other"}]_$high [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
"""

CLOSEUP_COLOURS = {"cell": 0xe8e8e8, "strap": 0x8fcf8f, "stack": 0x2f8f2f, "reserved": 0x505050, "other_low": 0xc8d4e4,
                   "other_high": 0x9fb8d8, "pin": 0xf0c040, "net_low": 0xe03020, "net_high": 0x7030c0,
                   "net_via": 0x000000, "die": 0x303030}


def placement_layout(odb, script_text=BOXES_TCL, colours=COLOURS):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(script_text)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=900,
                                env=dict(os.environ, PICTURE_ODB=odb))
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        sys.exit(f"openroad could not read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours, start=1)}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] in layers:
            box = db.Box(*[int(v) for v in words[1:5]])
            if words[0] == "die":
                frame = 200 if colours is not CLOSEUP_COLOURS else 10
                top.shapes(layers["die"]).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                          db.Point(box.right, box.bottom), box.p1], frame))
            else:
                top.shapes(layers[words[0]]).insert(box)
    return layout, layers


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds", help="routed layout to draw with all its layers")
    source.add_argument("--odb", help="placed database to draw as cell boxes")
    source.add_argument("--reading", help="routed database to draw as macros, M6 and M7 wiring and clock trunk")
    source.add_argument("--closeup", help="routed database to draw one net in a window (--net, --window)")
    parser.add_argument("--net", help="net of a close-up")
    parser.add_argument("--window", help="window of a close-up, x1,y1,x2,y2 in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    view = lay.LayoutView()
    if args.gds:
        if not os.path.exists(args.gds):
            sys.exit(f"missing {args.gds}")
        view.load_layout(args.gds, True)
        view.max_hier()
    else:
        odb = args.odb or args.reading or args.closeup
        if not os.path.exists(odb):
            sys.exit(f"missing {odb}")
        if args.closeup:
            if not args.net or not args.window:
                sys.exit("a close-up needs --net and --window")
            window = " ".join(str(round(float(v) * 1000)) for v in args.window.split(","))
            os.environ["PICTURE_NET"] = args.net
            os.environ["PICTURE_WINDOW"] = window
            colours = CLOSEUP_COLOURS
            script_text = CLOSEUP_TCL
        else:
            colours = COLOURS if args.odb else READING_COLOURS
            script_text = BOXES_TCL if args.odb else READING_TCL
        layout, layers = placement_layout(odb, script_text, colours)
        view.show_layout(layout, True)
        view.clear_layers()
        for kind, index in layers.items():
            properties = lay.LayerProperties()
            properties.source = f"{layout.get_info(index).layer}/0"
            properties.fill_color = colours[kind]
            properties.frame_color = colours[kind]
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    if args.closeup:
        x1, y1, x2, y2 = [float(v) for v in args.window.split(",")]
        view.zoom_box(db.DBox(x1, y1, x2, y2))
    else:
        view.zoom_fit()
    box = db.DBox(x1, y1, x2, y2) if args.closeup else view.box()
    height = int(args.width * box.height() / max(box.width(), 1e-9))
    view.save_image(args.out, args.width, height)
    if not os.path.exists(args.out) or os.path.getsize(args.out) == 0:
        sys.exit(f"no picture written to {args.out}")
    print(f"{args.out}: {os.path.getsize(args.out) // 1024} KB")


if __name__ == "__main__":
    main()
