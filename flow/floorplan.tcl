# ============================================================================
# floorplan.tcl    Outline, rows, macros and pins by interface
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog [input_file NETLIST build/syn/$design_name.v]
link_design $design_name
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round(double($value) / $step) * $step} }
proc snap_down {value step} { expr {floor(double($value) / $step + 1e-9) * $step} }

proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# ----------------------------------------------------------------------------
# Area after scan insertion
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

set scan_area 0.0
set scan_flops 0
set mux_area [master_area [$db findMaster $scan_mux_master]]
foreach cell [all_registers -cells -edge_triggered] {
    set master [$db findMaster [get_property [get_lib_cells -of_objects $cell] name]]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    incr scan_flops
    if {$twin ne ""} {
        set grown [expr {[master_area [$db findMaster $twin]] - [master_area $master]}]
    } else {
        set grown $mux_area
    }
    set scan_area [expr {$scan_area + $grown}]
}

# Spare groups and their clock gates are placed after global placement, so
# their planned area joins the placed area here.
set spare_area 0.0
foreach {kind master count} $spare_mix {
    set spare_area [expr {$spare_area + $count * [master_area [$db findMaster $master]]}]
}
set spare_area [expr {$spare_area * $spare_groups_planned}]
foreach {clock count} $spare_clock_gates {
    set spare_area [expr {$spare_area + $count * [master_area [$db findMaster $spare_gate_master]]}]
}

set placed_area [expr {$cell_area + $scan_area + $macro_area + $spare_area}]
puts [format "Cells %.1f um2, scan growth %.1f um2 over %d flops, spares %.1f um2, macros %.1f um2" \
    $cell_area $scan_area $scan_flops $spare_area $macro_area]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is 4:1. The core is the die less the margin on every side, and its
# area is the placed area over the start utilization. Its width is set again
# below from the macro columns, once the pair channel is on the macro grid.
if {$core_size eq {}} {
    set core_target [expr {$placed_area / $start_utilization}]
    set m $die_margin
    set die_height [expr {(10 * $m + sqrt(100 * $m * $m - 16 * (4 * $m * $m - $core_target))) / 8}]
    set core_height [snap [expr {$die_height - 2 * $m}] $row_height]
    set core_width  [snap [expr {$core_aspect * ($core_height + 2 * $m) - 2 * $m}] $site_width]
    set derived 1
} else {
    lassign $core_size core_width core_height
    set derived 0
}

# ----------------------------------------------------------------------------
# Macro sizes
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

proc macro_size {master_name} {
    set master [$::db findMaster $master_name]
    list [um [$master getWidth]] [um [$master getHeight]]
}

set hold_buffers   [macros_of $hold_buffer_master]
set egress_lists   [macros_of $egress_list_master]
set stream_tables  [macros_of $stream_table_master]
set stream_lists   [macros_of $stream_list_master]

foreach {group count} [list hold_buffers 8 egress_lists 2 stream_tables 1 stream_lists 2] {
    if {[llength [set $group]] != $count} {
        stage_fail "expected $count macros in $group, found [llength [set $group]]"
    }
}

lassign [macro_size $hold_buffer_master]  pillar_width pillar_height
lassign [macro_size $egress_list_master]  egress_width egress_height
lassign [macro_size $stream_table_master] table_width  table_height
lassign [macro_size $stream_list_master]  stream_width stream_height

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Along x: west strip, pairs 0 and 1, centre cluster, pairs 2 and 3, east
# strip, with one group gap between neighbours and the outer pillars on the
# strips. The centre cluster holds the egress gate lists (pins east), a
# channel, the stream table (pins west) and the stream gate lists (pins
# east). The pair channel takes the rest, rounded to the macro grid, and the
# core ends one east strip beyond the east pillar, so that the centre
# cluster lands under clk_core.
set centre_width [expr {$egress_width + $centre_channel + $table_width + $stream_width}]
set pair_channel [snap [expr {($core_width - $edge_strip - $east_strip - $centre_width \
    - 4 * $group_gap) / 4 - 2 * $pillar_width}] $macro_grid]
set pair_width   [expr {2 * $pillar_width + $pair_channel}]

