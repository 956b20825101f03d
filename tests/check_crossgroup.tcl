# ============================================================================
# check_crossgroup.tcl : paths between stagger groups end on scan flops
# ============================================================================

# In shift, functional paths between stagger groups are false paths because
# every flop they reach takes its scan input. This check holds the netlist to
# that: every register reached from the functional pins of a bank is a scan
# flop. At the partition the starts are the bank's functional inputs, at the
# top they are the banks' functional outputs, which reach group 0.
#
#   openroad -no_init -exit tests/check_crossgroup.tcl
#
#   CHECK_LEVEL   jdir_bank or jdir_top
#   CHECK_INPUT   the level's placed DEF (scan flops swapped in), or a gate
#                 netlist (.v) whose top module is CHECK_LEVEL
#   LIB_FILES     Liberty of the cells and macros
#   TECH_LEF, SC_LEFS, MACRO_LEFS   LEF of the technology, cells and macros

proc fail {message} {
  puts "CROSSGROUP FAIL: $message"
  exit 1
}

# ---------------------------------------------------------------- inputs
foreach name {CHECK_LEVEL CHECK_INPUT LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set input $::env(CHECK_INPUT)
if {$level ni {jdir_bank jdir_top}} {
  fail "unknown level $level"
}
if {![file readable $input]} {
  fail "cannot read $input"
}

foreach lib $::env(LIB_FILES) {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}

foreach name {TECH_LEF SC_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set lefs [concat $::env(TECH_LEF) $::env(SC_LEFS)]
if {[info exists ::env(MACRO_LEFS)]} {
  lappend lefs {*}$::env(MACRO_LEFS)
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    fail "cannot read $lef: $message"
  }
}

switch -- [file extension $input] {
  .def {
    if {[catch {read_def $input} message]} {
      fail "cannot read $input: $message"
    }
  }
  .v {
    if {[catch {read_verilog $input; link_design $level} message]} {
      fail "cannot link $level from $input: $message"
    }
  }
  default {
    fail "$input is neither a DEF nor a Verilog netlist"
  }
}

# ---------------------------------------------------------------- starts
# The functional pins of a bank, by direction
set bank_inputs  {req_valid req_data rsp_credit inv_credit cmp_release
                  cfg_inject_valid cfg_inject rst_n}
set bank_outputs {req_credit rsp_valid rsp_data inv_valid inv_data
                  cfg_sweep_done cfg_ecc_corrected cfg_ecc_uncorrectable}

set starts {}
if {$level eq "jdir_bank"} {
  foreach name $bank_inputs {
    set found [get_ports -quiet "$name $name\\\[*\\\]"]
    if {[llength $found] == 0} {
      fail "the netlist has no input port $name"
    }
    lappend starts {*}$found
  }
} else {
  set banks [get_cells -quiet -filter "ref_name == jdir_bank" *]
  if {[llength $banks] == 0} {
    fail "the netlist has no instance of jdir_bank"
  }
  foreach bank $banks {
    set bank_name [get_full_name $bank]
    foreach name $bank_outputs {
      set found [get_pins -quiet "$bank_name/$name $bank_name/$name\\\[*\\\]"]
      if {[llength $found] == 0} {
        fail "$bank_name has no pin $name"
      }
      lappend starts {*}$found
    }
  }
}

# ---------------------------------------------------------------- endpoints
# Every arc is traced, so that no disabled or constant arc hides a path.
set reached [get_fanout -from $starts -endpoints_only -flat -trace_arcs all]
set cells   [get_fanout -from $starts -endpoints_only -flat -only_cells -trace_arcs all]

set plain {}
set scan  0
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[string match SDFH* $master]} {
    incr scan
  } else {
    lappend plain "[get_full_name $cell] ($master)"
  }
}

set outputs [dict create]
foreach port [all_outputs] {
  dict set outputs [get_full_name $port] 1
}
set ports {}
foreach object $reached {
  if {[dict exists $outputs [get_full_name $object]]} {
    lappend ports [get_full_name $object]
  }
}

# ---------------------------------------------------------------- verdict
puts "level $level, [llength $starts] start pins, [llength $cells] endpoint cells, $scan scan flops"
if {[llength $cells] == 0} {
  fail "no register is reached from the functional pins"
}
if {[llength $ports] > 0} {
  fail "[llength $ports] output ports are reached without a register: [lrange [lsort $ports] 0 9]"
}
if {[llength $plain] > 0} {
  foreach line [lrange [lsort $plain] 0 19] {
    puts "  not a scan flop: $line"
  }
  fail "[llength $plain] of [llength $cells] endpoint cells are not scan flops"
}
puts "CROSSGROUP PASS"
