# ASAP7 libraries, layers and cell choices for every stage and both levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours
# The first flavour gives the flops, ties and the buffers that synthesis inserts.
set vt_flavors {L R SL}
set vt_files {L LVT R RVT SL SLVT}

# Standard cell Liberty by corner
proc cell_libs {corner} {
  global lib_dir vt_flavors vt_files
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach flavor $vt_flavors {
    set vt [dict get $vt_files $flavor]
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  return $files
}

proc flop_lib {corner} {
  global lib_dir vt_flavors vt_files
  set process [dict get {slow SS typical TT fast FF} $corner]
  set vt [dict get $vt_files [lindex $vt_flavors 0]]
  return $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

# SRAM macros
# They have a typical view only, which serves every corner and gets a wider derate in the SDC.
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set site_name asap7sc7p5t

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin and the asynchronous flop has no scan form at all, so
# every flop must come out as a DFFHQN that the scan step can swap.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

set primary_flavor [lindex $vt_flavors 0]
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_flavor
set tie_low_cell TIELOx1_ASAP7_75t_$primary_flavor
set buffer_cell BUFx2_ASAP7_75t_$primary_flavor
set tap_cell TAPCELL_ASAP7_75t_$primary_flavor
set clock_gate_cell ICGx1_ASAP7_75t_R

# Scan flops by the plain flop that each replaces
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Routing
set min_routing_layer M2
set max_routing_layer M5
