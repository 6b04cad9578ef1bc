# LIBERTY
# Every flavor is read, whatever the settings allow, so that no cell is left unlinked.
proc read_cell_libraries {corner memory_masters} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib.gz
    }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach master $memory_masters {
    read_liberty $library_dir/$master.lib
  }
}

# LEF
proc read_cell_lefs {memory_masters} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $memory_masters {
    read_lef $lef_dir/$master.lef
  }
}
