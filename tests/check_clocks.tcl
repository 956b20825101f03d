# ============================================================================
# check_clocks.tcl : clock skew, shift stagger and head-latch margin
# ============================================================================

# Skew is judged on arrivals at the register clock pins of the routed
# database, in every mode of the level and at one corner a session. The
# level's own SDC files give the modes, and the partition's registers at the
# top are reached through the clock tree delay of its view.

proc fail {message} {
  puts "CLOCKS FAIL: $message"
  exit 1
}

set failures 0
set passes 0
proc judge {passed text} {
  if {$passed} {
    incr ::passes
    puts "CLOCKS PASS $text"
  } else {
    incr ::failures
    puts "CLOCKS FAIL $text"
  }
}

# ---------------------------------------------------------------- limits
# Skew within a stagger group and across all clk registers, and the shift
# stagger, from the specification's implementation targets (section 10.3).
# The head-latch margin is the shift hold slack at group 4's first flops.
set limits [dict create group_skew 60.0 clk_skew 120.0 stagger 200.0 head_margin 0.0]
foreach {key variable} {group_skew CLOCKS_GROUP_SKEW clk_skew CLOCKS_CLK_SKEW
                        stagger CLOCKS_STAGGER head_margin CLOCKS_HEAD_MARGIN} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    if {![string is double -strict $::env($variable)]} {
      fail "$variable is not a number: $::env($variable)"
    }
    dict set limits $key $::env($variable)
    puts "limit $key set to $::env($variable) ps by $variable"
  }
}

# ---------------------------------------------------------------- inputs
# CHECK_INPUT is the level's routed database and CHECK_CORNER (SS or FF) the
# corner of LIB_FILES. CHECK_SDC_DIR replaces the level's constraints folder,
# and CHECK_PARASITICS=estimated times a database without routes, for trials.
foreach variable {CHECK_LEVEL CHECK_INPUT CHECK_CORNER LIB_FILES TECH_LEF SC_LEFS PLATFORM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set level  $::env(CHECK_LEVEL)
set input  $::env(CHECK_INPUT)
set corner $::env(CHECK_CORNER)
if {$level ni {jdir_bank jdir_top}} {
  fail "unknown level $level"
}
if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
if {![file readable $input]} {
  fail "cannot read $input"
}

set sdc_dir [file normalize [file join [file dirname [info script]] .. constraints $level]]
if {[info exists ::env(CHECK_SDC_DIR)] && $::env(CHECK_SDC_DIR) ne ""} {
  set sdc_dir $::env(CHECK_SDC_DIR)
}
set parasitics extracted
if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) ne ""} {
  set parasitics $::env(CHECK_PARASITICS)
}
if {$parasitics ni {extracted estimated}} {
  fail "CHECK_PARASITICS is $parasitics, not extracted or estimated"
}

if {$level eq "jdir_top"} {
  set check_modes {func capture shift}
} else {
  set check_modes {func capture}
}
foreach mode_name $check_modes {
  if {![file readable [file join $sdc_dir $mode_name.sdc]]} {
    fail "cannot read [file join $sdc_dir $mode_name.sdc]"
  }
}

# A cell library of the other corner would time part of the level at it
set other [dict get {SS FF FF SS} $corner]
foreach lib $::env(LIB_FILES) {
  if {[string match *_${other}_* [file tail $lib]] || [string match *_${other}.lib [file tail $lib]]} {
    fail "$lib belongs to corner $other, not $corner"
  }
}

# ---------------------------------------------------------------- views
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS)] {
  if {[catch {read_lef $lef} message]} {
    fail "cannot read $lef: $message"
  }
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    if {[catch {read_lef $lef} message]} {
      fail "cannot read $lef: $message"
    }
  }
}
foreach lib $::env(LIB_FILES) {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
if {[catch {read_db $input} message]} {
  fail "cannot read $input: $message"
}

# ---------------------------------------------------------------- modes
# Each mode has its own scene with the corner's Liberty. The SDC files set
# global variables of their own, so the loops here use other names.
foreach mode_name $check_modes {
  if {[catch {read_sdc -mode $mode_name [file join $sdc_dir $mode_name.sdc]} message]} {
    fail "cannot read $mode_name.sdc: $message"
  }
}
foreach mode_name $check_modes {
  define_scene $mode_name -mode $mode_name -liberty $::env(LIB_FILES)
  set_mode $mode_name
  if {[llength [all_clocks]] == 0} {
    fail "$mode_name.sdc defines no clock"
  }
  set_propagated_clock [all_clocks]
}

# The derated stagger needs exactly the 5% OCV of sign-off on the shift
# clock paths, so it is set here whatever the constraints hold.
set ocv 0.05
if {$level eq "jdir_top"} {
  set_mode shift
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early -clock $kind [expr {1.0 - $ocv}]
    set_timing_derate -late  -clock $kind [expr {1.0 + $ocv}]
  }
}