set core_x $die_margin
set core_y $die_margin
set pair_x [list [snap [expr {$core_x + $edge_strip}] $macro_grid]]
lappend pair_x [snap [expr {[lindex $pair_x 0] + $pair_width + $group_gap}] $macro_grid]
set centre_x   [snap [expr {[lindex $pair_x 1] + $pair_width + $group_gap}] $macro_grid]
lappend pair_x [snap [expr {$centre_x + $centre_width + $group_gap}] $macro_grid]
lappend pair_x [snap [expr {[lindex $pair_x 2] + $pair_width + $group_gap}] $macro_grid]
set east_edge  [expr {[lindex $pair_x 3] + $pair_width - $core_x + $east_strip}]
if {$derived} {
    set core_width [expr {ceil($east_edge / $site_width - 1e-9) * $site_width}]
    puts [format "Derived core %.3f x %.3f um for %.0f%% utilization" \
        $core_width $core_height [expr {100 * $start_utilization}]]
} elseif {$core_width < $east_edge || $core_width - $east_edge >= $site_width} {
    stage_fail [format "columns end at %.3f um in a core of %.3f um" $east_edge $core_width]
}

foreach {name value} [list "pair channel" $pair_channel "group gap" $group_gap \
                          "centre channel" $centre_channel "edge strip" $edge_strip] {
    if {$value - 2 * $macro_halo < $min_row_piece} {
        stage_fail [format "%s of %.2f um leaves rows too short for taps" $name $value]
    }
}
puts [format "Pair channel %.3f um, pair width %.3f um" $pair_channel $pair_width]

