# ------------------------------------------------------------------------------
# settings.tcl    Slice layout settings by stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site_name           asap7sc7p5t
set utilization         0.52
set bank_master         fakeram_256x128
set map_master          fakeram7_64x28

# Share of the standard-cell area planned for each region
set share_data_strip    0.40
set share_channels      0.40
set share_control_strip 0.20

# Rows shorter than this beside a macro get no tap, so they are dropped. The
# channels are kept wider than this and the two halos.
set row_min_width       14.0
set tap_distance        25.0
set tap_master          TAPCELL_ASAP7_75t_R
set macro_halo_x        1.08
set macro_halo_y        0.54

# Neighbouring pairs stand apart by two sites. Abutted, the supply pins on M4
# at one bank's edge lie 20 nm from the next bank's M4 obstruction, under the
# 72 nm that wide metal needs.
set macro_pair_gap      0.108

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer           M3
set data_ports          {wr_data0 wr_data1 rd_data0 rd_data1 rd_data2 rd_data3}
set scan_ports          {scan_in scan_out}
set scan_pin_span       8.0
# The top places slice columns on a 1.728 um grid with at least 4 um between
# them, 3.456 um in from the die edge, and centres its 40 x 40 um keep-out at
# 5/8 of the die width. Control pins end 10 um short of the keep-out as seen
# from slices 2 and 6, the nearest columns.
set top_column_grid     1.728
set top_channel_least   4.0
set top_edge_margin     3.456
set keepout_size        40.0
set keepout_clearance   10.0
set edge_margin         1.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set pdn_pin_layer       M6
set pdn_pitch           5.4
# The M5 straps at half the M6 pitch shorten the rail runs to the stacks and
# double the straps across each map macro, whose 3 mW at the workload drops
# 8.4 mV (1.2%) with straps at 5.4 um.
set pdn_m5_pitch        2.7
set pdn_macro_masters   [list $bank_master $map_master]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable         scan_en
set scan_chain_count    8
set scan_chain_limit    500
set synchronizer_first  {{stage_q[0]}}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density       0.60
set max_fanout          24
set setup_margin        10
set physical_only_cells {TAPCELL_ASAP7_75t_R}
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
}