# ---------------------------------------------------------------- clock nets
set clock_nets {}
foreach mode_name $check_modes {
  set_mode $mode_name
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [get_full_name $net] 1
  }
}
if {[dict size $clock_nets] == 0} {
  fail "no clock net found"
}

# ---------------------------------------------------------------- parasitics
# A clock net without metal would be timed as a bare pin load and look fast,
# and one that the router left open or shorted cannot be measured. Faults on
# other nets are the router's check and are only counted here.
if {$parasitics eq "extracted"} {
  set block [ord::get_db_block]
  set unrouted {}
  foreach net_name [dict keys $clock_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      lappend unrouted $net_name
    }
  }
  if {[llength $unrouted] > 0} {
    fail "[llength $unrouted] of [dict size $clock_nets] clock nets have no routed wire, first: [lrange [lsort $unrouted] 0 4]"
  }

  if {[catch {with_output_to_variable extraction {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing}} message]} {
    fail "extraction stopped: $message"
  }
  puts -nonewline $extraction
  set faulty {}
  foreach {line net_name} [regexp -all -inline {Net (\S+) (?:is open|touches metal of another net)} $extraction] {
    dict set faulty $net_name 1
  }
  set clock_faults [lmap net_name [dict keys $faulty] {
    expr {[dict exists $clock_nets $net_name] ? $net_name : [continue]}
  }]
  if {[llength $clock_faults] > 0} {
    fail "[llength $clock_faults] clock nets are open or shorted, first: [lrange [lsort $clock_faults] 0 4]"
  }
  puts "clock nets: [dict size $clock_nets], every one routed, none open or shorted\
    ([dict size $faulty] other nets open or shorted)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated from the placement: a trial, not a measurement of the routed level"
}

