# ===========================================================================
# flat_timing.tcl : top and partitions timed flat, one mode and corner
# ===========================================================================

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

# ---------------------------------------------------------------- inputs
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_CLOCKS FLAT_REPORT
              TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF SDC_FILE} {
  set path $::env($name)
  if {![file readable $path] || [file size $path] == 0} {
    fail "$name $path is missing or empty"
  }
}
if {$::env(FLAT_CLOCKS) ni {propagated ideal}} {
  fail "FLAT_CLOCKS is $::env(FLAT_CLOCKS), not propagated or ideal"
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  read_liberty $lib
}

# ---------------------------------------------------------------- design
# Without LEF the design links for timing alone. The hierarchy is kept, so
# that each copy of the partition takes the partition's parasitics.
if {[catch {
  read_verilog $::env(BANK_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier jdir_top
} message]} {
  fail "cannot link jdir_top: $message"
}

set banks [get_cells -quiet -filter "ref_name == jdir_bank" *]
if {[llength $banks] != 4} {
  fail "[llength $banks] copies of jdir_bank in the top, not 4"
}

# Tap cells have no timing view and no signal pin. Any other cell without
# one would drop its paths unseen.
set unlinked {}
foreach cell [get_cells -hierarchical -quiet *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[get_property $cell liberty_cell] in {"" NULL} && ![string match TAPCELL* [get_property $cell ref_name]]} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] cells have no Liberty: [lrange $unlinked 0 4]"
}

# ---------------------------------------------------------------- parasitics
proc read_parasitics {path {instance ""}} {
  if {$instance eq ""} {
    set status [catch {read_spef $path} message]
  } else {
    set status [catch {read_spef -path $instance $path} message]
    append path " for $instance"
  }
  if {$status} {
    fail "cannot read $path: $message"
  }
}

read_parasitics $::env(TOP_SPEF)
foreach bank $banks {
  read_parasitics $::env(BANK_SPEF) [get_full_name $bank]
}

# ---------------------------------------------------------------- constraints
# Once the top has its tree, every clock is propagated and the port budgets
# count from the mean arrival. The placed top has no tree, so its clocks
# stay ideal, and the partitions' trees with them.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}

# The constraints end some false paths at the partitions' input pins, which
# are leaf pins of a macro in sign-off. In the flat netlist they are
# hierarchical and cannot end a path, so the timer would drop the exception.
# Such an exception is given with -through instead, which removes the same
# paths.
proc flat_false_path {arguments} {
  set index [lsearch -exact $arguments -to]
  if {$index >= 0} {
    set hierarchical 0
    foreach object [lindex $arguments [expr {$index + 1}]] {
      if {![catch {get_property $object is_hierarchical} value] && $value} {
        set hierarchical 1
      }
    }
    if {$hierarchical} {
      lset arguments $index -through
      incr ::through_exceptions
    }
  }
  return $arguments
}
set through_exceptions 0

# ---------------------------------------------------------------- port references
# The port budgets count from the register nearest the mean clock arrival.
# Flat, the partitions' registers join that mean and the reference moves,
# so the budgets would no longer be those that the top is signed off to.
# Each delay with a reference pin therefore takes the pin that the top alone
# takes, with each partition a block behind its Liberty view
# (top_reference.tcl, same mode and corner). The swap is made here and not
# in the SDC, because every stage of the top is keyed on the SDC.
set references {}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  if {![info exists ::env(FLAT_REFERENCE)] || ![file readable $::env(FLAT_REFERENCE)]} {
    fail "FLAT_REFERENCE is not set or not readable, and propagated clocks need it"
  }
  set input [open $::env(FLAT_REFERENCE)]
  foreach line [split [read $input] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^reference (\S+) (\S+)$} $line -> clock name]} {
      fail "cannot read the line '$line' of $::env(FLAT_REFERENCE)"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "reference pin $name of $clock not found in the flat netlist"
    }
    dict set references $clock $pin
  }
  close $input
  if {[dict size $references] == 0} {
    fail "$::env(FLAT_REFERENCE) names no reference pin"
  }
}
set reference_swaps 0
set moved_references {}

