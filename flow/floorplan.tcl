# ------------------------------------------------------------------------------
# floorplan.tcl : outline, macro columns, keep-outs, regions and pins
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_verilog $::env(STAGE_IN)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)
source $::env(RC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Round up to a whole number of steps
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set site_width 0.48
set row_height 3.78

set macros     {}
set cell_area  0.0
set macro_area 0.0
set flop_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} { set flop_area [expr {$flop_area + $area}] }
  }
}

# The core is the macro area plus the placed cell area at the utilization;
# before RTL freeze the placed area is the synthesized area and a margin.
if {[string trim $::env(CORE_SIZE)] ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set placed_area [expr {$cell_area * (1.0 + $::env(PLACED_AREA_GAIN) / 100.0)}]
  set core_area [expr {$macro_area + $placed_area / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width  [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
  set core_height [expr {$core_area / $core_width}]
}
set core_width  [snap_up $core_width $site_width]
set core_height [snap_up $core_height $row_height]

# The core's corner sits on the site and row grid of the die
set core_lx [snap_up $::env(CORE_MARGIN) $site_width]
set core_ly [snap_up $::env(CORE_MARGIN) $row_height]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_lx}]
set die_uy  [expr {$core_uy + $core_ly}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

puts [format "floorplan: cells %.0f um2 (flops %.0f), macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $flop_area $macro_area $core_width $core_height]

# Tracks on the cells' grid, which the kit's default pitches miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------

# Histogram banks by station, log pages by page and half
set banks {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_bank\.u_sram\.u_macro$} $name -> station]} {
    dict set banks $station $inst
  } elseif {[regexp {^u_log\.u_page([01])_(low|high)\.u_macro$} $name -> page half]} {
    set log($page,$half) $inst
  } else {
    error "floorplan: macro $name has no place in the columns"
  }
}
set lanes [dict size $banks]
set west_lanes [expr {($lanes + 1) / 2}]

# South to north: one log page, then the banks in station order
set west_column [list $log(0,low) $log(0,high)]
set east_column [list $log(1,low) $log(1,high)]
for {set station 0} {$station < $lanes} {incr station} {
  if {$station < $west_lanes} {
    lappend west_column [dict get $banks $station]
  } else {
    lappend east_column [dict get $banks $station]
  }
}

set master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(CHANNEL_WIDTH)

# Macros stand in pairs with their pin edges (the south edge in R0) facing a
# channel: the lower one is mirrored (MX), the upper one is not. A single
# macro at the top gets a channel of its own below it. Each returns
# {lower_y upper_y} of its channels.
proc place_column {column x} {
  upvar core_ly core_ly row_height row_height macro_height macro_height channel channel
  set y $core_ly
  set channels {}
  for {set index 0} {$index < [llength $column]} {incr index 2} {
    set lower [lindex $column $index]
    set upper [lindex $column [expr {$index + 1}]]
    if {$upper ne ""} {
      place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX -exact
      set y [expr {$y + $macro_height}]
    } else {
      set upper $lower
    }
    set bottom [expr {$y + $channel}]
    set bottom [expr {$core_ly + [snap_up [expr {$bottom - $core_ly}] $row_height]}]
    lappend channels [list $y $bottom]
    place_macro -macro_name [$upper getName] -location [list $x $bottom] -orientation R0 -exact
    set y [expr {$core_ly + [snap_up [expr {$bottom + $macro_height - $core_ly}] $row_height]}]
  }
  foreach inst $column { $inst setPlacementStatus FIRM }
  return $channels
}

set west_x $core_lx
set east_x [expr {$core_lx + floor(($core_width - $macro_width) / $site_width) * $site_width}]
set west_channels [place_column $west_column $west_x]
set east_channels [place_column $east_column $east_x]
set west_top [expr {[[[lindex $west_column end] getBBox] yMax] / double($dbu)}]
set east_top [expr {[[[lindex $east_column end] getBBox] yMax] / double($dbu)}]

# Rows under and beside the macros go, with a small halo beside them and one
# row more above and below, where their n-wells face the rows' n-wells
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO_Y)

# ------------------------------------------------------------------------------
# Channel keep-outs
# ------------------------------------------------------------------------------

