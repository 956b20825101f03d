# ===========================================================================
# pdn.tcl : jdir_top power grid, M1 to M9
# ===========================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops any drop analysis
# of a grid that uses them. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---------------------------------------------------------------- bump plan
# Bumps stand at a 50 um pitch over the whole die, centered on it, with VDD
# and VSS alternating in a checkerboard, every pad wholly inside the die.
# Sign-off takes each partition's current at its center, so the drop there
# is lowest with a column of bumps over the partition column's center line,
# where the M9 straps under the pads carry the current straight to it. Of
# the column counts whose pads fit, the one that brings a column nearest to
# both center lines is taken. On the die of 1.41:1 ten columns stood over
# the center lines (the workload dropped 1.674%, run C43; with nine columns,
# 25 um off, 2.659%, run C18). On the die of 1.60:1 the 269.1 um between the
# center lines is no multiple of the pitch: eleven columns stand 15.4 um off
# them and dropped 2.349% (VDD) and 2.490% (VSS) (run C50), ten stand
# 9.6 um off.
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set bank_centers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jdir_bank"} {
    set box [$inst getBBox]
    lappend bank_centers [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set bank_centers [lsort -unique -real $bank_centers]
if {[llength $bank_centers] != 2} {
  error "pdn: the partitions stand in [llength $bank_centers] columns, not 2"
}

set bump_pitch 50.0
set pad_size   16.0
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set most_columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set best_offset  1e9
foreach columns [list $most_columns [expr {$most_columns - 1}]] {
  set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
  set offset 0.0
  foreach center $bank_centers {
    set remainder [expr {fmod($center - $x0, $bump_pitch)}]
    set offset [expr {max($offset, min($remainder, $bump_pitch - $remainder))}]
  }
  if {$offset < $best_offset - 1e-6} {
    set best_offset  $offset
    set bump_columns $columns
  }
}
set bump_rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set first_x   [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set first_y   [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
puts [format "pdn: %d bump columns, %.1f um off the partition columns' center lines" \
        $bump_columns $best_offset]

# ---------------------------------------------------------------- core grid
# Rails and the M5 and M6 straps stay in the spine and the channels, because
# the partitions block M1 to M6. M7 runs over the whole core and drops onto
# the partitions' M6 supply pins. M8 and M9 carry the current from the bumps.
# M5 takes half the pitch of the others: with 10.8 um between straps the
# rails under the clock control's dense cells at the center dropped 2.2% in
# a first estimate, and M5 carries few signal wires in the spine.
set strap_pitch 10.8

# M8 and M9 carry only supply, and their sheet resistance (0.4 ohm a square)
# sets most of the drop from a bump to the partitions. Each takes 2.0 um
# straps eight times in a bump pitch (6.25 um), which leaves 1.125 um
# between the nets against the 1.0 um that wide metal needs. The M9 pairs
# sit a quarter of their pitch either side of each bump's center, so the
# center lines of three straps of its own net lie under every pad, whichever
# net it carries.
set top_pitch  [expr {$bump_pitch / 8}]
set top_width  2.000
set core_x     [ord::dbu_to_microns [$core xMin]]
# The offset falls on half a nanometer, so it is rounded up to the database
# grid here rather than by the grid generator, which would round the last bit
# of the floating-point sum either way.
set top_offset [expr {round(1000.0 * fmod($first_x - $top_pitch / 4 - $core_x + $top_pitch, $top_pitch) + 1e-6) / 1000.0}]

# A partition is a block at this level, and its current enters the grid at
# the middle of each of its M6 supply pins, which span its width. The M7
# pairs therefore repeat 24 times between the two partition columns' center
# lines, and a VDD and a VSS strap stand either side of each center line, so
# every pin's middle has a via stack next to it. With the pairs 10.8 um
# apart, that current ran up to 6.6 um along the 0.288 um pins first, and the
# drop reached 6.87% (run C10).
lassign $bank_centers west_center east_center
set m7_width   0.544
set m7_spacing 0.096
set m7_pitch   [expr {($east_center - $west_center) / 24}]
set m7_offset  [expr {fmod($west_center - ($m7_width + $m7_spacing) / 2 - $core_x, $m7_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch [expr {$strap_pitch / 2}] -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -offset $top_offset

# The default via arrays of V6 and V8 break the deck's cut spacing, so both
# get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- partitions
# A partition's supply pins are its own M6 straps. The core grid's M7 passes
# over them, so the grid only adds the vias.
define_pdn_grid -name partition -macro -cells jdir_bank -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------------- regfiles
# The regfiles' M4 rails are reached by M5 straps at 0.96 um over each macro,
# and M6 straps at 2.7 um join those to the M7 pair above the macro's middle,
# which the partition columns' center lines put there. With the core grid's
# M6 at 10.8 um and no M7 over the macro, a register file's 6 mW dropped
# 3.8% (run C10).
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe  -grid regfile -layer M5 -width 0.120 -pitch 0.96 -offset 0.5
add_pdn_stripe  -grid regfile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078

pdngen

# ---------------------------------------------------------------- bumps
source $env(LEVEL_DIR)/bumps.tcl

global_connect
