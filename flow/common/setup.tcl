set level $::env(FLOW_LEVEL)
set layout_dir $::env(FLOW_LAYOUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
source flow/$level/settings.tcl

source flow/common/lefs.tcl

# LIBERTY
# Corners are ss (setup) and ff (hold). A partition's timing view is written with one corner loaded,
# because with both loaded the fast view takes the slow clock-to-output.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach flavor $vt_flavors {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  # SRAMs have a typical view only, derated in the SDC
  foreach master $memory_masters {
    read_liberty -corner $corner $library_dir/$master.lib
  }
  foreach partition $partition_masters {
    read_liberty -corner $corner build/$partition/views/${partition}_$corner.lib
  }
}

# CELLS LEFT OUT
# DFFHQx4 has no scan twin, and scan flops are placed by the scan swap alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}

# QUERIES
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Settings that only the router's own commands can give are kept with the tool, in the file that
# FLOW_ROUTER_HOOKS names. It reads the level's settings.
proc router_hooks {} {
  if {[info exists ::env(FLOW_ROUTER_HOOKS)]} {
    uplevel #0 [list source $::env(FLOW_ROUTER_HOOKS)]
  }
}

proc load_netlist {netlist} {
  global level
  read_verilog $netlist
  link_design $level
  router_hooks
}

proc load_stage {stage} {
  global layout_dir
  read_db $layout_dir/$stage.odb
  router_hooks
}

# Drivers stay out of the views' SDC, so that the clock port's driving cell is not counted into every arc.
proc load_constraints {{without_drivers 0}} {
  global layout_dir platform_dir
  set sdc $::env(FLOW_SDC)
  if {$without_drivers} {
    set input [open $sdc]
    set text [read $input]
    close $input
    set kept {}
    foreach line [split $text "\n"] {
      if {![string match "*set_driving_cell*" $line]} {
        lappend kept $line
      }
    }
    set sdc $layout_dir/views.sdc
    set output [open $sdc w]
    puts $output [join $kept "\n"]
    close $output
  }
  read_sdc $sdc
  # A level's settings may name constraints that only the layout reads, after its own.
  global layout_sdc
  if {[info exists layout_sdc]} {
    read_sdc $layout_sdc
  }
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
}