set die_width  [expr {$core_width  + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set utilization [expr {$placed_area / ($core_width * $core_height)}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, start utilization %.1f%%" \
    $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]
if {abs($utilization - $start_utilization) > $utilization_margin} {
    stage_fail [format "start utilization %.1f%% is off the %.0f%% target" \
        [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin \
                    [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]] \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro positions
# ----------------------------------------------------------------------------

set pillar_y [snap [expr {$core_y + ($core_height - $pillar_height) / 2}] $macro_grid]
puts [format "Centre cluster %.3f to %.3f um, die centre %.3f um" \
    $centre_x [expr {$centre_x + $centre_width}] [expr {$die_width / 2}]]

proc put_macro {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$::block findInst $name] setPlacementStatus FIRM
}

# Each pair: the even slice mirrored on the west, the odd slice in R0 on the
# east, so that both pin edges open onto the shared channel.
set slice_spans {}
foreach x $pair_x pair {0 1 2 3} {
    set west [lindex $hold_buffers [expr {2 * $pair}]]
    set east [lindex $hold_buffers [expr {2 * $pair + 1}]]
    set east_x [expr {$x + $pillar_width + $pair_channel}]
    put_macro $west $x       $pillar_y MY
    put_macro $east $east_x  $pillar_y R0
    set middle [expr {$x + $pair_width / 2}]
    lappend slice_spans [list $x $middle] [list $middle [expr {$x + $pair_width}]]
}

# Centre cluster
set egress_x [expr {$centre_x}]
set table_x  [expr {$egress_x + $egress_width + $centre_channel}]
set stream_x [expr {$table_x + $table_width}]
set table_y  [snap [expr {$pillar_y + ($pillar_height - $table_height) / 2}] $macro_grid]

# Stacked macros stand one grid step apart, because the lowest pins of the
# upper one sit right at its edge, where the router could not reach them past
# the obstruction of an abutting one.
#
# The stacks end level with the pillar tops and take their extra height from
# the south band. Most wires past the egress stack run through the band
# above it, which overflowed when the stack stood higher than the pillars.
set pillar_top [expr {$pillar_y + $pillar_height}]
set egress_y [snap_down [expr {$pillar_top - 2 * $egress_height - $stack_gap}] $macro_grid]
set stream_y [snap_down [expr {$pillar_top - 2 * $stream_height - $stack_gap}] $macro_grid]
foreach name $egress_lists index {0 1} {
    put_macro $name $egress_x [expr {$egress_y + $index * ($egress_height + $stack_gap)}] MY
}
put_macro [lindex $stream_tables 0] $table_x $table_y R0
foreach name $stream_lists index {0 1} {
    put_macro $name $stream_x [expr {$stream_y + $index * ($stream_height + $stack_gap)}] MY
}

check_macros

# ----------------------------------------------------------------------------
# West strip
# ----------------------------------------------------------------------------

# The flops of the register and time-of-day clocks are bounded to the strip
# beside their pins, and their logic follows them. The core side of each
# crossing stays free to sit near its readers. The region is inclusive, so
# other cells may still use the strip.
set strip [odb::dbRegion_create $block west_strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip \
    [ord::microns_to_dbu $core_x] [ord::microns_to_dbu $core_y] \
    [ord::microns_to_dbu [expr {$core_x + $edge_strip}]] \
    [ord::microns_to_dbu [expr {$core_y + $core_height}]]
set strip_flops [all_registers -cells -clock [get_clocks $west_strip_clocks]]
if {![llength $strip_flops]} { stage_fail "no flop on $west_strip_clocks" }
foreach cell $strip_flops {
    $strip addInst [$block findInst [get_full_name $cell]]
}
puts "West strip holds [llength $strip_flops] flops"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    lsort -dictionary $found
}

# Spreads ports evenly over one stretch of an edge, alternating layers.
proc spread_pins {ports edge from to layers} {
    set count [llength $ports]
    if {$count == 0} return
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north { set location [list $along $::die_height] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        dict set ::placed_ports $port $edge
        incr index
    }
}

# Pins land on the nearest free track, which is no news for 2,000 of them.
suppress_message PPL 70
set placed_ports {}

# North and south: each data bit over its slice, transmit and receive bits
# interleaved.
foreach {edge buses} {north {sw_tx_data sw_rx_data} south {phy_rx_data phy_tx_data}} {
    foreach span $slice_spans slice {0 1 2 3 4 5 6 7} {
        set ports {}
        for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
            foreach bus $buses { lappend ports "$bus\[$bit\]" }
        }
        spread_pins $ports $edge {*}$span $north_south_layers
    }
}

# Controls over the centre channel on both edges. clk_core stays at the
# middle of the south edge, which now lies west of the centre cluster, so
# the south controls are placed against the cluster and step round the clock
# pin where it falls inside their stretch.
set control_from [expr {$egress_x + $egress_width}]
set control_to   $table_x
set north_controls [lmap port [ports_matching sw_*] {
    if {[string match *_data* $port]} continue
    set port
}]
set south_controls [lmap port [ports_matching phy_*] {
    if {[string match *_data* $port]} continue
    set port
}]
spread_pins $north_controls north $control_from $control_to $north_south_layers

set clock_x [expr {$die_width / 2}]
place_pin -pin_name clk_core -layer [lindex $north_south_layers 0] \
    -location [list $clock_x 0] -force_to_die_boundary
dict set placed_ports clk_core south
set clock_space 1.0
if {$clock_x > $control_from - $clock_space && $clock_x < $control_to + $clock_space} {
    set west_length [expr {max(0.0, $clock_x - $clock_space - $control_from)}]
    set east_length [expr {max(0.0, $control_to - $clock_x - $clock_space)}]
    set west_count  [expr {round([llength $south_controls] * $west_length / ($west_length + $east_length))}]
    spread_pins [lrange $south_controls 0 [expr {$west_count - 1}]] south \
        $control_from [expr {$clock_x - $clock_space}] $north_south_layers
    spread_pins [lrange $south_controls $west_count end] south \
        [expr {$clock_x + $clock_space}] $control_to $north_south_layers
} else {
    spread_pins $south_controls south $control_from $control_to $north_south_layers
}

# West, north to south: register port, time of day, resets, scan
set west_ports {}
foreach pattern {reg_* clk_reg rst_reg_n tod_* clk_tod rst_tod_n rst_core_n scan_*} {
    lappend west_ports {*}[ports_matching $pattern]
}
set west_ports [lreverse $west_ports]
spread_pins $west_ports west [expr {$pin_corner_space}] \
    [expr {$die_height - $pin_corner_space}] $west_layers

foreach bterm [$block getBTerms] {
    if {![dict exists $placed_ports [$bterm getName]]} {
        stage_fail "port [$bterm getName] has no place on any edge"
    }
}

save_stage floorplan
