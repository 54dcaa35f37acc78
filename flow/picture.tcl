foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width $::env(PICTURE_PIXELS)
save_image -width $width $::env(PICTURE)_grid.png

# Without a window the viewer keeps its default layers, so the supply wires
# and pins are taken out of the design to show the cells.

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
save_image -width $width $::env(PICTURE).png

# A picture of chosen cells alone, with their own wires, over the blocks:
# PICTURE_KEEP names the cells and nets, PICTURE_DROP cells among them that
# stay out.
if {[info exists ::env(PICTURE_KEEP)]} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![string match $::env(PICTURE_KEEP) [$net getName]]} {
      odb::dbWire_destroy $wire
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![string match $::env(PICTURE_KEEP) $name] || [string match $::env(PICTURE_DROP) $name]} {
      odb::dbInst_destroy $inst
    }
  }
  save_image -width $width $::env(PICTURE)_kept.png
}
