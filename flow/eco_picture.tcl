# ============================================================================
# eco_picture.tcl    ECO cells highlighted on the layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set image   $::env(PICTURE_FILE)
set width   [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $results_dir/final.def

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    ord::dbu_to_microns $value
}]

# The patch stage's cells in one colour and the cells that its repairs
# added in another
proc read_list {name} {
    set handle [open $::results_dir/reports/$name]
    set names {}
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq "added"} { set names [lrange $line 1 end] }
    }
    close $handle
    return $names
}
set groups [list [read_list oversize_patch_cells.txt] [read_list oversize_repair_cells.txt]]
if {![llength [lindex $groups 0]]} { error "no ECO cells listed" }

proc draw_picture {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    set block [ord::get_db_block]
    foreach names $::groups group {0 1} {
        foreach name $names {
            if {[$block findInst $name] ne "NULL"} { gui::highlight_inst $name $group }
        }
    }
    save_image -area $::area -width $::width $::image
}
gui::show draw_picture false
