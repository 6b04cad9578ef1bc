# NOISE REPAIR
# laypnr buffers nets over hardened blocks and into them against crosstalk (RSZ-9972), which no
# sign-off limit asks for. A level whose settings give crosstalk_repair 0 turns that off.
if {[info exists crosstalk_repair] && !$crosstalk_repair} {
  set_signoff_parts -noise_cures 0
}
