# LAYOUT PICTURE
# Sourced by the placement stage. The boxes of the placed block go to a text file, which KLayout's Python module draws,
# since openroad saves no image without a display.
set block [ord::get_db_block]
set box_file $build_dir/place_boxes.txt
set handle [open $box_file w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match fakeram* $cell]} {
    set kind macro
  } elseif {[string match SDF* $cell]} {
    set kind scan
  } elseif {[string match ICG* $cell]} {
    set kind gate
  } elseif {[string match TAPCELL* $cell]} {
    set kind tap
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      puts $handle "pin [expr {$x - 600}] [expr {$y - 600}] [expr {$x + 600}] [expr {$y + 600}]"
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle

set draw {
import sys
import klayout.db as db
import klayout.lay as lay

box_file, png_file = sys.argv[1:3]
styles = {"cell": 0x9e9e9e, "tap": 0xd0d0d0, "scan": 0x2e7d32, "gate": 0xef6c00, "macro": 0x1f4e9c,
          "keepout": 0xc62828, "pin": 0xc62828, "die": 0x000000}
layout = db.Layout()
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}
for line in open(box_file):
    kind, *values = line.split()
    left, bottom, right, top_edge = (int(value) for value in values)
    if kind == "die":
        corners = [db.Point(left, bottom), db.Point(right, bottom), db.Point(right, top_edge),
                   db.Point(left, top_edge), db.Point(left, bottom)]
        top.shapes(layers[kind]).insert(db.Path(corners, 300))
    else:
        top.shapes(layers[kind]).insert(db.Box(left, bottom, right, top_edge))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("placed"), index)
view.clear_layers()
for number, (kind, color) in enumerate(styles.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 2 if kind == "keepout" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 1200)
}
exec python3 -c $draw $box_file $build_dir/place.png 2>@ stderr
puts "picture: $build_dir/place.png"