# ---------------------------------------------------------------- partition insertion
# At the top each partition's registers lie behind its view. The view gives
# the clock tree delay from its clk pin to the earliest and to the latest
# register (min and max clock tree path), as a table of the pin's slew. It
# holds the early and the late delay without derates, so a partition's range
# here is some 10 ps wider than the midway figures of its own check.
proc table_at {index values at} {
  set count [llength $index]
  if {$count != [llength $values] || $count < 2} {
    fail "clock tree path table of [llength $values] values against $count slews"
  }
  set segment 0
  while {$segment < $count - 2 && $at > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc view_insertion {lib_file} {
  set channel [open $lib_file r]
  if {[string match *.gz $lib_file]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    fail "$lib_file does not give times in ps"
  }
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text found]} {
    fail "$lib_file has no clk pin"
  }
  set depth 0
  set end [lindex $found 1]
  set length [string length $text]
  for {} {$end < $length} {incr end} {
    set character [string index $text $end]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  if {$depth != 0} {
    fail "$lib_file: the clk pin is not closed"
  }
  set pin_text [string range $text [lindex $found 1] $end]

  set tables {}
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)[^"]*"([^"]*)"} $side]
    if {![regexp $pattern $pin_text -> template values]} {
      fail "$lib_file: the clk pin has no ${side}_clock_tree_path rise table"
    }
    set template_pattern [format {lu_table_template\s*\(\s*%s\s*\)[^;]*variable_1\s*:\s*input_net_transition\s*;\s*index_1\s*\(\s*"([^"]*)"} $template]
    if {![regexp $template_pattern $text -> index]} {
      fail "$lib_file: template $template is not indexed by the input slew"
    }
    dict set tables $side [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
  }
  return $tables
}

# The partition's views are named jdir_bank.lib at SS and jdir_bank_FF.lib
set view_tables {}
if {$level eq "jdir_top"} {
  set view_name [dict get {SS jdir_bank.lib FF jdir_bank_FF.lib} $corner]
  foreach lib $::env(LIB_FILES) {
    if {![string match jdir_bank*.lib [file tail $lib]]} {
      continue
    }
    if {[file tail $lib] ne $view_name} {
      fail "$lib is not the partition's view at $corner ($view_name)"
    }
    set view_tables [view_insertion $lib]
  }
  if {[llength $view_tables] == 0} {
    fail "LIB_FILES holds no view of jdir_bank"
  }
}

# ---------------------------------------------------------------- arrivals
# Each sink's arrival is the rise at its clock pin, midway between early and
# late, so that the derates cancel and the figure is the tree's own.
# Latches are measured at the same rising edge as the flops of their tree.
# Clock gates pass the clock on and are no sinks.
set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?|---}
proc sink_arrivals {scene} {
  set_scene $scene
  set found {}
  set unclocked {}
  set inverted {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    if {[get_property $cell ref_name] eq "jdir_bank"} {
      set kind partition
    } elseif {[get_property $cell is_memory]} {
      set kind memory
    } else {
      set kind register
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set reached 0
    foreach line [split [string trim $text] "\n"] {
      set line [string trim $line]
      if {$line eq ""} {
        continue
      }
      if {[regexp {^\[(INFO|WARNING) } $line]} {
        puts $line
        continue
      }
      if {![regexp "^\\((\\S+) (\\^|v)\\) r ($::number):($::number) f ($::number):($::number)\$" \
              $line -> clock edge rise_early rise_late fall_early fall_late]} {
        fail "unparsed arrival at [get_full_name $pin] in $scene: $line"
      }
      if {"---" ni [list $rise_early $rise_late $fall_early $fall_late]} {
        fail "both edges of $clock at [get_full_name $pin] in $scene: $line"
      }
      if {$edge ne "^"} {
        continue
      }
      set reached 1
      if {"---" in [list $rise_early $rise_late]} {
        dict lappend inverted $clock [get_full_name $pin]
        continue
      }
      set slew [get_property $pin slew_max_rise]
      dict lappend found $clock [list [get_full_name $pin] $kind \
        [expr {($rise_early + $rise_late) / 2.0}] $rise_early $rise_late $slew $pin]
    }
    if {!$reached} {
      lappend unclocked [get_full_name $pin]
    }
  }
  return [list $found $unclocked $inverted]
}

# {low high count} of a list of sinks. A partition pin stands for every
# register behind it, from its arrival plus the view's min to plus its max.
proc sink_range {sinks} {
  set low inf
  set high -inf
  foreach sink $sinks {
    lassign $sink name kind arrival
    if {$kind eq "partition"} {
      set slew [lindex $sink 5]
      set early [expr {$arrival + [table_at {*}[dict get $::view_tables min] $slew]}]
      set late  [expr {$arrival + [table_at {*}[dict get $::view_tables max] $slew]}]
    } else {
      set early $arrival
      set late  $arrival
    }
    set low  [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  return [list $low $high [llength $sinks]]
}

proc kinds {sinks} {
  set counts [dict create register 0 memory 0 partition 0]
  foreach sink $sinks {
    dict incr counts [lindex $sink 1]
  }
  set words {}
  foreach {kind word} {register registers memory memories partition partitions} {
    if {[dict get $counts $kind] > 0} {
      lappend words "[dict get $counts $kind] $word"
    }
  }
  return [join $words ", "]
}

proc clock_counts {sinks inverted unclocked} {
  set words {}
  foreach {clock pins} $sinks {
    lappend words "[llength $pins] on $clock"
  }
  foreach {clock pins} $inverted {
    lappend words "[llength $pins] on $clock inverted"
  }
  lappend words "[llength $unclocked] on no clock"
  return "register clock pins [join $words {, }]"
}

proc ps {value} {
  return [format %.1f $value]
}

# ---------------------------------------------------------------- partition groups
# Group 0 is the top's own tree, groups 1 to 4 the partitions. The shift
# mode names each group's clock, and that decides which partition is which
# group in every mode.
set partition_group {}
if {$level eq "jdir_top"} {
  lassign [sink_arrivals shift] shift_sinks shift_unclocked shift_inverted
  puts "shift: [clock_counts $shift_sinks $shift_inverted $shift_unclocked]"
  if {[llength $shift_unclocked] > 0} {
    fail "[llength $shift_unclocked] register clock pins are reached by no clock in shift, first: [lrange $shift_unclocked 0 4]"
  }
  foreach clock [dict keys $shift_sinks] {
    if {![regexp {^(shift_g[0-4]|tck)$} $clock]} {
      fail "[llength [dict get $shift_sinks $clock]] register clock pins are on $clock in shift, outside the stagger groups"
    }
  }
  foreach {clock sinks} $shift_sinks {
    if {![regexp {^shift_g([0-4])$} $clock -> group_index]} {
      continue
    }
    foreach sink $sinks {
      if {[lindex $sink 1] eq "partition"} {
        dict set partition_group [file dirname [lindex $sink 0]] $group_index
      }
    }
  }
  if {[dict size $partition_group] != 4} {
    fail "the shift clocks reach [dict size $partition_group] partitions, not 4"
  }
  foreach {partition group_index} $partition_group {
    if {$group_index == 0} {
      fail "$partition is clocked by shift_g0, the top's own group"
    }
    puts "group $group_index: $partition"
  }
  if {[llength [lsort -unique [dict values $partition_group]]] != 4} {
    fail "two partitions share a shift group: $partition_group"
  }
}

# ---------------------------------------------------------------- skew
puts "level $level, corner $corner, database $input"
foreach mode_name {func capture} {
  lassign [sink_arrivals $mode_name] mode_sinks unclocked inverted
  if {![dict exists $mode_sinks clk]} {
    fail "no register clock pin is reached by clk in $mode_name"
  }
  set clk_sinks [dict get $mode_sinks clk]
  puts "$mode_name: [clock_counts $mode_sinks $inverted $unclocked]"
  if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins are reached by no clock in $mode_name, first: [lrange $unclocked 0 4]"
  }
  if {[dict exists $inverted clk]} {
    fail "[llength [dict get $inverted clk]] register clock pins take clk inverted in $mode_name, first: [lrange [dict get $inverted clk] 0 4]"
  }
  if {$level eq "jdir_bank" && [dict size $mode_sinks] > 1} {
    fail "the partition has register clock pins on other clocks than clk: [dict keys $mode_sinks]"
  }

  # Sinks by group
  set groups {}
  foreach sink $clk_sinks {
    set group_index 0
    if {[lindex $sink 1] eq "partition"} {
      set group_index [dict get $partition_group [file dirname [lindex $sink 0]]]
    }
    dict lappend groups $group_index $sink
  }

  if {$level eq "jdir_bank"} {
    lassign [sink_range $clk_sinks] low high count
    judge [expr {$high - $low <= [dict get $limits group_skew]}] \
      "skew $mode_name $corner, own tree from clk: [ps [expr {$high - $low}]] ps (limit [dict get $limits group_skew]),\
       [kinds $clk_sinks], [ps $low] to [ps $high] ps from the clk pin"
    continue
  }

  for {set group_index 0} {$group_index <= 4} {incr group_index} {
    if {![dict exists $groups $group_index]} {
      fail "group $group_index has no register on clk in $mode_name"
    }
    set sinks [dict get $groups $group_index]
    lassign [sink_range $sinks] low high count
    if {$group_index == 0} {
      set detail "[kinds $sinks], [ps $low] to [ps $high] ps"
    } else {
      lassign [lindex $sinks 0] pin kind arrival early late slew
      set detail "[file dirname $pin] pin at [ps $arrival] ps, slew [ps $slew] ps,\
        view insertion [ps [expr {$low - $arrival}]] to [ps [expr {$high - $arrival}]] ps,\
        registers [ps $low] to [ps $high] ps"
    }
    judge [expr {$high - $low <= [dict get $limits group_skew]}] \
      "skew $mode_name $corner, group $group_index: [ps [expr {$high - $low}]] ps (limit [dict get $limits group_skew]), $detail"
  }
  lassign [sink_range $clk_sinks] low high count
  judge [expr {$high - $low <= [dict get $limits clk_skew]}] \
    "skew $mode_name $corner, all clk registers: [ps [expr {$high - $low}]] ps (limit [dict get $limits clk_skew]), [ps $low] to [ps $high] ps"
}

# ---------------------------------------------------------------- shift stagger
# The derated gap takes the latest edge of group k late and the earliest of
# group k + 1 early, with the OCV derate on the clock cells and nets and on a
# partition's view insertion. Both edges come from shift_clk down the stagger
# chain, and variation of that shared part moves them together, so its late
# less early arrival is credited back, as common path pessimism removal does
# in sign-off. The shared part ends at the last pin that the two traced clock
# paths have in common. The gap derated over the whole paths is printed too.

# Path on which a clock rises at a pin from its own rising edge, in shift
proc shift_path {pin clock min_max} {
  set found {}
  set iterator [sta::Vertex_path_iterator [lindex [sta::Pin_vertices $pin] 0] rise $min_max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    set tag [sta::Path_tag $path]
    if {![regexp {^[0-9]+ (\S+) [\^v](?:min|max)(?: (\S+) ([\^v]))?} $tag -> scene path_clock edge]} {
      $iterator finish
      fail "unparsed path tag at [get_full_name $pin]: $tag"
    }
    if {$scene eq "shift" && $path_clock eq $clock && $edge eq "^"} {
      lappend found $path
    }
  }
  $iterator finish
  if {[llength $found] != 1} {
    fail "[llength $found] $min_max paths of $clock rise at [get_full_name $pin] in shift, not one"
  }
  return [lindex $found 0]
}

# Pins from the shift_clk port to a sink, each as {pin clock}. A group clock
# is generated at its multiplexer output, where its own path starts, so the
# trace goes on from the multiplexer input that carries shift_clk.
proc clock_trace {pin clock min_max} {
  set pins [lreverse [sta::Path_pins [shift_path $pin $clock $min_max]]]
  set trace [lmap path_pin $pins {list $path_pin $clock}]
  set root [lindex $pins 0]
  if {[sta::Pin_is_top_level_port $root]} {
    return $trace
  }
  set inputs {}
  foreach input [get_pins -of_objects [get_cells -of_objects $root] -filter "direction == input"] {
    if {"shift_clk" in [lmap source [get_property $input clocks] {get_name $source}]} {
      lappend inputs $input
    }
  }
  if {[llength $inputs] != 1} {
    fail "$clock starts at [get_full_name $root], whose cell takes shift_clk on [llength $inputs] inputs"
  }
  return [concat [clock_trace [lindex $inputs 0] shift_clk $min_max] $trace]
}

# Latest late (max) or earliest early (min) edge of a group, as {pin arrival}
proc derated_edge {sinks min_max} {
  set factor [expr {$min_max eq "max" ? 1.0 + $::ocv : 1.0 - $::ocv}]
  set sign   [expr {$min_max eq "max" ? 1 : -1}]
  set best {}
  foreach sink $sinks {
    lassign $sink name kind arrival early late slew pin
    set edge [expr {$min_max eq "max" ? $late : $early}]
    if {$kind eq "partition"} {
      set edge [expr {$edge + $factor * [table_at {*}[dict get $::view_tables $min_max] $slew]}]
    }
    if {$best eq "" || $sign * ($edge - [lindex $best 1]) > 0} {
      set best [list $pin $edge]
    }
  }
  return $best
}

if {$level eq "jdir_top"} {
  set ranges {}
  for {set group_index 0} {$group_index <= 4} {incr group_index} {
    set clock shift_g$group_index
    if {![dict exists $shift_sinks $clock]} {
      fail "no register clock pin is reached by $clock in shift"
    }
    set sinks [dict get $shift_sinks $clock]
    if {$group_index > 0 && [llength $sinks] != 1} {
      fail "$clock reaches [llength $sinks] register clock pins, not one partition"
    }
    if {$group_index == 0 && [llength [lsearch -all -index 1 $sinks partition]] > 0} {
      fail "$clock reaches a partition"
    }
    dict set ranges $group_index [sink_range $sinks]
    lassign [dict get $ranges $group_index] low high count
    puts "shift $corner group $group_index: [ps $low] to [ps $high] ps, skew [ps [expr {$high - $low}]] ps"
  }

  set_scene shift
  set limit [dict get $limits stagger]
  for {set group_index 0} {$group_index < 4} {incr group_index} {
    set next_index [expr {$group_index + 1}]
    set latest [lindex [dict get $ranges $group_index] 1]
    set earliest [lindex [dict get $ranges $next_index] 0]
    set gap [expr {$earliest - $latest}]
    judge [expr {$gap >= $limit}] \
      "stagger $corner, group $next_index after group $group_index: [ps $gap] ps (limit $limit),\
       latest of group $group_index at [ps $latest] ps, earliest of group $next_index at [ps $earliest] ps"

    # Derated edges and their common pin
    lassign [derated_edge [dict get $shift_sinks shift_g$group_index] max] latest_pin latest_late
    lassign [derated_edge [dict get $shift_sinks shift_g$next_index] min] earliest_pin earliest_early
    set latest_trace   [clock_trace $latest_pin shift_g$group_index max]
    set earliest_trace [clock_trace $earliest_pin shift_g$next_index min]
    set common {}
    foreach latest_step $latest_trace earliest_step $earliest_trace {
      if {$latest_step ne $earliest_step} {
        break
      }
      set common $latest_step
    }
    if {$common eq ""} {
      fail "the clock paths of groups $group_index and $next_index share no pin"
    }
    lassign $common common_pin common_clock
    set credit [expr {1e12 * ([sta::Path_arrival [shift_path $common_pin $common_clock max]]
                              - [sta::Path_arrival [shift_path $common_pin $common_clock min]])}]
    set whole_gap [expr {$earliest_early - $latest_late}]
    set derated_gap [expr {$whole_gap + $credit}]
    set common_name [get_full_name $common_pin]
    judge [expr {$derated_gap >= $limit}] \
      "stagger derated $corner, group $next_index after group $group_index: [ps $derated_gap] ps (limit $limit),\
       [format %g [expr {100 * $ocv}]]% OCV after common pin $common_name, credit [ps $credit] ps,\
       latest of group $group_index late at [ps $latest_late] ps ([get_full_name $latest_pin]),\
       earliest of group $next_index early at [ps $earliest_early] ps ([get_full_name $earliest_pin])"
    puts "stagger derated on whole paths $corner, group $next_index after group $group_index: [ps $whole_gap] ps\
      (not judged), without the [ps $credit] ps credit of common pin $common_name"
  }
}

# ---------------------------------------------------------------- head-latch margin
# Each chain of group 4 enters its partition from a lockup latch of the top,
# which opens on the falling edge of shift_g0. The margin is the shift hold
# slack at the partition's scan input, whose check in the view holds the
# insertion to the chain's first flop.
if {$level eq "jdir_top"} {
  set partition [lindex [dict keys [dict filter $partition_group value 4]] 0]
  set scan_inputs [get_pins -quiet "$partition/scan_in\\\[*\\\]"]
  if {[llength $scan_inputs] == 0} {
    fail "$partition has no scan_in pin"
  }
  set_scene shift
  set latches [dict create]
  foreach latch [all_registers -level_sensitive -cells] {
    dict set latches [get_full_name $latch] 1
  }
  set worst inf
  set worst_text ""
  foreach scan_input $scan_inputs {
    set starts [get_fanin -to $scan_input -flat -only_cells -startpoints_only]
    set start_names [lmap cell $starts {get_full_name $cell}]
    if {[llength $start_names] != 1 || ![dict exists $latches [lindex $start_names 0]]} {
      fail "[get_full_name $scan_input] is not fed by one lockup latch: $start_names"
    }
    set ends [find_timing_paths -path_delay min -to $scan_input -scenes shift]
    if {[llength $ends] == 0} {
      fail "no shift hold check at [get_full_name $scan_input]"
    }
    set path_end [lindex $ends 0]
    set slack [get_property $path_end slack]
    if {$slack < $worst} {
      set worst $slack
      set worst_text "[get_full_name $scan_input] from [lindex $start_names 0],\
        data at [ps [get_property $path_end arrival]] ps against [ps [get_property $path_end required]] ps"
    }
  }
  judge [expr {$worst >= [dict get $limits head_margin]}] \
    "head-latch margin $corner, group 4: [ps $worst] ps shift hold slack (limit [dict get $limits head_margin]),\
     worst of [llength $scan_inputs] chains at $worst_text"
}

# ---------------------------------------------------------------- verdict
if {$parasitics eq "estimated"} {
  puts "figures on estimated wires, for a trial only"
}
if {$failures > 0} {
  puts "CLOCKS FAIL: $failures of [expr {$failures + $passes}] checks"
  exit 1
}
puts "CLOCKS PASS: $passes checks"