# Soft blockages keep logic out of the channels during global placement.
# Capture registers and SRAM hold cells are put there later and legalized.
foreach channels [list $west_channels $east_channels] x [list $west_x $east_x] {
  foreach span $channels {
    lassign $span lower upper
    create_blockage -soft -region [list $x $lower [expr {$x + $macro_width}] $upper]
  }
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# A region holds every cell of its units, which synthesis names by the unit's
# path. Regions are closed to other cells, so the space between them takes
# the port buffers and, later, the clock tree and repair cells.

# A capture register takes an SRAM output straight into its D pin
proc capture_register {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} { return 0 }
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

# Cells of the units that a pattern names, without macros and capture
# registers, which stand in the channels
proc unit_cells {pattern} {
  upvar block block
  lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]] || [capture_register $inst]} continue
    set inst
  }
}

# Flops count at the area of the scan versions that replace them
proc cell_area {insts} {
  upvar dbu dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set scan [[ord::get_db] findMaster [string map {sg13g2_dfrbp sg13g2_sdfrbp} [$master getName]]]
    if {$scan ne "NULL"} { set master $scan }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

proc add_region {name boxes insts} {
  upvar block block dbu dbu
  if {![llength $insts]} return
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1} continue
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1) / double($dbu * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts [format "region %-12s %6d cells, %5.1f %% of %8.0f um2" $name [llength $insts] \
    [expr {100.0 * [cell_area $insts] / $area}] $area]
}

set density   [expr {$::env(REGION_DENSITY) / 100.0}]
set gap       $::env(REGION_GAP)
set halo      $::env(MACRO_HALO)
set west_edge [expr {$west_x + $macro_width + $halo}]
set east_edge [expr {$east_x - $halo}]

# Each regional reset synchronizer joins the region that it serves. Left
# free, the south one was placed 2 mm from the log (run 14), and its output
# became a chain of 60 buffers that missed recovery by 3.15 ns.
set tile_cells {}
for {set station 0} {$station < $lanes} {incr station} {
  lappend tile_cells [unit_cells "^g_lane(_reset)?\\\\?\\\[$station\\\\?\\\]\\.u_(tile|bank|lane_reset)\\."]
}

# The bearing event chain of DME/TACAN (CHAIN_UNITS) has one stage a tile,
# which joins its tile's region, so that each link spans one stripe. The west
# chain's hop over the spine (HOP_UNITS) joins the north spine.
if {[info exists ::env(CHAIN_UNITS)]} {
  for {set station 0} {$station < $lanes} {incr station} {
    set stage [unit_cells "^($::env(CHAIN_UNITS))\\\\?\\\[$station\\\\?\\\]\\."]
    if {![llength $stage]} { error "floorplan: no event chain stage of station $station" }
    lset tile_cells $station [concat [lindex $tile_cells $station] $stage]
  }
}

# The report arbiter stands with the engine in the middle of the spine. In
# the south spine, the report buses of every lane above it ran down the
# middle spine, a quarter of the routes that crossed it (run 23). The time
# base joins them: left free, repair cells of its counter joined the regions
# they stood in, and its carry chain spread over the die (run 27).
set south_cells  [unit_cells {^u_(ingress|log|south_reset)\.}]
set middle_cells [unit_cells {^u_(assoc|report_arb|timebase|engine_reset)\.}]
set north_cells  [unit_cells {^u_(reg_port|regs|core_reset|reg_reset|north_reset)\.}]
if {[info exists ::env(HOP_UNITS)]} {
  set hop [unit_cells "^($::env(HOP_UNITS))\\."]
  if {![llength $hop]} { error "floorplan: no cells of the event chain's hop" }
  lappend north_cells {*}$hop
}

# Synthesis leaves the test-mode mux behind each reset synchronizer outside
# its unit. With RESET_MUX_JOIN set, the mux joins the synchronizer's region,
# because a free one can be placed hundreds of um from the logic it resets.
proc with_reset_muxes {cells} {
  set muxes {}
  foreach inst $cells {
    if {![string match *u_sync.data_out* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string first . [$load getName]] < 0 &&
          [string match sg13g2_mux2_* [[$load getMaster] getName]]} {
        lappend muxes $load
      }
    }
  }
  concat $cells $muxes
}

if {[info exists ::env(RESET_MUX_JOIN)]} {
  set tile_cells   [lmap cells $tile_cells { with_reset_muxes $cells }]
  set south_cells  [with_reset_muxes $south_cells]
  set middle_cells [with_reset_muxes $middle_cells]
  set north_cells  [with_reset_muxes $north_cells]
}

