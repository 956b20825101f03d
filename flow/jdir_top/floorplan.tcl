# ===========================================================================
# floorplan.tcl : jdir_top die, partitions and spine
# ===========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}

set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc layer_pitch {name} {
  return [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $name] getPitch]]
}

# ---------------------------------------------------------------- partition
# The partition's size is read from its abstract, and its four instances
# are taken in name order: NW, NE, then the mirrored SW and SE.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jdir_bank"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]
if {[llength $banks] != 4} {
  error "floorplan: expected 4 jdir_bank instances, found [llength $banks]"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

set bank_signal_pins 0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr bank_signal_pins
  }
}

# ---------------------------------------------------------------- spine height
# Three needs set the spine's height, and the largest wins.
#   pins:   the pass-through pins of one side edge, on every second M4 and M6
#           track
#   tracks: beside the center the bus shares the M4 and M6 tracks with the
#           ports of both partitions on that side
#   cells:  the top's own cells, grown by a quarter for scan, the clock tree
#           and repair, filling at most 40% of the spine's rows
# Only 52% of the M4 and M6 tracks count for the bus and the ports, because
# the logic around the center takes the rest. With 75% (a spine of 78 um)
# global routing of the placed top overflowed on 11,600 gcell edges around
# the center. With 60% (97 um) the placed top routed, but after the clock
# tree and repair 8,239 tracks overflowed, all but 2% of them horizontal and
# within 50 um of the center.
set track_share 0.52

set pt_bits  [llength [get_ports pt_in*]]
set m4_pitch [layer_pitch M4]
set m6_pitch [layer_pitch M6]

set pins_per_um    [expr {1.0 / (2 * $m4_pitch) + 1.0 / (2 * $m6_pitch)}]
set spine_for_pins [expr {$pt_bits / $pins_per_um}]

set track_demand     [expr {$pt_bits + 2 * $bank_signal_pins}]
set tracks_per_um    [expr {$track_share * (1.0 / $m4_pitch + 1.0 / $m6_pitch)}]
set spine_for_tracks [expr {$track_demand / $tracks_per_um}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                     * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# ---------------------------------------------------------------- channel and margins
# Partition origins sit on a grid of 0.432 um, the common step of the site
# and of the M3 and M5 tracks, so that every partition pin lands on a top
# track also in the mirrored copies.
set origin_step 0.432

# The channel between the two partitions of a row holds wires only: the
# clock and reset trunk from the south pins, and the supply straps. It is a
# lane of 2.16 um between a halo of 1.08 um against each partition.
set bank_halo       1.08
set trunk_width     2.16
set channel_minimum [expr {$trunk_width + 2 * $bank_halo}]

# Pins stand in a margin outside the core, where a wire can step aside on
# M4 to M6 when a supply strap covers its M7 track above a partition.
set edge_margin 2.16

set east_x        [snap_up [expr {$edge_margin + $bank_width + $channel_minimum}] $origin_step]
set channel_width [expr {$east_x - $edge_margin - $bank_width}]
if {$channel_width > 12.0} {
  error "floorplan: channel of $channel_width um is over the 12 um limit"
}

set core_width      [expr {2 * $bank_width + $channel_width}]
set spine_for_cells [expr {1.25 * $cell_area / (0.40 * $core_width)}]

set spine_height [snap_up [tcl::mathfunc::max $spine_for_pins $spine_for_tracks $spine_for_cells] \
                          [expr {2 * $row_height}]]

# ---------------------------------------------------------------- die and core
set die_width  [expr {$core_width + 2 * $edge_margin}]
set die_height [expr {2 * $bank_height + $spine_height + 2 * $edge_margin}]

initialize_floorplan \
  -site      $env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin \
                   [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]

source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- partitions
# North pair upright, south pair mirrored about the x axis, so that every
# partition's ports face the spine.
set south_y $edge_margin
set north_y [expr {$edge_margin + $bank_height + $spine_height}]

set places [list \
  [list $edge_margin $north_y R0] \
  [list $east_x      $north_y R0] \
  [list $edge_margin $south_y MX] \
  [list $east_x      $south_y MX]]

foreach bank $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
  $bank setPlacementStatus FIRM
}

# ---------------------------------------------------------------- record
set spine_bottom [expr {$edge_margin + $bank_height}]
puts [format "floorplan: partition       %8.2f x %8.2f um, %d signal pins" \
        $bank_width $bank_height $bank_signal_pins]
puts [format "floorplan: spine needs     pins %.1f, tracks %.1f, cells %.1f um (cells %.0f um2)" \
        $spine_for_pins $spine_for_tracks $spine_for_cells $cell_area]
puts [format "floorplan: spine           %8.2f um, from y %.2f" $spine_height $spine_bottom]
puts [format "floorplan: channel         %8.2f um" $channel_width]
puts [format "floorplan: die             %8.2f x %8.2f um, aspect %.2f" \
        $die_width $die_height [expr {$die_width / $die_height}]]
