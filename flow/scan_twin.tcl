proc rbin_scan_twin { master_name } {
  if { [regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix] } {
    return "SDFHx${size}_$suffix"
  }
  if { [regexp {^DFFLQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix] } {
    return "SDFLx${size}_$suffix"
  }
  return ""
}

proc rbin_is_flop { master } {
  set name [$master getName]
  if { [$master isBlock] } {
    return 0
  }
  return [regexp {^(DFF|SDF)} $name]
}
