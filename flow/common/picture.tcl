set lef_dir $::env(FLOW_PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [concat [glob $lef_dir/fakeram_256x*.lef] [expr {[info exists ::env(FLOW_LEFS)] ? $::env(FLOW_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# PICTURE
# The grid's wires and pins would cover the cells, so this session drops them before drawing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach pin [$net getBTerms] { odb::dbBTerm_destroy $pin }
  }
}
save_image -resolution 0.1 $::env(FLOW_IMAGE)
