# ============================================================================
# eco_check.tcl    Second ECO round in a new session
# ============================================================================

set eco_previous eco
set eco_name     eco_check
source [file join [file dirname [info script]] eco.tcl]
