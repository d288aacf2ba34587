# ------------------------------------------------------------------------------
# read_design.tcl    Kit views, netlist or database, constraints
# ------------------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

proc read_physical_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $::env(FLOW_VT_LEF) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
  }
}

# ------------------------------------------------------------------------------
# Timing views at the slow corner
# ------------------------------------------------------------------------------

proc read_timing_views {} {
  global lib_dir
  foreach flavor $::env(FLOW_VT) {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  }
  foreach macro $::env(FLOW_MACROS) {
    read_liberty $lib_dir/$macro.lib
  }
}

# ------------------------------------------------------------------------------
# Wire values and layers
# ------------------------------------------------------------------------------

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

proc set_layers {} {
  set_routing_layers -signal M2-$::env(FLOW_TOP_LAYER) -clock M4-$::env(FLOW_TOP_LAYER)
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
}
