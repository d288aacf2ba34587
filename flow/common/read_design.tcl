# ------------------------------------------------------------------------------
# read_design.tcl    Kit views, netlist or database, constraints
# ------------------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] cut_resistance.tcl]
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

# ------------------------------------------------------------------------------
# Timing views by corner
# ------------------------------------------------------------------------------

# The macros have one typical view, read at every corner; their derates in the
# constraints stand for the corner spread.
proc read_corner_views {corners} {
  global lib_dir
  set process {slow SS typ TT fast FF}
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $process $corner]
    foreach flavor $::env(FLOW_VT) {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
    }
    foreach macro $::env(FLOW_MACROS) {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}
