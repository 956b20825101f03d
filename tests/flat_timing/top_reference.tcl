# ===========================================================================
# top_reference.tcl : port budget reference pins of the top alone
# ===========================================================================

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

# ---------------------------------------------------------------- inputs
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS TOP_NETLIST TOP_SPEF BANK_LIB SDC_FILE REFERENCE_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {TOP_NETLIST TOP_SPEF BANK_LIB SDC_FILE} {
  set path $::env($name)
  if {![file readable $path] || [file size $path] == 0} {
    fail "$name $path is missing or empty"
  }
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# The partition's view goes last, because the first file sets the time unit
foreach lib [concat $::env(FLAT_LIBS) $::env(BANK_LIB)] {
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  read_liberty $lib
}

# ---------------------------------------------------------------- design
# The partition netlist is not read, so each copy links to its view, as in
# the top's own sign-off
if {[catch {
  read_verilog $::env(TOP_NETLIST)
  link_design jdir_top
} message]} {
  fail "cannot link jdir_top: $message"
}

set banks [get_cells -quiet -filter "ref_name == jdir_bank" *]
if {[llength $banks] != 4} {
  fail "[llength $banks] copies of jdir_bank in the top, not 4"
}
foreach bank $banks {
  if {![get_property $bank is_macro]} {
    fail "[get_full_name $bank] is not linked to the partition's view"
  }
}

if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  fail "cannot read $::env(TOP_SPEF): $message"
}

# ---------------------------------------------------------------- constraints
# Port delays are passed on unchanged, and each reference pin is noted
set ::clock_tree_built 1
set references {}

proc note_reference {command arguments} {
  set index [lsearch -exact $arguments -reference_pin]
  if {$index < 0} {
    return
  }
  set clock_index [lsearch -exact $arguments -clock]
  if {$clock_index < 0} {
    error "$command has a reference pin and no clock"
  }
  set clock [get_name [get_clocks [lindex $arguments [expr {$clock_index + 1}]]]]
  set pin [get_full_name [lindex $arguments [expr {$index + 1}]]]
  if {[dict exists $::references $clock] && [dict get $::references $clock] ne $pin} {
    error "$command counts $clock from $pin and from [dict get $::references $clock]"
  }
  dict set ::references $clock $pin
}

foreach command {set_input_delay set_output_delay} {
  rename $command ${command}_of_sdc
  proc $command {args} [format {
    note_reference %1$s $args
    %1$s_of_sdc {*}$args
  } $command]
}
set sdc_status [catch {read_sdc $::env(SDC_FILE)} message]
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename ${command}_of_sdc $command
}
if {$sdc_status} {
  fail "cannot read $::env(SDC_FILE): $message"
}
if {[dict size $references] == 0} {
  fail "no port delay of $::env(SDC_FILE) has a reference pin in $mode at $corner"
}

# ---------------------------------------------------------------- output
set output [open $::env(REFERENCE_FILE) w]
dict for {clock pin} $references {
  puts $output "reference $clock $pin"
  puts "top reference $mode $corner $clock $pin"
}
close $output
