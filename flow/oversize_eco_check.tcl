# ============================================================================
# oversize_eco_check.tcl    Second ECO repair round in a new session
# ============================================================================

set eco_previous eco
set eco_name     eco_check
source [file join [file dirname [info script]] oversize_eco.tcl]
