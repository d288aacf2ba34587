# ------------------------------------------------------------------------------
# image.tcl    Picture of the routed slice without its grid
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/read_design.tcl
read_physical_views
read_def $::env(FLOW_OUT)/final.def

# The M5 and M6 straps at a 5.4 um pitch would cover the whole picture
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_IMAGE)
