set platform_dir $::env(FLOW_PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# CELL LIBRARIES
set threshold_flavors {R L SL}
set corner_tags {slow SS fast FF typical TT}
proc cell_libraries {tag} {
  global lib_dir threshold_flavors
  set files {}
  foreach flavor $threshold_flavors {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# PHYSICAL VIEWS
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef [expr {[file exists $lef_dir/$macro.lef] ? "$lef_dir/$macro.lef" : [dict get $macro_lefs $macro]}]
}

# TIMING VIEWS
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set tag [dict get $corner_tags $corner]
  foreach file [cell_libraries $tag] {
    read_liberty -corner $corner $file
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner [expr {[file exists $lib_dir/$macro.lib] ? "$lib_dir/$macro.lib" : [dict get $macro_libs $macro $corner]}]
  }
}
suppress_message STA 1212

# CELL USE
# DFFHQx4 has no scan twin, and scan flops replace the plain ones after the floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set site asap7sc7p5t
set buffer_cell BUFx2_ASAP7_75t_R

# WIRES
source $platform_dir/setRC.tcl
# The platform's clock wire is 51 ohm/um; the tree is routed on M5 and its neighbours, at 19.
set_wire_rc -clock -layer M5
