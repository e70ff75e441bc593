# Routed picture, drawn like the placement picture
set stage 11_final
source $::env(FLOW_SCRIPTS)/image.tcl