# The bearing correlator of DME/TACAN (BEARING_UNITS; the base has none)
# gets a region of its own. BEARING_PLACE puts it in the spine, south of the
# engine, or over the lower macro column, whose top leaves the most room.
set bearing_cells {}
set bearing_side  ""
if {[info exists ::env(BEARING_UNITS)]} {
  set bearing_cells [unit_cells "^($::env(BEARING_UNITS))\\."]
  set bearing_density [expr {$::env(BEARING_DENSITY) / 100.0}]
  if {$::env(BEARING_PLACE) eq "column_top"} {
    set bearing_side [expr {$east_top < $west_top ? "east" : "west"}]
  }
}

# The spine takes its units' share of the width between the columns, within
# the limits of the settings, so that stripes and spine fill alike at any
# number of lanes. It is widened to a lower density than the stripes, because
# every lane's buses end in it and its sides were the most crowded edges of
# global routing.
set tile_area  [cell_area [concat {*}$tile_cells]]
set spine_area [cell_area [concat $south_cells $middle_cells $north_cells]]
set spine_density [expr {$::env(SPINE_DENSITY) / 100.0}]

# A correlator in the spine counts at the spine's density, as the width it
# needs there
if {[llength $bearing_cells] && $bearing_side eq ""} {
  set spine_area [expr {$spine_area + [cell_area $bearing_cells] * $spine_density / $bearing_density}]
}
set spine_width [expr {($east_edge - $west_edge) * $spine_area / ($spine_area + $tile_area)}]
set spine_width [expr {$spine_width * $density / $spine_density}]
set spine_width [expr {max($::env(SPINE_MIN_WIDTH), min($::env(SPINE_MAX_WIDTH), $spine_width))}]
set middle   [expr {($core_lx + $core_ux) / 2.0}]
set spine_lx [expr {$middle - $spine_width / 2.0}]
set spine_ux [expr {$middle + $spine_width / 2.0}]
puts [format "spine        %.1f um wide for %.0f um2 of cells at %s %%" $spine_width $spine_area $::env(SPINE_DENSITY)]

# Tile stripes beside each column over the core height, the upper ones
# reaching over the column top. The stripes of a side have equal areas, and
# each tile's stripe also holds its bank controller.
set beside [expr {$spine_lx - $gap - $west_edge}]
set over   [expr {$west_edge - $core_lx}]

# Height at which a side's stripes from the core bottom reach an area
proc stripe_top {area} {
  upvar core_ly core_ly beside beside over over top top
  set low [expr {$beside * ($top - $core_ly)}]
  if {$area <= $low} { return [expr {$core_ly + $area / $beside}] }
  expr {$top + ($area - $low) / ($beside + $over)}
}

foreach side {west east} first [list 0 $west_lanes] count [list $west_lanes [expr {$lanes - $west_lanes}]] {
  set top  [expr {[set ${side}_top] + $halo + $gap}]
  set over [expr {$side eq $bearing_side ? 0.0 : $west_edge - $core_lx}]
  set side_area [expr {$beside * ($core_uy - $core_ly) + $over * ($core_uy - $top)}]
  for {set index 0} {$index < $count} {incr index} {
    set station [expr {$first + $index}]
    set insts [lindex $tile_cells $station]
    set lower [expr {[stripe_top [expr {$side_area * $index / $count}]] + $gap / 2.0}]
    set upper [expr {[stripe_top [expr {$side_area * ($index + 1) / $count}]] - $gap / 2.0}]
    set above [expr {max($lower, $top)}]

    # The region fills its stripe to the region density from the spine side
    # and leaves a strip at the channel mouths to the port and repair cells
    set needed [expr {[cell_area $insts] / $density}]
    set over_area [expr {$over * max(0.0, $upper - $above)}]
    set width [expr {($needed - $over_area) / ($upper - $lower)}]
    set width [expr {max(0.5 * $beside, min($beside, $width))}]
    if {$side eq "west"} {
      set inner [expr {$west_edge + $beside}]
      set boxes [list [list [expr {$inner - $width}] $lower $inner $upper]]
      if {$over > 0} { lappend boxes [list $core_lx $above $west_edge $upper] }
    } else {
      set inner [expr {$east_edge - $beside}]
      set boxes [list [list $inner $lower [expr {$inner + $width}] $upper]]
      if {$over > 0} { lappend boxes [list $east_edge $above $core_ux $upper] }
    }
    add_region tile_$station $boxes $insts
  }
}

