# Layout picture

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells, macros and pins without the supply mesh and wires
set options {}
foreach {control value} {
  {Nets/Power} false
  {Nets/Ground} false
  {Shape Types/Routing/*} false
  {Instances/Physical/*} false
  {Misc/Instances/Names} false
  {Misc/Detailed view} true
} {
  lappend options -display_option [list $control $value]
}
save_image -width 600 {*}$options $::env(LAYOUT_IMAGE)
puts "layout_image: wrote $::env(LAYOUT_IMAGE)"
