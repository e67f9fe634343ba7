set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

proc vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

# liberty of one corner (SS, TT or FF) for the listed threshold flavours
proc cell_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc cell_lefs {vts} {
  global platform
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

# LVT comes first: flops, clock gates and clock buffers are LVT
set vts {LVT RVT SLVT}
set synth_vts {LVT}

# the platform bars the xp cells to ease congestion; DFFHQx4 has no scan twin. clock gates,
# scan flops and latches are barred too, so repair never resizes the ICGs, synchronizers or lockups
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set lockup_latch DLLx1_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_L
set srams {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
