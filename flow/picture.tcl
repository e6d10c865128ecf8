# ============================================================================
# picture.tcl    Layout picture of one stage from its DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage   $::env(PICTURE_STAGE)
set image   $::env(PICTURE_FILE)
set wiring  [expr {[info exists ::env(PICTURE_WIRING)] && $::env(PICTURE_WIRING)}]
set width   [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
set marked  [expr {[info exists ::env(PICTURE_MARK)] ? $::env(PICTURE_MARK) : ""}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $results_dir/$stage.def

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    ord::dbu_to_microns $value
}]

# Cells and macros by default, since the supply straps would cover the
# placement. A routed stage can show its signal wiring instead. The display
# controls work only inside a headless view.
proc draw_picture {} {
    gui::set_display_controls "Layers/*" visible $::wiring
    foreach layer {M8 M9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Nets/*" visible $::wiring
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {$::marked ne ""} { select -type Inst -name $::marked -highlight 0 }
    save_image -area $::area -width $::width $::image
}
gui::show draw_picture false
