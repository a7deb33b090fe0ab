set check_name check_clock_tree
source [file join [file dirname [info script]] check_report.tcl]
need_files CHECK_ODB CHECK_LIBS CHECK_SDC CHECK_SET_RC CHECK_RCX_RULES
if { ![info exists ::env(CHECK_CORNER)] || ![info exists ::env(CHECK_RESULT)] } {
  fail inputs "CHECK_CORNER and CHECK_RESULT must be set"
  finish
}
set corner $::env(CHECK_CORNER)

# LIMITS
# Insertion is the latest arrival of the rising source edge at any sink.
# - A bank takes at most 20 % of the period (250 ps at 800 MHz). The bank's
#   share of every crossing leaves 365 ps inside it for its own insertion,
#   the clock-to-output and the wire to the pin. An SDFH flop and the output
#   buffer take about 115 ps of it at the slow corner.
# - The top, counted flat to the banks' flops and SRAMs, takes at most 40 %
#   (500 ps). Port budgets count from the mean arrival, so insertion costs
#   nothing at the ports. The bound keeps the derates small: 5 % late on
#   the launch branch and 5 % early on the capture branch cost at most 50 ps
#   on a path whose branches part at the root.
# Skew is the spread of those arrivals over every register of the clock at
# the level, the banks' flops included at the top. It is at most 10 % of the
# period of the clock or of clk_core, whichever is shorter, because clk_ctl
# is timed with clk_core in single-cycle paths. Skew is timed on every path
# once clocks are propagated, so the bound holds the hold repair, and the
# area it costs, within the growth that the outlines keep.
# The SRAMs are clocked ahead of the bank's flops on purpose, so they are
# left out of the skew and held to their own window instead: ahead of the
# mean of the bank's flops, by at most the skew bound, beyond which the
# lead costs the flop-to-SRAM paths more than the tree may separate any two
# registers. Whether the lead covers the macro's 50 ps hold depends on the
# launching flops' own arrivals and the derates on their branches, so no
# lead is taken as enough. The check counts the hold buffers that drive an
# SRAM input instead, and there must be none.
set insertion_pct [dict create jre_bank 20.0 jre_top 40.0]
set skew_pct 10.0
set sram_lead_min 0.0

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
if { ![dict exists $insertion_pct $level] } {
  fail inputs "$::env(CHECK_ODB) holds $level, which has no limits here"
  finish
}

# BANK FIGURES
# At the top each bank is a macro. Its flops and SRAMs arrive at the clock
# pin's latency plus the bank's own figures from its check at this corner.
# Those count from the bank's clock pin.
set bank [dict create]
if { $level eq "jre_top" } {
  need_files CHECK_BANK_RESULT
  set handle [open $::env(CHECK_BANK_RESULT)]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^(\S+) (\S+) (.+)$} $line -> key name values] } {
      dict set bank $key $name $values
    }
  }
  close $handle
  if { ![dict exists $bank corner $corner] || ![dict exists $bank flops clk_core] } {
    fail inputs "$::env(CHECK_BANK_RESULT) holds no clk_core figures of the $corner corner"
    finish
  }
}

# PARASITICS
# A routed database is extracted with the platform's rules. A database that
# is only placed gets the placement estimate, which is reported.
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] >= 2 } {
    incr signal_nets
    if { [$net getWire] ne "NULL" } {
      incr routed_nets
    }
  }
}
source $::env(CHECK_SET_RC)
if { $signal_nets > 0 && $routed_nets >= 0.99 * $signal_nets } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
  set spef [file rootname $::env(CHECK_RESULT)].spef
  write_spef $spef
  read_spef $spef
  puts "$level $corner: parasitics extracted from the routed database"
} else {
  estimate_parasitics -placement
  puts "$level $corner: the database is not routed ($routed_nets of $signal_nets nets), so parasitics are\
    the placement estimate"
}

set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
sta::worst_slack_cmd max