proc flat_port_delay {command arguments} {
  set index [lsearch -exact $arguments -reference_pin]
  if {$index < 0} {
    return $arguments
  }
  set clock_index [lsearch -exact $arguments -clock]
  if {$clock_index < 0} {
    error "$command has a reference pin and no clock"
  }
  set clock [get_name [get_clocks [lindex $arguments [expr {$clock_index + 1}]]]]
  if {![dict exists $::references $clock]} {
    error "no reference pin of the top alone for $clock"
  }
  set flat_pin [get_full_name [lindex $arguments [expr {$index + 1}]]]
  dict set ::moved_references $clock $flat_pin
  lset arguments [expr {$index + 1}] [dict get $::references $clock]
  incr ::reference_swaps
  return $arguments
}

foreach command {set_false_path set_input_delay set_output_delay} {
  rename $command ${command}_of_sdc
}
proc set_false_path {args} {
  set_false_path_of_sdc {*}[flat_false_path $args]
}
proc set_input_delay {args} {
  set_input_delay_of_sdc {*}[flat_port_delay set_input_delay $args]
}
proc set_output_delay {args} {
  set_output_delay_of_sdc {*}[flat_port_delay set_output_delay $args]
}
set sdc_status [catch {read_sdc $::env(SDC_FILE)} message]
foreach command {set_false_path set_input_delay set_output_delay} {
  rename $command {}
  rename ${command}_of_sdc $command
}
if {$sdc_status} {
  fail "cannot read $::env(SDC_FILE): $message"
}
puts "flat exceptions moved from -to to -through: $through_exceptions"
if {$::env(FLAT_CLOCKS) eq "propagated" && $reference_swaps == 0} {
  fail "no port delay of $::env(SDC_FILE) has a reference pin to replace"
}
dict for {clock flat_pin} $moved_references {
  puts "flat reference $mode $corner $clock [get_full_name [dict get $references $clock]] (flat mean: $flat_pin)"
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The port loads of the SDC count only once the top's SPEF is read again
read_parasitics $::env(TOP_SPEF)

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the parasitic annotation report: [string range $annotation 0 400]"
}

# Unread ports, spare outputs and tie cells have no wire to annotate. Any
# other driver without parasitics times its loads on no wire at all.
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
  } else {
    set driver [get_ports -quiet $name]
    if {$driver eq ""} {
      fail "cannot find the unannotated driver $name"
    }
  }
  set net [get_nets -quiet -of_objects $driver]
  set ends [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
  if {[llength $ends] > 1} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] drivers with loads have no parasitics: [lrange $bare 0 4]"
}
if {$partial > 0} {
  fail "$partial drivers have parasitics for part of their net"
}

# ---------------------------------------------------------------- slack
set figures {}
foreach {side delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {![string is double -strict $worst] || abs($worst) > 1e9} {
    fail "no $side path is timed in $mode at $corner"
  }
  # A latch that borrows ends at exactly zero, which is printed without a sign
  if {abs($worst) < 0.05} {
    set worst 0.0
  }
  lappend figures [format "%s_wns %.1f %s_tns %.1f" $side $worst $side $total]
}
set line "flat $mode $corner [join $figures { }] unannotated $unannotated clocks $::env(FLAT_CLOCKS)"

# ---------------------------------------------------------------- worst paths
set ends {}
foreach {side delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no worst $side path in $mode at $corner"
  }
  lappend ends [format "flat %s %s worst_%s %.1f from %s to %s" $mode $corner $side [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set report [open $::env(FLAT_REPORT) w]
puts $report $line
puts $report [join $ends "\n"]
puts $report $annotation
close $report
report_checks -path_delay max -group_path_count 1 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay max >> $::env(FLAT_REPORT)
report_checks -path_delay min >> $::env(FLAT_REPORT)
puts $line
puts [join $ends "\n"]

# ---------------------------------------------------------------- limits
set worst_setup [lindex $figures 0 1]
set worst_hold  [lindex $figures 1 1]
set misses {}
if {[info exists ::env(FLAT_SETUP_LIMIT)] && $::env(FLAT_SETUP_LIMIT) ne "" && $worst_setup < $::env(FLAT_SETUP_LIMIT)} {
  lappend misses "setup WNS $worst_setup ps under the limit of $::env(FLAT_SETUP_LIMIT) ps"
}
if {[info exists ::env(FLAT_HOLD_LIMIT)] && $::env(FLAT_HOLD_LIMIT) ne "" && $worst_hold < $::env(FLAT_HOLD_LIMIT)} {
  lappend misses "hold WNS $worst_hold ps under the limit of $::env(FLAT_HOLD_LIMIT) ps"
}
if {[llength $misses] > 0} {
  fail "[join $misses {, }] in $mode at $corner"
}
