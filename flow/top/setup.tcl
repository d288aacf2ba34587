# ------------------------------------------------------------------------------
# setup.tcl    Timing views and build folders of the top
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/read_design.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set results $::env(TOP_RESULTS)
set reports $::env(TOP_REPORTS)
file mkdir $results $reports

set_thread_count $::env(TOP_THREADS)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Floorplan and placement time the slow corner alone. From the clock tree on,
# setup is repaired at the slow corner and hold at the fast one as well.
proc corner_files {corner} {
  global lib_dir
  set files {}
  foreach flavor $::env(FLOW_VT) {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib \
                  $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                  $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
                  $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
                  $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set code [dict get {slow SS fast FF typ TT} $corner]
  set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach file [corner_files $code] {
    read_liberty {*}$options $file
  }
  read_liberty {*}$options $::env(TOP_SLICE_LIB_[string toupper $corner])
}
