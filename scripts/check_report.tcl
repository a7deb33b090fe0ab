# Report lines and verdict shared by the project's own Tcl checks. The
# sourcing script sets check_name first.
set failures 0

proc pass { item text } {
  puts "PASS $item: $text"
}

proc fail { item text } {
  incr ::failures
  puts "FAIL $item: $text"
}

proc judge { ok item text } {
  if { $ok } {
    pass $item $text
  } else {
    fail $item $text
  }
}

proc finish { } {
  if { $::failures > 0 } {
    puts "$::check_name: FAIL ($::failures)"
    exit 1
  }
  puts "$::check_name: PASS"
  exit 0
}

# Each named environment variable must be set, and every file it lists must
# exist. A missing input ends the check at once.
proc need_files { args } {
  foreach name $args {
    if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
      fail inputs "$name is not set"
      continue
    }
    foreach path $::env($name) {
      if { ![file readable $path] } {
        fail inputs "missing $path"
      }
    }
  }
  if { $::failures > 0 } {
    finish
  }
}

# Standard-cell masters that carry no signal pin (taps, fill and decap) are
# physical only, as sign-off's export of the netlist counts them.
proc physical_kind { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return ""
    }
  }
  set name [$master getName]
  if { [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name] } {
    return tap
  }
  if { [string match DECAP* $name] } {
    return decap
  }
  if { [$master isFiller] || [string match FILLER* $name] } {
    return fill
  }
  return other
}
