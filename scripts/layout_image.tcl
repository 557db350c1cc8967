# Layout picture

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells, macros and pins without the supply mesh and wires
foreach {control value} {
  {Nets/Power} false
  {Nets/Ground} false
  {Shape Types/Routing/*} false
  {Instances/Physical/*} false
  {Misc/Instances/Names} false
  {Misc/Detailed view} true
} {
  gui::set_display_controls $control visible $value
}

# Highlight the spare groups in yellow
# Highlights are drawn only by the GUI, which the Makefile starts offscreen.
select -type Inst -name spare_* -highlight 1

# Save the whole die
set block [ord::get_db_block]
set die [$block getDieArea]
gui::save_image $::env(LAYOUT_IMAGE) [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] 600
if { ![file exists $::env(LAYOUT_IMAGE)] } {
  error "layout_image: $::env(LAYOUT_IMAGE) was not written"
}
puts "layout_image: wrote $::env(LAYOUT_IMAGE)"
