# ----------------------------------------------------------------------------
# picture.tcl    Small PNG of the placed layout
# ----------------------------------------------------------------------------

foreach name {INPUT_DB PICTURE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "picture: $name is not set (the Makefile or the environment)"
  }
}

# The viewer draws without a display, so Qt needs its offscreen platform
# before the first image is saved.
set ::env(QT_QPA_PLATFORM) offscreen
read_db $::env(INPUT_DB)

# Macros and the keep-out over a map of placement density, with every metal
# and cut layer hidden. Single cells at this size draw as noise that no PNG
# compresses, so the density map stands for them.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option [list "Heat Maps/Placement Density" true]

gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement rebuild

# The offscreen viewer has no window size, so the area and the resolution
# are given, 600 pixels across the die
set die       [[ord::get_db_block] getDieArea]
set width_um  [ord::dbu_to_microns [$die dx]]
set height_um [ord::dbu_to_microns [$die dy]]

file mkdir [file dirname $::env(PICTURE)]
save_image -area [list 0 0 $width_um $height_um] -resolution [expr {$width_um / 600.0}] {*}$options $::env(PICTURE)
puts "picture: $::env(PICTURE)"
