# Scan twins of the kit's flip-flops

# DFFHQN and DFFLQN have a twin with the same drive (SDFH, SDFL), which has
# only QN, so a chain through it inverts. Flops without a twin are refused.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_flop {master} {
  set name [$master getName]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]}]
}
