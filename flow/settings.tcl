# Flow settings

# Kit
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# Threshold flavours, in the order the libraries are read
set vt_tags {L R SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty groups of the standard cells and their release dates
set cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# SRAMs for the ring buffers, staging and program context
set ring_master fakeram_256x128
set staging_master fakeram_256x64
set context_master fakeram7_64x256
set macro_masters [list $ring_master $staging_master $context_master]
set macro_pin_layer M4
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Return the libraries of one corner (SS or FF), macros last
proc corner_libs {corner} {
  global lib_dir vt_tags cell_groups macro_libs
  set files {}
  foreach vt $vt_tags {
    foreach {group date} $cell_groups {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.$suffix
    }
  }
  return [concat $files $macro_libs]
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# Clocks
# make passes the periods and clock limits that the sign-off configuration's
# modes set, in ps. Without them the flow takes 800 MHz and the limits of the
# specification.
proc clock_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set core_period [clock_setting CORE_PERIOD_PS 1250]
set shift_period [clock_setting SHIFT_PERIOD_PS 10000]
set core_insertion_limit [clock_setting CORE_INSERTION_LIMIT_PS 350]
set divided_insertion_limit [clock_setting DIVIDED_INSERTION_LIMIT_PS 420]
set clock_skew_limit [clock_setting CLOCK_SKEW_LIMIT_PS 80]
set gray_spread_limit [clock_setting GRAY_SPREAD_LIMIT_PS 2500]

# Constraints
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
set sdc_helper_dir /opt/signoff

# Synthesis
# Flops map to DFFHQN alone, because every other flop lacks a scan twin
# (DFFHQx4), takes the falling edge, is a latch or has an asynchronous
# reset. The xp cells stay out, as the kit's own flow keeps them out for
# pin access.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFL* DHL* DLL* DFFASRHQN* SDF*
}
set slvt_share_limit 0.28

# Floorplan
set start_utilization 0.56
set core_margin 0.81
set macro_halo 1.0
set ring_channel_min 16.5
set staging_channel 16.5
set back_gap 2.0
set clock_gap 20.0
set clock_region_height 20.0
set clock_region_cells {u_clock_gen.u_gate_* u_clock_gen.u_mux_* u_clock_gen.div_* u_clock_gen.u_reset_sync.* u_rst_*.u_sync.*}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0
set signal_layers M2-M7
set clock_layers M4-M7

# Pins
set side_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set south_pin_span 18.0
set pin_corner_gap 1.0

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_offset 0.513
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 21.6
set mesh_offset 5.4
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m6_m7_cut_pitch 0.078
set upper_cut_pitch 0.114
set sram_grid_halo 1.0

# Scan
set scan_chains 16
set scan_bands 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded {*.meta_q*}
# Flops that a metal change leaves off the chains, by name, each with its
# reason
set unscanned_flops [dict create]
set lockup_master DLLx1_ASAP7_75t_R
set scan_out_gate_master AND2x2_ASAP7_75t_R
set scan_out_buffer_master BUFx2_ASAP7_75t_R
set scan_in_buffer_master BUFx2_ASAP7_75t_R

# Clock trees
# The pick tree's second cycle ends at the winner's registers, whose own
# paths keep 240 ps or more, where the second cycle kept 14 to 89 ps at 64
# programs over trial runs (runs/derivative.rst).
set late_registers {u_scheduler.winner_index_q* u_scheduler.winner_valid_q*}

# Placement
# Repairs may size scan flops and the plain first stages, but add no
# other kind of flop.
set place_density 0.62
# Hold repair may also take the delay cells. Options that only the layout
# tool takes come from the tool settings.
set hold_delay_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
set repair_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFL* DHL* DLL* DFFASRHQN* SDFL*
}

# Spare cells
# Each group holds one cell of every kind below, in two rows: the flops,
# the clock buffer and the gates for a small logic or hold fix, and the
# tie cells, of which the low one holds every input of the group. Groups
# stand near the centre of each tile of a grid, and more are added until
# no row point lies farther than the cover radius from a group.
set spare_prefix spare
set spare_rows {
  {
    scan_flop SDFHx1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    tie_low TIELOx1_ASAP7_75t_R
    tie_high TIEHIx1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    inverter_x2 INVx2_ASAP7_75t_R
  }
  {
    flop DFFHQNx1_ASAP7_75t_R
    clock_buffer BUFx12_ASAP7_75t_SL
    inverter_x4 INVx4_ASAP7_75t_R
    buffer_x2 BUFx2_ASAP7_75t_R
    buffer_x4 BUFx4_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    delay_short HB1xp67_ASAP7_75t_R
    delay_long HB4xp67_ASAP7_75t_R
  }
}
set spare_pitch 24.0
set spare_cover 17.0

# Metal revision
# Each revision bit is driven by a tie cell, and the other tie cell stands
# beside it so that a change of the bit needs only metal.
set revision_pattern {metal_revision[./]+bit_(tie|alt)_([0-9]+)$}
