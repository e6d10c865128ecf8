# ============================================================================
# oversize_eco.tcl    First extracted repair round of the ECO
# ============================================================================

set eco_previous oversize_route
set eco_name     eco
source [file join [file dirname [info script]] eco.tcl]
