set options [dict merge {blackbox {} threads 4} $argv]   ;# top, out, sdc, files, blackbox, threads
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# THREADS
# The netlist is the same at any thread count. The count is pinned so that run times compare.
set_thread_count [dict get $options threads]

# LIBRARIES
# Slow corner only, RVT and LVT. SLVT stays out until a path needs it (limit 25% of cells).
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# The macros have a typical view only and come last, because the first library sets the units.
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x28 fakeram7_256x32}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# CELLS
# Flops without a scan twin are barred, so that every flop left is a DFFHQN that layout swaps for an SDFH.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
}

# DESIGN RULES
# Registers keep their names and polarity so that the RTL can be matched register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
foreach module [dict get $options blackbox] {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}[dict get $options files]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
report_check_types > $out/limits.txt
write_register_record $out/registers.tsv

write_netlist $out/netlist.v