# The late arrival, in ps after the clock's rising source edge, of that edge
# at a pin of the clock network, or "" where the clock does not reach it.
proc latency { pin clock } {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark] } {
        continue
      }
      if { $name ne [get_name $clock] || $mark ne "^" } {
        continue
      }
      set time [expr { ([$path arrival] - [$clock time rise]) * 1e12 }]
      if { $found eq "" || $time > $found } {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc ps { value } {
  return [format %.1f $value]
}

set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

set means [dict create]
set result [open $::env(CHECK_RESULT).new w]
puts $result "corner $corner measured"

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set skew_period $period
  if { [llength [get_clocks -quiet clk_core]] } {
    set skew_period [expr { min($period, [get_property [get_clocks clk_core] period]) }]
  }
  set skew_limit [expr { $skew_pct / 100.0 * $skew_period }]
  set insertion_limit [expr { [dict get $insertion_pct $level] / 100.0 * $period }]
  set item $level/$corner/$name

  # CLOCK PIN
  # A bank's arrivals count from its clock pin. The bank's constraints put
  # a driving cell on clk_core, whose delay the top's own arrival at the pin
  # already holds, so the arrival at the first cells on the pin's net is
  # taken off every figure of the bank.
  set pin_delay 0.0
  if { $level eq "jre_bank" } {
    set pin_delay ""
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      set time [latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock]
      if { $time ne "" && ($pin_delay eq "" || $time < $pin_delay) } {
        set pin_delay $time
      }
    }
    if { $pin_delay eq "" } {
      fail $item/pin "no cell on the net of the clock pin $name is reached by the clock"
      continue
    }
    puts $result "pin_delay $name [ps $pin_delay]"
  }

  # SINKS
  # Clock gates are part of the tree, not sinks, and the macros, which
  # Liberty also counts as registers, are taken apart. Each sink is kept as
  # {latency name}.
  set flops {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell_name [[[$pin instance] cell] name]
    if { [string match ICG* $cell_name] || $cell_name in $macro_masters } {
      continue
    }
    set time [latency $pin $clock]
    if { $time ne "" } {
      lappend flops [list [expr { $time - $pin_delay }] [get_full_name $pin]]
    }
  }
  set macros [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set time [latency $pin $clock]
      if { $time ne "" } {
        dict set macros [get_full_name $pin] [expr { $time - $pin_delay }]
      }
    }
  }
  if { [llength $flops] == 0 } {
    fail $item/sinks "the clock reaches no register"
    continue
  }
  set flops [lsort -real -index 0 $flops]
  set flop_mean [mean [lmap sink $flops { lindex $sink 0 }]]
  dict set means $name $flop_mean
  lassign [lindex $flops 0] early early_name
  lassign [lindex $flops end] late late_name
  puts $result "flops $name [ps $early] [ps $flop_mean] [ps $late] [llength $flops]"
  puts $result "early $name [ps $early] $early_name"
  puts $result "late $name [ps $late] $late_name"
  if { $level eq "jre_bank" } {
    # BOUNDARY FLOPS
    # The flops that launch the bank's outputs and those that capture its
    # inputs, scan and reset left out, for the top's tree stage, which
    # balances its registers against them. Recorded only, not judged.
    set by_inst [dict create]
    foreach sink $flops {
      dict set by_inst [file dirname [lindex $sink 1]] [lindex $sink 0]
    }
    # A walk through the netlist from each port, across logic to the first
    # flops: back from the outputs, forward from the inputs (to data pins).
    proc is_flop { inst } {
      return [expr { [$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]] }]
    }
    proc boundary_flops { block direction skip } {
      set found [dict create]
      set seen [dict create]
      set todo {}
      foreach bterm [$block getBTerms] {
        if { [$bterm getIoType] eq $direction && ![regexp $skip [$bterm getName]] && [$bterm getNet] ne "NULL" } {
          lappend todo [$bterm getNet]
        }
      }
      while { [llength $todo] } {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if { [dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK} } {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if { [[$inst getMaster] isBlock] } {
            continue
          }
          if { $direction eq "OUTPUT" && [$iterm isOutputSignal] } {
            if { [is_flop $inst] } {
              dict set found [string map {\\ ""} [$inst getName]] 1
            } else {
              foreach other [$inst getITerms] {
                if { [$other isInputSignal] && [$other getNet] ne "NULL" } {
                  lappend todo [$other getNet]
                }
              }
            }
          } elseif { $direction eq "INPUT" && [$iterm isInputSignal] } {
            if { [is_flop $inst] } {
              if { [[$iterm getMTerm] getName] eq "D" } {
                dict set found [string map {\\ ""} [$inst getName]] 1
              }
            } else {
              foreach other [$inst getITerms] {
                if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
                  lappend todo [$other getNet]
                }
              }
            }
          }
        }
      }
      return [dict keys $found]
    }
    foreach {kind cells} [list outputs [boundary_flops $block OUTPUT {^scan_out}] \
                               inputs [boundary_flops $block INPUT {^(scan_|test_mode|rst_|clk_)}]] {
      set times {}
      foreach cell_name $cells {
        if { [dict exists $by_inst $cell_name] } {
          lappend times [dict get $by_inst $cell_name]
        }
      }
      if { [llength $times] == 0 } {
        fail $item/$kind "no flop found at the bank's $kind"
        continue
      }
      set times [lsort -real $times]
      puts $result "$kind $name [ps [lindex $times 0]] [ps [mean $times]] [ps [lindex $times end]] [llength $times]"
    }
  }
  set sinks [list [lindex $flops 0] [lindex $flops end]]
  set skew_sinks $sinks

  if { $level eq "jre_bank" } {
    # SRAMS AHEAD OF THE BANK'S FLOPS
    dict for {pin time} $macros {
      set lead [expr { $flop_mean - $time }]
      judge [expr { $lead >= $sram_lead_min && $lead <= $skew_limit }] $item/sram/$pin \
        [format "%.1f ps, %.1f ps ahead of the mean of the bank's flops (%.1f ps), lead within %.0f to %.0f ps" \
          $time $lead $flop_mean $sram_lead_min $skew_limit]
      puts $result "sram $pin [ps $time]"
      lappend sinks [list $time $pin]
    }
    set padded {}
    foreach inst [$block getInsts] {
      if { ![string match fakeram* [[$inst getMaster] getName]] } {
        continue
      }
      # Back from each input through the buffers that drive it
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set net [$iterm getNet]
        while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
          set driver [[$net getFirstOutput] getInst]
          if { ![regexp {^BUF} [[$driver getMaster] getName]] } {
            break
          }
          if { [string match hold* [$driver getName]] } {
            lappend padded "[$inst getName]/[[$iterm getMTerm] getName]"
            break
          }
          set net [[$driver findITerm A] getNet]
        }
      }
    }
    judge [expr { [llength $padded] == 0 }] $item/sram_hold_buffers \
      "[llength $padded] SRAM inputs driven by a hold buffer (none allowed)[expr { [llength $padded] ? ", [lrange $padded 0 4]" : "" }]"
    if { $name eq "clk_core" && [dict size $macros] != 7 } {
      fail $item/sram "[dict size $macros] SRAM clock pins reached by $name, not 7"
    }
  } elseif { [dict size $macros] > 0 } {
    # BANKS AGAINST THE TOP'S FLOPS
    if { ![dict exists $bank flops $name] || ![dict exists $bank sram] } {
      fail $item/bank "the bank's check gives no figures of $name"
      continue
    }
    lassign [dict get $bank flops $name] bank_early bank_mean bank_late
    lassign [dict get $bank early $name] bank_early bank_early_name
    lassign [dict get $bank late $name] bank_late bank_late_name
    dict for {pin time} $macros {
      set instance [file dirname $pin]
      set inside [list [list [expr { $time + $bank_early }] $instance/$bank_early_name] \
                       [list [expr { $time + $bank_late }] $instance/$bank_late_name]]
      dict for {sram own} [dict get $bank sram] {
        lappend inside [list [expr { $time + $own }] $instance/$sram]
      }
      set inside [lsort -real -index 0 $inside]
      lappend sinks {*}$inside
      lappend skew_sinks [list [expr { $time + $bank_early }] $instance/$bank_early_name] \
                         [list [expr { $time + $bank_late }] $instance/$bank_late_name]
      set offset [expr { $time + $bank_mean - $flop_mean }]
      judge [expr { abs($offset) <= $skew_limit }] $item/bank/$pin \
        [format "pin %.1f ps, flops and SRAMs inside %.1f to %.1f ps, the bank's flops %+.1f ps against\
          the mean of the top's flops (%.1f ps, within %.0f ps)" $time [lindex $inside 0 0] \
          [lindex $inside end 0] $offset $flop_mean $skew_limit]
    }
  }
  if { $level eq "jre_top" && $name eq "clk_core" && [dict size $macros] != 8 } {
    fail $item/bank "[dict size $macros] bank clock pins reached by $name, not 8"
  }

  # INSERTION AND SKEW
  set sinks [lsort -real -index 0 $sinks]
  lassign [lindex $sinks end] late late_name
  judge [expr { $late <= $insertion_limit }] $item/insertion \
    [format "%.1f ps at %s (at most %.0f ps, %.0f %% of %.0f ps)" \
      $late $late_name $insertion_limit [dict get $insertion_pct $level] $period]
  set skew_sinks [lsort -real -index 0 $skew_sinks]
  lassign [lindex $skew_sinks 0] early early_name
  lassign [lindex $skew_sinks end] late late_name
  set counted "[llength $flops] registers"
  if { $level eq "jre_top" && [dict size $macros] } {
    append counted " and the flops of [dict size $macros] banks"
  }
  judge [expr { $late - $early <= $skew_limit }] $item/skew \
    [format "%.1f ps over %s, from %.1f ps at %s to %.1f ps at %s (at most %.0f ps)" \
      [expr { $late - $early }] $counted $early $early_name $late $late_name $skew_limit]
}

# CONTROL AGAINST CORE
# clk_ctl and clk_core are timed together in single-cycle paths of 1.25 ns,
# so the difference of their mean arrivals counts as skew on those paths.
if { [dict exists $means clk_ctl] && [dict exists $means clk_core] } {
  set offset [expr { [dict get $means clk_ctl] - [dict get $means clk_core] }]
  set limit [expr { $skew_pct / 100.0 * [get_property [get_clocks clk_core] period] }]
  judge [expr { abs($offset) <= $limit }] $level/$corner/clk_ctl/against_clk_core \
    [format "the mean of the clk_ctl registers lies %+.1f ps from that of the clk_core registers (within %.0f ps)" \
      $offset $limit]
}
close $result
file rename -force $::env(CHECK_RESULT).new $::env(CHECK_RESULT)
finish