# A correlator over a column fills the column's width from its top up, at
# its own density
if {$bearing_side ne ""} {
  set bottom [expr {[set ${bearing_side}_top] + $halo + $gap}]
  if {$bearing_side eq "west"} {
    set left  $core_lx
    set right $west_edge
  } else {
    set left  $east_edge
    set right $core_ux
  }
  set height [expr {[cell_area $bearing_cells] / $bearing_density / ($right - $left)}]
  add_region bearing [list [list $left $bottom $right [expr {min($core_uy, $bottom + $height)}]]] $bearing_cells
}

# Spine regions, south, middle and north, by area at the spine density, the
# engine's middle region at its own lower density. The spine left between
# them takes the port buffers.
set engine_density [expr {$::env(ENGINE_DENSITY) / 100.0}]
set south_height   [expr {[cell_area $south_cells] / $spine_density / $spine_width}]
set middle_height  [expr {[cell_area $middle_cells] / $engine_density / $spine_width}]
set north_height   [expr {[cell_area $north_cells] / $spine_density / $spine_width}]
if {$south_height + $middle_height + $north_height > $core_uy - $core_ly} {
  error "floorplan: the spine regions are taller than the core"
}

set south_top    [expr {$core_ly + $south_height}]
set north_bottom [expr {$core_uy - $north_height}]
set middle_half  [expr {$middle_height / 2.0}]

# A correlator in the spine sits one gap above the south region, and the
# middle region is centred in the spine left above it
set bearing_bottom $south_top
set bearing_top    $south_top
if {[llength $bearing_cells] && $bearing_side eq ""} {
  set bearing_bottom  [expr {$south_top + $gap}]
  set bearing_top     [expr {$bearing_bottom + [cell_area $bearing_cells] / $bearing_density / $spine_width}]
}
set middle_y [expr {($bearing_top + $north_bottom) / 2.0}]

add_region spine_south [list [list $spine_lx $core_ly $spine_ux $south_top]] $south_cells
if {[llength $bearing_cells] && $bearing_side eq ""} {
  add_region spine_bearing [list [list $spine_lx $bearing_bottom $spine_ux $bearing_top]] $bearing_cells
}
add_region spine_middle [list [list $spine_lx [expr {$middle_y - $middle_half}] $spine_ux [expr {$middle_y + $middle_half}]]] $middle_cells
add_region spine_north [list [list $spine_lx $north_bottom $spine_ux $core_uy]] $north_cells

# ------------------------------------------------------------------------------
# Ties by region
# ------------------------------------------------------------------------------

# Synthesis ties every flop without a reset to one tie cell, and repair
# buffered that net with 2,784 cells across the die. In DME/TACAN its branch
# into the correlator ran up the east column's SRAM edge and overflowed there
# (run 39). With TIE_BY_REGION each region's loads get a tie cell of their own
# in the region, so the buffering stays local.
if {[info exists ::env(TIE_BY_REGION)]} {
  foreach tie [$block getInsts] {
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
    set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    set loads [dict create]
    foreach iterm [$net getITerms] {
      set group [[$iterm getInst] getGroup]
      if {[$iterm isOutputSignal] || $group eq "NULL"} continue
      dict lappend loads [$group getName] $iterm
    }
    dict for {name iterms} $loads {
      set copy [odb::dbInst_create $block [$tie getMaster] "[$tie getName]_$name"]
      [$block findGroup $name] addInst $copy
      set local [odb::dbNet_create $block "[$net getName]_$name"]
      [$copy findITerm [[$output getMTerm] getName]] connect $local
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $local
      }
      puts [format "tie %-12s %-12s %6d loads" [$tie getName] $name [llength $iterms]]
    }
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each edge's pins in the order of the pin list, spread evenly between the
# macro columns
set pin_file [open $::env(PIN_FILE)]
set edge_pins [dict create south {} north {}]
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge pin
  dict lappend edge_pins $edge $pin
}
close $pin_file

# The pins' shapes are moved onto the tracks and inside the die
suppress_message PPL 70

set pins_lx [expr {$west_x + $macro_width + $channel}]
set pins_ux [expr {$east_x - $channel}]
dict for {edge pins} $edge_pins {
  set step [expr {($pins_ux - $pins_lx) / [llength $pins]}]
  set y [expr {$edge eq "south" ? 0 : $die_uy}]
  set x [expr {$pins_lx + $step / 2.0}]
  foreach pin $pins {
    set track [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $pin -layer $::env(PIN_LAYER) -location [list $track $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

write_db $::env(STAGE_OUT)
