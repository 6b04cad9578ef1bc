set level $::env(FLOW_LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
source flow/common/lefs.tcl
read_def $::env(FLOW_EXTRACT_DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts none, and the extraction rules cover wires only. These are the
# kit's values in ohm a cut, as the platform's RC script and sign-off set them.
set tech [ord::get_db_tech]
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $via] setResistance $ohms
}

# EXTRACTION
# One process corner from the kit's rules, as sign-off extracts every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
