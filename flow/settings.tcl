# Layout settings

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# wire values of the estimates and rules of the extraction
set rc_script $platform_dir/setRC.tcl
set rc_rules $platform_dir/rcx_patterns.rules

# libraries at the slow corner
set liberty_files {}
foreach vt {R L SL} {
  set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_SS_nldm_2*.lib.gz]
  }
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend liberty_files $platform_dir/lib/NLDM/$master.lib
}

# libraries at the fast corner, for hold
# The macros have a typical view only, which both corners read. The kit
# holds a second, later issue of the RVT simple gates at this corner, which
# is not the one that sign-off times with.
set liberty_files_fast {}
foreach vt {R L SL} {
  set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? 220122 : 211120}]
    lappend liberty_files_fast $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_FF_nldm_$date.lib.gz
  }
  lappend liberty_files_fast $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_FF_nldm_220123.lib
}
foreach master $macro_masters {
  lappend liberty_files_fast $platform_dir/lib/NLDM/$master.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*}

# floorplan
set utilization 0.52
set aspect_ratio 1.6
set core_margin 2.16
set macro_edge_clearance 14.0
set staging_west_gap 20.0
set channel_width 16.0
set pin_keepout 2.0
set macro_halo 2.0
set tap_distance 25
set place_density 0.6

# outline and pin edges
# Each interface names its edge and its span along that edge, in um from the
# edge's south or west end. The floorplan check holds the placed pins to them.
set die_size {270.81 172.80}
set pins_descriptor {west 86.40 172.80}
set pins_shared_memory {west 0.0 86.40}
set pins_axi {east 0.0 172.80}
set pins_control {south 0.0 270.81}

# pins and routing
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# power
set supply_voltage 0.63
set power_pitch 10.0
set m8_offset 2.25
set m9_offset 1.0
set macro_power_mw {fakeram_256x128 6.0 fakeram_256x64 3.0 fakeram7_256x34 3.0 fakeram7_64x28 3.0}
set bump_pitch 50.0
set bump_pad 16.0
set ir_limit_pct 2.0

# timing
set ocv_derate 0.05

# scan
set scan_chains 8
set first_stage_pattern {\.stage\\?\[0\\?\]}

# spare cells
# A block without an ECO stage places its own spare groups at placement.
set spare_groups 0
set spare_ban_list ""
set spare_grid_search 0

# input ports
# A block may ask for a buffer beside every input pin whose first cell lies
# further than this reach (um) once the ports are buffered; 0 leaves them.
set port_buffer_reach 0
set port_buffer_cell BUFx4_ASAP7_75t_R

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_slew 55
set clock_cluster_diameter 30
set macro_clock_window 30

# port registers
# A grade may move the clocks of its input port registers up their branches
# to a lead on the mean arrival at FF, where that gains more than the window.
set port_clock_to_mean 0
set port_clock_lead 12
set port_clock_window 3

# timing repair
set setup_margin 10

# hold margins of the repair stages
# Each covers the error of its own estimate against sign-off's extraction
# at FF (the layout flow document gives the derivation). A stage ahead of
# the routed repair covers nine endpoints in ten and leaves the rest to the
# next stage, because no later stage removes a hold buffer that is not needed.
set cts_hold_margin 2
set route_hold_margin 3
set routed_hold_margin 6

# routing and fill
# Each threshold flavour has its own fillers, so that a gap takes the
# implant of the cells beside it.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# settings of the block, read last
if {[info exists ::env(BLOCK_SETTINGS)] && $::env(BLOCK_SETTINGS) ne ""} {
  source $::env(BLOCK_SETTINGS)
}
